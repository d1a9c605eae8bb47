// ----------------------------------------------------------------------------
// reg_port.sv : register port, crossing and register map
// ----------------------------------------------------------------------------

module reg_port #(
  parameter int ENGINES = 12
) (
  input  logic                   clk_reg,
  input  logic                   reg_rst_n,
  input  logic                   core_reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   clk,
  input  logic                   rst_n,

  output logic                   run,
  output logic [31:0]            gain_ctrl,
  output logic [4*(ENGINES/2)-1:0] chan_en_a,
  output logic [4*(ENGINES/2)-1:0] chan_en_b,

  output logic                   acc_req_a,
  output logic                   acc_req_b,
  output logic                   acc_we,
  output logic                   acc_sel,
  output logic [7:0]             acc_addr,
  output logic [31:0]            acc_wdata,
  input  logic                   acc_done_a,
  input  logic                   acc_done_b,
  input  logic [31:0]            acc_rdata_a,
  input  logic [31:0]            acc_rdata_b,

  input  logic                   overrun_a,
  input  logic                   overrun_b,
  input  logic                   load_refused_a,
  input  logic                   load_refused_b,
  input  logic                   drop,
  input  logic                   tm_lost,
  input  logic [39:0]            sample_count,
  input  logic [5:0]             gain_code,
  input  logic [11:0]            hist0,
  input  logic [11:0]            hist1,
  input  logic [11:0]            hist2,
  input  logic [11:0]            hist3,
  input  logic [47:0]            tm_last
);

  localparam int GCH = 4 * (ENGINES / 2);

  localparam logic [31:0] ID_VALUE = {16'h1C0A, 8'h00, 8'(ENGINES)};

  // --------------------------------------------------------------------------
  // clk_reg front end
  // --------------------------------------------------------------------------

  logic        req_level;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic        core_alive;
  logic [31:0] read_hold;

  reg_front_end u_front_end (
    .clk_reg    (clk_reg),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .core_alive (core_alive),
    .core_rst_n (core_reg_rst_n),
    .read_hold  (read_hold)
  );

  // --------------------------------------------------------------------------
  // Request synchronizer and core alive
  // --------------------------------------------------------------------------

  logic req_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic        cmd_we;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;

  logic        group_hit;
  logic        group_writable;
  logic        group_b;
  logic        group_register;
  logic [7:0]  group_addr;
  logic        forward;

  always_comb begin
    group_hit      = 1'b1;
    group_writable = 1'b1;
    group_b        = 1'b0;
    group_register = 1'b1;
    group_addr     = 8'h00;
    case (cmd_addr)
      16'h0012: group_addr = 8'd0;
      16'h0013: begin
        group_b    = 1'b1;
        group_addr = 8'd0;
      end
      16'h0014: group_addr = 8'd1;
      16'h0015: begin
        group_b    = 1'b1;
        group_addr = 8'd1;
      end
      16'h0018: begin
        group_writable = 1'b0;
        group_addr     = 8'd4;
      end
      16'h0019: begin
        group_writable = 1'b0;
        group_addr     = 8'd5;
      end
      16'h001A: begin
        group_writable = 1'b0;
        group_addr     = 8'd6;
      end
      16'h001B: begin
        group_writable = 1'b0;
        group_addr     = 8'd7;
      end
      16'h001C: begin
        group_writable = 1'b0;
        group_addr     = 8'd8;
      end
      16'h0020: begin
        group_writable = 1'b0;
        group_b        = 1'b1;
        group_addr     = 8'd4;
      end
      16'h0021: begin
        group_writable = 1'b0;
        group_b        = 1'b1;
        group_addr     = 8'd5;
      end
      16'h0022: begin
        group_writable = 1'b0;
        group_b        = 1'b1;
        group_addr     = 8'd6;
      end
      16'h0023: begin
        group_writable = 1'b0;
        group_b        = 1'b1;
        group_addr     = 8'd7;
      end
      16'h0024: begin
        group_writable = 1'b0;
        group_b        = 1'b1;
        group_addr     = 8'd8;
      end
      default: begin
        group_register = 1'b0;
        group_addr     = cmd_addr[7:0];
        group_b        = cmd_addr[8];
        group_hit      = cmd_addr[15:9] == 7'b0001000;
      end
    endcase
  end

  // Writes to the read-only group registers stay here and are ignored.
  assign forward = group_hit & (!cmd_we | group_writable);

  // --------------------------------------------------------------------------
  // Core handshake
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_IDLE = 2'd0,
    CORE_EXEC = 2'd1,
    CORE_BUSY = 2'd2,
    CORE_ACK  = 2'd3
  } core_state_t;

  core_state_t core_state;
  logic        access_group_b;
  logic        abandoned;
  logic        group_done;
  logic [31:0] group_rdata;
  logic        local_access;
  logic        local_write;
  logic [31:0] local_rdata;

  assign group_done   = access_group_b ? acc_done_b : acc_done_a;
  assign group_rdata  = access_group_b ? acc_rdata_b : acc_rdata_a;
  assign local_access = (core_state == CORE_EXEC) & !forward;
  assign local_write  = local_access & cmd_we;

  // The held request is sampled only here, while req_sync says it is stable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_we    <= 1'b0;
      cmd_addr  <= 16'h0;
      cmd_wdata <= 32'h0;
    end else if ((core_state == CORE_IDLE) & core_alive & req_sync) begin
      cmd_we    <= hold_we;
      cmd_addr  <= hold_addr;
      cmd_wdata <= hold_wdata;
    end
  end

  // A store access whose request level falls before it completes was dropped
  // by a clk_reg reset. It still runs to the end but is not acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state     <= CORE_IDLE;
      ack_level      <= 1'b0;
      abandoned      <= 1'b0;
      access_group_b <= 1'b0;
      acc_req_a      <= 1'b0;
      acc_req_b      <= 1'b0;
      acc_we         <= 1'b0;
      acc_sel        <= 1'b0;
      acc_addr       <= 8'h00;
    end else begin
      acc_req_a <= 1'b0;
      acc_req_b <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_alive & req_sync) begin
            core_state <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          if (forward) begin
            acc_req_a      <= ~group_b;
            acc_req_b      <= group_b;
            acc_we         <= cmd_we;
            acc_sel        <= group_register;
            acc_addr       <= group_addr;
            access_group_b <= group_b;
            abandoned      <= ~req_sync;
            core_state     <= CORE_BUSY;
          end else begin
            ack_level  <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_BUSY: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (group_done) begin
            if (abandoned | !req_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              ack_level  <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_ACK: begin
          if (!req_sync) begin
            ack_level  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  assign acc_wdata = cmd_wdata;

  // No reset: a core reset must not change the read data that the clk_reg
  // side may be taking for a request acknowledged just before it.
  always_ff @(posedge clk) begin
    if (local_access) begin
      read_hold <= local_rdata;
    end else if ((core_state == CORE_BUSY) & group_done & !abandoned & req_sync) begin
      read_hold <= group_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic [11:0] threshold_low;
  logic [11:0] threshold_high;
  logic [5:0]  manual_code;
  logic        auto_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= 1'b0;
      threshold_low  <= 12'h0;
      threshold_high <= 12'h0;
      manual_code    <= 6'h0;
      auto_gain      <= 1'b0;
      chan_en_a      <= '0;
      chan_en_b      <= '0;
    end else if (local_write) begin
      case (cmd_addr)
        16'h0001: run <= cmd_wdata[0];
        16'h0007: begin
          threshold_low  <= cmd_wdata[11:0];
          threshold_high <= cmd_wdata[23:12];
          manual_code    <= cmd_wdata[29:24];
          auto_gain      <= cmd_wdata[31];
        end
        16'h0010: chan_en_a <= cmd_wdata[GCH-1:0];
        16'h0011: chan_en_b <= cmd_wdata[GCH-1:0];
        default: ;
      endcase
    end
  end

  assign gain_ctrl = {auto_gain, 1'b0, manual_code, threshold_high, threshold_low};

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  logic [5:0]  sticky;
  logic [5:0]  sticky_set;
  logic [5:0]  sticky_clear;
  logic [15:0] overrun_count_a;
  logic [15:0] overrun_count_b;
  logic [15:0] drop_count;
  logic [15:0] tm_lost_count;

  assign sticky_set   = {tm_lost, load_refused_b, load_refused_a, drop, overrun_b, overrun_a};
  assign sticky_clear = (local_write & (cmd_addr == 16'h0002)) ? cmd_wdata[5:0] : 6'h00;

  // An event in the cycle of a clearing write stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 6'h00;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count_a <= 16'h0;
      overrun_count_b <= 16'h0;
      drop_count      <= 16'h0;
      tm_lost_count   <= 16'h0;
    end else begin
      if (overrun_a & ~&overrun_count_a) begin
        overrun_count_a <= overrun_count_a + 16'd1;
      end
      if (overrun_b & ~&overrun_count_b) begin
        overrun_count_b <= overrun_count_b + 16'd1;
      end
      if (drop & ~&drop_count) begin
        drop_count <= drop_count + 16'd1;
      end
      if (tm_lost & ~&tm_lost_count) begin
        tm_lost_count <= tm_lost_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  always_comb begin
    case (cmd_addr)
      16'h0000: local_rdata = ID_VALUE;
      16'h0001: local_rdata = {31'h0, run};
      16'h0002: local_rdata = {26'h0, sticky};
      16'h0003: local_rdata = {overrun_count_b, overrun_count_a};
      16'h0004: local_rdata = {tm_lost_count, drop_count};
      16'h0005: local_rdata = sample_count[31:0];
      16'h0006: local_rdata = {24'h0, sample_count[39:32]};
      16'h0007: local_rdata = gain_ctrl;
      16'h0008: local_rdata = {26'h0, gain_code};
      16'h0009: local_rdata = {20'h0, hist0};
      16'h000A: local_rdata = {20'h0, hist1};
      16'h000B: local_rdata = {20'h0, hist2};
      16'h000C: local_rdata = {20'h0, hist3};
      16'h0010: local_rdata = 32'(chan_en_a);
      16'h0011: local_rdata = 32'(chan_en_b);
      16'h0028: local_rdata = tm_last[39:8];
      16'h0029: local_rdata = {16'h0, tm_last[7:0], tm_last[47:40]};
      default:  local_rdata = 32'h0;
    endcase
  end

endmodule
