// ----------------------------------------------------------------------------
// psum_pipeline_tb.sv : unit testbench of the partial-sum pipeline
// ----------------------------------------------------------------------------

module psum_pipeline_tb;

  localparam int GE            = 7;
  localparam int GCH           = 4 * GE;
  localparam int TAPS          = 5;
  localparam int PROMPT_TAP    = 2;
  localparam int PROMPT_WORD   = 5;
  localparam int OPERAND_LIMIT = (1 << 23) - 1;
  localparam int RECORD_KINDS  = 8;

  // Blocks of four passes in each phase
  localparam int NORMAL_BLOCKS = 3;
  localparam int PAIRED_BLOCKS = 3;
  localparam int FINAL_BLOCKS  = 2;

  localparam int DRAIN_LIMIT   = 2000;
  localparam int WATCHDOG      = 100_000;
  localparam int REPORT_LIMIT  = 20;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  real  period_ns = 9.62;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Design and partial-sum banks
  // --------------------------------------------------------------------------

  logic [GCH-1:0]      chan_en;
  logic [GE-1:0]       dump_full;
  logic [GE-1:0]       epoch_full;
  logic [GE-1:0]       dump_rd_sel;
  logic                dump_rd_epoch;
  logic [2:0]          dump_rd_word;
  logic                dump_release;
  logic [GE-1:0][31:0] dump_rd_data;
  logic                ps_en;
  logic                ps_we;
  logic [7:0]          ps_addr;
  logic [31:0]         ps_wdata_i;
  logic [31:0]         ps_wdata_q;
  logic [31:0]         ps_rdata_i;
  logic [31:0]         ps_rdata_q;
  logic                head_valid;
  logic [63:0]         head_record;
  logic                head_pop;

  psum_pipeline #(
    .GE    (GE),
    .GROUP (0)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .chan_en       (chan_en),
    .dump_full     (dump_full),
    .epoch_full    (epoch_full),
    .dump_rd_sel   (dump_rd_sel),
    .dump_rd_epoch (dump_rd_epoch),
    .dump_rd_word  (dump_rd_word),
    .dump_release  (dump_release),
    .dump_rd_data  (dump_rd_data),
    .ps_en         (ps_en),
    .ps_we         (ps_we),
    .ps_addr       (ps_addr),
    .ps_wdata_i    (ps_wdata_i),
    .ps_wdata_q    (ps_wdata_q),
    .ps_rdata_i    (ps_rdata_i),
    .ps_rdata_q    (ps_rdata_q),
    .head_valid    (head_valid),
    .head_record   (head_record),
    .head_pop      (head_pop)
  );

  sram_256x32 u_bank_i (
    .clk   (clk),
    .en    (ps_en),
    .we    (ps_we),
    .addr  (ps_addr),
    .wdata (ps_wdata_i),
    .rdata (ps_rdata_i)
  );

  sram_256x32 u_bank_q (
    .clk   (clk),
    .en    (ps_en),
    .we    (ps_we),
    .addr  (ps_addr),
    .wdata (ps_wdata_q),
    .rdata (ps_rdata_q)
  );

  // Records are taken as soon as they come.
  assign head_pop = head_valid;

  // --------------------------------------------------------------------------
  // Engines' dump registers
  // --------------------------------------------------------------------------

  // Word 5 is the meta word, as in the engines.
  logic [31:0]   pass_word  [GE][TAPS+1];
  logic [31:0]   epoch_word [GE][TAPS+1];
  logic [GE-1:0] load_pass;
  logic [GE-1:0] load_epoch;
  logic          load_strobe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_full    <= '0;
      epoch_full   <= '0;
      dump_rd_data <= '0;
    end else begin
      for (int e = 0; e < GE; e++) begin
        if (dump_rd_sel[e] && dump_release) begin
          if (dump_rd_epoch) begin
            epoch_full[e] <= 1'b0;
          end else begin
            dump_full[e] <= 1'b0;
          end
        end
        if (!dump_rd_sel[e] || dump_rd_word > 3'd5) begin
          dump_rd_data[e] <= '0;
        end else if (dump_rd_epoch) begin
          dump_rd_data[e] <= epoch_word[e][dump_rd_word];
        end else begin
          dump_rd_data[e] <= pass_word[e][dump_rd_word];
        end
      end
      if (load_strobe) begin
        dump_full  <= load_pass;
        epoch_full <= load_epoch;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference arithmetic
  // --------------------------------------------------------------------------

  // Same rounding as the model's rotation table
  function automatic void coefficients(input logic [9:0] index, output int cosine, output int sine);
    real angle;
    angle  = 2.0 * 3.14159265358979323846 * real'(index) / 1024.0;
    cosine = int'($floor(2047.0 * $cos(angle) + 0.5));
    sine   = int'($floor(2047.0 * $sin(angle) + 0.5));
  endfunction

  function automatic logic [31:0] operand(input logic [31:0] sum, input logic [3:0] shift);
    int shifted;
    shifted = $signed(sum) >>> shift;
    if (shifted > OPERAND_LIMIT) begin
      shifted = OPERAND_LIMIT;
    end else if (shifted < -OPERAND_LIMIT) begin
      shifted = -OPERAND_LIMIT;
    end
    return shifted;
  endfunction

  // Base revision: 32-bit wrap-around
  function automatic logic [31:0] add_sum(input logic [31:0] sum, input logic [31:0] addend);
    return sum + addend;
  endfunction

  // --------------------------------------------------------------------------
  // Tap pairing
  // --------------------------------------------------------------------------

  // The last item of a dump is tap 4 or the prompt and the next dump starts at
  // tap 0, so no dump sequence at the pins makes two successive items share a
  // word. While pairing is on, the bench therefore forces the pipeline's tap
  // number to its even neighbour below, and taps 0-1 and 2-3 share a word and
  // take the bypass. The product unit reads the same tap number, so paired
  // dumps are sent in epoch mode, where a pass dump never closes.
  logic       pairing = 1'b0;
  logic [2:0] paired_tap;

  assign paired_tap = 3'((dut.issue_step >> 1) - 4'd1) & 3'b110;

  function automatic int item_word(input int item);
    return pairing ? item & ~1 : item;
  endfunction

  task automatic set_pairing(input logic on);
    pairing = on;
    if (on) begin
      force dut.issue_tap = paired_tap;
    end else begin
      release dut.issue_tap;
    end
  endtask

  // The force is renewed at each step, because Verilator evaluates its value
  // only once.
  always @(paired_tap) begin
    if (pairing) begin
      force dut.issue_tap = paired_tap;
    end
  end

  // --------------------------------------------------------------------------
  // Expected items
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  address;
    logic        write_only;
    logic        prompt;
    logic [3:0]  shift;
    logic [31:0] addend_i;
    logic [31:0] addend_q;
  } item_t;

  item_t expected [$];

  // Channel state as the model keeps it
  logic [15:0] theta  [GCH];
  int          blocks [GCH];
  int          closings;

  task automatic add_dump(input int engine, input int channel, input logic epoch, input logic epoch_mode,
                          input int length, input logic [3:0] shift, input logic [15:0] end_phase,
                          input logic [31:0] taps [TAPS]);
    int    cosine;
    int    sine;
    int    value_i;
    int    value_q;
    logic  ends;
    item_t item;

    // Words as the engine presents them
    for (int t = 0; t < TAPS; t++) begin
      if (epoch) begin
        epoch_word[engine][t] = taps[t];
      end else begin
        pass_word[engine][t] = taps[t];
      end
    end
    if (epoch) begin
      epoch_word[engine][TAPS] = {16'd0, 1'b1, 5'(channel), 1'b1, 5'(length), shift};
    end else begin
      pass_word[engine][TAPS] = {end_phase, 1'b0, 5'(channel), epoch_mode, 5'(length), shift};
    end

    coefficients(theta[channel][15:6], cosine, sine);
    for (int t = 0; t < TAPS; t++) begin
      value_i = int'($signed(taps[t][31:16]));
      value_q = int'($signed(taps[t][15:0]));
      item.address    = {5'(channel), 3'(item_word(t))};
      item.write_only = (blocks[channel] == 0);
      item.prompt     = 1'b0;
      item.shift      = shift;
      item.addend_i   = (value_i * cosine + value_q * sine) << 2;
      item.addend_q   = (value_q * cosine - value_i * sine) << 2;
      expected.push_back(item);
    end

    ends = epoch || (!epoch_mode && blocks[channel] + 1 >= length);
    if (ends) begin
      item            = '0;
      item.address    = {5'(channel), 3'(item_word(PROMPT_WORD))};
      item.write_only = 1'b1;
      item.prompt     = 1'b1;
      item.shift      = shift;
      expected.push_back(item);
      blocks[channel] = 0;
      closings++;
    end else if (blocks[channel] < 31) begin
      blocks[channel]++;
    end

    if (!epoch) begin
      theta[channel] += end_phase;
    end
  endtask

  // --------------------------------------------------------------------------
  // Write check
  // --------------------------------------------------------------------------

  logic [31:0] sum_i [256];
  logic [31:0] sum_q [256];
  logic        known [256];
  logic [7:0]  last_address;
  logic        last_valid;
  int          misses;
  int          bypassed;
  int          read_adds;
  int          first_writes;
  int          prompt_words;
  int          wraps;
  int          records;

  function automatic void miss(input string text);
    misses++;
    if (misses <= REPORT_LIMIT) begin
      $error("psum_pipeline_tb: miss: %s", text);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && head_pop) begin
      records++;
    end
  end

  always @(posedge clk) begin
    item_t       item;
    logic [31:0] want_i;
    logic [31:0] want_q;
    logic [7:0]  source;

    if (rst_n && ps_en && ps_we) begin
      if (expected.size() == 0) begin
        miss($sformatf("write to word %0d with no item outstanding", ps_addr));
      end else begin
        item = expected.pop_front();

        if (item.prompt) begin
          source = {item.address[7:3], 3'(PROMPT_TAP)};
          if (!known[source]) begin
            miss($sformatf("prompt from word %0d, which was never written", source));
          end
          want_i = operand(sum_i[source], item.shift);
          want_q = operand(sum_q[source], item.shift);
          prompt_words++;
        end else if (item.write_only) begin
          want_i = item.addend_i;
          want_q = item.addend_q;
          first_writes++;
        end else begin
          if (!known[item.address]) begin
            miss($sformatf("add to word %0d, which was never written", item.address));
          end
          want_i = add_sum(sum_i[item.address], item.addend_i);
          want_q = add_sum(sum_q[item.address], item.addend_q);
          if ((sum_i[item.address][31] == item.addend_i[31] && want_i[31] != item.addend_i[31])
              || (sum_q[item.address][31] == item.addend_q[31] && want_q[31] != item.addend_q[31])) begin
            wraps++;
          end
          // The pipeline bypasses the bank exactly when the previous write went to this word.
          if (last_valid && last_address == item.address) begin
            bypassed++;
          end else begin
            read_adds++;
          end
        end

        if (ps_addr !== item.address || ps_wdata_i !== want_i || ps_wdata_q !== want_q) begin
          miss($sformatf("word %0d: wrote %h %h to word %0d, expected %h %h", item.address,
                         ps_wdata_i, ps_wdata_q, ps_addr, want_i, want_q));
        end

        sum_i[item.address] = want_i;
        sum_q[item.address] = want_q;
        known[item.address] = 1'b1;
        last_address        = item.address;
        last_valid          = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dumps
  // --------------------------------------------------------------------------

  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] random_tap();
    logic [31:0] value;
    value = next_random();
    case (value[2:0])
      3'd0    : return {16'h7FFF, 16'h8000};
      3'd1    : return {16'h8000, 16'h7FFF};
      default : return value;
    endcase
  endfunction

  // Channels 1 and 5 repeat full-scale taps at phase 0 and never close, so
  // their sums wrap.
  function automatic logic steady(input int channel);
    return channel == 1 || channel == 5;
  endfunction

  // One pass of every engine, each with the channel of that pass
  task automatic run_pass(input int pass);
    logic [31:0] taps [TAPS];
    int          channel;
    logic        epoch_mode;
    int          length;
    logic [3:0]  shift;
    int          cycles;

    load_pass  = '0;
    load_epoch = '0;
    for (int e = 0; e < GE; e++) begin
      channel    = 4 * e + pass;
      epoch_mode = pairing || steady(channel) || (channel % 3 == 0);
      length     = 1 + channel % 4;
      shift      = 4'(channel % 13);

      // Epoch dump first, as the pipeline takes it
      if (epoch_mode && !pairing && !steady(channel) && next_random() % 2 == 0) begin
        for (int t = 0; t < TAPS; t++) begin
          taps[t] = random_tap();
        end
        add_dump(e, channel, 1'b1, 1'b1, length, shift, 16'd0, taps);
        load_epoch[e] = 1'b1;
      end

      for (int t = 0; t < TAPS; t++) begin
        taps[t] = steady(channel) ? (channel == 1 ? 32'h7FFF_7FFF : 32'h8000_8000) : random_tap();
      end
      add_dump(e, channel, 1'b0, epoch_mode, length, shift,
               steady(channel) ? 16'd0 : 16'(next_random()), taps);
      load_pass[e] = 1'b1;
    end

    @(negedge clk);
    load_strobe = 1'b1;
    @(negedge clk);
    load_strobe = 1'b0;

    // Every item written and the intake back to its scan
    cycles = 0;
    while (expected.size() != 0 || dump_full != '0 || epoch_full != '0) begin
      @(negedge clk);
      cycles++;
      if (cycles > DRAIN_LIMIT) begin
        $fatal(1, "psum_pipeline_tb: pass %0d not drained after %0d cycles, %0d items outstanding",
               pass, DRAIN_LIMIT, expected.size());
      end
    end
    repeat (8) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int cycle = 0;
  int seed;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $fatal(1, "psum_pipeline_tb: watchdog, no verdict after %0d cycles", WATCHDOG);
    end
  end

  initial begin
    chan_en     = '1;
    load_pass   = '0;
    load_epoch  = '0;
    load_strobe = 1'b0;
    for (int c = 0; c < GCH; c++) begin
      theta[c]  = '0;
      blocks[c] = 0;
    end
    for (int a = 0; a < 256; a++) begin
      known[a] = 1'b0;
    end
    for (int e = 0; e < GE; e++) begin
      for (int w = 0; w <= TAPS; w++) begin
        pass_word[e][w]  = '0;
        epoch_word[e][w] = '0;
      end
    end
    last_valid = 1'b0;
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      random_state = seed;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Taps in order, every add from the bank
    for (int block = 0; block < NORMAL_BLOCKS; block++) begin
      for (int pass = 0; pass < 4; pass++) begin
        run_pass(pass);
      end
    end

    // Paired taps, two adds of each dump from the write register
    set_pairing(1'b1);
    for (int block = 0; block < PAIRED_BLOCKS; block++) begin
      for (int pass = 0; pass < 4; pass++) begin
        run_pass(pass);
      end
    end
    set_pairing(1'b0);

    // Back in order over words that the paired blocks left
    for (int block = 0; block < FINAL_BLOCKS; block++) begin
      for (int pass = 0; pass < 4; pass++) begin
        run_pass(pass);
      end
    end

    // The last records leave.
    repeat (100) @(negedge clk);

    $display("psum_pipeline_tb: %0d bypassed adds, %0d SRAM-read adds, %0d first writes, %0d prompt words checked",
             bypassed, read_adds, first_writes, prompt_words);
    $display("psum_pipeline_tb: %0d wrapped adds, %0d integrations closed, %0d records taken",
             wraps, closings, records);

    if (records != RECORD_KINDS * closings) begin
      miss($sformatf("%0d records for %0d closed integrations", records, closings));
    end
    if (bypassed == 0 || read_adds == 0) begin
      miss("no bypassed or no SRAM-read add was checked");
    end
    if (misses != 0) begin
      $fatal(1, "BENCH FAIL %0d misses", misses);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
