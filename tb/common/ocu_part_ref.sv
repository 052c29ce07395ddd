module ocu_part_ref #(
  parameter int PART = 0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         req_valid,
  input logic [127:0] req_flit,
  input logic         req_credit,
  input logic         chk_valid,
  input logic [127:0] chk_flit,
  input logic [7:0]   chk_verdict,
  input logic         chk_credit,
  input logic         chk_cpl_valid,
  input logic [5:0]   chk_cpl_index,
  input logic         flush_valid,
  input logic [39:0]  flush_ppn,
  input logic         flush_ack,
  input logic         fill_req_valid,
  input logic [39:0]  fill_req_ppn,
  input logic [3:0]   fill_req_slot,
  input logic         fill_req_credit,
  input logic         fill_rsp_valid,
  input logic [3:0]   fill_rsp_slot,
  input logic         fill_rsp_credit,
  input logic         chg_valid,
  input logic         chg_release,
  input logic [39:0]  chg_ppn,
  input logic         chg_ack,
  input logic         vio_valid,
  input logic [55:0]  vio_record,
  input logic         vio_drop,
  input logic         cfg_key_we,
  input logic [5:0]   cfg_key_index,
  input logic [4:0]   cfg_key_data,
  input logic         bist_start,
  input logic         bist_done,
  input logic         bist_fail
);
  import ocu_ref_pkg::*;

  typedef struct {
    logic [127:0] flit;
    longint arrival;
    int unsigned fills_before;   // fills_total at acceptance
  } flit_record_t;

  typedef struct packed {
    logic [39:0] ppn;
    logic [3:0] domain;
    logic [5:0] keyid;
    logic [1:0] reason;
  } report_t;

  localparam longint NEVER = -1000;

  ocu_owner_table owners;
  longint cycle = 0;
  bit verbose = $test$plusargs("verbose");

  // RESET TRACKING
  bit reset_seen = 0;
  int low_count = 0;
  int high_count = 0;
  longint rise_edge = 0;
  longint first_credit = 0;
  int initial_credits = 0;
  bit shifting = 0;  // scan moves the output registers, even in reset

  // SCOREBOARD
  flit_record_t pending[int unsigned];
  int unsigned page_order[logic [39:0]][$];
  int unsigned accepted = 0;
  int unsigned checked = 0;
  int unsigned allowed_count = 0;
  int unsigned denied_count = 0;
  bit exact_latency = 0;
  longint latency_max = 0;
  int fill_wait_limit = 0;       // fill requests a flit may see between acceptance and exit, 0 for none
  int fill_wait_worst = 0;

  // THROUGHPUT WINDOW
  bit measuring = 0;
  longint measure_start = 0;
  longint measure_exits = 0;
  longint first_exit = 0;
  longint last_exit = 0;

  // KEY TABLE COPY
  logic [4:0] key_table[64];
  logic [4:0] key_before[64];
  longint key_edge = NEVER;

  // TRACKER
  bit held[64];
  logic [39:0] held_ppn[64];
  longint freed_at[64];
  int tracker_limit = TRACKER_ENTRIES;
  int tracker_peak = 0;

  // CHANGE
  bit change_active = 0;
  logic [39:0] change_ppn = '0;
  longint block_edge = NEVER;
  longint release_edge = NEVER;
  bit flush_seen = 0;
  bit flush_acked = 0;
  longint flush_ack_edge = NEVER;
  bit change_acked = 0;
  int unsigned changes_done = 0;

  // FILLS
  bit slot_busy[16];
  logic [39:0] slot_page[16];
  bit page_busy[logic [39:0]];
  int fill_count[logic [39:0]];
  int unsigned fills_total = 0;

  // REPORTS
  report_t denied[$];
  int unsigned reports = 0;
  int unsigned drops = 0;
  int unsigned skipped = 0;
  int ecc_reports[logic [39:0]];

  // MBIST
  bit bist_running = 0;
  longint bist_start_edge = NEVER;
  bit bist_done_expected = 0;
  int unsigned bist_runs = 0;

  // PAYLOAD HOLD
  logic [127:0] last_chk_flit = '0;
  logic [7:0] last_chk_verdict = '0;
  logic [39:0] last_flush_ppn = '0;
  logic [39:0] last_fill_ppn = '0;
  logic [3:0] last_fill_slot = '0;
  logic [55:0] last_vio_record = '0;

  task automatic check_hold();
    if (!chk_valid && (chk_flit != last_chk_flit || chk_verdict != last_chk_verdict))
      fail("chk_flit or chk_verdict changed without chk_valid");
    if (!flush_valid && flush_ppn != last_flush_ppn)
      fail("flush_ppn changed without flush_valid");
    if (!fill_req_valid && (fill_req_ppn != last_fill_ppn || fill_req_slot != last_fill_slot))
      fail("fill_req_ppn or fill_req_slot changed without fill_req_valid");
    if (!vio_valid && vio_record != last_vio_record)
      fail("vio_record changed without vio_valid");
    track_payloads();
  endtask

  task automatic track_payloads();
    last_chk_flit = chk_flit;
    last_chk_verdict = chk_verdict;
    last_flush_ppn = flush_ppn;
    last_fill_ppn = fill_req_ppn;
    last_fill_slot = fill_req_slot;
    last_vio_record = vio_record;
  endtask

  task automatic fail(string reason);
    $display("BENCH FAIL ref%0d at cycle %0d: %s", PART, cycle, reason);
    $finish;
  endtask

  function automatic void clear_state();
    pending.delete();
    page_order.delete();
    denied.delete();
    page_busy.delete();
    exact_latency = 0;
    measuring = 0;
    for (int i = 0; i < 64; i++) begin
      held[i] = 0;
      held_ppn[i] = '0;
      freed_at[i] = NEVER;
      key_table[i] = '0;
      key_before[i] = '0;
    end
    for (int i = 0; i < 16; i++)
      slot_busy[i] = 0;
    key_edge = NEVER;
    change_active = 0;
    block_edge = NEVER;
    release_edge = NEVER;
    flush_seen = 0;
    flush_acked = 0;
    change_acked = 0;
    skipped = 0;
    drops = 0;
    bist_running = 0;
    bist_done_expected = 0;
    first_credit = 0;
    initial_credits = 0;
  endfunction

  function automatic int outstanding();
    return pending.size();
  endfunction

  function automatic int held_count();
    int count = 0;
    for (int i = 0; i < 64; i++)
      count += held[i];
    return count;
  endfunction

  function automatic int pending_for(logic [39:0] ppn);
    if (!page_order.exists(ppn))
      return 0;
    return page_order[ppn].size();
  endfunction

  function automatic int fills_for(logic [39:0] ppn);
    return fill_count.exists(ppn) ? fill_count[ppn] : 0;
  endfunction

  function automatic int ecc_reports_for(logic [39:0] ppn);
    return ecc_reports.exists(ppn) ? ecc_reports[ppn] : 0;
  endfunction

  function automatic bit ready();
    return reset_seen && rst_n && initial_credits == REQ_CREDITS && !bist_running;
  endfunction

  function automatic void start_window();
    measuring = 1;
    measure_start = cycle;
    measure_exits = 0;
  endfunction

  // Cycles without an exit between the first and the last exit of the window.
  function automatic longint window_gaps();
    return last_exit - first_exit + 1 - measure_exits;
  endfunction

  function automatic real stop_window(output longint cycles);
    measuring = 0;
    cycles = cycle - measure_start;
    return real'(measure_exits) / real'(cycles);
  endfunction

  // Every report of reason 1 or 2 must be the next denied flit that was not dropped.
  task automatic match_report(report_t report);
    forever begin
      if (denied.size() == 0)
        fail($sformatf("report for page %h reason %0d matches no denied flit", report.ppn, report.reason));
      if (denied[0] == report) begin
        void'(denied.pop_front());
        break;
      end
      void'(denied.pop_front());
      skipped++;
      if (skipped > drops)
        fail("a denied flit got neither a report nor a vio_drop");
    end
  endtask

  // Fill requests that went north while one flit waited, counted from its acceptance.
  task automatic check_fill_wait(int unsigned number, flit_record_t record, string when);
    int seen;
    if (fill_wait_limit == 0)
      return;
    seen = fills_total - record.fills_before;
    if (seen > fill_wait_worst)
      fill_wait_worst = seen;
    if (seen > fill_wait_limit)
      fail($sformatf("flit %0d of page %h %s after %0d cycles and %0d fill requests, limit %0d",
                     number, flit_ppn(record.flit), when, cycle - record.arrival, seen, fill_wait_limit));
  endtask

  task automatic check_fill_waiting();
    foreach (pending[number])
      check_fill_wait(number, pending[number], "still waits");
  endtask

  task automatic idle_outputs(string when);
    if (req_credit || chk_valid || flush_valid || fill_req_valid || fill_rsp_credit || chg_ack
        || vio_valid || vio_drop || bist_done || bist_fail)
      fail($sformatf("output active %s", when));
  endtask

  // EXIT CHECK
  task automatic check_exit();
    flit_record_t record;
    int unsigned number;
    logic [39:0] ppn;
    entry_t entry;
    logic [1:0] reason;
    logic [1:0] reason_before;
    int index;
    longint decision;
    longint latency;

    number = flit_sequence(chk_flit);
    if (verbose)
      $display("%0d exit %0d page %h verdict %0d index %0d", cycle, number, flit_ppn(chk_flit), chk_verdict[1:0], chk_verdict[7:2]);
    if (!pending.exists(number))
      fail($sformatf("flit %0d left east but is not outstanding", number));
    record = pending[number];
    if (record.flit != chk_flit)
      fail($sformatf("flit %0d changed: %h sent, %h checked", number, record.flit, chk_flit));
    ppn = flit_ppn(chk_flit);

    if (page_order[ppn][0] != number)
      fail($sformatf("flit %0d of page %h overtook flit %0d", number, ppn, page_order[ppn][0]));
    void'(page_order[ppn].pop_front());
    if (page_order[ppn].size() == 0)
      page_order.delete(ppn);
    pending.delete(number);

    // Arrival is the edge that loaded the west port register, and this edge samples the east one.
    latency = cycle - 1 - record.arrival;
    if (latency < HIT_LATENCY)
      fail($sformatf("flit %0d left %0d cycles after arrival", number, latency));
    if (exact_latency && latency != HIT_LATENCY)
      fail($sformatf("hit %0d took %0d cycles, not %0d", number, latency, HIT_LATENCY));
    if (latency > latency_max)
      latency_max = latency;
    check_fill_wait(number, record, "left east");

    // Change window
    if (ppn == change_ppn && block_edge != NEVER && cycle > block_edge + 3
        && (change_active || cycle <= release_edge + 3))
      fail($sformatf("flit %0d to page %h left during its change", number, ppn));

    // Verdict
    entry = owners.lookup(ppn);
    reason = check_reason(entry, key_table[flit_keyid(chk_flit)], chk_flit);
    reason_before = reason;
    if (cycle - key_edge <= 10)
      reason_before = check_reason(entry, key_before[flit_keyid(chk_flit)], chk_flit);
    if (chk_verdict[1:0] != reason && chk_verdict[1:0] != reason_before)
      fail($sformatf("flit %0d page %h domain %h key %0d write %0d: verdict %0d, expected %0d (entry domain %h key %0d state %b)",
                     number, ppn, flit_domain(chk_flit), flit_keyid(chk_flit), flit_write(chk_flit),
                     chk_verdict[1:0], reason, entry.domain, entry.keyid, entry.state));

    if (chk_verdict[1:0] == ALLOWED) begin
      index = chk_verdict[7:2];
      decision = cycle - 2;
      if (index >= tracker_limit)
        fail($sformatf("tracker index %0d beyond %0d entries", index, tracker_limit));
      if (held[index])
        fail($sformatf("tracker index %0d given to flit %0d while held", index, number));
      if (freed_at[index] >= decision)
        fail($sformatf("tracker index %0d reused before its completion was registered", index));
      for (int j = 0; j < index; j++)
        if (!held[j] && freed_at[j] < decision - 2)
          fail($sformatf("tracker index %0d given while index %0d was free", index, j));
      held[index] = 1;
      held_ppn[index] = ppn;
      allowed_count++;
      if (held_count() > tracker_peak)
        tracker_peak = held_count();
    end else begin
      if (chk_verdict[7:2] != 0)
        fail($sformatf("denied flit %0d carries tracker field %0d", number, chk_verdict[7:2]));
      denied.push_back('{ppn: ppn, domain: flit_domain(chk_flit), keyid: flit_keyid(chk_flit),
                         reason: chk_verdict[1:0]});
      denied_count++;
    end

    checked++;
    if (measuring) begin
      if (measure_exits == 0)
        first_exit = cycle;
      last_exit = cycle;
      measure_exits++;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (low_count == 0)
        clear_state();
      low_count++;
      high_count = 0;
      reset_seen = 1;
      track_payloads();
      if (low_count >= 3 && !shifting)
        idle_outputs("in reset");
    end else if (reset_seen) begin
      low_count = 0;
      high_count++;
      if (high_count == 1)
        rise_edge = cycle;
      if (high_count <= 2)
        idle_outputs("while leaving reset");

      // INPUTS FROM THE BENCH
      if (high_count >= 3) begin
        if (chk_cpl_valid) begin
          if (verbose)
            $display("%0d completion %0d", cycle, chk_cpl_index);
          if (!held[chk_cpl_index])
            fail($sformatf("completion for free tracker index %0d", chk_cpl_index));
          held[chk_cpl_index] = 0;
          freed_at[chk_cpl_index] = cycle;
        end

        if (cfg_key_we) begin
          if (cycle - key_edge > 10)
            key_before = key_table;
          key_table[cfg_key_index] = cfg_key_data;
          key_edge = cycle;
        end

        if (chg_valid && verbose)
          $display("%0d change %0d page %h", cycle, chg_release, chg_ppn);
        if (chg_valid && !chg_release) begin
          if (change_active)
            fail("bench sent a block during a change");
          change_active = 1;
          change_ppn = chg_ppn;
          block_edge = cycle;
          release_edge = NEVER;
          flush_seen = 0;
          flush_acked = 0;
          change_acked = 0;
        end else if (chg_valid && chg_release) begin
          if (!change_active)
            fail("bench sent a release with no change");
          change_active = 0;
          release_edge = cycle;
          changes_done++;
        end

        if (flush_ack) begin
          if (!flush_seen || flush_acked)
            fail("bench acknowledged a flush that was not sent");
          flush_acked = 1;
          flush_ack_edge = cycle;
        end

        if (fill_rsp_valid) begin
          if (!slot_busy[fill_rsp_slot])
            fail($sformatf("bench answered slot %0d, which has no fill", fill_rsp_slot));
          slot_busy[fill_rsp_slot] = 0;
          page_busy.delete(slot_page[fill_rsp_slot]);
          if (verbose)
            $display("%0d fill response slot %0d", cycle, fill_rsp_slot);
        end

        if (req_valid) begin
          logic [39:0] ppn;
          ppn = flit_ppn(req_flit);
          pending[flit_sequence(req_flit)] = '{flit: req_flit, arrival: cycle, fills_before: fills_total};
          page_order[ppn].push_back(flit_sequence(req_flit));
          accepted++;
          if (verbose)
            $display("%0d accept %0d page %h", cycle, flit_sequence(req_flit), ppn);
        end

        if (bist_start) begin
          bist_running = 1;
          bist_start_edge = cycle;
          bist_done_expected = 0;
        end
      end

      // INGRESS CREDITS AFTER RESET
      if (high_count >= 3 && initial_credits < REQ_CREDITS) begin
        if (req_credit) begin
          if (initial_credits == 0) begin
            first_credit = cycle;
            if (cycle - rise_edge < SWEEP_CYCLES)
              fail($sformatf("ingress credit %0d cycles after reset, before the sweep ended", cycle - rise_edge));
          end else if (cycle != first_credit + initial_credits)
            fail("ingress credits after reset not in consecutive cycles");
          initial_credits++;
        end else if (initial_credits > 0)
          fail("ingress credits after reset not in consecutive cycles");
        else if (cycle - rise_edge > SWEEP_CYCLES + 16)
          fail("no ingress credit within 272 cycles of reset");
      end

      // OUTPUTS
      if (high_count >= 3)
        check_hold();
      else
        track_payloads();
      if (high_count >= 3) begin
        if (chk_valid)
          check_exit();

        if (flush_valid && verbose)
          $display("%0d flush page %h", cycle, flush_ppn);
        if (flush_valid) begin
          if (!change_active || flush_seen)
            fail($sformatf("flush for page %h with no change waiting for one", flush_ppn));
          if (flush_ppn != change_ppn)
            fail($sformatf("flush for page %h during the change of %h", flush_ppn, change_ppn));
          for (int j = 0; j < 64; j++)
            if (held_ppn[j] == change_ppn && (held[j] || freed_at[j] > cycle - 2))
              fail($sformatf("flush before tracker index %0d of the page completed", j));
          flush_seen = 1;
        end

        if (chg_ack) begin
          if (!change_active || change_acked)
            fail("chg_ack with no change waiting for one");
          if (!flush_acked || cycle < flush_ack_edge + 5)
            fail("chg_ack before the flush was acknowledged and the entry invalidated");
          change_acked = 1;
        end

        if (fill_req_valid) begin
          if (fill_req_slot >= MISS_SLOTS)
            fail($sformatf("fill request from slot %0d", fill_req_slot));
          if (slot_busy[fill_req_slot])
            fail($sformatf("second fill request from slot %0d", fill_req_slot));
          if (page_busy.exists(fill_req_ppn))
            fail($sformatf("second fill request for page %h while one is outstanding", fill_req_ppn));
          if (pending_for(fill_req_ppn) == 0)
            fail($sformatf("fill request for page %h with no request waiting", fill_req_ppn));
          if (change_active && change_acked && fill_req_ppn == change_ppn)
            fail($sformatf("fill request for page %h after chg_ack of its change", fill_req_ppn));
          slot_busy[fill_req_slot] = 1;
          slot_page[fill_req_slot] = fill_req_ppn;
          if (verbose)
            $display("%0d fill request slot %0d page %h", cycle, fill_req_slot, fill_req_ppn);
          page_busy[fill_req_ppn] = 1;
          if (!fill_count.exists(fill_req_ppn))
            fill_count[fill_req_ppn] = 0;
          fill_count[fill_req_ppn]++;
          fills_total++;
        end

        if (vio_drop) begin
          drops++;
          if (verbose)
            $display("%0d vio_drop", cycle);
        end

        if (vio_valid) begin
          report_t report;
          report.ppn = vio_record[39:0];
          report.domain = vio_record[43:40];
          report.keyid = vio_record[49:44];
          report.reason = vio_record[51:50];
          if (vio_record[55:52] != 0)
            fail("report with nonzero bits 55:52");
          reports++;
          if (verbose)
            $display("%0d report page %h domain %h key %0d reason %0d", cycle, report.ppn, report.domain,
                     report.keyid, report.reason);
          if (report.reason == DENY_ECC) begin
            bit found = 0;
            for (int i = 0; i < pending_for(report.ppn); i++)
              if (flit_domain(pending[page_order[report.ppn][i]].flit) == report.domain
                  && flit_keyid(pending[page_order[report.ppn][i]].flit) == report.keyid)
                found = 1;
            if (!found)
              fail($sformatf("ECC report for page %h matches no waiting request", report.ppn));
            if (!ecc_reports.exists(report.ppn))
              ecc_reports[report.ppn] = 0;
            ecc_reports[report.ppn]++;
          end else if (report.reason == ALLOWED)
            fail("report with reason 0");
          else
            match_report(report);
        end

        if (bist_fail)
          fail("bist_fail with fault-free memories");
        if (bist_done && !bist_done_expected) begin
          if (!bist_running || cycle <= bist_start_edge + 1)
            ;
          else if (cycle - bist_start_edge < MBIST_MIN_CYCLES)
            fail($sformatf("bist_done after %0d cycles, a march needs %0d", cycle - bist_start_edge, MBIST_MIN_CYCLES));
          else begin
            bist_running = 0;
            bist_done_expected = 1;
            bist_runs++;
          end
          if (!bist_running && !bist_done_expected)
            fail("bist_done with no MBIST run");
        end else if (!bist_done && bist_done_expected)
          fail("bist_done fell without a start");
        if (bist_running && cycle - bist_start_edge > MBIST_MAX_CYCLES)
          fail("MBIST did not finish");
      end
    end
  end

  // Reports, vio_drop pulses and denied flits must balance once the partition is quiet.
  task automatic check_quiet();
    if (pending.size() != 0)
      fail($sformatf("%0d flits never left", pending.size()));
    if (held_count() != 0)
      fail("tracker entries still held");
    if (skipped + denied.size() != drops)
      fail($sformatf("%0d denied flits unreported, %0d vio_drop pulses", skipped + denied.size(), drops));
  endtask

endmodule
