module merge_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [8:0]  access_address,
  input  logic [63:0] access_data,
  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address;
  logic [63:0] write_data;
  logic        test_enable;
  logic        test_memory_enable;
  logic        test_write_enable;
  logic        test_read_enable;
  logic [8:0]  test_address;
  logic [1:0]  test_pattern;
  logic        read_pending;
  logic [63:0] macro_data;
  logic        write_clk;
  logic        capture_clk;

  // control registers beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      test_memory_enable <= 1'b0;
      test_write_enable <= 1'b0;
      test_read_enable <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      memory_enable <= access_valid;
      write_enable <= access_valid & access_write;
      read_enable <= access_valid & ~access_write;
      test_memory_enable <= bist_valid;
      test_write_enable <= bist_valid & bist_write;
      test_read_enable <= bist_valid & ~bist_write;
      read_pending <= read_enable | test_read_enable;
    end
  end

  // the macro's test select has no reset: a reset clears the enables at once and this register at the next edge,
  // so that no access stands at the edges on either side of its change
  always_ff @(posedge clk) begin
    test_enable <= bist_enable;
  end

  // address registers
  always_ff @(posedge clk) begin
    if (access_valid) begin
      address <= access_address;
    end
    if (bist_valid) begin
      test_address <= bist_address;
      test_pattern <= bist_pattern;
    end
  end

  // write data
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (access_valid & access_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= access_data;
  end

  // the test word has one value on even and one on odd bits, so two registers drive all 64 pins
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_memory_enable),
    .A_BIST_WEN  (test_write_enable),
    .A_BIST_REN  (test_read_enable),
    .A_BIST_ADDR (test_address),
    .A_BIST_DIN  ({32{test_pattern}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // capture, with no logic after the macro output
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
