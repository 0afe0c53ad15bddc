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
  output logic [3:0][20:0] pool_total,
  output logic [3:0][19:0] pool_shared
);

  logic [15:0][19:0] port_limit;
  logic [15:0][19:0] port_occupancy;

  // Decoded selects
  logic [3:0]        enq_pool_select;
  logic [3:0]        deq_pool_select;
  logic [15:0]       enq_port_select;
  logic [15:0]       deq_port_select;
  logic [15:0]       check_port_select;
  logic [15:0]       address_select;
  logic              pool_space;
  logic              limit_space;
  logic              occupancy_space;

  // Register writes
  logic [15:0]       pool_write;
  logic [15:0]       pool_keep;
  logic [15:0]       limit_write;
  logic [15:0]       limit_keep;

  // Cell changes
  logic [7:0]        enq_plus;
  logic [7:0]        enq_minus_deq;

  // Pool updates
  logic              pool_together;
  logic [7:0]        total_change;
  logic [7:0]        shared_change;
  logic [21:0]       admit_total_sum;
  logic [20:0]       admit_shared_sum;
  logic [21:0]       release_total_sum;
  logic [20:0]       release_shared_sum;
  logic              total_release_apart;
  logic              shared_release_apart;
  logic [3:0]        total_admit_load;
  logic [3:0]        total_release_load;
  logic [3:0]        total_keep;
  logic [3:0]        shared_admit_load;
  logic [3:0]        shared_release_load;
  logic [3:0]        shared_keep;

  // Port updates
  logic              port_together;
  logic [7:0]        port_change;
  logic [20:0]       admit_port_sum;
  logic [20:0]       release_port_sum;
  logic              port_release_apart;
  logic [15:0]       port_admit_load;
  logic [15:0]       port_release_load;
  logic [15:0]       port_keep;

  // Port check and register read
  logic [19:0]       check_occupancy;
  logic [19:0]       check_limit;
  logic [20:0]       read_value;

  // Select one of four words by a one-hot select
  function automatic logic [19:0] select4(input logic [3:0][19:0] values, input logic [3:0] select);
    select4 = '0;
    for (int i = 0; i < 4; i++)
      select4 |= values[i] & {20{select[i]}};
  endfunction

  // Select one of four totals by a one-hot select
  function automatic logic [20:0] select4_total(input logic [3:0][20:0] values, input logic [3:0] select);
    select4_total = '0;
    for (int i = 0; i < 4; i++)
      select4_total |= values[i] & {21{select[i]}};
  endfunction

  // Select one of sixteen words by a one-hot select
  function automatic logic [19:0] select16(input logic [15:0][19:0] values, input logic [15:0] select);
    select16 = '0;
    for (int i = 0; i < 16; i++)
      select16 |= values[i] & {20{select[i]}};
  endfunction

  // Decode a port number or word address
  function automatic logic [15:0] decode16(input logic [3:0] index);
    for (int i = 0; i < 16; i++)
      decode16[i] = index == 4'(i);
  endfunction

  // Decode the pool and port numbers and the address
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      enq_pool_select[k] = enq_pool == 2'(k);
      deq_pool_select[k] = deq_pool == 2'(k);
    end
  end

  assign enq_port_select = decode16(enq_port);
  assign deq_port_select = decode16(deq_port);
  assign check_port_select = decode16(check_port);
  assign address_select = decode16(reg_addr[3:0]);
  assign pool_space = reg_addr[11:4] == POOL_BASE;
  assign limit_space = reg_addr[11:4] == LIMIT_BASE;
  assign occupancy_space = reg_addr[11:4] == OCCUPANCY_BASE;

  // Load the configuration registers
  // Each register is an AND-OR of its write, its hold and its reset value, with the reset folded into the selects, because the kit has neither an enable flop nor a MUX cell.
  assign pool_write = {16{~rst & reg_wr & pool_space}} & address_select;
  assign pool_keep = {16{~rst}} & ~({16{reg_wr & pool_space}} & address_select);
  assign limit_write = {16{~rst & reg_wr & limit_space}} & address_select;
  assign limit_keep = {16{~rst}} & ~({16{reg_wr & limit_space}} & address_select);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pool_size[k] <= (reg_wdata & {20{pool_write[4 * k]}}) | (pool_size[k] & {20{pool_keep[4 * k]}}) | (20'd8192 & {20{rst}});
      pool_reserve[k] <= (reg_wdata & {20{pool_write[4 * k + 1]}}) | (pool_reserve[k] & {20{pool_keep[4 * k + 1]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++)
      port_limit[p] <= (reg_wdata & {20{limit_write[p]}}) | (port_limit[p] & {20{limit_keep[p]}}) | {20{rst}};
  end

  // Form the signed cell changes
  assign enq_plus = {1'b0, enq_cells};
  assign enq_minus_deq = {1'b0, enq_cells} - {1'b0, deq_cells};

  // Add to the admitting pool and subtract from the releasing pool
  // A release from the admitting pool goes through the admit's adder, so two adders serve the four pools.
  assign pool_together = enq_pool == deq_pool;
  assign total_change = (deq_release & pool_together) ? enq_minus_deq : enq_plus;
  assign shared_change = (deq_shared & pool_together) ? enq_minus_deq : enq_plus;
  assign admit_total_sum = {1'b0, select4_total(pool_total, enq_pool_select)} + {{14{total_change[7]}}, total_change};
  assign admit_shared_sum = {1'b0, select4(pool_shared, enq_pool_select)} + {{13{shared_change[7]}}, shared_change};
  assign release_total_sum = {1'b0, select4_total(pool_total, deq_pool_select)} - 22'(deq_cells);
  assign release_shared_sum = {1'b0, select4(pool_shared, deq_pool_select)} - 21'(deq_cells);

  // Load the pools, clamped at zero
  // The total has 21 bits, because shared admits are checked against the shared count only, so the total can reach twice the pool size.
  // The loads and the hold are exclusive, so the next value is an AND-OR of the three. A negative sum drops its load, and the register loads zero.
  assign total_release_apart = deq_release & ~(enq_admit & pool_together);
  assign shared_release_apart = deq_shared & ~(enq_shared & pool_together);
  assign total_admit_load = enq_pool_select & {4{~rst & enq_admit & ~admit_total_sum[21]}};
  assign total_release_load = deq_pool_select & {4{~rst & total_release_apart & ~release_total_sum[21]}};
  assign total_keep = {4{~rst}} & ~(enq_pool_select & {4{enq_admit}}) & ~(deq_pool_select & {4{total_release_apart}});
  assign shared_admit_load = enq_pool_select & {4{~rst & enq_shared & ~admit_shared_sum[20]}};
  assign shared_release_load = deq_pool_select & {4{~rst & shared_release_apart & ~release_shared_sum[20]}};
  assign shared_keep = {4{~rst}} & ~(enq_pool_select & {4{enq_shared}}) & ~(deq_pool_select & {4{shared_release_apart}});

  for (genvar pool = 0; pool < 4; pool++) begin : gen_pool
    logic [20:0] total;
    logic [19:0] shared;

    always_ff @(posedge clk) begin
      total <= (admit_total_sum[20:0] & {21{total_admit_load[pool]}}) | (release_total_sum[20:0] & {21{total_release_load[pool]}}) | (total & {21{total_keep[pool]}});
      shared <= (admit_shared_sum[19:0] & {20{shared_admit_load[pool]}}) | (release_shared_sum[19:0] & {20{shared_release_load[pool]}}) | (shared & {20{shared_keep[pool]}});
    end

    assign pool_total[pool] = total;
    assign pool_shared[pool] = shared;
  end

  // Add to the admitting port and subtract from the releasing port
  assign port_together = enq_port == deq_port;
  assign port_change = (deq_release & port_together) ? enq_minus_deq : enq_plus;
  assign admit_port_sum = {1'b0, select16(port_occupancy, enq_port_select)} + {{13{port_change[7]}}, port_change};
  assign release_port_sum = {1'b0, select16(port_occupancy, deq_port_select)} - 21'(deq_cells);

  // Load the port aggregates, clamped at zero
  assign port_release_apart = deq_release & ~(enq_admit & port_together);
  assign port_admit_load = enq_port_select & {16{~rst & enq_admit}};
  assign port_release_load = deq_port_select & {16{~rst & port_release_apart}};
  assign port_keep = {16{~rst}} & ~(enq_port_select & {16{enq_admit}}) & ~(deq_port_select & {16{port_release_apart}});

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++)
      port_occupancy[p] <= (admit_port_sum[19:0] & {20{port_admit_load[p] & ~admit_port_sum[20]}}) | (release_port_sum[19:0] & {20{port_release_load[p] & ~release_port_sum[20]}}) | (port_occupancy[p] & {20{port_keep[p]}});
  end

  // Port shared check
  assign check_occupancy = select16(port_occupancy, check_port_select);
  assign check_limit = select16(port_limit, check_port_select);
  assign check_fits = ({1'b0, check_occupancy} + 21'(check_cells)) <= {1'b0, check_limit};

  // Read registers
  always_comb begin
    read_value = {1'b0, select16(port_limit, address_select & {16{limit_space}})};
    read_value |= {1'b0, select16(port_occupancy, address_select & {16{occupancy_space}})};
    for (int k = 0; k < 4; k++) begin
      read_value |= {1'b0, pool_size[k] & {20{pool_space & address_select[4 * k]}}};
      read_value |= {1'b0, pool_reserve[k] & {20{pool_space & address_select[4 * k + 1]}}};
      read_value |= pool_total[k] & {21{pool_space & address_select[4 * k + 2]}};
      read_value |= {1'b0, pool_shared[k] & {20{pool_space & address_select[4 * k + 3]}}};
    end
  end

  assign pool_rdata = {11'd0, read_value};

endmodule
