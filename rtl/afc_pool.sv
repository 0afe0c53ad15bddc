// Service pools and port aggregates of one space

module afc_pool #(
  parameter logic [7:0] POOL_BASE = 8'h01,
  parameter logic [7:0] LIMIT_BASE = 8'h04,
  parameter logic [7:0] OCCUPANCY_BASE = 8'h06
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             reg_wr,
  input  logic [11:0]      reg_addr,
  input  logic [19:0]      reg_wdata,
  output logic [31:0]      pool_rdata,

  input  logic             enq_admit,
  input  logic             enq_shared,
  input  logic [1:0]       enq_pool,
  input  logic [3:0]       enq_port,
  input  logic [6:0]       enq_cells,
  input  logic             deq_release,
  input  logic             deq_shared,
  input  logic [1:0]       deq_pool,
  input  logic [3:0]       deq_port,
  input  logic [6:0]       deq_cells,

  input  logic [3:0]       check_port,
  input  logic [6:0]       check_cells,
  output logic             check_fits,

  output logic [3:0][19:0] pool_size,
  output logic [3:0][19:0] pool_reserve,
  output logic [3:0][19:0] pool_total,
  output logic [3:0][19:0] pool_shared
);

  logic [15:0][19:0] port_limit;
  logic [15:0][19:0] port_occupancy;

  logic              same_port;
  logic [6:0]        port_added;
  logic [6:0]        port_released;
  logic [6:0]        port_released_together;
  logic [20:0]       enq_port_sum;
  logic [20:0]       deq_port_sum;
  logic [19:0]       enq_port_next;
  logic [19:0]       deq_port_next;
  logic              deq_port_load;

  logic              write_pool;
  logic              write_limit;

  // Decode register writes
  assign write_pool = reg_wr & (reg_addr[11:4] == POOL_BASE);
  assign write_limit = reg_wr & (reg_addr[11:4] == LIMIT_BASE);

  // Pool size and reserve
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        pool_size[k] <= 20'd8192;
        pool_reserve[k] <= 20'd0;
      end else if (write_pool & (reg_addr[3:2] == 2'(k))) begin
        if (reg_addr[1:0] == 2'd0)
          pool_size[k] <= reg_wdata;
        if (reg_addr[1:0] == 2'd1)
          pool_reserve[k] <= reg_wdata;
      end
    end
  end

  // Port limits
  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (rst)
        port_limit[p] <= 20'hFFFFF;
      else if (write_limit & (reg_addr[3:0] == 4'(p)))
        port_limit[p] <= reg_wdata;
    end
  end

  // Pool occupancy plus admitted minus released, clamped at zero
  for (genvar pool = 0; pool < 4; pool++) begin : gen_pool
    logic [6:0]  total_added;
    logic [6:0]  total_released;
    logic [6:0]  shared_added;
    logic [6:0]  shared_released;
    logic [20:0] total_sum;
    logic [20:0] shared_sum;
    logic [19:0] total;
    logic [19:0] shared;

    assign total_added = (enq_admit & (enq_pool == 2'(pool))) ? enq_cells : 7'd0;
    assign total_released = (deq_release & (deq_pool == 2'(pool))) ? deq_cells : 7'd0;
    assign shared_added = (enq_shared & (enq_pool == 2'(pool))) ? enq_cells : 7'd0;
    assign shared_released = (deq_shared & (deq_pool == 2'(pool))) ? deq_cells : 7'd0;
    assign total_sum = {1'b0, total} + 21'(total_added) - 21'(total_released);
    assign shared_sum = {1'b0, shared} + 21'(shared_added) - 21'(shared_released);

    always_ff @(posedge clk) begin
      if (rst) begin
        total <= 20'd0;
        shared <= 20'd0;
      end else begin
        total <= total_sum[20] ? 20'd0 : total_sum[19:0];
        shared <= shared_sum[20] ? 20'd0 : shared_sum[19:0];
      end
    end

    assign pool_total[pool] = total;
    assign pool_shared[pool] = shared;
  end

  // Port aggregates
  // Two adders serve the sixteen ports, because at most one admit and one release land in a cycle. A release to the admitting port goes through the admit's adder.
  assign same_port = enq_admit & (deq_port == enq_port);
  assign port_added = enq_admit ? enq_cells : 7'd0;
  assign port_released = deq_release ? deq_cells : 7'd0;
  assign port_released_together = same_port ? port_released : 7'd0;
  assign enq_port_sum = {1'b0, port_occupancy[enq_port]} + 21'(port_added) - 21'(port_released_together);
  assign deq_port_sum = {1'b0, port_occupancy[deq_port]} - 21'(port_released);
  assign enq_port_next = enq_port_sum[20] ? 20'd0 : enq_port_sum[19:0];
  assign deq_port_next = deq_port_sum[20] ? 20'd0 : deq_port_sum[19:0];
  assign deq_port_load = deq_release & ~same_port;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (rst)
        port_occupancy[p] <= 20'd0;
      else if (enq_admit & (enq_port == 4'(p)))
        port_occupancy[p] <= enq_port_next;
      else if (deq_port_load & (deq_port == 4'(p)))
        port_occupancy[p] <= deq_port_next;
    end
  end

  // Port shared check
  assign check_fits = ({1'b0, port_occupancy[check_port]} + 21'(check_cells)) <= {1'b0, port_limit[check_port]};

  // Read registers
  always_comb begin
    pool_rdata = '0;
    if (reg_addr[11:4] == POOL_BASE) begin
      case (reg_addr[1:0])
        2'd0: pool_rdata = {12'd0, pool_size[reg_addr[3:2]]};
        2'd1: pool_rdata = {12'd0, pool_reserve[reg_addr[3:2]]};
        2'd2: pool_rdata = {12'd0, pool_total[reg_addr[3:2]]};
        default: pool_rdata = {12'd0, pool_shared[reg_addr[3:2]]};
      endcase
    end
    if (reg_addr[11:4] == LIMIT_BASE)
      pool_rdata = {12'd0, port_limit[reg_addr[3:0]]};
    if (reg_addr[11:4] == OCCUPANCY_BASE)
      pool_rdata = {12'd0, port_occupancy[reg_addr[3:0]]};
  end

endmodule
