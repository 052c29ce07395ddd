module ocu_fill_model #(
  parameter int PART = 0,
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_req_valid,
  input  logic [39:0] fill_req_ppn,
  input  logic [3:0]  fill_req_slot,
  output logic        fill_req_credit,
  output logic        fill_rsp_valid,
  output logic [3:0]  fill_rsp_slot,
  output logic [63:0] fill_rsp_entry,
  output logic        fill_rsp_stale,
  input  logic        fill_rsp_credit
);
  import ocu_ref_pkg::*;

  typedef struct {
    logic [39:0] ppn;
    logic [3:0] slot;
    logic [63:0] word;
    bit stale;
    longint due;
  } walk_t;

  ocu_owner_table owners;
  ocu_random random = new(SEED + PART * 104729);
  longint cycle = 0;

  // KNOBS
  int latency_min = 10;
  int latency_max = 40;
  bit hold = 0;                  // answer nothing
  int allow = 0;                 // answers let through while held
  bit hold_stale = 0;            // keep a stale answer at the head
  int credit_delay = 2;
  bit credit_hold = 0;
  int take_per_mille = 0;        // chance per cycle that the top takes a request, 0 for credit_delay
  logic [63:0] flips[logic [39:0]][$];
  bit unmarked[logic [39:0]];    // pages whose walks are never marked stale
  int forced_stale[logic [39:0]];  // walks to answer stale without a change

  // With take_per_mille set, the answer latency counts from the take, and the walks that
  // wait to be taken have no due cycle. Switch the mode only while idle.
  localparam longint NOT_TAKEN = 64'h7FFF_FFFF_FFFF_FFFF;

  walk_t walks[$];
  longint credit_due[$];
  int request_credits = FILL_REQ_CREDITS;   // held by the partition
  int response_credits = FILL_RSP_CREDITS;  // held here
  bit change_active = 0;
  logic [39:0] change_ppn = '0;
  int unsigned requests = 0;
  int unsigned responses = 0;

  task automatic fail(string reason);
    $display("BENCH FAIL fill%0d: %s", PART, reason);
    $finish;
  endtask

  // Each call flips the given bits in the next answer for the page.
  function automatic void inject(logic [39:0] ppn, logic [63:0] mask);
    flips[ppn].push_back(mask);
  endfunction

  // The top marks every walk for the page from the block to the release as stale.
  function automatic void block(logic [39:0] ppn);
    change_active = 1;
    change_ppn = ppn;
    foreach (walks[i])
      if (walks[i].ppn == ppn && !unmarked.exists(ppn))
        walks[i].stale = 1;
  endfunction

  function automatic void release_change();
    change_active = 0;
  endfunction

  // Walks that the top marked for a change, which it must see back before the release.
  function automatic int stale_count();
    int count = 0;
    foreach (walks[i])
      if (walks[i].stale && walks[i].ppn == change_ppn)
        count++;
    return count;
  endfunction

  function automatic bit idle();
    return walks.size() == 0 && credit_due.size() == 0 && request_credits == FILL_REQ_CREDITS
      && response_credits == FILL_RSP_CREDITS;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      fill_req_credit <= 1'b0;
      fill_rsp_valid <= 1'b0;
      fill_rsp_slot <= '0;
      fill_rsp_entry <= '0;
      fill_rsp_stale <= 1'b0;
      walks.delete();
      credit_due.delete();
      request_credits = FILL_REQ_CREDITS;
      response_credits = FILL_RSP_CREDITS;
      change_active = 0;
    end else begin
      // REQUESTS
      if (fill_req_valid) begin
        walk_t walk;
        logic [63:0] mask;
        if (request_credits == 0)
          fail($sformatf("fill request for page %h without a credit", fill_req_ppn));
        request_credits--;
        credit_due.push_back(cycle + credit_delay - 1);
        mask = '0;
        if (flips.exists(fill_req_ppn) && flips[fill_req_ppn].size() > 0)
          mask = flips[fill_req_ppn].pop_front();
        walk.ppn = fill_req_ppn;
        walk.slot = fill_req_slot;
        walk.word = entry_word(owners.lookup(fill_req_ppn)) ^ mask;
        walk.stale = change_active && fill_req_ppn == change_ppn && !unmarked.exists(fill_req_ppn);
        if (forced_stale.exists(fill_req_ppn) && forced_stale[fill_req_ppn] > 0) begin
          walk.stale = 1;
          forced_stale[fill_req_ppn]--;
        end
        walk.due = NOT_TAKEN;
        if (take_per_mille == 0)
          walk.due = cycle + random.range(latency_min, latency_max);
        walks.push_back(walk);
        requests++;
      end
      if (fill_rsp_credit) begin
        response_credits++;
        if (response_credits > FILL_RSP_CREDITS)
          fail("fill response credit returned, none outstanding");
      end

      // CREDIT RETURN
      fill_req_credit <= 1'b0;
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle
          && (take_per_mille == 0 || random.range(0, 999) < take_per_mille)) begin
        if (take_per_mille > 0)
          walks[walks.size() - credit_due.size()].due = cycle + random.range(latency_min, latency_max);
        void'(credit_due.pop_front());
        fill_req_credit <= 1'b1;
        request_credits++;
      end

      // RESPONSES IN ORDER
      if (!hold)
        allow = 0;
      fill_rsp_valid <= 1'b0;
      fill_rsp_stale <= 1'b0;
      if ((!hold || allow > 0) && walks.size() > 0 && walks[0].due <= cycle && response_credits > 0
          && !(walks[0].stale && hold_stale)) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_slot <= walks[0].slot;
        fill_rsp_entry <= walks[0].word;
        fill_rsp_stale <= walks[0].stale;
        response_credits--;
        responses++;
        if (hold)
          allow--;
        void'(walks.pop_front());
      end
    end
  end

endmodule
