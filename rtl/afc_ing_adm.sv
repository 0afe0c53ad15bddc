// Ingress admission and paused state

module afc_ing_adm (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [11:0]      reg_addr,
  output logic [31:0]      pause_rdata,

  input  logic [19:0]      enq_min,
  input  logic [19:0]      enq_headroom,
  input  logic [3:0]       enq_alpha,
  input  logic [19:0]      deq_hyst,
  input  logic [3:0]       deq_alpha,

  input  logic [3:0][19:0] pool_size,
  input  logic [3:0][19:0] pool_reserve,
  input  logic [3:0][20:0] pool_total,
  input  logic [3:0][19:0] pool_shared,
  input  logic             port_fits,

  input  logic [6:0]       enq_index1,

  input  logic [6:0]       enq_cells2,
  input  logic [1:0]       enq_pool2,
  input  logic [1:0]       deq_pool2,
  input  logic             enq_hit_enq_decision,
  input  logic             enq_hit_enq_writeback,
  input  logic             enq_hit_deq_decision,
  input  logic             enq_hit_deq_writeback,

  input  logic             enq_valid3,
  input  logic             enq_error3,
  input  logic [6:0]       enq_index3,
  input  logic [6:0]       enq_cells3,
  input  logic [1:0]       enq_pool3,
  input  logic [59:0]      enq_e_row,
  input  logic [59:0]      enq_d_row,
  input  logic             enq_e_parity_error,
  input  logic             enq_d_parity_error,
  input  logic             enq_match_enq,
  input  logic             enq_match_deq,

  input  logic             deq_valid3,
  input  logic [6:0]       deq_index3,
  input  logic [6:0]       deq_cells3,
  input  logic [1:0]       deq_pool3,
  input  logic [1:0]       deq_bucket3,
  input  logic [59:0]      deq_e_row,
  input  logic [59:0]      deq_d_row,
  input  logic             deq_e_parity_error,
  input  logic             deq_d_parity_error,
  input  logic             deq_match_enq,
  input  logic             deq_match_deq,

  output logic             enq_write,
  output logic [6:0]       enq_write_index,
  output logic [59:0]      enq_write_row,
  output logic             enq_shared,
  output logic [1:0]       enq_pool,
  output logic [6:0]       enq_cells,
  output logic             enq_decision_valid,
  output logic [7:0]       enq_decision,
  output logic             enq_drop,
  output logic             enq_row_error,
  output logic             enq_descriptor_error,

  output logic             deq_write,
  output logic [6:0]       deq_write_index,
  output logic [59:0]      deq_write_row,
  output logic             deq_shared,
  output logic [1:0]       deq_pool,
  output logic [6:0]       deq_released,
  output logic             deq_row_error,
  output logic             deq_clamp,

  output logic [127:0]     pause_vector
);

  // Edge 3 registers
  logic [20:0]  min_room;
  logic [20:0]  headroom_room;
  logic [20:0]  shared_room;
  logic [20:0]  full_room;
  logic [20:0]  pool_shared_room;
  logic         port_room;
  logic         same_pool;
  logic         paused3;
  logic [19:0]  deq_limit3;
  logic [19:0]  deq_hyst3;

  // Decision registers, edge 4
  logic         enq_valid4;
  logic [1:0]   enq_bucket4;
  logic [1:0]   enq_reason4;
  logic         enq_paused4;
  logic         deq_clamp4;
  logic         deq_resume4;
  logic [1:0]   deq_bucket4;

  // Paused state
  logic [127:0] paused;
  logic [15:0]  pause_clock;
  logic [15:0]  pause_enable;
  logic         pause_set;
  logic         pause_clear;
  logic         paused2;
  logic         writeback_set;
  logic         writeback_resume;
  logic         paused_after_writeback;
  logic         paused_after_decision;

  // Limits
  logic [3:0][19:0] free_cells;
  logic [19:0]      enq_limit;
  logic [19:0]      deq_limit;
  logic [20:0]      xon_difference;
  logic [19:0]      xon_level;
  logic [20:0]      pool_room;
  logic [19:0]      pool_room_clamped;

  // Enqueue decision
  logic         enq_bypass_e;
  logic         enq_bypass_d;
  logic [59:0]  enq_e;
  logic [59:0]  enq_d;
  logic [6:0]   admitted_before;
  logic [6:0]   admitted_shared_before;
  logic         full_fits;
  logic         pool_shared_fits;
  logic         min_fits;
  logic         shared_fits;
  logic         headroom_fits;
  logic         paused_now;
  logic         enq_active;
  logic         enq_parity_fail;
  logic         enq_admit;
  logic         charge_min;
  logic         charge_shared;
  logic         charge_headroom;
  logic [1:0]   enq_bucket_next;
  logic [1:0]   enq_reason_next;
  logic [59:0]  enq_row_next;

  // Release decision
  logic         deq_bypass_e;
  logic         deq_bypass_d;
  logic [59:0]  deq_e;
  logic [59:0]  deq_d;
  logic [19:0]  deq_e_bucket;
  logic [19:0]  deq_d_bucket;
  logic [6:0]   deq_occupancy_low;
  logic [19:0]  deq_bucket_next;
  logic         deq_parity_fail;
  logic         deq_short;
  logic [6:0]   deq_released_next;
  logic [6:0]   resume_shared_cells;
  logic [6:0]   resume_headroom_cells;
  logic         resume_shared_fits;
  logic         resume_headroom_empty;
  logic [59:0]  deq_row_next;

  // Occupancy within a room, through one carry chain
  // The occupancy is charged minus released modulo 2^20, so a wrapped difference needs 2^20 more margin.
  function automatic logic occupancy_fits(input logic [19:0] charged, input logic [19:0] released, input logic [20:0] room, input logic [6:0] slack);
    logic [2:0] margin_high;
    margin_high = 3'(({2'b00, room} + 23'(slack) + {3'b000, released} - {3'b000, charged}) >> 20);
    return ~margin_high[2] & ((charged >= released) | (margin_high[1:0] != 2'b00));
  endfunction

  // Pool occupancy plus the admit before within a room, bit 20 of the room marks it negative
  // A room is below 2^20, so an occupancy with bit 20 set never fits, and the subtraction needs only the low 20 bits.
  function automatic logic pool_fits(input logic [20:0] room, input logic [20:0] occupancy, input logic [6:0] admitted);
    return ~room[20] & ~occupancy[20] & ~1'(({2'b00, room[19:0]} - {2'b00, occupancy[19:0]} - 22'(admitted)) >> 21);
  endfunction

  // Scale the free cells by alpha, saturating at 20 bits
  function automatic logic [19:0] shared_limit(input logic [19:0] free, input logic [3:0] alpha);
    logic [22:0] scaled;
    scaled = {free, 3'b000} >> (4'd10 - alpha);
    return (|scaled[22:20]) ? 20'hFFFFF : scaled[19:0];
  endfunction

  // Free cells of a pool, at least zero
  function automatic logic [19:0] pool_free(input logic [19:0] size, input logic [19:0] reserve, input logic [19:0] shared);
    logic [20:0] claimed;
    claimed = {1'b0, reserve} + {1'b0, shared};
    return (claimed > {1'b0, size}) ? 20'd0 : size - reserve - shared;
  endfunction

  // Free cells of every pool
  // Each pool's free count is formed before the pool select, to keep the select out of the limit path.
  for (genvar pool = 0; pool < 4; pool++) begin : gen_free
    assign free_cells[pool] = pool_free(pool_size[pool], pool_reserve[pool], pool_shared[pool]);
  end

  // Limits of both sides
  assign enq_limit = shared_limit(free_cells[enq_pool2], enq_alpha);
  assign deq_limit = shared_limit(free_cells[deq_pool2], deq_alpha);

  // Pool size less reserve, at least zero
  assign pool_room = {1'b0, pool_size[enq_pool2]} - {1'b0, pool_reserve[enq_pool2]};
  assign pool_room_clamped = pool_room[20] ? 20'd0 : pool_room[19:0];

  // Merge the paused state like a row field
  assign paused_after_writeback = (enq_hit_enq_writeback & writeback_set) | (paused2 & ~(enq_hit_deq_writeback & writeback_resume));
  assign paused_after_decision = (enq_hit_enq_decision & (enq_bucket4 == 2'd2)) | (paused_after_writeback & ~(enq_hit_deq_decision & deq_resume4));

  // Room registers, edge 3
  // A packet of no cells gets a negative headroom room, so that it never takes the headroom step and never pauses the entry.
  always_ff @(posedge clk) begin
    min_room <= {1'b0, enq_min} - 21'(enq_cells2);
    headroom_room <= (enq_cells2 == 7'd0) ? {1'b1, 20'd0} : {1'b0, enq_headroom} - 21'(enq_cells2);
    shared_room <= {1'b0, enq_limit} - 21'(enq_cells2);
    full_room <= {1'b0, pool_size[enq_pool2]} - 21'(enq_cells2);
    pool_shared_room <= {1'b0, pool_room_clamped} - 21'(enq_cells2);
    port_room <= port_fits;
    same_pool <= enq_pool2 == enq_pool3;
    paused3 <= paused_after_decision;
    deq_limit3 <= deq_limit;
    deq_hyst3 <= deq_hyst;
  end

  // Bypass the newest writes
  assign enq_bypass_e = enq_match_enq & enq_write;
  assign enq_bypass_d = enq_match_deq & deq_write;
  assign enq_e = enq_bypass_e ? enq_write_row : enq_e_row;
  assign enq_d = enq_bypass_d ? deq_write_row : enq_d_row;

  // Bucket checks, bit 20 of a room marks it negative
  assign min_fits = ~min_room[20] & occupancy_fits(enq_e[19:0], enq_d[19:0], {1'b0, min_room[19:0]}, 7'd0) & full_fits;
  assign shared_fits = ~shared_room[20] & occupancy_fits(enq_e[39:20], enq_d[39:20], {1'b0, shared_room[19:0]}, 7'd0) & pool_shared_fits & port_room & ~paused_now;
  assign headroom_fits = ~headroom_room[20] & occupancy_fits(enq_e[59:40], enq_d[59:40], {1'b0, headroom_room[19:0]}, 7'd0) & full_fits;

  // Pool checks count the admit still in the decision register
  assign admitted_before = (enq_write & same_pool) ? enq_cells : 7'd0;
  assign admitted_shared_before = (enq_shared & same_pool) ? enq_cells : 7'd0;
  assign full_fits = pool_fits(full_room, pool_total[enq_pool3], admitted_before);
  assign pool_shared_fits = pool_fits(pool_shared_room, {1'b0, pool_shared[enq_pool3]}, admitted_shared_before);

  // Paused state before this enqueue
  assign paused_now = (enq_match_enq & enq_write & (enq_bucket4 == 2'd2)) | (paused3 & ~(enq_match_deq & deq_write & deq_resume4));

  // Enqueue decision
  assign enq_active = enq_valid3 & ~enq_error3;
  assign enq_parity_fail = (enq_e_parity_error & ~enq_bypass_e) | (enq_d_parity_error & ~enq_bypass_d);
  assign enq_admit = enq_active & ~enq_parity_fail & (min_fits | shared_fits | headroom_fits);
  assign charge_min = enq_admit & min_fits;
  assign charge_shared = enq_admit & ~min_fits & shared_fits;
  assign charge_headroom = enq_admit & ~min_fits & ~shared_fits;

  always_comb begin
    if (charge_min)
      enq_bucket_next = 2'd0;
    else if (charge_shared)
      enq_bucket_next = 2'd1;
    else if (charge_headroom)
      enq_bucket_next = 2'd2;
    else
      enq_bucket_next = 2'd3;
  end

  always_comb begin
    if (enq_error3)
      enq_reason_next = 2'd3;
    else if (enq_parity_fail)
      enq_reason_next = 2'd2;
    else if (enq_admit)
      enq_reason_next = 2'd0;
    else
      enq_reason_next = 2'd1;
  end

  // Charge the chosen bucket
  assign enq_row_next[19:0] = charge_min ? enq_e[19:0] + 20'(enq_cells3) : enq_e[19:0];
  assign enq_row_next[39:20] = charge_shared ? enq_e[39:20] + 20'(enq_cells3) : enq_e[39:20];
  assign enq_row_next[59:40] = charge_headroom ? enq_e[59:40] + 20'(enq_cells3) : enq_e[59:40];

  // Enqueue decision register, edge 4
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid4 <= 1'b0;
      enq_write <= 1'b0;
      enq_shared <= 1'b0;
    end else begin
      enq_valid4 <= enq_valid3;
      enq_write <= enq_admit;
      enq_shared <= charge_shared;
    end
  end

  always_ff @(posedge clk) begin
    enq_write_index <= enq_index3;
    enq_write_row <= enq_row_next;
    enq_cells <= enq_cells3;
    enq_pool <= enq_pool3;
    enq_bucket4 <= enq_bucket_next;
    enq_reason4 <= enq_reason_next;
    enq_paused4 <= paused_now | charge_headroom;
  end

  // Enqueue results
  assign enq_decision_valid = enq_valid4;
  assign enq_decision = {enq_paused4, enq_reason4, enq_pool, enq_bucket4, enq_write};
  assign enq_drop = enq_valid4 & (enq_reason4 != 2'd0) & (enq_reason4 != 2'd3);
  assign enq_row_error = enq_valid4 & (enq_reason4 == 2'd2);
  assign enq_descriptor_error = enq_valid4 & (enq_reason4 == 2'd3);

  // Release rows with bypass
  assign deq_bypass_e = deq_match_enq & enq_write;
  assign deq_bypass_d = deq_match_deq & deq_write;
  assign deq_e = deq_bypass_e ? enq_write_row : deq_e_row;
  assign deq_d = deq_bypass_d ? deq_write_row : deq_d_row;

  // Select the released bucket
  always_comb begin
    case (deq_bucket3)
      2'd0: begin
        deq_e_bucket = deq_e[19:0];
        deq_d_bucket = deq_d[19:0];
      end
      2'd1: begin
        deq_e_bucket = deq_e[39:20];
        deq_d_bucket = deq_d[39:20];
      end
      default: begin
        deq_e_bucket = deq_e[59:40];
        deq_d_bucket = deq_d[59:40];
      end
    endcase
  end

  // Clamp the release to the bucket
  assign deq_parity_fail = (deq_e_parity_error & ~deq_bypass_e) | (deq_d_parity_error & ~deq_bypass_d);
  assign deq_occupancy_low = deq_e_bucket[6:0] - deq_d_bucket[6:0];
  assign deq_short = (deq_bucket3 != 2'd3) & (deq_cells3 != 7'd0) & occupancy_fits(deq_e_bucket, deq_d_bucket, {14'd0, deq_cells3 - 7'd1}, 7'd0);

  always_comb begin
    if (deq_bucket3 == 2'd3)
      deq_released_next = 7'd0;
    else if (deq_short)
      deq_released_next = deq_occupancy_low;
    else
      deq_released_next = deq_cells3;
  end

  // A clamped release catches the released count up with the charged count
  assign deq_bucket_next = deq_short ? deq_e_bucket : deq_d_bucket + 20'(deq_cells3);
  assign deq_row_next[19:0] = (deq_bucket3 == 2'd0) ? deq_bucket_next : deq_d[19:0];
  assign deq_row_next[39:20] = (deq_bucket3 == 2'd1) ? deq_bucket_next : deq_d[39:20];
  assign deq_row_next[59:40] = (deq_bucket3 == 2'd2) ? deq_bucket_next : deq_d[59:40];

  // XON level, formed beside the bypass to keep it out of the limit path
  assign xon_difference = {1'b0, deq_limit3} - {1'b0, deq_hyst3};
  assign xon_level = xon_difference[20] ? 20'd0 : xon_difference[19:0];

  // Resume test on the occupancies after the release
  assign resume_shared_cells = (deq_bucket3 == 2'd1) ? deq_cells3 : 7'd0;
  assign resume_headroom_cells = (deq_bucket3 == 2'd2) ? deq_cells3 : 7'd0;
  assign resume_shared_fits = occupancy_fits(deq_e[39:20], deq_d[39:20], {1'b0, xon_level}, resume_shared_cells);
  assign resume_headroom_empty = occupancy_fits(deq_e[59:40], deq_d[59:40], 21'd0, resume_headroom_cells);

  // Release decision register, edge 4
  always_ff @(posedge clk) begin
    if (rst) begin
      deq_write <= 1'b0;
      deq_row_error <= 1'b0;
    end else begin
      deq_write <= deq_valid3 & ~deq_parity_fail;
      deq_row_error <= deq_valid3 & deq_parity_fail;
    end
  end

  always_ff @(posedge clk) begin
    deq_write_index <= deq_index3;
    deq_write_row <= deq_row_next;
    deq_released <= deq_released_next;
    deq_pool <= deq_pool3;
    deq_bucket4 <= deq_bucket3;
    deq_clamp4 <= deq_short;
    deq_resume4 <= resume_shared_fits & resume_headroom_empty;
  end

  // Release results
  assign deq_shared = deq_write & (deq_bucket4 == 2'd1);
  assign deq_clamp = deq_write & deq_clamp4;

  // Paused state, edge 5
  // An enqueue that pauses the entry wins over a release that resumes it in the same cycle.
  assign pause_set = enq_write & (enq_bucket4 == 2'd2);
  assign pause_clear = deq_write & deq_resume4;

  for (genvar port = 0; port < 16; port++) begin : gen_pause
    logic [7:0] port_paused;

    assign pause_enable[port] = rst | (pause_set & (enq_write_index[6:3] == 4'(port))) | (pause_clear & (deq_write_index[6:3] == 4'(port)));

    afc_icg u_pause_gate (
      .clk         (clk),
      .enable      (pause_enable[port]),
      .test_enable (scan_en),
      .gated_clk   (pause_clock[port])
    );

    always_ff @(posedge pause_clock[port]) begin
      for (int group = 0; group < 8; group++) begin
        if (rst)
          port_paused[group] <= 1'b0;
        else if (pause_set & (enq_write_index == {4'(port), 3'(group)}))
          port_paused[group] <= 1'b1;
        else if (pause_clear & (deq_write_index == {4'(port), 3'(group)}))
          port_paused[group] <= 1'b0;
      end
    end

    assign paused[8 * port +: 8] = port_paused;
  end

  // Sample the paused state with the macro read, edge 2
  always_ff @(posedge clk) begin
    paused2 <= paused[enq_index1];
  end

  // Paused-state events in the write-back stage, edge 5
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_set <= 1'b0;
      writeback_resume <= 1'b0;
    end else begin
      writeback_set <= pause_set;
      writeback_resume <= pause_clear;
    end
  end

  // Pause vector order, bit 16 * priority + port
  for (genvar port = 0; port < 16; port++) begin : gen_order
    for (genvar priority_group = 0; priority_group < 8; priority_group++) begin : gen_group
      assign pause_vector[16 * priority_group + port] = paused[8 * port + priority_group];
    end
  end

  // Read the pause registers
  assign pause_rdata = (reg_addr[11:2] == 10'h00C) ? pause_vector[{reg_addr[1:0], 5'd0} +: 32] : 32'd0;

endmodule
