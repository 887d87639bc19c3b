module fill_stream #(
  parameter int BANKS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_open,
  input  logic             disp_valid,
  input  logic             disp_close,
  input  logic [63:0]      disp_data,
  input  logic             disp_sos,
  input  logic             disp_eos,
  input  logic [31:0]      disp_crc,
  input  logic [2:0]       disp_sector,
  input  logic [1:0]       disp_bank,
  input  logic [4:0]       disp_entry,
  input  logic [27:0]      disp_unit,
  input  logic             cfg_check_host,
  input  logic [BANKS-1:0] bank_open,
  output logic             beat_valid,
  output logic             close_valid,
  output logic [1:0]       close_bank,
  output logic [1:0]       beat_bank,
  output logic [2:0]       beat_sector,
  output logic [4:0]       beat_entry,
  output logic [27:0]      beat_unit,
  output logic             check_valid,
  output logic [1:0]       check_bank,
  output logic [2:0]       check_sector,
  output logic             check_error,
  output logic             write_valid,
  output logic             write_first,
  output logic [1:0]       write_bank,
  output logic [8:0]       write_address,
  output logic [63:0]      write_data
);

  logic        dispatch_valid;
  logic        dispatch_close;
  logic [63:0] dispatch_data;
  logic        dispatch_sos;
  logic        dispatch_eos;
  logic [31:0] dispatch_crc;
  logic [2:0]  dispatch_sector;
  logic [1:0]  dispatch_bank;
  logic [4:0]  dispatch_entry;
  logic [27:0] dispatch_unit;
  logic        check_host;
  logic        port_clk;
  logic        write_clk;
  logic [3:0]  open_padded;
  logic [5:0]  beat_index;
  logic [5:0]  next_index;
  logic [31:0] crc_state;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;
  logic        final_valid;
  logic [1:0]  final_bank;
  logic [2:0]  final_sector;
  logic        final_check;
  logic [31:0] final_crc;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      check_host <= 1'b1;
    end else begin
      dispatch_valid <= disp_valid;
      check_host <= cfg_check_host;
    end
  end

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (disp_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    dispatch_close <= disp_close;
    dispatch_data <= disp_data;
    dispatch_sos <= disp_sos;
    dispatch_eos <= disp_eos;
    dispatch_crc <= disp_crc;
    dispatch_sector <= disp_sector;
    dispatch_bank <= disp_bank;
    dispatch_entry <= disp_entry;
    dispatch_unit <= disp_unit;
  end

  // beat decode
  assign open_padded = 4'(bank_open);
  assign beat_valid = dispatch_valid && port_open && !dispatch_close && open_padded[dispatch_bank];
  assign beat_bank = dispatch_bank;
  assign beat_sector = dispatch_sector;
  assign beat_entry = dispatch_entry;
  assign beat_unit = dispatch_unit;
  assign beat_index = dispatch_sos ? 6'd0 : next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 6'd0;
    end else if (beat_valid) begin
      next_index <= beat_index + 6'd1;
    end
  end

  // the close is delayed a cycle so that the check of the last sector lands first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_bank <= 2'd0;
    end else begin
      close_valid <= dispatch_valid && port_open && dispatch_close;
      close_bank <= dispatch_bank;
    end
  end

  // bank write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
    end else begin
      write_valid <= beat_valid;
      write_first <= beat_valid && dispatch_sos;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= dispatch_bank;
    write_address <= {dispatch_sector, beat_index};
    write_data <= dispatch_data;
  end

  // host crc check, under the setting that came with the sector's last beat
  assign crc_seed = dispatch_sos ? 32'hFFFFFFFF : crc_state;

  crc32_beat u_crc (
    .crc_in  (crc_seed),
    .data    (dispatch_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= 32'hFFFFFFFF;
      final_valid <= 1'b0;
      final_bank <= 2'd0;
      final_sector <= 3'd0;
      final_check <= 1'b1;
      check_valid <= 1'b0;
      check_bank <= 2'd0;
      check_sector <= 3'd0;
      check_error <= 1'b0;
    end else begin
      if (beat_valid) begin
        crc_state <= crc_next;
      end
      final_valid <= beat_valid && dispatch_eos;
      if (beat_valid && dispatch_eos) begin
        final_bank <= dispatch_bank;
        final_sector <= dispatch_sector;
        final_check <= check_host;
      end
      check_valid <= final_valid;
      if (final_valid) begin
        check_bank <= final_bank;
        check_sector <= final_sector;
        check_error <= final_check && ~crc_state != final_crc;
      end
    end
  end

  // the compare waits a cycle for timing
  always_ff @(posedge clk) begin
    if (beat_valid && dispatch_eos) begin
      final_crc <= dispatch_crc;
    end
  end

endmodule
