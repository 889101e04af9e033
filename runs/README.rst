==========================
Rigel-ACQ: run records
==========================

1. Table of runs
================

Each row is one flow run on the full design. Slack is at the slow corner
(1.08 V, 125 C) in mode ``func``, with 5% derates and the specification's
uncertainty, from the flow's own timer with placement parasitics unless the
stage says otherwise. The records below the table give the cause and fix of
each run that decided something.

=====  ==================  ===========  ==========  =========  =========  ==========  =====  ============  =======================================
Run    RTL                 Stage        WNS (ns)    TNS (ns)   Hold (ns)  Overflow    DRC    Area (mm2)    Record
=====  ==================  ===========  ==========  =========  =========  ==========  =====  ============  =======================================
R1     first integration   placement    -3.684      n/a        n/a        n/a         n/a    3.61 (55%)    2.1, stock placement, no repair
R1a    first integration   placement    -0.347      -18.18     n/a        n/a         n/a    3.65 (55%)    2.1, setup repair after placement
R2     first integration   placement    -0.164      -1.64      n/a        n/a         n/a    n/a           2.2, repair in the placement stage
R3     16 entries          placement    -0.22       -3.48      n/a        n/a         n/a    3.56 (55%)    2.3, first run towards routing
R3     16 entries          clock tree   -0.71       -21.44     +0.10      n/a         n/a    3.86 (59%)    2.3, stock tree
R3     16 entries          global rte   n/a         n/a        n/a        0           n/a    n/a           2.3, no overflow
R4     832073b, 8 entries  placement    -0.079      -0.227     n/a        n/a         n/a    3.34 (54%)    2.4, the placed database of record
=====  ==================  ===========  ==========  =========  =========  ==========  =====  ============  =======================================

2. Records
==========

2.1 R1: stock placement
-----------------------

The first placement of the full RTL used the stock placement stage. The
timing-driven global placement reported a worst slack of -8 ns during its
iterations (GPL-0106), and the placed design had a worst setup slack of
-3.684 ns. A setup repair on the placed database (an experiment outside
the stage) brought it to -0.347 ns and -18.18 ns of TNS. The failing
endpoints were long nets across the strip rather than deep logic, so the
repair was made part of the placement stage (``flow/post_place.tcl``).

2.2 R2: setup repair in the placement stage
-------------------------------------------

With the repair in the stage the placed design met the issue's bar of
-0.43 ns (5% of the period) at the slow corner.

.. code-block:: text

   core_clk to core_clk: worst -0.164 ns, -1.642 ns over the 4002 worst endpoints
   fast corner: worst slack max 0.923

2.3 R3: run towards routing
---------------------------

The RTL as it stood before the reorder buffer was reduced (16 entries, all
twelve bench runs passing) was taken from synthesis through placement, the
clock tree and global routing with 8 threads, to learn where the routed
flow will stand. Synthesis
gave 89,629 cells without buffers and 22,198 flops. The outline written by
``flow/floorplan.py`` is 5,142.72 x 1,288.98 um.

.. code-block:: text

   synthesis: 177336 cells (89629 without buffers), 22198 flops, 2720957 um2 of cells, 1003579 um2 of them buffers, 8 SRAMs
   worst slack max -0.22
   tns max -3.48

The flow's stock clock tree put the eight SRAM clock pins on a tree of their
own, apart from the registers' tree, and the SRAM read path into the read
register at the DOUT pins then failed by 0.71 ns after the tree:

.. code-block:: text

   u_bank_ctrl.bank\[4\].interface_unit.rd_data\[11\]$_DFF_P_/D   -0.713

The SRAM access (6.48 ns at the slow corner, 6.80 ns derated) leaves about
1.4 ns of the period, so the SRAM clock pins must be balanced with the
read registers, as the specification requires. The stock tree does not do
this; the designed core tree (a spine from the south channel, SRAM clock
pins hung on the register tree) is the next step. Global routing of this
database had no overflow (Metal2 61.5%, Metal3 55.5% used), so the strip
and the logic band route at this size.

2.4 R4: reorder buffer at 8 entries
-----------------------------------

The first synthesis gave 89,629 cells at 16 entries (R3), about three
times the planned 31,000. The depth was set to 8, the smallest the
specification allows, which gave 78,969 cells and 21,194 flops. The
capacity and short_blocks runs were repeated at 8 entries and pass with no
lost sample. The outline written for 52% starting utilisation is
5,014.56 x 1,254.96 um. The placed database meets the placement bar of
-0.43 ns at the slow corner. The worst paths run from the merge unit's
second entry port into the reorder buffer's one-cycle address compare
(24 cells).

.. code-block:: text

   synthesis: 155335 cells (78969 without buffers), 21194 flops, 2344121 um2 of cells, 775266 um2 of them buffers, 8 SRAMs
   core_clk to core_clk: worst -0.079 ns, -0.227 ns over the 4002 worst endpoints
   -0.079     24  u_merge.m1_valid$_DFFE_PN0P_/Q -> u_bank_ctrl.wait_q[4]$_DFF_PN0_/D
   fast corner: worst slack max 0.943

``signoff run --early`` on this database passed sdc, constrained and
exceptions in both modes (build/signoff/early2). The floorplan check passed
every item but the halo setting on the SRAM instances, which the flow then
did not write (the placer kept the halos through the flow's own macro
halo setting, and no cell lies within 40 um of an SRAM); the floorplan
generator now writes the halos.

What was not run on R4: the clock tree, routing and everything after.

3. Function runs
================

The bench runs through ``signoff run --only lock,design,bench,mutants`` are
recorded here, since they decided RTL changes.

=========================  ===========  ================================================================
Bench and RTL              Runs passed  Result
=========================  ===========  ================================================================
352e4e5 (16 entries)       12 of 12     mutants 22 of 30 (85% needed) and 15 of 20 (70% needed)
832073b (8 entries)        12 of 12     capacity 3.9977 samples per cycle, no loss
b53c396 bench, 832073b     10 of 12     reset_lane and short_blocks fail; mutants not scored
capture-start flush        11 of 12     short_blocks fails; mutants not scored
=========================  ===========  ================================================================

The extended bench of b53c396 plants CAPTURE_START 0 to 3 edges after a
direct page's last sample reaches the packer (case M7). At offsets 0 to 2
the pages' last blocks are still taken after the capture start, raise
notices in the new capture, and page (14,15) keeps its valid bit, so the
next column fire merges into it. The packer has no capture-start flush, and
the merge unit masks its pick only in the capture-start cycle and the next.
The same bench runs 20-sample gates back to back at the capacity rate,
which the specification's budget (section 13.4) allows, and the design
reports 102 lost blocks: the block-0 merge reads hold all 12 merge slots
and the pick stalls for 5 to 10 cycles at a time. Both runs stay in as
misses until the RTL is fixed.

The packer then took a capture-start input that flushes its channel
state, markers and block queue as a lane reset does, and the front end
drops samples already past its gate decision at capture start. reset_lane
passes with that change and the other runs are unchanged. The merge unit
was not changed: it already closes its open pages at capture start, and
its two-cycle pick mask now covers the emptied queues. This was read from
the code and shown by the runs; the Murphi merge model was not rerun.
short_blocks still fails with the same lost blocks.

4. Project checks
=================

The floorplan and scan check (``scripts/check_floorplan.py``) was seen to
fail on bad inputs: on a DEF copy with SRAM bank 0 flipped from N to FS it
reported the north row and exited 1, and on the placed database of run R3,
written before the placement hooks ran ``global_connect``, it reported
40,338 unconnected supply pins of repair buffers. A clean clone of the
repository, with an empty HOME, ran ``.ci/run`` in 12 min 18 s: the model
self-check, the function checks (bench and mutants open as listed), the
flow through global placement, ``signoff run --early`` (sdc, constrained
and exceptions passed) and the floorplan check (passed).
