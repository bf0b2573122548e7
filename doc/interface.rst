MRDB core interface
===================

The MRDB core moves one host byte between the host PHY (north) and the two
pseudo-channel PHYs, PC0 and PC1 (south). Each of the eight lanes carries one
DQ bit. This document gives what is seen at the ports of ``mrdb`` and of the
lane partition ``mrdb_lane``, and every register. A testbench can be written
from it alone.

Conventions
-----------

Core clock edges are numbered. A command "sampled at edge c" was on
``cmd_word`` at the rising core clock edge c.

Each strobe (``hwck_i``, ``rck0_i``, ``rck1_i``) runs at the core frequency
with a phase of its own. Its capture FIFO crosses into the core clock at one
of two crossing edges, chosen for each FIFO and mode in EDGE_1N and EDGE_MR:
the rising edge of the core clock (the reset value) or its falling edge.
Strobe cycles are labelled by the crossing edge. With the rising edge, strobe
cycle n is the one whose rising edge falls between core edges n and n+1. With
the falling edge, it is the one whose rising edge falls within half a period
of core edge n, between the falling edges before and after it.

Each crossing edge has a decision point, the latest time at which a strobe
edge is still seen at that core edge. It lies ahead of the core edge by the
pointer's clock to output, wire and the setup of the first synchronizer stage
(0 in RTL simulation, about 50 ps at FF and 120 ps at SS from the kit tables,
estimate), and the falling one also moves with the duty error of the core
clock. Labels and the 10% rule count from the decision points, not from the
core edges. The timing below holds when every rising edge of the strobe,
jitter included, is at least 10% of the period away from the decision point
of its FIFO's crossing edge. The two decision points are half a period apart,
less the duty error, so every phase meets the rule for at least one of them
(see Capture FIFOs).

For example, take MR mode (909 ps). A strobe that rises 3 ps after the rising
decision point of core edge 40 is strobe cycle 40 with the falling edge,
wherever jitter of up to 20 ps puts it, but breaks the rule for the rising
edge. A strobe that rises 700 ps after that decision point meets the rule for
both edges, and is cycle 40 with the rising edge and cycle 41 with the falling
edge.

A unit interval (UI) is one bit of one lane. Lane i of a 64-bit bus is bits
8i+7 down to 8i, and the first UI of a cycle is in bit 8i. A burst is BL16,
so it has 16 UIs per lane: two host cycles, four PC cycles in MR mode and two
in 1N mode. W is the number of UIs per PC cycle: 4 in MR mode and 8 in 1N
mode. In MR mode a PC lane uses bits 3:0 of its byte, bits 7:4 are driven 0 on
output and ignored on input.

Undefined data of a burst means its UIs, its enables and the cycles they take
at its port. Every other burst is exact.

Modes
-----

================  ==============  ============  =====================================
mode              core clock      strobes       use
================  ==============  ============  =====================================
1N (after reset)  core_clk_1n     1.25 ns       either channel, 8 UI/cycle
MR                core_clk_mr     0.909 ns      both channels, 4 UI/cycle on each PC
MR, 9600 grade    core_clk_mr     0.833 ns      as MR, at 1.2 GHz
shift             scan_clk        scan_clk      scan shift at 100 MHz
================  ==============  ============  =====================================

The 9600 grade runs the host at 9600 MT/s and each pseudo-channel at 4800
MT/s, so MR mode runs at 1.2 GHz. Ports, registers, cycle counts and the
software sequences are the same in both grades. The few figures in ps that
differ are given beside the 1.1 GHz ones in the sections Choosing the crossing
edge and Clock switch.

``scan_mode`` high switches every clock root (the core mux, the three strobe
muxes of each lane and the APB clock mux) to ``scan_clk`` at once, without a
handshake, since the PLL clocks may be stopped in test. Functional modes hold
``scan_mode`` and ``scan_en`` low.

``scan_mode`` changes only while ``core_rst_n`` is low. Because the muxes have
no handshake, a change at any other time can cut a pulse short on every clock
root, and the state of the core is then undefined until the next core reset.
The APB clock switches as well, so the APB side is undefined until the next
``apb_rst_n``. The reset synchronizers are bypassed while ``scan_mode`` is
high, but a change of ``scan_mode`` gives no reset of its own. After scan use
both resets are applied before functional use, since the chains leave every
flop at the value last shifted in.

Top ports
---------

================================  =====  =========  ==========  ===============================================
port                              dir    edge       timed by    use
================================  =====  =========  ==========  ===============================================
core_clk_mr, core_clk_1n          in     north      --          PLL outputs, 1.1 GHz and 800 MHz
cmd_word[15:0]                    in     north      core        one command word per core cycle
host_wdata[63:0]                  in     north      hwck_i      write data, 8 UI per lane per cycle
hwck_0 .. hwck_7                  in     north      --          host write strobe of each lane
host_rdata[63:0]                  out    north      core        read data to the host
host_rdata_en[7:0]                out    north      core        lane i drives a UI in this cycle
pc0_wdata[63:0], pc1_wdata[63:0]  out    south      core        write data to PC0 and PC1
pc0_wdata_en[7:0], pc1_wdata_en   out    south      core        lane i drives a UI in this cycle
pc0_rdata[63:0], pc1_rdata[63:0]  in     south      rck0_i/1_i  read data from the DRAMs
rck0_0 .. rck0_7, rck1_0 .. _7    in     south      --          read strobes of PC0 and PC1
apb_clk                           in     west       --          100 MHz, asynchronous
apb_paddr[11:0], apb_psel,        in     west       apb_clk     APB requester side
apb_penable, apb_pwrite,
apb_pwdata[31:0]
apb_prdata[31:0], apb_pready,     out    west       apb_clk     APB completer side
apb_pslverr
core_rst_n, apb_rst_n             in     west       async       active low, asynchronous assert
scan_clk, scan_mode, scan_en      in     west       --          test
scan_in[167:0]                    in     west       scan_clk    chain inputs: 7:0 top, 8+20i+19:8+20i lane i
scan_out[167:0]                   out    west       scan_clk    chain outputs, same order
================================  =====  =========  ==========  ===============================================

In the RTL the scan outputs are tied low. The chains are stitched after
synthesis and are only used with ``scan_mode`` high.

Command word
------------

``cmd_word`` is sampled on every core edge.

======  =========  ===============================================
bits    field      meaning
======  =========  ===============================================
15      valid      1: a command
14      write      1: write (host to DRAM), 0: read (DRAM to host)
13      channel    0: PC0, 1: PC1
12:11   rank       rank 0 to 3, which selects the lanes' timing tables
10:0    --         reserved, ignored
======  =========  ===============================================

A valid command is accepted when STATUS.ready is 1 and no clock switch is
pending. Otherwise it is discarded, and counted in DISCARDS if the core is out
of reset (see Clock switch and Resets). Each accepted command moves exactly one
BL16 burst.

Write timing
------------

Take a write command sampled at edge c to channel N with rank r, in a mode
whose write latency register holds WL. For lane i, let (d, u) be the lane's host
deskew for that mode (cycle delay 0 to 3, UI offset 0 to 7), and (cw, uw) the
write alignment of rank r on channel N (cycle delay, UI shift 0 to W-1).

- Host side. UI 0 of the burst must be in bit u of ``host_wdata`` for lane i
  in hwck cycle c + WL - d. UIs 1 to 15 follow in order, in the rest of that
  cycle and the next one or two.
- DRAM side. UI j of the burst is launched on ``pcN_wdata`` for lane i by core
  edge c + WL + LW + cw + floor((uw + j) / W), in bit (uw + j) mod W.
  ``pcN_wdata_en[i]`` is high in every cycle in which lane i launches at least
  one UI. Bits that carry no UI are 0.

LW is 12 in both modes. With d = 0 and the rising crossing edge on the hwck
FIFO it is the write latency counted as the requirements define it: the number
of core edges after the hwck edge that samples UI 0, up to and including the
edge that launches UI 0 at the PC port. A strobe that is labelled one core
edge after the one that follows it has a write latency of 13. That happens
with the falling crossing edge for a strobe that rises in the low phase of the
core clock, and with the rising edge for a strobe that rises between a rising
decision point and its core edge.

Read timing
-----------

Take a read command sampled at edge c from channel N with rank r, in a mode
whose read latency register holds RL. For lane i, let (cr, ur) be the read
alignment of rank r on channel N, and h the lane's host read UI shift (0 to 7)
for that mode.

- DRAM side. UI 0 of the burst must be in bit ur of ``pcN_rdata`` for lane i in
  rckN cycle c + RL - cr. UIs 1 to 15 follow in order at W UIs per cycle.
- Host side. Let s = c + RL + LR, or, if the burst before it in command order
  started on the host port at a, the later of s and a + 2. UI j is launched on
  ``host_rdata`` for lane i by edge s + floor((h + j) / 8), in bit
  (h + j) mod 8. ``host_rdata_en[i]`` is high in every cycle in which lane i
  launches at least one UI. Bits that carry no UI are 0.

LR is 14 in both modes. A read that follows the previous read by two cycles or
more is never held, so with the rising crossing edge on the rck FIFO its
latency is exactly LR. The host must keep reads two cycles apart on average,
since a burst takes two host cycles. A read one cycle after another is held
one cycle (latency 15). For a strobe labelled one edge late, as in Write
timing, every read latency is one more (15, and 16 for a held read). The
count is the same in both modes only if the strobe is in the same case in
both.

The PRBS generators, when enabled, replace this data (see PRBS).

Spacing
-------

A burst takes two cycles on a host port, so the host keeps any two writes at
least 2 cycles apart, and likewise any two reads, except that a read may follow
another by one cycle where the read before those two came at least 3 cycles
before the first (it is then held, as above). It keeps commands to one channel
in one direction at least 16 / W cycles apart (4 in MR mode, 2 in 1N mode),
because a burst takes 16 / W cycles on its PC port. Under these rules a read
is held at most one cycle. Two writes one cycle apart give undefined write
data for both bursts, and nothing else.

Where two bursts of one channel and direction use ranks with different
alignment, their UIs at the PC port must not overlap. With PC port UI
positions pA and pB (position = cycle x W + bit, from the formulas above), if
burst A starts at the PC port before burst B, whatever the order of their
commands, pB >= pA + 16 must hold. The lane then merges the last UIs of A and
the first of B in one cycle, each with its own shift. If the rule is broken
the data of both bursts at that port is undefined, and nothing else is
affected.

Lane tables
-----------

Every lane holds two table sets, one for 1N mode and one for MR mode. A set is
the host deskew (write cycle delay and UI offset, read UI shift), the crossing
edge of each capture FIFO and, for each rank, channel and direction, a cycle
delay and a UI shift. The set in use follows the core's mode. A burst takes
its rank's cycle delay and UI shift from the table at its start (the cycle in
which the lane receives its burst-start flag, see Lane partition),
so a table write never changes a burst already started. A write that lands in
the same cycle as a burst start may or may not be seen by that burst. Software
loads the MR set while 1N traffic runs, and the other way round.

The host deskew is not held per burst. Each host word is framed or rotated
with the values of its own cycle, so a write to the host deskew of the set in
use gives undefined data for the host bursts in flight at that time, and
nothing else. Software writes it with no host burst in flight, for example
during a clock switch after the drain (see Clock switch).

Cycle delays range from 0 to ALIGN_DEPTH - 4, where ALIGN_DEPTH is 96. A
larger value gives undefined data for that rank, and nothing else.

All table entries reset to 0, which is "alignment at zero".

Capture FIFOs
-------------

Each lane has three capture FIFOs, one per strobe, of 8 entries of 8 bits.
They write on every strobe edge and are read on every core edge. The crossing
takes the same number of core edges for every strobe cycle, counted in the
labels of the FIFO's crossing edge, in both modes and with either edge. The
lane timing below counts from there.

After reset, after each clock switch and after a re-centring request
(CLK_CTRL.recentre), a FIFO centres itself by the centring rule below. A FIFO
takes the crossing edge from the set of the mode in use at each recentre
pulse of a switch or re-centring, and holds it until the next recentre pulse
or reset. Windows that follow one another without a pulse
never take a new edge, so a write to EDGE_1N or EDGE_MR never moves a FIFO
between centrings. A reset gives no recentre pulse, and the held edge resets
to the rising one whatever EDGE_1N holds.

Centring rule
~~~~~~~~~~~~~

*Windows.* A centring window is 16 core cycles over which the FIFO's write
pointer runs. At a recentre pulse of a switch or re-centring a window starts
at the pulse. After a release of ``core_rst_n`` the strobe domain leaves reset
two strobe edges after the lane does, and the write pointer stands at 0 until
then, so the first window starts at the first core edge at which the FIFO
sees its write pointer move, as seen at its crossing edge, and not at the
release. Each further window starts where the one before ended.

*What a window must see.* A strobe at the core rate advances the pointer one
entry a core edge. A FIFO centres at the end of a window in which, at every
edge, the pointer it sees has advanced by the number of the window's edges so
far within one entry either way, and has not stood still at two edges in a
row. It then reads one entry behind the pointer it sees at that edge. Over
the whole window that is 15, 16 or 17 entries. The one-entry tolerance keeps
a strobe that has come within jitter of its crossing edge from holding
centring off, since an entry missed there is made up at the next edge. A
window that fails at any edge ends without centring, and the next one starts
where it would have ended. A centred FIFO stays centred until the next
recentre pulse or reset.

*A strobe that changes rate, pauses or stops.* A strobe at the other mode's
rate strays by a quarter to a half of an entry every edge: a whole window
counts 10.7 entries (1N strobe, MR core at 1.2 GHz) or 11.6 (at 1.1 GHz), or
22.0 (MR strobe at 1.1 GHz, 1N core) or 24.0 (at 1.2 GHz), and it leaves the
one-entry band within nine edges of the window's start. A strobe that pauses
for two core cycles or more stands still at two edges in a row, whatever its
rate, and a pointer that moves three entries or more at the first edge of a
window (as after the clock pause of a switch) leaves the band. A move of two
entries at that edge stays in it, and the window can centre on 17. So a
window that centres saw the pointer run at the core rate through nearly all
of it, and a strobe that changes rate inside a window centres its FIFO only
in a later window, or in this one if the change lies within its first few
edges. No FIFO centres on the old rate or on a strobe that pauses or stops
inside its window, and a strobe that is still at the old rate, or stopped,
keeps its FIFO from centring and STATUS.ready low. The synchronizers show the
pointer three core edges late, so a strobe that stops in the last three edges
of a window, or one edge before them, can still centre its FIFO. Its slip
flag then shows the stop once it runs again. A strobe that changes rate after
its FIFO has centred is drift, and sets slip as above.

*Ready.* The lanes report their FIFOs, and STATUS.ready is set when all 24 are
centred (see Clock switch). After a reset, ready rises within 48 core edges
(three windows) of the first edge at the 1N rate of the last strobe to return
to it, or of the release if that strobe returned before it: the window in
which the synchronizers first see the new rate may hold a remnant of the old
one, and the next window sees the new rate alone.

With every strobe at the 1N rate through the reset, and counting as edge 1
the first core edge whose reset synchronizer takes the release, the lanes
leave reset after edge 3 and each write pointer first moves at the third
strobe edge after that. The FIFOs see the move at edge 8, count their first
window over edges 9 to 24, centre at edge 25, and STATUS.ready is set at edge
28. A strobe edge that lies within the lane reset's delay and recovery after
a core edge, or within the synchronizer's setup time before one, moves its
FIFO and ready one edge later, to 29. The release 2.1 core started the first
window at the release, where it counted 10 or 11 entries of a pointer that
stood still for part of it, and set ready at edge 39 after its second window,
so release 2.2 is 11 edges earlier (10 at those strobe phases). Release 2.1
could also centre a FIFO whose strobe ran at the MR rate throughout that
first window, on 15 or 16 entries at 1.1 GHz and 17 at 1.2 GHz. Release 2.2
keeps this rule.

Beyond the resets and recentre pulses that they share, a FIFO's centring
depends on its own strobe and crossing edge alone. Two FIFOs whose strobes
run alike on the same crossing edge, with every strobe edge clear of the
decision points, therefore centre on the same core edge, and swapping the
strobes of two such FIFOs never moves the edge that sets STATUS.ready. A
strobe edge within the jitter of a decision point passes separate
synchronizers in each FIFO, which can resolve one entry apart, so in silicon
such FIFOs can centre one window apart.

A FIFO whose distance between write and read pointers later differs from its
centred value by two entries or more has slipped, and sets the lane's slip
flag. A difference of exactly one entry sets the FIFO's near flag in PHASE
instead. Near is advisory: it means that the strobe has come within jitter of
its crossing edge's decision point, which harmless drift can also do, and it
says nothing about whether the tables fit. Neither flag is repaired until the
next centring. Both are raised on every core edge for as long as the distance
stays off, so a flag that is written clear while its FIFO is still off sets
again at once.

The first recentre pulse of a switch or re-centring clears the centred state
of every FIFO, and a FIFO that is not centred raises neither slip nor near.
The switch itself therefore sets no slip or near flag. Flags set before it are
kept until software clears them. A FIFO that has centred flags slip and near
as above from that edge on, also while other FIFOs are still centring, so a
strobe that moves after its FIFO has centred is seen as drift.

The half bit of a FIFO in PHASE is 1 when the latest rising edge of its strobe
came after the falling decision point and before the next rising one, that is
in the low phase as the samplers see it. The same two samplers make the
crossing, so their offset and the duty error do not enter the bit. It is live
in either mode and with either crossing edge. A strobe whose jitter carries it
across either decision point makes the bit change, and every change sets the
FIFO's sticky changed flag. A changed flag that stays clear for 1 us (about
1,100 MR cycles) shows that the strobe stayed clear of both decision points
for that time.

Choosing the crossing edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase p of a strobe is the time from a rising decision point to the
strobe's rising edge, modulo the period T. Software takes the falling edge for
a FIFO whose nearest decision point is the rising one (p below T/4 or above
3T/4) and the rising edge otherwise. The strobe then lies at least a quarter
period from its crossing edge's decision point, less the duty error.

The table values follow from the arrival time a of the strobe's rising edge
that carries UI 0, counted from the rising decision point of core edge c + WL
for a write or c + RL for a read (negative when it comes earlier). UI 0 lies
in strobe cycle c + WL + k or c + RL + k, where

- k = floor(a / T) with the rising edge,
- k = floor(a / T + 1/2) with the falling edge.

The host deskew of the lane is then d = -k and u the bit of UI 0, and the read
alignment of that rank is cr = -k and ur the bit of UI 0. Where d or cr would
be negative, software raises WL or RL for the mode by one and adds one to
every other cycle delay of that kind in the mode. A raised WL also moves every
DRAM write by one cycle unless software lowers every write cycle delay cw of
the mode by one, which it does where all of them are 1 or more. A raised RL
adds one cycle to the host read latency of that mode, which the host must be
told. Both are settled during 1N traffic, before the switch (see Live
switch), so no latency changes once MR traffic runs. The strobe's phase is
a - floor(a / T) x T.

=====  ======  ==========  ==========  ==  ==================================
T      a       phase       edge        k   with 20 ps of jitter
=====  ======  ==========  ==========  ==  ==================================
909    -1,815  3           falling     -2  k = -2 throughout, d = 2; the
                                           rising edge gives -3 or -2
909    -1,360  458         rising      -2  k = -2 throughout; the falling edge
                                           gives -2 or -1
909    -200    709         falling     0   k = 0, d = 0; the rising edge would
                                           give -1 (d = 1), also clean
1,250  -1,240  10          falling     -1  k = -1 throughout; the rising edge
                                           gives -2 or -1
1,250  -640    610         rising      -1  k = -1 throughout; the falling edge
                                           gives -1 or 0
=====  ======  ==========  ==========  ==  ==================================

The third row shows that a clean strobe can have different values for the two
edges, so every table value must be computed for the edge that the same set
selects.

Software works from an estimate of a, and the choice and the values are right
for every estimate within the bound below of the true a. The estimate comes
from 1N training, which places UI 0 of each lane and strobe to one 1N UI
(156 ps, so within 78 ps) against the samplers of the FIFO's 1N crossing edge.
Software takes k for that edge when it converts the trained position into a,
and adds back the half period between the decision points for a FIFO whose
1N edge is the falling one. Drift between training and the switch adds to the
error. The stated error E of an estimate is this real error, 78 ps plus the
drift that software has measured since training, not the bound.

Carrying the estimate from 1N into MR mode is an assumption that the PHY
owner must confirm: the PHY's strobe delay of each lane and strobe is the same
in both modes, and so is the phase between the two PLL outputs that the core
clocks come from. Nothing inside the core measures either.

===========================================  =======  =======  ==============
bound on the estimate's error                MR       1N       MR, 9600 grade
===========================================  =======  =======  ==============
quarter period                               227 ps   312 ps   208 ps
less jitter                                  20 ps    20 ps    20 ps
less duty error of the falling point         14 ps    14 ps    14 ps
less skew between the samplers' inputs       15 ps    15 ps    15 ps
less inverter in the falling stage's clock   13 ps    13 ps    13 ps
bound                                        165 ps   250 ps   146 ps
===========================================  =======  =======  ==============

The duty error of 14 ps is an allowance. It was the 13.9 ps that the run
record *Project checks on the routed levels* measured at SS in MR mode on the
first core mux, built of OR and AO cells. The balanced mux that replaced it
measures under 1 ps (run record *Core mux duty cycle on the routed top*), so
the allowance is kept for the falling point's own distortion in the lane and
assumed for 1N mode, where no run has measured it. The samplers' offset of 50 to 120 ps is common to the estimate and to the
crossing, because both count from the rising samplers, so it does not enter
the bound. An estimate counted from the core edges instead would lose up to
120 ps of it at SS, leaving 45 ps in MR mode, which is less than training's
own 78 ps. The inverter is the 12.9 ps that the run record *First-stage skew*
measured at SS on the routed lane, rounded up. One layout serves both grades,
so every column takes it.

The bound keeps every label right when the FIFOs centre again, but it can
leave a strobe only its jitter away from its decision point. For the 10% rule
to hold as well, which is the room left for drift after the alignment, the
error must stay within 94 ps in MR mode and 145 ps in 1N mode (the bound less
10% of the period, plus the jitter already counted). In MR mode of the 9600
grade it is 82 ps (146 - 83.3 + 20, rounded down), which leaves 4 ps of drift
after training's 78 ps.

For example, take lane 5's hwck FIFO in MR mode with an estimate of a = -1,820
ps, good to 78 ps of training plus 45 ps of drift (123 ps, within the bound).
The estimated phase is 907 ps, 2 ps before a rising decision point, so the
falling edge is taken. Every a from -1,943 to -1,697 gives a / T + 1/2 between
-1.64 and -1.37, so k = -2 and d = 2 wherever the strobe really is. The
rising edge would give k = -3 or -2 over the same range.

Clock switch
------------

The core starts in 1N mode. Software switches the mode as follows.

1. Software stops issuing commands, and writes the new mode to CLK_CTRL.
2. The core refuses commands from then on (they are discarded and counted),
   and sets STATUS.switching.
3. The core waits until every accepted burst has left its output port and the
   return queue is empty.
4. The core operates the clock mux. The old clock is stopped low, and the new
   one starts after a few cycles of each clock. Every high and low phase of the
   core clock is then at least 450 ps. The lanes change to the new table set.
5. The PHYs change the strobe rates at any time after the mux has switched.
6. Each capture FIFO centres once its strobe runs at the new rate, at the
   crossing edge that EDGE_MR or EDGE_1N held when its centring window
   started. When all 24 FIFOs
   are centred, STATUS.ready is set, STATUS.switching is cleared and commands
   are accepted again.

In the 9600 grade the MR half period is 416.5 ps (416.7 ps at exactly 1.2
GHz), so the 450 ps of step 4 cannot hold in MR mode. There every high and
low phase of the core clock is at least 412.5 ps, which is 99% of 416.7 ps.
That is the grade's own figure. At 1.1 GHz the 450 ps stands as specified.

A burst has left when its last UI has left ``host_rdata`` or ``pcN_wdata``.
A discarded command moves no data: a discarded write drives nothing on the PC
port, and the DRAM data of a discarded read is ignored and not waited for.

Writing the mode in use is no switch, and has no effect unless it sets
CLK_CTRL.recentre. A write with recentre set runs steps 2, 3 and 6 in the mode
in use without moving the mux, and STATUS.recentred is set when it ends. A
write that changes the mode and sets recentre makes one switch, and also sets
STATUS.recentred. A write to CLK_CTRL while a switch or a re-centring is in
progress takes effect when it has ended. Of several such writes the last mode
written is taken, and a recentre bit in any of them gives one re-centring, as
a single write of that mode with recentre set would.

Ready is set only after every lane has reported its FIFOs not centred and then
centred again, so a ready left over from before the request never ends it.
STATUS.ready is set no later than the later of two edges. The first is 134
core edges after edge c + 3 of the CLK_CTRL write (see APB), or after the edge
that launches the last UI of the last accepted burst if that comes later. The
second is 48 core edges after the first edge at the new rate of the last
strobe to reach it, as after a reset (see Centring rule). For a request
written during a switch or re-centring, the edge at which that one sets ready
takes the place of edge c + 3. The 134 edges cover the drain's 100, the mux's
10, one centring window of 16 and 8 edges of registers between them
(*MRDB core plan*, section Clock switch).

STATUS.ready stays 1 while the core drains and falls when the mux is operated
(for a re-centring, when the drain has ended). STATUS.mode changes when the
lanes take the new table set, before the FIFOs centre. So while STATUS reads
switching and not ready, no burst is in flight. A request written during a
switch starts one core cycle after the switch ends. For that one cycle STATUS
reads ready and not switching, so software that has queued a request waits
for STATUS.recentred or for the mode it asked for, not for ready alone.

Requests that meet a switch or a re-centring:

========================================  ============================================
case                                      outcome
========================================  ============================================
command sampled at the edge that sets     accepted; one sampled at the edge before is
STATUS.ready (after a switch, a           discarded and counted
re-centring or a reset)
command and a CLK_CTRL write that         accepted if sampled before the APB access
starts a switch or re-centring            starts, discarded and counted if sampled
                                          after it has completed, either in between
command at the end of a switch with a     a queued re-centring accepts the command
request queued during it                  sampled at the edge that ends the switch
                                          and drains it; a queued mode change
                                          discards it
APB access to any register                completes normally; its answer waits while
                                          the core clock pauses at the mux
LAT_1N, LAT_MR, host deskew or table      as under traffic while the core drains; from
write during a switch or re-centring      the end of the drain to ready no burst is
                                          in flight, so either set may be written
strobe rate change after the mux          the FIFO centres once the strobe runs at
                                          the new rate, whenever it changes
strobe rate change before the mux         data of bursts still passing that FIFO is
(during the drain)                        undefined and its slip flag may be set; the
                                          switch ends normally once the strobe and
                                          the core clock run at the new rate
strobe that stops during a switch         its FIFO does not centre, and ready stays
                                          low until the strobe runs again
========================================  ============================================

Live switch
~~~~~~~~~~~

Software chooses the crossing edges and all MR values during 1N traffic, so
the first MR centring is final and the FIFOs are only checked afterwards. The
sequence below is the one the core is verified with. Times are minimums.

1. After reset and ready, software clears the flags of every lane (PHASE,
   write 0x0770), waits 1 us and reads PHASE of every lane.
2. For each FIFO whose changed flag is set, the strobe sits at a 1N rising
   decision point. Software sets its bit in EDGE_1N (falling), writes 0x2 to
   CLK_CTRL and waits for STATUS.ready and STATUS.recentred.
3. It clears the flags again, waits 1 us and reads PHASE. A FIFO moved in step
   2 keeps the falling edge only if its near flag stayed clear. Otherwise its
   EDGE_1N bit returns to 0, and software re-centres as in step 2. The held
   edges in LANE_STATUS [10:8] show what each FIFO uses.
4. Software trains in 1N mode and derives a for every lane, strobe and rank,
   with k of each FIFO's 1N edge (see Choosing the crossing edge). It stores E
   for each estimate.
5. From the estimate of the MR arrival time it chooses each FIFO's MR edge and
   computes HOST_MR, the MR table entries and LAT_MR. It writes EDGE_MR, then
   the tables and LAT_MR, all while 1N traffic runs or is drained.
6. It stops issuing commands, writes 0x1 to CLK_CTRL, and waits for STATUS to
   read mode 1 and ready. The FIFOs centre on the EDGE_MR written in step 5.
7. It clears the flags of every lane (write 0x0770 to PHASE), waits 1 us and
   reads PHASE and LANE_STATUS of every lane, and applies the check below to
   every FIFO. This step is never skipped.
8. If every FIFO passes, MR traffic may start. If one fails, software returns
   to 1N mode (0x0 to CLK_CTRL) and repeats from step 1 for that lane.

The check of step 7 uses the estimated MR phase p of the FIFO and its E.
Tolerances include 20 ps of jitter. The falling point also carries 29 ps of
its own offset (duty error and skew) and 13 ps for the inverter in its clock,
as in the bound above. A correctly aligned FIFO whose strobe crosses the
falling point can therefore lie up to E + 61.9 ps from it. The tolerances in
ps are the same in the 9600 grade.

=====================  =============================================================
reading                passes when
=====================  =============================================================
near set               never: the FIFO fails
slip set               never: the FIFO fails (LANE_STATUS)
changed set            p lies within E + 20 ps of the rising decision point, or
                       within E + 62 ps of the falling one
changed clear          the half bit names the half of the period in which p lies,
                       unless p lies within E + 29 ps of the rising decision
                       point or within E + 42 ps of the falling one
=====================  =============================================================

The switch back to 1N mode is the same from step 6 on, with EDGE_1N kept from
steps 2 and 3 and the 1N estimates. After a switch in either direction the
check of step 7 is made. A slip in MR mode (STATUS.slip or a lane's slip flag)
means that the lane's estimate no longer holds, and software returns to 1N
mode and retrains from step 1.

A re-centring request alone (0x2 in 1N mode, 0x3 in MR mode) centres every
FIFO again on the edges of the mode in use, for example after a write to
EDGE_1N. It is followed by the same check.

The sequence takes about 10 us of APB accesses and 2 us of waiting in each
mode, besides training (estimate).

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the core.

``core_rst_n`` resets the whole core: top, lanes and all their clock domains,
except the APB side of the register bridge. Its minimum length is 200 ns, which
covers the synchronizers of every strobe domain and of the APB clock and the
return of the core clock to 1N mode. While it is low, APB accesses end with
``apb_pslverr``. It acts on the core at the second core edge after it falls,
because the top and each lane take the synchronized reset through a register
of their own. From that edge the output enables are low and the outputs are 0,
registers take their reset values and the mode returns to 1N. Command words
are ignored without being counted while it is low and at the first three core
edges after it rises (four, where the release falls within the setup time of
the synchronizer's first flop). Valid commands from then until ready are
discarded and counted. After the release the FIFOs centre on the rising edge
whatever EDGE_1N holds (see Capture FIFOs), and STATUS.ready follows once the
strobes run at the 1N rate, within the bound of the Centring rule. To use the falling edge in 1N mode, software then
writes EDGE_1N and the 1N tables for it and re-centres (see Live switch).

``apb_rst_n`` resets the APB side of the bridge only. Its minimum length is
100 ns. While it is low, the completer ignores the APB inputs and holds
``apb_pready`` low. The register contents are kept. An access in progress is
abandoned: a write is either done once or not done, a read has no effect, and
no other access is ever made in its place. The core side of the bridge is
cleared through a synchronizer, so no request or acknowledge stays pending.

Each reset alone, or both together, brings the core to a state where the first
APB access after the release completes normally (with ``apb_pslverr`` only if
the core is in reset), and the first command after ready is carried out.

==========================================  ==========================================
case                                        outcome
==========================================  ==========================================
``core_rst_n`` during a switch or           the switch is abandoned; the mux closes
re-centring                                 the MR branch at its next falling edge and
                                            opens ``core_clk_1n`` within three of its
                                            cycles, and the reset acts two core edges
                                            later; after the release the core is in
                                            1N mode as after power-up
``apb_rst_n`` alone, under traffic or       bursts in flight, the switch, every
during a switch                             register and counter and the FIFOs carry
                                            on; only the access in progress is
                                            abandoned, as above
APB access in progress when                 ends, normally or with ``apb_pslverr``
``core_rst_n`` falls
==========================================  ==========================================

APB
---

The completer follows AMBA APB with wait states. ``apb_pready`` stays low until
the core side has answered through a four-phase handshake, so an access takes
about six APB cycles plus a few core cycles. ``apb_paddr`` is a byte address,
and bits 1:0 are ignored. ``apb_pslverr`` is 1 for an address that is not
listed below, and for any access while the core is in reset. A read with an
error returns 0, and a write with an error has no effect.

An access that starts less than 100 ns after ``core_rst_n`` rises may end with
an error or complete normally. Later ones complete normally.

The bridge raises its request to the core on the first rising edge of
``apb_clk`` that samples ``apb_psel`` high once the bridge is idle. After an
access that the core has answered, the earliest such edge is the fourth after
the one that completed that access, as long as the core clock runs, because
the acknowledge must first fall back through its synchronizer. Let c be the
first core edge after the ``apb_clk`` edge that raises the request, or the
next one where that ``apb_clk`` edge falls within the setup time of the
request synchronizer's first flop. In simulation without delays the setup time
is 0, and a core edge at the same time as the ``apb_clk`` edge counts as
within it. In silicon an ``apb_clk`` edge inside the flop's setup and hold
window gives either of the two edges as c. The lane samples ``cfg_sel`` of a lane register access at edge
c + 4, and the lane timing in Lane partition and PRBS counts from there. For
example, in 1N mode an access on an idle bridge whose setup phase is sampled
0.358 ns after core edge 80 has c = 81. The lane samples it at edge 85, so a
PRBS_CTRL write takes effect on edge 87.

A write to a top register takes effect at edge c + 3, and the register holds
the new value from that edge on. A read of a top register returns it as it
stood after edge c + 2. A discarded command counts in DISCARDS two edges after
the edge at which it was sampled. Because the clear wins where the two meet, a
DISCARDS clear that takes effect at edge E leaves exactly the discarded
commands sampled at edge E - 1 or later. For example, a clear with c = 81
takes effect at edge 84. If commands sampled at edges 70 to 99 are refused and
the one at edge 100 is accepted, DISCARDS then reads 17.

Bits that no table lists read 0, and writes to them are ignored.

Top registers

======  ==========  ====  ===========  ============================================
offset  name        acc   reset        fields
======  ==========  ====  ===========  ============================================
0x000   ID          RO    0x4D524442   "MRDB"
0x004   CLK_CTRL    RW    0            [0] mode: 0 = 1N, 1 = MR (writes start a switch);
                                       [1] recentre: write 1 to centre every FIFO
                                       again in the mode in use, reads 0
0x008   STATUS      RO/   0            [0] mode in use, [1] switching or
                                       re-centring, [2] ready,
                    W1C                [3] slip, [4] recentred: a requested
                                       re-centring has ended (both sticky, write 1
                                       to clear)
0x010   LAT_1N      RW    0x0000_1008  [5:0] WL, [13:8] RL in 1N mode
0x014   LAT_MR      RW    0x0000_1008  [5:0] WL, [13:8] RL in MR mode
0x018   DISCARDS    RO/W  0            [15:0] valid commands discarded, saturating;
                                       any write clears it
0x400   LANE0       RW    see below    lane 0 registers, 0x400 + lane x 0x100
...     ...
0xB00   LANE7
======  ==========  ====  ===========  ============================================

WL ranges from 4 to 63 and RL from 4 to 63, and RL must not be less than any
read cycle delay in use. Software writes LAT_1N and LAT_MR only while no
burst of that mode is in flight (for the set in use, after a clock switch has
drained the core, or with no command for 200 cycles). A write under
traffic gives undefined data for the bursts in flight.

Lane registers (offset within the lane's 0x100 window, 16 bits)

==============  ============  ====  ==========================================
offset          name          acc   fields
==============  ============  ====  ==========================================
0x00            HOST_1N       RW    [2:0] write UI offset u, [5:4] write cycle
                                    delay d, [10:8] read UI shift h
0x04            HOST_MR       RW    same, for MR mode
0x08            PRBS_CTRL     RW    [0] host generator on, [1] host checker on,
                                    [2] DRAM generator on, [3] DRAM checker on,
                                    [4] DRAM channel (0 = PC0, 1 = PC1);
                                    write-only pulses, read as 0: [8] invert one
                                    host generator UI, [9] invert one DRAM
                                    generator UI
0x0C            LANE_STATUS   RO/   [0] hwck FIFO centred, [1] rck0 centred,
                              W1C   [2] rck1 centred, [4] hwck slip,
                                    [5] rck0 slip, [6] rck1 slip (sticky,
                                    write 1 to clear), [8] hwck, [9] rck0,
                                    [10] rck1 edge held since the last
                                    centring (read only, reset 0)
0x10            EDGE_1N       RW    crossing edge of [0] hwck, [1] rck0,
                                    [2] rck1 FIFO in 1N mode: 0 = rising,
                                    1 = falling
0x14            EDGE_MR       RW    same, for MR mode
0x18            PHASE         RO/   [0] hwck, [1] rck0, [2] rck1 half: the
                              W1C   latest strobe rising edge came between
                                    the falling and the next rising decision
                                    point (live, no reset value); [4] hwck,
                                    [5] rck0, [6] rck1 near (advisory);
                                    [8] hwck, [9] rck0, [10] rck1 changed: the
                                    half bit has changed; near and changed are
                                    sticky, write 1 to clear, reset 0; changed
                                    may be set by a reset or a switch, near
                                    only by a centred FIFO (see Capture
                                    FIFOs), and one set before a switch is
                                    kept
0x40 + 4k       HOST_ERR_k    RO/W  host checker errors in UI k (k = 0..7),
                                    16 bits, saturating; any write clears it
0x60 + 4k       DRAM_ERR_k    RO/W  DRAM checker errors in UI k, likewise
0x80 + 0x40m +  TABLE         RW    [6:0] cycle delay, [10:8] UI shift;
0x10r + 8n +                        m: 0 = 1N, 1 = MR; r: rank; n: channel;
4w                                  w: 0 = write, 1 = read
==============  ============  ====  ==========================================

EDGE_1N and EDGE_MR reset to 0. Other offsets in a lane window, 0x1C to 0x3C
among them, give ``apb_pslverr``. In MR mode a UI shift of 4 to 7 in a write
or read table entry is taken modulo 4.

STATUS.slip is set while any lane's slip flag is set, and a write of 1 clears
it only once every lane's flags are clear, so software clears the lanes'
flags first. Where an event and a write that clears its bit or counter meet on
one core edge, the outcome is as follows.

======================================  ==========================================
bit or counter                          outcome
======================================  ==========================================
STATUS.slip                             the lanes' flags win, as above
STATUS.recentred                        the event wins
LANE_STATUS slip, PHASE near and        the event wins
changed
DISCARDS                                the clear wins, and that discard is not
                                        counted
HOST_ERR_k, DRAM_ERR_k                  the clear wins, and that error is not
                                        counted
======================================  ==========================================

PRBS
----

Each lane has a PRBS31 generator and checker on each side. The sequence is
x[n] = x[n-31] xor x[n-28], and a generator starts with 31 ones when it is
switched on, so its first output UI is x[31] = 0 and its first 28 UIs are all
0. Consecutive UIs go to consecutive bits, UI 0 first.

- Host generator: while on, the lane drives the sequence on ``host_rdata`` at 8
  UIs per cycle with ``host_rdata_en`` high, in place of read data.
- DRAM generator: while on, the lane drives the sequence at W UIs per cycle on
  the selected channel's ``pcN_wdata`` with its enable high, in place of write
  data.
- Host checker: checks the lane's host write stream after the host deskew
  (that is, aligned as the write path frames it).
- DRAM checker: checks the selected channel's read stream as it leaves the
  capture FIFO, W UIs per cycle.

A checker is self-synchronizing. For each received UI y[n] it forms
e[n] = y[n] xor y[n-28] xor y[n-31]. Because the sequence never holds more
than 30 zeros in a row, it also forms z[n], which is 1 when y[n-30] to y[n] are
all 0, that is in every UI of a run of zeros from its 31st zero on. A judged
UI with e[n] or z[n] set counts one error, never two, in the counter of the UI
position that y[n] has in its cycle. The first 31 UIs after the checker is
switched on only fill its history and are not judged. The first judged UI is
therefore the 32nd, at position 7 of the fourth cycle when W = 8 and at
position 3 of the eighth cycle when W = 4, and every UI that a judged UI reads
was received after switch-on. Switching a checker off keeps its counters, and
switching it on again starts a new fill.

Counted in core edges at the lane's ports (see Lane partition), a PRBS_CTRL
write that takes effect on edge E switches a generator on or off from the
word launched by edge E + 1, and its inject bit inverts UI 0 of that word if
the generator is on after the write. The write switches a checker on or off
from the word that it takes after E. The host checker takes the word that
edge e launches on ``wr_slice`` after edge e, and the DRAM checker takes rckN
cycle n after edge n + 3, counted in the labels of the FIFO's crossing edge.
An error in the word taken after edge t reaches its counter on edge t + 2,
and a clear that takes effect on that edge drops it. For example, with the
host stream held at 0, a checker switched on by a write sampled at edge 82
first counts on edge 89, in position 7. A clear of HOST_ERR_3 sampled at edge
123 and a read sampled at edge 127 then return 3. Section APB gives the edge
at which the lane samples an APB access.

Release 1.0 counts e[n] alone. There a stream held at 0 counts nothing once
the history is full, so the read of the example returns 0, and a UI flipped
from 1 to 0 always counts three.

With n the flipped UI, a checker counts as follows.

=======================================  =========================================
stream at the checker                    errors counted
=======================================  =========================================
the sequence at any phase, in every UI   none
received since switch-on
held at 0                                one in every judged UI, so W per cycle,
                                         one in each position's counter (8 on the
                                         host checker, 8 in 1N mode and 4 in MR
                                         mode on the DRAM checker)
held at 1                                the same, through e[n]
one UI flipped from 0 to 1               three, in UIs n, n+28 and n+31
one UI flipped from 1 to 0               three, in UIs n, n+28 and n+31, except
                                         at the two UIs given below
=======================================  =========================================

A UI flipped from 1 to 0 adds run errors only where it joins the zeros on its
two sides into a run of 31 or more. Every 31-UI window other than all zeros
occurs exactly once in a period of the sequence, so such a UI lies in one of
the 31 windows that hold a single 1, and following those windows out finds
only two such UIs. They are the ones on either side of the only run of 30
zeros, in the pattern 1 0^2 1 0^30 1 0^27 1. Counted from a generator's first
output UI (UI 0), they are UIs 262,111 and 262,142 of each period of
2^31 - 1 UIs.

- The one at UI 262,142 leaves 58 zeros in a row when flipped and counts 30
  errors, in UIs n to n+28 and n+31. No flipped UI counts more.
- The one at UI 262,111 leaves 33 zeros in a row and counts five, in UIs n and
  n+28 to n+31.

An error in UI n+m is counted in position (p + m) mod W, where p is the
position of n. For example, the flip at UI 262,142 with n at position 0 counts
4, 4, 4, 4, 4, 3, 3 and 4 in positions 0 to 7 when W = 8, and 8, 7, 7 and 8 in
positions 0 to 3 when W = 4.

The inject bit inverts the generator's output in UI 0 of one cycle, without
changing its state. A far checker that is already judging the sequence sees
three errors, or five or 30 where the inverted UI is one of the two above.

A checker that is switched on while its line is at 0, before the first UI of
the far generator reaches it, counts one error in every judged UI up to the
generator's UI 30. The line's zeros run into the generator's 28 zeros, and the
three ones after them fail e[n], because zeros stand where the generator's 31
starting ones belong. The count equals the number k of line UIs received after
switch-on (for example 5 when the checker starts 5 UIs early). A checker
switched on at the generator's first UI or later counts none. Where the
generator is switched on with its inject bit set, its inverted first UI breaks
the run of zeros and cancels the error at its UI 28, so the same checker counts
k + 1 for k up to 2, three for k from 2 to 30 and k - 27 from there on (13 for
k = 40). Software therefore switches the far generator on first and the checker
once the stream has arrived, or clears the counters after the checker has
received the generator's first 31 UIs.

The DRAM generator and checker take W from the mode in use. In a switch they
change to the new W when the lanes take the new mode, a few core edges after
the new clock has started.

=========================================  =========================================
case                                       outcome
=========================================  =========================================
inject bit with the generator off          no effect
generator on across a switch               the sequence continues without a break,
                                           at the W of each mode
DRAM channel changed with the generator    the sequence moves to the other channel
on                                         without restarting, and the first
                                           channel carries write data again
checker on across a re-centring or a       the stream jumps. Each jump counts up to
switch, or with its channel changed        31 errors, about half of them on average,
                                           in the 31 UIs after it. Zeros before and
                                           after a jump can join into a run of 31
                                           or more, but its run errors fall in the
                                           same 31 UIs and a UI counts once, so the
                                           bound holds (two runs of 30 zeros joined
                                           count all 31). A FIFO that is not
                                           centred gives no sequence at all, and
                                           software clears the counters after ready
checker on while its stream carries no     errors are counted by the rule above, so
sequence                                   a line held at 0 or at 1 counts in every
                                           judged UI and a stuck DQ bit shows in
                                           every eye scan
=========================================  =========================================

Where requests meet
-------------------

======================================  ============================================
case                                    outcome
======================================  ============================================
SRAM word written and read on one edge  cannot happen: the sequencer reads a word no
                                        earlier than the edge after its write
a write and a read of one channel       they use separate SRAMs and never meet
bursts of one channel and direction     they alternate between the two SRAMs of
back to back                            that channel and direction, and a word's
                                        address is used again only 64 bursts
                                        later
read bursts on the host port            returned in command order; a burst whose
                                        start falls inside the previous one waits
two channels' read data at once         both are buffered; the host order is the
                                        command order
table write and burst start in one      either value may be used by that burst
cycle
rank table write to the set in use      later bursts use the new value (host
                                        deskew: see Lane tables)
crossing edge write to the set in use   taken at the next centring
crossing edge write during a switch or  taken if it lands before the centring
re-centring                             window starts (the last recentre pulse),
                                        else at the next centring; LANE_STATUS
                                        [10:8] shows the edge held
CLK_CTRL.recentre under traffic         commands refused and counted from the
                                        write on; accepted bursts complete, then
                                        the FIFOs centre and ready follows
CLK_CTRL.recentre during a switch or    carried out once it has ended, as a
re-centring                             second centring
CLK_CTRL mode change and recentre in    one switch, STATUS.recentred set at its
one write                               end
changed and near flags after reset or   changed may be set by a reset or a
a switch                                switch, near only by a centred FIFO (see
                                        Capture FIFOs), and one set before a
                                        switch is kept; software clears them
                                        before it reads them
crossing edge in netlist simulation     a testbench that does not know the
                                        decision point offset cannot predict
                                        the label of a strobe within 120 ps of
                                        a decision point, so it places strobes
                                        outside that range or reads the held
                                        edge and PHASE instead
lane register access and traffic        independent
APB access while ``core_rst_n`` is low  pslverr, no effect (see Resets)
APB reset during an access              write done once or not at all, no access
                                        invented or repeated
command in a switch or before ready     discarded and counted
CLK_CTRL write during a switch          applied after the switch ends
overlapping bursts (spacing broken)     data of both bursts undefined at that port
PRBS generator on during traffic        generator wins on its port
======================================  ============================================

Lane partition
--------------

``mrdb_lane`` is hardened once and placed eight times. Its ports toward the
PHYs carry one lane's bits of the top ports. Its ports toward the top run on
``core_clk``; every output is driven by a register, and every input goes to a
register. ``rd_slice`` and ``pcN_wr_slice`` come from the top's SRAM selects
without a register, so the top spends most of their cycle.

=====================  =====  =================================================
port                   dir    use
=====================  =====  =================================================
core_clk               in     the muxed core clock
hwck, rck0, rck1       in     strobes of this lane
scan_clk               in     test clock for the three strobe muxes; the top
                              drives it from the core clock, gated by scan_mode
core_rst_n             in     core reset, already synchronized to core_clk
scan_mode, scan_en     in     test
scan_in[19:0]          in     chain inputs (20 chains)
scan_out[19:0]         out    chain outputs, tied low in RTL
host_wdata[7:0]        in     from the host PHY, on hwck
host_rdata[7:0]        out    to the host PHY
host_rdata_en          out
pc0_rdata[7:0]         in     from PC0, on rck0; pc1_rdata likewise on rck1
pc0_wdata[7:0]         out    to PC0; pc1_wdata likewise
pc0_wdata_en           out    pc1_wdata_en likewise
mode_mr                in     1: MR mode (table set and gearboxes)
recentre               in     one-cycle pulse: centre all three FIFOs again
fifo_ready             out    all three FIFOs centred
fifo_slip              out    any slip flag set
rank_pc0_wr[2:0]       in     {burst start, rank}; likewise rank_pc1_wr,
                              rank_pc0_rd, rank_pc1_rd
wr_slice[7:0]          out    framed host write data, 8 UI per cycle
pc0_wr_slice[7:0]      in     write word slice for PC0; pc1_wr_slice likewise
pc0_wr_valid           in     a word is on pc0_wr_slice; pc1_wr_valid likewise
pc0_rd_slice[7:0]      out    read word slice from PC0; pc1_rd_slice likewise
rd_slice[7:0]          in     host read word slice
rd_valid               in     a word is on rd_slice
cfg_sel                in     a register access for this lane
cfg_write              in     1: write
cfg_addr[7:0]          in     byte offset in the lane window
cfg_wdata[15:0]        in     write data
cfg_rdata[15:0]        out    read data, two cycles after cfg_sel
cfg_err                out    unmapped offset, two cycles after cfg_sel
=====================  =====  =================================================

The timing below holds for words whose strobe cycles the FIFO read after it
centred. Earlier words on ``wr_slice`` and ``pcN_rd_slice`` are undefined.

Lane timing, in core edges at the lane's ports (constants in ``mrdb_pkg``):

- Host write: ``wr_slice`` launched by edge e holds the host UIs of stream
  positions 8(e - 5 - d) + u + k in bit k, where stream position = hwck
  cycle x 8 + bit (LANE_HOST_WR = 5).
- PC write: for a start flag {1, r} on ``rank_pcN_wr`` sampled at edge s, word
  0 is sampled from ``pcN_wr_slice`` at edge s+3 and word 1 at s+3+16/(2W),
  each with ``pcN_wr_valid`` high. UI j is launched by edge
  s + 6 + cw + floor((uw + j) / W) in bit (uw + j) mod W (LANE_PC_WR_LEAD = 3,
  LANE_PC_WR = 3).
- PC read: for a start flag {1, r} on ``rank_pcN_rd`` sampled at edge s, UI 0
  is taken from bit ur of rckN cycle s - 3 - cr, and word 0 (UIs 0 to 7, UI k
  in bit k) is launched on ``pcN_rd_slice`` by edge s+4. Word 1 follows by
  edge s+6 in MR mode and s+5 in 1N mode (LANE_PC_RD_LEAD = 3,
  LANE_PC_RD = 4). Between words the slice holds its last value.
- Host read: a word sampled from ``rd_slice`` with ``rd_valid`` at edge e has
  its UI k launched on ``host_rdata`` by edge e + 2 + floor((h + k) / 8), in
  bit (h + k) mod 8 (LANE_HOST_RD = 2).
- Registers: ``cfg_sel`` may be high on any edge, consecutive ones included.
  ``cfg_rdata`` and ``cfg_err`` are valid two edges after the edge that
  samples ``cfg_sel``, and a write takes effect on that same edge. A read
  returns the register as it stood after the edge that follows the one that
  samples ``cfg_sel``.
- Tables: a burst whose start flag is sampled at edge s takes its rank's
  cycle delay and UI shift as they stood after edge s-1, so it uses a table
  write whose ``cfg_sel`` was sampled at edge s-3 or earlier, and no later
  one. The host deskew
  is taken word by word: ``wr_slice`` launched by edge e is framed with the
  values after edge e-1, and a word sampled from ``rd_slice`` at edge e is
  rotated with the shift after edge e.
