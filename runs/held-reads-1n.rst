Held reads in 1N mode
=====================

A one-line fault of the sequencer passed every CI test at commit 9ec1046:

.. code-block:: text

   rtl/top_sequencer.sv, line 163
   old: if (read_leaving) begin
   new: if (!(read_leaving)) begin

This record covers the bench change that shows it at the ports of ``mrdb``
and the check that keeps it shown. No RTL changed.

The fault
---------

The sequencer gives read burst k of a channel the tag k mod 64 as the burst
leaves the read delay line. Bit 0 of the tag picks the channel's read SRAM
(A or B), bits 5:1 the pair of words, and the return queue reads the burst
back by the same tag. With the fault, the channel named by stage 0 of the
line advances its tag on each edge at which no read leaves, and holds it on
each edge at which one does. On those edges stage 0 holds an empty entry,
whose channel bit comes from a write command or from the ignored bits of an
idle command word. Two reads of one channel then share a tag, and so a pair
of words in one SRAM, unless some word between their commands moved it.

Where it can show
-----------------

Two bursts that share a pair of words harm each other only where the later
one writes a word before the earlier one reads it. Take the edge w at which
the read SRAM takes word 0 of a burst. The return queue reads word 0 at
edge w + 2 + q and word 1 at w + 3 + q, where q is the hold of the burst (0
or 1). Word 1 is written at w + 1 in 1N mode and at w + 2 in MR mode. A
read of the same channel d edges later writes its words d edges after
these.

- Word 0 of the later burst is written before the earlier one's is read
  where d < 2 + q. Where d = 2 + q both fall on one edge, and the macro,
  which has no write-through, returns the old word, the right one. Word 1
  gives the same bound in 1N mode and d < 1 + q in MR mode.
- MR mode: the Spacing rule keeps reads of one channel at least 4 edges
  apart, and a read is held at most one cycle, so d > 2 + q always. The
  fault cannot show at the ports while the rule holds. This is argued from
  the stage timing above, not proved.
- 1N mode: reads of one channel stand at least 2 edges apart, so only d = 2
  with q = 1 shows it. The later burst then writes each word one edge
  before the held burst reads it, and the held burst leaves the host port
  with the later burst's data.

So the fault shows only where a held read in 1N mode is followed two edges
later by a read of its own channel. No bench run did that. A scratch copy of
release 2.3's bench from before this change printed every read command it
issued. At seed 1 and 0.833 ns, the twelve sign-off runs and the four
directed runs held reads in 1N mode 319 times, in ``clock_switch`` (6),
``rank_switch`` (33), ``registers`` (191), ``resets`` (1) and
``retrain_miss`` (88). None of those held reads had a read of its own
channel two edges later. The held reads of ``holds`` ran in MR mode only.

The bench change
----------------

``holds`` now ends with sixteen groups in 1N mode, six edges apart. Each
group has a read at edge b, a read of the other channel at b + 1, which is
held one cycle, and a read of the held read's channel at b + 3. The held
read's channel swaps every group, and groups 2, 3, 6, 7, 10, 11, 14 and 15
add a write of the other channel at b + 2. Every command keeps the Spacing
rule: the pair at b and b + 1 follows the last read of the group before by
3 edges, and reads of one channel stand 2 edges apart or more.

With the fault, the two reads of the held channel share a tag unless the
command word at b + 2 names that channel. A write of the other channel
never does. An idle word does where its ignored channel bit, which the bench
draws at random, names it. The groups with a write therefore show the fault
at every seed, and the others about half of the time.

Results
-------

``holds`` in the simulator at seed 1, with the fault put into a copy of
release 2.3's sources (``+error_limit=100000`` to count every error):

==========  ==================================  ======  ===========================================
period, ns  groups whose held read came wrong   errors  first error
==========  ==================================  ======  ===========================================
0.833       10 of 16 (all 8 with a write)       158     edge 2383 host_rdata lane 0 = c6, expected 1d
0.909       13 of 16 (all 8 with a write)       208     edge 2291 host_rdata lane 0 = b5, expected 2f
==========  ==================================  ======  ===========================================

At seeds 2 to 10 the run with the fault failed at both periods, with 9 to
14 of the 16 held reads wrong. A scratch copy of the bench printed each
read's host start, and at every seed from 1 to 10 and both periods the
wrong bursts were held reads of this part alone, among them the held read
of all 8 groups with a write. The same seeds pass without the fault.

Without the fault ``holds`` passes in the simulator on the RTL and bench of
releases 1.0, 1.1, 2.2 and 2.3 at 0.833 and 0.909 ns, and in Verilator on
release 2.3's at both periods. Release 2.3's bench in Verilator over the
sweep's 11 MR periods and 10 ``apb_clk`` phases, ``holds`` alone, passed all
110 runs. The patches of ``eco/`` apply to the changed bench without fuzz.

The fault check
---------------

``make bench-faults`` (``tb/fault_check.py``) reads ``tb/faults.tsv``, which
lists this fault with the run that shows it. For each row and MR period it
copies release 2.3's sources, checks that the named line reads as listed,
puts the fault in, and runs the named run on the copy and on the unchanged
sources. A fault counts as shown only where the copy's run ends with BENCH
FAIL after port checks that found errors and the unchanged run ends with
BENCH PASS. A line that does not match, a crash, a time-out or a log with
neither verdict fails the check. CI runs it as ``ci-bench-faults``, and
``make signoff`` runs it beside release 2.3's directed runs.

.. code-block:: text

   SHOWN fault read-tag (rtl/top_sequencer.sv:163, run holds) at 0.833 ns: 158 errors, first: ERROR 2354.067 ns: edge 2383 host_rdata lane 0 = c6, expected 1d in bits ff
   SHOWN fault read-tag (rtl/top_sequencer.sv:163, run holds) at 0.909 ns: 208 errors, first: ERROR 2384.067 ns: edge 2291 host_rdata lane 0 = b5, expected 2f in bits ff
   2 of 2 fault runs showed their fault

The check was seen to fail on three bad inputs:

- release 2.3's sources with the bench before this change: "the fault
  survives, the run passes" at both periods;
- the row with line 162: "the line reads 'end', not 'if (read_leaving)
  begin'";
- an empty list of bench files: the simulator found no top, and the check
  failed with "the run without the fault did not pass".

Limits
------

The check runs only the faults in its table. Sign-off's mutant step draws
mutants of its own, and a fault that is in neither is checked by neither.
