module crc32_beat (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  // reflected form of 0x04C11DB7
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // each output bit is the parity of a fixed set of inputs, found at elaboration by running the
  // serial form once per input bit, so synthesis builds flat xor trees rather than a 64-step chain
  function automatic logic [31:0][95:0] parity_sets();
    logic [31:0][95:0] sets;
    logic [31:0]       state;
    logic              feedback;
    sets = '0;
    for (int input_bit = 0; input_bit < 96; input_bit++) begin
      state = input_bit < 32 ? 32'd1 << input_bit : 32'd0;
      for (int i = 0; i < 64; i++) begin
        feedback = state[0] ^ (input_bit == 32 + i);
        state = {1'b0, state[31:1]} ^ ({32{feedback}} & POLYNOMIAL);
      end
      for (int j = 0; j < 32; j++) begin
        sets[j][input_bit] = state[j];
      end
    end
    return sets;
  endfunction

  localparam logic [31:0][95:0] PARITY_SETS = parity_sets();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc_out[j] = ^(PARITY_SETS[j] & {data, crc_in});
  end

endmodule
