===================================================
Rigel-ACQ acquisition engine: specification
===================================================

1. Design
=========

The block ``rigel_acq`` is the acquisition and compression engine of a
16-element full-matrix-capture flaw detector. It receives four
forwarded-clock AFE lanes, each carrying four 12-bit channels at 25 MS/s,
gates and decimates the sixteen channels, removes their baseline, packs
each A-scan into block floating point and stores the half matrix of a
capture in eight single-port SRAMs. A page below the diagonal is averaged
with its reciprocal page on the way in. A host port configures the engine,
announces finished pages and reads them back.

The block is implemented flat as one level in IHP SG13G2, with eight
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. Its size is about 91,500 cells
after synthesis, buffers excluded, set by the reorder-buffer depth
(section 10) and the block queues and merge slots that sustain the
throughput (section 13.4).
The ports, packets and message formats are given in the interface
specification. The findings of the design review and their fixes are
listed in the design review.

2. Clocks and modes
===================

The block has five clocks, listed in the table. The lane clocks are
asynchronous to the core and to each other.

=================  =================  ======================  ==========  ===========================================
Clock              Source             Functional              Test        Domain
=================  =================  ======================  ==========  ===========================================
core_clk           top, south edge    8.695 ns (115 MHz)      40 ns       all logic but the lane capture
lane0_clk to       AFE, west edge     20 ns (50 MHz) DDR,     40 ns       capture flops, FIFO write side, reset
lane3_clk                             duty 45 to 55%                      synchronizers of that lane
=================  =================  ======================  ==========  ===========================================

In functional operation the clocks run as above, with ``test_mode`` and
``scan_en`` at 0. In test the top drives all five clock pins from the
25 MHz tester clock and holds ``test_mode`` at 1, which bypasses the reset
synchronizers. ``scan_en`` at 1 shifts the chains, and a capture cycle is a
tester clock edge with ``scan_en`` at 0. Each scan chain stays inside one
clock domain, so no lockup latch is needed.

The lanes are timed and signed off at 50 MHz only. The testbench's capacity
run drives the lane clocks at 57.5 MHz, half the core clock, so that every
front end receives one sample a core cycle (section 13.4). That rate is a
stress of the core logic in simulation, not a timed lane rate.

2.1 Timing modes
----------------

The constraints take their mode from ``SIGNOFF_MODE_NAME``. Sign-off times
``func`` and ``shift``, the two modes that the specification's clock and
port limits name. The hold of ``capture`` is checked by
``make capture-hold`` at the slow and fast corners on sign-off's extracted
parasitics. The flow reads the constraints without a mode and gets
``flow``. The modes are listed in the table.

=========  ==========  =========  ====================  ===================================================
Mode       Clocks      test_mode  scan_en               Crossings between lane and core clocks
=========  ==========  =========  ====================  ===================================================
func       functional  0          0                     8 ns bound, no hold check
shift      tester      1          timed from its port   synchronous 40 ns paths, setup and hold
capture    tester      1          0                     synchronous 40 ns paths, setup and hold
flow       functional  free       free                  8 ns bound, lane to core hold checked as in capture
=========  ==========  =========  ====================  ===================================================

In ``func`` each lane clock is asynchronous to the core. Every crossing
(section 13.3) is bounded to 8 ns without clock latency and has no hold
check.

In ``shift`` and ``capture`` the five clocks are one tester clock. They are
created on their own ports with one period and waveform and without clock
groups, so the paths between lane and core are timed as synchronous paths.
The crossing exceptions must not apply there. A lane clock reaches its
flops through a short local tree (about 0.9 ns at the slow corner), while
the core tree has 1.9 to 2.4 ns of insertion there (R11 and R12; 0.8 to 1.1 ns at
the fast corner), so the lane flops are clocked up to 1.5 ns before the
core flops. A short lane
to core path (a FIFO word into the front end's pair register, a Gray write
pointer into its synchronizer) must meet hold against the later core clock,
or the capture cycle corrupts the response. A hold false path would hide
that miss.

``shift`` holds only ``test_mode``. ``scan_en`` is timed from its port like
the other ports, so its tree to the scan muxes and to the test enables of the
clock gates is signed off, and the capture paths are timed at 40 ns as well.
``capture`` also holds ``scan_en`` at 0. Every port in both modes has 40% of
the period as input and output delay, counted from the mean clock arrival,
except the host port, which has 45% as in ``func``. The falling-edge
capture flops of a lane would take ``scan_en`` half a tester period after
the rising edge that launches it, which after the 16 ns port budget leaves
under 4 ns for its buffer tree. The test protocol therefore changes
``scan_en`` at least one full tester period before the next active edge of
any clock pin, and ``shift`` gives every path from ``scan_en`` two tester
cycles for setup, with hold kept on the launch edge. The scan shift
testbench checks the protocol on its own stimulus.

``flow`` keeps the functional clocks and leaves both test ports free, so that
the flow's hold repair covers the test paths too. The test ports are bounded
to two core periods from the port, and the scan ports have two-cycle setup.
The crossings keep their 8 ns bounds for setup. Lane to core hold is checked
with a minimum delay of 0 that counts both clock latencies, which is the
capture relation at the functional periods, so the flow repairs those paths.
Core to lane paths keep no hold check there, because in capture the core
launches after the lane clock by the same difference.

3. Resets
=========

3.1 Structure
-------------

Each domain has an active-low reset port. A reset is asserted
asynchronously and released through a two-flop synchronizer in the domain
that it clears. The table lists where each reset acts.

=============  ===============================  ===========================================================
Reset          Path                             Acts on
=============  ===============================  ===========================================================
core_rst_n     ``rst_sync`` in core_clk         all core logic (asynchronous assertion)
core_rst_n     ``rst_sync`` in each lane clock  holds the FIFO write side of each lane at zero
laneN_rst_n    ``rst_sync`` in laneN_clk,       ``pair_valid``, the FIFO write enable of lane N
               then ``pair_valid``
laneN_rst_n    ``cdc_sync`` in core_clk,        ``lane_clear[N]``, a synchronous clear of lane N's FIFO read
               as a level                       side, chan_fe and packer, and the abandon input of merge
=============  ===============================  ===========================================================

In the lane domain the lane reset clears only ``pair_valid`` and the
stages of its own synchronizer. The FIFO write pointers take the core
reset alone, so that the core never sees a pointer step of more than one
Gray bit. ``pair_valid`` has no asynchronous reset and takes the
synchronized lane reset at a rising lane clock edge, so that every
write-pointer flop sees the writes stop at the same edge. One pair is
written after the reset asserts, or two where ``pair_valid`` resolves
late. ``lane_clear`` holds the read pointer on the synchronized write
pointer for the whole reset, so these pairs never reach the front end.

The lane reset enters the core as a synchronized level, and the core
logic of that lane is cleared synchronously, so the merge unit, which keeps
running, only sees changes that are timed against core_clk. In
``test_mode`` the reset synchronizers are bypassed and the reset ports act
directly on the flops, and on ``pair_valid`` at the next lane clock edge.

The SRAM contents are not cleared by any reset. A word addressed in the
cycle in which the core reset asserts may be corrupted.

3.2 Lane reset alone
--------------------

A reset of lane N stops its FIFO writes, empties its FIFO and clears its
front end (filter history, baseline sums, raw counters and channel order)
and its packer, including the lane's block queue. The pages open on the lane's
four channels are abandoned as in section 8.5. Samples that reach the lane
pins during the reset are dropped. The other lanes, the merge unit, the
bank controller and the host port run on.

After the reset the lane's front end starts under a provisional channel
order (section 5) and needs a frame before it opens a gate.

3.3 Core reset alone
--------------------

A core reset clears the core domain: the configuration
registers (to the values in the interface specification), the page-valid
map, the pending notices, the pending-write list, the reorder buffer, the
status counters and the transmit index. The FIFO write pointer of each
lane is held at zero, so the lanes drop their samples until the core reset
has been released in each lane domain. Afterwards the front ends start
under a provisional channel order, and each lane opens a gate only at a
frame after a new transmit index.

3.4 Minimum length
------------------

One minimum length applies to all resets: 200 ns with all clocks running
at no less than their functional frequency. The lane reset sets it, because
its effect must cross into the core and come back. The steps are given in
the table, at the slowest functional clocks (core 8.695 ns, lane 20 ns).

=======================================================  ======  ========
Step                                                     Cycles  Time
=======================================================  ======  ========
Sampling and two flops of ``cdc_sync``, lane_clear high  3 core  26.1 ns
Synchronous clear of the lane's FIFO read side, front    1 core  8.7 ns
end and packer, and abandon in merge
Cleared read pointer through the lane's pointer          3 lane  60.0 ns
synchronizer (sampling and two flops)
Total                                                            94.8 ns
=======================================================  ======  ========

The 200 ns minimum is ten lane periods and just over twice the 94.8 ns
chain, which leaves margin for a synchronizer that resolves a cycle late.
A core reset needs less. It clears both FIFO sides at once, and only the
lane copies of the read pointer must flush, which takes three lane periods
(60 ns). The core reset is given the same minimum so that the
resets can be applied together.

After its release, the core logic leaves reset at the second rising edge of
core_clk, and a lane leaves reset at the second rising edge of its clock.

3.5 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset.
``host_in_ready`` is 0 while the core is in reset, ``host_out_valid`` is 0,
a ``tx_valid`` pulse is ignored, and lane samples are dropped while either
the lane or the core is in reset. The exact port behaviour is given in the
interface specification.

4. Units and pipeline
=====================

Samples flow west to east through the units in the table. One module is
one file. SRAMs, clock gates and synchronizers are used only through the
wrappers ``sram_512x64``, ``clk_gate`` (``sg13g2_slgcp_1`` with its test
enable on ``scan_en``), ``cdc_sync`` and ``rst_sync``.

==========  ======  ==============  =========================================================================
Unit        Copies  Clock           Work
==========  ======  ==============  =========================================================================
lane_rx     4       laneN_clk       13 rising and 13 falling capture flops at the pins, the falling ones
                                    on a local clock inverter, one sample pair written per lane cycle
lane_fifo   4       laneN_clk,      8 entries of 26 bits, Gray pointers, two-flop pointer synchronizers
                    core_clk
chan_fe     4       core_clk        one raw sample per cycle for four time-shared channels, raw counter,
                                    gate, two half-band stages, baseline mean and subtraction
packer      4       core_clk        8-sample block assembly per channel at full precision, zero padding
                                    of a short last block, an 8-entry block queue
merge       1       core_clk        page lookup, 136-bit page-valid map, merge reads, unpack, rounded
                                    average, normalizer, 16 exponent registers of 112 bits, notices,
                                    pending-write list
bank_ctrl   1       core_clk        reorder buffer (16 entries by default), two entry ports, per-bank
                                    issue, address compare, two read return ports
bank_if     8       core_clk        issue registers at the SRAM pins, the SRAM (``A_DLY`` and ``A_BM``
                                    tied high, BIST port tied off), read register at ``A_DOUT``
host_port   1       core_clk        packet decoder, configuration registers, page-read sequencer,
                                    pending-notice set, output arbitration and FIFO
tx_port     1       core_clk        latest announced transmit index and its valid flag
==========  ======  ==============  =========================================================================

Each chan_fe passes 13-bit signed samples to its packer. Each packer hands
complete blocks of eight samples to merge, which takes at most one block a
cycle from the four lanes, serving the queues in turn. Merge enters
requests into the reorder buffer of bank_ctrl, which issues them to the
eight bank_if units and returns read data to merge and host_port.

5. Lane receive
===============

A lane carries channels 0 to 3 on successive clock edges: channel 0 and
channel 2 on rising edges, channel 1 and channel 3 on falling edges. The
frame bit is high on the channel-0 sample that follows a fire. A frame bit
is honoured only on a rising-edge sample, where it marks that sample as
channel 0. A frame bit on a falling-edge sample is ignored, and synthesis
removes its capture flop, so a lane has 13 rising-edge and 12 falling-edge
capture flops.

lane_rx forms one pair per lane cycle from the rising-edge sample and the
falling-edge sample that follows it, and writes it into lane_fifo as
``{rise_frame, rise_data[11:0], fall_frame, fall_data[11:0]}``. The core
side reads at most one pair every two core cycles, which matches the lane
rate at 57.5 MHz. Counting the delays of both pointer synchronizers, the
write side sees at most about five entries in use, so the FIFO does not
fill.

After a reset the channel order is unknown until the first frame. The front
end then labels samples by a provisional slot that counts 0, 1, 2, 3 from
the first sample, and forces the slot to 0 at every frame. All per-channel
state (filter history, baseline sums, window counters) is held in a
four-deep rotation that advances with each sample, so a sample always
meets the state of the sample four positions earlier, which is the same
channel. The labels before the first frame therefore do not matter, and the
first fire after a reset already has a baseline and a filter history.

6. Channel front end
====================

6.1 Fire and gate
-----------------

The raw index n of a channel counts its raw samples from the frame. The
frame sample is n = 0 for channel 0, and the channel 1 to 3 samples of the
same four-sample group are also n = 0.

At a frame the lane takes the latest transmit index i from tx_port if its
valid flag is set, that is, if an index has been announced since the last
capture start or core reset. Otherwise the fire is dropped,
``dropped_frames`` counts one for the lane, and no gate opens until the
next frame. Receiver
j = 4 x lane + channel uses the gate of transmitter min(i, j), with start S
and length L (1 to 224), and writes page (min(i, j), max(i, j)). The page is
a merge candidate when j < i, and is written directly when j >= i. Both
passes of a page therefore cover the same samples.

With decimation D (1, 2 or 4), output k (0 <= k < L) is the filter output
at raw index n = S' + k x D, where S' is S with its low log2(D) bits
cleared. A gate is open from its frame until its output L - 1.

6.2 Decimation filters
----------------------

Both decimation stages use the same 7-tap half-band filter, applied
causally. The coefficients are given in the table, in units of 1/32.

========  =====  =====  =====  =====  =====  =====  =====
Tap       0      1      2      3      4      5      6
========  =====  =====  =====  =====  =====  =====  =====
h         -1     0      9      16     9      0      -1
========  =====  =====  =====  =====  =====  =====  =====

Stage 1 works on raw samples x, and stage 2 on stage-1 outputs spaced two
raw samples apart. Both round half up with an arithmetic shift::

    acc1[n] = -x[n] + 9*x[n-2] + 16*x[n-3] + 9*x[n-4] - x[n-6]
    y1[n]   = (acc1[n] + 16) >>> 5
    acc2[n] = -y1[n] + 9*y1[n-4] + 16*y1[n-6] + 9*y1[n-8] - y1[n-12]
    y2[n]   = (acc2[n] + 16) >>> 5

The value at raw index n is x[n] for D = 1, y1[n] for D = 2 and y2[n] for
D = 4. The equations hold at each raw index, across frames, because the
AFE samples continuously and the samples before a frame feed the filter. A
sample before the first sample after a reset counts as 0. y1 lies in
[-2304, 2303] and y2 in [-2592, 2591], both inside 13 bits. The filters
delay the signal by 3 raw samples at D = 2 and by 9 at D = 4, and the gate
is not shifted to compensate.

6.3 Baseline
------------

The baseline window is 2^W raw samples, with W from 3 to 6 (8 to 64
samples) taken from the working register. For each channel an accumulator
sums raw samples. When it has summed at least 2^W samples, the sum is
copied to ``last_sum``, a ``have`` flag is set and the accumulator restarts.
At every frame the accumulator restarts with the channel's sample n = 0 as
the first of a new window, and the baseline of the fire is latched as::

    B = (last_sum + 2^(W-1)) >>> W

If a channel has no completed window since the last reset (``have`` is 0),
its B is 0. ``no_baseline`` counts one for each lane frame at which any of
the lane's four channels has none, dropped frames included. The ``have``
flag is not cleared at a frame or a capture start.

A capture start that changes W leaves the windows running and keeps
``have``. A window in progress ends at the first sample at which it holds
at least 2^W samples, so one that already holds that many ends with the
next sample. A frame that comes before a window started after the capture
start has ended uses a sum of the wrong length, which the interface rule on
the first frame after a capture start excludes (interface specification,
section 3.3).

6.4 Output
----------

The front end subtracts the baseline after the filters, which have unity
gain at DC, and saturates the result to 13 bits::

    sample = sat13(value - B)        range [-4096, 4095]

6.5 Abandoned gates
-------------------

A frame that finds a channel's gate open abandons the page of that gate.
The front end drops the channel's partial block and sends a marker block
with its abandon flag set, which merge handles as in section 8.5. A capture
start closes every open gate, and its pages are dropped as in section 8.6.
A capture start also loads the working configuration from the shadow
registers and clears the transmit index's valid flag.

7. Packer and block floating point
==================================

The packer collects eight output samples of a channel into a block. Block b
of a page holds outputs 8b to 8b + 7, and a page has nb = ceil(L / 8)
blocks. A short last block is padded with zeros. Blocks go to merge at full
precision (8 samples of 13 bits), and merge normalizes them.

Normalization chooses one exponent per block and rounds each sample to an
8-bit mantissa:

* The exponent e is the smallest value from 0 to 5 for which every sample
  s of the block satisfies -128 <= (s >>> e) <= 127. Because samples are
  13 bits, e = 5 always satisfies it.
* Each mantissa is m = sat8((s + r) >>> e), with r = 2^(e-1) for e > 0 and
  r = 0 for e = 0, saturating to [-128, 127]. The rounding can reach 128,
  which saturates (s = 255 gives e = 1 and m = 127).

A stored sample stands for m x 2^e.

Each lane has a block queue of eight entries, which the blocks and abandon
markers of its four channels share. The queue keeps each channel's order
and shows merge the oldest entry that is the head of its channel. When
merge holds a shown block 0 at the pick (section 8.1), the queue marks
that channel and shows the oldest head of another channel instead,
preferring unmarked channels, so that one held page does not stop the
other channels of the lane. A marked channel is passed over until its
head is taken or until no head of an unmarked channel may be shown, when
the marks are cleared. A block 0 is not shown while an older block 0 of
the same page is in the queue, so that two passes of one page on one lane
keep their order. The entry to show next is chosen a cycle ahead. Without
a held head and without marks the queue is taken in the order in which
the entries came.

A completed block that finds the queue full waits in its channel's
assembly register, and a queue that is full while a block waits asks merge
to serve its lane first. The block
is lost if its channel's next sample arrives before the queue takes it,
which at capacity is four core cycles after the block completes.
``lost_blocks`` then counts one. The page keeps the old content of that
block's word and is still announced, unless the lost block is its last
one. A page that loses its last block gets no notice and stays open in
merge on its channel until that channel's next block 0 is taken, a capture
start or a reset of its lane, so a later pass of the page on another
channel waits at the pick until then. Within the frame rule of the
interface specification (section 5) and the traffic limits of section 13.4
no block is lost.

8. Merge
========

8.1 Merge decision and page-valid map
-------------------------------------

Merge keeps a page-valid map of 136 bits. A bit is set when merge takes the
last block of a direct page. Capture start and core reset clear the map,
and an abandoned page has its bit cleared.

A merge candidate is merged when its page's valid bit is set at the time
merge takes its block 0, and written directly otherwise. The whole page
follows that decision.

Block 0 of a page waits at the pick while the page is on the pending-write
list (section 8.4) or open on another channel (section 8.5). The first wait
makes the exponent words that block 0 reads include the previous pass's
final writes. The second keeps two passes of one page from being open at
once, which could announce a page holding words of both. A merge
candidate's block 0 also waits while an older block of its own channel is
in a merge slot, the normaliser or the write stage, because the exponent
words that it reads reload that channel's register (section 8.3). Held at
the read sender instead, such a block 0 would stop the reads of every
lane. The later blocks of block 0's channel wait with it. The queue shows
the heads of the lane's other channels meanwhile (section 7), and the pick
serves the other lanes, so the blocks it waits for can finish.

8.2 Averaging
-------------

Merge writes the blocks back in the order in which it took them. A direct
block is normalized as it stands. For a merged block b, merge reads
the block's mantissa word, rebuilds the stored samples and averages them
with the new ones, rounding half up, before normalizing::

    o[k] = sext(m_old[k]) <<< e_old        e_old = nibble b of the stored exponents
    a[k] = (o[k] + s[k] + 1) >>> 1

8.3 Exponent words
------------------

Merge keeps one 112-bit exponent register for each of the 16 channels,
holding the 28 exponent nibbles of the page that the channel is writing.

* At block 0 of a merged page, merge enters a read of word 28, and of
  word 29 for a wide pass, ahead of block 0's mantissa read. The reads go
  to one bank and return in request order, so the exponents return first.  They are sent only after every older block of the channel has left the
  normaliser and the write stage, because the register is loaded as the
  words return. The hold at the pick (section 8.1) already keeps block 0
  back until then, and the read sender checks the same condition as a
  guard. A last block copies the register into the exponent
  buffer as it leaves the write stage (section 8.4.1), so words waiting
  there do not hold the reads back, and a later pass of their page waits
  at the pick until they have entered (section 8.1).
* At block 0 of a direct page the register is cleared.
* The new exponent of each block replaces its nibble.
* After the last block, word 28 is written from the register, and word 29
  as well for a wide pass or a direct page.

A pass is wide when its last sample is at index 128 or above, so that it
has blocks in word 29. A merged pass that is not wide neither reads nor
writes word 29, which then keeps its stored value. Nibbles of blocks at or
beyond nb are therefore 0 in a direct page and keep their stored value,
which is 0 from the direct pass, in a merged page. Without word 29 the old
mantissa word of block 0 can return in the cycle in which word 28 is loaded,
and it then takes nibble 0 from the returning word.

8.4 Notices and pending-write list
----------------------------------

When merge takes the last block of a page, it sends a notice request for
the page with a flag that says whether the page was merged. host_port keeps
a pending-notice bit and a merged flag for each of the 136 pages. A request
sets the page's bit and ORs its merged flag, so repeated requests for a page
whose notice has not been sent combine into one. host_port sends pending
notices in the order given in the interface specification (section 4.2)
and clears each bit as its notice is sent. Capture start and core reset
clear the set. Merge never waits for the host.

From the pick of its last block until its final write (mantissa and both
exponent words) has entered the reorder buffer, a page is on the
pending-write list. The list is the set of merge slots that hold a last
block, together with the normaliser, the write stage, the exponent buffer
and the request register while they hold a last block or its exponent
words, so it never fills. host_port holds a page read of a listed page
until the page leaves the list.

8.4.1 Write-back
~~~~~~~~~~~~~~~~

Merge holds up to 16 taken blocks in merge slots, from the pick until the
normaliser takes them, and keeps at most 15 merge reads outstanding. The
write stage enters one mantissa word a cycle on merge port 0. When a last
block leaves it, the page's exponent words (word 28, and word 29 for a wide
pass or a direct page) are copied into a one-page exponent buffer, from
which they enter on the ports that the mantissa word and the reads leave
free. Port 0 carries the mantissa word, or else an exponent word, or else a
read. Port 1 carries the second exponent word when port 0 carries the
first, or else a read when one is offered, or else an exponent word. Reads
go ahead of exponent words because a merge slot is freed only once its
reads have returned. A last block leaves the write stage only when the
exponent buffer can take its words, so it waits while both words of the
page before are still in the buffer, or one of them is and a read is
offered. Exponent words can therefore enter after mantissa words of later
blocks. The hold at the pick (section 8.1) keeps every later merge read of
the page behind them.

8.5 Abandoned pages
-------------------

A page is open in merge from the pick of its block 0 until the pick of its
last block. An abandon marker, or ``lane_clear`` for the channels of its
lane, abandons the channel's open page. Merge clears the page's valid bit,
sends no notice for it and counts it once in ``abandoned_pages``. A marker
for a page that has no block taken is discarded and not counted. Blocks of
the page that merge had already taken complete their writes. A page is
therefore not left marked valid with a partial merge, and the next
capture writes it again.

8.6 Capture start
-----------------

A capture start flushes every lane's block queue and assembly registers,
and drops the samples of earlier gates still in the front ends. Merge closes
every page that it has open without setting its valid bit or sending a
notice, and counts each once in ``abandoned_pages``. These counts come
after the capture start has cleared the counters, so they appear in the
status of the new capture. Blocks taken before the capture start complete
their writes and leave the pending-write list as usual.

The valid flag of the transmit index is cleared one edge before these
effects, at the first edge after the packet is transferred, from the
decode of the packet. An index announced at that edge or later therefore
counts for the new capture (interface specification, section 7).

No block of a gate opened before a capture start is therefore taken after
it. A page of the previous capture can neither set a valid bit nor raise a
notice in the new one, where a column fire would otherwise average with
old data.

9. Memory map
=============

The half matrix holds 136 pages (a, b) with a <= b. Each page has 30 words
of 64 bits and lives in one bank. The map is given in the table.

==================  ===========================================
Quantity            Rule
==================  ===========================================
Page index          p = 16a - a(a-1)/2 + (b - a), 0 to 135
Bank                p mod 8
Slot                p div 8, 0 to 16
Address of word w   30 x slot + w, so a bank uses 0 to 509
Words 0 to 27       mantissas of block w, byte i (bits 8i+7:8i) for sample i
Word 28             exponent of block k in nibble k (bits 4k+3:4k), k = 0 to 15
Word 29             exponent of block k in nibble k - 16, k = 16 to 27, bits 63:48 zero
==================  ===========================================

For example page (2, 5) has index 34 and lies in bank 2, slot 4, addresses
120 to 149. Mantissa words of blocks at or beyond nb are not written, and
their content is undefined.

10. Bank controller
===================

The reorder buffer holds ``DEPTH`` requests, 8 by default. The depth is a
parameter from 8 to 24. It was set after the first synthesis, which gave
89,629 cells at 16 entries and 78,969 at 8 (flow synthesis, buffers
excluded, runs R3 and R4). Both counts lie far above the first plan of
31,000 cells, so the smallest depth was chosen and the plan was corrected
to about 79,000 cells. The capacity and short_blocks runs pass at 8
entries with no lost sample. Requests are merge writes, merge reads (exponent or
mantissa words) and host reads. Writes are full 64-bit words.

The buffer obeys the following rules:

#. Two requests may enter a cycle. Merge has priority on both entry ports,
   so it can enter a read and a write in one cycle. A host read takes a port
   that merge leaves free. Merge presents requests only when two entries
   are free. That count is registered, so an entry freed by an issue is
   counted one cycle later. A host read enters only when at least two
   entries stay free after the cycle's entries, so host reads never keep
   merge out of the buffer. The requests entered in one cycle are aged
   merge port 0, then merge port 1, then the host read.
#. On entry, each request's address (bank and word address) is compared in
   the same cycle with every valid entry and with the other new request.
   An entry that issues in the entry cycle is excluded from the compare,
   because a wait on it would never clear. A request never issues ahead of
   an older request with the same address.
#. Merge reads issue in age order among themselves, and so do host reads,
   across all banks, so each requester receives its read data in request
   order. At most one merge read and one host read issue a cycle.
#. Each bank issues at most one request a cycle. A request is ready when no
   older request has the same address. Of its ready merge writes and the
   oldest merge read, if that is ready and in the bank, the bank issues the
   oldest. The oldest host read issues when it is ready and its bank has no
   ready merge request in that cycle. A host read therefore yields only to a
   ready merge request, which never has the host read's address.
#. At most two writes issue a cycle, the two oldest of those that the banks
   pick, because two write-data buses serve the eight banks. A bank whose
   write is not among them issues nothing in that cycle.
#. Read data reaches its requester four cycles after issue (bank issue
   register, SRAM, read register at the SRAM pins, bank mux register),
   tagged with the requester's tag. Each return port carries one word a
   cycle.

11. Test
========

Scan uses mux-D flops in 12 chains. The chain layout is given in the table.

=========  =======================  ==========================================
Chains     Domain                   Content
=========  =======================  ==========================================
0 to 3     lane0_clk to lane3_clk   the whole lane domain, about 250 flops each
4 to 11    core_clk                 the core domain, about 2,530 flops each
=========  =======================  ==========================================

The longest core chain is at most 10% longer than the shortest. The lane
chains are not balanced with them. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. No chain ends on the first stage of a synchronizer. Each
lane chain starts with one rising-edge flop at ``scan_in``, so that the input
has a whole cycle from its launch edge, and the falling-edge capture flops
follow it before the other rising-edge flops, because a falling-edge flop
may feed a rising-edge flop in the same shift cycle but not the reverse.
The first falling-edge flop takes its bit in the same cycle as the
rising-edge flop ahead of it, so a lane chain of n flops shifts in n - 1
cycles. Clock gates are opened by ``scan_en``. The scan shift simulation
flushes every chain. The timing of shift and capture is given in
section 2.1.

12. Floorplan and clock trees
=============================

12.1 Floorplan
--------------

The outline is 4:1 with the long side east-west, sized at the RTL freeze
of revision 2.0 (section 13.7). The SRAMs form two rows of four. The north
row is placed in R0 with its pins facing south, the south row in MX with
its pins facing north, so all SRAM pins face the logic band between them.
With 40 um halos the band is 1,288.98 - 2 x 191.34 - 2 x 40 = 826 um high.
A channel crosses both rows at the middle of the strip, with one SRAM
column west of it and three east of it, so that core_clk enters at the
middle of the south edge. The channel is 213 um wide and centred on the
die's middle. The first east column stands at the channel, the last is
flush with the core's east edge, and the middle one halfway between them,
which leaves gaps of 74 um between the east columns and a west end of
1,679 um. The column positions are given in the table.

=========  ======================  ===========================================
Column     x (um)                  Content
=========  ======================  ===========================================
west end   9.60 to 1,688.48        lane pins, lane_rx, lane_fifo, chan_fe, packer
0          1,728.48 to 2,512.96    banks 0 (north) and 1 (south)
channel    2,512.96 to 2,726.40    core_clk at x = 2,619.84, host, test and scan pins
1          2,726.40 to 3,510.88    banks 2 and 3
2          3,585.12 to 4,369.60    banks 4 and 5
3          4,444.32 to 5,228.80    banks 6 and 7
=========  ======================  ===========================================

The table gives the positions that ``flow/floorplan.py`` asks for. The
macro placement moves each SRAM by up to a track to align its pins, which
on this outline is 0.42 um east for every column (x = 1,728.90, 2,726.82,
3,585.54 and 4,444.74 um in the final databases of R29 and R30, the
release runs of releases 2.1 and 2.2), so the channel between the SRAMs is 213.44 um wide.

On release 1.0's outline, 5,021.76 um long, the east columns stood 20 um
apart and the channel was what they left, 213 um. On revision 2.0's
outline the same rule left a channel of 431 um, which moved the east
columns 218 um east while the west column stayed, and the bank
controller's paths to banks 0 and 1 then set a placed slack of -0.63 ns
(run R27, run records, record 2.37). The channel therefore keeps its
width of 213.12 um, and the gaps between the east columns take the
outline's extra width.

Every bank carries the same share of the traffic, because page p lies in
bank p mod 8 and the pages of a fire have consecutive indices. The banks are
therefore assigned in order along the strip, the even bank of each column
north, so that each pair's read-return and write wires run together to the
bank controller. The south edge of the channel carries core_clk at its
centre, with the reset, test and host input pins and all scan pins to the
west of it and the host output pins to the east. The transmit port enters
at the channel's north mouth. Soft blockages keep both channel mouths free
for the pin routes.

The placer puts the lane units at the west end in lane order, the front
ends and packers east of them, merge in the band from the packers to the
east columns, host_port at the channel, and each bank_if along its SRAM's
pin edge. The bank controller itself is placed near the east end of the
band, at the centre of gravity of the bank interfaces it drives, six of
which lie east of the channel. A placement region cannot hold it at the
channel, because synthesis flattens its logic and only its registers keep
their hierarchical names, and the placer treats a region as a fence for
its members. The bank controller's paths to the west banks are one-cycle
paths of up to 3 mm and are timed as such.

The power grid uses Metal1 rails, Metal5 straps across the SRAMs' Metal4
supply pins and TopMetal1 straps, which are the block's supply pins.
TopMetal2 belongs to the chip grid. The IR analysis feeds the TopMetal1
straps where the chip's TopMetal2 straps cross them, at an assumed 150 um
pitch. Signals route on Metal2 to Metal5.

Every SRAM pin net carries an ``sg13g2_antennanp`` diode, placed before
global routing: in front of each SRAM input pin just outside the halo, and
next to each gate that an SRAM output drives. The kit's SRAM abstract
gives each input pin a gate area of 0.20085 um2, which the router's antenna
repair and sign-off's antenna check read, so the diodes are placed by
design beside that check rather than in place of it. The ECO stage adds a diode where its repair splits
such a net. The kit's own antenna deck and a stricter copy of it, which
counts a diode only where it sits on the net as the ratio is taken, run on
the final GDS as the project's further checks of these nets (``make antenna-check``
and ``make antenna-strict-check``; a marker of the stricter copy up to a
tenth over its limit may stand). Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, 35.5 and
17.9 fF each, typical models at 1.2 V, an estimate from the cells'
schematic) are placed before detailed routing where the placement estimate
of the static drop is highest, up to 1,000 pF. The clock network draws
about 0.64 nC a cycle (88 mW of R9's 193 mW typical power estimate), half of
it on each edge. At a 5% droop the decap supplies 60 pC, about a fifth of
one edge's charge, close to where it is drawn. With the shallower tree of
R10 the clock network's estimate fell to 46.7 mW (0.34 nC a cycle), and with
R11's balance, which resized many tree buffers down, to 30.1 mW
(0.22 nC a cycle), so the same decap holds about half of an edge's
charge. Fill cells go in
after routing and hold no decap, since decap cells placed as fill broke
M1.b next to routed wires.

12.2 Clock trees
----------------

The core clock tree must reach every register and SRAM clock pin within
2.7 ns with at most 0.6 ns of skew at the slow corner, and the skew limit
also holds at the fast corner. The SRAM clock pins are counted in the skew.
Each lane tree is local to the west edge (section 13.3).

The core tree is built by the flow's own script from the sinks up, eight
loads a node, so that every register, SRAM clock pin and clock gate sits at
the same depth. The levels are given in the table.

=======  ======================================================  ==============
Level    Nodes                                                   Cell
=======  ======================================================  ==============
root     one buffer next to the core_clk pin                     sg13g2_buf_16
3 to 5   buffers over up to 8 nodes of the level below           sg13g2_buf_16
2        clock gates, and plain buffers in place of a gate       sg13g2_slgcp_1,
         over up to 8 ungated leaf buffers                       sg13g2_buf_4
1        leaf buffers over up to 8 register or SRAM clock pins   sg13g2_buf_8
=======  ======================================================  ==============

Every clock gate of more than 16 registers, or of more than 8 that span
over 150 um in x or y, is cloned first, each clone next to its share of
the registers and with the same clock, enable and test enable, so that a
gate drives one or two leaf buffers close to it. A gate cell has one size,
and a clone whose two leaves stood far apart was the tree's latest branch
on the routed layout of R20 (run records, record 2.30). Each group is found
by splitting the bounding box of its nodes across its longer side into
near-equal shares, and its buffer stands at the group's centre. A balancing
step then times each leaf's sinks from placement, with clock wires at
Metal4, and mends a leaf whose mean arrival is more than 60 ps from the
median: a late leaf or level-2 buffer is resized, an early leaf gets a
chain of ``sg13g2_buf_2`` in front of it. The tree builder builds the lane
trees only. No tree node drives more than eight loads, and the flow stops
if one does, since the tree is not edited after timing repair.

The placement estimate does not give the routed tree's balance: R10's tree,
balanced within 60 ps by the estimate, spread over 0.828 ns once routed
(run records, record 2.15). The ECO stage therefore balances the tree again
on the extraction of the routed layout at the slow corner, before its
repairs, by resizing tree buffers only. A resized buffer keeps its nets, so
every net keeps its extracted parasitics and each step is timed exactly;
an added buffer would leave its nets to a placement estimate. First, each
buffer above a sink later than the 99th percentile of all sinks tries every
size, deepest first: a leaf under a clock gate takes a smaller size, which
unloads the gate, and a pad buffer a larger one. Then, level by level from
the root, each buffer whose latest sink is more than 60 ps before the
latest sink of the tree takes the smallest size that keeps its latest sink
at or before that sink and the slew at its loads within 0.7 ns. The
resized buffers' nets are routed again with the ECO's other changes, so
the table's cells are those before this step. No buffer is added or moved
by it. Signoff holds the clock-pin slew to 150 ps at the typical corner,
so the sinks under a resized buffer are held to 0.20 ns at the slow corner
(run records, record 2.16). On R11 and R12, release 1.0, the tree spans
1.895 to 2.409 ns at the slow corner (skew 0.514 ns) and 0.849 to 1.072 ns
at the fast corner (0.223 ns), with 141.7 ps of clock-pin slew at most at
the typical corner. On R26, release 2.0, it spans 1.950 to 2.462 ns at the
slow corner (0.512 ns) and 0.911 to 1.156 ns at the fast corner (0.245
ns), with 135.7 ps of clock-pin slew at most (run records, record 2.36).
On R29, release 2.1, it spans 1.937 to 2.335 ns at the slow corner (0.398
ns) and 0.918 to 1.099 ns at the fast corner (0.181 ns), with 137.0 ps of
clock-pin slew at most (run records, record 2.39). On R30, release 2.2,
it spans 1.923 to 2.338 ns at the slow corner (0.415 ns) and 0.893 to
1.091 ns at the fast corner (0.198 ns), with 139.1 ps of clock-pin slew at
most (run records, record 2.40).

Resizing cannot slow a leaf that is already the smallest buffer, and on
R23's routed layout the worst setup path was captured under such a leaf,
below a clone of merge's pick gate, 0.437 ns before its launch (run
records, record 2.32). The ECO stage's second round therefore moves the
clocks of the endpoints under 0.10 ns of setup slack at the slow corner
before it sizes their data paths (``flow/eco_skew.tcl``). For each such
path it takes the tree cells below the branch point that launch and
capture share, up to three on each side from the register: a capture-side
buffer is made one size slower, down through ``sg13g2_buf_1`` to the kit's
delay cells ``sg13g2_dlygate4sd1_1`` to ``sd3_1``, and a launch-side
buffer one size faster. The resized cell keeps its nets, so each step is
timed on the extraction. A step is kept only if the sum of the shortfalls
under 0.10 ns falls by 1 ps or more, the worst setup slack does not fall,
the worst hold slack at the fast corner stays at or above the round's
0.03 ns hold margin (or no worse, where it was under it), no sink under
the cell moves past the tree's latest or earliest sink, and the slews stay
within the balance's limits; otherwise the cell goes back to its size.
The tree may so hold delay cells in its lowest three levels. The round's
sizing repair then aims at 0.12 ns of setup slack, since at 0.03 ns it
left the two worst endpoints of R28 on weak fanout buffers (run records,
record 2.38).

The tree builder's own H-tree put a buffer at each branch point it kept.
R9's register tree was 14 buffers deep, with nodes of 16 loads where four
unbuffered levels met, which the ECO stage then split. Held to eight loads
a node it grew to 18 levels. The tree above is six cells deep. The
measured insertion and skew are given in the run records.

The scan enable reaches about 22,400 pins (every scan flop's SCE pin and
every clock gate's test enable). Its net is taken from the placer's repair
buffers and rebuilt as a balanced tree by the same splitting, eight loads a
node, in five levels from ``sg13g2_buf_2`` at the leaves to
``sg13g2_buf_16`` at the top.

13. Sizes and margins
=====================

13.1 Core period
----------------

The core period is set by the SRAM read. The SRAM datasheet (Timing
Characteristics) gives 6.48 ns from clock to data out at the slow corner.
The read register sits at the ``A_DOUT`` pins, and the bank mux gets a
cycle of its own. The budget of the read cycle is given in the table.

===========================================  ==========
Item                                         Time
===========================================  ==========
Period (115 MHz)                             8.695 ns
SRAM clock to data out, 6.48 ns x 1.05 OCV   -6.804 ns
Setup uncertainty, 3% of the period          -0.261 ns
Read register setup and wire                 -0.25 ns
Left for local skew and margin               1.38 ns
===========================================  ==========

A bank mux and up to 1.6 mm of wire do not fit in 1.38 ns, which is why the
mux has its own cycle. The 1.38 ns must also cover the skew between an
SRAM clock pin and its read register, which sit in one leaf cluster.

13.2 SRAM input hold
--------------------

The SRAM's slow-corner Liberty asks for 1.0 to 1.2 ns of hold on its data,
address and enable inputs at realistic slews, and about 0.5 ns at the fast
corner. The issue registers sit at the SRAM pins, so hold repair adds about
two ``sg13g2_dlygate4sd3_1`` cells to each timed input. Each SRAM has 76
timed inputs (64 data, 9 address and 3 enables), because ``A_BM``,
``A_DLY`` and the BIST port are tied. That gives 8 x 76 x 2 = about 1,200
delay cells (0.02 mm2), which are not part of the 79,000 cells of
synthesis.

13.3 Lane capture window
------------------------

At the block pins, data and frame are valid from 1.8 ns before to 1.8 ns
after each lane clock edge. The window gives the capture flop the budget
in the table, with the flop figures taken from the slow and fast corners'
standard-cell Liberty at sharp slews.

=========================  ==========================================  ==========
Side                       Arithmetic                                  Data path
=========================  ==========================================  ==========
Setup                      1.8 - 0.6 uncertainty - 0.34 flop setup     at most 0.86 ns slower
                                                                       than the clock path
Hold                       1.8 - 0.05 uncertainty - 0.05 flop hold     at most 1.70 ns faster
                                                                       than the clock path
=========================  ==========================================  ==========

The lane clock therefore reaches its 26 capture flops through one buffer
level placed within 60 um of the pins, and each data pin reaches its two
flops through one buffer. Both paths are about 0.5 ns and scale alike
between corners. The local inverter of the falling-edge flops is part of
their clock path and uses hold budget, not setup budget. The 13 data paths
of a lane lie within 1.0 ns of each other, pin to capture flop.

Every crossing between domains is a Gray pointer, FIFO data qualified by a
synchronized pointer, a reset or a synchronized level. Within each lane
clock the lane reset crosses into the FIFO write side through
``pair_valid`` alone (section 3.1). In ``func`` each is
bounded by 8 ns of delay, under the shorter period of the two clocks. In the
test modes they are synchronous paths (section 2.1).

13.4 Bandwidth
--------------

The AFEs deliver 16 x 25 MS/s = 400 MS/s, which is 400 / 115 = 3.48 samples
per core cycle. At capacity the lanes run at 57.5 MHz and deliver
4 x 2 x 57.5 = 460 MS/s, or 4.0 samples per core cycle, which is the front
ends' limit of one sample a cycle each. A channel then completes a block
each 8 x 4 = 32 core cycles (36.8 cycles at 50 MHz), and the 16 channels'
blocks arrive within about 5 cycles of each other.

The worst load on the reorder buffer comes from the fire of transmitter 15
at D = 1 with 224-sample gates, which merges 15 pages and writes one
directly. A merged block costs one read and one write, a direct block one
write. A merged page adds reads of words 28 and 29 at block 0, and each
page adds writes of both words after its last block, so the exponent
traffic is concentrated at the start and end of a page. The table gives the
entries per block period at capacity, against 2 entry ports x 32 cycles =
64.

======================  ===========  ======  =======  ==========
Block period            Merge reads  Writes  Entries  Port load
======================  ===========  ======  =======  ==========
Blocks 1 to 26          15           16      31       48%
Block 0                 45           16      61       95%
Block 27 (last)         15           48      63       98%
Whole page, 28 periods  450          480     930      52%
======================  ===========  ======  =======  ==========

The worst period is therefore 63 of 64 entries, at the last block. The
merge read return port carries one word a cycle, 32 a period, so the 45
reads of block 0 exceed it by 13. They are carried into the period of
block 1, which then needs 28 of its 32 read slots, and 60 of 64 over the
two periods (94%). The 13 reads wait in the reorder buffer and the block
queues, which is what the capacity and short_blocks runs measure.

A fire puts at most three of its 16 pages in one bank, so a bank sees at
most 3 x 4 = 12 accesses in a period, against 32. Host reads use the entry
ports that merge leaves free: 33 in an ordinary period, 3 at block 0 and 1
at the last block. Over the 896 cycles of a fire that leaves 1,792 - 930 =
862 entries, against the 480 reads that fetch the fire's 16 pages.

The per-fire cost for transmitter 15 is 31 nb + 62 entries and
15 nb + 30 merge reads when the passes are wide (section 8.3), and
31 nb + 32 entries and 15 nb + 15 merge reads when they are not. At 2
entries and 1 merge read a cycle, a fire therefore needs at least
15.5 nb + 31 or 15.5 nb + 16 core cycles of entry-port time on average.
Its gate lasts 4 D L core cycles at capacity, which covers that time for
L = 8 and L of 12 or more at D = 1, 4 or more at D = 2 and 2 or more at
D = 4. Gates of 1 to 7 and 9 to 11 samples at D = 1, 1 to 3 at D = 2 and
1 at D = 4 cost what a gate of one or two blocks costs in less time, so
their frames must be spaced as those gates are. The interface rule asks
for frames at least 12 sample groups apart for every gate (interface
specification, section 5), which gives 48 cycles for the 31.5 or 47 that
such a fire needs. A frame that comes sooner is dropped and counted, and
a fire before it whose gates have closed loses nothing.

With frames spaced by the gate, the periods of the table come together at
the end of a page, and two loads set the merge unit's structure.

* Gates of 9 to 16 samples at D = 1 with frames 12 groups apart. A fire of
  transmitter 15 needs 94 entries and 45 merge reads in 48 cycles, 98% of
  the entry ports and 94% of the read port, and a fire of one block a page
  comes no closer. No period in between takes up a shortfall, so both
  ports must carry a request in nearly every cycle. The write stage
  therefore enters one mantissa word a cycle and puts the page's exponent
  words on ports left free (section 8.4.1), the read sender passes a
  direct block in the cycle that it reaches it, and 16 merge slots with up
  to 15 outstanding reads keep the reads ahead of the write stage.
* Gates of 8 k + 1 samples with frames spaced by the gate. The last two
  blocks of every channel complete one sample group apart, so 32 blocks
  arrive within about ten cycles while merge takes one a cycle, and a
  channel's next sample comes four to eight cycles after its last block.
  Each lane's queue must hold the last two blocks of its four channels,
  which sets the queue at eight entries. For 129-sample gates, blocks 15
  and 16 and the next page's block 0 then need 155 entries and 75 reads
  in 44 to 48 cycles. The excess is carried into the next two block
  periods, which leave 33 entries and 17 reads each, and waits in the
  queues and merge slots meanwhile.

Release 1.0, whose write stage took a cycle for each block and one more
for each page and whose queues had four entries, lost blocks at both
loads (run records, section 2.20). A third load sets the queue's order.
Two transmitters that fire in turn and share a page on one lane, such as
14 and 15 with page (14, 15) on lane 3, make each pass of that page wait
at the pick for the one before. With 9-sample gates 12 groups apart the
pass before is still on the pending-write list when the next block 0
reaches the head, and a queue taken strictly in order then stops all four
channels of the lane and loses blocks at the next fire. The queue
therefore shows the other channels' heads while one is held (section 7,
run records, section 2.24). With frames at exactly 12 groups the load also
needs the read sender to go on while a channel's previous exponent words
wait in the exponent buffer (sections 8.3 and 15.5).

The testbench prints ``samples_per_cycle``, the samples accepted by the
front ends per core cycle in the run's steady window, and ``lost_samples``,
the in-gate samples that never reach a page. The capacity run, with host
reads running, must show at least 3.96 and 0.

13.5 Notice latency
-------------------

The notice latency is counted from the core cycle in which a page's last
output sample is valid at the packer input to the cycle in which
``host_out_valid`` is high with the page's notice, without contention. The
specification's limit is 18 cycles. The stages are given in the table.

==================================================  =====
Stage                                               Cycle
==================================================  =====
Last sample valid at the packer input               0
Last block complete in the assembly register        1
Block at the head of the lane's queue               2
Merge pick register, page lookup                    3
Notice request to host_port                         4
Pending-notice bit set                              5
Notice in the output register, host_out_valid high  6
==================================================  =====

The planned latency is 6 cycles, 12 below the limit. The testbench measures
8 cycles on release 1.0 and on revision 2.0 (``packer_notice_latency_cycles``,
section 15.2), so the RTL takes two stages that the table does not list; which two
was not traced here. The measured figure is 10 below the limit. A notice
does not wait for the page's writes, which the pending-write list covers.
When a fire ends 16 pages within a few cycles, merge takes one block a
cycle and the notices leave one a cycle, lowest index first, so the last
notice follows the first by about 16 cycles. That case has contention and is outside the limit. The
interface specification (section 2.4) gives the fixed delay from the lane
pins to the packer input, so the latency can be measured at the pins.

13.6 Transmit index timing
--------------------------

A frame takes the transmit index in stage 1 of its front end at most about
9 core cycles after it reaches the lane pins. That is one lane period until
its pair is written (2.3 core cycles), three core edges to the pair
register (interface specification, section 2.4), one edge to stage 1 and up
to two edges of FIFO backlog. The interface rule places ``tx_valid`` at
least 32 core cycles after the previous fire's frames reach the pins, which
covers that delay with margin, and before the next fire's frames, which
reach the front ends later than ``tx_valid`` reaches tx_port.

13.7 Outline
------------

The outline is estimated from the SRAM area and a cell-area estimate, at
52% starting utilization (cells and macros over the core area).

===========================================================  =============
Item                                                         Area
===========================================================  =============
SRAM, 784.48 x 191.34 um, 8 of them                          1.20 mm2
Flops, about 12,000 at 63.5 um2 (``sg13g2_sdfrbpq_1``)       0.76 mm2
Other cells, about 19,000 at 11 um2                          0.21 mm2
Total                                                        2.17 mm2
Core at 52%, 2.17 / 0.52                                     4.18 mm2
===========================================================  =============

A 4:1 core of 4.18 mm2 is 4,087 by 1,022 um. These planning figures were
estimates. Synthesis gave far more cells than planned (section 10), and the
floorplan is sized from the synthesized cell area instead.

The RTL is frozen at the design of this revision. Its last change came
after the first sign-off runs (R5 to R7 in the run records): sign-off's rtl
check passed on R7's placed netlist (21,258 of 21,258 registers) and
failed from the clock tree on, downstream of registers that synthesis had
merged with an equal one. The RTL now keeps one register of each such set:

- merge's pick stage takes the lane of its block from the arbiter's last
  grant (``last_lane_q``), which was loaded with the same value in the same
  cycle;
- the exponent load reads the averager's slot (``average_slot_q``), which is
  the returned word's slot one cycle later, as the load's own copy was;
- each lane FIFO pointer keeps its top binary bit in its Gray register
  only, since the top bits of a binary count and of its Gray code are equal;
- the decimation setting that every front end delayed by three core cycles
  for its output select is delayed once at the top for all four lanes.

The bench (19 of 19 items), coverage (99.9% of lines, 98.8% of branches)
and mutants (27 of 30 and 18 of 20 caught) pass on the changed RTL (runs
bench_fix and covmut_fix). Its synthesis (run R9) gives 156,158 cells, or
79,082 without buffers, of which 21,258 are flops, as before the change.
The floorplan counts the scan flops and the tie cells of the flops without
a reset and leaves the synthesis buffers out. At 52% starting utilization
on a 4:1 outline, with the die and core snapped to the site and row grid,
this gave the outline of releases 1.0 and 2.0: a die of 5,021.76 x
1,258.74 um (6,321,090 um2) with a core of 5,002.56 x 1,236.06 um at
(9.60, 11.34) um.

Revision 2.0 changes the RTL of the packer, the merge unit, the channel
front end and the top (sections 7, 8.4 and 13.4, and the frame rule of the
interface specification, section 5), because release 1.0 lost blocks at
loads that section 13.4 counts as sustained. The block queue's order
(section 7) was changed after a design review of the revision, and the
read sender's hazard (section 8.3) and the hold at the pick (section 8.1)
after the loads at the least frame spacing. Its synthesis gives 184,016
cells, or 91,496 without buffers, of which 24,194 are flops, 2,936 more
than at release 1.0. That is over a tenth of the
registers, so the change is made in the RTL and the whole flow, not as an
ECO on the routed layout (run records, sections 2.21, 2.24 and 2.28). The
RTL is frozen again at revision 2.0 with these changes. Release 2.0 kept
release 1.0's outline, so its starting utilisation rose to 56.7% against
the 52% at which that outline was sized (run records, record 2.28).

The project's four-state reset simulation (``make four-state``) compiles
the RTL with Icarus Verilog, which revision 2.0's RTL did not pass: merge
read twelve stage registers in the pick's hold before their declaration,
and the packer indexed the outer dimension of its packed age and pair
matrices with loop variables, which Icarus does not take (run records,
record 2.34). Merge now declares those registers ahead of the hold, and
the packer builds its pair matrices and the age matrix's rows in generate
loops and reads the age and pair matrices in its choice function through
flat copies. These are changes of text, not of function: an equivalence
proof of each module against its form at 4f19f96 (Yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct``) proved 4,110 and 8,619 equivalence
points with none unproven. Synthesis maps the changed text differently:
183,141 cells (91,176 without buffers), with the same 24,194 flops, where
the text of 4f19f96 gave 184,016 (91,496). The RTL freeze stands with
this change.

Since the outline is sized at the RTL freeze, release 2.1 lays revision
2.0 out on an outline of its own, derived by ``flow/floorplan.py`` in the
same way from the flow's synthesis of this text: 2,293,224 um2 of cells
with the scan flops and the tie cells, and 1,200,819 um2 of SRAMs, at 52%
on a 4:1 outline snapped to the site and row grid. The outline is given in
the table, and the locked die area is at most 6,875,000 um2.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die                    5,239.68 x 1,311.66 um
Die area               6,872,679 um2
Core                   5,220.48 x 1,288.98 um at (9.60, 11.34) um
Starting utilisation   51.9% (``flow/floorplan.py``), 52.1% (floorplan check, R29 and R30)
=====================  ==========================================

Revision 2.1 is revision 2.0 with three mends: the transmit index flag is
cleared from the decoded capture start (section 8.6), a lane reset stops
the lane FIFO's writes at a lane clock edge (section 3.1), and merge's
round robin selects with an unsigned index. Its synthesis in run R30,
release 2.2, gives 183,046 cells, or 90,802 without buffers and ties, with
the same 24,194 flops (sign-off's size check), and ``flow/floorplan.py``
derives the same outline from it, so release 2.2 keeps release 2.1's
outline, SRAM positions and pins.


14. Model-checking results
==========================

The ordering rules of the bank controller and of merge's page pipeline were
checked with two rumur models before their RTL was written, the order of a
lane's block queue with a third model after its RTL, and the hold at the
pick for a channel's older blocks (section 8.1) with a fourth. The models
advance one core cycle per rule, with every input of that cycle chosen
freely. ``make model`` runs them with a limit of 300 s a run. Each rule
that a model found necessary is also run with the earlier rule in its
place, and that run must fail with the recorded counterexample. The
models, their traces and the run script are described in
model/murphi/README.rst (Murphi models of the bank controller ordering),
whose section 4 numbers the counterexamples 4.1 to 4.16. The design review
lists the first eight as M1 to M8, the lane queue model answers W10, and
the channel hold model answers Y2.

14.1 Models
-----------

The request model (``requests.m``) holds the reorder buffer, one SRAM bank
per bank index, the 4-cycle read return and both requesters. It has 2
banks, 3 addresses, 5 buffer entries and 2 read tags per requester, the
smallest size at which the rules collide. It checks same-address order,
read data, tag ownership, the wait counts and deadlock, the last as some
entry issuing in every cycle in which the buffer is occupied.

The merge pipeline model (``merge_pipeline.m``) holds one page of two
blocks, written directly by one channel and merged by another on a second
lane. Each lane has a one-entry block queue and its assembly register.
The model contains the pick, the merge decision, the exponent reads and
register, two merge slots, write-back, the one-page exponent buffer, the
valid bit, the notice set, the pending-write list with host_port's
registered query, the page's bank with a 4-entry reorder buffer, and
abandon by a frame, a lane reset and a capture start. The head slot stands
for the normaliser and the write stage, and it leaves when its mantissa
word enters. A last block's exponent words then wait in the exponent
buffer and enter in any later cycle with free ports, which covers the port
rule of section 8.4.1. A page is listed while a slot holds its last block
or the exponent buffer holds its words. Data is replaced by the identity
of the pass that wrote it. The model checks that a valid page holds one
pass, that a merged block is unpacked with its own pass's exponent, that a
read after a notice sees the final page, that no pass of an earlier
capture completes after a capture start, the ownership of read returns,
and that the pipeline can drain from every state.

The lane queue model (``lane_queue.m``) holds one lane's block queue as
the packer builds it (section 7), with 3 channels, 4 entries and 2 pages:
the entries and their age matrix, the shown register, the marks and the
choice of the next entry. Of merge it holds the registered page compare
with its new-head rule, the pick register, the open page of each channel
and the hold (section 8.1). The pages held by the pending-write list or by
a pass open on another lane are chosen freely in every cycle. It checks
that no entry is taken ahead of an older entry of its channel, that the
passes of a page leave in the order of their block 0s, that a block 0 is
taken only after its own compare, that the age matrix matches the order
of arrival, and that a free head of another channel waits at most 6
cycles while no page is newly held.

The channel hold model (``channel_hold.m``) holds one channel whose blocks
of two pages can be in merge at once, each pass direct or a merge
candidate. It follows merge from the pick to the reorder buffer as the RTL
has it: the pick register, the registered compare with ``pick_hit``, three
merge slots, the read sender with ``send_hazard``, the normaliser, the
write stage, the channel's exponent register, the exponent buffer with the
port rule of section 8.4.1, and one bank per page. A second run adds
blocks of other lanes. It checks that the read sender never holds a block
0's exponent reads, that a merged block is unpacked with the exponent of
the pass that wrote its old word, that a last block's exponent words hold
only its own pass's nibbles, that a settled valid page holds the pass that
completed it, and that no reachable state is stuck.

14.2 Results
------------

The runs were made with rumur 2025.02.02 and gcc 12.4.0 on 4 threads, on
a machine shared with other runs, so the times are long by an unknown
amount. Their results are given in the table. Each variant restores one
earlier rule and must fail with its case. The state counts of failing
variants vary between runs, because the search is multi-threaded.

============================  ==========================  ==========  =========  ======
Run                           Rule changed                Outcome     States     Time
============================  ==========================  ==========  =========  ======
requests                      none                        pass        1,884,640  148 s
requests_yield_any            yield to any request        case 4.1    259        0 s
requests_yield_other_address  yield to another address    case 4.2    1,010      0 s
requests_compare_sees_issue   compare sees the issue      case 4.3    66         0 s
merge_pipeline                none                        pass        90,396     99 s
merge_no_hold                 no block-0 hold             case 4.4    47,583     9 s
merge_hold_listed             hold while listed only      case 4.4    30,585     6 s
merge_hold_open               hold while open only        case 4.5    407,046    103 s
merge_hold_slots_only         list without the exponent   case 4.8    230,040    52 s
                              buffer at the pick
merge_no_host_hold            no page-read hold           case 4.6    657        0 s
merge_no_flush                no capture-start flush      case 4.7    652        1 s
channel_hold                  none                        pass        705,641    30 s
channel_hold_other_lanes      none, other lanes added     pass        2,135,558  119 s
channel_no_hold               no hold for the channel     case 4.13   912        0 s
channel_hold_slots_only       hold over the slots only    case 4.14   22,978     1 s
channel_pick_hit_page_only    ``pick_hit`` without the    case 4.15   5,952      0 s
                              channel term
channel_no_hold_no_guard      neither the hold nor the    case 4.16   42,906     1 s
                              exponent-read guard
lane_queue                    none                        pass        995,115    136 s
queue_same_page_heads         same-page rule over heads   case 4.9    355,272    25 s
                              only
queue_marks_kept              marks kept while any        case 4.10   873,232    83 s
                              unmarked entry is queued
queue_switch_not_new          a head of another channel   case 4.11   15,016     1 s
                              not counted as new
queue_switch_own_channel      switch to the held          case 4.12   233        0 s
                              channel's own next entry
============================  ==========================  ==========  =========  ======

The channel hold rows come from a later run of ``make model`` on 2
threads (``MODEL_THREADS=2``), in which the request model took 271 s of its
300 s limit and every other run ended as in the table. A second such run
beside a routing run cut the lane queue model off at the limit, and that
model passed alone on 4 threads (run records, section 2.31).

In an earlier run, about 20 s of the merge model's 81 s were the search
and the rest the liveness proof. The merge model also passed once with
two queue entries per lane (380,612 states, 464 s) and once with three
merge slots (211,446 states, 216 s). These runs are not part of
``make model``, since the first exceeds the limit.

In case 4.8 a direct pass's last block leaves its slot when its mantissa
word enters, and its exponent words wait in the exponent buffer. With the
hold at the pick counting only the slots, the next pass's block 0 is taken
and merged. Its reads of words 28 and 29 enter ahead of the waiting writes
and return the exponents of the capture before, so block 0 is unpacked with
the wrong exponent. The shortest trace of case 4.5 now has the same form,
with a direct first pass on the same channel.

14.3 Rules decided
------------------

The rules that the models decided are listed in the table. A rule marked
found was needed for the checks to pass. A choice is one the models had to
make, and the RTL must follow it. Each rule is specified in the section
given.

==========================================================  ==============  ============
Rule                                                        Basis           Section
==========================================================  ==============  ============
A host read yields only to a ready younger merge request    found, 4.1 4.2  10
The entry compare excludes an entry that issues in the      found, 4.3      10
same cycle
Block 0 of a page waits at the pick while the page is on    found, 4.4 4.5  8.1
the pending-write list or open on another channel, and
the pick serves the other lanes meanwhile
The pending-write list holds a page while its exponent      found, 4.8      8.4
words wait in the exponent buffer, as well as while a
slot holds its last block
Capture start flushes the block queues and assembly         found, 4.7      8.6
registers, and merge closes its open pages without valid
bit or notice
A read issued after a notice sees the final page only       found           interface 7
until the page's next pass takes its block 0
Host reads issue in age order across all banks              choice          10
Entries of one cycle are aged merge port 0, merge port 1,   choice          10
then the host read
Merge writes blocks back in pick order                      choice          8.2
A last block leaves the write stage only when the           choice          8.4.1
exponent buffer can take its words
Words 28 and 29 are read once the channel's older blocks    choice          8.3
have left the normaliser and the write stage, and loaded
as they return
A block 0 of a lane's queue is not shown while an older     found, 4.9      7
block 0 of its page is anywhere in the queue
The marks clear when no unmarked entry other than the       found, 4.10     7
shown one may be shown
Merge counts a head of another channel as new, so that it   found, 4.11     8.1
is compared before it can be taken
After a hold the queue switches only to an entry of         found, 4.12     7
another channel
A merge candidate's block 0 waits at the pick while an      found, 4.13     8.1
older block of its channel is in a slot, the normaliser     to 4.15
or the write stage, and ``pick_hit`` holds it while the
pick register holds a block of its channel
With that hold the exponent-read guard never acts, and      found, 4.16     8.3
without either a block is unpacked with another page's
exponent
==========================================================  ==============  ============

Case 4.6 confirmed that a page read must be held while its page is on the
pending-write list (section 8.4), and that the registered query of the list
is safe. The exponent-read hazard of section 8.3 does not wait for words in
the exponent buffer or the request register, so in the RTL only the hold at
the pick stops case 4.8, whether its two passes are on one channel or on
two. The hold must therefore see the exponent buffer and the request
register.

14.4 What the models leave out
------------------------------

The request model has 5 of the 16 entries, no page structure, and an SRAM
that is written at issue. With two banks the limit of two writes a cycle
never binds. In the model each bank offers its oldest ready merge request,
which may be a merge read younger than another bank's, and the bank stays
idle when that read loses the read port. Section 10 offers only the oldest
merge read, so such a bank issues a write instead. That variant was not
run. The deadlock check asks that some
request issue in every occupied cycle, not that every request issue. A host
read can wait while younger merge requests of its bank keep entering, and
only the bank load of section 13.4 (at most 12 accesses per bank in a
32-cycle block period) bounds that wait.

The merge model has one page, two channels on separate lanes, one of the
eight queue entries, two of the 16 merge slots and a free pick in place of
the round robin and its priority for a lane that would lose a block. The
head slot stands for the normaliser and the write stage, and it is held
until its mantissa word enters, while the RTL frees it when the normaliser
takes the block. A request enters the reorder buffer in the cycle it is
sent, so the request register is not a stage of its own. The reorder buffer
serves one bank without the traffic of other pages. The host page read is
reduced to the final-data check. The arithmetic, the merged flag, other
pages on the notice set and the pending-write list, and core reset are left
out. With one page, every block taken after a last block starts a later
pass, which the hold keeps at the pick until the exponent words have
entered. The passing model therefore never has exponent words entering
after a later block's write. Only the failing variants of cases 4.5 and 4.8
reach that order. Environment timing is free, so cases 4.4, 4.5 and 4.8
appear without the timing that the specification allows. Case 4.4 needs
the row pass's last block to wait in its queue longer than the column
receiver takes to fill its first block (about 37 core cycles at D = 1),
which only entry-port backpressure can cause, and case 4.8 needs
backpressure to hold the direct pass's exponent words in the buffer for as
long. With one page the model does not show a channel's next pass on
another page, which the channel hold model covers. The model reads both
exponent words for every merged pass and writes both for every last block.
The pass that leaves word 29 alone (section 8.3) is not modelled. It is
covered by the short_blocks and capacity runs only.

The channel hold model has one channel with a lane of its own and a
one-entry queue, two pages of two blocks written only by that channel, 3 of
the 16 merge slots and a 4-entry reorder buffer in which each page has its
own bank. The valid bits come from the channel's own direct passes or from
the start state, so the hold for a page open on another channel and the
queue's marks are left to the merge and lane queue models. Other lanes
appear only in its second run, as one direct block at a time whose data is
not followed and whose requests stay out of the modelled buffer, with a
free input for a buffer filled by them. That run has a 3-entry buffer and a
2-cycle read return, to keep it within the limit. Every merged pass reads
and writes both exponent words, so the pass that ends by block 15 and the
bypass of block 0's old word are left out, as are the request register,
the arithmetic, notices, host reads, capture start and the resets.
Deadlock is checked as a state that no rule can leave, in place of the
merge model's liveness proof, which would take far longer at this size.
Environment timing is free, and the shortest traces end the older pass
with a frame's marker. The passing runs also reach the older page's last
block in a slot while the candidate waits.

The lane queue model has 3 of a lane's 4 channels, 4 of the 8 entries, 2
pages and passes of one or two blocks. Other lanes and the rest of merge
appear only as the free choice of the pick and of the held pages. The
assembly registers, the round robin into the queue, the lost block,
capture start, lane clear and ``blk_urgent`` are left out. Its progress
bound holds only while no page is newly held, and it depends on the
model's size: an earlier scratch run with 3 pages reached 11 cycles.

15. Testbench
=============

15.1 Runs
---------

The self-checking testbench (``tb/rigel_acq_tb.sv``) drives the ports of
``rigel_acq`` and checks every page word, notice and status word against
its own model of sections 5 to 9 and of the frame rule of the interface
specification (section 5). It reads no signal inside the design, because
sign-off runs it on the netlists as well. Sign-off runs it once for each
run in the table.

============  ==================================================================
Run           Content
============  ==================================================================
workload      16 fires of 224-sample gates with host reads, the power activity
capacity      the same with the lanes at 57.5 MHz and host reads running
latency       two fires of transmitter 15 with staggered gates and no
              contention, then a fire of one-block pages read at their notices
decim2        decimation by 2 with strong echoes and saturation
decim4        decimation by 4 with strong echoes and saturation
gates         random gates, stray frames, bad packets and window changes,
              then an index announced at edges from 6 before to 9
              after a capture start
hazards       page reads that meet merges, a held output, short gates at the
              least frame spacing, frames dropped as too soon, two passes of
              one page open at once, the normaliser hold, a block 0 held at
              the pick with later blocks of its channel behind it, two
              block 0s of one page on two channels of one lane, also in set
              queue entries with a marker behind the later one
reset_lane    lane resets in mid-traffic, frames soon after a lane reset,
              capture starts behind direct pages, then lane resets 0.1 and
              0.4 ns before a rising lane clock edge inside open gates
reset_core    a core reset in mid-traffic, frames soon after a core reset,
              then a lane FIFO overrun
reset_all     all resets together at the minimum length
reset_random  random inputs and reset times, then exact captures
short_blocks  gates that end on both sides of word 29, 20-sample gates back
              to back at capacity, then the seven capacity loads of section
              15.5
============  ==================================================================

A frame that comes before raw index 12 of its lane's previous frame is
dropped in the model, whether that frame was dropped or not. The hazards
run places frames 10, 8 and 11 sample groups after the previous one on all
four lanes, one inside open gates and one on lane 3 alone. Each comes with
a new index, and the pages it would have written are read back unchanged.
The reset_lane and reset_core runs place the first frames after a reset
less than 12 groups after the frames before it, and they are taken.

A notice holds the oldest passes of its page that no earlier notice held,
up to any later pass that reached the pins at least 10 core cycles before
it, with their merged flags ORed (section 8.4). Where the flags leave open
whether a pass was in an earlier notice, the testbench keeps both cases
until a later notice of the page decides, and a pass that no notice can
hold fails the run.

15.2 Figures
------------

The runs print the figures in the table. Sign-off keeps the largest value
of each over the runs under the prefix ``bench_max_``. The results are those
of the bench on revision 2.0 (run records, section 3), which equal release
1.0's (run bench_survivors).

============================  ========  ==============================================  ===========  ======
Figure                        Runs      Counted                                         Limit        Result
============================  ========  ==============================================  ===========  ======
samples_per_cycle             in spec   lane samples per core cycle in the measured     3.96 or      3.9977
                                        window, less lost_samples                       more
lost_samples                  in spec   in-gate samples without a notice, plus 8 per    0            0
                                        lost block
notice_latency_cycles         latency   from the lane edge of a page's last sample to   18 at most   18
                                        its notice, less the 4 fixed cycles of the
                                        pointer synchronizer and pair register
packer_notice_latency_cycles  latency   from the cycle of a page's last sample at the   18 at most   8
                                        packer input to its notice (section 13.5)
============================  ========  ==============================================  ===========  ======

``notice_latency_cycles`` keeps the front end's stages and the FIFO read, so
it bounds the latency of section 13.5 from above. For
``packer_notice_latency_cycles`` the testbench replays each sample's path
from the lane pins (interface specification, section 2.4). A rising lane
edge writes the pair of the two samples before it. The pair register takes
the pair at the third core edge after that lane edge, and no sooner than
two edges after the previous pair, and the pair's rising and falling
samples are valid at the packer input 7 and 8 edges later. No synchronizer
resolves late in RTL simulation, so the replay is exact there.

The probe testbench (``tb/rigel_acq_probe_tb.sv``) wraps the testbench and
reads the four packer inputs inside the design. It prints the same latency
as ``probe_packer_notice_latency_cycles`` and stops with an error at the
first notice of the latency run that differs from the replayed value. It is not a sign-off run, since
the sign-off testbench must not reach inside the design, and it is built
with the kit's SRAM model and ``tb/probe_models.sv``::

    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --top-module rigel_acq_probe_tb --Mdir build/probe \
        tb/probe_models.sv \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        rtl/*.sv tb/rigel_acq_tb.sv tb/rigel_acq_probe_tb.sv
    build/probe/Vrigel_acq_probe_tb +test=latency +period_ns=8.695

On release 1.0 and on revision 2.0 it gives 8 cycles, equal to the replay
for all 32 notices.

The lane probe testbench (``tb/rigel_acq_lane_probe_tb.sv``) wraps the
testbench in the same way for the reset_lane run and binds a probe into
each lane_fifo. Each FIFO write enable must change only in the time step
of a rising edge of its lane clock, since the write-pointer flops do not
take the lane reset (section 3.1), and each lane must show a fall and a
rise for every lane reset. RTL simulation applies a reset in zero time, so
the probe shows whether the enable is timed by the lane clock, not a
split pointer itself. ``make lane-probe`` builds and runs it, and
``make signoff`` and CI run that target.

15.3 Checks for the mutant survivors
------------------------------------

The checks in the table were written for the survivors of sign-off's
mutant check. Each is listed with the mutants that it catches, by their
number in the list of the run that found them (run records, sections 3,
2.29 and 2.35). The list is drawn from the RTL text, so the numbers change
with it.

=====================================  ========  ==========================================  ========
Check                                  Run       Expected                                    Mutant
=====================================  ========  ==========================================  ========
Notice after the packer input          latency   7 cycles, 8 for a page of one block         none
Page read held by the pending-write    latency   first word 40 cycles after the notice       1, 20
list
Exponent word of a page whose channel  hazards   page (12, 15) as the model gives it         103
has its next block in the normaliser
Direct block 0 held for about 40       hazards   pages, status and lost count as the model   25
groups, 56-sample gates on its lane              gives them
Two passes of one page held on one     hazards   the first pass abandoned, the second        3
channel                                          stored, as the model gives them
Notice after a held block 0 with       hazards   pages (2, 15) and (3, 15): 11 and 12        24
every channel of its lane busy                   cycles after receiver 1's sample of their
                                                 last group at the packer input
Notice order in a merged fire of       hazards   each lane's four pages in receiver order    92
transmitter 15
Two block 0s of one page on two        hazards   page (4, 7) merged in the model's order,    none
channels of lane 1, one behind a held            notices and status as the model gives them
block 0
Marker in entry 5 of lane 1 behind     hazards   page (4, 5) abandoned once, notices and     0 (at
its channel's block 0 in entry 1                 status as the model gives them              30f8331)
=====================================  ========  ==========================================  ========

The notice comes one cycle later than the plan of section 13.5, whose table
leaves out the selected-notice register of the interface specification
(section 4.2). Block 0 of a page waits one more cycle at the pick for the
registered page compare of section 8.1, so a page of one block takes 8.

The 40 cycles are those of the RTL of release 2.0, since the specification
leaves the merge unit's read timing free. Release 1.0 gave 35. In the fire
of transmitter 15 with one-block pages, fifteen merged pages end together,
and the first page read waits on the pending-write list for its page's
final writes. When the merge unit enters that page's exponent and mantissa
reads in one cycle, the first word leaves 40 cycles after the notice. A
change of the merge unit's timing must record the figure again.

In the normaliser hold, receiver 12's merged page (12, 15) is the last
block taken in a fire of transmitter 15, behind about 30 merge reads. The
direct page (15, 15) ends one sample group before it and reaches the write
stage just ahead of it, so its two exponent words hold the exponent buffer
(section 8.4.1) and page (12, 15) waits in the write stage. Lane 3 then
frames first, three sample groups ahead of the other lanes, in a fire of
transmitter 0, and receiver 12's direct page (0, 12) is the next block
taken. It reaches the normaliser while page (12, 15) still waits to copy
word 28, whose nibble 0 it must not replace.

The last four checks belong to the held block 0 of section 8.1. In the
direct hold, receiver 13's page (1, 13) waits on lane 3 while receiver 1's
merged pass of the page is open, and the other three channels of the lane
must pass the blocks that collect behind it. In the double hold, a second
frame of transmitter 1 abandons receiver 9's first pass, so two block 0s of
one page stand in lane 2's queue with the channel's marker between them,
in entries 1 and 3, and the same-page rule of section 7 decides their
order. The first is counted as abandoned when the row pass ends (section
8.5). In that run lane 0's first late frame comes after the second
announcement, which breaks the announcement rule of the interface
specification (section 5) on that lane only and changes nothing, since
both fires are of transmitter 1.

The held-marks case times both notices from receiver 1's sample of the
pages' last group, not from their last sample. Lane 0's pairs reach the
front end 2 or 3 core cycles apart, so the last sample comes 1 or 2 cycles
after receiver 1's with the lane clock phase, while the notice comes a
fixed 11 cycles after it. The 11 and 12 cycles are those of the RTL of
release 2.0 in this run, as the 40 cycles above are, and a change of the
queue's or the merge unit's timing must record them again. The mutant that
it catches (24) leaves a channel's mark set from before the last clear and
shows receiver 2's block one cycle sooner, so the check catches a change
of timing, not a lost or wrong block. In the fire of transmitter 15 no
block 0 is held and no channel is marked, so each lane's queue is taken in
the order in which its blocks came.

In the hazards phase of two block 0s of one page, receiver 7's block 0 of
page (1, 7) is held on lane 1 while receiver 1's merged pass of the page
is open. Lane 1 alone then frames for transmitters 4 and 7, so receiver
7's block 0 of page (4, 7) waits behind the held block, and receiver 4's
block 0 of the same page comes in with its last block one group behind
it. That last block is not a head of its channel while its block 0 waits
for the older block 0 of the page. The phase runs with lane 1's first
frame 14, 15 and 16 groups after the frame of transmitter 1, which puts
receiver 4's block 0 in entries 2, 1 and 0 and its last block in entries
3, 2 and 7 at the run's own lane clock phases.

Mutant 0 (in the list drawn from 30f8331's text) removes one term of lane
1's head rule, so that entry 1 no longer keeps entry 5 of the same channel
from being a head. Every other pair of entries keeps its term. The mutant
can change the order only while entry 1 holds a block 0 that waits for an
older block 0 of its page and entry 5 holds the next entry of its channel,
which the phase above never gives. The last hazards phase sets up that
case. The packer writes each entry into its lowest free one, and the phase
is built so that this rule alone, not the lane clock phases, places every
entry that stays in the queue. Receiver 5's block 0 of page (5, 8) is held
at the pick on lane 1 while receiver 8's 64-sample direct pass of the page
is open on lane 2. It comes alone into the empty queue and takes entry 0.
Lane 1 alone then frames for transmitters 4 and 5. Each later entry of
receiver 5 up to its last block of page (4, 5) comes one cycle after an
entry of receiver 4 from the same sample pair, which takes the lowest free
entry and leaves before the next one, so receiver 5's marker takes entry
2, and its block 0 and last block of page (4, 5) take entries 3 and 4.
Receiver 4's block 0 of page (4, 5), first in its sample group, takes
entry 1 and waits for the older block 0. A frame 10 groups later is
dropped and abandons receiver 4's pass, and its marker takes entry 5. The
marker must stay behind the block 0 until that block is taken. Taken
first, it finds no open page and is discarded, and the status word shows
one abandoned page fewer than the model.

15.4 Lane FIFO overrun
----------------------

The reset_core run ends with a fire of transmitter 0 at D = 1 with
224-sample gates, with all four lanes at 12 ns, faster than the front end
can read. The lane samples carry their edge number from the frame (modulo
200, less 100) after 24 sample groups of zeros, so the baseline is 0, every
exponent is 0, and the four row pages of a lane hold exactly the samples
that its front end took. Each pair must follow the previous one with at
most two pairs missing, with its falling sample on the edge after its
rising one, and each lane must drop at least 20 pairs. An overwritten entry,
a pair read twice or a lost count breaks that order. Release 1.0 drops
194 pairs a lane. Lane resets and a capture start then bring the model and
the design back to the same state, and two exact fires follow.

15.5 Capacity loads and survivors
---------------------------------

Release 1.0 lost blocks with short and wide gates back to back at capacity,
which section 13.4 counts as sustained. Revision 2.0 passes the fourteen
loads in the table at seeds 1 to 20. The first seven are phases of the short_blocks run and
the eleventh is the first phase of the capacity run, so sign-off runs them
on the RTL and on the netlists.
Each starts from a capture start with a fire of every transmitter and then
fires two transmitters in turn, 27 fires at D = 1, with the lanes at
57.5 MHz and the host output ready in 95% of cycles. Each frame is
requested a set number of sample groups after the previous one, which for
the tight loads is the group that follows the previous gate's last sample,
or the least spacing of 12 groups for gates shorter than that. The transmit
rule holds some fires back by one or two groups. The phases check pages,
notices and status words as the other runs do. A lost block or a dropped
frame fails them, and every page pass must get a notice.

The last three loads announce each index 32 cycles after the frames
before it, so that nearly every frame comes at the least spacing of 12
groups. They run only alone. Each load is also selected alone with
``+test=``, and ``make bench-misses`` runs all fourteen that way. It builds the testbench with Verilator from
the same sources as the probe testbench of section 15.2, without the
probe, and prints PASS or FAIL with the lost blocks of each run. It fails
while any run fails, when the build fails, and when a run ends without a
verdict or without its lost_blocks line. The testbench takes its lane
clock phases, channel levels, transmit index times and host ready pattern
from a seed, which is derived from the run name unless ``+seed=`` gives it.
The table gives the lost blocks of each load run alone at the default
seed, for release 1.0, for revision 2.0 as first frozen (d8c6d75, whose
queue was taken strictly in order) and for revision 2.0, and the number of
seeds from 1 to 20 at which each revision loses a block. A load marked n/r
was not run on that design.

======================================  ===  ============  ============  =====  ====  =======  =======  ====  ======
Run                                     L    Transmitters  Frames apart  Host   Lost  Lost     Seeds,   Lost  Seeds,
                                             in turn       (groups)      reads  1.0   d8c6d75  d8c6d75  2.0   2.0
======================================  ===  ============  ============  =====  ====  =======  =======  ====  ======
short_gates_tight_12                    12   0, 15         12 to 14      yes    163   0        0        0     0
short_gates_tight_12_no_reads           12   0, 15         12 to 14      no     152   0        0        0     0
short_gates_12                          12   0, 15         14            yes    11    0        0        0     0
short_gates_13                          13   0, 15         14            yes    11    0        0        0     0
wide_gates_129                          129  0, 15         130 to 131    yes    45    0        0        0     0
transmitter_15_gates_12                 12   15            12 to 14      yes    137   0        0        0     0
transmitters_14_15_gates_9              9    14, 15        12 to 14      yes    157   6        13       0     0
transmitter_15_gates_9_spaced_12        9    15            12 to 13      yes    n/r   n/r      n/r      0     0
transmitters_14_15_gates_9_spaced_12    9    14, 15        12 to 13      yes    n/r   n/r      n/r      0     0
transmitters_14_15_gates_12_spaced_12   12   14, 15        12 to 13      yes    n/r   n/r      n/r      0     0
transmitters_0_1_15_gates_12_spaced_12  12   0, 1, 15      12 to 13      yes    n/r   n/r      n/r      0     0
transmitters_1_0_15_gates_12_spaced_12  12   1, 0, 15      12 to 13      yes    n/r   n/r      n/r      0     0
transmitters_9_8_15_gates_9_spaced_12   9    9, 8, 15      12 to 13      yes    n/r   n/r      n/r      0     0
transmitters_3_1_0_gates_9_spaced_12    9    3, 1, 0       12 to 13      yes    n/r   n/r      n/r      0     0
======================================  ===  ============  ============  =====  ====  =======  =======  ====  ======

Revision 2.0 as first frozen lost blocks in the load of transmitters 14
and 15 in turn, which both write page (14, 15) on lane 3. Block 0 of each
pass waited at the pick while the pass before was on the pending-write
list (section 8.1), and lane 3's queue, taken strictly in order, waited
with it and filled. The queue now shows the heads of the lane's other
channels while one is held (section 7). In scratch runs of the same
testbench, revision 2.0 lost no block in the seven loads at seeds 1 to
60. Nor did it in 270 runs of two transmitters in turn on one lane (14 and
15, 12 and 13, 0 and 1, 8 and 11), on two lanes (3 and 12) and of
transmitter 15 alone, with gates of 1 to 17 samples, frames 12 groups
apart or spaced by the gate, at seeds 1 to 5, where revision 2.0 as first
frozen lost blocks in 12 runs, all of transmitters 14 and 15 with 9 to
11-sample gates (run records, section 2.24). The load of transmitters 14
and 15 in turn has since grown to 43 fires, and as a phase it restarts the
random stream from a fixed seed, at which a later pass's block 0 of page
(14, 15) reaches lane 3's queue while the block 0 of the pass before still
waits there. The d8c6d75 columns give its earlier form of 27 fires.

With frames at exactly 12 groups, revision 2.0 with the queue change
still lost 6 blocks with 9-sample gates and 1 block with 12-sample gates of
transmitters 14 and 15 in turn. All four lanes' queues filled, because the
read sender held a channel's exponent reads while the words of the
channel's previous page waited in the exponent buffer or the request
register, and sent no read for any lane meanwhile. Those words no longer
hold the reads (section 8.3), and the loads lose no block (run records,
section 2.27).

Three transmitters in turn at exactly 12 groups then still lost blocks in
some orders (71 with transmitters 1, 0 and 15 and 12-sample gates, 86 with
9, 8 and 15 and 9-sample gates). A merge candidate's block 0 reached the
read sender while an older block of its channel was still in a slot, and
the sender's wait again stopped every lane's reads. Block 0 now waits for
those blocks at the pick (section 8.1), where the queue shows other heads
meanwhile, and the loads lose no block (run records, section 2.27).

The mutant check on this RTL leaves one survivor, by its number in
sign-off's list: the pair phase of the front end (100), equivalent in
effect as argued in the run records, section 3, without a proof tool. Four
more, in the queue logic of section 7 and in merge's report of a held
head, survived until the four checks of section 15.3 for a held block 0
were added: an age bit held at 1 in the same-page rule of lane 2 (3), the
mark clear held off in lane 0 (24), a bit of the channel compare inverted
in lane 3's switch after a hold (25), and the hold of lane 2 raised for a
later block as well as block 0 (92). The double hold also brings the bench
back to the same-page rule of the queue (run records, section 2.29).

16. Open points
===============

No point is open. The least frame spacing that section 13.4 left open in
release 1.0 is set by the interface rule of 12 sample groups (interface
specification, section 5).
