// ----------------------------------------------------------------------------
// psum_pipeline.sv : one group's dump intake and partial sums
// ----------------------------------------------------------------------------

module psum_pipeline #(
  parameter int GE    = 6,
  parameter int GROUP = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [4*GE-1:0]     chan_en,

  input  logic [GE-1:0]       dump_full,
  input  logic [GE-1:0]       epoch_full,
  output logic [GE-1:0]       dump_rd_sel,
  output logic                dump_rd_epoch,
  output logic [2:0]          dump_rd_word,
  output logic                dump_release,
  input  logic [GE-1:0][31:0] dump_rd_data,

  output logic                ps_en,
  output logic                ps_we,
  output logic [7:0]          ps_addr,
  output logic [31:0]         ps_wdata_i,
  output logic [31:0]         ps_wdata_q,
  input  logic [31:0]         ps_rdata_i,
  input  logic [31:0]         ps_rdata_q,

  output logic                head_valid,
  output logic [63:0]         head_record,
  input  logic                head_pop
);

  localparam int         GCH          = 4 * GE;
  localparam logic [5:0] CHANNEL_BASE = 6'(GROUP * GCH);

  // --------------------------------------------------------------------------
  // Dump flags and read data
  // --------------------------------------------------------------------------

  logic [GE-1:0] dump_full_q;
  logic [GE-1:0] epoch_full_q;
  logic [31:0]   dump_word;
  logic [31:0]   dump_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_full_q  <= '0;
      epoch_full_q <= '0;
    end else begin
      dump_full_q  <= dump_full;
      epoch_full_q <= epoch_full;
    end
  end

  // Engines drive zero when not selected.
  always_comb begin
    dump_word = '0;
    for (int e = 0; e < GE; e++) begin
      dump_word = dump_word | dump_rd_data[e];
    end
  end

  // The second cycle of a tap word comes in with its halves swapped, so that
  // the rotator's multipliers take their operands straight from the register.
  logic swap_halves;

  always_ff @(posedge clk) begin
    if (swap_halves) begin
      dump_word_q <= {dump_word[15:0], dump_word[31:16]};
    end else begin
      dump_word_q <= dump_word;
    end
  end

  // Lowest engine first, its epoch dump ahead of its pass dump
  logic [GE-1:0] waiting;
  logic [GE-1:0] pick_engine;
  logic          pick_epoch;

  assign waiting     = dump_full_q | epoch_full_q;
  assign pick_engine = waiting & (~waiting + 1'b1);
  assign pick_epoch  = |(pick_engine & epoch_full_q);

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  logic [15:0]    theta      [GCH];
  logic [4:0]     blocks     [GCH];
  logic [5:0]     count      [GCH];
  logic [GCH-1:0] prev_valid;
  logic [GCH-1:0] chan_en_q;
  logic [GCH-1:0] enable_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_en_q <= '0;
    end else begin
      chan_en_q <= chan_en;
    end
  end

  assign enable_rise = chan_en & ~chan_en_q;

  // Lookup by the channel field of the meta word
  logic [4:0]  meta_channel;
  logic [15:0] lookup_theta;
  logic [4:0]  lookup_blocks;
  logic [5:0]  lookup_count;
  logic        lookup_prev_valid;

  assign meta_channel = dump_word_q[14:10];

  always_comb begin
    lookup_theta      = '0;
    lookup_blocks     = '0;
    lookup_count      = '0;
    lookup_prev_valid = 1'b0;
    for (int c = 0; c < GCH; c++) begin
      if (meta_channel == 5'(c)) begin
        lookup_theta      = theta[c];
        lookup_blocks     = blocks[c];
        lookup_count      = count[c];
        lookup_prev_valid = prev_valid[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dump context
  // --------------------------------------------------------------------------

  logic [4:0]  dump_channel;
  logic [15:0] dump_end_phase;
  logic        dump_epoch;
  logic        dump_epoch_mode;
  logic [4:0]  dump_length;
  logic [3:0]  dump_shift;
  logic [15:0] dump_theta;
  logic [4:0]  dump_blocks;
  logic [5:0]  dump_count;
  logic        dump_prev_valid;
  logic        load_context;

  always_ff @(posedge clk) begin
    if (load_context) begin
      dump_end_phase  <= dump_word_q[31:16];
      dump_epoch      <= dump_word_q[15];
      dump_channel    <= dump_word_q[14:10];
      dump_epoch_mode <= dump_word_q[9];
      dump_length     <= dump_word_q[8:4];
      dump_shift      <= dump_word_q[3:0];
      dump_theta      <= lookup_theta;
      dump_blocks     <= lookup_blocks;
      dump_count      <= lookup_count;
      dump_prev_valid <= lookup_prev_valid;
    end
  end

  logic       integration_end;
  logic [3:0] reserved;
  logic       product_busy;
  logic       commit_ready;
  logic       commit;

  // An integration end waits until the records of the last one have left.
  assign integration_end = dump_epoch
                         | (~dump_epoch_mode & ({1'b0, dump_blocks} + 6'd1 >= {1'b0, dump_length}));
  assign commit_ready    = ~integration_end | (~product_busy & (reserved == 4'd0));

  // --------------------------------------------------------------------------
  // Channel state update at commit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < GCH; c++) begin
        theta[c]      <= '0;
        blocks[c]     <= '0;
        count[c]      <= '0;
        prev_valid[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < GCH; c++) begin
        if (enable_rise[c]) begin
          theta[c]      <= '0;
          blocks[c]     <= '0;
          count[c]      <= '0;
          prev_valid[c] <= 1'b0;
        end else if (commit && dump_channel == 5'(c)) begin
          if (integration_end) begin
            blocks[c]     <= '0;
            count[c]      <= dump_count + 6'd1;
            prev_valid[c] <= 1'b1;
          end else if (dump_blocks != 5'd31) begin
            blocks[c] <= dump_blocks + 5'd1;
          end
          if (!dump_epoch) begin
            theta[c] <= dump_theta + dump_end_phase;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Intake sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SCAN,
    META,
    DECIDE,
    FETCH,
    SETTLE
  } intake_state_t;

  intake_state_t state;
  logic [3:0]    step;

  assign load_context = (state == META) && (step == 4'd2);
  assign commit       = (state == DECIDE) && commit_ready;

  // Each tap word is requested for two cycles, so the rotator sees it in both
  // of its phases. The scan waits three cycles after a release because the
  // full flag clears through the engine and the input register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SCAN;
      step          <= '0;
      dump_rd_sel   <= '0;
      dump_rd_epoch <= 1'b0;
      dump_rd_word  <= '0;
      dump_release  <= 1'b0;
    end else begin
      case (state)
        SCAN : begin
          if (|waiting) begin
            dump_rd_sel   <= pick_engine;
            dump_rd_epoch <= pick_epoch;
            dump_rd_word  <= 3'd5;
            step          <= '0;
            state         <= META;
          end
        end

        META : begin
          step <= step + 4'd1;
          if (step == 4'd2) begin
            state <= DECIDE;
          end
        end

        DECIDE : begin
          if (commit_ready) begin
            dump_rd_word <= 3'd0;
            step         <= '0;
            state        <= FETCH;
          end
        end

        FETCH : begin
          step         <= step + 4'd1;
          dump_rd_word <= 3'((step + 4'd1) >> 1);
          if (step == 4'd9) begin
            dump_release <= 1'b1;
            step         <= '0;
            state        <= SETTLE;
          end
        end

        SETTLE : begin
          dump_release <= 1'b0;
          dump_rd_sel  <= '0;
          step         <= step + 4'd1;
          if (step == 4'd2) begin
            state <= SCAN;
          end
        end

        default : begin
          state <= SCAN;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Item issue
  // --------------------------------------------------------------------------

  // Items are the five taps and, when the integration ends, the previous
  // prompt word. Tap k enters the rotator 2k+3 cycles after the commit.
  typedef struct packed {
    logic       valid;
    logic       prompt;
    logic       write_only;
    logic       closing;
    logic [2:0] tap;
    logic [7:0] address;
  } item_t;

  logic       issue_active;
  logic [3:0] issue_step;
  logic [4:0] item_channel;
  logic       item_write_only;
  logic       item_closing;
  logic [2:0] issue_tap;
  item_t      issue;
  item_t      item [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_step   <= '0;
    end else if (commit) begin
      issue_active <= 1'b1;
      issue_step   <= '0;
    end else if (issue_active) begin
      issue_step <= issue_step + 4'd1;
      if (issue_step == 4'd12) begin
        issue_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      item_channel    <= dump_channel;
      item_write_only <= (dump_blocks == 5'd0);
      item_closing    <= integration_end;
    end
  end

  assign issue_tap   = 3'((issue_step >> 1) - 4'd1);
  assign swap_halves = issue.valid;

  always_comb begin
    issue            = '0;
    issue.valid      = issue_active && !issue_step[0] && (issue_step >= 4'd2)
                       && ((issue_step <= 4'd10) || item_closing);
    issue.prompt     = (issue_step == 4'd12);
    issue.write_only = item_write_only || (issue_step == 4'd12);
    issue.closing    = item_closing;
    issue.tap        = issue_tap;
    issue.address    = {item_channel, issue_tap};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s < 5; s++) begin
        item[s] <= '0;
      end
    end else begin
      item[1] <= issue;
      for (int s = 2; s < 5; s++) begin
        item[s] <= item[s-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  logic [31:0] rotated;
  logic [23:0] prompt_i;
  logic [23:0] prompt_q;
  logic [31:0] addend_i;
  logic [31:0] addend_q;

  phase_rotator u_phase_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (lookup_theta[15:6]),
    .load_phase  (load_context),
    .subtract    (item[2].valid),
    .tap         (dump_word_q),
    .rotated     (rotated)
  );

  // The prompt item passes the new prompt through the adder with no old value.
  always_ff @(posedge clk) begin
    if (item[1].valid) begin
      addend_i <= item[1].prompt ? {{8{prompt_i[23]}}, prompt_i} : rotated;
    end
    if (item[2].valid) begin
      addend_q <= item[2].prompt ? {{8{prompt_q[23]}}, prompt_q} : rotated;
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write on port 0
  // --------------------------------------------------------------------------

  // Reads go out in the cycle after issue and writes three cycles later, so a
  // read can pass only the previous item's write. Items in tap order never
  // repeat an address there, but the bypass keeps the loop right regardless.
  logic [7:0] write_address;
  logic       write_held;
  logic       address_match;
  logic       take_write;
  logic       take_read;

  assign address_match = write_held && (item[2].address == write_address);

  // Selects are registered so that the add cycle holds only the AND-OR and
  // the adder. They matter only under item[3].valid, so they take no reset.
  always_ff @(posedge clk) begin
    take_write <= item[2].valid && !item[2].write_only && address_match;
    take_read  <= item[2].valid && !item[2].write_only && !address_match;
  end

  logic [31:0] old_i;
  logic [31:0] old_q;

  assign old_i = ({32{take_write}} & ps_wdata_i) | ({32{take_read}} & ps_rdata_i);
  assign old_q = ({32{take_write}} & ps_wdata_q) | ({32{take_read}} & ps_rdata_q);

  always_ff @(posedge clk) begin
    if (item[3].valid) begin
      ps_wdata_i <= old_i + addend_i;
      ps_wdata_q <= old_q + addend_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_en         <= 1'b0;
      ps_we         <= 1'b0;
      ps_addr       <= '0;
      write_address <= '0;
      write_held    <= 1'b0;
    end else if (item[3].valid) begin
      ps_en         <= 1'b1;
      ps_we         <= 1'b1;
      ps_addr       <= item[3].address;
      write_address <= item[3].address;
      write_held    <= 1'b1;
    end else if (issue.valid) begin
      ps_en   <= 1'b1;
      ps_we   <= 1'b0;
      ps_addr <= issue.address;
    end else begin
      ps_en <= 1'b0;
      ps_we <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Products and record queue
  // --------------------------------------------------------------------------

  logic        record_push;
  logic [47:0] record_payload;
  logic [5:0]  record_channel;
  logic [5:0]  record_count;
  logic [2:0]  head_kind;
  logic [47:0] head_payload;

  product_unit u_product_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (commit && integration_end),
    .shift          (dump_shift),
    .channel        (CHANNEL_BASE + {1'b0, dump_channel}),
    .count          (dump_count),
    .previous_valid (dump_prev_valid),
    .sum_valid      (item[4].valid && item[4].closing && !item[4].prompt),
    .sum_tap        (item[4].tap),
    .sum_i          (ps_wdata_i),
    .sum_q          (ps_wdata_q),
    .previous_load  (item[3].valid && item[3].prompt),
    .previous_i     (ps_rdata_i[23:0]),
    .previous_q     (ps_rdata_q[23:0]),
    .prompt_i       (prompt_i),
    .prompt_q       (prompt_q),
    .record_channel (record_channel),
    .record_count   (record_count),
    .busy           (product_busy),
    .push           (record_push),
    .payload        (record_payload)
  );

  // A closing dump reserves all eight queue entries at commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + ((commit && integration_end) ? 4'd8 : 4'd0) - (head_pop ? 4'd1 : 4'd0);
    end
  end

  record_queue u_record_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (record_push),
    .push_payload (record_payload),
    .pop          (head_pop),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_payload (head_payload)
  );

  // The context stays in the product unit until the queue is empty.
  assign head_record = {1'b0, head_kind, record_channel, record_count, head_payload};

endmodule
