===================================================
Rigel-ACQ acquisition engine: integration notes
===================================================

1. Design
=========

``rigel_acq`` is delivered as one flat hard block in IHP SG13G2, with its
eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs inside. It uses Metal1 to
TopMetal1. TopMetal2 belongs to the chip, whose power grid on that layer
feeds the block from above. The block lies as a long strip between the
transmit sequencer to the north and the host and storage controller to the
south, with the AFE pad bank to the west.

The outline is 4:1 with the long side east-west. It is written by
``flow/floorplan.py`` from the synthesized netlist and was frozen with the
RTL (specification, section 13.7). The timing, power and IR drop of the
final layout are not given here. They are in the run records (``runs/``).
The outline is given in the table.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die                    5,021.76 x 1,258.74 um, origin at (0, 0)
Core                   (9.60, 11.34) to (5,012.16, 1,247.40) um
Routing layers         Metal2 to Metal5 for signals
Supply layer           TopMetal1, straps and supply pins
Layer left to the      TopMetal2
chip
=====================  ==========================================

2. Pins
=======

2.1 Sides and layers
--------------------

Every signal pin lies on the die edge. The pins are grouped by interface as
in the table. The ports and their timing are given in the interface
specification (section 1).

=======================  ======  =========  ==============================================
Interface                Edge    Layer      Position
=======================  ======  =========  ==============================================
Lanes 0 to 3             west    Metal3     four groups of 15 pins, lane0 at the north
Host input and output    south   Metal2     in the channel between the second and third
                                            SRAM of the south row
core_clk, core_rst_n     south   Metal2     in the same channel
test_mode, scan_en,      south   Metal2     in the same channel
scan_in, scan_out
tx_valid, tx_index       north   Metal2     in the channel between the second and third
                                            SRAM of the north row
VDD, VSS                 top     TopMetal1  the grid's straps (section 5)
=======================  ======  =========  ==============================================

The pin shapes and their exact positions are in the abstract LEF
(section 6).

2.2 Lane pin order
------------------

The lane pins follow the order of the AFE pad bank, which the interface
specification gives (section 2.3, Pin order). Each lane takes 15 adjacent
pins on Metal3 at a pitch of 2.52 um, its 12 data pins and frame pin with
the lane clock in the middle, and its reset pin last. The chip's wiring
from the pad bank keeps that order.

The order as placed is written from the database as a table
(``rigel_acq_lane_pins.csv``, section 6), with one row for each pin from the
north: its position, name, centre coordinates and size in um, and layer.
The floorplan check of the flow holds the placed order to the
specification's.

3. Clocks
=========

The block has five clock pins, each with its own tree inside the block.
The clocks are given in the table.

==========  =====  ===================================  ===================  ==========
Clock       Edge   Entry point                          ``func``             ``shift``
==========  =====  ===================================  ===================  ==========
core_clk    south  a root buffer in the south channel,  8.695 ns (115 MHz)   40 ns
                   then the tree over the logic band
laneN_clk   west   the middle of lane N's pin group     20 ns, DDR, duty     40 ns
                                                        45 to 55%
==========  =====  ===================================  ===================  ==========

The lane clocks are forwarded by the AFEs and are asynchronous to the core
and to each other. Each lane captures its data on both edges, so the chip
must keep the lane's data and frame valid from 1.8 ns before to 1.8 ns
after each edge of its clock at the block pins. The wires from the pad bank
to the lane pins must be matched within a lane for that reason. In
``shift`` the chip drives all five clock pins from the 25 MHz tester clock.

The timing models (section 6) include the insertion delay of the block's
own trees, so the chip times the block from its clock pins.

4. Constraints
==============

The block is constrained in two modes. The project's SDC
(``constraints/rigel_acq.sdc``) selects the mode from ``SIGNOFF_MODE_NAME``,
and the hand-off writes each mode resolved on the final database, so that
the files stand alone. The modes are given in the table.

=======  ========================  =====================  ============================
Mode     File                      test_mode, scan_en     Clocks
=======  ========================  =====================  ============================
func     ``rigel_acq_func.sdc``    0, set by case         core 8.695 ns, lanes 20 ns
                                   analysis
shift    ``rigel_acq_shift.sdc``   1, set by case         all five at 40 ns
                                   analysis
=======  ========================  =====================  ============================

The port delays count from the mean clock arrival at the block's registers.
The resolved files therefore name one register clock pin as the reference
of each port delay, and they apply to the block's own netlist with its
SPEF, read flat. The SRAM's Liberty is read as the flow reads it, a
run-time copy with the ``A_DOUT`` load limit in picofarads
(``flow/Makefile.inc``)::

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog rigel_acq.v
   link_design rigel_acq
   read_spef rigel_acq.spef
   read_sdc rigel_acq_func.sdc

At the chip level the block is timed through its Liberty model, and the
chip's own constraints give each port the budget of the interface
specification. Every exception in the resolved files (the 8 ns bound on
each crossing and reset port, and the hold false paths between
asynchronous clocks and from the reset ports) has its reason in the
project's SDC, which ``write_sdc`` does not copy.

5. Power grid
=============

5.1 Block grid
--------------

The block's grid is built by ``flow/pdn.tcl`` and contains the layers in
the table. The TopMetal1 straps are the block's supply pins.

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

5.2 Feed from the chip grid
---------------------------

The chip's TopMetal2 straps must run east-west, across the TopMetal1
straps, and drop onto each strap of their own net with TopVia2 where they
cross it. The block's IR-drop analysis assumes that each net is fed in this
way every 150 um along every strap, with the VDD and VSS lines alternating
75 um apart and centred on the strap length. The static drop must stay
within 3% of the supply on each rail, at the typical corner (1.20 V) at
which the sign-off tool computes the block's power.

The feed points are written by ``scripts/power_sources.py`` from the
database's own TopMetal1 strap shapes into ``signoff/power_sources.toml``
(``make power-sources``), which the sign-off configuration reads as the
grid's sources. The file must be written again after any change of the
outline or of the grid. The 3% covers the block from the TopMetal2
crossings down to its cells. The chip grid's own drop to the crossings
adds to it and must be budgeted at the chip level. A chip grid with a
wider pitch than 150 um over the block falls outside the assumption, and
the block's drop must then be analysed again with the chip's real
crossings.

6. Views
========

The hand-off views are built by ``make handoff`` into
``build/handoff/views/`` from the flow's final results (``6_final.odb``,
``6_final.gds`` and ``6_final.spef``). ``HANDOFF_SOURCE`` names another
results folder. A view whose input is missing fails, and no earlier or
partial view is kept in its place. The views are given in the table.

============================  ==================================================  ===================
File                          Content                                             Made from
============================  ==================================================  ===================
``rigel_acq.gds``             layout                                              ``6_final.gds``
``rigel_acq.lef``             abstract with signal pins, supply pins on the       ``6_final.odb``
                              TopMetal1 straps, Metal1 to TopMetal1 obstructed
                              over the whole block
``rigel_acq_slow.lib``        timing model, slow corner (1.08 V, 125 C), mode     ``6_final.odb``,
                              ``func``                                            ``6_final.spef``
``rigel_acq_fast.lib``        timing model, fast corner (1.32 V, -40 C, SRAM      ``6_final.odb``,
                              at -55 C), mode ``func``                            ``6_final.spef``
``rigel_acq.v``               scan-inserted netlist, without the physical-only    ``6_final.odb``
                              cells (fill and antenna diodes)
``rigel_acq.spef``            parasitics extracted from the final layout          ``6_final.spef``
``rigel_acq_func.sdc``,       resolved constraints of each mode (section 4)       ``6_final.odb``,
``rigel_acq_shift.sdc``                                                           ``6_final.spef``
``rigel_acq_lane_pins.csv``   lane pin order from the north (section 2.2)         ``6_final.odb``
============================  ==================================================  ===================

Each timing model is written in an OpenROAD session of its own, with only
its corner's libraries loaded. With both corners loaded, the fast model
would take the slow corner's clock-to-output and hide hold misses at the
chip level. The models are written from the functional constraints without
their port driving cell, because ``write_timing_model`` would count that
cell into every arc.

7. Scan
=======

Scan uses mux-D flops in 12 chains, each inside one clock domain, so no
lockup latch is needed. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The chains are given in the table.

=========  ==========================  =======================================
Chains     Clock in ``shift``          Content
=========  ==========================  =======================================
0 to 3     lane0_clk to lane3_clk      the whole domain of lane 0 to 3
4 to 11    core_clk                    the core domain, balanced within 10%
=========  ==========================  =======================================

In ``shift`` the chip holds ``test_mode`` and ``scan_en`` at 1 and drives
all five clock pins from the tester clock. In ``func`` both are held at 0.
``test_mode`` bypasses the reset synchronizers, and ``scan_en`` also opens
the clock gates. The chain lengths of each run are in the run records.

8. Chip requirements
====================

The chip must provide what the table lists, because the block's sign-off
assumes it.

===================  ===========================================================
Item                 Requirement
===================  ===========================================================
Routing over the     none on Metal1 to TopMetal1, which the abstract obstructs,
block                and only the chip grid on TopMetal2
TopMetal2 spacing    5 um between TopMetal2 lines where one is wider than 5 um
                     and they run side by side for over 50 um (rule TM2.bR), in
                     the straps over the block and in rings around it
Supply feed          TopMetal2 straps of each net across the TopMetal1 straps at
                     most 150 um apart, with TopVia2 onto every crossed strap of
                     the same net (section 5.2)
IR drop              the chip grid's drop to the crossings budgeted apart from
                     the block's 3%
Lane wiring          the pad bank's order (section 2.2) and the 1.8 ns window
                     at the block pins (section 3)
Clocks               core_clk and the four lane clocks at the pins, the tester
                     clock on all five in ``shift``
Test ports           ``test_mode`` and ``scan_en`` static in each mode
Resets               each reset asserted for at least the length in the
                     specification (section 3.4)
===================  ===========================================================
