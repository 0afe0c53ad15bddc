// Register port and status

module afc_csr #(
  parameter int N_PROFILES = afc_pkg::N_PROFILES
) (
  input  logic        clk_csr,
  input  logic        rst_csr,
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        reg_wr,
  output logic        reg_rd,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  input  logic [6:0]  status_set,
  input  logic        err_info_load,
  input  logic [6:0]  err_info_entry,
  input  logic        err_info_space,
  input  logic        err_info_side,
  output logic [3:0]  inject_arm,
  input  logic [3:0]  inject_used
);

  localparam logic [31:0] IDENTIFIER = 32'hAFC0_0100 | 32'(N_PROFILES);

  logic        request;
  logic        request_start;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic        request_core;
  logic        capture;
  logic        access_pending;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_data;
  logic        acknowledge_core;
  logic        acknowledge_return;
  logic        read_load;
  logic [31:0] read_data;
  logic [31:0] own_rdata;
  logic        own_write;
  logic [6:0]  status;
  logic        error_valid;
  logic        error_side;
  logic        error_space;
  logic [6:0]  error_entry;

  // Register the request
  // A new request waits until the acknowledge of the last one has drained, so that an access cut short by a port reset cannot complete the next one early.
  assign request_start = csr_req & ~request & ~acknowledge_return & ~rst_csr;

  always_ff @(posedge clk_csr) begin
    if (rst_csr)
      request <= 1'b0;
    else
      request <= csr_req & (request | ~acknowledge_return);
  end

  // Hold the access
  always_ff @(posedge clk_csr) begin
    if (request_start) begin
      held_write <= csr_we;
      held_address <= csr_addr;
      held_data <= csr_wdata;
    end
  end

  // Synchronize the request
  afc_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_core)
  );

  // Copy the held access into the core
  // The copy is enabled by the synchronized request because the held registers belong to clk_csr. The register bus and the read multiplexers behind it then see only core registers.
  assign capture = request_core & ~acknowledge_core & ~access_pending;

  always_ff @(posedge clk_core) begin
    if (capture) begin
      core_write <= held_write;
      core_address <= held_address;
      core_data <= held_data;
    end
  end

  // Perform the access at the next edge
  always_ff @(posedge clk_core) begin
    if (rst_core)
      access_pending <= 1'b0;
    else
      access_pending <= capture;
  end

  // Acknowledge in the core
  always_ff @(posedge clk_core) begin
    if (rst_core)
      acknowledge_core <= 1'b0;
    else
      acknowledge_core <= access_pending | (acknowledge_core & request_core);
  end

  // Drive the register bus
  assign reg_wr = access_pending & core_write & ~rst_core;
  assign reg_rd = access_pending & ~core_write & ~rst_core;
  assign reg_addr = core_address;
  assign reg_wdata = core_data;

  // Decode own writes
  assign own_write = reg_wr & (reg_addr[11:2] == 10'd0);

  // Status, set wins over clear
  always_ff @(posedge clk_core) begin
    if (rst_core)
      status <= '0;
    else if (own_write & (reg_addr[1:0] == 2'd1))
      status <= (status & ~reg_wdata[6:0]) | status_set;
    else
      status <= status | status_set;
  end

  // Latest counter parity error
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      error_valid <= 1'b0;
      error_side <= 1'b0;
      error_space <= 1'b0;
      error_entry <= '0;
    end else if (err_info_load) begin
      error_valid <= 1'b1;
      error_side <= err_info_side;
      error_space <= err_info_space;
      error_entry <= err_info_entry;
    end
  end

  // Error injection, a write wins over a clear
  always_ff @(posedge clk_core) begin
    if (rst_core)
      inject_arm <= '0;
    else if (own_write & (reg_addr[1:0] == 2'd3))
      inject_arm <= reg_wdata[3:0];
    else
      inject_arm <= inject_arm & ~inject_used;
  end

  // Read own registers
  always_comb begin
    own_rdata = '0;
    if (reg_addr[11:2] == 10'd0) begin
      case (reg_addr[1:0])
        2'd0: own_rdata = IDENTIFIER;
        2'd1: own_rdata = {25'd0, status};
        2'd2: own_rdata = {error_valid, 22'd0, error_side, error_space, error_entry};
        default: own_rdata = {28'd0, inject_arm};
      endcase
    end
  end

  // Capture the read data at the access edge
  always_ff @(posedge clk_core) begin
    if (reg_rd)
      read_data <= own_rdata | reg_rdata;
    else if (reg_wr)
      read_data <= '0;
  end

  // Synchronize the acknowledge
  afc_sync u_acknowledge_sync (
    .clk      (clk_csr),
    .data_in  (acknowledge_core),
    .data_out (acknowledge_return)
  );

  // Acknowledge and read data on the port
  // The acknowledge is registered once more after the synchronizer, because the read data must load at the same edge and only the last synchronizer stage may feed logic.
  assign read_load = acknowledge_return & ~csr_ack & request;

  always_ff @(posedge clk_csr) begin
    if (rst_csr)
      csr_ack <= 1'b0;
    else
      csr_ack <= acknowledge_return & (csr_ack | request);
  end

  always_ff @(posedge clk_csr) begin
    if (rst_csr)
      csr_rdata <= '0;
    else if (read_load)
      csr_rdata <= read_data;
  end

endmodule
