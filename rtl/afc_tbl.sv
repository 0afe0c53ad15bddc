// Counter tables of one space

module afc_tbl (
  input  logic        clk,
  input  logic        scan_mode,

  input  logic        enq_read_enable,
  input  logic [6:0]  enq_read_index,
  input  logic        deq_read_enable,
  input  logic [6:0]  deq_read_index,

  input  logic        enq_write_enable,
  input  logic [6:0]  enq_write_index,
  input  logic [63:0] enq_write_data,
  input  logic        deq_write_enable,
  input  logic [6:0]  deq_write_index,
  input  logic [63:0] deq_write_data,

  output logic [63:0] e0_data,
  output logic [63:0] e1_data,
  output logic [63:0] d0_data,
  output logic [63:0] d1_data
);

  logic enq_read;
  logic deq_read;
  logic enq_write;
  logic deq_write;

  // Hold the macros idle in scan mode
  assign enq_read = enq_read_enable & ~scan_mode;
  assign deq_read = deq_read_enable & ~scan_mode;
  assign enq_write = enq_write_enable & ~scan_mode;
  assign deq_write = deq_write_enable & ~scan_mode;

  // Enqueue pair
  afc_ram u_e0 (
    .clk          (clk),
    .read_enable  (enq_read),
    .read_index   (enq_read_index),
    .read_data    (e0_data),
    .write_enable (enq_write),
    .write_index  (enq_write_index),
    .write_data   (enq_write_data)
  );

  afc_ram u_e1 (
    .clk          (clk),
    .read_enable  (deq_read),
    .read_index   (deq_read_index),
    .read_data    (e1_data),
    .write_enable (enq_write),
    .write_index  (enq_write_index),
    .write_data   (enq_write_data)
  );

  // Dequeue pair
  afc_ram u_d0 (
    .clk          (clk),
    .read_enable  (enq_read),
    .read_index   (enq_read_index),
    .read_data    (d0_data),
    .write_enable (deq_write),
    .write_index  (deq_write_index),
    .write_data   (deq_write_data)
  );

  afc_ram u_d1 (
    .clk          (clk),
    .read_enable  (deq_read),
    .read_index   (deq_read_index),
    .read_data    (d1_data),
    .write_enable (deq_write),
    .write_index  (deq_write_index),
    .write_data   (deq_write_data)
  );

endmodule
