`timescale 1ns/1ps

module power_top;

  prc_tb bench ();

  // the run ends just after the window, so that the activity covers the window alone
  real stop_ns;

  initial
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $finish;
    end

endmodule
