module slice_events #(
  parameter int BANKS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write_first,
  input  logic                  drain_start_valid,
  input  logic [1:0]            drain_start_bank,
  input  logic [BANKS-1:0][7:0] bank_error_mask,
  input  logic [BANKS-1:0][4:0] bank_entry,
  input  logic                  drain_done_valid,
  input  logic [1:0]            drain_done_bank,
  input  logic                  program_done_valid,
  input  logic [4:0]            program_done_entry,
  output logic                  evt_free_valid,
  output logic [1:0]            evt_free_bank,
  output logic                  evt_err_valid,
  output logic [4:0]            evt_err_entry,
  output logic                  evt_prog_valid,
  output logic [4:0]            evt_prog_entry,
  output logic                  evt_write_valid
);

  // no queue is needed, because each event has one source and one drain runs at a time
  logic [3:0][7:0] error_padded;
  logic [3:0][4:0] entry_padded;
  logic            bank_written;

  assign error_padded = 32'(bank_error_mask);
  assign entry_padded = 20'(bank_entry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_written <= 1'b0;
      evt_write_valid <= 1'b0;
      evt_free_valid <= 1'b0;
      evt_free_bank <= 2'd0;
      evt_err_valid <= 1'b0;
      evt_err_entry <= 5'd0;
      evt_prog_valid <= 1'b0;
      evt_prog_entry <= 5'd0;
    end else begin
      // the macro writes at the edge that loads evt_write_valid
      bank_written <= write_first;
      evt_write_valid <= bank_written;

      evt_free_valid <= drain_done_valid;
      if (drain_done_valid) begin
        evt_free_bank <= drain_done_bank;
      end

      // a marked unit is reported with its program command
      evt_err_valid <= drain_start_valid && error_padded[drain_start_bank] != 8'd0;
      if (drain_start_valid) begin
        evt_err_entry <= entry_padded[drain_start_bank];
      end

      evt_prog_valid <= program_done_valid;
      if (program_done_valid) begin
        evt_prog_entry <= program_done_entry;
      end
    end
  end

endmodule
