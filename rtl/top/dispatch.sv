module dispatch #(
  parameter int BANKS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            allocate,
  input  logic            beat_go,
  input  logic [1:0]      beat_bank,
  input  logic [4:0]      beat_entry,
  input  logic [27:0]     beat_unit,
  input  logic [63:0]     beat_data,
  input  logic            beat_sos,
  input  logic            beat_eos,
  input  logic [31:0]     beat_crc,
  input  logic [2:0]      beat_sector,
  input  logic            close_go,
  input  logic [1:0]      close_bank,
  input  logic [4:0]      close_entry,
  input  logic [27:0]     close_unit,

  input  logic [3:0]      free_valid,
  input  logic [3:0][1:0] free_bank,
  output logic [3:0]      bank_available,
  output logic [3:0][1:0] bank_pick,
  output logic [15:0]     banks_busy,
  output logic            banks_idle,

  output logic [3:0]      stage_beat_valid,
  output logic [1:0]      stage_beat_bank,
  output logic [4:0]      stage_beat_entry,
  output logic [27:0]     stage_beat_unit,
  output logic [63:0]     stage_beat_data,
  output logic            stage_beat_sos,
  output logic            stage_beat_eos,
  output logic [31:0]     stage_beat_crc,
  output logic [2:0]      stage_beat_sector,
  output logic [3:0]      stage_close_valid,
  output logic [1:0]      stage_close_bank,
  output logic [4:0]      stage_close_entry,
  output logic [27:0]     stage_close_unit
);

  localparam logic [3:0] USABLE = 4'((1 << BANKS) - 1);

  logic [3:0][3:0] busy;
  logic            beat_clk;
  logic            close_clk;

  // bank allocation
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          busy[slice][bank] <= 1'b0;
        end else if (allocate && beat_unit[1:0] == 2'(slice) && beat_bank == 2'(bank)) begin
          busy[slice][bank] <= 1'b1;
        end else if (free_valid[slice] && free_bank[slice] == 2'(bank)) begin
          busy[slice][bank] <= 1'b0;
        end
      end
    end

    assign bank_available[slice] = |(~busy[slice] & USABLE);

    always_comb begin
      bank_pick[slice] = 2'd0;
      for (int bank = 3; bank >= 0; bank--) begin
        if (!busy[slice][bank] && USABLE[bank]) begin
          bank_pick[slice] = 2'(bank);
        end
      end
    end
  end

  assign banks_busy = busy;
  assign banks_idle = !(|busy);

  // stage 3, at the centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_beat_valid  <= 4'd0;
      stage_close_valid <= 4'd0;
    end else begin
      stage_beat_valid  <= beat_go ? 4'd1 << beat_unit[1:0] : 4'd0;
      stage_close_valid <= close_go ? 4'd1 << close_unit[1:0] : 4'd0;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_go),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_beat_bank   <= 2'd0;
      stage_beat_entry  <= 5'd0;
      stage_beat_sos    <= 1'b0;
      stage_beat_eos    <= 1'b0;
      stage_beat_sector <= 3'd0;
    end else begin
      stage_beat_bank   <= beat_bank;
      stage_beat_entry  <= beat_entry;
      stage_beat_sos    <= beat_sos;
      stage_beat_eos    <= beat_eos;
      stage_beat_sector <= beat_sector;
    end
  end

  always_ff @(posedge beat_clk) begin
    stage_beat_unit <= beat_unit;
    stage_beat_data <= beat_data;
    stage_beat_crc  <= beat_crc;
  end

  clock_gate u_close_gate (
    .clk       (clk),
    .enable    (close_go),
    .scan_en   (scan_en),
    .gated_clk (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_close_bank  <= 2'd0;
      stage_close_entry <= 5'd0;
    end else begin
      stage_close_bank  <= close_bank;
      stage_close_entry <= close_entry;
    end
  end

  always_ff @(posedge close_clk) begin
    stage_close_unit <= close_unit;
  end

  a_allocate_free: assert property (@(posedge clk)
    allocate |-> !busy[beat_unit[1:0]][beat_bank]);

endmodule
