module dispatch_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [1:0]  beat_bank,
  input  logic [4:0]  beat_entry,
  input  logic [27:0] beat_unit,
  input  logic [63:0] beat_data,
  input  logic        beat_sos,
  input  logic        beat_eos,
  input  logic [31:0] beat_crc,
  input  logic [2:0]  beat_sector,
  input  logic        close_valid,
  input  logic [1:0]  close_bank,
  input  logic [4:0]  close_entry,
  input  logic [27:0] close_unit,

  input  logic        check_host,
  input  logic        check_flash,

  input  logic        bist_en,
  input  logic        bist_op_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_bg,
  input  logic        bist_inv,

  output logic        disp_valid,
  output logic        disp_close,
  output logic [63:0] disp_data,
  output logic        disp_sos,
  output logic        disp_eos,
  output logic [31:0] disp_crc,
  output logic [2:0]  disp_sector,
  output logic [1:0]  disp_bank,
  output logic [4:0]  disp_entry,
  output logic [27:0] disp_unit,
  output logic        cfg_check_host,
  output logic        cfg_check_flash,
  output logic        slice_bist_en,
  output logic        slice_bist_op_valid,
  output logic        slice_bist_write,
  output logic [8:0]  slice_bist_addr,
  output logic [1:0]  slice_bist_bg,
  output logic        slice_bist_inv
);

  logic fields_clk;

  // stage 4, above the slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      disp_close <= 1'b0;
    end else begin
      disp_valid <= beat_valid | close_valid;
      disp_close <= close_valid;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (beat_valid | close_valid),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_sos    <= 1'b0;
      disp_eos    <= 1'b0;
      disp_sector <= 3'd0;
      disp_bank   <= 2'd0;
      disp_entry  <= 5'd0;
    end else begin
      disp_sos    <= beat_sos & !close_valid;
      disp_eos    <= beat_eos & !close_valid;
      disp_sector <= beat_sector;
      disp_bank   <= close_valid ? close_bank : beat_bank;
      disp_entry  <= close_valid ? close_entry : beat_entry;
    end
  end

  always_ff @(posedge fields_clk) begin
    disp_data <= beat_data;
    disp_crc  <= beat_crc;
    disp_unit <= close_valid ? close_unit : beat_unit;
  end

  // crc check settings, in step with the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_check_host  <= 1'b1;
      cfg_check_flash <= 1'b1;
    end else begin
      cfg_check_host  <= check_host;
      cfg_check_flash <= check_flash;
    end
  end

  // mbist broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_bist_en       <= 1'b0;
      slice_bist_op_valid <= 1'b0;
      slice_bist_write    <= 1'b0;
      slice_bist_addr     <= 9'd0;
      slice_bist_bg       <= 2'd0;
      slice_bist_inv      <= 1'b0;
    end else begin
      slice_bist_en       <= bist_en;
      slice_bist_op_valid <= bist_op_valid;
      slice_bist_write    <= bist_write;
      slice_bist_addr     <= bist_addr;
      slice_bist_bg       <= bist_bg;
      slice_bist_inv      <= bist_inv;
    end
  end

endmodule
