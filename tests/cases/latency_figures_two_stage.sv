// a hazard table whose lookup takes a cycle of its own before the table is written, which the check must fail
module hazard_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [27:0] head_unit,
  output logic        allocate
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][27:0] entry_unit;
  logic [ENTRIES-1:0]       unit_match;
  logic                     lookup_valid;
  logic [27:0]              lookup_unit;
  logic                     free_found;
  logic [4:0]               free_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_unit <= head_unit;
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_match
    assign unit_match[index] = entry_valid[index] && entry_unit[index] == lookup_unit;
  end

  always_comb begin
    free_found = 1'b0;
    free_index = 5'd0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        free_found = 1'b1;
        free_index = 5'(index);
      end
    end
  end

  assign allocate = lookup_valid & !(|unit_match) & free_found;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [27:0] stored_unit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
      end else if (allocate && free_index == 5'(index)) begin
        entry_valid[index] <= 1'b1;
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate && free_index == 5'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_unit <= lookup_unit;
    end

    assign entry_unit[index] = stored_unit;
  end

endmodule
