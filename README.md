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

The picture is the routed layout of run R12 (`runs/README.rst`, record
2.19) with only its clock nets drawn: the lane pins on the west edge, one
SRAM column west of the channel and three east of it, core_clk entering at
the middle of the south edge (x = 2,510.88 um), and the logic band between
the SRAM rows. `doc/placement_units.png` shows R10's placement, which R11
and R12 repeat, coloured by unit.

## Status

The RTL in `rtl/` is **revision 2.0**, which is **not signed off**. Release
1.0, the signed-off release described further below, was built from the
RTL at a26e143. Release 1.0 loses blocks at capacity loads that the
specification counts as sustained (12 and 13-sample gates back to back,
129-sample gates nearly so) and leaves some page passes without a notice.
The cause was traced on the RTL (`runs/README.rst`, record 2.20), and
revision 2.0 gives each lane a block queue of eight entries, the merge unit
a write-back that keeps both request ports busy, 16 merge slots and 15
outstanding reads, and the transmit port a frame rule of 12 sample groups
(`doc/release_notes.rst`, section 6). That was 2,656 more flops (12.5%)
in its first form and is 2,936 (13.8%) now, so the change is an RTL revision with the whole flow run again on the
frozen outline, not an ECO on the routed layout (record 2.21). A design
review of the revision found that two transmitters firing in turn on one
lane still lost blocks, since a block 0 held at the pick stopped its
lane's whole queue. The queue now keeps each channel's order and shows
the other channels' heads while one is held (record 2.24). With frames at
exactly the least spacing of 12 sample groups the same two transmitters
then still lost blocks, because merge's read sender held a channel's
exponent reads while the words of its previous page waited in the
exponent buffer. It no longer does, and a merge candidate's block 0 now
waits at the pick, not at the read sender, while an older block of its
channel is still in merge, which three transmitters in turn at that
spacing needed (record 2.27). The ECO stage
of the flow times its own rerouted result with sign-off's set-up, repairs
once more and keeps the better of its two rounds (records 2.22, 2.24),
and every repair of the flow now uses the ECO stage's slew and capacitance
margins, with a setup margin of 0.1 ns after the tree and at global
routing (record 2.28). With these margins the routed extraction of R20
read -0.15 ns, but the merge unit's clock gate clones, each over two leaf
buffers far apart, put the core clock tree's latest sinks at 2.954 ns, and
the run was stopped in its ECO stage (record 2.30). Gate clones are now
also split by the spread of their registers; trial R22 with that rule
reached global routing at +0.017 ns. On its routed extraction the tree
spans 1.820 to 2.508 ns before the ECO stage's balance and 2.046 to
2.446 ns part-way through it, by the stage's own timer, with setup at
-0.33 ns before the stage's repairs (record 2.30). The second release
run, R23 at 30082ba, repeated R22 and finished the ECO stage at -0.044 ns
setup and +0.066 ns hold by the stage's own timer; sign-off's slack check
on its final layout read -0.0437 ns on three endpoints, from the lane 3
packer's shown-slot register to merge's pick samples, where the capture
leaf under a pick gate clone is 0.437 ns earlier than the launch leaf
(record 2.32). Sign-off ended in SIGNOFF FAIL with slack the only failed
check; the project checks after it were ended with the session. The ECO
stage's second round now moves the clocks of the endpoints under 0.10 ns
of setup slack before it sizes their paths, by resizing tree cells below
the branch point that launch and capture share, down to the kit's delay
cells on the capture side (`flow/eco_skew.tcl`, specification 12). Trial
R24 took R23's first-round database through that round, finishing and
`make signoff`: setup +0.0429 ns and hold +0.0519 ns at sign-off, and
every sign-off check passed but the record check, which compares with
release 1.0's figures in `runs/signoff.csv` unless the run writes them
with `--record` (record 2.33). R24 is a trial on a copied database, not a
release run. Of the project checks after it, all passed but the four-state
simulation of the RTL, which Icarus could not compile. 30f8331 changes
merge's and the packer's text for it without changing their function
(proved by Yosys equivalence, record 2.34), but synthesis maps the new
text to a different netlist (183,141 cells against 184,016), so R24's
layout figures do not carry over to a release run at that commit.

What has been run on revision 2.0 is listed below. Its release run, one
uninterrupted `make signoff` in a fresh clone, was started twice: R20 was
stopped in the ECO stage, and R23 ended in SIGNOFF FAIL on setup alone.
A release run at a commit with the clock-side repair has not been
started, so no layout figure of revision 2.0 is signed off and the
hand-off views in `doc/handoff` are still release 1.0's.

| Item | Result | Run |
|---|---|---|
| Testbench, twelve runs on the RTL | 12 of 12 pass (19 of 19 items), rtl_simulation_s 29.5 s with the new last hazards phase (20.6 s before it, run score5) | `signoff run --only lock,design,bench,coverage,mutants -j 8`, run score6 on this commit's bench (record 2.34) |
| Capacity loads run alone (`make bench-misses`) | 14 of 14 pass, and each of the fourteen loads at seeds 1 to 20 (280 runs) loses no block | `make bench-misses` on this commit; the seeds with the same build (record 2.27) |
| Coverage | 99.5% of lines, 98.4% of branches | the same run |
| Mutants caught, all modules and control logic | 29 of 30 and 19 of 20; survivor 100, the pair phase (argued equivalent, record section 3), and survivor 0, lane 1's held entry 1 in the packer's choice function, drawn new by 30f8331's text; a new hazards phase catches the same change made in every lane (`tests/cases/packer_choose_held_term.patch`) but not yet the lane 1 mutant (**open**, listed) | runs score5 and score6 (record 2.34) |
| Murphi models | 22 of 22 runs as expected on 4 threads in 19 min 7 s, beside a flow run (the machine was not idle): the four models and the channel hold model's second run pass, and each of the 17 variants fails with its case; lane_queue 155 s | `MODEL_THREADS=4 make model` on the model files of 4f19f96, record 2.33 |
| Capacity loads, scratch runs at seeds 1 to 60, and 270 runs of transmitter pairs | no block lost (d8c6d75: 13 of 20 seeds and 12 of 270 runs lost blocks) | scratch runs, record 2.24 |
| Cells after synthesis | 183,141 (91,176 without buffers), 24,194 flops; 184,016 before the RTL text change of 30f8331 | flow synthesis of 30f8331 in a scratch build (record 2.34) |
| Four-state reset simulation of the RTL (`make four-state-rtl`) | failed on revision 2.0 before 30f8331 (Icarus could not compile merge's and the packer's text); passes at 30f8331, whose text change the Yosys equivalence proof of record 2.34 shows to keep the function | R24's project checks, then `make four-state-rtl` (record 2.34) |
| Starting utilisation, frozen outline | 56.7% against 52% (**miss**, listed) | `make floorplan-check` in the same CI run, and on R19 (record 2.28) |
| Setup and hold at global routing | setup +0.014 ns, hold +0.050 ns, no overflow (before the hold at the pick); R17 -0.071 ns, R15 -0.074 ns | trial R19 with the repair margins of `flow/repair.mk` (record 2.28) |
| Setup and hold at global routing, gate clones split by spread | setup +0.017 ns, hold +0.050 ns, no overflow | trial R22 from R20's placement (record 2.30) |
| Setup and hold at global routing, 30f8331's netlist | setup -0.002 ns (1 endpoint, a pick sample register), hold +0.050 ns, no overflow; detailed routing and later stages not run | trial R25 (record 2.34) |
| Setup and hold on the routed layout's extraction, before the ECO stage | setup -0.15 ns, TNS -2.94 ns, hold -0.06 ns; R15 -1.53 ns | R20 at 7f8855f (record 2.30) |
| Core clock tree on the routed extraction, slow corner | 1.819 to 2.954 ns before the ECO stage's balance, 2.190 to 2.887 ns after it (limits 2.7 ns and 0.6 ns, **miss**) | R20 (record 2.30) |
| The same with gate clones split by spread | 1.820 to 2.508 ns before the balance, 2.046 to 2.446 ns after six of its levels (ECO stage's timer); routed setup -0.33 ns, hold -0.05 ns before the repairs | trial R22 (record 2.30) |
| Setup and hold after the ECO stage, own extraction | not reached: R20 was stopped in the stage's reroute, with -0.091 ns and hold +0.08 ns on the layout before rerouting | R20 (record 2.30) |
| Setup and hold after the ECO stage, own extraction | -0.044 ns (TNS -0.08 ns), hold +0.066 ns; the same on R22's layout taken through the stage on 3 threads | R23 at 30082ba (record 2.32) |
| Sign-off on the final layout | SIGNOFF FAIL: slack fails, -0.0437 ns at the slow corner in func, 3 of 50,718 endpoints; the other 27 checks pass (bench 19 of 19, gatesim, equiv, clocks 34 of 34, drc, lvs, ir, goals among them); the project checks, antenna decks and views were ended unfinished | R23 (record 2.32) |
| ECO stage's second round with the clock-side repair (`flow/eco_skew.tcl`), own extraction | +0.043 ns setup, TNS 0, hold +0.052 ns: 10 steps on 9 tree cells (the pick gate clone's leaf to `sg13g2_dlygate4sd2_1`), then no violation for the sizing repair | trial R24, R23's first-round database with 4f19f96's second round (record 2.33) |
| Sign-off on R24's final layout | 28 checks pass, slack among them: +0.0429 ns setup at the slow corner in func, +0.0519 ns hold at the fast corner, clocks 34 of 34, bench 19 of 19, gatesim, equiv, rtl, drc, lvs, ir; the record check fails, since `runs/signoff.csv` still holds release 1.0's figures and the run had no `--record` | `make signoff` on R24, no `--record` (record 2.33) |
| Same database with the signal layers at sign-off's corner factors in the repair after global routing | global routing -0.316 ns; routed extraction -1.561 ns setup, TNS -50.5 ns, 130 failing endpoints (R15: 189), the same worst paths; not adopted | trial R16 (record 2.26) |
| CI (`.ci/run`, `make ci`) | passed on a clean clone of b192aeb with an empty HOME in 22 min 52 s, beside one flow run: bench 12 of 12, coverage and mutants with the survivors of record 2.27, the flow through global placement, `signoff run --early` (sdc, constrained, exceptions), the floorplan check with its listed miss. The later commits change the testbench, the Murphi models, the text of `rtl/merge.sv` and `rtl/packer.sv` (30f8331), `flow/pre_cts.tcl` and the ECO stage's second round (`flow/eco_round.tcl`, `flow/eco_skew.tcl`), stages after CI's global placement; their bench, coverage and mutants were run (score4, and score5 and score6 for the RTL text and the new hazards phase), the whole of `.ci/run` was not | CI |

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
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on it and the floorplan and scan check |
| `make bench` | the twelve testbench runs through `signoff` |
| `make model` | the reference model's self-check and the Murphi models with their failing variants (about 25 minutes on 4 threads; `MODEL_THREADS` sets the threads) |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `detail-route`, `route`, `final` | the flow stages; `route` is the ECO stage on the routed layout; each saves its database under `build/flow/results` and is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, the chip-grid feed points from the final layout, a full `signoff run` with the kit's antenna deck and its stricter copy beside it, then the project's checks below and the hand-off views; `FLOW_CORES=8` sets the flow's threads (4 by default), `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`, `HANDOFF_RUN_NAME` names the run in the views' manifest |
| `make timing-checks` | core clock insertion, skew and latency histogram, lane capture margin table and lane path spread, and capture-mode hold, on sign-off's parasitics |
| `make scan-shift`, `make four-state` | the scan shift simulation (every chain flushed, then a capture cycle under the scan enable protocol) and the four-state reset simulation |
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
| `tb/` | the self-checking top-level testbench, its probe bench, the scan shift and four-state benches |
| `model/` | the Python reference model and its self-check; `model/murphi/` the Murphi models |
| `constraints/` | the SDC for modes `func`, `shift` and `capture`, and the flow's own mode |
| `flow/` | flow settings, Tcl hooks, the floorplan generator, the core clock and scan enable trees, the core clock balance on the routed layout, SRAM pin diodes, decap and the ECO stage |
| `make/` | make rules of the project's checks and the hand-off views |
| `scripts/` | the project's own checks and view writers |
| `signoff/` | sign-off configuration, locked limits, chip-grid feed points and the pending list |
| `doc/` | specification, interface, integration notes, design review, release notes, and the small hand-off views in `doc/handoff` |
| `runs/` | table and records of the flow runs |

## Open items

Each item stands in `signoff/pending` with its figure where it is a miss.

- Revision 2.0 is not signed off. Its second release run, R23 at
  30082ba, missed setup at sign-off by 0.0437 ns on three endpoints, the
  lane 3 packer's shown slot to merge's pick samples, through 0.437 ns of
  clock skew between a late launch leaf and an early pick gate clone leaf;
  sign-off's other 27 checks passed (record 2.32).
  Its first release run, R20, was stopped
  in the ECO stage when the merge unit's gate clones put the core clock
  tree over its insertion and skew limits (record 2.30). Trial R22, with
  gate clones split by the spread of their registers, has its routed tree
  inside the limits by the ECO stage's own timer (2.046 to 2.446 ns part-way
  through the balance), but its repairs, sign-off and the clock tree check
  on sign-off's parasitics were not run.
  The earlier trial runs are in the run records: R14 (d8c6d75, the queue taken in
  order) reached -0.612 ns setup after the ECO stage, R15 (the queue change
  before its review fixes) -1.53 ns on its routed extraction, on the bank
  controller's write data to the western banks (records 2.25, 2.26). R17
  and R19, with the repair margins of `flow/repair.mk`, reached global
  routing at -0.071 ns and +0.014 ns and no routed extraction yet, and R18,
  the bank controller fenced at the middle of the banks, was far worse at
  placement (-1.548 ns) and was stopped (record 2.28).
- The check that catches mutant 24 compares a notice's cycle count with
  the count of the present RTL (9 cycles), not with a figure of the
  specification, so it catches a change of timing and must be recorded
  again after any change of the queue's or merge's timing (record 2.29).
- Revision 2.0 starts at 56.7% utilisation on the outline frozen at
  release 1.0, against the 52% target (`make floorplan-check`, record 2.24,
  listed as floorplan_utilisation).
- Five capacity runs with short or wide gates, loads that section 13.4 of
  the specification counts as sustained, lose blocks on release 1.0. They
  pass on revision 2.0 as phases of the short_blocks run.
- The core clock tree meets its limits (R12, as R11: skew 0.514 ns against
  0.6 ns at the slow corner) but not the aim of 0.50 ns that would leave
  room for another run's spread: the ECO stage's rerouting adds about 30 ps
  to what its balance leaves, and the balance itself stops at 0.486 ns,
  where the early sinks sit under clock gates whose leaf buffers the
  150 ps clock-pin slew limit holds at their size (run records, 2.16 and
  2.17). Three attempts are recorded (R9, R10, R11).
- The bank controller is placed by the placer near the east end of the band,
  not at the channel (specification, section 12.1). Its longest paths, to
  the bank write data registers, set the setup slack, which is thin on
  R12 as on R11: +0.010 ns at sign-off, where the ECO stage's own timer read
  +0.18 ns after its repairs. That figure was the layout before the
  stage's own rerouting; the stage now times its rerouted result and
  repairs once more (run records, 2.22).
- The SRAM pin antenna item is closed. The earlier pending row said that
  the SRAM abstracts carry no antenna values and that sign-off's antenna
  check cannot see the SRAM pin nets. That was wrong: the kit's abstract of
  RM_IHPSG13_1P_512x64_c2_bm_bist states a gate area of 0.20085 um2 on
  each of its 284 inputs and a diffusion area on its 64 outputs, and the final
  databases of R11 and R12 carry these gate areas for all 284 inputs (run
  records, 2.18 and 2.19). Sign-off's antenna check reads the database and so holds the SRAM
  pin nets to the rule. Every such net still carries a diode, and
  `make signoff` still runs the kit's own antenna deck and its stricter
  copy on the final GDS as project checks (results in the table).
- Capture-mode hold is timed by the project's `make capture-hold`, because
  the sign-off command does not accept a third mode with the locked limits.
  `shift`, which sign-off does time, leaves scan_en free and covers the
  capture paths as well.
- DRC ran the kit's main decks only. The extra rule decks are left out, as
  sign-off leaves them out at a release of over 10,000 cells. The GDS has no
  metal fill, and the density rules were not run.
- The pair-phase mutant survives and is argued equivalent in the run
  records (section 3); no proof was run.
- The power figure rests on the typical corner and the bench's activity
  without cell delays, so it is an estimate. The decap figure (1,000 pF)
  rests on the cells' schematic capacitance at the typical corner.
- Release 1.0 carries the items above as known limitations (`doc/release_notes.rst`, section 4). In the release run's clone the lock check had no locked copy beside it to compare, so it had nothing to judge there; `signoff lock` in the working checkout passes.
