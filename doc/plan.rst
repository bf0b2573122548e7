MRDB core plan
==============

The MRDB core is the digital part of one MRDIMM data buffer. It moves one
host byte between the host PHY on its north edge and the two pseudo-channel
PHYs (PC0 and PC1) on its south edge. Eight lane partitions (``mrdb_lane``,
instances ``u_lane0`` to ``u_lane7``), one per DQ bit, sit in a row along the
north edge. The top (``mrdb``) holds the command decoder and burst sequencer,
eight ``fakeregfile_64x64`` SRAMs for retiming, the read-return interleaver,
the APB register file and the clock muxes. It is built in ASAP7 for 1.1 GHz in
MR mode and 800 MHz in 1N mode, with scan shift at 100 MHz, all on one layout.
Release 2.0 adds the 9600 grade, with MR mode at 1.2 GHz on the same die and
pins (see Speed grade 9600).

This document is the design half of the specification. Ports, registers and
cycle timing are given in *MRDB core interface*, and a section named here
without a title is a section of that document. Figures marked as estimates
come from the plan and will be replaced by the first synthesis and placement.

Data flow
---------

In MR mode both pseudo-channels run at 4400 MT/s, so each lane carries 8 host
UIs and 4 UIs per pseudo-channel in each core cycle. With both channels busy
the core moves one 64-bit host word per cycle in either direction. In 1N mode
the host and the pseudo-channels run at 6400 MT/s with 8 UIs per cycle, and
the host's bursts go to either channel.

Write path
~~~~~~~~~~

A lane captures ``host_wdata`` on its ``hwck`` into a free-running capture
FIFO. The host deskew then frames the burst (it may start on any UI), rotates
it to UI 0 and delays it by the lane's trained cycle delay d (0 to 3). All
eight lanes therefore hand the same host word to the top on ``wr_slice`` in the
same cycle, whatever their strobe phase. The top registers the word and writes
the burst, two 64-bit words, into the write SRAM pair of its pseudo-channel.
The PC side reads the words back and sends each lane its byte on
``pcN_wr_slice``. The lane packs the word into W-bit PC cycles, applies the
rank's UI shift and cycle delay from its alignment line and drives
``pcN_wdata``.

The schedule below follows a write command sampled at edge c, with alignment
at zero, the worst host UI offset (u = 7) and the strobe phase that gives the
longest crossing.

==============  ==================================================================
core edge       write path
==============  ==================================================================
hwck cycle      the lane samples UI 0 (bit u of ``host_wdata``), with d = 0
c+WL
c+WL+3          the entry leaves the capture FIFO
c+WL+4          framing gets the rest of the burst's first word from the next
                hwck cycle
c+WL+5          the lane launches word 0 on ``wr_slice`` (word 1 at c+WL+6)
c+WL+6          the top registers word 0, and the lane samples the start flag on
                ``rank_pcN_wr``
c+WL+7          SRAM write of word 0 (word 1 at c+WL+8)
c+WL+8          SRAM read of word 0, the edge after its write (word 1 at c+WL+10
                in MR mode, c+WL+9 in 1N mode)
c+WL+9          the lane samples word 0 from ``pcN_wr_slice`` (word 1 at c+WL+11
                in MR mode, c+WL+10 in 1N mode)
c+WL+10         gearbox and UI rotation
c+WL+11         alignment line, bypassed at cycle delay 0
c+WL+12         the output register launches UI 0 on ``pcN_wdata``
==============  ==================================================================

Counting from the hwck edge that samples UI 0, the first core edge is c+WL+1
and UI 0 leaves on the twelfth, so the write latency is 12 edges against the
limit of 14. The same edges hold in 1N mode. The PC side simply reads word 1
one cycle earlier because a PC cycle carries 8 UIs.

Read path
~~~~~~~~~

A lane captures ``pcN_rdata`` on ``rckN`` into a capture FIFO, applies the
rank's read UI shift and cycle delay, packs the burst into two 8-bit words and
sends them to the top on ``pcN_rd_slice``. The top registers each word and
writes it into the read SRAM pair of that pseudo-channel. The decoder queues
(channel, burst tag) in command order, and the interleaver returns bursts from
that queue. Bursts alternate only when the commands alternate, so a lone
channel never waits for the other. The SRAM read data goes through a 4:1
select and the wire straight to a register in each lane. The lane rotates the
word by its host UI shift h and drives ``host_rdata``.

The schedule follows a read command sampled at edge c, with alignment at zero
and the worst PC UI offset (ur = 3 in MR mode).

==============  ==================================================================
core edge       read path
==============  ==================================================================
rckN cycle      the lane samples UI 0 (bit ur of ``pcN_rdata``)
c+RL
c+RL+3          the entry leaves the capture FIFO, and the lane samples the start
                flag on ``rank_pcN_rd``
c+RL+5          the last UI of word 0 leaves the FIFO (it arrived in rck cycle
                c+RL+2 in MR mode)
c+RL+6          read deskew, alignment line bypassed
c+RL+7          word 0 leaves the lane on ``pcN_rd_slice`` (word 1 at c+RL+9 in MR
                mode, c+RL+8 in 1N mode)
c+RL+8          the top registers word 0
c+RL+9          SRAM write of word 0 (word 1 at c+RL+11 in MR mode, c+RL+10 in 1N
                mode)
c+RL+11         SRAM read of word 0 (word 1 at c+RL+12, the edge after its write)
c+RL+12         the lane samples word 0 from ``rd_slice`` (word 1 at c+RL+13)
c+RL+13         host UI rotation
c+RL+14         the output register launches UI 0 on ``host_rdata``
==============  ==================================================================

The read latency is 14 edges against the limit of 16. Word 0 waits in the SRAM
until c+RL+11 because the host needs the two words of a burst on consecutive
cycles, and word 1 of an MR burst cannot be read before c+RL+12. In 1N mode the
lane holds word 0 one cycle longer (the PC delivers 8 UIs per cycle, so it
would otherwise be ready at c+RL+6), and the SRAM reads stay at c+RL+11 and
c+RL+12, which pads 1N mode to the same count. A read that follows another read
by one cycle is held one cycle by the return queue (latency 15, see Read
timing).

Both schedules rest on the lane timing constants of the interface (section
Lane partition). The lane spends 5 edges from the strobe to ``wr_slice``, 3 from
``pcN_wr_slice`` to ``pcN_wdata``, 7 from the strobe to ``pcN_rd_slice`` and 2
from ``rd_slice`` to ``host_rdata``. The top spends the rest. The SRAM macro
has no write-through, so the sequencer reads a word no earlier than the edge
after the one that writes it. That rule sets the gap between each SRAM write
and the read of the same word in both tables.

Ranks and lane tables
~~~~~~~~~~~~~~~~~~~~~

Each lane gets four rank fields, one per channel and direction, each with a
burst-start flag. The lane samples a write flag at c+WL+6, three edges before
word 0 arrives from the top, and a read flag at c+RL+3, the edge at which UI 0
leaves the capture FIFO. It takes the burst's cycle delay and UI shift from the
table at that edge. The fields leave the top from a register set at each
lane's pins, one edge earlier. Because WL and RL are at least 4, at least six
edges pass between the command and the launch of its rank fields, so we
pipeline the fan-out to all eight lanes instead of driving it across the die
in one cycle.

Each lane keeps one table set per mode, and the set in use follows the core's
mode. Software loads the MR set while 1N traffic runs. Each write-line entry
carries the UI shift of its burst, so when two bursts of different ranks
meet in one PC cycle the rotator merges them UI by UI (see Spacing for the rule
the host keeps).

SRAM buffers
~~~~~~~~~~~~

The eight SRAMs form four pairs: PC0 write, PC0 read, PC1 write and PC1 read.
Within a pair, bursts with even tags go to SRAM A and odd tags to SRAM B, so
two consecutive bursts of one channel and direction never share a macro. A
burst takes two of the 64 words, so each macro has room for 32 bursts, while a
burst stays in it for only a few cycles. The macro's typical-only timing model (read access
218 ps) makes all SRAM timing figures in this document estimates.

Units and sizes
---------------

The first synthesis (SS Liberty, RVT with some LVT, registers kept one to one,
every flop counted as the scan flop that replaces it) gave the counts below at
``ALIGN_DEPTH`` 96, next to the plan's estimates at depth 64. The counts come
from a synthesis run that keeps every module. The flat netlist that layout
takes has the same totals. Almost every lane cell that is not a flop is an
inverter behind a QN-only flop, a mux of the alignment lines or part of an
error counter.

==================================  =====  ===================================  ========  =======  =====
unit                                level  instances                            estimate  cells    flops
==================================  =====  ===================================  ========  =======  =====
capture FIFOs (3)                   lane   ``u_fifo_hwck``, ``u_fifo_rck0``,    900       1,165    327
                                           ``u_fifo_rck1``
alignment lines (4) with gearboxes  lane   ``u_pc0_write``, ``u_pc1_write``,    8,900     9,394    4,440
and rotators                               ``u_pc0_read``, ``u_pc1_read``
host framing, host read rotation    lane   ``u_host_write``, ``u_host_read``    (above)   270      72
PRBS (2 sides)                      lane   generators and checkers              1,500     1,867    408
rank tables and ``cfg_`` slave      lane   ``u_registers``                      1,900     1,451    400
lane glue, strobe muxes, resets     lane   top level of ``mrdb_lane``           --        582      50
lane total                          lane                                        13,200    14,729   5,697
command decoder, burst sequencer    top    ``u_sequencer``, ``u_port0..7``      2,700     969      969
SRAM buffers and interleaver        top    ``u_datapath``, ``u_return``, SRAMs  4,300     270      262
APB register file and bridge        top    ``u_registers``, ``u_apb_bridge``    2,500     230      230
clock switch, core mux, resets      top    ``u_switch``, ``u_core_mux``, muxes  300       41       30
top logic between the units         top    top level of ``mrdb``                --        2,979    1
top total                           top                                         9,800     4,489    1,492
==================================  =====  ===================================  ========  =======  =====

The requirements estimate 18,000 cells per lane and 14,000 for the top, which
is 158,000 in all. The size lever is ``ALIGN_DEPTH``, allowed from 48 to 96.
The lane came to 10,909 cells at depth 48, 11,820 at 64 and 14,729 at 96, so
depth 96 comes nearest 18,000 and is the depth we build. The core then has
8 x 14,729 + 4,489 = 122,321 cells as synthesized (about 23% below the
estimate), and the planned size is corrected to that rather than filled with
logic. The top's own logic is small because the SRAMs hold the data and most
of its cells are the 64-bit staging registers and selects, which synthesis
puts in the top level rather than the units. At depth 96 a lane has 5,697
flops, which sets its scan chain count (see Scan).

Clocks
------

Core clock
~~~~~~~~~~

The core clock comes from one of the two PLL outputs, ``core_clk_mr`` at 1.1
GHz or ``core_clk_1n`` at 800 MHz, through a glitch-free mux at the top root.
The mux is driven by the clock-switch control. ``scan_mode`` overrides it to
``scan_clk`` without a handshake, because the PLL clocks may be stopped in
test. Each mode's constraints hold the mux selects by case analysis, and the
muxed clock is timed as the clock of its selected port. One tree behind the mux
serves both rates.

The mux stands at the north centre, in the channel between lanes 3 and 4, just
below the PLL pins. The reason is the phase limit. At 1.1 GHz a half period is
454.5 ps, so only 4.5 ps are left above the 450 ps minimum for all duty-cycle
distortion from the PLL pin to the mux output. At 800 MHz the margin is 175
ps. A single AO or OR cell at the slow corner can differ by 5 to 20 ps between
rise and fall, and each buffer adds a few ps (estimates from the kit's
tables). The mux is therefore built from matched cells: the same clock gate on
each PLL branch, one OR cell that joins them and the static scan select. These
three cells are all that lie between a PLL pin and the mux output, and they
are placed together with short wires from the PLL pins.

We measure the phase at the mux output, the root of the core tree and the
point from which insertion is counted. STA reports the rise and fall
difference from each PLL pin to the mux output at every corner. The clock-switch
check adds that difference to the high and low phases it measures in RTL and
netlist simulation, and the result must stay at 450 ps or more.

Strobes, APB and scan clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strobes ``hwck``, ``rck0`` and ``rck1`` of each lane run at the core
frequency, each with a phase unrelated to the core clock. Each passes through a static mux in its
lane that selects ``scan_clk`` when ``scan_mode`` is high. The top connects each lane's
``scan_clk`` pin to the core clock, which is ``scan_clk`` behind the core mux
in scan mode, so that both sides of every capture FIFO shift on the core
tree. An AND gate per lane, opened by ``scan_mode``, holds the pin low in the
functional modes, where it would otherwise toggle at the core rate as a clock
that the lane's constraints do not name. The gate hangs on the lane's own
core leaf net, and the lane's shift constraints let its ``scan_clk`` arrive
up to 40 ps after its ``core_clk`` for the gate's delay (30 to
38 ps at SS, 14 to 18 ps at FF). Fed from the port instead, the strobe side ran about 350 ps ahead of
the core side, and flat timing found hold misses of up to 350 ps at SS across
every FIFO in shift mode (run ``s1-integration``). ``apb_clk`` has the
same kind of mux at the top, so all APB flops shift on ``scan_clk``. These
muxes see a select that is static in each mode (held by case analysis), and
``scan_mode`` is only changed while the core is in reset, so they need no
handshake.

Tree budgets
~~~~~~~~~~~~

The limits are 600 ps insertion and 100 ps skew for the core clock, counted
flat from the mux output pin to every flop and SRAM clock pin in both modes,
and 350 ps insertion and 80 ps skew for each strobe, counted from its port.

===========  ==========  =====  ========================================================
tree         insertion   skew   budget (estimates)
===========  ==========  =====  ========================================================
core         600 ps      100    250 ps trunk from the mux down the centre channel and
                                along the band to each lane's clock pin, 200 ps lane tree,
                                150 ps spare, lane internal skew under 40 ps
``hwck``     350 ps      80     enters at the lane's north pin beside its FIFO, about
                                100 ps
``rck0/1``   350 ps      80     crosses the band from its south pin over up to 180 um of
                                buffered wire (about 150 ps), then the lane's local tree
===========  ==========  =====  ========================================================

The SRAM clock pins and the top flops are balanced with the lanes on the same
tree, with no separate macro tree. On the release layout (run
``release-1.0-2``) the core tree reaches its pins in 309.9 to 372.2 ps at SS
(62.3 ps of skew), and every strobe in at most 177.6 ps with at most 1.7 ps
of skew. Buffered wire at the slow corner costs
about 80 ps per 100 um (estimate from the kit's buffer tables and wire RC),
which is what the trunk figure assumes for its roughly 270 um path.

Clock switch
~~~~~~~~~~~~

The host trains in 1N mode and then steps up to MR mode live, without a reset.
The switch runs in this order (see Clock switch):

1. Software stops issuing commands and writes the new mode to CLK_CTRL. The
   core discards and counts commands from then on and sets STATUS.switching.
2. The core waits until every accepted burst has left its output port and the
   return queue is empty.
3. The core operates the mux. The old clock stops low, and the new one starts
   after a few cycles of each clock. The lanes change to the other table set.
4. The PHYs change the strobe rates at any time after the mux has switched.
5. Each capture FIFO centres once its write pointer, seen at the FIFO's
   crossing edge, has advanced 15, 16 or 17 entries over 16 core cycles. The one-entry
   tolerance keeps a strobe whose edge sits within jitter of the core edge from
   holding centring off.
6. When all 24 FIFOs are centred the core sets STATUS.ready, clears
   STATUS.switching and accepts commands again.

A write of CLK_CTRL with the mode in use and recentre set runs the same
sequence without the mux. The top keeps the request in one flop until the
switch control is idle, then refuses commands, drains, pulses ``recentre`` to
every lane and waits for ``fifo_ready`` as after a switch. Software uses it
after the switch to MR mode, once it has chosen the crossing edges (see
Crossing edge of a capture FIFO).

The switch control counts core edges, so a switch ends on a known edge. Take
a CLK_CTRL write that takes effect at edge c + 3, with nothing in flight and
every strobe at the new rate by the time the new clock starts. The control
leaves RUN at edge c + 4 and loads its drain count of 100, which it loads
again on every edge at which the top is busy. A re-centring starts one edge
later, because its request waits an edge in the pending flop. The 100 edges
cover a lane's largest write alignment (92 cycles at ``ALIGN_DEPTH`` 96) and
its output stages. The first recentre pulse goes out at c + 101 and the mux
moves at c + 105. The control then counts 8 edges, which take the old clock's
last two edges, the pause and the new clock's first edges, and sends the
second pulse at c + 114. The lanes register it, so each FIFO starts its
window at c + 116, judges it at c + 132 and centres at c + 133. The lane's
``fifo_ready``, the top's register of it and the ready flop add three edges,
so STATUS.ready is set at edge c + 136 after a switch and c + 137 after a
re-centring, which is the interface's bound of 134 edges from c + 3. The top
is last seen busy at least two edges before the last UI of a burst leaves its
port, so a burst in flight delays ready by less than the time it takes to
leave. A strobe that reaches the new rate after the new clock's first few
edges can spoil the first window, and ready then follows within 48 edges of
its first edge at the new rate, as after a reset. From 1N to MR mode the 133
edges take about 160 ns, 104 of them at 1.25 ns before the pause. A read
accepted just before the write at RL = 63 leaves the host port about 80
cycles later and adds about 100 ns (estimate).

After centring, a FIFO whose pointer distance moves by two entries or more
from its centred value sets the lane's slip flag. One entry of movement is
jitter and is not flagged.

Centring window
~~~~~~~~~~~~~~~

Each FIFO counts the advance of its selected pointer over windows of 16 core
cycles and centres at the end of a window that ran at the core rate (see the
interface's Centring rule). A recentre pulse starts a window. After a core
reset the strobe domain leaves reset two strobe edges after the lane, the Gray
pointer then needs its two synchronizer stages and the advance register one
more edge, so for about five core edges the FIFO sees a pointer that stands
still. Release 2.1 started its first window at the release anyway. That
window counted 10 or 11 entries at the 1N rate, and 15 or 16 (1.1 GHz) or 17
(1.2 GHz) with the strobe at the MR rate throughout, so a FIFO could centre on
the MR rate, set ready, and be one entry off with near set once its strobe
returned. The same count can come from an MR strobe that pauses inside a
window, after a reset or after a switch to 1N mode, which the total alone
cannot tell from a strobe at the core rate.

Release 2.2 adds three things to each FIFO. The ``started`` flop is cleared
by core reset and set at the first core edge whose advance is not zero. While
it is clear the window counter and sum stay at zero, so the first window after
a reset starts with the first advance the FIFO sees. The drift check keeps the
running sum of the advance less one from the window's start in a two-bit
register (-1, 0 or +1) and a ``steady`` flop, which clears when that sum
leaves the band and is set again at the start of each window. The ``stood``
flop holds whether the last advance was zero, and ``steady`` also clears on a
second zero in a row. A window centres only if its total lies in 15 to 17 and
``steady`` held to its last edge. A strobe at the core rate stays in the band
and never stands still twice, because an entry missed in the jitter of a
decision point is made up at the next edge. Another rate, a pause of two
cycles or a jump of three entries at a window's first edge fails the window.
The band alone let an MR strobe at 1.1 GHz that pauses for about three cycles
keep within one entry, which the second zero catches. A recentre pulse
restarts the window as before and leaves ``started`` set, so switches and
re-centrings whose strobes run at the core rate centre exactly as in release
2.1. With the strobes at the 1N rate through a reset the FIFOs now centre in
the first window instead of the second, and ready comes 11 core edges earlier
(10 for a strobe at a core edge), which moves the ready edge and the DISCARDS
count after a reset. The change is 5 flops and a few gates a FIFO, made as a
functional ECO of release 2.0's routed lane. No integration
requirement on the PHYs is added.

Crossing edge of a capture FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A capture FIFO turns the continuous phase of its strobe into a whole number of
core edges, so its crossing has a step somewhere in the period. The pointer
synchronizer decides the step, and it is unsure exactly at its own sampling
edge. With a single rising-edge sampler, a strobe within jitter of a core
rising edge can centre one cycle early or late, and software, which loads the
MR tables during 1N traffic, cannot tell which. We therefore give each FIFO a
second sampler on the falling edge and let the table set choose which of the
two sets the step. The two edges are half a period apart, so the one farther
from the strobe is at least a quarter period away, less the duty error: 227 ps
at 909 ps and 312 ps at 1250 ps, against 20 ps of jitter.

The choice must come from software. The lane sees only the phase it runs at,
and the same phase can need two different results. Take a strobe trained for
990 per mille of the MR period that runs at 10 per mille, 18 ps later, and one
trained for 30 per mille that also runs at 10. The PHY keeps the label of each
pulse across so small a move, so the first must cross one cycle earlier than
the second, at the same phase. Any rule built on the two samples alone steps
at one of the two core edges, which only moves the problem. Software knows the
arrival time it computed the tables for, picks the edge far from it, and
checks that time against PHASE in MR mode before traffic.

Operation
^^^^^^^^^

The write pointer's lowest bit toggles on every strobe edge. A three-stage
synchronizer samples it on the falling core edge and retimes it twice on the
rising edge, so its output appears on the same edge as the Gray pointer's
synchronizer output and is half a period older. Within those half a period
at most one strobe edge can occur, so the two samples differ by 0 or 1 entry,
and the parity of the rising sample xor the falling bit gives that difference.
With the rising crossing edge the FIFO uses the rising sample as now. With
the falling edge it uses the rising sample less the difference, which is the
pointer as the falling sampler saw it. Near a rising edge the rising sample is
unsure, but the difference follows it, so the pointer is clean. The 16-cycle
window, the centring and the slip check all use this selected pointer, and no
window is added before ``centred`` or ready.

The difference is also the half bit in PHASE. It is 1 exactly when a strobe
edge fell between the two samplers' decision points, so it is measured where
the crossing decides, and the samplers' offset and the duty error drop out of
it. A flop holds the last value, and a change sets the sticky changed flag.

The FIFO latches the crossing edge of the mode in use when its centring
window starts, at the release of reset and at every recentre pulse, and holds
it until the next one, so an EDGE write that lands inside a window waits for
the next centring instead of changing the pointer halfway through it. The held
edges can be read in LANE_STATUS.
After reset both EDGE registers are 0 and the FIFOs centre before software can
write them, so every FIFO first crosses on the rising edge exactly as before.
Software that wants the falling edge in 1N mode writes EDGE_1N and 1N tables
computed for it and re-centres with CLK_CTRL.recentre. Without the re-centring
those values wait for the next switch back to 1N mode.

The read pointer takes the correction, not the lane's cycle delays. The host
deskew, the read alignment lines and the DRAM checker then see one crossing
rule, and the delay ranges are unchanged. With the falling edge the crossing
lasts 2.5 to 3.5 cycles instead of 2 to 3, well inside 8 entries. Counted as
the requirements count latency, a strobe labelled one edge late adds one edge,
giving 13 of 14 for writes and 15 of 16 for reads, and 16 for a held read.
That is a strobe in the low phase with the falling edge, and equally a strobe
between a rising decision point and its core edge with the rising edge.

A selected pointer that moves by one entry after centring sets the FIFO's near
flag, and one that moves by two sets slip as before. Near is advisory. Drift
that brings a strobe within jitter of its crossing edge sets it too, and it
does not show whether the tables fit.

Alignment in MR mode
^^^^^^^^^^^^^^^^^^^^

1N training measures only 1N phases, and the MR phase of a strobe is not known
inside the core before it runs at the MR rate. Changing edges or tables after
the switch would move host reads or DRAM writes by a cycle under a raised WL
or RL, so software chooses the MR edges and every MR value from its estimate
during 1N traffic, writes EDGE_MR before CLK_CTRL, and the first MR centring
is final. PHASE then checks the estimate against the samplers themselves (see
*MRDB core interface*, section Live switch). The estimate is carried from 1N
into MR mode on the assumption that the PHY's strobe delay and the phase
between the two PLL outputs are the same in both modes, which the PHY owner
must confirm.

The 1N estimate itself needs a clean 1N crossing. A strobe at a 1N rising
decision point would be trained against an unsure label, which puts the
estimate off by a whole 1N period on 38 to 70% of such lanes. Before training,
software therefore moves every FIFO whose changed flag sets in 1N mode to the
falling edge, re-centres, and keeps the falling edge only where near stays
clear for 1 us. Training then counts k for each FIFO's own 1N edge.

The estimate must put the strobe on the right side of the midpoint between
the two decision points whenever the strobe is within jitter of one of them.
That midpoint is a quarter period from the rising point and a quarter period
less the falling point's own error from the falling one. The falling point
differs from the rising point by the duty error of the core clock at the lane
(14 ps allowed at SS in MR mode, of which the mux takes under 1 ps), by
the skew between the pointer's lowest bit and its Gray bits at their first
stages (15 ps at most, see Cost and timing) and by the inverter in the falling
stage's clock (12.9 ps at SS in run ``first-stage-skew``, taken as 13 ps), so
the bound on the estimate's error at SS is 227 - 20 - 14 - 15 - 13 = 165 ps in
MR mode. The duty error at the lane clock
pins is to be measured on the routed top, and the bound restated from it. The
50 to 120 ps offset of the samplers does not enter, because training counted
from the same samplers. Training is good to 78 ps, which leaves 87 ps for
drift between training and the switch.

The check after every switch is mandatory, and a set near flag fails it. E is
the estimate's real error (78 ps plus the measured drift), never the bound,
because a large stated E widens every tolerance and lets a wrong estimate
pass. The tolerances are E + 20 ps at the rising point, E + 62 ps at the
falling one (jitter, its 29 ps offset and the inverter), and for the half bit
E + 29 ps at the rising point and E + 42 ps at the falling one (the falling
sampler's 29 ps offset and the 13 ps inverter, review item TB-2). PHASE catches an estimate that is wrong by more than E
whenever that error puts the estimated phase more than E into the wrong half
of the period, or far from both decision points while the half bit changes.
Nothing inside the core catches the rest. These cases stay undetected:

- an error between the bound and half a period that keeps the estimated phase
  in the half that PHASE reports (the edge is then taken at the strobe, and the
  lane can be one cycle off),
- an error of about half a period that puts the estimate at the other decision
  point,
- an error of a whole number of periods, which PHASE cannot see at all and
  which gives tables a whole cycle off with a clean crossing,
- drift after the alignment that brings a strobe to its crossing edge, which
  sets near or slip only. A slip in MR mode sends the lane back to 1N mode for
  training, because no MR-mode step can move its labels safely.

The PRBS checkers synchronize themselves, so they see none of these either.

Cost and timing
^^^^^^^^^^^^^^^

=================================  ======  =========================================
addition                           flops   note
=================================  ======  =========================================
falling-bit synchronizers (3)      9       per lane, off the chains, like every
                                           synchronizer
edge held at centring (3)          3       per lane, scan flops
EDGE_1N, EDGE_MR                   6       per lane, scan flops in the register slave
near flags (3)                     3       per lane, sticky, beside the slip flags
half bit and changed flag (3)      6       per lane, scan flops
pointer select, decode, read mux   --      per lane, about 80 cells
re-centring control (3)            3       top, request, seen-low and recentred
                                           flags
=================================  ======  =========================================

That is about 110 cells and 18 scan flops on a lane of 14,729 cells and 5,697
flops (estimate), or 0.75%. The chains grow to 286 flops of the 300 allowed.

The falling stage drives the second stage through the low phase of the core
clock, a half-cycle path that is timed as usual and needs no exception. The
core mux of matched NAND stages differs by -0.77 and +0.61 ps between rise
and fall at SS on the routed top (run ``core-mux-duty-routed``), which leaves
a shortest phase of 453.7 ps in MR mode. The 13.9 ps and 440.6 ps of run
``checks-final`` belong to the OR and AO mux that it replaced. We budget the
half-cycle path against the 450 ps that the clock switch guarantees. Less 30
ps of uncertainty, 13 ps for the inverter in the falling stage's clock (12.9
ps measured at SS in run ``first-stage-skew``), about 95 ps clock to output
and 30 ps setup (kit tables at SS) and 5 ps of local skew, 277 ps remain for
wire and settling. The two stages are placed side by side, so almost all of
it is settling time, and the third stage adds a full cycle. In 1N mode the
low phase is 625 ps.

The strobe bit and the Gray bits reach their first stages under the existing
strobe-to-core bound of one core period. Clock to output alone is about 95 ps
at SS, so the lane constraints bound the wire, not the whole path. Two bounds
are added:

- a maximum delay of 30 ps from the output pin of each write-pointer flop to
  the data pin of its first synchronizer stage, with the stages placed beside
  the FIFO,
- a skew of at most 15 ps between the arrival of the pointer's lowest bit at
  its falling stage and the arrival of each Gray bit at its rising stage.

The timing tool has no constraint for the second, so a project check
(``make CHECK_FROM=final check-first-stage``) times the routed lane with its
extraction and compares the arrivals. One strobe edge moves bit 0 and exactly
one Gray bit, Gray bit 0 while bit 0 rises and bits 1 or 2 while it falls, so
the check judges those six pairs of transitions, late against late and early
against early, for every FIFO at SS and FF, and reports TT. The 30 ps wire
bound is not written. The timer takes a flop's output pin only as an internal
start point, and the balancing chain on bit 0 is long on purpose (an
inverter and four buffers), so the skew check is what holds the error
bound.

On the routed lane (run *First-stage skew*) the skew at SS was 12.9 ps for
hwck, 52.3 ps for rck0 and 37.9 ps for rck1, with bit 0 early. Shift-mode hold
repair puts two or three buffers in front of each rising Gray stage, while the
falling stage captures half a scan period later and gets none, and it hangs
on the inverter that drives the pointer logic. The router's script now gives
each falling stage an inverter of its own and a chain of buffers, chosen by a
search over the inverter's size and flavour, the number of buffers and the
last one's size, and where needed a buffer on one Gray bit. Each candidate
is scored as the check scores it, over the six pairs, late and early, at SS
and FF. On the release layout (run ``release-1.0-2``) the skew at SS is
14.4 ps for hwck, 8.1 ps for rck0 and -10.2 ps for rck1, and at most 5.8 ps
at FF, so the 165 ps bound holds. hwck keeps only 0.6 ps in hand at SS.

A strobe that stays within jitter of a rising decision point, the case the
falling edge is for, makes the rising Gray synchronizer see a transition
inside its window on about half of all samples. At 20 ps of jitter and a
window of 20 ps that is 5.5 x 10^8 events a second per FIFO, 23 times the rate
of a strobe at a random phase. The synchronizer has about 750 ps to resolve
(909 ps less 95 ps clock to output, 30 ps setup, 30 ps uncertainty and 5 ps
of skew), and the falling chain about 1,020 ps. The MTBF is e^(S/tau)/R, with
S the time to resolve and R the event rate. The kit gives no resolution time
constant, so we measured tau and the window T0 of the synchronizer flop
(DFFASRHQNx1) at SS by simulating the kit's netlist (run
``tau-synchronizer``).

============  =======  =======  =============================  ===============================
flop, data    tau      T0       MTBF, Gray bits (750 ps)       MTBF, falling chain (1,020 ps)
============  =======  =======  =============================  ===============================
RVT, rising   17.2 ps  17.1 ps  470 / 550 years                3.0 x 10^9 / 3.6 x 10^9 years
RVT, falling  23.8 ps  9.3 ps   25 hours / 2.2 days            240 / 515 years
RVT, both     --       --       2.1 / 4.4 days                 480 / 1,030 years
LVT, falling  14.4 ps  9.1 ps   2.7 x 10^6 / 6.0 x 10^6 years  4.0 x 10^14 / 8.8 x 10^14 years
============  =======  =======  =============================  ===============================

The first figure takes the window of 20 ps above and the second the measured
T0. The data of a parked strobe rises as often as it falls, so the row "both"
weighs the two edges equally. Rising data on LVT gave no fit at the
simulator's precision. On RVT rising data resolves faster than falling, so we
take the falling figure for both edges on LVT as the bound.

Releases 1.0 and 1.1 have RVT synchronizers, so at 1.1 GHz their Gray
synchronizer of a parked strobe has an MTBF of 2.1 to 4.4 days per FIFO, and
12 to 27 minutes over the 240 FIFOs of a module (three in a lane, eight lanes,
ten chips) if every strobe were parked. This is a weakness of the released
layouts. They are frozen, so it is listed and not fixed. The lane of release
2.0 has LVT synchronizer flops (see Speed grade 9600). A third stage on the
Gray bits is no remedy, because its cycle would take a held read to 17 of 16.

Scan
^^^^

The falling stage is the kit's asynchronous-reset flop on an inverted core
clock, which has no scan version, so it stays off the chains with the other
synchronizer stages and no chain changes edge. The kit does have a
falling-edge scan flop (SDFLx1), and the flop swap maps a plain falling-edge
flop to it, so a falling-edge flop must not be written as a plain flop here.
On a chain it would have to stand before the rising-edge flops of its chain,
since a falling-edge flop after a rising-edge one takes the same bit in the
same shift cycle.

The stage's reset is tied off. Its release would have had half a cycle of
recovery, and the lane's sign-off found it 171 ps short at SS in 1N mode
(``core_rst_n`` comes with the broadcast budget). While ``core_rst_n`` is low
the strobe side holds its pointer at 0, and the stage samples it on every
falling edge, so it leaves reset with a defined value.

Implementation
^^^^^^^^^^^^^^

These are the changes that the RTL carries.

================================  ==================================================
file (module)                     change
================================  ==================================================
``rtl/lane_capture_fifo.sv``      falling-edge stage of the lowest pointer bit and
(``lane_capture_fifo``)           two rising retiming stages (``cell_sync``), the
                                  difference, the selected pointer for the window,
                                  centring and slip, the edge input held at
                                  centring, the near flag, the half bit, its last
                                  value and the changed flag
``rtl/cell_sync_falling.sv``      the falling-edge first stage, the kit's
(``cell_sync_falling``)           asynchronous-reset flop on an inverted clock
``rtl/mrdb_lane.sv``              EDGE bits of the mode in use to each FIFO, near,
(``mrdb_lane``)                   half, changed and held edge to the registers,
                                  the recentre input register as before
``rtl/lane_registers.sv``         EDGE_1N (0x10), EDGE_MR (0x14), PHASE (0x18) with
(``lane_registers``)              W1C on bits 6:4 and 10:8, held edges in
                                  LANE_STATUS [10:8]. Both EDGE registers reset
                                  to 0.
``rtl/mrdb_pkg.sv``               ``LANE_EDGE_1N``, ``LANE_EDGE_MR``, ``LANE_PHASE``
``rtl/top_registers.sv``          CLK_CTRL bit 1 as a write pulse that reads 0, and
(``top_registers``)               its request to the switch control, STATUS [4]
                                  recentred (sticky, W1C)
``rtl/top_switch.sv``             the pending request flop, set by the pulse and
(``top_switch``)                  cleared on entering DRAIN. RUN leaves for DRAIN
                                  on a request too. At the end of DRAIN
                                  ``select_mr`` takes the requested mode, so a
                                  same-mode request passes MOVE without moving the
                                  mux and ends in CENTRE. CENTRE ends only after
                                  it has seen ``fifo_ready`` of some lane low and
                                  then every lane high, so a ready left from
                                  before the request never ends it.
``rtl/mrdb.sv``                   the request between the registers and the
                                  switch control
project checks                    the skew check of 15 ps (check-first-stage), seen
                                  to fail on bad inputs; the wire bound of 30 ps is
                                  not written
================================  ==================================================

Register map changes, all in *MRDB core interface*, section APB: CLK_CTRL
gains [1] recentre (write 1, reads 0), STATUS [1] also covers a re-centring
and STATUS [4] is the sticky recentred flag, LANE_STATUS gains the held edges
in [10:8], and each lane gains EDGE_1N at 0x10 ([2:0]), EDGE_MR at 0x14 ([2:0]) and PHASE
at 0x18 ([2:0] half, live, with [6:4] near and [10:8] changed, sticky W1C). No
offset moves, and 0x00C stays unmapped.

The reference model (``model/mrdb_model.py``) needs:

- ``LaneRegisters.reset``, ``read`` and ``write`` for offsets 0x10, 0x14 and
  0x18 and their access table entry,
- ``Core.apb_write`` for CLK_CTRL bit 1, a pending request beside
  ``pending_mode``, and ``Core.start_recentre``, which refuses commands like
  ``start_switch`` without changing the mode,
- ``Core.drained`` and ``Core.fifos_centred`` to end a re-centring as they end
  a switch,
- new functions ``strobe_label(arrival_ps, period_ps, falling)`` for k,
  ``choose_edge(phase_ps, period_ps)`` for the edge, and
  ``phase_consistent(half, changed, phase_ps, period_ps, error_ps)`` for step 3
  of the alignment, each with its own tests in ``model/test_mrdb_model.py``.

The directed testbench run ``retrain_miss`` keeps its stimulus and checks and
follows the sequence of *MRDB core interface*, section Live switch:

1. After reset and ready, write 0x0770 to PHASE of every lane, wait 1 us and
   read PHASE. No 1N strobe of the run sits at a rising decision point, so no
   changed flag may be set and EDGE_1N stays 0. A set flag fails the run.
2. Before the switch, take as each FIFO's estimate the MR phase that 1N
   training implies (the trained phase where one is set, the running phase
   otherwise), with E = 78 ps plus ``retrain_drift_ps``.
3. Take the falling edge where the estimated phase is below 250 or above 750
   per mille. That is every FIFO of ``RETRAIN_LANE`` (hwck and rck1 at 974,
   rck0 at 24). Every other FIFO runs at 500 and keeps the rising edge.
   Lane 3's hwck strobe rises on the falling core edge with 10 ps of jitter,
   so it crosses that edge and sets its changed flag. RTL has no offset at the falling
   point, so its estimate takes the one that silicon can have: it is put
   E + 61.9 ps after the falling point (``falling_offset_ps``, 703 per mille),
   which still gives the rising edge and the same tables.
4. Compute the MR tables for those edges. A falling-edge FIFO whose estimated
   phase is 500 per mille or more has k one higher. The HOST_MR write cycle
   delay d of ``RETRAIN_LANE`` drops from 2 to 1, and its channel 1 read cycle
   delays drop by one, which takes rank 0 to -1. RL in LAT_MR therefore rises
   from 18 to 19 and every other MR read cycle delay of every lane, rank and
   channel rises by one, so the channel 1 read entries of ``RETRAIN_LANE``
   keep their old values. The writes go through ``set_host``, ``set_align``
   and ``set_latency``, so the checks follow them.
5. Write 0x7 to EDGE_MR of ``RETRAIN_LANE`` and the tables of step 4, all
   before CLK_CTRL, then switch with 0x1 and wait for STATUS 0x5.
6. Check LANE_STATUS [10:8] of ``RETRAIN_LANE`` reads 0x7, write 0x0770 to
   PHASE of every lane, wait 1 us, read PHASE and apply the check of the
   interface's step 7 with E from step 2. A failing FIFO fails the run, as
   software would return to 1N mode there, and so does a clear changed flag
   on lane 3's hwck FIFO. Then reset the spacing state and clear the DRAM
   checker counters.

A second directed run, ``recentre``, is still to be written. It writes 0x3 in
MR mode under traffic and
checks the refused commands, STATUS.recentred, the ready handshake and that
the data after ready keeps its labels.

Limits
^^^^^^

Software must know each strobe's arrival time in each mode, counted from the
decision points of its 1N edge, to within 165 ps in MR mode and 250 ps in 1N
mode at SS, and to within 94 ps and 145 ps for the 10% rule to hold after the
alignment as well. Training's 78 ps leaves 16 ps of drift for the second
figure in MR mode. An estimate outside the first bound can centre the strobe
on the wrong side of its crossing edge, as any strobe could before, and only
some such estimates are caught by the PHASE check (see Alignment in MR mode).
The estimate's transfer from 1N to MR mode assumes that the PHY's strobe delay
and the phase between the two PLL outputs are the same in both modes.

Crossings and resets
--------------------

================================  =======================================================
crossing                          scheme
================================  =======================================================
strobe to core (data)             capture FIFO, Gray pointers, two-stage synchronizers,
                                  the pointer's lowest bit through a three-stage
                                  synchronizer from the falling edge, read offset set
                                  at centring on the selected crossing edge
``apb_clk`` to core and back      four-phase request and acknowledge through two-stage
                                  synchronizers, address and data held while the request
                                  is high
core reset into strobe and APB    reset synchronizers, asynchronous assert and
domains                           synchronous release
clock mux selects                 synchronizers inside the glitch-free mux
``scan_mode``, ``scan_en``        static in the functional modes, held by case analysis
================================  =======================================================

The top synchronizes ``core_rst_n`` into the core clock once and sends it to
every lane through one register, so all lanes leave reset on the same edge.
Each lane synchronizes it again into its three strobe domains. Registers use
synchronous reset, except the synchronizers, because ASAP7 has no scan flop
with an asynchronous reset. The clocks must therefore run during a reset, and
we assume that the PHYs keep the strobes running at either rate while
``core_rst_n`` is low.

===============  ==========  ==========================================================
reset            minimum     what it must clear in that time (estimates)
===============  ==========  ==========================================================
``core_rst_n``   200 ns      The core mux returns to 1N mode through its handshake (about
                             3 cycles of the 1N clock). The core and strobe
                             synchronizers and the register to the lanes take about 6
                             cycles at 1.25 ns. The APB side must learn of the reset
                             through a synchronizer and drop any request in flight, and
                             the core must see that request low, which takes up to 4 APB
                             cycles (40 ns). That adds up to about 55 ns, and 200 ns
                             keeps a wide margin.
``apb_rst_n``    100 ns      The core side sees the reset through its synchronizer
                             within a few core cycles and clears its acknowledge. The
                             APB side must see that acknowledge low through its
                             synchronizer (3 APB cycles) and then release its reset
                             synchronizer (2 to 3 APB cycles). With the phase of
                             ``apb_clk`` that is about 70 ns.
===============  ==========  ==========================================================

``core_rst_n`` resets the whole core, the register file included, except the
APB side of the bridge. ``apb_rst_n`` resets only the APB side, and the
register contents are kept. Either reset clears both halves of the bridge's
handshake, so a reset on one side never leaves a request or an acknowledge
pending, and the core acts only on a new request seen after its own reset.
What the ports show during and after each reset is given in Resets and APB.

Floorplan
---------

Die and partitions
~~~~~~~~~~~~~~~~~~

The die is 2.5 times as wide as it is tall and sized for 54% starting
utilization. The cells and SRAMs come to about 25,000 um2 (estimate): 158,000
cells at about 0.146 um2 each make 23,100 um2, and the eight SRAMs of 8.36 x 28
um make 1,870 um2. At 54% the core needs about 46,300 um2, which gives a die of
about 340 x 136 um.

The frozen netlists replace these estimates. The eight lanes take 3,076 um2
each with scan flops and the top's cells and SRAMs 2,708 um2, 27,316 um2 in
all, so 54% and the 2.5 aspect give a die of 356.4 x 142.56 um (528 rows).
``flow/mrdb/outline.tcl`` derives the slots from it:

=================  ==========  =================================================
region             rows        size
=================  ==========  =================================================
north strip        6           356.4 x 1.62 um, host port and strobe buffers
lane slot (x 8)    371         42.768 x 100.17 um
band               151         356.4 x 40.77 um, SRAMs and the top's logic
centre channel     --          11.664 um wide, from the band to the north edge
=================  ==========  =================================================

The first layout gave the band 126 rows (34.02 um) and the lanes 108.54 um
abutting the north edge. Its route did not close, because about 780 nets
cross the SRAM next to the centre on each side (see Wires across the band
below), and the host wires, which met the lane pins by abutment, had no wire,
no port buffer and no room for hold delay. The band and the strip above
replace that. The figures in the table below are the plan's first estimates.

.. code-block:: text

   north: host lanes 0-3 | PLL clocks, core mux, cmd_word | host lanes 4-7
   +-------+-------+-------+-------+--+-------+-------+-------+-------+
   |lane 0 |lane 1 |lane 2 |lane 3 |ch|lane 4 |lane 5 |lane 6 |lane 7 |  102 um
   +-------+-------+-------+-------+--+-------+-------+-------+-------+
   | APB    PC0 SRAMs (4)    decoder, sequencer    PC1 SRAMs (4)      |  34 um
   +------------------------------------------------------------------+
   west: APB, clocks, resets, scan        south: PC0 lanes 0-7 | PC1 lanes 0-7

=====================  =================  ============  ==================================
region                 size               area          starting utilization (estimate)
=====================  =================  ============  ==================================
lane (x 8)             about 40 x 102 um  4,080 um2     about 65% (2,630 um2 of cells)
top band               340 x 34 um        11,560 um2    about 29% with the channel and
                                                        the row ends (2,050 um2 of cells
                                                        and 1,870 um2 of SRAM)
centre channel         12 x 102 um        1,224 um2
row ends               2 x 4 x 102 um     816 um2
=====================  =================  ============  ==================================

Each lane's host pins lie directly below the top's host pins, 1.62 um
apart across the north strip. In its 42.768 x 100.17 um slot (core 41.688 x
99.09 um) a lane starts at 74.5% of its core. Scan, clock tree and repair
take it to 85% (3,497 um2), and it routes without a marker (run
``floorplan-band-strip``). One plain channel, at most 12 um wide,
runs between lanes 3 and 4 and carries the PLL clocks, the core mux and the
command bus down to the band.

The band along the south edge holds the SRAMs upright (28 um tall, leaving 3
um above and below). PC0's four SRAMs stand west of centre and PC1's east. Each
pair is placed as MY on the west and R0 on the east, so that both pin edges
(M4, on the macro's west side in R0) face the logic column between them, which
holds the pair's address, enable and write data staging. The SRAMs obstruct M1 to M4
only, and wires cross them on M5 to M7. The band also carries each PC wire from
its pin to its lane, because the PHY order puts PC1's lane 0 about 160 um from
lane 0.

North strip
~~~~~~~~~~~

The strip's six rows run along the north edge above the lanes. The rows end
0.54 um from every block above and below it, so four rows of cells remain
there. Each host port meets a buffer in the strip, right under its pin, and
the buffer drives a wire of 1.6 um down to the lane pin on M5 (or the other
way for the read data). Each ``hwck`` port gets a clock buffer there, which is
the root of its net. The strip thus gives the host nets a wire that
extraction sees, a buffer at every port, and rows for hold delay should the
top need any. It needs none by design: a lane times the hold of its
strobe-captured inputs against the strobe at its own pin (see *MRDB core
budgets*), so the hold delay stands inside the lane beside its capture flops.

Wires across the band
~~~~~~~~~~~~~~~~~~~~~

Every wire between the centre and the outer lanes crosses the SRAM columns
east to west. A cut through the placed top at x = 130 um (through the PC0
pair next to the centre) is crossed by about 850 nets: 200 scan wires, 112
SRAM read and write data, 53 of the lanes' ``cfg_`` bus, about 90 PC wires of
PC0 lanes 4 to 7 and PC1 lanes 0 to 3, and top logic. The horizontal tracks
across such a column are these:

===========================  ========  =======  ===========================
where in the band            layer     pitch    tracks
===========================  ========  =======  ===========================
over the SRAM (28 um)        M6        0.064    about 420 (437 less its straps)
above it (12.77 um)          M2        7 a row  about 280 (one a row is a rail)
above it                     M4        0.048    about 265
above it                     M6        0.064    about 190 (200 less one strap pair)
in all                                          about 1,155
===========================  ========  =======  ===========================

Cell pins take about half of M2 above the SRAM, where the selects and the
staging sit, and vias take some 5 to 10% of M4 and M6, so the usable count
is about 1,000 for about 850 nets. With 126 rows the strip above the SRAM was
6 um and the column had about 760 tracks for about 780 nets. With 143 rows
(about 1,030 tracks, 850 to 900 usable) the detailed route closed in one run
and left 51 markers in another, all over the two innermost SRAMs, so the band
takes 151 rows. Its global route leaves 2 gcell edges short, at the pin corner
of ``u_sram_pc0_rd_b`` next to the south edge, and the detailed route closes
without a marker (run ``floorplan-band-strip``).

Scan wires carry no timing weight at 100 MHz. Each lane brings its 20
``scan_in`` and 20 ``scan_out`` pins out on its south edge, and the top's scan
ports stand on the west edge, so the router takes each chain's two wires
through the band from the west end to the lane. They are about 280 of the
band's wires at x = 50 um (lane 0's lie west of it) and about 200 at
x = 130 um. They are routed as ordinary
signals, with no layer or rule of their own, and the shift-mode timing holds
them (see Scan).

Pins
~~~~

Pins follow the PHYs: host lanes 0 to 7 on the north in lane order, PC0 then
PC1 on the south, each in its PHY's lane order, and the rest on the west. The
east edge has no pins.

=======  =====  ====================================================  ====================
edge     pins   contents                                              layers and pitch
=======  =====  ====================================================  ====================
north    162    18 per lane (8 ``host_wdata``, 8 ``host_rdata``,      M5, 18 pins in each
                ``host_rdata_en``, ``hwck``), and ``cmd_word`` with   40 um lane
                both PLL clocks in the channel
south    288    18 per channel and lane (8 ``pcN_wdata``,             M5 and M7, about
                8 ``pcN_rdata``, ``pcN_wdata_en``, ``rckN``),         1.2 um apart
                PC0 on the west half, PC1 on the east half
west     423    APB (81), ``apb_clk``, ``scan_clk``, resets,          M4 and M6, two
                ``scan_mode``, ``scan_en``, 168 ``scan_in`` and       tracks apart, off
                168 ``scan_out``                                      the M6 straps
=======  =====  ====================================================  ====================

Each host pin of the top sits right above its lane's pin, across the strip,
to within 0.2 um: the pin placer moves a few pins by one to three tracks to
clear a neighbour (0.144 um at most in run ``signoff-151``). The floorplan
check holds the lanes under the strip, the band at 151 rows, rows 1.08 um
beside and 0.54 um above and below each block, and this pin rule, and it is
seen failing on copies of the placed top that break each of the three last
ones (``make check-top-cases``).
The west pins stand on the band's edge below 39.8 um, on both horizontal
layers, two tracks apart, and keep 0.1 um off each M6 strap pair of the grid,
which runs out to the edge. Two tracks apart, the 39.8 um hold about 415
places on M4 and 310 on M6, less those beside the straps, and the pin placer
counts 656 places for the 423 pins (81 APB,
``apb_clk``, ``scan_clk``, resets, ``scan_mode``, ``scan_en``, 168
``scan_in`` and 168 ``scan_out``).

Timing across the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tightest path is the SRAM read in the read path: SRAM clock to the lane's
register through the 4:1 select, in one 909 ps cycle. With 30 ps of
uncertainty, 218 ps of access time, about 40 ps for the select, about 30 ps of
setup and up to 50 ps of skew between band and lane, about 540 ps remain for
wire. The longest wire runs from a PC1 SRAM to lane 0, about 250 um, or 200 ps
at 80 ps per 100 um (all estimates), which leaves about 340 ps of margin. Each
lane's 4:1 select sits in the band under that lane, so the long wire is the
one between SRAM and select. The write path's ``pcN_wr_slice`` has the
same shape and length.

The port budgets count from the mean core clock arrival at the port registers,
because the PHYs' clock is balanced to it. An output on the PC side then has
909 - 320 - 30 = 559 ps for clock to output, buffers and up to about 160 um of
wire, and a host output has 549 ps over a few microns. Inputs are timed the
same way, from the mean arrival of their strobe at the capture flops, so the
strobe's insertion does not enter the budget. A PC input has the same 559 ps
for its wire of up to about 180 um and the flop's setup.

Layers
~~~~~~

The lanes route on M1 to M6 and bring their supply pins out on M6. The top
routes signals on M1 to M7, crossing the lanes only on M7, and its power grid
uses M7 to M9.

Power grid
----------

The top's grid is a mesh from the cell rails up to M9. In the band and the
channel the cells get the kit's M1 and M2 rails, reached by M5 straps of 0.12
um every 5.4 um and M6 straps of 0.288 um every 10.8 um. M7 straps of 0.544 um
every 10.8 um meet each lane's M6 supply pins. M8 straps of 1.6 um run east to
west every 5.4 um over the whole die, and M9 straps of 1.6 um stand on the bump
columns. Each SRAM has a small grid of its own over the macro, from its M4
supply pins to the M8 straps (see The path to the SRAMs below).

The static drop limit is 2.5% of the supply. We give 1.5% to the top grid and
1.0% to each lane, because the two drops add (10.5 mV and 7 mV at the typical
corner's 0.7 V, where the IR analysis runs). For IR analysis each SRAM counts
3 mW at 1.1 GHz. The SRAM view used for power and IR is a run-time copy
without internal power, since the kit's view alone would give 5.9 mW from its
clock pins and the sign-off adds the 3 mW on top. The workload draws 99.1 mW
in run ``release-1.0-2``, of which the eight lanes take 8.39 mW each (the
lane's own sign-off) and the SRAMs about 25 mW. The drop is 0.49% in the
lane and 1.13% in the top grid.

Bumps
~~~~~

We assume the chip's bumps land on our M9 as the table gives. Each bump column
gets an M9 strap of its own rail centred on it.

==============  ===============================================================
item            assumption
==============  ===============================================================
pitch           50 um for each rail, the VDD columns 25 um from the VSS columns
columns         VSS from x = 20 um and VDD from x = 45 um, seven of each
rows            50 um apart from y = 20 um, three on the die, 21 bumps a rail
pad             16 um, centred on its rail's M9 strap
feed points     nine a bump, 2 um apart along the 16 um of strap under the pad
==============  ===============================================================

A bump's current enters the top metal over the whole pad, so the IR analysis
feeds each bump along the 16 um of strap that its pad covers. The grid draws
only the 1.6 um strap there and no pad-wide M9 plate, so the feed is no wider
than the strap. One point a bump would charge the strap's own spreading
resistance to the grid, and would read about twice the drop (5.17% against
2.50% on VDD, run `Top: first whole sign-off`, on the earlier floorplan). The
grid script writes the feed points from the straps it drew to
``build/mrdb/floorplan/power_sources.toml``, and the sign-off configuration
lists the same points as its power sources, so a change of bump pitch or pad
must change both.

The path to the SRAMs
~~~~~~~~~~~~~~~~~~~~~

The worst nodes are the SRAMs' supply pins. An SRAM's current leaves its M4
pins through 0.12 um M5 straps, 2.16 um apart over the macro, rises through
the SRAM grid's M6 straps to its own M7 straps, spreads on M8 to its rail's
nearest M9 column, up to 25 um east or west, and climbs M9 to the bump. With
M8 every 10.8 um and two M6 strap pairs over each SRAM, 21.6 um apart, the
cells beside ``u_sram_pc0_rd_a`` dropped about 9 mV and its pins 17 mV, so the
M8 leg and the M5 leg each took about half.

Two changes bring the drop within the limit:

- M8 runs every 5.4 um instead of 10.8 um. The top routes no signal above
  M7, so this costs no track.
- Each SRAM has three M6 strap pairs, 10.8 um apart, instead of two pairs
  21.6 um apart, so no pin is more than 5.4 um of M5 from an M6 strap.

About 780 to 850 nets cross each of the two SRAMs next to the centre, and over
an SRAM only M6 runs east to west, so the SRAM's M6 straps are kept as few as
the drop allows. The three pairs take 36 of the 446 M6 tracks over the macro
(24 before). The table gives the sign-off IR check on each grid (run `Top:
static IR drop`, in the run records), the first three on one routed top with
only its grid redrawn.

======================================  =======  =======  ====================
grid                                    VDD      VSS      M6 tracks over an
                                                          SRAM
======================================  =======  =======  ====================
M8 every 10.8 um, two M6 pairs          2.48%    1.66%    24
M8 every 5.4 um, two M6 pairs           1.43%    1.38%    24
M8 every 5.4 um, three M6 pairs         1.08%    1.04%    36
the same, routed                        1.08%    1.04%    36
limit                                   1.5%     1.5%
======================================  =======  =======  ====================

Scan
----

The scan chains hold at most 300 flops each and shift at 100 MHz. The first
synthesis counted 5,697 flops in a lane at ``ALIGN_DEPTH`` 96, so the lane has
20 chains (285 flops each) and the top, with about 1,500 flops, has 8 (168
chain ports in all).

Flops are swapped for scan flops after the floorplan and stitched by location
after a first placement. Each chain begins and ends on a port of its lane or
of the top. A lockup latch joins two flops on different clock trees, because
all trees run from ``scan_clk`` in shift mode but through different muxes and
buffers. The synchronizers use the kit's asynchronous-reset flop, which has no
scan version, so they stay off the chains and no chain ends on a synchronizer's
first stage. The falling-edge stage of each capture FIFO is one of them (see
Crossing edge of a capture FIFO). ``scan_en`` is driven through a buffer tree.

Speed grade 9600
----------------

The 9600 grade runs the host at 9600 MT/s and each pseudo-channel at 4800
MT/s, so MR mode runs the core at 1.2 GHz (833 ps). 1N mode at 800 MHz, scan
shift at 100 MHz and the cycle counts of the data flow do not change. Release
2.0 is a new layout of both levels with release 1.1's function, built by the
same scripts with the grade as a setting. The die (356.4 x 142.56 um), the
lane outline, the pins and the pin order are release 1.1's and are fixed for
the grade, so chip integration swaps the views and keeps its floorplan. Macro
places, the grid and the placement inside the outline may change where a
report shows that they limit the grade. One GDS serves both grades: the 2.0
databases are signed off at 1.2 GHz and again against the specification's
1.1 GHz limits.

==========================  ============  ============  ============  ==========
clock                       MR, 9600      MR, 8800      1N            shift
==========================  ============  ============  ============  ==========
core clock (selected port)  core_clk_mr   core_clk_mr   core_clk_1n   scan_clk
period                      833 ps        909 ps        1,250 ps      10 ns
half period                 416.5 ps      454.5 ps      625 ps        5 ns
shortest phase at the mux   412.5 ps      450 ps        450 ps        --
setup uncertainty           32 ps         30 ps         25 ps         30 ps
strobes                     833 ps        909 ps        1,250 ps      scan_clk
==========================  ============  ============  ============  ==========

Hold uncertainty stays 10 ps and ``apb_clk`` 10 ns. The 32 ps carries the
specification's 25 ps at 800 MHz and 30 ps at 1.1 GHz on to 1.2 GHz (31.7 ps)
and rounds it up. The top's 1N constraints of the grade differ from release
1.1's only in ``core_clk_mr`` and the bound into it, because that clock still
runs its branch synchronizer of the core mux in 1N mode, now at 833 ps. The
lane's 1N and shift constraints differ only in the earliest arrival of the
SRAM data, as in MR mode. Port budgets and the way the grade's constraints
are written are given in *Port budgets and constraints*, section Speed grade
9600.

Paths at 833 ps
~~~~~~~~~~~~~~~

Run ``probe-1.1-at-9600`` timed release 1.1's routed layout flat at SS in MR
mode with the grade's top constraints, sign-off's SS extraction of both
levels, propagated clocks and the lane crossings bounded as in the flat
check. Setup WNS is -50.5 ps and TNS -3,589 ps over 237 endpoints, where
release 1.1 had +18.2 ps at 909 ps (run ``release-1.1``).

=================================  ===========  =======  ======  ==================================
class of path                      budget (ps)  failing  worst   what limits it
=================================  ===========  =======  ======  ==================================
SRAM read to a lane register       700 (lane    14       -50.5   band wire (364 ps), lane hold
(``rd_slice``, ``pcN_wr_slice``)   keeps 101)                    buffers (68 ps)
lane rank-table address adders     801 (whole   168      -35.1   five FAx1 carry stages in RVT
                                   cycle)
PC outputs                         295          13       -34.8   six band buffers (278 ps) to the
(``pcN_wdata``, ``pcN_wdata_en``)                                PC1 pins
PC inputs into capture FIFOs       295          34       -20.2   hold delay inside the lane
host inputs into capture FIFOs     305          8        -4.2    the same
host outputs                       305          0        --
command bus                        370          0        --
decoder's rank fields, valids,     460          0        --
``cfg_``
``core_rst_n``, ``mode_mr``        300          0        --
lane outputs to top registers      460          0        --
strobe to core crossings           833 bound    0        --
=================================  ===========  =======  ======  ==================================

The worst SRAM path runs from ``u_sram_pc1_wr_b`` to ``pc1_wr_slice_q[5]`` of
lane 0. The SRAM clock pin fires 78.5 ps after the capturing register's
(507.0 ps less 384.4 ps and 44.1 ps of common path), the macro takes
239.8 ps (its 218 ps plus the 10% derate), the AO32 select 36.1 ps, nine band
buffers from the east SRAM column to lane 0 364.0 ps, the lane's input
buffer 42.3 ps and two hold buffers 67.6 ps, against 23.0 ps of setup and
32 ps of uncertainty. The hold buffers are there because release 1.1's lane
constraints take the SRAM data as early as 0 ps. The grade's take it from
100 ps, which removes them and leaves this path about +17 ps (derived). The
band wire costs about 1.5 ps/um over its 250 um, because release 1.1's repair
built it from small buffers for slew and length. At the 0.7 ps/um of a BUFx8
every 100 um it would take about 180 ps (estimate). The path reaches lane 0's
pin about 718 ps after the capturing register's clock (derived), so the top
must win about 20 ps to meet its 700 ps share.

The rank-table adders sit inside the lane at the end of the per-rank select.
From ``mode_mr_q`` (SDFHx2, LVT) the path takes 97.2 ps to its output,
98.6 ps in two buffers that fan out to 42 table selects, 102.0 ps in an AO32
and an inverter, 354.5 ps in five FAx1 carry stages (RVT) and 120.7 ps in an
AO332 and a NOR2, 773 ps from clock to D with 37.3 ps of setup. Against 833 -
32 - 37.3 = 763.7 ps these cells alone give -9.3 ps, so 25.8 ps of the miss
lie in the clock terms of the path (the launching flop's clock against the
capturing flops' and the derate on both), which the run's report does not
split. Release 1.1's lane was built for 909 ps, where the path passed. In the
run's paths a FAx1 stage takes 41 to 47 ps in LVT and 44 to 60 ps in RVT, but
the five on this path average 70.9 ps, so load and wire take at least 54 ps
that LVT does not remove. LVT on the carry chain and a stronger fan-out should
give back about 40 ps (estimate), only 4.9 ps more than the miss, so the
single ``mode_mr_q`` flop is a lever of its own (see Levers). The decoder's
own fan-out, through the register set at each lane's pins, has no failing
endpoint.

On ``pc1_wdata[0]`` the lane spends 218.2 ps (its flop 94.8 ps, an INVx2 in
RVT 55.4 ps at 96 ps slew into 11.4 fF, and its output buffer 68.0 ps), within
the 336 ps that its 465 ps budget leaves it. The top's six band buffers then
take 278 ps to the PC1 pin half a die away, where the budgets give the top
170 ps. The two parts take 496.2 ps of the 833 - 32 - 295 = 506 ps, which
would leave +9.8 ps, so 44.6 ps of the -34.8 ps lie in the clock terms of the
path. The same gap is there at 909 ps. If it is the launching register's
clock against the register that the budget counts from, it fitted release
1.1's bound on port registers (45.45 ps) and exceeds the grade's (41.65 ps).
The top's wire is then only part of the miss, and sign-off's port-register
item must be judged at 833 ps.

The capture FIFO inputs carry the lane's hold delay, 261.7 ps in seven
buffers at SS on lane 7's ``pc0_rdata[60]`` and up to nine buffers on the host
inputs. Hold counts from the strobe at the lane pin and setup from the mean
strobe arrival at the flops, so the strobe's insertion inside the lane sets
the hold delay without entering setup itself. That delay is bought at FF,
where a lightly loaded BUFx2 takes about 13 ps against 24 ps at SS (kit
tables), so each picosecond taken off the strobe's insertion inside the lane
at FF saves about two at SS (estimate).

Falling stage at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

The falling stage of each capture FIFO drives its first rising retiming stage
through the low phase of the core clock (see Cost and timing), which at the
grade may be as short as 412.5 ps. Less 32 ps of uncertainty, 13 ps for the
inverter in the falling stage's clock (12.9 ps measured at SS in run
``first-stage-skew``), 95 ps clock to output, 30 ps setup and 5 ps of local
skew (kit tables), 237.5 ps remain, where Cost and timing found 277 ps. The
two stages stand side by side, so almost all of it is settling time.

The same terms leave a rising Gray stage 671 ps instead of 750 ps and the
falling chain about 910 ps instead of 1,020 ps, and the event rate rises with
the clock to 6.0 x 10^8 a second. With the measured tau of Cost and timing
the RVT flop no longer holds:

============  =============================  ===============================
flop, data    MTBF, Gray bits (671 ps)       MTBF, falling chain (910 ps)
============  =============================  ===============================
RVT, rising   4.4 / 5.2 years                4.7 x 10^6 / 5.5 x 10^6 years
RVT, falling  0.8 / 1.8 hours                2.2 / 4.6 years
RVT, both     1.6 / 3.5 hours                4.3 / 9.3 years
LVT, both     1.0 x 10^4 / 2.2 x 10^4 years  1.7 x 10^11 / 3.8 x 10^11 years
============  =============================  ===============================

Figures are per FIFO at 1.2 GHz, for the window of 20 ps and for the
measured T0, and LVT takes its falling figure for both edges. At 671 ps an
MTBF of one year needs a tau of 17.9 ps at most, and 10^4 years needs
14.4 ps. The grade's lane therefore has all 33 synchronizer flops in LVT,
which are every DFFASRHQNx1 of the lane: each FIFO's three Gray synchronizers,
its falling chain and its reset synchronizer. The lane's clock-tree stage
swaps them at the grade's setting, and the LVT cell has the same layout and
pins. Over the 240 FIFOs of a module with every strobe parked this gives 42 to
94 years, where the RVT flop would fail every 25 to 53 seconds. At 1.1 GHz the
same GDS gives 2.7 x 10^6 to 6.0 x 10^6 years per FIFO. S still counts the RVT
flop's 95 ps clock to output. The LVT flop is about 20 ps faster, which adds
to S and to the falling stage's 237.5 ps. A third stage is not taken, since
it adds a cycle.

The top's own synchronizers stay RVT, because their data changes seldom. The
APB request enters the core domain twice an access. At a sustained 10^4
accesses a second the event rate is 1.2 GHz x 2 x 10^4 x 20 ps = 480 a
second, and the MTBF is 230 to 500 years a chip and 23 to 50 years a module.
The acknowledge enters the 100 MHz APB domain with about 10 ns to resolve, and
the core mux selects and the reset synchronizers change only at a clock
switch or a reset.

Strobe placement and first-stage skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software chooses the crossing edge by the same rule in fractions of the
period (*MRDB core interface*, section Choosing the crossing edge), and the
bound on its estimate shrinks with the quarter period.

===========================================  =======  =======
bound on the estimate's error (ps, SS)       8800     9600
===========================================  =======  =======
quarter period                               227      208
less jitter                                  20       20
less duty error of the falling point         14       14
less skew between the samplers' inputs       15       15
less inverter in the falling stage's clock   13       13
bound                                        165      146
left for drift after training (78 ps)        87       68
bound for the 10% rule                       94       82
left for drift under the 10% rule            16       4
===========================================  =======  =======

Both columns take the inverter at its measured 12.9 ps, since one GDS serves
both grades, and the interface gives the same figures. The check after a
switch allows E + 62 ps at the falling point, since a correctly aligned FIFO
whose changed flag is set can lie E + 61.9 ps from it. With the first 10 ps
estimate the check allowed E + 59 ps, so such a FIFO failed and was sent
back to training (see *Design review*, G-8). The duty
error keeps its 14 ps, which covers the 4.0 ps that the grade's bound allows
at the mux. The bound for the 10% rule is the bound less 10% of the period,
plus the jitter already counted, rounded down. At the grade it leaves 4 ps
of drift after training, so in MR mode the rule holds after the alignment
only for a strobe that has not moved since training.

The 15 ps skew bound still holds. The skew between bit 0 at its falling
stage and each Gray bit at its rising stage is a property of the layout, not
of the period, and the 146 ps bound is built on it as the 165 ps bound is.
The 30 ps wire bound holds as well. It keeps the stages beside the FIFO, and
the strobe-to-core bound of one period (833 ps) is far above the 155 ps or so
that clock to output, wire and setup take.

The layout must not rest on the last picosecond, as release 1.0 did with
0.6 ps on hwck. The chain search's global routes foretold the flow's figure
within 0.7 ps and sign-off's within 2 ps, but hwck moved from 9.9 ps after the
search (run ``first-stage-skew``) to 14.4 ps on the release lane (run
``release-1.0-2``) through later steps of the flow, and the first 2.0 lane
came to 14.5 ps. The 2.0 lane's route therefore builds the Gray bits'
shift-mode hold buffers from the kit's hold cell HB1xp67, whose rise and fall
differ by under 1 ps, and bit 0's balancing chain may use it too. On the
flow's extraction of the routed 2.0 lane with its LVT synchronizer flops the
skew is as below (limit 15 ps, run ``lane-9600``, pass 4).

=====  ========  ========
FIFO   SS (ps)   FF (ps)
=====  ========  ========
hwck   -7.4      7.2
rck0   7.0       3.1
rck1   -5.5      4.3
=====  ========  ========

Every FIFO keeps at least 7.6 ps in hand on the routed lane, after the steps
that moved hwck in release 1.0. check-first-stage still judges 15 ps. It
gives sign-off's figures when it runs on the release run of the grade, and
that run's record gives the margin of each FIFO.

Clock switch and pulse width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.1 GHz the switch must show no high or low phase under 450 ps, as the
specification says, in both directions, under traffic, in RTL and netlist
simulation, and the 2.0 netlist is held to it. At exactly 1.2 GHz the half
period is 416.7 ps, and at the locked period of 833 ps it is 416.5 ps, so 450
ps cannot hold there. The bound of the grade is 412.5 ps, 99% of 416.7 ps. It
is the grade's own figure and not the specification's, and it stays 412.5 ps
although 99% of 416.5 ps would be 412.3 ps. That leaves 4.0 ps for the mux at
833 ps. check-switch is run at both rates and adds the mux's rise and fall
difference from timing as before. The balanced NAND mux of releases 1.0 and
1.1 gave -0.77 and +0.61 ps at SS on the routed top (run
``core-mux-duty-routed``), which leaves 415.7 ps at 833 ps and 453.7 ps at
909 ps (derived). The 2.0 top keeps that mux and its port buffers, and
check-switch measures the 2.0 mux again.

The minimum pulse width at the SRAM and clock-gate clock pins is checked at
833 ps with the mux's measured distortion, in two ways. Sign-off's slack
check judges it in its pulse-width items in the grade's configurations, at
every pin whose Liberty gives a minimum (the kit's ICGx1 and ICGx2 ask for
13 to 58 ps at SS for input slews up to 40 ps). The project's flat check,
check-pulse, times the top with its eight lanes from the PLL pins, so the
phase at every SRAM and clock-gate clock pin carries the distortion of the
mux and the tree, and judges it at SS, TT and FF. The SRAM's typical-only view
gives no minimum pulse width, so check-pulse is the only judge at its pins. It
holds them to 48% of the period, 399.8 ps at 833 ps. That is the 99% of the
half period that bounds the mux output, less 3% of the half period (12.5 ps)
for the top's tree from the mux to the SRAMs (*Project checks*, section Pulse
width).

Levers
~~~~~~

Each class is closed at its cause, at placement and global route first.
Gains are estimates from the kit's tables at SS.

- LVT is unrestricted and takes about 20% off a cell's delay, at ten times
  RVT's leakage (a BUFx2 at TT leaks 1.36 against 0.14 nW). The cell is
  faster at FF too, so hold is timed again after every swap.
- SLVT takes about 33% off at a hundred times RVT's leakage, on at most 25%
  of the cells (check-cells). Release 1.1 has none, and we keep it for
  endpoints that nothing else closes.
- Sizing brings the band wire to about 0.7 ps/um and strengthens the lane's
  output drivers, for band area and load on each driver's input.
- Placement brings the lane's output logic to its pins and the capture FIFOs
  to their strobe pins. It can move the first-stage chains, so the chain
  search and its margin run again. At the grade, the fence of each lane's
  rank and reset registers in the top keeps to the 22 rows (5.94 um) under
  the lane's pins instead of the whole height between the SRAMs and the
  lanes, since the timing-driven placer drew lane 2's reset register to
  the fence's foot, 11.6 um from its pins where the floorplan allows 6
  (review item G-12).
- Useful skew gives the SRAM read path every picosecond by which the SRAM
  clock pin fires earlier (78.5 ps late in the worst path). The SRAM's
  address and write inputs lose the same, within the tree's 100 ps of skew.
  At FF the SRAM clock may lead the lane registers' mean arrival by 70 ps at
  most, because the 100 ps earliest arrival of the SRAM data rests on it.
  The macro may take only 0.7 x 218 = 153 ps at FF, which its typical-only
  view does not give, and the select about 20 ps, so a lead over 73 ps
  brings the data in before 100 ps (estimates). Clocking the single
  ``mode_mr_q`` flop earlier gives the rank-table adders the same kind of
  time, at the cost of the path into that flop.
- A two-cycle path from ``mode_mr_q`` to the rank-table adders is the other
  lever there. ``mode_mr`` changes only at a switch after the drain, with no
  burst in flight and at least 16 cycles before ready, and that is the
  exception's written reason.
- A floorplan change (macro places, the grid) needs a report that shows the
  limit and a review entry. It costs a new route of the band (about 1,000
  tracks for 850 nets at the inner SRAM columns) and a new IR run.
- An RTL change is taken only for a path that no layout lever closes, with a
  report as its reason (path, slack, and why no layout measure closes it). It
  keeps every port's behaviour cycle for cycle, stands as a patch of its own
  on release 1.1's sources and is proved equivalent to the patched RTL. The
  SRAM read path has no spare stage for one.

Power grows with the rate by about 9%, and each SRAM counts 3.3 mW, so
release 1.1's static drops of 0.49% in the lane and 1.13% in the top grid
(run ``release-1.1``) should come to about 0.53% and 1.24%, within 1.0% and
1.5%, before the leakage of any added LVT cells (estimate).

Verification
------------

A Python reference model of the ports and registers comes first, and the
testbench predicts the ports from it. The burst ordering and buffer ownership
(commands on both channels, A/B SRAMs, the return queue and the interleaver)
are checked in two small Murphi models before the top's RTL: one of the
messages, in which a message that a state does not expect is an error, and one
of the SRAM pipeline, cycle by cycle, which checks the edge order of writes and
reads. ``make model`` runs them outside CI.

The self-checking testbench is written from the interface document and runs
on RTL and netlists.

=================================  ==========================================================
testbench run                      what it shows
=================================  ==========================================================
workload                           sustained traffic on both channels, throughput of one word
                                   per cycle each way, activity for power
latency                            write and read latency in MR and 1N mode at the worst phase
                                   and UI offset; from release 1.1 also the falling crossing
                                   edge in both modes, held reads on it, and commands at the
                                   edge that raises ready
lane phases and offsets            a different strobe phase and burst start UI on every lane,
                                   writes to both channels back to back, MR crossing edges
                                   chosen by phase, half bits read back
one-channel streams                PC0-only and PC1-only reads in both modes
rank switching                     a new rank on every burst with different tables per rank,
                                   on both channels at once
held reads                         ``holds``: reads one edge apart in MR mode in both channel
                                   orders; in 1N mode a held read followed two edges later by
                                   a read of its own channel, whose words are written to the
                                   read SRAMs before the held burst's are read, in both channel
                                   orders, with and without a write of the other channel
                                   between; a CLK_CTRL write of the mode in use, and a switch
                                   requested during a switch
live switch                        tables loaded under 1N traffic, switch under traffic, strobe
                                   rate changes 0, 20 and 100 ns after the mux, one lane with
                                   jittered strobe edges
APB and cfg                        all registers, lane accesses during traffic, sticky flags
                                   against their events
PRBS                               generators and checkers on both sides, error injection;
                                   from release 1.1 also lines held at 0 and 1, flips beside
                                   the run of 30 zeros, every position counter against the
                                   bench's own count, and a clear meeting an error
resets                             each reset alone and both together, mid-traffic, at the
                                   minimum length, from a random state, with an access in the
                                   first cycle after each reset, a release in scan mode, and
                                   three resets with the strobes at the MR rate: two whose
                                   read strobes return to the 1N rate at swapped times and
                                   must set ready on the same edge, and one whose strobes
                                   return early and must set it one window later; in
                                   release 2.2 a late read strobe in the middle of the first
                                   window, one window after the early reset, and a lane-2
                                   strobe that stops for two cycles on its way back, on rck1
                                   and then on hwck, which must read the same count
strobe returns (release 2.2)       ``reset_strobes``, outside sign-off's twelve runs: core
                                   resets in MR traffic with hwck, rck0, rck1 and all three
                                   back at the 1N rate at steps across the first three
                                   windows and after 200 ns, at 0.833 and 0.909 ns; ready
                                   never under an MR strobe and within 48 edges of the last
                                   return, then traffic with no slip or near
write delays out of range          ``write_delay_range``, outside sign-off's twelve runs: a
(release 2.3)                      rank with a write cycle delay of 93 to 127 beside writes of
                                   another rank on the same lane and channel, in both modes,
                                   on both channels and all eight lanes; the other rank's UIs
                                   and enables exact, and a delay of 92 exact as well
=================================  ==========================================================

Release 1.1 is an ECO, so its testbench changes are a patch on the release
1.0 bench (``eco/tb.patch``), which make applies to a copy with the RTL
patch. Release 2.1 mends the bench under both variants. It places every
command by core edge: after any wait on an APB access, a delay or another
clock it takes the next core edge before it counts. It checks its own
commands against the Spacing rule of *MRDB core interface*, draws the phase
of ``apb_clk`` from the seed, and times the PRBS checkers and a DISCARDS
clear to the edge from the APB section's rule (run records *Testbench
scheduling by core edge* and *PRBS checker timing at known core edges*). Release 2.0 had run the
bench unchanged at 0.833 ns, where ``latency_mr`` and ``lane_skew`` failed
on the bench's own APB timing. ``make bench-sweep`` runs both variants and
release 2.3's bench over the MR periods from 0.833 to 0.909 ns and over
``apb_clk`` phases, and ``SWEEP_BENCHES`` picks among them. Release 2.2's
bench is a second patch, ``eco/release-2.2/tb.patch``, on release 2.1's
bench, applied with the RTL patch of release 2.2 (run record *Strobe returns
after a core reset*). Release 2.3's bench is a third, applied after release
2.3's RTL patch (run record *Write cycle delays out of range*).

Short scripts of the project cover what the sign-off command does not measure:

=================================  ==========================================================
script                             what it checks
=================================  ==========================================================
clock switch                       no core clock phase under 450 ps at 1.1 GHz, and for the
                                   9600 grade none under 412.5 ps at 1.2 GHz, in RTL and
                                   netlist simulation, both directions, under traffic, with
                                   the STA rise and fall difference added
minimum pulse width (9600 grade)   the phase at every SRAM and clock-gate clock pin at
                                   833 ps, flat, with the mux's rise and fall difference
insertion and skew                 core tree from the mux output, flat, both modes, and the
                                   strobe trees
floorplan check                    utilization, keep-outs, pin sides, macro orientation,
                                   routing layers and channel widths, SLVT share
scan check and shift simulation    chain lengths and a shift through every chain
four-state reset                   no control output unknown after reset
flat timing                        the top and the eight placed lanes in one timing run
one-line faults                    ``make bench-faults``: each fault of ``tb/faults.tsv`` put
                                   into a copy of release 2.3's sources must fail its bench
                                   run at both MR periods, with the same run passing on the
                                   unchanged sources
=================================  ==========================================================

Known limits
------------

The crossing edges remove the step from every strobe whose arrival time
software knows to within 165 ps in MR mode, 146 ps at the 9600 grade (see
Crossing edge of a capture FIFO and Speed grade 9600), once the alignment after the switch has re-centred the FIFOs. A strobe
outside that bound can still centre one cycle early or late, and the PHASE
check catches only part of those cases. The resolution time constant of the
synchronizer flop at SS is measured for both data edges on RVT and for falling
data on LVT. Rising data on LVT gave no fit, so the 2.0 lane's MTBF takes the
falling figure as its bound. Releases 1.0 and 1.1 keep RVT synchronizers, and
a parked strobe gives their Gray synchronizer an MTBF of about 4.4 days per
FIFO at 1.1 GHz (see Crossing edge of a capture FIFO).
