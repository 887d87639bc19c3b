module merge_slice #(
  parameter int BANKS = merge_pkg::BANKS
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        flash_ready,
  output logic        flash_gen,
  input  logic        flash_rd_credit_valid,
  input  logic        flash_rd_credit_gen,
  output logic        flash_rd_cmd_valid,
  output logic [27:0] flash_rd_cmd_unit,
  output logic [7:0]  flash_rd_cmd_tag,
  input  logic        flash_ret_valid,
  output logic        flash_ret_ready,
  input  logic [63:0] flash_ret_data,
  input  logic        flash_ret_sos,
  input  logic        flash_ret_eos,
  input  logic [2:0]  flash_ret_sector,
  input  logic [7:0]  flash_ret_tag,
  input  logic [31:0] flash_ret_crc,
  input  logic        flash_prog_credit_valid,
  input  logic        flash_prog_credit_init,
  input  logic [7:0]  flash_prog_credit_tag,
  output logic        flash_prog_cmd_valid,
  output logic [27:0] flash_prog_cmd_unit,
  output logic [7:0]  flash_prog_cmd_tag,
  output logic        flash_prog_valid,
  input  logic        flash_prog_ready,
  output logic [63:0] flash_prog_data,
  output logic        flash_prog_sos,
  output logic        flash_prog_eos,
  output logic [2:0]  flash_prog_sector,
  output logic [31:0] flash_prog_crc,

  input  logic        disp_valid,
  input  logic        disp_close,
  input  logic [63:0] disp_data,
  input  logic        disp_sos,
  input  logic        disp_eos,
  input  logic [31:0] disp_crc,
  input  logic [2:0]  disp_sector,
  input  logic [1:0]  disp_bank,
  input  logic [4:0]  disp_entry,
  input  logic [27:0] disp_unit,
  input  logic        cfg_check_host,
  input  logic        cfg_check_flash,
  input  logic        bist_en,
  input  logic        bist_op_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_bg,
  input  logic        bist_inv,
  output logic        bist_res_valid,
  output logic [3:0]  bist_res_fail,
  output logic        evt_ready,
  output logic        evt_free_valid,
  output logic [1:0]  evt_free_bank,
  output logic        evt_err_valid,
  output logic [4:0]  evt_err_entry,
  output logic        evt_prog_valid,
  output logic [4:0]  evt_prog_entry,
  output logic        evt_write_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic rst_n_sync;
  logic started;
  logic port_open;
  logic generation;

  logic        fill_beat_valid;
  logic        fill_close_valid;
  logic [1:0]  fill_close_bank;
  logic [1:0]  fill_beat_bank;
  logic [2:0]  fill_beat_sector;
  logic [4:0]  fill_beat_entry;
  logic [27:0] fill_beat_unit;
  logic        host_check_valid;
  logic [1:0]  host_check_bank;
  logic [2:0]  host_check_sector;
  logic        host_check_error;
  logic        fill_write_valid;
  logic        fill_write_first;
  logic [1:0]  fill_write_bank;
  logic [8:0]  fill_write_address;
  logic [63:0] fill_write_data;

  logic        flash_check_valid;
  logic [1:0]  flash_check_bank;
  logic [2:0]  flash_check_sector;
  logic        flash_check_error;
  logic        merge_write_valid;
  logic [1:0]  merge_write_bank;
  logic [8:0]  merge_write_address;
  logic [63:0] merge_write_data;

  logic        read_sent_valid;
  logic [1:0]  read_sent_bank;
  logic        drain_start_valid;
  logic [1:0]  drain_start_bank;
  logic        program_done_valid;
  logic [4:0]  program_done_entry;
  logic        drain_active;
  logic        drain_read_valid;
  logic [1:0]  drain_read_bank;
  logic [8:0]  drain_read_address;
  logic [63:0] drain_read_data;
  logic        drain_done_valid;
  logic [1:0]  drain_done_bank;

  logic [BANKS-1:0]       bank_open;
  logic [BANKS-1:0]       bank_fetching;
  logic [BANKS-1:0]       bank_merging;
  logic [BANKS-1:0]       bank_draining;
  logic [BANKS-1:0][7:0]  bank_valid_mask;
  logic [BANKS-1:0][7:0]  bank_error_mask;
  logic [BANKS-1:0][4:0]  bank_entry;
  logic [BANKS-1:0][27:0] bank_unit;
  logic [BANKS-1:0]       bank_access_valid;
  logic [BANKS-1:0]       bank_access_write;
  logic [BANKS-1:0][8:0]  bank_access_address;
  logic [BANKS-1:0][63:0] bank_access_data;
  logic [BANKS-1:0][63:0] bank_read_data;

  logic       test_enable;
  logic       test_valid;
  logic       test_write;
  logic [8:0] test_address;
  logic [1:0] test_pattern;

  // reset and ready
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_sync)
  );

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      started <= 1'b0;
      flash_ready <= 1'b0;
      flash_ret_ready <= 1'b0;
      evt_ready <= 1'b0;
      port_open <= 1'b0;
    end else begin
      started <= 1'b1;
      flash_ready <= started;
      flash_ret_ready <= started;
      evt_ready <= started;
      port_open <= flash_ready;
    end
  end

  // generation has no reset and toggles as the slice becomes ready. An unknown start takes
  // the else branch, which resolves it in four-state simulation.
  always_ff @(posedge clk) begin
    if (started && !flash_ready) begin
      if (generation) begin
        generation <= 1'b0;
      end else begin
        generation <= 1'b1;
      end
    end
  end

  assign flash_gen = generation;

  // host stream
  fill_stream #(
    .BANKS (BANKS)
  ) u_fill (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .port_open      (port_open),
    .disp_valid     (disp_valid),
    .disp_close     (disp_close),
    .disp_data      (disp_data),
    .disp_sos       (disp_sos),
    .disp_eos       (disp_eos),
    .disp_crc       (disp_crc),
    .disp_sector    (disp_sector),
    .disp_bank      (disp_bank),
    .disp_entry     (disp_entry),
    .disp_unit      (disp_unit),
    .cfg_check_host (cfg_check_host),
    .bank_open      (bank_open),
    .beat_valid     (fill_beat_valid),
    .close_valid    (fill_close_valid),
    .close_bank     (fill_close_bank),
    .beat_bank      (fill_beat_bank),
    .beat_sector    (fill_beat_sector),
    .beat_entry     (fill_beat_entry),
    .beat_unit      (fill_beat_unit),
    .check_valid    (host_check_valid),
    .check_bank     (host_check_bank),
    .check_sector   (host_check_sector),
    .check_error    (host_check_error),
    .write_valid    (fill_write_valid),
    .write_first    (fill_write_first),
    .write_bank     (fill_write_bank),
    .write_address  (fill_write_address),
    .write_data     (fill_write_data)
  );

  // flash return stream
  merge_stream #(
    .BANKS (BANKS)
  ) u_merge (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .port_open        (port_open),
    .generation       (generation),
    .flash_ret_valid  (flash_ret_valid),
    .flash_ret_data   (flash_ret_data),
    .flash_ret_sos    (flash_ret_sos),
    .flash_ret_eos    (flash_ret_eos),
    .flash_ret_sector (flash_ret_sector),
    .flash_ret_tag    (flash_ret_tag),
    .flash_ret_crc    (flash_ret_crc),
    .cfg_check_flash  (cfg_check_flash),
    .bank_merging     (bank_merging),
    .bank_entry       (bank_entry),
    .bank_valid_mask  (bank_valid_mask),
    .check_valid      (flash_check_valid),
    .check_bank       (flash_check_bank),
    .check_sector     (flash_check_sector),
    .check_error      (flash_check_error),
    .write_valid      (merge_write_valid),
    .write_bank       (merge_write_bank),
    .write_address    (merge_write_address),
    .write_data       (merge_write_data)
  );

  // bank sequencers
  for (genvar b = 0; b < BANKS; b++) begin : g_sequencer
    bank_sequencer #(
      .BANK (2'(b))
    ) u_sequencer (
      .clk                (clk),
      .rst_n              (rst_n_sync),
      .scan_en            (scan_en),
      .fill_valid         (fill_beat_valid),
      .fill_bank          (fill_beat_bank),
      .fill_sector        (fill_beat_sector),
      .fill_entry         (fill_beat_entry),
      .fill_unit          (fill_beat_unit),
      .close_valid        (fill_close_valid),
      .close_bank         (fill_close_bank),
      .host_check_valid   (host_check_valid),
      .host_check_bank    (host_check_bank),
      .host_check_sector  (host_check_sector),
      .host_check_error   (host_check_error),
      .read_sent_valid    (read_sent_valid),
      .read_sent_bank     (read_sent_bank),
      .flash_check_valid  (flash_check_valid),
      .flash_check_bank   (flash_check_bank),
      .flash_check_sector (flash_check_sector),
      .flash_check_error  (flash_check_error),
      .drain_done_valid   (drain_done_valid),
      .drain_done_bank    (drain_done_bank),
      .open               (bank_open[b]),
      .fetching           (bank_fetching[b]),
      .merging            (bank_merging[b]),
      .draining           (bank_draining[b]),
      .valid_mask         (bank_valid_mask[b]),
      .error_mask         (bank_error_mask[b]),
      .entry              (bank_entry[b]),
      .unit               (bank_unit[b])
    );
  end

  // crossbar
  stream_crossbar #(
    .BANKS (BANKS)
  ) u_crossbar (
    .fill_valid     (fill_write_valid),
    .fill_bank      (fill_write_bank),
    .fill_address   (fill_write_address),
    .fill_data      (fill_write_data),
    .merge_valid    (merge_write_valid),
    .merge_bank     (merge_write_bank),
    .merge_address  (merge_write_address),
    .merge_data     (merge_write_data),
    .drain_valid    (drain_read_valid),
    .drain_bank     (drain_read_bank),
    .drain_address  (drain_read_address),
    .bank_read_data (bank_read_data),
    .bank_valid     (bank_access_valid),
    .bank_write     (bank_access_write),
    .bank_address   (bank_access_address),
    .bank_data      (bank_access_data),
    .drain_data     (drain_read_data)
  );

  // banks
  merge_sram u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .access_valid   (bank_access_valid[0]),
    .access_write   (bank_access_write[0]),
    .access_address (bank_access_address[0]),
    .access_data    (bank_access_data[0]),
    .bist_enable    (test_enable),
    .bist_valid     (test_valid),
    .bist_write     (test_write),
    .bist_address   (test_address),
    .bist_pattern   (test_pattern),
    .read_data      (bank_read_data[0])
  );

  merge_sram u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .access_valid   (bank_access_valid[1]),
    .access_write   (bank_access_write[1]),
    .access_address (bank_access_address[1]),
    .access_data    (bank_access_data[1]),
    .bist_enable    (test_enable),
    .bist_valid     (test_valid),
    .bist_write     (test_write),
    .bist_address   (test_address),
    .bist_pattern   (test_pattern),
    .read_data      (bank_read_data[1])
  );

  if (BANKS > 2) begin : g_bank2
    merge_sram u_bank2 (
      .clk            (clk),
      .rst_n          (rst_n_sync),
      .scan_en        (scan_en),
      .access_valid   (bank_access_valid[2]),
      .access_write   (bank_access_write[2]),
      .access_address (bank_access_address[2]),
      .access_data    (bank_access_data[2]),
      .bist_enable    (test_enable),
      .bist_valid     (test_valid),
      .bist_write     (test_write),
      .bist_address   (test_address),
      .bist_pattern   (test_pattern),
      .read_data      (bank_read_data[2])
    );
  end

  if (BANKS > 3) begin : g_bank3
    merge_sram u_bank3 (
      .clk            (clk),
      .rst_n          (rst_n_sync),
      .scan_en        (scan_en),
      .access_valid   (bank_access_valid[3]),
      .access_write   (bank_access_write[3]),
      .access_address (bank_access_address[3]),
      .access_data    (bank_access_data[3]),
      .bist_enable    (test_enable),
      .bist_valid     (test_valid),
      .bist_write     (test_write),
      .bist_address   (test_address),
      .bist_pattern   (test_pattern),
      .read_data      (bank_read_data[3])
    );
  end

  // flash commands and credits
  flash_queues #(
    .BANKS (BANKS)
  ) u_queues (
    .clk                     (clk),
    .rst_n                   (rst_n_sync),
    .port_open               (port_open),
    .generation              (generation),
    .flash_rd_credit_valid   (flash_rd_credit_valid),
    .flash_rd_credit_gen     (flash_rd_credit_gen),
    .flash_prog_credit_valid (flash_prog_credit_valid),
    .flash_prog_credit_init  (flash_prog_credit_init),
    .flash_prog_credit_tag   (flash_prog_credit_tag),
    .bank_fetching           (bank_fetching),
    .bank_draining           (bank_draining),
    .bank_entry              (bank_entry),
    .bank_unit               (bank_unit),
    .drain_active            (drain_active),
    .flash_rd_cmd_valid      (flash_rd_cmd_valid),
    .flash_rd_cmd_unit       (flash_rd_cmd_unit),
    .flash_rd_cmd_tag        (flash_rd_cmd_tag),
    .flash_prog_cmd_valid    (flash_prog_cmd_valid),
    .flash_prog_cmd_unit     (flash_prog_cmd_unit),
    .flash_prog_cmd_tag      (flash_prog_cmd_tag),
    .read_sent_valid         (read_sent_valid),
    .read_sent_bank          (read_sent_bank),
    .drain_start_valid       (drain_start_valid),
    .drain_start_bank        (drain_start_bank),
    .program_done_valid      (program_done_valid),
    .program_done_entry      (program_done_entry)
  );

  // drain to the program port
  drain_stream #(
    .BANKS (BANKS)
  ) u_drain (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .start_valid       (drain_start_valid),
    .start_bank        (drain_start_bank),
    .bank_error_mask   (bank_error_mask),
    .read_data         (drain_read_data),
    .flash_prog_ready  (flash_prog_ready),
    .active            (drain_active),
    .read_valid        (drain_read_valid),
    .read_bank         (drain_read_bank),
    .read_address      (drain_read_address),
    .done_valid        (drain_done_valid),
    .done_bank         (drain_done_bank),
    .flash_prog_valid  (flash_prog_valid),
    .flash_prog_data   (flash_prog_data),
    .flash_prog_sos    (flash_prog_sos),
    .flash_prog_eos    (flash_prog_eos),
    .flash_prog_sector (flash_prog_sector),
    .flash_prog_crc    (flash_prog_crc)
  );

  // events
  slice_events #(
    .BANKS (BANKS)
  ) u_events (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .write_first        (fill_write_first),
    .drain_start_valid  (drain_start_valid),
    .drain_start_bank   (drain_start_bank),
    .bank_error_mask    (bank_error_mask),
    .bank_entry         (bank_entry),
    .drain_done_valid   (drain_done_valid),
    .drain_done_bank    (drain_done_bank),
    .program_done_valid (program_done_valid),
    .program_done_entry (program_done_entry),
    .evt_free_valid     (evt_free_valid),
    .evt_free_bank      (evt_free_bank),
    .evt_err_valid      (evt_err_valid),
    .evt_err_entry      (evt_err_entry),
    .evt_prog_valid     (evt_prog_valid),
    .evt_prog_entry     (evt_prog_entry),
    .evt_write_valid    (evt_write_valid)
  );

  // memory test
  bist_port #(
    .BANKS (BANKS)
  ) u_bist (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .port_open      (port_open),
    .bist_en        (bist_en),
    .bist_op_valid  (bist_op_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_inv       (bist_inv),
    .bank_read_data (bank_read_data),
    .test_enable    (test_enable),
    .test_valid     (test_valid),
    .test_write     (test_write),
    .test_address   (test_address),
    .test_pattern   (test_pattern),
    .bist_res_valid (bist_res_valid),
    .bist_res_fail  (bist_res_fail)
  );

  // the chains are stitched after synthesis
  assign scan_out = 4'd0;

  // one stream per bank in a cycle
  assert property (@(posedge clk) disable iff (!rst_n || !port_open)
    !(fill_write_valid && merge_write_valid && fill_write_bank == merge_write_bank));

  assert property (@(posedge clk) disable iff (!rst_n || !port_open)
    !(fill_write_valid && drain_read_valid && fill_write_bank == drain_read_bank));

  assert property (@(posedge clk) disable iff (!rst_n || !port_open)
    !(merge_write_valid && drain_read_valid && merge_write_bank == drain_read_bank));

endmodule
