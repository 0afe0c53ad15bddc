// Bench probe, bound into afc_csr: prints every register write that the port performs, with its time
// Built into the bench by scripts/bench_profiles.sh --extra; scripts/count_performed.py counts the lines.
module perform_probe (
  input logic        clk_core,
  input logic        reg_wr,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata
);
  always @(posedge clk_core) begin
    if (reg_wr === 1'b1) $display("PROBE write %h %h at %0t", reg_addr, reg_wdata, $time);
  end
endmodule

bind afc_csr perform_probe u_probe (
  .clk_core  (clk_core),
  .reg_wr    (reg_wr),
  .reg_addr  (reg_addr),
  .reg_wdata (reg_wdata)
);
