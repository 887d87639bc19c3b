module bank_sequencer #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fill_valid,
  input  logic [1:0]  fill_bank,
  input  logic [2:0]  fill_sector,
  input  logic [4:0]  fill_entry,
  input  logic [27:0] fill_unit,
  input  logic        close_valid,
  input  logic [1:0]  close_bank,
  input  logic        host_check_valid,
  input  logic [1:0]  host_check_bank,
  input  logic [2:0]  host_check_sector,
  input  logic        host_check_error,
  input  logic        read_sent_valid,
  input  logic [1:0]  read_sent_bank,
  input  logic        flash_check_valid,
  input  logic [1:0]  flash_check_bank,
  input  logic [2:0]  flash_check_sector,
  input  logic        flash_check_error,
  input  logic        drain_done_valid,
  input  logic [1:0]  drain_done_bank,
  output logic        open,
  output logic        fetching,
  output logic        merging,
  output logic        draining,
  output logic [7:0]  valid_mask,
  output logic [7:0]  error_mask,
  output logic [4:0]  entry,
  output logic [27:0] unit
);

  typedef enum logic [2:0] {
    FREE,
    FILL,
    FETCH,
    MERGE,
    DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [7:0] valid_next;
  logic [7:0] error_next;
  logic [2:0] returned;
  logic       fill_hit;
  logic       close_hit;
  logic       host_check_hit;
  logic       read_sent_hit;
  logic       flash_check_hit;
  logic       drain_done_hit;
  logic       unit_start;
  logic       unit_clk;

  assign fill_hit = fill_valid && fill_bank == BANK;
  assign close_hit = close_valid && close_bank == BANK;
  assign host_check_hit = host_check_valid && host_check_bank == BANK;
  assign read_sent_hit = read_sent_valid && read_sent_bank == BANK;
  assign flash_check_hit = flash_check_valid && flash_check_bank == BANK;
  assign drain_done_hit = drain_done_valid && drain_done_bank == BANK;
  assign unit_start = fill_hit && state == FREE;

  // state
  always_comb begin
    state_next = state;
    case (state)
      FREE: begin
        if (fill_hit) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (close_hit && valid_mask == 8'hFF) begin
          state_next = DRAIN;
        end else if (close_hit) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        if (read_sent_hit) begin
          state_next = MERGE;
        end
      end
      MERGE: begin
        if (flash_check_hit && returned == 3'd7) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done_hit) begin
          state_next = FREE;
        end
      end
      default: begin
        state_next = FREE;
      end
    endcase
  end

  // sector masks
  always_comb begin
    valid_next = valid_mask;
    error_next = error_mask;
    if (host_check_hit && host_check_error) begin
      error_next[host_check_sector] = 1'b1;
    end
    if (flash_check_hit && flash_check_error && !valid_mask[flash_check_sector]) begin
      error_next[flash_check_sector] = 1'b1;
    end
    if (fill_hit) begin
      valid_next[fill_sector] = 1'b1;
    end
    if (unit_start) begin
      valid_next = 8'd0;
      valid_next[fill_sector] = 1'b1;
      error_next = 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FREE;
      valid_mask <= 8'd0;
      error_mask <= 8'd0;
      returned <= 3'd0;
    end else begin
      state <= state_next;
      valid_mask <= valid_next;
      error_mask <= error_next;
      if (flash_check_hit) begin
        returned <= returned + 3'd1;
      end
    end
  end

  // unit of the fill
  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_start),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    entry <= fill_entry;
    unit <= fill_unit;
  end

  assign open = state == FREE || state == FILL;
  assign fetching = state == FETCH;
  assign merging = state == MERGE;
  assign draining = state == DRAIN;

endmodule
