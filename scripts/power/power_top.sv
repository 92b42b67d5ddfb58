// ============================================================================
// power_top.sv : activity dump around the tacora_trk testbench
// ============================================================================

`timescale 1ns/1ps

module tacora_power_top;

  tacora_trk_tb bench ();

  // Dump window from plusargs
  string  dump_file;
  longint from_ps;
  longint to_ps;

  // The dump is not stopped here: $dumpoff would write every signal as x at
  // the window end. The script cuts the file after the window instead.
  initial begin
    if ($value$plusargs("power_dump=%s", dump_file)) begin
      if (!$value$plusargs("power_from_ps=%d", from_ps)) from_ps = 0;
      if (!$value$plusargs("power_to_ps=%d", to_ps)) to_ps = from_ps;
      $dumpfile(dump_file);
      #(from_ps * 1ps);
      $dumpvars(0, bench.dut);
      #((to_ps - from_ps) * 1ps);
      $display("POWER dump %s from %0d ps to %0d ps", dump_file, from_ps, to_ps);
    end
  end

endmodule
