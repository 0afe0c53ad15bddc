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
  logic                   profile_write;
  logic                   index_write;

  logic [19:0]            ing_min [N_PROFILES];
  logic [19:0]            ing_headroom [N_PROFILES];
  logic [19:0]            ing_hyst [N_PROFILES];
  logic [3:0]             ing_alpha [N_PROFILES];
  logic [3:0]             ing_alpha_clamped [N_PROFILES];
  logic [19:0]            egr_min [N_PROFILES];
  logic [3:0]             egr_alpha [N_PROFILES];
  logic [3:0]             egr_alpha_clamped [N_PROFILES];
  logic [19:0]            egr_qeq [N_PROFILES];
  logic [2:0]             egr_cp_shift [N_PROFILES];

  logic [INDEX_WIDTH-1:0] ing_index [128];
  logic [INDEX_WIDTH-1:0] egr_index [128];

  logic [N_PROFILES-1:0]  ing_enq_select;
  logic [N_PROFILES-1:0]  ing_deq_select;
  logic [N_PROFILES-1:0]  egr_enq_select;
  logic [N_PROFILES-1:0]  egr_deq_select;

  logic [3:0]             profile_number;
  logic                   profile_present;
  logic [INDEX_WIDTH-1:0] profile_read;

  // Next values, shared by every register of a kind
  // Each register has its own clock gate, which also opens in reset, so the flops need no hold or reset multiplexer.
  assign cells_next = rst ? 20'd0 : reg_wdata[19:0];
  assign alpha_next = rst ? 4'd7 : reg_wdata[3:0];
  assign qeq_next = rst ? 20'd104 : reg_wdata[19:0];
  assign shift_next = rst ? 3'd0 : reg_wdata[2:0];
  assign index_next = rst ? '0 : reg_wdata[INDEX_WIDTH-1:0];

  // Decode writes
  assign profile_write = reg_wr & (reg_addr[11:8] == 4'h1);
  assign index_write = reg_wr & (reg_addr[11:8] == 4'h2) & (reg_wdata < 32'(N_PROFILES));

  // Profile registers
  for (genvar profile = 0; profile < N_PROFILES; profile++) begin : g_profile
    logic [3:0]  ing_load;
    logic [3:0]  egr_load;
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

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign ing_load[word] = rst | (profile_write & (reg_addr[7:0] == {2'd0, 4'(profile), 2'(word)}));
      assign egr_load[word] = rst | (profile_write & (reg_addr[7:0] == {2'd1, 4'(profile), 2'(word)}));

      afc_icg u_ing_gate (
        .clk         (clk),
        .enable      (ing_load[word]),
        .test_enable (scan_en),
        .gated_clk   (ing_clock[word])
      );

      afc_icg u_egr_gate (
        .clk         (clk),
        .enable      (egr_load[word]),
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
    assign ing_alpha[profile] = alpha_ingress;
    assign egr_min[profile] = min_egress;
    assign egr_alpha[profile] = alpha_egress;
    assign egr_qeq[profile] = queue_equilibrium;
    assign egr_cp_shift[profile] = feedback_shift;

    // Clamp alpha codes above 10
    // The clamp sits on the register side of the lookup multiplexer to keep it out of the limit path.
    assign ing_alpha_clamped[profile] = (ing_alpha[profile] > 4'd10) ? 4'd10 : ing_alpha[profile];
    assign egr_alpha_clamped[profile] = (egr_alpha[profile] > 4'd10) ? 4'd10 : egr_alpha[profile];
  end

  // Profile index of every entry
  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    logic                   ing_load;
    logic                   egr_load;
    logic                   ing_clock;
    logic                   egr_clock;
    logic [INDEX_WIDTH-1:0] ing_profile;
    logic [INDEX_WIDTH-1:0] egr_profile;

    assign ing_load = rst | (index_write & (reg_addr[7:0] == {1'b0, 7'(entry)}));
    assign egr_load = rst | (index_write & (reg_addr[7:0] == {1'b1, 7'(entry)}));

    afc_icg u_ing_gate (
      .clk         (clk),
      .enable      (ing_load),
      .test_enable (scan_en),
      .gated_clk   (ing_clock)
    );

    afc_icg u_egr_gate (
      .clk         (clk),
      .enable      (egr_load),
      .test_enable (scan_en),
      .gated_clk   (egr_clock)
    );

    always_ff @(posedge ing_clock) ing_profile <= index_next;
    always_ff @(posedge egr_clock) egr_profile <= index_next;

    assign ing_index[entry] = ing_profile;
    assign egr_index[entry] = egr_profile;
  end

  // Register the profile of each lookup, edge 2
  // The index is kept one-hot so that the field multiplexer behind it is a single AND-OR level.
  always_ff @(posedge clk) begin
    for (int profile = 0; profile < N_PROFILES; profile++) begin
      ing_enq_select[profile] <= ing_index[ing_enq_entry] == INDEX_WIDTH'(profile);
      ing_deq_select[profile] <= ing_index[ing_deq_entry] == INDEX_WIDTH'(profile);
      egr_enq_select[profile] <= egr_index[egr_enq_entry] == INDEX_WIDTH'(profile);
      egr_deq_select[profile] <= egr_index[egr_deq_entry] == INDEX_WIDTH'(profile);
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
      ing_enq_min |= ing_min[profile] & {20{ing_enq_select[profile]}};
      ing_enq_headroom |= ing_headroom[profile] & {20{ing_enq_select[profile]}};
      ing_enq_hyst |= ing_hyst[profile] & {20{ing_enq_select[profile]}};
      ing_enq_alpha |= ing_alpha_clamped[profile] & {4{ing_enq_select[profile]}};
      ing_deq_min |= ing_min[profile] & {20{ing_deq_select[profile]}};
      ing_deq_headroom |= ing_headroom[profile] & {20{ing_deq_select[profile]}};
      ing_deq_hyst |= ing_hyst[profile] & {20{ing_deq_select[profile]}};
      ing_deq_alpha |= ing_alpha_clamped[profile] & {4{ing_deq_select[profile]}};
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
      egr_enq_min |= egr_min[profile] & {20{egr_enq_select[profile]}};
      egr_enq_alpha |= egr_alpha_clamped[profile] & {4{egr_enq_select[profile]}};
      egr_enq_qeq |= egr_qeq[profile] & {20{egr_enq_select[profile]}};
      egr_enq_cp_shift |= egr_cp_shift[profile] & {3{egr_enq_select[profile]}};
      egr_deq_min |= egr_min[profile] & {20{egr_deq_select[profile]}};
      egr_deq_alpha |= egr_alpha_clamped[profile] & {4{egr_deq_select[profile]}};
      egr_deq_qeq |= egr_qeq[profile] & {20{egr_deq_select[profile]}};
      egr_deq_cp_shift |= egr_cp_shift[profile] & {3{egr_deq_select[profile]}};
    end
  end

  // Read back
  assign profile_number = reg_addr[5:2];
  assign profile_present = 32'(profile_number) < N_PROFILES;
  assign profile_read = profile_number[INDEX_WIDTH-1:0];

  always_comb begin
    prof_rdata = '0;
    if ((reg_addr[11:8] == 4'h1) & profile_present) begin
      case (reg_addr[7:6])
        2'd0: begin
          case (reg_addr[1:0])
            2'd0: prof_rdata = {12'd0, ing_min[profile_read]};
            2'd1: prof_rdata = {12'd0, ing_headroom[profile_read]};
            2'd2: prof_rdata = {12'd0, ing_hyst[profile_read]};
            default: prof_rdata = {28'd0, ing_alpha[profile_read]};
          endcase
        end
        2'd1: begin
          case (reg_addr[1:0])
            2'd0: prof_rdata = {12'd0, egr_min[profile_read]};
            2'd1: prof_rdata = {28'd0, egr_alpha[profile_read]};
            2'd2: prof_rdata = {12'd0, egr_qeq[profile_read]};
            default: prof_rdata = {29'd0, egr_cp_shift[profile_read]};
          endcase
        end
        default: prof_rdata = '0;
      endcase
    end else if (reg_addr[11:8] == 4'h2) begin
      if (reg_addr[7])
        prof_rdata = 32'(egr_index[reg_addr[6:0]]);
      else
        prof_rdata = 32'(ing_index[reg_addr[6:0]]);
    end
  end

endmodule
