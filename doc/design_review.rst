===================================================
Rigel-ACQ acquisition engine: design review
===================================================

1. Findings
===========

The plan was reviewed against the requirements before design work, and a
second review worked further cases through it. Each fault was shown with a
failing case, and the plan was fixed. The model checking of the bank
controller ordering, run while its RTL was being written, found further
cases, and the RTL was changed to follow them.
The table lists the faults of the first review (1 to 8 and the smaller
corrections S1 to S5), the cases of the second review (R1 to R6) and the
model-checking counterexamples (M1 to M7, cases 4.1 to 4.7 of
model/murphi/README.rst), with the run or check that covers each. Bench
runs are named by their ``+test`` argument, and model runs by their name
in ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Transmitter 15 at D = 1 with 224-sample gates needs 47 buffer
       entries in a 32-cycle block period through one merge port, so the
       lane queues overflow and samples are lost.
     - high
     - Two entry ports, merge first on both, host reads on a free port.
       With the exponent traffic at the start and end of a page, the worst
       period is 63 of 64 entries.
     - capacity (samples_per_cycle at least 3.96, lost_samples 0, host
       reads running)
   * - 2
     - A waiting host read yields to a younger merge request of the same
       address, which may not pass it. Neither issues and the buffer fills.
     - high
     - Same-address order always wins. A host read yields only to a
       younger request of a different address.
     - request model (``make model``), hazards
   * - 3
     - With a different gate per transmitter, the two passes of a page
       cover different samples, and the merge averages unrelated data or
       padding.
     - high
     - Receiver j in the fire of transmitter i uses the gate of
       transmitter min(i, j). Gate and mode packets take effect at
       capture start.
     - gates
   * - 4
     - A lane reset that misses a frame puts that lane one transmit index
       behind. A lane reset in mid-merge leaves a half-merged page marked
       valid.
     - high
     - One latest-index register read at each frame, a timing rule for
       ``tx_valid``, frames without an index dropped and counted. A lane
       reset abandons its open pages.
     - reset_lane, reset_core
   * - 5
     - An early SRAM clock neither covers the 1.0 to 1.2 ns input hold at
       the slow corner nor fits the 0.6 ns skew limit.
     - high
     - SRAM clock pins balanced with the registers and counted in the
       skew. Hold met by delay cells at the SRAM inputs.
     - ``signoff run`` hold at slow and fast corners,
       scripts/clock_tree_check.py
   * - 6
     - A fire ends 16 pages at once. Notices that wait for their pages'
       last writes miss the 18-cycle limit.
     - medium
     - Notice at the pick of the last block. Reads of a page with writes
       still to enter the buffer are held.
     - latency, hazards (read in the cycle after a notice)
   * - 7
     - 0.75 mm2 of cells allows about 7,800 scan flops against about 11,900
       needed, so the outline would start near 57%.
     - medium
     - Outline planned from about 0.97 mm2 of cells, a core of about
       4,080 by 1,020 um, confirmed by trial synthesis.
     - trial synthesis cell count, scripts/check_floorplan.py
   * - 8
     - Lane chains of about 250 flops cannot be balanced within 10% with
       core chains of over 900 flops.
     - medium
     - The 10% balance applies to the eight core chains only.
     - scan shift simulation, scripts/check_floorplan.py
   * - S1
     - Word 29 nibble numbering was ambiguous.
     - low
     - Block k is in nibble k - 16 of word 29.
     - workload, short_blocks
   * - S2
     - The read latency left out the bank mux register.
     - low
     - Read data returns four cycles after issue.
     - hazards, merge pipeline model
   * - S3
     - The lane setup budget left out the scan flop's setup.
     - low
     - With 0.34 ns of setup the data path may be at most 0.86 ns slower
       than the clock path.
     - ``signoff run`` lane port setup at slow and fast corners
   * - S4
     - The falling-edge capture flops' clock inverter was not counted.
     - low
     - The local inverter is part of their clock path.
     - ``signoff run`` lane port hold at slow and fast corners
   * - S5
     - FIFO data words were not treated as crossings.
     - low
     - They carry the same 8 ns bound as the pointers.
     - ``signoff run`` crossing checks
   * - R1
     - Samples before the first frame after a reset are dropped, so the
       first fire has no baseline window, and its offset is averaged into
       later pages.
     - high
     - Samples before the first frame run under a provisional channel
       order, with per-channel state held in rotation, so the frame only
       relabels them.
     - reset_lane, reset_core (first fire after the reset)
   * - R2
     - A lane reset clears core logic asynchronously while merge picks
       from it. A half-seen pick can leave a page on the pending-write list
       for ever and block its reads.
     - high
     - The lane reset enters the core through ``cdc_sync`` as a level and
       clears synchronously. Every reset lasts at least 200 ns.
     - reset_lane, reset_random, ``signoff run`` crossing checks
   * - R3
     - Length 217 gives a one-sample last block 4 cycles after block 26,
       so each lane makes 8 blocks in about 9 cycles for a 4-entry queue.
     - high
     - A completed last block waits in its assembly register until the
       queue has room.
     - short_blocks (lengths 8n + 1 and 8n + 2)
   * - R4
     - In a merge of length 129, block 16's old mantissas return before
       word 29 has been read, so they are unpacked with the wrong exponent.
     - high
     - A 112-bit exponent register per channel. Words 28 and 29 are read at
       block 0 and written after the last block.
     - short_blocks (lengths 129 to 136), capacity
   * - R5
     - The host holds its output while fires continue. A full notice FIFO
       must either stall acquisition or drop notices.
     - medium
     - A pending-notice bit and merged flag per page. Repeated notices
       combine, and acquisition never waits.
     - hazards (host output stalled across fires)
   * - R6
     - A frame or capture start during an open gate leaves a partial page
       marked valid, which a later fire merges and announces.
     - high
     - The open page is abandoned, with its bit cleared, no notice and a
       count. The valid bit is set only at the last block.
     - reset_lane (a frame and a capture start during open gates)
   * - M1
     - A host read waits on a merge write of its address. A second merge
       write of that address enters, the host read yields to it, and that
       write waits on the read, so the bank stops.
     - high
     - Same-address order takes precedence over the yield, as in
       finding 2.
     - requests_yield_any, hazards (page read during its reciprocal merge)
   * - M2
     - With the yield limited to another address, host read H1 yields to a
       merge write that waits on host read H2 of its address, and H2 waits
       behind H1 because host reads issue in age order.
     - high
     - A host read yields only to a ready merge request, one with no older
       request of its address.
     - requests_yield_other_address, hazards
   * - M3
     - A request enters in the cycle in which an older request of its
       address issues. Counted by the entry compare, the issuing entry
       leaves a wait that never clears.
     - high
     - The entry compare excludes an entry that issues in the same cycle.
     - requests_compare_sees_issue, hazards
   * - M4
     - The column pass takes block 0 of a page while the row pass has it
       open with its last block still queued. Decided direct, it writes
       word 0, and the row pass's last block then sets the valid bit and a
       notice for a page holding words of both passes.
     - high
     - Block 0 waits at the pick while its page is open on another
       channel, and the pick serves the other lanes meanwhile.
     - merge_no_hold, merge_hold_listed, hazards
   * - M5
     - A channel's second merge pass takes block 0 before the first pass's
       final exponent writes have entered, so block 0 is unpacked with the
       exponents of the pass before.
     - high
     - Block 0 also waits while its page is on the pending-write list.
     - merge_hold_open, hazards
   * - M6
     - Without the hold of page reads on the pending-write list, a read
       started in the cycle after the notice enters ahead of the last
       block's writes.
     - high
     - None needed. The case confirms the hold, and the registered query
       of the list is safe.
     - merge_no_host_hold, hazards (read in the cycle after a notice)
   * - M7
     - A capture start finds a direct page's last block still queued. It is
       taken afterwards and sets the valid bit and a notice in the new
       capture, where a column fire then averages with old data.
     - high
     - Capture start flushes the block queues and assembly registers, and
       merge closes its open pages without valid bit or notice.
     - merge_no_flush, reset_lane (capture start just after a direct
       page's last sample)
