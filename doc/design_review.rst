.. ----------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and coverage
.. ----------------------------------------------------------------------------

============================
Ilminster-CORR design review
============================

Both reviews read the plan against the requirements before design work.
Table 1 lists each failing case they showed, one case that the testbench
found while the design was built (T1), one path that the block's tests
cannot reach (U1) and two provisions that the signed-off layout missed (L1,
L2), each with its severity, the fix and the test or run that covers it.

The testbench runs test=workload, reset_core, reset_reg, blank_gain,
time_marks, overflow, epoch, load_slot and bypass_code0 all pass on commit
2d45e1a. In run 002 the floorplan check passed and the trial floorplans at 6
and 14 engines fit. The routed design's sign-off runs 004 and 005 are
recorded in the run records.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Firmware rewrites a channel's code phase in mid-block. The old rule
       then skipped the channel's next write-back, so the store kept the
       state from the start of the block and the replica came back 1,024
       samples (about 51 C/A chips) late.
     - high
     - State is set only through the group's load slot, applied at the next
       swap-in, and every write-back is performed.
     - test=load_slot
   * - O2
     - A code epoch is 20,460 samples, not a multiple of 1,024. A 20-block
       integration (20,480 samples) crosses an epoch, and for B1I the
       prompt sum cancels across an NH-code sign change.
     - high
     - Block mode is limited to 19 blocks. Epoch mode closes integrations at
       the code epoch with a second dump register in each engine.
     - test=epoch
   * - O3
     - The power of 32-bit sums needs 64 bits and dot and cross overflow a
       signed 64-bit field, so a record had no room for kind and channel.
       Words from two groups, time marks and drops could not be told apart.
     - medium
     - 16-bit tag and 48-bit payload. Products use 24-bit operands taken by
       a per-channel shift with saturation.
     - test=workload
   * - L1
     - Channel enables lived in the context store, which kept its contents
       through a reset. A channel enabled before a core reset ran again at
       the next block, and random contents at power-up enabled channels.
     - high
     - Enables are flops cleared by the core reset.
     - test=reset_core
   * - L2
     - A core reset in the acknowledge phase cleared the core's acknowledge
       while the synchronizer still carried it. reg_ack rose with zero
       data, and the still-high request ran again after the reset, so every
       later read returned the previous read's data.
     - high
     - Acknowledge and read data are held on the clk_reg side, and the
       acknowledge waits for a synchronized core-alive level. The handshake
       itself was later replaced (S1). The core reset, released on clk_reg
       by a synchronizer of its own, clears the acknowledge and core-alive
       synchronizers at once, so an acknowledge in flight cannot arrive ahead
       of the fall of the alive level.
     - test=reset_core
   * - L3
     - A tap whose code is 0 on the pass-end edge kept its clock gate closed.
       The dump took the sum but the accumulator kept it, so the next
       channel started from up to 24,576.
     - high
     - The gate also opens for the clear, the epoch sample and sample 1023.
     - test=bypass_code0, test=epoch
   * - L4
     - At 6 and 8 engines the core at 54% and 1.6:1 is narrower than a row
       of five macros and four channels (2,639 um), so the floorplan could
       not be built.
     - high
     - Below about 12 engines the floorplan script moves the context stores
       into the middle band.
     - trial floorplans at 6 and 14 engines, run 002
   * - L5
     - Writing only a channel's code phase skipped its whole write-back, so
       the generators stood a block behind the new phase.
     - medium
     - As for O1, a whole state is loaded through the load slot.
     - test=load_slot
   * - B1
     - Rows flush with the core edge put their outer halos outside the core.
       Counting them anyway gave 49% instead of 54% at 2,710 x 1,690 um.
     - high
     - Only blocked area inside the core counts.
     - the floorplan script's utilization, 53.8% at 14 engines, run 002
   * - B2
     - At 10 engines the core is 77 um narrower than a row of five macros.
     - medium
     - As for L4.
     - trial floorplans at 6 and 14 engines, run 002
   * - B3
     - 150 um of met2 is about 26 fF, and with a flop's pin it exceeds the
       27.56 fF that dout0 allows. A ping-pong select before the register
       would put one cell between two macros 339 to 728 um apart.
     - medium
     - One read register per macro within 100 um of route, and any select
       after it.
     - floorplan check, read nets at most 54 um, run 002; sign-off
       electrical check (capacitance and slew) passes, run 005
   * - B4
     - The result buffer's data pins are on its south edge and its control
       pins on its west edge, so its read register fell into the strip of
       partial-sum pipeline B, inside the area kept below 60% for ECO 1.
     - medium
     - The result buffer is oriented with its data edge toward the
       result-stream strip, and the pipelines keep clear of that strip.
     - orientation in the floorplan of run 002, floorplan check
   * - B5
     - The result stream left 9.62 - 4.3 - 0.29 = 5.03 ns against an
       internal budget of 5.0 ns. The port registers' 0.19 ns offset from
       the mean clock arrival and the clock derate made it miss by 0.22 ns.
     - medium
     - Internal budgets of 2.6, 4.6 and 4.0 ns for the front-end, result and
       time-mark ports, with clock-to-Q and setup included.
     - port budgets in the constraints; sign-off sdc, clocks port items and
       slack at every corner pass, runs 004 and 005
   * - S1
     - A reset of one domain left the toggled request of the register port
       out of step with the other side. Depending on the parity of earlier
       requests, the next access hung or a phantom access was performed.
     - high
     - Four-phase level handshake, with all levels 0 when idle.
     - test=reset_core, test=reset_reg
   * - S2
     - Seven records could not carry dot and cross, which need about 48 bits
       each. Saturated operands of -2^23 give a product of +2^47, which
       overflows a signed 48-bit field.
     - high
     - Eight records per integration (448 per block at 14 engines), and
       symmetric saturation of the operands to ±(2^23 - 1).
     - test=workload
   * - S3
     - Firmware reading a channel's state word by word could get halves of
       two different write-backs, about 51 C/A chips wrong, with nothing to
       show it.
     - medium
     - A read slot copies all four state words and the block number at one
       write-back on command.
     - test=load_slot
   * - S4
     - An asynchronous core reset during a context-store write can corrupt
       another channel's words, which the plan said survive a reset.
     - medium
     - The specification makes SRAM contents undefined after a core reset.
       Firmware rewrites parameters and loads states before enabling
       channels.
     - test=reset_core
   * - S5
     - Firmware that wrote the slot for a second load while the first was
       pending overwrote the first load's words. Only the second command was
       refused, so the first channel took the wrong state.
     - medium
     - Slot-word writes are refused and flagged while a load is pending.
     - test=load_slot
   * - T1
     - A burst of time marks two cycles apart lost its third mark, which
       came while the single pending latch was still full. The testbench's
       time_marks run found the case.
     - medium
     - A queue of four pending marks, of which the merge takes the oldest
       first.
     - test=time_marks
   * - U1
     - The intake never gives two successive items one word, so the
       partial-sum bypass never fires in the block, and a broken bypass
       select passes every run of the testbench. It would show only after a
       change that lets a read overtake the write to its own word.
     - low
     - The bypass is kept (Ilminster-CORR specification, section 2.4). The
       pipeline's unit testbench forces paired taps, so that two adds of each
       dump take the bypass, and checks every write against the model.
     - psum_pipeline_tb, which fails with the match held at 0 and with the
       selects swapped (``make test-psum-unit``)
   * - L1
     - The routed layout of commit ab21cff kept 61.3%, 65.8% and 67.8% of
       placement density within 50 um of the partial-sum pipelines and the
       capture unit, over the 60% that section 10 of the specification keeps
       for the ECOs, and the spare sinks on the clock leaves by the capture
       unit were not counted.
     - medium
     - Cells within 50 um of each add loop and of the blanking logic are
       padded from the first timing-driven placement on, and the spare sinks
       on the ungated clk_core leaves by the blanking logic are counted at the
       typical corner.
     - ``make eco-density``, which fails on a dense site, a used-up leaf and
       an unparsed line (``make test-checks``); run SO4
   * - L2
     - The clock tree of commit ab21cff inserted 4.32 ns at ss on clk_core,
       45% of the period, through 19 levels, and the block drew 225 mW
       against an estimate near 115 mW.
     - low
     - None in the layout. The skew bound that pads every branch to the
       tap accumulators' depth was relaxed, but the shorter trees broke the
       150 ps clock-pin slew at the typical corner, and a trunk built by hand
       left the gated branches late. The stock tree stays, and the
       specification states the measured tree and power by group.
     - run 007
