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

  logic        clear_write;
  logic [1:0]  drop_valid;
  logic [6:0]  incoming [2];
  logic [31:0] space_rdata [2];

  // Decode clears
  assign clear_write = reg_wr & (reg_addr[11:8] == 4'h4);

  // Register the drops, edge 5
  always_ff @(posedge clk) begin
    if (rst)
      drop_valid <= '0;
    else
      drop_valid <= {egr_drop_vld, ing_drop_vld};
  end

  assign incoming[0] = ing_drop_entry;
  assign incoming[1] = egr_drop_entry;

  // Counters of each space
  // Each counter has a flag that makes it read as zero, so a clear or a reset only sets the flag and the count flops need no reset or clear gating.
  for (genvar space = 0; space < 2; space++) begin : g_space
    logic [31:0]  count [128];
    logic [127:0] address_match;
    logic [6:0]   drop_entry;
    logic         forward;
    logic [127:0] pick;
    logic [127:0] read_select;
    logic [31:0]  picked;
    logic [31:0]  selected;
    logic         clear_hit;
    logic [31:0]  incremented;
    logic [31:0]  ones_below;
    logic [31:0]  next;

    // Select the counter of the incoming drop, edge 5
    // The drop that lands at edge 5 is forwarded, because the counters still hold its old count in this cycle.
    assign forward = drop_valid[space] & (drop_entry == incoming[space]);

    always_comb begin
      picked = '0;
      for (int entry = 0; entry < 128; entry++)
        picked |= count[entry] & {32{pick[entry]}};
    end

    always_ff @(posedge clk) begin
      drop_entry <= incoming[space];
      if (forward)
        selected <= next;
      else
        selected <= picked;
    end

    // Add one, saturating, edge 6
    assign ones_below[0] = 1'b1;

    for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : g_carry
      assign ones_below[bit_index] = &selected[bit_index - 1:0];
    end

    assign incremented = (selected ^ ones_below) | {32{&selected}};

    // Restart from one on a clear at the same edge
    assign clear_hit = clear_write & (reg_addr[7:0] == {1'(space), drop_entry});
    assign next = clear_hit ? 32'd1 : incremented;

    // Counter registers
    for (genvar entry = 0; entry < 128; entry++) begin : g_entry
      logic        increment;
      logic        clear;
      logic        load;
      logic        gated_clock;
      logic [31:0] value;
      logic        reads_zero;

      assign address_match[entry] = reg_addr[7:0] == {1'(space), 7'(entry)};
      assign increment = drop_valid[space] & (drop_entry == 7'(entry));
      assign clear = clear_write & address_match[entry];
      assign load = rst | increment | clear;

      afc_icg u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        value <= next;
        reads_zero <= rst | ~increment;
      end

      assign count[entry] = value;

      // Leave out a counter that reads as zero, or that a clear empties at edge 5
      assign pick[entry] = (incoming[space] == 7'(entry)) & ~reads_zero & ~clear;
      assign read_select[entry] = address_match[entry] & ~reads_zero;
    end

    // Read the addressed counter
    always_comb begin
      space_rdata[space] = '0;
      for (int entry = 0; entry < 128; entry++)
        space_rdata[space] |= count[entry] & {32{read_select[entry]}};
    end
  end

  // Read back
  assign stats_rdata = (reg_addr[11:8] == 4'h4) ? (space_rdata[0] | space_rdata[1]) : 32'd0;

endmodule
