module drain_stream #(
  parameter int BANKS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start_valid,
  input  logic [1:0]            start_bank,
  input  logic [BANKS-1:0][7:0] bank_error_mask,
  input  logic [63:0]           read_data,
  input  logic                  flash_prog_ready,
  output logic                  active,
  output logic                  read_valid,
  output logic [1:0]            read_bank,
  output logic [8:0]            read_address,
  output logic                  done_valid,
  output logic [1:0]            done_bank,
  output logic                  flash_prog_valid,
  output logic [63:0]           flash_prog_data,
  output logic                  flash_prog_sos,
  output logic                  flash_prog_eos,
  output logic [2:0]            flash_prog_sector,
  output logic [31:0]           flash_prog_crc
);

  // a read reaches the output register six cycles after issue, and eight entries keep one beat a cycle
  localparam int DEPTH = 8;

  logic [1:0]      drain_bank;
  logic [9:0]      issued;
  logic [3:0]      slots;
  logic [2:0]      read_stage;
  logic            beat_valid;
  logic [63:0]     beat_data;
  logic            beat_clk;
  logic [8:0]      beat_count;
  logic [3:0][7:0] error_padded;
  logic [7:0]      error_mask;
  logic            sector_error;
  logic [31:0]     crc_state;
  logic [31:0]     crc_seed;
  logic [31:0]     crc_next;
  logic [31:0]     sector_crc;
  logic [63:0]     fifo_data [DEPTH];
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic [3:0]      fill_level;
  logic            pop;
  logic            data_clk;
  logic            crc_clk;
  logic [8:0]      out_count;
  logic            last_taken;

  // drain control
  assign read_valid = active && !issued[9] && slots != 4'd0;
  assign read_bank = drain_bank;
  assign done_bank = drain_bank;
  assign read_address = issued[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      drain_bank <= 2'd0;
      issued <= 10'd0;
      done_valid <= 1'b0;
    end else begin
      if (start_valid) begin
        active <= 1'b1;
        drain_bank <= start_bank;
        issued <= 10'd0;
      end else if (done_valid) begin
        active <= 1'b0;
      end else if (read_valid) begin
        issued <= issued + 10'd1;
      end
      done_valid <= last_taken;
    end
  end

  // read pipeline: bank registers, macro, capture registers, then the beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'd0;
      beat_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], read_valid};
      beat_valid <= read_stage[2];
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (read_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= read_data;
  end

  // crc generation, inverted for a marked sector
  assign error_padded = 32'(bank_error_mask);
  assign error_mask = error_padded[drain_bank];
  assign sector_error = error_mask[beat_count[8:6]];
  assign crc_seed = beat_count[5:0] == 6'd0 ? 32'hFFFFFFFF : crc_state;

  crc32_beat u_crc (
    .crc_in  (crc_seed),
    .data    (beat_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 9'd0;
      crc_state <= 32'hFFFFFFFF;
      sector_crc <= 32'd0;
    end else begin
      if (beat_valid) begin
        beat_count <= beat_count + 9'd1;
        crc_state <= crc_next;
      end
      if (beat_valid && beat_count[5:0] == 6'd63) begin
        sector_crc <= sector_error ? crc_next : ~crc_next;
      end
    end
  end

  // fifo
  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid && write_pointer == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_data;
    end

    assign fifo_data[i] = entry;
  end

  assign pop = fill_level != 4'd0 && (!flash_prog_valid || flash_prog_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill_level <= 4'd0;
      slots <= 4'(DEPTH);
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill_level <= fill_level + 4'(beat_valid) - 4'(pop);
      slots <= slots - 4'(read_valid) + 4'(pop);
    end
  end

  // program port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flash_prog_valid <= 1'b0;
      flash_prog_sos <= 1'b0;
      flash_prog_eos <= 1'b0;
      flash_prog_sector <= 3'd0;
      out_count <= 9'd0;
    end else begin
      if (pop) begin
        flash_prog_valid <= 1'b1;
        flash_prog_sos <= out_count[5:0] == 6'd0;
        flash_prog_eos <= out_count[5:0] == 6'd63;
        flash_prog_sector <= out_count[8:6];
        out_count <= out_count + 9'd1;
      end else if (flash_prog_ready) begin
        flash_prog_valid <= 1'b0;
      end
    end
  end

  // the ready pin drives two gate enables rather than 96 register enables
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (pop && out_count[5:0] == 6'd63),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge data_clk) begin
    flash_prog_data <= fifo_data[read_pointer];
  end

  always_ff @(posedge crc_clk) begin
    flash_prog_crc <= sector_crc;
  end

  assign last_taken = flash_prog_valid && flash_prog_ready && flash_prog_eos && flash_prog_sector == 3'd7;

endmodule
