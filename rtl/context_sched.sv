// ----------------------------------------------------------------------------
// context_sched.sv : pass sequencer and context swaps of one group
// ----------------------------------------------------------------------------

module context_sched #(
  parameter int GE = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                block_ready,
  input  logic                block_buf,
  input  logic                cap_we,
  input  logic [7:0]          cap_addr,
  input  logic [31:0]         cap_wdata,
  input  logic                cap_buf,

  output logic                sb0_en,
  output logic                sb0_we,
  output logic [7:0]          sb0_addr,
  output logic [31:0]         sb0_wdata,
  input  logic [31:0]         sb0_rdata,
  output logic                sb1_en,
  output logic                sb1_we,
  output logic [7:0]          sb1_addr,
  output logic [31:0]         sb1_wdata,
  input  logic [31:0]         sb1_rdata,

  output logic                cs_en,
  output logic                cs_we,
  output logic [7:0]          cs_addr,
  output logic [31:0]         cs_wdata,
  input  logic [31:0]         cs_rdata,

  output logic [GE-1:0]       ctx_sel,
  output logic                ctx_we,
  output logic [2:0]          ctx_addr,
  output logic [31:0]         ctx_wdata,
  output logic                ctx_load_done,
  output logic [4:0]          ctx_chan,
  output logic                ctx_enable,
  input  logic [GE-1:0][31:0] ctx_rdata,

  output logic                smp_valid,
  output logic [3:0]          smp_i,
  output logic [3:0]          smp_q,
  output logic                smp_first,
  output logic                smp_last,
  output logic                active,

  input  logic [GE-1:0]       dump_full,
  input  logic [GE-1:0]       epoch_full,
  input  logic [GE-1:0]       epoch_slots_full,
  input  logic [GE-1:0]       epoch_near,
  input  logic [4*GE-1:0]     chan_en,

  input  logic                acc_req,
  input  logic                acc_we,
  input  logic                acc_sel,
  input  logic [7:0]          acc_addr,
  input  logic [31:0]         acc_wdata,
  output logic                acc_done,
  output logic [31:0]         acc_rdata,

  output logic                overrun,
  output logic                load_refused
);

  localparam int         GCH       = 4 * GE;
  localparam int         EW        = (GE > 1) ? $clog2(GE) : 1;
  localparam logic [7:0] SLOT_BASE = 8'(GCH * 8);

  // The engines update their state and dump flags a few cycles behind the
  // broadcast. PASS_GAP leaves 4 cycles from the last sample to the first
  // state read, and DRAIN_GAP 8 cycles before the dump flags are trusted.
  localparam logic [3:0] PASS_GAP  = 4'd6;
  localparam logic [3:0] DRAIN_GAP = 4'd12;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    SWAP,
    PASS,
    TAIL,
    DRAIN
  } state_t;

  state_t         state;
  logic [1:0]     pass;
  logic [EW-1:0]  engine;
  logic [3:0]     step;
  logic [9:0]     sample;
  logic [3:0]     timer;
  logic           holding;
  logic           read_buf;
  logic [15:0]    block_count;
  logic [GE-1:0]  dump_full_q;
  logic [GE-1:0]  epoch_full_q;
  logic [GE-1:0]  epoch_slots_full_q;
  logic [GE-1:0]  epoch_near_q;

  // No port of its own: the testbench probes it for the block time.
  logic           group_done;

  logic           slot_end;
  logic           window_end;
  logic           tail_end;
  logic           last_held;
  logic           epoch_held;
  logic           feeding;

  assign slot_end   = (step == 4'd12);
  assign window_end = slot_end && (engine == EW'(GE - 1));
  assign tail_end   = (timer == ((pass == 2'd3) ? DRAIN_GAP : PASS_GAP) - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_full_q        <= '0;
      epoch_full_q       <= '0;
      epoch_slots_full_q <= '0;
      epoch_near_q       <= '0;
    end else begin
      dump_full_q        <= dump_full;
      epoch_full_q       <= epoch_full;
      epoch_slots_full_q <= epoch_slots_full;
      epoch_near_q       <= epoch_near;
    end
  end

  // An engine must not load a dump over one that still waits, and the
  // partial-sum pipeline may fall a pass or more behind. The pass dump comes
  // with the last sample, which is held back while any pass dump waits. While
  // both of an engine's epoch dump slots wait, the samples are held back once
  // its next epoch is near, early enough to cover the samples already on
  // their way.
  assign last_held  = (sample == 10'd1023) && (dump_full_q != '0);
  assign epoch_held = (epoch_slots_full_q & epoch_near_q) != '0;
  assign feeding    = (state == PASS) && !last_held && !epoch_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      pass        <= 2'd0;
      engine      <= '0;
      step        <= 4'd0;
      sample      <= 10'd0;
      timer       <= 4'd0;
      holding     <= 1'b0;
      read_buf    <= 1'b0;
      block_count <= 16'd0;
      active      <= 1'b0;
      group_done  <= 1'b0;
      overrun     <= 1'b0;
    end else begin
      group_done  <= 1'b0;
      overrun     <= block_ready && (state != IDLE);

      case (state)
        IDLE: begin
          if (block_ready) begin
            state    <= SWAP;
            pass     <= 2'd0;
            engine   <= '0;
            step     <= 4'd0;
            read_buf <= block_buf;
            active   <= 1'b1;
          end
        end

        SWAP: begin
          if (slot_end) begin
            step   <= 4'd0;
            engine <= engine + 1'b1;
          end else begin
            step <= step + 4'd1;
          end
          if (window_end) begin
            state   <= PASS;
            engine  <= '0;
            sample  <= 10'd0;
            holding <= 1'b1;
            // Count the block as pass 0 starts, so that every write-back,
            // pass 3's included, carries the blocks its state has run.
            if (pass == 2'd0) begin
              block_count <= block_count + 16'd1;
            end
          end
        end

        PASS: begin
          if (feeding) begin
            sample <= sample + 10'd1;
            if (sample == 10'd1023) begin
              state <= TAIL;
              timer <= 4'd0;
            end
          end
        end

        TAIL: begin
          timer <= timer + 4'd1;
          if (tail_end) begin
            if (pass == 2'd3) begin
              state <= DRAIN;
            end else begin
              state <= SWAP;
              pass  <= pass + 2'd1;
              step  <= 4'd0;
            end
          end
        end

        DRAIN: begin
          if (dump_full_q == '0 && epoch_full_q == '0) begin
            state      <= IDLE;
            active     <= 1'b0;
            group_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Swap slot decode
  // --------------------------------------------------------------------------

  // One engine takes a slot of 13 steps, bound by its bus (4 state reads,
  // 8 word writes and the load strobe). The state words are buffered and
  // written back after the 8 store reads, so that the reads start at once.

  logic          swapping;
  logic          state_read;
  logic          state_catch;
  logic          word_write;
  logic          load_step;
  logic          store_read;
  logic          store_write;
  logic [4:0]    new_chan;
  logic [4:0]    old_chan;
  logic [2:0]    read_word;
  logic [7:0]    read_addr;
  logic [1:0]    catch_index;
  logic [1:0]    back_index;
  logic [GE-1:0] engine_select;
  logic          chan_enable;
  logic          load_hit;

  assign swapping      = (state == SWAP);
  assign state_read    = swapping && holding && (step < 4'd4);
  assign state_catch   = swapping && holding && (step >= 4'd2) && (step <= 4'd5);
  assign word_write    = swapping && (step >= 4'd4) && (step <= 4'd11);
  assign load_step     = swapping && slot_end;
  assign store_read    = swapping && (step >= 4'd1) && (step <= 4'd8);
  assign store_write   = swapping && holding && (step >= 4'd9);

  assign new_chan      = 5'({engine, pass});
  assign old_chan      = 5'({engine, pass - 2'd1});
  assign read_word     = 3'(step - 4'd1);
  assign catch_index   = 2'(step - 4'd2);
  assign back_index    = 2'(step - 4'd9);
  assign engine_select = GE'(1) << engine;

  always_comb begin
    chan_enable = 1'b0;
    for (int index = 0; index < GCH; index++) begin
      if (new_chan == 5'(index)) begin
        chan_enable = chan_en[index];
      end
    end
  end

  always_comb begin
    if (read_word[2] && load_hit) begin
      read_addr = SLOT_BASE + 8'(read_word[1:0]);
    end else begin
      read_addr = {new_chan, read_word};
    end
  end

  // --------------------------------------------------------------------------
  // Write-back buffer
  // --------------------------------------------------------------------------

  logic [31:0] back_word [4];
  logic [31:0] engine_rdata;

  always_comb begin
    engine_rdata = 32'd0;
    for (int index = 0; index < GE; index++) begin
      if (engine_select[index]) begin
        engine_rdata = engine_rdata | ctx_rdata[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_catch) begin
      back_word[catch_index] <= engine_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Engine context bus
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_sel       <= '0;
      ctx_we        <= 1'b0;
      ctx_addr      <= 3'd0;
      ctx_wdata     <= 32'd0;
      ctx_load_done <= 1'b0;
      ctx_chan      <= 5'd0;
      ctx_enable    <= 1'b0;
    end else begin
      ctx_sel       <= '0;
      ctx_we        <= 1'b0;
      ctx_load_done <= 1'b0;

      if (state_read) begin
        ctx_sel  <= engine_select;
        ctx_addr <= {1'b1, step[1:0]};
      end

      if (word_write) begin
        ctx_sel   <= engine_select;
        ctx_we    <= 1'b1;
        ctx_addr  <= 3'(step - 4'd4);
        ctx_wdata <= cs_rdata;
      end

      if (load_step) begin
        ctx_sel       <= engine_select;
        ctx_load_done <= 1'b1;
        ctx_chan      <= new_chan;
        ctx_enable    <= chan_enable;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic        acc_pending;
  logic        acc_write;
  logic        acc_group;
  logic [7:0]  acc_word;
  logic [31:0] acc_data;
  logic [2:0]  acc_read_pipe;

  logic        load_pending;
  logic [5:0]  load_chan;
  logic        read_armed;
  logic        read_done;
  logic [5:0]  read_chan;
  logic [31:0] read_slot [4];
  logic [15:0] read_block;

  logic        slot_word;
  logic        store_turn;
  logic        slot_refuse;
  logic        store_access;
  logic        group_access;
  logic        load_command;
  logic        load_refuse;
  logic        read_command;
  logic        read_copy;
  logic [31:0] group_rdata;

  assign slot_word    = (acc_word >= SLOT_BASE) && (acc_word < SLOT_BASE + 8'd4);
  assign store_turn   = acc_pending && !acc_group && !swapping;
  assign slot_refuse  = store_turn && acc_write && slot_word && load_pending;
  assign store_access = store_turn && !slot_refuse;
  assign group_access = acc_pending && acc_group;

  assign load_command = group_access && acc_write && (acc_word[3:0] == 4'd0) && acc_data[31];
  assign load_refuse  = load_command && (load_pending || (acc_data[5:0] >= 6'(GCH)));
  assign read_command = group_access && acc_write && (acc_word[3:0] == 4'd1) && acc_data[31];
  assign read_copy    = swapping && holding && (step == 4'd9) && read_armed && (read_chan == {1'b0, old_chan});

  always_comb begin
    case (acc_word[3:0])
      4'd0:    group_rdata = {1'b0, load_pending, 24'd0, load_chan};
      4'd1:    group_rdata = {1'b0, read_done, 24'd0, read_chan};
      4'd4:    group_rdata = read_slot[0];
      4'd5:    group_rdata = read_slot[1];
      4'd6:    group_rdata = read_slot[2];
      4'd7:    group_rdata = read_slot[3];
      4'd8:    group_rdata = {16'd0, read_block};
      default: group_rdata = 32'd0;
    endcase
  end

  // Request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_pending <= 1'b0;
      acc_write   <= 1'b0;
      acc_group   <= 1'b0;
      acc_word    <= 8'd0;
      acc_data    <= 32'd0;
    end else begin
      if (acc_req) begin
        acc_pending <= 1'b1;
        acc_write   <= acc_we;
        acc_group   <= acc_sel;
        acc_word    <= acc_addr;
        acc_data    <= acc_wdata;
      end else if (group_access || store_turn) begin
        acc_pending <= 1'b0;
      end
    end
  end

  // Completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read_pipe <= 3'd0;
      acc_done      <= 1'b0;
      acc_rdata     <= 32'd0;
      load_refused  <= 1'b0;
    end else begin
      acc_read_pipe <= {acc_read_pipe[1:0], store_access && !acc_write};
      acc_done      <= 1'b0;
      load_refused  <= load_refuse || slot_refuse;

      if (group_access) begin
        acc_done  <= 1'b1;
        acc_rdata <= acc_write ? 32'd0 : group_rdata;
      end

      if (store_turn && acc_write) begin
        acc_done  <= 1'b1;
        acc_rdata <= 32'd0;
      end

      if (acc_read_pipe[2]) begin
        acc_done  <= 1'b1;
        acc_rdata <= cs_rdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load and read slots
  // --------------------------------------------------------------------------

  // Latch the hit at the start of the engine's slot, so that a command
  // written in mid-slot waits for the channel's next swap-in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_chan    <= 6'd0;
      load_hit     <= 1'b0;
    end else begin
      if (swapping && (step == 4'd0)) begin
        load_hit <= load_pending && (load_chan == {1'b0, new_chan});
      end

      if (load_command && !load_refuse) begin
        load_pending <= 1'b1;
        load_chan    <= acc_data[5:0];
      end else if (load_step && load_hit) begin
        load_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
      read_done  <= 1'b0;
      read_chan  <= 6'd0;
      read_block <= 16'd0;
    end else begin
      if (read_command) begin
        read_armed <= 1'b1;
        read_done  <= 1'b0;
        read_chan  <= acc_data[5:0];
      end else if (read_copy) begin
        read_armed <= 1'b0;
        read_done  <= 1'b1;
        read_block <= block_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int word = 0; word < 4; word++) begin
        read_slot[word] <= 32'd0;
      end
    end else if (read_copy && !read_command) begin
      for (int word = 0; word < 4; word++) begin
        read_slot[word] <= back_word[word];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Context store port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_en    <= 1'b0;
      cs_we    <= 1'b0;
      cs_addr  <= 8'd0;
      cs_wdata <= 32'd0;
    end else begin
      cs_en <= 1'b0;
      cs_we <= 1'b0;

      if (store_read) begin
        cs_en   <= 1'b1;
        cs_addr <= read_addr;
      end else if (store_write) begin
        cs_en    <= 1'b1;
        cs_we    <= 1'b1;
        cs_addr  <= {old_chan, 1'b1, back_index};
        cs_wdata <= back_word[back_index];
      end else if (store_access) begin
        cs_en    <= 1'b1;
        cs_we    <= acc_write;
        cs_addr  <= acc_word;
        cs_wdata <= acc_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample buffers
  // --------------------------------------------------------------------------

  // In an overrun the capture can write the buffer being replayed; its write
  // takes the port so that the next block stays whole.

  logic cap_to_0;
  logic cap_to_1;
  logic feed_word;
  logic read_0;
  logic read_1;

  assign cap_to_0  = cap_we && !cap_buf;
  assign cap_to_1  = cap_we && cap_buf;
  assign feed_word = feeding && (sample[1:0] == 2'd0);
  assign read_0    = feed_word && !read_buf;
  assign read_1    = feed_word && read_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb0_en    <= 1'b0;
      sb0_we    <= 1'b0;
      sb0_addr  <= 8'd0;
      sb0_wdata <= 32'd0;
    end else begin
      sb0_en <= cap_to_0 || read_0;
      sb0_we <= cap_to_0;
      if (cap_to_0) begin
        sb0_addr  <= cap_addr;
        sb0_wdata <= cap_wdata;
      end else if (read_0) begin
        sb0_addr <= sample[9:2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb1_en    <= 1'b0;
      sb1_we    <= 1'b0;
      sb1_addr  <= 8'd0;
      sb1_wdata <= 32'd0;
    end else begin
      sb1_en <= cap_to_1 || read_1;
      sb1_we <= cap_to_1;
      if (cap_to_1) begin
        sb1_addr  <= cap_addr;
        sb1_wdata <= cap_wdata;
      end else if (read_1) begin
        sb1_addr <= sample[9:2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample broadcast
  // --------------------------------------------------------------------------

  // Three stages cover the port register and the wrapper's two-cycle read.

  logic [2:0]  feed_valid;
  logic [2:0]  feed_first;
  logic [2:0]  feed_last;
  logic [1:0]  feed_lane [3];
  logic [31:0] buffer_word;
  logic [7:0]  lane_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 3'd0;
      feed_first <= 3'd0;
      feed_last  <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        feed_lane[stage] <= 2'd0;
      end
    end else begin
      feed_valid   <= {feed_valid[1:0], feeding};
      feed_first   <= {feed_first[1:0], sample == 10'd0};
      feed_last    <= {feed_last[1:0], sample == 10'd1023};
      feed_lane[0] <= sample[1:0];
      feed_lane[1] <= feed_lane[0];
      feed_lane[2] <= feed_lane[1];
    end
  end

  assign buffer_word = read_buf ? sb1_rdata : sb0_rdata;
  assign lane_byte   = buffer_word[8 * feed_lane[2] +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      smp_last  <= 1'b0;
      smp_i     <= 4'd0;
      smp_q     <= 4'd0;
    end else begin
      smp_valid <= feed_valid[2];
      smp_first <= feed_valid[2] && feed_first[2];
      smp_last  <= feed_valid[2] && feed_last[2];
      if (feed_valid[2]) begin
        smp_i <= lane_byte[3:0];
        smp_q <= lane_byte[7:4];
      end
    end
  end

endmodule
