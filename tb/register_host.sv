// ----------------------------------------------------------------------------
// register_host.sv : firmware side of the register port
// ----------------------------------------------------------------------------

module register_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  localparam int DONE      = 0;
  localparam int NO_ACK    = 1;
  localparam int ACK_STUCK = 2;
  localparam int DROPPED   = 3;

  int completed;

  initial begin
    req       = 1'b0;
    we        = 1'b0;
    addr      = '0;
    wdata     = '0;
    completed = 0;
  end

  // --------------------------------------------------------------------------
  // Request phases
  // --------------------------------------------------------------------------

  task automatic raise(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk);
    req   <= 1'b1;
    we    <= write;
    addr  <= address;
    wdata <= data;
  endtask

  // The request changes away from the edge, so that a run can time other
  // inputs from it with no race against the clock.
  task automatic raise_late(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input realtime delay);
    @(posedge clk);
    #(delay);
    req   <= 1'b1;
    we    <= write;
    addr  <= address;
    wdata <= data;
  endtask

  // Any clk_reg reset drops the request, and the caller decides what that means.
  task automatic finish(input int limit, output logic [31:0] data, output int result);
    int waited;

    data    = '0;
    waited  = 0;
    result  = DONE;
    do begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        req    <= 1'b0;
        result  = DROPPED;
        return;
      end
    end while (!ack && waited < limit);
    if (!ack) begin
      result = NO_ACK;
      return;
    end

    data  = rdata;
    req  <= 1'b0;

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ack && waited < limit);
    if (ack) begin
      result = ACK_STUCK;
      return;
    end
    completed++;
  endtask

  task automatic drop();
    req <= 1'b0;
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data_in,
                        input int limit, output logic [31:0] data_out, output int result);
    raise(write, address, data_in);
    finish(limit, data_out, result);
  endtask

endmodule
