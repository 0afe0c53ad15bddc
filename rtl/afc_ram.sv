// Counter macro wrapper

module afc_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_index,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_index,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_index),
    .waddr_in  (write_index),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
