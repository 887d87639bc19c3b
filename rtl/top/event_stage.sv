module event_stage (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       evt_ready,
  input  logic       evt_free_valid,
  input  logic [1:0] evt_free_bank,
  input  logic       evt_err_valid,
  input  logic [4:0] evt_err_entry,
  input  logic       evt_prog_valid,
  input  logic [4:0] evt_prog_entry,
  input  logic       evt_write_valid,
  input  logic       bist_res_valid,
  input  logic [3:0] bist_res_fail,

  output logic       ready,
  output logic       free_valid,
  output logic [1:0] free_bank,
  output logic       error_valid,
  output logic [4:0] error_entry,
  output logic       prog_valid,
  output logic [4:0] prog_entry,
  output logic       write_valid,
  output logic       result_valid,
  output logic [3:0] result_fail
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      free_valid   <= 1'b0;
      free_bank    <= 2'd0;
      error_valid  <= 1'b0;
      error_entry  <= 5'd0;
      prog_valid   <= 1'b0;
      prog_entry   <= 5'd0;
      write_valid  <= 1'b0;
      result_valid <= 1'b0;
      result_fail  <= 4'd0;
    end else begin
      ready        <= evt_ready;
      free_valid   <= evt_free_valid;
      free_bank    <= evt_free_bank;
      error_valid  <= evt_err_valid;
      error_entry  <= evt_err_entry;
      prog_valid   <= evt_prog_valid;
      prog_entry   <= evt_prog_entry;
      write_valid  <= evt_write_valid;
      result_valid <= bist_res_valid;
      result_fail  <= bist_res_fail;
    end
  end

endmodule
