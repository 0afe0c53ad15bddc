// Admission and flow-control engine

module afc_engine #(
  parameter int N_PROFILES = afc_pkg::N_PROFILES
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_csr,
  input  logic         rst_csr_n,

  input  logic         desc_ienq_vld,
  input  logic [63:0]  desc_ienq,
  input  logic         desc_eenq_vld,
  input  logic [63:0]  desc_eenq,
  input  logic         desc_deq_vld,
  input  logic [63:0]  desc_deq,

  output logic         dec_ready,
  output logic         dec_ienq_vld,
  output logic [7:0]   dec_ienq,
  output logic         dec_eenq_vld,
  output logic [7:0]   dec_eenq,

  output logic [127:0] pfc_pause,
  output logic         cnm_vld,
  output logic [63:0]  cnm_rec,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic             core_reset_n;
  logic             csr_reset_n;
  logic             rst_core;
  logic             rst_csr;

  // Input registers
  logic             ienq_valid;
  logic [63:0]      ienq;
  logic             eenq_valid;
  logic [63:0]      eenq;
  logic             deq_valid;
  logic [63:0]      deq;

  // Descriptor fields
  logic             ienq_error;
  logic             eenq_error;
  logic             deq_error;
  logic [6:0]       ienq_cells;
  logic [6:0]       eenq_cells;
  logic [6:0]       deq_cells;
  logic             ing_release;
  logic             egr_release;
  logic [3:0]       deq_error_stage;

  // Register bus
  logic             reg_wr;
  logic             reg_rd;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic [31:0]      prof_rdata;
  logic [31:0]      stats_rdata;
  logic [31:0]      ing_pool_rdata;
  logic [31:0]      egr_pool_rdata;
  logic [31:0]      pause_rdata;
  logic [6:0]       status_set;
  logic             err_info_load;
  logic [6:0]       err_info_entry;
  logic             err_info_space;
  logic             err_info_side;
  logic [3:0]       inject_arm;
  logic [3:0]       inject_used;

  // Profile fields
  logic [19:0]      ing_enq_min;
  logic [19:0]      ing_enq_headroom;
  logic [3:0]       ing_enq_alpha;
  logic [19:0]      ing_deq_hyst;
  logic [3:0]       ing_deq_alpha;
  logic [19:0]      egr_enq_min;
  logic [3:0]       egr_enq_alpha;
  logic [19:0]      egr_enq_qeq;
  logic [2:0]       egr_enq_cp_shift;

  // Ingress space
  logic             ing_enq_read_enable;
  logic             ing_deq_read_enable;
  logic [63:0]      ing_e0_data;
  logic [63:0]      ing_e1_data;
  logic [63:0]      ing_d0_data;
  logic [63:0]      ing_d1_data;
  logic [63:0]      ing_enq_write_data;
  logic [63:0]      ing_deq_write_data;
  logic [6:0]       ing_enq_index1;
  logic [6:0]       ing_deq_index1;
  logic [3:0]       ing_enq_port2;
  logic [6:0]       ing_enq_cells2;
  logic [1:0]       ing_enq_pool2;
  logic [1:0]       ing_deq_pool2;
  logic             ing_enq_hit_enq_decision;
  logic             ing_enq_hit_enq_writeback;
  logic             ing_enq_hit_deq_decision;
  logic             ing_enq_hit_deq_writeback;
  logic             ing_enq_valid3;
  logic             ing_enq_error3;
  logic [6:0]       ing_enq_index3;
  logic [6:0]       ing_enq_cells3;
  logic [1:0]       ing_enq_pool3;
  logic [59:0]      ing_enq_e_row;
  logic [59:0]      ing_enq_d_row;
  logic             ing_enq_e_parity_error;
  logic             ing_enq_d_parity_error;
  logic             ing_enq_match_enq;
  logic             ing_enq_match_deq;
  logic             ing_deq_valid3;
  logic [6:0]       ing_deq_index3;
  logic [6:0]       ing_deq_cells3;
  logic [1:0]       ing_deq_pool3;
  logic [1:0]       ing_deq_bucket3;
  logic [59:0]      ing_deq_e_row;
  logic [59:0]      ing_deq_d_row;
  logic             ing_deq_e_parity_error;
  logic             ing_deq_d_parity_error;
  logic             ing_deq_match_enq;
  logic             ing_deq_match_deq;
  logic             ing_enq_write;
  logic [6:0]       ing_enq_write_index;
  logic [59:0]      ing_enq_write_row;
  logic             ing_enq_shared;
  logic [1:0]       ing_enq_pool;
  logic [6:0]       ing_enq_cells;
  logic             ing_enq_decision_valid;
  logic [7:0]       ing_enq_decision;
  logic             ing_enq_drop;
  logic             ing_enq_row_error;
  logic             ing_enq_descriptor_error;
  logic             ing_deq_write;
  logic [6:0]       ing_deq_write_index;
  logic [59:0]      ing_deq_write_row;
  logic             ing_deq_shared;
  logic [1:0]       ing_deq_pool;
  logic [6:0]       ing_deq_released;
  logic             ing_deq_row_error;
  logic             ing_deq_clamp;
  logic [127:0]     pause_vector;
  logic [3:0][19:0] ing_pool_size;
  logic [3:0][19:0] ing_pool_reserve;
  logic [3:0][20:0] ing_pool_total;
  logic [3:0][19:0] ing_pool_shared;
  logic             ing_port_fits;

  // Egress space
  logic             egr_enq_read_enable;
  logic             egr_deq_read_enable;
  logic [63:0]      egr_e0_data;
  logic [63:0]      egr_e1_data;
  logic [63:0]      egr_d0_data;
  logic [63:0]      egr_d1_data;
  logic [63:0]      egr_enq_write_data;
  logic [63:0]      egr_deq_write_data;
  logic [6:0]       egr_enq_index1;
  logic [6:0]       egr_deq_index1;
  logic [3:0]       egr_enq_port2;
  logic [6:0]       egr_enq_cells2;
  logic [1:0]       egr_enq_pool2;
  logic             egr_enq_hit_enq_decision;
  logic             egr_enq_hit_enq_writeback;
  logic             egr_enq_valid3;
  logic             egr_enq_error3;
  logic [6:0]       egr_enq_index3;
  logic [6:0]       egr_enq_cells3;
  logic [1:0]       egr_enq_pool3;
  logic [59:0]      egr_enq_e_row;
  logic [39:0]      egr_enq_d_row;
  logic             egr_enq_e_parity_error;
  logic             egr_enq_d_parity_error;
  logic             egr_enq_match_enq;
  logic             egr_enq_match_deq;
  logic             egr_deq_valid3;
  logic [6:0]       egr_deq_index3;
  logic [6:0]       egr_deq_cells3;
  logic [1:0]       egr_deq_pool3;
  logic [1:0]       egr_deq_bucket3;
  logic [39:0]      egr_deq_e_row;
  logic [39:0]      egr_deq_d_row;
  logic             egr_deq_e_parity_error;
  logic             egr_deq_d_parity_error;
  logic             egr_deq_match_enq;
  logic             egr_deq_match_deq;
  logic             egr_enq_admit;
  logic [20:0]      queue_length;
  logic [19:0]      last_length;
  logic             sampled;
  logic             egr_enq_write;
  logic [6:0]       egr_enq_write_index;
  logic [59:0]      egr_enq_write_row;
  logic             egr_enq_shared;
  logic [1:0]       egr_enq_pool;
  logic [6:0]       egr_enq_cells;
  logic             egr_enq_decision_valid;
  logic [7:0]       egr_enq_decision;
  logic             egr_enq_drop;
  logic             egr_enq_row_error;
  logic             egr_enq_descriptor_error;
  logic             egr_deq_write;
  logic [6:0]       egr_deq_write_index;
  logic [39:0]      egr_deq_write_row;
  logic             egr_deq_shared;
  logic [1:0]       egr_deq_pool;
  logic [6:0]       egr_deq_released;
  logic             egr_deq_row_error;
  logic             egr_deq_clamp;
  logic [3:0][19:0] egr_pool_size;
  logic [3:0][19:0] egr_pool_reserve;
  logic [3:0][20:0] egr_pool_total;
  logic [3:0][19:0] egr_pool_shared;
  logic             egr_port_fits;

  // Congestion point
  logic             record_valid;
  logic [63:0]      record;

  // Cells of a length in bytes, rounded up
  function automatic logic [6:0] length_cells(input logic [13:0] length);
    return 7'(length[13:8]) + 7'(|length[7:0]);
  endfunction

  // Synchronize the reset pins
  afc_sync u_sync_core_reset (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (core_reset_n)
  );

  afc_sync u_sync_csr_reset (
    .clk      (clk_csr),
    .data_in  (rst_csr_n),
    .data_out (csr_reset_n)
  );

  assign rst_core = ~core_reset_n;
  assign rst_csr = ~csr_reset_n;

  // Ready and input registers, edge 0
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      dec_ready <= 1'b0;
      ienq_valid <= 1'b0;
      eenq_valid <= 1'b0;
      deq_valid <= 1'b0;
    end else begin
      dec_ready <= 1'b1;
      ienq_valid <= desc_ienq_vld & dec_ready;
      eenq_valid <= desc_eenq_vld & dec_ready;
      deq_valid <= desc_deq_vld & dec_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    ienq <= desc_ienq;
    eenq <= desc_eenq;
    deq <= desc_deq;
  end

  // Descriptor parity and fields
  assign ienq_error = ^ienq;
  assign eenq_error = ^eenq;
  assign deq_error = ^deq;
  assign ienq_cells = length_cells(ienq[22:9]);
  assign eenq_cells = length_cells(eenq[22:9]);
  assign deq_cells = length_cells(deq[37:24]);
  assign ing_release = deq_valid & deq[0] & ~deq_error;
  assign egr_release = deq_valid & deq[12] & ~deq_error;

  // Carry a bad dequeue descriptor to its status edge
  always_ff @(posedge clk_core) begin
    if (rst_core)
      deq_error_stage <= '0;
    else
      deq_error_stage <= {deq_error_stage[2:0], deq_valid & deq_error};
  end

  // Register port
  afc_csr #(
    .N_PROFILES (N_PROFILES)
  ) u_csr (
    .clk_csr        (clk_csr),
    .rst_csr        (rst_csr),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .status_set     (status_set),
    .err_info_load  (err_info_load),
    .err_info_entry (err_info_entry),
    .err_info_space (err_info_space),
    .err_info_side  (err_info_side),
    .inject_arm     (inject_arm),
    .inject_used    (inject_used)
  );

  assign reg_rdata = prof_rdata | stats_rdata | ing_pool_rdata | egr_pool_rdata | pause_rdata;

  // Status events of the decision registers
  assign status_set[0] = ing_enq_row_error | ing_deq_row_error;
  assign status_set[1] = egr_enq_row_error | egr_deq_row_error;
  assign status_set[2] = ing_deq_clamp;
  assign status_set[3] = egr_deq_clamp;
  assign status_set[4] = ing_enq_descriptor_error;
  assign status_set[5] = egr_enq_descriptor_error;
  assign status_set[6] = deq_error_stage[3];

  // Error information, ingress before egress and enqueue before release
  assign err_info_load = status_set[0] | status_set[1];

  always_comb begin
    if (ing_enq_row_error) begin
      err_info_entry = ing_enq_write_index;
      err_info_space = 1'b0;
      err_info_side = 1'b0;
    end else if (ing_deq_row_error) begin
      err_info_entry = ing_deq_write_index;
      err_info_space = 1'b0;
      err_info_side = 1'b1;
    end else if (egr_enq_row_error) begin
      err_info_entry = egr_enq_write_index;
      err_info_space = 1'b1;
      err_info_side = 1'b0;
    end else begin
      err_info_entry = egr_deq_write_index;
      err_info_space = 1'b1;
      err_info_side = 1'b1;
    end
  end

  // Profiles
  afc_prof #(
    .N_PROFILES (N_PROFILES)
  ) u_prof (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .prof_rdata       (prof_rdata),
    .ing_enq_entry    (ing_enq_index1),
    .ing_enq_min      (ing_enq_min),
    .ing_enq_headroom (ing_enq_headroom),
    .ing_enq_hyst     (),
    .ing_enq_alpha    (ing_enq_alpha),
    .ing_deq_entry    (ing_deq_index1),
    .ing_deq_min      (),
    .ing_deq_headroom (),
    .ing_deq_hyst     (ing_deq_hyst),
    .ing_deq_alpha    (ing_deq_alpha),
    .egr_enq_entry    (egr_enq_index1),
    .egr_enq_min      (egr_enq_min),
    .egr_enq_alpha    (egr_enq_alpha),
    .egr_enq_qeq      (egr_enq_qeq),
    .egr_enq_cp_shift (egr_enq_cp_shift),
    .egr_deq_entry    (egr_deq_index1),
    .egr_deq_min      (),
    .egr_deq_alpha    (),
    .egr_deq_qeq      (),
    .egr_deq_cp_shift ()
  );

  // Drop counters
  afc_stats u_stats (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .stats_rdata    (stats_rdata),
    .ing_drop_vld   (ing_enq_drop),
    .ing_drop_entry (ing_enq_write_index),
    .egr_drop_vld   (egr_enq_drop),
    .egr_drop_entry (egr_enq_write_index)
  );

  // Ingress front end
  afc_front #(
    .EGRESS (1'b0)
  ) u_ing_front (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .enq_valid             (ienq_valid),
    .enq_error             (ienq_error),
    .enq_index             ({ienq[3:0], ienq[6:4]}),
    .enq_cells             (ienq_cells),
    .enq_pool              (ienq[8:7]),
    .deq_valid             (ing_release),
    .deq_index             ({deq[4:1], deq[7:5]}),
    .deq_cells             (deq_cells),
    .deq_pool              (deq[11:10]),
    .deq_bucket            (deq[9:8]),
    .enq_read_enable       (ing_enq_read_enable),
    .deq_read_enable       (ing_deq_read_enable),
    .e0_data               (ing_e0_data),
    .e1_data               (ing_e1_data),
    .d0_data               (ing_d0_data),
    .d1_data               (ing_d1_data),
    .enq_write             (ing_enq_write),
    .enq_write_index       (ing_enq_write_index),
    .enq_write_row         (ing_enq_write_row),
    .deq_write             (ing_deq_write),
    .deq_write_index       (ing_deq_write_index),
    .deq_write_row         (ing_deq_write_row),
    .enq_inject            (inject_arm[0]),
    .deq_inject            (inject_arm[1]),
    .enq_write_data        (ing_enq_write_data),
    .deq_write_data        (ing_deq_write_data),
    .enq_inject_used       (inject_used[0]),
    .deq_inject_used       (inject_used[1]),
    .enq_index1            (ing_enq_index1),
    .deq_index1            (ing_deq_index1),
    .enq_port2             (ing_enq_port2),
    .enq_cells2            (ing_enq_cells2),
    .enq_pool2             (ing_enq_pool2),
    .deq_pool2             (ing_deq_pool2),
    .enq_hit_enq_decision  (ing_enq_hit_enq_decision),
    .enq_hit_enq_writeback (ing_enq_hit_enq_writeback),
    .enq_hit_deq_decision  (ing_enq_hit_deq_decision),
    .enq_hit_deq_writeback (ing_enq_hit_deq_writeback),
    .enq_valid3            (ing_enq_valid3),
    .enq_error3            (ing_enq_error3),
    .enq_index3            (ing_enq_index3),
    .enq_cells3            (ing_enq_cells3),
    .enq_pool3             (ing_enq_pool3),
    .enq_e_row             (ing_enq_e_row),
    .enq_d_row             (ing_enq_d_row),
    .enq_e_parity_error    (ing_enq_e_parity_error),
    .enq_d_parity_error    (ing_enq_d_parity_error),
    .enq_match_enq         (ing_enq_match_enq),
    .enq_match_deq         (ing_enq_match_deq),
    .deq_valid3            (ing_deq_valid3),
    .deq_index3            (ing_deq_index3),
    .deq_cells3            (ing_deq_cells3),
    .deq_pool3             (ing_deq_pool3),
    .deq_bucket3           (ing_deq_bucket3),
    .deq_e_row             (ing_deq_e_row),
    .deq_d_row             (ing_deq_d_row),
    .deq_e_parity_error    (ing_deq_e_parity_error),
    .deq_d_parity_error    (ing_deq_d_parity_error),
    .deq_match_enq         (ing_deq_match_enq),
    .deq_match_deq         (ing_deq_match_deq)
  );

  // Ingress tables
  afc_tbl u_ing_tbl (
    .clk              (clk_core),
    .scan_mode        (scan_mode),
    .enq_read_enable  (ing_enq_read_enable),
    .enq_read_index   (ing_enq_index1),
    .deq_read_enable  (ing_deq_read_enable),
    .deq_read_index   (ing_deq_index1),
    .enq_write_enable (ing_enq_write),
    .enq_write_index  (ing_enq_write_index),
    .enq_write_data   (ing_enq_write_data),
    .deq_write_enable (ing_deq_write),
    .deq_write_index  (ing_deq_write_index),
    .deq_write_data   (ing_deq_write_data),
    .e0_data          (ing_e0_data),
    .e1_data          (ing_e1_data),
    .d0_data          (ing_d0_data),
    .d1_data          (ing_d1_data)
  );

  // Ingress admission
  afc_ing_adm u_ing_adm (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .reg_addr              (reg_addr),
    .pause_rdata           (pause_rdata),
    .enq_min               (ing_enq_min),
    .enq_headroom          (ing_enq_headroom),
    .enq_alpha             (ing_enq_alpha),
    .deq_hyst              (ing_deq_hyst),
    .deq_alpha             (ing_deq_alpha),
    .pool_size             (ing_pool_size),
    .pool_reserve          (ing_pool_reserve),
    .pool_total            (ing_pool_total),
    .pool_shared           (ing_pool_shared),
    .port_fits             (ing_port_fits),
    .enq_index1            (ing_enq_index1),
    .enq_cells2            (ing_enq_cells2),
    .enq_pool2             (ing_enq_pool2),
    .deq_pool2             (ing_deq_pool2),
    .enq_hit_enq_decision  (ing_enq_hit_enq_decision),
    .enq_hit_enq_writeback (ing_enq_hit_enq_writeback),
    .enq_hit_deq_decision  (ing_enq_hit_deq_decision),
    .enq_hit_deq_writeback (ing_enq_hit_deq_writeback),
    .enq_valid3            (ing_enq_valid3),
    .enq_error3            (ing_enq_error3),
    .enq_index3            (ing_enq_index3),
    .enq_cells3            (ing_enq_cells3),
    .enq_pool3             (ing_enq_pool3),
    .enq_e_row             (ing_enq_e_row),
    .enq_d_row             (ing_enq_d_row),
    .enq_e_parity_error    (ing_enq_e_parity_error),
    .enq_d_parity_error    (ing_enq_d_parity_error),
    .enq_match_enq         (ing_enq_match_enq),
    .enq_match_deq         (ing_enq_match_deq),
    .deq_valid3            (ing_deq_valid3),
    .deq_index3            (ing_deq_index3),
    .deq_cells3            (ing_deq_cells3),
    .deq_pool3             (ing_deq_pool3),
    .deq_bucket3           (ing_deq_bucket3),
    .deq_e_row             (ing_deq_e_row),
    .deq_d_row             (ing_deq_d_row),
    .deq_e_parity_error    (ing_deq_e_parity_error),
    .deq_d_parity_error    (ing_deq_d_parity_error),
    .deq_match_enq         (ing_deq_match_enq),
    .deq_match_deq         (ing_deq_match_deq),
    .enq_write             (ing_enq_write),
    .enq_write_index       (ing_enq_write_index),
    .enq_write_row         (ing_enq_write_row),
    .enq_shared            (ing_enq_shared),
    .enq_pool              (ing_enq_pool),
    .enq_cells             (ing_enq_cells),
    .enq_decision_valid    (ing_enq_decision_valid),
    .enq_decision          (ing_enq_decision),
    .enq_drop              (ing_enq_drop),
    .enq_row_error         (ing_enq_row_error),
    .enq_descriptor_error  (ing_enq_descriptor_error),
    .deq_write             (ing_deq_write),
    .deq_write_index       (ing_deq_write_index),
    .deq_write_row         (ing_deq_write_row),
    .deq_shared            (ing_deq_shared),
    .deq_pool              (ing_deq_pool),
    .deq_released          (ing_deq_released),
    .deq_row_error         (ing_deq_row_error),
    .deq_clamp             (ing_deq_clamp),
    .pause_vector          (pause_vector)
  );

  // Ingress pools
  afc_pool #(
    .POOL_BASE      (8'h01),
    .LIMIT_BASE     (8'h04),
    .OCCUPANCY_BASE (8'h06)
  ) u_ing_pool (
    .clk          (clk_core),
    .rst          (rst_core),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata[19:0]),
    .pool_rdata   (ing_pool_rdata),
    .enq_admit    (ing_enq_write),
    .enq_shared   (ing_enq_shared),
    .enq_pool     (ing_enq_pool),
    .enq_port     (ing_enq_write_index[6:3]),
    .enq_cells    (ing_enq_cells),
    .deq_release  (ing_deq_write),
    .deq_shared   (ing_deq_shared),
    .deq_pool     (ing_deq_pool),
    .deq_port     (ing_deq_write_index[6:3]),
    .deq_cells    (ing_deq_released),
    .check_port   (ing_enq_port2),
    .check_cells  (ing_enq_cells2),
    .check_fits   (ing_port_fits),
    .pool_size    (ing_pool_size),
    .pool_reserve (ing_pool_reserve),
    .pool_total   (ing_pool_total),
    .pool_shared  (ing_pool_shared)
  );

  // Egress front end
  afc_front #(
    .EGRESS (1'b1)
  ) u_egr_front (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .enq_valid             (eenq_valid),
    .enq_error             (eenq_error),
    .enq_index             ({eenq[3:0], eenq[6:4]}),
    .enq_cells             (eenq_cells),
    .enq_pool              (eenq[8:7]),
    .deq_valid             (egr_release),
    .deq_index             ({deq[16:13], deq[19:17]}),
    .deq_cells             (deq_cells),
    .deq_pool              (deq[23:22]),
    .deq_bucket            (deq[21:20]),
    .enq_read_enable       (egr_enq_read_enable),
    .deq_read_enable       (egr_deq_read_enable),
    .e0_data               (egr_e0_data),
    .e1_data               (egr_e1_data),
    .d0_data               (egr_d0_data),
    .d1_data               (egr_d1_data),
    .enq_write             (egr_enq_write),
    .enq_write_index       (egr_enq_write_index),
    .enq_write_row         (egr_enq_write_row),
    .deq_write             (egr_deq_write),
    .deq_write_index       (egr_deq_write_index),
    .deq_write_row         (egr_deq_write_row),
    .enq_inject            (inject_arm[2]),
    .deq_inject            (inject_arm[3]),
    .enq_write_data        (egr_enq_write_data),
    .deq_write_data        (egr_deq_write_data),
    .enq_inject_used       (inject_used[2]),
    .deq_inject_used       (inject_used[3]),
    .enq_index1            (egr_enq_index1),
    .deq_index1            (egr_deq_index1),
    .enq_port2             (egr_enq_port2),
    .enq_cells2            (egr_enq_cells2),
    .enq_pool2             (egr_enq_pool2),
    .deq_pool2             (),
    .enq_hit_enq_decision  (egr_enq_hit_enq_decision),
    .enq_hit_enq_writeback (egr_enq_hit_enq_writeback),
    .enq_hit_deq_decision  (),
    .enq_hit_deq_writeback (),
    .enq_valid3            (egr_enq_valid3),
    .enq_error3            (egr_enq_error3),
    .enq_index3            (egr_enq_index3),
    .enq_cells3            (egr_enq_cells3),
    .enq_pool3             (egr_enq_pool3),
    .enq_e_row             (egr_enq_e_row),
    .enq_d_row             (egr_enq_d_row),
    .enq_e_parity_error    (egr_enq_e_parity_error),
    .enq_d_parity_error    (egr_enq_d_parity_error),
    .enq_match_enq         (egr_enq_match_enq),
    .enq_match_deq         (egr_enq_match_deq),
    .deq_valid3            (egr_deq_valid3),
    .deq_index3            (egr_deq_index3),
    .deq_cells3            (egr_deq_cells3),
    .deq_pool3             (egr_deq_pool3),
    .deq_bucket3           (egr_deq_bucket3),
    .deq_e_row             (egr_deq_e_row),
    .deq_d_row             (egr_deq_d_row),
    .deq_e_parity_error    (egr_deq_e_parity_error),
    .deq_d_parity_error    (egr_deq_d_parity_error),
    .deq_match_enq         (egr_deq_match_enq),
    .deq_match_deq         (egr_deq_match_deq)
  );

  // Egress tables
  afc_tbl u_egr_tbl (
    .clk              (clk_core),
    .scan_mode        (scan_mode),
    .enq_read_enable  (egr_enq_read_enable),
    .enq_read_index   (egr_enq_index1),
    .deq_read_enable  (egr_deq_read_enable),
    .deq_read_index   (egr_deq_index1),
    .enq_write_enable (egr_enq_write),
    .enq_write_index  (egr_enq_write_index),
    .enq_write_data   (egr_enq_write_data),
    .deq_write_enable (egr_deq_write),
    .deq_write_index  (egr_deq_write_index),
    .deq_write_data   (egr_deq_write_data),
    .e0_data          (egr_e0_data),
    .e1_data          (egr_e1_data),
    .d0_data          (egr_d0_data),
    .d1_data          (egr_d1_data)
  );

  // Egress admission
  afc_egr_adm u_egr_adm (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .enq_min              (egr_enq_min),
    .enq_alpha            (egr_enq_alpha),
    .pool_size            (egr_pool_size),
    .pool_reserve         (egr_pool_reserve),
    .pool_total           (egr_pool_total),
    .pool_shared          (egr_pool_shared),
    .port_fits            (egr_port_fits),
    .enq_cells2           (egr_enq_cells2),
    .enq_pool2            (egr_enq_pool2),
    .enq_valid3           (egr_enq_valid3),
    .enq_error3           (egr_enq_error3),
    .enq_index3           (egr_enq_index3),
    .enq_cells3           (egr_enq_cells3),
    .enq_pool3            (egr_enq_pool3),
    .enq_e_row            (egr_enq_e_row),
    .enq_d_row            (egr_enq_d_row),
    .enq_e_parity_error   (egr_enq_e_parity_error),
    .enq_d_parity_error   (egr_enq_d_parity_error),
    .enq_match_enq        (egr_enq_match_enq),
    .enq_match_deq        (egr_enq_match_deq),
    .deq_valid3           (egr_deq_valid3),
    .deq_index3           (egr_deq_index3),
    .deq_cells3           (egr_deq_cells3),
    .deq_pool3            (egr_deq_pool3),
    .deq_bucket3          (egr_deq_bucket3),
    .deq_e_row            (egr_deq_e_row),
    .deq_d_row            (egr_deq_d_row),
    .deq_e_parity_error   (egr_deq_e_parity_error),
    .deq_d_parity_error   (egr_deq_d_parity_error),
    .deq_match_enq        (egr_deq_match_enq),
    .deq_match_deq        (egr_deq_match_deq),
    .sampled              (sampled),
    .enq_admit            (egr_enq_admit),
    .queue_length         (queue_length),
    .last_length          (last_length),
    .enq_write            (egr_enq_write),
    .enq_write_index      (egr_enq_write_index),
    .enq_write_row        (egr_enq_write_row),
    .enq_shared           (egr_enq_shared),
    .enq_pool             (egr_enq_pool),
    .enq_cells            (egr_enq_cells),
    .enq_decision_valid   (egr_enq_decision_valid),
    .enq_decision         (egr_enq_decision),
    .enq_drop             (egr_enq_drop),
    .enq_row_error        (egr_enq_row_error),
    .enq_descriptor_error (egr_enq_descriptor_error),
    .deq_write            (egr_deq_write),
    .deq_write_index      (egr_deq_write_index),
    .deq_write_row        (egr_deq_write_row),
    .deq_shared           (egr_deq_shared),
    .deq_pool             (egr_deq_pool),
    .deq_released         (egr_deq_released),
    .deq_row_error        (egr_deq_row_error),
    .deq_clamp            (egr_deq_clamp)
  );

  // Egress pools
  afc_pool #(
    .POOL_BASE      (8'h02),
    .LIMIT_BASE     (8'h05),
    .OCCUPANCY_BASE (8'h07)
  ) u_egr_pool (
    .clk          (clk_core),
    .rst          (rst_core),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata[19:0]),
    .pool_rdata   (egr_pool_rdata),
    .enq_admit    (egr_enq_write),
    .enq_shared   (egr_enq_shared),
    .enq_pool     (egr_enq_pool),
    .enq_port     (egr_enq_write_index[6:3]),
    .enq_cells    (egr_enq_cells),
    .deq_release  (egr_deq_write),
    .deq_shared   (egr_deq_shared),
    .deq_pool     (egr_deq_pool),
    .deq_port     (egr_deq_write_index[6:3]),
    .deq_cells    (egr_deq_released),
    .check_port   (egr_enq_port2),
    .check_cells  (egr_enq_cells2),
    .check_fits   (egr_port_fits),
    .pool_size    (egr_pool_size),
    .pool_reserve (egr_pool_reserve),
    .pool_total   (egr_pool_total),
    .pool_shared  (egr_pool_shared)
  );

  // Congestion point
  afc_cp u_cp (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .flow_tag              (eenq[41:23]),
    .enq_index1            (egr_enq_index1),
    .queue_equilibrium     (egr_enq_qeq),
    .feedback_shift        (egr_enq_cp_shift),
    .enq_hit_enq_decision  (egr_enq_hit_enq_decision),
    .enq_hit_enq_writeback (egr_enq_hit_enq_writeback),
    .enq_match_enq         (egr_enq_match_enq),
    .enq_cells3            (egr_enq_cells3),
    .enq_admit             (egr_enq_admit),
    .enq_write_index       (egr_enq_write_index),
    .queue_length          (queue_length),
    .last_length           (last_length),
    .sampled               (sampled),
    .record_valid          (record_valid),
    .record                (record)
  );

  // Decision output registers, edge 5
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      dec_ienq_vld <= 1'b0;
      dec_ienq <= 8'd0;
      dec_eenq_vld <= 1'b0;
      dec_eenq <= 8'd0;
    end else begin
      dec_ienq_vld <= ing_enq_decision_valid;
      dec_ienq <= ing_enq_decision_valid ? ing_enq_decision : 8'd0;
      dec_eenq_vld <= egr_enq_decision_valid;
      dec_eenq <= egr_enq_decision_valid ? egr_enq_decision : 8'd0;
    end
  end

  // Pause output register, edge 6
  always_ff @(posedge clk_core) begin
    if (rst_core)
      pfc_pause <= '0;
    else
      pfc_pause <= pause_vector;
  end

  // Record output register, edge 7
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cnm_vld <= 1'b0;
      cnm_rec <= 64'd0;
    end else begin
      cnm_vld <= record_valid;
      cnm_rec <= record_valid ? record : 64'd0;
    end
  end

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
