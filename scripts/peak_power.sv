// activity window of a bench run on the routed netlist, as a second top beside merge_tb
module peak_power;

  timeunit 1ns;
  timeprecision 1ps;

  longint from_ns = 0;
  longint to_ns = 0;
  longint bist_from_ns = -1;
  longint bist_to_ns = -1;
  string dump_file = "activity.vcd";

  // the first MBIST run, seen at the BIST enable of the first slice
  initial begin
    @(posedge merge_tb.dut.u_slice0.bist_en);
    bist_from_ns = longint'($realtime);
    $display("FIGURE bist_from_ns %0d", bist_from_ns);
    @(negedge merge_tb.dut.u_slice0.bist_en);
    bist_to_ns = longint'($realtime);
    $display("FIGURE bist_to_ns %0d", bist_to_ns);
  end

  // from a time in ns, until another or the end of the run, or the first MBIST run with +dump_bist
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    if ($test$plusargs("dump_bist")) begin
      wait (bist_from_ns >= 0);
      start_dump();
      wait (bist_to_ns >= 0);
      stop_dump();
    end else if ($value$plusargs("dump_from_ns=%d", from_ns)) begin
      #(from_ns);
      start_dump();
      if ($value$plusargs("dump_to_ns=%d", to_ns)) begin
        #(to_ns - from_ns);
        stop_dump();
      end
    end
  end

  task automatic start_dump();
    $dumpfile(dump_file);
    $dumpvars(0, merge_tb.dut);
    $display("FIGURE dump_from_ns %0d", longint'($realtime));
  endtask

  task automatic stop_dump();
    $dumpoff;
    $dumpflush;
    $display("FIGURE dump_to_ns %0d", longint'($realtime));
  endtask

endmodule
