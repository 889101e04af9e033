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
model-checking counterexamples (M1 to M8, cases 4.1 to 4.8 of
model/murphi/README.rst), with the run or check that covers each. Bench
runs are named by their ``+test`` argument, and model runs by their name
in ``make model``. The cases found by reading the first full layout (run
R9) and its scripts are listed as P1 to P8 at the end of the table.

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
   * - M8
     - With the hold at the pick seeing only the merge slots, a direct
       pass's last block leaves its slot while its exponent words wait in
       the exponent buffer. The next pass's block 0 is taken and merged, and
       its reads of words 28 and 29 enter ahead of the waiting writes.
     - high
     - The pending-write list holds a page while its exponent words wait in
       the exponent buffer or the request register (revision 2.0).
     - merge_hold_slots_only; no bench run reaches the timing that the case
       needs (the exponent words held for about 37 cycles)
   * - P1
     - core_clk enters near x = 3,318 um, 807 um east of the middle of the
       south edge, where the top brings it. The tree reaches 3.3 mm west
       to the lanes (R9: insertion 2.682 ns, skew 0.639 ns).
     - high
     - One SRAM column west of the channel and three east, so that the
       channel and core_clk lie at the middle (floorplan, section 12.1).
     - make floorplan-check (core_clk position, seen to fail on R9),
       make clock-tree-check at both corners
   * - P2
     - ``func`` holds scan_en at 0 and ``shift`` at 1, so its net to about
       22,400 scan-mux selects and clock-gate test enables is timed in no
       mode.
     - high
     - ``shift`` holds test_mode only and times scan_en from its port, two
       tester cycles for setup by the test protocol. The net is a
       designed buffer tree.
     - sign-off timing in ``shift``, scan shift testbench protocol
       assertion
   * - P3
     - In capture one tester clock reaches the lane flops about 2 ns before
       the core flops. A short lane-to-core path (FIFO words into the pair
       register, Gray pointers into the synchronizers) fails hold, hidden
       by the functional crossing exceptions.
     - high
     - The crossing exceptions apply in ``func`` only. The flow checks lane
       to core hold with both latencies, and ``shift`` times these paths
       as one clock.
     - sign-off timing in ``shift``, make capture-hold at both corners
   * - P4
     - The ECO stage splits eight tree buffers of 16 loads after timing
       repair, and the SRAM clock buffers hang on a full tree node.
     - medium
     - The core tree is built with eight loads a node and the SRAM clock
       pins among its sinks. The flow stops on a node over eight loads and
       the ECO stage adds no tree buffer; before its repairs it balances
       the tree on the routed layout's extraction by resizing tree buffers
       only (specification, section 12.2).
     - post_cts.tcl fanout check, make clock-tree-check, sign-off's clock
       slew check
   * - P5
     - The SRAM pin nets were taken to be held to the antenna rule by no
       check, on the premise that the SRAM abstracts carry no antenna
       data. A stricter copy of the kit's deck marked a gate at
       (2629.1, 196) um on R9. The premise was wrong: the kit's abstract
       gives each of the 284 inputs a gate area of 0.20085 um2, which the
       final database carries (run records, 2.18).
     - medium
     - A diode on every SRAM pin net, placed before global routing and
       again after the ECO repair where it split such a net.
     - sign-off's antenna check, which reads the SRAM pins' gate areas;
       make antenna-check (the kit's own antenna deck on the final GDS)
       and make antenna-strict-check (its stricter copy, which marked R9)
   * - P6
     - The README quotes 3.9977 samples per cycle for R9, measured on an
       earlier RTL.
     - medium
     - Every figure is quoted from the run that the README names.
     - runs/signoff.csv of the named run
   * - P7
     - The planned size of 31,000 cells was a third of the synthesised one.
     - medium
     - The plan is corrected to about 79,000 cells, and the locked ceiling
       is twice that.
     - sign-off's size check
   * - P8
     - No decap cells are placed, the host ports have 40% of the period in
       ``shift``, 57.5 MHz lanes are stated but not timed, and the chip-grid
       feed points are written after the sign-off run.
     - low
     - Decap placed before detailed routing, the host ports at 45% in
       every mode, 57.5 MHz stated as a core stress of the capacity run
       only, and the feed points written from the layout inside make
       signoff before the sign-off run.
     - pre_detail_route.tcl report, sign-off's port check, make signoff

2. Review of release 1.0 and of revision 2.0
=============================================

Release 1.0 was reviewed after its release run (R12). The change that
followed, revision 2.0, was reviewed apart from its design work, with only
the requirements, the specification and the change as input, and so was
the change to the block queue that fixed W1, and the two changes to merge
that fixed the losses at the least frame spacing (specification, section
15.5). The table lists the cases of the first review as V1 to V4,
of the second as W1 to W7, of the third as W8 to W15, of the fourth as
X1 to X5 and of the fifth, of the hold at the pick for a channel's older
blocks that followed it, as Y1 to Y8. The fourth and fifth were desk
reviews of the change, and the reviewer ran nothing. Release 2.0 was reviewed after
its release run (R26), and its cases are Q1 to Q3; Q2 and Q3 are open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Release 1.0 loses 163 and 152 blocks with 12-sample gates 12 to 14
       groups apart (with and without host reads), 11 each with 12 and
       13-sample gates 14 apart and 45 with 129-sample gates 130 to 131
       apart, loads that section 13.4 counts as sustained, and some page
       passes get no notice.
     - high
     - Revision 2.0: block queues of eight entries, the write-back of
       section 8.4.1, 16 merge slots, 15 outstanding reads and a direct
       block passed by the read sender at once (run records, 2.20 and
       2.21). The whole flow runs again, since the change is 12.5% of the
       registers.
     - short_blocks (the five loads as phases, lost_blocks 0, every pass
       noticed); make bench-misses
   * - V2
     - The least frame spacing for gates that the budget cannot cover is
       left open, so the transmit sequencer has no rule.
     - medium
     - Frames at least 12 sample groups apart at every lane; a frame that
       comes sooner is dropped and counted in ``dropped_frames``
       (interface specification, section 5).
     - hazards (frames 8, 10 and 11 groups apart, one inside open gates,
       one on lane 3 alone), reset_lane, reset_core
   * - V3
     - The ECO stage's timer reads +0.18 ns where sign-off reads
       +0.010 ns on R12.
     - medium
     - The stage times its rerouted result on its own extraction with
       sign-off's set-up, repairs once more and times again; on R12 the
       set-up gives sign-off's slack to 0.1 ps (run records, 2.22).
     - run records 2.22; the flow's ``5_6_timing`` log in every run
   * - V4
     - The bank controller is left where the placer puts it, near the east
       end of the band, on the worst setup path.
     - low
     - None in revision 2.0.
     - open
   * - W1
     - Transmitters 14 and 15 in turn with 9-sample gates 12 groups apart:
       page (14, 15) is written by both fires on lane 3, each pass waits at
       the pick for the one before, and a cycle model of the plan loses
       blocks from the seventh fire on.
     - high
     - Fixed in the block queue. The bench reproduced it on revision 2.0
       as first frozen (d8c6d75): run alone, the load lost 6 blocks at the
       seed of its name and 1 to 7 blocks at 13 of seeds 1 to 20. A held
       block 0 now stops only its own channel, and the queue shows the
       heads of the lane's other channels meanwhile, keeping each
       channel's order and the order of two passes of one page
       (specification, section 7; run records, section 2.24).
     - make bench-misses (transmitters_14_15_gates_9); short_blocks;
       scratch runs at seeds 1 to 60 of the seven loads, and of pairs of
       transmitters on one lane with gates of 1 to 17 samples (run
       records, section 2.24)
   * - W2
     - One lost last block leaves its page open in merge until the next
       capture start, so a later pass of the page stops its lane.
     - medium
     - None in revision 2.0. Specification section 7 states the outcome.
       After a lost block 0 the next block of the channel is taken as part
       of the channel's earlier page, and the load of W1 then gave a notice
       with merged flag 1 for the diagonal page (14, 14).
     - listed in the release notes; make bench-misses
   * - W3
     - The added storage takes the frozen outline from 52% to about 55%
       starting utilisation.
     - high
     - None. The outline is frozen and the storage is what the loads need,
       so the miss is listed (55.6%, and 56.7% with the queue change of
       W1, ``make floorplan-check``).
     - signoff/pending (floorplan_utilisation)
   * - W4
     - The specification's run sections still give release 1.0's figures.
     - medium
     - Sections 10, 13.7 and 15 give revision 2.0's runs.
     - the bench and its figures in section 15
   * - W5
     - The merge model holds neither the exponent buffer nor the extended
       pending-write list.
     - medium
     - The model holds both; a new variant fails with case 4.8.
     - make model (merge_pipeline, merge_hold_slots_only)
   * - W6
     - The frame rule says that a too-early frame abandons an open gate and
       also that the fire before it is not affected.
     - low
     - Only a fire whose gates have closed keeps its pages and notices.
     - hazards (a too-early frame inside open 24-sample gates)
   * - W7
     - The 12 groups at 50 MHz are given as 60 core cycles.
     - low
     - 55.2 cycles.
     - none needed
   * - W8
     - Three channels of one lane: a held block 0, a later pass of its page
       on a second channel and a third channel whose page is free. The
       queue's next choice was the held channel's own next entry, so it did
       not switch, and the marks were not cleared, since the second
       channel's head was unmarked but barred by the same-page rule.
     - medium
     - The marks are cleared when no unmarked entry other than the shown
       one may be shown, and the switch then reaches the third channel.
     - scratch one-lane harness, case 1: the free block is taken 10 cycles
       after its page frees, against 259 before; make model
       (lane_queue passes, queue_marks_kept fails with case 4.10)
   * - W9
     - Two passes of one page on one lane swap when the earlier pass's
       block 0 waits behind an older held entry of its own channel, since
       the same-page rule looked at heads only. The later pass is then
       averaged into the page first, with normal notices and no count.
     - medium
     - The rule counts every older block 0 of the page in the queue.
     - scratch one-lane harness, case 2, and 200 random runs with long
       holds (no order error); make model (queue_same_page_heads fails
       with case 4.9)
   * - W10
     - The queue's order across a lane's channels, the same-page rule and
       the marks are in no model.
     - medium
     - ``model/murphi/lane_queue.m`` holds one lane's queue and the part of
       merge's hold that it sees, with a variant for each of rules 12 to 15
       of the model notes (cases 4.9 to 4.12).
     - make model (16 runs pass)
   * - W11
     - Sections 7 and 13.4 say the load of transmitters 14 and 15 loses no
       block, while section 15.5 still gives revision 2.0's loss.
     - medium
     - Section 15.5 gives the runs of revision 2.0 as first frozen and as
       changed.
     - make bench-misses; the bench
   * - W12
     - The size and utilisation figures leave out the new queue.
     - low
     - Sections 1 and 13.7 give the synthesis of the changed RTL.
     - flow synthesis and make floorplan-check
   * - W13
     - A mark outlives its hold, so a released channel's block waits behind
       younger blocks of the other channels, against section 7's statement
       of arrival order.
     - low
     - Section 7 states that a marked channel is passed over until its
       head is taken or no unmarked head may be shown. Latency only.
     - none needed
   * - W14
     - ``queue_count`` in the packer is computed and never read.
     - low
     - Removed; the cycle trace counts the entries itself.
     - lint
   * - W15
     - Section 7 said a page that lost its last block stays open until the
       next capture start, where merge closes it when its channel takes its
       next block 0.
     - low
     - Section 7 restated.
     - none; a bench case outside the traffic limits was not written
   * - X1
     - Section 14.3 said the exponent-read hazard also stops case 4.8 when
       both passes are on one channel. Since the hazard no longer waits for
       the exponent buffer, only the hold at the pick stops it.
     - low
     - Section 14.3 restated: the hold must see the exponent buffer and the
       request register.
     - make model (merge_hold_slots_only fails with case 4.8); the mutant
       check
   * - X2
     - The rule table of section 14.3 said words 28 and 29 are read once
       the channel's older blocks have left the normaliser, leaving out the
       write stage, whose last block still reads the channel's register.
     - low
     - The row names the write stage, as section 8.3 does.
     - hazards (the normaliser hold phase)
   * - X3
     - Section 8.4.1 said the hold at the pick keeps every later read of the
       page behind the exponent words, where host reads are held by the
       pending-write list query of section 8.4.
     - low
     - The sentence names merge reads.
     - none needed
   * - X4
     - The comment on the merge slots said a last block keeps its slot
       until its exponent words enter the buffer, where the slot is freed
       at the normaliser and the later stages carry the listing.
     - low
     - Comment restated.
     - none needed
   * - X5
     - The change alters merge's read timing, so the figures that section
       15 records on the earlier RTL (the 40-cycle page read, the losses
       of section 15.5, the mutant list) must be measured again.
     - medium
     - The bench, make bench-misses at seeds 1 to 20 and the mutant check
       were run on the changed RTL (run records, section 2.27).
     - latency, hazards, short_blocks, capacity; make bench-misses
   * - Y1
     - The read sender's hazard can no longer act, since a merge
       candidate's block 0 is taken only when no older block of its channel
       is between the pick and the write stage. Its branches cannot be
       covered and its mutants cannot be caught.
     - medium
     - Kept as a guard with that reason in the RTL and in section 8.3. The
       mutant check's draw on this RTL put no mutant in it.
     - the coverage and mutant check (run records, section 2.27)
   * - Y2
     - No model holds the moved hazard. The merge model has one page per
       channel, so a channel's direct page whose block 1 is still in a slot
       while its merged block 0 of another page reloads the register is not
       modelled.
     - medium
     - The channel hold model holds one channel with blocks of two pages
       in merge and the hold as merge.sv has it. In its two passing runs
       the read sender never holds a block 0's exponent reads. Without the
       hold, with the hold over the slots only, or without the channel
       term of ``pick_hit`` the sender waits, and with neither hold nor
       guard a block is unpacked with the other page's exponent
       (specification, section 14). Section 14.4 lists what the model
       leaves out.
     - make model (channel_hold, channel_hold_other_lanes, and the four
       channel variants fail as expected)
   * - Y3
     - The new term of ``pick_hit`` never changes the pick, because the
       lane's head is new in the cycle after its own block was taken. It
       matters only through ``page_hit`` into the registered compare.
     - low
     - Kept. It completes the registered compare for the block in the pick
       register.
     - hazards, short_blocks; make model (channel_pick_hit_page_only fails
       without the term)
   * - Y4
     - Comments and sections 8.1, 8.3 and 16 describe the earlier hold, and
       section 15.3 asks for the page-read figure after any change of
       merge's timing.
     - low
     - Comments and sections restated. The latency run checks the 40
       cycles.
     - latency
   * - Y5
     - Held block 0s now wait in the lane queue of 8 entries instead of the
       16 merge slots, and the priority for a full queue cannot help a held
       head, so a lane whose four channels all merge could lose a block.
     - medium
     - No change. The fourteen capacity loads were run at seeds 1 to 20.
     - make bench-misses; short_blocks; capacity
   * - Y6
     - The hold uses the merge candidate flag, not the merge decision, so a
       candidate that will be written directly also waits.
     - low
     - Not changed. It costs time only.
     - make bench-misses
   * - Y7
     - The timing of the hazards run's normaliser hold and of the queue
       survivors depends on merge's timing.
     - low
     - The mutant check was run again on this RTL.
     - the mutant check
   * - Y8
     - ``channel_hit`` was used before its declaration.
     - low
     - Declared with ``page_hit``.
     - synthesis
   * - Q1
     - Revision 2.0 adds 2,936 flops (13.8%) and was frozen again on release
       1.0's outline, so the floorplan check gives 56.7% starting
       utilisation against the 52% target.
     - medium
     - The outline of revision 2.0's freeze, 5,239.68 x 1,311.66 um, as
       ``flow/floorplan.py`` derives it for 52% and 4:1 from the flow's
       synthesis; the locked die area at most 6,875,000 um2; the check's
       tolerance 0.5 points; the channel kept at release 2.0's 213.12 um
       (run records, records 2.37 and 2.38). Released as 2.1.
     - make floorplan-check in the release run of 2.1 (R29, 52.1%); the
       check fails on release 2.0's floorplan (record 2.37)
   * - Q2
     - The bank controller's queue to bank 1's write data sets the worst
       setup path (+0.115 ns on R26).
     - low
     - Open. The controller's issue registers split by SRAM column, each
       copy placed by its column, are the next change to try, judged at
       placement. On revision 2.0's outline the controller's paths again
       set the worst setup path (R28: ``m_ready`` to a payload clock
       gate's enable, +0.083 ns; run records, record 2.38).
     - open
   * - Q3
     - In the test modes the lane-to-core capture paths hold by 28 ps at
       the fast corner (R26), which leaves almost nothing for the skew of
       the tester clock between the five clock pins.
     - low
     - Open. A stated test-mode skew budget between the lane and core clock
       pins, held by the capture and shift constraints as inter-clock hold
       uncertainty and met by hold repair. The integration notes give the
       released figure.
     - open
