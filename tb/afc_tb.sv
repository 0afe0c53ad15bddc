// Admission engine testbench

module afc_tb;

  import afc_pkg::*;
  import afc_bench_pkg::*;

  localparam int LOG = 65536;
  localparam int ING = 0;
  localparam int EGR = 1;

  // Clocks, resets and pins
  logic         clk_core;
  logic         clk_csr;
  logic         rst_core_n;
  logic         rst_csr_n;
  logic         desc_ienq_vld;
  logic [63:0]  desc_ienq;
  logic         desc_eenq_vld;
  logic [63:0]  desc_eenq;
  logic         desc_deq_vld;
  logic [63:0]  desc_deq;
  logic         csr_req;
  logic         csr_we;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         scan_mode;

  // Engine outputs
  logic         dut_dec_ready;
  logic         dut_dec_ienq_vld;
  logic [7:0]   dut_dec_ienq;
  logic         dut_dec_eenq_vld;
  logic [7:0]   dut_dec_eenq;
  logic [127:0] dut_pfc_pause;
  logic         dut_cnm_vld;
  logic [63:0]  dut_cnm_rec;
  logic         dut_csr_ack;
  logic [31:0]  dut_csr_rdata;
  logic [16:0]  dut_scan_out;

  // Model outputs
  logic         model_dec_ready;
  logic         model_dec_ienq_vld;
  logic [7:0]   model_dec_ienq;
  logic         model_dec_eenq_vld;
  logic [7:0]   model_dec_eenq;
  logic [127:0] model_pfc_pause;
  logic         model_cnm_vld;
  logic [63:0]  model_cnm_rec;
  logic         model_csr_ack;
  logic [31:0]  model_csr_rdata;

  afc_engine dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_csr       (clk_csr),
    .rst_csr_n     (rst_csr_n),
    .desc_ienq_vld (desc_ienq_vld),
    .desc_ienq     (desc_ienq),
    .desc_eenq_vld (desc_eenq_vld),
    .desc_eenq     (desc_eenq),
    .desc_deq_vld  (desc_deq_vld),
    .desc_deq      (desc_deq),
    .dec_ready     (dut_dec_ready),
    .dec_ienq_vld  (dut_dec_ienq_vld),
    .dec_ienq      (dut_dec_ienq),
    .dec_eenq_vld  (dut_dec_eenq_vld),
    .dec_eenq      (dut_dec_eenq),
    .pfc_pause     (dut_pfc_pause),
    .cnm_vld       (dut_cnm_vld),
    .cnm_rec       (dut_cnm_rec),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (dut_csr_ack),
    .csr_rdata     (dut_csr_rdata),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (17'd0),
    .scan_out      (dut_scan_out)
  );

  afc_model model (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_csr       (clk_csr),
    .rst_csr_n     (rst_csr_n),
    .desc_ienq_vld (desc_ienq_vld),
    .desc_ienq     (desc_ienq),
    .desc_eenq_vld (desc_eenq_vld),
    .desc_eenq     (desc_eenq),
    .desc_deq_vld  (desc_deq_vld),
    .desc_deq      (desc_deq),
    .dec_ready     (model_dec_ready),
    .dec_ienq_vld  (model_dec_ienq_vld),
    .dec_ienq      (model_dec_ienq),
    .dec_eenq_vld  (model_dec_eenq_vld),
    .dec_eenq      (model_dec_eenq),
    .pfc_pause     (model_pfc_pause),
    .cnm_vld       (model_cnm_vld),
    .cnm_rec       (model_cnm_rec),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (model_csr_ack),
    .csr_rdata     (model_csr_rdata)
  );

  // Run state
  string   test_name;
  int      seed;
  real     period_ns;
  longint  core_cycle;
  bit      compare_on;
  int      errors;
  int      checks;
  int      mismatches;
  int      max_mismatches;

  // Core clock from +period_ns, edges placed on absolute times to avoid drift
  // A new core_period_ns moves the edges onto the grid that a run at that period has, from the first edge of that
  // grid at least half a period ahead that keeps the clock alternating. Setting it back to period_ns restores the
  // run's own grid, on which the timing functions of the reset sweeps rely.
  real core_period_ns;

  initial begin
    real half;
    longint count;
    clk_core = 0;
    period_ns = 1.1428;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ns = period_ns;
    half = period_ns / 2.0;
    count = 0;
    forever begin
      count = count + 1;
      #(real'(count) * half - $realtime);
      clk_core = ~clk_core;

      // Move onto a new period's grid, whose odd edges rise
      if (core_period_ns != 2.0 * half) begin
        half = core_period_ns / 2.0;
        count = longint'($ceil($realtime / half - 1.0e-6)) + 1;
        if ((count % 2 == 1) == (clk_core == 1'b1)) count = count + 1;
        count = count - 1;
      end
    end
  end

  // Register port clock, 5 ns, phase offset from the core clock
  localparam real CSR_HALF_NS = 2.5;

  initial begin
    longint count;
    clk_csr = 0;
    #1.3;
    count = 0;
    forever begin
      clk_csr = ~clk_csr;
      count = count + 1;
      #(1.3 + real'(count) * CSR_HALF_NS - $realtime);
    end
  end

  initial core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Register port cycles, and the times of recent core edges for the reset sweeps
  longint  csr_cycle;
  realtime core_rise [1024];

  initial csr_cycle = 0;
  always @(posedge clk_csr) csr_cycle <= csr_cycle + 1;
  always @(posedge clk_core) core_rise[int'(core_cycle % 1024)] = $realtime;

  // Failure reporting
  task automatic fail_now(input string message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("CHECK FAILED at core cycle %0d: %s", core_cycle, message);
    end
  endtask

  task automatic mismatch(input string name, input logic [127:0] dut_value, input logic [127:0] model_value);
    mismatches = mismatches + 1;
    $display("MISMATCH at core cycle %0d (%0.3f ns): %s engine %h model %h", core_cycle, $realtime, name, dut_value, model_value);
    if (mismatches >= max_mismatches) fail_now("engine differs from the reference model");
  endtask

  // Decision log by descriptor id, written from the engine outputs
  logic [8:0]  ing_log [LOG];
  logic [8:0]  egr_log [LOG];
  logic [64:0] cnm_log [LOG];
  logic [63:0] sent_ienq [LOG];
  logic [63:0] sent_eenq [LOG];
  logic [63:0] sent_deq [LOG];

  // Buffer manager view of the packets in flight and in the buffer
  typedef struct packed {
    logic [3:0]  ing_port;
    logic [2:0]  ing_group;
    logic [1:0]  ing_pool;
    logic [1:0]  ing_bucket;
    logic        ing_admitted;
    logic [3:0]  egr_port;
    logic [2:0]  egr_queue;
    logic [1:0]  egr_pool;
    logic [1:0]  egr_bucket;
    logic        egr_admitted;
    logic [13:0] length;
  } packet_t;

  packet_t pending_packet [LOG];
  bit      pending_ing [LOG];
  bit      pending_egr [LOG];
  packet_t buffer_queue [16][$];
  int      buffered;

  // Monitor statistics
  bit      lossless [128];
  int      lossless_drops;
  int      lossless_headroom;
  int      ing_admits;
  longint  ing_admitted_cells;
  int      ing_drops;
  int      egr_admits;
  int      egr_drops;
  int      records;
  longint  window_first;
  longint  window_last;
  int      window_ing_matched;
  int      window_egr_matched;

  // Compare the engine with the model in every cycle, and log decisions
  always @(negedge clk_core) begin
    longint id;
    int index;
    if (compare_on) begin
      if (dut_dec_ready !== model_dec_ready) mismatch("dec_ready", 128'(dut_dec_ready), 128'(model_dec_ready));
      if (dut_dec_ienq_vld !== model_dec_ienq_vld) mismatch("dec_ienq_vld", 128'(dut_dec_ienq_vld), 128'(model_dec_ienq_vld));
      if (dut_dec_ienq !== model_dec_ienq) mismatch("dec_ienq", 128'(dut_dec_ienq), 128'(model_dec_ienq));
      if (dut_dec_eenq_vld !== model_dec_eenq_vld) mismatch("dec_eenq_vld", 128'(dut_dec_eenq_vld), 128'(model_dec_eenq_vld));
      if (dut_dec_eenq !== model_dec_eenq) mismatch("dec_eenq", 128'(dut_dec_eenq), 128'(model_dec_eenq));
      if (dut_pfc_pause !== model_pfc_pause) mismatch("pfc_pause", dut_pfc_pause, model_pfc_pause);
      if (dut_cnm_vld !== model_cnm_vld) mismatch("cnm_vld", 128'(dut_cnm_vld), 128'(model_cnm_vld));
      if (dut_cnm_rec !== model_cnm_rec) mismatch("cnm_rec", 128'(dut_cnm_rec), 128'(model_cnm_rec));
    end

    // Log the decisions of the descriptor six cycles back
    id = core_cycle - 5;
    if (id >= 0) begin
      index = int'(id % LOG);
      ing_log[index] = {dut_dec_ienq_vld, dut_dec_ienq};
      egr_log[index] = {dut_dec_eenq_vld, dut_dec_eenq};
      if (dut_dec_ienq_vld) begin
        int entry;
        entry = 8 * int'(sent_ienq[index][3:0]) + int'(sent_ienq[index][6:4]);
        if (dut_dec_ienq[0]) begin
          ing_admits = ing_admits + 1;
          ing_admitted_cells = ing_admitted_cells + longint'(cells_of(int'(sent_ienq[index][22:9])));
        end
        if (dut_dec_ienq[6:5] == 2'd1 || dut_dec_ienq[6:5] == 2'd2) ing_drops = ing_drops + 1;
        if (lossless[entry] && dut_dec_ienq[6:5] == 2'd1) lossless_drops = lossless_drops + 1;
        if (lossless[entry] && dut_dec_ienq[2:1] == 2'd2) lossless_headroom = lossless_headroom + 1;
        if (id >= window_first && id <= window_last && dut_dec_ienq === model_dec_ienq) window_ing_matched = window_ing_matched + 1;
      end
      if (dut_dec_eenq_vld) begin
        if (dut_dec_eenq[0]) egr_admits = egr_admits + 1;
        else if (dut_dec_eenq[6:5] != 2'd3) egr_drops = egr_drops + 1;
        if (id >= window_first && id <= window_last && dut_dec_eenq === model_dec_eenq) window_egr_matched = window_egr_matched + 1;
      end

      // Put admitted packets in the buffer
      if (pending_ing[index] || pending_egr[index]) begin
        packet_t packet;
        packet = pending_packet[index];
        packet.ing_admitted = pending_ing[index] && dut_dec_ienq_vld && dut_dec_ienq[0];
        packet.ing_bucket = dut_dec_ienq[2:1];
        packet.egr_admitted = pending_egr[index] && dut_dec_eenq_vld && dut_dec_eenq[0];
        packet.egr_bucket = dut_dec_eenq[2:1];
        if (packet.ing_admitted || packet.egr_admitted) begin
          buffer_queue[packet.egr_port].push_back(packet);
          buffered = buffered + 1;
        end
        pending_ing[index] = 0;
        pending_egr[index] = 0;
      end
    end

    // Log the record of the descriptor eight cycles back
    id = core_cycle - 7;
    if (id >= 0) begin
      cnm_log[int'(id % LOG)] = {dut_cnm_vld, dut_cnm_rec};
      if (dut_cnm_vld) records = records + 1;
    end
  end

  // Compare the register port in every register port cycle
  always @(negedge clk_csr) begin
    if (compare_on) begin
      if (dut_csr_ack !== model_csr_ack) mismatch("csr_ack", 128'(dut_csr_ack), 128'(model_csr_ack));
      if (dut_csr_rdata !== model_csr_rdata) mismatch("csr_rdata", 128'(dut_csr_rdata), 128'(model_csr_rdata));
    end
  end

  // Descriptor driving

  // Step to 10 ps after the next falling core edge, where every input changes
  realtime last_tick;

  task automatic tick();
    @(negedge clk_core);
    #0.01;
    last_tick = $realtime;
  endtask

  // Realign after register accesses, which end on the register port clock
  task automatic align();
    if ($realtime != last_tick) tick();
  endtask

  task automatic idle_pins();
    desc_ienq_vld = 0;
    desc_ienq = 0;
    desc_eenq_vld = 0;
    desc_eenq = 0;
    desc_deq_vld = 0;
    desc_deq = 0;
  endtask

  task automatic idle(input int count);
    idle_pins();
    align();
    repeat (count) tick();
  endtask

  task automatic wait_until(input longint cycle);
    while (core_cycle < cycle) tick();
  endtask

  // Drive one cycle of descriptors and return its id
  task automatic send(input bit ing_valid, input logic [63:0] ing_word,
                      input bit egr_valid, input logic [63:0] egr_word,
                      input bit deq_valid, input logic [63:0] deq_word,
                      output longint id);
    int index;
    align();
    desc_ienq_vld = ing_valid;
    desc_ienq = ing_word;
    desc_eenq_vld = egr_valid;
    desc_eenq = egr_word;
    desc_deq_vld = deq_valid;
    desc_deq = deq_word;
    tick();
    id = core_cycle;
    index = int'(id % LOG);
    sent_ienq[index] = ing_valid ? ing_word : 64'd0;
    sent_eenq[index] = egr_valid ? egr_word : 64'd0;
    sent_deq[index] = deq_valid ? deq_word : 64'd0;
    pending_ing[index] = 0;
    pending_egr[index] = 0;
    idle_pins();
  endtask

  task automatic send_ing(input int port, input int group, input int pool, input int length, output longint id);
    send(1, ing_desc(port, group, pool, length), 0, 0, 0, 0, id);
  endtask

  task automatic send_egr(input int port, input int queue, input int pool, input int length, input int tag, output longint id);
    send(0, 0, 1, egr_desc(port, queue, pool, length, tag), 0, 0, id);
  endtask

  task automatic send_deq(input logic [63:0] word, output longint id);
    send(0, 0, 0, 0, 1, word, id);
  endtask

  // Spaced sends, far enough apart that every view is up to date
  task automatic spaced_ing(input int port, input int group, input int pool, input int length, output longint id);
    send_ing(port, group, pool, length, id);
    idle(5);
  endtask

  task automatic spaced_egr(input int port, input int queue, input int pool, input int length, output longint id);
    send_egr(port, queue, pool, length, 0, id);
    idle(5);
  endtask

  task automatic spaced_deq(input logic [63:0] word);
    longint id;
    send_deq(word, id);
    idle(5);
  endtask

  // Release a number of cells from one bucket, 64 cells a descriptor
  task automatic release_cells(input int space, input int port, input int group, input int bucket, input int pool, input int total);
    longint id;
    while (total > 0) begin
      int count;
      count = (total > 64) ? 64 : total;
      if (space == ING) send_deq(ing_release(port, group, bucket, pool, 256 * count - 255), id);
      else send_deq(egr_release(port, group, bucket, pool, 256 * count - 255), id);
      total = total - count;
    end
    idle(6);
  endtask

  // Decision checks against the expected outcome
  task automatic expect_ing(input longint id, input int bucket, input int reason, input bit paused, input string what);
    logic [8:0] seen;
    logic [7:0] wanted;
    wait_until(id + 6);
    seen = ing_log[int'(id % LOG)];
    wanted = decision(reason == 0, bucket, int'(sent_ienq[int'(id % LOG)][8:7]), reason, paused);
    check(seen === {1'b1, wanted}, $sformatf("%s: ingress decision %h, expected %h", what, seen[7:0], wanted));
  endtask

  task automatic expect_egr(input longint id, input int bucket, input int reason, input bit sampled, input string what);
    logic [8:0] seen;
    logic [7:0] wanted;
    wait_until(id + 6);
    seen = egr_log[int'(id % LOG)];
    wanted = decision(reason == 0, bucket, int'(sent_eenq[int'(id % LOG)][8:7]), reason, sampled);
    check(seen === {1'b1, wanted}, $sformatf("%s: egress decision %h, expected %h", what, seen[7:0], wanted));
  endtask

  task automatic expect_record(input longint id, input bit present, input int qfb, input int offset, input int delta, input string what);
    logic [64:0] seen;
    logic [63:0] wanted;
    logic [63:0] word;
    wait_until(id + 8);
    seen = cnm_log[int'(id % LOG)];
    word = sent_eenq[int'(id % LOG)];
    wanted = {word[41:23], 16'(delta), 16'(offset), 6'(qfb), word[6:4], word[3:0]};
    if (present) check(seen === {1'b1, wanted}, $sformatf("%s: record %h, expected %h", what, seen, wanted));
    else check(seen[64] === 1'b0, $sformatf("%s: unexpected record %h", what, seen));
  endtask

  task automatic expect_pause(input int port, input int group, input bit value, input string what);
    check(dut_pfc_pause[pause_bit(port, group)] === value,
          $sformatf("%s: pause bit of port %0d priority %0d is %b", what, port, group, dut_pfc_pause[pause_bit(port, group)]));
  endtask

  // Register port

  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit hold,
                            output logic [31:0] read_data);
    @(negedge clk_csr);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1;
    do @(negedge clk_csr); while (dut_csr_ack !== 1'b1);
    read_data = dut_csr_rdata;
    if (hold) return;
    csr_req = 0;
    csr_we = 1'($urandom);
    csr_addr = 12'($urandom);
    csr_wdata = $urandom;
    do @(negedge clk_csr); while (dut_csr_ack !== 1'b0);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    csr_access(1, address, data, 0, read_data);
    check(read_data == 0, $sformatf("read data after a write to %h is %h", address, read_data));
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    csr_access(0, address, 0, 0, data);
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    check(data === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic set_ing_profile(input int profile, input int minimum, input int headroom, input int hysteresis, input int alpha);
    csr_write(ing_prof_addr(profile, 0), minimum);
    csr_write(ing_prof_addr(profile, 1), headroom);
    csr_write(ing_prof_addr(profile, 2), hysteresis);
    csr_write(ing_prof_addr(profile, 3), alpha);
  endtask

  task automatic set_egr_profile(input int profile, input int minimum, input int alpha, input int equilibrium, input int shift);
    csr_write(egr_prof_addr(profile, 0), minimum);
    csr_write(egr_prof_addr(profile, 1), alpha);
    csr_write(egr_prof_addr(profile, 2), equilibrium);
    csr_write(egr_prof_addr(profile, 3), shift);
  endtask

  task automatic set_pool(input int space, input int pool, input int size, input int reserve);
    csr_write(pool_size_addr(space, pool), size);
    csr_write(pool_reserve_addr(space, pool), reserve);
  endtask

  // Traffic generator and buffer manager

  bit      traffic_stop;
  int      gen_enq_percent;
  int      gen_deq_percent;
  bit      gen_deq_always;
  int      gen_ing_only_percent;
  int      gen_egr_only_percent;
  bit      gen_ports [16];
  bit      gen_groups [8];
  int      gen_ing_pool [8];
  int      gen_egr_pool [8];
  int      gen_incast_port;
  int      gen_incast_percent;
  bit      gen_respect_pause;
  int      gen_entry_gap;
  int      gen_length_mode;
  int      gen_slow_port;
  int      gen_slow_percent;
  int      gen_stray_permille;
  int      gen_bad_permille;
  int      gen_deq_hold;
  int      gen_egr_ports [16];
  int      gen_egr_port_count;
  longint  last_sent [128];
  int      deq_pointer;
  int      noop_dequeues;
  int      sent_cycles;

  task automatic traffic_defaults();
    gen_enq_percent = 100;
    gen_deq_percent = 100;
    gen_deq_always = 0;
    gen_ing_only_percent = 0;
    gen_egr_only_percent = 0;
    for (int p = 0; p < 16; p++) gen_ports[p] = 1;
    for (int g = 0; g < 8; g++) begin
      gen_groups[g] = 1;
      gen_ing_pool[g] = 0;
      gen_egr_pool[g] = 0;
    end
    for (int p = 0; p < 16; p++) gen_egr_ports[p] = p;
    gen_egr_port_count = 16;
    gen_incast_port = -1;
    gen_incast_percent = 0;
    gen_respect_pause = 0;
    gen_entry_gap = 0;
    gen_length_mode = 0;
    gen_slow_port = -1;
    gen_slow_percent = 0;
    gen_stray_permille = 0;
    gen_bad_permille = 0;
    gen_deq_hold = 0;
    for (int e = 0; e < 128; e++) last_sent[e] = -1000;
  endtask

  function automatic int random_length(input int mode);
    int pick;
    pick = int'($urandom_range(0, 99));
    case (mode)
      // Mixed sizes of a data-center pipe
      0: begin
        if (pick < 35) return int'($urandom_range(64, 256));
        if (pick < 55) return int'($urandom_range(257, 1518));
        if (pick < 80) return int'($urandom_range(1519, 9216));
        if (pick < 95) return int'($urandom_range(9217, 16383));
        return int'($urandom_range(0, 16383));
      end
      // Jumbo frames
      1: return (pick < 70) ? 16383 : int'($urandom_range(8192, 16383));
      // Small packets
      2: return int'($urandom_range(0, 1024));
      // Largest packets only
      4: return 16383;
      default: return int'($urandom_range(0, 16383));
    endcase
  endfunction

  function automatic bit entry_ready(input int port, input int group);
    int entry;
    entry = 8 * port + group;
    if (!gen_ports[port] || !gen_groups[group]) return 0;
    if (gen_respect_pause && dut_pfc_pause[pause_bit(port, group)]) return 0;
    if (core_cycle + 1 - last_sent[entry] < gen_entry_gap) return 0;
    return 1;
  endfunction

  // Take the next packet from the buffer, serving the slow port less often
  function automatic bit next_dequeue(output packet_t packet);
    if (buffered <= gen_deq_hold) return 0;
    for (int step = 0; step < 16; step++) begin
      int port;
      port = (deq_pointer + step) % 16;
      if (buffer_queue[port].size() == 0) continue;
      if (port == gen_slow_port && int'($urandom_range(0, 99)) >= gen_slow_percent && buffered > buffer_queue[port].size()) continue;
      packet = buffer_queue[port].pop_front();
      buffered = buffered - 1;
      deq_pointer = (port + 1) % 16;
      return 1;
    end
    return 0;
  endfunction

  function automatic logic [63:0] release_word(input packet_t packet);
    return deq_desc(packet.ing_admitted, packet.ing_port, packet.ing_group, packet.ing_bucket, packet.ing_pool,
                    packet.egr_admitted, packet.egr_port, packet.egr_queue, packet.egr_bucket, packet.egr_pool,
                    packet.length);
  endfunction

  task automatic traffic_cycle(input bit allow_enqueue, output longint id);
    bit ing_valid;
    bit egr_valid;
    bit deq_valid;
    logic [63:0] ing_word;
    logic [63:0] egr_word;
    logic [63:0] deq_word;
    packet_t packet;
    int index;
    bit chosen;

    ing_valid = 0;
    egr_valid = 0;
    deq_valid = 0;
    ing_word = 0;
    egr_word = 0;
    deq_word = 0;
    packet = '0;

    // Pick a packet from a ready entry
    chosen = 0;
    if (allow_enqueue && int'($urandom_range(0, 99)) < gen_enq_percent) begin
      int ports [$];
      int groups [$];
      for (int p = 0; p < 16; p++) if (gen_ports[p]) ports.push_back(p);
      for (int g = 0; g < 8; g++) if (gen_groups[g]) groups.push_back(g);
      for (int attempt = 0; attempt < 16 && !chosen; attempt++) begin
        int port;
        int group;
        port = ports[$urandom_range(0, ports.size() - 1)];
        group = groups[$urandom_range(0, groups.size() - 1)];
        if (entry_ready(port, group)) begin
          chosen = 1;
          packet.ing_port = 4'(port);
          packet.ing_group = 3'(group);
        end
      end
    end
    if (chosen) begin
      int pick;
      packet.ing_pool = 2'(gen_ing_pool[packet.ing_group]);
      packet.egr_queue = packet.ing_group;
      packet.egr_pool = 2'(gen_egr_pool[packet.ing_group]);
      if (gen_incast_port >= 0 && int'($urandom_range(0, 99)) < gen_incast_percent) packet.egr_port = 4'(gen_incast_port);
      else packet.egr_port = 4'(gen_egr_ports[$urandom_range(0, gen_egr_port_count - 1)]);
      packet.length = 14'(random_length(gen_length_mode));
      pick = int'($urandom_range(0, 99));
      ing_valid = !(pick < gen_egr_only_percent);
      egr_valid = !(pick >= gen_egr_only_percent && pick < gen_egr_only_percent + gen_ing_only_percent);
      ing_word = ing_desc(packet.ing_port, packet.ing_group, packet.ing_pool, packet.length);
      egr_word = egr_desc(packet.egr_port, packet.egr_queue, packet.egr_pool, packet.length, int'($urandom_range(0, 524287)));
      if (ing_valid) last_sent[8 * packet.ing_port + packet.ing_group] = core_cycle + 1;
    end

    // Release a buffered packet, or a stray one
    if (gen_stray_permille > 0 && int'($urandom_range(0, 999)) < gen_stray_permille) begin
      deq_valid = 1;
      deq_word = deq_desc(1'($urandom), int'($urandom_range(0, 15)), int'($urandom_range(0, 7)), int'($urandom_range(0, 3)),
                          int'($urandom_range(0, 3)), 1'($urandom), int'($urandom_range(0, 15)), int'($urandom_range(0, 7)),
                          int'($urandom_range(0, 3)), int'($urandom_range(0, 3)), random_length(3));
    end else if (int'($urandom_range(0, 99)) < gen_deq_percent) begin
      packet_t released;
      if (next_dequeue(released)) begin
        deq_valid = 1;
        deq_word = release_word(released);
      end
    end
    if (!deq_valid && gen_deq_always) begin
      deq_valid = 1;
      deq_word = deq_desc(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
      noop_dequeues = noop_dequeues + 1;
    end

    // Spoil the parity of one stream now and then
    if (gen_bad_permille > 0 && int'($urandom_range(0, 999)) < gen_bad_permille) begin
      int position;
      position = int'($urandom_range(0, 63));
      case ($urandom_range(0, 2))
        0: ing_word[position] = ~ing_word[position];
        1: egr_word[position] = ~egr_word[position];
        default: deq_word[position] = ~deq_word[position];
      endcase
    end

    send(ing_valid, ing_word, egr_valid, egr_word, deq_valid, deq_word, id);
    index = int'(id % LOG);
    pending_packet[index] = packet;
    pending_ing[index] = ing_valid;
    pending_egr[index] = egr_valid;
    if (ing_valid && egr_valid && deq_valid) sent_cycles = sent_cycles + 1;
  endtask

  task automatic run_traffic(input int cycles);
    longint id;
    for (int i = 0; i < cycles && !traffic_stop; i++) traffic_cycle(1, id);
  endtask

  // Release everything in the buffer, one packet a cycle
  task automatic drain(input int limit);
    longint id;
    int count;
    count = 0;
    gen_deq_hold = 0;
    while ((buffered > 0 || count < 8) && count < limit) begin
      packet_t packet;
      if (buffered > 0 && next_dequeue(packet)) send_deq(release_word(packet), id);
      else idle(1);
      count = count + 1;
    end
    idle(8);
  endtask

  task automatic flush_buffer();
    for (int p = 0; p < 16; p++) buffer_queue[p].delete();
    buffered = 0;
    for (int i = 0; i < LOG; i++) begin
      pending_ing[i] = 0;
      pending_egr[i] = 0;
    end
  endtask

  // Check that every pool and port of both spaces is empty
  task automatic expect_empty(input string what);
    for (int space = 0; space < 2; space++) begin
      for (int k = 0; k < 4; k++) begin
        csr_expect(pool_occ_addr(space, k), 0, $sformatf("%s, pool %0d of space %0d", what, k, space));
        csr_expect(pool_shared_addr(space, k), 0, $sformatf("%s, shared part of pool %0d of space %0d", what, k, space));
      end
      for (int p = 0; p < 16; p++) csr_expect(port_occ_addr(space, p), 0, $sformatf("%s, port %0d of space %0d", what, p, space));
    end
    for (int i = 0; i < 4; i++) csr_expect(ADDR_PAUSE + 12'(i), 0, $sformatf("%s, pause word %0d", what, i));
  endtask

  // Resets

  task automatic start_up();
    idle_pins();
    scan_mode = 0;
    csr_req = 0;
    csr_we = 0;
    csr_addr = 0;
    csr_wdata = 0;
    rst_core_n = 0;
    rst_csr_n = 0;
    repeat (8) @(negedge clk_csr);
    compare_on = 1;
    repeat (2) @(negedge clk_csr);
    rst_csr_n = 1;
    tick();
    rst_core_n = 1;
    while (dut_dec_ready !== 1'b1) tick();
    idle(4);
  endtask

  // Hold the core reset pin low for a number of core cycles
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1;
  endtask

  // Sustained workload test

  task automatic configure_workload();
    // Ingress pools: lossy, lossless with a reserve for headroom, control
    set_pool(ING, 0, 6000, 0);
    set_pool(ING, 1, 8192, 3072);
    set_pool(ING, 2, 1024, 256);
    set_pool(EGR, 0, 12000, 1000);
    set_pool(EGR, 1, 10000, 1000);
    set_pool(EGR, 2, 2048, 256);

    // Profiles: 0 lossy, 1 lossless, 2 control, the others lossy with other alphas
    set_ing_profile(0, 16, 0, 0, 6);
    set_ing_profile(1, 16, 96, 32, 5);
    set_ing_profile(2, 64, 0, 0, 7);
    set_egr_profile(0, 16, 6, 104, 2);
    set_egr_profile(1, 16, 7, 200, 3);
    set_egr_profile(2, 64, 8, 50, 0);
    for (int profile = 3; profile < N_PROFILES; profile++) begin
      set_ing_profile(profile, 4 + 2 * profile, 0, 0, 3 + profile % 4);
      set_egr_profile(profile, 4 + 2 * profile, 4 + profile % 4, 40 + 16 * profile, profile % 8);
    end

    // Priorities 3 and 4 lossless, 7 control; ports 0 to 7 spread their lossy priorities over the other profiles
    for (int port = 0; port < 16; port++) begin
      for (int group = 0; group < 8; group++) begin
        int profile;
        profile = (group == 3 || group == 4) ? 1 : (group == 7) ? 2 : 0;
        if (port < 8 && profile == 0 && group > 0) profile = (group + port) % N_PROFILES;
        if (profile == 1 && group != 3 && group != 4) profile = 0;
        if (profile == 2 && group != 7) profile = 0;
        if (profile != 0) begin
          csr_write(profile_index_addr(ING, 8 * port + group), profile);
          csr_write(profile_index_addr(EGR, 8 * port + group), profile);
        end
      end
      csr_write(port_limit_addr(ING, port), 4000);
      csr_write(port_limit_addr(EGR, port), 6000);
      lossless[8 * port + 3] = 1;
      lossless[8 * port + 4] = 1;
    end
    traffic_defaults();
    for (int g = 0; g < 8; g++) begin
      gen_ing_pool[g] = (g == 3 || g == 4) ? 1 : (g == 7) ? 2 : 0;
      gen_egr_pool[g] = gen_ing_pool[g];
    end
    gen_incast_port = 0;
    gen_incast_percent = 30;
    gen_slow_port = 0;
    gen_slow_percent = 40;
    gen_respect_pause = 1;
  endtask

  task automatic test_workload();
    longint id;
    int window;
    real start_ns;
    real end_ns;
    real figure;
    int deq_matched;

    $display("PHASE configure pools, profiles and lossless priorities");
    configure_workload();

    $display("PHASE fill the buffer under an incast");
    gen_deq_percent = 45;
    run_traffic(3000);
    $display("  buffered %0d packets, ingress admits %0d drops %0d", buffered, ing_admits, ing_drops);

    $display("PHASE measured window, a descriptor on every stream in every cycle");
    gen_deq_percent = 100;
    gen_deq_always = 1;
    window = 12000;
    sent_cycles = 0;
    noop_dequeues = 0;
    window_first = core_cycle + 1;
    window_last = core_cycle + window;
    start_ns = $realtime;
    fork
      run_traffic(window);
      begin
        logic [31:0] value;
        repeat (12) begin
          csr_read(pool_occ_addr(ING, int'($urandom_range(0, 3))), value);
          csr_read(port_occ_addr(EGR, int'($urandom_range(0, 15))), value);
          csr_read(ADDR_PAUSE + 12'($urandom_range(0, 3)), value);
        end
      end
    join
    end_ns = $realtime;
    idle_pins();
    gen_deq_always = 0;
    check(sent_cycles == window, $sformatf("%0d of %0d window cycles carried all three streams", sent_cycles, window));
    $display("  no-op dequeues in the window: %0d", noop_dequeues);

    $display("PHASE drain and check the empty state");
    drain(40000);
    wait_until(window_last + 8);
    expect_empty("after the workload");
    csr_expect(ADDR_STATUS, 0, "no clamp or parity event in the workload");

    deq_matched = (errors == 0 && mismatches == 0) ? window : 0;
    figure = real'(window_ing_matched < window_egr_matched ? window_ing_matched : window_egr_matched);
    if (real'(deq_matched) < figure) figure = real'(deq_matched);
    figure = figure * 1000.0 / (end_ns - start_ns);
    $display("  window %0d cycles in %0.3f ns, matched ingress %0d egress %0d dequeue %0d",
             window, end_ns - start_ns, window_ing_matched, window_egr_matched, deq_matched);
    $display("  ingress admits %0d drops %0d, egress admits %0d drops %0d, records %0d",
             ing_admits, ing_drops, egr_admits, egr_drops, records);
    check(ing_drops > 0 && records > 0 && lossless_headroom > 0, "the workload reached drops, headroom and congestion records");
    $display("FIGURE mpps_per_stream %0.2f", figure);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
  endtask

  // Same-entry hazards test

  task automatic test_hazards();
    longint id;
    longint first;
    longint ids [5];
    longint egr_ids [5];

    $display("PHASE minimum of 10 cells in both spaces");
    csr_write(ing_prof_addr(0, 0), 10);
    csr_write(egr_prof_addr(0, 0), 10);
    idle(4);

    // Enqueue after enqueue: 3-cell packets fill the minimum at 9, the fourth goes to shared
    for (int distance = 1; distance <= 4; distance++) begin
      $display("PHASE enqueue after enqueue at distance %0d", distance);
      for (int n = 0; n < 5; n++) begin
        send(1, ing_desc(distance, 0, 0, 700), 1, egr_desc(distance, 0, 0, 700, n), 0, 0, ids[n]);
        if (n < 4) idle(distance - 1);
      end
      for (int n = 0; n < 5; n++) begin
        expect_ing(ids[n], (n < 3) ? 0 : 1, 0, 0, $sformatf("enqueue %0d at distance %0d", n, distance));
        expect_egr(ids[n], (n < 3) ? 0 : 1, 0, 0, $sformatf("egress enqueue %0d at distance %0d", n, distance));
      end
      idle(6);
    end

    // Release after enqueue: the release must see the charge, so the entry is empty after
    for (int distance = 1; distance <= 4; distance++) begin
      $display("PHASE release after enqueue at distance %0d", distance);
      send(1, ing_desc(distance, 1, 0, 700), 1, egr_desc(distance, 1, 0, 700, 0), 0, 0, id);
      idle(distance - 1);
      send_deq(deq_desc(1, distance, 1, 0, 0, 1, distance, 1, 0, 0, 700), id);
      idle(6);
      send(1, ing_desc(distance, 1, 0, 2560), 1, egr_desc(distance, 1, 0, 2560, 0), 0, 0, id);
      expect_ing(id, 0, 0, 0, $sformatf("10 cells into an emptied minimum, distance %0d", distance));
      expect_egr(id, 0, 0, 0, $sformatf("10 cells into an emptied egress minimum, distance %0d", distance));
      idle(6);
    end
    csr_expect(ADDR_STATUS, 0, "no clamp for releases that follow their enqueue");

    // Enqueue after release: 9 cells held, 3 released, then 4 fit the minimum exactly
    for (int distance = 0; distance <= 4; distance++) begin
      $display("PHASE enqueue after release at distance %0d", distance);
      for (int n = 0; n < 3; n++) begin
        send(1, ing_desc(distance, 2, 0, 700), 1, egr_desc(distance, 2, 0, 700, 0), 0, 0, id);
        idle(5);
      end
      if (distance == 0) begin
        send(1, ing_desc(distance, 2, 0, 1000), 1, egr_desc(distance, 2, 0, 1000, 0), 1,
             deq_desc(1, distance, 2, 0, 0, 1, distance, 2, 0, 0, 700), id);
      end else begin
        send_deq(deq_desc(1, distance, 2, 0, 0, 1, distance, 2, 0, 0, 700), id);
        idle(distance - 1);
        send(1, ing_desc(distance, 2, 0, 1000), 1, egr_desc(distance, 2, 0, 1000, 0), 0, 0, id);
      end
      // In one cycle the enqueue does not see the release, so 9 + 4 goes to shared
      expect_ing(id, (distance == 0) ? 1 : 0, 0, 0, $sformatf("4 cells after a release at distance %0d", distance));
      expect_egr(id, (distance == 0) ? 1 : 0, 0, 0, $sformatf("4 egress cells after a release at distance %0d", distance));
      idle(6);
    end

    // Release after release: 6 cells held, both releases of 3 count, so 10 cells fit after
    for (int distance = 1; distance <= 4; distance++) begin
      $display("PHASE release after release at distance %0d", distance);
      for (int n = 0; n < 2; n++) begin
        send(1, ing_desc(distance, 3, 0, 700), 1, egr_desc(distance, 3, 0, 700, 0), 0, 0, id);
        idle(5);
      end
      send_deq(deq_desc(1, distance, 3, 0, 0, 1, distance, 3, 0, 0, 700), id);
      idle(distance - 1);
      send_deq(deq_desc(1, distance, 3, 0, 0, 1, distance, 3, 0, 0, 700), id);
      idle(6);
      send(1, ing_desc(distance, 3, 0, 2560), 1, egr_desc(distance, 3, 0, 2560, 0), 0, 0, id);
      expect_ing(id, 0, 0, 0, $sformatf("10 cells after two releases at distance %0d", distance));
      expect_egr(id, 0, 0, 0, $sformatf("10 egress cells after two releases at distance %0d", distance));
      idle(6);
    end
    csr_expect(ADDR_STATUS, 0, "no clamp in the release patterns");

    // Queues A, B, C, A back to back: the second A must see the first
    $display("PHASE queues A, B, C, A, A back to back");
    for (int n = 0; n < 5; n++) begin
      int queue;
      queue = (n == 1) ? 5 : (n == 2) ? 6 : 4;
      send(1, ing_desc(9, queue, 0, 1500), 1, egr_desc(9, queue, 0, 1500, n), 0, 0, ids[n]);
    end
    expect_ing(ids[0], 0, 0, 0, "A first");
    expect_ing(ids[1], 0, 0, 0, "B");
    expect_ing(ids[2], 0, 0, 0, "C");
    expect_ing(ids[3], 1, 0, 0, "A second, 6 + 6 over the minimum");
    expect_ing(ids[4], 1, 0, 0, "A third");
    expect_egr(ids[0], 0, 0, 0, "egress A first");
    expect_egr(ids[1], 0, 0, 0, "egress B");
    expect_egr(ids[2], 0, 0, 0, "egress C");
    expect_egr(ids[3], 1, 0, 0, "egress A second, 6 + 6 over the minimum");
    expect_egr(ids[4], 1, 0, 0, "egress A third");

    // Release A's three packets back to back, then the minimum is empty again
    send_deq(deq_desc(1, 9, 4, 0, 0, 1, 9, 4, 0, 0, 1500), id);
    send_deq(deq_desc(1, 9, 4, 1, 0, 1, 9, 4, 1, 0, 1500), id);
    send_deq(deq_desc(1, 9, 4, 1, 0, 1, 9, 4, 1, 0, 1500), id);
    send(1, ing_desc(9, 4, 0, 2560), 1, egr_desc(9, 4, 0, 2560, 0), 0, 0, id);
    send(1, ing_desc(9, 4, 0, 100), 1, egr_desc(9, 4, 0, 100, 0), 0, 0, ids[0]);
    expect_ing(id, 0, 0, 0, "A right after its releases fills an empty minimum with 10 cells");
    expect_egr(id, 0, 0, 0, "egress A right after its releases");
    expect_ing(ids[0], 1, 0, 0, "A back to back after a full minimum goes to shared");
    expect_egr(ids[0], 1, 0, 0, "egress A back to back after a full minimum");
    csr_expect(ADDR_STATUS, 0, "no clamp for A, B, C, A");

    // Release beside its enqueue in one cycle: the release sees nothing and clamps
    $display("PHASE release in the cycle of its enqueue");
    send(1, ing_desc(12, 0, 0, 700), 1, egr_desc(12, 0, 0, 700, 0), 1, deq_desc(1, 12, 0, 0, 0, 1, 12, 0, 0, 0, 700), id);
    idle(8);
    csr_expect(ADDR_STATUS, 32'h0C, "clamp in both spaces for a release beside its enqueue");
    csr_write(ADDR_STATUS, 32'h0C);
    csr_expect(ADDR_STATUS, 0, "status cleared");

    // Keep one entry of each space at its limit, near 80 packets of 64 cells, until the counts wrap
    $display("PHASE counts wrap past 2^20 cells with the limit binding");
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    set_pool(ING, 0, 10100, 0);
    set_pool(EGR, 0, 10100, 0);
    traffic_defaults();
    for (int p = 0; p < 16; p++) gen_ports[p] = (p == 13);
    for (int g = 0; g < 8; g++) gen_groups[g] = (g == 0);
    gen_egr_ports[0] = 13;
    gen_egr_port_count = 1;
    gen_length_mode = 4;
    gen_deq_hold = 75;
    ing_admitted_cells = 0;
    while (ing_admitted_cells < 64'd1100000) run_traffic(200);
    $display("  %0d cells admitted to one entry", ing_admitted_cells);
    check(ing_drops > 100, "the limit refused packets around the wrap");
    drain(200);
    expect_empty("after the counts wrapped");
    csr_expect(ADDR_STATUS, 0, "no clamp across the wrap");

    // Random storm on a few entries with quick releases, from a clean state
    $display("PHASE random storm on two ports and two priorities");
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    traffic_defaults();
    for (int p = 0; p < 16; p++) gen_ports[p] = (p == 1 || p == 2);
    for (int g = 0; g < 8; g++) gen_groups[g] = (g == 0 || g == 5);
    gen_egr_ports[0] = 1;
    gen_egr_ports[1] = 2;
    gen_egr_port_count = 2;
    gen_length_mode = 2;
    gen_enq_percent = 80;
    gen_deq_percent = 70;
    csr_write(ing_prof_addr(0, 3), 2);
    csr_write(egr_prof_addr(0, 1), 2);
    set_pool(ING, 0, 300, 50);
    set_pool(EGR, 0, 300, 50);
    run_traffic(4000);
    drain(4000);
    expect_empty("after the hazard storm");
    csr_expect(ADDR_STATUS, 0, "no clamp in the storm");
  endtask

  // Dynamic threshold, pause and resume test

  task automatic test_thresholds();
    longint id;
    longint ids [20];

    $display("PHASE configure: alpha 1/4 with 400 shared cells in pools 1 and 2");
    set_ing_profile(1, 0, 200, 8, 5);
    set_ing_profile(2, 0, 0, 0, 10);
    set_ing_profile(3, 0, 100, 8, 0);
    set_pool(ING, 1, 1000, 600);
    set_pool(ING, 2, 1000, 600);
    set_pool(ING, 3, 1100, 0);
    csr_write(profile_index_addr(ING, 8 * 2 + 3), 1);
    csr_write(profile_index_addr(ING, 8 * 3 + 3), 1);
    csr_write(profile_index_addr(ING, 8 * 4 + 3), 1);
    csr_write(profile_index_addr(ING, 8 * 5 + 0), 2);
    csr_write(profile_index_addr(ING, 8 * 6 + 3), 3);
    csr_write(profile_index_addr(ING, 8 * 7 + 0), 2);
    csr_write(profile_index_addr(ING, 8 * 8 + 4), 1);
    idle(4);

    // 6-cell packets: shared while 6k + 6 <= (400 - 6k) / 4, so 13 fit and the 14th pauses
    $display("PHASE 6-cell packets against a shrinking gap");
    for (int n = 0; n < 14; n++) spaced_ing(2, 3, 1, 1536, ids[n]);
    for (int n = 0; n < 13; n++) expect_ing(ids[n], 1, 0, 0, $sformatf("6-cell packet %0d to shared", n));
    expect_ing(ids[13], 2, 0, 1, "6-cell packet over the gap goes to headroom and pauses");

    // Jumbo packets: 40 fits a gap of 80, the second 40 meets a gap of 30 and pauses
    $display("PHASE 40-cell packets against a gap smaller than the packet");
    for (int n = 0; n < 7; n++) spaced_ing(3, 3, 1, 10240, ids[n]);
    expect_ing(ids[0], 1, 0, 0, "first jumbo to shared");
    for (int n = 1; n < 6; n++) expect_ing(ids[n], 2, 0, 1, $sformatf("jumbo %0d to headroom", n));
    expect_ing(ids[6], 3, 1, 1, "jumbo over 200 cells of headroom is dropped");
    idle(4);
    expect_pause(2, 3, 1, "port 2 paused");
    expect_pause(3, 3, 1, "port 3 paused");
    csr_expect(ADDR_PAUSE + 1, 32'h000C_0000, "pause register of priority 3, ports 2 and 3");
    csr_expect(drops_addr(ING, 8 * 3 + 3), 1, "one drop at port 3 priority 3");

    // Limit falling under an idle entry: C holds 50 shared cells, D takes the pool to 370
    $display("PHASE limit falling under an idle entry");
    for (int n = 0; n < 5; n++) spaced_ing(4, 3, 2, 2560, ids[n]);
    for (int n = 0; n < 5; n++) expect_ing(ids[n], 1, 0, 0, $sformatf("10-cell packet %0d of C to shared", n));
    for (int n = 0; n < 6; n++) spaced_ing(5, 0, 2, 16383, ids[n]);
    for (int n = 0; n < 5; n++) expect_ing(ids[n], 1, 0, 0, $sformatf("64-cell packet %0d of D to shared", n));
    expect_ing(ids[5], 3, 1, 0, "D over the shared part of the pool is dropped");
    idle(8);
    expect_pause(4, 3, 0, "idle C is not paused by a falling limit");
    spaced_ing(4, 3, 2, 100, id);
    expect_ing(id, 2, 0, 1, "C over its fallen limit goes to headroom");
    idle(4);
    expect_pause(4, 3, 1, "C paused");

    // Drain C: its headroom first, still paused with 50 shared cells over an XON level of 0
    spaced_deq(ing_release(4, 3, 2, 2, 100));
    idle(4);
    expect_pause(4, 3, 1, "C stays paused over its XON level");
    for (int n = 0; n < 5; n++) spaced_deq(ing_release(5, 0, 1, 2, 16383));
    spaced_deq(ing_release(4, 3, 1, 2, 2560));
    idle(4);
    expect_pause(4, 3, 0, "C resumes at 40 shared cells under an XON level of 79");
    for (int n = 0; n < 4; n++) spaced_deq(ing_release(4, 3, 1, 2, 2560));

    // Drain A and B
    spaced_deq(ing_release(2, 3, 2, 1, 1536));
    for (int n = 0; n < 13; n++) spaced_deq(ing_release(2, 3, 1, 1, 1536));
    for (int n = 0; n < 5; n++) spaced_deq(ing_release(3, 3, 2, 1, 10240));
    spaced_deq(ing_release(3, 3, 1, 1, 10240));
    idle(4);
    expect_pause(2, 3, 0, "A resumed after draining");
    expect_pause(3, 3, 0, "B resumed after draining");

    // Alpha 1/128 with 1000 free cells gives a limit of 7 under a hysteresis of 8
    $display("PHASE alpha 1/128 with a pool nearly full");
    spaced_ing(7, 0, 3, 12800, ids[0]);
    spaced_ing(7, 0, 3, 12800, ids[1]);
    expect_ing(ids[0], 1, 0, 0, "F 50 cells to shared");
    expect_ing(ids[1], 1, 0, 0, "F 50 more cells to shared");
    spaced_ing(6, 3, 3, 1280, ids[2]);
    spaced_ing(6, 3, 3, 1280, ids[3]);
    expect_ing(ids[2], 1, 0, 0, "E 5 cells under a limit of 7");
    expect_ing(ids[3], 2, 0, 1, "E 10 cells over a limit of 7 pauses");
    idle(4);
    expect_pause(6, 3, 1, "E paused");
    spaced_deq(ing_release(6, 3, 2, 3, 1280));
    idle(4);
    expect_pause(6, 3, 1, "E with 5 shared cells stays paused at XON level 0");
    spaced_ing(6, 3, 3, 1280, ids[4]);
    expect_ing(ids[4], 2, 0, 1, "paused E goes to headroom");
    spaced_deq(ing_release(6, 3, 1, 3, 1280));
    idle(4);
    expect_pause(6, 3, 1, "E with 5 headroom cells stays paused");

    // The release of the last headroom cells would resume E, the enqueue beside it pauses it
    send(1, ing_desc(6, 3, 3, 1280), 0, 0, 1, ing_release(6, 3, 2, 3, 1280), ids[5]);
    expect_ing(ids[5], 2, 0, 1, "enqueue beside the resuming release goes to headroom");
    idle(4);
    expect_pause(6, 3, 1, "a pause and a resume in one cycle leave E paused");
    spaced_deq(ing_release(6, 3, 2, 3, 1280));
    idle(4);
    expect_pause(6, 3, 0, "E drained to zero resumes");
    spaced_deq(ing_release(7, 0, 1, 3, 12800));
    spaced_deq(ing_release(7, 0, 1, 3, 12800));
    idle(4);
    expect_pause(6, 3, 0, "E still resumed with the pool empty");

    // Second pause while headroom holds cells
    $display("PHASE second pause while headroom holds cells");
    for (int n = 0; n < 11; n++) spaced_ing(8, 4, 1, 2560, ids[n]);
    for (int n = 0; n < 8; n++) expect_ing(ids[n], 1, 0, 0, $sformatf("G packet %0d to shared", n));
    for (int n = 8; n < 11; n++) expect_ing(ids[n], 2, 0, 1, $sformatf("G packet %0d to headroom", n));
    for (int n = 0; n < 3; n++) spaced_deq(ing_release(8, 4, 1, 1, 2560));
    idle(4);
    expect_pause(8, 4, 1, "G under its XON level stays paused while headroom holds 30 cells");
    for (int n = 0; n < 3; n++) spaced_ing(8, 4, 1, 2560, ids[n]);
    for (int n = 0; n < 3; n++) expect_ing(ids[n], 2, 0, 1, $sformatf("G in-flight packet %0d to headroom", n));
    for (int n = 0; n < 6; n++) spaced_deq(ing_release(8, 4, 2, 1, 2560));
    idle(4);
    expect_pause(8, 4, 0, "G resumes when headroom empties");
    for (int n = 0; n < 4; n++) spaced_ing(8, 4, 1, 2560, ids[n]);
    for (int n = 0; n < 3; n++) expect_ing(ids[n], 1, 0, 0, $sformatf("G packet %0d to shared after resume", n));
    expect_ing(ids[3], 2, 0, 1, "G pauses a second time");
    for (int n = 0; n < 19; n++) spaced_ing(8, 4, 1, 2560, ids[n]);
    for (int n = 0; n < 19; n++) expect_ing(ids[n], 2, 0, 1, $sformatf("in-flight packet %0d after the second pause", n));
    csr_expect(drops_addr(ING, 8 * 8 + 4), 0, "no lossless drop at G");
    for (int n = 0; n < 20; n++) spaced_deq(ing_release(8, 4, 2, 1, 2560));
    for (int n = 0; n < 8; n++) spaced_deq(ing_release(8, 4, 1, 1, 2560));
    idle(4);
    expect_pause(8, 4, 0, "G resumed after draining");

    // Shared admits stop at SIZE - RESERVE = 600
    $display("PHASE shared admits never take the reserve");
    set_pool(ING, 0, 1000, 400);
    csr_write(profile_index_addr(ING, 8 * 10 + 0), 2);
    csr_write(profile_index_addr(ING, 8 * 10 + 1), 2);
    idle(4);
    for (int n = 0; n < 10; n++) spaced_ing(10, 0, 0, 16383, ids[n]);
    for (int n = 0; n < 9; n++) expect_ing(ids[n], 1, 0, 0, $sformatf("H packet %0d to shared", n));
    expect_ing(ids[9], 3, 1, 0, "H over the shared part is dropped");
    spaced_ing(10, 1, 0, 6144, ids[0]);
    spaced_ing(10, 1, 0, 100, ids[1]);
    expect_ing(ids[0], 1, 0, 0, "24 cells fill the shared part exactly");
    expect_ing(ids[1], 3, 1, 0, "one cell more is dropped");
    csr_expect(pool_shared_addr(ING, 0), 600, "shared part full at 600");

    // Minimum cells may use the reserve
    set_ing_profile(3, 320, 0, 0, 7);
    csr_write(profile_index_addr(ING, 8 * 12 + 0), 3);
    idle(4);
    for (int n = 0; n < 6; n++) spaced_ing(12, 0, 0, 16383, ids[n]);
    for (int n = 0; n < 5; n++) expect_ing(ids[n], 0, 0, 0, $sformatf("M packet %0d to minimum inside the reserve", n));
    expect_ing(ids[5], 3, 1, 0, "M past its minimum with the shared part full is dropped");
    csr_expect(pool_occ_addr(ING, 0), 920, "pool holds 600 shared and 320 minimum cells");
    for (int n = 0; n < 9; n++) spaced_deq(ing_release(10, 0, 1, 0, 16383));
    spaced_deq(ing_release(10, 1, 1, 0, 6144));

    // Alpha 1/2: limits 300, 268, 236, 204 with 320 minimum cells in the pool
    $display("PHASE minimum cells in use do not shrink the shared limit");
    csr_write(ing_prof_addr(2, 3), 6);
    csr_write(profile_index_addr(ING, 8 * 13 + 0), 2);
    idle(4);
    for (int n = 0; n < 4; n++) spaced_ing(13, 0, 0, 16383, ids[n]);
    for (int n = 0; n < 3; n++) expect_ing(ids[n], 1, 0, 0, $sformatf("N packet %0d to shared", n));
    expect_ing(ids[3], 3, 1, 0, "N over a limit of 204 is dropped");
    for (int n = 0; n < 3; n++) spaced_deq(ing_release(13, 0, 1, 0, 16383));
    for (int n = 0; n < 5; n++) spaced_deq(ing_release(12, 0, 0, 0, 16383));
    idle(8);
    expect_empty("after the threshold cases");
    csr_expect(ADDR_STATUS, 0, "no clamp in the threshold cases");

    // One-cell packets at alpha 1/2: packet k fits while k + 1 <= (1000 - r - k) / 2, so 3k <= 998 - r.
    // After a pause with HYST 20, a one-cell release leaving x cells resumes when 3x <= 959 - r.
    $display("PHASE exact limit and XON level on every pool");
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    set_ing_profile(1, 0, 10, 20, 6);
    set_egr_profile(1, 0, 6, 104, 0);
    for (int pool = 0; pool < 4; pool++) begin
      int reserve;
      int admitted;
      int resume_level;
      int held;
      reserve = (pool == 0) ? 0 : (pool == 1) ? 200 : (pool == 2) ? 333 : 517;
      admitted = (998 - reserve) / 3 + 1;
      resume_level = (959 - reserve) / 3;
      set_pool(ING, pool, 1000, reserve);
      set_pool(EGR, pool, 1000, reserve);
      csr_write(profile_index_addr(ING, 8 * 14 + pool), 1);
      csr_write(profile_index_addr(EGR, 8 * 14 + pool), 1);
      idle(4);
      for (int n = 0; n <= admitted; n++) begin
        send(1, ing_desc(14, pool, pool, 100), 1, egr_desc(14, pool, pool, 100, n), 0, 0, id);
        idle(3);
        if (n == admitted - 1) begin
          expect_ing(id, 1, 0, 0, $sformatf("cell %0d fills the limit of pool %0d", n, pool));
          expect_egr(id, 1, 0, 0, $sformatf("egress cell %0d fills the limit of pool %0d", n, pool));
        end
      end
      expect_ing(id, 2, 0, 1, $sformatf("cell over the limit of pool %0d goes to headroom", pool));
      expect_egr(id, 3, 1, 0, $sformatf("egress cell over the limit of pool %0d is dropped", pool));
      spaced_deq(ing_release(14, pool, 2, pool, 100));
      idle(2);
      expect_pause(14, pool, 1, "paused over the XON level with empty headroom");
      held = admitted;
      while (held > resume_level) begin
        // Two cycles before the resuming release, another entry adds 3 shared cells that its limit must not see yet
        if (held == resume_level + 1) begin
          send_ing(15, pool, pool, 768, id);
          idle(1);
        end
        spaced_deq(ing_release(14, pool, 1, pool, 100));
        held = held - 1;
        idle(2);
        expect_pause(14, pool, (held > resume_level) ? 1'b1 : 1'b0, $sformatf("pool %0d, %0d shared cells left", pool, held));
      end
      release_cells(ING, 15, pool, 1, pool, 3);
      release_cells(ING, 14, pool, 1, pool, held);
      release_cells(EGR, 14, pool, 1, pool, admitted);
    end
    expect_empty("after the limit and XON boundaries");

    // RESERVE 990 of 1000 at alpha 8: packet k fits while k + 1 <= 8 * (10 - k), so nine fit
    $display("PHASE reserve within ten cells of the size");
    set_ing_profile(1, 0, 0, 0, 10);
    set_egr_profile(1, 0, 10, 104, 0);
    for (int pool = 0; pool < 4; pool++) begin
      set_pool(ING, pool, 1000, 990);
      set_pool(EGR, pool, 1000, 990);
      idle(4);
      for (int n = 0; n < 10; n++) begin
        send(1, ing_desc(14, pool, pool, 100), 1, egr_desc(14, pool, pool, 100, n), 0, 0, id);
        idle(3);
        if (n >= 1) begin
          expect_ing(id, (n < 9) ? 1 : 3, (n < 9) ? 0 : 1, 0, $sformatf("cell %0d with %0d free cells in pool %0d", n, 10 - n, pool));
          expect_egr(id, (n < 9) ? 1 : 3, (n < 9) ? 0 : 1, 0, $sformatf("egress cell %0d with %0d free cells in pool %0d", n, 10 - n, pool));
        end
      end
      release_cells(ING, 14, pool, 1, pool, 9);
      release_cells(EGR, 14, pool, 1, pool, 9);
    end
    expect_empty("after the near-full reserves");

    // Entry 40 is lossy and entry 41 lossless, both past their minimum with the port limit at zero
    $display("PHASE zero-cell packets past the minimum and shared steps are dropped, not paused");
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    set_ing_profile(0, 10, 0, 0, 7);
    set_ing_profile(3, 10, 100, 0, 7);
    csr_write(profile_index_addr(ING, 8 * 5 + 1), 3);
    idle(4);
    spaced_ing(5, 0, 0, 2560, ids[0]);
    spaced_ing(5, 1, 0, 2560, ids[1]);
    expect_ing(ids[0], 0, 0, 0, "ten cells of entry 40 to the minimum");
    expect_ing(ids[1], 0, 0, 0, "ten cells of entry 41 to the minimum");
    csr_write(ing_prof_addr(0, 0), 5);
    csr_write(ing_prof_addr(3, 0), 5);
    csr_write(port_limit_addr(ING, 5), 0);
    idle(4);
    spaced_ing(5, 0, 0, 0, ids[2]);
    spaced_ing(5, 1, 0, 0, ids[3]);
    expect_ing(ids[2], 3, 1, 0, "zero cells at the lossy entry 40 dropped");
    expect_ing(ids[3], 3, 1, 0, "zero cells at the lossless entry 41 dropped");
    idle(4);
    expect_pause(5, 0, 0, "entry 40 not paused by a zero-cell packet");
    expect_pause(5, 1, 0, "entry 41 not paused by a zero-cell packet");
    csr_expect(ADDR_PAUSE, 0, "no priority 0 or 1 paused");
    csr_expect(drops_addr(ING, 8 * 5 + 0), 1, "zero-cell drop counted at entry 40");
    csr_expect(drops_addr(ING, 8 * 5 + 1), 1, "zero-cell drop counted at entry 41");
    csr_expect(pool_occ_addr(ING, 0), 20, "pool 0 holds the two minimum charges");

    // Show that one cell still takes the headroom of entry 41
    spaced_ing(5, 1, 0, 1, ids[4]);
    expect_ing(ids[4], 2, 0, 1, "one cell at entry 41 to headroom");
    idle(4);
    expect_pause(5, 1, 1, "entry 41 paused by its headroom charge");
    spaced_deq(ing_release(5, 1, 2, 0, 1));
    release_cells(ING, 5, 0, 0, 0, 10);
    release_cells(ING, 5, 1, 0, 0, 10);
    expect_pause(5, 1, 0, "entry 41 resumed after draining");
    expect_empty("after the zero-cell packets");
  endtask

  // Pool checks and incast test

  function automatic int paused_ports(input int group);
    int count;
    count = 0;
    for (int port = 1; port <= 8; port++) count = count + int'(dut_pfc_pause[pause_bit(port, group)]);
    return count;
  endfunction

  task automatic test_pools();
    longint id;
    longint ids [8];
    logic [31:0] value;
    int paused_entries;

    // Full check only: the minimum takes everything, alpha 1/128 keeps shared out
    $display("PHASE back-to-back 64-cell admits into a pool with 64 free cells");
    set_ing_profile(1, 1000, 0, 0, 0);
    set_egr_profile(1, 1000, 0, 104, 0);
    set_pool(ING, 0, 1000, 0);
    set_pool(EGR, 0, 1000, 0);
    for (int g = 0; g < 8; g++) begin
      csr_write(profile_index_addr(ING, g), 1);
      csr_write(profile_index_addr(EGR, g), 1);
    end
    idle(4);
    for (int n = 0; n < 14; n++) begin
      send(1, ing_desc(0, n % 4, 0, 16383), 1, egr_desc(0, n % 4, 0, 16383, 0), 0, 0, id);
      idle(5);
    end
    send(1, ing_desc(0, 4, 0, 10240), 1, egr_desc(0, 4, 0, 10240, 0), 0, 0, id);
    idle(5);
    csr_expect(pool_occ_addr(ING, 0), 936, "ingress pool at 936");
    csr_expect(pool_occ_addr(EGR, 0), 936, "egress pool at 936");
    for (int n = 0; n < 3; n++) send(1, ing_desc(0, 5 + n, 0, 16383), 1, egr_desc(0, 5 + n, 0, 16383, 0), 0, 0, ids[n]);
    expect_ing(ids[0], 0, 0, 0, "first 64 cells fill the pool to 1000");
    expect_ing(ids[1], 3, 1, 0, "second 64 cells see the first in the decision register");
    expect_ing(ids[2], 3, 1, 0, "third 64 cells see the pool at 1000");
    expect_egr(ids[0], 0, 0, 0, "egress first 64 cells");
    expect_egr(ids[1], 3, 1, 0, "egress second 64 cells");
    expect_egr(ids[2], 3, 1, 0, "egress third 64 cells");
    idle(6);
    csr_expect(pool_occ_addr(ING, 0), 1000, "ingress pool never over its size");
    csr_expect(pool_occ_addr(EGR, 0), 1000, "egress pool never over its size");

    // A release is missed by the enqueue one cycle later and seen two cycles later
    $display("PHASE release of cycle t-1 missed by the pool check");
    send_deq(deq_desc(1, 0, 5, 0, 0, 1, 0, 5, 0, 0, 16383), id);
    send(1, ing_desc(0, 6, 0, 16383), 1, egr_desc(0, 6, 0, 16383, 0), 0, 0, ids[0]);
    send(1, ing_desc(0, 7, 0, 16383), 1, egr_desc(0, 7, 0, 16383, 0), 0, 0, ids[1]);
    expect_ing(ids[0], 3, 1, 0, "enqueue right after a release does not see it");
    expect_ing(ids[1], 0, 0, 0, "enqueue two cycles after a release sees it");
    expect_egr(ids[0], 3, 1, 0, "egress enqueue right after a release");
    expect_egr(ids[1], 0, 0, 0, "egress enqueue two cycles after a release");
    for (int n = 0; n < 14; n++) begin
      send_deq(deq_desc(1, 0, n % 4, 0, 0, 1, 0, n % 4, 0, 0, 16383), id);
    end
    send_deq(deq_desc(1, 0, 4, 0, 0, 1, 0, 4, 0, 0, 10240), id);
    send_deq(deq_desc(1, 0, 7, 0, 0, 1, 0, 7, 0, 0, 16383), id);
    idle(8);
    csr_expect(pool_occ_addr(ING, 0), 0, "ingress pool empty");
    csr_expect(pool_occ_addr(EGR, 0), 0, "egress pool empty");
    csr_expect(ADDR_STATUS, 0, "no clamp after the full-pool case");

    // The port aggregate misses the two newest decisions: 40-cell packets against a limit of 100
    $display("PHASE port limit against back-to-back admits of one port");
    csr_write(port_limit_addr(ING, 14), 100);
    csr_write(port_limit_addr(EGR, 14), 100);
    idle(4);
    for (int n = 0; n < 6; n++) send(1, ing_desc(14, n, 2, 10240), 1, egr_desc(14, n, 2, 10240, n), 0, 0, ids[n]);
    for (int n = 0; n < 4; n++) begin
      expect_ing(ids[n], 1, 0, 0, $sformatf("packet %0d of port 14 under the lagging aggregate", n));
      expect_egr(ids[n], 1, 0, 0, $sformatf("egress packet %0d of port 14 under the lagging aggregate", n));
    end
    for (int n = 4; n < 6; n++) begin
      expect_ing(ids[n], 3, 1, 0, $sformatf("packet %0d of port 14 sees 80 or more cells", n));
      expect_egr(ids[n], 3, 1, 0, $sformatf("egress packet %0d of port 14 sees 80 or more cells", n));
    end
    idle(4);
    csr_expect(port_occ_addr(ING, 14), 160, "port 14 holds four packets");
    for (int n = 0; n < 4; n++) send_deq(deq_desc(1, 14, n, 1, 2, 1, 14, n, 1, 2, 10240), id);
    idle(8);
    csr_expect(port_occ_addr(EGR, 14), 0, "port 14 empty again");

    // A size lowered under the occupancy refuses every packet of the pool
    $display("PHASE pool size lowered under its occupancy");
    set_pool(EGR, 3, 100, 0);
    idle(4);
    spaced_egr(15, 0, 3, 16383, ids[0]);
    expect_egr(ids[0], 1, 0, 0, "64 cells into a pool of 100");
    csr_write(pool_size_addr(EGR, 3), 50);
    idle(4);
    spaced_egr(15, 1, 3, 100, ids[1]);
    expect_egr(ids[1], 3, 1, 0, "one cell refused by a pool holding more than its size");
    spaced_deq(egr_release(15, 0, 1, 3, 16383));
    spaced_egr(15, 1, 3, 100, ids[2]);
    expect_egr(ids[2], 1, 0, 0, "one cell admitted after the release");
    spaced_deq(egr_release(15, 1, 1, 3, 100));

    // A reserve over the size leaves no shared room, and the minimum still takes cells within the size
    $display("PHASE reserve larger than the pool size");
    set_ing_profile(2, 40, 0, 0, 7);
    set_egr_profile(2, 40, 7, 104, 0);
    csr_write(profile_index_addr(ING, 8 * 13 + 0), 2);
    csr_write(profile_index_addr(EGR, 8 * 13 + 0), 2);
    set_pool(ING, 2, 200, 0);
    set_pool(EGR, 2, 200, 0);
    idle(4);
    send(1, ing_desc(13, 1, 2, 2560), 1, egr_desc(13, 1, 2, 2560, 0), 0, 0, ids[0]);
    idle(5);
    expect_ing(ids[0], 1, 0, 0, "10 shared cells before the reserve is raised");
    expect_egr(ids[0], 1, 0, 0, "10 egress shared cells before the reserve is raised");
    csr_write(pool_reserve_addr(ING, 2), 300);
    csr_write(pool_reserve_addr(EGR, 2), 300);
    idle(4);
    send(1, ing_desc(13, 2, 2, 100), 1, egr_desc(13, 2, 2, 100, 0), 0, 0, ids[1]);
    idle(5);
    send(1, ing_desc(13, 0, 2, 10240), 1, egr_desc(13, 0, 2, 10240, 0), 0, 0, ids[2]);
    idle(5);
    send(1, ing_desc(13, 0, 2, 100), 1, egr_desc(13, 0, 2, 100, 0), 0, 0, ids[3]);
    idle(5);
    expect_ing(ids[1], 3, 1, 0, "one shared cell refused with the reserve over the size");
    expect_egr(ids[1], 3, 1, 0, "one egress shared cell refused with the reserve over the size");
    expect_ing(ids[2], 0, 0, 0, "40 minimum cells admitted with the reserve over the size");
    expect_egr(ids[2], 0, 0, 0, "40 egress minimum cells admitted with the reserve over the size");
    expect_ing(ids[3], 3, 1, 0, "one cell past the minimum refused");
    expect_egr(ids[3], 3, 1, 0, "one egress cell past the minimum refused");

    // A zero-cell packet fails the full check of a pool over its size, so only the shared check,
    // S = 10 against a room clamped at zero, stands between it and a shared admit.
    csr_write(pool_size_addr(ING, 2), 40);
    csr_write(pool_size_addr(EGR, 2), 40);
    idle(4);
    send(1, ing_desc(13, 2, 2, 0), 1, egr_desc(13, 2, 2, 0, 0), 0, 0, ids[4]);
    idle(5);
    expect_ing(ids[4], 3, 1, 0, "zero cells refused by the shared check with the reserve over the size");
    expect_egr(ids[4], 3, 1, 0, "zero egress cells refused by the shared check with the reserve over the size");
    csr_expect(pool_shared_addr(ING, 2), 10, "ingress shared part of pool 2 unchanged");
    csr_expect(pool_shared_addr(EGR, 2), 10, "egress shared part of pool 2 unchanged");

    // Release and restore pool 2
    spaced_deq(deq_desc(1, 13, 1, 1, 2, 1, 13, 1, 1, 2, 2560));
    spaced_deq(deq_desc(1, 13, 0, 0, 2, 1, 13, 0, 0, 2, 10240));
    set_pool(ING, 2, 8192, 0);
    set_pool(EGR, 2, 8192, 0);
    csr_expect(pool_occ_addr(ING, 2), 0, "ingress pool 2 empty");
    csr_expect(pool_occ_addr(EGR, 2), 0, "egress pool 2 empty");

    // Alpha 8 of a pool of 2^20 - 1 cells gives a limit at its ceiling
    $display("PHASE limit at its 20-bit ceiling");
    set_pool(ING, 3, 20'hFFFFF, 0);
    csr_write(ing_prof_addr(3, 3), 10);
    csr_write(profile_index_addr(ING, 8 * 15 + 2), 3);
    idle(4);
    for (int n = 0; n < 4; n++) send_ing(15, 2, 3, 16383, ids[n]);
    for (int n = 0; n < 4; n++) expect_ing(ids[n], 1, 0, 0, $sformatf("packet %0d to shared under the ceiling", n));
    for (int n = 0; n < 4; n++) send_deq(ing_release(15, 2, 1, 3, 16383), id);
    idle(8);

    // Incast of eight lossless ports into egress port 0
    $display("PHASE incast fills the shared part, paused priorities use headroom");
    set_ing_profile(2, 0, 128, 64, 8);
    set_pool(ING, 1, 4096, 1024);
    set_pool(EGR, 1, 20'hFFFFF, 0);
    for (int port = 1; port <= 8; port++) begin
      csr_write(profile_index_addr(ING, 8 * port + 3), 2);
      lossless[8 * port + 3] = 1;
    end
    traffic_defaults();
    for (int p = 0; p < 16; p++) gen_ports[p] = (p >= 1 && p <= 8);
    for (int g = 0; g < 8; g++) gen_groups[g] = (g == 3);
    gen_ing_pool[3] = 1;
    gen_egr_pool[3] = 1;
    gen_egr_ports[0] = 0;
    gen_egr_port_count = 1;
    gen_respect_pause = 1;
    gen_entry_gap = 8;
    gen_length_mode = 1;
    gen_deq_percent = 20;
    lossless_drops = 0;
    lossless_headroom = 0;
    fork
      run_traffic(4000);
      begin
        repeat (20) begin
          csr_read(pool_shared_addr(ING, 1), value);
          check(value <= 3072, $sformatf("shared part of pool 1 at %0d within 3072", value));
          csr_read(pool_occ_addr(ING, 1), value);
          check(value <= 4096, $sformatf("pool 1 at %0d within its size", value));
        end
      end
    join

    // Run on until two or more priorities stand paused, since the incast pauses and resumes them in waves
    idle(10);
    for (int round = 0; round < 40 && paused_ports(3) < 2; round++) begin
      run_traffic(50);
      idle(10);
    end

    // One more packet to every paused entry, as a MAC still sending after the pause
    paused_entries = 0;
    for (int port = 1; port <= 8; port++) begin
      if (dut_pfc_pause[pause_bit(port, 3)]) begin
        logic [63:0] word;
        word = ing_desc(port, 3, 1, 16383);
        send(1, word, 1, egr_desc(0, 3, 1, 16383, 0), 0, 0, id);
        pending_packet[int'(id % LOG)] = '{ing_port: 4'(port), ing_group: 3'd3, ing_pool: 2'd1, ing_bucket: 2'd0,
                                            ing_admitted: 1'b0, egr_port: 4'd0, egr_queue: 3'd3, egr_pool: 2'd1,
                                            egr_bucket: 2'd0, egr_admitted: 1'b0, length: 14'd16383};
        pending_ing[int'(id % LOG)] = 1;
        pending_egr[int'(id % LOG)] = 1;
        expect_ing(id, 2, 0, 1, $sformatf("in-flight packet of paused port %0d to headroom", port));
        paused_entries = paused_entries + 1;
      end
    end
    $display("  paused entries %0d, headroom admits %0d, lossless drops %0d", paused_entries, lossless_headroom, lossless_drops);
    check(paused_entries >= 2, "the incast paused lossless priorities");
    check(lossless_headroom > paused_entries, "headroom took traffic of paused priorities");
    check(lossless_drops == 0, "no lossless drop while the reserve holds");
    for (int port = 1; port <= 8; port++) csr_expect(drops_addr(ING, 8 * port + 3), 0, $sformatf("drop counter of port %0d", port));
    drain(8000);
    expect_empty("after the incast");
    csr_expect(ADDR_STATUS, 0, "no clamp in the incast");

    test_pool_total();
  endtask

  // Pool totals over 2^20 - 1 cells: ports 0 to 7 fill pool 0 through their minimum up to the full check,
  // then port 8 adds shared cells that only the shared check limits
  task automatic test_pool_total();
    localparam int FILL = 16383;
    localparam int TOTAL = 64 * FILL + 640;
    longint id;
    longint first;
    int wrong_ing;
    int wrong_egr;
    logic [8:0] seen;
    logic [7:0] wanted;

    $display("PHASE pool totals past 2^20 - 1 cells in both spaces");
    core_reset_pulse(4);
    flush_buffer();
    while (dut_dec_ready !== 1'b1) tick();
    set_pool(ING, 0, 20'hFFFFF, 0);
    set_pool(EGR, 0, 20'hFFFFF, 0);
    csr_write(ing_prof_addr(0, 0), 20'hFFFFF);
    csr_write(egr_prof_addr(0, 0), 20'hFFFFF);
    csr_write(ing_prof_addr(1, 3), 10);
    csr_write(egr_prof_addr(1, 1), 10);
    csr_write(profile_index_addr(ING, 8 * 8), 1);
    csr_write(profile_index_addr(EGR, 8 * 8), 1);
    for (int port = 0; port < 8; port++) begin
      csr_write(port_limit_addr(ING, port), 0);
      csr_write(port_limit_addr(EGR, port), 0);
    end
    idle(4);

    // Fill to 16383 packets of 64 cells, the next one fails the full check
    for (int n = 0; n <= FILL; n++) begin
      send(1, ing_desc(n % 8, (n / 8) % 8, 0, 16383), 1, egr_desc(n % 8, (n / 8) % 8, 0, 16383, n), 0, 0, id);
      if (n == 0) first = id;
    end
    wait_until(id + 6);
    wrong_ing = 0;
    wrong_egr = 0;
    for (int n = 0; n <= FILL; n++) begin
      wanted = (n < FILL) ? decision(1, 0, 0, 0, 0) : decision(0, 3, 0, 1, 0);
      seen = ing_log[int'((first + n) % LOG)];
      if (seen !== {1'b1, wanted}) wrong_ing = wrong_ing + 1;
      seen = egr_log[int'((first + n) % LOG)];
      if (seen[8] !== 1'b1 || seen[6:0] !== wanted[6:0]) wrong_egr = wrong_egr + 1;
    end
    check(wrong_ing == 0, $sformatf("%0d ingress decisions of the fill other than minimum and a last drop", wrong_ing));
    check(wrong_egr == 0, $sformatf("%0d egress decisions of the fill other than minimum and a last drop", wrong_egr));
    idle(4);
    csr_expect(pool_occ_addr(ING, 0), 64 * FILL, "ingress pool 0 full to 1048512 cells");
    csr_expect(pool_occ_addr(EGR, 0), 64 * FILL, "egress pool 0 full to 1048512 cells");

    // Ten shared packets of port 8 take the totals past 2^20 - 1
    for (int n = 0; n < 10; n++) begin
      send(1, ing_desc(8, 0, 0, 16383), 1, egr_desc(8, 0, 0, 16383, n), 0, 0, id);
      expect_ing(id, 1, 0, 0, $sformatf("shared packet %0d of port 8", n));

      // Accept either sample bit, since the congestion point samples some of these
      seen = egr_log[int'(id % LOG)];
      wanted = decision(1, 1, 0, 0, 0);
      check(seen[8] === 1'b1 && seen[6:0] === wanted[6:0],
            $sformatf("egress shared packet %0d of port 8: decision %h, expected %h", n, seen[7:0], wanted));
    end
    idle(6);
    csr_expect(pool_occ_addr(ING, 0), TOTAL, "ingress pool 0 total in 21 bits");
    csr_expect(pool_occ_addr(EGR, 0), TOTAL, "egress pool 0 total in 21 bits");
    csr_expect(pool_shared_addr(ING, 0), 640, "ingress pool 0 shared part");
    csr_expect(pool_shared_addr(EGR, 0), 640, "egress pool 0 shared part");

    // The full check sees the whole total, so port 0 gets no minimum cells
    send(1, ing_desc(0, 0, 0, 16383), 1, egr_desc(0, 0, 0, 16383, 0), 0, 0, id);
    expect_ing(id, 3, 1, 0, "64 cells of port 0 over the full pool dropped");
    expect_egr(id, 3, 1, 0, "64 egress cells of port 0 over the full pool dropped");
    idle(6);
    csr_expect(pool_occ_addr(ING, 0), TOTAL, "ingress pool 0 total unchanged by the drop");
    csr_expect(pool_occ_addr(EGR, 0), TOTAL, "egress pool 0 total unchanged by the drop");
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
  endtask

  // Core reset alone test

  task automatic test_core_reset();
    longint id;
    logic [31:0] value;
    packet_t stray;
    bit have_stray;

    $display("PHASE traffic with a written configuration");
    configure_workload();
    csr_write(pool_size_addr(ING, 3), 5000);
    gen_deq_percent = 60;
    run_traffic(1500);

    // Keep one buffered packet to release after the reset
    have_stray = 0;
    for (int p = 0; p < 16 && !have_stray; p++) begin
      if (buffer_queue[p].size() > 0) begin
        stray = buffer_queue[p][0];
        have_stray = stray.ing_admitted && stray.egr_admitted && stray.length > 0;
      end
    end
    check(have_stray, "a buffered packet admitted by both spaces to release after the reset");

    $display("PHASE core reset in mid-traffic, register read issued during the reset");
    fork
      begin
        run_traffic(20);
        @(negedge clk_core);
        rst_core_n = 0;
        run_traffic(30);
        rst_core_n = 1;
        flush_buffer();
        while (dut_dec_ready !== 1'b1) traffic_cycle(1, id);

        // First cycle with dec_ready high: a descriptor on every stream
        send(1, ing_desc(5, 1, 0, 700), 1, egr_desc(6, 2, 0, 700, 77), 1, release_word(stray), id);
        expect_ing(id, 1, 0, 0, "first ingress enqueue after the reset to shared");
        expect_egr(id, 1, 0, 0, "first egress enqueue after the reset to shared");
      end
      begin
        while (rst_core_n !== 1'b0) @(negedge clk_csr);
        repeat (2) @(negedge clk_csr);
        csr_read(pool_size_addr(ING, 3), value);
        check(value == 8192, $sformatf("read issued during the core reset returns the reset size, %0d", value));
      end
    join
    idle(8);
    csr_expect(ADDR_STATUS, 32'h0C, "stray release clamps in both spaces");
    csr_expect(pool_occ_addr(ING, 0), 3, "ingress pool 0 holds 3 cells, no wrap");
    csr_expect(pool_occ_addr(EGR, 0), 3, "egress pool 0 holds 3 cells, no wrap");
    csr_expect(pool_occ_addr(ING, int'(stray.ing_pool)), (stray.ing_pool == 0) ? 3 : 0, "stray pool not wrapped");
    csr_expect(port_occ_addr(ING, int'(stray.ing_port)), (stray.ing_port == 5) ? 3 : 0, "stray port not wrapped");
    csr_expect(pool_size_addr(ING, 0), 8192, "configuration back to reset values");
    csr_write(ADDR_STATUS, 32'h7F);
    send_deq(deq_desc(1, 5, 1, 1, 0, 1, 6, 2, 1, 0, 700), id);
    idle(8);

    $display("PHASE core reset while the host holds an acknowledged write");
    configure_workload();
    gen_deq_percent = 60;
    fork
      run_traffic(600);
      begin
        int low_steps;
        repeat (20) @(negedge clk_csr);
        csr_access(1, pool_size_addr(ING, 1), 777, 1, value);
        @(negedge clk_core);
        rst_core_n = 0;
        repeat (4) @(negedge clk_core);
        flush_buffer();
        repeat (4) @(negedge clk_csr);
        check(dut_csr_ack === 1'b1, "acknowledge stays high in the core reset while the request is held");
        @(negedge clk_core);
        rst_core_n = 1;

        // Hold the request past the end of the reset, watching for a second acknowledge
        low_steps = 0;
        repeat (12) begin
          @(negedge clk_csr);
          if (dut_csr_ack !== 1'b1) low_steps = low_steps + 1;
        end
        check(low_steps == 0, $sformatf("acknowledge of the held write low for %0d cycles after the core reset", low_steps));
        csr_req = 0;
        do @(negedge clk_csr); while (dut_csr_ack !== 1'b0);
      end
    join
    idle(10);
    csr_expect(pool_size_addr(ING, 1), 8192, "write performed before the reset is not performed again");
    csr_expect(pool_size_addr(ING, 0), 8192, "other registers at reset values");
    traffic_defaults();
    gen_deq_percent = 60;
    run_traffic(1500);
    drain(4000);
    csr_expect(ADDR_STATUS, 0, "no event after the second reset");

    core_reset_sweep();
    echo_reset_sweep();
    test_scan_hold();
  endtask

  // Macro holds in scan mode

  task automatic enqueue_both(input int port, input int group, input int length, output longint id);
    send(1, ing_desc(port, group, 0, length), 1, egr_desc(port, group, 0, length, 0), 0, 0, id);
    idle(5);
  endtask

  task automatic release_both(input int port, input int group, input int length);
    spaced_deq(deq_desc(1, port, group, 0, 0, 1, port, group, 0, 0, length));
  endtask

  // Entry P (port 10) tests the enqueue pair and entry R (port 11) the dequeue pair, in both spaces.
  // A macro whose read enable is off keeps its last output, so the last reads before scan mode are
  // arranged to leave clean rows there: P after its first charge, R after its first release.
  task automatic test_scan_hold();
    longint id;

    $display("PHASE macro writes held off in scan mode");
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    csr_write(ing_prof_addr(0, 0), 16);
    csr_write(egr_prof_addr(0, 0), 16);
    idle(4);

    // Load R with 8 cells less 2 + 2 released, and P with 4 + 4 cells
    enqueue_both(11, 2, 2048, id);
    enqueue_both(10, 1, 1024, id);
    enqueue_both(10, 1, 1024, id);
    expect_ing(id, 0, 0, 0, "P holds 8 minimum cells");
    expect_egr(id, 0, 0, 0, "egress P holds 8 minimum cells");
    release_both(11, 2, 512);
    release_both(11, 2, 512);
    idle(4);

    // The model has no scan mode and would apply the descriptors below, so comparison
    // stays off until a core reset has brought both back to the same state.
    compare_on = 0;
    scan_mode = 1;
    idle(2);
    send(1, ing_desc(10, 1, 0, 3072), 1, egr_desc(10, 1, 0, 3072, 0), 1, deq_desc(1, 11, 2, 0, 0, 1, 11, 2, 0, 0, 1024), id);
    idle(8);
    scan_mode = 0;
    idle(8);

    // Check the dequeue side copies: P still holds 8 cells, R still holds 4
    release_both(10, 1, 3072);
    csr_expect(ADDR_STATUS, 32'h0C, "12 cells released from P clamp at the 8 charged before scan mode");
    csr_write(ADDR_STATUS, 32'h0C);
    release_both(11, 2, 768);
    csr_expect(ADDR_STATUS, 0, "3 cells released from R fit the 4 left before scan mode");

    // Check the enqueue side copies: P is now empty and R holds 1 cell, against a minimum of 16
    enqueue_both(10, 1, 4096, id);
    expect_ing(id, 0, 0, 0, "16 cells fill the emptied minimum of P");
    expect_egr(id, 0, 0, 0, "16 egress cells fill the emptied minimum of P");
    enqueue_both(11, 2, 4096, id);
    expect_ing(id, 1, 0, 0, "16 cells over the one cell left in R go to shared");
    expect_egr(id, 1, 0, 0, "16 egress cells over the one cell left in R go to shared");

    // Resume comparison after a core reset, once a read has set both read data registers alike
    $display("PHASE core reset after scan mode, comparison resumed");
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    csr_expect(pool_occ_addr(ING, 0), 0, "ingress pool 0 cleared by the reset");
    compare_on = 1;
    traffic_defaults();
    gen_deq_percent = 60;
    run_traffic(600);
    drain(2000);
    expect_empty("after the scan mode phase");
    csr_expect(ADDR_STATUS, 0, "no event after scan mode");
  endtask

  // Register port reset alone test

  task automatic test_csr_reset();
    logic [31:0] value;
    int admits_before;

    $display("PHASE traffic with a written configuration");
    configure_workload();
    gen_deq_percent = 60;
    fork
      run_traffic(2500);
      begin
        repeat (30) @(negedge clk_csr);
        csr_expect(ADDR_ID, 32'hAFC0_0100 | 32'(N_PROFILES), "identifier before the reset");
        check(dut_csr_rdata != 0, "read data held before the reset");

        $display("PHASE register port reset in mid-traffic");
        admits_before = ing_admits;
        rst_csr_n = 0;
        repeat (3) @(negedge clk_csr);
        check(dut_csr_rdata === 0, "read data cleared by the register port reset");
        check(dut_csr_ack === 0, "acknowledge low in the register port reset");
        repeat (3) @(negedge clk_csr);
        rst_csr_n = 1;

        // The reset ends two edges after the pin, so request in the cycle that follows
        @(negedge clk_csr);
        @(negedge clk_csr);
        csr_addr = pool_size_addr(ING, 0);
        csr_we = 0;
        csr_wdata = 0;
        csr_req = 1;
        do @(negedge clk_csr); while (dut_csr_ack !== 1'b1);
        check(dut_csr_rdata == 6000, $sformatf("first read after the register port reset returns %0d", dut_csr_rdata));
        csr_req = 0;
        do @(negedge clk_csr); while (dut_csr_ack !== 1'b0);
        check(ing_admits > admits_before, "decisions continued through the register port reset");
        csr_expect(ing_prof_addr(1, 1), 96, "configuration kept through the register port reset");
        csr_write(pool_size_addr(ING, 0), 5000);
        csr_expect(pool_size_addr(ING, 0), 5000, "write after the register port reset");
      end
    join
    drain(8000);
    expect_empty("after the register port reset");

    test_csr_reset_access();
    port_reset_sweep();
    abandon_sweep();
    held_write_sweep();
    copy_reset_sweep();
    reset_burst_sweep();
  endtask

  // Reset sweeps on the register port

  localparam int PROGRAM = 6;

  bit          program_write [PROGRAM];
  logic [11:0] program_address [PROGRAM];
  logic [31:0] program_data [PROGRAM];
  logic [31:0] program_expected [PROGRAM];
  logic [31:0] program_read [PROGRAM];
  realtime     program_raise [PROGRAM];
  bit          program_done [PROGRAM];
  int          program_length;

  task automatic program_clear();
    program_length = 0;
  endtask

  task automatic program_insert(input int index, input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [31:0] expected);
    for (int i = program_length; i > index; i--) begin
      program_write[i] = program_write[i - 1];
      program_address[i] = program_address[i - 1];
      program_data[i] = program_data[i - 1];
      program_expected[i] = program_expected[i - 1];
    end
    program_write[index] = write;
    program_address[index] = address;
    program_data[index] = data;
    program_expected[index] = expected;
    program_done[index] = 0;
    program_read[index] = 0;
    program_length = program_length + 1;
  endtask

  task automatic program_add(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected);
    program_insert(program_length, write, address, data, expected);
  endtask

  // Wait at a falling register port edge until step 0 of the next program, which starts at first_step,
  // falls in the given phase
  task automatic wait_phase(input int phase, input int first_step);
    @(negedge clk_csr);
    while (int'((csr_cycle + 1 - first_step) % 8) != phase) @(negedge clk_csr);
  endtask

  // Run the program with a registered host: at each register port edge it samples csr_ack, and its
  // outputs change after that edge. Here it drives at the falling edges, with each decision taken on
  // the sample of one step and driven at the next. It lowers csr_req after it sees csr_ack high and
  // raises the next access after it sees csr_ack low. The first request is driven at step 0. The port
  // reset pin is low across the edge after step pin_step, and the steps start at -2 or at pin_step if
  // that is earlier. From step replace_step an outstanding read becomes a read of replace_address, and
  // an outstanding write waits behind such a read. The host gives up on an access after patience steps.
  // Like any synchronous host, it takes a rise of csr_ack while its request is up as the acknowledge of
  // that request, even in the step that raised it. The port cannot have sampled a request in that step,
  // so such a rise fails a check, and the host still goes on so that a lost access shows in the reads.
  task automatic run_program(input int pin_step, input int replace_step, input logic [11:0] replace_address,
                             input logic [31:0] replace_value, input int patience);
    int  current;
    int  raised_step;
    bit  requesting;
    bit  raise_next;
    bit  lower_next;
    bit  ack;
    bit  ack_before;
    int  step;

    current = 0;
    raised_step = 0;
    requesting = 0;
    raise_next = 0;
    lower_next = 0;
    ack_before = 0;
    for (step = (pin_step < -2) ? pin_step : -2; (current < program_length || requesting || ack_before) && step < 200; step++) begin
      @(negedge clk_csr);

      // Drive what the host decided at the last step
      if (lower_next) begin
        scramble_request();
        requesting = 0;
      end
      if (raise_next) begin
        csr_we = program_write[current];
        csr_addr = program_address[current];
        csr_wdata = program_data[current];
        csr_req = 1;
        program_raise[current] = $realtime;
        raised_step = step;
        requesting = 1;
      end
      lower_next = 0;
      raise_next = 0;

      // Replace the outstanding access
      if (step == replace_step && requesting) begin
        if (program_write[current]) begin
          program_insert(current, 0, replace_address, 0, replace_value);
        end else begin
          program_address[current] = replace_address;
          program_expected[current] = replace_value;
        end
        csr_we = 0;
        csr_addr = replace_address;
        program_raise[current] = $realtime;
        raised_step = step;
      end

      // Sample the port
      ack = (dut_csr_ack === 1'b1);
      if (ack && !ack_before) begin
        check(!requesting || raised_step < step,
              $sformatf("csr_ack rises at step %0d, before the port has sampled the request of access %0d", step, current));
        check(requesting, $sformatf("csr_ack rises at step %0d with no request raised", step));
        if (requesting) begin
          program_read[current] = dut_csr_rdata;
          program_done[current] = 1;
          current = current + 1;
          lower_next = 1;
        end
      end else if (requesting && step - raised_step >= patience) begin
        check(0, $sformatf("no acknowledge for access %0d to %h in %0d cycles", current, program_address[current], patience));
        current = current + 1;
        lower_next = 1;
      end else if (!requesting && !ack && current < program_length && step >= -1) begin
        raise_next = 1;
      end
      ack_before = ack;

      // Drive the port reset pin
      if (step == pin_step) rst_csr_n = 0;
      if (step == pin_step + 1) rst_csr_n = 1;
    end
    if (requesting) scramble_request();
    check(current >= program_length && !requesting && !ack_before, $sformatf("host program finished within %0d cycles", step));
  endtask

  // Check the read data of every access of the program
  task automatic expect_program(input string what);
    for (int i = 0; i < program_length; i++) begin
      check(program_done[i], $sformatf("%s: access %0d to %h acknowledged", what, i, program_address[i]));
      if (program_done[i])
        check(program_read[i] === program_expected[i],
              $sformatf("%s: access %0d, %0s of %h returns %h, expected %h", what, i, program_write[i] ? "write" : "read",
                        program_address[i], program_read[i], program_expected[i]));
    end
  endtask

  // Time of the nth rising core edge strictly after a time, from the recent edges, or predicted if it is
  // still ahead
  function automatic realtime core_rise_after(input realtime t, input int n);
    int count;
    count = 0;
    for (longint c = core_cycle - 1000; c < core_cycle; c++) begin
      if (c >= 0 && core_rise[int'(c % 1024)] > t) begin
        count = count + 1;
        if (count == n) return core_rise[int'(c % 1024)];
      end
    end
    return core_rise_ahead(t, n);
  endfunction

  // Register port timing at the clock periods of the run
  localparam real CSR_PERIOD_NS = 2.0 * CSR_HALF_NS;

  // Time of the nth rising register port edge strictly after a time
  function automatic realtime csr_rise_after(input realtime t, input int n);
    return 1.3 + CSR_PERIOD_NS * ($floor((t - 1.3) / CSR_PERIOD_NS + 1.0e-6) + real'(n));
  endfunction

  // Predicted time of the nth rising core edge strictly after a time, which may lie ahead
  function automatic realtime core_rise_ahead(input realtime t, input int n);
    return period_ns * ($floor(t / period_ns - 0.5 + 1.0e-6) + real'(n) + 0.5);
  endfunction

  // Last step at which the host sees the acknowledge of a request raised at step 0, with the core's perform edge
  // delayed by up to extra core cycles. The port registers the request at the next edge, the core performs it at
  // the fourth core edge after that, and csr_ack rises at the third port edge after the perform edge.
  function automatic int access_steps(input int extra);
    return 4 + int'($floor(real'(4 + extra) * period_ns / CSR_PERIOD_NS));
  endfunction

  // First step at which the host can see that acknowledge, the perform edge lying more than three core
  // periods after the port edge
  function automatic int first_access_step();
    return 4 + int'($floor(3.0 * period_ns / CSR_PERIOD_NS));
  endfunction

  // Whether a request raised at a time is acknowledged before a port reset whose pin falls lead steps later
  // clears csr_ack, which it does from the third port edge after the pin
  function automatic bit acknowledged_ahead(input realtime raise_time, input int lead);
    return csr_rise_after(core_rise_after(raise_time + CSR_HALF_NS, 4), 3) < raise_time + (real'(lead) + 2.5) * CSR_PERIOD_NS;
  endfunction

  // Last step, counted from the rise of the port reset pin, at which the host sees the acknowledge of a request
  // held across the reset. The flush takes two core edges in, one to echo and three port edges back before the
  // port lowers it, then as long again to fall, and the held request is then taken and performed as above.
  // The echo is counted as one core edge, the register that returns it.
  function automatic int flush_steps();
    return 11 + int'($ceil(10.0 * period_ns / CSR_PERIOD_NS));
  endfunction

  // Port edge at which a request held across a port reset is taken, from the pin's fall and rise, both on falling
  // port edges: the flush rises at the first edge in reset, and the request is taken once its echo has risen,
  // the port has lowered the flush outside reset, and the echo has fallen again
  function automatic realtime flush_take_edge(input realtime pin_fall, input realtime pin_rise);
    realtime echo_rise;
    realtime flush_fall;
    echo_rise = core_rise_after(csr_rise_after(pin_fall, 3), 3);
    flush_fall = csr_rise_after(echo_rise, 3);
    if (flush_fall < csr_rise_after(pin_rise, 3)) flush_fall = csr_rise_after(pin_rise, 3);
    return csr_rise_after(core_rise_after(flush_fall, 3), 3);
  endfunction

  // Earliest time at which the host can see the acknowledge of a request taken at a port edge
  function automatic realtime earliest_ack(input realtime taken);
    return csr_rise_after(core_rise_after(taken, 4), 3) + CSR_HALF_NS;
  endfunction

  // A register port reset sampled at one edge, with a read of A raised so that the port would register
  // it from two edges before to three edges after that edge. The host holds its request across the
  // reset, or in the cycle after the reset acts replaces it with a read of B. It then writes C and reads
  // C back. Positions -3 to 2 put the pin low across edge position + 1, with the read raised at step 0
  // for edge 1.
  task automatic port_reset_sweep();
    localparam logic [31:0] VALUE_A = 32'h12345;
    localparam logic [31:0] VALUE_B = 32'h0ABCD;
    logic [11:0] address_a;
    logic [11:0] address_b;
    logic [11:0] address_c;
    logic [31:0] value_c;
    int failed;
    int lost;
    int sequence_errors;
    int patience;

    $display("PHASE register port reset at one edge around a read, then a write and its read-back");

    // Allow a flush and an access after the pin rises, at most three steps after the request
    patience = 3 + flush_steps();
    address_a = ing_prof_addr(3, 0);
    address_b = egr_prof_addr(3, 2);
    address_c = port_limit_addr(ING, 9);
    csr_write(address_a, VALUE_A);
    csr_write(address_b, VALUE_B);
    csr_write(address_c, 0);
    failed = 0;
    lost = 0;
    for (int index = 0; index < 96; index++) begin
      int position;
      bit replace;
      position = (index / 16) - 3;
      replace = index[3];
      value_c = 32'h40000 + 32'h111 * index;
      sequence_errors = errors;
      program_clear();
      program_add(0, address_a, 0, VALUE_A);
      program_add(1, address_c, value_c, 0);
      program_add(0, address_c, 0, value_c);
      wait_phase(index % 8, (position < -2) ? position : -2);

      // Replace the read at the step after the edge where the synchronized reset acts, position + 3
      run_program(position, replace ? position + 3 : -100, address_b, VALUE_B, patience);
      expect_program($sformatf("reset pin low across edge %0d, read %0s, phase %0d", position + 1,
                               replace ? "replaced" : "held", index % 8));
      if (program_read[program_length - 1] !== value_c) lost = lost + 1;
      if (errors != sequence_errors) failed = failed + 1;
    end
    $display("  writes of C lost: %0d of 96", lost);
    $display("  sequences with a failed check: %0d of 96", failed);
    csr_write(address_c, 32'hFFFFF);
  endtask

  // A core reset of one to eight core edges, its pin falling from the request of a write of A to a few
  // cycles after its acknowledge. The host raises a write of C as soon as it sees csr_ack low, then reads
  // both back. Each access is performed before the reset if its perform edge, the fourth core edge after
  // the port edge that registers it, comes before the first edge in reset, and after the reset otherwise.
  // A write performed before the reset is cleared by it, so its read returns the reset value unless that
  // read was performed before the reset too.
  task automatic core_reset_sweep();
    logic [11:0] address_a;
    logic [11:0] address_c;
    int failed;
    int cleared_count [2];
    int lost [2];
    int repeated [2];
    int early_reads;
    int sequence_errors;
    int delays;

    $display("PHASE core reset of one to eight edges around a write, then a second write and both read back");
    address_a = pool_reserve_addr(ING, 1);
    address_c = port_limit_addr(EGR, 6);
    failed = 0;
    early_reads = 0;
    for (int i = 0; i < 2; i++) begin
      cleared_count[i] = 0;
      lost[i] = 0;
      repeated[i] = 0;
    end

    // Spread the pin over the core cycles from the request to three port cycles after the acknowledge
    delays = int'($ceil(real'(access_steps(0) + 3) * CSR_PERIOD_NS / period_ns));
    $display("  pin delays 0 to %0d core cycles, host patience %0d to %0d cycles", delays - 1, access_steps(5),
             access_steps(12));
    for (int index = 0; index < 96; index++) begin
      int length;
      int delay;
      int phase;
      realtime fall;
      realtime first_reset_edge;
      bit ahead [4];
      logic [31:0] value_a;
      logic [31:0] value_c;

      // Three or more sequences at each delay, with lengths and phases varied
      delay = index * delays / 96;
      length = 1 + (5 * index) % 8;
      phase = (index + index / 8) % 8;
      value_a = 32'h300 + index;
      value_c = 32'h500 + index;
      sequence_errors = errors;
      program_clear();
      program_add(1, address_a, value_a, 0);
      program_add(1, address_c, value_c, 0);
      program_add(0, address_a, 0, 0);
      program_add(0, address_c, 0, 0);
      wait_phase(phase, -2);
      fall = 0;
      fork
        run_program(-100, -100, 0, 0, access_steps(length + 4));
        begin
          wait (csr_req === 1'b1);
          repeat (delay + 1) @(negedge clk_core);
          rst_core_n = 0;
          fall = $realtime;
          repeat (length) @(negedge clk_core);
          rst_core_n = 1;
        end
      join

      // Place each access before or after the reset by its perform edge
      first_reset_edge = core_rise_after(fall, 3);
      for (int i = 0; i < 4; i++) ahead[i] = core_rise_after(program_raise[i] + CSR_HALF_NS, 4) < first_reset_edge;
      for (int i = 0; i < 2; i++) begin
        bit cleared;
        cleared = ahead[i] && !ahead[2 + i];
        program_expected[2 + i] = cleared ? reset_value(program_address[i]) : program_data[i];
        if (ahead[i]) cleared_count[i] = cleared_count[i] + 1;
        if (ahead[2 + i]) early_reads = early_reads + 1;
        if (!cleared && program_read[2 + i] !== program_data[i]) lost[i] = lost[i] + 1;
        if (cleared && program_read[2 + i] === program_data[i]) repeated[i] = repeated[i] + 1;
      end
      expect_program($sformatf("core reset of %0d edges %0d cycles after the request, phase %0d", length, delay, phase));
      if (errors != sequence_errors) failed = failed + 1;
      while (dut_dec_ready !== 1'b1) @(negedge clk_csr);
    end
    $display("  writes performed before the reset: %0d of A, %0d of C; reads performed before it: %0d",
             cleared_count[0], cleared_count[1], early_reads);
    $display("  writes lost: %0d of A, %0d of C; writes performed again after the reset: %0d of A, %0d of C",
             lost[0], lost[1], repeated[0], repeated[1]);
    $display("  sequences with a failed check: %0d of 96", failed);
  endtask

  // Port reset while the core copies a write. A core reset holds off the copy of a write of B, which the
  // port registered before its reset, until the core edge at the given position from the first port edge in
  // reset. A write copied at the first core edge after that port edge is the last that can be performed,
  // because the flush reaches the core at the second. Every performed write must carry the address and data
  // of one host write: A, written before the core reset, keeps its reset value, B reads its reset value or
  // the data of its write, and the write of C raised after the flush is read back.
  task automatic copy_reset_sweep();
    logic [11:0] address_a;
    logic [11:0] address_b;
    logic [11:0] address_c;
    int lead;
    int performed_count [7];
    int dropped_count [7];
    int failed;

    $display("PHASE register port reset while the core copies a write, at core edges -3 to 3 from the first edge in reset");
    address_a = port_limit_addr(ING, 12);
    address_b = port_limit_addr(EGR, 12);
    address_c = pool_size_addr(EGR, 2);

    // Put the reset late enough that the request's phase has crossed before the earliest copy
    lead = int'($ceil(7.0 * period_ns / CSR_PERIOD_NS)) - 2;
    if (lead < 0) lead = 0;
    failed = 0;
    for (int i = 0; i < 7; i++) begin
      performed_count[i] = 0;
      dropped_count[i] = 0;
    end

    for (int index = 0; index < 28; index++) begin
      int position;
      int actual;
      int sequence_errors;
      bit performed;
      logic [31:0] value_a;
      logic [31:0] value_b;
      logic [31:0] value_c;
      logic [31:0] value;
      realtime raise_time;
      realtime first_reset_edge;
      realtime copy_edge;
      realtime release_time;

      position = index % 7 - 3;
      value_a = 32'h1100 + index;
      value_b = 32'h2200 + index;
      value_c = 32'h3300 + index;
      sequence_errors = errors;
      csr_write(address_a, value_a);

      // Hold the core in reset, then raise the write of B
      @(negedge clk_core);
      rst_core_n = 0;
      do @(negedge clk_csr); while (dut_dec_ready !== 1'b0);
      repeat (index / 7) @(negedge clk_csr);
      raise_time = $realtime;
      csr_we = 1;
      csr_addr = address_b;
      csr_wdata = value_b;
      csr_req = 1;

      // Release the core reset three core edges before the wanted copy edge
      first_reset_edge = csr_rise_after(raise_time + real'(lead) * CSR_PERIOD_NS, 3);
      if (position >= 1) copy_edge = core_rise_ahead(first_reset_edge, position);
      else copy_edge = core_rise_ahead(first_reset_edge, 1) - real'(1 - position) * period_ns;
      release_time = copy_edge - 2.5 * period_ns;
      fork
        begin
          repeat (lead) @(negedge clk_csr);
          rst_csr_n = 0;
          @(negedge clk_csr);
          rst_csr_n = 1;
          @(negedge clk_csr);
          scramble_request();
        end
        begin
          if (release_time - 0.25 * period_ns > $realtime) #(release_time - 0.25 * period_ns - $realtime);
          @(negedge clk_core);
          release_time = $realtime;
          rst_core_n = 1;
        end
      join
      csr_write(address_c, value_c);
      while (dut_dec_ready !== 1'b1) @(negedge clk_csr);

      // Find the copy edge from the recorded core edges
      copy_edge = core_rise_after(release_time, 3);
      performed = copy_edge <= core_rise_after(first_reset_edge, 1);
      actual = 0;
      if (copy_edge > first_reset_edge) begin
        while (core_rise_after(first_reset_edge, actual + 1) <= copy_edge) actual = actual + 1;
      end else begin
        while (copy_edge + real'(-actual) * period_ns <= first_reset_edge + 0.001) actual = actual - 1;
        actual = actual + 1;
      end

      csr_read(address_a, value);
      check(value === reset_value(address_a), $sformatf("copy at core edge %0d from the port reset: register A %h reads %h, expected the reset value",
                                                        actual, address_a, value));
      csr_read(address_b, value);
      check(value === reset_value(address_b) || value === value_b,
            $sformatf("copy at core edge %0d from the port reset: register B %h reads %h, a mixed write, expected %h or %h",
                      actual, address_b, value, reset_value(address_b), value_b));
      check(value === (performed ? value_b : reset_value(address_b)),
            $sformatf("copy at core edge %0d from the port reset: write of B %0s, expected it %0s", actual,
                      (value === value_b) ? "performed" : "dropped", performed ? "performed" : "dropped"));
      if (actual >= -3 && actual <= 3) begin
        if (value === value_b) performed_count[actual + 3] = performed_count[actual + 3] + 1;
        else dropped_count[actual + 3] = dropped_count[actual + 3] + 1;
      end
      csr_expect(address_c, value_c, $sformatf("copy at core edge %0d from the port reset: write of C after the flush", actual));
      if (errors != sequence_errors) failed = failed + 1;
    end
    for (int i = 0; i < 7; i++)
      $display("  copy at core edge %0d from the port reset: %0d writes of B performed, %0d dropped", i - 3,
               performed_count[i], dropped_count[i]);
    $display("  sequences with a failed check: %0d of 28", failed);
  endtask

  // A write raised in a port reset and lowered at a step after the pin rises, with a read of the same
  // register raised at the next step. The port takes the write at the edge where the flush ends, so it is
  // performed if the host still holds it there, and acknowledged only if the host holds it until csr_ack
  // rises. The read must wait for the write's phase and return what the write left.
  task automatic abandon_sweep();
    logic [11:0] address;
    int abandoned_early;
    int performed_silent;
    int answered;
    int failed;
    int patience;

    $display("PHASE write raised in a port reset and lowered after the pin rises, then read back");
    address = port_limit_addr(ING, 14);
    abandoned_early = 0;
    performed_silent = 0;
    answered = 0;
    failed = 0;
    patience = flush_steps() + access_steps(0);
    for (int drop = 1; drop <= flush_steps(); drop++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [31:0] again;
      realtime pin_fall;
      realtime pin_rise;
      realtime taken_edge;
      realtime lower_time;
      realtime ack_time;
      realtime read_raise;
      realtime read_ack;
      realtime read_taken;
      int read_steps;
      bit acknowledged;
      bit taken;
      int sequence_errors;

      old_value = 32'h4400 + drop;
      new_value = 32'h4800 + drop;
      sequence_errors = errors;
      csr_write(address, old_value);

      // Pin low from step -2 to step 1, write raised at step 0
      @(negedge clk_csr);
      rst_csr_n = 0;
      pin_fall = $realtime;
      repeat (2) @(negedge clk_csr);
      csr_we = 1;
      csr_addr = address;
      csr_wdata = new_value;
      csr_req = 1;
      @(negedge clk_csr);
      rst_csr_n = 1;
      pin_rise = $realtime;

      // Hold the write until its acknowledge or step drop after the pin rises
      acknowledged = 0;
      ack_time = 0;
      for (int step = 1; step <= drop; step++) begin
        @(negedge clk_csr);
        if (dut_csr_ack === 1'b1) begin
          acknowledged = 1;
          ack_time = $realtime;
          break;
        end
      end
      lower_time = $realtime;
      scramble_request();

      // Read the register at the next step
      @(negedge clk_csr);
      check(dut_csr_ack === 1'b0, $sformatf("write lowered %0d steps after the port reset: csr_ack low after the host lowered it", drop));
      csr_we = 0;
      csr_addr = address;
      csr_req = 1;
      read_raise = $realtime;
      read_steps = 0;
      do begin
        @(negedge clk_csr);
        read_steps = read_steps + 1;
      end while (dut_csr_ack !== 1'b1 && read_steps < patience);
      read_ack = $realtime;
      value = dut_csr_rdata;
      check(dut_csr_ack === 1'b1, $sformatf("write lowered %0d steps after the port reset: read acknowledged within %0d cycles", drop, patience));
      check(read_steps >= 4, $sformatf("write lowered %0d steps after the port reset: read acknowledged %0d cycles after its request, before it can complete",
                                       drop, read_steps));
      scramble_request();
      while (dut_csr_ack !== 1'b0) @(negedge clk_csr);

      // Expect the write if the host still held it where the flush ended
      taken_edge = flush_take_edge(pin_fall, pin_rise);
      taken = lower_time > taken_edge;
      check(taken || !acknowledged, $sformatf("write lowered %0d steps after the port reset: acknowledged but never taken", drop));
      if (acknowledged) check(ack_time >= earliest_ack(taken_edge),
                              $sformatf("write lowered %0d steps after the port reset: acknowledged at %0.3f ns, before the flush allows (%0.3f ns)",
                                        drop, ack_time, earliest_ack(taken_edge)));

      // The read is taken no earlier than the edge after the write's phase has returned, or the end of the flush
      read_taken = csr_rise_after(read_raise, 1);
      if (taken && read_taken < csr_rise_after(core_rise_after(taken_edge, 4), 3))
        read_taken = csr_rise_after(core_rise_after(taken_edge, 4), 3);
      if (!taken && read_taken < taken_edge) read_taken = taken_edge;
      check(read_ack >= earliest_ack(read_taken),
            $sformatf("write lowered %0d steps after the port reset: read acknowledged at %0.3f ns, before it can be taken and performed (%0.3f ns)",
                      drop, read_ack, earliest_ack(read_taken)));
      check(value === (taken ? new_value : old_value),
            $sformatf("write lowered %0d steps after the port reset, %0s: read returns %h, expected %h", drop,
                      acknowledged ? "acknowledged" : (taken ? "taken without an acknowledge" : "lowered before the flush ended"),
                      value, taken ? new_value : old_value));
      csr_read(address, again);
      check(again === value, $sformatf("write lowered %0d steps after the port reset: second read returns %h, first %h", drop, again, value));
      if (acknowledged) answered = answered + 1;
      else if (taken) performed_silent = performed_silent + 1;
      else abandoned_early = abandoned_early + 1;
      if (errors != sequence_errors) failed = failed + 1;
    end
    $display("  writes lowered before the flush ended: %0d, taken and lowered before the acknowledge: %0d, acknowledged: %0d",
             abandoned_early, performed_silent, answered);
    check(performed_silent > 0 && abandoned_early > 0 && answered > 0, "the lowering steps reach each of the three outcomes");
    $display("  sequences with a failed check: %0d of %0d", failed, flush_steps());
    csr_write(address, 32'hFFFFF);
  endtask

  // A write held across a port reset whose pin falls from two steps before the request to the last step at
  // which the reset clears csr_ack before the earliest acknowledge. It can be performed before the reset and
  // again after the flush, and the host must read back its data. A second performance leaves nothing at the
  // ports, so only a probe bound into the engine counts them, for scripts/count_performed.py --most 2.
  // The probe is not part of the bench's own runs.
  task automatic held_write_sweep();
    logic [11:0] address;
    int count;
    int failed;

    $display("PHASE write held across a port reset, then read back");
    address = port_limit_addr(ING, 13);
    count = 0;
    failed = 0;
    for (int lead = -2; lead <= first_access_step() - 3; lead++) begin
      for (int length = 1; length <= 3; length += 2) begin
        logic [31:0] value;
        logic [31:0] read_data;
        bit acknowledged;
        int ack_step;
        int sequence_errors;
        realtime raise_time;

        value = 32'h7000 + count;
        sequence_errors = errors;
        port_reset_access(1, address, value, lead, length, 1, acknowledged, ack_step, read_data, raise_time);
        csr_expect(address, value, $sformatf("write held across a port reset %0d steps after the request", lead));
        if (errors != sequence_errors) failed = failed + 1;
        count = count + 1;
      end
    end
    $display("  held writes to register %h: values %h to %h", address, 32'h7000, 32'h7000 + count - 1);
    $display("  sequences with a failed check: %0d of %0d", failed, count);
    csr_write(address, 32'hFFFFF);
  endtask

  // A port reset whose flush meets a core reset of one to eight edges, its first edge in reset from two core
  // edges before the edge that echoes the flush to one after the echo falls. A write raised in the port reset
  // is held until acknowledged. The flush must not end before the echo of the whole flush has returned,
  // which the time of the acknowledge shows, and the write must read back.
  task automatic echo_reset_sweep();
    logic [11:0] address;
    int last_position;
    int lead;
    int failed;
    int count;

    $display("PHASE core reset of one to eight edges around the echo of a register port flush, then a held write read back");
    address = egr_prof_addr(1, 0);
    last_position = int'($ceil(3.0 * CSR_PERIOD_NS / period_ns)) + 4;

    // Start the port reset late enough for the earliest core reset pin
    lead = int'($ceil(1.5 * period_ns / CSR_PERIOD_NS));
    failed = 0;
    count = 0;
    for (int position = -2; position <= last_position; position++) begin
      for (int length = 1; length <= 8; length++) begin
        logic [31:0] value;
        logic [31:0] read_data;
        realtime pin_fall;
        realtime pin_time;
        realtime ack_time;
        bit acknowledged;
        int steps;
        int patience;
        int sequence_errors;

        value = 32'h600 + 8 * (position + 2) + length - 1;
        sequence_errors = errors;
        patience = flush_steps() + access_steps(length + 8);
        @(negedge clk_csr);
        pin_fall = $realtime + real'(lead) * CSR_PERIOD_NS;
        pin_time = core_rise_ahead(csr_rise_after(pin_fall, 3), 3) + real'(position - 2) * period_ns - 0.5 * period_ns;
        acknowledged = 0;
        ack_time = 0;
        read_data = 0;
        fork
          begin
            repeat (lead) @(negedge clk_csr);
            rst_csr_n = 0;
            @(negedge clk_csr);
            rst_csr_n = 1;
            @(negedge clk_csr);
            csr_we = 1;
            csr_addr = address;
            csr_wdata = value;
            csr_req = 1;
            steps = 0;
            do begin
              @(negedge clk_csr);
              steps = steps + 1;
            end while (dut_csr_ack !== 1'b1 && steps < patience);
            acknowledged = (dut_csr_ack === 1'b1);
            ack_time = $realtime;
            read_data = dut_csr_rdata;
            scramble_request();
            while (dut_csr_ack !== 1'b0) @(negedge clk_csr);
          end
          begin
            if (pin_time - 0.25 * period_ns > $realtime) #(pin_time - 0.25 * period_ns - $realtime);
            @(negedge clk_core);
            rst_core_n = 0;
            repeat (length) @(negedge clk_core);
            rst_core_n = 1;
          end
        join
        while (dut_dec_ready !== 1'b1) @(negedge clk_csr);

        check(acknowledged, $sformatf("core reset of %0d edges at %0d from the flush echo: held write acknowledged within %0d cycles",
                                      length, position, patience));
        check(ack_time >= earliest_ack(flush_take_edge(pin_fall, pin_fall + CSR_PERIOD_NS)),
              $sformatf("core reset of %0d edges at %0d from the flush echo: held write acknowledged at %0.3f ns, before the flush allows (%0.3f ns)",
                        length, position, ack_time, earliest_ack(flush_take_edge(pin_fall, pin_fall + CSR_PERIOD_NS))));
        check(read_data == 0, $sformatf("core reset of %0d edges at %0d from the flush echo: read data after a write is %h",
                                        length, position, read_data));
        csr_expect(address, value, $sformatf("core reset of %0d edges at %0d from the flush echo: held write", length, position));
        if (errors != sequence_errors) failed = failed + 1;
        count = count + 1;
      end
    end
    $display("  sequences with a failed check: %0d of %0d", failed, count);
  endtask

  // Move the core clock onto another period's grid and wait for its edges
  task automatic core_clock(input real period);
    core_period_ns = period;
    repeat (3) @(posedge clk_core);
  endtask

  // Values of A and B in the reset bursts
  localparam logic [31:0] BURST_VALUE_A = 32'd1111;
  localparam logic [31:0] BURST_VALUE_B = 32'd2222;

  // One burst of register port resets, counted in the port edges that sample the pin: low for 13 edges, high for
  // one, low for second edges, then low at one edge distance edges after that. The host raises a read of A before
  // edge first_edge, gives it up after the last reset and two edges later raises a read of B or a write of C. Only
  // B's own value, or a write that reads back, shows that no acknowledge of A outlived the resets.
  task automatic reset_burst_case(input bit write, input int first_edge, input int second, input int distance,
                                  input logic [31:0] value_c, input string what);
    localparam int PATIENCE = 60;
    logic [11:0] address_a;
    logic [11:0] address_b;
    logic [11:0] address_c;
    logic [31:0] read_data;
    logic [31:0] value;
    int last;
    int period_steps;
    bit holding_a;
    bit holding_b;
    bit raised_b;
    bit acknowledged;
    bit ack;
    bit ack_before;

    address_a = pool_size_addr(ING, 1);
    address_b = pool_size_addr(ING, 2);
    address_c = pool_size_addr(ING, 3);
    last = 14 + second + distance;
    period_steps = int'(core_period_ns / CSR_PERIOD_NS);
    holding_a = 0;
    holding_b = 0;
    raised_b = 0;
    acknowledged = 0;
    ack_before = 0;
    read_data = 0;

    // Start so that A is first sampled at the first port edge after a rising core edge
    @(posedge clk_core);
    @(posedge clk_csr);
    repeat ((period_steps - first_edge % period_steps) % period_steps) @(posedge clk_csr);

    // Step at each falling port edge, for the rising edge that follows
    for (int step = 1; step <= last + 3 + PATIENCE; step++) begin
      @(negedge clk_csr);

      // Sample the port
      ack = (dut_csr_ack === 1'b1);
      if (ack && !ack_before) begin
        if (holding_a) begin
          check(dut_csr_rdata === BURST_VALUE_A, $sformatf("%s: read of A acknowledged at edge %0d with %0d, expected %0d",
                                                           what, step - 1, dut_csr_rdata, BURST_VALUE_A));
          scramble_request();
          holding_a = 0;
        end else if (holding_b) begin
          acknowledged = 1;
          read_data = dut_csr_rdata;
          break;
        end else begin
          check(0, $sformatf("%s: csr_ack rises at edge %0d with no request", what, step - 1));
        end
      end
      ack_before = ack;

      // Drive the host
      if (step == first_edge) begin
        csr_we = 0;
        csr_addr = address_a;
        csr_req = 1;
        holding_a = 1;
      end
      if (step == last + 1 && holding_a) begin
        scramble_request();
        holding_a = 0;
      end
      if (step >= last + 3 && !raised_b && !ack) begin
        csr_we = write;
        csr_addr = write ? address_c : address_b;
        csr_wdata = write ? value_c : 0;
        csr_req = 1;
        holding_b = 1;
        raised_b = 1;
      end

      // Drive the reset pin
      rst_csr_n = !(step <= 13 || (step >= 15 && step <= 14 + second) || step == last);
    end

    check(acknowledged, $sformatf("%s: %0s acknowledged within %0d edges", what, write ? "write of C" : "read of B", PATIENCE));
    if (acknowledged && !write)
      check(read_data === BURST_VALUE_B, $sformatf("%s: read of B returns %0d, expected %0d", what, read_data, BURST_VALUE_B));
    if (acknowledged && write)
      check(read_data === 0, $sformatf("%s: write of C acknowledged with read data %0d, expected 0", what, read_data));
    scramble_request();
    while (dut_csr_ack !== 1'b0) @(negedge clk_csr);

    // Read back an acknowledged write
    if (acknowledged && write) begin
      csr_read(address_c, value);
      check(value === value_c, $sformatf("%s: C reads back %0d, expected %0d", what, value, value_c));
    end
  endtask

  // Bursts of register port resets with the second reset 1 to 4 edges long, the last reset 3 to 7 edges after it and
  // A raised before edge 10 to 13, at a core period of 10 ns and at the port's 5 ns
  // The sweep runs the core at its own periods, because these bursts meet the echo of an earlier flush only at core
  // periods close to the port's.
  task automatic reset_burst_sweep();
    real periods [2] = '{10.0, 5.0};

    $display("PHASE bursts of register port resets with a read given up in the last reset, at core periods of 10 and 5 ns");
    csr_write(pool_size_addr(ING, 1), BURST_VALUE_A);
    csr_write(pool_size_addr(ING, 2), BURST_VALUE_B);
    foreach (periods[p]) begin
      core_clock(periods[p]);
      for (int write = 0; write <= 1; write++) begin
        int failed;
        failed = 0;
        for (int index = 0; index < 80; index++) begin
          int first_edge;
          int second;
          int distance;
          int sequence_errors;
          first_edge = 10 + index % 4;
          second = 1 + (index / 4) % 4;
          distance = 3 + index / 16;
          sequence_errors = errors;
          reset_burst_case(1'(write), first_edge, second, distance, 32'd3000 + 32'(100 * p + index),
                           $sformatf("core at %0.1f ns, A from edge %0d, second reset of %0d edges, last reset %0d edges after it, %0s",
                                     periods[p], first_edge, second, distance, write ? "write of C" : "read of B"));
          if (errors != sequence_errors) failed = failed + 1;
        end
        $display("  core at %0.1f ns, %0s after the burst: cases with a failed check: %0d of 80", periods[p],
                 write ? "write of C" : "read of B", failed);
      end
    end
    core_clock(period_ns);
  endtask

  // Resets during an outstanding access test

  localparam int WATCHED = 16;

  logic [11:0] watch_address [WATCHED];
  logic [31:0] watch_value [WATCHED];
  logic [31:0] watch_first [WATCHED];
  logic [31:0] watch_second [WATCHED];

  task automatic watch(input int index, input logic [11:0] address, input logic [31:0] first, input logic [31:0] second);
    watch_address[index] = address;
    watch_value[index] = first;
    watch_first[index] = first;
    watch_second[index] = second;
  endtask

  // Pick the other setting of a watched register
  function automatic logic [31:0] watch_next(input int index);
    return (watch_value[index] == watch_first[index]) ? watch_second[index] : watch_first[index];
  endfunction

  // Read every watched register
  task automatic expect_watched(input string what);
    for (int i = 0; i < WATCHED; i++)
      csr_expect(watch_address[i], watch_value[i], $sformatf("%s, watched register %0d", what, i));
  endtask

  // Read a watched register and its two neighbors in the list
  task automatic expect_around(input int index, input string what);
    for (int step = -1; step <= 1; step++) begin
      int i;
      i = (index + step + WATCHED) % WATCHED;
      csr_expect(watch_address[i], watch_value[i], what);
    end
  endtask

  // Idle the host pins
  task automatic scramble_request();
    csr_req = 0;
    csr_we = 1'($urandom);
    csr_addr = 12'($urandom);
    csr_wdata = $urandom;
  endtask

  // Drive one access cut by a register port reset, one step a falling register port edge. The request
  // rises at step 0 and the reset pin falls at step lead, which is negative when the pin leads. The
  // port is cleared from step lead + 3 to step lead + length + 2, and the host lowers an abandoned
  // request in that window. A held request waits for the flush that follows the reset: the flush
  // ends no earlier than the first edge after the reset, its echo takes three more edges to clear,
  // and the access then takes three, so its acknowledge is seen at step lead + length + 9 or later,
  // and at step lead + length + flush_steps() at the latest.
  task automatic port_reset_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int lead, input int length, input bit hold,
                                   output bit acknowledged, output int ack_step, output logic [31:0] read_data,
                                   output realtime raise_time);
    int first;
    int cleared_first;
    int cleared_last;
    int drop;
    int last;
    int dirty_step;
    int stray_step;

    repeat ($urandom_range(0, 7)) @(negedge clk_csr);
    first = (lead < 0) ? lead : 0;
    cleared_first = lead + 3;
    cleared_last = lead + length + 2;
    drop = (cleared_first > 1) ? cleared_first : 1;
    last = lead + length + flush_steps();
    acknowledged = 0;
    ack_step = 0;
    read_data = 0;
    raise_time = 0;
    dirty_step = 0;
    stray_step = 0;

    for (int step = first; step <= last; step++) begin
      if (step > first) @(negedge clk_csr);

      // Sample the port
      if (step >= cleared_first && step <= cleared_last && (dut_csr_ack !== 1'b0 || dut_csr_rdata !== 0) && dirty_step == 0)
        dirty_step = step;
      if (step >= 1 && dut_csr_ack === 1'b1 && csr_req && !acknowledged) begin
        acknowledged = 1;
        ack_step = step;
        read_data = dut_csr_rdata;
        if (hold) break;
        scramble_request();
      end else if (step > cleared_last && (dut_csr_ack !== 1'b0 || dut_csr_rdata !== 0) && stray_step == 0) begin
        stray_step = step;
      end

      // Drive the request and the reset pin
      if (step == 0) begin
        csr_we = write;
        csr_addr = address;
        csr_wdata = data;
        csr_req = 1;
        raise_time = $realtime;
      end
      if (step == lead) rst_csr_n = 0;
      if (step == lead + length) rst_csr_n = 1;
      if (step == drop && !hold && csr_req) scramble_request();
    end

    check(dirty_step == 0, $sformatf("acknowledge and read data cleared in the register port reset, step %0d", dirty_step));
    check(stray_step == 0, $sformatf("acknowledge and read data still clear after the reset until an access completes, step %0d",
                                     stray_step));
    check(!acknowledged || ack_step > lead, $sformatf("access still outstanding when the reset pin fell, acknowledged at step %0d",
                                                      ack_step));
    if (hold) check(acknowledged && ack_step >= cleared_last + 7,
                    $sformatf("held request performed after the flush, acknowledged at step %0d", ack_step));
    if (acknowledged && write) check(read_data == 0, $sformatf("read data after an acknowledged write is %h", read_data));
    if (csr_req) scramble_request();
    while (dut_csr_ack !== 1'b0) @(negedge clk_csr);
  endtask

  // Drive one access met by a 40-cycle core reset, the pin falling on the core edge position cycles from the
  // access's perform edge, or on the first core edge after the request if that is later. An early
  // acknowledge, seen before dec_ready returns, belongs to an access performed before the reset.
  task automatic core_reset_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int position, output bit early, output logic [31:0] read_data);
    bit acknowledged;
    bit pin_low;
    int step;
    int patience;
    realtime pin_time;

    repeat ($urandom_range(0, 7)) @(negedge clk_csr);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1;
    acknowledged = 0;
    early = 0;
    pin_low = 0;
    read_data = 0;
    step = 0;
    patience = access_steps(44 + ((position > 0) ? position : 0));
    pin_time = core_rise_ahead(csr_rise_after($realtime, 1), 4) + (real'(position) - 0.5) * period_ns;
    fork
      begin
        if (pin_time - 0.25 * period_ns > $realtime) #(pin_time - 0.25 * period_ns - $realtime);
        @(negedge clk_core);
        rst_core_n = 0;
        pin_low = 1;
        repeat (40) @(negedge clk_core);
        rst_core_n = 1;
      end
      begin
        while (dut_csr_ack !== 1'b1 && step < patience) begin
          @(negedge clk_csr);
          step = step + 1;
        end
        acknowledged = (dut_csr_ack === 1'b1);
        read_data = dut_csr_rdata;
        early = pin_low && (rst_core_n === 1'b0 || dut_dec_ready !== 1'b1);
        check(pin_low, $sformatf("access still outstanding when the core reset pin fell, acknowledged at step %0d", step));
        scramble_request();
        while (dut_csr_ack !== 1'b0) @(negedge clk_csr);
      end
    join

    check(acknowledged, $sformatf("access acknowledged across the core reset within %0d cycles", patience));
    check(!early || step <= access_steps(0), $sformatf("acknowledge in the core reset only from an access before it, step %0d of %0d",
                                                       step, access_steps(0)));
    if (acknowledged && write) check(read_data == 0, $sformatf("read data after an acknowledged write is %h", read_data));
    while (dut_dec_ready !== 1'b1) @(negedge clk_csr);
  endtask

  task automatic test_csr_reset_access();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit acknowledged;
    bit early;
    int ack_step;
    int admits_before;
    int index;
    int landed;
    int answered;
    int early_reads;
    int early_writes;
    string kind;
    string timing;
    int positions [6] = '{-5, -2, -1, 0, 1, 4};
    int targets [10] = '{2, 3, 5, 7, 8, 9, 10, 12, 13, 14};
    int read_leads [4];
    int write_leads [5];
    int latest;
    realtime raise_time;
    realtime perform_edge;
    bit performed;

    // Leads of the port reset pin: cut before an acknowledge can rise, either way, and at the step before the
    // earliest acknowledge
    read_leads = '{0, 1, 2, 3};
    read_leads[3] = first_access_step() - 1;
    write_leads = '{-1, 0, 1, 2, 3};
    write_leads[4] = first_access_step() - 1;

    // Core reset pin no later than the earliest acknowledge, two port cycles after the perform edge
    latest = int'($floor(2.0 * CSR_PERIOD_NS / period_ns + 0.5));
    foreach (positions[i]) if (positions[i] > latest) positions[i] = latest;

    $display("PHASE configuration for the reset cases");
    core_reset_pulse(4);
    flush_buffer();
    while (dut_dec_ready !== 1'b1) tick();
    set_pool(ING, 0, 3000, 200);
    set_pool(EGR, 0, 4000, 300);
    set_ing_profile(0, 16, 0, 0, 5);
    set_ing_profile(1, 8, 0, 0, 6);
    set_egr_profile(0, 16, 6, 90, 2);
    csr_write(port_limit_addr(ING, 3), 1500);
    csr_write(port_limit_addr(EGR, 3), 2000);
    csr_write(profile_index_addr(ING, 5), 1);
    csr_write(profile_index_addr(EGR, 5), 1);

    // Watch configuration words in address order, with a second setting for the targets
    watch(0, ADDR_ID, 32'hAFC0_0100 | 32'(N_PROFILES), 0);
    watch(1, ADDR_ERR_INJECT, 0, 0);
    watch(2, pool_size_addr(ING, 0), 3000, 2000);
    watch(3, pool_reserve_addr(ING, 0), 200, 450);
    watch(4, pool_size_addr(ING, 1), 8192, 0);
    watch(5, pool_size_addr(EGR, 0), 4000, 2500);
    watch(6, pool_reserve_addr(EGR, 0), 300, 0);
    watch(7, port_limit_addr(ING, 3), 1500, 700);
    watch(8, port_limit_addr(EGR, 3), 2000, 900);
    watch(9, ing_prof_addr(0, 0), 16, 40);
    watch(10, ing_prof_addr(0, 3), 5, 4);
    watch(11, ing_prof_addr(1, 0), 8, 0);
    watch(12, egr_prof_addr(0, 0), 16, 30);
    watch(13, egr_prof_addr(0, 2), 90, 150);
    watch(14, profile_index_addr(ING, 5), 1, 2);
    watch(15, profile_index_addr(EGR, 5), 1, 0);
    expect_watched("configured");

    traffic_defaults();
    gen_deq_percent = 60;
    traffic_stop = 0;
    fork
      // Run traffic, emptying the buffer after each core reset
      begin
        longint id;
        bit core_reset_seen;
        core_reset_seen = 0;
        while (!traffic_stop) begin
          traffic_cycle(1, id);
          if (rst_core_n === 1'b0) core_reset_seen = 1;
          else if (core_reset_seen) begin
            flush_buffer();
            core_reset_seen = 0;
          end
        end
      end

      begin
        repeat (100) @(negedge clk_csr);
        admits_before = ing_admits;

        $display("PHASE register port reset with a read outstanding");
        answered = 0;
        foreach (read_leads[l]) begin
          for (int pass = 0; pass < 2; pass++) begin
            int lead;
            lead = read_leads[l];
            index = (l == 0 && pass == 0) ? 0 : targets[(2 * l + pass) % 10];
            port_reset_access(0, watch_address[index], 0, lead, 3 + pass, 0, acknowledged, ack_step, value, raise_time);
            if (lead <= 1) check(!acknowledged, $sformatf("read cut off by a reset %0d cycles after the request", lead));
            check(acknowledged == acknowledged_ahead(raise_time, lead),
                  $sformatf("read with the reset %0d cycles after the request %0s, expected %0s", lead,
                            acknowledged ? "acknowledged" : "cut off", acknowledged_ahead(raise_time, lead) ? "acknowledged" : "cut off"));
            if (lead == 2 && acknowledged) answered = answered + 1;
            if (acknowledged)
              check(value == watch_value[index], $sformatf("acknowledged read of %h returns %h, expected %h",
                                                           watch_address[index], value, watch_value[index]));
            expect_around(index, $sformatf("read cut %0d cycles after the request", lead));
          end
        end
        $display("  reads with the reset pin two cycles behind that were acknowledged: %0d of 2", answered);

        $display("PHASE register port reset with a write outstanding");
        landed = 0;
        answered = 0;
        foreach (write_leads[l]) begin
          for (int pass = 0; pass < 2; pass++) begin
            int lead;
            lead = write_leads[l];
            index = targets[(2 * l + pass) % 10];
            old_value = watch_value[index];
            new_value = watch_next(index);
            port_reset_access(1, watch_address[index], new_value, lead, 3 + 2 * pass, 0, acknowledged, ack_step, value,
                              raise_time);
            if (lead <= 1) check(!acknowledged, $sformatf("write cut off by a reset %0d cycles after the request", lead));
            if (lead >= 0)
              check(acknowledged == acknowledged_ahead(raise_time, lead),
                    $sformatf("write with the reset %0d cycles after the request %0s, expected %0s", lead,
                              acknowledged ? "acknowledged" : "cut off", acknowledged_ahead(raise_time, lead) ? "acknowledged" : "cut off"));
            if (lead == 2 && acknowledged) answered = answered + 1;

            // Expect the write if its perform edge comes no later than the second core edge after the first port
            // edge in reset, where the flush reaches the core. Accept either outcome when the pin leads, since the
            // request then meets the edge that enters reset.
            perform_edge = core_rise_after(raise_time + CSR_HALF_NS, 4);
            performed = perform_edge <= core_rise_after(raise_time + real'(lead) * CSR_PERIOD_NS + 2.5 * CSR_PERIOD_NS, 2);
            csr_read(watch_address[index], value);
            if (lead >= 0) begin
              check(value == (performed ? new_value : old_value),
                    $sformatf("write cut %0d cycles after the request: %h reads %h, expected the %0s %h", lead,
                              watch_address[index], value, performed ? "new" : "old", performed ? new_value : old_value));
            end else begin
              check(value == old_value || value == new_value,
                    $sformatf("write with the reset pin ahead: %h reads %h, neither the old %h nor the new %h",
                              watch_address[index], value, old_value, new_value));
              if (value == new_value) landed = landed + 1;
            end
            if (value == new_value) watch_value[index] = new_value;
            expect_around(index, $sformatf("write cut %0d cycles after the request", lead));
          end
        end
        $display("  writes with the reset pin one cycle ahead that landed: %0d of 2", landed);
        $display("  writes with the reset pin two cycles behind that were acknowledged: %0d of 2", answered);
        expect_watched("after the cut writes");

        $display("PHASE request raised in the register port reset");
        index = targets[0];
        port_reset_access(1, watch_address[index], watch_next(index), -2, 3, 0, acknowledged, ack_step, value, raise_time);
        check(!acknowledged, "abandoned request raised in the reset is not acknowledged");
        expect_around(index, "abandoned write raised in the reset is ignored");
        new_value = watch_next(index);
        port_reset_access(1, watch_address[index], new_value, -2, 3, 1, acknowledged, ack_step, value, raise_time);
        watch_value[index] = new_value;
        expect_around(index, "held write raised in the reset is performed after it");

        $display("PHASE request held across the register port reset");
        for (int lead = 0; lead <= 1; lead++) begin
          index = targets[3 + lead];
          port_reset_access(0, watch_address[index], 0, lead, 4, 1, acknowledged, ack_step, value, raise_time);
          check(value == watch_value[index], $sformatf("held read of %h returns %h, expected %h",
                                                       watch_address[index], value, watch_value[index]));
          index = targets[5 + lead];
          new_value = watch_next(index);
          port_reset_access(1, watch_address[index], new_value, lead, 4, 1, acknowledged, ack_step, value, raise_time);
          watch_value[index] = new_value;
          expect_around(index, $sformatf("held write with the reset %0d cycles after the request", lead));
        end

        $display("PHASE short register port resets with the acknowledge still returning");
        for (int length = 1; length <= 2; length++) begin
          for (int lead = 0; lead <= 1; lead++) begin
            index = targets[2 * length + lead];
            port_reset_access(0, watch_address[index], 0, lead, length, 0, acknowledged, ack_step, value, raise_time);
            check(!acknowledged, $sformatf("read cut by a reset of %0d cycles is not acknowledged", length));
            csr_expect(watch_address[index], watch_value[index], "read after a short register port reset");
            new_value = watch_next(index);
            port_reset_access(1, watch_address[index], new_value, lead, length, 1, acknowledged, ack_step, value, raise_time);
            watch_value[index] = new_value;
            csr_expect(watch_address[index], watch_value[index], "held write across a short register port reset");
            expect_around(index, "short register port reset");
          end
        end
        check(ing_admits > admits_before, "decisions continued through the register port resets");
        expect_watched("after the register port resets");

        $display("PHASE core reset with an access outstanding");
        early_reads = 0;
        early_writes = 0;
        foreach (positions[i]) begin
          for (int write = 0; write <= 1; write++) begin
            index = targets[(2 * i + write) % 10];
            old_value = watch_first[index];
            new_value = watch_second[index];
            csr_write(watch_address[index], old_value);
            core_reset_access(1'(write), watch_address[index], new_value, positions[i], early, value);

            // Expect reset values, and the outcome of the access on its target
            for (int j = 0; j < WATCHED; j++) watch_value[j] = reset_value(watch_address[j]);
            if (write == 0) begin
              if (early) early_reads = early_reads + 1;
              check(value == (early ? old_value : watch_value[index]),
                    $sformatf("read with the core reset pin %0d cycles from its perform edge returns %h", positions[i], value));
            end else begin
              if (early) early_writes = early_writes + 1;
              if (!early) watch_value[index] = new_value;
            end
            kind = write ? "write" : "read";
            timing = early ? "early" : "late";
            $display("  %0s with the core reset pin %0d cycles from its perform edge: %0s acknowledge", kind, positions[i], timing);
            csr_expect(watch_address[index], watch_value[index], "first access after the core reset");
            expect_around(index, $sformatf("%0s with the core reset pin %0d cycles from its perform edge, %0s acknowledge",
                                           kind, positions[i], timing));
          end
        end
        $display("  early acknowledges in the core reset: %0d reads and %0d writes of 6 each", early_reads, early_writes);
        expect_watched("after the core resets");
        traffic_stop = 1;
      end
    join

    traffic_stop = 0;
    drain(8000);
    expect_empty("after the resets");
    csr_expect(ADDR_STATUS, 0, "no clamp or parity event through the resets");
  endtask

  // Registers test

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    int index;
    if (address == ADDR_ID) return 32'hAFC0_0100 | 32'(N_PROFILES);
    if (address >= 12'h010 && address <= 12'h02F) return ((address & 3) == 0) ? 32'd8192 : 32'd0;
    if (address >= 12'h040 && address <= 12'h05F) return 32'hFFFFF;
    if (address >= 12'h100 && address <= 12'h13F) begin
      index = int'(address - 12'h100) / 4;
      if (index >= N_PROFILES) return 0;
      return ((address & 3) == 3) ? 32'd7 : 32'd0;
    end
    if (address >= 12'h140 && address <= 12'h17F) begin
      index = int'(address - 12'h140) / 4;
      if (index >= N_PROFILES) return 0;
      if ((address & 3) == 1) return 7;
      if ((address & 3) == 2) return 104;
      return 0;
    end
    return 0;
  endfunction

  // Bits that a write of all ones leaves set, zero for read-only and reserved words
  function automatic logic [31:0] write_mask(input logic [11:0] address);
    int index;
    if (address == ADDR_ERR_INJECT) return 32'hF;
    if (address >= 12'h010 && address <= 12'h02F) return ((address & 3) <= 1) ? 32'hFFFFF : 32'd0;
    if (address >= 12'h040 && address <= 12'h05F) return 32'hFFFFF;
    if (address >= 12'h100 && address <= 12'h13F) begin
      index = int'(address - 12'h100) / 4;
      if (index >= N_PROFILES) return 0;
      return ((address & 3) == 3) ? 32'hF : 32'hFFFFF;
    end
    if (address >= 12'h140 && address <= 12'h17F) begin
      index = int'(address - 12'h140) / 4;
      if (index >= N_PROFILES) return 0;
      if ((address & 3) == 1) return 32'hF;
      if ((address & 3) == 3) return 32'h7;
      return 32'hFFFFF;
    end
    return 0;
  endfunction

  logic [11:0] alias_base [5] = '{12'h004, 12'h200, 12'h400, 12'h800, 12'hC00};

  task automatic test_registers();
    // Every word below 0x180, a sample of the tables and of the reserved ranges
    $display("PHASE reset values");

    // Print the identifier for runs at other profile counts
    begin
      logic [31:0] identifier;
      csr_read(ADDR_ID, identifier);
      $display("  identifier %h", identifier);
    end
    for (int address = 0; address < 12'h500; address++) begin
      if (address >= 12'h034 && address < 12'h040 && address != 12'h03F) continue;
      if (address >= 12'h080 && address < 12'h100 && (address % 64) != 63) continue;
      if (address >= 12'h100 + 4 * N_PROFILES && address < 12'h140 && (address % 8) != 7) continue;
      if (address >= 12'h140 + 4 * N_PROFILES && address < 12'h180 && (address % 8) != 6) continue;
      if (address >= 12'h180 && address < 12'h200 && (address % 64) != 0) continue;
      if (address >= 12'h200 && address < 12'h300 && (address % 13) != 0 && address != 12'h2FF) continue;
      if (address >= 12'h300 && address < 12'h400 && (address % 128) != 5) continue;
      if (address >= 12'h400 && address < 12'h500 && (address % 13) != 1 && address != 12'h4FF) continue;
      csr_expect(12'(address), reset_value(12'(address)), "reset value");
    end
    csr_expect(12'h500, 0, "reserved word 0x500");
    csr_expect(12'hFFF, 0, "reserved word 0xFFF");

    $display("PHASE all ones written to every configuration word");
    for (int address = 0; address < 12'h180; address++) begin
      logic [31:0] mask;
      if (address == ADDR_STATUS) continue;
      if (address >= 12'h034 && address < 12'h040 && address != 12'h03F) continue;
      if (address >= 12'h060 && address < 12'h080 && address != 12'h06A && address != 12'h07F) continue;
      if (address >= 12'h080 && address < 12'h100 && (address % 64) != 0) continue;
      if (address >= 12'h044 && address < 12'h050 && (address % 4) != 3) continue;
      if (address >= 12'h054 && address < 12'h060 && (address % 4) != 2) continue;
      if (address >= 12'h100 + 4 * N_PROFILES && address < 12'h140 && (address % 16) != 13) continue;
      if (address >= 12'h140 + 4 * N_PROFILES && address < 12'h180 && (address % 16) != 14) continue;
      mask = write_mask(12'(address));
      csr_write(12'(address), 32'hFFFF_FFFF);
      if (address == ADDR_ERR_INJECT) begin
        csr_expect(12'(address), mask, "injection bits");
        csr_write(12'(address), 0);
        continue;
      end
      csr_expect(12'(address), mask | ((mask == 0) ? reset_value(12'(address)) : 32'd0), "width of the word");
    end
    for (int address = 12'h010; address < 12'h180; address += 7) csr_write(12'(address), 32'h5A5A_5A5A);
    for (int address = 12'h010; address < 12'h180; address += 7) begin
      logic [31:0] mask;
      mask = write_mask(12'(address));
      csr_expect(12'(address), (mask == 0) ? reset_value(12'(address)) : (32'h5A5A_5A5A & mask), "pattern");
    end
    csr_write(12'h5A5, 32'hFFFF_FFFF);
    csr_expect(12'h5A5, 0, "write to a reserved word is ignored");
    csr_write(12'h180, 32'hFFFF_FFFF);
    csr_expect(12'h180, 0, "write past the egress profiles is ignored");

    $display("PHASE profile index registers");
    for (int entry = 0; entry < 128; entry++) begin
      csr_write(profile_index_addr(ING, entry), (5 * entry + 1) % N_PROFILES);
      csr_write(profile_index_addr(EGR, entry), (3 * entry + 2) % N_PROFILES);
    end
    for (int entry = 0; entry < 128; entry++) begin
      csr_expect(profile_index_addr(ING, entry), (5 * entry + 1) % N_PROFILES, "ingress profile index");
      csr_expect(profile_index_addr(EGR, entry), (3 * entry + 2) % N_PROFILES, "egress profile index");
    end
    csr_write(profile_index_addr(ING, 9), N_PROFILES);
    csr_expect(profile_index_addr(ING, 9), 46 % N_PROFILES, "index at N_PROFILES is not written");
    csr_write(profile_index_addr(ING, 9), 32'hFFFF_FFF0 | 32'(N_PROFILES - 1));
    csr_expect(profile_index_addr(ING, 9), 46 % N_PROFILES, "index far beyond N_PROFILES is not written");
    csr_write(profile_index_addr(EGR, 127), N_PROFILES - 1);
    csr_expect(profile_index_addr(EGR, 127), N_PROFILES - 1, "largest index");
    csr_write(ADDR_ID, 0);
    csr_expect(ADDR_ID, 32'hAFC0_0100 | 32'(N_PROFILES), "identifier is read-only");

    // Words that share the low address bits of STATUS and ERR_INJECT leave them alone
    $display("PHASE writes that alias STATUS and ERR_INJECT in their low bits");
    begin
      longint id;
      send_deq(ing_release(2, 2, 1, 0, 300), id);
      idle(8);
    end
    csr_expect(ADDR_STATUS, 32'h04, "clamp bit set");
    foreach (alias_base[i]) begin
      csr_write(alias_base[i] | 12'h001, 32'h7F);
      csr_write(alias_base[i] | 12'h003, 32'hF);
    end
    csr_expect(ADDR_STATUS, 32'h04, "STATUS untouched by writes elsewhere");
    csr_expect(ADDR_ERR_INJECT, 0, "ERR_INJECT untouched by writes elsewhere");
    csr_write(ADDR_STATUS, 32'h04);

    // A core reset restores the configuration
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    idle(4);
    csr_expect(pool_size_addr(ING, 0), 8192, "pool size after a core reset");
    csr_expect(ing_prof_addr(0, 3), 7, "alpha code after a core reset");
    csr_expect(profile_index_addr(EGR, 127), 0, "profile index after a core reset");
  endtask

  // Register timing under traffic test
  task automatic test_register_traffic();
    logic [31:0] value;
    logic [31:0] previous;
    longint id;

    // Entries 21 and 106 differ in every index bit, and a clear always meets an increment
    $display("PHASE drop counters read and cleared during increments");
    set_pool(ING, 3, 0, 0);
    set_pool(EGR, 3, 0, 0);
    fork
      begin
        for (int n = 0; n < 5600; n++) send(1, ing_desc(2, 5, 3, 500), 1, egr_desc(13, 2, 3, 500, 0), 0, 0, id);
        idle(8);
      end
      begin
        previous = 0;
        repeat (100) @(negedge clk_csr);
        repeat (6) begin
          csr_read(drops_addr(ING, 8 * 2 + 5), value);
          check(value > previous, $sformatf("ingress drop count rises, %0d after %0d", value, previous));
          previous = value;
        end
        csr_write(drops_addr(ING, 8 * 2 + 5), 0);
        csr_read(drops_addr(ING, 8 * 2 + 5), value);
        check(value > 0 && value < previous, $sformatf("ingress drop count restarts after a clear, %0d", value));
        previous = 0;
        repeat (4) begin
          csr_read(drops_addr(EGR, 8 * 13 + 2), value);
          check(value > previous, $sformatf("egress drop count rises, %0d after %0d", value, previous));
          previous = value;
        end
        csr_write(drops_addr(EGR, 8 * 13 + 2), 32'h1234);
        csr_read(drops_addr(EGR, 8 * 13 + 2), value);
        check(value < previous, $sformatf("egress drop count restarts after a clear, %0d", value));
      end
    join
    csr_read(drops_addr(ING, 8 * 2 + 5), value);
    check(value > 4096, $sformatf("ingress drop count past 4096, %0d", value));
    csr_read(drops_addr(EGR, 8 * 13 + 2), value);
    check(value > 4096, $sformatf("egress drop count past 4096, %0d", value));
    csr_write(drops_addr(ING, 8 * 2 + 5), 0);
    csr_expect(drops_addr(ING, 8 * 2 + 5), 0, "cleared drop counter at rest");
    csr_expect(drops_addr(ING, 8 * 2 + 6), 0, "neighbouring drop counter untouched");

    // Swap the two entries between the spaces and clear both during the stream
    fork
      begin
        for (int n = 0; n < 700; n++) send(1, ing_desc(13, 2, 3, 500), 1, egr_desc(2, 5, 3, 500, 0), 0, 0, id);
        idle(8);
      end
      begin
        repeat (60) @(negedge clk_csr);
        csr_write(drops_addr(ING, 8 * 13 + 2), 0);
        csr_write(drops_addr(EGR, 8 * 2 + 5), 0);
      end
    join
    csr_read(drops_addr(ING, 8 * 13 + 2), value);
    check(value > 0 && value < 700, $sformatf("ingress entry 106 restarted by its clear, %0d", value));
    csr_read(drops_addr(EGR, 8 * 2 + 5), value);
    check(value > 0 && value < 700, $sformatf("egress entry 21 restarted by its clear, %0d", value));

    // Give every counter its own count and read the odd ones, then clear all, count again on even entries and read all
    $display("PHASE every drop counter counted, read and cleared");
    csr_write(drops_addr(ING, 8 * 2 + 5), 0);
    csr_write(drops_addr(EGR, 8 * 13 + 2), 0);
    csr_write(drops_addr(ING, 8 * 13 + 2), 0);
    csr_write(drops_addr(EGR, 8 * 2 + 5), 0);
    for (int entry = 0; entry < 128; entry++) begin
      int ing_count;
      int egr_count;
      ing_count = entry % 3 + 1;
      egr_count = (entry + 1) % 4 + 1;
      for (int n = 0; n < 4; n++) begin
        if (n < ing_count || n < egr_count) begin
          send(n < ing_count, ing_desc(entry / 8, entry % 8, 3, 500), n < egr_count, egr_desc(entry / 8, entry % 8, 3, 500, 0), 0, 0, id);
        end
      end
    end
    idle(8);
    for (int entry = 1; entry < 128; entry += 2) begin
      csr_expect(drops_addr(ING, entry), entry % 3 + 1, $sformatf("ingress drop counter %0d", entry));
      csr_expect(drops_addr(EGR, entry), (entry + 1) % 4 + 1, $sformatf("egress drop counter %0d", entry));
    end
    for (int entry = 0; entry < 128; entry++) begin
      csr_write(drops_addr(ING, entry), 0);
      csr_write(drops_addr(EGR, entry), 0);
    end
    for (int entry = 0; entry < 128; entry += 2) send(1, ing_desc(entry / 8, entry % 8, 3, 500), 1, egr_desc(entry / 8, entry % 8, 3, 500, 0), 0, 0, id);
    idle(8);
    for (int entry = 0; entry < 128; entry++) begin
      csr_expect(drops_addr(ING, entry), 32'(1 - entry % 2), $sformatf("ingress drop counter %0d after clears", entry));
      csr_expect(drops_addr(EGR, entry), 32'(1 - entry % 2), $sformatf("egress drop counter %0d after clears", entry));
    end

    // Back-to-back drops on entry 0 and on an entry one index bit away, for every bit
    $display("PHASE back-to-back drops on entries one index bit apart");
    for (int round = 0; round < 4; round++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        int other;
        other = 1 << bit_index;
        send(1, ing_desc(0, 0, 3, 500), 1, egr_desc(0, 0, 3, 500, 0), 0, 0, id);
        send(1, ing_desc(other / 8, other % 8, 3, 500), 1, egr_desc(other / 8, other % 8, 3, 500, 0), 0, 0, id);
      end
    end
    idle(8);
    csr_expect(drops_addr(ING, 0), 29, "ingress entry 0 after 28 more drops");
    csr_expect(drops_addr(EGR, 0), 29, "egress entry 0 after 28 more drops");
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      csr_expect(drops_addr(ING, 1 << bit_index), (bit_index == 0) ? 4 : 5, $sformatf("ingress entry %0d after 4 more drops", 1 << bit_index));
      csr_expect(drops_addr(EGR, 1 << bit_index), (bit_index == 0) ? 4 : 5, $sformatf("egress entry %0d after 4 more drops", 1 << bit_index));
    end

    // Count one counter of each group to 2 and to 18
    // A wrong carry into a count bit flips that bit at every add, so an even number of adds hides it. The first drop after a clear loads 1 without the adder, so the counts read are 2 and 18.
    $display("PHASE counts of 2 and 18 on one counter of every group");

    // Clear one counter of each port, at a different priority and queue in each
    for (int port = 0; port < 16; port++) begin
      csr_write(drops_addr(ING, 8 * port + port % 8), 0);
      csr_write(drops_addr(EGR, 8 * port + 7 - port % 8), 0);
    end

    // Drop twice on each counter, one group after another
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 16; port++) send(1, ing_desc(port, port % 8, 3, 500), 1, egr_desc(port, 7 - port % 8, 3, 500, 0), 0, 0, id);
    end
    idle(8);
    for (int port = 0; port < 16; port++) begin
      csr_expect(drops_addr(ING, 8 * port + port % 8), 2, $sformatf("ingress drop counter of group %0d after 2 drops", port));
      csr_expect(drops_addr(EGR, 8 * port + 7 - port % 8), 2, $sformatf("egress drop counter of group %0d after 2 drops", port));
    end

    // Carry into bit 4 with 16 more drops
    for (int round = 0; round < 16; round++) begin
      for (int port = 0; port < 16; port++) send(1, ing_desc(port, port % 8, 3, 500), 1, egr_desc(port, 7 - port % 8, 3, 500, 0), 0, 0, id);
    end
    idle(8);
    for (int port = 0; port < 16; port++) begin
      csr_expect(drops_addr(ING, 8 * port + port % 8), 18, $sformatf("ingress drop counter of group %0d after 18 drops", port));
      csr_expect(drops_addr(EGR, 8 * port + 7 - port % 8), 18, $sformatf("egress drop counter of group %0d after 18 drops", port));
    end

    $display("PHASE status write-1-to-clear during events");
    fork
      begin
        for (int n = 0; n < 400; n++) send_deq(deq_desc(1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 300), id);
        idle(8);
      end
      begin
        repeat (10) @(negedge clk_csr);
        csr_write(ADDR_STATUS, 32'h04);
        csr_expect(ADDR_STATUS, 32'h04, "clamp bit stays set while clamps go on");
      end
    join
    csr_write(ADDR_STATUS, 32'h04);
    csr_expect(ADDR_STATUS, 0, "clamp bit cleared at rest");

    $display("PHASE profile and pool writes while traffic uses them");
    configure_workload();
    gen_deq_percent = 70;
    fork
      run_traffic(3000);
      begin
        repeat (10) begin
          int profile;
          profile = int'($urandom_range(0, 2));
          csr_write(ing_prof_addr(profile, int'($urandom_range(0, 3))), $urandom_range(0, 200));
          csr_write(ing_prof_addr(profile, 3), $urandom_range(3, 10));
          csr_write(egr_prof_addr(profile, int'($urandom_range(0, 3))), $urandom_range(0, 300));
          csr_write(pool_size_addr(int'($urandom_range(0, 1)), int'($urandom_range(0, 2))), $urandom_range(2000, 9000));
          csr_write(pool_reserve_addr(int'($urandom_range(0, 1)), int'($urandom_range(0, 2))), $urandom_range(0, 1500));
          csr_write(profile_index_addr(ING, int'($urandom_range(0, 127))), $urandom_range(0, 2));
          csr_write(profile_index_addr(EGR, int'($urandom_range(0, 127))), $urandom_range(0, 2));
          csr_write(port_limit_addr(int'($urandom_range(0, 1)), int'($urandom_range(0, 15))), $urandom_range(500, 6000));
        end
      end
    join

    // A minimum raised from 0 while one entry sends a cell every cycle
    $display("PHASE minimum raised under a stream of one-cell packets");
    drain(8000);
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    idle(4);
    csr_write(egr_prof_addr(1, 0), 1000);
    fork
      begin
        for (int n = 0; n < 300; n++) send(1, ing_desc(11, 6, 0, 200), 1, egr_desc(11, 5, 0, 200, n), 0, 0, id);
        idle(8);
      end
      begin
        repeat (15) @(negedge clk_csr);
        csr_write(ing_prof_addr(0, 0), 1000);
        csr_write(profile_index_addr(EGR, 8 * 11 + 5), 1);
      end
    join
    begin
      int changes [2];
      int last_bucket [2];
      for (int space = 0; space < 2; space++) begin
        changes[space] = 0;
        last_bucket[space] = 1;
      end
      for (longint n = id - 299; n <= id; n++) begin
        int bucket [2];
        bucket[ING] = dec_bucket(ing_log[int'(n % LOG)][7:0]);
        bucket[EGR] = dec_bucket(egr_log[int'(n % LOG)][7:0]);
        for (int space = 0; space < 2; space++) begin
          if (bucket[space] != last_bucket[space]) changes[space] = changes[space] + 1;
          last_bucket[space] = bucket[space];
        end
      end
      check(changes[ING] == 1 && last_bucket[ING] == 0, $sformatf("one change from shared to minimum, %0d changes", changes[ING]));
      check(changes[EGR] == 1 && last_bucket[EGR] == 0, $sformatf("one change of egress profile, %0d changes", changes[EGR]));
    end

    // Stop a stream of clamps at a range of offsets from a status clear, so that one lands on its edge
    $display("PHASE status clear against the last clamp of a stream");
    for (int trial = 0; trial < 24; trial++) begin
      int offset;
      offset = trial % 3;
      fork
        begin
          while (csr_req !== 1'b1) send_deq(ing_release(1, 1, 1, 0, 300), id);
          repeat (offset) send_deq(ing_release(1, 1, 1, 0, 300), id);
          idle(8);
        end
        begin
          repeat (3 + trial % 2) @(negedge clk_csr);
          csr_write(ADDR_STATUS, 32'h04);
        end
      join
      csr_read(ADDR_STATUS, value);
      $display("  trial %0d, %0d clamps after the request: STATUS %h", trial, offset, value);
      csr_write(ADDR_STATUS, 32'h04);
    end
    csr_expect(ADDR_STATUS, 0, "clamp bit cleared after the sweep");
  endtask

  // Counter and descriptor parity test

  task automatic test_parity();
    longint id;
    logic [63:0] word;
    logic [31:0] value;

    $display("PHASE flip on the ingress enqueue pair");
    csr_write(ADDR_ERR_INJECT, 32'h1);
    csr_expect(ADDR_ERR_INJECT, 32'h1, "ingress enqueue pair armed");
    spaced_ing(1, 0, 0, 100, id);
    expect_ing(id, 1, 0, 0, "the write that carries the flip is admitted");
    csr_expect(ADDR_ERR_INJECT, 0, "arm bit cleared when used");
    csr_expect(ADDR_STATUS, 0, "no event before the row is read again");
    spaced_ing(1, 0, 0, 100, id);
    expect_ing(id, 3, 2, 0, "enqueue reads the flipped row");
    csr_expect(ADDR_STATUS, 32'h1, "ingress parity bit");
    csr_expect(ADDR_ERR_INFO, 32'h8000_0008, "entry 8, ingress, enqueue side");
    csr_write(ADDR_STATUS, 32'h1);
    spaced_deq(ing_release(1, 0, 1, 0, 100));
    idle(4);
    csr_expect(ADDR_STATUS, 32'h1, "ingress parity bit from the release");
    csr_expect(ADDR_ERR_INFO, 32'h8000_0108, "entry 8, ingress, dequeue side");
    spaced_ing(1, 0, 0, 100, id);
    expect_ing(id, 3, 2, 0, "the entry keeps failing");
    csr_expect(drops_addr(ING, 8), 2, "parity drops are counted");
    csr_expect(pool_occ_addr(ING, 0), 1, "the failing release released nothing");

    // Within three cycles of a write the row is not read from the macro
    $display("PHASE flipped row forwarded at distance 3, read at distance 4");
    csr_write(ADDR_ERR_INJECT, 32'h1);
    send_ing(1, 1, 0, 100, id);
    idle(2);
    send_ing(1, 1, 0, 100, id);
    expect_ing(id, 1, 0, 0, "distance 3 uses the forwarded row");
    idle(8);
    spaced_ing(1, 1, 0, 100, id);
    expect_ing(id, 1, 0, 0, "the clean rewrite is read back");
    csr_write(ADDR_ERR_INJECT, 32'h1);
    send_ing(1, 2, 0, 100, id);
    idle(3);
    send_ing(1, 2, 0, 100, id);
    expect_ing(id, 3, 2, 0, "distance 4 reads the flipped row");
    idle(6);
    csr_expect(ADDR_ERR_INFO, 32'h8000_000A, "entry 10, ingress, enqueue side");
    csr_write(ADDR_STATUS, 32'h7F);

    $display("PHASE flip on the ingress dequeue pair");
    spaced_ing(2, 0, 0, 600, id);
    csr_write(ADDR_ERR_INJECT, 32'h2);
    spaced_deq(ing_release(2, 0, 1, 0, 100));
    csr_expect(ADDR_ERR_INJECT, 0, "dequeue pair arm used");
    spaced_ing(2, 0, 0, 100, id);
    expect_ing(id, 3, 2, 0, "enqueue reads the flipped dequeue row");
    csr_expect(ADDR_ERR_INFO, 32'h8000_0010, "entry 16, ingress, enqueue side");
    spaced_deq(ing_release(2, 0, 1, 0, 100));
    csr_expect(ADDR_ERR_INFO, 32'h8000_0110, "entry 16, ingress, dequeue side");
    csr_expect(ADDR_STATUS, 32'h1, "ingress parity bit only");
    csr_expect(pool_occ_addr(ING, 0), 7, "pool keeps the cells of the failing entries");
    csr_write(ADDR_STATUS, 32'h7F);

    $display("PHASE flip on the egress enqueue pair");
    csr_write(ADDR_ERR_INJECT, 32'h4);
    spaced_egr(3, 0, 0, 100, id);
    expect_egr(id, 1, 0, 0, "egress write that carries the flip");
    spaced_egr(3, 0, 0, 100, id);
    expect_egr(id, 3, 2, 0, "egress enqueue reads the flipped row");
    csr_expect(ADDR_STATUS, 32'h2, "egress parity bit");
    csr_expect(ADDR_ERR_INFO, 32'h8000_0098, "entry 24, egress, enqueue side");
    spaced_deq(egr_release(3, 0, 1, 0, 100));
    csr_expect(ADDR_ERR_INFO, 32'h8000_0198, "entry 24, egress, dequeue side");
    csr_expect(drops_addr(EGR, 24), 1, "egress parity drop counted");
    csr_write(ADDR_STATUS, 32'h7F);

    $display("PHASE flip on the egress dequeue pair");
    spaced_egr(4, 0, 0, 600, id);
    csr_write(ADDR_ERR_INJECT, 32'h8);
    spaced_deq(egr_release(4, 0, 1, 0, 100));
    spaced_egr(4, 0, 0, 100, id);
    expect_egr(id, 3, 2, 0, "egress enqueue reads the flipped dequeue row");
    csr_expect(ADDR_ERR_INFO, 32'h8000_00A0, "entry 32, egress, enqueue side");
    spaced_deq(egr_release(4, 0, 1, 0, 100));
    csr_expect(ADDR_ERR_INFO, 32'h8000_01A0, "entry 32, egress, dequeue side");
    csr_expect(ADDR_STATUS, 32'h2, "egress parity bit only");
    csr_expect(ADDR_ERR_INJECT, 0, "every arm used");
    csr_write(ADDR_STATUS, 32'h7F);

    // Arm while every cycle writes a row: exactly one entry of the rotation takes the flip
    $display("PHASE arm during a stream of enqueue and release row writes");
    for (int k = 0; k < 2; k++) begin
      int failing;
      fork
        begin
          for (int n = 0; n < 240; n++) begin
            if (k == 0) send_ing(12 + (n / 8) % 2, n % 8, 1, 100, id);
            else send(0, 0, 1, egr_desc(12 + (n / 8) % 2, n % 8, 1, 300, 0), 0, 0, id);
          end
          for (int n = 0; n < 150; n++) begin
            if (k == 0) send_deq(ing_release(12 + (n / 8) % 2, n % 8, 1, 1, 100), id);
            else send_deq(egr_release(12 + (n / 8) % 2, n % 8, 1, 1, 100), id);
          end
          idle(8);
        end
        begin
          repeat (12 + 45 * k) @(negedge clk_csr);
          csr_write(ADDR_ERR_INJECT, (k == 0) ? 32'h1 : 32'h8);
        end
      join
      failing = 0;
      for (int entry = 0; entry < 16; entry++) begin
        if (k == 0) spaced_ing(12 + entry / 8, entry % 8, 1, 100, id);
        else spaced_egr(12 + entry / 8, entry % 8, 1, 100, id);
        wait_until(id + 6);
        if (k == 0 && dec_reason(ing_log[int'(id % LOG)][7:0]) == 2) failing = failing + 1;
        if (k == 1 && dec_reason(egr_log[int'(id % LOG)][7:0]) == 2) failing = failing + 1;
      end
      check(failing == 1, $sformatf("one entry of the rotation fails after the arm, %0d fail", failing));
      csr_read(ADDR_ERR_INFO, value);
      csr_write(ADDR_STATUS, 32'h7F);
    end

    // Releases of zero cells still write the dequeue row, so they take an armed flip
    $display("PHASE zero-cell releases take an armed flip");
    csr_write(ADDR_ERR_INJECT, 32'h2);
    spaced_deq(ing_release(9, 1, 3, 0, 100));
    csr_expect(ADDR_ERR_INJECT, 0, "ingress dequeue arm used by a release from bucket 3");
    spaced_ing(9, 1, 0, 100, id);
    expect_ing(id, 3, 2, 0, "enqueue reads the dequeue row written by a zero-cell release");
    csr_write(ADDR_ERR_INJECT, 32'h8);
    spaced_deq(egr_release(9, 1, 2, 0, 100));
    csr_expect(ADDR_ERR_INJECT, 0, "egress dequeue arm used by a release from bucket 2");
    spaced_egr(9, 1, 0, 100, id);
    expect_egr(id, 3, 2, 0, "egress enqueue reads the dequeue row written by a zero-cell release");
    csr_expect(ADDR_STATUS, 32'h3, "parity bits of both spaces, no clamp");
    csr_write(ADDR_STATUS, 32'h7F);

    // Other entries are untouched
    spaced_ing(1, 3, 0, 100, id);
    expect_ing(id, 1, 0, 0, "a healthy ingress entry");
    spaced_egr(3, 1, 0, 100, id);
    expect_egr(id, 1, 0, 0, "a healthy egress entry");

    $display("PHASE descriptor parity on each stream");
    word = ing_desc(1, 4, 2, 300);
    word[63] = ~word[63];
    send(1, word, 0, 0, 0, 0, id);
    expect_ing(id, 3, 3, 0, "ingress descriptor with bad parity");
    word = egr_desc(3, 4, 1, 300, 5);
    word[40] = ~word[40];
    send(0, 0, 1, word, 0, 0, id);
    expect_egr(id, 3, 3, 0, "egress descriptor with a flipped flow tag bit");
    word = ing_release(1, 3, 1, 0, 100);
    word[50] = ~word[50];
    send_deq(word, id);
    idle(8);
    csr_expect(ADDR_STATUS, 32'h30 | 32'h40, "descriptor parity bits of the three streams");
    csr_expect(pool_occ_addr(ING, 0), 8, "the bad release released nothing");
    csr_expect(pool_occ_addr(ING, 2), 0, "the bad enqueue charged nothing");
    csr_expect(drops_addr(ING, 8 * 1 + 4), 0, "bad descriptors are not counted");
    csr_expect(drops_addr(EGR, 8 * 3 + 4), 0, "bad egress descriptors are not counted");
    csr_write(ADDR_STATUS, 32'h7F);

    // A clean rewrite three cycles after the flipped write, then one access d cycles after the rewrite:
    // the macro already holds the flip, so the row must come from the writes in flight.
    $display("PHASE forwarded rows over a flipped macro row");
    for (int space = 0; space < 2; space++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int distance = 1; distance <= 3; distance++) begin
          int port;
          logic [63:0] charge;
          logic [63:0] release_one;
          port = 5 + 2 * space + pair;
          charge = (space == ING) ? ing_desc(port, distance, 0, 2560) : egr_desc(port, distance, 0, 2560, 0);
          release_one = (space == ING) ? ing_release(port, distance, 1, 0, 100) : egr_release(port, distance, 1, 0, 100);
          send(space == ING, charge, space == EGR, charge, 0, 0, id);
          idle(6);
          csr_write(ADDR_ERR_INJECT, 32'(1 << (2 * space + pair)));
          if (pair == 0) begin
            send(space == ING, charge, space == EGR, charge, 0, 0, id);
            idle(2);
            send(space == ING, charge, space == EGR, charge, 0, 0, id);
          end else begin
            send_deq(release_one, id);
            idle(2);
            send_deq(release_one, id);
          end
          idle(distance - 1);
          send(space == ING, charge, space == EGR, charge, 1, release_one, id);
          if (space == ING) expect_ing(id, 1, 0, 0, $sformatf("enqueue %0d after a forwarded row, pair %0d", distance, pair));
          else expect_egr(id, 1, 0, 0, $sformatf("egress enqueue %0d after a forwarded row, pair %0d", distance, pair));
          idle(8);
          csr_expect(ADDR_STATUS, 0, $sformatf("no parity event on forwarded rows, space %0d pair %0d distance %0d", space, pair, distance));
        end
      end
    end
    csr_expect(ADDR_ERR_INJECT, 0, "the arms were used");

    $display("PHASE core reset heals the failing entries");
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    spaced_ing(1, 0, 0, 100, id);
    expect_ing(id, 1, 0, 0, "entry 8 after the reset");
    spaced_egr(3, 0, 0, 100, id);
    expect_egr(id, 1, 0, 0, "egress entry 24 after the reset");
    csr_expect(ADDR_ERR_INFO, 0, "error information cleared by the reset");

    $display("PHASE random traffic with bad descriptors");
    traffic_defaults();
    gen_deq_percent = 60;
    gen_bad_permille = 30;
    run_traffic(3000);
  endtask

  // Congestion point test

  task automatic test_congestion();
    longint id;
    longint ids [70];
    int total;

    $display("PHASE configure: QEQ 100, shift 0, a pool of 2^20 - 1 cells");
    set_egr_profile(1, 0, 10, 100, 0);
    set_pool(EGR, 0, 20'hFFFFF, 0);
    csr_write(profile_index_addr(EGR, 8 * 5 + 2), 1);
    idle(4);

    // 600 cells of countdown: the 60th 10-cell packet is sampled at Q = 600
    $display("PHASE first sample after 600 cells");
    for (int n = 0; n < 60; n++) begin
      send_egr(5, 2, 0, 2560, n, ids[n]);
      idle(5);
    end
    for (int n = 0; n < 59; n++) expect_egr(ids[n], 1, 0, 0, $sformatf("packet %0d not sampled", n));
    expect_egr(ids[59], 1, 0, 1, "packet 59 sampled");
    expect_record(ids[58], 0, 0, 0, 0, "no record before the sample");
    expect_record(ids[59], 1, 63, 500, 600, "Fb = -1700 saturates qfb at 63");

    // Interval 75: the 8th packet after is sampled at Q = 680
    for (int n = 0; n < 8; n++) begin
      send_egr(5, 2, 0, 2560, 100 + n, ids[n]);
      idle(5);
    end
    for (int n = 0; n < 7; n++) expect_egr(ids[n], 1, 0, 0, $sformatf("packet %0d of the 75-cell interval", n));
    expect_egr(ids[7], 1, 0, 1, "sample after 80 cells of a 75-cell interval");
    expect_record(ids[7], 1, 63, 580, 80, "Fb = -740");

    $display("PHASE quantization with CP_SHIFT 5 and 7");
    csr_write(egr_prof_addr(1, 3), 5);
    idle(4);
    for (int n = 0; n < 8; n++) begin
      send_egr(5, 2, 0, 2560, 200 + n, ids[n]);
      idle(5);
    end
    expect_egr(ids[7], 1, 0, 1, "sample at Q = 760");
    expect_record(ids[7], 1, 25, 660, 80, "Fb = -820 >> 5 = 25");
    for (int n = 0; n < 15; n++) begin
      send_egr(5, 2, 0, 2560, 300 + n, ids[n]);
      idle(5);
    end
    expect_egr(ids[13], 1, 0, 0, "no sample inside the 150-cell interval");
    expect_egr(ids[14], 1, 0, 1, "sample at Q = 910 after 150 cells");
    expect_record(ids[14], 1, 34, 810, 150, "Fb = -1110 >> 5 = 34");
    csr_write(egr_prof_addr(1, 3), 7);
    idle(4);
    for (int n = 0; n < 12; n++) begin
      send_egr(5, 2, 0, 2560, 400 + n, ids[n]);
      idle(5);
    end
    expect_egr(ids[11], 1, 0, 1, "sample at Q = 1030 after 120 cells");
    expect_record(ids[11], 1, 9, 930, 120, "Fb = -1170 >> 7 = 9");

    $display("PHASE positive feedback: sampled without a record");
    csr_write(egr_prof_addr(1, 2), 5000);
    idle(4);
    for (int n = 0; n < 30; n++) begin
      send_egr(5, 2, 0, 2560, 500 + n, ids[n]);
      idle(5);
    end
    expect_egr(ids[28], 1, 0, 0, "no sample inside the 300-cell interval");
    expect_egr(ids[29], 1, 0, 1, "sample at Q = 1330");
    expect_record(ids[29], 0, 0, 0, 0, "Fb = 3070 is positive, no record");

    $display("PHASE pending window with back-to-back packets");
    csr_write(egr_prof_addr(1, 2), 100);
    csr_write(egr_prof_addr(1, 3), 0);
    idle(4);
    begin
      longint base;
      for (int n = 0; n < 84; n++) begin
        send_egr(5, 2, 0, 2560, 600 + n, id);
        if (n == 0) base = id;
      end
      idle(10);

      // Samples at 59, then 4 pending and 8 counted packets to each next sample
      for (int n = 0; n < 84; n++) begin
        bit sampled;
        sampled = (n == 59 || n == 71 || n == 83);
        expect_egr(base + n, 1, 0, sampled, $sformatf("back-to-back packet %0d", n));
      end
      expect_record(base + 59, 1, 63, 1830, 600, "Fb = -3030 at Q = 1930");
      expect_record(base + 71, 1, 63, 1950, 120, "Q = 2050 after four pending packets");
      expect_record(base + 83, 1, 63, 2070, 120, "Q = 2170");
    end

    $display("PHASE dropped packets do not count down");
    set_egr_profile(2, 0, 10, 100, 0);
    csr_write(profile_index_addr(EGR, 8 * 6 + 1), 2);
    set_pool(EGR, 2, 0, 0);
    idle(4);
    for (int n = 0; n < 30; n++) begin
      send_egr(6, 1, 2, 2560, n, id);
      expect_egr(id, 3, 1, 0, "dropped in an empty pool");
    end
    set_pool(EGR, 2, 20'hFFFFF, 0);
    idle(4);
    for (int n = 0; n < 60; n++) begin
      send_egr(6, 1, 2, 2560, n, ids[n]);
      idle(5);
    end
    expect_egr(ids[58], 1, 0, 0, "59th admitted packet not sampled");
    expect_egr(ids[59], 1, 0, 1, "60th admitted packet sampled");

    $display("PHASE Qoff saturation over 32767 cells");
    csr_write(egr_prof_addr(1, 2), 0);
    idle(4);
    total = 2170;
    while (total < 33000) begin
      send_egr(5, 2, 0, 16383, total, id);
      total = total + 64;
    end
    idle(4);
    for (int n = 0; n < 8; n++) begin
      send_egr(5, 2, 0, 16383, n, ids[n]);
      idle(5);
    end
    // Spaced 64-cell packets under a 75-cell interval: every second one is sampled
    begin
      int found;
      found = 0;
      for (int n = 0; n < 8; n++) begin
        logic [64:0] seen;
        wait_until(ids[n] + 8);
        seen = cnm_log[int'(ids[n] % LOG)];
        if (seen[64]) begin
          check(seen[28:13] == 16'h7FFF, $sformatf("Qoff saturated, field %h", seen[28:13]));
          if (found > 0) check(seen[44:29] == 16'd128, $sformatf("Qdelta of two packets, field %h", seen[44:29]));
          check(seen[12:7] == 6'd63, "qfb 63");
          found = found + 1;
        end
      end
      check(found >= 3, $sformatf("records over 32767 cells, %0d found", found));
    end

    // From Qold near 140000 down to Q near 100000: Qdelta under -32768 while Fb stays negative
    $display("PHASE Qdelta saturation after a drain of 40000 cells");
    total = total + 8 * 64;
    while (total < 140000) begin
      send_egr(5, 2, 0, 16383, 0, id);
      total = total + 64;
    end
    idle(10);
    for (int n = 0; n < 625; n++) send_deq(egr_release(5, 2, 1, 0, 16383), id);
    total = total - 625 * 64;
    idle(6);
    begin
      int found;
      found = 0;
      for (int n = 0; n < 4; n++) begin
        logic [64:0] seen;
        send_egr(5, 2, 0, 16383, 0, id);
        idle(5);
        wait_until(id + 8);
        seen = cnm_log[int'(id % LOG)];
        if (seen[64] && found == 0) begin
          found = 1;
          check(seen[28:13] == 16'h7FFF, $sformatf("Qoff saturated high, field %h", seen[28:13]));
          check(seen[44:29] == 16'h8000, $sformatf("Qdelta saturated low, field %h", seen[44:29]));
        end
      end
      check(found == 1, "a record after the drain");
    end
    csr_expect(ADDR_STATUS, 0, "no event in the congestion cases");

    // Count every queue down to 24 cells, then sample the queues of each port in turn, starting at a
    // queue that differs from port to port and from round to round. Each sample reloads its own
    // countdown alone, so every 24-cell packet is sampled.
    $display("PHASE a sample reloads the countdown of its own queue only");
    for (int round = 0; round < 2; round++) begin
      longint sample_ids [128];
      core_reset_pulse(4);
      while (dut_dec_ready !== 1'b1) tick();
      set_pool(EGR, 0, 20'hFFFFF, 0);
      idle(4);
      for (int n = 0; n < 9; n++)
        for (int queue = 0; queue < 128; queue++) send_egr(queue / 8, queue % 8, 0, 16383, queue, id);
      idle(8);
      for (int turn = 0; turn < 8; turn++)
        for (int port = 0; port < 16; port++)
          send_egr(port, (port + 4 * round + turn) % 8, 0, 6144, turn, sample_ids[16 * turn + port]);
      for (int turn = 0; turn < 8; turn++)
        for (int port = 0; port < 16; port++)
          expect_egr(sample_ids[16 * turn + port], 1, 0, 1,
                     $sformatf("round %0d, port %0d queue %0d sampled at its turn %0d", round, port, (port + 4 * round + turn) % 8, turn));
    end
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
  endtask

  // Packets refused by one space test

  task automatic test_split();
    longint id;

    $display("PHASE ingress admits, egress refuses");
    set_pool(EGR, 2, 10, 0);
    set_pool(ING, 3, 10, 0);
    idle(4);
    send(1, ing_desc(3, 2, 0, 5000), 1, egr_desc(9, 2, 2, 5000, 1), 0, 0, id);
    expect_ing(id, 1, 0, 0, "ingress admits 20 cells");
    expect_egr(id, 3, 1, 0, "egress pool of 10 cells refuses 20");
    spaced_deq(deq_desc(1, 3, 2, 1, 0, 0, 9, 2, 3, 2, 5000));
    csr_expect(pool_occ_addr(ING, 0), 0, "ingress released");
    csr_expect(port_occ_addr(EGR, 9), 0, "egress untouched");
    csr_expect(drops_addr(EGR, 8 * 9 + 2), 1, "egress drop counted");

    $display("PHASE egress admits, ingress refuses");
    send(1, ing_desc(4, 1, 3, 5000), 1, egr_desc(10, 1, 0, 5000, 2), 0, 0, id);
    expect_ing(id, 3, 1, 0, "ingress pool of 10 cells refuses 20");
    expect_egr(id, 1, 0, 0, "egress admits 20 cells");
    csr_expect(pool_occ_addr(EGR, 0), 20, "egress holds 20 cells");
    spaced_deq(deq_desc(0, 4, 1, 3, 3, 1, 10, 1, 1, 0, 5000));
    csr_expect(pool_occ_addr(EGR, 0), 0, "egress released");
    csr_expect(port_occ_addr(ING, 4), 0, "ingress untouched");
    csr_expect(ADDR_STATUS, 0, "no clamp, no wrong release");

    // A release that names the wrong pool takes the cells from that pool, which stops at zero
    $display("PHASE release naming a pool other than the admitting one");
    set_pool(ING, 3, 8192, 0);
    idle(4);
    spaced_ing(5, 5, 0, 2560, id);
    expect_ing(id, 1, 0, 0, "10 cells to shared in pool 0");
    spaced_ing(5, 6, 3, 1280, id);
    expect_ing(id, 1, 0, 0, "5 cells to shared in pool 3");
    spaced_deq(ing_release(5, 5, 1, 3, 2560));
    csr_expect(pool_occ_addr(ING, 3), 0, "pool 3 stops at zero");
    csr_expect(pool_shared_addr(ING, 3), 0, "shared part of pool 3 stops at zero");
    csr_expect(pool_occ_addr(ING, 0), 10, "pool 0 keeps the cells");
    csr_expect(port_occ_addr(ING, 5), 5, "port 5 lost the 10 released cells");
    spaced_deq(ing_release(5, 6, 1, 0, 1280));
    csr_expect(pool_occ_addr(ING, 0), 5, "pool 0 after the second wrong release");
    spaced_deq(ing_release(5, 5, 1, 0, 2560));
    csr_expect(ADDR_STATUS, 32'h04, "the entry was already empty, so the release clamps");
    csr_write(ADDR_STATUS, 32'h04);
    core_reset_pulse(4);
    while (dut_dec_ready !== 1'b1) tick();
    idle(4);

    $display("PHASE random traffic with one space often refusing");
    set_pool(ING, 0, 3000, 500);
    set_pool(ING, 1, 900, 0);
    set_pool(EGR, 0, 1200, 100);
    set_pool(EGR, 1, 3000, 0);
    set_ing_profile(1, 8, 40, 16, 4);
    set_egr_profile(1, 8, 9, 104, 1);
    for (int e = 0; e < 128; e += 3) csr_write(profile_index_addr(ING, e), 1);
    for (int e = 0; e < 128; e += 5) csr_write(profile_index_addr(EGR, e), 1);
    traffic_defaults();
    for (int g = 0; g < 8; g++) begin
      gen_ing_pool[g] = g % 2;
      gen_egr_pool[g] = (g / 2) % 2;
    end
    gen_ing_only_percent = 5;
    gen_egr_only_percent = 5;
    gen_deq_percent = 55;
    gen_incast_port = 2;
    gen_incast_percent = 40;
    run_traffic(6000);
    drain(10000);
    expect_empty("after packets admitted by one space");
    csr_expect(ADDR_STATUS, 0, "no clamp after the split traffic");
  endtask

  // Random configuration, traffic and register accesses test

  task automatic test_random();
    logic [31:0] value;

    $display("PHASE random configuration");
    for (int k = 0; k < 4; k++) begin
      set_pool(ING, k, int'($urandom_range(200, 6000)), int'($urandom_range(0, 600)));
      set_pool(EGR, k, int'($urandom_range(200, 6000)), int'($urandom_range(0, 600)));
    end
    for (int p = 0; p < N_PROFILES; p++) begin
      set_ing_profile(p, int'($urandom_range(0, 40)), ($urandom_range(0, 1) == 1) ? int'($urandom_range(0, 200)) : 0,
                      int'($urandom_range(0, 64)), int'($urandom_range(0, 15)));
      set_egr_profile(p, int'($urandom_range(0, 40)), int'($urandom_range(0, 15)), int'($urandom_range(0, 400)),
                      int'($urandom_range(0, 7)));
    end
    for (int e = 0; e < 128; e++) begin
      if ($urandom_range(0, 3) == 0) csr_write(profile_index_addr(ING, e), $urandom_range(0, N_PROFILES - 1));
      if ($urandom_range(0, 3) == 0) csr_write(profile_index_addr(EGR, e), $urandom_range(0, N_PROFILES - 1));
    end
    for (int p = 0; p < 16; p++) begin
      csr_write(port_limit_addr(ING, p), $urandom_range(100, 3000));
      csr_write(port_limit_addr(EGR, p), $urandom_range(100, 3000));
    end

    $display("PHASE random traffic on a few entries, register accesses alongside");
    traffic_defaults();
    for (int p = 0; p < 16; p++) gen_ports[p] = ($urandom_range(0, 3) == 0);
    gen_ports[$urandom_range(0, 15)] = 1;
    for (int g = 0; g < 8; g++) begin
      gen_groups[g] = ($urandom_range(0, 2) == 0);
      gen_ing_pool[g] = int'($urandom_range(0, 3));
      gen_egr_pool[g] = int'($urandom_range(0, 3));
    end
    gen_groups[$urandom_range(0, 7)] = 1;
    gen_egr_port_count = int'($urandom_range(1, 4));
    for (int i = 0; i < gen_egr_port_count; i++) gen_egr_ports[i] = int'($urandom_range(0, 15));
    gen_enq_percent = int'($urandom_range(50, 100));
    gen_deq_percent = int'($urandom_range(30, 90));
    gen_length_mode = int'($urandom_range(0, 3));
    gen_ing_only_percent = 10;
    gen_egr_only_percent = 10;
    gen_stray_permille = 10;
    gen_bad_permille = 10;
    fork
      run_traffic(9000);
      begin
        repeat (60) begin
          logic [11:0] address;
          case ($urandom_range(0, 5))
            0: address = 12'h000 + 12'($urandom_range(0, 3));
            1: address = 12'h010 + 12'($urandom_range(0, 31));
            2: address = 12'h030 + 12'($urandom_range(0, 79));
            3: address = 12'h100 + 12'($urandom_range(0, 127));
            4: address = 12'h200 + 12'($urandom_range(0, 255));
            default: address = 12'h400 + 12'($urandom_range(0, 255));
          endcase
          if ($urandom_range(0, 3) == 0 && address != ADDR_ERR_INJECT) csr_write(address, $urandom);
          else csr_read(address, value);
        end
        csr_write(ADDR_ERR_INJECT, 32'($urandom_range(1, 15)));
      end
    join
    drain(10000);
  endtask

  // Main sequence

  initial begin
    errors = 0;
    checks = 0;
    mismatches = 0;
    max_mismatches = 1;
    compare_on = 0;
    traffic_stop = 0;
    buffered = 0;
    deq_pointer = 0;
    lossless_drops = 0;
    lossless_headroom = 0;
    ing_admits = 0;
    ing_admitted_cells = 0;
    ing_drops = 0;
    egr_admits = 0;
    egr_drops = 0;
    records = 0;
    window_first = -1;
    window_last = -2;
    window_ing_matched = 0;
    window_egr_matched = 0;
    noop_dequeues = 0;
    sent_cycles = 0;
    for (int e = 0; e < 128; e++) lossless[e] = 0;
    for (int i = 0; i < LOG; i++) begin
      pending_ing[i] = 0;
      pending_egr[i] = 0;
      ing_log[i] = 0;
      egr_log[i] = 0;
      cnm_log[i] = 0;
      sent_ienq[i] = 0;
      sent_eenq[i] = 0;
      sent_deq[i] = 0;
    end
    last_tick = 0;
    traffic_defaults();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_mismatches=%d", max_mismatches));
    void'($urandom(seed));
    $display("BENCH test %s seed %0d period %0.4f ns, N_PROFILES %0d", test_name, seed, period_ns, N_PROFILES);

    start_up();
    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "thresholds": test_thresholds();
      "pools": test_pools();
      "core_reset": test_core_reset();
      "csr_reset": test_csr_reset();
      "csr_reset_access": test_csr_reset_access();
      "registers": test_registers();
      "register_traffic": test_register_traffic();
      "parity": test_parity();
      "congestion": test_congestion();
      "split": test_split();
      "random": test_random();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    idle(20);

    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH %0d checks, %0d failed, %0d mismatches", checks, errors, mismatches);
    if (errors == 0 && mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail_now($sformatf("watchdog after %0.1f us of simulated time", limit_us));
  end

endmodule
