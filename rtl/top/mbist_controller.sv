module mbist_controller #(
  parameter int BANKS = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start_toggle,
  input  logic [2:0]      start_algorithm,
  input  logic [1:0]      start_background,
  output logic            start_seen,

  input  logic            write_open,
  input  logic            table_empty,
  input  logic            banks_idle,
  output logic            hold,
  output logic            host_closed,

  output logic            bist_en,
  output logic            op_valid,
  output logic            op_write,
  output logic [8:0]      op_addr,
  output logic [1:0]      op_bg,
  output logic            op_inv,

  input  logic [3:0]      result_valid,
  input  logic [3:0][3:0] result_fail,

  output logic            busy,
  output logic            done,
  output logic [29:0]     result
);

  localparam int RESULT_DELAY = 8;
  localparam logic [3:0] USABLE = 4'((1 << BANKS) - 1);

  localparam logic [1:0] MARCH_C_MINUS = 2'd0;
  localparam logic [1:0] MATS_PLUS     = 2'd1;
  localparam logic [1:0] MARCH_X       = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    QUIET,
    ENABLE,
    RUN,
    FLUSH,
    DISABLE
  } state_t;

  state_t      state;
  logic        start_synced;
  logic        start;
  logic [1:0]  algorithm;
  logic [1:0]  background;
  logic [2:0]  element;
  logic        second;
  logic [8:0]  step;
  logic [2:0]  flush_count;

  logic [6:0]  current;
  logic        current_last;
  logic        current_down;
  logic        current_two;
  logic        end_of_ops;
  logic        end_of_element;

  logic [RESULT_DELAY-1:0]      expect_read;
  logic [RESULT_DELAY-1:0][8:0] expect_addr;
  logic [3:0]                   result_valid_centre;
  logic [3:0][3:0]              result_fail_centre;
  logic [15:0]                  fail_now;
  logic [15:0]                  fail;
  logic                         any_fail;
  logic [1:0]                   first_slice;
  logic [1:0]                   first_bank;
  logic [8:0]                   first_address;

  // march elements as {last, down, two ops, first write, first inverted, second write, second inverted}
  function automatic logic [6:0] march_element(input logic [1:0] algorithm_code, input logic [2:0] index);
    logic [6:0] element_code;
    element_code = 7'b0_0_0_10_00;
    case (algorithm_code)
      MATS_PLUS: begin
        case (index)
          3'd0:    element_code = 7'b0_0_0_10_00;
          3'd1:    element_code = 7'b0_0_1_00_11;
          default: element_code = 7'b1_1_1_01_10;
        endcase
      end
      MARCH_X: begin
        case (index)
          3'd0:    element_code = 7'b0_0_0_10_00;
          3'd1:    element_code = 7'b0_0_1_00_11;
          3'd2:    element_code = 7'b0_1_1_01_10;
          default: element_code = 7'b1_0_0_00_00;
        endcase
      end
      default: begin
        case (index)
          3'd0:    element_code = 7'b0_0_0_10_00;
          3'd1:    element_code = 7'b0_0_1_00_11;
          3'd2:    element_code = 7'b0_0_1_01_10;
          3'd3:    element_code = 7'b0_1_1_00_11;
          3'd4:    element_code = 7'b0_1_1_01_10;
          default: element_code = 7'b1_0_0_00_00;
        endcase
      end
    endcase
    return element_code;
  endfunction

  // start request from the tap
  sync_bit u_start_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d   (start_toggle),
    .q   (start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_synced;
    end
  end

  assign start = start_synced ^ start_seen;

  // sequence
  assign current        = march_element(algorithm, element);
  assign current_last   = current[6];
  assign current_down   = current[5];
  assign current_two    = current[4];
  assign end_of_ops     = !current_two | second;
  assign end_of_element = end_of_ops & (step == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      algorithm   <= MARCH_C_MINUS;
      background  <= 2'd0;
      element     <= 3'd0;
      second      <= 1'b0;
      step        <= 9'd0;
      flush_count <= 3'd0;
      busy        <= 1'b0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= WAIT;
            busy       <= 1'b1;
            background <= start_background;
            case (start_algorithm)
              3'd1:    algorithm <= MATS_PLUS;
              3'd2:    algorithm <= MARCH_X;
              default: algorithm <= MARCH_C_MINUS;
            endcase
          end
        end
        WAIT: begin
          if (table_empty && banks_idle) begin
            state <= QUIET;
          end
        end
        QUIET: begin
          state <= ENABLE;
        end
        ENABLE: begin
          state   <= RUN;
          element <= 3'd0;
          second  <= 1'b0;
          step    <= 9'd0;
        end
        RUN: begin
          if (!end_of_ops) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step   <= step + 9'd1;
            if (end_of_element && current_last) begin
              state       <= FLUSH;
              flush_count <= 3'd0;
            end else if (end_of_element) begin
              element <= element + 3'd1;
            end
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 3'd1;
          if (flush_count == 3'(RESULT_DELAY - 1)) begin
            state <= DISABLE;
          end
        end
        default: begin
          state <= IDLE;
          busy  <= 1'b0;
          done  <= 1'b1;
        end
      endcase
    end
  end

  assign hold        = busy;
  assign host_closed = busy & !write_open;

  // broadcast, registered above each slice
  assign bist_en  = (state == ENABLE) | (state == RUN) | (state == FLUSH);
  assign op_valid = (state == RUN);
  assign op_write = second ? current[1] : current[3];
  assign op_inv   = second ? current[0] : current[2];
  assign op_addr  = current_down ? ~step : step;
  assign op_bg    = background;

  // results come back eight cycles after the op, through a register above the slice each way, five
  // cycles in the slice and a register at the centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_read         <= '0;
      result_valid_centre <= 4'd0;
      result_fail_centre  <= '0;
    end else begin
      expect_read         <= {expect_read[RESULT_DELAY-2:0], op_valid & !op_write};
      result_valid_centre <= result_valid;
      result_fail_centre  <= result_fail;
    end
  end

  always_ff @(posedge clk) begin
    expect_addr <= {expect_addr[RESULT_DELAY-2:0], op_addr};
  end

  // a missing result counts as a fail of every bank of its slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_compare
    assign fail_now[4*slice +: 4] = {4{expect_read[RESULT_DELAY-1]}} & USABLE &
                                    ({4{!result_valid_centre[slice]}} | result_fail_centre[slice]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail          <= 16'd0;
      any_fail      <= 1'b0;
      first_slice   <= 2'd0;
      first_bank    <= 2'd0;
      first_address <= 9'd0;
    end else if (state == IDLE && start) begin
      fail          <= 16'd0;
      any_fail      <= 1'b0;
      first_slice   <= 2'd0;
      first_bank    <= 2'd0;
      first_address <= 9'd0;
    end else if (|fail_now) begin
      fail     <= fail | fail_now;
      any_fail <= 1'b1;
      if (!any_fail) begin
        first_address <= expect_addr[RESULT_DELAY-1];
        for (int macro = 15; macro >= 0; macro--) begin
          if (fail_now[macro]) begin
            first_slice <= 2'(macro / 4);
            first_bank  <= 2'(macro % 4);
          end
        end
      end
    end
  end

  assign result = {first_address, first_bank, first_slice, fail, any_fail};

endmodule
