// Activity capture around the self-checking testbench, for power at each load

`timescale 1ns/1ps

module juliet_cpe_power_tb;

  juliet_cpe_tb bench ();

  // The simulator's SAIF counts from time 0 whatever the dump's start, so each
  // run is stopped once at the start of its window and once at its end, and
  // the two files are subtracted.
  string saif;
  real   stop_ns;

  initial begin
    if (!$value$plusargs("saif=%s", saif)) begin
      $display("error: no +saif=FILE");
      $finish;
    end
    if (!$value$plusargs("stop_ns=%f", stop_ns)) begin
      $display("error: no +stop_ns=TIME");
      $finish;
    end
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    #(stop_ns);
    $display("POWER_WINDOW stop at %0.3f ns", $realtime);
    $finish;
  end

endmodule
