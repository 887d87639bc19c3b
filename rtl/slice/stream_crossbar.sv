module stream_crossbar #(
  parameter int BANKS = 4
) (
  input  logic                   fill_valid,
  input  logic [1:0]             fill_bank,
  input  logic [8:0]             fill_address,
  input  logic [63:0]            fill_data,
  input  logic                   merge_valid,
  input  logic [1:0]             merge_bank,
  input  logic [8:0]             merge_address,
  input  logic [63:0]            merge_data,
  input  logic                   drain_valid,
  input  logic [1:0]             drain_bank,
  input  logic [8:0]             drain_address,
  input  logic [BANKS-1:0][63:0] bank_read_data,
  output logic [BANKS-1:0]       bank_valid,
  output logic [BANKS-1:0]       bank_write,
  output logic [BANKS-1:0][8:0]  bank_address,
  output logic [BANKS-1:0][63:0] bank_data,
  output logic [63:0]            drain_data
);

  // streams to banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic fill_hit;
    logic merge_hit;
    logic drain_hit;

    assign fill_hit = fill_valid && fill_bank == 2'(b);
    assign merge_hit = merge_valid && merge_bank == 2'(b);
    assign drain_hit = drain_valid && drain_bank == 2'(b);

    assign bank_valid[b] = fill_hit || merge_hit || drain_hit;
    assign bank_write[b] = fill_hit || merge_hit;
    assign bank_address[b] = fill_hit ? fill_address : merge_hit ? merge_address : drain_address;
    assign bank_data[b] = fill_hit ? fill_data : merge_data;
  end

  // drain read data
  always_comb begin
    drain_data = bank_read_data[0];
    for (int b = 1; b < BANKS; b++) begin
      if (drain_bank == 2'(b)) begin
        drain_data = bank_read_data[b];
      end
    end
  end

endmodule
