package top_ref_pkg;

  // SIZES
  localparam int PARTS = 8;
  localparam int REQ_CREDITS = 8;
  localparam int CHK_CREDITS = 16;
  localparam int WALK_LIMIT = 16;
  localparam int LOG_DEPTH = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int MBIST_CYCLES = 2825;          // start sampled to bist_done
  localparam int HIT_LATENCY = 7;
  localparam int CREDIT_DELAY = 4;
  localparam int COMPLETION_DELAY = 8;
  localparam logic [31:0] ID_VALUE = 32'h4F435531;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CHG_PAGE_LO = 12'h010;
  localparam logic [11:0] REG_CHG_PAGE_HI = 12'h014;
  localparam logic [11:0] REG_CHG_CTRL = 12'h018;
  localparam logic [11:0] REG_LOG_HEAD_LO = 12'h020;
  localparam logic [11:0] REG_LOG_HEAD_HI = 12'h024;
  localparam logic [11:0] REG_LOG_POP = 12'h028;
  localparam logic [11:0] REG_LOG_STATUS = 12'h02C;
  localparam logic [11:0] REG_IRQ_EN = 12'h030;
  localparam logic [11:0] REG_BIST_CTRL = 12'h040;
  localparam logic [11:0] REG_BIST_STATUS = 12'h044;
  localparam logic [11:0] REG_KEY = 12'h100;

  // AHB RESULTS
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  // RUN STATE
  longint cyc;                                  // core edges since start
  longint fab_cyc;
  bit failed;
  bit trace;                                    // +trace prints every port event
  int unsigned rng_state = 32'h1234_5678;

  function automatic void bench_fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [127:0] rnd128();
    return {rnd(), rnd(), rnd(), rnd()};
  endfunction

  // FLIT FIELDS
  function automatic logic [39:0] flit_ppn(logic [127:0] flit);
    return flit[51:12];
  endfunction

  function automatic logic [3:0] flit_domain(logic [127:0] flit);
    return flit[55:52];
  endfunction

  function automatic logic [5:0] flit_key(logic [127:0] flit);
    return flit[61:56];
  endfunction

  function automatic logic [31:0] flit_serial(logic [127:0] flit);
    return flit[127:96];
  endfunction

  // SEC-DED (64,57)
  // The pure functions below stay out of line, because Verilator would otherwise copy them into
  // every caller and the bench build would grow past a few minutes.
  // Check bit i covers the data bits whose Hamming position has bit i set.
  function automatic logic [56:0] check_mask(int index);
    logic [56:0] mask;
    int k;
    mask = '0;
    k = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[k] = position[index];
        k++;
      end
    end
    return mask;
  endfunction

  localparam logic [56:0] CHECK_MASK_0 = check_mask(0);
  localparam logic [56:0] CHECK_MASK_1 = check_mask(1);
  localparam logic [56:0] CHECK_MASK_2 = check_mask(2);
  localparam logic [56:0] CHECK_MASK_3 = check_mask(3);
  localparam logic [56:0] CHECK_MASK_4 = check_mask(4);
  localparam logic [56:0] CHECK_MASK_5 = check_mask(5);

  function automatic logic [63:0] secded_encode(logic [56:0] data);
    /* verilator no_inline_task */
    logic [63:0] word;
    word[56:0] = data;
    word[57] = ^(data & CHECK_MASK_0);
    word[58] = ^(data & CHECK_MASK_1);
    word[59] = ^(data & CHECK_MASK_2);
    word[60] = ^(data & CHECK_MASK_3);
    word[61] = ^(data & CHECK_MASK_4);
    word[62] = ^(data & CHECK_MASK_5);
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic logic [63:0] make_entry(logic [39:0] ppn, logic [3:0] domain, logic [5:0] key,
                                             logic [1:0] state);
    /* verilator no_inline_task */
    return secded_encode({13'd0, state, key, domain, ppn[39:8]});
  endfunction

  // OWNERSHIP TABLE
  logic [63:0] owner_override [logic [39:0]];

  function automatic logic [31:0] page_hash(logic [39:0] ppn);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = ppn[31:0] ^ {ppn[39:32], 24'h0};
    h = h * 32'h9E37_79B1;
    h ^= h >> 15;
    return h;
  endfunction

  function automatic logic [3:0] key_domain(logic [5:0] key);
    /* verilator no_inline_task */
    return key[3:0] ^ 4'h6;
  endfunction

  // The default table uses keys 0 to 15 only, so a power-on load of sixteen keys allows its pages.
  function automatic logic [63:0] default_entry(logic [39:0] ppn);
    /* verilator no_inline_task */
    logic [31:0] h;
    logic [1:0] state;
    logic [5:0] key;
    h = page_hash(ppn);
    key = {2'b00, h[3:0]};
    if (h[9:6] == 4'd0)
      state = 2'b11;
    else if (h[9:6] < 4'd3)
      state = 2'b10;
    else
      state = 2'b01;
    return make_entry(ppn, key_domain(key), key, state);
  endfunction

  function automatic logic [63:0] table_entry(logic [39:0] ppn);
    if (owner_override.exists(ppn))
      return owner_override[ppn];
    return default_entry(ppn);
  endfunction

  function automatic void set_entry(logic [39:0] ppn, logic [3:0] domain, logic [5:0] key,
                                    logic [1:0] state);
    owner_override[ppn] = make_entry(ppn, domain, key, state);
  endfunction

  // KEY TABLE
  logic [4:0] key_table [64];

  function automatic logic [4:0] initial_key(int index);
    if (index < 16)
      return {1'b1, key_domain(6'(index))};
    return 5'd0;
  endfunction

  // CHECK RULE
  function automatic logic [1:0] expected_reason(logic [127:0] flit);
    logic [63:0] entry;
    logic [4:0] key_entry;
    logic [5:0] key;
    logic [3:0] domain;
    entry = table_entry(flit_ppn(flit));
    key = flit_key(flit);
    domain = flit_domain(flit);
    key_entry = key_table[key];
    if (entry[41:36] != key || !key_entry[4] || key_entry[3:0] != domain)
      return 2'd2;
    if (entry[35:32] != domain || entry[43:42] == 2'b11 || (entry[43:42] == 2'b10 && flit[62]))
      return 2'd1;
    return 2'd0;
  endfunction

  // SCOREBOARD
  typedef struct {
    logic [127:0] flit;
    longint capture;
    bit timed;
  } sent_t;

  sent_t pending [logic [34:0]];                // {partition, serial}
  int unsigned page_order [logic [42:0]][$];    // {partition, ppn}
  int pending_count [PARTS];
  longint out_count;
  int unsigned serial_next = 1;
  bit timing_window;

  // Expected log entries per partition, in the order of their denied flits.
  logic [63:0] denial_log [PARTS][$];
  int denial_total;

  function automatic logic [63:0] log_entry(int part, logic [127:0] flit, logic [1:0] reason);
    logic [63:0] entry;
    entry = '0;
    entry[39:0] = flit_ppn(flit);
    entry[43:40] = flit_domain(flit);
    entry[49:44] = flit_key(flit);
    entry[51:50] = reason;
    entry[54:52] = 3'(part);
    return entry;
  endfunction

  function automatic void record_sent(int part, logic [127:0] flit, longint capture);
    sent_t item;
    item.flit = flit;
    item.capture = capture;
    item.timed = timing_window;
    pending[{3'(part), flit_serial(flit)}] = item;
    page_order[{3'(part), flit_ppn(flit)}].push_back(flit_serial(flit));
    pending_count[part]++;
  endfunction

  function automatic logic [1:0] check_out(int part, logic [127:0] flit, logic [7:0] verdict,
                                           longint out_edge);
    logic [34:0] key;
    logic [42:0] page_key;
    logic [1:0] reason;
    sent_t item;
    key = {3'(part), flit_serial(flit)};
    page_key = {3'(part), flit_ppn(flit)};
    if (!pending.exists(key)) begin
      bench_fail($sformatf("partition %0d: flit serial %0d left but is not outstanding (lost reset, duplicate or invented)",
                           part, flit_serial(flit)));
      return 2'd0;
    end
    item = pending[key];
    if (item.flit !== flit)
      bench_fail($sformatf("partition %0d: flit serial %0d altered: sent %h got %h", part,
                           flit_serial(flit), item.flit, flit));
    if (page_order[page_key].size() == 0 || page_order[page_key][0] != flit_serial(flit))
      bench_fail($sformatf("partition %0d: page %h out of order, serial %0d left before serial %0d",
                           part, flit_ppn(flit), flit_serial(flit), page_order[page_key][0]));
    void'(page_order[page_key].pop_front());
    if (page_order[page_key].size() == 0)
      page_order.delete(page_key);
    pending.delete(key);
    pending_count[part]--;
    out_count++;
    reason = expected_reason(flit);
    if (verdict[1:0] !== reason)
      bench_fail($sformatf("partition %0d: page %h serial %0d verdict %0d, expected %0d (entry %h key %h)",
                           part, flit_ppn(flit), flit_serial(flit), verdict[1:0], reason,
                           table_entry(flit_ppn(flit)), key_table[flit_key(flit)]));
    if (reason != 0 && verdict[7:2] !== 6'd0)
      bench_fail($sformatf("partition %0d: denied flit carries tracker index %0d", part, verdict[7:2]));
    if (item.timed && out_edge - item.capture != HIT_LATENCY)
      bench_fail($sformatf("partition %0d: hit latency %0d cycles, expected %0d", part,
                           out_edge - item.capture, HIT_LATENCY));
    if (reason != 0) begin
      denial_log[part].push_back(log_entry(part, flit, reason));
      denial_total++;
    end
    return reason;
  endfunction

  // CHANGE STATE
  bit chg_active;
  bit chg_held;
  bit chg_releasing;
  logic [39:0] chg_ppn;
  int flush_count [PARTS];
  int flush_unacked [PARTS];

  // WALKER STATE
  longint walk_outstanding [logic [42:0]];      // {partition, ppn} -> accept cycle
  int walk_seen [logic [42:0]];
  int walk_total;
  bit walk_hold [logic [39:0]];
  int walk_pass [logic [39:0]];                 // responses let through before the page is held
  int walk_double_flip [logic [39:0]];          // responses still to be damaged
  int walk_order [$];                           // partition of each accepted walk, in order
  longint walk_accept_cycle [logic [42:0]];     // {partition, ppn} -> cycle of its last walk
  bit walk_order_on;
  int walk_single_flip_pct;
  int walk_ready_pct = 100;

  // MESH AND SLICE CONTROL
  logic [127:0] send_queue [PARTS][$];
  int mesh_credits [PARTS];
  int credits_since_reset [PARTS];
  int sent_since_reset [PARTS];
  longint first_credit_cycle [PARTS];
  int slice_occupancy [PARTS];
  bit slice_stall [PARTS];
  bit completion_hold [PARTS];
  bit completion_shuffle [PARTS];
  int flush_ack_delay = 5;
  int flush_ack_extra [PARTS];                  // per-partition skew of the acknowledge
  bit poke_after_reset;

  function automatic void clear_core_state();
    pending.delete();
    page_order.delete();
    walk_outstanding.delete();
    for (int p = 0; p < PARTS; p++) begin
      pending_count[p] = 0;
      send_queue[p].delete();
      denial_log[p].delete();
      flush_count[p] = 0;
      flush_unacked[p] = 0;
      credits_since_reset[p] = 0;
      sent_since_reset[p] = 0;
      first_credit_cycle[p] = -1;
    end
    for (int k = 0; k < 64; k++)
      key_table[k] = 5'd0;
    denial_total = 0;
    chg_active = 0;
    chg_held = 0;
    chg_releasing = 0;
  endfunction

endpackage
