===================================================
Rigel-ACQ acquisition engine: release notes
===================================================

1. Release 1.0
==============

Release 1.0 delivers ``rigel_acq``, the acquisition and compression engine
of the 16-element flaw detector, as one flat hard block in IHP SG13G2 with
eight 512x64 SRAMs. The RTL is frozen (specification, section 13.7). The
views are built from the routed database of the release run by
``make signoff HANDOFF_RUN_NAME=NAME``, and its manifest names that run and
the commit it was built from.

Release 1.0 is run R12 (run records, section 2.19) at commit a26e143: one
uninterrupted ``make signoff`` in a fresh clone with an empty build folder
and an empty HOME, which ended in SIGNOFF PASS with every project check
passed, and ``signoff run --release`` on the same layout, which ended in
SIGNOFF PASS. The commit that records it changes no input of any flow
stage. The figures in these notes are R12's, and each names it; R12
repeats the layout and figures of R11 at a22e9fa (section 2.17), the
earlier release run. The commits between them changed documents, the
committed small views, the hand-off manifest's script, the project's
checks and a comment in ``flow/sram_antenna.tcl``, and no flow result.

2. Contents
===========

The release contains the views and documents in the table. The views are
described in the integration notes (section 7).

==============================  ======================================================
Item                            Content
==============================  ======================================================
Layout                          ``rigel_acq.gds``, no metal fill
Abstract                        ``rigel_acq.lef``, supply pins on TopMetal1
Timing models                   ``rigel_acq_slow.lib`` and ``rigel_acq_fast.lib``,
                                mode ``func``, each written with one corner loaded
Netlist                         ``rigel_acq.v``, scan-inserted, 12 chains
Parasitics                      ``rigel_acq_slow.spef`` and ``rigel_acq_fast.spef``
Constraints                     ``rigel_acq_func.sdc`` and ``rigel_acq_shift.sdc``,
                                resolved on the final database
Pins                            lane pin order, every pin's position and layer, port
                                budgets by mode
Scan                            chain table and flop order for ATPG
Manifest                        size and SHA-256 of every view, run and commit
Documents                       specification, interface specification, integration
                                notes, design review, run records
==============================  ======================================================

3. Results
==========

The results of R12 against the specification's targets are given in the
table (run records, section 2.19).

==========================================  ======================  ==========================================
Target                                      Limit                   R12
==========================================  ======================  ==========================================
Setup, both modes, slow corner              met                     +0.010 ns func, +1.794 ns shift
Hold, both modes, all corners               met                     +0.033 ns at the fast corner
Capture hold, lane to core, both corners    met                     +0.170 ns slow, +0.033 ns fast
Core clock insertion, slow corner           at most 2.7 ns          2.409 ns
Core clock skew, slow corner                at most 0.6 ns          0.514 ns
Core clock skew, fast corner                at most 0.6 ns          0.223 ns
Clock-pin slew, typical corner              at most 150 ps          met (sign-off's clocks check)
core_clk position                           within 80 um of middle  x = 2,510.88 um, at the middle
Lane capture margin, both corners           inside the window       setup 1.137 ns, hold 1.092 ns or more
Lane data path spread                       at most 1.0 ns          0.423 ns
Static IR drop, each rail                   at most 3%              0.083% on VDD (typical corner, estimate)
Throughput, capacity run                    at least 3.96           3.9977 samples per core cycle
Notice latency, uncontended                 at most 18 core cycles  18 from the pins, 8 from the packer input
Short and wide gates at capacity            no lost block           11 to 163 blocks lost, missed
DRC, the kit's main decks                   clean                   no marker
Kit's antenna deck on the GDS               no marker               no marker in 31 rule sections (3,815 s)
Stricter copy of the antenna deck           within a tenth over     no marker in 31 rule sections (3,801 s)
LVS, routing, sign-off antenna check        clean                   pass
SRAM pin antenna areas in the database      on every pin            284 of 284 inputs, 64 of 64 outputs
Scan shift, all chains                      every chain flushes     12 chains, 21,258 flops, pass
Scan chain description                      matches the layout      12 chains, pass
Power, typical corner                       none                    132.9 mW (estimate, no glitch power)
==========================================  ======================  ==========================================

4. Known limitations
====================

The limitations below stand in this release. Each is also listed in
``signoff/pending`` while it is open.

* The core clock skew at the slow corner is 0.514 ns on R12, within
  the specification's 0.6 ns but short of the 0.50 ns aimed at for the
  spread between runs (run records, section 2.16).
* Five capacity runs with short or wide gates lose blocks on the frozen RTL
  (``make bench-misses``), loads that section 13.4 of the specification
  counts as sustained.
* The GDS has no metal fill. The density rules and the kit's extra DRC
  rule decks were not run on the block and must be run on the chip.
* The setup slack at the slow corner in ``func`` is +0.010 ns on R12,
  on the bank controller's paths to the bank write data registers; the
  ECO stage's own timer read +0.18 ns there after its repairs, and the
  gap was not traced (run records, section 2.17).
* Hold at the fast corner has 33 ps to spare on R12, which the
  chip's skew of the tester clock between the five pins in the test modes
  must not use up.
* One mutant (the front end's pair phase) survives the testbench and is
  argued equivalent (run records, section 3).
* The power and IR-drop figures rest on the typical corner and the
  testbench's activity, so they are estimates.
* Capture-mode hold is checked by the project's ``make capture-hold``,
  since the sign-off command does not accept a third mode with the locked
  limits, and no view is written for that mode.

5. Checks of the release run
============================

``make signoff`` writes the chip-grid feed points from the final layout,
runs the sign-off command with the kit's antenna deck and its stricter copy
on the final GDS beside it (``make antenna-check``, ``make
antenna-strict-check``), and then the project's checks: the core clock
tree, lane timing and capture hold checks, the scan shift and four-state
simulations, the hand-off views with their manifest, the scan chain
description against the scan shift simulation, and the antenna areas of
the SRAM pins in the final database. The results of each on R12 are given
in the run records (section 2.19). ``signoff run --release`` on R12's
layout, started in the same clone with an output folder of its own once
the sign-off verdict of ``make signoff`` was out, was ended by the
kernel's out-of-memory killer beside the antenna decks and project checks.
Run again alone after ``make signoff`` had ended, with an output folder of
its own, it ended in SIGNOFF PASS in 34 minutes: 29 checks passed, the
record check among them (20 figures within 2% of ``runs/signoff.csv``),
and lock, frozen, rebuilt, levels and faults had nothing to judge.

6. Release 2.0
==============

Release 2.0 delivers revision 2.0 of ``rigel_acq`` on the outline, pins
and pin order frozen at release 1.0. It changes the RTL because release
1.0 loses blocks at loads that the specification counts as sustained
(section 4). Release 2.0 is run R26 (run records, section 2.36): one
uninterrupted ``make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record`` in a
fresh clone of 5471409 with an empty build folder and an empty HOME, which
ended in SIGNOFF PASS with every project check passed. The commits after
5471409 change the testbench and documents and no input of any flow
stage, and ``signoff run --release`` at b1316a0 on R26's layout ended in
SIGNOFF PASS.

6.1 Changes
-----------

The changes of revision 2.0 are listed in the table. The diff of
``rtl/`` between bd98fa0 and d8c6d75 adds 289 lines and removes 116 in
four files, and the change to the block queue that followed adds 200 lines
and removes 20 in three. In merge, the change to the read sender adds 8
lines and removes 20, and the hold at the pick that followed adds 32 and
removes 13. The text change of 30f8331 keeps the function (Yosys
equivalence, run records, section 2.34).

==========================  ===============================================================
Unit                        Change
==========================  ===============================================================
packer                      block queue of 8 entries instead of 4, shared by the lane's
                            channels, which keeps each channel's order and shows another
                            channel's head while merge holds a block 0 at the pick; a
                            request for service when the queue is full while a block waits
merge                       the pick serves such a lane first; 16 merge slots instead of 12,
                            freed when the normaliser takes the block; a one-page
                            exponent buffer whose words enter on free ports behind the
                            reads; the pending-write list kept in the slots and the four
                            stages behind them; 15 outstanding reads instead of 8; a direct
                            block passed by the read sender in the cycle it reaches it; a
                            channel's exponent reads not held by its previous page's words
                            in the exponent buffer or the request register; a merge
                            candidate's block 0 held at the pick while an older block of
                            its channel is in a slot, the normaliser or the write stage
chan_fe                     a frame less than 12 sample groups after the lane's previous
                            frame is dropped and counted in ``dropped_frames``
rigel_acq                   the request for service from each packer to merge, and merge's
                            report of a held head to each packer
==========================  ===============================================================

Synthesis gives 183,141 cells (91,125 without buffers and ties) with
24,194 flops, 2,936 more than release 1.0 (13.8%), so the change was made
as an RTL revision with the whole flow run again, not as an ECO on the
routed layout (run records, section 2.21). The transmit sequencer must
keep the frame rule of the interface specification (section 5). The
flow's ECO stage times its own rerouted result with sign-off's set-up,
repairs once more, and before that repair moves the clocks of the
endpoints under 0.10 ns of setup slack by resizing tree cells (run
records, sections 2.22, 2.24 and 2.33).

6.2 Contents
------------

The release contains the views and documents of section 2, written from
R26's final database by ``make signoff HANDOFF_RUN_NAME='R26, make signoff
at 5471409'``. The manifest in ``doc/handoff`` names that run and its
commit, with the note that ``runs/signoff.csv`` was changed in the clone
by ``--record``. The GDS is 182.9 MB and the netlist 21.4 MB.

6.3 Results
-----------

The results of R26 against the specification's targets are given in the
table (run records, section 2.36).

==========================================  ======================  ==========================================
Target                                      Limit                   R26
==========================================  ======================  ==========================================
Setup, both modes, slow corner              met                     +0.1148 ns func, +2.077 ns shift
Hold, both modes, all corners               met                     +0.036 ns shift, +0.048 ns func, fast
Capture hold, lane to core, both corners    met                     +0.196 ns slow, +0.028 ns fast
Core clock insertion, slow corner           at most 2.7 ns          2.462 ns
Core clock skew, slow corner                at most 0.6 ns          0.512 ns
Core clock skew, fast corner                at most 0.6 ns          0.245 ns
Clock-pin slew, typical corner              at most 150 ps          135.7 ps
core_clk position                           within 80 um of middle  x = 2,510.88 um, at the middle
Lane capture margin, both corners           inside the window       setup 1.340 ns, hold 1.075 ns or more
Lane data path spread                       at most 1.0 ns          0.123 ns
Static IR drop, each rail                   at most 3%              0.081% on VDD (typical corner, estimate)
Throughput, capacity run                    at least 3.96           3.9977 samples per core cycle
Notice latency, uncontended                 at most 18 core cycles  18 from the pins, 8 from the packer input
Short and wide gates at capacity            no lost block           none lost (make bench-misses, 14 loads)
Line and branch coverage                    at least 90%            99.5% and 98.4%
Mutants, all modules and control logic      85% and 70%             30 of 30 and 19 of 20 (release check)
DRC, the kit's main decks                   clean                   no marker
Kit's antenna deck on the GDS               no marker               no marker in 31 rule sections (2,846 s)
Stricter copy of the antenna deck           within a tenth over     no marker in 31 rule sections (2,589 s)
LVS, routing, sign-off antenna check        clean                   pass
SRAM pin antenna areas in the database      on every pin            284 of 284 inputs, 64 of 64 outputs
Scan shift, all chains                      every chain flushes     12 chains, 24,194 flops, pass
Scan chain description                      matches the layout      12 chains, pass
Power, typical corner                       none                    139.5 mW (estimate, no glitch power)
==========================================  ======================  ==========================================

6.4 Known limitations
---------------------

The limitations below stand in this release. Each miss is also listed in
``signoff/pending``.

* The starting utilisation is 56.7% on the frozen outline, against the
  52% target, and the routed layout is at 63.0% with decap aside.
* The core clock skew at the slow corner is 0.512 ns, within the
  specification's 0.6 ns but 12 ps over the 0.50 ns aimed at for the
  spread between runs.
* Hold at the fast corner has 36 ps to spare in ``shift`` and capture-mode
  hold 28 ps, on a lane data input, which the chip's skew of the tester
  clock between the five pins in the test modes must not use up.
* The release run was made at 5471409. The testbench changes after it were
  run through sign-off's function checks and ``signoff run --release`` on
  R26's layout, not through another whole ``make signoff``.
* One mutant (the front end's pair phase) survives the testbench and is
  argued equivalent (run records, section 3).
* The GDS has no metal fill. The density rules and the kit's extra DRC
  rule decks were not run on the block and must be run on the chip.
* The power and IR-drop figures rest on the typical corner and the
  testbench's activity, so they are estimates.
* Capture-mode hold is checked by the project's ``make capture-hold``,
  since the sign-off command does not accept a third mode with the locked
  limits, and no view is written for that mode.

6.5 Checks of the release run
-----------------------------

``make signoff`` ran the checks described in section 5 on R26, and every
one passed: sign-off with 28 checks passed, the core clock tree check at
both corners, the lane table, capture hold, scan shift, four-state, the
hand-off views with their manifest, the scan chain description, the SRAM
pin antenna areas and both antenna decks (run records, section 2.36).
``signoff run --release`` at b1316a0 on a copy of R26's build folder, with
an output folder of its own and run alone once ``make signoff`` had
ended, ended in SIGNOFF PASS in 24 minutes: 29 checks passed, the record
check among them (20 figures within 2% of ``runs/signoff.csv``), and
lock, frozen, rebuilt, levels and faults had nothing to judge. It ran
b1316a0's testbench on the RTL and on both netlists.

7. Release 2.1
==============

Release 2.1 delivers revision 2.0 of ``rigel_acq``, unchanged from release
2.0, on an outline of its own. Release 2.0 kept the outline sized at
release 1.0's RTL freeze, so it started at 56.7% utilisation against the
52% target of the specification (design review, Q1). Release 2.1 is run
R29 (run records, record 2.39): one uninterrupted ``make signoff
FLOW_CORES=14 SIGNOFF_ARGS=--record`` in a fresh clone of caf084c with an
empty build folder and an empty HOME, which ended in SIGNOFF PASS with
every project check passed. ``signoff run --release`` on R29's layout at
5582553 ended in SIGNOFF PASS.

7.1 Changes
-----------

The RTL, the constraints and the synthesis result are release 2.0's. The
changes are in the floorplan, its check and the ECO stage, as the table
gives.

==========================  ===============================================================
Item                        Change
==========================  ===============================================================
Outline                     5,239.68 x 1,311.66 um (6,872,679 um2) instead of 5,021.76 x
                            1,258.74 um, derived by ``flow/floorplan.py`` from the flow's
                            synthesis of revision 2.0 at 52% and 4:1; the locked die area
                            is at most 6,875,000 um2
SRAM columns                x = 1,728.90, 2,726.82, 3,585.54 and 4,444.74 um as placed;
                            the north row at y = 1,107.54 um; the channel kept at 213 um
                            and centred on the die's middle, the gaps between the east
                            columns 74 um instead of 20 um (run records, record 2.37)
Pins                        derived again from the outline: core_clk at x = 2,619.84 um,
                            the middle of the south edge; the lane pins in the pad bank's
                            order at the west edge; the host pins south and the transmit
                            port north, each around the channel
Power grid, taps, decap     derived again for the outline by the same scripts
Floorplan check             utilisation tolerance 0.5 points instead of 2.0; run by
                            ``make signoff``
ECO stage, second round     sizing repair aims at 0.12 ns of setup slack instead of
                            0.03 ns (run records, record 2.38)
==========================  ===============================================================

Every pin and SRAM has moved, so the chip's floorplan, its routing to the
block pins and its clock route to core_clk must follow the new positions
(integration notes, sections 1 and 2).

7.2 Contents
------------

The release contains the views and documents of section 2, written from
R29's final database by ``make signoff HANDOFF_RUN_NAME='R29, make signoff
at caf084c'``. The manifest in ``doc/handoff`` names that run and its
commit, with the note that ``runs/signoff.csv`` was changed in the clone
by ``--record``. The GDS is 193.2 MB and the netlist 21.5 MB.

7.3 Results
-----------

The results of R29 are compared with release 2.0's run R26 in the table
(run records, records 2.36 and 2.39).

==========================================  ==============================  ==============================
Item                                        Release 2.0 (R26)               Release 2.1 (R29)
==========================================  ==============================  ==============================
Die                                         5,021.76 x 1,258.74 um          5,239.68 x 1,311.66 um
Die area                                    6,321,090 um2                   6,872,679 um2
Utilisation at the start (floorplan check)  56.7%                           52.1%
Utilisation after routing, decap aside      63.0%                           58.1%
Cells after synthesis (without buffers)     183,141 (91,125)                183,141 (91,125)
Cell area after routing                     2.695 mm2                       2.708 mm2
Wire length                                 8.982 m                         9.028 m
Setup, func, slow corner                    +0.1148 ns                      +0.1297 ns
Setup, shift, slow corner                   +2.077 ns                       +2.064 ns
Hold, shift, fast corner                    +0.036 ns                       +0.057 ns
Hold, func, fast corner                     +0.048 ns                       +0.057 ns
Capture hold, slow and fast corner          +0.196 ns, +0.028 ns            +0.161 ns, +0.057 ns
Core tree, slow corner                      1.950 to 2.462 ns (0.512 ns)    1.937 to 2.335 ns (0.398 ns)
Core tree, fast corner                      0.911 to 1.156 ns (0.245 ns)    0.918 to 1.099 ns (0.181 ns)
Clock-pin slew, typical corner              135.7 ps                        137.0 ps
Lane capture margin, setup and hold         1.340 ns, 1.075 ns or more      1.321 ns, 1.095 ns or more
Lane data path spread                       0.123 ns                        0.225 ns
Power, typical corner (estimate)            139.5 mW                        139.5 mW
Static IR drop, worst rail (estimate)       0.081% (0.97 mV)                0.083% (0.995 mV)
Kit's antenna deck, stricter copy           no marker, no marker            no marker, 18 within a tenth
==========================================  ==============================  ==============================

Setup, hold, capture hold and the core tree's skew all have more margin
than on release 2.0, and the skew is inside the 0.50 ns aim for the first
time. The worst setup path is now an SRAM read, set by the SRAM's access
time. The lane capture setup margin (19 ps less) and the lane path
spread (0.102 ns more) are worse, both on one lane 0 pin, and within
their limits. The IR drop rises by 0.002 points and the wire length by
0.5% (run records, record 2.39).

7.4 Known limitations
---------------------

The limitations below stand in this release. Each miss is also listed in
``signoff/pending``.

* The worst setup path is the bank controller's, as on release 2.0: its
  paths to the west banks and to the payload clock gates are the subject
  of design review Q2, the next change.
* Hold at the fast corner has 57 ps to spare and capture-mode hold
  57 ps, which the chip's skew of the tester clock between the five
  pins in the test modes must not use up. A stated test-mode skew budget
  is design review Q3, the next change.
* One mutant (the front end's pair phase) survives the testbench and is
  argued equivalent (run records, section 3).
* Sign-off's rtl check rests 72 of 24,301 registers' next states (bits of
  the front ends' gate parameter pages) on random runs, not on a proof.
* The GDS has no metal fill. The density rules and the kit's extra DRC
  rule decks were not run on the block and must be run on the chip.
* The power and IR-drop figures rest on the typical corner and the
  testbench's activity, so they are estimates.
* Capture-mode hold is checked by the project's ``make capture-hold``,
  since the sign-off command does not accept a third mode with the locked
  limits, and no view is written for that mode.
* The Murphi models were not run again for this release, whose RTL is
  release 2.0's.

7.5 Checks of the release run
-----------------------------

``make signoff`` ran the checks described in section 5 on R29, and every
one passed: sign-off with 28 checks passed, the floorplan check (52.1% at
the floorplan, within 0.5 points of 52%), the core clock tree check at
both corners, the lane table, capture hold, scan shift, four-state, the
hand-off views with their manifest, the scan chain description, the SRAM
pin antenna areas and both antenna decks (run records, record 2.39).
``signoff run --release`` at 5582553 on a copy of R29's build folder,
with an output folder of its own, ended in SIGNOFF PASS in 35 minutes: 29
checks passed, the record check among them (20 figures as recorded in
``runs/signoff.csv``), and lock, frozen, rebuilt, levels and faults had
nothing to judge. It ran the testbench on the RTL and on both netlists.
CI (``.ci/run``) passed on a clean clone of 5582553 with an empty HOME.

8. Release 2.2
==============

Release 2.2 delivers revision 2.1 of ``rigel_acq``: revision 2.0 with three
faults of its RTL mended, on release 2.1's outline. Release 2.2 is run R30
(run records, record 2.40): one uninterrupted ``make signoff FLOW_CORES=14
SIGNOFF_ARGS=--record`` in a fresh clone of 5e2a833 with an empty build
folder and an empty HOME, which ended in SIGNOFF PASS with every project
check passed. The clone was brought forward to 4d6b8db before its sign-off
step, so sign-off ran 4d6b8db's configuration and testbench; no flow, RTL
or constraint file differs between the two commits.

8.1 Changes
-----------

The changes are in the RTL, the sign-off configuration and the tests, as
the table gives. The constraints, floorplan and flow are release 2.1's.

==========================  ===============================================================
Item                        Change
==========================  ===============================================================
Transmit index flag         cleared by the decoded capture start, at the first edge after
                            a CAPTURE_START is transferred, so an index announced at that
                            edge or later counts (specification, section 8.6; interface
                            specification, section 7)
Lane FIFO write enable      ``pair_valid`` takes the synchronized lane reset at a lane
                            clock edge and has no asynchronous reset, so a lane reset stops
                            the FIFO's writes at a clock edge and cannot leave its write
                            pointer half updated (specification, section 3.1)
Merge round robin           the lane is an unsigned two-bit sum, so lanes 2 and 3 are
                            granted in a simulator that follows IEEE 1800-2017; the page
                            search in host_port selects with a concatenation
Sign-off configuration      the lane reset's path into ``pair_valid`` is listed as a
                            crossing of scheme other, with its reason
Scan stitching              no chain ends on ``pair_valid``
Tests                       a phase of ``gates`` with an announcement at each edge around
                            a capture start; a phase of ``reset_lane`` with lane resets
                            just before a lane clock edge; the lane probe testbench
                            (``make lane-probe``); seven fires with lanes 2 and 3 in
                            contention in the four-state simulation
==========================  ===============================================================

A chip that relied on an announcement at the first edge after a
CAPTURE_START being cleared would now see that fire given; the interface
specification, section 7, states the outcome at each edge. The pins, SRAM
positions and power grid are release 2.1's (integration notes, sections 1
and 2).

8.2 Contents
------------

The release contains the views and documents of section 2, written from
R30's final database by ``make signoff HANDOFF_RUN_NAME='R30, make signoff
at 5e2a833'``. The manifest in ``doc/handoff`` names that run and the
commit of its sign-off step, 4d6b8db, with the note that
``runs/signoff.csv`` was changed in the clone by ``--record``. The 15
views take 540.3 MB; the GDS is 192.4 MB and the netlist 21.4 MB.

8.3 Results
-----------

The results of R30 are compared with release 2.1's run R29 in the table
(run records, records 2.39 and 2.40).

==========================================  ==============================  ==============================
Item                                        Release 2.1 (R29)               Release 2.2 (R30)
==========================================  ==============================  ==============================
Die                                         5,239.68 x 1,311.66 um          5,239.68 x 1,311.66 um
Utilisation at the start (floorplan check)  52.1%                           52.1%
Utilisation after routing, decap aside      58.1%                           58.1%
Cells after synthesis (without buffers)     183,141 (91,125)                183,046 (90,802)
Cell area after routing                     2.708 mm2                       2.706 mm2
Wire length                                 9.028 m                         8.974 m
Setup, func, slow corner                    +0.1297 ns                      +0.0993 ns
Setup, shift, slow corner                   +2.064 ns                       +2.003 ns
Hold, shift and func, fast corner           +0.057 ns                       +0.040 ns
Capture hold, slow and fast corner          +0.161 ns, +0.057 ns            +0.148 ns, +0.023 ns
Core tree, slow corner                      1.937 to 2.335 ns (0.398 ns)    1.923 to 2.338 ns (0.415 ns)
Core tree, fast corner                      0.918 to 1.099 ns (0.181 ns)    0.893 to 1.091 ns (0.198 ns)
Clock-pin slew, typical corner              137.0 ps                        139.1 ps
Lane capture margin, setup and hold         1.321 ns, 1.095 ns or more      1.354 ns, 1.083 ns or more
Lane data path spread                       0.225 ns                        0.130 ns
Power, typical corner (estimate)            139.5 mW                        139.9 mW
Static IR drop, worst rail (estimate)       0.083% (0.995 mV)               0.060% (0.721 mV)
Kit's antenna deck, stricter copy           no marker, 18 within a tenth    no marker, 30 within a tenth
==========================================  ==============================  ==============================

Setup, hold and capture hold have less margin than on release 2.1, and
the core tree's skew is 17 ps larger, all within their limits and the
skew inside the 0.50 ns aim. The worst setup path is a merge register to
a clone of merge's exponent clock gate's enable; a lane 3 packer register
to a clone of merge's pick gate follows at +0.114 ns, and an SRAM read,
release 2.1's worst path, at +0.115 ns. The worst hold path, in
both modes and in capture, is the host input ``host_in_valid`` to its
command register. The lane path spread and the lane capture setup margin
are better (run records, record 2.40).

8.4 Known limitations
---------------------

The limitations of section 7.4 stand, with the figures of R30: hold at
the fast corner has 40 ps to spare and capture-mode hold 23 ps (design
review Q3), and the bank controller's paths are the subject of design
review Q2. The limitations below are new.

* ``make lane-probe`` shows that each lane FIFO write enable changes only
  at a rising lane clock edge; no simulation of the project can split the
  write pointer itself, since the RTL and the netlists are run without
  delays.
* A synthesized netlist of revision 2.0 passes the four-state simulation,
  since synthesis takes the arbiter's out-of-range select as a free value:
  only the RTL run catches that fault.
* The outcome of an announcement at the very edge at which a
  CAPTURE_START is transferred is left open by the interface specification,
  and the ``gates`` phase accepts either.
* A frame that reaches a front end's first stage at the edge of the
  capture start now finds the flag already cleared and is dropped; that
  case has no test of its own.
* The Murphi models were not run again for this release (specification,
  section 14, gives what they model).

8.5 Checks of the release run
-----------------------------

``make signoff`` ran the checks described in section 5 on R30, and every
one passed: sign-off with 28 checks passed, the floorplan check (52.1% at
the floorplan), the core clock tree check at both corners, the lane table,
capture hold, scan shift, four-state on the RTL and the synthesized
netlist, the hand-off views with their manifest, the scan chain
description, the SRAM pin antenna areas and both antenna decks (run
records, record 2.40). Its project check list predates the lane probe, so
``make lane-probe`` was run on its own in R30's clone and passed for all
four lanes.

``signoff run --release`` at 9480acc on a copy of R30's build ended in
SIGNOFF PASS with 29 checks passed, the record check among them with 20
of 20 figures as recorded, and again at d0e653e. CI (``.ci/run``) passed
on clean clones of 9480acc and d0e653e with an empty HOME, ``make
lane-probe`` among its steps. ``make bench-misses`` passed its fourteen capacity loads at seed 1
on revision 2.1 (run records, record 2.40).
