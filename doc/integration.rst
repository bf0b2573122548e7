Chip integration notes
======================

The MRDB core (``mrdb``) is a hard block of 356.4 x 142.56 um that sits
between three PHYs: the host PHY on its north edge and the two
pseudo-channel PHYs, PC0 and PC1, side by side on its south edge. Inside, eight
copies of the hardened lane (``mrdb_lane``, 42.768 x 100.17 um) fill the
row under a north strip of six cell rows (the host port and strobe buffers),
split by a centre channel, and the SRAM band of 151 rows (40.77 um) with the
top's own logic runs along the south edge. The ports, registers and timing in cycles are
given in MRDB core interface. These notes give what the chip needs beyond
that: views, clocks, resets, the clock switch, power, scan and the hand-off
files.

Edges and PHYs
--------------

========  ==========  ========================================================
edge      PHY         pins
========  ==========  ========================================================
north     host        8 lanes of 18 (``host_wdata``, ``hwck_i``,
                      ``host_rdata``, ``host_rdata_en``), and in the centre
                      channel ``cmd_word`` and the two PLL clocks, all on M5
south     PC0, PC1    16 lanes of 18 (``pcN_wdata``, ``rckN_i``, ``pcN_rdata``,
                      ``pcN_wdata_en``), PC0 on the west half and PC1 on the
                      east half, on M5
west      --          APB, ``apb_clk``, both resets and the test ports
                      (423 pins on M4 and M6, along the band's 40.77 um)
east      --          none
========  ==========  ========================================================

We have no layout of the PHYs. ``views/`` holds a black-box LEF and Liberty
for each (``phy_host``, ``phy_pc0``, ``phy_pc1``). Their pins fixed the
core's pin order, and their Liberty gives the 5 fF load that the port
budgets assume on every PHY input. PHY views and pin order gives the geometry,
and its section Pins as built gives the pins as the layout has them.
``make check-pins`` holds the built abstract to that order.

Clocks
------

============================  =========  ============================================
clock                         period     relation
============================  =========  ============================================
``core_clk_mr``               909 ps     PLL output, core clock in MR mode
``core_clk_1n``               1250 ps    PLL output, core clock in 1N mode and after
                                         reset
``hwck_i``, ``rck0_i``,       core       from the PHYs, at the core frequency with a
``rck1_i``                    period     phase of their own; each lane crosses them
                                         into the core clock through capture FIFOs
``apb_clk``                   10 ns      asynchronous to everything, crossed by a
                                         four-phase handshake
``scan_clk``                  10 ns      test only, 100 MHz shift
============================  =========  ============================================

Both PLL clocks enter at the centre of the north edge and meet in the core
mux just below their pins, which passes one of them, or ``scan_clk`` when
``scan_mode`` is high. The core tree starts at the mux output, with 600 ps of
insertion and 100 ps of skew at most, counted flat to every flop and SRAM
clock pin. Both PLL clocks must run during a switch and while ``core_rst_n``
is low, because the mux hands over through a synchronizer in each branch's
own clock. The strobes must run during ``core_rst_n`` too, since the lanes
release their strobe domains synchronously.

Every port budget counts from the mean clock arrival at the registers that
launch or capture the port, not from the clock port, because the PHYs'
clocks are taken as balanced to that point (Port budgets and constraints, How
a budget counts). A host output in MR mode, for example, has 909 - 30 - 330
= 549 ps from its register's clock pin to the PHY pin. An input counts from
the mean arrival of its strobe at the lane's capture flops. The budgets below
are the delay outside the core, in ps.

=====  ========================================  ====  ====  =====  ================
edge   ports                                     MR    1N    shift  counted from
=====  ========================================  ====  ====  =====  ================
north  ``host_wdata`` (in)                       330   450   3000   ``hwck_i``
north  ``host_rdata``, ``host_rdata_en`` (out)   330   450   3000   core clock
north  ``cmd_word`` (in)                         400   550   3000   core clock
south  ``pcN_rdata`` (in)                        320   440   3000   ``rckN_i``
south  ``pcN_wdata``, ``pcN_wdata_en`` (out)     320   440   3000   core clock
west   APB inputs and outputs                    5500  5500  3000   ``apb_clk``
west   ``scan_in``, ``scan_out``                 --    --    3000   ``scan_clk``
=====  ========================================  ====  ====  =====  ================

In shift mode every port counts from ``scan_clk``. In MR and 1N mode the scan
ports are idle and only bounded by one scan period. The setup uncertainty is
30 ps, 25 ps on the 800 MHz clocks in 1N mode, and hold uncertainty is 10 ps.
The SDCs in ``constraints/`` state all of this per level and mode. They
source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which
turns each budget into a delay with ``-reference_pin`` at the register
nearest the mean arrival once the tree is built. A chip-level run without
that helper must set the same reference pins itself. The helper finds no
register behind a lane's strobe pin in the top's view, so for ``host_wdata``
and ``pcN_rdata`` it counts from the port. The top's flow, and the flat
timing check, count those inputs from the strobe at the lane pin plus the
lane's own insertion (100 ps), which is where the capture flops are, and a
chip-level run should do the same.

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the core, and the clocks must run while they are low.

==============  =======  ======================================================
reset           minimum  resets
==============  =======  ======================================================
``core_rst_n``  200 ns   the whole core and its clock domains, registers
                         included, except the APB side of the bridge; the mode
                         returns to 1N
``apb_rst_n``   100 ns   the APB side of the bridge only; registers are kept
==============  =======  ======================================================

A power-on sequence is as follows.

1. Start ``apb_clk``, both PLL clocks and the strobes, with ``scan_mode`` and
   ``scan_en`` low and both resets low.
2. Hold ``core_rst_n`` low for at least 200 ns and ``apb_rst_n`` for at
   least 100 ns. They can be released in either order or together.
3. Wait 100 ns after ``core_rst_n`` rises before the first APB access, since
   an earlier one may end with ``apb_pslverr``.
4. Poll STATUS until ready is 1. The capture FIFOs centre as after a clock
   switch. In the run checks-final, STATUS read ready 149.7 ns after the
   release, polled over APB.
5. Load the 1N tables and latencies, then send commands.

Command words are ignored for three core edges after ``core_rst_n`` rises
(four where the release falls within the setup time of the reset
synchronizer), and valid commands from then until ready are discarded and
counted in DISCARDS.

Live switch from 1N to MR mode
------------------------------

The host trains in 1N mode and steps up to MR without a reset. The software
sequence is the eight steps of *MRDB core interface*, section Live switch, and
it is the one the core is verified with (testbench runs ``retrain_miss`` and
``recentre``, on release 2.3's RTL at 0.833 and 0.909 ns). In short:

1. After reset, software finds the FIFOs whose strobe sits at a 1N crossing
   edge (PHASE changed flags), moves them to the falling edge in EDGE_1N and
   re-centres (write 0x2 to CLK_CTRL).
2. It trains in 1N mode, and from each estimate chooses every FIFO's MR
   crossing edge (EDGE_MR) and computes HOST_MR, the MR tables and LAT_MR,
   all while 1N traffic runs.
3. It stops issuing commands and writes 1 to CLK_CTRL. The core sets
   STATUS.switching, discards (and counts) any command from then on, drains
   every accepted burst, stops the 1N clock low at the mux, starts the MR
   clock and moves the lanes to the MR set. The PHYs change their strobes to
   the MR rate once the mux has switched.
4. It polls STATUS until mode is 1, switching is 0 and ready is 1. Ready
   follows when all 24 capture FIFOs have centred at the new rate on their
   EDGE_MR edges. STATUS can read ready for one core cycle between a switch
   and a re-centring request written during it, so software waits for the
   mode it asked for, or for STATUS.recentred after a request.
5. It reads the slip flags (STATUS.slip and each lane's LANE_STATUS) before
   clearing them, clears the PHASE flags, waits 1 us, and checks every FIFO
   against its estimate (PHASE and LANE_STATUS). A slip or a failed check
   sends that lane back to 1N mode for training. Only then does MR traffic
   start.

A switch to MR mode takes about 160 ns with nothing in flight, plus up to
about 100 ns to drain the last read at RL = 63 and the time that the PHYs take
to change rate (estimate of *MRDB core plan*, section Clock switch). The whole
sequence takes about 10 us of APB accesses and 2 us of waiting in each mode,
besides training (estimate). LANE_STATUS shows which FIFOs have centred while
software waits. The sequence relies on the PHY keeping each lane's strobe
delay and the phase between the two PLL outputs the same in both modes, which
nothing inside the core measures.

Power
-----

The core has one supply, VDD, and one ground, VSS, at the kit's voltages
(0.63 V at SS, 0.7 V at TT, 0.77 V at FF). The top's abstract gives them as
its M9 straps, seven of 1.6 um for each rail over the whole height: VSS
centred at x = 20 + 50k um and VDD at x = 45 + 50k um (k = 0 to 6). We assume
the chip's bumps land on those straps in rows 50 um apart from y = 20 um,
each pad over 16 um of its strap, so each rail has 21 bumps. The sign-off IR
analysis feeds the grid at nine points along each pad, as the floorplan
writes them (``flow/mrdb/pdn.tcl``). The lane brings VDD and VSS out as M6
straps across its width every 5.4 um, which the top's M7 straps meet.

Power at TT comes from sign-off's workload run in MR mode.

==============  =========  =======  ==============================================
level           power      current  source
==============  =========  =======  ==============================================
top, MR         99.1 mW    142 mA   top sign-off, run release-1.0-2; 92.2 mW of it
                                    is the eight lanes and the SRAMs, the lanes
                                    as their own sign-off measured them
lane, MR        8.39 mW    12.0 mA  lane sign-off, run release-1.0-2
top, 1N         about      about    estimate: MR scaled by 800 / 1100 MHz, since
                72 mW      103 mA   sign-off measures MR only
shift           --         --       not measured
==============  =========  =======  ==============================================

The static drop limit is 2.5% of the supply, of which 1.5% goes to the top's
grid and 1.0% to each lane, because the two drops add. In run
release-1.0-2 the lane drops 0.49% and the top 1.13%.

Scan
----

The core has 168 chains, each of at most 300 flops, which shift at 100 MHz.

=========================  ===========  ==============  ================================
ports                      chains       flops           clock trees
=========================  ===========  ==============  ================================
``scan_in`` and            the top's 8  1,476, about    core and APB trees, one chain
``scan_out`` bits 0 to 7                185 a chain     per tree group, no lockup latch
bits 8 + 20i to            lane i's 20  5,673 a lane,   core and three strobe trees, 6
8 + 20i + 19                            about 284 a     lockup latches (``DLLx1``) where
                                        chain           a chain changes tree
=========================  ===========  ==============  ================================

Each chain begins and ends on a port. The reset synchronizers use the kit's
asynchronous-reset flop, which has no scan version, so they stay off the
chains (16 flops at the top and 24 in each lane). In test, the tester holds:

- ``scan_mode`` high, which selects ``scan_clk`` at the core mux, the APB
  clock mux and the three strobe muxes of every lane, without a handshake,
  and bypasses the reset synchronizers. The lanes' strobe muxes take it from
  the core tree through a gate per lane, which ``scan_mode`` opens. It changes only while ``core_rst_n``
  is low.
- ``scan_en`` high to shift and low to capture. It reaches every scan flop
  through a buffer tree.
- both resets high while the chains shift.

After scan use, both ``core_rst_n`` and ``apb_rst_n`` must be applied before
functional use. Without ``apb_rst_n`` the APB side of the bridge can be left
with a request pending and hang the next access.

Sign-off times the shift mode only, at 3 ns for the tester on either side of
every port. Capture with ``scan_mode`` high and ``scan_en`` low has no
constraints of its own.

Hand-off files
--------------

``make handoff`` collects every file below in ``build/handoff``, with a
MANIFEST that gives the commit, the folder of the databases and each file's
hash. The databases come from ``HANDOFF_FROM``, which is this checkout's
``build`` unless it is set, and which is only read. GDS, netlists and SPEF
are built, never committed.

===================================  ============================================  ===================
file                                 contents                                      built by
===================================  ============================================  ===================
``gds/mrdb.gds``                     the top with the kit's cells and the lane's   ``make gds-top``
                                     GDS under its eight instances; the SRAM cell
                                     is empty, as the kit has no layout of it
``gds/mrdb_lane.gds``                the lane with the kit's cells                 ``make gds-lane``
``lef/mrdb.lef``                     top abstract: pins with layer and position,   ``make handoff``
                                     obstructions by layer, VDD and VSS with the
                                     M9 straps
``lef/mrdb_lane.lef``                lane abstract, supply pins on M6              ``make views-lane``
``lib/mrdb_{ss,tt,ff}.lib``          top timing models, MR mode, one corner a      ``make handoff``
                                     session, from an SDC without driving cells
``lib/mrdb_lane_{ss,tt,ff}.lib``     lane timing models, written the same way      ``make views-lane``
``netlist/mrdb.v``,                  final netlists with the scan chains           ``make top-final``,
``netlist/mrdb_lane.v``              stitched, fill and taps left out              ``make lane-final``
``spef/mrdb_{ss,tt,ff}.spef``,       sign-off's own extraction with the kit's RC   ``make signoff``
``spef/mrdb_lane_{ss,tt,ff}.spef``   rules; the kit has one set, so the three
                                     corners hold the same values
``sdc/*.sdc``                        MR, 1N and shift constraints of both levels   committed in
                                                                                   ``constraints/``
pin tables in PHY views and pin      the built pin order of both levels            ``make pin-tables``
order
===================================  ============================================  ===================

``make handoff`` takes a level's parasitics only while that level's DEF is the
one its sign-off report read, and ``make handoff-cases`` shows that guard
failing on a DEF that the report did not read. ``make check-pins`` holds the
top's abstract to the PHYs' pin order, and first shows itself failing on a
copy with two PC1 pins swapped.

The top's abstract covers every layer from M1 to M9 with one obstruction over
the whole die, so the chip routes nothing over the core. The edge pins and
the M9 supply straps lie inside that obstruction, which a router that does
not exempt pin shapes from obstructions will read as blocked.

Release 1.1
-----------

Release 1.1 is an ECO of the lane on release 1.0's databases. Each PRBS
checker now also counts an error in every UI that ends a run of 31 zeros,
so a DQ bit held low at the PHY, in the package or on the module shows as
errors in an eye scan (see the section PRBS of MRDB core interface). The
register map, the lane's pins and every other function are unchanged.

For software, a line held at 0 now counts one error in every UI, as a line
held at 1 already did. A checker switched on before its far generator
starts therefore counts one error for each UI that it receives before the
sequence, so software switches the generator on first and the checker once
the sequence has arrived, or clears the counters after the first 31 UIs of
the sequence.

For integration, the lane's abstract is byte for byte release 1.0's and its
timing models differ in the last digits only. The top keeps every cell and
wire of release 1.0, so its DEF and netlist are unchanged and its GDS
differs only inside the eight lane instances. ``make handoff-1.1`` builds
the views of release 1.1 in ``build/handoff-1.1``, and ``make handoff-1.0``
builds release 1.0's in ``build/handoff-1.0``. The MANIFEST names the
release.

Release 2.0
-----------

Release 2.0 is the 9600 speed grade: the host at 9600 MT/s, each
pseudo-channel at 4800 MT/s and the core at 1.2 GHz in MR mode. It is a new
layout of both levels with release 1.1's function, and one GDS serves both
grades, signed off at 1.2 GHz and again against the specification's 1.1 GHz
limits. ``make handoff`` builds its views in ``build/handoff``.

These stay as they were, so the chip's floorplan takes the new views as
they are:

- the die (356.4 x 142.56 um) and the lane outline;
- every pin of both levels, with its layer, shape and place, and so the pin
  order of both levels (the pin tables of this document hold);
- the register map, the cycle counts and every port's behaviour;
- 1N mode at 800 MHz and scan shift at 100 MHz.

These change:

- GDS, netlists, SPEF and the timing models of both levels are new. The
  timing models are written from the MR constraints of the 9600 grade, and
  their arcs serve both grades, since they do not depend on the period.
- The constraints come for both grades. The top has ``mrdb_mr_9600.sdc``
  (1.2 GHz, 32 ps of setup uncertainty, host 305 ps, DRAM side 295 ps,
  command bus 370 ps) beside ``mrdb_mr.sdc`` (1.1 GHz), and
  ``mrdb_1n_9600.sdc`` beside ``mrdb_1n.sdc``, which differ only in the MR
  PLL's period, since that PLL still clocks its branch of the core mux in
  1N mode. ``mrdb_shift.sdc`` serves both. The lane has
  ``mrdb_lane_mr_9600.sdc`` and ``mrdb_lane_mr_9600_at_8800.sdc`` for the two
  MR rates, and ``mrdb_lane_1n_9600.sdc`` and ``mrdb_lane_shift_9600.sdc``.
  Every lane file of the grade takes the SRAM read data from 100 ps at the
  earliest, because the 2.0 lane has no hold buffers on those inputs, so
  release 1.x's lane constraints must not be used with the 2.0 lane.
- The clock switch keeps its 450 ps phase bound at 1.1 GHz. At 1.2 GHz the
  half period is 416.5 ps, and the grade's own bound is 412.5 ps.

A chip that runs the 9600 grade takes the grade's files, and one that runs
at 1.1 GHz takes the others, on the same GDS.

Release 2.1 hands off release 2.0's layout unchanged, signed off at both MR
rates with the mended testbench (see the README for the run). Two margins of
the grade are worth knowing: the lane's own setup slack at 1.2 GHz is
+7.2 ps, against its SRAM input budget, and the SRAM clock pins' low phase
at SS is 404.6 ps, 4.8 ps above the 48% of the period that the project
holds them to.

Release 2.2
-----------

Release 2.2 is an ECO of release 2.0's lane that changes when a capture FIFO
centres after a core reset (*MRDB core interface*, section Capture FIFOs,
Centring rule). ``make handoff`` builds its views in ``build/handoff``, and
``make handoff-2.1`` builds release 2.1's in ``build/handoff-2.1``.

For integration nothing of the floorplan moves. The lane's abstract is byte
for byte release 2.0's, the top's DEF and netlist are release 2.0's, and the
top's GDS differs only inside the eight lane instances. The lane's netlist,
GDS, SPEF and timing models are new, and the constraints are those of
release 2.0 for both grades. The PHYs keep the strobe behaviour they had: the
strobes run through ``core_rst_n`` at either rate and return to the 1N rate
at any time after it, and a strobe may stop briefly while it changes rate.
No requirement is added.

For software, STATUS.ready after a core reset with every strobe at the 1N
rate now rises 11 core edges earlier, at edge 28 after the release, so
DISCARDS after such a reset counts 11 fewer commands. After a reset in MR
traffic ready waits until every strobe has run at the 1N rate for a whole
centring window, at most 48 core edges after the last one returns. Software
that waits for ready, as the live switch does, needs no change.

Release 2.3
-----------

Release 2.3 is an ECO of release 2.2's lane that mends the write alignment
line: a rank whose write cycle delay is above ALIGN_DEPTH - 4 no longer
overwrites other ranks' bursts (*MRDB core interface*, section Lane tables).
``make handoff`` builds its views in ``build/handoff``, and ``make
handoff-2.2`` builds release 2.2's in ``build/handoff-2.2``.

For integration nothing of the floorplan moves. The lane's abstract is byte
for byte release 2.0's, the top's DEF and netlist are release 2.0's, and the
top's GDS differs only inside the eight lane instances. The lane's netlist,
GDS, SPEF and timing models are new, and the constraints are those of
release 2.0 for both grades. For software nothing changes: a table value in
the stated range behaves as before.

Open misses
-----------

Release 2.3 passes sign-off at both grades in run release-2.3-bench, and
``tb/pending`` holds no sign-off row. Three margins are thin enough that an
integrator should know them.

- The lane's own setup slack at 1.2 GHz is +6.8 ps, on the SRAM read data
  into the lane, against its input budget.
- The SRAM clock pins' low phase at SS is 404.6 ps at 1.2 GHz, 4.8 ps above
  the 48% of the period that the project holds them to.
- Flat MR setup keeps 25.2 ps at SS at 1.2 GHz (check-flat). In release
  1.0 flat timing read the lanes' PC write data outputs up to 25 ps slower
  than the lane's Liberty view did, so a chip-level timing run on the views
  alone should keep that much margin on ``pc0_wdata`` and ``pc1_wdata``.
