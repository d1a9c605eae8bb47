// ----------------------------------------------------------------------------
// code_generator.sv : code NCO, Gold-code generators and delay line
// ----------------------------------------------------------------------------

module code_generator (
  input  logic        clk,
  input  logic [2:1]  word_clk,
  input  logic        step,
  input  logic        write,
  input  logic [2:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [1:0]  read_addr,
  output logic [31:0] read_data,
  output logic [4:0]  tap_bits,
  output logic        count_one,
  output logic        epoch_near
);

  // G1 on the first and last chip of a period (C/A 1023 chips, B1I 2046)
  localparam logic [10:0] CA_G1_INIT  = 11'h3FF;
  localparam logic [10:0] CA_G1_LAST  = 11'h1FF;
  localparam logic [10:0] B1I_G1_INIT = 11'h2AA;
  localparam logic [10:0] B1I_G1_LAST = 11'h6AA;

  // G1 one to four chips before the last, the nearest in the low bits
  localparam logic [43:0] CA_G1_AHEAD  = {11'h01F, 11'h03F, 11'h07F, 11'h0FF};
  localparam logic [43:0] B1I_G1_AHEAD = {11'h56A, 11'h2D5, 11'h5AA, 11'h355};

  // --------------------------------------------------------------------------
  // Parameters
  // --------------------------------------------------------------------------

  logic [31:0] code_frequency;
  logic [10:0] g2_start;
  logic        system;
  logic [3:0]  spacing;

  // Words 1 and 2 are clocked only by their own writes.
  always_ff @(posedge word_clk[1]) begin
    code_frequency <= write_data;
  end

  always_ff @(posedge word_clk[2]) begin
    g2_start <= write_data[10:0];
    system   <= write_data[11];
    if (write_data[15:12] == 4'd0) begin
      spacing <= 4'd1;
    end else if (write_data[15:12] > 4'd10) begin
      spacing <= 4'd10;
    end else begin
      spacing <= write_data[15:12];
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [31:0] phase;
  logic [10:0] g1;
  logic [10:0] g2;
  logic [4:0]  count;
  logic [40:1] delay;

  logic [31:0] phase_next;
  logic        carry;
  logic        chip;
  logic        at_last;
  logic        g1_feedback;
  logic        g2_feedback;
  logic [10:0] g1_shifted;
  logic [10:0] g2_shifted;

  always_comb begin
    {carry, phase_next} = {1'b0, phase} + {1'b0, code_frequency};

    if (system) begin
      chip        = g1[10] ^ g2[10];
      at_last     = g1 == B1I_G1_LAST;
      g1_feedback = g1[0] ^ g1[6] ^ g1[7] ^ g1[8] ^ g1[9] ^ g1[10];
      g2_feedback = g2[0] ^ g2[1] ^ g2[2] ^ g2[3] ^ g2[4] ^ g2[7] ^ g2[8] ^ g2[10];
    end else begin
      chip        = g1[9] ^ g2[9];
      at_last     = g1 == CA_G1_LAST;
      g1_feedback = g1[2] ^ g1[9];
      g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
    end

    // bit 10 stays 0 in the 10-stage C/A registers
    g1_shifted = {system & g1[9], g1[8:0], g1_feedback};
    g2_shifted = {system & g2[9], g2[8:0], g2_feedback};
  end

  always_ff @(posedge clk) begin
    if (write && write_addr == 3'd4) begin
      phase <= write_data;
    end else if (step) begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write && write_addr == 3'd5) begin
      g1    <= write_data[10:0];
      g2    <= write_data[21:11];
      count <= write_data[26:22];
    end else if (step) begin
      if (carry && at_last) begin
        g1    <= system ? B1I_G1_INIT : CA_G1_INIT;
        g2    <= {system & g2_start[10], g2_start[9:0]};
        count <= {spacing, 1'b1};
      end else begin
        if (carry) begin
          g1 <= g1_shifted;
          g2 <= g2_shifted;
        end
        if (count != 5'd0) begin
          count <= count - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && write_addr == 3'd6) begin
      delay[32:1] <= write_data;
    end else if (step) begin
      delay[32:1] <= {delay[31:1], chip};
    end
  end

  always_ff @(posedge clk) begin
    if (write && write_addr == 3'd7) begin
      delay[40:33] <= write_data[7:0];
    end else if (step) begin
      delay[40:33] <= delay[39:32];
    end
  end

  // --------------------------------------------------------------------------
  // Taps and read-back
  // --------------------------------------------------------------------------

  always_comb begin
    tap_bits    = '0;
    tap_bits[0] = chip;
    for (int k = 1; k <= 10; k++) begin
      if (spacing == 4'(k)) begin
        tap_bits[1] = delay[k];
        tap_bits[2] = delay[2 * k];
        tap_bits[3] = delay[3 * k];
        tap_bits[4] = delay[4 * k];
      end
    end

    count_one = count == 5'd1;
  end

  // The prompt epoch comes 2 * spacing + 1 samples after the sample that
  // restarts the code, and a chip lasts at least one sample. From G1 four
  // chips before its last state the epoch is at least eight samples ahead.
  always_comb begin
    epoch_near = at_last || (count != 5'd0);
    for (int k = 0; k < 4; k++) begin
      if (g1 == (system ? B1I_G1_AHEAD[11 * k +: 11] : CA_G1_AHEAD[11 * k +: 11])) begin
        epoch_near = 1'b1;
      end
    end
  end

  always_comb begin
    case (read_addr)
      2'd0:    read_data = phase;
      2'd1:    read_data = {5'd0, count, g2, g1};
      2'd2:    read_data = delay[32:1];
      default: read_data = {24'd0, delay[40:33]};
    endcase
  end

endmodule
