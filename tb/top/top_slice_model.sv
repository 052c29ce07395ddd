`timescale 1ns/1ps

module top_slice_model #(
  parameter int PART = 0
) (
  input  logic         sample,
  input  logic         drive,
  input  logic         rst_n,
  input  logic         chk_valid,
  input  logic [127:0] chk_flit,
  input  logic [7:0]   chk_verdict,
  input  logic         flush_valid,
  input  logic [39:0]  flush_ppn,
  output logic         chk_credit,
  output logic         chk_cpl_valid,
  output logic [5:0]   chk_cpl_index,
  output logic         flush_ack
);
  import top_ref_pkg::*;

  typedef struct {
    longint at;
    logic [5:0] index;
  } completion_t;

  // Tracker index ages. An index is surely free 6 cycles after its completion was registered and
  // may be free from 2 cycles after; between the two the bench accepts either choice.
  localparam int SURELY_FREE = 6;
  localparam int MAYBE_FREE = 2;

  longint credit_due [$];
  completion_t completion_due [$];
  longint flush_due [$];
  int held_credits;
  bit busy [64];
  logic [39:0] busy_ppn [64];
  longint freed_edge [64];
  bit rst_seen;

  task automatic clear_state();
    credit_due.delete();
    completion_due.delete();
    flush_due.delete();
    held_credits = 0;
    slice_occupancy[PART] = 0;
    for (int i = 0; i < 64; i++) begin
      busy[i] = 1'b0;
      busy_ppn[i] = '0;
      freed_edge[i] = -1000;
    end
  endtask

  initial begin
    chk_credit = 1'b0;
    chk_cpl_valid = 1'b0;
    chk_cpl_index = '0;
    flush_ack = 1'b0;
    rst_seen = 1'b0;
    clear_state();
  end

  // TRACKER INDEX RULE
  function automatic void check_index(logic [5:0] index, logic [39:0] ppn);
    int lowest_sure;
    lowest_sure = 64;
    for (int i = 63; i >= 0; i--)
      if (!busy[i] && cyc - freed_edge[i] >= SURELY_FREE)
        lowest_sure = i;
    if (busy[index])
      bench_fail($sformatf("partition %0d: tracker index %0d allocated while its entry is held",
                           PART, index));
    else if (cyc - freed_edge[index] < MAYBE_FREE)
      bench_fail($sformatf("partition %0d: tracker index %0d reused %0d cycles after its completion",
                           PART, index, cyc - freed_edge[index]));
    else if (int'(index) > lowest_sure)
      bench_fail($sformatf("partition %0d: tracker index %0d allocated, lowest free is %0d",
                           PART, index, lowest_sure));
    busy[index] = 1'b1;
    busy_ppn[index] = ppn;
  endfunction

  // EAST PORT
  always @(posedge sample) begin
    logic [1:0] reason;
    logic [39:0] ppn;
    completion_t completion;
    if (!rst_n) begin
      clear_state();
    end else begin
      if (chk_valid) begin
        ppn = flit_ppn(chk_flit);
        if (trace)
          $display("%0d: partition %0d checked serial %0d page %h verdict %h", cyc, PART,
                   flit_serial(chk_flit), ppn, chk_verdict);
        slice_occupancy[PART]++;
        if (slice_occupancy[PART] > CHK_CREDITS)
          bench_fail($sformatf("partition %0d: egress flit sent without a credit (%0d buffered)",
                               PART, slice_occupancy[PART]));
        if (slice_stall[PART])
          held_credits++;
        else
          credit_due.push_back(cyc + CREDIT_DELAY - 1);
        if (chg_active && !chg_releasing && flush_count[PART] > 0 && ppn == chg_ppn)
          bench_fail($sformatf("partition %0d: page %h left after its flush, before release",
                               PART, ppn));
        reason = check_out(PART, chk_flit, chk_verdict, cyc);
        if (reason == 2'd0) begin
          check_index(chk_verdict[7:2], ppn);
          completion.at = cyc + COMPLETION_DELAY - 1;
          completion.index = chk_verdict[7:2];
          completion_due.push_back(completion);
        end
      end
      if (flush_valid) begin
        if (trace)
          $display("%0d: partition %0d flush page %h", cyc, PART, flush_ppn);
        if (!chg_active)
          bench_fail($sformatf("partition %0d: flush of page %h with no change active", PART, flush_ppn));
        else if (flush_ppn !== chg_ppn)
          bench_fail($sformatf("partition %0d: flush of page %h during the change of page %h",
                               PART, flush_ppn, chg_ppn));
        flush_count[PART]++;
        if (flush_count[PART] > 1)
          bench_fail($sformatf("partition %0d: %0d flushes in one change", PART, flush_count[PART]));
        for (int i = 0; i < 64; i++)
          if (busy[i] && busy_ppn[i] == flush_ppn)
            bench_fail($sformatf("partition %0d: flush of page %h while tracker index %0d holds it",
                                 PART, flush_ppn, i));
        flush_unacked[PART]++;
        flush_due.push_back(cyc + longint'(flush_ack_delay + flush_ack_extra[PART]));
      end
    end
  end

  // RETURNS TO THE PARTITION
  // Right after a core reset the slice can pulse every input once, which the partition must ignore.
  always @(posedge drive) begin
    completion_t completion;
    int pick;
    if (!rst_n) begin
      chk_credit <= 1'b0;
      chk_cpl_valid <= 1'b0;
      flush_ack <= 1'b0;
      rst_seen <= 1'b1;
    end else if (rst_seen && poke_after_reset) begin
      rst_seen <= 1'b0;
      chk_credit <= 1'b1;
      chk_cpl_valid <= 1'b1;
      chk_cpl_index <= 6'(rnd());
      flush_ack <= 1'b1;
    end else begin
      rst_seen <= 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cyc) begin
        void'(credit_due.pop_front());
        slice_occupancy[PART]--;
        chk_credit <= 1'b1;
      end else if (!slice_stall[PART] && held_credits > 0) begin
        held_credits--;
        slice_occupancy[PART]--;
        chk_credit <= 1'b1;
      end else begin
        chk_credit <= 1'b0;
      end

      // A held slice keeps its completions, and a shuffled one returns them in random order.
      pick = 0;
      if (completion_shuffle[PART] && completion_due.size() > 1)
        pick = rnd_range(0, completion_due.size() - 1);
      if (!completion_hold[PART] && completion_due.size() > 0 && completion_due[pick].at <= cyc) begin
        completion = completion_due[pick];
        completion_due.delete(pick);
        busy[completion.index] = 1'b0;
        freed_edge[completion.index] = cyc + 1;
        chk_cpl_valid <= 1'b1;
        chk_cpl_index <= completion.index;
      end else begin
        chk_cpl_valid <= 1'b0;
        chk_cpl_index <= 6'(rnd());
      end

      if (flush_due.size() > 0 && flush_due[0] <= cyc) begin
        void'(flush_due.pop_front());
        flush_unacked[PART]--;
        flush_ack <= 1'b1;
      end else begin
        flush_ack <= 1'b0;
      end
    end
  end

endmodule
