module merge_top(clk, rst_n, ch0_ready);
  input clk;
  input rst_n;
  output ch0_ready;
  wire _000_;
  wire _001_;
  wire \u_core.state ;
  sg13g2_dfrbpq_1 \u_core.state_reg$_DFF_P_  (
    .CLK(clk),
    .D(_000_),
    .Q(\u_core.state ),
    .RESET_B(rst_n)
  );
  sg13g2_nand2_1 _101_ (
    .A(\u_core.state ),
    .B(_001_),
    .Y(_000_)
  );
  sg13g2_inv_1 _102_ (
    .A(\u_core.state ),
    .Y(ch0_ready)
  );
  sg13g2_tiehi _103_ (
    .L_HI(_001_)
  );
  merge_slice u_slice0 (
    .clk(clk)
  );
  merge_slice u_slice1 (
    .clk(clk)
  );
endmodule
