module sram_fault (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_settings::*;

  string path;
  bit    selected = 0;

  function automatic bit has_text(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // the netlists name the macro differently from the RTL, so it is found by its slice and bank
  initial begin
    path = $sformatf("%m");
    selected = has_text(path, $sformatf("u_slice%0d", FAULT_SLICE)) &&
               has_text(path, $sformatf("u_bank%0d", FAULT_BANK));
    if (selected) begin
      fault_macros++;
    end
  end

  // stuck cell, set again after every write edge
  always @(negedge clk) begin
    if (selected && fault_on) begin
      SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = FAULT_VALUE;
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist sram_fault u_fault (
  .clk (CLK_MUX)
);
