.. ----------------------------------------------------------------------------
.. plan.rst : specification, floorplan and clocking
.. ----------------------------------------------------------------------------

============================
Ilminster-CORR specification
============================

1 Design
========

Ilminster-CORR is the correlator and post-correlation block of a GNSS timing
receiver's baseband. It tracks 56 channels of GPS L1 C/A, BeiDou B1I, QZSS and
SBAS from one stream of 4-bit complex samples at 20.46 Msps. The block runs on
a 104 MHz core clock (``clk_core``, 9.62 ns) in sky130hd, with a 50 MHz
register clock (``clk_reg``) that is asynchronous to it. It holds 81,339
standard cells after synthesis (run 001) and eleven SRAM macros, and is
implemented flat, as one level named ``ilminster_corr``.

The capture unit takes samples from the front end and packs them into ping-pong
sample buffers, one block of 1,024 samples per buffer. A block lasts 50.05 us,
or 5,205 core cycles on average. When a block is complete, each correlator
engine replays it four times, one channel per pass, so fourteen engines serve
56 channels. Between passes the context scheduler of each group swaps channel
state between the engines and the group's context store. At the end of a pass
each engine hands its five complex sums to the partial-sum unit, which rotates
them by the channel's block-start carrier phase and adds them into coherent
partial sums. When a channel's integration ends, the unit forms the five tap
powers, the prompt, and the prompt dot and cross products with the previous
integration. These leave as eight 64-bit records through the result buffer
into the result stream. Time marks from the ``tm_strobe`` pin enter the same
stream. Firmware reaches the registers and the context stores through the
register port on ``clk_reg``.

The sizing parameter ``ENGINES`` is even, from 6 to 14, and the design sets it
to 14, the count that the first synthesis put nearest the required 83,000 cells
(section 3). ``GE`` = ENGINES/2 engines form each group. Group A (g = 0) holds
engines 0 to GE-1 and group B (g = 1) the rest. A group serves GCH = 4·GE
channels, and group channel gc of group g is the global channel ch = g·GCH +
gc. Engine e of a group serves group channels 4e to 4e+3 and runs group channel
4e+p in pass p. At 14 engines group A serves channels 0 to 27 and group B
channels 28 to 55.

The engines keep their module hierarchy through synthesis, for placement
guides and readable names, but are not hardened. A hardened engine would
close all four signal layers over fourteen more blocks, while the channels
between macros are already the congested resource.

2 Function
==========

This section defines the arithmetic that the reference model reproduces bit
for bit. What is seen at the pins and registers is given in the
Ilminster-CORR interface specification.

2.1 Capture and blocks
----------------------

A sample is taken at each clk_core edge at which the registered ``fe_valid``
is 1 while CONTROL.run is 1, which is the edge after the one at which
``fe_valid`` is 1 at the pin. A blanked sample is stored as I = 0, Q = 0 and
still counts as a sample. Sample s of a block (0 to 1023) is packed as the
byte {Q[3:0], I[3:0]} into byte lane s mod 4 (lane 0 is bits 7:0) of word
s/4, rounded down. A word is written when its fourth sample arrives, at the same address
into the current buffer of both groups.

After word 255 is written, the capture unit signals block ready for one cycle
with the number of the buffer just filled, and switches to the other buffer.
After a core reset the current buffer is 0 and the first sample taken is
sample 0 of a block. Clearing CONTROL.run drops the partial block, and the
first sample after run is set again starts a new block. A group processes a
block only once it has been filled completely.

The capture unit also keeps the 40-bit sample counter, the magnitude histogram
and gain code, and the queue of pending time marks. Their rules are given in
the interface specification, sections 2 and 3.

2.2 Correlator engine
---------------------

An engine holds, for the channel of the current pass, the code NCO phase P
(32 bits), the generators G1 and G2 (11 bits each), the delay line D[1] to
D[40] and the epoch countdown K (0 to 21). The parameters come from the
channel's context words: carrier frequency f_c, code frequency f_k, G2 start
state, system, spacing d, tap mask, integration length L, epoch mode and
product shift s (interface specification, section 7).

The Gold-code generators follow Table 1. Register bit 0 is stage 1, and a
shift moves each bit one stage up and puts the feedback into bit 0. For C/A
only bits 9:0 are used, and firmware writes bit 10 of G1 and G2 as 0. G1_LAST
is the G1 state after length - 1 shifts from the initial state of G1. A chip
bit of 0 has the value +1 and a chip bit of 1 the value -1.

.. list-table:: Table 1. Code generators
   :header-rows: 1
   :widths: 14 12 22 26 26

   * - System
     - Length
     - Chip bit
     - G1 feedback, initial, last
     - G2 feedback
   * - 0, C/A
     - 1,023
     - G1[9] ^ G2[9]
     - G1[2] ^ G1[9], 0x3FF, 0x1FF
     - G2[1] ^ G2[2] ^ G2[5] ^ G2[7] ^ G2[8] ^ G2[9]
   * - 1, B1I
     - 2,046
     - G1[10] ^ G2[10]
     - G1[0] ^ G1[6] ^ G1[7] ^ G1[8] ^ G1[9] ^ G1[10], 0x2AA, 0x6AA
     - G2[0] ^ G2[1] ^ G2[2] ^ G2[3] ^ G2[4] ^ G2[7] ^ G2[8] ^ G2[10]

An advance of the generators works as follows. If G1 equals G1_LAST, G1
returns to its initial state, G2 takes the G2 start state and K is set to
2d+1, which marks a code epoch at the generator. Otherwise both registers
shift.

The carrier phase restarts at 0 in each pass, so φ_n = n·f_c mod 2^32 for
sample n = 0 to 1023 of the pass. Its top three bits select the wipe-off
factors of Table 2.

.. list-table:: Table 2. Wipe-off factors by octant φ_n[31:29]
   :header-rows: 1

   * - Octant
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

For each sample n of a pass the engine performs these steps in order:

1. The current chip c0 is the chip bit of the generators. The taps very early,
   early, prompt, late and very late (t = 0 to 4) take c0, D[d], D[2d], D[3d]
   and D[4d].
2. Wipe-off gives wi = I·cos + Q·sin and wq = Q·cos - I·sin, each within ±24.
3. The code of tap t is 0 when its mask bit is 0, when the channel is not
   enabled, or when I = Q = 0 (which includes all blanked samples). Otherwise
   it is +1 for a chip bit of 0 and -1 for a chip bit of 1. The tap's
   contribution is x_t = (code·wi, code·wq).
4. The epoch flag e_n is 1 when epoch mode is set and K, as held before this
   sample, equals 1. The prompt then sees the first chip of a new code epoch.
5. Each tap has 16-bit I and Q accumulators. If e_n is 1, the next of the
   engine's two epoch dump slots takes the accumulator value before this
   sample and the accumulator restarts at x_t. Otherwise the accumulator adds x_t. At
   n = 1023 the pass dump register takes the new accumulator value and the
   accumulator clears.
6. The state advances. P becomes P + f_k mod 2^32, with a carry when the sum
   reaches 2^32. D[1] takes c0 and D[k+1] takes D[k]. K counts down by one if
   it is above 0. On a carry the generators advance, which may set K to 2d+1
   in place of the count.

The end phase of a pass is 1024·f_c mod 2^32, and its bits 31:16 go with the
pass dump. The epoch dump carries an end phase of 0. A full block of 24 x
1,024 = 24,576 fits the 16-bit accumulators. The channel's enable is sampled
at swap-in and holds for the pass. The code NCO, the generators, the delay
line and K advance on all samples whether the channel is enabled or not, and
the state is written back. A channel that was not enabled at swap-in produces
no dump.

2.3 Passes and swaps
--------------------

A group is idle until block ready. It then runs, for p = 0 to 3, a swap window
followed by pass p, in which the 1,024 samples of the block are broadcast to
the group's engines in order, one per cycle unless held back. After the last
sample of pass 3 the group stays busy until the partial-sum unit has taken all
dumps of the block, then returns to idle.

Each engine holds one pass dump and two epoch dump slots. The epoch dumps
fill the slots in turn and leave them in the same order. The partial-sum unit
normally takes the dumps of a pass while the next pass runs. It falls further
behind only when time marks take the merge, since the records of an
integration end must leave before the next end is taken. A slow result
stream holds nothing back: the result buffer keeps taking records and drops
those it has no room for (interface specification, Table 9). An engine never
loads a dump over one that waits, so the scheduler holds the broadcast back
as follows:

* The last sample of a pass waits while any engine of the group holds a pass
  dump. A burst of time marks that takes the merge for most of a pass makes
  this hold.
* While both of an engine's epoch slots wait, the samples wait from the point
  where that engine's next epoch is near, which is while K is above 0 or G1
  is within four chips of its last state. The epoch is then at least eight
  samples ahead, which covers the samples already on their way to the
  engines. While f_k keeps within its limit for epoch mode (interface
  specification, Table 7), a pass holds at most one epoch, and this hold
  never acts: the pipeline takes an engine's epoch dumps before its pass
  dump, which leaves before the last sample of the next pass, so when an
  epoch comes only the epoch of the pass before can still wait.

The group then takes longer for the block, and a block ready that comes
meanwhile is skipped (interface specification, section 9).

In the swap window for pass p the scheduler serves the engines one after
another on the context store's single port. If engine e holds a channel, its
four state words are written back to that channel's words 4 to 7, and the
eight words of group channel 4e+p are read into the engine. When a load
command for that channel is pending, words 4 to 7 come from the load slot
instead and the command clears. Finally the engine latches the channel number
and the channel's enable. After a core reset no engine holds a channel, so the
first swap writes nothing back.

A register-port access to the context store waits while a swap holds the
port. The read slot copies a channel's state at its write-back. A block ready
that arrives while the group is busy is skipped by that group. The interface
specification, sections 7 and 9, gives the outcome of each of these at the
registers.

2.4 Partial sums
----------------

Each group has one partial-sum pipeline. It keeps for each group channel, in
flops, the block-start phase θ (16 bits), the count nb of dumps in the open
integration (5 bits, 0 when none is open), the integration counter ic (6 bits)
and the previous-prompt flag pv. These clear at a core reset and when the
channel's enable bit rises. In the I and Q banks of the group, word gc·8 + t
holds the partial sum of tap t (32 bits) and word gc·8 + 5 the previous
prompt, as saturated operands sign-extended to 32 bits.

The pipeline takes the dumps of engines 0 to GE-1 in order, and of one engine
its waiting epoch dumps, oldest first, before the pass dump. Each dump is
processed in three steps:

1. The sums (I, Q) of each tap are rotated by -θ. With k = θ[15:6],
   C = floor(2047·cos(2πk/1024) + 0.5) and S = floor(2047·sin(2πk/1024) +
   0.5), the rotated values are rI = 4·(I·C + Q·S) and rQ = 4·(Q·C - I·S) in
   32 bits, which cannot overflow. When nb is 0 the partial sum is written as
   (rI, rQ), otherwise (rI, rQ) is added to it. The base revision wraps the
   sum around in 32 bits, and the eco1 revision clamps it (section 2.6).
2. An epoch dump always ends the integration. A pass dump ends it in block
   mode when nb + 1 is L or more, and never in epoch mode. At the end the
   pipeline emits eight records from the five final sums and the previous
   prompt, stores the new prompt, and sets pv to 1, ic to ic + 1 mod 64 and
   nb to 0. Otherwise nb counts up, saturating at 31.
3. After a pass dump only, θ advances by bits 31:16 of the end phase, mod 2^16.

In epoch mode the epoch dump closes an integration and the following pass dump
of the same block opens the next, and both are rotated by the same θ. No
integration then spans a code epoch or an NH-code bit.

The read-modify-write uses the banks' port 0 only, one item every two cycles,
with the read data registered. An item is one tap of a dump, at word
gc·8 + t, and a dump that closes an integration adds a prompt item that
writes word gc·8 + 5. The read of an item goes out one cycle after the item
starts and its write three cycles after that, so a read can overtake only the
previous item's write. The add is a one-cycle loop.

The intake gives the five taps of a dump distinct addresses and puts the
prompt item between two dumps of the same channel. Two successive items
therefore never share an address, and the bypass, in which the write register
feeds the adder directly when the next item has the same address, never fires
in this item order. The bypass is kept because the requirements ask for it,
for a read that overtakes the previous write, so that the result is always as
if the items had been processed one after the other. The testbench's
bypass_code0 run checks back-to-back dumps of one channel (the epoch dump and
then the pass dump) against the model, which is the case where the bypass
would matter. The bypass path itself is not exercised by the block's
testbench. The unit testbench of the pipeline (``psum_pipeline_tb``) exercises
it by forcing the tap number so that taps 0 and 1, and taps 2 and 3, of each
dump share a word, and checks every write against the model's arithmetic.

2.5 Records and result stream
-----------------------------

The records of one integration leave the pipeline in kind order 0 to 7. A
pipeline stalls its dump intake when its eight-entry record queue is full and
never drops a record. Up to four time marks wait in the capture unit. The merge
takes the oldest pending mark first and otherwise alternates between groups A
and B. The result buffer holds 256 records of two words each, the one on
``res_data`` included, and drops a record that arrives when it is full.
Records leave on the result stream in buffer order. Record formats and the
dropping rules are given in the interface specification, section 4.

2.6 Saturating partial sums
---------------------------

In the eco1 revision, and in eco2, which is built on it, the add of step 1 in
section 2.4 saturates. Each of I and Q is formed as the old sum plus rI (or
rQ) without overflow and is then clamped to -2^31 to 2^31 - 1, the range of
the 32-bit bank word, where the base revision wraps it around. Full scale is
the word's two's-complement range rather than a symmetric one, because an
overflow then shows in the sign bits of the two inputs and of the sum, which
keeps the clamp to one gate a bit inside the one-cycle loop.

A clamped sum carries no flag. The next dump of the integration is added to
the clamped value and the result is clamped again, so a sum at full scale
moves back as soon as an addend of the other sign arrives. The first dump of
an integration is written unchanged, because one rotated dump stays below
2^29 in magnitude. The bypass and the prompt item pass the clamped value on
like any other.

The record operands are formed from the clamped sums as in the base revision
(Ilminster-CORR interface specification, section 4). A sum at full scale gives
the operand ±(2^23 - 1) at a product shift s of 8 or less, and
(2^31 - 1) >>> s or -2^31 >>> s at a larger shift, where the clamp's asymmetry
shows as one LSB. The powers and the dot and cross products follow from these
operands, and no record marks a clamped sum.

The testbench's saturate run takes the sums of both groups past full scale on
I and Q in both directions. With the carrier and the code held still, each
sample adds its wiped value w to a tap, and each pass adds
4 x 2047 x 1,024 x w = 8,384,512 x w to the partial sum, so a sum reaches 2^31
after 256.1 units of w. Eleven blocks of the sample (-8, -8), with
w = (-24, -8), take I past full scale (264 units), and eight more blocks of
(7, -8), with w = (6, -23), take Q past it within a 19-block integration
(272 units) and bring I back to -208.1 units. Channels on a chip of 1 see
every sum mirrored. The run feeds 19 blocks, about 99,000 cycles of samples,
and fails on the base revision, whose wrapped sums change the records.

3 Units and size
================

The first synthesis (run 001) set the engine count. The complete RTL was
synthesized in sizing runs at 12 and 14 engines and with the flow's synthesis
script at 6, 12 and 14 engines. Table 3 gives the cells, SRAM macros included.
Fourteen engines come nearest the required 83,000 cells in both, so
``ENGINES`` is 14.

.. list-table:: Table 3. Cells against engine count, run 001
   :header-rows: 1
   :widths: 20 40 40

   * - Engines
     - Sizing runs, commit 926461a
     - Flow synthesis, commit 7f7ebf5
   * - 6
     - not run
     - 48,691
   * - 12
     - 75,611
     - 73,547
   * - 14
     - 83,744
     - 81,350

Table 4 lists the units with their cells at 14 engines from the flow
synthesis on commit 879d73a (run 001), against the estimates made before
synthesis.

.. list-table:: Table 4. Units at 14 engines
   :header-rows: 1
   :widths: 19 17 7 10 10 37

   * - Unit
     - Module
     - Count
     - Cells
     - Estimate
     - Contents
   * - Capture unit
     - ``capture``
     - 1
     - 997
     - 2,500
     - port registers, packing, blanking, histogram and gain code, sample
       counter, time-mark queue
   * - Correlator engine
     - ``corr_engine``
     - 14
     - 51,730
     - 65,800
     - carrier NCO and wipe-off, code NCO, generators, delay line, five
       complex accumulators, a pass dump register and two epoch dump slots
   * - Context scheduler
     - ``context_sched``
     - 2
     - 3,958
     - 6,000
     - swap sequence, context store port, load and read slots, sample
       broadcast
   * - Partial-sum unit
     - ``partial_sum``
     - 1
     - 20,533
     - 13,000
     - two pipelines of rotation, read-modify-write and products, record
       merge
   * - Result buffer
     - ``result_buffer``
     - 1
     - 1,930
     - 1,500
     - record FIFO on the 512x32 SRAM, stream output stage
   * - Register port
     - ``reg_port``
     - 1
     - 1,266
     - 2,500
     - clk_reg front end, handshake crossing, decode, registers
   * - SRAM read registers
     - ``sram_256x32``, ``sram_512x32``
     - 11
     - 754
     - in the units
     - one read register per macro
   * - Ties and buffers
     -
     -
     - 171
     -
     -
   * - Total
     -
     -
     - 81,339
     - 91,800
     -

The estimate total also held 500 cells for clock gates and synchronizers. An
engine takes 3,695 cells against the 4,700 estimated, because its tap
accumulators need only adders and synthesis meets the clock with small
adders. The partial-sum unit is larger than estimated. It holds two product
units, each with a 24x24 multiplier split into two 24x12 halves over three
stages, and an eight-entry record queue for each group, and it keeps the
channel state of the 28 channels of each group in flops. The capture unit and
the register port hold fewer registers than estimated.

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x32``,
``sram_512x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

4 Block schedule
================

A group must finish a block before the next one is ready, on average
1,024 x 5.083 = 5,205 cycles. Table 5 gives the budget at 14 engines.

.. list-table:: Table 5. Budget of one block
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Cycles
   * - Four passes of 1,024 samples
     - 4,096
   * - Four swap windows of 91 cycles
     - 364
   * - Gaps after passes 0 to 2, 6 each
     - 18
   * - Record drain after pass 3
     - 448
   * - Margin
     - 279
   * - Total
     - 5,205

The scheduler gives each engine a slot of 13 cycles in a swap window. The slot
is bound by the engine's context bus, which carries 4 reads of the outgoing
state, 8 writes of the incoming words and the load strobe. The context store
makes its 8 reads and 4 write-backs within the same slot, because the outgoing
words are buffered and written back after the reads. A window therefore lasts
13·GE cycles, 91 at 14 engines. After each of passes 0 to 2 the scheduler
waits 6 cycles, so that the engines' state has settled before the next window
reads it.

After pass 3 the pipeline takes the last dumps only as fast as the records of
the integrations they close can leave. An engine closes at most one
integration in a pass, so pass 3 leaves at most 8·GE records per group, 56 at
14 engines. The result buffer writes two words for each record and may read
two for the stream on the same port, so a record can take four cycles, and
the 112 records of both groups take 448 cycles. The budget holds while the
stream takes records at this rate. A slower stream lengthens nothing, since
the result buffer then drops the records it has no room for, but a long
burst of time marks holds the broadcast back (section 2.3) and lengthens the
block. The epoch slots keep the budget when integrations end at the first
and last samples of passes: the testbench's pass_edges test, in the epoch
run, has every engine close an integration in each pass of a block with
epochs on those samples, and the block leaves as fast as one without them.
Its pass_edges_all test puts such epochs on every engine of both groups, and
no block is skipped.

The testbench's workload run measures block_cycles, the longest time from the
edge that takes the last sample of a block until the last record of the
integrations ending with that block has left on the stream, with
``res_ready`` held at 1. With all 56 channels enabled in one-block
integrations it measured 4,987 cycles against the limit of 5,205 (commit
2d45e1a). The measured time also holds the latencies from the last sample to
block ready and from the last dump to the stream, which Table 5 leaves out.

5 Clocks, resets and modes
==========================

Table 6 lists the clocks. The constraints name each clock after its port.

.. list-table:: Table 6. Clocks
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 9.62 ns (104 MHz)
     - everything except the register port's clk_reg side
   * - ``clk_reg``
     - 20 ns (50 MHz), asynchronous
     - register-port front end and its half of the handshake

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_reg_n``.
A reset asserts asynchronously and is released through a two-stage reset
synchronizer in its own domain. ``rst_core_n`` is also released on clk_reg by
a third synchronizer, which clears the register port's acknowledge and
core-alive synchronizers as soon as the core reset asserts. The only crossing
is the register port's four-phase handshake. Its request, acknowledge and core-alive levels pass
two-flop synchronizers, and the address, write data and read data are held
stable by the handshake.

Table 7 lists the modes.

.. list-table:: Table 7. Modes
   :header-rows: 1
   :widths: 12 12 36 20 20

   * - Mode
     - test_mode
     - scan_en
     - clk_core
     - clk_reg
   * - func
     - 0
     - 0
     - 9.62 ns
     - 20 ns
   * - shift
     - 1
     - free in the flow, held by case analysis at sign-off
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

In shift mode both clocks come from the tester with the same waveform, and
``test_mode`` bypasses the reset synchronizers. The flow leaves ``scan_en``
free, so that shift and capture paths are both timed and repaired for hold.
Full scan has 8 chains, balanced within 5% of each other, stitched in
placement order. The clk_reg flops form the head of chain 7 and are followed
by a lockup latch, because the two trees are not balanced against each other.
The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unused until the chains
are stitched in layout.

Each engine has one clock gate, enabled while its group is in a swap or pass
or while a dump register is waiting, and shut at all other times, so the
engines of an idle group take no clock edge. Each of its five taps has a
second gate, enabled when the tap's code is non-zero, on an epoch sample, on
sample 1023 or when the accumulator clears. The clear terms keep the gate
open on the edges that must reset the accumulator. In a pass a tap's gate
therefore passes one edge for each sample that has a non-zero code, is an
epoch sample or is sample 1023, and no other edge. A zero sample has code 0
(section 2.2), so it holds the accumulators behind their gates.

Eight more gates for each engine clock the registers that load only on
known cycles: one for each of the four context words that a swap writes,
one for the context read register, one for the pass dump words and one for
each epoch dump slot. Each opens only on the cycles that load its words, so
these 9,324 flops, 666 in each engine, need no enable multiplexer. The dump
words and their meta words have no reset, because they are read only while
the engine's full flags, which are reset, mark them as holding a dump.
These gates stand beside the engine at group level, because the testbench
counts every clock-gate cell inside an engine as one of its engine and tap
gates. The layout is flat, so their place in the hierarchy changes nothing
in the netlist's function or placement.

Each gate is a sky130_fd_sc_hd__sdlclkp_4 with its test enable on
``scan_en``, so 196 gates are used at 14 engines. Each clock has one tree,
and the SRAM clock pins are balanced with the flops that drive and capture
them.

The tree builder makes both trees from their ports with a skew bound of
0.15 ns. It pads every branch to the depth of the tap accumulators, which
sit behind two gates, so that depth and not the distance from the south pin
sets the insertion delay. With the ECO room kept in placement (run 008), the
routed clk_core tree has 20 levels and 2,333 buffers (counted in run 013,
and the same in eco2) and inserts 4.62 ns at ss and 1.68 ns at ff, with a
skew of 0.26 ns at ss over the flops and SRAM clock pins; before the room
was kept it had 19 levels and inserted 4.32 ns. A bound of 0.40 ns saves
1.1 ns of that padding and 16% of the clock power, but its leaves broke
sign-off's clock slew limit at the typical corner. A trunk built by hand
along the band's spine was dropped, because the builder then balances each
listed net on its own and the gated flops arrive up to 2.5 ns late (run
007).

6 Memories
==========

Table 8 lists the eleven SRAM macros under their instance names in the top
level. Each wrapper holds the macro as ``u_macro`` and its read register as
``rdata_q``. The 32x256 macro measures 479.78 x 397.5 um and the 32x512 macro
683.1 x 416.54 um.

.. list-table:: Table 8. SRAM macros
   :header-rows: 1
   :widths: 34 36 30

   * - Instance
     - Macro
     - Use
   * - ``g_group[0].u_sb0``, ``g_group[0].u_sb1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - group A ping-pong sample buffers
   * - ``g_group[1].u_sb0``, ``g_group[1].u_sb1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - group B ping-pong sample buffers
   * - ``g_group[0].u_cs``, ``g_group[1].u_cs``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - context store and load slot of one group
   * - ``g_group[0].u_psi``, ``g_group[0].u_psq``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - group A partial sums, I and Q
   * - ``g_group[1].u_psi``, ``g_group[1].u_psq``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - group B partial sums, I and Q
   * - ``u_rb``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - result records, two words each

All macros are used through port 0, and port 1 is tied off. Port 0's data
pins lie on the south edge of the macro and its address and control pins on the
lower part of its west edge, so the used pins sit at one corner. A read
issued in cycle t returns data 0.34 to 0.48 ns after the falling edge in the
typical view, which the read register takes at the end of cycle t+1. The
wrapper output is therefore valid from cycle t+2. A write in cycle t is seen
by a read in cycle t+1.

Each macro has its own read register within 100 um of route of its pins. The
dout0 pins allow 27.56 fF, and 150 um of met2 already comes to about 26 fF
before the pin of the flop is added. Any select between macros, such as the
ping-pong choice, comes after the read registers. The kit gives these macros a
typical view only, so all timing figures that involve them are estimates.

7 Floorplan
===========

7.1 Outline and utilization
---------------------------

Utilization is the standard-cell area over the core area left free by the
SRAMs and by the parts of their 30 um halos that lie inside the core. The
floorplan script sizes the core from the synthesized cell area, with each flop
counted at the area of its scan twin, for 54% at the start of placement and an
aspect ratio of 1.6:1. The core height is a whole number of placement rows.

Five 32x256 macros at a pitch of 540.04 um make a row of 4 x 540.04 +
479.78 = 2,639.94 um, which sets the least core width. A row placed at the
north or south core edge blocks the full core width to a depth of about
397.5 + 30 = 427.5 um, since its outer halo falls outside the core. The result
buffer lies inside the core with its halo on all four sides, 743.1 x 476.54 um
or 0.354 mm2. Where the core at 1.6:1 would be narrower than a row, it takes
the row's width and its height follows from the area, as long as the aspect
stays within 3% of 1.6. Otherwise the script moves both context stores out of
the rows into the middle band, side by side at its west end beside the capture
unit, and each row keeps its sample buffers at the west end and its banks at
the east end.

Table 9 gives the trial floorplans of run 002 (commit 7f7ebf5). The outline
was frozen with the RTL at commit 742492f, from the cell area of the final
RTL at 14 engines (81,706 cells, 996,264 um2 with scan flops): core
2,678.12 x 1,678.24 um, die 2,689.16 x 1,689.12 um, or 4.542 mm2, at 54.0%
starting utilization and an aspect ratio of 1.596. The flow holds every later
run to this outline, and only trial floorplans at other engine counts derive
their own. The engines' second epoch dump slots (section 2.3) came after the
freeze. With the engines' dump and context words on clocks of their own
(section 5), the layouts of run 025 start at 54.2% and reach 59.4% after
placement.

.. list-table:: Table 9. Trial floorplans, run 002
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - 6 engines
     - 12 engines
     - 14 engines
   * - Die, um
     - 2,450.42 x 1,536.80
     - 2,650.98 x 1,629.28
     - 2,685.48 x 1,686.40
   * - Core, um
     - 2,439.38 x 1,525.92
     - 2,639.94 x 1,618.40
     - 2,674.44 x 1,675.52
   * - Aspect
     - 1.599
     - 1.631
     - 1.596
   * - Context stores
     - middle band
     - macro rows
     - macro rows
   * - Start utilization
     - 54.0%
     - 54.1%
     - 53.8%
   * - Placed utilization
     - 60.5%
     - 59.9%
     - 59.4%

At 12 engines the core is exactly as wide as a row, at an aspect of 1.631, so
rows of five fit only from about 12 engines up. At 6 engines the core is about
200 um narrower than a row, and the context stores sit in the band. At 14
engines the core of 4.48 mm2 keeps the context stores in the rows with 34.5 um
to spare. Both arrangements were placed, and the floorplan check passed at all
three sizes.

7.2 Macro rows
--------------

Group A's five macros form the north row and group B's the south row, flush
with the core edge. From west to east each row holds the two sample buffers,
the context store and the I and Q partial-sum banks, which follows the data
from the front end to the result stream. The macros stand at a pitch of
540.04 um, so that neighbours are separated by a channel of 60.26 um, just
wider than their two halos. Table 10 gives the orientations as DEF names (MX
flips y, MY flips x).

.. list-table:: Table 10. Macro orientations
   :header-rows: 1
   :widths: 20 50 30

   * - Row
     - Instances, west to east
     - Orientation
   * - North
     - ``g_group[0].u_sb0``
     - MY
   * - North
     - ``g_group[0].u_sb1``, ``u_cs``, ``u_psi``, ``u_psq``
     - R0
   * - South
     - ``g_group[1].u_sb0``
     - R180
   * - South
     - ``g_group[1].u_sb1``, ``u_cs``, ``u_psi``, ``u_psq``
     - MX

North macros keep their data edge toward the band, and south macros are
mirrored so that theirs faces it too. The westmost macros are also mirrored
in x, so that their address and control pins face the first channel rather
than the core edge. Each channel's mouth on the band gets a soft placement
blockage as wide as the channel and 90 um deep, so that logic does not fill
the entry that the macros' control pins and the south pins route through.

7.3 Middle band
---------------

At 14 engines the band between the rows is about 1,675.5 - 2 x 397.5 =
880.5 um high, and 820.5 um of it is free of halos. The capture unit sits at
the west end, by the front-end pins. Engines A0 to A6 fill the upper half of
the band eastward from the capture unit, and B0 to B6 the lower half. Each
half ends in its group's partial-sum pipeline, next to the group's banks. The
guides are cut so that their free areas are in proportion to the cells they
hold, and in run 002 the engines kept 62 to 69% of their cells inside their
guides. The schedulers and
the sample, context and dump buses run along a 40 um spine between the halves,
registered at both ends and repeated along it.

The result buffer sits at the east end of the band. It is oriented so that
its data edge faces the strip that holds the record merge, its read register
and the stream output stage, next to the ``res_`` pins. The register port
sits by the ``reg_`` pins. The partial-sum pipelines keep out of the
result-stream strip. Placement fills the core to 59.4% on average at 14
engines (run 002). Cells near the partial-sum add loops and the capture
unit's blanking logic are padded, so that the density within 50 um of them
stays below the 60% that section 10 keeps for the changes.

7.4 Pins and layers
-------------------

The front-end pins are on the west edge, the result stream and register port
on the east edge, and the core clock, resets, test mode, time mark and scan
pins on the south edge. South pins sit at the mouths of the channels of the
south row. The interface specification, Table 1, assigns each port its edge.
Signals route on met1 to met4. met4 and met5 carry the grid of the block, and
met5 otherwise belongs to the chip.

8 Timing budgets
================

Setup is signed off at ss, 1.60 V, 100 C with 5% OCV and 0.29 ns of setup
uncertainty, and hold at ss and ff with 0.05 ns. Each port is driven by a
sky130_fd_sc_hd__buf_2 and loaded with 20 fF. Table 11 gives the internal
budgets.

.. list-table:: Table 11. Internal budgets
   :header-rows: 1
   :widths: 38 14 48

   * - Path
     - Budget
     - Note
   * - SRAM read, falling edge to register
     - 3.5 ns
     - half cycle of 4.81 ns less 0.29 ns uncertainty leaves 4.52 ns, and
       1 ns is kept because the macro has no slow view
   * - Register to SRAM input
     - 8.5 ns
     - 9.62 ns less 0.29 ns uncertainty and the macro setup. The address and
       mask pins carry a 0.04 ns slew limit that no cell meets, which is
       listed as a macro pin exception
   * - Accumulator add and hold
     - 4.0 ns
     - one cycle by specification
   * - Partial-sum add with bypass
     - 5.5 ns
     - one cycle, with at least 1.5 ns of slack kept for ECO 1
   * - NCO phase adds
     - 5.0 ns
     - 32-bit
   * - Sample broadcast, context and dump buses
     - one cycle
     - registered at both ends, repeated along the band
   * - Rotation and product multipliers
     - one cycle a stage
     - two and three stages
   * - ``fe_`` ports
     - 2.6 ns
     - port registers by the west pins, clock-to-Q and setup included
   * - ``res_`` ports
     - 4.6 ns
     - output stage by the east pins, likewise
   * - ``tm_strobe``
     - 4.0 ns
     - one register, likewise

The port budgets follow from the external delays. The registers on port paths
may sit 0.19 ns (2% of the period) from the mean clock arrival, and the 5%
derate on their clock costs about 0.06 ns more, so each budget must leave at
least 0.25 ns. Table 12 shows the arithmetic.

.. list-table:: Table 12. Port budgets
   :header-rows: 1

   * - Ports
     - Period
     - External
     - Uncertainty
     - Left
     - Budget
     - Margin
   * - ``fe_``
     - 9.62 ns
     - 6.25 ns
     - 0.29 ns
     - 3.08 ns
     - 2.6 ns
     - 0.48 ns
   * - ``res_``
     - 9.62 ns
     - 4.3 ns
     - 0.29 ns
     - 5.03 ns
     - 4.6 ns
     - 0.43 ns
   * - ``tm_strobe``
     - 9.62 ns
     - 5.0 ns
     - 0.29 ns
     - 4.33 ns
     - 4.0 ns
     - 0.33 ns
   * - ``reg_``
     - 20 ns
     - 8.0 ns
     - 0.29 ns
     - 11.71 ns
     - not critical
     -

The earlier budget of 5.0 ns for the ``res_`` ports left 0.03 ns and missed
by 0.22 ns. Note that ``res_ready`` drives the output stage's load enable
directly, so its 4.6 ns includes that enable.

Crossings between clk_core and clk_reg are bounded by a maximum delay of
9.62 ns without clock latency, and their hold checks are removed. Placed
timing, with scan flops and clock gates in, must come within 0.48 ns (5% of
the period) before routing starts.

9 Power and IR drop
===================

Table 13 gives the power estimate at the typical corner on the workload, by
group.

.. list-table:: Table 13. Power estimate
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power
   * - Clock network, 2,349 buffers (2,333 on clk_core and 16 on clk_reg,
       run 013) and 84 gates
     - 44 mW
   * - Registers, 19,584
     - 67 mW
   * - Combinational logic
     - 8 mW
   * - SRAMs, Liberty power and 5 mW each
     - 101 mW
   * - Total
     - 221 mW, 123 mA per rail at 1.8 V

The figures are the sign-off power of the base layout of run SO5 (run 008),
whose tree is the tree builder's, as in run 007's tree A. The first estimate
of 115 mW gave logic and clock 60 mW, while they take 119 mW, and the
registers alone take 67 mW, nearly all of it internal power. Registers and SRAMs draw three quarters of the total, so
the clock tree can't bring it near the first estimate.

Static IR drop must stay within 3%, 54 mV, on each of VPWR and VGND. The
limit is this block's share, counted from the points where the block is fed.
The grid uses met1 rails, met4 stripes and met5 straps. The met5 straps cross
the SRAMs and join their met4 supply pins. The block is fed at the ends of its
met5 straps on the west and east edges, and the IR analysis applies its
sources there with 5 mW per SRAM.

The release run SO16 of the base revision (run 015, commit 058e7a1)
measured a worst static drop of 9.2 mV, or 0.51%, on both rails. The
recorded run SO28 of the base layout of run 025, with the engines' dump and
context words on clocks of their own, measured 195.72 mW and a worst drop
of 8.0 mV, or 0.44%.
Power and drop rest on the SRAMs' 5 mW each and their typical view, so they
are estimates.

9.1 Measured power of eco2
--------------------------

Run 017 measured the eco2 revision with the sign-off command's power group
alone, on eco2's routed DEF (SHA-256 e130d4cc...) at commit 11531bb. The
gate-level workload run lasts 474,413 ns, or 49,315 core cycles, and the
typical corner gives 220.68 mW, equal to SO18 in every group. Table 14 gives
the groups.

.. list-table:: Table 14. Power of eco2 by group, run 017
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Power, mW
   * - Clock network, 2,434 cells (clk_core tree of 2,333 buffers, one
       antenna load and 84 gates, clk_reg tree of 16 buffers)
     - 44.41
   * - Registers, 19,593 flops
     - 67.18
   * - Combinational logic
     - 8.36
   * - SRAMs, Liberty power
     - 45.74
   * - SRAMs, 5 mW each
     - 55.00
   * - Total
     - 220.68

Nearly all of the registers' power is drawn at their clock pins. Read from
the run's pin activity and the typical Liberty, the flops' clock pins take
63.56 mW of the 67.18 mW, whether or not the flop loads a new value (run
017). Table 15 gives the power by unit. Cells named by synthesis take the
unit of their instance path, and the 24,898 cells that timing repair, the
router and the ECOs added (2.38 mW) take the unit that most of their loads
belong to. The engine and tap gates belong to the clock network.

.. list-table:: Table 15. Power of eco2 by unit, run 017
   :header-rows: 1
   :widths: 28 11 10 12 12 9 9 9

   * - Unit
     - Cells
     - Flops
     - Registers, mW
     - Clock pins, mW
     - Logic, mW
     - SRAM, mW
     - Total, mW
   * - Correlator engines, 14
     - 60,315
     - 12,614
     - 35.44
     - 32.16
     - 6.61
     -
     - 42.05
   * - Context schedulers, 2
     - 6,038
     - 1,246
     - 6.01
     - 5.92
     - 0.33
     -
     - 6.34
   * - Partial-sum pipelines, 2
     - 15,615
     - 2,534
     - 11.98
     - 11.92
     - 0.35
     -
     - 12.33
   * - Product units, 2
     - 7,684
     - 652
     - 2.77
     - 2.73
     - 0.35
     -
     - 3.13
   * - Record queues, 2, and merge
     - 3,433
     - 789
     - 3.28
     - 3.28
     - 0.14
     -
     - 3.43
   * - Capture unit, with time mark and gain control
     - 2,269
     - 507
     - 2.38
     - 2.34
     - 0.16
     -
     - 2.54
   * - Register port
     - 3,026
     - 403
     - 1.60
     - 1.58
     - 0.12
     -
     - 1.72
   * - Result buffer
     - 3,131
     - 481
     - 2.16
     - 2.11
     - 0.18
     -
     - 2.33
   * - SRAMs, 11, with their read registers
     - 1,295
     - 363
     - 1.54
     - 1.50
     - 0.11
     - 100.74
     - 102.39
   * - Reset synchronizers
     - 19
     - 4
     - 0.02
     - 0.01
     - 0.00
     -
     - 0.02
   * - Clock trees, clk_core and clk_reg
     - 2,436
     -
     -
     -
     -
     -
     - 44.41
   * - Total, with 129,920 fill, tap and decap cells and a tie cell
     - 235,182
     - 19,593
     - 67.18
     - 63.56
     - 8.36
     - 100.74
     - 220.68

Each engine takes 2.76 to 3.08 mW. The clock trees' row holds the 84 gates,
which the engines contain.

The clk_core tree has 20 levels, counted in cells from the port, and a gate
counts as a level. Its trunk is the 50 cells of levels 1 to 10, above the
engine gates of level 11. Leaves are the cells that drive flop or SRAM clock
pins, at levels 15 to 20, and the intermediate cells drive other clock cells.
A chain cell drives one clock cell and no sink, so it only adds delay. Table
16 gives the parts.

.. list-table:: Table 16. Clock network of eco2 by part, run 017
   :header-rows: 1
   :widths: 34 14 18 16 18

   * - Part
     - Cells
     - Power, mW
     - Chain cells
     - Chain power, mW
   * - Trunk, levels 1 to 10
     - 50
     - 1.38
     - 34
     - 0.74
   * - Intermediate cells
     - 816
     - 14.51
     - 400
     - 3.11
   * - Leaves
     - 1,468
     - 27.68
     -
     -
   * - Gates
     - 84
     - 0.58
     -
     -
   * - clk_reg tree
     - 16
     - 0.27
     - 3
     - 0.05
   * - Total
     - 2,434
     - 44.41
     - 437
     - 3.90

The leaves drive 19,474 sinks, 19,452 flops and the 22 SRAM clock pins, and
10.06 mW of their 27.68 mW is the switching of the sink pins themselves (run
017).

The typical SRAM Liberty charges each clock pin 9.59 pJ an edge on the
32x256 macro and 13.81 pJ on the 32x512 macro, whatever csb0 or csb1 is. So
clk0 and clk1 take 22.81 mW each, 45.62 mW of the SRAMs' 45.74 mW, although
port 1 never reads and port 0 is selected in few cycles. The selects come
from the workload run of the eco2 RTL with a probe bound into its modules,
counted up to the power run's end at 474,413 ns (``make power-breakdown``).
Table 17 gives them.

.. list-table:: Table 17. SRAM selects and clock-pin power, run 017
   :header-rows: 1
   :widths: 34 10 20 18 18

   * - SRAMs
     - Count
     - csb0 low, share of cycles
     - clk0, mW each
     - clk1, mW each
   * - Sample buffers
     - 4
     - 7.79% to 7.89%
     - 1.99
     - 1.99
   * - Context stores
     - 2
     - 5.02% and 5.10%
     - 1.99
     - 1.99
   * - Partial-sum banks
     - 4
     - 4.04%
     - 1.99
     - 1.99
   * - Result buffer
     - 1
     - 20.25%
     - 2.87
     - 2.87

Of the 19,593 flops, 14,826 are enable flops, whose hold logic feeds back
the old value while the flop is clocked on every edge of its clock. The
probe counts, for every enable register and load condition, the edges of the
clock that reaches the register and the edges at which it loads. Table 18
gives them by unit. Clocked is the share of cycles in which the clock reaches
the bits, and duty the share in which they load, both weighted by bits. The
saving is that of gating every bank of at least four bits that pays (section
9.2), net of its gates, and includes the switching of the flops' clock pins.

.. list-table:: Table 18. Enable registers of eco2 by unit, run 017
   :header-rows: 1
   :widths: 28 10 11 10 15 10 16

   * - Unit
     - Bits
     - Clocked
     - Duty
     - Clock pins, mW
     - Gates
     - Saving, mW
   * - Correlator engines, 14
     - 8,834
     - 55.0%
     - 8.38%
     - 22.04
     - 350
     - 20.92
   * - Context schedulers, 2
     - 1,154
     - 100%
     - 2.58%
     - 5.47
     - 52
     - 5.74
   * - Partial-sum pipelines, 2
     - 2,092
     - 100%
     - 0.41%
     - 9.93
     - 190
     - 10.58
   * - Product units, 2
     - 382
     - 100%
     - 1.36%
     - 1.59
     - 14
     - 1.72
   * - Record queues, 2, and merge
     - 789
     - 100%
     - 0.41%
     - 3.28
     - 18
     - 3.59
   * - Capture unit
     - 439
     - 100%
     - 3.97%
     - 2.01
     - 19
     - 2.12
   * - Register port
     - 337
     - 100%
     - 2.75%
     - 1.40
     - 13
     - 1.51
   * - Result buffer
     - 447
     - 100%
     - 3.78%
     - 1.95
     - 11
     - 2.08
   * - SRAM read registers, 11
     - 352
     - 100%
     - 4.51%
     - 1.46
     - 11
     - 1.54
   * - Total
     - 14,826
     - 73.2%
     - 5.71%
     - 49.12
     - 678
     - 49.79

In that layout the engines' enable registers sat behind the engine gate,
open in 58.7% of the cycles, and the tap pass and epoch dump words, 4,480
bits there, behind the tap gates, open in 47.3%. Those words load once a
pass or at an epoch and drew 10.40 mW at their clock pins. The dump words,
now 6,720 bits in a pass word and two epoch slots for each tap, and the
engines' context words have clocks of their own (section 5), which pass
only the edges that load them. The partial-sum channel state
(theta, block count, integration count and previous-prompt flag, 1,568 bits)
loads on 0.01% of its edges and draws 7.70 mW. Only the code NCO phase, the
carrier phase and the delay line load on most of their edges (85% of the
engine clock), and gating them saves 0.30 mW in all (run 017). The
document Run 017: power tables of eco2 gives every register.

9.2 Power plan of the lp revision
---------------------------------

The lp revision keeps the function, outline, pins, SRAMs and constraints of
eco2, and must draw at most 190 mW on the workload at the typical corner,
the SRAMs' 5 mW each included. It gates clocks where run 017 shows clock
power spent on edges that change nothing.

A sky130_fd_sc_hd__sdlclkp_4 in front of a bank costs energy on every edge of
its own clock: 0.0273 pJ at its clock pin and 0.0139 pJ for that pin's
4.28 fF at 1.8 V, 0.0412 pJ in all. On each edge that it passes, its output
adds about 0.052 pJ. Each flop of the bank saves 0.0398 pJ at its clock pin
(sky130_fd_sc_hd__sdfxtp_1) and 0.0058 pJ for its 1.78 fF pin, 0.0455 pJ, on
every edge that the gate holds back. A bank of N flops that loads on a share
s of its clock's edges therefore pays when

    N (1 - s) 0.0455 pJ > 0.0412 pJ + s 0.052 pJ

with the energies of the typical Liberty read at 0.1 ns of slew. Table 19
gives the least N.

.. list-table:: Table 19. Least bank width at which a gate pays
   :header-rows: 1
   :widths: 50 50

   * - Load share s
     - Least width N, bits
   * - 0
     - 1
   * - 0.10
     - 2
   * - 0.25
     - 2
   * - 0.50
     - 3
   * - 0.75
     - 8
   * - 0.90
     - 20

A gate's own clock pin costs about as much as one flop's, so at the load
shares of eco2, nearly all under 5%, one flop already pays. The lp RTL gates
banks of at least eight bits, the width that still pays at a load share of
0.75, so that a bank pays even where its enable is far busier than the
workload shows, and each gate is worth its enable logic and its place. Run
017 counts 80 banks under four bits, which would save 0.29 mW.

Table 20 gives the savings that each measure is expected to bring, in the
order in which they apply.

.. list-table:: Table 20. Savings of the lp revision, from run 017
   :header-rows: 1
   :widths: 60 20 20

   * - Measure
     - Saving, mW
     - Left, mW
   * - eco2 as measured
     -
     - 220.68
   * - clk1 of the 11 SRAMs tied off
     - 22.83
     - 197.85
   * - clk0 of each SRAM gated by its select, 11 gates
     - 21.05
     - 176.80
   * - Enable banks of at least four bits gated, 678 gates on 14,707 bits
     - 49.79
     - 127.01
   * - Engine dump read registers gated, 14 gates on 448 bits
     - 2.44
     - 124.57
   * - Clock leaves no longer needed, 1,085 of 1,468
     - 13.02
     - 111.55
   * - Chain cells of the clk_core tree removed, 434
     - 3.85
     - 107.70

The two SRAM measures alone bring the block to 176.80 mW, 13.2 mW under the
goal, and with the enable gates it draws 127.01 mW. The clock tree's figures
are the least certain, and the goal does not rest on them.

Port 1 of each SRAM never reads, so clk1 is tied to 0 and its pin draws
nothing. The gate in front of clk0 takes the registered select that drives
csb0, so it passes exactly the edges at which the macro is selected, and the
falling edge after each. The read register behind each macro is gated by its
own read flag with the enable banks.

Each gated enable bank takes a gate whose enable is the bank's load
condition, and its flops lose their hold logic. The saving counts the gates'
2.43 mW but not their enable logic nor the hold logic removed. Banks with a
condition of their own per entry (the 28 channels of each partial-sum
pipeline, the entries of the record queues, the result buffer's queue and
the time-mark queue, the words of the load and read slots) take one gate
per entry.

The dump read register of each engine has no enable and runs on the free
clock, so that a read never returns data held from before the engine gate
closed. It needs its clock only while the partial-sum unit selects the
engine or while it holds a word that the next edge clears, in 2.68% of the
cycles (run 017).

Once the gates take their banks, 26.1% of today's 19,474 leaf sinks, the
gates included, stay on leaves. The leaves' power without that of the sink
pins, 17.62 mW, is taken to fall in proportion, which gives 13.02 mW and
1,085 leaves. The chain cells pad every branch to the depth of the tap
accumulators behind two gates. With nearly every flop behind a gate, the
designed tree needs no such padding, and today's 434 chain cells draw
3.85 mW (run 017). The levels above the leaves shrink with them, which Table 20
does not count.

The lp revision is measured as eco2 was, with a power group run of its own
and the probe, which ``make power-signoff power-breakdown`` run for eco2.
The probe's load conditions follow the eco2 RTL and change with it. Power
and the SRAM figures rest on the SRAMs' typical view and 5 mW each, so they
are estimates.

9.3 Design of the lp revision
-----------------------------

The lp revision applies four patches to eco2's RTL, under ``lp/``, and
changes no port, SRAM, constraint or testbench file. ``make revision
REV=lp`` builds its tree from eco2's and fails where the tree's testbench,
models, test cases, reference model or design.json bench entry differ from
eco2's. Table 21 lists the measures as built.

.. list-table:: Table 21. Measures of the lp revision
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Measure
   * - 01 SRAM clocks
     - clk1 of every SRAM tied to 0. clk0 behind a clock gate in the
       wrapper, enabled by the port's select, test enable on scan_en.
   * - 02 Read and scheduler banks
     - Each wrapper's read register on its read flag, and the schedulers'
       slot, address and write-data banks.
   * - 03 Partial-sum banks
     - The 28 channel states of each pipeline, one gate each, the dump
       context, rotator, addends, sums, product unit and record queue
       entries.
   * - 04 Capture, result and register banks
     - Sample count, packing lanes, histogram, time marks, the result
       buffer's queue and halves, the register port's command, access,
       hold, gain and event banks, and the clk_reg side's request and
       read data.

Banks of fewer than eight bits keep their enable flops, and so do these
wider ones: the carrier phase (it loads on nearly every cycle of a pass and
lies on the engines' longest path), the code generator's phase, delay and
shift registers (they step on every sample, and their enable comes from a
32-bit carry), the result data register (its enable is the res_ready input,
with a 4.3 ns budget) and the gain codes (their reset value is not zero).
Every gate's enable comes from a register or shallow logic, at least 3.0 ns
before the gate's clock at ss in synthesis, because a gate stands about
2.3 ns earlier in the tree than the flops behind it.

The engines' context, read and dump words need no patch, since every
revision clocks them by gates of their own (section 5).

In run 019, with those words in a fifth patch and before the repairs of
runs 023 and 024, synthesis gave 68,347 cells, of which 19,596 were flops
and 17,759 of those sat behind 361 gates, against eco2's 82,102 cells and
11,718 flops behind 84 gates, and the starting utilization at eco2's
outline was 49.2%. The floorplan check holds lp between 47% and 55%. On
the current RTL, synthesis of lp gives 74,113 cells, 22,118 flops and 375
gates (run 025).

The tree step of lp (``flow/cts_lp.tcl``, run 018) builds a plain tree,
rooted in a clkbuf_16, without the skew bound of base and the ECOs, so that
branches are no longer padded to the depth of the tap accumulators. Each
SRAM clock pin stays a sink of the tree builder, and the leaf that drives it
is moved to the row nearest the pin and made a size 8 clock cell. Every
SRAM port 1 clock pin and every SRAM input behind a buffered constant gets a
tie cell of its own before routing. Table 22 gives the measured power of
the first lp layouts against eco2.

.. list-table:: Table 22. Power of lp against eco2 by group, runs 017 and 019
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - eco2, mW
     - lp, mW
   * - Clock network
     - 44.41
     - 23.05
   * - Registers
     - 67.18
     - 25.16
   * - Combinational logic
     - 8.36
     - 8.22
   * - SRAMs, with 5 mW each
     - 100.74
     - 56.85
   * - Total
     - 220.68
     - 113.29

The lp layout of run 019 (layout L5) draws 113.29 mW, 76.7 mW under the
goal, close to the plan's 111.55 mW before the chain cells. Its tree
inserts 3.324 ns at ss with 0.333 ns of skew, and the SRAM clock pins see
0.035 to 0.048 ns of slew at tt.

10 Late changes
===============

Two functional changes follow netlist freeze. The base revision ships without
them, and both revisions are delivered.

ECO 1 makes the partial-sum add saturate, as section 2.6 defines. The change
is about 80 gates on the one-cycle loop.

ECO 2 adds a blanking hold-off. CONTROL[11:8] holds a count H from 0 to 15. A
counter is loaded with H by each sample taken with ``fe_blank`` at 1. A
sample taken with ``fe_blank`` at 0 while the counter is above 0 is treated as
blanked in all respects, and the counter counts down. Each blanking pulse is
thus extended by H samples. STATUS[8] is a write-1-to-clear bit that sets on
each sample treated as blanked. The change is about 50 gates and 9 flops
(the field, the counter and the status bit).

Table 23 lists what the base revision provides for these changes.

.. list-table:: Table 23. Provisions for the changes
   :header-rows: 1
   :widths: 60 20 20

   * - Provision
     - Value
     - For
   * - Setup slack of the partial-sum loop
     - at least 1.5 ns
     - ECO 1
   * - Placement density within 50 um of both partial-sum pipelines
     - below 60%
     - ECO 1
   * - Placement density within 50 um of the capture unit's blanking logic
     - below 60%
     - ECO 2
   * - CONTROL[11:8] and STATUS[8]
     - reserved, read 0
     - ECO 2
   * - Spare sinks on the leaf clock nets by the capture unit
     - at least 10
     - ECO 2

Placement keeps the room. The add loop of each partial-sum pipeline (the sum
registers and their fan-in back to the first register or SRAM output) and the
capture unit's blanking logic (the blank flag register and its fan-out up to
the next registers) are found by query after the first placement, and every
movable cell within 50 um of them is padded by one free site on each side,
two near the capture unit, which sits among the front-end input buffers. The
padding holds through the timing-driven placement and every later
legalization, so repair and clock buffers cannot fill the room again.

On the layout signed off in run SO4 (commit a26ece5's flow), the routed
density within 50 um of the sites is 50.5% near pipeline A, 51.9% near
pipeline B and 56.1% near the blanking logic, and the partial-sum loop keeps
1.924 ns of slack at ss. Thirty-three ungated clk_core leaves lie within
100 um of the blanking logic. Judged against the tree's largest leaf (32
sinks) and the 150 ps clock-pin slew at the typical corner, with the slew
assumed to grow with the sink count, they leave 262 spare sinks. ``make
eco-density`` measures both.

Each change is a script on the routed database that moves or resizes at most
300 existing cells. Macros, clock tree, pins and all other placement are
frozen. A new flop is placed where its paths are shortest, at the median in
x and in y of the existing cells that its data input and output reach
through the change's own gates, joins an existing clock leaf there and is
stitched into the nearest scan chain. ECO 2's counter thus lands in the room
kept by the capture unit's blanking logic, and its field and status bit
beside the register port. Each change is proved equivalent to the changed RTL and
signed off again with the same limits. Table 24 lists the sign-off variants.

A change adds only its new function, so that every existing cell whose
function it does not alter stays. Its added logic is a small module under
``eco/REV/layout``, synthesized alone, whose ports meet the routed database
at existing pins that ``connections.txt`` names: a register output, the net
in front of a register input, or the net whose loads the change takes over.
The patch takes an existing net in place of a new gate wherever random
patterns of two seeds agree and a solver proves the two equal, and places a
new gate that drives an existing pin beside that pin. Repair sizes and
buffers the new cells and buffers the nets that they share with existing
cells, but leaves the existing cells as they are until the routed round.

Each repair round lists, before it starts, the existing cells that it may
change (``reports/eco/round_NAME_open.txt`` in the layout folder). The
rounds on the placement and on the global routes list none. The routed
round lists the existing cells on timing paths through the new cells: the
combinational fan-in of every new cell's inputs and the fan-out of its
outputs, each up to the next register, macro or port, where a new
register counts its data input and output alone. Every other existing
cell is marked dont-touch and locked, and repair makes no cell moves of
its own, though it legalizes the cells that it sizes. After each
round the stage compares every existing cell with its state before the
round and fails on any cell outside the list that was resized, moved or
removed.

ECO 1's clamp follows the existing select between the sum and the held word
in front of each partial-sum register. The select passes the held word when
the add stage has no valid item, so the clamp acts only under that valid
flag. The sign bits of the two operands come from the registers that feed
the adder. Each of the 128 register inputs (two pipelines, I and Q, 32 bits)
takes one new gate, and each word takes about six more for its overflow
terms, so the clamp is 152 gates, twice the estimate of 80, which is about
what one of the two pipelines takes. ECO 2's added logic is the field, the counter and the status bit
(9 flops) with 38 gates. The extended blank flag takes over every load of the
registered blank flag except its scan data input, and the read of the new
field and bit is ORed into the existing read select of bits 11 to 8, which
read zero at those addresses before.

.. list-table:: Table 24. Sign-off variants
   :header-rows: 1
   :widths: 20 50 30

   * - Variant
     - Contents
     - Delivered
   * - ``base``
     - frozen design
     - yes
   * - ``eco1``
     - ECO 1 on base
     - no
   * - ``eco2``
     - ECO 2 on eco1
     - yes

The base RTL, testbench and cases stay as they are, so that the flow rebuilds
the base database. The RTL and test changes of a revision are patches under
eco/, applied in order to a copy of the sources, and eco2 takes the patches
of eco1 first. The reference model holds every revision, selected by a
parameter that defaults to base. Each revision adds a testbench run that must
fail on the RTL before it.

Each change writes a change record, ``reports/eco/changes.txt`` in its
layout folder, with one line for every cell that it adds, removes, resizes or
moves. A removed cell names what replaces it, and a new register names the
clock leaf that it joins. The frozen table of a revision is generated from
the records, so that each exception carries the reason that the change gives
for it. The start of both tables is the base revision's routed database,
because that is the design that was frozen, so the table of eco2 combines the
records of ECO 1 and ECO 2, and cells made by ECO 1 are not start cells. The
generator compares the records with the routed DEFs of the start and of the
revision. It fails where a start cell changed without a line in the records,
where a listed cell did not change, and where a moved cell ends farther than
D from every cell that its change added or resized. A resized cell that
legalization moved took its own sites, so it is measured from its own place
before the resize, at its new size. The layout stage gives a cell its old
size and place back where legalization would take it farther than D, holds
it and lets repair take another pass. The count of eco2 is held to the
limit of 300 against eco1 and is also reported against the base.

Legalization of a change puts the new cells at their spots while every
existing cell is locked, and detailed placement runs with the existing cells
free after each round of repair, which adds buffers and sizes up cells on
the new paths. A legal cell keeps its place, so an existing cell moves only
where a new or resized cell takes some of its sites in its row, and the
placer then puts it on the nearest legal spot that its search finds. Before
the move the two centers lie in one row at most (w_new + w_old)/2 apart. The nearest spots
are beside the new cell in the same row, at that distance, or in the row
above or below, one row pitch of 2.72 um further. With the widest cell of the
design (sky130_fd_sc_hd__sdfrtp_4, 12.88 um) on both sides this gives

    D = 12.88 um + 2.72 um = 15.6 um

between the centers, measured as ``|dx| + |dy|`` like the layout stage's own
distances. The placer searches up to 500 sites and 100 rows, far beyond D, so
a move beyond D means that the room beside the new cells ran out or that the
cell moved for another reason, and the table is not written until the move
is understood.

Table 25 gives the moves in the layouts of run 009. That run wrote no change
record, so the figures come from the difference of the routed DEFs.

.. list-table:: Table 25. Moves by legalization, run 009
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - eco1 on base
     - eco2 on eco1
   * - Cells moved
     - 14
     - 10
   * - Longest move
     - 18.36 um
     - 23.26 um
   * - Farthest center from a new cell
     - 4.60 um
     - 11.80 um
   * - Moves within D
     - 14
     - 10

Twenty-three of the 24 moved cells end within 4.6 um of a new cell, beside it
or one row away, and the two longest moves end 1.4 and 2.7 um from one. The
cell at 11.80 um (``u_reg_port._1133_``) moved by one site. It drives a new
inverter, so the stage of run 009 left it free during repair, which legalizes
as it goes.

11 Changes from the first plan
==============================

The design differs from the first plan where its second review or the
testbench found a failing case or a field did not fit. Table 26 lists the
changes, and the Ilminster-CORR design review gives the cases.

.. list-table:: Table 26. Changes from the first plan
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Cause
   * - Four state words per channel and a load slot of four words, so a swap
       is 4 writes and 8 reads per engine (first plan: three)
     - the state is 99 bits (code phase 32, generators 22, countdown 5, delay
       line 40)
   * - Eight records per integration, 448 per block at 14 engines, with dot
       and cross in records of their own (first plan: seven)
     - dot and cross need about 48 bits each (case S2)
   * - Symmetric saturation of the operands to ±(2^23 - 1)
     - operands of -2^23 give a product of +2^47, which overflows a signed
       48-bit field (case S2)
   * - Four-phase level handshake with all levels 0 when idle (first plan:
       toggled request)
     - a reset of one domain left the toggle out of step (case S1)
   * - Read slot that copies a channel's state and block number at one
       write-back
     - word-by-word reads could mix two write-backs unseen (case S3)
   * - SRAM contents are undefined after a core reset (first plan: they
       survive)
     - an asynchronous reset can hit a write in progress (case S4)
   * - Slot-word writes are refused while a load is pending
     - a refused command still overwrote the pending slot (case S5)
   * - Tap code 0 also for zero samples, so blanking holds the accumulators
       through their clock gates
     - a zero sample adds nothing, and the gate saves its clock
   * - A queue of four pending time marks (first plan: one pending mark)
     - a burst of marks two cycles apart lost its third mark (case T1)
