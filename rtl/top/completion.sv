module completion (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [31:0]      complete_ready,
  input  logic [31:0]      entry_error,
  input  logic [31:0][7:0] entry_id,
  output logic             post_valid,
  output logic [4:0]       post_entry,
  output logic             release_valid,
  output logic [4:0]       release_entry,

  input  logic             config_request,
  input  logic [7:0]       config_id,
  input  logic [1:0]       config_status,
  input  logic [63:0]      config_data,
  output logic             config_slot_free,

  output logic             host_cpl_valid,
  input  logic             host_cpl_ready,
  output logic [7:0]       host_cpl_id,
  output logic [1:0]       host_cpl_status,
  output logic [63:0]      host_cpl_data,

  output logic [31:0]      writes,
  output logic [31:0]      errors
);

  localparam logic [1:0] STATUS_DONE  = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;

  logic        slot_valid;
  logic [7:0]  slot_id;
  logic [1:0]  slot_status;
  logic [63:0] slot_data;

  logic        pick_found;
  logic [4:0]  pick_entry;
  logic        output_open;
  logic        take_config;
  logic        take_write;
  logic        last_config;
  logic        output_write;
  logic [4:0]  output_entry;
  logic        taken;
  logic        taken_write;
  logic        taken_error;
  logic [4:0]  taken_entry;

  // configuration answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (config_request) begin
      slot_valid <= 1'b1;
    end else if (take_config) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_request) begin
      slot_id     <= config_id;
      slot_status <= config_status;
      slot_data   <= config_data;
    end
  end

  assign config_slot_free = !slot_valid;

  // lowest done entry
  always_comb begin
    pick_found = 1'b0;
    pick_entry = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (complete_ready[index]) begin
        pick_found = 1'b1;
        pick_entry = 5'(index);
      end
    end
  end

  // output register, alternating between configuration and write completions
  // a completion is loaded only into an empty output register, so that host_cpl_ready goes straight into the
  // valid and transfer registers with no logic ahead of them
  assign output_open = !host_cpl_valid;
  assign take_config = output_open & slot_valid & (!pick_found | !last_config);
  assign take_write  = output_open & pick_found & !take_config;

  assign post_valid = take_write;
  assign post_entry = pick_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_cpl_valid  <= 1'b0;
      host_cpl_id     <= 8'd0;
      host_cpl_status <= STATUS_DONE;
      host_cpl_data   <= 64'd0;
      output_write    <= 1'b0;
      output_entry    <= 5'd0;
      last_config     <= 1'b0;
    end else if (take_config) begin
      host_cpl_valid  <= 1'b1;
      host_cpl_id     <= slot_id;
      host_cpl_status <= slot_status;
      host_cpl_data   <= slot_data;
      output_write    <= 1'b0;
      last_config     <= 1'b1;
    end else if (take_write) begin
      host_cpl_valid  <= 1'b1;
      host_cpl_id     <= entry_id[pick_entry];
      host_cpl_status <= entry_error[pick_entry] ? STATUS_ERROR : STATUS_DONE;
      host_cpl_data   <= 64'd0;
      output_write    <= 1'b1;
      output_entry    <= pick_entry;
      last_config     <= 1'b0;
    end else if (host_cpl_ready) begin
      host_cpl_valid <= 1'b0;
    end
  end

  // the entry is freed a cycle after its completion is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken       <= 1'b0;
      taken_write <= 1'b0;
      taken_error <= 1'b0;
      taken_entry <= 5'd0;
    end else begin
      taken       <= host_cpl_valid & host_cpl_ready;
      taken_write <= output_write;
      taken_error <= (host_cpl_status == STATUS_ERROR);
      taken_entry <= output_entry;
    end
  end

  assign release_valid = taken & taken_write;
  assign release_entry = taken_entry;

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes <= 32'd0;
      errors <= 32'd0;
    end else if (release_valid) begin
      writes <= writes + 32'd1;
      if (taken_error) begin
        errors <= errors + 32'd1;
      end
    end
  end

endmodule
