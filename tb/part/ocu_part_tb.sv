module ocu_part_tb;
  import ocu_ref_pkg::*;

  // CLOCK AND RUN OPTIONS
  real period_ns = 0.8333;
  string test_name = "workload";
  int unsigned seed = 1;
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog = 60000;
  localparam real SHIFT_PERIOD_NS = 5.0;  // shift group clock

  // The shift run keeps the group clock whatever +period_ns says, because its power is signed off
  // at the shift mode's period.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "shift")
      period_ns = SHIFT_PERIOD_NS;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog)
      fail($sformatf("watchdog after %0d cycles", cycle));
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         req_valid;
  logic [127:0] req_flit;
  logic         req_credit;
  logic         chk_valid;
  logic [127:0] chk_flit;
  logic [7:0]   chk_verdict;
  logic         chk_credit;
  logic         chk_cpl_valid;
  logic [5:0]   chk_cpl_index;
  logic         flush_valid;
  logic [39:0]  flush_ppn;
  logic         flush_ack;
  logic         fill_req_valid;
  logic [39:0]  fill_req_ppn;
  logic [3:0]   fill_req_slot;
  logic         fill_req_credit;
  logic         fill_rsp_valid;
  logic [3:0]   fill_rsp_slot;
  logic [63:0]  fill_rsp_entry;
  logic         fill_rsp_stale;
  logic         fill_rsp_credit;
  logic         chg_valid = 1'b0;
  logic         chg_release = 1'b0;
  logic [39:0]  chg_ppn = '0;
  logic         chg_ack;
  logic         vio_valid;
  logic [55:0]  vio_record;
  logic         vio_credit;
  logic         vio_drop;
  logic         cfg_key_we = 1'b0;
  logic [5:0]   cfg_key_index = '0;
  logic [4:0]   cfg_key_data = '0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  // Stray pulses are ORed onto the model outputs to probe the cycles after reset.
  logic         stray_chk_credit = 1'b0;
  logic         stray_cpl_valid = 1'b0;
  logic         stray_flush_ack = 1'b0;
  logic         stray_fill_credit = 1'b0;
  logic         stray_vio_credit = 1'b0;
  logic         slice_chk_credit;
  logic         slice_cpl_valid;
  logic         slice_flush_ack;
  logic         fill_req_credit_model;
  logic         vio_credit_model = 1'b0;

  assign chk_credit = slice_chk_credit | stray_chk_credit;
  assign chk_cpl_valid = slice_cpl_valid | stray_cpl_valid;
  assign flush_ack = slice_flush_ack | stray_flush_ack;
  assign fill_req_credit = fill_req_credit_model | stray_fill_credit;
  assign vio_credit = vio_credit_model | stray_vio_credit;

  ocu_part dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req_valid       (req_valid),
    .req_flit        (req_flit),
    .req_credit      (req_credit),
    .chk_valid       (chk_valid),
    .chk_flit        (chk_flit),
    .chk_verdict     (chk_verdict),
    .chk_credit      (chk_credit),
    .chk_cpl_valid   (chk_cpl_valid),
    .chk_cpl_index   (chk_cpl_index),
    .flush_valid     (flush_valid),
    .flush_ppn       (flush_ppn),
    .flush_ack       (flush_ack),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ppn    (fill_req_ppn),
    .fill_req_slot   (fill_req_slot),
    .fill_req_credit (fill_req_credit),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_slot   (fill_rsp_slot),
    .fill_rsp_entry  (fill_rsp_entry),
    .fill_rsp_stale  (fill_rsp_stale),
    .fill_rsp_credit (fill_rsp_credit),
    .chg_valid       (chg_valid),
    .chg_release     (chg_release),
    .chg_ppn         (chg_ppn),
    .chg_ack         (chg_ack),
    .vio_valid       (vio_valid),
    .vio_record      (vio_record),
    .vio_credit      (vio_credit),
    .vio_drop        (vio_drop),
    .cfg_key_we      (cfg_key_we),
    .cfg_key_index   (cfg_key_index),
    .cfg_key_data    (cfg_key_data),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // Edges at which the partition samples a fill response and a release
  longint fill_sample_edge = 0;
  longint release_sample_edge = 0;

  always @(posedge clk) begin
    if (fill_rsp_valid)
      fill_sample_edge <= cycle;
    if (chg_valid && chg_release)
      release_sample_edge <= cycle;
  end

  // MODELS
  ocu_mesh_model #(.PART(0)) u_mesh (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_flit   (req_flit),
    .req_credit (req_credit)
  );

  ocu_slice_model #(.PART(0)) u_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .chk_valid     (chk_valid),
    .chk_flit      (chk_flit),
    .chk_verdict   (chk_verdict),
    .chk_credit    (slice_chk_credit),
    .chk_cpl_valid (slice_cpl_valid),
    .chk_cpl_index (chk_cpl_index),
    .flush_valid   (flush_valid),
    .flush_ppn     (flush_ppn),
    .flush_ack     (slice_flush_ack)
  );

  ocu_fill_model #(.PART(0)) u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ppn    (fill_req_ppn),
    .fill_req_slot   (fill_req_slot),
    .fill_req_credit (fill_req_credit_model),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_slot   (fill_rsp_slot),
    .fill_rsp_entry  (fill_rsp_entry),
    .fill_rsp_stale  (fill_rsp_stale),
    .fill_rsp_credit (fill_rsp_credit)
  );

  ocu_part_ref #(.PART(0)) u_ref (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_flit        (req_flit),
    .req_credit      (req_credit),
    .chk_valid       (chk_valid),
    .chk_flit        (chk_flit),
    .chk_verdict     (chk_verdict),
    .chk_credit      (chk_credit),
    .chk_cpl_valid   (chk_cpl_valid),
    .chk_cpl_index   (chk_cpl_index),
    .flush_valid     (flush_valid),
    .flush_ppn       (flush_ppn),
    .flush_ack       (flush_ack),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ppn    (fill_req_ppn),
    .fill_req_slot   (fill_req_slot),
    .fill_req_credit (fill_req_credit),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_slot   (fill_rsp_slot),
    .fill_rsp_credit (fill_rsp_credit),
    .chg_valid       (chg_valid),
    .chg_release     (chg_release),
    .chg_ppn         (chg_ppn),
    .chg_ack         (chg_ack),
    .vio_valid       (vio_valid),
    .vio_record      (vio_record),
    .vio_drop        (vio_drop),
    .cfg_key_we      (cfg_key_we),
    .cfg_key_index   (cfg_key_index),
    .cfg_key_data    (cfg_key_data),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // REPORT SINK
  // Plays the top's one-entry report register, which frees a credit two cycles after a report.
  int vio_credits = VIO_CREDITS;
  int vio_delay = 2;
  bit vio_hold = 0;
  longint vio_due[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      vio_credit_model <= 1'b0;
      vio_credits = VIO_CREDITS;
      vio_due.delete();
    end else begin
      if (vio_valid) begin
        if (vio_credits == 0)
          fail("violation report without a credit");
        vio_credits--;
        vio_due.push_back(cycle + vio_delay - 1);
      end
      vio_credit_model <= 1'b0;
      if (!vio_hold && vio_due.size() > 0 && vio_due[0] <= cycle) begin
        void'(vio_due.pop_front());
        vio_credit_model <= 1'b1;
        vio_credits++;
      end
    end
  end

  // TEST STATE
  ocu_owner_table owners;
  ocu_random random;
  logic [31:0] next_tag = 32'h0000_1000;
  int next_set = 0;

  task automatic fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // Stimulus changes a quarter period after the edge, so that no scheduler order between the
  // bench and a netlist can let a flop see it at the same edge.
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // PAGES AND REQUESTS
  // Tags are spread over all 32 bits, because compare faults hide in bits that small numbers never set.
  function automatic logic [39:0] fresh_page(int set);
    next_tag++;
    return make_page(next_tag * 32'h9E37_79B1 ^ seed, 8'(set));
  endfunction

  function automatic int fresh_set();
    next_set = (next_set + 37) % 256;
    return next_set;
  endfunction

  // Keys 0 to 47 are enabled for domain key mod 16, the rest disabled.
  function automatic void own(logic [39:0] ppn, logic [5:0] keyid, logic [1:0] state);
    owners.set(ppn, keyid[3:0], keyid, state);
  endfunction

  function automatic logic [127:0] send(logic [39:0] ppn, logic [3:0] domain, logic [5:0] keyid, logic write);
    return u_mesh.push(make_flit(ppn, domain, keyid, write, 12'(random.next())));
  endfunction

  function automatic logic [127:0] send_owner(logic [39:0] ppn, logic write = 0);
    entry_t entry;
    entry = owners.lookup(ppn);
    return send(ppn, entry.domain, entry.keyid, write);
  endfunction

  // RESET AND START-UP
  task automatic program_keys(int skip = -1);
    for (int k = 0; k < 64; k++) begin
      if (k == skip)
        continue;
      cfg_key_we <= 1'b1;
      cfg_key_index <= 6'(k);
      cfg_key_data <= (k < 48) ? {1'b1, 4'(k)} : {1'b0, 4'(k)};
      tick();
    end
    cfg_key_we <= 1'b0;
  endtask

  task automatic write_key(int index, logic enable, logic [3:0] domain);
    cfg_key_we <= 1'b1;
    cfg_key_index <= 6'(index);
    cfg_key_data <= {enable, domain};
    tick();
    cfg_key_we <= 1'b0;
  endtask

  task automatic enter_reset();
    rst_n <= 1'b0;
    chg_valid <= 1'b0;
    chg_release <= 1'b0;
    cfg_key_we <= 1'b0;
    bist_start <= 1'b0;
    tick(RESET_CYCLES);
  endtask

  task automatic wait_ready();
    int count = 0;
    while (!(u_ref.ready() && u_mesh.granted)) begin
      tick();
      count++;
      if (count > SWEEP_CYCLES + 200)
        fail("partition not ready after reset");
    end
  endtask

  // rst_n rises here, so the partition first samples it high at the next edge.
  task automatic start_up();
    enter_reset();
    rst_n <= 1'b1;
    tick(2);
    program_keys();
    wait_ready();
  endtask

  // QUIET
  function automatic bit quiet();
    return u_ref.outstanding() == 0 && u_mesh.idle() && u_slice.idle() && u_fill.idle()
      && vio_due.size() == 0 && vio_credits == VIO_CREDITS && u_ref.held_count() == 0;
  endfunction

  // Quiet must hold for 16 cycles, because queued reports reappear a few cycles after a credit returns.
  task automatic wait_quiet(int limit = 5000);
    int count = 0;
    int settled = 0;
    while (settled < 16) begin
      settled = quiet() ? settled + 1 : 0;
      tick();
      count++;
      if (count > limit)
        fail($sformatf("not quiet after %0d cycles: %0d flits out, mesh credits %0d queued %0d, slice held %0d, fill walks %0d credits %0d/%0d, report credits %0d, tracker %0d",
                       limit, u_ref.outstanding(), u_mesh.credits, u_mesh.waiting.size(), u_slice.held,
                       u_fill.walks.size(), u_fill.request_credits, u_fill.response_credits, vio_credits,
                       u_ref.held_count()));
    end
    u_ref.check_quiet();
  endtask

  task automatic expect_count(string what, longint seen, longint wanted);
    if (seen != wanted)
      fail($sformatf("%s: %0d, expected %0d", what, seen, wanted));
  endtask

  // OWNERSHIP CHANGE (THE TOP'S PART)
  task automatic block(logic [39:0] ppn);
    chg_valid <= 1'b1;
    chg_release <= 1'b0;
    chg_ppn <= ppn;
    u_fill.block(ppn);
    tick();
    chg_valid <= 1'b0;
  endtask

  task automatic release_page(logic [39:0] ppn);
    chg_valid <= 1'b1;
    chg_release <= 1'b1;
    chg_ppn <= ppn;
    tick();
    chg_valid <= 1'b0;
    chg_release <= 1'b0;
    u_fill.release_change();
  endtask

  task automatic wait_change_ack(int limit = 3000);
    int count = 0;
    while (!u_ref.change_acked) begin
      tick();
      count++;
      if (count > limit)
        fail("no chg_ack");
    end
  endtask

  task automatic wait_stale_walks();
    int count = 0;
    while (u_fill.stale_count() != 0) begin
      tick();
      count++;
      if (count > 2000)
        fail("stale walks never returned");
    end
  endtask

  task automatic ownership_change(logic [39:0] ppn, logic [5:0] keyid, logic [1:0] state);
    block(ppn);
    wait_change_ack();
    wait_stale_walks();
    own(ppn, keyid, state);
    release_page(ppn);
  endtask

  task automatic warm(logic [39:0] pages[$]);
    foreach (pages[i])
      void'(send_owner(pages[i]));
    wait_quiet();
  endtask

  task automatic wait_fills(int total, int limit = 500);
    int count = 0;
    while (u_ref.fills_total < total) begin
      tick();
      count++;
      if (count > limit)
        fail($sformatf("only %0d of %0d fill requests", u_ref.fills_total, total));
    end
  endtask

  function automatic void set_latency(int low, int high);
    u_fill.latency_min = low;
    u_fill.latency_max = high;
  endfunction

  // Pages of the steady hit stream, one per set with keys that allow them.
  task automatic make_hot_set(output logic [39:0] pages[$], input int count);
    pages.delete();
    for (int i = 0; i < count; i++) begin
      logic [39:0] page;
      page = fresh_page(i % 256);
      own(page, 6'(i % 48), (i % 8 == 5) ? STATE_RO : STATE_RW);
      pages.push_back(page);
    end
  endtask

  function automatic void stream_hits(logic [39:0] pages[$], int count, int write_percent = 25);
    for (int i = 0; i < count; i++) begin
      logic [39:0] page;
      page = pages[random.range(0, pages.size() - 1)];
      void'(send_owner(page, random.range(0, 99) < write_percent));
    end
  endfunction

  // TESTS

  // Steady all-hit window gives the throughput figure and checks the 7-cycle latency.
  task automatic test_workload();
    logic [39:0] hot[$];
    longint cycles;
    real rate;
    int fills_before;

    start_up();
    make_hot_set(hot, 128);
    warm(hot);

    fills_before = u_ref.fills_total;
    u_ref.exact_latency = 1;
    stream_hits(hot, 2500, 20);
    while (u_ref.checked < 200)
      tick();
    tick(20);
    u_ref.start_window();
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    tick(2100);
    rate = u_ref.stop_window(cycles);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    $display("FIGURE checks_per_cycle %0.3f", rate);
    $display("window %0d cycles, %0d checks", cycles, u_ref.measure_exits);
    expect_count("checks in the all-hit window", u_ref.measure_exits, cycles);
    wait_quiet();
    u_ref.exact_latency = 0;
    expect_count("fill requests during the hit stream", u_ref.fills_total, fills_before);
  endtask

  // R4: hits keep full rate while four walks and eight requests wait.
  task automatic test_walks_pending();
    logic [39:0] hot[$];
    longint cycles;
    real rate;

    start_up();
    make_hot_set(hot, 64);
    warm(hot);

    u_fill.hold = 1;
    for (int i = 0; i < 4; i++) begin
      logic [39:0] page;
      page = fresh_page(fresh_set());
      own(page, 6'(i + 20), STATE_RW);
      void'(send_owner(page));
      void'(send_owner(page, 1));
    end
    wait_fills(u_ref.fills_total + 4);
    tick(20);

    u_ref.exact_latency = 1;
    stream_hits(hot, 700);
    while (u_ref.checked < 64 + 100)
      tick();
    u_ref.start_window();
    tick(500);
    rate = u_ref.stop_window(cycles);
    $display("hits with four walks pending: %0.3f per cycle", rate);
    expect_count("checks with four walks pending", u_ref.measure_exits, cycles);
    while (u_mesh.waiting.size() > 0)
      tick();
    tick(20);
    u_ref.exact_latency = 0;
    expect_count("requests still waiting for walks", u_ref.outstanding(), 8);
    u_fill.hold = 0;
    wait_quiet();
  endtask

  // R1: a fill lands while requests to its page stand in every stage.
  task automatic fill_race(int offset, bit change_after);
    logic [39:0] page;
    logic [39:0] neighbor;
    int set;

    set = fresh_set();
    page = fresh_page(set);
    neighbor = fresh_page(set);
    own(page, 6'(offset + 2), STATE_RW);
    own(neighbor, 6'(offset + 3), STATE_RO);
    void'(send_owner(neighbor));
    wait_quiet();

    set_latency(2, 2);
    u_fill.hold = 1;
    void'(send_owner(page));
    while (u_ref.fills_for(page) == 0)
      tick();
    for (int i = 0; i < 16; i++) begin
      void'(send_owner(page, i % 4 == 1));
      if (i % 3 == 2)
        void'(send_owner(neighbor, i % 2));
    end
    tick(offset + 1);
    u_fill.allow = 1;
    wait_quiet();
    u_fill.hold = 0;
    expect_count("fill requests for a raced page", u_ref.fills_for(page), 1);
    void'(send_owner(page));
    void'(send_owner(neighbor));
    wait_quiet();
    expect_count("fill requests for a raced page once settled", u_ref.fills_for(page), 1);
    expect_count("fill requests for its neighbour", u_ref.fills_for(neighbor), 1);

    // A page left in two ways would survive the invalidate.
    if (change_after) begin
      set_latency(10, 40);
      ownership_change(page, 6'(offset + 30), STATE_RW);
      void'(send(page, 4'(offset + 2), 6'(offset + 2), 0));
      void'(send_owner(page));
      void'(send_owner(neighbor));
      wait_quiet();
      expect_count("fill requests after the change", u_ref.fills_for(page), 2);
    end
  endtask

  // S5: a same-set write lands between two replays of one page.
  task automatic replay_race(int offset, int waiters);
    logic [39:0] page;
    logic [39:0] other;
    int set;

    set = fresh_set();
    page = fresh_page(set);
    other = fresh_page(set);
    own(page, 6'(offset + 10), STATE_RW);
    own(other, 6'(offset + 11), STATE_RW);
    set_latency(2, 2);
    u_fill.hold = 1;
    void'(send_owner(page));
    void'(send_owner(other));
    for (int i = 1; i < waiters; i++)
      void'(send_owner(page, i % 2));
    void'(send_owner(other, 1));
    while (u_ref.fills_for(page) == 0 || u_ref.fills_for(other) == 0)
      tick();
    tick(12);
    u_fill.allow = 1;
    tick(offset + 1);
    u_fill.allow = u_fill.allow + 1;
    wait_quiet();
    u_fill.hold = 0;
    void'(send_owner(page));
    void'(send_owner(other));
    wait_quiet();
    expect_count("fill requests for the first page", u_ref.fills_for(page), 1);
    expect_count("fill requests for the second page", u_ref.fills_for(other), 1);
  endtask

  // Two fills into one set at every spacing must land in different ways.
  task automatic fill_pair_sweep();
    set_latency(2, 2);
    for (int spacing = 0; spacing < 10; spacing++) begin
      for (int filled = 0; filled < 3; filled++) begin
        logic [39:0] pages[$];
        int set;
        set = fresh_set();
        pages.delete();
        for (int i = 0; i < filled + 2; i++) begin
          pages.push_back(fresh_page(set));
          own(pages[i], 6'(i + spacing + 1), STATE_RW);
        end
        for (int i = 0; i < filled; i++)
          void'(send_owner(pages[i]));
        wait_quiet();
        u_fill.hold = 1;
        void'(send_owner(pages[filled]));
        void'(send_owner(pages[filled + 1]));
        while (u_ref.fills_for(pages[filled + 1]) == 0)
          tick();
        tick(4);
        u_fill.allow = 1;
        tick(spacing);
        u_fill.allow = u_fill.allow + 1;
        wait_quiet();
        u_fill.hold = 0;
        foreach (pages[i])
          void'(send_owner(pages[i]));
        wait_quiet();
        foreach (pages[i])
          expect_count("fill requests for a page of a doubly filled set", u_ref.fills_for(pages[i]), 1);
      end
    end
    set_latency(10, 40);
  endtask

  // Six pages of one set, probed one at a time, must miss as one of the four counter starts predicts.
  task automatic replacement_probe();
    logic [39:0] pages[6];
    int ways[4][4];
    int counter[4];
    bit alive[4];
    int order[12] = '{0, 1, 2, 3, 4, 0, 1, 2, 3, 5, 4, 0};
    int set;

    set = fresh_set();
    for (int i = 0; i < 6; i++) begin
      pages[i] = fresh_page(set);
      own(pages[i], 6'(i + 40), STATE_RW);
    end
    for (int c = 0; c < 4; c++) begin
      alive[c] = 1;
      counter[c] = c;
      for (int w = 0; w < 4; w++)
        ways[c][w] = -1;
    end

    foreach (order[n]) begin
      int fills_before;
      bit missed;
      fills_before = u_ref.fills_for(pages[order[n]]);
      void'(send_owner(pages[order[n]]));
      wait_quiet();
      missed = u_ref.fills_for(pages[order[n]]) != fills_before;
      for (int c = 0; c < 4; c++) begin
        bit present;
        int victim;
        present = 0;
        for (int w = 0; w < 4; w++)
          if (ways[c][w] == order[n])
            present = 1;
        if (present == missed)
          alive[c] = 0;
        if (!present) begin
          victim = -1;
          for (int w = 3; w >= 0; w--)
            if (ways[c][w] == -1)
              victim = w;
          if (victim == -1) begin
            victim = counter[c];
            counter[c] = (counter[c] + 1) % 4;
          end
          ways[c][victim] = order[n];
        end
      end
      if (!(alive[0] || alive[1] || alive[2] || alive[3]))
        fail($sformatf("probe %0d of page %0d: hit/miss pattern fits no replacement counter", n, order[n]));
    end
  endtask

  task automatic random_traffic(int count, int pages_per_set, int sets, int change_every);
    logic [39:0] pages[$];
    for (int s = 0; s < sets; s++) begin
      int set;
      set = fresh_set();
      for (int p = 0; p < pages_per_set; p++) begin
        logic [39:0] page;
        page = fresh_page(set);
        if (random.range(0, 3) != 0)
          own(page, 6'(random.range(0, 47)), (random.range(0, 5) == 0) ? STATE_RO : STATE_RW);
        if (random.range(0, 7) == 0)
          u_fill.inject(page, 64'd1 << random.range(0, 63));
        if (random.range(0, 9) == 0)
          u_fill.forced_stale[page] = 1;
        pages.push_back(page);
      end
    end
    set_latency(10, 40);
    for (int i = 0; i < count; i++) begin
      logic [39:0] page;
      page = pages[random.range(0, pages.size() - 1)];
      if (random.range(0, 9) == 0)
        void'(send(page, 4'(random.next()), 6'(random.next()), random.next() % 2));
      else
        void'(send_owner(page, random.range(0, 3) == 0));
      if (change_every > 0 && i % change_every == change_every - 1) begin
        u_mesh.gap = random.range(0, 2);
        tick(random.range(0, 60));
        ownership_change(pages[random.range(0, pages.size() - 1)], 6'(random.range(0, 47)),
                         (random.range(0, 3) == 0) ? STATE_RO : STATE_RW);
      end
    end
    wait_quiet(20000);
    u_mesh.gap = 0;
  endtask

  // M1: a fill lands or is dropped while a replay of its page, sent back by another fill's write,
  // is in flight.
  task automatic test_inflight_trigger();
    start_up();
    for (int variant = 0; variant < 3 * 6 * 13; variant++) begin
      int kind;
      int stale;
      int early;
      int late;
      kind = variant % 3;
      stale = (kind != 0);
      early = (variant / 3) % 6;
      late = variant / 18;
      begin
        logic [39:0] filler;
        logic [39:0] page;
        logic [39:0] other;
        int set;
        set = fresh_set();
        page = fresh_page(set);
        other = fresh_page(set);
        own(page, 6'(late + 1), STATE_RW);
        own(other, 6'(early + 20), STATE_RW);
        set_latency(2, 2);
        u_fill.hold = 1;
        if (stale)
          u_fill.forced_stale[page] = 1;
        void'(send_owner(other));

        // A filler page moves the later request of the page into another slot
        if (kind == 2) begin
          filler = fresh_page(fresh_set());
          own(filler, 6'd30, STATE_RW);
          void'(send_owner(filler));
          while (u_ref.fills_for(filler) == 0)
            tick();
        end
        void'(send_owner(page));
        while (u_ref.fills_for(page) == 0 || u_ref.fills_for(other) == 0)
          tick();
        tick(4);
        u_fill.allow = (kind == 2) ? 2 : 1;
        tick(early);
        void'(send_owner(page, 1));
        tick(late);
        u_fill.allow = u_fill.allow + 1 + stale;
        wait_quiet();
        u_fill.hold = 0;
        void'(send_owner(page));
        void'(send_owner(other));
        wait_quiet();
        expect_count("fill requests for the page", u_ref.fills_for(page), 1 + stale);
        expect_count("fill requests for the other page", u_ref.fills_for(other), 1);
      end
    end
  endtask

  // Replays of one page leave in arrival order even when younger requests took lower slots.
  task automatic age_order();
    int counts[8] = '{1, 2, 3, 4, 6, 7, 9, 12};
    set_latency(2, 2);
    foreach (counts[n]) begin
      logic [39:0] page;
      int fills;
      int count;
      count = counts[n];
      fills = u_ref.fills_total;
      u_fill.hold = 1;
      for (int i = 0; i < count; i++) begin
        logic [39:0] first;
        first = fresh_page(fresh_set());
        own(first, 6'(i + 1), STATE_RW);
        void'(send_owner(first));
      end
      page = fresh_page(fresh_set());
      own(page, 6'd9, STATE_RW);
      void'(send_owner(page));
      wait_fills(fills + count + 1);
      u_fill.allow = count;
      while (u_ref.outstanding() > 1)
        tick();
      for (int i = 0; i < count + 1; i++)
        void'(send_owner(page, i % 2));
      tick(20);
      u_fill.allow = 1;
      wait_quiet();
      u_fill.hold = 0;
    end
    set_latency(10, 40);
  endtask

  // M2: a stale fill is dropped in the cycles around the release of its page.
  task automatic dropped_at_release();
    for (int offset = 0; offset < 15; offset++) begin
      logic [39:0] page;
      page = fresh_page(fresh_set());
      own(page, 6'd1, STATE_RW);
      set_latency(2, 2);
      u_fill.hold_stale = 1;
      void'(send_owner(page));
      while (u_ref.fills_for(page) == 0)
        tick();
      block(page);
      wait_change_ack();
      own(page, 6'd2, STATE_RW);
      u_fill.hold_stale = 0;
      tick(offset);
      release_page(page);
      void'(send(page, 4'd1, 6'd1, 0));
      void'(send_owner(page));
      wait_quiet();
      expect_count("fill requests for a page released around its dropped fill", u_ref.fills_for(page), 2);
    end
  endtask

  // M3: a fill answered just before the block hazards twice and must not be written after the release.
  task automatic fill_across_change();
    int release_delays[3] = '{0, 3, 5};
    for (int variant = 0; variant < 7 * 5 * 3; variant++) begin
      logic [39:0] page;
      logic [39:0] broken;
      int set;
      int early;
      int late;
      set = fresh_set();
      page = fresh_page(set);
      broken = fresh_page(set);
      own(page, 6'd3, STATE_RW);
      own(broken, 6'd4, STATE_RW);
      early = 6 + variant % 7;
      late = 1 + (variant / 7) % 5;
      set_latency(2, 2);
      u_fill.hold = 1;
      u_fill.inject(broken, 64'h0000_0000_0100_0001);
      void'(send_owner(broken));
      void'(send_owner(page));
      while (u_ref.fills_for(page) == 0)
        tick();
      tick(2);
      u_fill.allow = 1;
      tick(early);
      u_fill.allow = u_fill.allow + 1;
      tick(1);
      block(page);
      tick(late);
      u_fill.allow = u_fill.allow + 1;
      wait_change_ack();
      own(page, 6'd5, STATE_RW);
      tick(release_delays[variant / 35]);
      release_page(page);
      u_fill.hold = 0;
      void'(send(page, 4'd3, 6'd3, 0));
      void'(send_owner(page));
      void'(send_owner(broken));
      wait_quiet();
      expect_count("fill requests for a page changed across its fill", u_ref.fills_for(page), 2);
    end
    set_latency(10, 40);
  endtask

  // A block of another page lands as a fill response arrives, and that fill is still written. Two
  // fills answered back to back fill both entries of the response queue, so the block meets each.
  task automatic fill_beside_block();
    for (int offset = -4; offset < 8; offset++) begin
      logic [39:0] page;
      logic [39:0] second;
      logic [39:0] other;
      page = fresh_page(fresh_set());
      second = fresh_page(fresh_set());
      other = fresh_page(fresh_set());
      own(page, 6'd3, STATE_RW);
      own(second, 6'd5, STATE_RW);
      own(other, 6'd4, STATE_RW);
      set_latency(2, 2);
      u_fill.hold = 1;
      void'(send_owner(page));
      void'(send_owner(second));
      while (u_ref.fills_for(second) == 0)
        tick();
      tick(4);
      if (offset >= 0) begin
        u_fill.allow = 2;
        tick(offset);
        block(other);
      end else begin
        block(other);
        tick(-offset - 1);
        u_fill.allow = 2;
      end
      wait_change_ack();
      release_page(other);
      u_fill.hold = 0;
      void'(send_owner(page));
      void'(send_owner(second));
      wait_quiet();
      expect_count("fill requests for a page whose fill met the block of another page", u_ref.fills_for(page), 1);
      expect_count("fill requests for the second fill beside the block", u_ref.fills_for(second), 1);
    end
    set_latency(10, 40);
  endtask

  // A fill that the top failed to mark stale, answered with the old entry while its page is blocked,
  // is sampled at each of the last 12 edges before the release. It must be dropped, and the two
  // requests that wait for it must miss after the release and leave with the new entry's verdict.
  task automatic unmarked_fill_before_release();
    for (int offset = 1; offset <= 12; offset++) begin
      logic [39:0] page;
      page = fresh_page(fresh_set());
      own(page, 6'd6, STATE_RW);
      u_fill.unmarked[page] = 1;
      set_latency(2, 2);
      u_fill.hold = 1;
      void'(send_owner(page));
      void'(send_owner(page, 1));
      while (u_ref.fills_for(page) == 0)
        tick();
      tick(4);
      block(page);
      wait_change_ack();
      own(page, 6'd7, STATE_RO);

      // The model answers at the edge after allow is set, and the partition samples the answer at
      // the next one. The release set after tick(offset + 1) is sampled offset edges after it.
      u_fill.allow = 1;
      tick(offset + 1);
      release_page(page);
      if (release_sample_edge - fill_sample_edge != offset)
        fail($sformatf("fill sampled %0d edges before the release, not %0d",
                       release_sample_edge - fill_sample_edge, offset));
      u_fill.hold = 0;
      wait_quiet();
      expect_count($sformatf("fill requests for a page whose unmarked fill came %0d edges before the release", offset),
                   u_ref.fills_for(page), 2);
    end
    set_latency(10, 40);
  endtask

  task automatic test_change_races();
    start_up();
    dropped_at_release();
    fill_across_change();
    fill_beside_block();
    unmarked_fill_before_release();
  endtask

  // Misses arrive every cycle and the top takes few fill requests, so the miss buffer stays full
  // and new misses keep taking the low slots. With the oldest pending slot sending first, a flit
  // sees at most the fill requests of the 14 slots and 7 ingress entries ahead of it, its own, and
  // the few that go out while its own fill is answered. It must leave before 2 x 14 have gone out.
  task automatic fill_order_under_load();
    logic [39:0] pages[$];

    for (int i = 0; i < 300; i++) begin
      pages.push_back(fresh_page(fresh_set()));
      own(pages[i], 6'(i % 48), STATE_RW);
    end
    u_fill.take_per_mille = 20;
    set_latency(5, 5);
    u_slice.credit_delay = 2;
    u_slice.completion_delay = 2;
    u_ref.fill_wait_limit = 2 * MISS_SLOTS;
    u_ref.fill_wait_worst = 0;

    repeat (1200) begin
      if (u_mesh.waiting.size() < 2)
        void'(send_owner(pages[random.range(0, pages.size() - 1)], random.range(0, 3) == 0));
      tick();
    end
    u_ref.check_fill_waiting();
    $display("fill requests seen by one flit under load: worst %0d, limit %0d",
             u_ref.fill_wait_worst, u_ref.fill_wait_limit);

    // Drain
    u_ref.fill_wait_limit = 0;
    u_fill.take_per_mille = 1000;
    set_latency(10, 40);
    u_slice.credit_delay = 4;
    u_slice.completion_delay = 8;
    wait_quiet();
    u_fill.take_per_mille = 0;
  endtask

  // R1, S5: misses, fills and replays, the replacement order, random traffic, and fill order under load.
  task automatic test_fills();
    start_up();
    for (int offset = 0; offset < 12; offset++)
      fill_race(offset, offset % 3 == 0);
    for (int offset = 0; offset < 9; offset++)
      replay_race(offset, 2 + offset % 3);
    age_order();
    fill_pair_sweep();
    replacement_probe();
    random_traffic(1200, 6, 8, 0);
    fill_order_under_load();
  endtask

  // Each tracker entry must hold its page until its completion, whatever is allocated after it.
  task automatic tracker_page_sweep(logic [39:0] hot[$]);
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      logic [39:0] page;
      int followers;
      page = fresh_page(fresh_set());
      own(page, 6'(index % 48), STATE_RW);
      void'(send_owner(page));
      wait_quiet();
      u_slice.completion_hold = 1;
      for (int i = 0; i < index; i++)
        void'(send_owner(hot[i % hot.size()]));
      void'(send_owner(page));
      followers = (TRACKER_ENTRIES - 1 - index < 3) ? TRACKER_ENTRIES - 1 - index : 3;
      for (int i = 0; i < followers; i++)
        void'(send_owner(hot[(index + i) % hot.size()]));
      while (u_ref.outstanding() > 0 || u_mesh.waiting.size() > 0)
        tick();
      block(page);
      tick(20);
      if (u_ref.flush_seen)
        fail($sformatf("flush while tracker index %0d held the page", index));
      u_slice.completion_hold = 0;
      wait_change_ack();
      release_page(page);
      wait_quiet();
    end
  endtask

  // R2, S3: the change protocol with fills in every state.
  task automatic test_change();
    logic [39:0] page;
    logic [39:0] hot[$];
    logic [39:0] first;
    logic [39:0] second;

    start_up();
    make_hot_set(hot, 32);
    warm(hot);

    // Drain, flush, invalidate with traffic on both sides of the change
    page = fresh_page(fresh_set());
    own(page, 6'd1, STATE_RW);
    void'(send_owner(page));
    wait_quiet();
    u_slice.completion_delay = 30;
    u_slice.flush_delay = 12;
    for (int i = 0; i < 12; i++) begin
      void'(send_owner(page, i % 2));
      void'(send_owner(hot[i]));
    end
    tick(10);
    block(page);
    for (int i = 0; i < 10; i++) begin
      void'(send(page, 4'd1, 6'd1, 0));
      void'(send(page, 4'd2, 6'd2, 1));
    end
    wait_change_ack();
    if (u_ref.pending_for(page) < 20)
      fail("requests to the page left during its change");
    wait_stale_walks();
    own(page, 6'd2, STATE_RW);
    for (int i = 0; i < 10; i++) begin
      void'(send(page, 4'd1, 6'd1, 0));
      void'(send(page, 4'd2, 6'd2, 0));
    end
    tick(6);
    release_page(page);
    wait_quiet();
    expect_count("fill requests after the release", u_ref.fills_for(page), 2);
    u_slice.completion_delay = 8;
    u_slice.flush_delay = 3;

    // Stale fill dropped during the change
    set_latency(30, 40);
    page = fresh_page(fresh_set());
    own(page, 6'd4, STATE_RW);
    void'(send_owner(page));
    void'(send_owner(page));
    while (u_ref.fills_for(page) == 0)
      tick();
    block(page);
    wait_change_ack();
    wait_stale_walks();
    own(page, 6'd5, STATE_RW);
    release_page(page);
    void'(send_owner(page));
    wait_quiet();
    expect_count("fill requests around a stale fill", u_ref.fills_for(page), 2);

    // R2: the stale fill comes back after the release and must replay its waiters
    page = fresh_page(fresh_set());
    own(page, 6'd6, STATE_RW);
    u_fill.hold_stale = 1;
    void'(send_owner(page));
    void'(send_owner(page, 1));
    while (u_ref.fills_for(page) == 0)
      tick();
    block(page);
    wait_change_ack();
    own(page, 6'd7, STATE_RW);
    release_page(page);
    void'(send_owner(page));
    tick(30);
    expect_count("walks held past the release", u_fill.stale_count(), 1);
    u_fill.hold_stale = 0;
    wait_quiet();
    expect_count("fill requests after a late stale fill", u_ref.fills_for(page), 2);

    // S3: a fill request for the page still queued in the partition at the block
    set_latency(10, 20);
    u_fill.credit_hold = 1;
    first = fresh_page(fresh_set());
    second = fresh_page(fresh_set());
    page = fresh_page(fresh_set());
    own(first, 6'd8, STATE_RW);
    own(second, 6'd9, STATE_RW);
    own(page, 6'd10, STATE_RW);
    void'(send_owner(first));
    void'(send_owner(second));
    void'(send_owner(page));
    tick(30);
    expect_count("fill requests sent without credits back", u_ref.fills_for(page), 0);
    block(page);
    tick(80);
    if (u_ref.change_acked)
      fail("chg_ack while a fill request for the page was still queued");
    u_fill.credit_hold = 0;
    wait_change_ack();
    expect_count("queued fill request sent before chg_ack", u_ref.fills_for(page), 1);
    wait_stale_walks();
    own(page, 6'd11, STATE_RW);
    release_page(page);
    wait_quiet();
    expect_count("fill requests for the queued page", u_ref.fills_for(page), 2);

    // A fill that the top failed to mark stale must still be dropped
    set_latency(40, 40);
    page = fresh_page(fresh_set());
    own(page, 6'd12, STATE_RW);
    u_fill.unmarked[page] = 1;
    void'(send_owner(page));
    while (u_ref.fills_for(page) == 0)
      tick();
    block(page);
    wait_change_ack();
    while (u_fill.walks.size() > 0)
      tick();
    tick(10);
    own(page, 6'd13, STATE_RW);
    release_page(page);
    wait_quiet();
    expect_count("fill requests around an unmarked fill", u_ref.fills_for(page), 2);

    tracker_page_sweep(hot);

    // Change on a page nobody uses, then changes under random traffic
    set_latency(10, 40);
    page = fresh_page(fresh_set());
    ownership_change(page, 6'd14, STATE_RW);
    random_traffic(900, 4, 6, 150);
  endtask

  // Reading scrubbed pages among hits must cost no issue slot, since no scrub is left to do.
  task automatic check_clean(logic [39:0] pages[$], logic [39:0] hot[$]);
    longint cycles;
    u_ref.start_window();
    for (int i = 0; i < 40; i++) begin
      void'(send_owner(hot[i % hot.size()]));
      void'(send_owner(pages[i % pages.size()]));
    end
    wait_quiet();
    void'(u_ref.stop_window(cycles));
    expect_count("issue gaps reading scrubbed pages", u_ref.window_gaps(), 0);
  endtask

  // R3: single-bit errors, double-bit errors, and a correctable error on a page under change.
  task automatic test_ecc();
    logic [39:0] single[$];
    logic [39:0] hot[$];
    longint gaps[2];
    int pairs[8][2] = '{'{0, 1}, '{5, 40}, '{31, 63}, '{57, 58}, '{62, 63}, '{42, 43}, '{2, 60}, '{20, 33}};

    start_up();
    make_hot_set(hot, 64);
    warm(hot);
    set_latency(10, 20);

    // Corrected in the verdict, every bit position
    for (int position = 0; position < 64; position++) begin
      logic [39:0] page;
      page = fresh_page(fresh_set());
      own(page, 6'(position % 48), (position % 3 == 2) ? STATE_RO : STATE_RW);
      u_fill.inject(page, 64'd1 << position);
      single.push_back(page);
      void'(send_owner(page));
      void'(send_owner(page, 1));
      void'(send(page, 4'(position + 2), 6'(position % 48), 0));
    end
    wait_quiet();
    foreach (single[i])
      void'(send_owner(single[i], 1));
    wait_quiet();
    foreach (single[i]) begin
      expect_count($sformatf("fill requests with bit %0d flipped", i), u_ref.fills_for(single[i]), 1);
      expect_count("ECC reports for a correctable error", u_ref.ecc_reports_for(single[i]), 0);
    end

    // Reads one at a time finish any scrub dropped from a full queue, then every word must be clean
    foreach (single[i]) begin
      void'(send_owner(single[i]));
      wait_quiet();
    end
    check_clean(single, hot);

    // Two corrected reads close together queue two scrubs, and each costs one issue slot and one write
    set_latency(2, 2);
    for (int n = 0; n < 8; n++) begin
      longint pair_gaps[2];
      for (int variant = 0; variant < 2; variant++) begin
        logic [39:0] pair[$];
        longint cycles;
        pair.delete();
        u_fill.hold = 1;
        for (int i = 0; i < 2; i++) begin
          logic [39:0] page;
          page = fresh_page(128 + 16 * i + 2 * n + variant);
          own(page, 6'(n + i + 5), STATE_RW);
          if (variant == 1)
            u_fill.inject(page, 64'd1 << random.range(0, 63));
          pair.push_back(page);
          void'(send_owner(page));
        end
        while (u_ref.fills_for(pair[1]) == 0)
          tick();
        tick(4);
        u_ref.start_window();
        stream_hits(hot, 60, 0);
        tick(20);
        u_fill.allow = 1;
        tick(n % 4);
        u_fill.allow = u_fill.allow + 1;
        wait_quiet();
        u_fill.hold = 0;
        void'(u_ref.stop_window(cycles));
        pair_gaps[variant] = u_ref.window_gaps();
        check_clean(pair, hot);
      end
      expect_count("issue gaps added by two scrubs", pair_gaps[1] - pair_gaps[0], 4);
    end

    // A scrub pending while an invalidate issues must still be written
    for (int offset = 0; offset < 16; offset++) begin
      logic [39:0] target;
      logic [39:0] page;
      logic [39:0] pages[$];
      target = fresh_page(fresh_set());
      page = fresh_page(fresh_set());
      own(target, 6'd12, STATE_RW);
      own(page, 6'd13, STATE_RW);
      void'(send_owner(target));
      wait_quiet();
      u_fill.inject(page, 64'd1 << (offset * 4 + 2));
      u_fill.hold = 1;
      void'(send_owner(page));
      while (u_ref.fills_for(page) == 0)
        tick();
      tick(4);
      u_slice.flush_delay = 2;
      u_fill.allow = 1;
      tick(offset);
      block(target);
      wait_change_ack();
      release_page(target);
      wait_quiet();
      u_fill.hold = 0;
      u_slice.flush_delay = 3;
      pages.delete();
      pages.push_back(page);
      check_clean(pages, hot);
    end
    set_latency(10, 20);

    // Uncorrectable errors
    for (int n = 0; n < 24; n++) begin
      logic [39:0] page;
      logic [39:0] neighbor;
      int first;
      int second;
      int set;
      if (n < 8) begin
        first = pairs[n][0];
        second = pairs[n][1];
      end else begin
        first = random.range(0, 63);
        second = (first + random.range(1, 63)) % 64;
      end
      set = fresh_set();
      neighbor = fresh_page(set);
      page = fresh_page(set);
      own(neighbor, 6'(n + 20), STATE_RW);
      own(page, 6'(n % 16 + 30), STATE_RW);
      if (n % 2 == 1) begin
        void'(send_owner(neighbor));
        wait_quiet();
      end
      u_fill.inject(page, (64'd1 << first) | (64'd1 << second));
      void'(send_owner(page));
      wait_quiet();
      expect_count($sformatf("fill requests with bits %0d and %0d flipped", first, second), u_ref.fills_for(page), 2);
      expect_count("ECC reports after a double-bit error", u_ref.ecc_reports_for(page), 1);
      void'(send_owner(page));
      void'(send_owner(neighbor));
      wait_quiet();
      expect_count("fill requests once repaired", u_ref.fills_for(page), 2);
    end

    // A correctable error costs a scrub, which takes one more issue slot and one write
    for (int variant = 0; variant < 2; variant++) begin
      logic [39:0] page;
      logic [39:0] neighbor;
      longint cycles;
      neighbor = fresh_page(200 + variant);
      page = fresh_page(200 + variant);
      own(neighbor, 6'd40, STATE_RW);
      own(page, 6'd41, STATE_RW);
      void'(send_owner(neighbor));
      wait_quiet();
      if (variant == 1)
        u_fill.inject(page, 64'd1 << 17);
      set_latency(2, 2);
      u_fill.hold = 1;
      void'(send_owner(page));
      while (u_ref.fills_for(page) == 0)
        tick();
      tick(10);
      u_ref.start_window();
      stream_hits(hot, 60, 0);
      tick(20);
      u_fill.allow = 1;
      wait_quiet();
      u_fill.hold = 0;
      void'(u_ref.stop_window(cycles));
      gaps[variant] = u_ref.window_gaps();
      void'(send_owner(neighbor));
      wait_quiet();
      expect_count("fill requests for the neighbour of a scrubbed page", u_ref.fills_for(neighbor), 1);
      set_latency(10, 20);
      ownership_change(page, 6'd42, STATE_RW);
      void'(send(page, 4'd9, 6'd41, 0));
      void'(send_owner(page));
      wait_quiet();
    end
    $display("issue gaps around a fill: %0d clean, %0d with a corrected error", gaps[0], gaps[1]);
    expect_count("issue gaps added by one scrub", gaps[1] - gaps[0], 2);

    // The uncorrectable way must be cleared, or a later miss in the set finds it
    begin
      logic [39:0] first;
      logic [39:0] broken;
      logic [39:0] late;
      int set;
      set = fresh_set();
      first = fresh_page(set);
      broken = fresh_page(set);
      late = fresh_page(set);
      own(first, 6'd43, STATE_RW);
      own(broken, 6'd44, STATE_RW);
      own(late, 6'd45, STATE_RW);
      void'(send_owner(first));
      wait_quiet();
      set_latency(2, 2);
      u_fill.hold = 1;
      u_fill.inject(broken, 64'h0000_0100_0000_0004);
      void'(send_owner(broken));
      while (u_ref.fills_for(broken) == 0)
        tick();
      u_fill.allow = 1;
      while (u_ref.fills_for(broken) < 2)
        tick();
      tick(20);
      ownership_change(first, 6'd46, STATE_RW);
      u_fill.allow = 1;
      wait_quiet();
      u_fill.hold = 0;
      void'(send_owner(late));
      void'(send_owner(broken));
      wait_quiet();
      expect_count("ECC reports for a page missing in a scrubbed set", u_ref.ecc_reports_for(late), 0);
      expect_count("ECC reports for the broken page", u_ref.ecc_reports_for(broken), 1);
      expect_count("fill requests for the broken page", u_ref.fills_for(broken), 2);
      set_latency(10, 20);
    end

    // Block at each point of the fill, read and scrub
    for (int offset = 0; offset < 16; offset++) begin
      logic [39:0] page;
      page = fresh_page(fresh_set());
      own(page, 6'd3, STATE_RW);
      u_fill.inject(page, 64'd1 << (offset * 3 + 1));
      set_latency(2, 2);
      u_fill.hold = 1;
      void'(send(page, 4'd4, 6'd4, 0));
      if (offset >= 8)
        void'(send(page, 4'd5, 6'd5, 0));
      while (u_ref.fills_for(page) == 0)
        tick();
      tick(4);
      u_fill.allow = 1;
      tick(offset);
      for (int i = 0; i < offset % 4; i++)
        void'(send(page, 4'd4, 6'd4, 1));
      block(page);
      wait_change_ack();
      u_fill.hold = 0;
      wait_stale_walks();
      own(page, 6'd4, STATE_RW);
      release_page(page);
      void'(send(page, 4'd4, 6'd4, 0));
      void'(send(page, 4'd3, 6'd3, 0));
      wait_quiet();
    end
    set_latency(10, 40);
  endtask

  // R5: denial reasons, the report queue, and a key remap with the page cached.
  task automatic test_deny();
    logic [39:0] plain;
    logic [39:0] other_domain;
    logic [39:0] no_access;
    logic [39:0] read_only;
    logic [39:0] disabled_key;
    logic [39:0] cached;
    logic [39:0] uncached;
    int reports_before;
    int drops_before;
    int denied_before;

    start_up();
    plain = fresh_page(fresh_set());
    other_domain = fresh_page(fresh_set());
    no_access = fresh_page(fresh_set());
    read_only = fresh_page(fresh_set());
    disabled_key = fresh_page(fresh_set());
    own(plain, 6'd7, STATE_RW);
    owners.set(other_domain, 4'd5, 6'd7, STATE_RW);
    own(no_access, 6'd7, STATE_NONE);
    own(read_only, 6'd7, STATE_RO);
    owners.set(disabled_key, 4'd2, 6'd50, STATE_RW);

    // Each rule on cached pages, spaced so that no report is dropped
    warm('{plain, other_domain, no_access, read_only, disabled_key});
    denied_before = u_ref.denied_count;
    u_mesh.gap = 5;
    for (int round = 0; round < 3; round++) begin
      void'(send(plain, 4'd7, 6'd7, 0));
      void'(send(plain, 4'd7, 6'd8, 0));
      void'(send(plain, 4'd3, 6'd7, 1));
      void'(send(disabled_key, 4'd2, 6'd50, 0));
      void'(send(other_domain, 4'd7, 6'd7, 0));
      void'(send(other_domain, 4'd3, 6'd7, 0));
      void'(send(other_domain, 4'd5, 6'd5, 0));
      void'(send(no_access, 4'd7, 6'd7, 0));
      void'(send(read_only, 4'd7, 6'd7, 1));
      void'(send(read_only, 4'd7, 6'd7, 0));
      void'(send(plain, 4'd7, 6'd7, 1));
    end
    wait_quiet();
    expect_count("vio_drop pulses with reports spaced", u_ref.drops, 0);
    expect_count("denied flits", u_ref.denied_count - denied_before, 24);

    // With the report credit held, one report leaves, four wait and the rest are dropped.
    reports_before = u_ref.reports;
    drops_before = u_ref.drops;
    vio_hold = 1;
    for (int i = 0; i < 10; i++)
      void'(send(plain, 4'd7, 6'(i + 11), 0));
    while (u_ref.outstanding() > 0 || u_mesh.waiting.size() > 0)
      tick();
    tick(20);
    expect_count("reports sent with the credit held", u_ref.reports - reports_before, 1);
    expect_count("reports dropped with the credit held", u_ref.drops - drops_before, 5);
    vio_hold = 0;
    wait_quiet();
    expect_count("reports after the credit returns", u_ref.reports - reports_before, 5);

    // Back-to-back denials with the credit loop running
    u_mesh.gap = 0;
    for (int i = 0; i < 40; i++)
      void'(send(no_access, 4'd7, 6'd7, i % 2));
    wait_quiet();

    // Remap key 9 from domain 3 to 5 with one page cached and one not
    cached = fresh_page(fresh_set());
    uncached = fresh_page(fresh_set());
    owners.set(cached, 4'd3, 6'd9, STATE_RW);
    owners.set(uncached, 4'd3, 6'd9, STATE_RW);
    write_key(9, 1'b1, 4'd3);
    tick(12);
    void'(send(cached, 4'd3, 6'd9, 0));
    wait_quiet();
    tick(12);
    write_key(9, 1'b1, 4'd5);
    tick(12);
    u_mesh.gap = 4;
    void'(send(cached, 4'd3, 6'd9, 0));
    void'(send(uncached, 4'd3, 6'd9, 0));
    void'(send(cached, 4'd5, 6'd9, 1));
    void'(send(uncached, 4'd5, 6'd9, 1));
    wait_quiet();
    tick(12);
    write_key(9, 1'b0, 4'd3);
    tick(12);
    void'(send(cached, 4'd3, 6'd9, 0));
    void'(send(uncached, 4'd3, 6'd9, 0));
    wait_quiet();
    u_mesh.gap = 0;
    expect_count("fill requests for the cached page", u_ref.fills_for(cached), 1);
    expect_count("fill requests for the uncached page", u_ref.fills_for(uncached), 1);
  endtask

  // EXACT LIMITS
  task automatic check_egress_credits(logic [39:0] hot[$]);
    int received;
    u_slice.credit_hold = 1;
    received = u_slice.received;
    stream_hits(hot, 24, 0);
    while (u_mesh.waiting.size() > 0)
      tick();
    tick(60);
    expect_count("flits sent on 16 egress credits", u_slice.received - received, CHK_CREDITS);
    u_slice.credit_hold = 0;
    wait_quiet();
  endtask

  task automatic check_tracker_full(logic [39:0] hot[$]);
    int allowed;
    u_slice.completion_hold = 1;
    allowed = u_ref.allowed_count;
    stream_hits(hot, 60, 0);
    tick(150);
    expect_count("allowed flits with completions held", u_ref.allowed_count - allowed, TRACKER_ENTRIES);
    expect_count("tracker entries in use", u_ref.held_count(), TRACKER_ENTRIES);
    u_slice.completion_hold = 0;
    wait_quiet();
  endtask

  // A full miss buffer stops issue, then the ingress buffer fills and credits stop.
  task automatic check_miss_buffer_full();
    int fills;
    u_fill.hold = 1;
    fills = u_ref.fills_total;
    for (int i = 0; i < 30; i++) begin
      logic [39:0] page;
      page = fresh_page(fresh_set());
      own(page, 6'(i % 48), STATE_RW);
      void'(send_owner(page));
    end
    tick(100);
    expect_count("fill requests with the miss buffer full", u_ref.fills_total - fills, MISS_SLOTS);
    expect_count("flits held in the mesh", u_mesh.waiting.size(), 30 - MISS_SLOTS - REQ_CREDITS);
    expect_count("ingress credits with the buffer full", u_mesh.credits, 0);
    u_fill.hold = 0;
    wait_quiet();
  endtask

  task automatic check_fill_credits();
    int fills;
    u_fill.credit_hold = 1;
    fills = u_ref.fills_total;
    for (int i = 0; i < 4; i++)
      void'(send_owner(fresh_page(fresh_set())));
    tick(60);
    expect_count("fill requests on the fill credits", u_ref.fills_total - fills, FILL_REQ_CREDITS);
    u_fill.credit_hold = 0;
    wait_quiet();
  endtask

  task automatic check_report_credit(logic [39:0] hot[$]);
    int reports_before;
    vio_hold = 1;
    reports_before = u_ref.reports;
    u_mesh.gap = 4;
    for (int i = 0; i < 3; i++)
      void'(send(hot[i], 4'hF, 6'd63, 0));
    tick(60);
    expect_count("reports on the report credit", u_ref.reports - reports_before, VIO_CREDITS);
    vio_hold = 0;
    u_mesh.gap = 0;
    wait_quiet();
  endtask

  // S6: seven egress credits carry a full pipeline and no more.
  task automatic test_credits();
    logic [39:0] hot[$];
    int received;

    start_up();
    make_hot_set(hot, 64);
    for (int i = 0; i < 64; i++)
      own(hot[i], 6'(i % 48), STATE_RW);
    warm(hot);
    check_egress_credits(hot);

    u_slice.credit_hold = 1;
    received = u_slice.received;
    stream_hits(hot, 9, 0);
    while (u_slice.received - received < 9)
      tick();
    tick(30);
    u_ref.exact_latency = 1;
    stream_hits(hot, 20, 0);
    while (u_slice.received - received < 16)
      tick();
    u_ref.exact_latency = 0;
    tick(40);
    expect_count("flits sent on 7 egress credits", u_slice.received - received, 16);
    u_slice.credit_hold = 0;
    wait_quiet();

    // A slice that returns credits slowly
    u_slice.credit_delay = 30;
    stream_hits(hot, 120);
    wait_quiet();
    u_slice.credit_delay = 4;

    check_tracker_full(hot);
    check_miss_buffer_full();
    check_fill_credits();
    check_report_credit(hot);
  endtask

  // R6, R8: reset in traffic and in a change, strays after reset, exact limits after reset.
  task automatic test_resets();
    logic [39:0] hot[$];
    logic [39:0] page;
    logic [39:0] stray_page;
    logic [39:0] accepted_page;
    logic [39:0] probe;
    int fills;

    // R8: an access on every port in the first two cycles after reset, which must be ignored
    stray_page = fresh_page(fresh_set());
    accepted_page = fresh_page(fresh_set());
    enter_reset();
    rst_n <= 1'b1;
    stray_chk_credit <= 1'b1;
    stray_cpl_valid <= 1'b1;
    stray_flush_ack <= 1'b1;
    stray_fill_credit <= 1'b1;
    stray_vio_credit <= 1'b1;
    chg_valid <= 1'b1;
    chg_ppn <= stray_page;
    cfg_key_we <= 1'b1;
    cfg_key_index <= 6'd60;
    cfg_key_data <= 5'h1C;
    bist_start <= 1'b1;
    tick(2);
    stray_chk_credit <= 1'b0;
    stray_cpl_valid <= 1'b0;
    stray_flush_ack <= 1'b0;
    stray_fill_credit <= 1'b0;
    stray_vio_credit <= 1'b0;
    chg_valid <= 1'b0;
    cfg_key_we <= 1'b0;
    bist_start <= 1'b0;
    block(accepted_page);
    program_keys(60);
    wait_ready();
    wait_change_ack();
    release_page(accepted_page);
    probe = fresh_page(fresh_set());
    owners.set(probe, 4'hC, 6'd60, STATE_RW);
    void'(send(probe, 4'hC, 6'd60, 0));
    probe = fresh_page(fresh_set());
    owners.set(probe, 4'hF, 6'd60, STATE_RW);
    void'(send(probe, 4'hF, 6'd60, 0));
    wait_quiet();

    // Exact limits prove that the strays were ignored
    make_hot_set(hot, 48);
    for (int i = 0; i < 48; i++)
      own(hot[i], 6'(i), STATE_RW);
    warm(hot);
    check_egress_credits(hot);
    check_fill_credits();
    check_report_credit(hot);

    // Reset in mid-traffic at a random cycle, then every cached page must miss
    for (int n = 0; n < 2; n++) begin
      stream_hits(hot, 100);
      for (int i = 0; i < 60; i++)
        void'(send_owner(fresh_page(fresh_set()), i % 2));
      u_slice.completion_delay = 20;
      tick(random.range(5, 150));
      enter_reset();
      u_slice.completion_delay = 8;
      rst_n <= 1'b1;
      tick(2);
      program_keys(n == 0 ? 45 : -1);
      wait_ready();
      if (n == 0) begin
        probe = fresh_page(fresh_set());
        owners.set(probe, 4'hD, 6'd45, STATE_RW);
        void'(send(probe, 4'hD, 6'd45, 0));
        probe = fresh_page(fresh_set());
        owners.set(probe, 4'hF, 6'd45, STATE_RW);
        void'(send(probe, 4'hF, 6'd45, 0));
        wait_quiet();
        write_key(45, 1'b1, 4'hD);
      end
      for (int i = 0; i < 8; i++) begin
        fills = u_ref.fills_for(hot[i]);
        void'(send_owner(hot[i]));
        wait_quiet();
        expect_count("fill requests for a page cached before reset", u_ref.fills_for(hot[i]), fills + 1);
      end
      warm(hot);
      if (n == 0) begin
        check_egress_credits(hot);
        check_tracker_full(hot);
        check_miss_buffer_full();
        check_fill_credits();
        check_report_credit(hot);
      end
    end

    // R6: reset in mid-change, the old owner must not survive
    for (int offset = -1; offset < 8; offset++) begin
      page = fresh_page(fresh_set());
      own(page, 6'd1, STATE_RW);
      void'(send_owner(page));
      void'(send_owner(page));
      wait_quiet();
      u_slice.flush_hold = (offset < 0);
      block(page);
      while (!u_slice.flush_due.size() && !u_ref.flush_acked)
        tick();
      if (offset >= 0) begin
        while (!u_ref.flush_acked)
          tick();
        tick(offset);
      end
      start_up();
      u_slice.flush_hold = 0;
      fills = u_ref.fills_for(page);
      own(page, 6'd2, STATE_RW);
      void'(send(page, 4'd1, 6'd1, 0));
      void'(send(page, 4'd2, 6'd2, 0));
      wait_quiet();
      expect_count("fill requests after a reset in a change", u_ref.fills_for(page), fills + 1);
    end

    // Reset during the sweep
    enter_reset();
    rst_n <= 1'b1;
    tick(100);
    start_up();
    stream_hits(hot, 50);
    wait_quiet();
  endtask

  // R6: MBIST runs, and the sweep after it leaves no entry behind.
  task automatic run_mbist();
    longint started;
    int expected_runs;
    expected_runs = u_ref.bist_runs + 1;
    started = cycle;
    bist_start <= 1'b1;
    tick();
    bist_start <= 1'b0;
    while (u_ref.bist_runs < expected_runs) begin
      tick();
      if (cycle - started > MBIST_MAX_CYCLES + 10)
        fail("bist_done never rose");
    end
    $display("MBIST took %0d cycles", cycle - started);
    tick(10);
    if (!bist_done || bist_fail)
      fail("bist_done must hold and bist_fail stay low");
  endtask

  task automatic test_mbist();
    logic [39:0] hot[$];
    int fills;

    start_up();
    make_hot_set(hot, 16);
    warm(hot);

    run_mbist();
    fills = u_ref.fills_total;
    foreach (hot[i])
      void'(send_owner(hot[i]));
    wait_quiet();
    expect_count("fill requests after MBIST", u_ref.fills_total - fills, hot.size());

    // A second start clears done, and a reset clears it too
    run_mbist();
    fills = u_ref.fills_total;
    foreach (hot[i])
      void'(send_owner(hot[i]));
    wait_quiet();
    expect_count("fill requests after the second MBIST", u_ref.fills_total - fills, hot.size());
    start_up();
    warm(hot);
    run_mbist();

    // Reset in the middle of a run
    bist_start <= 1'b1;
    tick();
    bist_start <= 1'b0;
    tick(700);
    start_up();
    tick(20);
    stream_hits(hot, 40);
    wait_quiet();
  endtask

  // SCAN SHIFT
  localparam int SHIFT_CYCLES = 6000;
  localparam int SHIFT_COMPARED = 1000;  // fewest bits that must match to accept a chain length

  logic [3:0] shifted_in [SHIFT_CYCLES];
  logic [3:0] shifted_out [SHIFT_CYCLES];
  bit outputs_moved;

  // scan_out after edge t + length repeats scan_in captured at edge t + 1, inverted or not.
  function automatic int chain_length(int chain, output bit inverted);
    for (int length = 1; length <= SHIFT_CYCLES - SHIFT_COMPARED; length++) begin
      bit polarity;
      int t;
      polarity = shifted_out[length][chain] ^ shifted_in[0][chain];
      t = 1;
      while (t + length < SHIFT_CYCLES && (shifted_out[t + length][chain] ^ shifted_in[t][chain]) == polarity)
        t++;
      if (t + length == SHIFT_CYCLES) begin
        inverted = polarity;
        return length;
      end
    end
    return -1;
  endfunction

  task automatic check_chains();
    logic [3:0] moved;
    int shortest;
    int longest;

    moved = '0;
    for (int t = 1; t < SHIFT_CYCLES; t++)
      moved |= shifted_out[t] ^ shifted_out[0];

    // The RTL ties scan_out low, and chains exist only in the stitched netlist. Without chains the
    // partition only sits in reset, so its outputs must stay idle.
    if (moved == '0) begin
      if (shifted_out[0] != '0)
        fail($sformatf("scan_out stuck at %b through the shift", shifted_out[0]));
      else if (outputs_moved)
        fail("outputs active in reset during the shift, with no chains to move them");
      else
        $display("scan_out stays low: no chains in this netlist, so reset and recovery are checked alone");
      return;
    end
    if (moved != '1) begin
      fail($sformatf("scan_out bits %b move while the others stay at %b", moved, shifted_out[0] & ~moved));
      return;
    end

    shortest = SHIFT_CYCLES;
    longest = 0;
    for (int chain = 0; chain < 4; chain++) begin
      int length;
      bit inverted;
      length = chain_length(chain, inverted);
      if (length < 0) begin
        fail($sformatf("chain %0d: scan_out does not repeat scan_in at any length up to %0d",
                       chain, SHIFT_CYCLES - SHIFT_COMPARED));
        return;
      end
      $display("chain %0d: %0d flops, %s", chain, length, inverted ? "inverted" : "not inverted");
      shortest = (length < shortest) ? length : shortest;
      longest = (length > longest) ? length : longest;
    end
    if (longest - shortest > 1)
      fail($sformatf("chain lengths %0d to %0d, balanced chains differ by one flop at most", shortest, longest));
  endtask

  // CAPTURE MODE
  // With test_mode high and scan_en low the partition runs on its clock, and a read of set 0 gives
  // every way the last word written with bit 1 flipped. Each way corrects it back to that word, so
  // pages of set 0 behave as a one-entry cache and no read may find an uncorrectable way. Tag bits 10
  // and 13 are set, so that the word left by one page's fill carries them into the next page's read.
  task automatic check_capture();
    logic [39:0] pages[2];
    start_up();
    for (int i = 0; i < 2; i++) begin
      logic [63:0] word;
      pages[i] = fresh_page(0);
      pages[i][18] = 1'b1;
      pages[i][21] = 1'b1;
      own(pages[i], 6'(i + 21), STATE_RW);
      word = entry_word(owners.lookup(pages[i]));
      if (secded_status(observed_word(word, 8'd0, 1'b0, 1'b1)) != 1
          || secded_correct(observed_word(word, 8'd0, 1'b0, 1'b1)) != word)
        fail("a capture-mode read of set 0 does not correct to the last word written");
    end

    test_mode <= 1'b1;
    tick(4);
    for (int n = 0; n < 6; n++) begin
      void'(send_owner(pages[n % 2], n % 3 == 1));
      wait_quiet();
      expect_count("fill requests in capture mode, one per request", u_ref.fills_for(pages[n % 2]), n / 2 + 1);
    end
    foreach (pages[i])
      expect_count("ECC reports in capture mode", u_ref.ecc_reports_for(pages[i]), 0);
    test_mode <= 1'b0;
    tick(4);
  endtask

  // Random patterns through all four chains give the shift power workload. The partition is held in
  // reset, because scan moves the output registers and the models must not take that as traffic.
  task automatic test_shift();
    logic [39:0] hot[$];

    u_ref.shifting = 1;
    test_mode <= 1'b1;
    tick(4);
    scan_en <= 1'b1;
    tick(4);

    $display("FIGURE shift_from_ns %0.1f", $realtime);
    outputs_moved = 0;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      shifted_out[t] = scan_out;
      if (req_credit || chk_valid || flush_valid || fill_req_valid || fill_rsp_credit || chg_ack || vio_valid
          || vio_drop || bist_done || bist_fail)
        outputs_moved = 1;
      shifted_in[t] = 4'(random.next());
      scan_in <= shifted_in[t];
      tick();
    end
    $display("FIGURE shift_to_ns %0.1f", $realtime);

    scan_en <= 1'b0;
    scan_in <= '0;
    tick(4);
    test_mode <= 1'b0;
    tick(8);
    u_ref.shifting = 0;
    check_chains();

    // Shift leaves random state and SRAM words behind, and one reset must clear them
    start_up();
    make_hot_set(hot, 8);
    warm(hot);
    stream_hits(hot, 16);
    wait_quiet();

    // So does capture mode
    check_capture();
    start_up();
    warm(hot);
    stream_hits(hot, 16);
    wait_quiet();
  endtask

  // RUN
  initial begin
    owners = new(seed);
    random = new(seed);
    u_ref.owners = owners;
    u_fill.owners = owners;
    case (test_name)
      "workload": test_workload();
      "walks_pending": test_walks_pending();
      "fills": test_fills();
      "change": test_change();
      "ecc": test_ecc();
      "deny": test_deny();
      "credits": test_credits();
      "resets": test_resets();
      "mbist": test_mbist();
      "inflight_trigger": test_inflight_trigger();
      "change_races": test_change_races();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tick(10);
    $display("%0d cycles, checks %0d, allowed %0d, denied %0d, fills %0d, reports %0d, drops %0d, changes %0d, longest latency %0d",
             cycle, u_ref.checked, u_ref.allowed_count, u_ref.denied_count, u_ref.fills_total, u_ref.reports,
             u_ref.drops, u_ref.changes_done, u_ref.latency_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
