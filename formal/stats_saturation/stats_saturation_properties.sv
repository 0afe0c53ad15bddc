// Drop counter saturation properties

`include "check.svh"

module stats_saturation_properties (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        reg_wr,
  input logic [11:0] reg_addr,
  input logic        ing_drop_vld,
  input logic [6:0]  ing_drop_entry,
  input logic        egr_drop_vld,
  input logic [6:0]  egr_drop_entry
);

  logic        drop_valid [2];
  logic [6:0]  drop_index [2];
  logic [31:0] stats_rdata;
  logic [31:0] shown [2][128];
  logic [31:0] read_value;
  logic        first = 1'b1;
  logic [1:0]  drop_match;
  logic [1:0]  consistent;

  assign drop_valid[0] = ing_drop_vld;
  assign drop_valid[1] = egr_drop_vld;
  assign drop_index[0] = ing_drop_entry;
  assign drop_index[1] = egr_drop_entry;

  afc_stats u_stats (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .stats_rdata    (stats_rdata),
    .ing_drop_vld   (ing_drop_vld),
    .ing_drop_entry (ing_drop_entry),
    .egr_drop_vld   (egr_drop_vld),
    .egr_drop_entry (egr_drop_entry)
  );

  // Mark the first solver step
  always_ff @(posedge clk)
    first <= 1'b0;

  // Hold the unit in functional mode
  always_comb
    assume (!scan_en);

  for (genvar space = 0; space < 2; space++) begin : g_space
    localparam logic [11:0] BASE = space == 0 ? 12'h400 : 12'h480;

    logic [127:0] landing;
    logic [127:0] arrived;
    logic [6:0]   arrived_index;
    logic [127:0] selected;
    logic [127:0] follows;

    assign landing = u_stats.g_space[space].increment;

    // Register the drop inputs
    always_ff @(posedge clk) begin
      arrived_index <= drop_index[space];
      if (!rst && drop_valid[space])
        arrived <= 128'(1) << drop_index[space];
      else
        arrived <= '0;
    end

    assign drop_match[space] = landing == arrived && u_stats.g_space[space].drop_entry == arrived_index;

    for (genvar entry = 0; entry < 128; entry++) begin : g_entry
      logic        written;
      logic [31:0] next_value;
      logic [31:0] expected;

      // Read the count or zero while the flag is set
      assign shown[space][entry] = u_stats.g_space[space].g_entry[entry].empty ? 32'd0 : u_stats.g_space[space].g_entry[entry].value;

      // Predict the value after the edge
      // A write that meets a landing drop leaves 1, and a reset wins over both.
      assign written = reg_wr && reg_addr == BASE + 12'(entry);

      always_comb begin
        if (rst)
          next_value = 32'd0;
        else if (written)
          next_value = landing[entry] ? 32'd1 : 32'd0;
        else if (landing[entry] && shown[space][entry] != 32'hFFFF_FFFF)
          next_value = shown[space][entry] + 32'd1;
        else
          next_value = shown[space][entry];
      end

      always_ff @(posedge clk)
        expected <= next_value;

      assign selected[entry] = !landing[entry] || u_stats.g_space[space].drop_entry == 7'(entry);
      assign follows[entry] = shown[space][entry] == expected;

`ifdef CHECK_SPACE
      // Step once from a consistent drop select
      if (space == `CHECK_SPACE) begin : g_check
        always_comb
          if (!first)
            assert (follows[entry]);
      end
`endif
    end

    assign consistent[space] = &selected;
  end

  // Decode the register read
  always_comb begin
    read_value = 32'd0;
    if (reg_addr >= 12'h400 && reg_addr <= 12'h47F)
      read_value = shown[0][reg_addr - 12'h400];
    else if (reg_addr >= 12'h480 && reg_addr <= 12'h4FF)
      read_value = shown[1][reg_addr - 12'h480];
  end

`ifdef CHECK_DROP
  // Land every drop one edge later
  always_comb
    if (!first) begin
      assert (drop_match[0]);
      assert (drop_match[1]);
      assert (&consistent);
    end
`elsif CHECK_READ
  // Read back any state
  always_comb
    assert (stats_rdata == read_value);
`else
  // Assume the drop select that one edge gives
  always_comb
    if (first)
      assume (&consistent);
`endif

endmodule
