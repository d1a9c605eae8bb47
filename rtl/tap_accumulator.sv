// ----------------------------------------------------------------------------
// tap_accumulator.sv : one tap's I and Q sums and dumps
// ----------------------------------------------------------------------------

module tap_accumulator (
  input  logic              clk,
  input  logic              pass_clk,
  input  logic [1:0]        epoch_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              code_on,
  input  logic              epoch,
  input  logic              last,
  input  logic              read_slot,
  input  logic signed [5:0] term_i,
  input  logic signed [5:0] term_q,
  output logic [31:0]       pass_word,
  output logic [31:0]       epoch_word
);

  // Open the gate on the pass-end and epoch samples as well, so that the
  // clear reaches the sums when the tap's code is 0 on that sample.
  logic tap_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (code_on | epoch | last),
    .test_enable (scan_en),
    .gclk        (tap_clk)
  );

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  // The epoch restart selects after the adder, to keep the wide epoch fan-out
  // off the add.
  logic signed [15:0] acc_i;
  logic signed [15:0] acc_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  always_comb begin
    sum_i = epoch ? 16'(term_i) : acc_i + 16'(term_i);
    sum_q = epoch ? 16'(term_q) : acc_q + 16'(term_q);
  end

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (last) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end
  end

  // --------------------------------------------------------------------------
  // Dump registers
  // --------------------------------------------------------------------------

  // The engine's dump clocks tick only on the samples that load these words,
  // and the tap gate is open on both. The words need no reset, since they are
  // read only while the engine's full flags say that they hold a dump.
  always_ff @(posedge pass_clk) begin
    pass_word <= {sum_i, sum_q};
  end

  // Two epoch dump slots, written in turn and read in the same order, so
  // that an epoch dump can wait in one while the next epoch of the engine
  // fills the other.
  logic [31:0] epoch_slot0;
  logic [31:0] epoch_slot1;

  always_ff @(posedge epoch_clk[0]) begin
    epoch_slot0 <= {acc_i, acc_q};
  end

  always_ff @(posedge epoch_clk[1]) begin
    epoch_slot1 <= {acc_i, acc_q};
  end

  assign epoch_word = read_slot ? epoch_slot1 : epoch_slot0;

endmodule
