# Rigel-ACQ

Rigel-ACQ (`rigel_acq`) is the acquisition and compression engine of a
16-element phased-array flaw detector. It receives four forwarded-clock AFE
lanes (4 channels of 12 bits at 25 MS/s each, DDR), gates, decimates and
baseline-corrects the sixteen channels, packs every A-scan into block floating
point and stores the half matrix of a full-matrix capture in eight 512x64
SRAMs, averaging each page below the diagonal with its reciprocal page. A
valid/ready host port configures the engine and reads the pages back. The
block is implemented flat in IHP SG13G2 with a 115 MHz core clock.

![Placed layout](doc/layout_place.png)

The picture is the placed database of run R4 (`runs/README.rst`): the two
SRAM rows at the east end, the channel between the second and third SRAM of
each row, and the logic band between the rows.

## Status

The design is **not signed off**. The RTL and its testbench are complete at
full size, and the flow reaches a placed database at 115 MHz within the
placement bar. One of the twelve bench runs fails on the RTL: 20-sample
gates back to back at the capacity rate lose blocks. Routing, the
clock-tree design, the GDS and a full sign-off run are still open, and the
cell count is over the specification's plan. Every open item is listed in
`signoff/pending`. The block is one flat level, so there is no hierarchy to
time flat.

The table compares the specification's targets with what was measured. Each
figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, capacity run | at least 3.96 samples per core cycle | 3.9977 | bench `test=capacity` |
| Lost samples, every in-spec run | 0 | 0 in every passing run; `test=short_blocks` fails with 102 lost blocks (20-sample gates back to back) | bench, all in-spec runs |
| Notice latency, uncontended | at most 18 core cycles | 18 (upper bound, from the lane pins less the fixed 4-cycle path) | bench `test=latency` |
| Bench runs passing | 12 of 12 | 11 of 12 (`short_blocks` fails) | `make bench`, commit f8ffbfb |
| Mutants caught, all modules | at least 85% | not scored while a run fails; 22 of 30 on an earlier bench | `signoff run --only mutants` |
| Mutants caught, control logic | at least 70% | not scored; 15 of 20 on an earlier bench | same run |
| Cells after synthesis | about 31,000 (plan) | 78,969 without buffers, 21,194 flops, at 8 reorder-buffer entries (89,629 at 16) | flow synthesis, R4 (R3) |
| Placed setup slack, slow corner | no worse than -0.43 ns | -0.079 ns (TNS -0.227 ns) | R4 placement |
| Starting utilisation | 52% | 52.1% | `make floorplan-check`, R4 |
| Outline | 4:1, long side east-west | 5,014.56 x 1,254.96 um (4.00:1) | R4 floorplan |
| Core clock insertion and skew | at most 2.7 ns, 0.6 ns | not measured | open |
| Lane capture window, both corners | inside the 1.8 ns window | not measured on a routed layout | open |
| Static IR drop | at most 3% per rail | not measured | open |
| Setup and hold, both modes, routed | closed | not run | open |
| DRC and LVS | clean | not run | open |

## Tools

The project needs the installed tools below. `signoff` is the project's
sign-off command; only its verdict `SIGNOFF PASS` counts as signed off.

| Tool | Use |
|---|---|
| signoff | sign-off checks (function, logic, timing, layout, decks, project) |
| Verilator | testbench runs, through `signoff` |
| Yosys with read_slang | synthesis |
| OpenROAD-flow-scripts, OpenROAD | floorplan, placement, clock tree, routing |
| KLayout | GDS and layout pictures |
| rumur, gcc | the Murphi models (`make model`, outside CI; `apt-get install rumur`) |
| Python 3 | reference model, floorplan generation, checks |

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make bench` | the twelve testbench runs through `signoff` |
| `make model` | the reference model's self-check and both Murphi models (about 5 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages; each saves its database under `build/flow/results` and is redone only when the content of its inputs changes |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make signoff` | the whole flow and a full `signoff run` |

`build/` is a work area and is not committed. CI runs `.ci/run`, which calls
`make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and its self-check; `model/murphi/` the Murphi models |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | flow settings, Tcl hooks and the floorplan generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | table and records of the flow runs |

## Not yet done

- Clock trees designed from the data flow (the run so far uses the flow's
  stock tree), routing, GDS, hand-off views and a full sign-off run.
- The project's own scripts for the lane capture margin table, the lane data
  path spread, core clock insertion and skew, the scan shift simulation, the
  four-state simulation and the IR drop with the chip grid's feed points.
- The cell count is about two and a half times the plan's 31,000, even at
  the smallest reorder-buffer depth (8). The size is set by the stored state
  (about 21,000 flops) and by the merge unit's and reorder buffer's
  selection logic.
- The merge rate for very short back-to-back gates is not enough, so the
  short_blocks run fails and the mutants cannot be scored (see
  `signoff/pending`).
- The placed database of run R4 predates the capture-start flush (a
  change of 14 lines in the packer and front end).
