// Threshold profiles and profile index

module afc_prof #(
  parameter int N_PROFILES = afc_pkg::N_PROFILES
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] prof_rdata,

  input  logic [6:0]  ing_enq_entry,
  output logic [19:0] ing_enq_min,
  output logic [19:0] ing_enq_headroom,
  output logic [19:0] ing_enq_hyst,
  output logic [3:0]  ing_enq_alpha,

  input  logic [6:0]  ing_deq_entry,
  output logic [19:0] ing_deq_min,
  output logic [19:0] ing_deq_headroom,
  output logic [19:0] ing_deq_hyst,
  output logic [3:0]  ing_deq_alpha,

  input  logic [6:0]  egr_enq_entry,
  output logic [19:0] egr_enq_min,
  output logic [3:0]  egr_enq_alpha,
  output logic [19:0] egr_enq_qeq,
  output logic [2:0]  egr_enq_cp_shift,

  input  logic [6:0]  egr_deq_entry,
  output logic [19:0] egr_deq_min,
  output logic [3:0]  egr_deq_alpha,
  output logic [19:0] egr_deq_qeq,
  output logic [2:0]  egr_deq_cp_shift
);

  localparam int INDEX_WIDTH = $clog2(N_PROFILES);

  logic [19:0]            cells_next;
  logic [3:0]             alpha_next;
  logic [19:0]            qeq_next;
  logic [2:0]             shift_next;
  logic [INDEX_WIDTH-1:0] index_next;
  logic                   index_write;

  logic [19:0]            ing_min [N_PROFILES];
  logic [19:0]            ing_headroom [N_PROFILES];
  logic [19:0]            ing_hyst [N_PROFILES];
  logic [3:0]             ing_alpha_clamped [N_PROFILES];
  logic [19:0]            egr_min [N_PROFILES];
  logic [3:0]             egr_alpha_clamped [N_PROFILES];
  logic [19:0]            egr_qeq [N_PROFILES];
  logic [2:0]             egr_cp_shift [N_PROFILES];
  logic [31:0]            profile_rdata [N_PROFILES];

  logic [INDEX_WIDTH-1:0] table_index [2][128];
  logic [INDEX_WIDTH-1:0] table_rdata [2][128];

  logic [6:0]             lookup_entry [4];
  logic [N_PROFILES-1:0]  lookup_select [4];

  logic [31:0]            fields_rdata;
  logic [INDEX_WIDTH-1:0] index_rdata;

  // Next values, shared by every register of a kind
  // Each register has its own clock gate, which also opens in reset. The flops then need no hold or reset multiplexer.
  assign cells_next = rst ? 20'd0 : reg_wdata[19:0];
  assign alpha_next = rst ? 4'd7 : reg_wdata[3:0];
  assign qeq_next = rst ? 20'd104 : reg_wdata[19:0];
  assign shift_next = rst ? 3'd0 : reg_wdata[2:0];
  assign index_next = rst ? '0 : reg_wdata[INDEX_WIDTH-1:0];

  // Store the profiles
  // Each register word has its own address match, which both loads it and selects it for a read.
  for (genvar profile = 0; profile < N_PROFILES; profile++) begin : g_profile
    logic [3:0]  ing_match;
    logic [3:0]  egr_match;
    logic [3:0]  ing_clock;
    logic [3:0]  egr_clock;
    logic [19:0] min_ingress;
    logic [19:0] headroom;
    logic [19:0] hysteresis;
    logic [3:0]  alpha_ingress;
    logic [19:0] min_egress;
    logic [3:0]  alpha_egress;
    logic [19:0] queue_equilibrium;
    logic [2:0]  feedback_shift;
    logic [31:0] ing_word [4];
    logic [31:0] egr_word [4];

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign ing_match[word] = reg_addr == {4'h1, 2'd0, 4'(profile), 2'(word)};
      assign egr_match[word] = reg_addr == {4'h1, 2'd1, 4'(profile), 2'(word)};

      afc_icg u_ing_gate (
        .clk         (clk),
        .enable      (rst | (reg_wr & ing_match[word])),
        .test_enable (scan_en),
        .gated_clk   (ing_clock[word])
      );

      afc_icg u_egr_gate (
        .clk         (clk),
        .enable      (rst | (reg_wr & egr_match[word])),
        .test_enable (scan_en),
        .gated_clk   (egr_clock[word])
      );
    end

    always_ff @(posedge ing_clock[0]) min_ingress <= cells_next;
    always_ff @(posedge ing_clock[1]) headroom <= cells_next;
    always_ff @(posedge ing_clock[2]) hysteresis <= cells_next;
    always_ff @(posedge ing_clock[3]) alpha_ingress <= alpha_next;

    always_ff @(posedge egr_clock[0]) min_egress <= cells_next;
    always_ff @(posedge egr_clock[1]) alpha_egress <= alpha_next;
    always_ff @(posedge egr_clock[2]) queue_equilibrium <= qeq_next;
    always_ff @(posedge egr_clock[3]) feedback_shift <= shift_next;

    assign ing_min[profile] = min_ingress;
    assign ing_headroom[profile] = headroom;
    assign ing_hyst[profile] = hysteresis;
    assign egr_min[profile] = min_egress;
    assign egr_qeq[profile] = queue_equilibrium;
    assign egr_cp_shift[profile] = feedback_shift;

    // Clamp alpha codes above 10
    // The clamp sits on the register side of the lookup multiplexer to keep it out of the limit path.
    assign ing_alpha_clamped[profile] = (alpha_ingress > 4'd10) ? 4'd10 : alpha_ingress;
    assign egr_alpha_clamped[profile] = (alpha_egress > 4'd10) ? 4'd10 : alpha_egress;

    // Read the addressed word
    assign ing_word[0] = {12'd0, min_ingress};
    assign ing_word[1] = {12'd0, headroom};
    assign ing_word[2] = {12'd0, hysteresis};
    assign ing_word[3] = {28'd0, alpha_ingress};
    assign egr_word[0] = {12'd0, min_egress};
    assign egr_word[1] = {28'd0, alpha_egress};
    assign egr_word[2] = {12'd0, queue_equilibrium};
    assign egr_word[3] = {29'd0, feedback_shift};

    always_comb begin
      profile_rdata[profile] = '0;
      for (int word = 0; word < 4; word++) begin
        profile_rdata[profile] |= ing_word[word] & {32{ing_match[word]}};
        profile_rdata[profile] |= egr_word[word] & {32{egr_match[word]}};
      end
    end
  end

  // Store the profile index of every entry
  assign index_write = reg_wr & (reg_wdata < 32'(N_PROFILES));

  for (genvar space = 0; space < 2; space++) begin : g_space
    for (genvar entry = 0; entry < 128; entry++) begin : g_entry
      logic                   match;
      logic                   gated_clock;
      logic [INDEX_WIDTH-1:0] profile;

      assign match = reg_addr == {4'h2, 1'(space), 7'(entry)};

      afc_icg u_gate (
        .clk         (clk),
        .enable      (rst | (index_write & match)),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always_ff @(posedge gated_clock) profile <= index_next;

      assign table_index[space][entry] = profile;
      assign table_rdata[space][entry] = profile & {INDEX_WIDTH{match}};
    end
  end

  // Look up the profile of each entry, edge 2
  // The profile is registered one-hot, which makes the field multiplexer behind it a single AND-OR level.
  assign lookup_entry[0] = ing_enq_entry;
  assign lookup_entry[1] = ing_deq_entry;
  assign lookup_entry[2] = egr_enq_entry;
  assign lookup_entry[3] = egr_deq_entry;

  for (genvar lookup = 0; lookup < 4; lookup++) begin : g_lookup
    logic [INDEX_WIDTH-1:0] profile_index;

    always_comb begin
      profile_index = '0;
      for (int entry = 0; entry < 128; entry++)
        profile_index |= table_index[lookup / 2][entry] & {INDEX_WIDTH{lookup_entry[lookup] == 7'(entry)}};
    end

    always_ff @(posedge clk) begin
      for (int profile = 0; profile < N_PROFILES; profile++)
        lookup_select[lookup][profile] <= profile_index == INDEX_WIDTH'(profile);
    end
  end

  // Select the ingress fields
  always_comb begin
    ing_enq_min = '0;
    ing_enq_headroom = '0;
    ing_enq_hyst = '0;
    ing_enq_alpha = '0;
    ing_deq_min = '0;
    ing_deq_headroom = '0;
    ing_deq_hyst = '0;
    ing_deq_alpha = '0;
    for (int profile = 0; profile < N_PROFILES; profile++) begin
      ing_enq_min |= ing_min[profile] & {20{lookup_select[0][profile]}};
      ing_enq_headroom |= ing_headroom[profile] & {20{lookup_select[0][profile]}};
      ing_enq_hyst |= ing_hyst[profile] & {20{lookup_select[0][profile]}};
      ing_enq_alpha |= ing_alpha_clamped[profile] & {4{lookup_select[0][profile]}};
      ing_deq_min |= ing_min[profile] & {20{lookup_select[1][profile]}};
      ing_deq_headroom |= ing_headroom[profile] & {20{lookup_select[1][profile]}};
      ing_deq_hyst |= ing_hyst[profile] & {20{lookup_select[1][profile]}};
      ing_deq_alpha |= ing_alpha_clamped[profile] & {4{lookup_select[1][profile]}};
    end
  end

  // Select the egress fields
  always_comb begin
    egr_enq_min = '0;
    egr_enq_alpha = '0;
    egr_enq_qeq = '0;
    egr_enq_cp_shift = '0;
    egr_deq_min = '0;
    egr_deq_alpha = '0;
    egr_deq_qeq = '0;
    egr_deq_cp_shift = '0;
    for (int profile = 0; profile < N_PROFILES; profile++) begin
      egr_enq_min |= egr_min[profile] & {20{lookup_select[2][profile]}};
      egr_enq_alpha |= egr_alpha_clamped[profile] & {4{lookup_select[2][profile]}};
      egr_enq_qeq |= egr_qeq[profile] & {20{lookup_select[2][profile]}};
      egr_enq_cp_shift |= egr_cp_shift[profile] & {3{lookup_select[2][profile]}};
      egr_deq_min |= egr_min[profile] & {20{lookup_select[3][profile]}};
      egr_deq_alpha |= egr_alpha_clamped[profile] & {4{lookup_select[3][profile]}};
      egr_deq_qeq |= egr_qeq[profile] & {20{lookup_select[3][profile]}};
      egr_deq_cp_shift |= egr_cp_shift[profile] & {3{lookup_select[3][profile]}};
    end
  end

  // Read back
  always_comb begin
    fields_rdata = '0;
    index_rdata = '0;
    for (int profile = 0; profile < N_PROFILES; profile++)
      fields_rdata |= profile_rdata[profile];
    for (int entry = 0; entry < 128; entry++) begin
      index_rdata |= table_rdata[0][entry];
      index_rdata |= table_rdata[1][entry];
    end
  end

  assign prof_rdata = fields_rdata | 32'(index_rdata);

endmodule
