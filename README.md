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

The picture is the routed layout of run R9 (`runs/README.rst`), the
clean-checkout `make signoff` run, with only its clock nets drawn: the lane
pins on the west edge, the two SRAM rows at the east end, the channel
between the second and third SRAM of each row, where core_clk enters from
the south, and the logic band between the rows.

## Status

The full sign-off run of the clean-checkout `make signoff` (run R9) ends
in **SIGNOFF PASS**: 29 checks passed in both modes (func and shift) at
every corner, and frozen, rebuilt, levels, faults and record had nothing to
judge. The project's own clock tree check missed its skew limit at the slow
corner on the same layout (0.639 ns against 0.6 ns), so `make signoff`
exits with an error and the item is listed in `signoff/pending`; its other
checks passed. The RTL is frozen (specification, section 13.7). The block
is one flat level, so there is no hierarchy to time flat.

R9 was run in a fresh clone with an empty build folder and an empty HOME.
Its ECO stage stopped twice on an error of the flow's timer (EST-0104); the
clone was brought to the commit that fixed it each time and `make signoff`
started again, which redid only the ECO stage and what follows
(`runs/README.rst`, record 2.12).

The table compares the specification's targets with what was measured. Each
figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, capacity run | at least 3.96 samples per core cycle | 3.9977 | bench `test=capacity`, sign-off R9 |
| Lost samples, every in-spec run | 0 | 0 in every run, `short_blocks` included | bench, sign-off R9 |
| Notice latency, uncontended | at most 18 core cycles | 18 | bench `test=latency`, sign-off R9 |
| Bench runs passing | 12 of 12 | 12 of 12, and all 12 on the synthesized and final netlists | sign-off R9 (bench, gatesim) |
| Line and branch coverage | at least 90% | 99.9% and 98.8% | sign-off R9 |
| Mutants caught, all modules and control logic | 85% and 70% | 27 of 30 (90%) and 18 of 20 (90%) | sign-off R9 |
| RTL against the final netlist | equal | 21,258 of 21,258 registers, 69 outputs, clocks, resets and macro inputs proved equal | sign-off R9 (rtl) |
| Cells after synthesis | about 31,000 (plan) | 79,082 without buffers (156,158 with), 21,258 flops, at 8 reorder-buffer entries | synthesis of R9 |
| Starting utilisation and outline | 52%, 4:1 | 5,021.76 x 1,258.74 um (6,321,090 um2), frozen; 59.7% after routing | floorplan and sign-off of R9 |
| Setup, every corner, both modes | met | +0.240 ns at the slow corner in func mode, +1.781 ns in shift mode | sign-off R9 |
| Hold, every corner, both modes | met | +0.012 ns at the fast corner (both modes), +0.098 ns at the slow corner | sign-off R9 |
| Core clock insertion and skew, slow corner | at most 2.7 ns and 0.6 ns | insertion 2.682 ns, skew 0.639 ns over registers and SRAM clock pins (**miss**); fast corner 1.234 ns and 0.297 ns | `make clock-tree-check`, R9 |
| Lane capture window, both corners | inside 1.8 ns either side of each edge | setup margin 1.368 ns or more, hold margin 1.086 ns or more, every lane and edge | `make lane-timing`, R9 |
| Lane data path spread | at most 1.0 ns | 0.094 ns at most | `make lane-timing`, R9 |
| Static IR drop, chip-grid feed points | at most 3% per rail | 0.119% (1.431 mV) worst | sign-off R9 |
| Power, typical corner | (estimate) | 192.7 mW from the bench's activity, glitch power left out | sign-off R9 |
| DRC, the kit's main decks | clean | no marker; the extra rule decks and density not run | sign-off R9 |
| LVS, routing, antennas | clean | pass, no open net | sign-off R9 |
| Scan shift through all 12 chains | every chain flushes | 12 chains, 21,258 flops, no mismatch and no unknown bit | `make scan-shift`, R9 |
| Control outputs after reset (four-state) | never unknown | known in all 500 cycles, RTL and synthesized netlist | `make four-state`, R9 |

## Tools

The project needs the installed tools below. `signoff` is the project's
sign-off command; only its verdict `SIGNOFF PASS` counts as signed off.

| Tool | Use |
|---|---|
| signoff | sign-off checks (function, logic, timing, layout, decks, project) |
| Verilator | testbench runs (through `signoff`) and the scan shift simulation |
| Icarus Verilog | the four-state reset simulation |
| Yosys with read_slang | synthesis |
| OpenROAD-flow-scripts, OpenROAD | floorplan, placement, clock tree, routing, ECO, views |
| KLayout | GDS |
| rumur, gcc | the Murphi models (`make model`, outside CI; `apt-get install rumur`) |
| Python 3 | reference model, floorplan generation, checks |

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on it and the floorplan and scan check |
| `make bench` | the twelve testbench runs through `signoff` |
| `make model` | the reference model's self-check and both Murphi models (about 5 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `detail-route`, `route`, `final` | the flow stages; `route` is the ECO stage on the routed layout; each saves its database under `build/flow/results` and is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, a full `signoff run`, then the project's checks below and the hand-off views; `FLOW_CORES=8` sets the flow's threads (4 by default), `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make timing-checks` | core clock insertion and skew, lane capture margin table and lane path spread, on sign-off's parasitics |
| `make scan-shift`, `make four-state` | the scan shift simulation and the four-state reset simulation |
| `make handoff` | GDS, LEF, Liberty for each corner, scan-inserted netlist, SPEF, SDC for both modes and the lane pin table, in `build/handoff/views` |
| `make floorplan-check`, `make layout-picture` | the floorplan and scan check, and the layout picture |

`build/` is a work area and is not committed. CI runs `.ci/run`, which calls
`make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, the scan shift and four-state benches |
| `model/` | the Python reference model and its self-check; `model/murphi/` the Murphi models |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | flow settings, Tcl hooks, the clock tree and ECO stages and the floorplan generator |
| `make/` | make rules of the project's checks and the hand-off views |
| `scripts/` | the project's own checks and view writers |
| `signoff/` | sign-off configuration, locked limits, chip-grid feed points and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the flow runs |

## Open items

- The core clock skew at the slow corner is 0.639 ns over the registers and
  SRAM clock pins together (limit 0.6 ns; insertion 2.682 ns against
  2.7 ns), measured by the project's clock tree check on R9 with sign-off's
  parasitics. The earliest pins are on lane 0's packer, the latest on lane
  2's packer entries. The tree was not rebalanced after this run.
- The cell count (79,082 without buffers) is about two and a half times the
  plan's 31,000, even at the smallest reorder-buffer depth. The locked size
  limit (62,000 cells, 93,000 allowed) is twice the specification's plan,
  so the size check passes a design that misses the plan.
- DRC ran the kit's main decks only. The extra rule decks are left out, as
  sign-off leaves them out at a release of over 10,000 cells, and they had
  not finished in 97 minutes on R6. The GDS has no metal fill, and the
  density rules were not run.
- Hold at the fast corner has 12 ps to spare.
- The SRAM abstracts carry no antenna values, so nets into and out of the
  SRAMs are not held to the antenna rule by the flow or by sign-off's
  antenna check, and no diode was placed beside the SRAM pins for that. A
  stricter copy of the kit's antenna deck (diodes reached only through a
  higher metal not counted), run by hand on R9's GDS in 37 minutes, marked
  one gate at (2629.1, 195 to 197) um, at the pin edge of a south-row SRAM,
  with 8 markers of rule Ant.b on Metal4 to TopMetal2 (ratio figure 0.18).
  It was not repaired. The kit's own antenna deck was not run.
- Five mutants survive (`runs/README.rst`, section 3), three of them only
  slow the merge unit, which no run measures closely enough to fail.
- The power figure rests on the typical corner and the bench's activity
  without cell delays, so it is an estimate.
