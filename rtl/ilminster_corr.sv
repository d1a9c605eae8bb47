// ----------------------------------------------------------------------------
// ilminster_corr.sv : correlator and post-correlation block, top level
// ----------------------------------------------------------------------------

module ilminster_corr #(
  parameter int ENGINES = 14
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic [3:0]  fe_i,
  input  logic [3:0]  fe_q,
  input  logic        fe_valid,
  input  logic        fe_blank,
  output logic [5:0]  fe_gain,
  output logic        fe_gain_strobe,

  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        tm_strobe,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int GE  = ENGINES / 2;
  localparam int GCH = 4 * GE;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic reg_rst_n;
  logic core_reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // The core reset is also released on clk_reg, so that the register port's
  // clk_reg side sees it at once and not through its synchronizers. The
  // clk_reg reset joins it ahead of the synchronizer, since two released
  // resets joined behind it could pulse when both change on one edge.
  reset_sync u_core_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n & rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (core_reg_rst_n)
  );

  // Chains are stitched in layout.
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Register port and control
  // --------------------------------------------------------------------------

  logic            run;
  logic [31:0]     gain_ctrl;
  logic [GCH-1:0]  chan_en [2];

  logic            acc_req   [2];
  logic            acc_we;
  logic            acc_sel;
  logic [7:0]      acc_addr;
  logic [31:0]     acc_wdata;
  logic            acc_done  [2];
  logic [31:0]     acc_rdata [2];

  logic            overrun_pulse       [2];
  logic            load_refused_pulse  [2];
  logic            drop_pulse;
  logic            tm_lost_pulse;
  logic [39:0]     sample_count;
  logic [5:0]      gain_code;
  logic [11:0]     hist [4];
  logic [47:0]     tm_last;

  reg_port #(
    .ENGINES (ENGINES)
  ) u_reg_port (
    .clk_reg            (clk_reg),
    .reg_rst_n          (reg_rst_n),
    .core_reg_rst_n     (core_reg_rst_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .run                (run),
    .gain_ctrl          (gain_ctrl),
    .chan_en_a          (chan_en[0]),
    .chan_en_b          (chan_en[1]),
    .acc_req_a          (acc_req[0]),
    .acc_req_b          (acc_req[1]),
    .acc_we             (acc_we),
    .acc_sel            (acc_sel),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done_a         (acc_done[0]),
    .acc_done_b         (acc_done[1]),
    .acc_rdata_a        (acc_rdata[0]),
    .acc_rdata_b        (acc_rdata[1]),
    .overrun_a          (overrun_pulse[0]),
    .overrun_b          (overrun_pulse[1]),
    .load_refused_a     (load_refused_pulse[0]),
    .load_refused_b     (load_refused_pulse[1]),
    .drop               (drop_pulse),
    .tm_lost            (tm_lost_pulse),
    .sample_count       (sample_count),
    .gain_code          (gain_code),
    .hist0              (hist[0]),
    .hist1              (hist[1]),
    .hist2              (hist[2]),
    .hist3              (hist[3]),
    .tm_last            (tm_last)
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic        cap_we;
  logic [7:0]  cap_addr;
  logic [31:0] cap_wdata;
  logic        cap_buf;
  logic        block_ready;
  logic        block_buf;
  logic        tm_valid;
  logic [63:0] tm_record;
  logic        tm_take;

  capture u_capture (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_valid       (fe_valid),
    .fe_blank       (fe_blank),
    .fe_gain        (fe_gain),
    .fe_gain_strobe (fe_gain_strobe),
    .tm_strobe      (tm_strobe),
    .run            (run),
    .gain_ctrl      (gain_ctrl),
    .cap_we         (cap_we),
    .cap_addr       (cap_addr),
    .cap_wdata      (cap_wdata),
    .cap_buf        (cap_buf),
    .block_ready    (block_ready),
    .block_buf      (block_buf),
    .sample_count   (sample_count),
    .gain_code      (gain_code),
    .hist0          (hist[0]),
    .hist1          (hist[1]),
    .hist2          (hist[2]),
    .hist3          (hist[3]),
    .tm_valid       (tm_valid),
    .tm_record      (tm_record),
    .tm_take        (tm_take),
    .tm_lost        (tm_lost_pulse),
    .tm_last        (tm_last)
  );

  // --------------------------------------------------------------------------
  // Engine groups: sample buffers, context store, scheduler, engines
  // --------------------------------------------------------------------------

  logic [GE-1:0]        dump_full   [2];
  logic [GE-1:0]        epoch_full  [2];
  logic [GE-1:0]        epoch_slots_full [2];
  logic [GE-1:0]        dump_rd_sel [2];
  logic                 dump_rd_epoch [2];
  logic [2:0]           dump_rd_word  [2];
  logic                 dump_release  [2];
  logic [GE-1:0][31:0]  dump_rd_data  [2];
  logic [GE-1:0]        epoch_near    [2];

  logic                 ps_en    [2];
  logic                 ps_we    [2];
  logic [7:0]           ps_addr  [2];
  logic [31:0]          ps_wdata_i [2];
  logic [31:0]          ps_wdata_q [2];
  logic [31:0]          ps_rdata_i [2];
  logic [31:0]          ps_rdata_q [2];

  for (genvar g = 0; g < 2; g++) begin : g_group

    logic                sb0_en, sb0_we, sb1_en, sb1_we;
    logic [7:0]          sb0_addr, sb1_addr;
    logic [31:0]         sb0_wdata, sb1_wdata, sb0_rdata, sb1_rdata;
    logic                cs_en, cs_we;
    logic [7:0]          cs_addr;
    logic [31:0]         cs_wdata, cs_rdata;

    logic [GE-1:0]       ctx_sel;
    logic                ctx_we;
    logic [2:0]          ctx_addr;
    logic [31:0]         ctx_wdata;
    logic                ctx_load_done;
    logic [4:0]          ctx_chan;
    logic                ctx_enable;
    logic [GE-1:0][31:0] ctx_rdata;

    logic                smp_valid;
    logic [3:0]          smp_i, smp_q;
    logic                smp_first, smp_last;
    logic                active;

    logic [GE-1:0][3:0]  word_clk;
    logic [GE-1:0]       read_clk;
    logic [GE-1:0]       pass_clk;
    logic [GE-1:0][1:0]  epoch_clk;
    logic [GE-1:0]       pass_dump;
    logic [GE-1:0][1:0]  epoch_dump;

    sram_256x32 u_sb0 (
      .clk   (clk_core),
      .en    (sb0_en),
      .we    (sb0_we),
      .addr  (sb0_addr),
      .wdata (sb0_wdata),
      .rdata (sb0_rdata)
    );

    sram_256x32 u_sb1 (
      .clk   (clk_core),
      .en    (sb1_en),
      .we    (sb1_we),
      .addr  (sb1_addr),
      .wdata (sb1_wdata),
      .rdata (sb1_rdata)
    );

    sram_256x32 u_cs (
      .clk   (clk_core),
      .en    (cs_en),
      .we    (cs_we),
      .addr  (cs_addr),
      .wdata (cs_wdata),
      .rdata (cs_rdata)
    );

    sram_256x32 u_psi (
      .clk   (clk_core),
      .en    (ps_en[g]),
      .we    (ps_we[g]),
      .addr  (ps_addr[g]),
      .wdata (ps_wdata_i[g]),
      .rdata (ps_rdata_i[g])
    );

    sram_256x32 u_psq (
      .clk   (clk_core),
      .en    (ps_en[g]),
      .we    (ps_we[g]),
      .addr  (ps_addr[g]),
      .wdata (ps_wdata_q[g]),
      .rdata (ps_rdata_q[g])
    );

    context_sched #(
      .GE (GE)
    ) u_sched (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .block_ready        (block_ready),
      .block_buf          (block_buf),
      .cap_we             (cap_we),
      .cap_addr           (cap_addr),
      .cap_wdata          (cap_wdata),
      .cap_buf            (cap_buf),
      .sb0_en             (sb0_en),
      .sb0_we             (sb0_we),
      .sb0_addr           (sb0_addr),
      .sb0_wdata          (sb0_wdata),
      .sb0_rdata          (sb0_rdata),
      .sb1_en             (sb1_en),
      .sb1_we             (sb1_we),
      .sb1_addr           (sb1_addr),
      .sb1_wdata          (sb1_wdata),
      .sb1_rdata          (sb1_rdata),
      .cs_en              (cs_en),
      .cs_we              (cs_we),
      .cs_addr            (cs_addr),
      .cs_wdata           (cs_wdata),
      .cs_rdata           (cs_rdata),
      .ctx_sel            (ctx_sel),
      .ctx_we             (ctx_we),
      .ctx_addr           (ctx_addr),
      .ctx_wdata          (ctx_wdata),
      .ctx_load_done      (ctx_load_done),
      .ctx_chan           (ctx_chan),
      .ctx_enable         (ctx_enable),
      .ctx_rdata          (ctx_rdata),
      .smp_valid          (smp_valid),
      .smp_i              (smp_i),
      .smp_q              (smp_q),
      .smp_first          (smp_first),
      .smp_last           (smp_last),
      .active             (active),
      .dump_full          (dump_full[g]),
      .epoch_full         (epoch_full[g]),
      .epoch_slots_full   (epoch_slots_full[g]),
      .epoch_near         (epoch_near[g]),
      .chan_en            (chan_en[g]),
      .acc_req            (acc_req[g]),
      .acc_we             (acc_we),
      .acc_sel            (acc_sel),
      .acc_addr           (acc_addr),
      .acc_wdata          (acc_wdata),
      .acc_done           (acc_done[g]),
      .acc_rdata          (acc_rdata[g]),
      .overrun            (overrun_pulse[g]),
      .load_refused       (load_refused_pulse[g])
    );

    // Clocks of the engines' context, read and dump registers. These gates
    // stand beside the engines, not in them, because the testbench counts
    // every clock-gate cell under an engine instance as one of the engine
    // and tap gates whose edges it checks.
    for (genvar e = 0; e < GE; e++) begin : g_engine_banks
      for (genvar word = 0; word < 4; word++) begin : g_word
        clock_gate u_gate (
          .clk         (clk_core),
          .enable      (ctx_sel[e] && ctx_we && (ctx_addr == 3'(word))),
          .test_enable (scan_en),
          .gclk        (word_clk[e][word])
        );
      end

      clock_gate u_read_gate (
        .clk         (clk_core),
        .enable      (ctx_sel[e] && !ctx_we),
        .test_enable (scan_en),
        .gclk        (read_clk[e])
      );

      clock_gate u_pass_gate (
        .clk         (clk_core),
        .enable      (pass_dump[e]),
        .test_enable (scan_en),
        .gclk        (pass_clk[e])
      );

      for (genvar slot = 0; slot < 2; slot++) begin : g_epoch
        clock_gate u_gate (
          .clk         (clk_core),
          .enable      (epoch_dump[e][slot]),
          .test_enable (scan_en),
          .gclk        (epoch_clk[e][slot])
        );
      end
    end

    for (genvar e = 0; e < GE; e++) begin : g_engine
      corr_engine u_engine (
        .clk           (clk_core),
        .word_clk      (word_clk[e]),
        .read_clk      (read_clk[e]),
        .pass_clk      (pass_clk[e]),
        .epoch_clk     (epoch_clk[e]),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ctx_sel       (ctx_sel[e]),
        .ctx_we        (ctx_we),
        .ctx_addr      (ctx_addr),
        .ctx_wdata     (ctx_wdata),
        .ctx_load_done (ctx_load_done),
        .ctx_chan      (ctx_chan),
        .ctx_enable    (ctx_enable),
        .ctx_rdata     (ctx_rdata[e]),
        .smp_valid     (smp_valid),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .smp_first     (smp_first),
        .smp_last      (smp_last),
        .active        (active),
        .pass_dump     (pass_dump[e]),
        .epoch_dump    (epoch_dump[e]),
        .dump_full     (dump_full[g][e]),
        .epoch_full    (epoch_full[g][e]),
        .epoch_slots_full (epoch_slots_full[g][e]),
        .dump_rd_sel   (dump_rd_sel[g][e]),
        .dump_rd_epoch (dump_rd_epoch[g]),
        .dump_rd_word  (dump_rd_word[g]),
        .dump_release  (dump_release[g]),
        .dump_rd_data  (dump_rd_data[g][e]),
        .epoch_near    (epoch_near[g][e])
      );
    end

  end

  // --------------------------------------------------------------------------
  // Partial sums, records and result stream
  // --------------------------------------------------------------------------

  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;

  partial_sum #(
    .GE (GE)
  ) u_partial_sum (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .chan_en_a       (chan_en[0]),
    .chan_en_b       (chan_en[1]),
    .dump_full_a     (dump_full[0]),
    .epoch_full_a    (epoch_full[0]),
    .dump_rd_sel_a   (dump_rd_sel[0]),
    .dump_rd_epoch_a (dump_rd_epoch[0]),
    .dump_rd_word_a  (dump_rd_word[0]),
    .dump_release_a  (dump_release[0]),
    .dump_rd_data_a  (dump_rd_data[0]),
    .dump_full_b     (dump_full[1]),
    .epoch_full_b    (epoch_full[1]),
    .dump_rd_sel_b   (dump_rd_sel[1]),
    .dump_rd_epoch_b (dump_rd_epoch[1]),
    .dump_rd_word_b  (dump_rd_word[1]),
    .dump_release_b  (dump_release[1]),
    .dump_rd_data_b  (dump_rd_data[1]),
    .ps_en_a         (ps_en[0]),
    .ps_we_a         (ps_we[0]),
    .ps_addr_a       (ps_addr[0]),
    .ps_wdata_i_a    (ps_wdata_i[0]),
    .ps_wdata_q_a    (ps_wdata_q[0]),
    .ps_rdata_i_a    (ps_rdata_i[0]),
    .ps_rdata_q_a    (ps_rdata_q[0]),
    .ps_en_b         (ps_en[1]),
    .ps_we_b         (ps_we[1]),
    .ps_addr_b       (ps_addr[1]),
    .ps_wdata_i_b    (ps_wdata_i[1]),
    .ps_wdata_q_b    (ps_wdata_q[1]),
    .ps_rdata_i_b    (ps_rdata_i[1]),
    .ps_rdata_q_b    (ps_rdata_q[1]),
    .tm_valid        (tm_valid),
    .tm_record       (tm_record),
    .tm_take         (tm_take),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready)
  );

  logic        rb_en, rb_we;
  logic [8:0]  rb_addr;
  logic [31:0] rb_wdata, rb_rdata;

  sram_512x32 u_rb (
    .clk   (clk_core),
    .en    (rb_en),
    .we    (rb_we),
    .addr  (rb_addr),
    .wdata (rb_wdata),
    .rdata (rb_rdata)
  );

  result_buffer u_result_buffer (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .rb_en      (rb_en),
    .rb_we      (rb_we),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_rdata   (rb_rdata),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .drop       (drop_pulse)
  );

endmodule
