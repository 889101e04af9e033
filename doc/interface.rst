===================================================
Rigel-ACQ acquisition engine: interface
===================================================

1. Ports
========

The block ``rigel_acq`` has four lane interfaces on the west edge, the host
port, core clock, core reset and test ports on the south edge, and the
transmit port on the north edge. Every port is listed in the table. N runs
from 0 to 3.

================  =====  =====  ====================  =====================================================
Port              Dir    Width  Clock                 Description
================  =====  =====  ====================  =====================================================
core_clk          in     1                            core clock, 115 MHz
core_rst_n        in     1      asynchronous          core reset, active low
laneN_clk         in     1                            forwarded lane clock, 50 MHz, DDR
laneN_rst_n       in     1      asynchronous          lane N reset, active low
laneN_data        in     12     laneN_clk, both       AFE sample, two's complement
                                edges
laneN_frame       in     1      laneN_clk, both       high with the channel-0 sample after a fire
                                edges
host_in_valid     in     1      core_clk              packet valid
host_in_ready     out    1      core_clk              packet accepted when high with valid
host_in_data      in     32     core_clk              packet (section 3)
host_out_valid    out    1      core_clk              output word valid
host_out_ready    in     1      core_clk              host takes the word when high with valid
host_out_data     out    64     core_clk              output word (section 4)
host_out_kind     out    2      core_clk              0 page data, 1 notice, 2 status, 3 unused
host_out_last     out    1      core_clk              last word of a message
tx_valid          in     1      core_clk              announces ``tx_index``, once per cycle high
tx_index          in     4      core_clk              transmitter of the next fire
test_mode         in     1      static                1 in scan modes, bypasses the reset synchronizers
scan_en           in     1      core_clk              scan shift, test enable of the clock gates
scan_in           in     12     chain's clock         scan chain inputs, chain n on bit n
scan_out          out    12     chain's clock         scan chain outputs, tied low until scan insertion
================  =====  =====  ====================  =====================================================

The port timing is given in the table. Delays are against the clock pin,
and each port is driven by an ``sg13g2_buf_4`` and loaded with 10 fF.

==========================  =====  ==================================  ==================
Ports                       Mode   Input                               Output
==========================  =====  ==================================  ==================
laneN_data, laneN_frame     func   valid from 1.8 ns before to 1.8 ns
                                   after each edge of laneN_clk
host_in_*, host_out_*       func   45% of the period (3.913 ns)        45% (3.913 ns)
tx_valid, tx_index          func   40% of the period (3.478 ns)
scan_en, scan_in, scan_out  func   40% of the period (3.478 ns)        40% (3.478 ns)
every port                  shift  40% of the period (16 ns)           40% (16 ns)
==========================  =====  ==================================  ==================

The resets are asynchronous, and ``test_mode`` is static in each mode.

2. Lane interface
=================

2.1 Timing
----------

Each lane is a source-synchronous DDR interface with a forwarded clock of
50 MHz and a duty cycle of 45 to 55%. The lanes are timed at 50 MHz. The
capacity run of the testbench drives them at 57.5 MHz to load the core
logic at four samples a core cycle, and no sample is lost there, but that
rate is not timed at the pins. Data and frame are captured on both
edges of the lane clock, and the window above holds at the block pins at
both corners. Inside the block, a lane's 13 data and frame paths lie within
1.0 ns of each other, pin to capture flop.

2.2 Samples and frame
---------------------

A lane carries its four channels in the order channel 0 on a rising edge,
channel 1 on the next falling edge, channel 2 on the next rising edge and
channel 3 on the next falling edge, repeating. Receiver j of the array is
channel j mod 4 of lane j div 4. The frame bit is high on the channel-0
sample that follows a fire. A frame bit on a rising-edge sample marks that
sample as channel 0, and a frame bit on a falling-edge sample is ignored.

2.3 Pin order
-------------

The lanes are placed on the west edge from lane0 at the north to lane3 at
the south, in the order of the AFE pad bank. Each lane takes 15 adjacent
pins. Its 12 data pins and frame pin are contiguous, with the lane clock in
the middle of the group, and its reset pin closes the group. The order of
one group from north to south is given in the table. Lane N takes positions
15N + 1 to 15N + 15, counted from the north.

========  ==============  ========  ==============  ========  ==============
Position  Pin             Position  Pin             Position  Pin
========  ==============  ========  ==============  ========  ==============
1         laneN_data[11]  6         laneN_data[6]   11        laneN_data[2]
2         laneN_data[10]  7         laneN_clk       12        laneN_data[1]
3         laneN_data[9]   8         laneN_data[5]   13        laneN_data[0]
4         laneN_data[8]   9         laneN_data[4]   14        laneN_frame
5         laneN_data[7]   10        laneN_data[3]   15        laneN_rst_n
========  ==============  ========  ==============  ========  ==============

This order is a hand-off document, and the floorplan places the pins in it.

2.4 Delay to the packer
-----------------------

A sample's path from the lane pins to the packer input is fixed apart from
FIFO backlog. It relates the notice latency of the specification (section
13.5), which starts at the packer input, to the pins. The steps are given in
the table.

=====================================================  ================================
Step                                                   Delay
=====================================================  ================================
Pair written into lane_fifo at the lane clock's        1 lane period after the rising
rising edge after its falling sample                   sample, 1/2 after the falling
Write pointer through the two-flop synchronizer,       3 core_clk edges, the first
pair read into the front end's pair register           within one period of the lane
                                                       edge
Pair register to the packer input, through the         7 core_clk edges for the rising
front end's seven stages                               sample, 8 for the falling
=====================================================  ================================

A rising-edge sample is therefore valid at the packer input after the 10th
core_clk edge that follows the lane edge writing its pair, and a
falling-edge sample after the 11th. A synchronizer that resolves one edge
late adds one edge, and a pair that waits in the FIFO behind the previous
one adds up to two.

3. Host input
=============

3.1 Handshake
-------------

A packet is transferred at a rising edge of core_clk at which
``host_in_valid`` and ``host_in_ready`` are both high. ``host_in_ready``
does not depend on ``host_in_valid`` in the same cycle. It is 0 during core
reset and while the page-read queue is full, and 1 otherwise. The queue
holds two page reads besides the one being read, so with the output held
``host_in_ready`` falls after the third page read is accepted. While it is
0, every packet waits, whatever its opcode.

3.2 Packets
-----------

Every packet is one 32-bit word with its opcode in bits 31:28. The packets
are given in the table. Bits not listed are ignored.

======  ==============  ===========================================================
Opcode  Packet          Fields
======  ==============  ===========================================================
0x1     GATE            [27:24] transmitter i, [23:8] start S in raw samples,
                        [7:0] length L in output samples, 1 to 224
0x2     MODE            [1:0] decimation code (0 for D = 1, 1 for D = 2,
                        2 for D = 4), [5:4] window code (0 to 3 for
                        8, 16, 32, 64 samples)
0x3     PAGE_READ       [7:0] page index, 0 to 135
0x4     CAPTURE_START   none
0x5     STATUS_READ     none
======  ==============  ===========================================================

A packet with any other opcode, a GATE with L = 0 or L > 224, a MODE with
decimation code 3, or a PAGE_READ with an index above 135 is ignored and
counted in ``bad_packets``. It is still transferred.

The gate start S must be a multiple of D, and its low bits are ignored. In
the fire of transmitter i, receiver j uses the gate of transmitter
min(i, j), so the gates of the rows of the half matrix apply.

3.3 Configuration registers
---------------------------

GATE and MODE packets write shadow registers. CAPTURE_START copies every
shadow register to its working register, and a capture runs with the
working registers only. The registers and their reset values are given in
the table. The shadow and working copies reset to the same values, so a
capture can run after a core reset without a CAPTURE_START.

=================  =====  ==========  ==============  ========
Register           Bits   Copies      Reset value     Packet
=================  =====  ==========  ==============  ========
gate start S       16     16 (per i)  0               GATE
gate length L      8      16 (per i)  224             GATE
decimation code    2      1           0 (D = 1)       MODE
window code        2      1           3 (64 samples)  MODE
=================  =====  ==========  ==============  ========

A CAPTURE_START also clears the page-valid map, the pending notices, the
status counters and the valid flag of the transmit index. It closes every
open gate and drops every page whose last block merge has not yet taken
(specification, section 8.6). The baseline windows keep running across it
(specification, section 6.3). After a CAPTURE_START that changes the window
code, the first frame must reach the lane pins at least one window of the
new length plus one raw sample after the packet is accepted, that is
2^W + 1 samples of each channel (2.6 us for 64 samples at 25 MS/s), so that
its baseline is the mean of a window of that length.

A PAGE_READ enters the page-read queue. Each STATUS_READ is answered by one
status word. Up to 15 requests can wait, and a STATUS_READ that finds 15
waiting is combined with them. A request waits until its status word is
loaded into the output register, so the word on the output is not among
the 15.

4. Host output
==============

4.1 Handshake
-------------

A word is transferred at a rising edge of core_clk at which
``host_out_valid`` and ``host_out_ready`` are both high. ``host_out_valid``
does not depend on ``host_out_ready``. Once ``host_out_valid`` is high,
it stays high, and ``host_out_data``, ``host_out_kind`` and
``host_out_last`` hold steady, until the word is transferred. The host may
hold ``host_out_ready`` low for any time. Acquisition never waits for the
host output.

4.2 Messages
------------

The output carries three kinds of message, which are never interleaved. The
messages are given in the table.

==========  ====  =====  ===================================================
Message     Kind  Words  Content
==========  ====  =====  ===================================================
Page data   0     30     words 0 to 29 of one page, in order
Notice      1     1      a page is ready (section 4.4)
Status      2     1      the status counters (section 4.5)
==========  ====  =====  ===================================================

``host_out_last`` is 1 on word 29 of page data and on every notice and
status word. ``host_out_valid`` may be low between the words of a page.
At each message boundary a requested status word is sent first, then a
pending notice, then page data. Page reads are answered in the order in
which they were accepted.

Page words are read into an output buffer of 8 words. A word's read is
issued only when the word has a place in the buffer, counting the reads in
flight, so a held output stops the page reads after 8 words and no word is
lost.

Pending notices are sent lowest page index first, with one exception.
host_port keeps one notice selected for sending. It selects the lowest
pending page as soon as no selected notice is waiting, and the selected
notice goes out at the next message boundary. A notice that becomes pending
after the selection follows it, even with a lower page index. After a held
output, the word on the output leaves first, then a requested status word,
then the selected notice, then the other notices lowest index first.

4.3 Page data
-------------

Word w of the message is word w of the page as stored. Words 0 to 27 hold
the mantissas of blocks 0 to 27, byte i (bits 8i+7:8i) for sample i of the
block as a signed byte. Word 28 holds the 4-bit exponents of blocks 0 to 15,
nibble k (bits 4k+3:4k) for block k, and word 29 those of blocks 16 to 27,
nibble k - 16 for block k, with bits 63:48 zero. Output sample 8b + i of
the A-scan is byte i of word b times 2 to the power of block b's exponent. Words of
blocks beyond the gate's last block are undefined.

4.4 Notice word
---------------

A notice says that a page has been written in full. Its word is given in
the table.

======  ===========  ====================================================
Bits    Field        Meaning
======  ===========  ====================================================
7:0     page         page index, 0 to 135
8       merged       1 if the page was averaged with its reciprocal pass
63:9    zero
======  ===========  ====================================================

A page has at most one notice pending. Further notices for the page before
it is sent combine with it, with the merged bits ORed.

4.5 Status word
---------------

The status word holds five counters. Each saturates at its maximum and is
cleared by core reset and CAPTURE_START. The fields are given in the
table.

======  ===============  ==================================================================
Bits    Counter          Counts
======  ===============  ==================================================================
15:0    dropped_frames   lane frames dropped because they found no transmit index
                         announced since the last capture start or core reset, or came
                         too soon after the lane's previous frame (section 5), one per
                         lane
31:16   no_baseline      lane frames, dropped ones included, at which a channel of the
                         lane had no complete baseline window, one per lane
47:32   abandoned_pages  pages abandoned after merge took their first block, one per page
55:48   lost_blocks      blocks lost at a full block queue
63:56   bad_packets      ignored packets
======  ===============  ==================================================================

The word shows the counters as they stand when it is loaded into the
output register. An event in that cycle may appear in this word or the
next one.

5. Transmit port
================

A cycle with ``tx_valid`` high announces ``tx_index`` as the transmitter of
the next fire. The port has no ready. The block keeps the latest announced
index and a valid flag, which capture start and core reset clear. Each lane
takes the index at its own frame. ``tx_valid`` held high for several cycles
announces the same index several times, and a later announcement replaces
an earlier one.

For each fire, ``tx_valid`` must come at least 32 core cycles after the
previous fire's frames reach the lane pins and before the next fire's
frames reach them. A frame that finds no index announced since the last
capture start or core reset is dropped and counted in ``dropped_frames``.

The frames of consecutive fires must reach each lane at least 12 sample
groups apart, so a frame comes no sooner than the lane's raw sample index
12 of the previous frame (48 core cycles at capacity, 55.2 at 50 MHz).
This is the least frame spacing for every gate length and decimation. A
longer gate needs its own length as well, since a frame inside an open
gate abandons it (section 7). A frame that comes sooner is dropped in the
same way as a frame without an index. It opens no gate, restarts the
baseline windows and counts one in ``dropped_frames`` for the lane. Like
any frame, it abandons a gate of the lane that is still open, so only a
fire whose gates have all closed keeps its pages and notices. The
spacing counts from the lane's previous frame, dropped or not, and across
a capture start. After a reset of the core or of the lane the first frame
is never too soon.

6. Reset behaviour at the ports
===============================

No port accepts a transfer while the logic behind it is in reset. Every
reset must be held low for at least 200 ns with all clocks running. The
core logic leaves reset at the second rising edge of core_clk after
``core_rst_n`` rises, and a lane at the second rising edge of its clock
after ``laneN_rst_n`` rises. The behaviour of each port is given in the
table.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Port
     - Core reset
     - Lane N reset
   * - host_in_ready
     - 0 during reset. It rises at the third core_clk edge after
       ``core_rst_n`` rises (the fourth where the synchronizer resolves
       late), and a packet valid in the first cycle with ready high is
       accepted.
     - unaffected
   * - host_out_valid
     - 0 during reset. A message in progress is cut off and not resumed.
     - unaffected
   * - tx_valid
     - Ignored during reset, and taken from the third rising core_clk edge
       after ``core_rst_n`` rises (the fourth where the synchronizer
       resolves late). The index must be announced again.
     - unaffected
   * - laneN_data, laneN_frame
     - The first sample taken is the one at the second rising lane clock
       edge after ``core_rst_n`` rises (the third where the synchronizer
       resolves late). A gate opens only at a frame after a new index.
     - The first sample taken is the one at the third rising lane clock
       edge after ``laneN_rst_n`` rises (the fourth where the synchronizer
       resolves late), since the first pair is written a lane cycle after
       the lane leaves reset. The first frame after it sets the channel
       order.

A lane reset abandons the pages open on the lane's four channels. They get
no notice, their valid bits are cleared and they are counted in
``abandoned_pages``. A core reset clears the configuration to its reset
values and the page-valid map, the pending notices, the page-read queue
and the status counters. No reset clears the SRAMs.

7. Requests that meet
=====================

The outcome where two requests meet on one page, address or resource is
given in the table. Where the table says that the order is free, a test
must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Host read of page (j, i) while transmitter i merges into it
     - Each word is returned either before or after the merge writes it.
       The order is free. The host reads a page between its notice and the
       next fire that writes it.
   * - Page read accepted in or after the cycle in which the page's notice
       is transferred
     - Returns the final page if its words enter the reorder buffer before
       the page's next pass takes its block 0, and words of either age after
       that. The read is held until the page's last writes have entered the
       reorder buffer, and it cannot pass them. A notice held at the output
       can leave after the next pass has begun, so the host reads a page
       between its notice and the next fire that writes it.
   * - Requests to one address in the reorder buffer
     - They issue in the order in which they entered, port 0 before port 1
       in one cycle. A read returns the data of the last older write.
   * - Host read and a younger merge request to the same bank
     - The merge request goes first if it is ready, that is, if no older
       request of its address waits. A merge request of the host read's
       address waits for the host read.
   * - GATE or MODE packet in mid-capture
     - Written to the shadow registers and used from the next capture start
       only. Of two packets for one register, the later wins.
   * - CAPTURE_START while a gate is open, or while blocks of the
       previous capture wait in the block queues
     - Every page whose last block merge has not taken is dropped, with no
       notice and its valid bit clear. Those of which merge had taken a
       block are counted in ``abandoned_pages`` of the new capture. Notices
       still pending are cleared, and a notice already on the output is
       sent. The new configuration applies from the next frame. The host
       therefore starts a capture after the previous capture's last
       notices.
   * - Frame on a lane while one of its gates is open
     - The open page is abandoned, with no notice, its valid bit cleared
       and a count in ``abandoned_pages``. The frame opens new gates if an
       index is valid.
   * - Frame on a lane less than 12 sample groups after the lane's previous
       frame
     - Dropped and counted in ``dropped_frames``, as a frame without an
       index. A gate still open is abandoned. Lanes decide on their own
       spacing, so lanes whose frames straddle the limit may disagree.
   * - ``tx_valid`` within 32 cycles of the previous fire's frames, or after
       the next fire's frames
     - Outside the interface rule. Each lane uses the index valid at its own
       frame, so lanes may disagree.
   * - ``tx_valid`` during core reset
     - Ignored.
   * - ``tx_valid`` in the cycle in which CAPTURE_START is transferred
     - The order is free. The announcement counts for the new capture or
       is cleared by the capture start. An announcement at any later edge
       counts for the new capture.
   * - Host holds ``host_out_ready`` low while fires continue
     - Acquisition continues. Notices combine per page, so each page ready
       is announced once when the output moves again, in the order of
       section 4.2. Page reads stop when the output buffer is full, and
       once the page-read queue is full every packet waits.
   * - Status, notices and page data ready together
     - Status first, then notices, then page data, at message boundaries.
   * - Counter event in the cycle the status word is loaded
     - It appears in this word or the next. The order is free.
   * - STATUS_READ that finds 15 waiting as a status word is loaded
     - Answered or combined. The order is free.
   * - Page read of a page never written, or abandoned
     - Returns whatever the SRAM holds, which is undefined after power-up
       or partly written for an abandoned page.
