module tap_controller (
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,

  input  logic        rst_n,
  input  logic        scan_mode,

  output logic        start_toggle,
  output logic [2:0]  start_algorithm,
  output logic [1:0]  start_background,
  input  logic        start_seen,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [29:0] mbist_result
);

  localparam logic [3:0]  IDCODE     = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  MBIST_STAT = 4'b1001;
  localparam logic [31:0] DEVICE_ID  = 32'h0524_D001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;

  logic        crossing_rst_n;
  logic        seen_synced;
  logic        busy_synced;
  logic        done_synced;
  logic        run_active;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // data registers share one shift register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:     data_shift <= DEVICE_ID;
        MBIST_CTRL: data_shift <= {24'd0, 2'b00, start_background, start_algorithm, run_active};
        MBIST_STAT: data_shift <= {mbist_result, run_active, done_synced};
        default:    data_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:     data_shift       <= {jtag_tdi, data_shift[31:1]};
        MBIST_STAT: data_shift       <= {jtag_tdi, data_shift[31:1]};
        MBIST_CTRL: data_shift[7:0]  <= {jtag_tdi, data_shift[7:1]};
        default:    data_shift[0]    <= jtag_tdi;
      endcase
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

  // start crossing, reset by the block reset only so that a tap reset never starts or loses a run
  reset_sync u_crossing_reset (
    .clk       (jtag_tck),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (crossing_rst_n)
  );

  sync_bit u_seen_sync (
    .clk   (jtag_tck),
    .rst_n (crossing_rst_n),
    .d     (start_seen),
    .q     (seen_synced)
  );

  sync_bit u_busy_sync (
    .clk   (jtag_tck),
    .rst_n (crossing_rst_n),
    .d     (mbist_busy),
    .q     (busy_synced)
  );

  sync_bit u_done_sync (
    .clk   (jtag_tck),
    .rst_n (crossing_rst_n),
    .d     (mbist_done),
    .q     (done_synced)
  );

  assign run_active = (start_toggle ^ seen_synced) | busy_synced;

  // run request
  always_ff @(negedge jtag_tck or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      start_toggle     <= 1'b0;
      start_algorithm  <= 3'd0;
      start_background <= 2'd0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL && !run_active) begin
      start_algorithm  <= data_shift[3:1];
      start_background <= data_shift[5:4];
      if (data_shift[0]) begin
        start_toggle <= !start_toggle;
      end
    end
  end

endmodule
