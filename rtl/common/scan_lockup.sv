// lockup latch where a scan chain enters a hardened block whose flip-flops are clocked later than the chain's
// last flip-flop outside it: open while clk is low, it holds the bit through the rising edge, so the block's first
// flip-flop can't take the next one early; with clear tied off, it carries the data in every mode
module scan_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  sg13g2_dllrq_1 u_cell (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
