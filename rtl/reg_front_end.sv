// ----------------------------------------------------------------------------
// reg_front_end.sv : clk_reg side of the register port
// ----------------------------------------------------------------------------

module reg_front_end (
  input  logic        clk_reg,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic        core_alive,
  input  logic        core_rst_n,
  input  logic [31:0] read_hold
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        req_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_q   <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= 16'h0;
      wdata_q <= 32'h0;
    end else begin
      req_q   <= reg_req;
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers from clk_core
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic alive_sync;

  // The core reset clears ack_level and core_alive together, so it clears
  // both synchronizers at once as well. Otherwise an acknowledge already in
  // the first stage can arrive ahead of the fall of the alive level.
  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (core_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  sync_2ff u_alive_sync (
    .clk   (clk_reg),
    .rst_n (core_rst_n),
    .d     (core_alive),
    .q     (alive_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    DONE = 2'd2
  } state_t;

  state_t state;
  logic   launch;

  assign launch = (state == IDLE) & req_q & alive_sync & ~ack_sync;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state     <= IDLE;
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            req_level <= 1'b1;
            state     <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync & alive_sync) begin
            reg_rdata <= read_hold;
            reg_ack   <= 1'b1;
            req_level <= 1'b0;
            state     <= DONE;
          end
        end
        DONE: begin
          if (!req_q & !ack_sync) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------

  // No reset, so that a clk_reg reset cannot change the request under a core
  // that is still taking it.
  always_ff @(posedge clk_reg) begin
    if (launch) begin
      hold_we    <= we_q;
      hold_addr  <= addr_q;
      hold_wdata <= wdata_q;
    end
  end

endmodule
