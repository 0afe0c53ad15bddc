// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, inversions and flop checks of the netlist under test
  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int MARGIN = 64;
  localparam int STATE_EDGES = 16;
  localparam int CYCLES = LONGEST + MARGIN;
  localparam int REPORT_LIMIT = 5;

  logic              clk_core = 1'b0;
  logic              clk_csr = 1'b0;
  logic              clocks_on = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic              dec_ready;
  logic              dec_ienq_vld;
  logic [7:0]        dec_ienq;
  logic              dec_eenq_vld;
  logic [7:0]        dec_eenq;
  logic [127:0]      pfc_pause;
  logic              cnm_vld;
  logic [63:0]       cnm_rec;
  logic              csr_ack;
  logic [31:0]       csr_rdata;

  afc_engine dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_csr       (clk_csr),
    .rst_csr_n     (1'b1),
    .desc_ienq_vld (1'b0),
    .desc_ienq     (64'd0),
    .desc_eenq_vld (1'b0),
    .desc_eenq     (64'd0),
    .desc_deq_vld  (1'b0),
    .desc_deq      (64'd0),
    .dec_ready     (dec_ready),
    .dec_ienq_vld  (dec_ienq_vld),
    .dec_ienq      (dec_ienq),
    .dec_eenq_vld  (dec_eenq_vld),
    .dec_eenq      (dec_eenq),
    .pfc_pause     (pfc_pause),
    .cnm_vld       (cnm_vld),
    .cnm_rec       (cnm_rec),
    .csr_req       (1'b0),
    .csr_we        (1'b0),
    .csr_addr      (12'd0),
    .csr_wdata     (32'd0),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 100 MHz, in phase, stopped while scan_en settles
  always #(HALF_PERIOD) clk_core = clocks_on & ~clk_core;
  always #(HALF_PERIOD) clk_csr = clocks_on & ~clk_csr;

  // Check the settling window of scan_en on both clocks
  scan_protocol core_protocol (
    .clock   (clk_core),
    .scan_en (scan_en)
  );

  scan_protocol csr_protocol (
    .clock   (clk_csr),
    .scan_en (scan_en)
  );

  logic [CYCLES-1:0] stream [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];
  int                flop_checks [CHAINS];
  int                flop_failures [CHAINS];

  // Compare one flop with the bit that entered its chain position + 1 edges earlier
  task automatic check_flop(input int chain, input int position, input bit inverts, input logic value,
                            input int edge_index);
    logic expected;

    expected = stream[chain][edge_index - position] ^ inverts;
    flop_checks[chain]++;
    if (value !== expected) begin
      flop_failures[chain]++;
      if (flop_failures[chain] <= REPORT_LIMIT)
        $display("scan_shift: chain %0d position %0d holds %b after edge %0d, expected %b",
                 chain, position, value, edge_index, expected);
    end
  endtask

  // Name a polarity
  function automatic string polarity(input bit inverts);
    if (inverts)
      return "inverted";
    return "not inverted";
  endfunction

  // Find the shortest delay and polarity that explain a chain's output
  task automatic measure(input int chain, output int delay, output bit inverts);
    bit matched;

    delay = -1;
    for (int candidate = 1; candidate < CYCLES && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        matched = 1'b1;
        for (int cycle = candidate; cycle < CYCLES && matched; cycle++)
          matched = observed[chain][cycle] === (stream[chain][cycle - candidate] ^ 1'(polarity));
        if (matched) begin
          delay = candidate;
          inverts = 1'(polarity);
        end
      end
    end
  endtask

  int seed;
  int delay;
  bit inverts;
  int failed_chains;

  initial begin
    // Fill each chain's input stream from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      seed = 32'h5CA0_0000 + chain;
      for (int cycle = 0; cycle < CYCLES; cycle++)
        stream[chain][cycle] = 1'($random(seed));
    end
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles at 100 MHz", CHAINS, LONGEST, CYCLES);

    // Enter shift with the clocks stopped, and start them four shift periods later
    #1.0;
    scan_en = 1'b1;
    #(8 * HALF_PERIOD);
    clocks_on = 1'b1;

    // Shift, sampling each output before the edge and driving each input after it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      if (cycle >= CYCLES - STATE_EDGES)
        check_flops(cycle - 1);
      if (cycle % 200 == 0)
        $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
    end

    // Stop the clocks and leave shift
    @(negedge clk_core);
    clocks_on = 1'b0;
    #(8 * HALF_PERIOD);
    scan_en = 1'b0;
    #(8 * HALF_PERIOD);

    // Judge each chain by its output delay, its inversion and its flop states
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, delay, inverts);
      if (delay < 0)
        $display("scan_shift: chain %0d: no delay explains the output", chain);
      else if (delay != chain_length(chain) || inverts != chain_inverts(chain))
        $display("scan_shift: chain %0d: output expected after %0d cycles, %s", chain, chain_length(chain),
                 polarity(chain_inverts(chain)));
      if (delay == chain_length(chain) && inverts == chain_inverts(chain) && flop_failures[chain] == 0
          && flop_checks[chain] == STATE_EDGES * chain_length(chain)) begin
        $display("scan_shift: chain %0d: %0d flops, output after %0d cycles, %s, %0d flop states match, PASS",
                 chain, chain_length(chain), delay, polarity(inverts), flop_checks[chain]);
      end else begin
        failed_chains++;
        $display("scan_shift: chain %0d: %0d flops, output after %0d cycles, %s, %0d of %0d flop states wrong, FAIL",
                 chain, chain_length(chain), delay, polarity(inverts), flop_failures[chain], flop_checks[chain]);
      end
    end

    if (core_protocol.violations || csr_protocol.violations) begin
      failed_chains++;
      $display("scan_shift: scan_en changed inside its settling window, FAIL");
    end else begin
      $display("scan_shift: scan_en settled before every clock edge");
    end

    if (failed_chains == 0)
      $display("scan_shift: PASS, %0d chains", CHAINS);
    else
      $display("scan_shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
