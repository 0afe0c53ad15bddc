// Egress admission

module afc_egr_adm (
  input  logic             clk,
  input  logic             rst,

  input  logic [19:0]      enq_min,
  input  logic [3:0]       enq_alpha,

  input  logic [3:0][19:0] pool_size,
  input  logic [3:0][19:0] pool_reserve,
  input  logic [3:0][20:0] pool_total,
  input  logic [3:0][19:0] pool_shared,
  input  logic             port_fits,

  input  logic [6:0]       enq_cells2,
  input  logic [1:0]       enq_pool2,

  input  logic             enq_valid3,
  input  logic             enq_error3,
  input  logic [6:0]       enq_index3,
  input  logic [6:0]       enq_cells3,
  input  logic [1:0]       enq_pool3,
  input  logic [59:0]      enq_e_row,
  input  logic [39:0]      enq_d_row,
  input  logic             enq_e_parity_error,
  input  logic             enq_d_parity_error,
  input  logic             enq_match_enq,
  input  logic             enq_match_deq,

  input  logic             deq_valid3,
  input  logic [6:0]       deq_index3,
  input  logic [6:0]       deq_cells3,
  input  logic [1:0]       deq_pool3,
  input  logic [1:0]       deq_bucket3,
  input  logic [39:0]      deq_e_row,
  input  logic [39:0]      deq_d_row,
  input  logic             deq_e_parity_error,
  input  logic             deq_d_parity_error,
  input  logic             deq_match_enq,
  input  logic             deq_match_deq,

  input  logic             sampled,
  output logic             enq_admit,
  output logic [20:0]      queue_length,
  output logic [19:0]      last_length,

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
  output logic [39:0]      deq_write_row,
  output logic             deq_shared,
  output logic [1:0]       deq_pool,
  output logic [6:0]       deq_released,
  output logic             deq_row_error,
  output logic             deq_clamp
);

  // Edge 3 registers
  logic [20:0] min_room;
  logic [20:0] shared_room;
  logic [20:0] full_room;
  logic [20:0] pool_shared_room;
  logic        port_room;
  logic        same_pool;

  // Decision registers, edge 4
  logic        enq_valid4;
  logic [1:0]  enq_bucket4;
  logic [1:0]  enq_reason4;
  logic [39:0] enq_counts4;
  logic        deq_clamp4;
  logic [1:0]  deq_bucket4;

  // Limit
  logic [3:0][19:0] free_cells;
  logic [19:0]      enq_limit;
  logic [20:0]      pool_room;
  logic [19:0]      pool_room_clamped;

  // Enqueue decision
  logic        enq_bypass_e;
  logic        enq_bypass_d;
  logic [59:0] enq_e;
  logic [39:0] enq_d;
  logic [20:0] queue_sum;
  logic [20:0] queue_length_next;
  logic [6:0]  admitted_before;
  logic [6:0]  admitted_shared_before;
  logic        full_fits;
  logic        pool_shared_fits;
  logic        min_fits;
  logic        shared_fits;
  logic        enq_active;
  logic        enq_parity_fail;
  logic        charge_min;
  logic        charge_shared;
  logic [1:0]  enq_bucket_next;
  logic [1:0]  enq_reason_next;
  logic [39:0] enq_counts_next;

  // Release decision
  logic        deq_bypass_e;
  logic        deq_bypass_d;
  logic [39:0] deq_e;
  logic [39:0] deq_d;
  logic [19:0] deq_e_bucket;
  logic [19:0] deq_d_bucket;
  logic [6:0]  deq_occupancy_low;
  logic [19:0] deq_bucket_next;
  logic        deq_parity_fail;
  logic        deq_releasable;
  logic        deq_short;
  logic [6:0]  deq_released_next;
  logic [39:0] deq_row_next;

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

  // Limit
  assign enq_limit = shared_limit(free_cells[enq_pool2], enq_alpha);

  // Pool size less reserve, at least zero
  assign pool_room = {1'b0, pool_size[enq_pool2]} - {1'b0, pool_reserve[enq_pool2]};
  assign pool_room_clamped = pool_room[20] ? 20'd0 : pool_room[19:0];

  // Room registers, edge 3
  always_ff @(posedge clk) begin
    min_room <= {1'b0, enq_min} - 21'(enq_cells2);
    shared_room <= {1'b0, enq_limit} - 21'(enq_cells2);
    full_room <= {1'b0, pool_size[enq_pool2]} - 21'(enq_cells2);
    pool_shared_room <= {1'b0, pool_room_clamped} - 21'(enq_cells2);
    port_room <= port_fits;
    same_pool <= enq_pool2 == enq_pool3;
  end

  // Bypass the newest writes
  assign enq_bypass_e = enq_match_enq & enq_write;
  assign enq_bypass_d = enq_match_deq & deq_write;
  assign enq_e = enq_bypass_e ? enq_write_row : enq_e_row;
  assign enq_d = enq_bypass_d ? deq_write_row : enq_d_row;

  // Queue length after the admit, through one carry chain
  // Each occupancy wraps modulo 2^20, so a field whose charged count is below its released count adds 2^20 back.
  assign queue_sum = {1'b0, enq_e[19:0]} + {1'b0, enq_e[39:20]} + 21'(enq_cells3) - {1'b0, enq_d[19:0]} - {1'b0, enq_d[39:20]};
  assign queue_length_next = {queue_sum[20] ^ (enq_e[19:0] < enq_d[19:0]) ^ (enq_e[39:20] < enq_d[39:20]), queue_sum[19:0]};

  // Bucket checks, bit 20 of a room marks it negative
  assign min_fits = ~min_room[20] & occupancy_fits(enq_e[19:0], enq_d[19:0], {1'b0, min_room[19:0]}, 7'd0) & full_fits;
  assign shared_fits = ~shared_room[20] & occupancy_fits(enq_e[39:20], enq_d[39:20], {1'b0, shared_room[19:0]}, 7'd0) & pool_shared_fits & port_room;

  // Pool checks count the admit still in the decision register
  assign admitted_before = (enq_write & same_pool) ? enq_cells : 7'd0;
  assign admitted_shared_before = (enq_shared & same_pool) ? enq_cells : 7'd0;
  assign full_fits = pool_fits(full_room, pool_total[enq_pool3], admitted_before);
  assign pool_shared_fits = pool_fits(pool_shared_room, {1'b0, pool_shared[enq_pool3]}, admitted_shared_before);

  // Enqueue decision
  assign enq_active = enq_valid3 & ~enq_error3;
  assign enq_parity_fail = (enq_e_parity_error & ~enq_bypass_e) | (enq_d_parity_error & ~enq_bypass_d);
  assign enq_admit = enq_active & ~enq_parity_fail & (min_fits | shared_fits);
  assign charge_min = enq_admit & min_fits;
  assign charge_shared = enq_admit & ~min_fits;

  always_comb begin
    if (charge_min)
      enq_bucket_next = 2'd0;
    else if (charge_shared)
      enq_bucket_next = 2'd1;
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
  assign enq_counts_next[19:0] = charge_min ? enq_e[19:0] + 20'(enq_cells3) : enq_e[19:0];
  assign enq_counts_next[39:20] = charge_shared ? enq_e[39:20] + 20'(enq_cells3) : enq_e[39:20];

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
    enq_counts4 <= enq_counts_next;
    last_length <= enq_e[59:40];
    queue_length <= queue_length_next;
    enq_cells <= enq_cells3;
    enq_pool <= enq_pool3;
    enq_bucket4 <= enq_bucket_next;
    enq_reason4 <= enq_reason_next;
  end

  // A sample stores the queue length in the row
  assign enq_write_row = {sampled ? queue_length[19:0] : last_length, enq_counts4};

  // Enqueue results
  assign enq_decision_valid = enq_valid4;
  assign enq_decision = {sampled, enq_reason4, enq_pool, enq_bucket4, enq_write};
  assign enq_drop = enq_valid4 & (enq_reason4 != 2'd0) & (enq_reason4 != 2'd3);
  assign enq_row_error = enq_valid4 & (enq_reason4 == 2'd2);
  assign enq_descriptor_error = enq_valid4 & (enq_reason4 == 2'd3);

  // Release rows with bypass
  assign deq_bypass_e = deq_match_enq & enq_write;
  assign deq_bypass_d = deq_match_deq & deq_write;
  assign deq_e = deq_bypass_e ? enq_write_row[39:0] : deq_e_row;
  assign deq_d = deq_bypass_d ? deq_write_row : deq_d_row;

  // Select the released bucket
  assign deq_e_bucket = deq_bucket3[0] ? deq_e[39:20] : deq_e[19:0];
  assign deq_d_bucket = deq_bucket3[0] ? deq_d[39:20] : deq_d[19:0];

  // Clamp the release to the bucket
  assign deq_parity_fail = (deq_e_parity_error & ~deq_bypass_e) | (deq_d_parity_error & ~deq_bypass_d);
  assign deq_releasable = ~deq_bucket3[1];
  assign deq_occupancy_low = deq_e_bucket[6:0] - deq_d_bucket[6:0];
  assign deq_short = deq_releasable & (deq_cells3 != 7'd0) & occupancy_fits(deq_e_bucket, deq_d_bucket, {14'd0, deq_cells3 - 7'd1}, 7'd0);

  always_comb begin
    if (~deq_releasable)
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
  end

  // Release results
  assign deq_shared = deq_write & (deq_bucket4 == 2'd1);
  assign deq_clamp = deq_write & deq_clamp4;

endmodule
