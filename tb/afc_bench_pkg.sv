// Testbench descriptors and register map

package afc_bench_pkg;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_ERR_INFO = 12'h002;
  localparam logic [11:0] ADDR_ERR_INJECT = 12'h003;
  localparam logic [11:0] ADDR_PAUSE = 12'h030;

  function automatic logic [11:0] pool_size_addr(input int space, input int pool);
    return 12'(12'h010 + 16 * space + 4 * pool);
  endfunction

  function automatic logic [11:0] pool_reserve_addr(input int space, input int pool);
    return 12'(12'h011 + 16 * space + 4 * pool);
  endfunction

  function automatic logic [11:0] pool_occ_addr(input int space, input int pool);
    return 12'(12'h012 + 16 * space + 4 * pool);
  endfunction

  function automatic logic [11:0] pool_shared_addr(input int space, input int pool);
    return 12'(12'h013 + 16 * space + 4 * pool);
  endfunction

  function automatic logic [11:0] port_limit_addr(input int space, input int port);
    return 12'(12'h040 + 16 * space + port);
  endfunction

  function automatic logic [11:0] port_occ_addr(input int space, input int port);
    return 12'(12'h060 + 16 * space + port);
  endfunction

  // Ingress profile fields: 0 MIN, 1 HEADROOM, 2 HYST, 3 ALPHA
  function automatic logic [11:0] ing_prof_addr(input int profile, input int field);
    return 12'(12'h100 + 4 * profile + field);
  endfunction

  // Egress profile fields: 0 MIN, 1 ALPHA, 2 QEQ, 3 CP_SHIFT
  function automatic logic [11:0] egr_prof_addr(input int profile, input int field);
    return 12'(12'h140 + 4 * profile + field);
  endfunction

  function automatic logic [11:0] profile_index_addr(input int space, input int entry);
    return 12'(12'h200 + 128 * space + entry);
  endfunction

  function automatic logic [11:0] drops_addr(input int space, input int entry);
    return 12'(12'h400 + 128 * space + entry);
  endfunction

  // Descriptor builders, even parity in bit 63
  function automatic logic [63:0] with_parity(input logic [63:0] word);
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic logic [63:0] ing_desc(input int port, input int group, input int pool, input int length);
    logic [63:0] word;
    word = 0;
    word[3:0] = 4'(port);
    word[6:4] = 3'(group);
    word[8:7] = 2'(pool);
    word[22:9] = 14'(length);
    return with_parity(word);
  endfunction

  function automatic logic [63:0] egr_desc(input int port, input int queue, input int pool, input int length, input int tag);
    logic [63:0] word;
    word = 0;
    word[3:0] = 4'(port);
    word[6:4] = 3'(queue);
    word[8:7] = 2'(pool);
    word[22:9] = 14'(length);
    word[41:23] = 19'(tag);
    return with_parity(word);
  endfunction

  function automatic logic [63:0] deq_desc(input bit ing_release, input int ing_port, input int ing_group,
                                           input int ing_bucket, input int ing_pool,
                                           input bit egr_release, input int egr_port, input int egr_queue,
                                           input int egr_bucket, input int egr_pool, input int length);
    logic [63:0] word;
    word = 0;
    word[0] = ing_release;
    word[4:1] = 4'(ing_port);
    word[7:5] = 3'(ing_group);
    word[9:8] = 2'(ing_bucket);
    word[11:10] = 2'(ing_pool);
    word[12] = egr_release;
    word[16:13] = 4'(egr_port);
    word[19:17] = 3'(egr_queue);
    word[21:20] = 2'(egr_bucket);
    word[23:22] = 2'(egr_pool);
    word[37:24] = 14'(length);
    return with_parity(word);
  endfunction

  function automatic logic [63:0] ing_release(input int port, input int group, input int bucket, input int pool, input int length);
    return deq_desc(1, port, group, bucket, pool, 0, 0, 0, 0, 0, length);
  endfunction

  function automatic logic [63:0] egr_release(input int port, input int queue, input int bucket, input int pool, input int length);
    return deq_desc(0, 0, 0, 0, 0, 1, port, queue, bucket, pool, length);
  endfunction

  function automatic int cells_of(input int length);
    return (length + 255) / 256;
  endfunction

  // Decision fields
  function automatic int dec_bucket(input logic [7:0] decision);
    return int'(decision[2:1]);
  endfunction

  function automatic int dec_reason(input logic [7:0] decision);
    return int'(decision[6:5]);
  endfunction

  function automatic logic [7:0] decision(input bit admit, input int bucket, input int pool, input int reason, input bit flag);
    return {flag, 2'(reason), 2'(pool), 2'(bucket), admit};
  endfunction

  // Pause vector bit of an ingress entry
  function automatic int pause_bit(input int port, input int group);
    return 16 * group + port;
  endfunction

endpackage
