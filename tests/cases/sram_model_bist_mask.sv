module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] read_data;
  logic [63:0] word;

  // test port or functional port
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  // deliberate fault: the test port writes under the functional port's mask
  wire [63:0] mask = A_BM;

  // stuck cell: +stuck_cell=SLICE.BANK.ADDRESS.BIT.SESSION finds the macro by u_sliceN and u_bankN in its
  // instance path, which differs between RTL and netlists, and holds the cell at 0 in the SESSIONth run through
  // the test port
  string     setting;
  string     path;
  bit        stuck_macro = 0;
  int        stuck_slice;
  int        stuck_bank;
  int        stuck_address;
  int        stuck_bit;
  int        stuck_session;
  int        sessions = 0;
  bit        in_session = 0;
  bit        test_seen_off = 0;

  function automatic bit has_text(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("stuck_cell=%s", setting)) begin
      if ($sscanf(setting, "%d.%d.%d.%d.%d", stuck_slice, stuck_bank, stuck_address, stuck_bit, stuck_session) != 5) begin
        $fatal(1, "+stuck_cell=%s is not SLICE.BANK.ADDRESS.BIT.SESSION", setting);
      end
      stuck_macro = has_text(path, $sformatf("u_slice%0d", stuck_slice)) &&
                    has_text(path, $sformatf("u_bank%0d", stuck_bank));
    end
  end

  // a run is counted at its first access through the test port after the port was seen off, since in a
  // netlist's simulation the port can be enabled for an edge before the reset has reached the slice's BIST mode
  // register
  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && test_seen_off && !in_session) begin
      sessions <= sessions + 1;
      in_session <= 1;
    end
    if (A_BIST_EN === 1'b0) begin
      test_seen_off <= 1;
      in_session <= 0;
    end
  end

  // datasheet access rules: both enables low at the edges before and after a change of A_BIST_EN, and A_DLY
  // high. They are judged only after an edge with both enables low and the test port off, so that the pins
  // before the design's reset are not.
  bit        rules_armed = 0;
  logic      previous_test;
  logic      previous_enable;
  logic      previous_test_enable;

  always @(posedge A_CLK) begin
    if (rules_armed) begin
      if (A_BIST_EN !== previous_test) begin
        if (previous_enable !== 1'b0 || previous_test_enable !== 1'b0) begin
          $error("%m: A_MEN %b and A_BIST_MEN %b at the edge before A_BIST_EN changed to %b", previous_enable,
                 previous_test_enable, A_BIST_EN);
        end
        if (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) begin
          $error("%m: A_MEN %b and A_BIST_MEN %b at the edge after A_BIST_EN changed to %b", A_MEN, A_BIST_MEN,
                 A_BIST_EN);
        end
      end
      if (A_DLY !== 1'b1) begin
        $error("%m: A_DLY %b, where the datasheet asks for it tied high", A_DLY);
      end
    end
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b0 && A_BIST_MEN === 1'b0) begin
      rules_armed <= 1'b1;
    end
    previous_test <= A_BIST_EN;
    previous_enable <= A_MEN;
    previous_test_enable <= A_BIST_MEN;
  end

  // write, write-through and read
  always @(posedge clock) begin
    if (enable && write) begin
      word = (memory[address] & ~mask) | (data & mask);
      memory[address] <= word;
      if (stuck_macro && A_BIST_EN && test_seen_off && sessions + int'(!in_session) == stuck_session &&
          address == 9'(stuck_address)) begin
        memory[address][stuck_bit] <= 1'b0;
      end
      if (read) begin
        read_data <= word;
      end
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
