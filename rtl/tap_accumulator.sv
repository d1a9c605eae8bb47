// ----------------------------------------------------------------------------
// tap_accumulator.sv : one tap's I and Q sums and dumps
// ----------------------------------------------------------------------------

module tap_accumulator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              code_on,
  input  logic              epoch,
  input  logic              last,
  input  logic              pass_dump,
  input  logic              epoch_slot,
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

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_word <= '0;
    end else if (pass_dump) begin
      pass_word <= {sum_i, sum_q};
    end
  end

  // Two epoch dump slots, written in turn (epoch_slot) and read in the same
  // order (read_slot), so that an epoch dump can wait in one while the next
  // epoch of the engine fills the other.
  logic [31:0] epoch_slot0;
  logic [31:0] epoch_slot1;

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_slot0 <= '0;
    end else if (epoch && !epoch_slot) begin
      epoch_slot0 <= {acc_i, acc_q};
    end
  end

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_slot1 <= '0;
    end else if (epoch && epoch_slot) begin
      epoch_slot1 <= {acc_i, acc_q};
    end
  end

  assign epoch_word = read_slot ? epoch_slot1 : epoch_slot0;

endmodule
