module flash_queues #(
  parameter int BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_open,
  input  logic                   generation,
  input  logic                   flash_rd_credit_valid,
  input  logic                   flash_rd_credit_gen,
  input  logic                   flash_prog_credit_valid,
  input  logic                   flash_prog_credit_init,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]             flash_prog_credit_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [BANKS-1:0]       bank_fetching,
  input  logic [BANKS-1:0]       bank_draining,
  input  logic [BANKS-1:0][4:0]  bank_entry,
  input  logic [BANKS-1:0][27:0] bank_unit,
  input  logic                   drain_active,
  output logic                   flash_rd_cmd_valid,
  output logic [27:0]            flash_rd_cmd_unit,
  output logic [7:0]             flash_rd_cmd_tag,
  output logic                   flash_prog_cmd_valid,
  output logic [27:0]            flash_prog_cmd_unit,
  output logic [7:0]             flash_prog_cmd_tag,
  output logic                   read_sent_valid,
  output logic [1:0]             read_sent_bank,
  output logic                   drain_start_valid,
  output logic [1:0]             drain_start_bank,
  output logic                   program_done_valid,
  output logic [4:0]             program_done_entry
);

  logic             read_credit_valid;
  logic             read_credit_gen;
  logic             program_credit_valid;
  logic             program_credit_init;
  logic [7:2]       program_credit_tag;
  logic             read_grant;
  logic             program_grant;
  logic [2:0]       read_credits;
  logic [2:0]       program_credits;
  logic             read_pick_valid;
  logic [1:0]       read_pick_bank;
  logic             drain_pick_valid;
  logic [1:0]       drain_pick_bank;
  logic [3:0][4:0]  entry_padded;
  logic [3:0][27:0] unit_padded;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_credit_valid <= 1'b0;
      program_credit_valid <= 1'b0;
    end else begin
      read_credit_valid <= flash_rd_credit_valid;
      program_credit_valid <= flash_prog_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_credit_gen <= flash_rd_credit_gen;
    program_credit_init <= flash_prog_credit_init;
    program_credit_tag <= flash_prog_credit_tag[7:2];
  end

  // stale credits are dropped
  assign read_grant = read_credit_valid && port_open && read_credit_gen == generation;
  assign program_grant = program_credit_valid && port_open && program_credit_tag[7] == generation;
  assign program_done_valid = program_grant && !program_credit_init;
  assign program_done_entry = program_credit_tag[6:2];

  // lowest bank first
  always_comb begin
    read_pick_valid = 1'b0;
    read_pick_bank = 2'd0;
    drain_pick_valid = 1'b0;
    drain_pick_bank = 2'd0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_fetching[b]) begin
        read_pick_valid = 1'b1;
        read_pick_bank = 2'(b);
      end
      if (bank_draining[b]) begin
        drain_pick_valid = 1'b1;
        drain_pick_bank = 2'(b);
      end
    end
  end

  assign read_sent_valid = read_pick_valid && read_credits != 3'd0;
  assign read_sent_bank = read_pick_bank;
  assign drain_start_valid = drain_pick_valid && !drain_active && program_credits != 3'd0;
  assign drain_start_bank = drain_pick_bank;

  // credit counters, at most 7 each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_credits <= 3'd0;
      program_credits <= 3'd0;
    end else begin
      if (read_grant && !read_sent_valid && read_credits != 3'd7) begin
        read_credits <= read_credits + 3'd1;
      end else if (!read_grant && read_sent_valid) begin
        read_credits <= read_credits - 3'd1;
      end
      if (program_grant && !drain_start_valid && program_credits != 3'd7) begin
        program_credits <= program_credits + 3'd1;
      end else if (!program_grant && drain_start_valid) begin
        program_credits <= program_credits - 3'd1;
      end
    end
  end

  // commands
  assign entry_padded = 20'(bank_entry);
  assign unit_padded = 112'(bank_unit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flash_rd_cmd_valid <= 1'b0;
      flash_prog_cmd_valid <= 1'b0;
    end else begin
      flash_rd_cmd_valid <= read_sent_valid;
      flash_prog_cmd_valid <= drain_start_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_sent_valid) begin
      flash_rd_cmd_unit <= unit_padded[read_pick_bank];
      flash_rd_cmd_tag <= {generation, entry_padded[read_pick_bank], read_pick_bank};
    end
    if (drain_start_valid) begin
      flash_prog_cmd_unit <= unit_padded[drain_pick_bank];
      flash_prog_cmd_tag <= {generation, entry_padded[drain_pick_bank], drain_pick_bank};
    end
  end

endmodule
