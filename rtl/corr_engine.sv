// ----------------------------------------------------------------------------
// corr_engine.sv : correlator engine, one channel per pass
// ----------------------------------------------------------------------------

module corr_engine (
  input  logic        clk,
  input  logic [3:0]  word_clk,
  input  logic        read_clk,
  input  logic        pass_clk,
  input  logic [1:0]  epoch_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ctx_sel,
  input  logic        ctx_we,
  input  logic [2:0]  ctx_addr,
  input  logic [31:0] ctx_wdata,
  input  logic        ctx_load_done,
  input  logic [4:0]  ctx_chan,
  input  logic        ctx_enable,
  output logic [31:0] ctx_rdata,

  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic        active,

  output logic        pass_dump,
  output logic [1:0]  epoch_dump,
  output logic        dump_full,
  output logic        epoch_full,
  output logic        epoch_slots_full,
  input  logic        dump_rd_sel,
  input  logic        dump_rd_epoch,
  input  logic [2:0]  dump_rd_word,
  input  logic        dump_release,
  output logic [31:0] dump_rd_data,
  output logic        epoch_near
);

  // --------------------------------------------------------------------------
  // Engine clock gate
  // --------------------------------------------------------------------------

  // The pipeline's own valid bits keep the clock running until the last
  // sample of a pass has reached the dump registers, whatever active does.
  logic       engine_clk;
  logic       sample_valid;
  logic [4:0] tap_on;
  logic       tap_epoch;
  logic       tap_last;
  logic       engine_busy;

  assign engine_busy = active | ctx_sel | dump_full | epoch_full
                     | sample_valid | (|tap_on) | tap_epoch | tap_last;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_busy),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // --------------------------------------------------------------------------
  // Channel parameters
  // --------------------------------------------------------------------------

  logic        context_write;
  logic [31:0] carrier_frequency;
  logic [4:0]  tap_mask;
  logic [4:0]  length;
  logic        epoch_mode;
  logic [3:0]  product_shift;
  logic [4:0]  channel;
  logic        channel_enable;

  assign context_write = ctx_sel & ctx_we;

  // Words 0 to 3 are clocked only by their own writes.
  always_ff @(posedge word_clk[0]) begin
    carrier_frequency <= ctx_wdata;
  end

  always_ff @(posedge word_clk[2]) begin
    tap_mask <= ctx_wdata[20:16];
  end

  always_ff @(posedge word_clk[3]) begin
    epoch_mode    <= ctx_wdata[5];
    product_shift <= ctx_wdata[9:6];
    if (ctx_wdata[4:0] == 5'd0) begin
      length <= 5'd1;
    end else if (ctx_wdata[4:0] > 5'd19) begin
      length <= 5'd19;
    end else begin
      length <= ctx_wdata[4:0];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (ctx_sel && ctx_load_done) begin
      channel <= ctx_chan;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 1'b0;
    end else if (ctx_sel && ctx_load_done) begin
      channel_enable <= ctx_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Sample entry
  // --------------------------------------------------------------------------

  logic              sample_first;
  logic              sample_last;
  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_first <= smp_valid & smp_first;
      sample_last  <= smp_valid & smp_last;
    end
  end

  always_ff @(posedge engine_clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // --------------------------------------------------------------------------
  // Code generator
  // --------------------------------------------------------------------------

  logic [31:0] state_word;
  logic [4:0]  tap_bits;
  logic        count_one;
  logic        code_epoch_near;

  code_generator u_code (
    .clk        (engine_clk),
    .word_clk   (word_clk[2:1]),
    .step       (sample_valid),
    .write      (context_write),
    .write_addr (ctx_addr),
    .write_data (ctx_wdata),
    .read_addr  (ctx_addr[1:0]),
    .read_data  (state_word),
    .tap_bits   (tap_bits),
    .count_one  (count_one),
    .epoch_near (code_epoch_near)
  );

  assign epoch_near = channel_enable & epoch_mode & code_epoch_near;

  // --------------------------------------------------------------------------
  // Carrier NCO and wipe-off
  // --------------------------------------------------------------------------

  logic [31:0]       carrier_phase;
  logic [2:0]        octant;
  logic              cos_double;
  logic              cos_negative;
  logic              sign_opposite;
  logic signed [5:0] i_cos;
  logic signed [5:0] i_sin;
  logic signed [5:0] q_cos;
  logic signed [5:0] q_sin;
  logic signed [5:0] rotate_i;
  logic signed [5:0] rotate_q;

  // The phase restarts at 0 on the first sample of a pass. The restart selects
  // after the adder, so that the adder sees only flops at its inputs.
  logic [31:0] carrier_sum;

  assign carrier_sum = carrier_phase + carrier_frequency;

  always_ff @(posedge engine_clk) begin
    if (sample_valid) begin
      carrier_phase <= sample_first ? carrier_frequency : carrier_sum;
    end
  end

  // The cosine sign is left out here and folded into each tap's code sign.
  always_comb begin
    octant        = sample_first ? 3'd0 : carrier_phase[31:29];
    cos_double    = octant[0] ~^ octant[1];
    cos_negative  = octant[2] ^ octant[1];
    sign_opposite = octant[1];

    i_cos = cos_double ? (6'(sample_i) <<< 1) : 6'(sample_i);
    q_cos = cos_double ? (6'(sample_q) <<< 1) : 6'(sample_q);
    i_sin = cos_double ? 6'(sample_i) : (6'(sample_i) <<< 1);
    q_sin = cos_double ? 6'(sample_q) : (6'(sample_q) <<< 1);

    rotate_i = sign_opposite ? i_cos - q_sin : i_cos + q_sin;
    rotate_q = sign_opposite ? q_cos + i_sin : q_cos - i_sin;
  end

  // --------------------------------------------------------------------------
  // Tap codes
  // --------------------------------------------------------------------------

  // Each tap's signed term is registered here, so that the accumulator
  // cycle holds no more than its add.
  logic              sample_zero;
  logic              code_enable;
  logic [4:0]        code_neg;
  logic signed [5:0] term_i [5];
  logic signed [5:0] term_q [5];

  assign sample_zero = sample_i == 4'sd0 && sample_q == 4'sd0;
  assign code_enable = sample_valid & channel_enable & ~sample_zero;
  assign code_neg    = tap_bits ^ {5{cos_negative}};

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_on    <= '0;
      tap_epoch <= 1'b0;
      tap_last  <= 1'b0;
    end else begin
      tap_on    <= {5{code_enable}} & tap_mask;
      tap_epoch <= sample_valid & channel_enable & epoch_mode & count_one;
      tap_last  <= sample_last;
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int t = 0; t < 5; t++) begin
      if (!code_enable || !tap_mask[t]) begin
        term_i[t] <= 6'sd0;
        term_q[t] <= 6'sd0;
      end else if (code_neg[t]) begin
        term_i[t] <= -rotate_i;
        term_q[t] <= -rotate_q;
      end else begin
        term_i[t] <= rotate_i;
        term_q[t] <= rotate_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic [31:0] pass_word  [5];
  logic [31:0] epoch_word [5];
  logic        epoch_write_slot;
  logic        epoch_read_slot;

  // The dump clocks outside the engine open on these.
  assign pass_dump     = tap_last & channel_enable;
  assign epoch_dump[0] = tap_epoch & ~epoch_write_slot;
  assign epoch_dump[1] = tap_epoch & epoch_write_slot;

  for (genvar t = 0; t < 5; t++) begin : g_tap
    tap_accumulator u_tap (
      .clk        (engine_clk),
      .pass_clk   (pass_clk),
      .epoch_clk  (epoch_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .code_on    (tap_on[t]),
      .epoch      (tap_epoch),
      .last       (tap_last),
      .read_slot  (epoch_read_slot),
      .term_i     (term_i[t]),
      .term_q     (term_q[t]),
      .pass_word  (pass_word[t]),
      .epoch_word (epoch_word[t])
    );
  end

  // --------------------------------------------------------------------------
  // Dump meta and flags
  // --------------------------------------------------------------------------

  // On the pass-end sample carrier_phase already holds 1024 times the
  // carrier frequency, which is the end phase.
  logic [15:0] pass_end_phase;
  logic [14:0] pass_meta;
  logic [13:0] epoch_meta0;
  logic [13:0] epoch_meta1;
  logic [13:0] epoch_meta;

  always_ff @(posedge pass_clk) begin
    pass_end_phase <= carrier_phase[31:16];
    pass_meta      <= {channel, epoch_mode, length, product_shift};
  end

  always_ff @(posedge epoch_clk[0]) begin
    epoch_meta0 <= {channel, length, product_shift};
  end

  always_ff @(posedge epoch_clk[1]) begin
    epoch_meta1 <= {channel, length, product_shift};
  end

  assign epoch_meta = epoch_read_slot ? epoch_meta1 : epoch_meta0;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_full <= 1'b0;
    end else if (pass_dump) begin
      dump_full <= 1'b1;
    end else if (dump_rd_sel && dump_release && !dump_rd_epoch) begin
      dump_full <= 1'b0;
    end
  end

  // The epoch dumps fill the two slots in turn and leave in the same order.
  // A slot is released when the partial-sum pipeline has taken it. The
  // scheduler holds the samples before an epoch while both slots wait.
  logic [1:0] epoch_slot_full;
  logic       epoch_release;

  assign epoch_release = dump_rd_sel & dump_release & dump_rd_epoch;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_write_slot <= 1'b0;
      epoch_read_slot  <= 1'b0;
      epoch_slot_full  <= '0;
    end else begin
      if (tap_epoch) begin
        epoch_write_slot <= ~epoch_write_slot;
      end
      if (epoch_release) begin
        epoch_read_slot <= ~epoch_read_slot;
      end
      for (int k = 0; k < 2; k++) begin
        if (tap_epoch && epoch_write_slot == 1'(k)) begin
          epoch_slot_full[k] <= 1'b1;
        end else if (epoch_release && epoch_read_slot == 1'(k)) begin
          epoch_slot_full[k] <= 1'b0;
        end
      end
    end
  end

  assign epoch_full       = |epoch_slot_full;
  assign epoch_slots_full = &epoch_slot_full;

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  // Both read registers run on clocks taken before the engine gate, so that
  // a read never returns data held from before the engine gate closed.
  logic [31:0] dump_word;

  always_comb begin
    dump_word = '0;
    if (dump_rd_word < 3'd5) begin
      dump_word = dump_rd_epoch ? epoch_word[dump_rd_word] : pass_word[dump_rd_word];
    end else if (dump_rd_word == 3'd5) begin
      if (dump_rd_epoch) begin
        dump_word = {16'd0, 1'b1, epoch_meta[13:9], 1'b1, epoch_meta[8:0]};
      end else begin
        dump_word = {pass_end_phase, 1'b0, pass_meta};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_rd_data <= '0;
    end else begin
      dump_rd_data <= dump_rd_sel ? dump_word : 32'd0;
    end
  end

  always_ff @(posedge read_clk) begin
    ctx_rdata <= state_word;
  end

endmodule
