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

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 128 / GROUPS;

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
    logic         clear_hit;
    logic [31:0]  group_next [GROUPS];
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

    // Restart from one on a clear at the same edge
    assign clear_hit = reg_wr & (reg_addr == {4'h4, 1'(space), drop_entry});

    // Increment within each group of counters
    // Each group selects, increments and drives only its own counters. The groups without the drop compute a value that none of their counters loads.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [31:0] picked;
      logic        picked_zero;
      logic [31:0] ones_below;
      logic [31:0] incremented;

      // Select the counter of the registered drop
      always_comb begin
        picked = '0;
        picked_zero = 1'b0;
        for (int offset = 0; offset < GROUP_SIZE; offset++) begin
          picked |= count[group * GROUP_SIZE + offset] & {32{increment[group * GROUP_SIZE + offset]}};
          picked_zero |= reads_zero[group * GROUP_SIZE + offset] & increment[group * GROUP_SIZE + offset];
        end
      end

      // Add one, saturating
      assign ones_below[0] = 1'b1;

      for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : g_carry
        assign ones_below[bit_index] = &picked[bit_index - 1:0];
      end

      assign incremented = (picked ^ ones_below) | {32{&picked}};

      // Load one after a clear or a count that reads as zero
      // The read-as-zero flag bypasses the incrementer because a zero count always becomes one.
      assign group_next[group] = (clear_hit | picked_zero) ? 32'd1 : incremented;
    end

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
        value <= group_next[entry / GROUP_SIZE];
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
