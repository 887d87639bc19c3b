module config_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [1:0]  request_data,
  output logic [1:0]  answer_status,
  output logic [63:0] answer_data,

  input  logic [5:0]  entries_used,
  input  logic [15:0] banks_busy,
  input  logic        mbist_active,
  input  logic        host_closed,
  input  logic [31:0] writes,
  input  logic [31:0] errors,
  input  logic        dropped_packet,

  input  logic        sector_dispatch,
  input  logic [1:0]  sector_slice,
  input  logic [7:0]  sector_stamp,
  input  logic        sector_late,
  input  logic [3:0]  sector_written,

  output logic [7:0]  cycle_count,
  output logic        check_host,
  output logic        check_flash
);

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL    = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h02;
  localparam logic [7:0]  ADDRESS_WRITES  = 8'h03;
  localparam logic [7:0]  ADDRESS_ERRORS  = 8'h04;
  localparam logic [7:0]  ADDRESS_LATENCY = 8'h05;
  localparam logic [7:0]  ADDRESS_DROPPED = 8'h06;
  localparam logic [31:0] BLOCK_ID        = 32'h524D_5701;

  logic [7:0]       latency;
  logic [15:0]      dropped;
  logic [3:0][7:0]  stamp;
  logic [3:0]       stamp_late;
  logic [3:0]       stamp_clk;
  logic [7:0]       written_stamp;
  logic             written_late;
  logic [7:0]       elapsed;
  logic [63:0]      read_data;
  logic             known;

  // register read
  always_comb begin
    known     = 1'b1;
    read_data = 64'd0;
    case (request_address)
      ADDRESS_ID:      read_data[31:0] = BLOCK_ID;
      ADDRESS_CTRL:    read_data[1:0]  = {check_flash, check_host};
      ADDRESS_STATUS:  read_data[23:0] = {host_closed, mbist_active, banks_busy, entries_used};
      ADDRESS_WRITES:  read_data[31:0] = writes;
      ADDRESS_ERRORS:  read_data[31:0] = errors;
      ADDRESS_LATENCY: read_data[7:0]  = latency;
      ADDRESS_DROPPED: read_data[15:0] = dropped;
      default:         known           = 1'b0;
    endcase
  end

  always_comb begin
    if (request_write) begin
      answer_data   = 64'd0;
      answer_status = (request_address == ADDRESS_CTRL) ? 2'd0 : 2'd2;
    end else begin
      answer_data   = read_data;
      answer_status = known ? 2'd0 : 2'd2;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_host  <= 1'b1;
      check_flash <= 1'b1;
    end else if (request && request_write && request_address == ADDRESS_CTRL) begin
      check_host  <= request_data[0];
      check_flash <= request_data[1];
    end
  end

  // dropped packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (dropped_packet) begin
      dropped <= dropped + 16'd1;
    end
  end

  // header time of the last sector sent to each slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 8'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_stamp
    clock_gate u_gate (
      .clk       (clk),
      .enable    (sector_dispatch && sector_slice == 2'(slice)),
      .scan_en   (scan_en),
      .gated_clk (stamp_clk[slice])
    );

    logic [7:0] stored;
    logic       late;

    always_ff @(posedge stamp_clk[slice]) begin
      stored <= sector_stamp;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late <= 1'b0;
      end else if (sector_dispatch && sector_slice == 2'(slice)) begin
        late <= sector_late || sector_stamp == cycle_count;
      end else if (stored == cycle_count) begin
        late <= 1'b1;
      end
    end

    assign stamp[slice]      = stored;
    assign stamp_late[slice] = late;
  end

  always_comb begin
    written_stamp = stamp[0];
    written_late  = stamp_late[0];
    for (int slice = 3; slice >= 0; slice--) begin
      if (sector_written[slice]) begin
        written_stamp = stamp[slice];
        written_late  = stamp_late[slice];
      end
    end
  end

  // the stamp is taken a cycle after the header, and the write event is seen two cycles after the
  // macro write edge, so the measured distance is one more than the latency
  assign elapsed = cycle_count - written_stamp - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= 8'd0;
    end else if (|sector_written) begin
      latency <= written_late ? 8'hff : elapsed;
    end
  end

endmodule
