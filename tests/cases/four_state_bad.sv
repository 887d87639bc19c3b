// the free event has no reset and is only ever set, so it stays unknown after reset
module merge_slice (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       disp_valid,
  input  logic       disp_close,
  output logic       flash_ready,
  output logic       flash_gen,
  output logic       flash_rd_cmd_valid,
  output logic       flash_ret_ready,
  output logic       flash_prog_cmd_valid,
  output logic       flash_prog_valid,
  output logic       bist_res_valid,
  output logic       evt_ready,
  output logic       evt_free_valid,
  output logic       evt_err_valid,
  output logic       evt_prog_valid,
  output logic       evt_write_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flash_ready <= 1'b0;
      evt_ready <= 1'b0;
    end else begin
      flash_ready <= 1'b1;
      evt_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid && disp_close) begin
      evt_free_valid <= 1'b1;
    end
  end

  assign flash_gen = 1'b0;
  assign flash_rd_cmd_valid = 1'b0;
  assign flash_ret_ready = flash_ready;
  assign flash_prog_cmd_valid = 1'b0;
  assign flash_prog_valid = 1'b0;
  assign bist_res_valid = 1'b0;
  assign evt_err_valid = 1'b0;
  assign evt_prog_valid = 1'b0;
  assign evt_write_valid = 1'b0;

endmodule
