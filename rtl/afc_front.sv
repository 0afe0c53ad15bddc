// Event front end of one counter space

module afc_front #(
  parameter bit EGRESS = 1'b0,
  localparam int D_BITS = EGRESS ? 40 : 60,
  localparam int DEQ_E_BITS = EGRESS ? 40 : 60
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  enq_valid,
  input  logic                  enq_error,
  input  logic [6:0]            enq_index,
  input  logic [6:0]            enq_cells,
  input  logic [1:0]            enq_pool,

  input  logic                  deq_valid,
  input  logic [6:0]            deq_index,
  input  logic [6:0]            deq_cells,
  input  logic [1:0]            deq_pool,
  input  logic [1:0]            deq_bucket,

  output logic                  enq_read_enable,
  output logic                  deq_read_enable,
  input  logic [63:0]           e0_data,
  input  logic [63:0]           e1_data,
  input  logic [63:0]           d0_data,
  input  logic [63:0]           d1_data,

  input  logic                  enq_write,
  input  logic [6:0]            enq_write_index,
  input  logic [59:0]           enq_write_row,
  input  logic                  deq_write,
  input  logic [6:0]            deq_write_index,
  input  logic [D_BITS-1:0]     deq_write_row,
  input  logic                  enq_inject,
  input  logic                  deq_inject,
  output logic [63:0]           enq_write_data,
  output logic [63:0]           deq_write_data,
  output logic                  enq_inject_used,
  output logic                  deq_inject_used,

  output logic [6:0]            enq_index1,
  output logic [6:0]            deq_index1,

  output logic [3:0]            enq_port2,
  output logic [6:0]            enq_cells2,
  output logic [1:0]            enq_pool2,
  output logic [1:0]            deq_pool2,
  output logic                  enq_hit_enq_decision,
  output logic                  enq_hit_enq_writeback,
  output logic                  enq_hit_deq_decision,
  output logic                  enq_hit_deq_writeback,

  output logic                  enq_valid3,
  output logic                  enq_error3,
  output logic [6:0]            enq_index3,
  output logic [6:0]            enq_cells3,
  output logic [1:0]            enq_pool3,
  output logic [59:0]           enq_e_row,
  output logic [D_BITS-1:0]     enq_d_row,
  output logic                  enq_e_parity_error,
  output logic                  enq_d_parity_error,
  output logic                  enq_match_enq,
  output logic                  enq_match_deq,

  output logic                  deq_valid3,
  output logic [6:0]            deq_index3,
  output logic [6:0]            deq_cells3,
  output logic [1:0]            deq_pool3,
  output logic [1:0]            deq_bucket3,
  output logic [DEQ_E_BITS-1:0] deq_e_row,
  output logic [D_BITS-1:0]     deq_d_row,
  output logic                  deq_e_parity_error,
  output logic                  deq_d_parity_error,
  output logic                  deq_match_enq,
  output logic                  deq_match_deq
);

  logic                  enq_valid1;
  logic                  enq_error1;
  logic [6:0]            enq_cells1;
  logic [1:0]            enq_pool1;
  logic                  deq_valid1;
  logic [6:0]            deq_cells1;
  logic [1:0]            deq_pool1;
  logic [1:0]            deq_bucket1;

  logic                  enq_valid2;
  logic                  enq_error2;
  logic                  deq_valid2;
  logic [6:0]            enq_index2;
  logic [6:0]            deq_index2;
  logic [6:0]            deq_cells2;
  logic [1:0]            deq_bucket2;
  logic                  enq_e_written2;
  logic                  enq_d_written2;
  logic                  deq_e_written2;
  logic                  deq_d_written2;

  logic [127:0]          e_written;
  logic [127:0]          d_written;

  logic                  e_writeback_valid;
  logic [6:0]            e_writeback_index;
  logic [59:0]           e_writeback_row;
  logic                  d_writeback_valid;
  logic [6:0]            d_writeback_index;
  logic [D_BITS-1:0]     d_writeback_row;

  logic                  deq_hit_enq_decision;
  logic                  deq_hit_enq_writeback;
  logic                  deq_hit_deq_decision;
  logic                  deq_hit_deq_writeback;

  logic [59:0]           enq_e_row_next;
  logic [D_BITS-1:0]     enq_d_row_next;
  logic [DEQ_E_BITS-1:0] deq_e_row_next;
  logic [D_BITS-1:0]     deq_d_row_next;
  logic                  enq_e_from_macro;
  logic                  enq_d_from_macro;
  logic                  deq_e_from_macro;
  logic                  deq_d_from_macro;

  logic [59:0]           deq_write_fields;

  // Bit 60 + k makes bits 15k + 14 to 15k and itself even
  function automatic logic [3:0] row_parity(input logic [59:0] fields);
    logic [3:0] parity;
    for (int k = 0; k < 4; k++)
      parity[k] = ^fields[15 * k +: 15];
    return parity;
  endfunction

  function automatic logic row_parity_error(input logic [63:0] row);
    return |(row_parity(row[59:0]) ^ row[63:60]);
  endfunction

  // Index registers, edge 1
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid1 <= 1'b0;
      deq_valid1 <= 1'b0;
    end else begin
      enq_valid1 <= enq_valid;
      deq_valid1 <= deq_valid;
    end
  end

  always_ff @(posedge clk) begin
    enq_error1 <= enq_error;
    enq_index1 <= enq_index;
    enq_cells1 <= enq_cells;
    enq_pool1 <= enq_pool;
    deq_index1 <= deq_index;
    deq_cells1 <= deq_cells;
    deq_pool1 <= deq_pool;
    deq_bucket1 <= deq_bucket;
  end

  // Read both pairs
  assign enq_read_enable = enq_valid1 & ~enq_error1;
  assign deq_read_enable = deq_valid1;

  // Written flags
  // Macro contents are random at power-up, so a row reads as zero until its pair first writes it.
  always_ff @(posedge clk) begin
    if (rst)
      e_written <= '0;
    else if (enq_write)
      e_written[enq_write_index] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      d_written <= '0;
    else if (deq_write)
      d_written[deq_write_index] <= 1'b1;
  end

  // Row index registers, edge 2
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid2 <= 1'b0;
      deq_valid2 <= 1'b0;
    end else begin
      enq_valid2 <= enq_valid1;
      deq_valid2 <= deq_valid1;
    end
  end

  always_ff @(posedge clk) begin
    enq_error2 <= enq_error1;
    enq_index2 <= enq_index1;
    enq_cells2 <= enq_cells1;
    enq_pool2 <= enq_pool1;
    deq_index2 <= deq_index1;
    deq_cells2 <= deq_cells1;
    deq_pool2 <= deq_pool1;
    deq_bucket2 <= deq_bucket1;
    enq_e_written2 <= e_written[enq_index1];
    enq_d_written2 <= d_written[enq_index1];
    deq_e_written2 <= e_written[deq_index1];
    deq_d_written2 <= d_written[deq_index1];
  end

  // Write-back registers, edge 5
  always_ff @(posedge clk) begin
    if (rst) begin
      e_writeback_valid <= 1'b0;
      d_writeback_valid <= 1'b0;
    end else begin
      e_writeback_valid <= enq_write;
      d_writeback_valid <= deq_write;
    end
  end

  always_ff @(posedge clk) begin
    e_writeback_index <= enq_write_index;
    e_writeback_row <= enq_write_row;
    d_writeback_index <= deq_write_index;
    d_writeback_row <= deq_write_row;
  end

  assign enq_port2 = enq_index2[6:3];

  // Find writes in flight
  assign enq_hit_enq_decision = enq_write & (enq_write_index == enq_index2);
  assign enq_hit_enq_writeback = e_writeback_valid & (e_writeback_index == enq_index2);
  assign enq_hit_deq_decision = deq_write & (deq_write_index == enq_index2);
  assign enq_hit_deq_writeback = d_writeback_valid & (d_writeback_index == enq_index2);
  assign deq_hit_enq_decision = enq_write & (enq_write_index == deq_index2);
  assign deq_hit_enq_writeback = e_writeback_valid & (e_writeback_index == deq_index2);
  assign deq_hit_deq_decision = deq_write & (deq_write_index == deq_index2);
  assign deq_hit_deq_writeback = d_writeback_valid & (d_writeback_index == deq_index2);

  // Merge the enqueue side's rows, newest write first
  always_comb begin
    if (enq_hit_enq_decision)
      enq_e_row_next = enq_write_row;
    else if (enq_hit_enq_writeback)
      enq_e_row_next = e_writeback_row;
    else if (enq_e_written2)
      enq_e_row_next = e0_data[59:0];
    else
      enq_e_row_next = '0;
  end

  always_comb begin
    if (enq_hit_deq_decision)
      enq_d_row_next = deq_write_row;
    else if (enq_hit_deq_writeback)
      enq_d_row_next = d_writeback_row;
    else if (enq_d_written2)
      enq_d_row_next = d0_data[D_BITS-1:0];
    else
      enq_d_row_next = '0;
  end

  // Merge the dequeue side's rows
  always_comb begin
    if (deq_hit_enq_decision)
      deq_e_row_next = enq_write_row[DEQ_E_BITS-1:0];
    else if (deq_hit_enq_writeback)
      deq_e_row_next = e_writeback_row[DEQ_E_BITS-1:0];
    else if (deq_e_written2)
      deq_e_row_next = e1_data[DEQ_E_BITS-1:0];
    else
      deq_e_row_next = '0;
  end

  always_comb begin
    if (deq_hit_deq_decision)
      deq_d_row_next = deq_write_row;
    else if (deq_hit_deq_writeback)
      deq_d_row_next = d_writeback_row;
    else if (deq_d_written2)
      deq_d_row_next = d1_data[D_BITS-1:0];
    else
      deq_d_row_next = '0;
  end

  // Check parity only on rows taken from a macro
  assign enq_e_from_macro = enq_e_written2 & ~enq_hit_enq_decision & ~enq_hit_enq_writeback;
  assign enq_d_from_macro = enq_d_written2 & ~enq_hit_deq_decision & ~enq_hit_deq_writeback;
  assign deq_e_from_macro = deq_e_written2 & ~deq_hit_enq_decision & ~deq_hit_enq_writeback;
  assign deq_d_from_macro = deq_d_written2 & ~deq_hit_deq_decision & ~deq_hit_deq_writeback;

  // Row registers, edge 3
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid3 <= 1'b0;
      deq_valid3 <= 1'b0;
    end else begin
      enq_valid3 <= enq_valid2;
      deq_valid3 <= deq_valid2;
    end
  end

  always_ff @(posedge clk) begin
    enq_error3 <= enq_error2;
    enq_index3 <= enq_index2;
    enq_cells3 <= enq_cells2;
    enq_pool3 <= enq_pool2;
    enq_e_row <= enq_e_row_next;
    enq_d_row <= enq_d_row_next;
    enq_e_parity_error <= enq_e_from_macro & row_parity_error(e0_data);
    enq_d_parity_error <= enq_d_from_macro & row_parity_error(d0_data);
    enq_match_enq <= enq_index2 == enq_index3;
    enq_match_deq <= enq_index2 == deq_index3;
    deq_index3 <= deq_index2;
    deq_cells3 <= deq_cells2;
    deq_pool3 <= deq_pool2;
    deq_bucket3 <= deq_bucket2;
    deq_e_row <= deq_e_row_next;
    deq_d_row <= deq_d_row_next;
    deq_e_parity_error <= deq_e_from_macro & row_parity_error(e1_data);
    deq_d_parity_error <= deq_d_from_macro & row_parity_error(d1_data);
    deq_match_enq <= deq_index2 == enq_index3;
    deq_match_deq <= deq_index2 == deq_index3;
  end

  // Macro write data with parity
  // An armed injection flips bit 60 of the pair's next row, in both copies.
  assign deq_write_fields = 60'(deq_write_row);
  assign enq_write_data = {row_parity(enq_write_row) ^ {3'b000, enq_inject}, enq_write_row};
  assign deq_write_data = {row_parity(deq_write_fields) ^ {3'b000, deq_inject}, deq_write_fields};
  assign enq_inject_used = enq_inject & enq_write;
  assign deq_inject_used = deq_inject & deq_write;

endmodule
