===================================================
Rigel-ACQ acquisition engine: integration notes
===================================================

1. Design
=========

``rigel_acq`` is delivered as one flat hard block in IHP SG13G2, with its
eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs inside. The block lies as a
long strip between the transmit sequencer to the north and the host and
storage controller to the south, with the AFE pad bank to the west. Its
outline is 4:1 with the long side east-west. The outline is written by
``flow/floorplan.py`` from the synthesized netlist and was frozen with the
RTL of revision 2.0 (specification, section 13.7). From release 2.1 the
outline is revision 2.0's own, 217.92 um longer and 52.92 um taller than
the outline of releases 1.0 and 2.0 (5,021.76 x 1,258.74 um), so every pin
and SRAM has moved from its place in those releases. Release 2.2, whose
RTL is revision 2.1 (three mends of revision 2.0), keeps release 2.1's
outline, pins and SRAM positions.

Signals route on Metal2 to Metal5. The power grid uses Metal1, Metal5 and
TopMetal1, and the TopMetal1 straps are the block's supply pins. TopMetal2
belongs to the chip, whose grid on that layer feeds the block from above.
The outline is given in the table.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die                    5,239.68 x 1,311.66 um, origin at (0, 0)
Core                   (9.60, 11.34) to (5,230.08, 1,300.32) um
Signal layers          Metal2 to Metal5
Supply layers          Metal1 rails, Metal5 over the SRAMs,
                       TopMetal1 straps and supply pins
Layer left to the      TopMetal2
chip
=====================  ==========================================

Every figure below names the run that gave it. The figures of release
2.2 come from run R30 (run records, record 2.40), its release run at
5e2a833. Where a figure is still an earlier run's, it says so.

2. Pins
=======

2.1 Position and layer
----------------------

Every signal pin lies on the die edge as one rectangle. The lane pins are
on Metal3 at the west edge, every other signal pin on Metal2 at the south
or north edge. The table is written by ``scripts/handoff_ports.py`` from the
final database of the run that its header names, and gives the range of pin
centres of each interface along its edge.

.. include:: handoff/rigel_acq_pin_groups.rst

The centre, size and layer of each of the 196 signal pins are in
``handoff/rigel_acq_pins.csv``, written by the same script, and the pin
shapes are in the abstract LEF (section 7). The ports and their function
are given in the interface specification (section 1).

2.2 Lane pin order
------------------

The lane pins follow the order of the AFE pad bank, which the interface
specification gives (section 2.3, Pin order). Each lane takes 15 adjacent
pins on Metal3 at a pitch of 2.52 um, its 12 data pins and frame pin with
the lane clock in the middle, and its reset pin last. Lane 0 is at the
north. The chip's wiring from the pad bank must keep that order.

The order as placed is written from the database into
``handoff/rigel_acq_lane_pins.csv``, one row for each pin from the north
with its position, name, centre and size in um, and layer. The floorplan
check of the flow holds the placed order to the specification's.

2.3 Core clock entry
--------------------

``core_clk`` enters at the middle of the south edge, where the clock tree's
root buffer stands, and must lie within 80 um of x = 2,619.84 um, the
middle of the 5,239.68 um edge. The chip's clock route to the block ends
there. The line below the table of section 2.1 gives the pin's position
in the run that wrote it, read from the database. On R29 and R30 the pin's
centre lies at x = 2,619.84 um, in a 213 um channel between the first and second
SRAM column. Releases 1.0 and 2.0 had it at x = 2,510.88 um, the middle
of their shorter edge.

2.4 SRAM positions
------------------

The eight SRAMs stand in two rows of four columns, the north row in R0
and the south row in MX, so that their pins face the logic band between
the rows. Each SRAM is 784.48 x 191.34 um. The placed origins of the
instances ``u_bank_ctrl.bank[N].interface_unit.memory.macro``, read from
R30's final database and the same as R29's, are given in the table. The north row's origin lies
at y = 1,107.54 um and the south row's at y = 11.34 um, each row's outer
edge on the core's edge.

=======  ==========  ==========  ==========================
Column   North (R0)  South (MX)  x (um), both rows
=======  ==========  ==========  ==========================
0        bank 0      bank 1      1,728.90 to 2,513.38
1        bank 2      bank 3      2,726.82 to 3,511.30
2        bank 4      bank 5      3,585.54 to 4,370.02
3        bank 6      bank 7      4,444.74 to 5,229.22
=======  ==========  ==========  ==========================

``flow/floorplan.py`` asks for each column 0.42 um further west (for
column 0, x = 1,728.48 um), and the macro placement moves each SRAM by up
to a track to align its pins, as on every earlier release.

Releases 1.0 and 2.0 had the columns' origins at x = 1,619.94, 2,617.86,
3,422.34 and 4,226.82 um and the north row's at y = 1,054.62 um (the
floorplan stage at a87d4c7, release 2.0's commit, run once more for the
floorplan check's failing run, run records, record 2.37). The chip's routing
over the block is not affected, since the abstract obstructs Metal1 to
TopMetal1 over the whole block (section 7).

3. Clocks
=========

The block has five clock pins, each with its own tree inside the block. The
lane clocks are forwarded by the AFEs and are asynchronous to the core and
to each other. Each lane captures its data on both edges, so the chip must
keep the lane's data and frame valid from 1.8 ns before to 1.8 ns after
each edge of its clock at the block pins, and match the wires from the pad
bank to a lane's pins for that reason. The clocks are given in the table.

==========  =====  ===================================  ===================  ==========
Clock       Side   Entry point                          ``func``             Test modes
==========  =====  ===================================  ===================  ==========
core_clk    south  a root buffer next to the pin, then  8.695 ns (115 MHz)   40 ns
                   the tree over the logic band
laneN_clk   west   the middle of lane N's pin group     20 ns, DDR, duty     40 ns
                                                        45 to 55%
==========  =====  ===================================  ===================  ==========

The insertion delay of the core tree, from the pin to every register and
SRAM clock pin, was measured by ``make clock-tree-check`` on R30 with
sign-off's extracted parasitics. The results are given in the table.

======  ==========  ============  ==========  =====================================
Corner  Earliest    Latest        Skew        Against the limits
======  ==========  ============  ==========  =====================================
slow    1.923 ns    2.338 ns      0.415 ns    passes (2.7 ns and 0.6 ns)
fast    0.893 ns    1.091 ns      0.198 ns    passes
======  ==========  ============  ==========  =====================================

Sign-off's clocks check on R30 gave a mean core insertion of 2.061 ns at
the slow corner and 0.944 ns at the fast corner, and a clock-pin slew of
139.1 ps at most at the typical corner (limit 150 ps). The lane trees are
local to the west edge, with a mean insertion of 0.911 to 0.952 ns at the
slow corner and 0.398 to 0.417 ns at the fast corner over the four lanes.
Release 1.0's tree (R12) spanned 1.895 to 2.409 ns at the slow corner,
release 2.0's (R26) 1.950 to 2.462 ns and release 2.1's (R29) 1.937 to
2.335 ns.

The timing models (section 7) include the insertion delay of the block's
own trees, so the chip times the block from its clock pins.

4. Constraints
==============

4.1 Modes
---------

The block is constrained in the modes that its sign-off configuration
names. The project's SDC (``constraints/rigel_acq.sdc``) selects the mode
from ``SIGNOFF_MODE_NAME``, and the hand-off writes each mode resolved on
the final database, so that the files stand alone. The modes are given in
the table.

=======  ========================  ===========  =======  ============================
Mode     File                      test_mode    scan_en  Clocks
=======  ========================  ===========  =======  ============================
func     ``rigel_acq_func.sdc``    0            0        core 8.695 ns, lanes 20 ns
shift    ``rigel_acq_shift.sdc``   1            free     all five at 40 ns, one clock
=======  ========================  ===========  =======  ============================

``shift`` leaves ``scan_en`` free, so it times the shift and the capture
paths together at the tester clock. The SDC also holds a ``capture`` mode
(``scan_en`` at 0). The sign-off command does not accept a third mode with
the block's locked limits, so capture hold is checked by the project's
``make capture-hold`` on sign-off's parasitics, and no file is handed off
for it.

The port delays of the host, transmit and scan ports count from the mean
clock arrival at the block's registers. The resolved files therefore name
one register clock pin as the reference of each such delay, and they apply
to the block's own netlist with its SPEF, read flat. The SRAM's Liberty is
read as the flow reads it, a run-time copy with the ``A_DOUT`` load limit
in picofarads (``flow/Makefile.inc``)::

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog rigel_acq.v
   link_design rigel_acq
   read_spef rigel_acq_slow.spef
   read_sdc rigel_acq_func.sdc

At the chip level the block is timed through its Liberty model, and the
chip's own constraints give each port the budget below. Every exception in
the resolved files (the 8 ns bound on each crossing and reset port, and the
hold false paths between asynchronous clocks and from the reset ports) has
its reason in the project's SDC, which ``write_sdc`` does not copy.

4.2 Port budgets
----------------

The block's share of each port's delay by mode is given in the table, in ns
and as a share of the clock period. Max and min are the input or output
delay that the block allows outside it. The lane data and frame are timed
against the lane clock pin on both edges. The reset ports take no delay,
because each is bounded instead by 8 ns from the port to its flops. The
table is written by ``scripts/handoff_ports.py`` from the resolved
constraints of the run that its header names.

.. include:: handoff/rigel_acq_port_budgets.rst

5. Test
=======

5.1 Scan chains
---------------

Scan uses mux-D flops (``sg13g2_sdfrbpq``) in 12 chains, each inside one
clock domain, so no lockup latch is needed. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The chains of R30, traced in its final
database, are given in the table.

=========  ==========================  =====  ============  ============  ================
Chains     Clock in test modes         Flops  Shift cycles  Edges         Content
=========  ==========================  =====  ============  ============  ================
0 to 3     lane0_clk to lane3_clk      245    244           rise 1,       the whole domain
                                                            fall 12,      of lane 0 to 3
                                                            rise 232
4 and 8    core_clk                    2,901  2,901         rise          the core domain
5 to 7,    core_clk                    2,902  2,902         rise          the core domain
9 to 11
=========  ==========================  =====  ============  ============  ================

A lane chain starts with one rising-edge flop, then its falling-edge
capture flops, then the rest. The first falling-edge flop takes its bit in
the same shift cycle as the rising-edge flop ahead of it, so a lane chain
of 245 flops shifts in 244 cycles. The ATPG description is written from
the final database by ``scripts/scan_chains.py``: the chain table
(``handoff/rigel_acq_scan_chains.csv``, with scan ports, clock, edge
sequence, length, shift cycles and end flops) and the flop order of every
chain (``rigel_acq_scan_order.csv`` in the views, position 1 next to
``scan_in``). ``make scan-chains-check`` holds both to the scan shift
simulation of the same database: the order traced in the simulated netlist
and the number of shift cycles each chain took. On R30 the check passed for
all 12 chains and 24,194 flops. Release 1.0's chains held 21,258 flops;
revision 2.0's 2,936 more flops are all in the core domain, and its lane
chains are unchanged.

5.2 Test protocol
-----------------

The tester drives the block as the table gives, in each phase of a scan
test. Every test input is static within a phase.

================  =========  =======  ==================================  ===================
Phase             test_mode  scan_en  Clock pins                          Reset ports
================  =========  =======  ==================================  ===================
Functional        0          0        core 115 MHz, lanes from the AFEs   as specified
Shift             1          1        all five from one tester clock,     1 (deasserted)
                                      25 MHz, in phase
Capture           1          0        all five from one tester clock,     1 (deasserted)
                                      one or more pulses
================  =========  =======  ==================================  ===================

``test_mode`` bypasses every reset synchronizer, so in the test modes each
reset port acts directly on the flops of its domain, asynchronously except
on ``pair_valid``, which takes its lane reset port at the next lane clock
edge. The ports must therefore stay deasserted through shift and capture, or the
chains lose their contents. ``scan_en`` selects the scan input of every
flop and opens every clock gate through its test enable. In capture the
gates follow their functional enables. The tester must change ``scan_en``
at least one full tester period (40 ns) before the next active edge of any
clock pin, rising or falling, because the shift mode gives every path from
``scan_en`` two tester cycles. The falling-edge lane capture flops would
otherwise take it in half a cycle. The scan shift testbench checks this
rule on its own stimulus.

In the test modes all five clock pins carry the one tester clock, so the
lane and core domains are one synchronous domain. The lane-to-core paths
(the FIFO data and Gray pointers) are then ordinary single-cycle paths,
timed for setup and hold at 40 ns without the functional crossing bounds
and false paths, and the flow repairs their hold against the same edge at
both clocks, so a capture response across a lane FIFO is valid. The lane
trees are shorter than the core tree (section 3), so the core launches
after the lane flops capture and the core-to-lane paths have no hold risk.

Sign-off's hold figures in ``shift`` assume that the tester clock reaches
the five pins at the same time. The chip must balance the tester clock to
the five pins, because skew between them adds directly to the lane-to-core
hold. The worst hold slack in ``shift`` over all paths was +0.040 ns at
the fast corner on R30 (sign-off), on the host input ``host_in_valid`` to
its command register, and the worst lane input to its capture flop
+0.051 ns (``lane2_frame``). In ``capture`` (``make capture-hold`` on
sign-off's parasitics) the worst hold slack was +0.023 ns at the fast
corner on the same host input path, and +0.054 ns on a lane input
(``lane0_frame``), with no endpoint below 0; at the slow corner it was
+0.148 ns. The chip's tester clock skew to the five pins must stay below
these figures. Release 1.0 gave +0.033 ns (R12), release 2.0 +0.028 ns
(R26) and release 2.1 +0.057 ns (R29) in capture.

6. Power grid
=============

6.1 Block grid
--------------

The block's grid is built by ``flow/pdn.tcl`` and contains the layers in
the table.

==========  ====================================  =====  =======  ======  =======
Layer       Use                                   Width  Pitch    Offset  Spacing
==========  ====================================  =====  =======  ======  =======
Metal1      cell rails along the rows             0.44   rows
Metal5      straps across the SRAMs' Metal4       2.40   15.12    3.78    5.16
            supply pins
TopMetal1   upright straps over the whole core,   3.60   75.60    18.90   34.20
            VDD and VSS
==========  ====================================  =====  =======  ======  =======

All figures are in um. The pitch is that of one net, and the spacing is
the gap between a VDD and a VSS strap, so a TopMetal1 strap runs every
37.8 um, VSS and VDD in turn. The westmost strap is a VSS strap whose
centre lies 18.90 um from the core's west edge. The straps run the full
height of the core.

6.2 Feed from the chip grid
---------------------------

The chip's TopMetal2 straps must run east-west, across the TopMetal1
straps, and drop onto each strap of their own net with TopVia2 where they
cross it. The block's IR-drop analysis assumes that each net is fed in this
way every 150 um along every strap, with the VDD and VSS lines alternating
75 um apart and centred on the strap length. At that pitch sign-off gave a
static drop of 0.060% (0.721 mV) on VDD and 0.057% (0.679 mV) on VSS on R30, at the
typical corner (1.20 V) and the testbench's activity, against the
specification's 3% per rail. The figure rests on the typical corner only,
so it is an estimate.

The feed points are written by ``scripts/power_sources.py`` from the final
database's own TopMetal1 strap shapes into ``signoff/power_sources.toml``,
which the sign-off configuration reads as the grid's sources.
``make signoff`` writes them again from the final layout before sign-off
runs (``make power-sources``), and stops if they cannot be written. The
block's drop covers the path from the TopMetal2 crossings down to its
cells. The chip grid's own drop to the crossings adds to it and must be
budgeted at the chip level. A chip grid with a wider pitch than 150 um over
the block falls outside the assumption, and the block's drop must then be
analysed again with the chip's real crossings.

7. Views
========

The hand-off views are built by ``make handoff HANDOFF_RUN_NAME=NAME`` into
``build/handoff/views/`` from the flow's final results and sign-off's
extraction of the same layout. ``HANDOFF_SOURCE`` names another results
folder. A view whose input is missing fails, and no earlier or partial
view is kept in its place. The views are given in the table.

==============================  ==================================================  ==========================
File                            Content                                             Made from
==============================  ==================================================  ==========================
``rigel_acq.gds``               layout                                              ``6_final.gds``
``rigel_acq.lef``               abstract with signal pins, supply pins on the       ``6_final.odb``
                                TopMetal1 straps, Metal1 to TopMetal1 obstructed
                                over the whole block
``rigel_acq_slow.lib``          timing model, slow corner (1.08 V, 125 C), mode     ``6_final.odb``, slow SPEF
                                ``func``
``rigel_acq_fast.lib``          timing model, fast corner (1.32 V, -40 C, SRAM      ``6_final.odb``, fast SPEF
                                at -55 C), mode ``func``
``rigel_acq.v``                 scan-inserted netlist, without the physical-only    ``6_final.odb``
                                cells (fill and antenna diodes)
``rigel_acq_slow.spef``,        parasitics of the final layout at the slow and      sign-off's extraction
``rigel_acq_fast.spef``         fast corners
``rigel_acq_MODE.sdc``          resolved constraints of each mode (section 4)       ``6_final.odb``
``rigel_acq_lane_pins.csv``     lane pin order from the north (section 2.2)         ``6_final.odb``
``rigel_acq_pins.csv``,         pin positions and port budgets (sections 2.1,       ``6_final.odb``, SDC views
``rigel_acq_pin_groups.rst``,   4.2)
``rigel_acq_port_budgets.rst``
``rigel_acq_scan_chains.csv``,  scan chain table and flop order (section 5.1)       ``6_final.odb``
``rigel_acq_scan_order.csv``
``rigel_acq_manifest.txt``      size and SHA-256 of every view, run name, commit    the views
==============================  ==================================================  ==========================

The manifest is written by ``scripts/handoff_manifest.py`` once every view
is there, and fails on a missing or empty view or on a stray file in the
views folder. It names the run and the commit of the checkout. It also
holds each timing model to its corner's nominal voltage and temperature and
fails if the fast model's output delays are not below the slow model's.

Each timing model is written in an OpenROAD session of its own, with only
its corner's libraries and its corner's SPEF loaded
(``scripts/handoff_liberty.tcl``). With both corners loaded, the fast model
would take the slow corner's clock-to-output and hide hold misses at the
chip level. The models are written from the functional constraints without
their port driving cell, because ``write_timing_model`` would count that
cell into every arc.

The small text views that an integrator reads (the pin tables, the port
budgets, the SDC of each mode, the scan chain table and the manifest) are
copied into ``doc/handoff/`` by ``make handoff-commit-views``, each with a
header naming its script, run and commit, and each checked against the
manifest. The GDS, netlist, SPEF, Liberty, LEF and flop order stay in the
build folder.

8. Chip requirements
====================

The chip must provide and check what the table lists, because the block's
sign-off assumes it or leaves it out.

====================  ===========================================================
Item                  Requirement
====================  ===========================================================
Routing over the      none on Metal1 to TopMetal1, which the abstract obstructs,
block                 and only the chip grid on TopMetal2
TopMetal2             5 um between TopMetal2 lines where one is wider than 5 um
                      and they run side by side for over 50 um (rule TM2.bR),
                      in the straps over the block and in rings around it
Supply feed           TopMetal2 straps of each net across the TopMetal1 straps
                      at most 150 um apart, with TopVia2 onto every crossed
                      strap of the same net (section 6.2)
IR drop               the chip grid's drop to the crossings budgeted apart from
                      the block's 3%
Metal fill and        the block's GDS has no metal fill. The chip must fill
density               Metal1 to TopMetal2 over the block and run the kit's
                      density rules on the filled layout.
DRC                   block sign-off ran the kit's main rule decks only. The
                      extra rule decks must be run on the chip's GDS, with the
                      block in it.
Antennas              the kit's antenna deck must be run on the chip's GDS.
                      Nets that cross the block's edge are held to the rule
                      there only (section 9).
Lane wiring           the pad bank's order (section 2.2) and the 1.8 ns window
                      at the block pins (section 3)
Clocks                core_clk at the middle of the south edge (section 2.3),
                      the four lane clocks at the west edge, and the tester
                      clock on all five in the test modes (section 5.2)
Test ports            ``test_mode`` and ``scan_en`` static in each phase, the
                      reset ports deasserted in shift and capture
Resets                each reset asserted for at least the length in the
                      specification (section 3.4)
Transmit sequencer    from revision 2.0, frames of consecutive fires at least
                      12 sample groups apart at every lane, and a gate's own
                      length apart where it is longer (interface
                      specification, section 5). A frame that comes sooner is
                      dropped and counted in ``dropped_frames``.
====================  ===========================================================

9. Antenna check
================

Sign-off and the flow hold every net to the antenna rules of the technology
LEF, with the gate and diffusion areas that the cell and SRAM abstracts
state. The kit's SRAM abstract gives each of its 284 inputs a gate area of
0.20085 um2, and the final database carries them (run records, 2.18), so
sign-off's antenna check holds the SRAM pin nets to the rule as well. ``make antenna-check`` also runs the kit's own KLayout antenna deck,
unmodified, through the kit's ``run_drc.py --antenna_only`` on the final
GDS, writes its report to ``build/antenna/`` and fails on any marker, on a
missing report or report section, or on a crash. The deck reads the drawn
layers (datatype 0). The flow's GDS carries its pins on the pin datatype
(2) with labels on datatype 25, and every pin shape of R9 lies inside drawn
metal of the same layer, so the pins add no metal that the deck misses.
On R29's GDS a one-off KLayout script, which is not among the project's
checks, found all 196 signal pin shapes and the 138 supply pin shapes
inside drawn metal of their layer; on a small test layout it flagged a
pin shape drawn half outside its metal. It was not run on R30's GDS, whose pin
shapes stand where R29's do (``handoff/rigel_acq_pins.csv``).

The deck takes a diode as protecting a gate even where only a higher
metal joins them. ``make antenna-strict-check`` therefore also runs a
stricter copy of the deck, which the same script writes from the kit's deck
at run time into ``build/antenna_strict/``: it counts a diode only where it
sits on the net as each ratio is taken. It fails on a marker more than a
tenth over its rule's limit, on a marker whose ratio or limit it cannot
read, and on a missing report, report section or crash. On R9 that copy
marked a gate at the pin edge of a south-row SRAM (run records, section 4),
which the kit's deck does not mark. R10, R11 and R12 put a diode on every SRAM
pin net by design (specification, section 12.1).

On R10's GDS the kit's deck wrote no marker in any of its 31 rule sections
in 45 minutes, and the stricter copy none in 46 minutes, run by hand
(run records, section 4). On R11's GDS, run by ``make signoff`` beside the
sign-off run, the kit's deck wrote no marker in its 31 rule sections in
3,423 s, and the stricter copy none in 3,393 s; on R12's GDS the same
decks wrote no marker in 3,815 s and 3,801 s. On R30's GDS, run by ``make
signoff`` beside the sign-off run, the kit's deck wrote no marker in its
31 rule sections in 4,479 s. The stricter copy wrote 30 markers in
4,553 s, at ratios up to 201.0 against its limit of 200 (within the tenth
it allows), in the rules of Metal2 to TopMetal2, the first at (5,123.27,
613.58) um, which the kit's deck does not mark. On R29's GDS the
stricter copy wrote 18 markers at 203.5. The chip's own
antenna check must still cover the nets that cross the block's edge.