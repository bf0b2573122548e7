Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. The first review gave DR-1 to DR-13, a second review of the
specification gave S-1 to S-6, and a review of the revised floorplan after the
first full pass gave F-1 to F-6 (see Revised floorplan below). The release 1.1
PRBS checker got a review of its own, P-1 to P-3, and the 9600 grade of
release 2.0 got two, SG-1 to SG-5 and G-1 to G-11 (see below), and G-12 came from a project check. The testbench of release 2.1 got a review of its own, TB-1 to TB-4, and the
centring rule of release 2.2 one of R22-1 to R22-8. A serious finding
gives wrong data, a hang or a missed limit, and a minor one leaves a figure or
margin wrong without wrong behaviour. The runs named in the last column are
testbench runs and project scripts described in *MRDB core plan*, section
Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Lane 7's hwck phase makes its FIFO crossing one cycle longer than the
       other lanes', so its second slice of a PC0 burst lands in the SRAM word
       of the PC1 burst behind it and DQ7 is wrong in both. The write
       alignment after the SRAM cannot repair that.
     - serious
     - The host deskew frames each burst and adds a trained delay of 0 to 3
       cycles per lane, so all lanes hand the same word to the top in the same
       cycle. It is trained again after each re-centring.
     - bench run ``lane_skew``
   * - DR-2
     - A host burst that starts on UI 5 needs the next hwck cycle, and an MR
       read whose first UI is at position 1 to 3 also ends a cycle later. The
       latency table had assumed UI 0.
     - minor
     - Latency is counted at the worst UI offset and strobe phase: write 12
       of 14, read 14 of 16.
     - bench runs ``latency_mr`` and ``latency_1n``
   * - DR-3
     - Two PC0 reads two cycles apart in 1N mode, or in MR mode with PC1 idle.
       A strictly alternating interleaver holds the second burst for a PC1
       burst that never comes.
     - serious
     - The decoder fills a return queue of (channel, burst tag) in command
       order, and bursts alternate only because commands do.
     - bench run ``one_channel``, Murphi message model (order)
   * - DR-4
     - A PC0 read on rank 0 and a PC1 read on rank 1 two cycles apart overlap
       in one lane, where a single rank select cannot give each channel its
       own tap.
     - serious
     - Four rank fields per lane, one per channel and direction, each with a
       burst-start flag.
     - bench run ``rank_switch``
   * - DR-5
     - The second word of an MR read burst was written and read on the same
       SRAM edge. The macro has no write-through, so the read returned the old
       word.
     - serious
     - A word is read no earlier than the edge after its write, and the
       latency table carries that cycle.
     - every data check of the testbench (its SRAM model returns the old word
       on a same-edge read), Murphi pipeline model
   * - DR-6
     - With a toggle handshake, ``apb_rst_n`` alone after an odd number of
       accesses makes the core perform an access nobody issued, and
       ``core_rst_n`` alone makes it repeat the last one.
     - serious
     - Four-phase level handshake. Either reset clears both halves through a
       synchronizer, the bridge answers ``apb_pslverr`` while the core is in
       reset, and the core acts only on a new request after its own reset.
     - bench runs ``resets`` and ``reset_handshake`` (each reset alone and
       both, during an access, and an access in the first cycle after),
       ``registers``
   * - DR-7
     - Offsets trained in 1N mode (156 ps UI, 1.25 ns cycle) are wrong in MR
       mode (227 ps, 0.909 ns). Rewriting eight lanes over APB after the
       switch leaves microseconds of MR traffic on wrong tables.
     - serious
     - One table set per mode in every lane, host deskew included, chosen by
       the mode. Software loads the MR set under 1N traffic.
     - bench run ``clock_switch``
   * - DR-8
     - At 1.1 GHz the half period is 454.5 ps, so 4.5 ps remain above the 450
       ps limit. An AO or OR cell differs by 5 to 20 ps between rise and fall
       at the slow corner, and a mux fed over 100 um of buffered wire gives a
       low phase near 440 ps.
     - serious
     - The mux stands under the PLL pins at the north centre and is built
       from matched cells. STA reports the rise and fall difference from each
       PLL pin to the mux output at every corner, and the switch check adds
       it to the phases it measures.
     - clock switch script in RTL and netlist simulation, both directions
       under traffic
   * - DR-9
     - The PHYs change the strobe rates on their own schedule. A FIFO centred
       before its strobe changes slips 0.3 entries per ns and under- or
       overflows within 7 to 17 ns, or stays at an arbitrary offset.
     - serious
     - A FIFO centres only once its strobe runs at the core rate, STATUS.ready
       reports it, later slips are flagged, and commands before ready are
       discarded and counted. The specification states the order of clock and
       strobe changes.
     - bench run ``clock_switch`` (strobe changes 0, 20 and 100 ns after the
       mux)
   * - DR-10
     - The kit's SRAM view charges 1.345 pJ on each clock edge, 5.9 mW at 1.1
       GHz, and the sign-off adds 3 mW per SRAM on top, so the IR analysis
       would see about 8.9 mW per SRAM.
     - minor
     - Power and IR use a run-time copy of the view without internal power,
       and the limits add 3 mW per instance.
     - sign-off power and IR checks at the top, SRAM share in the instance
       power report
   * - DR-11
     - Eight 40 um lanes and two 12 um channels need 344 um of a 340 um die,
       and lanes of 39.5 x 100 um start at 66.6% and may reach 72 to 83%.
     - minor
     - Lanes of about 40 x 102 um with one centre channel, the west pins on
       the band's edge, a band of 30 to 36 um with wires over the SRAMs on M5
       to M7, and a lane flow planned for that density.
     - lane trial placement (utilization, congestion), floorplan check
   * - DR-12
     - At ``ALIGN_DEPTH`` 96 a lane has at least 3,676 flops, and twelve
       chains of 300 hold 3,600.
     - minor
     - The chain count follows the flop count. The first synthesis gave 5,697
       flops at depth 96 (the plan's 3,676 was low), so a lane has 20 chains,
       which hold 6,000.
     - scan check (chain lengths), scan shift simulation
   * - DR-13
     - Insertion counted from the PLL ports includes about 140 ps through the
       mux, which with a 300 ps trunk and a 200 ps lane tree exceeds 600 ps.
     - minor
     - The mux sits under the PLL pins, the trunk budget is 250 ps, and
       insertion is measured flat from the mux output pin in both modes.
     - insertion and skew script on the routed design
   * - S-1
     - After the switch to MR mode a capture FIFO re-centres with its new
       strobe phase on the other side of a core edge from the trained one. The
       MR deskew loaded during 1N traffic is then one cycle off for that lane.
     - serious
     - Fixed in the design. Each FIFO samples its write pointer's lowest
       bit on the falling edge as well, and the table set of each mode
       chooses the rising or falling edge as the FIFO's crossing edge
       (EDGE_1N, EDGE_MR). Software first moves any FIFO at a 1N rising
       decision point to the falling edge, trains in 1N mode, chooses the MR
       edges and every MR value from its estimate during 1N traffic and
       writes EDGE_MR before the switch, so the first MR centring is final.
       PHASE checks every FIFO after each switch, and a slip in MR mode sends
       the lane back to 1N training (see *MRDB core interface*, section Live
       switch). The estimate must be within 165 ps at SS in MR mode, and its
       transfer from 1N to MR mode is an assumption on the PHY. The review of
       the design is below (S1-1 to S1-21).
     - directed bench runs ``retrain_miss`` and ``recentre``, outside the
       sign-off list, which takes twelve runs at most. ``retrain_miss``
       failed on the design before the change (lane 5 one strobe cycle off)
       and passes on it. Its stimulus and checks are unchanged, and its
       software steps now follow the live switch of the specification. In
       the sign-off list, ``lane_skew`` runs twelve FIFOs on the falling
       edge under traffic and reads every half bit.
   * - S-2
     - The core clock insertion was said to leave too little time for output
       ports at 1.1 GHz.
     - none
     - Not a fault of this design. Port budgets count from the mean clock
       arrival at the port registers, to which the PHYs' clock is balanced,
       not from the PLL pin. An output then has 909 - 320 - 30 = 559 ps for
       clock to output, buffers and up to about 160 um of wire.
     - output constraints and placed timing
   * - S-3
     - A clock switch requested while bursts are in flight operates the mux
       before they have left the ports.
     - serious
     - The switch stops accepting commands, waits until every accepted burst
       has left and the return queue is empty, and only then operates the mux.
     - bench run ``clock_switch``, Murphi message model
   * - S-4
     - A strobe edge within jitter of the core edge makes the pointer advance
       15 or 17 entries in 16 cycles, which holds ready off and raises false
       slip flags.
     - serious
     - Centring accepts 15 to 17 entries over 16 cycles, and a slip needs two
       entries of error.
     - bench run ``clock_switch`` (its jittered lane)
   * - S-5
     - In scan mode the APB flops would shift on ``apb_clk``, which is
       asynchronous to ``scan_clk``.
     - serious
     - ``apb_clk`` has its own mux to ``scan_clk`` under ``scan_mode``, so
       all APB flops shift on ``scan_clk``.
     - shift-mode constraints, scan shift simulation
   * - S-6
     - Two write bursts of one channel on different ranks meet in one PC
       cycle. Rotating the whole cycle by the second burst's UI shift corrupts
       the last UIs of the first.
     - serious
     - Each write-line entry carries its burst's UI shift, and the rotator
       merges per UI. The specification states the spacing rule (pB >= pA + 16
       at the PC port).
     - bench run ``rank_switch``

Revised floorplan
-----------------

The floorplan of the first full pass did not route (see *MRDB core plan*,
section Floorplan). Its revision, a taller band, a north strip and shorter
lane slots, was reviewed before it was built, by working the cases below
through the revised plan sections with figures. The review read a band of 143
rows.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - run
   * - F-1
     - The cut through the SRAM next to the centre has about 1,030 tracks for
       about 850 nets, but cell pins take about half of M2 above the SRAM and
       vias some 5 to 10% of M4 and M6, so 810 to 900 are usable. The margin
       is -5% to +5%, and the global route's two short edges are what a full
       cut looks like.
     - serious
     - The band takes 151 rows, which adds about 95 usable tracks. The
       143-row band had closed its route once and left 51 markers over the
       innermost SRAMs in a second run; the 151-row band routes without a
       marker.
     - ``floorplan-band-strip``
   * - F-2
     - The lane starts at 72.9% and ends at 79% in its slot, with about 20%
       room left for hold and ECOs.
     - holds
     - With 151 rows the lane starts at 74.5% and routes clean at 85%, with
       the setup slack of the old slot.
     - ``floorplan-band-strip``
   * - F-3
     - Pins: the north, south and west edges fit; the plan's count of west
       places could not be reproduced.
     - minor
     - The plan now shows the count per layer beside the pin placer's.
     - --
   * - F-4
     - The north strip holds its buffers with room to spare. The host data and
       strobe buffers differ in cell and load, which lies outside the lane's
       budget; the strip's rails must reach the grid.
     - minor
     - The difference sits between the top's ports and the lane pins, where
       the top times host data against the strobe at the lane pin, so it is
       covered by the top's own hold and setup. The sign-off grid check
       passes with the strip.
     - sign-off slack and grid of the top
   * - F-5
     - At the SRAM supply pins the drop is about 15.8 mV against 9.5 mV, and
       60 to 70% of the path's resistance lies below M7, mostly in the
       0.12 um M5 straps fed only where the M6 straps cross them, 21.6 um
       apart.
     - serious
     - The IR check found the M8 leg as large as the M5 leg, since sign-off
       gives M7 to M9 0.4 ohm a square. M8 now runs every 5.4 um and each
       SRAM has three M6 strap pairs instead of two, which cost 12 more M6
       tracks over the SRAM and read 1.08% on VDD. The stacked vias read
       about 0.1% lower for the same tracks but need landing pads drawn by
       hand, for which the kit has no via rule (see Power grid in the plan).
     - ``top-ir``
   * - F-6
     - The plan's 2.5 ohm a tile does not hold in the band, whose tiles carry
       about twice the current (1.2 ohm), and wider M8 alone removes only
       about a fifth of the drop.
     - minor
     - The plan's power section is corrected with the measured figures.
     - ``top-ir``

Review of the S-1 design
------------------------

The crossing-edge design for S-1 was reviewed twice. The first review rejected
its first version and gave S1-1 to S1-11. The second accepted the second
version with the changes S1-12 to S1-21, which the design now carries.

.. list-table::
   :header-rows: 1
   :widths: 8 40 9 43

   * - item
     - failing case
     - severity
     - disposition
   * - S1-1
     - The MR phase of a strobe is not available from 1N training.
     - serious
     - Fixed in the design. The estimate's source (1N training through the
       PHY's strobe delay), its accuracy (78 ps plus drift) and the
       assumption that carries it into MR mode are stated, and PHASE checks
       it in MR mode.
   * - S1-2
     - At SS a strobe halfway between the edges keeps only 73 ps, and the 10%
       rule counted from the core edges misses the samplers' 50 to 120 ps
       offset.
     - serious
     - Fixed in the design. Labels, the rule and the choice of edge count
       from the samplers' decision points, and the bound is derived from
       them.
   * - S1-3
     - An error above the bound gives a silent one-cycle error.
     - serious
     - Partly fixed. PHASE is checked after every switch, but an error of a
       whole number of periods, or one that keeps the estimate in the half
       that PHASE reports, stays undetected. Still open: a framed check after
       centring.
   * - S1-4
     - No re-centring in MR mode, so an EDGE_MR write waits for the next
       switch.
     - minor
     - Fixed in the design. CLK_CTRL.recentre runs drain and centring in the
       mode in use, with commands refused until ready.
   * - S1-5
     - The bound on the first-stage paths was ill-posed, and the duty error
       was not constrained.
     - minor
     - Partly fixed. The 15 ps skew check is written (check-first-stage)
       and passes for every FIFO at SS and FF on the release layout (at
       most 14.4 ps, run release-1.0-2). The 30 ps wire bound is not in the
       constraints, because the timer cannot bound a path from a flop's
       output pin, and the balancing chain on bit 0 is long on purpose.
       The duty error at the mux output is 0.7 ps at SS on the routed top
       (run core-mux-duty-routed).
   * - S1-6
     - A parked strobe raises the metastable event rate about 23 times, and
       no MTBF was given.
     - minor
     - The MTBF is given for the tau measured at SS (run
       ``tau-synchronizer``), and the 2.0 lane has LVT synchronizers (see
       G-4).
   * - S1-7
     - Scan chains grow to 286 flops.
     - none
     - Holds, within 300.
   * - S1-8
     - Latency is 13 of 14 and 15 of 16, 16 for a held read.
     - minor
     - Fixed in the text, see also S1-19.
   * - S1-9
     - Cost of about half a point of density.
     - none
     - Holds.
   * - S1-10
     - The 1N edges are not independent of the 1N phases after reset, because
       EDGE_1N resets to 0 and the FIFOs centre before software can write it.
     - minor
     - Fixed in the text, and the 1N alignment before training uses the re-
       centring request.
   * - S1-11
     - An EDGE write during a switch may or may not be taken by that
       centring.
     - minor
     - Fixed. The edge is latched when the centring window starts and the
       held edge can be read (see S1-18).
   * - S1-12
     - A same-mode re-centring had no pulse path, and a stale fifo_ready
       could end it with the data one cycle off.
     - serious
     - Fixed in the design. The same-mode request runs drain and both
       recentre pulses without moving the mux, and CENTRE ends only after it
       has seen fifo_ready low and then high. The re-centre testbench run is
       still to be written.
   * - S1-13
     - A 1N strobe at a 1N rising decision point puts the estimate off by
       1,250 ps on 38 to 70% of such lanes, silently.
     - serious
     - Fixed in the design. Before 1N training every FIFO whose changed flag
       sets moves to the falling edge and keeps it only if near stays clear
       for 1 us. The 1N-to-MR transfer is stated as an assumption for the PHY
       owner to confirm.
   * - S1-14
     - The check's tolerances left out jitter and the 29 ps offset of the
       falling point, so good lanes failed.
     - serious
     - Fixed. The tolerances are E + 20 ps at the rising point, E + 62 ps at
       the falling one (E + 59 ps until G-8) and E + 29 ps for the half bit.
   * - S1-15
     - Raising WL or RL after the switch moves host reads or DRAM writes by a
       cycle.
     - serious
     - Fixed in the design. Edges and all MR values, WL and RL included, are
       chosen during 1N traffic and EDGE_MR is written before CLK_CTRL, so
       the first MR centring is final and PHASE checks it afterwards. A
       raised WL lowers every write cycle delay, and a raised RL changes the
       host read latency, which is stated.
   * - S1-16
     - The return from MR to 1N mode and the recovery from a slip centred
       without alignment.
     - serious
     - Fixed in the design. EDGE_1N from the 1N alignment is kept, the check
       follows every switch in both directions, and a slip in MR mode returns
       the lane to 1N mode for training.
   * - S1-17
     - The bound left out the 10 ps inverter and the tree's duty distortion.
     - minor
     - Fixed in the text. The bound is 165 ps in MR mode with the measured
       inverter (168 ps with the first estimate, see G-8). The duty error at
       the lane clock pins is still to be measured.
   * - S1-18
     - An EDGE write was not atomic with the centring, and neither the held
       edge nor a re-centring was visible.
     - minor
     - Fixed in the design. The edge is latched at the start of the window,
       LANE_STATUS [10:8] shows the held edges and STATUS.recentred is
       sticky.
   * - S1-19
     - Latency 13, 15 and 16 also occurs with the rising edge, and an equal
       count in both modes was not confirmed.
     - minor
     - Fixed in the text. Since release 1.1, the run ``latency_mr`` checks
       held reads with the falling edge (16 on a late label).
   * - S1-20
     - The table of requests that meet lacked five cases.
     - minor
     - Fixed. Re-centring with a mode change, re-centring and a command in
       one cycle, a PRBS checker across a re-centring, flags left after reset
       or a switch, and labels in netlist simulation are added.
   * - S1-21
     - A statistical check near a decision point is weakened by a large
       stated error.
     - minor
     - Fixed. The check after each switch is mandatory, a set near flag fails
       it, and E is the real error rather than the bound.

PRBS checker of release 1.1
---------------------------

Release 1.1 makes a checker count a UI that ends a run of 31 zeros. The PRBS
section of *MRDB core interface* was checked against the patched checker and
the reference model with both widths on both sides: streams held at 0 and at
1, the sequence at every phase and from switch-on, every UI position flipped
either way (the two flips beside the run of 30 zeros among them), enable and
clear at every position and cycle, a width change during the fill and with
the stream running, jumps as in a re-centring, a switch or a channel change
(two runs of 30 zeros joined among them), saturation, and a checker started
before its generator. Every count that the section states held in these cases,
with the three exceptions below. The cases ran on the checker and generator
alone and on one lane in the simulator, and through the model, outside the
repository.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P-1
     - A checker is switched on with its line at 0, and the far generator's
       UI 0 reaches it 5 UIs later. The table gave none for the sequence "from
       the first UI after switch-on or later", while the paragraph on a
       checker started early, the RTL and the model count 5.
     - minor
     - Fixed in the text. The row now reads "in every UI received since
       switch-on".
     - model test ``test_checker_on_before_generator_counts_each_line_ui``
   * - P-2
     - The far generator is switched on with its inject bit set in one write
       while the checker has been on for k line UIs at 0. The section gave
       three errors for the inverted UI and k for the early start, but the
       inverted first UI breaks the run of zeros and cancels the error at the
       generator's UI 28. The RTL counts 1 for k = 0, 3 for k = 8, 5 for k =
       32 and 13 for k = 40.
     - minor
     - Fixed in the text. Three errors are stated for a checker that is
       already judging the sequence, and the counts after an inverted first
       UI are given (k + 1 up to k = 2, three up to k = 30, then k - 27).
     - model test ``test_generator_started_with_inverted_first_ui`` (fails
       without the run test); the bench run ``prbs`` inverts UIs only once
       its checkers judge
   * - P-3
     - A lane testbench holds the host stream at 0, clears HOST_ERR_3 and
       reads it four edges later. Each counter then counts on every edge, and
       the section gave neither the edge from which a checker is on nor the
       edges from a word to its counter and from a counter to ``cfg_rdata``,
       so the value read (3) could not be predicted.
     - minor
     - Fixed in the text. The section gives the first word after a PRBS_CTRL
       write (``wr_slice`` of edge E, rckN cycle E - 3), an error's count
       two edges after its word is taken, and a read of the counter after
       edge c + 1. Section APB gives the core edge at which the lane samples
       an access, counted from the ``apb_clk`` edge that raises the bridge's
       request.
     - bench run ``prbs``: lane 1 switches its checkers on, reads and clears
       their counters and switches them off at known core edges in both
       modes, against the bench's own checker (run record *PRBS checker
       timing at known core edges*)

Speed grade 9600
----------------

The grade's limits were reviewed before they were locked, against the
requirements, the plan and the four limits files (SG-1 to SG-5). The plan's
section Speed grade 9600 and the grade's port budgets were then reviewed by
working concrete cases through them (G-1 to G-11): each class of path at
833 ps with OCV and uncertainty, the live step-up from 1N to MR mode at the
faster clock, hold at FF with the added LVT, and IR at the higher current.
The port budgets, the SRAM path's sum, the falling stage's sum, the MTBF
scaling, the quarter-period bounds, the count of failing endpoints and the
IR estimate were recomputed and held. ``release-2.0`` is the clean-checkout
release run of the grade, and the 2.0 sign-off runs are its whole runs of the
lane and the top.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - SG-1
     - The specification's setup uncertainty grows with the rate, 25 ps at
       800 MHz and 30 ps at 1.1 GHz. Carried on to 1.2 GHz it is 31.7 ps, so
       30 ps would pass a path with up to 1.7 ps less slack than the trend
       asks for.
     - serious
     - The MR clocks of both limits files of the grade carry 32 ps of setup
       uncertainty. Hold stays 10 ps.
     - the locked limits, every timing check of the 2.0 lane and top
       sign-off runs
   * - SG-2
     - At 1.2 GHz the half period is 416.7 ps (416.5 ps at the locked
       833 ps), so the specification's 450 ps fails on every MR cycle. A
       412.5 ps bound at the mux alone could hide a short phase at an SRAM or
       clock-gate clock pin.
     - serious
     - 450 ps stands at 1.1 GHz on the same netlist. The grade's bound of
       412.5 ps (99% of 416.7 ps) is named as the grade's own figure, and the
       minimum pulse width at the SRAM and clock-gate clock pins is checked
       at 833 ps.
     - check-switch at both rates and check-pulse, in ``release-2.0``
   * - SG-3
     - A grade setting in the shared layout scripts can change release 1.0's
       SDC or views while its DEF stays equal, which a compare of the DEF
       alone does not show.
     - minor
     - Releases 1.0 and 1.1 rebuild with DEF, netlists and SDC equal to
       those of their release runs, and the scripts of the 1.1 ECO stay as
       they are.
     - ``release-2.0`` (compare with the release runs of 1.0 and 1.1)
   * - SG-4
     - Pins or the die changed by report would break the frozen table and
       the unchanged floorplan promised to chip integration, for example a
       pin reorder for the long PC1 routes.
     - minor
     - The die, the lane outline, the pins and the pin order are fixed for
       the grade. Only macro places, the grid and the placement inside the
       outline may change, each with a report.
     - ``[frozen]`` table of each 2.0 configuration against release 1.1
   * - SG-5
     - Spare cells serve no function, and 900 of them in an 18,000-cell lane
       would let SLVT reach 26.3% of the functional cells.
     - minor
     - The grade has no spare cells.
     - nothing to run; check-cells and the SLVT share as before
   * - G-1
     - The plan gave two duty errors at the mux: 13.9 ps (a 440.6 ps low
       phase) in Cost and timing and -0.77 and +0.61 ps in the grade's
       section. With 13.9 ps the grade's low phase is 402.6 ps, under
       412.5 ps, and the falling stage has 9.7 ps less.
     - serious
     - The 13.9 ps belongs to the OR and AO mux that the balanced NAND mux
       replaced (runs ``core-mux-duty`` and ``core-mux-duty-routed``). The
       plan now quotes the routed NAND mux alone, -0.77 and +0.61 ps at SS,
       which leaves 453.7 ps at 909 ps and 415.7 ps at 833 ps, and times the
       falling stage against the bound. check-switch measures the 2.0 mux
       again.
     - check-switch at both rates (RTL and netlist) on the 2.0 top,
       check-pulse, ``release-2.0``
   * - G-2
     - The grade's lane constraints in 1N mode took the SRAM data from 0 ps.
       Hold repair in 1N mode would put back the 67.6 ps of buffers whose
       removal gives the SRAM path its +17 ps, and the class stays at
       -50.3 ps.
     - serious
     - ``constraints/grade.tcl`` also writes the lane's 1N and shift files of
       the grade with the SRAM data's earliest arrival at 100 ps, and both
       lane configurations of release 2.0 use them. The budgets list every
       written file.
     - the 2.0 lane sign-off runs, hold in every mode
   * - G-3
     - In release 1.0 hwck moved 4.5 ps between the chain search and the
       release lane. A search aimed at 10 ps would end near 14.5 ps, 0.5 ps
       under the 15 ps check, and nothing judged the 10 ps.
     - serious
     - The 2.0 lane's route builds the Gray bits' hold buffers from the
       kit's hold cell HB1xp67 (rise and fall within 1 ps), and bit 0's chain
       may use it. On the flow's extraction of the routed 2.0 lane every FIFO
       keeps at least 5.4 ps in hand at SS and FF, where the first 2.0 lane
       had 14.5 ps. Open: check-first-stage still judges 15 ps, not 10 ps.
     - check-first-stage on the 2.0 lane at SS and FF on sign-off's
       extraction, in ``release-2.0``, with each FIFO's margin in its record
   * - G-4
     - At a tau of 20 ps the Gray bits of a parked strobe fail about every
       6 days per FIFO at 1.2 GHz, about once in 40 minutes over the 24
       FIFOs of ten chips on a module. The plan's remedy, a third stage,
       takes a held read to 17 of 16 cycles, and the ports no longer match
       release 1.1 cycle for cycle.
     - serious
     - Fixed in the 2.0 lane. The measured tau at SS is 17.2 ps for rising
       and 23.8 ps for falling data on the RVT flop, which gives 3.5 hours
       per FIFO at 1.2 GHz, and 14.4 ps for falling data on LVT. The 33
       synchronizer flops of the 2.0 lane are LVT, swapped in its clock-tree
       stage, which gives 10^4 to 2.2 x 10^4 years per FIFO and 42 to 94
       years a module. No third stage is taken. The top's own synchronizers
       stay RVT (APB request at 10^4 accesses a second: 23 to 50 years a
       module). Open: rising data on LVT gave no fit, so its falling figure
       stands as the bound. Releases 1.0 and 1.1 keep RVT, 4.4 days per FIFO
       at 1.1 GHz, listed in the plan and not fixed.
     - ``tests/cases/tau/`` (run ``tau-synchronizer``), the 2.0 lane's
       first-stage skew and flow timing after the swap (run ``lane-9600``,
       pass 4) and its sign-off in ``release-2.0``
   * - G-5
     - The cells of the rank-table adder path add up to 773 ps, -9.3 ps
       against 833 - 32 - 37.3 ps, not the -35.1 ps reported, so 25.8 ps of
       clock terms were not listed. The FAx1 stages average 70.9 ps, so load
       and wire that LVT does not remove take at least 54 ps, and LVT's
       40 ps would leave only +4.9 ps.
     - minor
     - The plan gives the sum and the missing clock terms, and adds useful
       skew on ``mode_mr_q`` and a two-cycle path from it (``mode_mr`` changes
       only after the drain, at least 16 cycles before ready) to the levers.
       Open: the path with its full clock terms.
     - the probe rerun with the full clock path, 2.0 lane sign-off at SS,
       bench run ``clock_switch`` (first burst after ready)
   * - G-6
     - On ``pc1_wdata[0]`` the lane's 218.2 ps and the top's 278 ps leave
       +9.8 ps of 506 ps, not -34.8 ps. The missing 44.6 ps is there at
       909 ps too. If it is the port register's clock against the reference,
       it fitted release 1.1's 45.45 ps bound and exceeds the grade's
       41.65 ps, a sign-off miss the plan's table did not have.
     - minor
     - The plan gives the gap as the path's clock terms and no longer calls
       the miss the top's wire alone. Open: the clock terms of the path.
     - the probe rerun with the full clock path, port-register items of the
       2.0 top sign-off run at 833 ps
   * - G-7
     - The 100 ps earliest SRAM arrival covers both an SRAM clock that fires
       early and the faster macro at FF. Useful skew may lead the SRAM clock
       by the tree's 100 ps, and with the macro at 153 ps and the select at
       about 20 ps at FF a lead over 72 ps brings the data in before 100 ps.
       Every FF check uses 196 ps for the macro.
     - minor
     - The plan and the budgets cap the SRAM clock's lead over the lane
       registers' mean arrival at 70 ps at FF, and check-sram-lead judges
       the cap on the 2.0 top, where the worst lead is 3.1 ps
       (``u_sram_pc1_rd_a`` over lane 0's mean). check-sram-stress times
       the 2.0 top at FF in every mode with the macro derated to 0.7. The
       earliest SRAM data reaches a lane 154.0 ps after its mean and hold
       from the macro keeps 155.7 ps, so the bound would fail with the
       macro under 0.45 of its view.
     - check-sram-lead on the 2.0 top at FF, seen to fail on a bad input
       (check-sram-lead-cases), run ``sram-clock-lead``; check-sram-stress
       and check-sram-stress-cases, run ``sram-lead-stress``
   * - G-8
     - The grade's bound takes the measured 12.9 ps inverter, but the 8800
       column and the check after a switch keep 10 ps. A correctly aligned
       FIFO with its changed flag set can lie E + 61.9 ps from the nominal
       falling point, fails the E + 59 ps tolerance and is retrained without
       end.
     - minor
     - Fixed. The plan and the interface take 13 ps in every column (165, 250
       and 146 ps, and 94, 145 and 82 ps for the 10% rule), and the falling
       tolerance of the check is E + 62 ps in the interface, the reference
       model (``INVERTER_PS``, ``estimate_bound_ps``) and the testbench
       (``CHECK_FALLING_PS``).
     - model tests ``test_check_changed_at_the_measured_falling_offset``
       (61.9 ps must pass and 62.1 ps fail) and ``test_estimate_bounds``,
       which failed on the model with 10 ps; directed bench run
       ``retrain_miss``, whose lane 3 hwck estimate lies E + 61.9 ps from the
       falling point, which failed with E + 59 ps and passes with E + 62 ps
       (run record ``phase-tolerance``)
   * - G-9
     - The locked period is 833 ps, so the half period is 416.5 ps: 4.0 ps
       above 412.5 ps (not 4.2) and 415.7 ps after the mux (not 415.9). The
       10% rule gives 82.7 ps, so 82 ps and 4 ps of drift (not 83 and 5), and
       the port-register bound is 41.65 ps, not 42.
     - minor
     - Figures corrected. The plan and the interface give both half periods,
       416.7 ps at 1.2 GHz, of which the grade's 412.5 ps is 99%, and
       416.5 ps at 833 ps, and the bound stays 412.5 ps.
     - document review, check-switch at 833 ps
   * - G-10
     - check-pulse is the only judge at the SRAM clock pins, whose view
       gives no minimum pulse width, and the plan gave no figure for it.
     - minor
     - The plan quotes check-pulse's bound, 48% of the period (399.8 ps at
       833 ps), and its reason.
     - check-pulse, seen to fail on a bad input (check-pulse-cases)
   * - G-11
     - The interface gave MR mode at 0.909 ns only, with the switch's
       450 ps, the 168 ps and 97 ps bounds and the tolerances. Software at
       1.2 GHz would use 168 ps instead of 146 ps.
     - minor
     - The interface gives the grade beside 1.1 GHz: 0.833 ns, 412.5 ps as
       the grade's own phase bound, 146 ps and 82 ps, and the step 7
       tolerances, unchanged in ps.
     - document review, check-switch at 1.2 GHz
   * - G-12
     - Found by check-floorplan on the first 2.0 layout, not by the
       review: its item ``top-lane-ports`` found lane 2's reset register
       (``u_port2.core_rst_n``) 11.6 um under the lane's pins, where the plan
       allows 6. The fence of each lane's rank and reset registers spanned
       the whole 10.6 um between the SRAMs and the lanes, and at the grade
       the timing-driven placer drew that register to its foot.
     - minor
     - At the grade the fence keeps to the 22 rows (5.94 um) under each
       lane's pins. Releases 1.0 and 1.1 keep their fence.
     - check-floorplan on the 2.0 layout, in ``release-2.0``

Testbench of release 2.1
------------------------

Release 2.1 mends the testbench, which had been locked through release 2.0.
A fresh review read the requirements, the interface and the bench's diff
against release 2.0, and nothing else, looking for any check that held
before and no longer does or now holds more loosely. It found no check
removed, loosened or moved, beyond the E + 62 ps tolerance that G-8 asks
for, and the four findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - TB-1
     - The strobe-swap test of the run ``resets`` compares the ready edges of
       two resets whose read strobes return to the 1N rate at swapped
       times. With the times chosen, every FIFO of the correct design
       centres in the second window in both resets, so DISCARDS reads 35
       even with all three strobes back early. A FIFO whose strobe domain
       leaves reset two edges late (two more stages on rck1's reset
       synchronizer) also reads 35 and 35 and passes. Only the early
       release of lane survivor 5 was caught.
     - serious
     - Fixed in the bench. The swapped strobes now return at 21 and 23 MR
       periods, where every FIFO of the correct design centres in the first
       window, and a third reset with every strobe back after 10 periods
       must read exactly 16 more discards, which shows that the return time
       moves ready. A strobe domain released two edges early or late now
       moves ready and fails the run.
     - ``resets`` with both mutants, run record *Strobe reset test*
   * - TB-2
     - The half bit is taken by the falling sampler, so its boundary lies up
       to 29 ps plus the 13 ps inverter past the falling point, but the
       changed-clear row of the step 7 check and the bench's
       ``CHECK_HALF_PS`` exempt only E + 29 ps. A correctly aligned FIFO
       with its changed flag clear and its estimate between E + 29 and
       E + 42 ps of the falling point can report the other half in silicon.
       It predates release 2.1 (E + 39 ps with the old 10 ps inverter) and
       cannot show in simulation without delays.
     - minor
     - Fixed in release 2.2, whose centring rule changes the procedure. The
       interface, the reference model and the bench exempt E + 42 ps at the
       falling point and keep E + 29 ps at the rising one. Model tests at
       41.9 and 42.1 ps, and a bench probe (``half_offset_ps``) that passes at
       E + 41.9 ps and fails at E + 42.5 ps.
     - model tests, run record *Testbench sweep with the PHY model numbering
       fix*
   * - TB-3
     - The interface said that two alike FIFOs centre on the same core edge,
       and gave the core edge c of an APB access exactly. A strobe or
       ``apb_clk`` edge within the setup and hold window of its synchronizer
       can resolve either way in silicon.
     - minor
     - Fixed in the text, which limits both statements to edges clear of
       their sampling points and gives either neighbour in silicon.
     - document review
   * - TB-4
     - An access in the first cycle after a core reset ends: the bench's
       LAT_MR write there ends with ``apb_pslverr`` at every APB phase tried,
       in the old bench and the new, so a design that drops such a write
       passes both.
     - minor
     - Open. The interface lets an access that starts within 100 ns of the
       release end with ``apb_pslverr``, so the bench cannot demand that it
       completes. No check was lost, and what the first completing access
       after a reset does is checked only later in each run.
     - none yet

Centring rule of release 2.2
----------------------------

Release 2.2 changes when a capture FIFO centres (*MRDB core interface*,
section Capture FIFOs, Centring rule). A fresh review read the requirements,
the interface and the plan's change, and nothing else, and tried to break the
first version of the rule (the first window after a reset starts at the first
pointer move) with concrete strobe timings. Its findings are R22-1 to R22-8.
The rule was amended for R22-1 and R22-3 before the RTL was frozen, and the
model found one more gap in the amended rule, which is closed as part of
R22-1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 32 15

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R22-1
     - An MR strobe that pauses inside a 1N window, after a reset or after a
       switch to 1N mode, counts 15 to 17 and centres its FIFO on a stopped
       strobe or on the MR rate. At 0.909 ns a strobe running 11 edges and
       then stopping counts 15, and a pause of 3.6 to 5.1 edges before it runs
       on at the MR rate counts 15 to 17. With the pause at the wrong edge the
       FIFO ends one entry off or slips, with ready set.
     - serious
     - Fixed in the rule and the RTL. A window centres only if, at every
       edge, the pointer stays within one entry of one entry an edge from
       the window's start, and never stands still at two edges in a row. The
       band alone still let a 909 ps strobe pausing 2.5 to 3.5 cycles centre
       on 17 (433 of 330,720 timings in the model's sweep), which the second
       rule closes.
     - model tests of pauses, stops and drift (``make bench-model``), the
       model against the RTL edge for edge, ``reset_strobes``
   * - R22-2
     - The first rule relied on each strobe changing rate once after a
       release or a switch, which no document asks of the PHYs. A reset
       during a switch, with a PHY that finishes its move to MR after the
       FIFOs centred on 1N, leaves ready set with the FIFOs off.
     - serious
     - With R22-1's check the core needs no such rule: a window at any rate
       but the core's, or with a pause, fails, whenever and however often
       the rate changes. A strobe that changes rate after its FIFO has
       centred is drift and sets slip, as for any drift, and the rule now
       says so. No integration requirement on the PHYs is added.
     - model tests of rate changes and pauses, ``reset_strobes``
   * - R22-3
     - The first window of a switch can count the pointer jump from the
       clock pause. With the strobe still at 1N after a switch to MR mode,
       a jump of 4 to 6 entries at the window's first edge brings the count
       into 15 to 17.
     - serious
     - Fixed by R22-1's band: a move of three entries or more at one edge
       fails the window. A move of two entries stays within the band and can
       centre on 17, which the rule states.
     - model test of a jump at a window's first edge, ``clock_switch``
   * - R22-4
     - A strobe that stops in the last edges of a window is seen three core
       edges late, so the window can still centre on 15 or 16.
     - minor
     - Accepted and stated in the rule: a stop in the last three edges of a
       window, or one edge before them, can centre the FIFO, and its slip
       flag shows the stop once the strobe runs again. The synchronizers'
       latency cannot be removed.
     - model test of a stop at each of the last five edges
   * - R22-5
     - After a reset, step 1 of the live switch acts on the changed flag
       alone. A FIFO that centred one entry off after a reset keeps near set
       with changed clear and goes into 1N training, which can come out one
       1N cycle wrong for some phases.
     - minor
     - Open. With R22-1's check a FIFO can centre one entry off only through
       R22-4, which also sets slip. Re-centring any FIFO with near or slip
       set in step 1 changes the software sequence and its bench run, and
       waits for the next change of the procedure.
     - none yet
   * - R22-6
     - A whole window of an MR strobe at 1.1 GHz in a 1N core counts 22.0
       entries, not 21.8.
     - minor
     - Fixed in the interface and the plan.
     - model test of whole windows at the other rate
   * - R22-7
     - The ready edge after a reset was given only as about 22 core edges,
       which cannot verify DISCARDS, and the interface and plan disagreed on
       whether the first advance counts.
     - minor
     - Fixed in the interface from the model, which matches the RTL edge for
       edge: first window over edges 9 to 24, centred at 25, ready at 28
       (29 for a strobe at a core edge), counted from the first core edge
       whose reset synchronizer takes the release.
     - model tests of ready after a reset, ``resets``
   * - R22-8
     - The interface said a FIFO holds its crossing edge until the next
       window, while windows also follow one another without a pulse.
     - minor
     - Fixed in the text: the edge is taken at a recentre pulse and held
       until the next pulse or reset.
     - document review
