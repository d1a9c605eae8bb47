.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and records
.. ----------------------------------------------------------------------------

======================================
Ilminster-CORR interface specification
======================================

1 Ports
=======

The block has a front-end port, a time-mark input and a result stream on
clk_core, and a register port on its own clock, clk_reg. Table 1
lists the ports. Budgets are the external delays in func mode, against the
mean clock arrival, and for the scan ports in shift mode.

.. list-table:: Table 1. Ports
   :header-rows: 1
   :widths: 34 8 12 9 13 12

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``clk_core``
     - in
     - 1
     - south
     -
     -
   * - ``rst_core_n``
     - in
     - 1
     - south
     - asynchronous
     -
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     -
   * - ``fe_i``, ``fe_q``
     - in
     - 4, 4
     - west
     - clk_core
     - 6.25 ns
   * - ``fe_valid``, ``fe_blank``
     - in
     - 1, 1
     - west
     - clk_core
     - 6.25 ns
   * - ``fe_gain``, ``fe_gain_strobe``
     - out
     - 6, 1
     - west
     - clk_core
     - 6.25 ns
   * - ``res_data``, ``res_valid``
     - out
     - 64, 1
     - east
     - clk_core
     - 4.3 ns
   * - ``res_ready``
     - in
     - 1
     - east
     - clk_core
     - 4.3 ns
   * - ``clk_reg``
     - in
     - 1
     - east
     -
     -
   * - ``rst_reg_n``
     - in
     - 1
     - east
     - asynchronous
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - east
     - clk_reg
     - 8.0 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - east
     - clk_reg
     - 8.0 ns
   * - ``tm_strobe``
     - in
     - 1
     - south
     - clk_core
     - 5.0 ns
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - south
     - shift
     - 10 ns
   * - ``scan_out``
     - out
     - 8
     - south
     - shift
     - 10 ns

All inputs except ``res_ready`` pass one port register in their clock domain
before any logic, and all outputs come straight from a flop. ``res_ready``
drives the output stage's load enable directly. ``test_mode`` is 0 in func
mode and 1 in shift mode, where it also bypasses the reset synchronizers.

2 Front-end port
================

``fe_i`` and ``fe_q`` carry 4-bit two's complement samples (-8 to 7). A sample
is taken at each rising edge of clk_core at which ``fe_valid`` is 1 while
CONTROL.run is 1. ``fe_valid`` may be 1 in any cycle, and at 20.46 Msps it is
1 on average once in 5.083 cycles. A sample taken with ``fe_blank`` at 1 is
stored as I = 0, Q = 0, counts as a sample and is left out of the histogram.
In the eco2 revision a hold-off extends each blanking pulse (section 10).

The 40-bit sample counter counts all samples taken. It is cleared by the
core reset only, and is read through SAMPLES_LO and SAMPLES_HI.

The histogram counts the magnitude m of I and that of Q of each unblanked
sample separately (m = 8 for -8), so a block gives at most 2,048 values. Table
2 gives the bins. The counters are 12 bits. At the end of each block they are
copied into HIST0 to HIST3 and cleared. When CONTROL.run is cleared, the
counts of the partial block are discarded with it.

.. list-table:: Table 2. Histogram bins
   :header-rows: 1

   * - Bin
     - b0
     - b1
     - b2
     - b3
   * - Magnitudes m
     - 0, 1
     - 2, 3
     - 4, 5
     - 6, 7, 8

The gain code is 6 bits and resets to 32. At the end of each block it is set
as follows:

* If GAIN_CTRL.auto is 1 and b3 > thr_hi, the code falls by 1, but not
  below 0.
* Otherwise, if GAIN_CTRL.auto is 1 and b3 < thr_lo, the code rises by 1, but
  not above 63.
* Otherwise, if GAIN_CTRL.auto is 1, the code is unchanged.
* If GAIN_CTRL.auto is 0, the code takes GAIN_CTRL.manual.

``fe_gain_strobe`` is 1 for exactly one cycle at each block end, within 8
cycles of the edge at which ``fe_valid`` is 1 at the pin for the block's last
sample, and ``fe_gain`` shows the new code from that cycle on. ``fe_gain``
changes at no other time. The strobe comes also when the code is unchanged.

3 Time marks
============

A time mark is taken at an edge of clk_core at which ``tm_strobe`` is 1 after
being 0 at the previous edge. Its payload is {sample_count[39:0],
sub_count[7:0]}, defined as follows. sample_count is the number of samples
taken at edges before the edge of the mark. sub_count is the number of edges
from the last sample taken to the edge of the mark, so 1 when that sample came
at the edge before, saturating at 255, and 0 when no sample has been taken
since the core reset. A sample taken at the edge of the mark itself counts in
neither. Both counts refer to the pins, since ``fe_valid`` and ``tm_strobe``
each pass one port register. Marks are taken whether CONTROL.run is 1 or not.

Each mark joins a queue of four pending marks and updates TM_LAST_LO and
TM_LAST_HI. The merge takes the oldest pending mark ahead of all other
records, which gives one record of kind 8 (section 4). The merge takes at
least one record every four cycles, so a burst of up to four marks at any
spacing is recorded. Marks faster than one every four cycles keep channel
records waiting, and a group that then cannot drain its dumps skips blocks
(section 9). A mark that finds four marks pending is lost and leaves
TM_LAST unchanged (section 9). The time-mark sequence number counts the
records made from marks since the core reset, the first being 0.

4 Result stream
===============

A record is transferred at each rising edge of clk_core at which
``res_valid`` and ``res_ready`` are both 1. While ``res_valid`` is 1 and
``res_ready`` is 0, ``res_valid`` and ``res_data`` hold. ``res_valid`` may be
0 between records even while records are buffered. Table 3 gives the record
format.

.. list-table:: Table 3. Record format
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - 63:60
     - kind
     - record kind, Table 4
   * - 59:54
     - ch
     - global channel, g·GCH + gc (0 for a time mark)
   * - 53:48
     - ic
     - integration counter of the integration that ended, before its
       increment (for a time mark, the sequence number mod 64)
   * - 47:0
     - payload
     - Table 4

The payloads are formed from operands of 24 bits. For a 32-bit final partial
sum x of the integration (Ilminster-CORR specification, section 2.4) and the
channel's product shift s, the operand is op(x) = x >>> s (arithmetic shift),
clamped to the range -(2^23 - 1) to 2^23 - 1. I_t and Q_t are the operands of
tap t, and the prompt is tap 2. I_prev and Q_prev are the prompt operands of
the channel's previous integration, or 0 for the first integration after a
core reset or after the channel's enable rose. Table 4 lists the kinds.

.. list-table:: Table 4. Record kinds
   :header-rows: 1
   :widths: 12 30 58

   * - Kind
     - Record
     - Payload
   * - 0 to 4
     - power of tap 0 to 4
     - I_t² + Q_t², 48-bit unsigned
   * - 5
     - prompt
     - {I_2[23:0], Q_2[23:0]}
   * - 6
     - dot
     - I_2·I_prev + Q_2·Q_prev, 48-bit signed
   * - 7
     - cross
     - I_prev·Q_2 - Q_prev·I_2, 48-bit signed
   * - 8
     - time mark
     - {sample_count[39:0], sub_count[7:0]}

The symmetric bound keeps each payload within its field. The largest power
is 2·(2^23 - 1)² < 2^48, and a dot or cross product stays within ±(2^47 - 1).

Each integration end gives all eight records of kinds 0 to 7, at most 448 per
block with 56 channels in one-block integrations. Within one channel the
records leave in the order of their integrations and, within an integration,
in kind order. Time-mark records leave in the order of their marks. The order
between channels, between groups and between time marks and channel records
is free, since it depends on timing.

5 Register port
===============

The register port uses a four-phase handshake on clk_reg. The host sets
``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``, and holds
all four until ``reg_ack`` rises. The block performs the access in the core
domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid for as long
as ``reg_ack`` is 1. The host then lowers ``reg_req``, and the block lowers
``reg_ack`` once its core side has returned to idle. All levels inside the
port are 0 when it is idle. Table 5 gives the order of events at the pins.

.. list-table:: Table 5. Register access
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Host
     - Block
   * - 1
     - sets address, write enable and data, raises ``reg_req``
     -
   * - 2
     - holds all four
     - takes the request once ``reg_ack`` is 0 and the core is out of reset,
       and performs the access
   * - 3
     -
     - raises ``reg_ack`` with ``reg_rdata`` valid for a read
   * - 4
     - lowers ``reg_req``, may change the other inputs
     -
   * - 5
     -
     - lowers ``reg_ack`` after its core side is idle
   * - 6
     - may raise ``reg_req`` for the next access
     -

A request that is withdrawn before ``reg_ack`` rises is still performed and
acknowledged, and the host raises its next request only after that
``reg_ack`` has risen and fallen. The value of ``reg_rdata`` during a write's
acknowledge is not specified. Writes are idempotent, so an access that is
performed twice has the effect of one. Outside a reset ``reg_ack`` rises
within 2 us of ``reg_req``, of which up to 0.88 us can be the wait for a swap
window of 91 cycles (section 9). clk_reg may stop while ``reg_req`` and
``reg_ack`` are 0.

6 Registers
===========

Registers are 32-bit words at 16-bit word addresses. Table 6 gives the map
with all fields and their reset values. Reset values apply at a core reset.
Unlisted addresses and bits read 0 and ignore writes. No read has a side
effect. Sticky status bits are cleared by writing 1, and an event in the cycle
of the clearing write leaves the bit set. The counters are 16
bits, saturate at 0xFFFF and are cleared by the core reset only. ``g`` stands
for A or B, and GCH for the channels of a group (28 at 14 engines).

.. list-table:: Table 6. Register map
   :header-rows: 1
   :widths: 14 17 8 16 8 10 27

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - 31:0
     - id
     - R
     - 0x1C0A00xx
     - xx = ENGINES (0x0E at 14)
   * - 0x0001
     - CONTROL
     - 0
     - run
     - RW
     - 0
     - capture enable
   * -
     -
     - 11:8
     - hold_off
     - RW
     - 0
     - blanking hold-off H in samples, eco2 only
   * - 0x0002
     - STATUS
     - 0, 1
     - overrun_a, overrun_b
     - W1C
     - 0
     - group skipped a block
   * -
     -
     - 2
     - drop
     - W1C
     - 0
     - result record dropped
   * -
     -
     - 3, 4
     - load_refused_a, load_refused_b
     - W1C
     - 0
     - load command or slot write refused
   * -
     -
     - 5
     - tm_lost
     - W1C
     - 0
     - time mark lost
   * -
     -
     - 8
     - blank
     - W1C
     - 0
     - sample blanked by the hold-off, eco2 only
   * - 0x0003
     - OVERRUN
     - 15:0, 31:16
     - count_a, count_b
     - R
     - 0
     - blocks skipped by each group
   * - 0x0004
     - DROPPED
     - 15:0
     - records
     - R
     - 0
     - records dropped
   * -
     -
     - 31:16
     - marks
     - R
     - 0
     - time marks lost
   * - 0x0005
     - SAMPLES_LO
     - 31:0
     - count
     - R
     - 0
     - sample counter [31:0]
   * - 0x0006
     - SAMPLES_HI
     - 7:0
     - count
     - R
     - 0
     - sample counter [39:32]
   * - 0x0007
     - GAIN_CTRL
     - 11:0
     - thr_lo
     - RW
     - 0
     - lower b3 threshold
   * -
     -
     - 23:12
     - thr_hi
     - RW
     - 0
     - upper b3 threshold
   * -
     -
     - 29:24
     - manual
     - RW
     - 0
     - code used when auto is 0
   * -
     -
     - 31
     - auto
     - RW
     - 0
     - automatic gain
   * - 0x0008
     - GAIN
     - 5:0
     - code
     - R
     - 32
     - current gain code
   * - 0x0009 to 0x000C
     - HIST0 to HIST3
     - 11:0
     - count
     - R
     - 0
     - bins b0 to b3 of the last complete block
   * - 0x0010, 0x0011
     - CHAN_EN_g
     - GCH-1:0
     - enable
     - RW
     - 0
     - bit gc enables group channel gc
   * - 0x0012, 0x0013
     - LOAD_CMD_g
     - 5:0
     - chan
     - RW
     - 0
     - group channel of the last accepted command
   * -
     -
     - 30
     - pending
     - R
     - 0
     - load waits for the channel's swap-in
   * -
     -
     - 31
     - go
     - W
     - 0
     - 1 issues the command, reads 0
   * - 0x0014, 0x0015
     - READ_CMD_g
     - 5:0
     - chan
     - RW
     - 0
     - group channel of the last command
   * -
     -
     - 30
     - done
     - R
     - 0
     - the read slot holds that channel's copy
   * -
     -
     - 31
     - go
     - W
     - 0
     - 1 issues the command, reads 0
   * - 0x0018 to 0x001B
     - READ_SLOT_A0 to A3
     - 31:0
     - word
     - R
     - 0
     - copied state words 4 to 7
   * - 0x001C
     - READ_SLOT_A_BLOCK
     - 15:0
     - block
     - R
     - 0
     - block number of the copy
   * - 0x0020 to 0x0023
     - READ_SLOT_B0 to B3
     - 31:0
     - word
     - R
     - 0
     - copied state words 4 to 7
   * - 0x0024
     - READ_SLOT_B_BLOCK
     - 15:0
     - block
     - R
     - 0
     - block number of the copy
   * - 0x0028
     - TM_LAST_LO
     - 31:0
     - count
     - R
     - 0
     - sample_count[31:0] of the last mark
   * - 0x0029
     - TM_LAST_HI
     - 7:0
     - count
     - R
     - 0
     - sample_count[39:32] of the last mark
   * -
     -
     - 15:8
     - sub
     - R
     - 0
     - sub_count of the last mark
   * - 0x1000 to 0x10FF
     - CTX_A
     - 31:0
     - word
     - RW
     - undefined
     - group A context store
   * - 0x1100 to 0x11FF
     - CTX_B
     - 31:0
     - word
     - RW
     - undefined
     - group B context store

A write to LOAD_CMD_g or READ_CMD_g with go at 0 has no effect.
CONTROL.hold_off and STATUS.blank exist in the eco2 revision only (section
10). In the base and eco1 revisions both read 0 and ignore writes.

7 Context store
===============

The context store of each group holds eight words for each channel, at
store address gc·8 + w, which is register address 0x1000 + gc·8 + w for group
A and 0x1100 + gc·8 + w for group B. Words 0 to 3 are parameters that
firmware owns, and words 4 to 7 are state that the engines own. Table 7 gives
the layout. Bits not listed are ignored in parameters and written as 0 in
state.

.. list-table:: Table 7. Channel context words
   :header-rows: 1
   :widths: 8 10 12 70

   * - Word
     - Kind
     - Bits
     - Content
   * - 0
     - param
     - 31:0
     - carrier frequency f_c, phase step per sample, unsigned
   * - 1
     - param
     - 31:0
     - code frequency f_k, code phase step per sample, unsigned. In epoch
       mode a C/A channel's f_k stays below 2^32 x 1,022/1,023, so that a
       pass holds at most one code epoch.
   * - 2
     - param
     - 10:0
     - G2 start state
   * -
     -
     - 11
     - system, 0 for C/A (1,023 chips), 1 for B1I (2,046 chips)
   * -
     -
     - 15:12
     - spacing d in samples, 1 to 10 (0 is taken as 1, above 10 as 10)
   * -
     -
     - 20:16
     - tap mask, bit t enables tap t (0 very early, 1 early, 2 prompt, 3 late,
       4 very late)
   * - 3
     - param
     - 4:0
     - integration length L in blocks, 1 to 19 (0 is taken as 1, above 19 as
       19)
   * -
     -
     - 5
     - epoch mode
   * -
     -
     - 9:6
     - product shift s, 0 to 15
   * - 4
     - state
     - 31:0
     - code NCO phase P
   * - 5
     - state
     - 10:0
     - G1. For C/A, firmware writes bit 10 of G1 and G2 as 0.
   * -
     -
     - 21:11
     - G2
   * -
     -
     - 26:22
     - epoch countdown K, 0 to 21
   * - 6
     - state
     - 31:0
     - delay line D[32:1], bit k-1 holds D[k]
   * - 7
     - state
     - 7:0
     - delay line D[40:33]

A parameter change takes effect at the channel's next swap-in. After a core
reset no engine holds a channel until the group's first swap, so firmware
sets a channel up by writing all eight words directly, then sets its enable
bit and CONTROL.run. Once the group has processed a block, a channel's state
is set through the load slot.

The load slot is four words at store address GCH·8 to GCH·8 + 3. At 14
engines these are store words 224 to 227, register addresses 0x10E0 to 0x10E3
for group A and 0x11E0 to 0x11E3 for group B. Slot word i gives state word
4 + i. A write of go = 1 with a channel number to LOAD_CMD_g makes a load
pending. At that
channel's next swap-in the engine takes its state words from the slot instead
of the store, and pending clears. Words 4 to 7 in the store take the
loaded state at the channel's next write-back. A command for a channel number
of GCH or more is refused and flagged like a command during a pending load.
The store words above the load slot have no function and read back as
written.

The read slot gives a consistent copy of a channel's state. A write of
go = 1 with a channel number to READ_CMD_g clears done. At that channel's
next write-back the four state words and the group's block number are copied
into READ_SLOT_g0 to g3 and READ_SLOT_g_BLOCK, and done sets. The copy holds
until done sets again. The block number counts the blocks that the group
has processed since the core reset, modulo 2^16. It is the number of the
block at whose end the copied state stands, the first block being 1. A
command for a channel number of GCH or more never completes.

8 Resets
========

Each domain can be reset alone, and no port accepts a transfer while the
logic behind it is in reset. The core logic leaves reset at the third rising
edge of clk_core after ``rst_core_n`` rises, and the clk_reg logic at the
third rising edge of clk_reg after ``rst_reg_n`` rises. Table 8 gives what
each reset does.

.. list-table:: Table 8. Resets
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset (``rst_core_n``)
     - clk_reg reset (``rst_reg_n``)
   * - Core logic
     - all flops clear, registers take their reset values, records in the
       buffer are lost
     - runs on unchanged
   * - SRAM contents
     - undefined, since an asynchronous reset can hit a write in progress
     - unchanged
   * - Sample-buffer writes
     - a word not yet written is dropped, and no sample buffer is written
       until the fourth sample taken after the reset
     - unaffected
   * - Front end and time mark
     - samples and strobes ignored, ``fe_gain`` = 32,
       ``fe_gain_strobe`` = 0
     - unaffected
   * - Result stream
     - ``res_valid`` = 0, ``res_data`` = 0
     - unaffected
   * - Register port
     - ``reg_ack`` is not raised while the core is in reset. A ``reg_ack``
       already at 1 stays 1 until ``reg_req`` falls. A request in flight or
       raised during the reset completes after the core leaves reset, and one
       in flight may be performed a second time. A read returns the value
       read after the reset.
     - ``reg_ack`` = 0, ``reg_rdata`` = 0, and the request in flight is
       dropped, performed or not. A request is taken again only once the
       core side is idle.

After a core reset firmware must write all eight words of each channel it
uses (section 7) before enabling the channel. An access raised in the first clk_reg cycle
after either reset ends is performed and acknowledged normally. A
``tm_strobe`` that is already 1 when the core reset releases gives a mark.

A complete word passes two registers, the capture unit's and the
scheduler's, before it is written into the sample buffers. A core reset that
begins before the write drops the word, and the next write into a sample
buffer is word 0 of a new block, made when the fourth sample after the reset
is taken. This holds in shift mode as well, where ``test_mode`` passes
``rst_core_n`` to the core directly and a reset pulse can fall between two
clock edges. A write that went on after the reset would store the capture
unit's reset address and data, a word that no block holds, in buffer 0.

9 Concurrent requests and limits
================================

Table 9 gives the outcome wherever two requests meet on one address or
resource, or a resource reaches its limit.

.. list-table:: Table 9. Outcomes
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Register access to a context store during a swap window
     - The access waits until the window ends, at most one window of 13·GE
       cycles (91 at 14 engines), and then sees that window's write-backs. A
       window that opens during a register access to the store starts after
       that access.
   * - LOAD_CMD_g go while a load is pending in the group
     - Refused. The pending load and LOAD_CMD_g are unchanged, and
       STATUS.load_refused_g sets.
   * - Write to a load-slot word while a load is pending
     - Refused. The word is not written, and STATUS.load_refused_g sets.
       Reads of the slot are served.
   * - LOAD_CMD_g go during the swap-in of that channel
     - The load is applied at this swap-in or at the next one, and pending
       clears when it has been applied.
   * - Direct write to a state word (4 to 7)
     - Taken at the channel's next swap-in if the channel is not in an
       engine, which holds for all channels until the group's first block
       after a core reset. Otherwise it is overwritten at the next
       write-back.
   * - READ_CMD_g go while an earlier read has not completed
     - The new command replaces it, and done sets at the new channel's
       write-back.
   * - Same partial-sum address in two successive items
     - Does not occur. The intake gives the five taps of a dump distinct
       addresses and puts the prompt item between two dumps of the same
       channel, so the bypass never fires in this item order. The bypass is
       kept because the requirements ask for it, for the read that overtakes
       the previous write, and the records would be as if the items had been
       processed one after the other. The testbench's bypass_code0 run checks
       back-to-back dumps of one channel (the epoch dump and then the pass
       dump) against the model, which is the case where the bypass would
       matter. The bypass path itself is not exercised.
   * - Record arriving at a full result buffer (256 records, the one on
       ``res_data`` included)
     - The record is dropped, DROPPED.records counts it and STATUS.drop sets.
       The records of that channel then have a gap. The pipelines themselves
       never drop.
   * - Block ready while a group is busy
     - The group skips the block. STATUS.overrun_g sets and OVERRUN.count_g
       counts it. The channels of the group do not advance for that block. The
       capture unit may then write into the buffer that the busy group is
       reading, so the dumps of that block, and the records of integrations
       that include it, and the dot and cross records of the integration
       after them, are not defined.
   * - Two rising edges of ``tm_strobe``
     - Up to four marks at any spacing are all recorded, in order. A mark
       that comes while four are pending is lost, DROPPED.marks counts it,
       STATUS.tm_lost sets and TM_LAST keeps the last recorded mark.
   * - Channel enable rising
     - The channel's block-start phase, dump count, integration counter and
       previous prompt clear. The engines see the new enable at the
       channel's next swap-in.
   * - Channel enable falling
     - The dump of a pass already swapped in enabled is still processed and
       may close an integration. After that the channel gives no records.
       A channel must stay disabled for a whole block before it is enabled
       again, or that last dump may fall on either side of the clear.
   * - CONTROL.run cleared within a block
     - The partial block is dropped with its histogram counts. A block
       already handed to the groups is processed to its end.
   * - Reads of SAMPLES_LO and SAMPLES_HI
     - Each read returns the counter at the moment of the access, so the
       pair can mix two values. Firmware reads the high word, the low word
       and the high word again, and repeats if the high word changed.
   * - Reads of TM_LAST_LO and TM_LAST_HI
     - Both words change together at a mark, so a mark between the two
       reads mixes two marks. Firmware reads the low word again and repeats
       if it changed.
   * - Order of records at the stream
     - Free between channels, groups and time marks. Fixed within one channel
       (section 4).

10 Blanking hold-off (eco2 revision)
====================================

This section applies to the eco2 revision only. The hold-off H is
CONTROL.hold_off, 0 to 15 samples, and resets to 0. Each blanking pulse is
extended by H samples. While H is unchanged within a run, a sample is treated
as blanked when it is taken with ``fe_blank`` at 1, or when one of the H
samples taken before it in the same run was. A sample treated as blanked
is stored as I = 0, Q = 0, counts as a sample and is left out of the
histogram, exactly like a sample taken with ``fe_blank`` at 1. The hold-off
counts samples taken, not cycles, and runs on across block ends.

The capture unit keeps a 4-bit hold-off count, which is 0 after a core reset.
Each sample taken with ``fe_blank`` at 1 loads the count with H. Each sample
taken with ``fe_blank`` at 0 while the count is above 0 is treated as blanked
and counts it down by 1. The extension therefore starts at the first sample
taken after the last sample of a pulse and covers the next H samples taken.
A pulse of one sample and a pulse of many samples are extended alike.
``fe_blank`` in a cycle in which no sample is taken has no effect. With H = 0
since the start of the run, the count stays 0 and the block behaves exactly
as the base revision.

STATUS.blank sets at each sample taken with ``fe_blank`` at 0 that the
hold-off blanks. Samples taken with ``fe_blank`` at 1 do not set it, so it
never sets with H = 0. It is sticky like the other STATUS bits (section 6).

Table 10 shows the samples of an example with H = 2. The count is the value
before the sample.

.. list-table:: Table 10. Hold-off example, H = 2
   :header-rows: 1
   :widths: 25 8 8 8 8 8 8 8 8 8

   * - Sample taken
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``fe_blank``
     - 0
     - 1
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - Count
     - 0
     - 0
     - 2
     - 2
     - 1
     - 2
     - 1
     - 0
     - 0
   * - Treated as blanked
     - no
     - yes
     - yes
     - yes
     - yes
     - yes
     - yes
     - no
     - no
   * - Sets STATUS.blank
     - no
     - no
     - no
     - yes
     - no
     - yes
     - yes
     - no
     - no

Table 11 gives the outcome of the cases that meet a running hold-off.

.. list-table:: Table 11. Hold-off outcomes
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Sample taken with ``fe_blank`` at 1 while the count is above 0
     - The count is loaded with H again, so the hold-off restarts from the
       end of the new pulse.
   * - CONTROL.hold_off written while the count is above 0
     - The count runs down from its value. The new H applies from the next
       sample taken with ``fe_blank`` at 1.
   * - CONTROL written with run at 0
     - The count is held at 0 while run is 0, so the next run starts
       without a hold-off. Note that a write of CONTROL sets run and
       hold_off together.
   * - Core reset
     - H, the count and STATUS.blank clear. The hold-off ends with the
       reset, and the first sample after it is blanked only by its own
       ``fe_blank``. A clk_reg reset has no effect on them.
