// ----------------------------------------------------------------------------
// enable_probe.sv : load counts of the enable registers, bound into the RTL
// ----------------------------------------------------------------------------

// Each row counts, over the whole run, the edges of the clock that reaches a
// register and the edges at which its load condition is true. A register
// with banks of their own enable (entries of a queue, words of a slot)
// counts every bank: edges grow by the bank count and loads by the number
// of banks loaded at that edge. Rows of one instance with the same ENABLE
// share a load condition, and so one clock gate. The conditions follow the
// RTL of the eco2 revision, and the names are the register paths of the
// netlist below the bound instance.

// The sign-off power run counts from time 0 to its own end, which comes
// before the RTL run's, because the gate-level run takes the clock gate
// from the kit and skips the gate edge counts and their idle window. So
// +window_ns stops the counts at the power run's end, and 0 or no value
// counts the whole run.
package probe_window;

  real end_ns = -1.0;

  function automatic bit open_at(input real now_ns);
    if (end_ns < 0.0 && !$value$plusargs("window_ns=%f", end_ns)) begin
      end_ns = 0.0;
    end
    return end_ns == 0.0 || now_ns <= end_ns;
  endfunction

endpackage

module enable_count #(
  parameter string REGISTER = "",
  parameter int    BANKS    = 1,
  parameter string ENABLE   = REGISTER
) (
  input logic clock,
  input int   loaded
);

  longint edges = 0;
  longint loads = 0;

  always @(posedge clock) begin
    if (probe_window::open_at($realtime)) begin
      edges += BANKS;
      loads += loaded;
    end
  end

  final $display("ENABLE %m %s %s %0d %0d %0d", REGISTER, ENABLE, BANKS, edges, loads);

endmodule

// ----------------------------------------------------------------------------
// Window and SRAM selects
// ----------------------------------------------------------------------------

module window_probe;

  longint core_cycles = 0;
  longint reg_cycles  = 0;
  real    last_ns     = 0.0;

  always @(posedge ilminster_corr.clk_core) begin
    if (probe_window::open_at($realtime)) begin
      core_cycles += 1;
    end
  end

  always @(posedge ilminster_corr.clk_reg) begin
    if (probe_window::open_at($realtime)) begin
      reg_cycles += 1;
    end
  end

  final begin
    last_ns = probe_window::open_at($realtime) ? $realtime : probe_window::end_ns;
    $display("WINDOW %0d %0d %.3f", core_cycles, reg_cycles, last_ns);
  end

endmodule

// The macro samples csb0 and web0 at the rising edge of clk0.
module select_probe (
  input logic clk,
  input logic en,
  input logic we,
  input logic read_q
);

  longint cycles   = 0;
  longint selected = 0;
  longint writes   = 0;

  always @(posedge clk) begin
    if (probe_window::open_at($realtime)) begin
      cycles   += 1;
      selected += en;
      writes   += en & we;
    end
  end

  final $display("SELECT %m %0d %0d %0d", cycles, selected, writes);

  enable_count #("rdata_q", 1) u_rdata_q (clk, read_q);

endmodule

// ----------------------------------------------------------------------------
// Correlator engine
// ----------------------------------------------------------------------------

module engine_probe;

  logic load;
  logic release_pass;
  logic release_epoch;

  assign load          = corr_engine.ctx_sel & corr_engine.ctx_load_done;
  assign release_pass  = corr_engine.dump_rd_sel & corr_engine.dump_release & !corr_engine.dump_rd_epoch;
  assign release_epoch = corr_engine.dump_rd_sel & corr_engine.dump_release & corr_engine.dump_rd_epoch;

  // Channel parameters. Words 0, 2 and 3 have clocks of their own, which
  // tick only on their writes.
  enable_count #("carrier_frequency", 1)              u_carrier_frequency (corr_engine.word_clk[0], 1);
  enable_count #("tap_mask", 1)                       u_tap_mask          (corr_engine.word_clk[2], 1);
  enable_count #("epoch_mode", 1, "context_word3")    u_epoch_mode        (corr_engine.word_clk[3], 1);
  enable_count #("product_shift", 1, "context_word3") u_product_shift     (corr_engine.word_clk[3], 1);
  enable_count #("length", 1, "context_word3")        u_length            (corr_engine.word_clk[3], 1);
  enable_count #("channel", 1, "channel_load")        u_channel           (corr_engine.engine_clk, load);
  enable_count #("channel_enable", 1, "channel_load") u_channel_enable    (corr_engine.engine_clk, load);

  // Carrier NCO
  enable_count #("carrier_phase", 1) u_carrier_phase (corr_engine.engine_clk, corr_engine.sample_valid);

  // Dump meta, on the dump clocks, and flags
  enable_count #("pass_end_phase", 1, "pass_dump") u_pass_end_phase (corr_engine.pass_clk, 1);
  enable_count #("pass_meta", 1, "pass_dump")      u_pass_meta      (corr_engine.pass_clk, 1);
  enable_count #("epoch_meta0", 1)                 u_epoch_meta0    (corr_engine.epoch_clk[0], 1);
  enable_count #("epoch_meta1", 1)                 u_epoch_meta1    (corr_engine.epoch_clk[1], 1);
  enable_count #("dump_full", 1)                   u_dump_full      (corr_engine.engine_clk,
                                                                     corr_engine.pass_dump | release_pass);
  enable_count #("epoch_slot_full", 1)             u_epoch_slot_full (corr_engine.engine_clk,
                                                                      corr_engine.tap_epoch | release_epoch);
  enable_count #("epoch_write_slot", 1)            u_epoch_write_slot (corr_engine.engine_clk, corr_engine.tap_epoch);
  enable_count #("epoch_read_slot", 1)             u_epoch_read_slot  (corr_engine.engine_clk, release_epoch);

  // Read ports. The context read register has a clock of its own. The dump
  // read register has no enable and needs its clock only while selected or
  // while it still holds a word that the next edge clears.
  enable_count #("ctx_rdata", 1)                   u_ctx_rdata    (corr_engine.read_clk, 1);
  enable_count #("dump_rd_data", 1, "read_select") u_dump_rd_data (corr_engine.clk,
                                                                   corr_engine.dump_rd_sel | (corr_engine.dump_rd_data != '0));

endmodule

module tap_probe;

  // Dump words, on the engine's dump clocks
  enable_count #("pass_word", 1)   u_pass_word   (tap_accumulator.pass_clk, 1);
  enable_count #("epoch_slot0", 1) u_epoch_slot0 (tap_accumulator.epoch_clk[0], 1);
  enable_count #("epoch_slot1", 1) u_epoch_slot1 (tap_accumulator.epoch_clk[1], 1);

endmodule

module code_probe;

  logic write4;
  logic write5;
  logic write6;
  logic write7;
  logic step;
  logic count_load;

  assign write4     = code_generator.write & (code_generator.write_addr == 3'd4);
  assign write5     = code_generator.write & (code_generator.write_addr == 3'd5);
  assign write6     = code_generator.write & (code_generator.write_addr == 3'd6);
  assign write7     = code_generator.write & (code_generator.write_addr == 3'd7);
  assign step       = code_generator.step;
  assign count_load = code_generator.carry & code_generator.at_last | (code_generator.count != 5'd0);

  // Words 1 and 2 have clocks of their own.
  enable_count #("code_frequency", 1)         u_code_frequency (code_generator.word_clk[1], 1);
  enable_count #("g2_start", 1, "code_word2") u_g2_start       (code_generator.word_clk[2], 1);
  enable_count #("system", 1, "code_word2")   u_system         (code_generator.word_clk[2], 1);
  enable_count #("spacing", 1, "code_word2")  u_spacing        (code_generator.word_clk[2], 1);
  enable_count #("phase", 1)                  u_phase          (code_generator.clk, write4 | step);
  enable_count #("g1", 1, "generator_step")   u_g1             (code_generator.clk,
                                                                write5 | step & code_generator.carry);
  enable_count #("g2", 1, "generator_step")   u_g2             (code_generator.clk,
                                                                write5 | step & code_generator.carry);
  enable_count #("count", 1)                  u_count          (code_generator.clk, write5 | step & count_load);

  // Bits 1 to 32 load with word 6 and bits 33 to 40 with word 7, so the
  // delay line counts as two banks.
  enable_count #("delay", 2) u_delay (code_generator.clk, (write6 | step) + (write7 | step));

endmodule

// ----------------------------------------------------------------------------
// Context scheduler
// ----------------------------------------------------------------------------

module sched_probe;

  logic       idle;
  logic       swap;
  logic       pass_state;
  logic       tail;
  logic       drain;
  logic       start;
  logic       last_pass;
  logic       store_other;
  logic       window_step;

  assign idle        = context_sched.state == context_sched.IDLE;
  assign swap        = context_sched.state == context_sched.SWAP;
  assign pass_state  = context_sched.state == context_sched.PASS;
  assign tail        = context_sched.state == context_sched.TAIL;
  assign drain       = context_sched.state == context_sched.DRAIN;
  assign start       = idle & context_sched.block_ready;
  assign last_pass   = context_sched.pass == 2'd3;
  assign store_other = context_sched.store_write | context_sched.store_access;
  assign window_step = swap & context_sched.window_end;

  // Sequencer
  enable_count #("state", 1)       u_state       (context_sched.clk,
                                                  start | window_step
                                                  | pass_state & context_sched.feeding & (context_sched.sample == 10'd1023)
                                                  | tail & context_sched.tail_end
                                                  | drain & (context_sched.dump_full_q == '0)
                                                    & (context_sched.epoch_full_q == '0));
  enable_count #("pass", 1)        u_pass        (context_sched.clk,
                                                  start | tail & context_sched.tail_end & !last_pass);
  enable_count #("engine", 1)      u_engine      (context_sched.clk, start | swap & context_sched.slot_end);
  enable_count #("step", 1)        u_step        (context_sched.clk,
                                                  start | swap | tail & context_sched.tail_end & !last_pass);
  enable_count #("sample", 1)      u_sample      (context_sched.clk, window_step | pass_state & context_sched.feeding);
  enable_count #("timer", 1)       u_timer       (context_sched.clk,
                                                  pass_state & context_sched.feeding & (context_sched.sample == 10'd1023)
                                                  | tail);
  enable_count #("holding", 1)     u_holding     (context_sched.clk, window_step);
  enable_count #("read_buf", 1)    u_read_buf    (context_sched.clk, start);
  enable_count #("active", 1)      u_active      (context_sched.clk,
                                                  start | drain & (context_sched.dump_full_q == '0)
                                                  & (context_sched.epoch_full_q == '0));
  enable_count #("block_count", 1) u_block_count (context_sched.clk, window_step & (context_sched.pass == 2'd0));

  // Write-back buffer and engine bus
  enable_count #("back_word", 4)               u_back_word  (context_sched.clk, context_sched.state_catch);
  enable_count #("ctx_addr", 1)                u_ctx_addr   (context_sched.clk,
                                                             context_sched.state_read | context_sched.word_write);
  enable_count #("ctx_wdata", 1)               u_ctx_wdata  (context_sched.clk, context_sched.word_write);
  enable_count #("ctx_chan", 1, "load_step")   u_ctx_chan   (context_sched.clk, context_sched.load_step);
  enable_count #("ctx_enable", 1, "load_step") u_ctx_enable (context_sched.clk, context_sched.load_step);

  // Register access
  enable_count #("acc_pending", 1)          u_acc_pending (context_sched.clk,
                                                           context_sched.acc_req | context_sched.group_access
                                                           | context_sched.store_turn);
  enable_count #("acc_write", 1, "acc_req") u_acc_write   (context_sched.clk, context_sched.acc_req);
  enable_count #("acc_group", 1, "acc_req") u_acc_group   (context_sched.clk, context_sched.acc_req);
  enable_count #("acc_word", 1, "acc_req")  u_acc_word    (context_sched.clk, context_sched.acc_req);
  enable_count #("acc_data", 1, "acc_req")  u_acc_data    (context_sched.clk, context_sched.acc_req);
  enable_count #("acc_rdata", 1)            u_acc_rdata   (context_sched.clk,
                                                           context_sched.group_access
                                                           | context_sched.store_turn & context_sched.acc_write
                                                           | context_sched.acc_read_pipe[2]);

  // Load and read slots
  logic load_accept;

  assign load_accept = context_sched.load_command & !context_sched.load_refuse;

  enable_count #("load_pending", 1)             u_load_pending (context_sched.clk,
                                                                load_accept
                                                                | context_sched.load_step & context_sched.load_hit);
  enable_count #("load_chan", 1)                u_load_chan    (context_sched.clk, load_accept);
  enable_count #("load_hit", 1)                 u_load_hit     (context_sched.clk,
                                                                context_sched.swapping & (context_sched.step == 4'd0));
  enable_count #("read_armed", 1, "read_event") u_read_armed   (context_sched.clk,
                                                                context_sched.read_command | context_sched.read_copy);
  enable_count #("read_done", 1, "read_event")  u_read_done    (context_sched.clk,
                                                                context_sched.read_command | context_sched.read_copy);
  enable_count #("read_chan", 1)                u_read_chan    (context_sched.clk, context_sched.read_command);
  enable_count #("read_block", 1)               u_read_block   (context_sched.clk,
                                                                !context_sched.read_command & context_sched.read_copy);
  enable_count #("read_slot", 4)                u_read_slot    (context_sched.clk,
                                                                4 * (context_sched.read_copy & !context_sched.read_command));

  // Context store and sample buffer ports
  enable_count #("cs_addr", 1)   u_cs_addr   (context_sched.clk, context_sched.store_read | store_other);
  enable_count #("cs_wdata", 1)  u_cs_wdata  (context_sched.clk, !context_sched.store_read & store_other);
  enable_count #("sb0_addr", 1)  u_sb0_addr  (context_sched.clk, context_sched.cap_to_0 | context_sched.read_0);
  enable_count #("sb0_wdata", 1) u_sb0_wdata (context_sched.clk, context_sched.cap_to_0);
  enable_count #("sb1_addr", 1)  u_sb1_addr  (context_sched.clk, context_sched.cap_to_1 | context_sched.read_1);
  enable_count #("sb1_wdata", 1) u_sb1_wdata (context_sched.clk, context_sched.cap_to_1);

  // Sample broadcast
  enable_count #("smp_i", 1, "feed_valid") u_smp_i (context_sched.clk, context_sched.feed_valid[2]);
  enable_count #("smp_q", 1, "feed_valid") u_smp_q (context_sched.clk, context_sched.feed_valid[2]);

endmodule

// ----------------------------------------------------------------------------
// Partial-sum unit
// ----------------------------------------------------------------------------

module pipeline_probe #(
  parameter int GCH = 28
);

  logic           scan;
  logic           meta;
  logic           decide;
  logic           fetch;
  logic           settle;
  logic           pick;
  logic [GCH-1:0] channel_hit;
  logic [GCH-1:0] theta_load;
  logic [GCH-1:0] blocks_load;
  logic [GCH-1:0] count_load;

  assign scan   = psum_pipeline.state == psum_pipeline.SCAN;
  assign meta   = psum_pipeline.state == psum_pipeline.META;
  assign decide = psum_pipeline.state == psum_pipeline.DECIDE;
  assign fetch  = psum_pipeline.state == psum_pipeline.FETCH;
  assign settle = psum_pipeline.state == psum_pipeline.SETTLE;
  assign pick   = scan & (|psum_pipeline.waiting);

  assign channel_hit = {GCH{psum_pipeline.commit}} & (GCH'(1) << psum_pipeline.dump_channel);
  assign theta_load  = psum_pipeline.enable_rise | channel_hit & {GCH{!psum_pipeline.dump_epoch}};
  assign blocks_load = psum_pipeline.enable_rise
                     | channel_hit & {GCH{psum_pipeline.integration_end | (psum_pipeline.dump_blocks != 5'd31)}};
  assign count_load  = psum_pipeline.enable_rise | channel_hit & {GCH{psum_pipeline.integration_end}};

  // Channel state, one bank per channel
  enable_count #("theta", GCH)                       u_theta      (psum_pipeline.clk, $countones(theta_load));
  enable_count #("blocks", GCH)                      u_blocks     (psum_pipeline.clk, $countones(blocks_load));
  enable_count #("count", GCH, "channel_close")      u_count      (psum_pipeline.clk, $countones(count_load));
  enable_count #("prev_valid", GCH, "channel_close") u_prev_valid (psum_pipeline.clk, $countones(count_load));

  // Dump context
  enable_count #("dump_end_phase", 1, "load_context")  u_dump_end_phase  (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);
  enable_count #("dump_epoch", 1, "load_context")      u_dump_epoch      (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);
  enable_count #("dump_channel", 1, "load_context")    u_dump_channel    (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);
  enable_count #("dump_epoch_mode", 1, "load_context") u_dump_epoch_mode (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);
  enable_count #("dump_length", 1, "load_context")     u_dump_length     (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);
  enable_count #("dump_shift", 1, "load_context")      u_dump_shift      (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);
  enable_count #("dump_theta", 1, "load_context")      u_dump_theta      (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);
  enable_count #("dump_blocks", 1, "load_context")     u_dump_blocks     (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);
  enable_count #("dump_count", 1, "load_context")      u_dump_count      (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);
  enable_count #("dump_prev_valid", 1, "load_context") u_dump_prev_valid (psum_pipeline.clk,
                                                                          psum_pipeline.load_context);

  // Intake sequence
  enable_count #("state", 1)         u_state         (psum_pipeline.clk,
                                                      pick | meta & (psum_pipeline.step == 4'd2)
                                                      | decide & psum_pipeline.commit_ready
                                                      | fetch & (psum_pipeline.step == 4'd9)
                                                      | settle & (psum_pipeline.step == 4'd2));
  enable_count #("step", 1)          u_step          (psum_pipeline.clk,
                                                      pick | meta | decide & psum_pipeline.commit_ready
                                                      | fetch | settle);
  enable_count #("dump_rd_sel", 1)   u_dump_rd_sel   (psum_pipeline.clk, pick | settle);
  enable_count #("dump_rd_epoch", 1) u_dump_rd_epoch (psum_pipeline.clk, pick);
  enable_count #("dump_rd_word", 1)  u_dump_rd_word  (psum_pipeline.clk,
                                                      pick | decide & psum_pipeline.commit_ready | fetch);
  enable_count #("dump_release", 1)  u_dump_release  (psum_pipeline.clk, fetch & (psum_pipeline.step == 4'd9) | settle);

  // Item issue
  enable_count #("issue_active", 1)              u_issue_active    (psum_pipeline.clk,
                                                                    psum_pipeline.commit
                                                                    | psum_pipeline.issue_active & (psum_pipeline.issue_step == 4'd12));
  enable_count #("issue_step", 1)                u_issue_step      (psum_pipeline.clk,
                                                                    psum_pipeline.commit | psum_pipeline.issue_active);
  enable_count #("item_channel", 1, "commit")    u_item_channel    (psum_pipeline.clk, psum_pipeline.commit);
  enable_count #("item_write_only", 1, "commit") u_item_write_only (psum_pipeline.clk, psum_pipeline.commit);
  enable_count #("item_closing", 1, "commit")    u_item_closing    (psum_pipeline.clk, psum_pipeline.commit);

  // Add and bank port
  enable_count #("addend_i", 1)                    u_addend_i      (psum_pipeline.clk, psum_pipeline.item[1].valid);
  enable_count #("addend_q", 1)                    u_addend_q      (psum_pipeline.clk, psum_pipeline.item[2].valid);
  enable_count #("ps_wdata_i", 1, "write_item")    u_ps_wdata_i    (psum_pipeline.clk, psum_pipeline.item[3].valid);
  enable_count #("ps_wdata_q", 1, "write_item")    u_ps_wdata_q    (psum_pipeline.clk, psum_pipeline.item[3].valid);
  enable_count #("ps_addr", 1)                     u_ps_addr       (psum_pipeline.clk,
                                                                    psum_pipeline.item[3].valid | psum_pipeline.issue.valid);
  enable_count #("write_address", 1, "write_item") u_write_address (psum_pipeline.clk, psum_pipeline.item[3].valid);
  enable_count #("write_held", 1, "write_item")    u_write_held    (psum_pipeline.clk, psum_pipeline.item[3].valid);

endmodule

module rotator_probe;

  enable_count #("cosine_index", 1) u_cosine_index (phase_rotator.clk, phase_rotator.load_phase);
  enable_count #("sine", 1)         u_sine         (phase_rotator.clk, phase_rotator.sequence_step[2]);
  enable_count #("cosine", 1)       u_cosine       (phase_rotator.clk, phase_rotator.sequence_step[3]);

endmodule

module product_probe;

  logic slot_load;

  assign slot_load = product_unit.sum_valid & (product_unit.sum_tap == 3'd0) | product_unit.slot_active;

  enable_count #("shift_q", 1, "start")          u_shift_q          (product_unit.clk, product_unit.start);
  enable_count #("record_channel", 1, "start")   u_record_channel   (product_unit.clk, product_unit.start);
  enable_count #("record_count", 1, "start")     u_record_count     (product_unit.clk, product_unit.start);
  enable_count #("previous_valid_q", 1, "start") u_previous_valid_q (product_unit.clk, product_unit.start);
  enable_count #("tap_operand_q", 1)             u_tap_operand_q    (product_unit.clk,
                                                                     product_unit.sum_valid | product_unit.sum_second);
  enable_count #("prompt_i", 1)                  u_prompt_i         (product_unit.clk,
                                                                     product_unit.sum_valid & (product_unit.sum_tap == 3'd2));
  enable_count #("prompt_q", 1)                  u_prompt_q         (product_unit.clk,
                                                                     product_unit.sum_second
                                                                     & (product_unit.second_tap == 3'd2));
  enable_count #("last_i", 1, "previous_load")   u_last_i           (product_unit.clk, product_unit.previous_load);
  enable_count #("last_q", 1, "previous_load")   u_last_q           (product_unit.clk, product_unit.previous_load);
  enable_count #("slot_active", 1, "slot_load")  u_slot_active      (product_unit.clk, slot_load);
  enable_count #("slot", 1, "slot_load")         u_slot             (product_unit.clk, slot_load);
  enable_count #("accumulator", 1)               u_accumulator      (product_unit.clk,
                                                                     product_unit.partial_valid
                                                                     & !product_unit.partial_second);
  enable_count #("busy", 1)                      u_busy             (product_unit.clk,
                                                                     product_unit.start
                                                                     | product_unit.push & (product_unit.partial_kind == 3'd7));

endmodule

module queue_probe;

  enable_count #("entry", 8)         u_entry         (record_queue.clk, record_queue.push);
  enable_count #("write_pointer", 1) u_write_pointer (record_queue.clk, record_queue.push);
  enable_count #("read_pointer", 1)  u_read_pointer  (record_queue.clk, record_queue.pop);
  enable_count #("fill", 1)          u_fill          (record_queue.clk, record_queue.push ^ record_queue.pop);

endmodule

module merge_probe;

  enable_count #("last_was_b", 1) u_last_was_b (record_merge.clk, record_merge.group_a_pop | record_merge.group_b_pop);

endmodule

// ----------------------------------------------------------------------------
// Capture unit
// ----------------------------------------------------------------------------

module capture_probe;

  logic hold_load;

  assign hold_load = !capture.run | capture.accept & (capture.fe_blank_q | capture.hold_on);

  enable_count #("sample_index", 1)           u_sample_index (capture.clk, !capture.run | capture.accept);
  enable_count #("current_buf", 1)            u_current_buf  (capture.clk, capture.last_sample);
  enable_count #("sample_count", 1)           u_sample_count (capture.clk, capture.accept);
  enable_count #("hold_count", 1)             u_hold_count   (capture.clk, hold_load);
  enable_count #("packed_lanes", 3)           u_packed_lanes (capture.clk,
                                                              capture.accept & (capture.sample_index[1:0] != 2'd3));
  enable_count #("cap_addr", 1, "word_done")  u_cap_addr     (capture.clk, capture.word_done);
  enable_count #("cap_wdata", 1, "word_done") u_cap_wdata    (capture.clk, capture.word_done);
  enable_count #("cap_buf", 1, "word_done")   u_cap_buf      (capture.clk, capture.word_done);
  enable_count #("block_buf", 1)              u_block_buf    (capture.clk, capture.block_end);

endmodule

module gain_probe;

  enable_count #("hist", 4)                   u_hist      (gain_control.clk,
                                                           4 * (gain_control.run & gain_control.last_sample));
  enable_count #("gain_code", 1, "block_end") u_gain_code (gain_control.clk, gain_control.block_end);
  enable_count #("fe_gain", 1, "block_end")   u_fe_gain   (gain_control.clk, gain_control.block_end);

endmodule

module time_mark_probe;

  logic counting;

  assign counting = (time_mark.sub_count != 8'd0) & (time_mark.sub_count != 8'd255);

  enable_count #("sub_count", 1)                u_sub_count       (time_mark.clk, time_mark.accept | counting);
  enable_count #("tm_last", 1, "store")         u_tm_last         (time_mark.clk, time_mark.store);
  enable_count #("write_pointer", 1, "store")   u_write_pointer   (time_mark.clk, time_mark.store);
  enable_count #("read_pointer", 1, "taken")    u_read_pointer    (time_mark.clk, time_mark.taken);
  enable_count #("sequence_number", 1, "taken") u_sequence_number (time_mark.clk, time_mark.taken);
  enable_count #("queue", 4)                    u_queue           (time_mark.clk, time_mark.store);

endmodule

// ----------------------------------------------------------------------------
// Register port
// ----------------------------------------------------------------------------

module reg_port_probe;

  logic idle;
  logic exec;
  logic busy;
  logic ack;
  logic send;
  logic finish;
  logic write1;
  logic write7;

  assign idle   = reg_port.core_state == reg_port.CORE_IDLE;
  assign exec   = reg_port.core_state == reg_port.CORE_EXEC;
  assign busy   = reg_port.core_state == reg_port.CORE_BUSY;
  assign ack    = reg_port.core_state == reg_port.CORE_ACK;
  assign send   = exec & reg_port.forward;
  assign finish = busy & reg_port.group_done;
  assign write1 = reg_port.local_write & (reg_port.cmd_addr == 16'h0001);
  assign write7 = reg_port.local_write & (reg_port.cmd_addr == 16'h0007);

  // Handshake
  enable_count #("cmd_we", 1, "command")      u_cmd_we         (reg_port.clk,
                                                                idle & reg_port.core_alive & reg_port.req_sync);
  enable_count #("cmd_addr", 1, "command")    u_cmd_addr       (reg_port.clk,
                                                                idle & reg_port.core_alive & reg_port.req_sync);
  enable_count #("cmd_wdata", 1, "command")   u_cmd_wdata      (reg_port.clk,
                                                                idle & reg_port.core_alive & reg_port.req_sync);
  enable_count #("core_state", 1)             u_core_state     (reg_port.clk,
                                                                idle & reg_port.core_alive & reg_port.req_sync | exec
                                                                | finish | ack & !reg_port.req_sync);
  enable_count #("ack_level", 1)              u_ack_level      (reg_port.clk,
                                                                exec & !reg_port.forward
                                                                | finish & !(reg_port.abandoned | !reg_port.req_sync)
                                                                | ack & !reg_port.req_sync);
  enable_count #("abandoned", 1)              u_abandoned      (reg_port.clk, send | busy & !reg_port.req_sync);
  enable_count #("access_group_b", 1, "send") u_access_group_b (reg_port.clk, send);
  enable_count #("acc_we", 1, "send")         u_acc_we         (reg_port.clk, send);
  enable_count #("acc_sel", 1, "send")        u_acc_sel        (reg_port.clk, send);
  enable_count #("acc_addr", 1, "send")       u_acc_addr       (reg_port.clk, send);
  enable_count #("read_hold", 1)              u_read_hold      (reg_port.clk,
                                                                reg_port.local_access
                                                                | finish & !reg_port.abandoned & reg_port.req_sync);

  // Control registers
  enable_count #("run", 1, "control")                 u_run            (reg_port.clk, write1);
  enable_count #("hold_off", 1, "control")            u_hold_off       (reg_port.clk, write1);
  enable_count #("threshold_low", 1, "gain_control")  u_threshold_low  (reg_port.clk, write7);
  enable_count #("threshold_high", 1, "gain_control") u_threshold_high (reg_port.clk, write7);
  enable_count #("manual_code", 1, "gain_control")    u_manual_code    (reg_port.clk, write7);
  enable_count #("auto_gain", 1, "gain_control")      u_auto_gain      (reg_port.clk, write7);
  enable_count #("chan_en_a", 1)                      u_chan_en_a      (reg_port.clk,
                                                                        reg_port.local_write & (reg_port.cmd_addr == 16'h0010));
  enable_count #("chan_en_b", 1)                      u_chan_en_b      (reg_port.clk,
                                                                        reg_port.local_write & (reg_port.cmd_addr == 16'h0011));

  // Event counters
  enable_count #("overrun_count_a", 1) u_overrun_count_a (reg_port.clk,
                                                          reg_port.overrun_a & ~&reg_port.overrun_count_a);
  enable_count #("overrun_count_b", 1) u_overrun_count_b (reg_port.clk,
                                                          reg_port.overrun_b & ~&reg_port.overrun_count_b);
  enable_count #("drop_count", 1)      u_drop_count      (reg_port.clk, reg_port.drop & ~&reg_port.drop_count);
  enable_count #("tm_lost_count", 1)   u_tm_lost_count   (reg_port.clk, reg_port.tm_lost & ~&reg_port.tm_lost_count);

endmodule

module front_end_probe;

  logic waiting;
  logic answer;
  logic close;

  assign waiting = reg_front_end.state == reg_front_end.WAIT;
  assign answer  = waiting & reg_front_end.ack_sync & reg_front_end.alive_sync;
  assign close   = (reg_front_end.state == reg_front_end.DONE) & !reg_front_end.req_q & !reg_front_end.ack_sync;

  enable_count #("hold_we", 1, "launch")    u_hold_we    (reg_front_end.clk_reg, reg_front_end.launch);
  enable_count #("hold_addr", 1, "launch")  u_hold_addr  (reg_front_end.clk_reg, reg_front_end.launch);
  enable_count #("hold_wdata", 1, "launch") u_hold_wdata (reg_front_end.clk_reg, reg_front_end.launch);
  enable_count #("req_level", 1)            u_req_level  (reg_front_end.clk_reg, reg_front_end.launch | answer);
  enable_count #("reg_rdata", 1)            u_reg_rdata  (reg_front_end.clk_reg, answer);
  enable_count #("reg_ack", 1)              u_reg_ack    (reg_front_end.clk_reg, answer | close);
  enable_count #("state", 1)                u_state      (reg_front_end.clk_reg, reg_front_end.launch | answer | close);

endmodule

// ----------------------------------------------------------------------------
// Result buffer
// ----------------------------------------------------------------------------

module result_buffer_probe;

  logic second_write;
  logic second_read;

  assign second_write = result_buffer.second & result_buffer.pair_write;
  assign second_read  = result_buffer.second & !result_buffer.pair_write;

  enable_count #("pair_write", 1) u_pair_write (result_buffer.clk,
                                                result_buffer.start_write | result_buffer.start_read);
  enable_count #("write_slot", 1) u_write_slot (result_buffer.clk, second_write);
  enable_count #("read_slot", 1)  u_read_slot  (result_buffer.clk, second_read);
  enable_count #("rb_addr", 1)    u_rb_addr    (result_buffer.clk,
                                                result_buffer.second | result_buffer.start_write
                                                | result_buffer.start_read);
  enable_count #("rb_wdata", 1)   u_rb_wdata   (result_buffer.clk,
                                                second_write
                                                | !result_buffer.second & result_buffer.start_write);
  enable_count #("upper", 1)      u_upper      (result_buffer.clk, result_buffer.start_write);
  enable_count #("lower", 1)      u_lower      (result_buffer.clk, result_buffer.read_pipe[2]);
  enable_count #("queue", 4)      u_queue      (result_buffer.clk, result_buffer.push);
  enable_count #("queue_head", 1) u_queue_head (result_buffer.clk, result_buffer.pop);
  enable_count #("queue_tail", 1) u_queue_tail (result_buffer.clk, result_buffer.push);
  enable_count #("res_valid", 1)  u_res_valid  (result_buffer.clk, result_buffer.load_out);
  enable_count #("res_data", 1)   u_res_data   (result_buffer.clk,
                                                result_buffer.load_out
                                                & (result_buffer.queue_count != 3'd0));

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind ilminster_corr  window_probe        u_window_probe ();
bind sram_256x32     select_probe        u_select_probe (.clk, .en, .we, .read_q);
bind sram_512x32     select_probe        u_select_probe (.clk, .en, .we, .read_q);
bind corr_engine     engine_probe        u_enable_probe ();
bind tap_accumulator tap_probe           u_enable_probe ();
bind code_generator  code_probe          u_enable_probe ();
bind context_sched   sched_probe         u_enable_probe ();
bind psum_pipeline   pipeline_probe      #(.GCH(GCH)) u_enable_probe ();
bind phase_rotator   rotator_probe       u_enable_probe ();
bind product_unit    product_probe       u_enable_probe ();
bind record_queue    queue_probe         u_enable_probe ();
bind record_merge    merge_probe         u_enable_probe ();
bind capture         capture_probe       u_enable_probe ();
bind gain_control    gain_probe          u_enable_probe ();
bind time_mark       time_mark_probe     u_enable_probe ();
bind reg_port        reg_port_probe      u_enable_probe ();
bind reg_front_end   front_end_probe     u_enable_probe ();
bind result_buffer   result_buffer_probe u_enable_probe ();
