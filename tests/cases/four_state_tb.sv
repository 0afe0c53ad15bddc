// Four-state reset testbench

`timescale 1ns/100fs

module four_state_tb;

  localparam real CORE_HALF = 0.5714;
  localparam real CSR_HALF = 2.5;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int CSR_RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 400;
  localparam int SETTLE_CYCLES = 4;
  localparam int READY_CYCLES = 4;
  localparam int REPORT_LIMIT = 10;

  logic         clk_core = 1'b0;
  logic         clk_csr = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_csr_n = 1'b0;
  logic         desc_ienq_vld;
  logic [63:0]  desc_ienq = 'x;
  logic         desc_eenq_vld;
  logic [63:0]  desc_eenq = 'x;
  logic         desc_deq_vld;
  logic [63:0]  desc_deq = 'x;
  logic         csr_req;
  logic         csr_we = 1'bx;
  logic [11:0]  csr_addr = 'x;
  logic [31:0]  csr_wdata = 'x;
  logic [16:0]  scan_in = 'x;

  logic         dec_ready;
  logic         dec_ienq_vld;
  logic [7:0]   dec_ienq;
  logic         dec_eenq_vld;
  logic [7:0]   dec_eenq;
  logic [127:0] pfc_pause;
  logic         cnm_vld;
  logic [63:0]  cnm_rec;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [16:0]  scan_out;

  afc_engine dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_csr       (clk_csr),
    .rst_csr_n     (rst_csr_n),
    .desc_ienq_vld (desc_ienq_vld),
    .desc_ienq     (desc_ienq),
    .desc_eenq_vld (desc_eenq_vld),
    .desc_eenq     (desc_eenq),
    .desc_deq_vld  (desc_deq_vld),
    .desc_deq      (desc_deq),
    .dec_ready     (dec_ready),
    .dec_ienq_vld  (dec_ienq_vld),
    .dec_ienq      (dec_ienq),
    .dec_eenq_vld  (dec_eenq_vld),
    .dec_eenq      (dec_eenq),
    .pfc_pause     (pfc_pause),
    .cnm_vld       (cnm_vld),
    .cnm_rec       (cnm_rec),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CSR_HALF) clk_csr = ~clk_csr;

  bit valid_x;
  int core_cycle;
  int csr_cycle;
  int core_release_cycle = -1;
  int checks;
  int failures;

  // Report a failed check, up to a limit
  task automatic fail(input string what);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("four_state: FAIL at %.3f ns: %s", $realtime, what);
  endtask

  // Check one output bit or bus for unknown bits
  task automatic check_known(input string name, input logic [127:0] value);
    checks++;
    if ($isunknown(value))
      fail($sformatf("%s is %h", name, value));
  endtask

  // Check a data output that must be zero while its valid is low
  task automatic check_quiet(input string name, input logic valid, input logic [63:0] value);
    checks++;
    if (valid !== 1'b1 && value !== '0)
      fail($sformatf("%s is %0h while its valid is %b", name, value, valid));
  endtask

  // Check the core outputs between edges
  always @(negedge clk_core) begin
    core_cycle++;
    if (core_cycle == 1) begin
      checks++;
      if (!$isunknown(pfc_pause))
        fail("pfc_pause is known before the reset has acted, so the simulation did not start unknown");
    end
    if (core_cycle > SETTLE_CYCLES) begin
      check_known("dec_ready", dec_ready);
      check_known("dec_ienq_vld", dec_ienq_vld);
      check_known("dec_eenq_vld", dec_eenq_vld);
      check_known("cnm_vld", cnm_vld);
      for (int bit_index = 0; bit_index < 128; bit_index++)
        check_known($sformatf("pfc_pause[%0d]", bit_index), pfc_pause[bit_index]);
      check_quiet("dec_ienq", dec_ienq_vld, dec_ienq);
      check_quiet("dec_eenq", dec_eenq_vld, dec_eenq);
      check_quiet("cnm_rec", cnm_vld, cnm_rec);
    end
    if (core_release_cycle >= 0 && core_cycle == core_release_cycle + READY_CYCLES) begin
      checks++;
      if (dec_ready !== 1'b1)
        fail($sformatf("dec_ready is %b %0d cycles after the core reset", dec_ready, READY_CYCLES));
    end
  end

  // Check the register port outputs between edges
  always @(negedge clk_csr) begin
    csr_cycle++;
    if (csr_cycle > SETTLE_CYCLES) begin
      check_known("csr_ack", csr_ack);
      check_quiet("csr_rdata", csr_ack, 64'(csr_rdata));
    end
  end

  // Drive the resets and the valid bits
  initial begin
    valid_x = $test$plusargs("valid_x");
    desc_ienq_vld = valid_x ? 1'bx : 1'b0;
    desc_eenq_vld = valid_x ? 1'bx : 1'b0;
    desc_deq_vld = valid_x ? 1'bx : 1'b0;
    csr_req = valid_x ? 1'bx : 1'b0;
    if (valid_x)
      $display("four_state: data inputs unknown, valid and request bits unknown during reset");
    else
      $display("four_state: data inputs unknown, valid and request bits low");

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        desc_ienq_vld = 1'b0;
        desc_eenq_vld = 1'b0;
        desc_deq_vld = 1'b0;
        core_release_cycle = core_cycle;
        $display("four_state: core reset released at %.3f ns, %0d checks, %0d failed", $realtime, checks, failures);
      end
      begin
        repeat (CSR_RESET_CYCLES) @(negedge clk_csr);
        rst_csr_n = 1'b1;
        csr_req = 1'b0;
        $display("four_state: register port reset released at %.3f ns, %0d checks, %0d failed",
                 $realtime, checks, failures);
      end
    join

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle % 100 == 0)
        $display("four_state: %0d core cycles after reset, %0d checks, %0d failed", cycle, checks, failures);
    end

    if (failures > REPORT_LIMIT)
      $display("four_state: %0d more failures not shown", failures - REPORT_LIMIT);
    if (failures == 0 && checks > 0)
      $display("four_state: PASS, %0d checks", checks);
    else
      $display("four_state: FAIL, %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
