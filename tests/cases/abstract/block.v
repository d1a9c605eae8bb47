module test_block (clk, din, dout);
  input clk;
  input [1:0] din;
  output dout;
  wire q;
  sky130_fd_sc_hd__dfxtp_1 r (.CLK(clk), .D(din[0]), .Q(q));
  sky130_fd_sc_hd__and2_1 g (.A(q), .B(din[1]), .X(dout));
endmodule
