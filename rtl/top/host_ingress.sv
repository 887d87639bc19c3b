module host_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_in_valid,
  output logic        host_in_ready,
  input  logic [63:0] host_in_data,
  input  logic        host_in_sos,
  input  logic        host_in_eos,
  input  logic [47:0] host_in_hdr,
  input  logic [31:0] host_in_crc,

  input  logic        slices_ready,
  input  logic [7:0]  cycle_count,

  output logic        head_valid,
  output logic        head_config,
  output logic        head_config_write,
  output logic [63:0] head_data,
  output logic        head_sos,
  output logic        head_eos,
  output logic [31:0] head_crc,
  output logic        head_first,
  output logic        head_last,
  output logic [2:0]  head_sector,
  output logic [7:0]  head_id,
  output logic [27:0] head_unit,
  output logic [7:0]  head_stamp,
  output logic        head_late,
  input  logic        head_take,

  output logic        dropped_packet
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 149;

  logic        port_valid;
  logic        port_ready;
  logic [63:0] port_data;
  logic        port_sos;
  logic        port_eos;
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] port_hdr;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] port_crc;
  logic        port_taken;

  logic        in_sector;
  logic [1:0]  sector_kind;
  logic        sector_first;
  logic        sector_last;
  logic [2:0]  sector_index;
  logic [7:0]  sector_id;
  logic [27:0] sector_unit;

  logic [1:0]  beat_kind;
  logic        beat_in_sector;
  logic        push_write;
  logic        push_config;
  logic        push;
  logic [WIDTH-1:0] beat;

  logic [WIDTH-1:0] queue [DEPTH];
  logic [DEPTH-1:0] queue_late;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        queue_empty;
  logic        head_free;
  logic        load_from_queue;
  logic        load_from_port;
  logic        head_load;
  logic        push_queue;
  logic [WIDTH-1:0] head;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= host_in_valid;
      port_ready <= host_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= host_in_data;
    port_sos  <= host_in_sos;
    port_eos  <= host_in_eos;
    port_hdr  <= host_in_hdr;
    port_crc  <= host_in_crc;
  end

  assign port_taken = port_valid & port_ready;

  // header decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sector   <= 1'b0;
      sector_kind <= 2'd0;
    end else if (port_taken) begin
      in_sector <= !port_eos;
      if (port_sos) begin
        sector_kind <= port_hdr[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_taken && port_sos) begin
      sector_first <= port_hdr[2];
      sector_last  <= port_hdr[3];
      sector_index <= port_hdr[6:4];
      sector_id    <= port_hdr[15:8];
      sector_unit  <= port_hdr[43:16];
    end
  end

  assign beat_kind      = port_sos ? port_hdr[1:0] : sector_kind;
  assign beat_in_sector = port_sos | in_sector;

  assign push_write     = port_taken & beat_in_sector & (beat_kind == 2'd0);
  assign push_config    = port_taken & port_sos & beat_kind[1];
  assign push           = push_write | push_config;
  assign dropped_packet = port_taken & port_sos & (beat_kind == 2'd1);

  assign beat = {
    push_config,
    beat_kind[0],
    port_data,
    port_sos,
    port_eos,
    port_crc,
    port_sos ? port_hdr[2]     : sector_first,
    port_sos ? port_hdr[3]     : sector_last,
    port_sos ? port_hdr[6:4]   : sector_index,
    port_sos ? port_hdr[15:8]  : sector_id,
    port_sos ? port_hdr[43:16] : sector_unit,
    cycle_count
  };

  // skid queue with the head register as its output
  assign queue_empty     = (count == 3'd0);
  assign head_free       = !head_valid | head_take;
  assign load_from_queue = head_free & !queue_empty;
  assign load_from_port  = head_free & queue_empty & push;
  assign head_load       = load_from_queue | load_from_port;
  assign push_queue      = push & !load_from_port;

  always_comb begin
    count_next = count;
    if (push_queue && !load_from_queue) begin
      count_next = count + 3'd1;
    end else if (load_from_queue && !push_queue) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      head_valid    <= 1'b0;
    end else begin
      count <= count_next;
      if (push_queue) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (load_from_queue) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (head_free) begin
        head_valid <= head_load;
      end
    end
  end

  // enables, not clock gates: loads of the queue and the head wait on the hazard lookup of the same cycle
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queue
    logic [WIDTH-1:0] stored;

    always_ff @(posedge clk) begin
      if (push_queue && write_pointer == 2'(slot)) begin
        stored <= beat;
      end
    end

    assign queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= queue_empty ? beat : queue[read_pointer];
    end
  end

  // waits of 256 cycles or more
  // The stamps count modulo 256, so each beat keeps a flag that is set once its stamp comes round again, and
  // LATENCY then reads 255 however long the beat waited.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_late
    logic late;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late <= 1'b0;
      end else if (push_queue && write_pointer == 2'(slot)) begin
        late <= 1'b0;
      end else if (queue[slot][7:0] == cycle_count) begin
        late <= 1'b1;
      end
    end

    assign queue_late[slot] = late;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_late <= 1'b0;
    end else if (head_load) begin
      head_late <= !queue_empty && (queue_late[read_pointer] || queue[read_pointer][7:0] == cycle_count);
    end else if (head_stamp == cycle_count) begin
      head_late <= 1'b1;
    end
  end

  assign {
    head_config,
    head_config_write,
    head_data,
    head_sos,
    head_eos,
    head_crc,
    head_first,
    head_last,
    head_sector,
    head_id,
    head_unit,
    head_stamp
  } = head;

  // two beats can still arrive after ready falls, one in the port register and one on the pins; ready follows
  // the registered count, one slot earlier than the next count would allow, to keep the hazard lookup off
  // this path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_in_ready <= 1'b0;
    end else begin
      host_in_ready <= slices_ready && (count + {2'd0, host_in_ready} <= 3'(DEPTH - 2));
    end
  end

endmodule
