// Drop counters

module afc_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  output logic [31:0] stats_rdata,

  input  logic        ing_drop_vld,
  input  logic [6:0]  ing_drop_entry,
  input  logic        egr_drop_vld,
  input  logic [6:0]  egr_drop_entry
);

  logic        incoming_valid [2];
  logic [6:0]  incoming [2];
  logic [31:0] space_rdata [2];

  assign incoming_valid[0] = ing_drop_vld;
  assign incoming_valid[1] = egr_drop_vld;
  assign incoming[0] = ing_drop_entry;
  assign incoming[1] = egr_drop_entry;

  // Build the counters of each space
  // Each counter has a flag that makes it read as zero. A clear or a reset only sets the flag, and the count flops need no reset or clear gating.
  for (genvar space = 0; space < 2; space++) begin : g_space
    logic [31:0]  count [128];
    logic [127:0] reads_zero;
    logic [127:0] address_match;
    logic [127:0] increment;
    logic [6:0]   drop_entry;
    logic [31:0]  picked;
    logic         picked_zero;
    logic [31:0]  current;
    logic [31:0]  ones_below;
    logic [31:0]  incremented;
    logic         clear_hit;
    logic [31:0]  next;
    logic [31:0]  addressed;
    logic         addressed_zero;

    // Register the drop as a one-hot select, edge 5
    always_ff @(posedge clk) begin
      drop_entry <= incoming[space];
      for (int entry = 0; entry < 128; entry++) begin
        if (rst)
          increment[entry] <= 1'b0;
        else
          increment[entry] <= incoming_valid[space] & (incoming[space] == 7'(entry));
      end
    end

    // Select the counter of the registered drop
    // The read-as-zero flag is applied once after the selection to keep it out of every term of the AND-OR.
    always_comb begin
      picked = '0;
      picked_zero = 1'b0;
      for (int entry = 0; entry < 128; entry++) begin
        picked |= count[entry] & {32{increment[entry]}};
        picked_zero |= reads_zero[entry] & increment[entry];
      end
    end

    assign current = picked_zero ? 32'd0 : picked;

    // Add one, saturating
    assign ones_below[0] = 1'b1;

    for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : g_carry
      assign ones_below[bit_index] = &current[bit_index - 1:0];
    end

    assign incremented = (current ^ ones_below) | {32{&current}};

    // Restart from one on a clear at the same edge
    assign clear_hit = reg_wr & (reg_addr == {4'h4, 1'(space), drop_entry});
    assign next = clear_hit ? 32'd1 : incremented;

    // Store the counts, written at edge 6
    for (genvar entry = 0; entry < 128; entry++) begin : g_entry
      logic        clear;
      logic        load;
      logic        gated_clock;
      logic [31:0] value;
      logic        empty;

      assign address_match[entry] = reg_addr == {4'h4, 1'(space), 7'(entry)};
      assign clear = reg_wr & address_match[entry];
      assign load = rst | increment[entry] | clear;

      afc_icg u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        value <= next;
        empty <= rst | ~increment[entry];
      end

      assign count[entry] = value;
      assign reads_zero[entry] = empty;
    end

    // Read the addressed counter
    always_comb begin
      addressed = '0;
      addressed_zero = 1'b0;
      for (int entry = 0; entry < 128; entry++) begin
        addressed |= count[entry] & {32{address_match[entry]}};
        addressed_zero |= reads_zero[entry] & address_match[entry];
      end
    end

    assign space_rdata[space] = addressed_zero ? 32'd0 : addressed;
  end

  // Read back
  assign stats_rdata = space_rdata[0] | space_rdata[1];

endmodule
