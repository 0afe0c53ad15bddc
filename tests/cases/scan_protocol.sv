// Scan enable protocol monitor

`timescale 1ns/1ps

module scan_protocol #(
  parameter real SETTLE_NS = 4.5712
) (
  input logic clock,
  input logic scan_en
);

  realtime changed_at = -1.0e9;
  int      violations = 0;

  // Note each change of the enable
  always @(scan_en)
    changed_at = $realtime;

  // Flag a clock edge inside the settling window
  // The flow's constraints give scan_en four core periods (4 x 1.1428 ns), so no register may be clocked until then.
  always @(posedge clock)
    if ($realtime - changed_at < SETTLE_NS) begin
      violations++;
      $display("scan_protocol: clock edge %.3f ns after a scan_en change, inside the %.4f ns window",
               $realtime - changed_at, SETTLE_NS);
    end

endmodule
