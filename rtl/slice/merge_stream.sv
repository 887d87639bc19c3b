module merge_stream #(
  parameter int BANKS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  port_open,
  input  logic                  generation,
  input  logic                  flash_ret_valid,
  input  logic [63:0]           flash_ret_data,
  input  logic                  flash_ret_sos,
  input  logic                  flash_ret_eos,
  input  logic [2:0]            flash_ret_sector,
  input  logic [7:0]            flash_ret_tag,
  input  logic [31:0]           flash_ret_crc,
  input  logic                  cfg_check_flash,
  input  logic [BANKS-1:0]      bank_merging,
  input  logic [BANKS-1:0][4:0] bank_entry,
  input  logic [BANKS-1:0][7:0] bank_valid_mask,
  output logic                  check_valid,
  output logic [1:0]            check_bank,
  output logic [2:0]            check_sector,
  output logic                  check_error,
  output logic                  write_valid,
  output logic [1:0]            write_bank,
  output logic [8:0]            write_address,
  output logic [63:0]           write_data
);

  logic            return_valid;
  logic [63:0]     return_data;
  logic            return_sos;
  logic            return_eos;
  logic [2:0]      return_sector;
  logic [7:0]      return_tag;
  logic [31:0]     return_crc;
  logic            check_flash;
  logic            port_clk;
  logic            write_clk;
  logic [3:0]      merging_padded;
  logic [3:0][4:0] entry_padded;
  logic [3:0][7:0] valid_padded;
  logic [1:0]      tag_bank;
  logic            tag_current;
  logic            tag_waiting;
  logic            tag_entry;
  logic [3:0][7:0] received;
  logic            tag_repeat;
  logic            accepted;
  logic            host_wrote;
  logic [5:0]      beat_index;
  logic [5:0]      next_index;
  logic [31:0]     crc_state;
  logic [31:0]     crc_seed;
  logic [31:0]     crc_next;
  logic            final_valid;
  logic [1:0]      final_bank;
  logic [2:0]      final_sector;
  logic            final_check;
  logic [31:0]     final_crc;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      check_flash <= 1'b1;
    end else begin
      return_valid <= flash_ret_valid;
      check_flash <= cfg_check_flash;
    end
  end

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (flash_ret_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    return_data <= flash_ret_data;
    return_sos <= flash_ret_sos;
    return_eos <= flash_ret_eos;
    return_sector <= flash_ret_sector;
    return_tag <= flash_ret_tag;
    return_crc <= flash_ret_crc;
  end

  // returns with a stale tag are taken and dropped
  assign merging_padded = 4'(bank_merging);
  assign entry_padded = 20'(bank_entry);
  assign valid_padded = 32'(bank_valid_mask);
  assign tag_bank = return_tag[1:0];
  assign tag_current = return_tag[7] == generation;
  assign tag_waiting = merging_padded[tag_bank];
  assign tag_entry = entry_padded[tag_bank] == return_tag[6:2];
  assign tag_repeat = received[tag_bank][return_sector];
  assign accepted = return_valid && port_open && tag_current && tag_waiting && tag_entry && !tag_repeat;
  assign host_wrote = valid_padded[tag_bank][return_sector];
  assign beat_index = return_sos ? 6'd0 : next_index;

  // a bank stays in MERGE until the check of its eighth sector lands, two cycles after the last
  // beat. a later copy of a sector under the same tag is dropped there, not written to the bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (!merging_padded[b]) begin
          received[b] <= 8'd0;
        end else if (accepted && return_eos && tag_bank == 2'(b)) begin
          received[b][return_sector] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 6'd0;
    end else if (accepted) begin
      next_index <= beat_index + 6'd1;
    end
  end

  // bank write stage, only for sectors that the host did not write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accepted && !host_wrote;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (accepted && !host_wrote),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= tag_bank;
    write_address <= {return_sector, beat_index};
    write_data <= return_data;
  end

  // flash crc check, on every returned sector
  assign crc_seed = return_sos ? 32'hFFFFFFFF : crc_state;

  crc32_beat u_crc (
    .crc_in  (crc_seed),
    .data    (return_data),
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
      if (accepted) begin
        crc_state <= crc_next;
      end
      final_valid <= accepted && return_eos;
      if (accepted && return_eos) begin
        final_bank <= tag_bank;
        final_sector <= return_sector;
        final_check <= check_flash;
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
    if (accepted && return_eos) begin
      final_crc <= return_crc;
    end
  end

endmodule
