// Congestion point of the egress queues

module afc_cp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [18:0] flow_tag,

  input  logic [6:0]  enq_index1,

  input  logic [19:0] queue_equilibrium,
  input  logic [2:0]  feedback_shift,
  input  logic        enq_hit_enq_decision,
  input  logic        enq_hit_enq_writeback,

  input  logic        enq_match_enq,
  input  logic [6:0]  enq_cells3,
  input  logic        enq_admit,

  input  logic [6:0]  enq_write_index,
  input  logic [20:0] queue_length,
  input  logic [19:0] last_length,
  output logic        sampled,

  output logic        record_valid,
  output logic [63:0] record
);

  // Countdowns, zero while a sample is pending
  logic [127:0][9:0] countdown;
  logic [127:0]      countdown_clock;
  logic [127:0]      countdown_enable;
  logic [127:0]      reload_hit;
  logic [127:0]      count_hit;
  logic [9:0]        reload_data;
  logic [9:0]        count_data;

  // Countdown read
  logic [127:0]      read_select;
  logic [9:0]        count_read;

  // Countdown view of each enqueue
  logic [9:0]        count2;
  logic [9:0]        count3;
  logic [9:0]        count_view;
  logic [10:0]       count_difference;
  logic              pending;
  logic              due;
  logic              count_write;
  logic [9:0]        count_next;
  logic              writeback_write;
  logic [9:0]        writeback_next;
  logic [9:0]        count_merged;

  // Reload
  logic              reload;
  logic [6:0]        reload_index;
  logic [9:0]        reload_interval;

  // Feedback pipeline
  logic [18:0]       tag1;
  logic [18:0]       tag2;
  logic [18:0]       tag3;
  logic [18:0]       tag4;
  logic [18:0]       tag5;
  logic [18:0]       tag6;
  logic [19:0]       equilibrium3;
  logic [19:0]       equilibrium4;
  logic [2:0]        shift3;
  logic [2:0]        shift4;
  logic [2:0]        shift5;
  logic              sampled5;
  logic [6:0]        index5;
  logic [21:0]       offset5;
  logic [21:0]       delta5;
  logic [23:0]       feedback_magnitude;
  logic [23:0]       feedback_shifted;
  logic              emit6;
  logic [5:0]        quantized6;
  logic [15:0]       offset6;
  logic [15:0]       delta6;

  // Saturate a 22-bit difference to 16 bits
  function automatic logic [15:0] saturate16(input logic [21:0] value);
    if (value[21:15] == {7{value[21]}})
      return value[15:0];
    else if (value[21])
      return 16'h8000;
    else
      return 16'h7FFF;
  endfunction

  // Decode a queue number, gated by a valid
  function automatic logic [127:0] decode128(input logic [6:0] index, input logic valid);
    logic [15:0] high;
    logic [7:0]  low;
    for (int i = 0; i < 16; i++)
      high[i] = valid & (index[6:3] == 4'(i));
    for (int j = 0; j < 8; j++)
      low[j] = index[2:0] == 3'(j);
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 8; j++)
        decode128[8 * i + j] = high[i] & low[j];
  endfunction

  // Flow tag pipeline
  always_ff @(posedge clk) begin
    tag1 <= flow_tag;
    tag2 <= tag1;
    tag3 <= tag2;
    tag4 <= tag3;
    tag5 <= tag4;
    tag6 <= tag5;
  end

  // Read the countdown with the macro read, edge 2
  // The read is an AND-OR on a one-hot decode of the index. A reload that lands at this edge is taken here, because the flops still show the old count.
  assign read_select = decode128(enq_index1, 1'b1);

  always_comb begin
    count_read = '0;
    for (int queue = 0; queue < 128; queue++)
      count_read |= countdown[queue] & {10{read_select[queue]}};
  end

  always_ff @(posedge clk) begin
    if (reload & (reload_index == enq_index1))
      count2 <= reload_interval;
    else
      count2 <= count_read;
  end

  // Merge the counts in flight, edge 3
  always_comb begin
    if (enq_hit_enq_decision & count_write)
      count_merged = count_next;
    else if (enq_hit_enq_writeback & writeback_write)
      count_merged = writeback_next;
    else
      count_merged = count2;
  end

  always_ff @(posedge clk) begin
    count3 <= count_merged;
    equilibrium3 <= queue_equilibrium;
    shift3 <= feedback_shift;
  end

  // Count down the admitted cells
  // A sample writes a zero count that the reload replaces at edge 7, so a zero count marks a pending queue.
  assign count_view = (enq_match_enq & count_write) ? count_next : count3;
  assign count_difference = {1'b0, count_view} - 11'(enq_cells3);
  assign pending = count_view == 10'd0;
  assign due = ~pending & (count_difference[10] | (count_difference == 11'd0));

  // Decision stage, edge 4
  always_ff @(posedge clk) begin
    if (rst) begin
      count_write <= 1'b0;
      sampled <= 1'b0;
    end else begin
      count_write <= enq_admit & ~pending;
      sampled <= enq_admit & due;
    end
  end

  always_ff @(posedge clk) begin
    count_next <= due ? 10'd0 : count_difference[9:0];
    equilibrium4 <= equilibrium3;
    shift4 <= shift3;
  end

  // Write-back stage, edge 5
  always_ff @(posedge clk) begin
    if (rst)
      writeback_write <= 1'b0;
    else
      writeback_write <= count_write;
  end

  always_ff @(posedge clk) begin
    writeback_next <= count_next;
  end

  // Queue offset and change, edge 5
  always_ff @(posedge clk) begin
    if (rst)
      sampled5 <= 1'b0;
    else
      sampled5 <= sampled;
  end

  always_ff @(posedge clk) begin
    index5 <= enq_write_index;
    offset5 <= {1'b0, queue_length} - {2'b00, equilibrium4};
    delta5 <= {1'b0, queue_length} - {2'b00, last_length};
    shift5 <= shift4;
  end

  // Feedback and its quantization, edge 6
  // Fb is negative exactly when Qoff + 2 Qdelta is positive, so the magnitude is taken from that sum.
  assign feedback_magnitude = {{2{offset5[21]}}, offset5} + {delta5[21], delta5, 1'b0};
  assign feedback_shifted = feedback_magnitude >> shift5;

  always_ff @(posedge clk) begin
    if (rst) begin
      reload <= 1'b0;
      emit6 <= 1'b0;
    end else begin
      reload <= sampled5;
      emit6 <= sampled5 & ~feedback_magnitude[23] & (feedback_magnitude != 24'd0);
    end
  end

  always_ff @(posedge clk) begin
    reload_index <= index5;
    offset6 <= saturate16(offset5);
    delta6 <= saturate16(delta5);
    if (feedback_magnitude[23] | (feedback_magnitude == 24'd0))
      quantized6 <= 6'd0;
    else if (feedback_shifted[23:6] != 18'd0)
      quantized6 <= 6'd63;
    else
      quantized6 <= feedback_shifted[5:0];
  end

  // Sampling interval by quantized feedback
  always_comb begin
    case (quantized6[5:3])
      3'd0: reload_interval = 10'd600;
      3'd1: reload_interval = 10'd300;
      3'd2: reload_interval = 10'd200;
      3'd3: reload_interval = 10'd150;
      3'd4: reload_interval = 10'd120;
      3'd5: reload_interval = 10'd100;
      3'd6: reload_interval = 10'd86;
      default: reload_interval = 10'd75;
    endcase
  end

  // Countdown registers, one clock gate each
  // The reload wins at edge 7, because a queue that is reloaded is pending and its enqueues write no count.
  // The gate holds the count, so the data is an AND-OR of the reset, reload and count terms with no hold term. The count term is also selected while scan_en holds the gates open, so a register without a reload loads the count whenever its gate is open.
  assign reload_hit = decode128(reload_index, reload);
  assign count_hit = decode128(enq_write_index, count_write);
  assign reload_data = reload_interval & {10{~rst}};
  assign count_data = count_next & {10{~rst}};

  for (genvar queue = 0; queue < 128; queue++) begin : gen_countdown
    assign countdown_enable[queue] = rst | reload_hit[queue] | count_hit[queue];

    afc_icg u_countdown_gate (
      .clk         (clk),
      .enable      (countdown_enable[queue]),
      .test_enable (scan_en),
      .gated_clk   (countdown_clock[queue])
    );

    logic [9:0] queue_count;

    always_ff @(posedge countdown_clock[queue]) begin
      queue_count <= (reload_data & {10{reload_hit[queue]}}) | (count_data & {10{(count_hit[queue] | scan_en) & ~reload_hit[queue]}}) | (10'd600 & {10{rst}});
    end

    assign countdown[queue] = queue_count;
  end

  // Record for the output register, edge 7
  assign record_valid = emit6;
  assign record = {tag6, delta6, offset6, quantized6, reload_index[2:0], reload_index[6:3]};

endmodule
