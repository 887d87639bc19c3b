module bist_port #(
  parameter int BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_open,
  input  logic                   bist_en,
  input  logic                   bist_op_valid,
  input  logic                   bist_write,
  input  logic [8:0]             bist_addr,
  input  logic [1:0]             bist_bg,
  input  logic                   bist_inv,
  input  logic [BANKS-1:0][63:0] bank_read_data,
  output logic                   test_enable,
  output logic                   test_valid,
  output logic                   test_write,
  output logic [8:0]             test_address,
  output logic [1:0]             test_pattern,
  output logic                   bist_res_valid,
  output logic [3:0]             bist_res_fail
);

  logic            op_valid;
  logic [1:0]      background;
  logic            inverted;
  logic [1:0]      pattern;
  logic [2:0]      compare_valid;
  logic [2:0][1:0] compare_pattern;
  logic [63:0]     expected;
  logic [3:0]      fail;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_enable <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      test_enable <= bist_en;
      op_valid <= bist_op_valid;
    end
  end

  always_ff @(posedge clk) begin
    test_write <= bist_write;
    test_address <= bist_addr;
    background <= bist_bg;
    inverted <= bist_inv;
  end

  // background word as its even and its odd bit
  always_comb begin
    case (background)
      2'd0: pattern = 2'b00;
      2'd1: pattern = test_address[0] ? 2'b10 : 2'b01;
      2'd2: pattern = test_address[0] ? 2'b11 : 2'b00;
      default: pattern = 2'b01;
    endcase
    if (inverted) begin
      pattern = ~pattern;
    end
  end

  assign test_valid = op_valid && port_open;
  assign test_pattern = pattern;

  // expected word follows the read through the bank and capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 3'd0;
      compare_pattern <= '0;
    end else begin
      compare_valid <= {compare_valid[1:0], test_valid && !test_write};
      compare_pattern <= {compare_pattern[1:0], pattern};
    end
  end

  assign expected = {32{compare_pattern[2]}};

  always_comb begin
    fail = 4'd0;
    for (int b = 0; b < BANKS; b++) begin
      fail[b] = bank_read_data[b] != expected;
    end
  end

  // results, five cycles after the operation at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_res_valid <= 1'b0;
      bist_res_fail <= 4'd0;
    end else begin
      bist_res_valid <= compare_valid[2];
      bist_res_fail <= compare_valid[2] ? fail : 4'd0;
    end
  end

endmodule
