# Rigel-ACQ

Rigel-ACQ (`rigel_acq`) is the acquisition and compression engine of a
16-element phased-array flaw detector. It receives four forwarded-clock AFE
lanes (4 channels of 12 bits at 25 MS/s each, DDR), gates, decimates and
baseline-corrects the sixteen channels, packs every A-scan into block floating
point and stores the half matrix of a full-matrix capture in eight 512x64
SRAMs, averaging each page below the diagonal with its reciprocal page. A
valid/ready host port configures the engine and reads the pages back. The
block is implemented flat in IHP SG13G2 with a 115 MHz core clock.

![Routed layout](doc/layout_routed.png)

The picture is the routed layout of run R30 (`runs/README.rst`, record
2.40), release 2.2, with only its clock nets drawn (`make layout-picture`):
the lane pins on the west edge, one SRAM column west of the channel and
three east of it, core_clk entering at the middle of the south edge, and
the logic band between the SRAM rows. `doc/placement_units.png` shows
R30's placement, coloured by unit (`scripts/unit_picture.py`), and
`doc/placement_units_r10.png` R10's placement of release 1.0.

## Status

### Release 2.2

Release 2.2 is revision 2.1 on release 2.1's outline, released from run
R30 at 5e2a833 (`runs/README.rst`, record 2.40), with its records and
documents at the commit that adds this section. Revision 2.1 is revision
2.0 with three faults of its RTL mended (`doc/release_notes.rst`, section
8):

- the transmit index flag is cleared by the decoded capture start, so an
  index announced at the first core edge after a CAPTURE_START is
  transferred, or later, gives its fire (specification, section 8.6;
  interface specification, section 7);
- a lane reset stops the lane FIFO's writes at a lane clock edge, since
  `pair_valid`, the write enable, takes the synchronized lane reset and
  has no asynchronous reset, so the write pointer cannot be left half
  updated (specification, section 3.1); the sign-off configuration lists
  the lane reset's path into `pair_valid` as a crossing with its reason;
- merge's round robin selects with an unsigned index, so lanes 2 and 3 are
  granted in a simulator that follows IEEE 1800-2017.

Each mend has a test that fails on release 2.1's RTL and passes on
revision 2.1: a phase of the `gates` run, the lane probe testbench (`make
lane-probe`) and seven contending fires in the four-state simulation
(record 2.40). Synthesis gives 183,046 cells, and `flow/floorplan.py`
derives the same outline from them, so the pins, SRAM positions and power
grid are release 2.1's. No ECO script or metal change was written for
release 2.1's layout; the mends were laid out by the whole flow.

R30 is one uninterrupted `make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record
HANDOFF_RUN_NAME='R30, make signoff at 5e2a833'` in a fresh clone of
5e2a833 with an empty build folder and an empty HOME, started at 04:28 on
2026-12-30. The clone was brought forward to 4d6b8db before its sign-off
step, a change of the testbench, the four-state simulation, the sign-off
configuration and the documents and of no flow, RTL or constraint file,
so sign-off ran 4d6b8db's testbench and configuration. Sign-off ended in
**SIGNOFF PASS** (28 checks passed; lock, frozen, rebuilt, levels, faults
and record had nothing to judge), every project check passed, and `make
signoff` ended at 11:04 with no error from make. Its list of project
checks predates `make lane-probe`, which was run on its own in the clone
and passed. The setup slack at the slow corner in `func` is +0.0993 ns,
and the hold slack +0.0398 ns at the fast corner. `runs/signoff.csv` holds
the figures that `--record` wrote. The commits after 5e2a833 change only
the testbench, the four-state simulation, the sign-off configuration,
documents, `runs/` and `doc/handoff`. `signoff run --release` on R30's
layout at 9480acc, in a fresh clone with an empty HOME, ended in
**SIGNOFF PASS** (29 checks passed, the record check among them with 20 of
20 figures as recorded; lock, frozen, rebuilt, levels and faults had
nothing to judge) in about 72 minutes beside CI, with the same slacks
(record 2.40). The same check at d0e653e, the last commit before the one
that records it, passed again with 29 checks in 59 minutes, and so did
CI.

The table compares the specification's targets with release 2.2, and with
release 2.1 where the figure changed. Each figure names the run that made
it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, capacity run | at least 3.96 samples per core cycle | 3.9977 | sign-off R30 (goals) |
| Lost samples, every in-spec run | 0 | 0 in every run | sign-off R30 (goals) |
| Notice latency, uncontended | at most 18 core cycles | 18 from the pins, 8 from the packer input | sign-off R30 (goals, figures) |
| Short and wide gates at capacity (section 13.4) | no lost block | none lost in the fourteen loads of `make bench-misses` at seed 1 (revision 2.0 also at seeds 1 to 20, record 2.27) | `make bench-misses` on revision 2.1 (record 2.40) |
| Bench runs passing | 19 of 19 | 19 of 19, and all on the synthesized and final netlists | sign-off R30 (bench, gatesim) |
| Announcement after a capture start | the fire is given | given at each edge from the first after the transfer (`gates`) | sign-off R30 (bench) |
| Lane FIFO write enable at a lane reset | changes only at a lane clock edge | at a rising edge, all four lanes | `make lane-probe` in R30's clone |
| Line and branch coverage | at least 90% | 99.5% and 98.4% | sign-off R30 |
| Mutants caught, all modules and control logic | 85% and 70% | 30 of 30 (100%) and 19 of 20 (95%), survivor 100 argued equivalent | sign-off R30 |
| RTL against the final netlist | equal | 69 of 69 outputs, 24,229 of 24,301 registers' next states, clocks, resets and 2,272 macro inputs proved equal; the other 72 registers (front-end gate parameter page bits) rest on 64 random runs of 20,000 cycles with no difference, so not a full proof | sign-off R30 (rtl) |
| Cells after synthesis | (plan: about 79,000 before revision 2.0) | 90,802 without buffers and ties (183,046 with), 24,194 flops | sign-off R30 (size) |
| Outline | 52%, 4:1, sized at RTL freeze | 5,239.68 x 1,311.66 um (6,872,679 um2), as release 2.1; 52.1% at the start, 58.1% after routing, decap aside | `make floorplan-check`, R30; sign-off R30 |
| core_clk entry and pins | middle of the south edge, lane pins in the pad bank's order | x = 2,619.84 um, 0.0 um from the middle; 60 lane pins in order | `make floorplan-check`, R30; `doc/handoff/rigel_acq_pins.csv` |
| Setup, every corner, both modes | met | +0.0993 ns at the slow corner in func mode (release 2.1: +0.1297 ns), +2.003 ns in shift mode | sign-off R30 |
| Hold, every corner, both modes | met | +0.040 ns at the fast corner in both modes, on the host input `host_in_valid` (release 2.1: +0.057 ns), +0.148 ns at the slow corner | sign-off R30 |
| Core clock insertion and skew, slow corner | at most 2.7 ns and 0.6 ns | insertion 2.338 ns, skew 0.415 ns over registers and SRAM clock pins, inside the 0.50 ns aim (release 2.1: 2.335 and 0.398 ns); fast corner 1.091 ns and 0.198 ns | `make clock-tree-check`, R30 |
| Clock-pin slew, typical corner | at most 150 ps (sign-off) | 139.1 ps | sign-off R30 (clocks) |
| Lane capture window, both corners | inside 1.8 ns either side of each edge | setup margin 1.354 ns or more (release 2.1: 1.321 ns), hold margin 1.083 ns or more, every lane and edge | `make lane-timing`, R30 |
| Lane data path spread | at most 1.0 ns | 0.130 ns at most (lane 0, slow corner; release 2.1: 0.225 ns) | `make lane-timing`, R30 |
| Hold in capture mode, both corners | met | +0.148 ns slow, +0.023 ns fast on the host input `host_in_valid` (release 2.1: +0.057 ns), no endpoint below 0 | `make capture-hold`, R30 |
| Scan shift through all 12 chains | every chain flushes | 12 chains, 24,194 flops, no mismatch | `make scan-shift`, R30 |
| Control outputs and notices, four-state | never unknown; every notice given | known, 112 of 112 notices with lanes 2 and 3 contending, RTL and synthesized netlist | `make four-state`, R30 |
| Scan chain description against the layout | matches the scan shift run | 12 chains, 24,194 flops, order as simulated | `make scan-chains-check`, R30 |
| Kit's antenna deck on the final GDS | no marker | no marker in 31 rule sections (4,479 s) | `make antenna-check`, R30 |
| Stricter copy of the antenna deck | no marker over a tenth above its limit | 30 markers at a ratio of 201.0 or less against 200, within the tenth allowed (4,553 s) | `make antenna-strict-check`, R30 |
| Antenna areas of the SRAM pins in the final database | on every pin | 284 of 284 inputs, 64 of 64 outputs, 8 SRAMs | `make sram-pin-antenna-check`, R30 |
| Static IR drop, chip-grid feed points | at most 3% per rail | 0.060% (0.721 mV) worst, on VDD | sign-off R30 |
| Power, typical corner | (estimate) | 139.9 mW from the bench's activity (clock network 33.2 mW), glitch power left out | sign-off R30 |
| DRC, the kit's main decks | clean | no marker; the extra rule decks and density not run | sign-off R30 |
| LVS, routing, antennas | clean | pass, no open net, 0 router violations | sign-off R30 |
| Murphi models | every model passes, every variant fails | not run again for 2.2; 22 of 22 runs as expected at 12fe773 | `MODEL_THREADS=8 make model` (record 2.36) |
| CI (`.ci/run`, `make ci`) | passes | passed on a clean clone of d0e653e with an empty HOME in 35 min 32 s, beside the release check: model self-check (728 checks), bench 19 of 19, coverage, mutants (survivor 100 alone), `signoff run --early`, the flow through global placement, the floorplan check at 52.1% and `make lane-probe` (4 lanes); also at 9480acc (41 min 8 s) | `.ci/run` in a scratch clone |

### Release 2.1

Release 2.1 is revision 2.0 laid out on its own outline, released from run
R29 at caf084c (`runs/README.rst`, record 2.39), with its records and
documents at the commit that adds this section. The RTL is revision 2.0's,
unchanged, and synthesis gives the same 183,141 cells as release 2.0.
Release 2.0 kept the outline sized for release 1.0's RTL freeze and so
started at 56.7% utilisation against the specification's 52% (design
review Q1). The outline is sized at RTL freeze, so `flow/floorplan.py`
now derives revision 2.0's own outline from the flow's synthesis, 52% on a
4:1 strip snapped to the site and row grid: 5,239.68 x 1,311.66 um
(6,872,679 um2, within the locked 6,875,000 um2). The floorplan check's
utilisation tolerance is 0.5 points, and the check failed once on release
2.0's floorplan as a recorded run (record 2.37). Every position is derived
again from the new outline: SRAM columns, channel, pins (core_clk at x =
2,619.84 um, the middle of the south edge, lane pins in the pad bank's
order), power grid, decap and taps. Two decisions changed, each for a run
that showed the need: the channel between the first and second SRAM
column keeps release 2.0's 213 um, since the generator's old rule widened
it to 431 um on the longer strip and R27's bank controller paths to the
west column then missed by 0.63 ns at placement (record 2.37); and the
ECO stage's second round sizes up to 0.12 ns of setup slack, since R28,
the first whole run on the new outline, signed off with +0.083 ns on two
weak fanout buffers of the bank controller (record 2.38).

R29 is one uninterrupted `make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record
HANDOFF_RUN_NAME='R29, make signoff at caf084c'` in a fresh clone of
caf084c with an empty build folder and an empty HOME, started at 15:02 on
2026-12-29. Sign-off ended in **SIGNOFF PASS** (28 checks passed; lock,
frozen, rebuilt, levels, faults and record had nothing to judge), every
project check passed, the floorplan check among them at 52.1%, and `make
signoff` ended at 18:32 with no error from make. The setup slack at the
slow corner in `func` is +0.1297 ns, and the hold slack +0.0568 ns at
the fast corner. `runs/signoff.csv` holds the figures that `--record`
wrote. The commits after caf084c change only documents, `runs/`,
`doc/handoff`, the chip-grid feed points in `signoff/power_sources.toml`,
which R29 wrote from its own layout before its sign-off run, and
`signoff/pending`, which loses the skew aim row that R29 met. `signoff run --release` on R29's layout at 5582553
ended in **SIGNOFF PASS** (29 checks passed, the record check among them with 20 of 20 figures as recorded; lock, frozen, rebuilt, levels and faults had nothing to judge) in 35 minutes
(record 2.39).

The table compares the specification's targets with release 2.1, and with
release 2.0 where the figure changed. Each figure names the run that made
it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, capacity run | at least 3.96 samples per core cycle | 3.9977 | sign-off R29 (goals) |
| Lost samples, every in-spec run | 0 | 0 in every run | sign-off R29 (goals) |
| Notice latency, uncontended | at most 18 core cycles | 18 from the pins, 8 from the packer input | sign-off R29 (goals, figures) |
| Short and wide gates at capacity (section 13.4) | no lost block | none lost in the fourteen loads of `make bench-misses` (RTL unchanged since record 2.27) | `make bench-misses` on revision 2.0 (record 2.27) |
| Bench runs passing | 19 of 19 | 19 of 19, and all on the synthesized and final netlists | sign-off R29 (bench, gatesim) |
| Line and branch coverage | at least 90% | 99.5% and 98.4% | sign-off R29 |
| Mutants caught, all modules and control logic | 85% and 70% | 30 of 30 (100%) and 19 of 20 (95%), survivor 100 argued equivalent | sign-off R29 |
| RTL against the final netlist | equal | 69 of 69 outputs, 24,229 of 24,301 registers' next states, clocks, resets and 2,272 macro inputs proved equal; the other 72 registers (front-end gate parameter page bits) rest on 64 random runs of 20,000 cycles with no difference, so not a full proof | sign-off R29 (rtl) |
| Cells after synthesis | (plan: about 79,000 before revision 2.0) | 91,125 without buffers and ties (183,141 with), 24,194 flops | sign-off R29 (size) |
| Outline | 52%, 4:1, sized at RTL freeze | 5,239.68 x 1,311.66 um (6,872,679 um2); 52.1% at the start (release 2.0: 56.7%), 58.1% after routing, decap aside | `make floorplan-check`, R29; sign-off R29 |
| core_clk entry and pins | middle of the south edge, lane pins in the pad bank's order | x = 2,619.84 um, 0.0 um from the middle; 60 lane pins in order | `make floorplan-check`, R29; `doc/handoff/rigel_acq_pins.csv` |
| Setup, every corner, both modes | met | +0.1297 ns at the slow corner in func mode (release 2.0: +0.1148 ns), +2.064 ns in shift mode | sign-off R29 |
| Hold, every corner, both modes | met | +0.057 ns at the fast corner in both modes (release 2.0: +0.036 ns), +0.161 ns at the slow corner | sign-off R29 |
| Core clock insertion and skew, slow corner | at most 2.7 ns and 0.6 ns | insertion 2.335 ns, skew 0.398 ns over registers and SRAM clock pins, inside the 0.50 ns aim (release 2.0: 2.462 and 0.512 ns); fast corner 1.099 ns and 0.181 ns | `make clock-tree-check`, R29 |
| Clock-pin slew, typical corner | at most 150 ps (sign-off) | 137.0 ps | sign-off R29 (clocks) |
| Lane capture window, both corners | inside 1.8 ns either side of each edge | setup margin 1.321 ns or more (release 2.0: 1.340 ns), hold margin 1.095 ns or more, every lane and edge | `make lane-timing`, R29 |
| Lane data path spread | at most 1.0 ns | 0.225 ns at most (lane 0, slow corner; release 2.0: 0.123 ns) | `make lane-timing`, R29 |
| Capture hold, lane to core, both corners | met | +0.161 ns slow, +0.057 ns fast (release 2.0: +0.028 ns), no endpoint below 0 | `make capture-hold`, R29 |
| Scan shift through all 12 chains | every chain flushes | 12 chains, 24,194 flops, no mismatch | `make scan-shift`, R29 |
| Control outputs after reset (four-state) | never unknown | known, RTL and synthesized netlist | `make four-state`, R29 |
| Scan chain description against the layout | matches the scan shift run | 12 chains, 24,194 flops, order as simulated | `make scan-chains-check`, R29 |
| Kit's antenna deck on the final GDS | no marker | no marker in 31 rule sections (3,255 s) | `make antenna-check`, R29 |
| Stricter copy of the antenna deck | no marker over a tenth above its limit | 18 markers at a ratio of 203.5 against 200, within the tenth allowed (3,102 s) | `make antenna-strict-check`, R29 |
| Antenna areas of the SRAM pins in the final database | on every pin | 284 of 284 inputs, 64 of 64 outputs, 8 SRAMs | `make sram-pin-antenna-check`, R29 |
| Static IR drop, chip-grid feed points | at most 3% per rail | 0.083% (0.995 mV) worst, on VDD | sign-off R29 |
| Power, typical corner | (estimate) | 139.5 mW from the bench's activity (clock network 32.8 mW), glitch power left out | sign-off R29 |
| DRC, the kit's main decks | clean | no marker; the extra rule decks and density not run | sign-off R29 |
| LVS, routing, antennas | clean | pass, no open net, 0 router violations | sign-off R29 |
| Murphi models | every model passes, every variant fails | not run again for 2.1, whose RTL is 2.0's; 22 of 22 runs as expected at 12fe773 | `MODEL_THREADS=8 make model` (record 2.36) |
| CI (`.ci/run`, `make ci`) | passes | passed on a clean clone of 5582553 with an empty HOME in 15 min 33 s, beside the release check: model self-check (728 checks), bench 19 of 19, coverage, mutants (survivor 100 alone), the flow through global placement, `signoff run --early`, and the floorplan check at 52.1% with no miss | `.ci/run` in a scratch clone |

### Release 2.0

Release 2.0 is revision 2.0 on release 1.0's outline, released from run
R26 at 5471409 (`runs/README.rst`, record 2.36), with its records and
documents at a87d4c7. Release 1.0, described further
below, loses blocks at capacity loads that the specification counts as
sustained (12 and 13-sample gates back to back, 129-sample gates nearly
so) and leaves some page passes without a notice. The cause was traced on
the RTL (record 2.20). Revision 2.0 gives each lane a block queue of eight
entries that keeps each channel's order and shows the other channels'
heads while one is held at merge's pick, gives the merge unit a
write-back that keeps both request ports busy, 16 merge slots and 15
outstanding reads, and gives the transmit port a frame rule of 12 sample
groups (`doc/release_notes.rst`, section 6). That is 2,936 more flops
(13.8%), so the change is an RTL revision with the whole flow run again on
the frozen outline, not an ECO on the routed layout (record 2.21). The
trial runs and fixes on the way (R13 to R25) are in records 2.21 to 2.34.

R26 is one uninterrupted `make signoff FLOW_CORES=14
SIGNOFF_ARGS=--record` in a fresh clone of 5471409 with an empty build
folder and an empty HOME, started at 21:06 on 2026-12-28. Sign-off ended
in **SIGNOFF PASS** (28 checks passed; lock, frozen, rebuilt, levels,
faults and record had nothing to judge), every project check passed, and
`make signoff` ended at 00:22 with no error from make. The setup slack at the slow corner in
`func` is +0.1148 ns and the hold slack +0.036 ns at the fast corner in
`shift`. `runs/signoff.csv` holds the figures that `--record` wrote.

The commits after 5471409 change the testbench, the documents and the
figures in `runs/signoff.csv`, and no input of any flow stage. The
testbench got a last hazards phase that kills mutant survivor 0 and a
notice-latency check that no longer depends on the lane clock phases
(record 2.35). Their bench, coverage and mutants
were scored by runs score7 and score8, and `signoff run --release` at
b1316a0 on R26's layout, which also reruns the bench on the netlists, ended
in **SIGNOFF PASS** (29 checks passed, the record check among them with
20 of 20 figures as recorded; lock, frozen, rebuilt, levels and faults had
nothing to judge) in 24 minutes (record 2.36).

The table compares the specification's targets with release 2.0. Each
figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, capacity run | at least 3.96 samples per core cycle | 3.9977 | sign-off R26 (goals) |
| Lost samples, every in-spec run | 0 | 0 in every run | sign-off R26 (goals) |
| Notice latency, uncontended | at most 18 core cycles | 18 from the pins, 8 from the packer input | sign-off R26 (goals, figures) |
| Short and wide gates at capacity (section 13.4) | no lost block | none lost in the fourteen loads of `make bench-misses` and at seeds 1 to 20 of each (280 runs) | `make bench-misses` on revision 2.0 (record 2.27) |
| Bench runs passing | 19 of 19 | 19 of 19, and all on the synthesized and final netlists | sign-off R26 (bench, gatesim); score8 at b1316a0 |
| Line and branch coverage | at least 90% | 99.5% and 98.4% | sign-off R26; score8 |
| Mutants caught, all modules and control logic | 85% and 70% | 30 of 30 (100%) and 19 of 20 (95%) at b1316a0, survivor 100 argued equivalent; 29 of 30 at 5471409 | score8 and `signoff run --release` at b1316a0; sign-off R26 |
| RTL against the final netlist | equal | 69 of 69 outputs, 24,229 of 24,301 registers' next states, clocks, resets and 2,272 macro inputs proved equal; the other 72 registers (front-end gate parameter page bits) rest on 64 random runs of 20,000 cycles with no difference, so not a full proof | sign-off R26 (rtl) |
| Cells after synthesis | (plan: about 79,000 before revision 2.0) | 91,125 without buffers and ties (183,141 with), 24,194 flops | sign-off R26 (size) |
| Outline | 52%, 4:1, frozen | 5,021.76 x 1,258.74 um (6,321,090 um2), as release 1.0; 56.7% at the start (**miss**, listed) and 63.0% after routing, decap aside | sign-off R26; `make floorplan-check` (record 2.28) |
| core_clk entry and pins | middle of the south edge, pins as release 1.0 | x = 2,510.88 um; every pin at release 1.0's position and layer | `doc/handoff/rigel_acq_pins.csv` from R26 |
| Setup, every corner, both modes | met | +0.1148 ns at the slow corner in func mode, +2.077 ns in shift mode | sign-off R26 |
| Hold, every corner, both modes | met | +0.036 ns at the fast corner in shift mode, +0.048 ns in func mode, +0.196 ns at the slow corner | sign-off R26 |
| Core clock insertion and skew, slow corner | at most 2.7 ns and 0.6 ns | insertion 2.462 ns, skew 0.512 ns over registers and SRAM clock pins (aim 0.50 ns, listed); fast corner 1.156 ns and 0.245 ns | `make clock-tree-check`, R26 |
| Clock-pin slew, typical corner | at most 150 ps (sign-off) | 135.7 ps | sign-off R26 (clocks) |
| Lane capture window, both corners | inside 1.8 ns either side of each edge | setup margin 1.340 ns or more, hold margin 1.075 ns or more, every lane and edge | `make lane-timing`, R26 |
| Lane data path spread | at most 1.0 ns | 0.123 ns at most (lane 2, slow corner) | `make lane-timing`, R26 |
| Capture hold, lane to core, both corners | met | +0.196 ns slow, +0.028 ns fast, no endpoint below 0 | `make capture-hold`, R26 |
| Scan shift through all 12 chains | every chain flushes | 12 chains, 24,194 flops, no mismatch | `make scan-shift`, R26 |
| Control outputs after reset (four-state) | never unknown | known, RTL and synthesized netlist | `make four-state`, R26 |
| Scan chain description against the layout | matches the scan shift run | 12 chains, 24,194 flops, order as simulated | `make scan-chains-check`, R26 |
| Kit's antenna deck on the final GDS | no marker | no marker in 31 rule sections (2,846 s) | `make antenna-check`, R26 |
| Stricter copy of the antenna deck | no marker over a tenth above its limit | no marker in 31 rule sections (2,589 s) | `make antenna-strict-check`, R26 |
| Antenna areas of the SRAM pins in the final database | on every pin | 284 of 284 inputs, 64 of 64 outputs, 8 SRAMs | `make sram-pin-antenna-check`, R26 |
| Static IR drop, chip-grid feed points | at most 3% per rail | 0.081% (0.97 mV) worst, on VDD | sign-off R26 |
| Power, typical corner | (estimate) | 139.5 mW from the bench's activity (clock network 32.7 mW), glitch power left out | sign-off R26 |
| DRC, the kit's main decks | clean | no marker; the extra rule decks and density not run | sign-off R26 |
| LVS, routing, antennas | clean | pass, no open net, 0 router violations | sign-off R26 |
| Murphi models | every model passes, every variant fails | 22 of 22 runs as expected, and the reference model's self-check (728 checks), in 6 min 36 s on 8 threads of the idle machine | `MODEL_THREADS=8 make model` at 12fe773 (record 2.36) |
| CI (`.ci/run`, `make ci`) | passes | passed on a clean clone of 917c006 with an empty HOME in 13 min 19 s on the idle machine: bench 19 of 19, coverage, mutants 30 of 30 and 19 of 20, the flow through global placement, `signoff run --early`, and the floorplan check with its listed utilisation miss; the landing's CI run passed at 5471409 in 1,106 s | `.ci/run` in a scratch clone; CI |

### Release 1.0

Run R12 (`runs/README.rst`, record 2.19) is one uninterrupted `make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--record` in a fresh clone of a26e143 with an
empty build folder and an empty HOME: the whole flow, the chip-grid feed
points, the sign-off run with both antenna decks beside it, the project's
checks and the hand-off views. Sign-off ended in **SIGNOFF PASS** (28
checks passed; lock, frozen, rebuilt, levels, faults and record had
nothing to judge), and every project check passed: the clock tree check at
both corners, the lane table, capture hold, scan shift, four-state, the
hand-off views, the scan chain description, the antenna areas of the SRAM
pins, the kit's antenna deck and its stricter copy. `make signoff` exited
0. Its layout repeats R11's (record 2.17): every figure that `--record`
writes to `runs/signoff.csv` came out as R11's, to the digits written. The
commit that records it changes no input of any flow stage; it brings this
README, the run records, the other documents, `doc/handoff`, the routed
picture and the pending list, whose rows cover no item that R12's sign-off
run failed. The setup slack at the slow corner is thin (+0.010 ns). The
block is one flat level.

Release 1.0 is made from R12 at a26e143 (`doc/release_notes.rst`):
`signoff run --release` on R12's layout ended in **SIGNOFF PASS** (29
checks passed, the record check among them; lock, frozen, rebuilt, levels
and faults had nothing to judge). Its first start, beside the antenna
decks and project checks of `make signoff`, was ended by the kernel's
out-of-memory killer and was run again alone (record 2.19).
CI passed on a clean clone of a26e143 with an empty HOME (860 s).

The table compares the specification's targets with what release 1.0
measured. Each figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, capacity run | at least 3.96 samples per core cycle | 3.9977 | sign-off R12 (goals) |
| Lost samples, every in-spec run | 0 | 0 in every run | sign-off R12 (goals) |
| Notice latency, uncontended | at most 18 core cycles | 18 from the pins, 8 from the packer input | sign-off R12 (goals, figures) |
| Bench runs passing | 19 of 19 | 19 of 19, and all on the synthesized and final netlists | sign-off R12 (bench, gatesim) |
| Short and wide gates at capacity (section 13.4) | no lost block | 11 to 163 blocks lost in five runs (**miss** of release 1.0; revision 2.0 loses none) | `make bench-misses` at a26e143 |
| Line and branch coverage | at least 90% | 99.9% and 98.8% | sign-off R12 |
| Mutants caught, all modules and control logic | 85% and 70% | 30 of 30 (100%) and 19 of 20 (95%) | sign-off R12 |
| RTL against the final netlist | equal | 21,259 of 21,259 registers, 69 outputs, clocks, resets and 2,272 macro inputs proved equal | sign-off R12 (rtl) |
| Cells after synthesis | about 79,000 (plan) | 79,047 without buffers and ties (156,158 with), 21,258 flops, at 8 reorder-buffer entries | sign-off R12 (size) |
| Outline | 52%, 4:1, frozen | 5,021.76 x 1,258.74 um (6,321,090 um2); 56.5% after routing, decap aside | sign-off R12 |
| core_clk entry | middle of the south edge | x = 2,510.88 um, 0.0 um from the middle | `make floorplan-check`, R10 placement (repeated by R11 and R12) |
| Setup, every corner, both modes | met | +0.010 ns at the slow corner in func mode, +1.794 ns in shift mode | sign-off R12 |
| Hold, every corner, both modes | met | +0.033 ns at the fast corner (both modes), +0.170 ns at the slow corner | sign-off R12 |
| Core clock insertion and skew, slow corner | at most 2.7 ns and 0.6 ns | insertion 2.409 ns, skew 0.514 ns over registers and SRAM clock pins; fast corner 1.072 ns and 0.223 ns | `make clock-tree-check`, R12 |
| Clock-pin slew, typical corner | at most 150 ps (sign-off) | 141.7 ps | sign-off R12 (clocks) |
| Lane capture window, both corners | inside 1.8 ns either side of each edge | setup margin 1.137 ns or more, hold margin 1.092 ns or more, every lane and edge | `make lane-timing`, R12 |
| Lane data path spread | at most 1.0 ns | 0.423 ns at most (lane 0, slow corner) | `make lane-timing`, R12 |
| Capture hold, lane to core, both corners | met | +0.170 ns slow, +0.033 ns fast, no endpoint below 0 | `make capture-hold`, R12 |
| Scan shift through all 12 chains | every chain flushes | 12 chains, 21,258 flops, no mismatch; scan_en protocol held in the capture step | `make scan-shift`, R12 |
| Control outputs after reset (four-state) | never unknown | known, RTL and synthesized netlist | `make four-state`, R12 |
| Scan chain description against the layout | matches the scan shift run | 12 chains, 21,258 flops, order as simulated | `make scan-chains-check`, R12 |
| Kit's antenna deck on the final GDS | no marker | no marker in 31 rule sections (3,815 s) | `make antenna-check`, R12 |
| Stricter copy of the antenna deck | no marker over a tenth above its limit | no marker in 31 rule sections (3,801 s) | `make antenna-strict-check`, R12 |
| Antenna areas of the SRAM pins in the final database | on every pin | 284 of 284 inputs, 64 of 64 outputs, 8 SRAMs | `make sram-pin-antenna-check`, R12 |
| Static IR drop, chip-grid feed points | at most 3% per rail | 0.083% (1.00 mV) worst | sign-off R12 |
| Power, typical corner | (estimate) | 132.9 mW from the bench's activity (clock network 30.1 mW), glitch power left out | sign-off R12 |
| DRC, the kit's main decks | clean | no marker; the extra rule decks and density not run | sign-off R12 |
| LVS, routing, antennas | clean | pass, no open net; the antenna check judges the SRAM pin nets with the SRAM's gate areas (0 violations) | sign-off R12 |

## Tools

The project needs the installed tools below. `signoff` is the project's
sign-off command; only its verdict `SIGNOFF PASS` counts as signed off.

| Tool | Use |
|---|---|
| signoff | sign-off checks (function, logic, timing, layout, decks, project) |
| Verilator | testbench runs (through `signoff`), the capacity runs and cycle trace of `make bench-misses` and `make bench-trace`, and the scan shift simulation |
| Icarus Verilog | the four-state reset simulation |
| Yosys with read_slang | synthesis |
| OpenROAD-flow-scripts, OpenROAD | floorplan, placement, clock tree, routing, ECO, views |
| KLayout | GDS, the kit's antenna deck and its stricter copy (`make antenna-check`, `make antenna-strict-check`) |
| rumur, gcc | the Murphi models (`make model`, outside CI; `apt-get install rumur`) |
| Python 3 | reference model, floorplan generation, checks |

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, `make lane-probe`, the flow through global placement, `signoff run --early` on it and the floorplan and scan check |
| `make bench` | the twelve testbench runs through `signoff` |
| `make model` | the reference model's self-check and the Murphi models with their failing variants (about 7 minutes on 8 threads of an idle machine; `MODEL_THREADS` sets the threads) |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `detail-route`, `route`, `final` | the flow stages; `route` is the ECO stage on the routed layout; each saves its database under `build/flow/results` and is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, the chip-grid feed points from the final layout, a full `signoff run` with the kit's antenna deck and its stricter copy beside it, then the project's checks below and the hand-off views; `FLOW_CORES=8` sets the flow's threads (4 by default), `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`, `HANDOFF_RUN_NAME` names the run in the views' manifest |
| `make timing-checks` | core clock insertion, skew and latency histogram, lane capture margin table and lane path spread, and capture-mode hold, on sign-off's parasitics |
| `make scan-shift`, `make four-state` | the scan shift simulation (every chain flushed, then a capture cycle under the scan enable protocol) and the four-state simulation (control outputs known from reset through seven fires in which lanes 2 and 3 contend, every notice and a zero status word expected) |
| `make lane-probe` | the reset_lane run in the lane probe testbench, which fails when a lane FIFO write enable changes off a rising edge of its lane clock |
| `make scan-chains-check`, `make antenna-check`, `make antenna-strict-check`, `make sram-pin-antenna-check` | the scan chain table against the scan shift run; the kit's own antenna deck, unmodified, on the final GDS; the stricter copy of that deck, written at run time, which counts a diode only on its own net; the antenna areas of every macro pin in the final database, which the flow's and sign-off's antenna checks read |
| `make bench-misses` | the fourteen capacity loads with short and wide gates, run alone with their lost blocks: five lost blocks on release 1.0, one on revision 2.0 as first frozen, two with frames at exactly 12 groups before the read sender change, and three with three transmitters in turn |
| `make bench-trace TRACE_RUN=name` | one testbench run with the cycle trace of block queues, merge slots, request ports and reorder buffer, and its summary |
| `make handoff` | from the final layout and sign-off's parasitics: GDS, LEF, Liberty and SPEF for each corner, the scan-inserted netlist, SDC for each sign-off mode, pin, budget and scan chain tables and a manifest, in `build/handoff/views`; `make handoff-commit-views` copies the small ones to `doc/handoff` |
| `make floorplan-check`, `make layout-picture` | the floorplan and scan check, and the layout picture |

`build/` is a work area and is not committed. CI runs `.ci/run`, which calls
`make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, its two probe benches, the scan shift and four-state benches |
| `model/` | the Python reference model and its self-check; `model/murphi/` the Murphi models |
| `constraints/` | the SDC for modes `func`, `shift` and `capture`, and the flow's own mode |
| `flow/` | flow settings, Tcl hooks, the floorplan generator, the core clock and scan enable trees, the core clock balance on the routed layout, SRAM pin diodes, decap and the ECO stage |
| `make/` | make rules of the project's checks and the hand-off views |
| `scripts/` | the project's own checks and view writers |
| `signoff/` | sign-off configuration, locked limits, chip-grid feed points and the pending list |
| `doc/` | specification, interface, integration notes, design review, release notes, and the small hand-off views in `doc/handoff` |
| `runs/` | table and records of the flow runs |

## Open items

None of the items below is a miss of a sign-off check or of a target of the
specification on release 2.2, and `signoff/pending` is empty.

- The worst setup path of release 2.2 (+0.0993 ns on R30) is merge's send
  select to the enable of a clone of its exponent clock gate; a lane 3
  packer register to merge's pick gate (+0.114 ns) and an SRAM read
  (+0.115 ns) follow. The bank controller's paths are the subject of
  design review Q2, the next change.
- The hold slack at the fast corner is +0.040 ns in both modes and
  +0.023 ns in capture (`make capture-hold`) on R30, all on the host input
  `host_in_valid` to its command register (release 2.1: +0.057 ns on a
  core path). In R30's capture-mode report at the fast corner, the
  port's budget counts from a register at the tree's mean arrival
  (0.880 ns), the command register's clock comes at 1.063 ns, and the
  input path of 0.159 ns leaves 23 ps after the 50 ps uncertainty and the
  flop's hold time; why hold repair stopped there was not read. The
  chip's skew of the tester clock between the five pins in the test modes
  must not use up the hold margin; a stated test-mode skew budget is the
  next change (design review Q3).
- The stricter copy of the antenna deck marks 30 places on R30's GDS at
  a ratio of 201.0 or less against its limit of 200, within the tenth
  that it allows; the kit's own deck marks none.
- `make lane-probe` shows only that each lane FIFO write enable changes
  at a rising lane clock edge. No simulation of the project splits the
  write pointer itself, since the RTL and netlists run without delays;
  the `reset_lane` phase with resets just before an edge passes on
  release 2.1's RTL as well. On release 2.1's RTL the probe first fails
  at a lane reset of `reset_lane` drawn at random, not at that phase.
- A synthesized netlist of revision 2.0 passes the four-state run, since
  synthesis takes the arbiter's out-of-range select as a free value; only
  the RTL run catches that fault.
- The `gates` phase accepts either outcome for an announcement at the
  very edge at which a CAPTURE_START is transferred, which the interface
  specification leaves open; that step is the run's last, and the
  bench's model and monitor are off from it to the end of the run.
- With the flag cleared one edge earlier, a frame that reaches a front
  end's first stage at the edge of the capture start is dropped in the new
  capture; no test places a frame at that edge.
- The bench's twelve runs took 30.6 s together in sign-off on R30, with
  other runs on the machine, against the 40 s that the sign-off command's
  guide allows for them (`signoff help function`).
- R27 (12d8e16) was stopped at detailed routing and R28 (710051f) is not
  released; their figures stand in records 2.37 and 2.38.
- The Murphi models were not run again for release 2.2 (last run at
  12fe773, record 2.36). The pin shapes of R29's GDS were read against
  its drawn metal by a one-off script that is not among the project's
  checks (integration notes, section 9); it was not run on R30's GDS,
  whose pins stand where R29's do.
- Five capacity runs with short or wide gates, loads that section 13.4 of
  the specification counts as sustained, lose blocks on release 1.0
  (`make bench-misses` on the frozen RTL). They pass on revision 2.0 as
  phases of the short_blocks run.
- The checks of record 2.29 that catch mutant 25 (formerly 24) and of the
  latency run compare cycle counts with the counts of the present RTL, not
  with figures of the specification, so a change of the queue's or merge's
  timing must record them again.
- In the hazards run, lane 0's first late frame of the two-passes phase
  comes after the second announcement, which breaks the announcement rule
  of the interface specification (section 5) on that lane and changes
  nothing there, since both fires are of transmitter 1.
- `tests/cases/packer_page_order.patch` named short_blocks as the run that
  catches it; it no longer does, and since when is not known (record
  2.34). hazards catches it.
- Capture-mode hold is timed by the project's `make capture-hold`, because
  the sign-off command does not accept a third mode with the locked limits.
  `shift`, which sign-off does time, leaves scan_en free and covers the
  capture paths as well.
- DRC ran the kit's main decks only. The extra rule decks are left out, as
  sign-off leaves them out at a release of over 10,000 cells. The GDS has no
  metal fill, and the density rules were not run.
- The pair-phase mutant (100) survives and is argued equivalent in the run
  records (section 3); no proof was run.
- Sign-off's rtl check proved 24,229 of 24,301 registers' next states equal
  to the RTL; the other 72, bits of the front end's gate parameter pages,
  rest on 64 random runs of 20,000 cycles with no difference, so that
  check is not a full proof.
- The power figure rests on the typical corner and the bench's activity
  without cell delays, so it is an estimate. The decap figure (1,000 pF)
  rests on the cells' schematic capacitance at the typical corner.
- Release 1.0 carries its own known limitations (`doc/release_notes.rst`,
  section 4). In the release runs' clones the lock check had no locked
  copy beside it to compare, so it had nothing to judge there; `signoff
  lock` in the working checkout passes.
