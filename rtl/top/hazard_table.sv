module hazard_table (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             head_valid,
  input  logic             head_config,
  input  logic             head_sos,
  input  logic             head_eos,
  input  logic             head_first,
  input  logic             head_last,
  input  logic [7:0]       head_id,
  input  logic [27:0]      head_unit,
  output logic             head_take,

  input  logic             slices_ready,
  input  logic             mbist_hold,
  input  logic             config_slot_free,
  input  logic [3:0]       bank_available,
  input  logic [3:0][1:0]  bank_pick,

  output logic             beat_go,
  output logic [1:0]       beat_bank,
  output logic [4:0]       beat_entry,
  output logic [27:0]      beat_unit,
  output logic             close_go,
  output logic [1:0]       close_bank,
  output logic [4:0]       close_entry,
  output logic [27:0]      close_unit,
  output logic             allocate,
  output logic             config_request,
  output logic             write_open,

  input  logic [3:0]       prog_valid,
  input  logic [3:0][4:0]  prog_entry,
  input  logic [3:0]       error_valid,
  input  logic [3:0][4:0]  error_entry,
  input  logic             post_valid,
  input  logic [4:0]       post_entry,
  input  logic             release_valid,
  input  logic [4:0]       release_entry,

  output logic [31:0]      complete_ready,
  output logic [31:0]      entry_error,
  output logic [31:0][7:0] entry_id,
  output logic [5:0]       entries_used,
  output logic             table_empty
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_closed;
  logic [ENTRIES-1:0]        entry_done;
  logic [ENTRIES-1:0]        entry_posted;
  logic [ENTRIES-1:0][27:0]  entry_unit;

  logic               open_valid;
  logic [4:0]         open_entry;
  logic [1:0]         open_bank;
  logic [27:0]        open_unit;

  logic [ENTRIES-1:0] unit_match;
  logic               unit_busy;
  logic               free_found;
  logic [4:0]         free_index;
  logic               head_write;
  logic               head_new;
  logic [1:0]         head_slice;
  logic               lookup_pass;
  logic               slot_clash;
  logic               continue_beat;
  logic               drop_beat;
  logic               last_beat;

  logic [ENTRIES-1:0] allocate_hit;
  logic [ENTRIES-1:0] close_hit;
  logic [ENTRIES-1:0] prog_hit;
  logic [ENTRIES-1:0] error_hit;
  logic [ENTRIES-1:0] post_hit;
  logic [ENTRIES-1:0] release_hit;

  // lookup
  for (genvar index = 0; index < ENTRIES; index++) begin : g_match
    assign unit_match[index] = entry_valid[index] && entry_unit[index] == head_unit;
  end

  assign unit_busy = |unit_match;

  always_comb begin
    free_found = 1'b0;
    free_index = 5'd0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        free_found = 1'b1;
        free_index = 5'(index);
      end
    end
  end

  assign head_write = head_valid & !head_config;
  assign head_new   = head_write & head_sos & head_first;
  assign head_slice = head_unit[1:0];

  assign lookup_pass = !unit_busy & free_found & bank_available[head_slice] & slices_ready & !mbist_hold;

  // the close command of the previous write takes the slot of its slice for one cycle
  assign slot_clash = close_go & (close_unit[1:0] == head_slice);

  assign allocate       = head_new & lookup_pass & !slot_clash;
  assign continue_beat  = head_write & !head_new & open_valid;
  assign drop_beat      = head_write & !head_new & !open_valid;
  assign config_request = head_valid & head_config & config_slot_free;

  assign beat_go   = allocate | continue_beat;
  assign head_take = beat_go | drop_beat | config_request;

  assign beat_entry = head_new ? free_index : open_entry;
  assign beat_bank  = head_new ? bank_pick[head_slice] : open_bank;
  assign beat_unit  = head_new ? head_unit : open_unit;
  assign last_beat  = beat_go & head_eos & head_last;

  // open write and its close command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      close_go   <= 1'b0;
    end else begin
      close_go <= last_beat;
      if (last_beat) begin
        open_valid <= 1'b0;
      end else if (allocate) begin
        open_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      open_entry <= free_index;
      open_bank  <= beat_bank;
      open_unit  <= head_unit;
    end
    if (last_beat) begin
      close_entry <= beat_entry;
      close_bank  <= beat_bank;
      close_unit  <= beat_unit;
    end
  end

  assign write_open = open_valid;

  // entry updates
  always_comb begin
    prog_hit  = '0;
    error_hit = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (prog_valid[slice]) begin
        prog_hit[prog_entry[slice]] = 1'b1;
      end
      if (error_valid[slice]) begin
        error_hit[error_entry[slice]] = 1'b1;
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    assign allocate_hit[index] = allocate && free_index == 5'(index);
    assign close_hit[index]    = last_beat && beat_entry == 5'(index);
    assign post_hit[index]     = post_valid && post_entry == 5'(index);
    assign release_hit[index]  = release_valid && release_entry == 5'(index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[index]  <= 1'b0;
        entry_closed[index] <= 1'b0;
        entry_done[index]   <= 1'b0;
        entry_error[index]  <= 1'b0;
        entry_posted[index] <= 1'b0;
      end else if (allocate_hit[index]) begin
        entry_valid[index]  <= 1'b1;
        entry_closed[index] <= close_hit[index];
        entry_done[index]   <= 1'b0;
        entry_error[index]  <= 1'b0;
        entry_posted[index] <= 1'b0;
      end else begin
        if (release_hit[index]) begin
          entry_valid[index] <= 1'b0;
        end
        if (close_hit[index]) begin
          entry_closed[index] <= 1'b1;
        end
        if (prog_hit[index] && entry_valid[index] && entry_closed[index]) begin
          entry_done[index] <= 1'b1;
        end
        if (error_hit[index] && entry_valid[index]) begin
          entry_error[index] <= 1'b1;
        end
        if (post_hit[index]) begin
          entry_posted[index] <= 1'b1;
        end
      end
    end

    // an enable, not a clock gate: the allocation is decided late in the lookup cycle, and a gate's enable would
    // have to arrive ahead of the gate's early clock
    logic [27:0] stored_unit;
    logic [7:0]  stored_id;

    always_ff @(posedge clk) begin
      if (allocate_hit[index]) begin
        stored_unit <= head_unit;
        stored_id   <= head_id;
      end
    end

    assign entry_unit[index] = stored_unit;
    assign entry_id[index]   = stored_id;
  end

  assign complete_ready = entry_valid & entry_done & ~entry_posted;

  // entries in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries_used <= 6'd0;
    end else if (allocate && !release_valid) begin
      entries_used <= entries_used + 6'd1;
    end else if (release_valid && !allocate) begin
      entries_used <= entries_used - 6'd1;
    end
  end

  assign table_empty = (entries_used == 6'd0);

  // hazard rules
  a_slot_free: assert property (@(posedge clk)
    close_go |-> !continue_beat);

  a_close_apart: assert property (@(posedge clk)
    close_go && beat_go |-> close_unit[1:0] != beat_unit[1:0]);

  a_release_valid: assert property (@(posedge clk)
    release_valid |-> entry_valid[release_entry]);

  for (genvar slice = 0; slice < 4; slice++) begin : g_event_check
    a_prog_closed: assert property (@(posedge clk)
      prog_valid[slice] |-> entry_valid[prog_entry[slice]] && entry_closed[prog_entry[slice]]);
  end

endmodule
