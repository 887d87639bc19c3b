module merge_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [63:0]  host_in_data,
  input  logic         host_in_sos,
  input  logic         host_in_eos,
  input  logic [47:0]  host_in_hdr,
  input  logic [31:0]  host_in_crc,
  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [7:0]   host_cpl_id,
  output logic [1:0]   host_cpl_status,
  output logic [63:0]  host_cpl_data,

  output logic         ch0_ready,
  output logic         ch0_gen,
  input  logic         ch0_rd_credit_valid,
  input  logic         ch0_rd_credit_gen,
  output logic         ch0_rd_cmd_valid,
  output logic [27:0]  ch0_rd_cmd_unit,
  output logic [7:0]   ch0_rd_cmd_tag,
  input  logic         ch0_ret_valid,
  output logic         ch0_ret_ready,
  input  logic [63:0]  ch0_ret_data,
  input  logic         ch0_ret_sos,
  input  logic         ch0_ret_eos,
  input  logic [2:0]   ch0_ret_sector,
  input  logic [7:0]   ch0_ret_tag,
  input  logic [31:0]  ch0_ret_crc,
  input  logic         ch0_prog_credit_valid,
  input  logic         ch0_prog_credit_init,
  input  logic [7:0]   ch0_prog_credit_tag,
  output logic         ch0_prog_cmd_valid,
  output logic [27:0]  ch0_prog_cmd_unit,
  output logic [7:0]   ch0_prog_cmd_tag,
  output logic         ch0_prog_valid,
  input  logic         ch0_prog_ready,
  output logic [63:0]  ch0_prog_data,
  output logic         ch0_prog_sos,
  output logic         ch0_prog_eos,
  output logic [2:0]   ch0_prog_sector,
  output logic [31:0]  ch0_prog_crc,

  output logic         ch1_ready,
  output logic         ch1_gen,
  input  logic         ch1_rd_credit_valid,
  input  logic         ch1_rd_credit_gen,
  output logic         ch1_rd_cmd_valid,
  output logic [27:0]  ch1_rd_cmd_unit,
  output logic [7:0]   ch1_rd_cmd_tag,
  input  logic         ch1_ret_valid,
  output logic         ch1_ret_ready,
  input  logic [63:0]  ch1_ret_data,
  input  logic         ch1_ret_sos,
  input  logic         ch1_ret_eos,
  input  logic [2:0]   ch1_ret_sector,
  input  logic [7:0]   ch1_ret_tag,
  input  logic [31:0]  ch1_ret_crc,
  input  logic         ch1_prog_credit_valid,
  input  logic         ch1_prog_credit_init,
  input  logic [7:0]   ch1_prog_credit_tag,
  output logic         ch1_prog_cmd_valid,
  output logic [27:0]  ch1_prog_cmd_unit,
  output logic [7:0]   ch1_prog_cmd_tag,
  output logic         ch1_prog_valid,
  input  logic         ch1_prog_ready,
  output logic [63:0]  ch1_prog_data,
  output logic         ch1_prog_sos,
  output logic         ch1_prog_eos,
  output logic [2:0]   ch1_prog_sector,
  output logic [31:0]  ch1_prog_crc,

  output logic         ch2_ready,
  output logic         ch2_gen,
  input  logic         ch2_rd_credit_valid,
  input  logic         ch2_rd_credit_gen,
  output logic         ch2_rd_cmd_valid,
  output logic [27:0]  ch2_rd_cmd_unit,
  output logic [7:0]   ch2_rd_cmd_tag,
  input  logic         ch2_ret_valid,
  output logic         ch2_ret_ready,
  input  logic [63:0]  ch2_ret_data,
  input  logic         ch2_ret_sos,
  input  logic         ch2_ret_eos,
  input  logic [2:0]   ch2_ret_sector,
  input  logic [7:0]   ch2_ret_tag,
  input  logic [31:0]  ch2_ret_crc,
  input  logic         ch2_prog_credit_valid,
  input  logic         ch2_prog_credit_init,
  input  logic [7:0]   ch2_prog_credit_tag,
  output logic         ch2_prog_cmd_valid,
  output logic [27:0]  ch2_prog_cmd_unit,
  output logic [7:0]   ch2_prog_cmd_tag,
  output logic         ch2_prog_valid,
  input  logic         ch2_prog_ready,
  output logic [63:0]  ch2_prog_data,
  output logic         ch2_prog_sos,
  output logic         ch2_prog_eos,
  output logic [2:0]   ch2_prog_sector,
  output logic [31:0]  ch2_prog_crc,

  output logic         ch3_ready,
  output logic         ch3_gen,
  input  logic         ch3_rd_credit_valid,
  input  logic         ch3_rd_credit_gen,
  output logic         ch3_rd_cmd_valid,
  output logic [27:0]  ch3_rd_cmd_unit,
  output logic [7:0]   ch3_rd_cmd_tag,
  input  logic         ch3_ret_valid,
  output logic         ch3_ret_ready,
  input  logic [63:0]  ch3_ret_data,
  input  logic         ch3_ret_sos,
  input  logic         ch3_ret_eos,
  input  logic [2:0]   ch3_ret_sector,
  input  logic [7:0]   ch3_ret_tag,
  input  logic [31:0]  ch3_ret_crc,
  input  logic         ch3_prog_credit_valid,
  input  logic         ch3_prog_credit_init,
  input  logic [7:0]   ch3_prog_credit_tag,
  output logic         ch3_prog_cmd_valid,
  output logic [27:0]  ch3_prog_cmd_unit,
  output logic [7:0]   ch3_prog_cmd_tag,
  output logic         ch3_prog_valid,
  input  logic         ch3_prog_ready,
  output logic [63:0]  ch3_prog_data,
  output logic         ch3_prog_sos,
  output logic         ch3_prog_eos,
  output logic [2:0]   ch3_prog_sector,
  output logic [31:0]  ch3_prog_crc,

  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  localparam int BANKS = merge_pkg::BANKS;

  logic                   core_rst_n;

  logic                   head_valid;
  logic                   head_config;
  logic                   head_config_write;
  logic [63:0]            head_data;
  logic                   head_sos;
  logic                   head_eos;
  logic [31:0]            head_crc;
  logic                   head_first;
  logic                   head_last;
  logic [2:0]             head_sector;
  logic [7:0]             head_id;
  logic [27:0]            head_unit;
  logic [7:0]             head_stamp;
  logic                   head_late;
  logic                   head_take;
  logic                   dropped_packet;
  logic [7:0]             cycle_count;

  logic                   beat_go;
  logic [1:0]             beat_bank;
  logic [4:0]             beat_entry;
  logic [27:0]            beat_unit;
  logic                   close_go;
  logic [1:0]             close_bank;
  logic [4:0]             close_entry;
  logic [27:0]            close_unit;
  logic                   allocate;
  logic                   config_request;
  logic                   write_open;
  logic [31:0]            complete_ready;
  logic [31:0]            entry_error;
  logic [31:0][7:0]       entry_id;
  logic [5:0]             entries_used;
  logic                   table_empty;

  logic [3:0]             bank_available;
  logic [3:0][1:0]        bank_pick;
  logic [15:0]            banks_busy;
  logic                   banks_idle;
  logic [3:0]             stage_beat_valid;
  logic [1:0]             stage_beat_bank;
  logic [4:0]             stage_beat_entry;
  logic [27:0]            stage_beat_unit;
  logic [63:0]            stage_beat_data;
  logic                   stage_beat_sos;
  logic                   stage_beat_eos;
  logic [31:0]            stage_beat_crc;
  logic [2:0]             stage_beat_sector;
  logic [3:0]             stage_close_valid;
  logic [1:0]             stage_close_bank;
  logic [4:0]             stage_close_entry;
  logic [27:0]            stage_close_unit;

  logic [1:0]             answer_status;
  logic [63:0]            answer_data;
  logic                   check_host;
  logic                   check_flash;
  logic                   config_slot_free;
  logic                   post_valid;
  logic [4:0]             post_entry;
  logic                   release_valid;
  logic [4:0]             release_entry;
  logic [31:0]            writes;
  logic [31:0]            errors;

  logic                   start_toggle;
  logic [2:0]             start_algorithm;
  logic [1:0]             start_background;
  logic                   start_seen;
  logic                   mbist_hold;
  logic                   host_closed;
  logic                   mbist_busy;
  logic                   mbist_done;
  logic [29:0]            mbist_result;
  logic                   mbist_en;
  logic                   mbist_op_valid;
  logic                   mbist_op_write;
  logic [8:0]             mbist_op_addr;
  logic [1:0]             mbist_op_bg;
  logic                   mbist_op_inv;

  logic [3:0]             disp_valid;
  logic [3:0]             disp_close;
  logic [3:0][63:0]       disp_data;
  logic [3:0]             disp_sos;
  logic [3:0]             disp_eos;
  logic [3:0][31:0]       disp_crc;
  logic [3:0][2:0]        disp_sector;
  logic [3:0][1:0]        disp_bank;
  logic [3:0][4:0]        disp_entry;
  logic [3:0][27:0]       disp_unit;
  logic [3:0]             cfg_check_host;
  logic [3:0]             cfg_check_flash;
  logic [3:0]             bist_en;
  logic [3:0]             bist_op_valid;
  logic [3:0]             bist_write;
  logic [3:0][8:0]        bist_addr;
  logic [3:0][1:0]        bist_bg;
  logic [3:0]             bist_inv;
  logic [3:0]             bist_res_valid;
  logic [3:0][3:0]        bist_res_fail;
  logic [3:0]             evt_ready;
  logic [3:0]             evt_free_valid;
  logic [3:0][1:0]        evt_free_bank;
  logic [3:0]             evt_err_valid;
  logic [3:0][4:0]        evt_err_entry;
  logic [3:0]             evt_prog_valid;
  logic [3:0][4:0]        evt_prog_entry;
  logic [3:0]             evt_write_valid;
  logic [3:0][3:0]        slice_scan_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][3:0]        slice_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  logic [3:0]             slice_ready;
  logic [3:0]             free_valid;
  logic [3:0][1:0]        free_bank;
  logic [3:0]             error_valid;
  logic [3:0][4:0]        error_entry;
  logic [3:0]             prog_valid;
  logic [3:0][4:0]        prog_entry;
  logic [3:0]             write_valid;
  logic [3:0]             result_valid;
  logic [3:0][3:0]        result_fail;
  logic                   slices_ready;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  assign slices_ready = &slice_ready;

  // the flow stitches the chains and drives these
  assign scan_out = 21'd0;

  // each slice's four chains enter through a lockup latch; the flow places it beside the slice's pin
  scan_lockup u_scan_lockup_0 (
    .clk (clk),
    .d   (scan_in[0]),
    .q   (slice_scan_in[0][0])
  );

  scan_lockup u_scan_lockup_1 (
    .clk (clk),
    .d   (scan_in[1]),
    .q   (slice_scan_in[0][1])
  );

  scan_lockup u_scan_lockup_2 (
    .clk (clk),
    .d   (scan_in[2]),
    .q   (slice_scan_in[0][2])
  );

  scan_lockup u_scan_lockup_3 (
    .clk (clk),
    .d   (scan_in[3]),
    .q   (slice_scan_in[0][3])
  );

  scan_lockup u_scan_lockup_4 (
    .clk (clk),
    .d   (scan_in[4]),
    .q   (slice_scan_in[1][0])
  );

  scan_lockup u_scan_lockup_5 (
    .clk (clk),
    .d   (scan_in[5]),
    .q   (slice_scan_in[1][1])
  );

  scan_lockup u_scan_lockup_6 (
    .clk (clk),
    .d   (scan_in[6]),
    .q   (slice_scan_in[1][2])
  );

  scan_lockup u_scan_lockup_7 (
    .clk (clk),
    .d   (scan_in[7]),
    .q   (slice_scan_in[1][3])
  );

  scan_lockup u_scan_lockup_8 (
    .clk (clk),
    .d   (scan_in[8]),
    .q   (slice_scan_in[2][0])
  );

  scan_lockup u_scan_lockup_9 (
    .clk (clk),
    .d   (scan_in[9]),
    .q   (slice_scan_in[2][1])
  );

  scan_lockup u_scan_lockup_10 (
    .clk (clk),
    .d   (scan_in[10]),
    .q   (slice_scan_in[2][2])
  );

  scan_lockup u_scan_lockup_11 (
    .clk (clk),
    .d   (scan_in[11]),
    .q   (slice_scan_in[2][3])
  );

  scan_lockup u_scan_lockup_12 (
    .clk (clk),
    .d   (scan_in[12]),
    .q   (slice_scan_in[3][0])
  );

  scan_lockup u_scan_lockup_13 (
    .clk (clk),
    .d   (scan_in[13]),
    .q   (slice_scan_in[3][1])
  );

  scan_lockup u_scan_lockup_14 (
    .clk (clk),
    .d   (scan_in[14]),
    .q   (slice_scan_in[3][2])
  );

  scan_lockup u_scan_lockup_15 (
    .clk (clk),
    .d   (scan_in[15]),
    .q   (slice_scan_in[3][3])
  );

  host_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .host_in_valid     (host_in_valid),
    .host_in_ready     (host_in_ready),
    .host_in_data      (host_in_data),
    .host_in_sos       (host_in_sos),
    .host_in_eos       (host_in_eos),
    .host_in_hdr       (host_in_hdr),
    .host_in_crc       (host_in_crc),
    .slices_ready      (slices_ready),
    .cycle_count       (cycle_count),
    .head_valid        (head_valid),
    .head_config       (head_config),
    .head_config_write (head_config_write),
    .head_data         (head_data),
    .head_sos          (head_sos),
    .head_eos          (head_eos),
    .head_crc          (head_crc),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_sector       (head_sector),
    .head_id           (head_id),
    .head_unit         (head_unit),
    .head_stamp        (head_stamp),
    .head_late         (head_late),
    .head_take         (head_take),
    .dropped_packet    (dropped_packet)
  );

  hazard_table u_hazard (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_valid       (head_valid),
    .head_config      (head_config),
    .head_sos         (head_sos),
    .head_eos         (head_eos),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_id          (head_id),
    .head_unit        (head_unit),
    .head_take        (head_take),
    .slices_ready     (slices_ready),
    .mbist_hold       (mbist_hold),
    .config_slot_free (config_slot_free),
    .bank_available   (bank_available),
    .bank_pick        (bank_pick),
    .beat_go          (beat_go),
    .beat_bank        (beat_bank),
    .beat_entry       (beat_entry),
    .beat_unit        (beat_unit),
    .close_go         (close_go),
    .close_bank       (close_bank),
    .close_entry      (close_entry),
    .close_unit       (close_unit),
    .allocate         (allocate),
    .config_request   (config_request),
    .write_open       (write_open),
    .prog_valid       (prog_valid),
    .prog_entry       (prog_entry),
    .error_valid      (error_valid),
    .error_entry      (error_entry),
    .post_valid       (post_valid),
    .post_entry       (post_entry),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .complete_ready   (complete_ready),
    .entry_error      (entry_error),
    .entry_id         (entry_id),
    .entries_used     (entries_used),
    .table_empty      (table_empty)
  );

  dispatch #(
    .BANKS (BANKS)
  ) u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .allocate          (allocate),
    .beat_go           (beat_go),
    .beat_bank         (beat_bank),
    .beat_entry        (beat_entry),
    .beat_unit         (beat_unit),
    .beat_data         (head_data),
    .beat_sos          (head_sos),
    .beat_eos          (head_eos),
    .beat_crc          (head_crc),
    .beat_sector       (head_sector),
    .close_go          (close_go),
    .close_bank        (close_bank),
    .close_entry       (close_entry),
    .close_unit        (close_unit),
    .free_valid        (free_valid),
    .free_bank         (free_bank),
    .bank_available    (bank_available),
    .bank_pick         (bank_pick),
    .banks_busy        (banks_busy),
    .banks_idle        (banks_idle),
    .stage_beat_valid  (stage_beat_valid),
    .stage_beat_bank   (stage_beat_bank),
    .stage_beat_entry  (stage_beat_entry),
    .stage_beat_unit   (stage_beat_unit),
    .stage_beat_data   (stage_beat_data),
    .stage_beat_sos    (stage_beat_sos),
    .stage_beat_eos    (stage_beat_eos),
    .stage_beat_crc    (stage_beat_crc),
    .stage_beat_sector (stage_beat_sector),
    .stage_close_valid (stage_close_valid),
    .stage_close_bank  (stage_close_bank),
    .stage_close_entry (stage_close_entry),
    .stage_close_unit  (stage_close_unit)
  );

  config_registers u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (config_request),
    .request_write   (head_config_write),
    .request_address (head_unit[7:0]),
    .request_data    (head_data[1:0]),
    .answer_status   (answer_status),
    .answer_data     (answer_data),
    .entries_used    (entries_used),
    .banks_busy      (banks_busy),
    .mbist_active    (mbist_hold),
    .host_closed     (host_closed),
    .writes          (writes),
    .errors          (errors),
    .dropped_packet  (dropped_packet),
    .sector_dispatch (beat_go & head_sos),
    .sector_slice    (beat_unit[1:0]),
    .sector_stamp    (head_stamp),
    .sector_late     (head_late),
    .sector_written  (write_valid),
    .cycle_count     (cycle_count),
    .check_host      (check_host),
    .check_flash     (check_flash)
  );

  completion u_completion (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .complete_ready   (complete_ready),
    .entry_error      (entry_error),
    .entry_id         (entry_id),
    .post_valid       (post_valid),
    .post_entry       (post_entry),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .config_request   (config_request),
    .config_id        (head_id),
    .config_status    (answer_status),
    .config_data      (answer_data),
    .config_slot_free (config_slot_free),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_ready   (host_cpl_ready),
    .host_cpl_id      (host_cpl_id),
    .host_cpl_status  (host_cpl_status),
    .host_cpl_data    (host_cpl_data),
    .writes           (writes),
    .errors           (errors)
  );

  mbist_controller #(
    .BANKS (BANKS)
  ) u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start_toggle     (start_toggle),
    .start_algorithm  (start_algorithm),
    .start_background (start_background),
    .start_seen       (start_seen),
    .write_open       (write_open),
    .table_empty      (table_empty),
    .banks_idle       (banks_idle),
    .hold             (mbist_hold),
    .host_closed      (host_closed),
    .bist_en          (mbist_en),
    .op_valid         (mbist_op_valid),
    .op_write         (mbist_op_write),
    .op_addr          (mbist_op_addr),
    .op_bg            (mbist_op_bg),
    .op_inv           (mbist_op_inv),
    .result_valid     (result_valid),
    .result_fail      (result_fail),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .result           (mbist_result)
  );

  tap_controller u_tap (
    .jtag_tck         (jtag_tck),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_trst_n      (jtag_trst_n),
    .jtag_tdo         (jtag_tdo),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .start_toggle     (start_toggle),
    .start_algorithm  (start_algorithm),
    .start_background (start_background),
    .start_seen       (start_seen),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_result     (mbist_result)
  );

  // register groups above each slice
  dispatch_stage u_dispatch0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (stage_beat_valid[0]),
    .beat_bank           (stage_beat_bank),
    .beat_entry          (stage_beat_entry),
    .beat_unit           (stage_beat_unit),
    .beat_data           (stage_beat_data),
    .beat_sos            (stage_beat_sos),
    .beat_eos            (stage_beat_eos),
    .beat_crc            (stage_beat_crc),
    .beat_sector         (stage_beat_sector),
    .close_valid         (stage_close_valid[0]),
    .close_bank          (stage_close_bank),
    .close_entry         (stage_close_entry),
    .close_unit          (stage_close_unit),
    .check_host          (check_host),
    .check_flash         (check_flash),
    .bist_en             (mbist_en),
    .bist_op_valid       (mbist_op_valid),
    .bist_write          (mbist_op_write),
    .bist_addr           (mbist_op_addr),
    .bist_bg             (mbist_op_bg),
    .bist_inv            (mbist_op_inv),
    .disp_valid          (disp_valid[0]),
    .disp_close          (disp_close[0]),
    .disp_data           (disp_data[0]),
    .disp_sos            (disp_sos[0]),
    .disp_eos            (disp_eos[0]),
    .disp_crc            (disp_crc[0]),
    .disp_sector         (disp_sector[0]),
    .disp_bank           (disp_bank[0]),
    .disp_entry          (disp_entry[0]),
    .disp_unit           (disp_unit[0]),
    .cfg_check_host      (cfg_check_host[0]),
    .cfg_check_flash     (cfg_check_flash[0]),
    .slice_bist_en       (bist_en[0]),
    .slice_bist_op_valid (bist_op_valid[0]),
    .slice_bist_write    (bist_write[0]),
    .slice_bist_addr     (bist_addr[0]),
    .slice_bist_bg       (bist_bg[0]),
    .slice_bist_inv      (bist_inv[0])
  );

  dispatch_stage u_dispatch1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (stage_beat_valid[1]),
    .beat_bank           (stage_beat_bank),
    .beat_entry          (stage_beat_entry),
    .beat_unit           (stage_beat_unit),
    .beat_data           (stage_beat_data),
    .beat_sos            (stage_beat_sos),
    .beat_eos            (stage_beat_eos),
    .beat_crc            (stage_beat_crc),
    .beat_sector         (stage_beat_sector),
    .close_valid         (stage_close_valid[1]),
    .close_bank          (stage_close_bank),
    .close_entry         (stage_close_entry),
    .close_unit          (stage_close_unit),
    .check_host          (check_host),
    .check_flash         (check_flash),
    .bist_en             (mbist_en),
    .bist_op_valid       (mbist_op_valid),
    .bist_write          (mbist_op_write),
    .bist_addr           (mbist_op_addr),
    .bist_bg             (mbist_op_bg),
    .bist_inv            (mbist_op_inv),
    .disp_valid          (disp_valid[1]),
    .disp_close          (disp_close[1]),
    .disp_data           (disp_data[1]),
    .disp_sos            (disp_sos[1]),
    .disp_eos            (disp_eos[1]),
    .disp_crc            (disp_crc[1]),
    .disp_sector         (disp_sector[1]),
    .disp_bank           (disp_bank[1]),
    .disp_entry          (disp_entry[1]),
    .disp_unit           (disp_unit[1]),
    .cfg_check_host      (cfg_check_host[1]),
    .cfg_check_flash     (cfg_check_flash[1]),
    .slice_bist_en       (bist_en[1]),
    .slice_bist_op_valid (bist_op_valid[1]),
    .slice_bist_write    (bist_write[1]),
    .slice_bist_addr     (bist_addr[1]),
    .slice_bist_bg       (bist_bg[1]),
    .slice_bist_inv      (bist_inv[1])
  );

  dispatch_stage u_dispatch2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (stage_beat_valid[2]),
    .beat_bank           (stage_beat_bank),
    .beat_entry          (stage_beat_entry),
    .beat_unit           (stage_beat_unit),
    .beat_data           (stage_beat_data),
    .beat_sos            (stage_beat_sos),
    .beat_eos            (stage_beat_eos),
    .beat_crc            (stage_beat_crc),
    .beat_sector         (stage_beat_sector),
    .close_valid         (stage_close_valid[2]),
    .close_bank          (stage_close_bank),
    .close_entry         (stage_close_entry),
    .close_unit          (stage_close_unit),
    .check_host          (check_host),
    .check_flash         (check_flash),
    .bist_en             (mbist_en),
    .bist_op_valid       (mbist_op_valid),
    .bist_write          (mbist_op_write),
    .bist_addr           (mbist_op_addr),
    .bist_bg             (mbist_op_bg),
    .bist_inv            (mbist_op_inv),
    .disp_valid          (disp_valid[2]),
    .disp_close          (disp_close[2]),
    .disp_data           (disp_data[2]),
    .disp_sos            (disp_sos[2]),
    .disp_eos            (disp_eos[2]),
    .disp_crc            (disp_crc[2]),
    .disp_sector         (disp_sector[2]),
    .disp_bank           (disp_bank[2]),
    .disp_entry          (disp_entry[2]),
    .disp_unit           (disp_unit[2]),
    .cfg_check_host      (cfg_check_host[2]),
    .cfg_check_flash     (cfg_check_flash[2]),
    .slice_bist_en       (bist_en[2]),
    .slice_bist_op_valid (bist_op_valid[2]),
    .slice_bist_write    (bist_write[2]),
    .slice_bist_addr     (bist_addr[2]),
    .slice_bist_bg       (bist_bg[2]),
    .slice_bist_inv      (bist_inv[2])
  );

  dispatch_stage u_dispatch3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (stage_beat_valid[3]),
    .beat_bank           (stage_beat_bank),
    .beat_entry          (stage_beat_entry),
    .beat_unit           (stage_beat_unit),
    .beat_data           (stage_beat_data),
    .beat_sos            (stage_beat_sos),
    .beat_eos            (stage_beat_eos),
    .beat_crc            (stage_beat_crc),
    .beat_sector         (stage_beat_sector),
    .close_valid         (stage_close_valid[3]),
    .close_bank          (stage_close_bank),
    .close_entry         (stage_close_entry),
    .close_unit          (stage_close_unit),
    .check_host          (check_host),
    .check_flash         (check_flash),
    .bist_en             (mbist_en),
    .bist_op_valid       (mbist_op_valid),
    .bist_write          (mbist_op_write),
    .bist_addr           (mbist_op_addr),
    .bist_bg             (mbist_op_bg),
    .bist_inv            (mbist_op_inv),
    .disp_valid          (disp_valid[3]),
    .disp_close          (disp_close[3]),
    .disp_data           (disp_data[3]),
    .disp_sos            (disp_sos[3]),
    .disp_eos            (disp_eos[3]),
    .disp_crc            (disp_crc[3]),
    .disp_sector         (disp_sector[3]),
    .disp_bank           (disp_bank[3]),
    .disp_entry          (disp_entry[3]),
    .disp_unit           (disp_unit[3]),
    .cfg_check_host      (cfg_check_host[3]),
    .cfg_check_flash     (cfg_check_flash[3]),
    .slice_bist_en       (bist_en[3]),
    .slice_bist_op_valid (bist_op_valid[3]),
    .slice_bist_write    (bist_write[3]),
    .slice_bist_addr     (bist_addr[3]),
    .slice_bist_bg       (bist_bg[3]),
    .slice_bist_inv      (bist_inv[3])
  );

  event_stage u_events0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .evt_ready       (evt_ready[0]),
    .evt_free_valid  (evt_free_valid[0]),
    .evt_free_bank   (evt_free_bank[0]),
    .evt_err_valid   (evt_err_valid[0]),
    .evt_err_entry   (evt_err_entry[0]),
    .evt_prog_valid  (evt_prog_valid[0]),
    .evt_prog_entry  (evt_prog_entry[0]),
    .evt_write_valid (evt_write_valid[0]),
    .bist_res_valid  (bist_res_valid[0]),
    .bist_res_fail   (bist_res_fail[0]),
    .ready           (slice_ready[0]),
    .free_valid      (free_valid[0]),
    .free_bank       (free_bank[0]),
    .error_valid     (error_valid[0]),
    .error_entry     (error_entry[0]),
    .prog_valid      (prog_valid[0]),
    .prog_entry      (prog_entry[0]),
    .write_valid     (write_valid[0]),
    .result_valid    (result_valid[0]),
    .result_fail     (result_fail[0])
  );

  event_stage u_events1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .evt_ready       (evt_ready[1]),
    .evt_free_valid  (evt_free_valid[1]),
    .evt_free_bank   (evt_free_bank[1]),
    .evt_err_valid   (evt_err_valid[1]),
    .evt_err_entry   (evt_err_entry[1]),
    .evt_prog_valid  (evt_prog_valid[1]),
    .evt_prog_entry  (evt_prog_entry[1]),
    .evt_write_valid (evt_write_valid[1]),
    .bist_res_valid  (bist_res_valid[1]),
    .bist_res_fail   (bist_res_fail[1]),
    .ready           (slice_ready[1]),
    .free_valid      (free_valid[1]),
    .free_bank       (free_bank[1]),
    .error_valid     (error_valid[1]),
    .error_entry     (error_entry[1]),
    .prog_valid      (prog_valid[1]),
    .prog_entry      (prog_entry[1]),
    .write_valid     (write_valid[1]),
    .result_valid    (result_valid[1]),
    .result_fail     (result_fail[1])
  );

  event_stage u_events2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .evt_ready       (evt_ready[2]),
    .evt_free_valid  (evt_free_valid[2]),
    .evt_free_bank   (evt_free_bank[2]),
    .evt_err_valid   (evt_err_valid[2]),
    .evt_err_entry   (evt_err_entry[2]),
    .evt_prog_valid  (evt_prog_valid[2]),
    .evt_prog_entry  (evt_prog_entry[2]),
    .evt_write_valid (evt_write_valid[2]),
    .bist_res_valid  (bist_res_valid[2]),
    .bist_res_fail   (bist_res_fail[2]),
    .ready           (slice_ready[2]),
    .free_valid      (free_valid[2]),
    .free_bank       (free_bank[2]),
    .error_valid     (error_valid[2]),
    .error_entry     (error_entry[2]),
    .prog_valid      (prog_valid[2]),
    .prog_entry      (prog_entry[2]),
    .write_valid     (write_valid[2]),
    .result_valid    (result_valid[2]),
    .result_fail     (result_fail[2])
  );

  event_stage u_events3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .evt_ready       (evt_ready[3]),
    .evt_free_valid  (evt_free_valid[3]),
    .evt_free_bank   (evt_free_bank[3]),
    .evt_err_valid   (evt_err_valid[3]),
    .evt_err_entry   (evt_err_entry[3]),
    .evt_prog_valid  (evt_prog_valid[3]),
    .evt_prog_entry  (evt_prog_entry[3]),
    .evt_write_valid (evt_write_valid[3]),
    .bist_res_valid  (bist_res_valid[3]),
    .bist_res_fail   (bist_res_fail[3]),
    .ready           (slice_ready[3]),
    .free_valid      (free_valid[3]),
    .free_bank       (free_bank[3]),
    .error_valid     (error_valid[3]),
    .error_entry     (error_entry[3]),
    .prog_valid      (prog_valid[3]),
    .prog_entry      (prog_entry[3]),
    .write_valid     (write_valid[3]),
    .result_valid    (result_valid[3]),
    .result_fail     (result_fail[3])
  );

  // slices, west to east
  merge_slice u_slice0 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .flash_ready             (ch0_ready),
    .flash_gen               (ch0_gen),
    .flash_rd_credit_valid   (ch0_rd_credit_valid),
    .flash_rd_credit_gen     (ch0_rd_credit_gen),
    .flash_rd_cmd_valid      (ch0_rd_cmd_valid),
    .flash_rd_cmd_unit       (ch0_rd_cmd_unit),
    .flash_rd_cmd_tag        (ch0_rd_cmd_tag),
    .flash_ret_valid         (ch0_ret_valid),
    .flash_ret_ready         (ch0_ret_ready),
    .flash_ret_data          (ch0_ret_data),
    .flash_ret_sos           (ch0_ret_sos),
    .flash_ret_eos           (ch0_ret_eos),
    .flash_ret_sector        (ch0_ret_sector),
    .flash_ret_tag           (ch0_ret_tag),
    .flash_ret_crc           (ch0_ret_crc),
    .flash_prog_credit_valid (ch0_prog_credit_valid),
    .flash_prog_credit_init  (ch0_prog_credit_init),
    .flash_prog_credit_tag   (ch0_prog_credit_tag),
    .flash_prog_cmd_valid    (ch0_prog_cmd_valid),
    .flash_prog_cmd_unit     (ch0_prog_cmd_unit),
    .flash_prog_cmd_tag      (ch0_prog_cmd_tag),
    .flash_prog_valid        (ch0_prog_valid),
    .flash_prog_ready        (ch0_prog_ready),
    .flash_prog_data         (ch0_prog_data),
    .flash_prog_sos          (ch0_prog_sos),
    .flash_prog_eos          (ch0_prog_eos),
    .flash_prog_sector       (ch0_prog_sector),
    .flash_prog_crc          (ch0_prog_crc),
    .disp_valid              (disp_valid[0]),
    .disp_close              (disp_close[0]),
    .disp_data               (disp_data[0]),
    .disp_sos                (disp_sos[0]),
    .disp_eos                (disp_eos[0]),
    .disp_crc                (disp_crc[0]),
    .disp_sector             (disp_sector[0]),
    .disp_bank               (disp_bank[0]),
    .disp_entry              (disp_entry[0]),
    .disp_unit               (disp_unit[0]),
    .cfg_check_host          (cfg_check_host[0]),
    .cfg_check_flash         (cfg_check_flash[0]),
    .bist_en                 (bist_en[0]),
    .bist_op_valid           (bist_op_valid[0]),
    .bist_write              (bist_write[0]),
    .bist_addr               (bist_addr[0]),
    .bist_bg                 (bist_bg[0]),
    .bist_inv                (bist_inv[0]),
    .bist_res_valid          (bist_res_valid[0]),
    .bist_res_fail           (bist_res_fail[0]),
    .evt_ready               (evt_ready[0]),
    .evt_free_valid          (evt_free_valid[0]),
    .evt_free_bank           (evt_free_bank[0]),
    .evt_err_valid           (evt_err_valid[0]),
    .evt_err_entry           (evt_err_entry[0]),
    .evt_prog_valid          (evt_prog_valid[0]),
    .evt_prog_entry          (evt_prog_entry[0]),
    .evt_write_valid         (evt_write_valid[0]),
    .scan_en                 (scan_en),
    .scan_mode               (scan_mode),
    .scan_in                 (slice_scan_in[0]),
    .scan_out                (slice_scan_out[0])
  );

  merge_slice u_slice1 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .flash_ready             (ch1_ready),
    .flash_gen               (ch1_gen),
    .flash_rd_credit_valid   (ch1_rd_credit_valid),
    .flash_rd_credit_gen     (ch1_rd_credit_gen),
    .flash_rd_cmd_valid      (ch1_rd_cmd_valid),
    .flash_rd_cmd_unit       (ch1_rd_cmd_unit),
    .flash_rd_cmd_tag        (ch1_rd_cmd_tag),
    .flash_ret_valid         (ch1_ret_valid),
    .flash_ret_ready         (ch1_ret_ready),
    .flash_ret_data          (ch1_ret_data),
    .flash_ret_sos           (ch1_ret_sos),
    .flash_ret_eos           (ch1_ret_eos),
    .flash_ret_sector        (ch1_ret_sector),
    .flash_ret_tag           (ch1_ret_tag),
    .flash_ret_crc           (ch1_ret_crc),
    .flash_prog_credit_valid (ch1_prog_credit_valid),
    .flash_prog_credit_init  (ch1_prog_credit_init),
    .flash_prog_credit_tag   (ch1_prog_credit_tag),
    .flash_prog_cmd_valid    (ch1_prog_cmd_valid),
    .flash_prog_cmd_unit     (ch1_prog_cmd_unit),
    .flash_prog_cmd_tag      (ch1_prog_cmd_tag),
    .flash_prog_valid        (ch1_prog_valid),
    .flash_prog_ready        (ch1_prog_ready),
    .flash_prog_data         (ch1_prog_data),
    .flash_prog_sos          (ch1_prog_sos),
    .flash_prog_eos          (ch1_prog_eos),
    .flash_prog_sector       (ch1_prog_sector),
    .flash_prog_crc          (ch1_prog_crc),
    .disp_valid              (disp_valid[1]),
    .disp_close              (disp_close[1]),
    .disp_data               (disp_data[1]),
    .disp_sos                (disp_sos[1]),
    .disp_eos                (disp_eos[1]),
    .disp_crc                (disp_crc[1]),
    .disp_sector             (disp_sector[1]),
    .disp_bank               (disp_bank[1]),
    .disp_entry              (disp_entry[1]),
    .disp_unit               (disp_unit[1]),
    .cfg_check_host          (cfg_check_host[1]),
    .cfg_check_flash         (cfg_check_flash[1]),
    .bist_en                 (bist_en[1]),
    .bist_op_valid           (bist_op_valid[1]),
    .bist_write              (bist_write[1]),
    .bist_addr               (bist_addr[1]),
    .bist_bg                 (bist_bg[1]),
    .bist_inv                (bist_inv[1]),
    .bist_res_valid          (bist_res_valid[1]),
    .bist_res_fail           (bist_res_fail[1]),
    .evt_ready               (evt_ready[1]),
    .evt_free_valid          (evt_free_valid[1]),
    .evt_free_bank           (evt_free_bank[1]),
    .evt_err_valid           (evt_err_valid[1]),
    .evt_err_entry           (evt_err_entry[1]),
    .evt_prog_valid          (evt_prog_valid[1]),
    .evt_prog_entry          (evt_prog_entry[1]),
    .evt_write_valid         (evt_write_valid[1]),
    .scan_en                 (scan_en),
    .scan_mode               (scan_mode),
    .scan_in                 (slice_scan_in[1]),
    .scan_out                (slice_scan_out[1])
  );

  merge_slice u_slice2 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .flash_ready             (ch2_ready),
    .flash_gen               (ch2_gen),
    .flash_rd_credit_valid   (ch2_rd_credit_valid),
    .flash_rd_credit_gen     (ch2_rd_credit_gen),
    .flash_rd_cmd_valid      (ch2_rd_cmd_valid),
    .flash_rd_cmd_unit       (ch2_rd_cmd_unit),
    .flash_rd_cmd_tag        (ch2_rd_cmd_tag),
    .flash_ret_valid         (ch2_ret_valid),
    .flash_ret_ready         (ch2_ret_ready),
    .flash_ret_data          (ch2_ret_data),
    .flash_ret_sos           (ch2_ret_sos),
    .flash_ret_eos           (ch2_ret_eos),
    .flash_ret_sector        (ch2_ret_sector),
    .flash_ret_tag           (ch2_ret_tag),
    .flash_ret_crc           (ch2_ret_crc),
    .flash_prog_credit_valid (ch2_prog_credit_valid),
    .flash_prog_credit_init  (ch2_prog_credit_init),
    .flash_prog_credit_tag   (ch2_prog_credit_tag),
    .flash_prog_cmd_valid    (ch2_prog_cmd_valid),
    .flash_prog_cmd_unit     (ch2_prog_cmd_unit),
    .flash_prog_cmd_tag      (ch2_prog_cmd_tag),
    .flash_prog_valid        (ch2_prog_valid),
    .flash_prog_ready        (ch2_prog_ready),
    .flash_prog_data         (ch2_prog_data),
    .flash_prog_sos          (ch2_prog_sos),
    .flash_prog_eos          (ch2_prog_eos),
    .flash_prog_sector       (ch2_prog_sector),
    .flash_prog_crc          (ch2_prog_crc),
    .disp_valid              (disp_valid[2]),
    .disp_close              (disp_close[2]),
    .disp_data               (disp_data[2]),
    .disp_sos                (disp_sos[2]),
    .disp_eos                (disp_eos[2]),
    .disp_crc                (disp_crc[2]),
    .disp_sector             (disp_sector[2]),
    .disp_bank               (disp_bank[2]),
    .disp_entry              (disp_entry[2]),
    .disp_unit               (disp_unit[2]),
    .cfg_check_host          (cfg_check_host[2]),
    .cfg_check_flash         (cfg_check_flash[2]),
    .bist_en                 (bist_en[2]),
    .bist_op_valid           (bist_op_valid[2]),
    .bist_write              (bist_write[2]),
    .bist_addr               (bist_addr[2]),
    .bist_bg                 (bist_bg[2]),
    .bist_inv                (bist_inv[2]),
    .bist_res_valid          (bist_res_valid[2]),
    .bist_res_fail           (bist_res_fail[2]),
    .evt_ready               (evt_ready[2]),
    .evt_free_valid          (evt_free_valid[2]),
    .evt_free_bank           (evt_free_bank[2]),
    .evt_err_valid           (evt_err_valid[2]),
    .evt_err_entry           (evt_err_entry[2]),
    .evt_prog_valid          (evt_prog_valid[2]),
    .evt_prog_entry          (evt_prog_entry[2]),
    .evt_write_valid         (evt_write_valid[2]),
    .scan_en                 (scan_en),
    .scan_mode               (scan_mode),
    .scan_in                 (slice_scan_in[2]),
    .scan_out                (slice_scan_out[2])
  );

  merge_slice u_slice3 (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .flash_ready             (ch3_ready),
    .flash_gen               (ch3_gen),
    .flash_rd_credit_valid   (ch3_rd_credit_valid),
    .flash_rd_credit_gen     (ch3_rd_credit_gen),
    .flash_rd_cmd_valid      (ch3_rd_cmd_valid),
    .flash_rd_cmd_unit       (ch3_rd_cmd_unit),
    .flash_rd_cmd_tag        (ch3_rd_cmd_tag),
    .flash_ret_valid         (ch3_ret_valid),
    .flash_ret_ready         (ch3_ret_ready),
    .flash_ret_data          (ch3_ret_data),
    .flash_ret_sos           (ch3_ret_sos),
    .flash_ret_eos           (ch3_ret_eos),
    .flash_ret_sector        (ch3_ret_sector),
    .flash_ret_tag           (ch3_ret_tag),
    .flash_ret_crc           (ch3_ret_crc),
    .flash_prog_credit_valid (ch3_prog_credit_valid),
    .flash_prog_credit_init  (ch3_prog_credit_init),
    .flash_prog_credit_tag   (ch3_prog_credit_tag),
    .flash_prog_cmd_valid    (ch3_prog_cmd_valid),
    .flash_prog_cmd_unit     (ch3_prog_cmd_unit),
    .flash_prog_cmd_tag      (ch3_prog_cmd_tag),
    .flash_prog_valid        (ch3_prog_valid),
    .flash_prog_ready        (ch3_prog_ready),
    .flash_prog_data         (ch3_prog_data),
    .flash_prog_sos          (ch3_prog_sos),
    .flash_prog_eos          (ch3_prog_eos),
    .flash_prog_sector       (ch3_prog_sector),
    .flash_prog_crc          (ch3_prog_crc),
    .disp_valid              (disp_valid[3]),
    .disp_close              (disp_close[3]),
    .disp_data               (disp_data[3]),
    .disp_sos                (disp_sos[3]),
    .disp_eos                (disp_eos[3]),
    .disp_crc                (disp_crc[3]),
    .disp_sector             (disp_sector[3]),
    .disp_bank               (disp_bank[3]),
    .disp_entry              (disp_entry[3]),
    .disp_unit               (disp_unit[3]),
    .cfg_check_host          (cfg_check_host[3]),
    .cfg_check_flash         (cfg_check_flash[3]),
    .bist_en                 (bist_en[3]),
    .bist_op_valid           (bist_op_valid[3]),
    .bist_write              (bist_write[3]),
    .bist_addr               (bist_addr[3]),
    .bist_bg                 (bist_bg[3]),
    .bist_inv                (bist_inv[3]),
    .bist_res_valid          (bist_res_valid[3]),
    .bist_res_fail           (bist_res_fail[3]),
    .evt_ready               (evt_ready[3]),
    .evt_free_valid          (evt_free_valid[3]),
    .evt_free_bank           (evt_free_bank[3]),
    .evt_err_valid           (evt_err_valid[3]),
    .evt_err_entry           (evt_err_entry[3]),
    .evt_prog_valid          (evt_prog_valid[3]),
    .evt_prog_entry          (evt_prog_entry[3]),
    .evt_write_valid         (evt_write_valid[3]),
    .scan_en                 (scan_en),
    .scan_mode               (scan_mode),
    .scan_in                 (slice_scan_in[3]),
    .scan_out                (slice_scan_out[3])
  );

endmodule
