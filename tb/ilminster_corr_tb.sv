// ----------------------------------------------------------------------------
// ilminster_corr_tb.sv : self-checking testbench of ilminster_corr
// ----------------------------------------------------------------------------

module ilminster_corr_tb;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int MAX_CHANNELS   = 56;
  localparam int BLOCK          = 1024;
  localparam int BLOCK_LIMIT    = 5205;
  localparam int BUFFER_RECORDS = 256;
  localparam int RECORD_KINDS   = 8;

  localparam int MAX_SAMPLES    = 65536;
  localparam int MAX_PAIRS      = 4096;
  localparam int MAX_RECORDS    = 32768;
  localparam int MAX_BLOCKS     = 64;
  localparam int MAX_MARKS      = 512;

  localparam logic [23:0] ID_PREFIX = 24'h1C0A00;

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CONTROL    = 16'h0001;
  localparam logic [15:0] REG_STATUS     = 16'h0002;
  localparam logic [15:0] REG_OVERRUN    = 16'h0003;
  localparam logic [15:0] REG_DROPPED    = 16'h0004;
  localparam logic [15:0] REG_SAMPLES_LO = 16'h0005;
  localparam logic [15:0] REG_SAMPLES_HI = 16'h0006;
  localparam logic [15:0] REG_GAIN_CTRL  = 16'h0007;
  localparam logic [15:0] REG_GAIN       = 16'h0008;
  localparam logic [15:0] REG_HIST0      = 16'h0009;
  localparam logic [15:0] REG_CHAN_EN_A  = 16'h0010;
  localparam logic [15:0] REG_CHAN_EN_B  = 16'h0011;
  localparam logic [15:0] REG_LOAD_CMD_A = 16'h0012;
  localparam logic [15:0] REG_LOAD_CMD_B = 16'h0013;
  localparam logic [15:0] REG_READ_CMD_A = 16'h0014;
  localparam logic [15:0] REG_READ_CMD_B = 16'h0015;
  localparam logic [15:0] REG_SLOT_A     = 16'h0018;
  localparam logic [15:0] REG_SLOT_B     = 16'h0020;
  localparam logic [15:0] REG_TM_LAST_LO = 16'h0028;
  localparam logic [15:0] REG_TM_LAST_HI = 16'h0029;
  localparam logic [15:0] REG_CTX_A      = 16'h1000;
  localparam logic [15:0] REG_CTX_B      = 16'h1100;

  // Store words above the load slot, which only the bench writes
  localparam logic [15:0] SPARE_WORD_A   = REG_CTX_A + 16'h00F0;
  localparam logic [15:0] SPARE_WORD_B   = REG_CTX_B + 16'h00F1;

  localparam int STATUS_OVERRUN_A = 0;
  localparam int STATUS_OVERRUN_B = 1;
  localparam int STATUS_DROP      = 2;
  localparam int STATUS_REFUSED_A = 3;
  localparam int STATUS_REFUSED_B = 4;
  localparam int STATUS_MARK_LOST = 5;

  localparam int PACE_NOMINAL = 0;
  localparam int PACE_FULL    = 1;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // An access completes within 2 us outside a reset
  localparam int REQUEST_LIMIT = 100;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_core;
  logic clk_reg;
  real  core_period_ns;

  initial begin
    core_period_ns = 9.62;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The register clock starts off the core clock's grid, so the two phases drift.
  initial begin
    clk_reg = 1'b0;
    #3.3;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        rst_core_n;
  logic        rst_reg_n;
  logic [3:0]  fe_i;
  logic [3:0]  fe_q;
  logic        fe_valid;
  logic        fe_blank;
  logic [5:0]  fe_gain;
  logic        fe_gain_strobe;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tm_strobe;
  logic [7:0]  scan_out;
  logic        test_mode;

  ilminster_corr dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_valid       (fe_valid),
    .fe_blank       (fe_blank),
    .fe_gain        (fe_gain),
    .fe_gain_strobe (fe_gain_strobe),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .tm_strobe      (tm_strobe),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  register_host u_host (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .req   (reg_req),
    .we    (reg_we),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .ack   (reg_ack),
    .rdata (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  longint cycle;
  int     errors;
  string  first_error;
  longint watchdog_cycles;

  function automatic void fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first at: %s", errors, first_error);
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d clk_core cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------

  // A bench-owned generator keeps every run repeatable whatever seeds the simulator.
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // --------------------------------------------------------------------------
  // Size of the design
  // --------------------------------------------------------------------------

  // The bench takes the engine count from the ID register, since it may not read parameters.
  int          engines;
  int          group_channels;
  int          channels;
  logic [31:0] id_value;

  task automatic read_size();
    reg_read(REG_ID, id_value);
    engines = int'(id_value[7:0]);
    if (id_value[31:8] != ID_PREFIX || engines % 2 != 0 || engines < 6 || engines > 14) begin
      fail($sformatf("ID reads %08h, not 1C0A00xx with an even engine count from 6 to 14", id_value));
      finish_bench();
    end
    group_channels = 2 * engines;
    channels       = 4 * engines;
  endtask

  // --------------------------------------------------------------------------
  // Resets at the ports
  // --------------------------------------------------------------------------

  logic core_reset_seen;
  logic reg_reset_seen;
  int   core_release_edges;
  logic core_in_reset;

  // The core logic leaves reset at the third rising edge after rst_core_n rises.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_release_edges <= 0;
    end else if (core_release_edges < 3) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  assign core_in_reset = !rst_core_n || core_release_edges < 3;

  always @(posedge clk_reg) begin
    if (core_in_reset && reg_ack && reg_reset_seen) begin
      fail("reg_ack is 1 while the core is in reset");
    end
    if (!rst_reg_n && reg_ack && reg_reset_seen) begin
      fail("reg_ack is 1 during clk_reg reset");
    end
    if (!rst_reg_n) begin
      reg_reset_seen = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  string       case_name;
  logic [11:0] samples  [MAX_SAMPLES];
  logic [47:0] pairs    [MAX_PAIRS];
  logic [63:0] expected [MAX_RECORDS];
  logic [7:0]  gains    [MAX_BLOCKS];
  logic [47:0] hists    [MAX_BLOCKS];
  logic [47:0] loads    [MAX_PAIRS];
  int          sample_total;
  int          pair_total;
  int          record_total;
  int          block_total;
  int          load_total;
  int          first_record [MAX_CHANNELS];
  int          want         [MAX_CHANNELS];

  task automatic load_case(input string name);
    string folder;
    int    previous;
    int    channel;

    case_name = name;
    folder    = {"tests/cases/", name, "/"};
    foreach (samples[n])  samples[n]  = 12'hFFF;
    foreach (pairs[n])    pairs[n]    = '1;
    foreach (expected[n]) expected[n] = '1;
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "setup.hex"}, pairs);
    $readmemh({folder, "expected.hex"}, expected);

    sample_total = 0;
    while (sample_total < MAX_SAMPLES && samples[sample_total] != 12'hFFF) begin
      sample_total++;
    end
    pair_total = 0;
    while (pair_total < MAX_PAIRS && pairs[pair_total] != '1) begin
      pair_total++;
    end
    record_total = 0;
    while (record_total < MAX_RECORDS && expected[record_total] != '1) begin
      record_total++;
    end
    block_total = sample_total / BLOCK;

    // Records are sorted by channel, then in emission order
    foreach (want[channel_index]) begin
      want[channel_index]         = 0;
      first_record[channel_index] = 0;
    end
    previous = 0;
    for (int n = 0; n < record_total; n++) begin
      channel = int'(expected[n][59:54]);
      if (channel < previous || channel >= channels || expected[n][63:60] >= RECORD_KINDS) begin
        fail($sformatf("%s: expected.hex line %0d is out of order, of an unknown kind or channel", name, n + 1));
        finish_bench();
      end
      if (want[channel] == 0) begin
        first_record[channel] = n;
      end
      want[channel]++;
      previous = channel;
    end

    if (sample_total == 0 || pair_total == 0 || block_total == 0) begin
      fail($sformatf("case %s: missing or empty case files", name));
      finish_bench();
    end
    $display("case %s: %0d samples (%0d blocks), %0d setup writes, %0d records",
             name, sample_total, block_total, pair_total, record_total);
  endtask

  task automatic load_gain_files();
    string folder;

    folder = {"tests/cases/", case_name, "/"};
    foreach (gains[n]) gains[n] = 8'hFF;
    foreach (hists[n]) hists[n] = '1;
    $readmemh({folder, "gain.hex"}, gains);
    $readmemh({folder, "hist.hex"}, hists);
    if (gains[0] == 8'hFF || hists[0] == '1) begin
      fail($sformatf("case %s: gain.hex or hist.hex missing or empty", case_name));
      finish_bench();
    end
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic        run_on;
  logic [31:0] shadow_ctx [2][256];
  logic        shadow_set [2][256];
  logic [31:0] shadow_chan_en [2];
  logic [31:0] shadow_gain_ctrl;
  logic [31:0] shadow_control;
  int          writes_made;

  function automatic void note_write(input logic [15:0] address, input logic [31:0] data);
    writes_made++;
    if (address[15:9] == 7'b0001_000) begin
      shadow_ctx[address[8]][address[7:0]] = data;
      shadow_set[address[8]][address[7:0]] = 1'b1;
    end else if (address == REG_CHAN_EN_A || address == REG_CHAN_EN_B) begin
      shadow_chan_en[address[0]] = data & ((32'h1 << group_channels) - 1);
    end else if (address == REG_GAIN_CTRL) begin
      shadow_gain_ctrl = data;
    end else if (address == REG_CONTROL) begin
      shadow_control = data & 32'h1;
    end
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          result;

    u_host.access(1'b1, address, data, REQUEST_LIMIT, ignored, result);
    if (result != u_host.DONE) begin
      fail($sformatf("register write %04h <= %08h did not complete (%0d)", address, data, result));
    end
    note_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int result;

    u_host.access(1'b0, address, 32'h0, REQUEST_LIMIT, data, result);
    if (result != u_host.DONE) begin
      fail($sformatf("register read %04h did not complete (%0d)", address, result));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register %04h read %08h, expected %08h", what, address, data, value));
    end
  endtask

  task automatic reg_expect_masked(input logic [15:0] address, input logic [31:0] mask,
                                   input logic [31:0] value, input string what);
    logic [31:0] data;

    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %04h read %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic apply_setup();
    for (int n = 0; n < pair_total; n++) begin
      reg_write(pairs[n][47:32], pairs[n][31:0]);
    end
    if (shadow_control[0]) begin
      run_on = 1'b1;
    end
  endtask

  task automatic start_run();
    reg_write(REG_CONTROL, 32'h1);
    run_on = 1'b1;
  endtask

  task automatic stop_run();
    reg_write(REG_CONTROL, 32'h0);
    run_on = 1'b0;
  endtask

  task automatic idle_reg(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic idle_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Samples and time marks at the ports
  // --------------------------------------------------------------------------

  longint samples_taken;
  logic   sample_seen;
  longint last_sample_cycle;
  int     case_taken;
  longint block_end_cycle [MAX_BLOCKS];
  int     feed_index;

  logic        tm_previous;
  int          mark_total;
  logic [47:0] mark_expected [MAX_MARKS];
  longint      mark_cycle    [MAX_MARKS];
  int          mark_received;
  logic [63:0] mark_got      [MAX_MARKS];

  function automatic logic [47:0] mark_payload();
    logic [7:0] sub;

    if (!sample_seen) begin
      sub = 8'd0;
    end else if (cycle - last_sample_cycle > 255) begin
      sub = 8'd255;
    end else begin
      sub = 8'(cycle - last_sample_cycle);
    end
    return {samples_taken[39:0], sub};
  endfunction

  // Marks are judged before this edge's sample, which they do not count.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      samples_taken = 0;
      sample_seen   = 1'b0;
      tm_previous   = 1'b0;
    end else begin
      if (tm_strobe && !tm_previous) begin
        if (mark_total < MAX_MARKS) begin
          mark_expected[mark_total] = mark_payload();
          mark_cycle[mark_total]    = cycle;
        end
        mark_total++;
      end
      tm_previous = tm_strobe;

      if (fe_valid && run_on) begin
        samples_taken++;
        sample_seen       = 1'b1;
        last_sample_cycle = cycle;
        case_taken++;
        if (case_taken % BLOCK == 0 && case_taken / BLOCK <= MAX_BLOCKS) begin
          block_end_cycle[case_taken / BLOCK - 1] = cycle;
        end
      end
    end
  end

  // Inputs change just after the edge, as from a flop of the front end.
  task automatic drive_idle_inputs();
    logic [31:0] noise;

    noise = next_random();
    fe_valid <= 1'b0;
    fe_i     <= noise[3:0];
    fe_q     <= noise[7:4];
    fe_blank <= noise[8];
  endtask

  task automatic feed(input int first, input int count, input int pace);
    int gap;

    for (int n = first; n < first + count; n++) begin
      gap = (pace == PACE_FULL) ? 0 : ((n % 12 == 11) ? 5 : 4);
      repeat (gap) begin
        @(posedge clk_core);
        drive_idle_inputs();
      end
      @(posedge clk_core);
      fe_valid   <= 1'b1;
      fe_i       <= samples[n][3:0];
      fe_q       <= samples[n][7:4];
      fe_blank   <= samples[n][8];
      feed_index  = n + 1;
    end
    @(posedge clk_core);
    drive_idle_inputs();
  endtask

  task automatic feed_blocks(input int first_block, input int count, input int pace);
    feed(first_block * BLOCK, count * BLOCK, pace);
  endtask

  // --------------------------------------------------------------------------
  // Result stream
  // --------------------------------------------------------------------------

  int          ready_mode;
  longint      ready_low_cycle;
  logic        board_on;
  logic        board_expect_none;
  int          got [MAX_CHANNELS];
  longint      leave_cycle [MAX_RECORDS];
  int          received_total;
  int          ignored_total;
  logic        stalled;
  logic [63:0] stalled_data;

  always @(posedge clk_core) begin
    logic [31:0] draw;

    if (!res_ready) begin
      ready_low_cycle <= cycle;
    end
    draw = next_random();
    case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW:  res_ready <= 1'b0;
      default:    res_ready <= (draw[2:0] < 3'd5);
    endcase
  end

  function automatic void clear_board();
    foreach (got[channel]) got[channel] = 0;
    case_taken        = 0;
    received_total    = 0;
    ignored_total     = 0;
    board_expect_none = 1'b0;
  endfunction

  function automatic logic board_complete();
    for (int channel = 0; channel < channels; channel++) begin
      if (got[channel] != want[channel]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Marks are judged by the run that makes them, since a full buffer may cost some.
  function automatic void receive_mark(input logic [63:0] record);
    if (mark_received >= mark_total) begin
      fail($sformatf("time mark record %016h without a rising edge of tm_strobe", record));
    end else if (mark_received < MAX_MARKS) begin
      mark_got[mark_received] = record;
    end
    mark_received++;
  endfunction

  // Pairs the mark records from first_got on with the marks from first_mark on, by payload and in
  // order, and returns the count of marks that gave no record. The first exact marks must all
  // give one, with sequence numbers that follow the records.
  function automatic int match_marks(input int first_mark, input int first_got, input int exact);
    logic [63:0] record;
    int          next;
    int          missing;

    next    = first_mark;
    missing = 0;
    for (int n = first_got; n < mark_received && n < MAX_MARKS; n++) begin
      record = mark_got[n];
      while (next < mark_total && mark_expected[next] != record[47:0]) begin
        if (next < first_mark + exact) begin
          fail($sformatf("time mark %0d at cycle %0d (count %0d, sub %0d) gave no record", next, mark_cycle[next],
                         mark_expected[next][47:8], mark_expected[next][7:0]));
        end
        missing++;
        next++;
      end
      if (next == mark_total) begin
        fail($sformatf("time mark record %016h matches no mark, or is out of order", record));
        return missing;
      end
      if (next < first_mark + exact && record[59:48] != {6'd0, 6'(n)}) begin
        fail($sformatf("time mark record %0d: tag %04h, expected channel 0 and sequence %0d", n, record[63:48], n % 64));
      end
      if (record[59:54] != 6'd0) begin
        fail($sformatf("time mark record %016h has channel %0d", record, record[59:54]));
      end
      next++;
    end
    for (int n = next; n < first_mark + exact; n++) begin
      fail($sformatf("time mark %0d at cycle %0d gave no record", n, mark_cycle[n]));
    end
    return missing + mark_total - next;
  endfunction

  function automatic void receive(input logic [63:0] record);
    int channel;
    int index;

    received_total++;
    if (record[63:60] == 4'd8) begin
      receive_mark(record);
      return;
    end
    if (record[63:60] > 4'd8) begin
      fail($sformatf("record %016h has an unknown kind", record));
      return;
    end
    if (board_expect_none) begin
      fail($sformatf("record %016h while every channel is disabled", record));
      return;
    end
    if (!board_on) begin
      ignored_total++;
      return;
    end

    // O3: the tag (kind, channel, integration count) is compared with the rest of the record
    channel = int'(record[59:54]);
    if (channel >= channels || got[channel] >= want[channel]) begin
      fail($sformatf("extra record %016h for channel %0d (%0d expected)", record, channel,
                     channel < channels ? want[channel] : 0));
      return;
    end
    index = first_record[channel] + got[channel];
    if (record !== expected[index]) begin
      fail($sformatf("channel %0d record %0d: got %016h, expected %016h", channel, got[channel], record, expected[index]));
    end
    leave_cycle[index] = cycle;
    got[channel]++;
  endfunction

  // Outputs are judged only once the reset has reached them, since flops may start at any value.
  always @(posedge clk_core) begin
    if (core_in_reset) begin
      if (res_valid && core_reset_seen) begin
        fail("res_valid is 1 during core reset");
      end
      if ((fe_gain != 6'd32 || fe_gain_strobe) && core_reset_seen) begin
        fail($sformatf("fe_gain %0d, fe_gain_strobe %b during core reset (expected 32, 0)", fe_gain, fe_gain_strobe));
      end
      core_reset_seen = 1'b1;
      stalled         = 1'b0;
    end else begin
      if (stalled && (!res_valid || res_data !== stalled_data)) begin
        fail($sformatf("record %016h withdrawn before res_ready took it", stalled_data));
      end
      if (res_valid && res_ready) begin
        receive(res_data);
      end
      stalled      = res_valid && !res_ready;
      stalled_data = res_data;
    end
  end

  task automatic wait_for_records(input longint limit);
    longint start;

    start = cycle;
    while (!board_complete() && cycle - start < limit) begin
      @(posedge clk_core);
    end
  endtask

  task automatic check_complete();
    for (int channel = 0; channel < channels; channel++) begin
      if (got[channel] != want[channel]) begin
        fail($sformatf("channel %0d: %0d of %0d records received", channel, got[channel], want[channel]));
      end
    end
  endtask

  // Integration length of a block-mode channel from its setup words; 0 in epoch mode.
  function automatic int channel_length(input int channel);
    logic [31:0] word;
    int          length;

    word   = shadow_ctx[channel / group_channels][(channel % group_channels) * 8 + 3];
    length = int'(word[4:0]);
    if (word[5]) begin
      return 0;
    end
    return length < 1 ? 1 : (length > 19 ? 19 : length);
  endfunction

  function automatic int records_within(input int channel, input int blocks);
    int length;
    int count;

    length = channel_length(channel);
    count  = length == 0 ? 0 : RECORD_KINDS * (blocks / length);
    return count < want[channel] ? count : want[channel];
  endfunction

  // --------------------------------------------------------------------------
  // Gain code at the port
  // --------------------------------------------------------------------------

  int         strobe_total;
  logic [5:0] strobe_gain  [MAX_BLOCKS];
  longint     strobe_cycle [MAX_BLOCKS];
  logic       gain_watch;
  logic       strobe_previous;
  logic [5:0] gain_previous;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      strobe_previous = 1'b0;
      gain_watch      = 1'b0;
    end else begin
      if (gain_watch) begin
        if (fe_gain_strobe && strobe_previous) begin
          fail("fe_gain_strobe is high for two cycles in a row");
        end
        if (!fe_gain_strobe && fe_gain != gain_previous) begin
          fail($sformatf("fe_gain moved from %0d to %0d without fe_gain_strobe", gain_previous, fe_gain));
        end
        if (fe_gain_strobe) begin
          if (strobe_total < MAX_BLOCKS) begin
            strobe_gain[strobe_total]  = fe_gain;
            strobe_cycle[strobe_total] = cycle - 1;
          end
          strobe_total++;
        end
      end
      strobe_previous = fe_gain_strobe;
      gain_previous   = fe_gain;
      gain_watch      = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  task automatic clear_bench_state();
    run_on            = 1'b0;
    case_taken        = 0;
    feed_index        = 0;
    mark_total        = 0;
    mark_received     = 0;
    strobe_total      = 0;
    shadow_gain_ctrl  = 32'h0;
    shadow_control    = 32'h0;
    shadow_chan_en[0] = 32'h0;
    shadow_chan_en[1] = 32'h0;
    foreach (block_end_cycle[n]) block_end_cycle[n] = 0;
    clear_board();
  endtask

  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    idle_core(20);
    #1.7 rst_reg_n = 1'b1;
    idle_core(3);
    #2.9 rst_core_n = 1'b1;
    idle_core(10);
    if (res_valid !== 1'b0 || fe_gain !== 6'd32 || fe_gain_strobe !== 1'b0) begin
      fail($sformatf("after reset res_valid %b, fe_gain %0d, fe_gain_strobe %b (expected 0, 32, 0)",
                     res_valid, fe_gain, fe_gain_strobe));
    end
    if (id_value == 32'h0) begin
      read_size();
    end else begin
      reg_expect(REG_ID, id_value, "ID after reset");
    end
    model_counts::clear();
  endtask

  // --------------------------------------------------------------------------
  // Firmware traffic
  // --------------------------------------------------------------------------

  logic traffic_stop;

  task automatic read_samples_counter();
    longint      low;
    longint      high;
    logic [31:0] data;

    low = samples_taken;
    reg_read(REG_SAMPLES_LO, data);
    high = samples_taken;
    if (longint'(data) + 2 < low || longint'(data) > high) begin
      fail($sformatf("SAMPLES_LO read %0d while the ports took %0d to %0d samples", data, low, high));
    end
  endtask

  task automatic read_param_word(input int step);
    int          group;
    int          word;
    logic [15:0] address;

    group   = step % 2;
    word    = (step / 2) % (group_channels * 8);
    word    = (word & ~7) | (word % 4);
    address = (group == 0 ? REG_CTX_A : REG_CTX_B) + 16'(word);
    if (shadow_set[group][word]) begin
      reg_expect(address, shadow_ctx[group][word], "parameter word during processing");
    end
  endtask

  task automatic rewrite_param_word(input int step);
    int word;

    word = (step % group_channels) * 8 + step % 4;
    if (shadow_set[0][word]) begin
      reg_write(REG_CTX_A + 16'(word), shadow_ctx[0][word]);
    end
  endtask

  task automatic firmware_traffic();
    logic [31:0] data;
    int          step;

    step = 0;
    while (!traffic_stop) begin
      case (step % 12)
        0:  reg_expect(REG_ID, id_value, "ID during processing");
        1:  reg_expect(REG_STATUS, 32'h0, "STATUS during processing");
        2:  read_samples_counter();
        3:  read_param_word(step);
        4:  reg_expect(REG_OVERRUN, 32'h0, "OVERRUN during processing");
        5:  reg_write(REG_GAIN_CTRL, shadow_gain_ctrl);
        6:  reg_expect(REG_DROPPED, 32'h0, "DROPPED during processing");
        7:  begin
              reg_read(REG_CTX_B + 16'((step % group_channels) * 8 + 4), data);
              rewrite_param_word(step);
            end
        8:  begin
              reg_write(REG_CHAN_EN_A, shadow_chan_en[0]);
              reg_expect(REG_CHAN_EN_B, shadow_chan_en[1], "CHAN_EN_B during processing");
            end
        9:  begin
              reg_write(REG_STATUS, 32'h0);
              reg_expect(REG_CONTROL, 32'h1, "CONTROL during processing");
            end
        10: begin
              reg_write(REG_ID, 32'hFFFF_FFFF);
              reg_expect(16'h00FE, 32'h0, "unused address");
            end
        default: begin
              reg_expect(REG_SAMPLES_HI, 32'h0, "SAMPLES_HI during processing");
              reg_expect(REG_GAIN_CTRL, shadow_gain_ctrl, "GAIN_CTRL during processing");
              reg_expect(REG_LOAD_CMD_A + 16'(step % 2), 32'h0, "LOAD_CMD during processing");
            end
      endcase
      read_param_word(step + 7);
      step++;
      idle_reg(int'(next_random() % 8));
    end
  endtask

  // --------------------------------------------------------------------------
  // Engine clock gates
  // --------------------------------------------------------------------------

  // Each clock-gate model in an engine counts its output edges. Netlists take
  // the cell from its library, so these checks run on the RTL alone.
  function automatic logic gates_counted(input string what);
    if (model_counts::engine_gates == 0 && model_counts::tap_gates == 0) begin
      $display("%s: the clock gates are library cells here, so their edges are not counted", what);
      return 1'b0;
    end
    if (model_counts::engine_gates != engines || model_counts::tap_gates != 5 * engines) begin
      fail($sformatf("%s: %0d engine and %0d tap clock gates count edges, expected %0d and %0d", what,
                     model_counts::engine_gates, model_counts::tap_gates, engines, 5 * engines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic zero_sample(input int n);
    return samples[n][8] || samples[n][7:0] == 8'h00;
  endfunction

  // Edges of one tap gate over the blocks fed. A pass gives one for each sample with a non-zero
  // code and one for sample 1023 if its code is 0. Epoch samples add at most two a pass, since
  // the code NCO carries at most once a sample and the shorter code has 1,023 chips.
  task automatic tap_edge_range(input int group, input int engine, input int tap, ref int live [MAX_BLOCKS],
                                output longint low, output longint high);
    int          channel;
    logic [31:0] params;
    logic [31:0] mode;
    logic        enabled;
    logic        coded;
    longint      epochs;

    low    = 0;
    epochs = 0;
    for (int block = 0; block < block_total && block < MAX_BLOCKS; block++) begin
      for (int pass = 0; pass < 4; pass++) begin
        channel = 4 * engine + pass;
        params  = shadow_ctx[group][channel * 8 + 2];
        mode    = shadow_ctx[group][channel * 8 + 3];
        enabled = shadow_chan_en[group][channel];
        coded   = enabled && params[16 + tap];
        low    += coded ? live[block] + (zero_sample(block * BLOCK + BLOCK - 1) ? 1 : 0) : 1;
        epochs += (enabled && mode[5]) ? 2 : 0;
      end
    end
    high = low + epochs;
  endtask

  // Every engine's gate is open for at least its four passes of each block, and every gate is
  // shut once the group is idle. Called with all records of the blocks fed received.
  task automatic check_gate_edges(input string what);
    int     live [MAX_BLOCKS];
    longint engine_seen [2][model_counts::GROUP_LIMIT];
    longint tap_seen    [2][model_counts::GROUP_LIMIT][5];
    longint low;
    longint high;
    string  name;

    if (!gates_counted(what)) begin
      return;
    end
    foreach (live[block]) begin
      live[block] = 0;
      for (int n = 0; n < BLOCK && block < block_total; n++) begin
        live[block] += zero_sample(block * BLOCK + n) ? 0 : 1;
      end
    end

    // Idle window, once the last block has surely left its group
    if (block_total > 0 && block_end_cycle[block_total - 1] + 2 * BLOCK_LIMIT > cycle) begin
      idle_core(int'(block_end_cycle[block_total - 1] + 2 * BLOCK_LIMIT - cycle));
    end
    @(negedge clk_core);
    engine_seen = model_counts::engine_edges;
    tap_seen    = model_counts::tap_edges;
    idle_core(200);
    @(negedge clk_core);

    for (int group = 0; group < 2; group++) begin
      for (int engine = 0; engine < engines / 2; engine++) begin
        name = $sformatf("%s%0d", group == 0 ? "A" : "B", engine);
        if (model_counts::engine_edges[group][engine] != engine_seen[group][engine]) begin
          fail($sformatf("%s: engine %s clock gate passed %0d edges in 200 idle cycles", what, name,
                         model_counts::engine_edges[group][engine] - engine_seen[group][engine]));
        end
        if (engine_seen[group][engine] < longint'(block_total) * 4 * BLOCK) begin
          fail($sformatf("%s: engine %s clock gate passed %0d edges in %0d blocks of four passes", what, name,
                         engine_seen[group][engine], block_total));
        end
        for (int tap = 0; tap < 5; tap++) begin
          tap_edge_range(group, engine, tap, live, low, high);
          if (model_counts::tap_edges[group][engine][tap] != tap_seen[group][engine][tap]) begin
            fail($sformatf("%s: engine %s tap %0d clock gate passed %0d edges in 200 idle cycles", what, name, tap,
                           model_counts::tap_edges[group][engine][tap] - tap_seen[group][engine][tap]));
          end
          if (tap_seen[group][engine][tap] < low || tap_seen[group][engine][tap] > high) begin
            fail($sformatf("%s: engine %s tap %0d clock gate passed %0d edges, expected %0d to %0d", what, name, tap,
                           tap_seen[group][engine][tap], low, high));
          end
        end
      end
    end
    $display("%s: clock gates of %0d engines and %0d taps compared over %0d blocks", what, engines, 5 * engines,
             block_total);
  endtask

  // --------------------------------------------------------------------------
  // Common sequences
  // --------------------------------------------------------------------------

  task automatic final_counters(input string what);
    reg_expect(REG_STATUS, 32'h0, what);
    reg_expect(REG_OVERRUN, 32'h0, what);
    reg_expect(REG_DROPPED, 32'h0, what);
    reg_expect(REG_SAMPLES_LO, 32'(samples_taken), what);
  endtask

  task automatic finish_records(input string what);
    wait_for_records(2 * BLOCK_LIMIT);
    idle_core(1000);
    check_complete();
    if (mark_received != mark_total) begin
      fail($sformatf("%s: %0d time marks recorded of %0d", what, mark_received, mark_total));
    end
    $display("%s: %0d records compared, %0d time marks", what, received_total - mark_received, mark_received);
  endtask

  task automatic run_whole_case(input string name, input int ready);
    bring_up();
    load_case(name);
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on   = 1'b1;
    ready_mode = ready;
    feed(0, sample_total, PACE_NOMINAL);
    ready_mode = READY_HIGH;
    finish_records(name);
    final_counters({name, " at the end"});
    check_gate_edges(name);
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  longint ready_high_from;
  logic   feeding_done;

  task automatic report_block_cycles();
    longint worst;
    longint done;
    int     counted;
    int     length;
    int     index;

    worst   = 0;
    counted = 0;
    for (int block = 0; block < block_total && block < MAX_BLOCKS; block++) begin
      if (block_end_cycle[block] < ready_high_from) begin
        continue;
      end

      // Last record of every integration that ends with this block
      done = 0;
      for (int channel = 0; channel < channels; channel++) begin
        length = channel_length(channel);
        if (want[channel] == 0 || length == 0 || (block + 1) % length != 0) begin
          continue;
        end
        index = RECORD_KINDS * ((block + 1) / length) - 1;
        if (index < got[channel] && leave_cycle[first_record[channel] + index] > done) begin
          done = leave_cycle[first_record[channel] + index];
        end
      end
      if (done == 0 || ready_low_cycle > block_end_cycle[block] && ready_low_cycle < done) begin
        continue;
      end

      $display("block %0d: last sample at cycle %0d, last record at cycle %0d, %0d cycles",
               block, block_end_cycle[block], done, done - block_end_cycle[block]);
      if (done - block_end_cycle[block] > worst) begin
        worst = done - block_end_cycle[block];
      end
      counted++;
    end
    if (counted == 0) begin
      fail("block_cycles: no block was measured with res_ready held at 1");
      return;
    end
    $display("FIGURE block_cycles %0d", worst);
    if (worst > BLOCK_LIMIT) begin
      fail($sformatf("block_cycles %0d is over the limit of %0d", worst, BLOCK_LIMIT));
    end
  endtask

  task automatic test_workload();
    int random_blocks;

    bring_up();
    load_case("workload");
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    random_blocks = block_total > 2 ? block_total - 2 : 0;

    board_on        = 1'b1;
    ready_mode      = READY_RANDOM;
    ready_high_from = 0;
    traffic_stop    = 1'b0;
    feeding_done    = 1'b0;
    fork
      begin
        feed_blocks(0, random_blocks, PACE_NOMINAL);
        ready_mode      = READY_HIGH;
        ready_high_from = cycle + 1;
        feed(random_blocks * BLOCK, sample_total - random_blocks * BLOCK, PACE_NOMINAL);
        feeding_done = 1'b1;
      end
      begin
        wait (feeding_done);
        wait_for_records(2 * BLOCK_LIMIT);
        traffic_stop = 1'b1;
      end
      firmware_traffic();
    join

    finish_records("workload");
    report_block_cycles();
    final_counters("workload at the end");
    check_gate_edges("workload");
  endtask

  // --------------------------------------------------------------------------
  // Runs: resets
  // --------------------------------------------------------------------------

  // Brings the count of requests completed since the last reset to the parity asked for.
  task automatic make_parity(input int since, input int odd, input logic [15:0] address, input logic [31:0] data);
    if (((u_host.completed - since) % 2) != odd) begin
      reg_write(address, data);
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk_core);
    #2.3 rst_core_n = 1'b0;
    run_on = 1'b0;
    idle_core(cycles);
  endtask

  // Four samples, one a cycle, which make one word in the current buffer of each group
  task automatic feed_word();
    for (int n = 0; n < 4; n++) begin
      @(posedge clk_core);
      fe_valid <= 1'b1;
      fe_i     <= 4'(n + 1);
      fe_q     <= 4'hB;
      fe_blank <= 1'b0;
    end
    @(posedge clk_core);
    drive_idle_inputs();
  endtask

  // test_mode changes only while the core is held in reset.
  task automatic set_test_mode(input logic level);
    core_reset_pulse(12);
    test_mode = level;
    idle_core(2);
    #1.3 rst_core_n = 1'b1;
    wait (!core_in_reset);
    idle_core(2);
  endtask

  // In shift mode the core reset comes straight from the pin, so a pulse between two edges can
  // fall on any step of a word's way into the sample buffers. Pulses one to three edges
  // after the fourth sample cover every step whatever order the simulator gives one edge.
  task automatic reset_in_shift_mode();
    longint writes;

    if (model_counts::sample_buffers != 4) begin
      fail($sformatf("%0d sample-buffer models count their writes, expected 4", model_counts::sample_buffers));
      return;
    end
    set_test_mode(1'b1);

    // One word is written as usual
    start_run();
    writes = model_counts::sample_buffer_writes;
    feed_word();
    idle_core(10);
    if (model_counts::sample_buffer_writes != writes + 2) begin
      fail($sformatf("shift mode: four samples gave %0d sample-buffer writes, expected 2",
                     model_counts::sample_buffer_writes - writes));
    end

    // No write after a reset that falls on the next word's way
    for (int delay = 0; delay < 3; delay++) begin
      start_run();
      feed_word();
      idle_core(delay);
      #2.1 rst_core_n = 1'b0;
      run_on = 1'b0;
      writes = model_counts::sample_buffer_writes;
      #1.0 rst_core_n = 1'b1;
      idle_core(20);
      if (model_counts::sample_buffer_writes != writes) begin
        fail($sformatf("shift mode: %0d sample-buffer writes after a core reset in cycle %0d after a word's last sample",
                       model_counts::sample_buffer_writes - writes, delay + 1));
      end
      wait (!core_in_reset);
    end

    // Run is cleared by each reset; four samples after it write the first word again
    start_run();
    writes = model_counts::sample_buffer_writes;
    feed_word();
    idle_core(10);
    if (model_counts::sample_buffer_writes != writes + 2) begin
      fail($sformatf("shift mode: four samples after the reset gave %0d sample-buffer writes, expected 2",
                     model_counts::sample_buffer_writes - writes));
    end
    stop_run();
    set_test_mode(1'b0);
    $display("reset_core: three core resets in shift mode, on each step of a sample-buffer write");
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    int          result;
    int          since;

    bring_up();
    load_case("reset");
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on   = 1'b1;
    ready_mode = READY_RANDOM;

    // S1: reset during the second pass of block 0, after an odd count of requests, with the
    // stream stopped so that records wait at the output and the gain code has moved from 32
    since = 0;
    fork
      feed(0, BLOCK + 400, PACE_NOMINAL);
      begin
        idle_reg(200);
        reg_write(REG_GAIN_CTRL, 32'h2D00_0000);
        reg_expect(REG_GAIN_CTRL, 32'h2D00_0000, "GAIN_CTRL before core reset");
        wait (feed_index == BLOCK);
        ready_mode = READY_LOW;
      end
    join
    if (!res_valid || fe_gain == 6'd32) begin
      fail($sformatf("no record waiting (res_valid %b) or gain code still 32 ahead of the core reset", res_valid));
    end
    make_parity(since, 1, REG_GAIN_CTRL, 32'h2C00_0000);
    $display("core reset in a pass after %0d requests, %0d records so far", u_host.completed, received_total);
    core_reset_pulse(40);

    // First access in the first clk_reg cycle after rst_core_n rises; no write may be replayed
    @(posedge clk_reg);
    #4.1 rst_core_n = 1'b1;
    since = u_host.completed;
    reg_expect(REG_GAIN_CTRL, 32'h0, "first access after core reset (no replayed write)");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after core reset");
    reg_expect(REG_CHAN_EN_A, 32'h0, "CHAN_EN_A after core reset");
    reg_expect(REG_CHAN_EN_B, 32'h0, "CHAN_EN_B after core reset");
    reg_expect(REG_SAMPLES_LO, 32'h0, "SAMPLES_LO after core reset");
    if (fe_gain !== 6'd32) begin
      fail($sformatf("fe_gain is %0d after core reset, expected 32", fe_gain));
    end

    // L1: the store keeps the old parameters, but no channel is enabled until the bench says so
    clear_board();
    board_expect_none = 1'b1;
    ready_mode        = READY_HIGH;
    start_run();
    feed_blocks(0, 1, PACE_FULL);
    idle_core(BLOCK_LIMIT + 1000);
    stop_run();
    reg_expect(REG_STATUS, 32'h0, "STATUS after a block with every channel disabled");
    if (received_total != 0) begin
      fail($sformatf("%0d records came from disabled channels after core reset", received_total));
    end

    // S1: reset with a request in flight, after an even count of requests
    make_parity(since, 0, SPARE_WORD_A, 32'h5A5A_0001);
    $display("core reset with a request in flight after %0d requests", u_host.completed);
    u_host.raise(1'b1, REG_GAIN_CTRL, 32'h0030_0200);
    @(posedge clk_reg);
    #1.1 rst_core_n = 1'b0;
    run_on = 1'b0;
    idle_core(60);

    // L2: the acknowledge stays low through the core reset, and the request completes afterwards
    @(posedge clk_reg);
    #6.2 rst_core_n = 1'b1;
    u_host.finish(REQUEST_LIMIT, data, result);
    if (result != u_host.DONE) begin
      fail($sformatf("request in flight at core reset did not complete (%0d)", result));
    end
    note_write(REG_GAIN_CTRL, 32'h0030_0200);
    reg_expect(REG_GAIN_CTRL, 32'h0030_0200, "write in flight at core reset, performed after it");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after the second core reset (no replayed write)");
    reg_expect(REG_CHAN_EN_A, 32'h0, "CHAN_EN_A after the second core reset");

    // Short reset, then an access in the first clk_reg cycle after the core leaves reset
    core_reset_pulse(12);
    rst_core_n = 1'b1;
    wait (!core_in_reset);
    reg_expect(REG_ID, id_value, "first access after the core leaves reset");
    reg_expect(REG_GAIN_CTRL, 32'h0, "GAIN_CTRL after the third core reset");

    // S4: every channel is set up again, since the store is undefined after a core reset
    clear_board();
    board_on   = 1'b1;
    ready_mode = READY_RANDOM;
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    feed(0, sample_total, PACE_NOMINAL);
    ready_mode = READY_HIGH;
    finish_records("reset_core");
    final_counters("reset_core at the end");

    reset_in_shift_mode();
    reg_expect(REG_ID, id_value, "ID after the shift-mode resets");
  endtask

  logic ack_in_core_reset;

  always @(posedge reg_ack) begin
    if (core_in_reset) begin
      ack_in_core_reset = 1'b1;
    end
  end

  // The core reset falls 80 to 118 ns after reg_req rises, while the core's acknowledge of the
  // write may still be on its way to clk_reg. The reset clears GAIN_CTRL, so the write must be
  // performed again after it before reg_ack rises.
  task automatic test_reset_ack();
    logic [31:0] value;
    logic [31:0] data;
    int          result;
    int          trials;
    int          failed;

    bring_up();
    trials = 0;
    failed = 0;
    for (int offset = 80; offset <= 118; offset += 2) begin
      value             = {2'b00, 6'(trials + 1), 12'(offset), 12'hA5C};
      ack_in_core_reset = 1'b0;
      u_host.raise_late(1'b1, REG_GAIN_CTRL, value, 1.0);
      fork
        begin
          #(offset) rst_core_n = 1'b0;
          idle_core(10);
          #2.9 rst_core_n = 1'b1;
        end
        u_host.finish(REQUEST_LIMIT, data, result);
      join
      wait (!core_in_reset);
      reg_read(REG_GAIN_CTRL, data);

      trials++;
      if (ack_in_core_reset || result != u_host.DONE || data !== value) begin
        failed++;
        fail($sformatf("core reset %0d ns after a write of GAIN_CTRL: reg_ack in reset %b, result %0d, read %08h, expected %08h",
                       offset, ack_in_core_reset, result, data, value));
      end
    end
    $display("reset_ack: %0d of %0d core resets across a write failed", failed, trials);
  endtask

  task automatic clk_reg_reset(input int cycles);
    rst_reg_n = 1'b0;
    u_host.drop();
    idle_reg(cycles);
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    int          result;
    int          since;

    bring_up();
    load_case("reset");
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on     = 1'b1;
    ready_mode   = READY_RANDOM;
    feeding_done = 1'b0;

    fork
      begin
        feed(0, sample_total, PACE_NOMINAL);
        feeding_done = 1'b1;
      end
      begin
        idle_core(BLOCK_LIMIT + 1500);

        // S1: reset with a write in flight, after an odd count of requests
        since = 0;
        reg_write(SPARE_WORD_A, 32'hC0DE_0001);
        reg_write(SPARE_WORD_B, 32'hC0DE_0002);
        make_parity(since, 1, SPARE_WORD_A, 32'hC0DE_0003);
        $display("clk_reg reset with a write in flight after %0d requests", u_host.completed);
        u_host.raise(1'b1, SPARE_WORD_A, 32'hC0DE_0004);
        @(posedge clk_reg);
        #2.7 clk_reg_reset(12);

        // Access raised with the release, so held while the clk_reg logic leaves reset
        rst_reg_n <= 1'b1;
        u_host.raise(1'b0, SPARE_WORD_A, 32'h0);
        u_host.finish(REQUEST_LIMIT, data, result);
        since = u_host.completed;
        if (result != u_host.DONE) begin
          fail($sformatf("first request after clk_reg reset did not complete (%0d)", result));
        end else if (data !== shadow_ctx[0][8'hF0] && data !== 32'hC0DE_0004) begin
          fail($sformatf("first read after clk_reg reset gave %08h, expected %08h or C0DE0004", data, shadow_ctx[0][8'hF0]));
        end
        reg_write(SPARE_WORD_A, 32'hC0DE_0005);
        reg_expect(SPARE_WORD_A, 32'hC0DE_0005, "spare word after clk_reg reset");
        reg_expect(SPARE_WORD_B, 32'hC0DE_0002, "untouched spare word after clk_reg reset");
        reg_expect(REG_CHAN_EN_A, shadow_chan_en[0], "CHAN_EN_A after clk_reg reset");

        // S1: reset between requests, after an even count
        idle_core(BLOCK_LIMIT);
        make_parity(since, 0, SPARE_WORD_B, 32'hC0DE_0006);
        $display("clk_reg reset between requests after %0d requests", u_host.completed);
        @(posedge clk_reg);
        #5.5 clk_reg_reset(9);

        // First access in the first clk_reg cycle after the clk_reg logic leaves reset
        rst_reg_n <= 1'b1;
        idle_reg(2);
        u_host.raise(1'b0, SPARE_WORD_A, 32'h0);
        u_host.finish(REQUEST_LIMIT, data, result);
        if (result != u_host.DONE || data !== 32'hC0DE_0005) begin
          fail($sformatf("first read after the second clk_reg reset gave %08h (%0d), expected C0DE0005", data, result));
        end
        reg_expect(SPARE_WORD_B, shadow_ctx[1][8'hF1], "spare word B after the second clk_reg reset");
        reg_expect(REG_GAIN_CTRL, shadow_gain_ctrl, "GAIN_CTRL after clk_reg reset");
        reg_expect(REG_CONTROL, shadow_control, "CONTROL after clk_reg reset");
      end
    join

    finish_records("reset_reg");
    final_counters("reset_reg at the end");
  endtask

  // --------------------------------------------------------------------------
  // Run: blanking and gain code
  // --------------------------------------------------------------------------

  task automatic check_block_gain(input int block);
    longint start;

    start = cycle;
    while (strobe_total <= block && cycle - start < 200) begin
      @(posedge clk_core);
    end
    if (strobe_total != block + 1) begin
      fail($sformatf("block %0d: %0d gain strobes seen, expected %0d", block, strobe_total, block + 1));
      return;
    end
    if (strobe_gain[block] != gains[block][5:0]) begin
      fail($sformatf("block %0d: fe_gain %0d at the strobe, expected %0d", block, strobe_gain[block], gains[block]));
    end
    if (strobe_cycle[block] - block_end_cycle[block] > 8) begin
      fail($sformatf("block %0d: fe_gain_strobe %0d cycles after the last sample, 8 at most", block,
                     strobe_cycle[block] - block_end_cycle[block]));
    end
    reg_expect(REG_GAIN, {26'h0, gains[block][5:0]}, $sformatf("GAIN after block %0d", block));
    for (int bin = 0; bin < 4; bin++) begin
      reg_expect(REG_HIST0 + 16'(bin), {20'h0, hists[block][12 * bin +: 12]}, $sformatf("HIST%0d after block %0d", bin, block));
    end
  endtask

  // One GAIN_CTRL write a block, made before its first sample
  logic [47:0] gain_writes [MAX_BLOCKS];

  task automatic load_gain_writes();
    int total;

    foreach (gain_writes[n]) gain_writes[n] = '1;
    $readmemh({"tests/cases/", case_name, "/gain_ctrl.hex"}, gain_writes);
    total = 0;
    while (total < MAX_BLOCKS && gain_writes[total] != '1) begin
      total++;
    end
    if (total != block_total) begin
      fail($sformatf("case %s: gain_ctrl.hex holds %0d writes for %0d blocks", case_name, total, block_total));
      finish_bench();
    end
    for (int block = 0; block < total; block++) begin
      if (gain_writes[block][47:32] != REG_GAIN_CTRL) begin
        fail($sformatf("case %s: gain_ctrl.hex line %0d is not a GAIN_CTRL write", case_name, block + 1));
        finish_bench();
      end
    end
  endtask

  task automatic test_blank_gain();
    bring_up();
    load_case("blank_gain");
    load_gain_files();
    load_gain_writes();
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on   = 1'b1;
    ready_mode = READY_RANDOM;

    // Manual codes between automatic runs take the code to both ends of its range
    for (int block = 0; block < block_total; block++) begin
      reg_write(REG_GAIN_CTRL, gain_writes[block][31:0]);
      feed_blocks(block, 1, PACE_NOMINAL);
      check_block_gain(block);
    end
    ready_mode = READY_HIGH;
    finish_records("blank_gain");
    if (strobe_total != block_total) begin
      fail($sformatf("%0d gain strobes for %0d blocks", strobe_total, block_total));
    end
    final_counters("blank_gain at the end");
    check_gate_edges("blank_gain");
  endtask

  // --------------------------------------------------------------------------
  // Run: result buffer overflow and block overrun
  // --------------------------------------------------------------------------

  task automatic test_overflow();
    int blocks;
    int produced;

    bring_up();
    load_case("workload");
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    blocks = block_total < 2 ? block_total : 2;
    produced = 0;
    for (int channel = 0; channel < channels; channel++) begin
      want[channel] = records_within(channel, blocks);
      produced += want[channel];
    end
    if (produced <= BUFFER_RECORDS) begin
      fail($sformatf("overflow: case %s gives only %0d records in %0d blocks", case_name, produced, blocks));
    end

    // Every record after the 256th is dropped while the stream is stopped
    board_on   = 1'b1;
    ready_mode = READY_LOW;
    feed_blocks(0, blocks, PACE_NOMINAL);
    idle_core(BLOCK_LIMIT + 500);
    reg_expect(REG_DROPPED, 32'(produced - BUFFER_RECORDS), "DROPPED after overflow");
    reg_expect(REG_STATUS, 32'h1 << STATUS_DROP, "STATUS after overflow");
    reg_expect(REG_SAMPLES_LO, 32'(samples_taken), "SAMPLES_LO after overflow");

    ready_mode = READY_RANDOM;
    idle_core(2000);
    ready_mode = READY_HIGH;
    idle_core(500);
    if (received_total != BUFFER_RECORDS) begin
      fail($sformatf("%0d records came out of a full buffer, expected %0d", received_total, BUFFER_RECORDS));
    end
    reg_write(REG_STATUS, 32'h1 << STATUS_DROP);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing drop");
    reg_expect(REG_DROPPED, 32'(produced - BUFFER_RECORDS), "DROPPED after clearing drop");

    // Four blocks at one sample a clock: the last three arrive while both groups are busy
    board_on = 1'b0;
    feed_blocks(blocks, 4 < block_total - blocks ? 4 : block_total - blocks, PACE_FULL);
    if (block_total - blocks < 4) begin
      feed_blocks(0, 4 - (block_total - blocks), PACE_FULL);
    end
    idle_core(BLOCK_LIMIT + 1000);
    reg_expect(REG_OVERRUN, {16'd3, 16'd3}, "OVERRUN after three skipped blocks");
    reg_expect(REG_STATUS, (32'h1 << STATUS_OVERRUN_A) | (32'h1 << STATUS_OVERRUN_B), "STATUS after overrun");
    reg_write(REG_STATUS, 32'h3);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing overrun");
    reg_expect(REG_OVERRUN, {16'd3, 16'd3}, "OVERRUN after clearing the status bits");
    reg_expect_masked(REG_DROPPED, 32'h0000_FFFF, 32'(produced - BUFFER_RECORDS), "DROPPED after overrun");
    $display("overflow: %0d records produced, %0d came out, %0d ignored after overrun",
             produced, BUFFER_RECORDS, ignored_total);
  endtask

  // --------------------------------------------------------------------------
  // Runs: epochs, and the partial-sum bypass with code 0 at the pass ends
  // --------------------------------------------------------------------------

  task automatic test_epoch();
    // O2: records of integrations closed at C/A and B1I code epochs, at both ends of a pass
    run_whole_case("epoch", READY_RANDOM);
  endtask

  // Counts zero samples (I = Q = 0 or blanked) at one position of a pass, in blocks first to last.
  function automatic int zero_samples_at(input int position, input int first, input int last);
    int count;

    count = 0;
    for (int block = first; block <= last; block++) begin
      if (samples[block * BLOCK + position][8] || samples[block * BLOCK + position][7:0] == 8'h00) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic test_bypass_code0();
    int          last_zero;
    int          masked;
    logic [31:0] word;

    // An epoch at the last sample puts the epoch dump and the pass dump of one channel on one
    // partial-sum address, back to back
    run_whole_case("bypass", READY_RANDOM);

    // L3: the channel on the next pass of an engine must not start from the previous sum. The
    // records show that where a pass closes on a zero sample, and where a masked tap, whose code
    // is 0 at both ends of the pass, follows a live channel on the same engine.
    last_zero = zero_samples_at(BLOCK - 1, 0, block_total - 2);
    masked    = 0;
    for (int channel = 0; channel < channels; channel++) begin
      word = shadow_ctx[channel / group_channels][(channel % group_channels) * 8 + 2];
      if (shadow_chan_en[channel / group_channels][channel % group_channels] && word[20:16] != 5'h1F) begin
        masked++;
      end
    end
    $display("bypass_code0: %0d passes close on a zero sample ahead of another block, %0d channels have masked taps",
             last_zero, masked);
    if (last_zero == 0) begin
      fail($sformatf("case %s has no zero sample at the end of a pass with a block after it", case_name));
    end
    if (masked == 0) begin
      fail($sformatf("case %s has no enabled channel with a masked tap", case_name));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: time marks
  // --------------------------------------------------------------------------

  // Marks tm_strobe high for one cycle; back-to-back calls give rising edges two cycles apart.
  task automatic strobe_mark(input int low_after);
    @(posedge clk_core);
    tm_strobe <= 1'b1;
    @(posedge clk_core);
    tm_strobe <= 1'b0;
    repeat (low_after) @(posedge clk_core);
  endtask

  task automatic check_tm_last(input string what);
    logic [47:0] last;

    last = mark_expected[mark_total - 1];
    reg_expect(REG_TM_LAST_LO, last[39:8], {"TM_LAST_LO ", what});
    reg_expect(REG_TM_LAST_HI, {16'h0, last[7:0], last[47:40]}, {"TM_LAST_HI ", what});
  endtask

  // A wait on feed_index resumes at the edge that drives the sample, so a strobe raised there
  // is taken together with it, and one raised an edge later comes one cycle after it.
  task automatic marks_during_feed();
    wait (feed_index == 300);
    tm_strobe <= 1'b1;
    @(posedge clk_core);
    tm_strobe <= 1'b0;

    wait (feed_index == 700);
    strobe_mark(0);

    wait (feed_index == 1500);
    strobe_mark(0);
    strobe_mark(0);
    strobe_mark(0);

    for (int n = 1; n <= 6; n++) begin
      wait (feed_index == 1500 + 250 * n);
      repeat (n) @(posedge clk_core);
      strobe_mark(n % 3);
    end
  endtask

  task automatic test_time_marks();
    int          fill_first;
    int          got_first;
    int          fill_marks;
    logic [31:0] lost;
    logic [31:0] dropped;
    logic [31:0] status;

    bring_up();
    load_case("reset");

    // No sample since the core reset: sub_count is 0
    strobe_mark(20);
    check_tm_last("with no sample since reset");

    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on   = 1'b1;
    ready_mode = READY_RANDOM;
    fork
      feed(0, sample_total, PACE_NOMINAL);
      marks_during_feed();
    join

    // A gap of more than 255 cycles saturates sub_count; then a mark with run cleared
    idle_core(300);
    strobe_mark(4);
    check_tm_last("after a long gap");
    stop_run();
    idle_core(40);
    strobe_mark(4);
    ready_mode = READY_HIGH;
    wait_for_records(2 * BLOCK_LIMIT);
    idle_core(1000);
    check_complete();
    $display("time_marks: %0d records compared, %0d of %0d time marks", received_total - mark_received,
             mark_received, mark_total);

    // Marks two or more cycles apart are all recorded while the buffer takes records
    void'(match_marks(0, 0, mark_total));
    check_tm_last("at the end of the case");
    reg_expect(REG_STATUS, 32'h0, "STATUS after marks two cycles apart");
    reg_expect(REG_DROPPED, 32'h0, "DROPPED after marks two cycles apart");
    reg_write(REG_STATUS, 32'h1 << STATUS_MARK_LOST);

    // Fill the stopped buffer with marks, then marks two cycles apart while it is full
    reg_write(REG_CHAN_EN_A, 32'h0);
    reg_write(REG_CHAN_EN_B, 32'h0);
    reg_read(REG_DROPPED, lost);
    start_run();
    ready_mode = READY_LOW;
    idle_core(20);
    fill_first = mark_total;
    got_first  = mark_received;
    fork
      feed(0, BLOCK / 2, PACE_NOMINAL);
      begin
        repeat (BUFFER_RECORDS + 4) strobe_mark(1);
        repeat (6) strobe_mark(0);
      end
    join
    fill_marks = mark_total - fill_first;
    stop_run();
    reg_read(REG_DROPPED, dropped);
    reg_read(REG_STATUS, status);
    ready_mode = READY_HIGH;
    idle_core(2000);

    // The first 256 fit; each later one is dropped at the full buffer or lost behind a pending one
    lost = {16'h0, dropped[31:16] - lost[31:16]};
    $display("time_marks: %0d marks into a stopped buffer, %0d came out, %0d dropped, %0d lost",
             fill_marks, mark_received - got_first, dropped[15:0], lost);
    if (match_marks(fill_first, got_first, BUFFER_RECORDS) != dropped[15:0] + lost) begin
      fail($sformatf("%0d marks made, but %0d came out, %0d were dropped and %0d lost",
                     fill_marks, mark_received - got_first, dropped[15:0], lost));
    end
    if (mark_received - got_first != BUFFER_RECORDS) begin
      fail($sformatf("%0d marks came out of a buffer of %0d", mark_received - got_first, BUFFER_RECORDS));
    end
    if (status[STATUS_MARK_LOST] != (lost != 0) || status[STATUS_DROP] != (dropped[15:0] != 0)) begin
      fail($sformatf("STATUS %08h with %0d records dropped and %0d marks lost", status, dropped[15:0], lost));
    end
    reg_write(REG_STATUS, 32'h1 << STATUS_MARK_LOST | 32'h1 << STATUS_DROP);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing");
  endtask

  // --------------------------------------------------------------------------
  // Run: time-mark burst
  // --------------------------------------------------------------------------

  // Cycles from the last sample of a block to the end of its pass 0, less the swap window
  localparam int PASS_0_END = BLOCK + 4;

  localparam int BURST_DELAY  = 30;
  localparam int BURST_CYCLES = 1300;
  localparam int BURST_PERIOD = 4;

  // Each channel of the burst cases gives the same count of records in every block.
  task automatic wait_for_blocks(input int blocks, input longint limit);
    longint start;
    logic   done;

    start = cycle;
    do begin
      @(posedge clk_core);
      done = 1'b1;
      for (int channel = 0; channel < channels; channel++) begin
        if (got[channel] < want[channel] / block_total * blocks) begin
          done = 1'b0;
        end
      end
    end while (!done && cycle - start < limit);
  endtask

  // Marks every four cycles take nearly every turn of the merge from just after pass 0 of block 0
  // ends until after pass 1 ends, so the dumps of pass 0 are still waiting at the end of pass 1.
  // The records of both blocks and every mark must come out whole. Block 1 waits until block 0
  // has left its groups, because block 0 then takes longer than the limit.
  task automatic mark_burst(input string name);
    longint burst_start;
    longint burst_end;
    longint block_done;

    bring_up();
    load_case(name);
    clear_board();
    mark_total    = 0;
    mark_received = 0;
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on   = 1'b1;
    ready_mode = READY_HIGH;

    fork
      feed_blocks(0, 1, PACE_NOMINAL);
      begin
        wait (case_taken == BLOCK);
        idle_core(PASS_0_END + 13 * engines / 2 + BURST_DELAY);
        burst_start = cycle;
        repeat (BURST_CYCLES / BURST_PERIOD) strobe_mark(BURST_PERIOD - 2);
        burst_end = cycle;
      end
    join
    wait_for_blocks(1, 2 * BLOCK_LIMIT);
    block_done = cycle;
    feed_blocks(1, 1, PACE_NOMINAL);

    finish_records(name);
    void'(match_marks(0, 0, mark_total));
    final_counters({name, " at the end"});
    $display("%s: %0d marks from cycle %0d to %0d, block 0 out %0d cycles after its last sample", name,
             mark_total, burst_start, burst_end, block_done - block_end_cycle[0]);
  endtask

  task automatic test_mark_burst();
    mark_burst("burst");
    mark_burst("burst_epoch");
  endtask

  // --------------------------------------------------------------------------
  // Run: lost time marks
  // --------------------------------------------------------------------------

  localparam int LOST_BURST = 15;

  // Marks two cycles apart while the stream is ready. Each mark record written is read straight back,
  // so the merge takes a mark every four cycles and has taken (n + 1) / 2 of them when mark n comes.
  // From mark 8 on, every other mark finds four pending and is lost, the last one included.
  task automatic test_mark_lost();
    logic        keep [LOST_BURST];
    int          kept;
    int          index;
    logic [47:0] last;
    logic [63:0] record;

    bring_up();
    ready_mode = READY_HIGH;

    // One sample, so that each mark has its own sub_count
    start_run();
    @(posedge clk_core);
    fe_valid <= 1'b1;
    @(posedge clk_core);
    fe_valid <= 1'b0;
    idle_core(3);

    repeat (LOST_BURST) strobe_mark(0);
    idle_core(100);

    // Expected marks
    kept = 0;
    for (int n = 0; n < LOST_BURST; n++) begin
      keep[n] = kept - (n + 1) / 2 < 4;
      if (keep[n]) begin
        last = mark_expected[n];
        kept++;
      end
    end

    $display("mark_lost: %0d marks two cycles apart, %0d came out, %0d expected", mark_total, mark_received, kept);
    if (mark_total != LOST_BURST || mark_received != kept) begin
      fail($sformatf("%0d of %0d marks came out, expected %0d", mark_received, mark_total, kept));
    end
    index = 0;
    for (int n = 0; n < LOST_BURST && index < mark_received; n++) begin
      if (keep[n]) begin
        record = {4'd8, 6'd0, 6'(index), mark_expected[n]};
        if (mark_got[index] !== record) begin
          fail($sformatf("time mark record %0d: got %016h, expected %016h from mark %0d", index, mark_got[index],
                         record, n));
        end
        index++;
      end
    end

    reg_expect(REG_DROPPED, 32'(LOST_BURST - kept) << 16, "DROPPED after lost marks");
    reg_expect(REG_STATUS, 32'h1 << STATUS_MARK_LOST, "STATUS after lost marks");
    reg_expect(REG_TM_LAST_LO, last[39:8], "TM_LAST_LO after lost marks");
    reg_expect(REG_TM_LAST_HI, {16'h0, last[7:0], last[47:40]}, "TM_LAST_HI after lost marks");
    reg_write(REG_STATUS, 32'h1 << STATUS_MARK_LOST);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing tm_lost");
  endtask

  // --------------------------------------------------------------------------
  // Run: load slot and read slot
  // --------------------------------------------------------------------------

  // Block of the load case at whose swap-ins its loads take effect
  localparam int LOAD_BLOCK = 2;

  task automatic load_load_file();
    foreach (loads[n]) loads[n] = '1;
    $readmemh({"tests/cases/", case_name, "/load.hex"}, loads);
    load_total = 0;
    while (load_total < MAX_PAIRS && loads[load_total] != '1) begin
      load_total++;
    end
    if (load_total == 0) begin
      fail($sformatf("case %s: load.hex missing or empty", case_name));
      finish_bench();
    end
  endtask

  task automatic poll_load_pending(input logic [15:0] address, input longint not_before);
    logic [31:0] data;
    longint      start;

    start = cycle;
    do begin
      reg_read(address, data);
      idle_reg(10);
    end while (data[30] && cycle - start < 3 * BLOCK_LIMIT);
    if (data[30]) begin
      fail($sformatf("LOAD_CMD %04h still pending %0d cycles into block %0d", address, cycle - start, LOAD_BLOCK));
    end else if (cycle < not_before) begin
      fail($sformatf("LOAD_CMD %04h cleared before block %0d was complete", address, LOAD_BLOCK));
    end
  endtask

  logic [31:0] slot_copy [2][5];

  task automatic check_read_slot(input int group, input int channel, input int block_number);
    logic [15:0] slot;
    logic [15:0] store;
    logic [31:0] data;

    slot  = group == 0 ? REG_SLOT_A : REG_SLOT_B;
    store = (group == 0 ? REG_CTX_A : REG_CTX_B) + 16'(channel * 8 + 4);
    reg_expect(group == 0 ? REG_READ_CMD_A : REG_READ_CMD_B, 32'h4000_0000 | 32'(channel),
               $sformatf("READ_CMD of group %0d after the write-back", group));
    for (int word = 0; word < 4; word++) begin
      reg_read(store + 16'(word), data);
      reg_expect(slot + 16'(word), data, $sformatf("read slot word %0d of group %0d against the store", word, group));
      slot_copy[group][word] = data;
    end
    reg_expect(slot + 16'd4, 32'(block_number), $sformatf("read slot block number of group %0d", group));
    slot_copy[group][4] = 32'(block_number);
  endtask

  // The copy holds until the next command, whatever write-backs follow.
  task automatic check_read_slot_held(input int group, input int channel);
    logic [15:0] slot;

    slot = group == 0 ? REG_SLOT_A : REG_SLOT_B;
    reg_expect(group == 0 ? REG_READ_CMD_A : REG_READ_CMD_B, 32'h4000_0000 | 32'(channel),
               $sformatf("READ_CMD of group %0d a block later", group));
    for (int word = 0; word < 5; word++) begin
      reg_expect(slot + 16'(word), slot_copy[group][word], $sformatf("read slot word %0d of group %0d a block later", word, group));
    end
  endtask

  task automatic test_load_slot();
    logic [31:0] slot_words [2][4];
    logic [15:0] address;
    logic [31:0] data;

    bring_up();
    load_case("load");
    load_load_file();
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on   = 1'b1;
    ready_mode = READY_RANDOM;

    // Blocks ahead of the load, then a quiet window once they are processed
    feed_blocks(0, LOAD_BLOCK, PACE_NOMINAL);
    idle_core(BLOCK_LIMIT + 500);

    // Read slot: a pass-3 channel of group A and a pass-2 channel of group B
    reg_write(REG_READ_CMD_A, 32'h8000_0003);
    reg_write(REG_READ_CMD_B, 32'h8000_0002);
    reg_expect(REG_READ_CMD_A, 32'h0000_0003, "READ_CMD_A after go");
    reg_expect(REG_READ_CMD_B, 32'h0000_0002, "READ_CMD_B after go");

    // L5: a whole state goes in through the load slot, with its command
    for (int n = 0; n < load_total; n++) begin
      address = loads[n][47:32];
      data    = loads[n][31:0];
      if (address[15:9] == 7'b0001_000 && address[7:0] >= group_channels * 8) begin
        slot_words[address[8]][address[1:0]] = data;
      end
      reg_write(address, data);
    end
    reg_expect_masked(REG_LOAD_CMD_A, 32'h4000_003F, 32'h4000_0001, "LOAD_CMD_A pending");
    reg_expect_masked(REG_LOAD_CMD_B, 32'h4000_003F, 32'h4000_0002, "LOAD_CMD_B pending");
    reg_expect(REG_STATUS, 32'h0, "STATUS after accepted loads");

    // S5: while a load is pending, commands and slot writes are refused and change nothing
    reg_write(REG_LOAD_CMD_A, 32'h8000_0003);
    reg_expect(REG_LOAD_CMD_A, 32'h4000_0001, "LOAD_CMD_A after a refused command");
    reg_expect(REG_STATUS, 32'h1 << STATUS_REFUSED_A, "STATUS after a refused command");
    reg_write(REG_STATUS, 32'h1 << STATUS_REFUSED_A);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing load_refused_a");
    for (int word = 0; word < 4; word++) begin
      reg_write(REG_CTX_A + 16'(group_channels * 8 + word), ~slot_words[0][word]);
      reg_write(REG_CTX_B + 16'(group_channels * 8 + word), ~slot_words[1][word]);
    end
    reg_expect(REG_STATUS, 32'h1 << STATUS_REFUSED_A | 32'h1 << STATUS_REFUSED_B, "STATUS after refused slot writes");
    for (int word = 0; word < 4; word++) begin
      reg_expect(REG_CTX_A + 16'(group_channels * 8 + word), slot_words[0][word], "slot word A after a refused write");
      reg_expect(REG_CTX_B + 16'(group_channels * 8 + word), slot_words[1][word], "slot word B after a refused write");
    end
    reg_write(REG_STATUS, 32'h1 << STATUS_REFUSED_A | 32'h1 << STATUS_REFUSED_B);
    reg_write(REG_LOAD_CMD_B, 32'h8000_0000 | 32'(group_channels + 16));
    reg_write(REG_LOAD_CMD_B, 32'h0000_0005);
    reg_expect(REG_LOAD_CMD_B, 32'h4000_0002, "LOAD_CMD_B after a refused and a void command");
    reg_expect(REG_STATUS, 32'h1 << STATUS_REFUSED_B, "STATUS after a command beyond the group");
    reg_write(REG_STATUS, 32'h1 << STATUS_REFUSED_B);

    // Load block: pending holds until the block is complete, then clears at the swap-ins
    fork
      feed_blocks(LOAD_BLOCK, 1, PACE_NOMINAL);
      begin
        wait (feed_index > LOAD_BLOCK * BLOCK + BLOCK / 2);
        reg_expect_masked(REG_LOAD_CMD_A, 32'h4000_0000, 32'h4000_0000, "LOAD_CMD_A during the load block");
        wait (case_taken == (LOAD_BLOCK + 1) * BLOCK);
        poll_load_pending(REG_LOAD_CMD_A, block_end_cycle[LOAD_BLOCK]);
        poll_load_pending(REG_LOAD_CMD_B, block_end_cycle[LOAD_BLOCK]);
      end
    join
    idle_core(BLOCK_LIMIT + 500);

    // S3: read slot against the store in a quiet window. The pass-3 channel was written back
    // at the first swap of this block, so its copy stands at the end of the block before.
    check_read_slot(0, 3, LOAD_BLOCK);
    check_read_slot(1, 2, LOAD_BLOCK + 1);

    // O1: no write-back was lost to the loads, which the records of every channel show
    feed(LOAD_BLOCK * BLOCK + BLOCK, sample_total - (LOAD_BLOCK + 1) * BLOCK, PACE_NOMINAL);
    ready_mode = READY_HIGH;
    finish_records("load_slot");
    check_read_slot_held(0, 3);
    check_read_slot_held(1, 2);
    final_counters("load_slot at the end");
  endtask

  // --------------------------------------------------------------------------
  // Run: integration length lowered in an open integration
  // --------------------------------------------------------------------------

  // Block of the lower_length case at whose swap-ins the new lengths take effect
  localparam int LOWER_BLOCK = 4;

  task automatic test_lower_length();
    int closings;

    bring_up();
    load_case("lower_length");
    load_load_file();
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on   = 1'b1;
    ready_mode = READY_RANDOM;

    // Open integrations of four dumps, which no channel's length closes
    feed_blocks(0, LOWER_BLOCK, PACE_NOMINAL);
    idle_core(BLOCK_LIMIT + 500);
    if (received_total != 0) begin
      fail($sformatf("lower_length: %0d records before the lengths were lowered", received_total));
    end

    // Word 3 of each channel, as firmware writes it between blocks
    for (int n = 0; n < load_total; n++) begin
      reg_write(loads[n][47:32], loads[n][31:0]);
    end

    // The first dump at the new length closes each open integration, since nb + 1 is already L or more
    feed_blocks(LOWER_BLOCK, 1, PACE_NOMINAL);
    idle_core(BLOCK_LIMIT + 500);
    for (int channel = 0; channel < channels; channel++) begin
      if (want[channel] != 0 && got[channel] != RECORD_KINDS) begin
        fail($sformatf("channel %0d: %0d records from the first dump at length %0d, expected %0d", channel,
                       got[channel], channel_length(channel), RECORD_KINDS));
      end
    end

    // Then integrations of the new length, with exact records and integration counters
    feed_blocks(LOWER_BLOCK + 1, block_total - LOWER_BLOCK - 1, PACE_NOMINAL);
    ready_mode = READY_HIGH;
    finish_records("lower_length");
    for (int channel = 0; channel < channels; channel++) begin
      if (want[channel] == 0) begin
        continue;
      end
      closings = channel_length(channel) == 0 ? 0 : 1 + (block_total - LOWER_BLOCK - 1) / channel_length(channel);
      if (want[channel] != RECORD_KINDS * closings) begin
        fail($sformatf("case %s: channel %0d has %0d records, %0d integrations at length %0d give %0d", case_name,
                       channel, want[channel], closings, channel_length(channel), RECORD_KINDS * closings));
      end
    end
    final_counters("lower_length at the end");
  endtask

  // --------------------------------------------------------------------------
  // Run: epoch dumps at the pass edges
  // --------------------------------------------------------------------------

  // Block of the pass_edges case whose code epochs fall on the first and last samples of passes
  localparam int EDGE_BLOCK = 1;

  // Cycles from the last sample of a block to the last record of its one-block integrations
  function automatic longint block_out_cycles(input int block);
    longint done;
    int     index;

    done = 0;
    for (int channel = 0; channel < channels; channel++) begin
      index = RECORD_KINDS * (block + 1) - 1;
      if (channel_length(channel) == 1 && index < got[channel] && leave_cycle[first_record[channel] + index] > done) begin
        done = leave_cycle[first_record[channel] + index];
      end
    end
    return done == 0 ? 0 : done - block_end_cycle[block];
  endfunction

  // Every engine closes an integration in each pass of the edge block, and the last engine's epoch
  // dumps wait behind the others at the start of passes 1 to 3. The broadcast must not be held so
  // long that the groups are still busy when the next block is complete.
  task automatic test_pass_edges();
    logic [31:0] overrun;
    longint      plain_cycles;
    longint      edge_cycles;

    // The test follows others in its run, so it takes its own allowance of
    // the watchdog, about twice its length.
    watchdog_cycles = cycle + 60_000;
    bring_up();
    load_case("pass_edges");
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on     = 1'b1;
    ready_mode   = READY_HIGH;
    overrun      = 32'h0;
    feeding_done = 1'b0;

    // OVERRUN is polled while the samples go in, so that the block skipped can be named.
    fork
      begin
        feed(0, sample_total, PACE_NOMINAL);
        feeding_done = 1'b1;
      end
      while (!feeding_done && overrun == 32'h0) begin
        reg_read(REG_OVERRUN, overrun);
        if (overrun != 32'h0) begin
          fail($sformatf("pass_edges: OVERRUN reads %08h as block %0d comes in, so it is skipped: the epoch dumps at the pass edges of block %0d held the broadcast too long",
                         overrun, case_taken / BLOCK - 1, EDGE_BLOCK));
        end
      end
    join

    finish_records("pass_edges");
    plain_cycles = block_out_cycles(EDGE_BLOCK - 1);
    edge_cycles  = block_out_cycles(EDGE_BLOCK);
    $display("pass_edges: block %0d out %0d cycles after its last sample, block %0d %0d, so the broadcast was held about %0d cycles",
             EDGE_BLOCK - 1, plain_cycles, EDGE_BLOCK, edge_cycles, edge_cycles - plain_cycles);
    final_counters("pass_edges at the end");
  endtask

  // Cycles from the last sample of a block to the last record received
  function automatic longint last_record_cycles(input int block);
    longint done;

    done = 0;
    for (int channel = 0; channel < channels; channel++) begin
      for (int n = 0; n < got[channel]; n++) begin
        if (leave_cycle[first_record[channel] + n] > done) begin
          done = leave_cycle[first_record[channel] + n];
        end
      end
    end
    return done == 0 ? 0 : done - block_end_cycle[block];
  endfunction

  // Every channel but 52 takes its epoch on the last or first sample of a pass in the edge block,
  // so that from engine 2 on an epoch dump still waits in its slot when the engine's next epoch
  // fills the other. Channel 52 runs in block mode with L = 9 and must give no record.
  task automatic test_pass_edges_all();
    logic [31:0] overrun;

    // Its own allowance of the watchdog, as for pass_edges
    watchdog_cycles = cycle + 60_000;
    bring_up();
    load_case("pass_edges_all");
    apply_setup();
    if (!run_on) begin
      start_run();
    end
    board_on     = 1'b1;
    ready_mode   = READY_HIGH;
    overrun      = 32'h0;
    feeding_done = 1'b0;

    fork
      begin
        feed(0, sample_total, PACE_NOMINAL);
        feeding_done = 1'b1;
      end
      while (!feeding_done && overrun == 32'h0) begin
        reg_read(REG_OVERRUN, overrun);
        if (overrun != 32'h0) begin
          fail($sformatf("pass_edges_all: OVERRUN reads %08h as block %0d comes in, so it is skipped: the epoch dumps at the pass edges of block %0d held the broadcast too long",
                         overrun, case_taken / BLOCK - 1, EDGE_BLOCK));
        end
      end
    join

    finish_records("pass_edges_all");
    $display("pass_edges_all: block %0d out %0d cycles after its last sample", EDGE_BLOCK,
             last_record_cycles(EDGE_BLOCK));
    final_counters("pass_edges_all at the end");
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------

  initial begin
    string test;
    int    seed;

    errors            = 0;
    first_error       = "";
    cycle             = 0;
    watchdog_cycles   = 120_000;
    seed              = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state      = 32'h1234_5678 ^ 32'(seed);
    rst_core_n        = 1'b0;
    rst_reg_n         = 1'b0;
    test_mode         = 1'b0;
    fe_valid          = 1'b0;
    fe_i              = 4'h0;
    fe_q              = 4'h0;
    fe_blank          = 1'b0;
    res_ready         = 1'b0;
    tm_strobe         = 1'b0;
    ready_mode        = READY_HIGH;
    ready_low_cycle   = 0;
    board_on          = 1'b0;
    traffic_stop      = 1'b0;
    core_reset_seen   = 1'b0;
    reg_reset_seen    = 1'b0;
    writes_made       = 0;
    id_value          = 32'h0;
    engines           = 0;
    group_channels    = 0;
    channels          = 0;
    samples_taken     = 0;
    sample_seen       = 1'b0;
    last_sample_cycle = 0;
    tm_previous       = 1'b0;
    stalled           = 1'b0;
    stalled_data      = '0;
    gain_watch        = 1'b0;
    strobe_previous   = 1'b0;
    gain_previous     = 6'd0;
    foreach (shadow_set[group, word]) begin
      shadow_set[group][word] = 1'b0;
      shadow_ctx[group][word] = 32'h0;
    end
    clear_bench_state();

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("test %s, seed %0d, clk_core period %.3f ns", test, seed, core_period_ns);
    case (test)
      "workload":     test_workload();
      "reset_core":   begin test_reset_core(); clear_bench_state(); test_reset_ack(); end
      "reset_reg":    test_reset_reg();
      "blank_gain":   test_blank_gain();
      "time_marks":   begin test_time_marks(); clear_bench_state(); test_mark_burst(); clear_bench_state(); test_mark_lost(); end
      "overflow":     test_overflow();
      "epoch":        begin
                        test_epoch(); clear_bench_state(); test_lower_length(); clear_bench_state(); test_pass_edges();
                        clear_bench_state(); test_pass_edges_all();
                      end
      "load_slot":    test_load_slot();
      "bypass_code0": test_bypass_code0();
      "reset_ack":    test_reset_ack();
      "mark_burst":   test_mark_burst();
      "lower_length": test_lower_length();
      "mark_lost":    test_mark_lost();
      "pass_edges":   test_pass_edges();
      "pass_edges_all": test_pass_edges_all();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
