// Workload run that ends at +stop_ns, so that the simulator's activity from a window's start ends with it
module power_window;
  timeunit 1ns;
  timeprecision 1ps;

  longint stop_ns;

  kvg_tb bench ();

  initial begin
    if ($value$plusargs("stop_ns=%d", stop_ns)) begin
      #(stop_ns);
      $display("POWER WINDOW END %0d", stop_ns);
      $finish;
    end
  end
endmodule
