`timescale 1ns/1ps

module top_walker_model (
  input  logic        sample,
  input  logic        drive,
  input  logic        rst_n,
  input  logic        walk_req_valid,
  input  logic [47:0] walk_req_data,
  output logic        walk_req_ready,
  output logic        walk_rsp_valid,
  output logic [63:0] walk_rsp_entry,
  input  logic        walk_rsp_ready
);
  import top_ref_pkg::*;

  typedef struct {
    logic [39:0] ppn;
    logic [7:0] id;
    longint due;
    logic [63:0] entry;
  } walk_t;

  walk_t queue [$];
  bit slot_busy [logic [6:0]];             // {partition, slot}
  bit presenting;
  logic [63:0] presented;
  bit request_stalled;
  logic [47:0] stalled_data;
  longint last_due;

  task automatic clear_state();
    queue.delete();
    slot_busy.delete();
    walk_outstanding.delete();
    presenting = 1'b0;
    presented = '0;
    request_stalled = 1'b0;
    stalled_data = '0;
    last_due = 0;
  endtask

  initial begin
    walk_req_ready = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_rsp_entry = '0;
    clear_state();
  end

  // REQUEST CHECKS
  function automatic void accept(logic [47:0] data);
    walk_t walk;
    logic [2:0] part;
    logic [3:0] slot;
    logic [42:0] key;
    walk.ppn = data[39:0];
    walk.id = data[47:40];
    part = walk.id[7:5];
    slot = walk.id[3:0];
    key = {part, walk.ppn};
    if (walk.id[4] !== 1'b0)
      bench_fail($sformatf("walk request ID %h has bit 4 set", walk.id));
    if (walk_outstanding.exists(key))
      bench_fail($sformatf("second walk for page %h from partition %0d while one is outstanding",
                           walk.ppn, part));
    if (slot_busy.exists({part, slot}))
      bench_fail($sformatf("partition %0d: walk slot %0d reused while outstanding", part, slot));
    if (!page_order.exists(key))
      bench_fail($sformatf("walk for page %h from partition %0d, which holds no request for it",
                           walk.ppn, part));
    if (chg_held && walk.ppn == chg_ppn)
      bench_fail($sformatf("walk for page %h while its change is held", walk.ppn));
    // The table is read when the walk is taken, so an answer that arrives late carries the old owner.
    walk.entry = table_entry(walk.ppn);
    walk_outstanding[key] = cyc;
    walk_accept_cycle[key] = cyc;
    slot_busy[{part, slot}] = 1'b1;
    if (walk_seen.exists(key))
      walk_seen[key]++;
    else
      walk_seen[key] = 1;
    walk_total++;
    if (walk_order_on)
      walk_order.push_back(int'(part));
    walk.due = cyc + longint'(rnd_range(10, 40));
    if (walk.due <= last_due)
      walk.due = last_due + 1;
    last_due = walk.due;
    queue.push_back(walk);
    if (queue.size() > WALK_LIMIT)
      bench_fail($sformatf("%0d walks outstanding, limit %0d", queue.size(), WALK_LIMIT));
  endfunction

  function automatic logic [63:0] flip_bits(logic [63:0] word, logic [39:0] ppn);
    int first;
    int second;
    first = rnd_range(0, 63);
    if (walk_double_flip.exists(ppn)) begin
      walk_double_flip[ppn]--;
      if (walk_double_flip[ppn] <= 0)
        walk_double_flip.delete(ppn);
      second = (first + rnd_range(1, 63)) % 64;
      word[first] = ~word[first];
      word[second] = ~word[second];
    end else if (rnd_range(0, 99) < walk_single_flip_pct) begin
      word[first] = ~word[first];
    end
    return word;
  endfunction

  // HANDSHAKES
  always @(posedge sample) begin
    walk_t walk;
    if (!rst_n) begin
      clear_state();
    end else begin
      if (request_stalled && (!walk_req_valid || walk_req_data !== stalled_data))
        bench_fail($sformatf("walk request %h withdrawn or changed before it was taken", stalled_data));
      if (walk_req_valid && walk_req_ready) begin
        if (trace)
          $display("%0d: walk request %h", cyc, walk_req_data);
        accept(walk_req_data);
      end
      request_stalled = walk_req_valid && !walk_req_ready;
      stalled_data = walk_req_data;

      if (walk_rsp_valid && walk_rsp_ready) begin
        walk = queue.pop_front();
        if (trace)
          $display("%0d: walk response page %h id %h entry %h", cyc, walk.ppn, walk.id, walk_rsp_entry);
        walk_outstanding.delete({walk.id[7:5], walk.ppn});
        slot_busy.delete({walk.id[7:5], walk.id[3:0]});
        presenting = 1'b0;
      end
    end
  end

  // RESPONSES IN ORDER
  always @(posedge drive) begin
    if (!rst_n) begin
      walk_req_ready <= 1'b0;
      walk_rsp_valid <= 1'b0;
    end else begin
      walk_req_ready <= rnd_range(0, 99) < walk_ready_pct;
      if (!presenting && queue.size() > 0 && queue[0].due <= cyc && !walk_hold.exists(queue[0].ppn) &&
          !(walk_pass.exists(queue[0].ppn) && walk_pass[queue[0].ppn] <= 0)) begin
        presented = flip_bits(queue[0].entry, queue[0].ppn);
        presenting = 1'b1;
        if (walk_pass.exists(queue[0].ppn))
          walk_pass[queue[0].ppn]--;
      end
      walk_rsp_valid <= presenting;
      walk_rsp_entry <= presenting ? presented : {rnd(), rnd()};
    end
  end

endmodule
