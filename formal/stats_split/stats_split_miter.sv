// Drop counter split miter

`include "check.svh"

module stats_split_miter (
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

  logic [31:0]  new_rdata;
  logic [31:0]  old_rdata;
  logic         first = 1'b1;
  logic [1:0]   space_match;
  logic [127:0] entry_match [2];
  logic         related;

  afc_stats u_new (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .stats_rdata    (new_rdata),
    .ing_drop_vld   (ing_drop_vld),
    .ing_drop_entry (ing_drop_entry),
    .egr_drop_vld   (egr_drop_vld),
    .egr_drop_entry (egr_drop_entry)
  );

  afc_stats_old u_old (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .stats_rdata    (old_rdata),
    .ing_drop_vld   (ing_drop_vld),
    .ing_drop_entry (ing_drop_entry),
    .egr_drop_vld   (egr_drop_vld),
    .egr_drop_entry (egr_drop_entry)
  );

  // Mark the first solver step
  always_ff @(posedge clk)
    first <= 1'b0;

  // Relate the registers of the two units
  // A counter whose flag is set reads as zero and restarts from one, so its count is a don't-care that may differ between the units. The count is compared only while the flag is clear.
  for (genvar space = 0; space < 2; space++) begin : g_space
    assign space_match[space] = u_new.g_space[space].increment == u_old.g_space[space].increment
                                && u_new.g_space[space].drop_entry == u_old.g_space[space].drop_entry;

    for (genvar entry = 0; entry < 128; entry++) begin : g_entry
      logic selected;
      logic flag_match;
      logic count_match;

      assign selected = !u_new.g_space[space].increment[entry] || u_new.g_space[space].drop_entry == 7'(entry);
      assign flag_match = u_new.g_space[space].g_entry[entry].empty == u_old.g_space[space].g_entry[entry].empty;
`ifdef REGISTER_FOR_REGISTER
      assign count_match = u_new.g_space[space].g_entry[entry].value == u_old.g_space[space].g_entry[entry].value;
`else
      assign count_match = u_new.g_space[space].g_entry[entry].empty
                           || u_new.g_space[space].g_entry[entry].value == u_old.g_space[space].g_entry[entry].value;
`endif
      assign entry_match[space][entry] = selected && flag_match && count_match;
    end
  end

  assign related = &space_match && &entry_match[0] && &entry_match[1];

`ifdef CHECK_READ
  // Read back from related units
  always_comb begin
    assume (related);
    assert (new_rdata == old_rdata);
  end
`elsif CHECK_RESET
  // Reset from any state
  always_comb
    if (first)
      assume (rst);
    else
      assert (related);
`else
  // Step once from related units
  always_comb
    if (first)
      assume (related);
    else
      assert (space_match[`CHECK_SPACE] && &entry_match[`CHECK_SPACE]);
`endif

endmodule
