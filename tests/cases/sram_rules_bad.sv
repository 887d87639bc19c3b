module sram_rules_bad;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 7.692;

  logic        clk = 0;
  logic        functional_enable = 0;
  logic        test_port = 0;
  logic        test_enable = 0;
  logic        delay = 1;
  logic [8:0]  address = 0;
  logic [63:0] read_data;
  string       breach = "none";

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (functional_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b1),
    .A_ADDR      (address),
    .A_DIN       (64'h0123456789ABCDEF),
    .A_DLY       (delay),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_port),
    .A_BIST_MEN  (test_enable),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (address),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // pins for the next rising edge
  task automatic cycle(logic next_test_port, logic next_functional_enable, logic next_test_enable,
                       logic next_delay = 1'b1);
    test_port <= next_test_port;
    functional_enable <= next_functional_enable;
    test_enable <= next_test_enable;
    delay <= next_delay;
    address <= address + 9'd1;
    @(posedge clk);
  endtask

  // the design's sequence around a test run, with at most one edge broken as +breach names it
  initial begin
    void'($value$plusargs("breach=%s", breach));
    @(posedge clk);

    // reset, then function with the test port's enable high, which the macro ignores
    repeat (3) cycle(0, 0, 0);
    cycle(0, 1, 0);
    cycle(0, 1, 0, breach == "delay_low" ? 1'b0 : 1'b1);
    cycle(0, 1, 1);

    // a quiet edge, the enable edge, a run with the functional enable ignored, a flush edge, the disable edge
    cycle(0, 0, breach == "before_rise");
    cycle(1, 0, breach == "after_rise");
    repeat (4) cycle(1, 1, 1);
    cycle(1, 0, breach == "before_fall");
    cycle(0, breach == "after_fall", 0);
    repeat (4) cycle(0, 1, 0);
    repeat (2) cycle(0, 0, 0);

    $display("sram rules case: sequence ended, breach %s", breach);
    $finish;
  end

endmodule
