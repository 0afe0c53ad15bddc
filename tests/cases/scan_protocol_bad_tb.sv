// Scan enable protocol monitor on a bad stimulus

`timescale 1ns/1ps

module scan_protocol_bad_tb;

  logic clock = 1'b0;
  logic scan_en = 1'b1;

  scan_protocol monitor (
    .clock   (clock),
    .scan_en (scan_en)
  );

  // Run the core clock at 875 MHz
  always #0.5714 clock = ~clock;

  // Drop the enable two core periods before a clock edge
  initial begin
    #20.0;
    @(posedge clock);
    #(2 * 1.1428 - 0.1);
    scan_en = 1'b0;
    #10.0;
    if (monitor.violations > 0)
      $display("scan_protocol: bad stimulus flagged, %0d edges inside the window", monitor.violations);
    else
      $display("scan_protocol: bad stimulus missed");
    $finish;
  end

endmodule
