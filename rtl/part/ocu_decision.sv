// Decision stage: hazard, change and miss-buffer compares, block decision and the SRAM write.
module ocu_decision
  import ocu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  // Corrected stage, compared one cycle ahead
  input  logic                           correct_valid,
  input  logic [PPN_WIDTH-1:0]           correct_page,
  input  logic                           change_next_active,
  input  logic [PPN_WIDTH-1:0]           change_next_page,
  input  logic [MISS_SLOTS-1:0]          slot_compare_match,
  input  logic [MISS_SLOTS-1:0]          slot_older_row,

  // Check register
  input  logic                           check_valid,
  input  pipe_op_t                       check_op,
  input  logic                           check_hit,
  input  logic [1:0]                     check_hit_way,
  input  logic [1:0]                     check_reason,
  input  logic                           check_free_valid,
  input  logic [1:0]                     check_free_way,
  input  logic                           check_single_any,
  input  logic                           check_double_any,
  input  logic                           check_scrub_valid,
  input  logic [1:0]                     check_scrub_way,
  input  logic [WORD_WIDTH-1:0]          check_scrub_word,

  // Miss buffer and tracker state
  input  logic [MISS_SLOTS-1:0]          slot_live,
  input  logic [MISS_SLOTS-1:0]          slot_wait,
  input  logic [MISS_SLOTS-1:0]          slot_blocked,
  input  logic [MISS_SLOTS-1:0]          free_onehot,
  input  logic [TRACKER_INDEX_WIDTH-1:0] tracker_free_index,

  // Miss buffer write
  output logic                           slot_we,
  output logic [MISS_SLOTS-1:0]          slot_select,
  output logic [2:0]                     slot_state,
  output logic                           slot_claim,
  output logic                           slot_fill,
  output logic [FLIT_WIDTH-1:0]          slot_flit,
  output logic                           trigger_valid,
  output logic [1:0]                     trigger_kind,
  output logic [MISS_SLOTS-1:0]          trigger_match,

  // Tracker
  output logic                           tracker_claim,
  output logic                           tracker_allocate,
  output logic [PPN_WIDTH-1:0]           tracker_page,

  // Operation outcomes
  output logic                           fill_done,
  output logic                           fill_retry,
  output logic                           scrub_done,
  output logic                           scrub_retry,
  output logic                           queue_index,
  output logic                           scrub_push,
  output logic [SET_WIDTH-1:0]           scrub_push_set,
  output logic                           invalidate_retry,
  output logic                           invalidate_written,
  output logic                           invalidate_clean,

  // Decision register
  output logic                           east_valid,
  output logic [FLIT_WIDTH-1:0]          east_flit,
  output logic [VERDICT_WIDTH-1:0]       east_verdict,
  output logic                           write_valid,
  output logic [1:0]                     write_way,
  output logic [SET_WIDTH-1:0]           write_set,
  output logic [WORD_WIDTH-1:0]          write_data,
  output logic                           report_valid,
  output logic [RECORD_WIDTH-1:0]        report_record,
  output logic                           egress_return,

  // Reservation returns at the decision edge
  output logic                           tracker_return,
  output logic                           slot_return
);

  // WRITE HISTORY
  // history[0] is the write in the decision register. A request read the
  // SRAM five edges before its decision, so writes decided in the six
  // cycles before it are unseen: five are compared here a cycle early and
  // the last one at the decision.
  localparam int HISTORY = WRITE_HISTORY - 1;

  logic                 history_valid [HISTORY];
  logic [SET_WIDTH-1:0] history_set [HISTORY];

  // PRECOMPARE
  logic                  pre_hazard;
  logic                  pre_change_match;
  logic                  pre_previous_match;
  logic                  pre_previous_set_match;
  logic [MISS_SLOTS-1:0] pre_slot_match;
  logic [MISS_SLOTS-1:0] pre_older;
  logic                  hazard_early;

  always_comb begin
    hazard_early = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      hazard_early = hazard_early
                     || (history_valid[i] && (history_set[i] == correct_page[SET_WIDTH-1:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (correct_valid) begin
      pre_hazard             <= hazard_early;
      pre_change_match       <= change_next_active && (change_next_page == correct_page);
      pre_previous_match     <= (flit_ppn(check_op.flit) == correct_page);
      pre_previous_set_match <= (flit_set(check_op.flit) == correct_page[SET_WIDTH-1:0]);
      pre_slot_match         <= slot_compare_match;
      pre_older              <= slot_older_row;
    end
  end

  // DECISION
  logic                     is_request;
  logic                     is_replay;
  logic                     is_fill;
  logic                     is_invalidate;
  logic                     is_scrub;
  logic [PPN_WIDTH-1:0]     page;
  logic [SET_WIDTH-1:0]     set;
  logic                     hazard;
  logic                     blocked;
  logic [MISS_SLOTS-1:0]    new_slot_onehot;
  logic [MISS_SLOTS-1:0]    replay_onehot;
  logic [MISS_SLOTS-1:0]    page_match;
  logic [MISS_SLOTS-1:0]    join_match;
  logic                     join_found;
  logic                     join_wait;
  logic                     join_blocked;
  logic                     outcome_hold;
  logic                     outcome_miss;
  logic                     outcome_allow;
  logic                     outcome_deny;
  logic [2:0]               hold_state;
  logic                     slot_new;
  logic                     fill_drop;
  logic                     fill_write;
  logic                     scrub_write;
  logic                     write_valid_next;
  logic [1:0]               write_way_next;
  logic [WORD_WIDTH-1:0]    write_data_next;
  logic [1:0]               replacement;

  assign is_request    = check_valid && ((check_op.kind == KIND_NEW) || (check_op.kind == KIND_REPLAY));
  assign is_replay     = check_valid && (check_op.kind == KIND_REPLAY);
  assign is_fill       = check_valid && (check_op.kind == KIND_FILL);
  assign is_invalidate = check_valid && (check_op.kind == KIND_INVALIDATE);
  assign is_scrub      = check_valid && (check_op.kind == KIND_SCRUB);
  assign page          = flit_ppn(check_op.flit);
  assign set           = flit_set(check_op.flit);

  // The write in the decision register comes from the operation decided
  // just before, so its set compare is also taken a cycle early.
  assign hazard  = pre_hazard || (history_valid[0] && pre_previous_set_match);
  assign blocked = pre_change_match;

  // The slot taken by a new request in the previous cycle was compared
  // against its old contents, so its match comes from the pipeline compare.
  assign page_match   = ((pre_slot_match & ~new_slot_onehot)
                         | (pre_previous_match ? new_slot_onehot : '0)) & slot_live;
  assign join_match   = is_replay ? (page_match & pre_older & ~new_slot_onehot) : page_match;
  assign join_found   = (join_match != '0);
  assign join_wait    = ((join_match & slot_wait) != '0);
  assign join_blocked = ((join_match & slot_blocked) != '0);

  // Request outcomes in order: hazard, change block, join, miss, allow, deny
  assign outcome_hold  = is_request && (hazard || blocked || join_found);
  assign outcome_miss  = is_request && !outcome_hold && !check_hit;
  assign outcome_allow = is_request && !outcome_hold && check_hit && (check_reason == REASON_ALLOWED);
  assign outcome_deny  = is_request && !outcome_hold && check_hit && (check_reason != REASON_ALLOWED);

  always_comb begin
    if (hazard) begin
      hold_state = SLOT_READY;
    end else if (blocked) begin
      hold_state = SLOT_BLOCKED;
    end else if (join_wait) begin
      hold_state = SLOT_WAIT;
    end else if (join_blocked) begin
      hold_state = SLOT_BLOCKED;
    end else begin
      hold_state = SLOT_READY;
    end
  end

  // MISS BUFFER WRITE
  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      replay_onehot[i] = (check_op.slot == SLOT_WIDTH'(i));
    end
  end

  assign slot_claim  = check_valid && (check_op.kind == KIND_NEW);
  assign slot_new    = slot_claim && (outcome_hold || outcome_miss);
  assign slot_we     = slot_new || is_replay;
  assign slot_select = is_replay ? replay_onehot : free_onehot;
  assign slot_state  = outcome_hold ? hold_state : (outcome_miss ? SLOT_WAIT : SLOT_FREE);
  assign slot_fill   = outcome_miss;
  assign slot_flit   = check_op.flit;

  // OPERATIONS
  assign fill_drop          = is_fill && (check_op.flit[OP_STALE_BIT] || blocked);
  assign fill_write         = is_fill && !fill_drop && !hazard;
  assign fill_done          = fill_drop || fill_write;
  assign fill_retry         = is_fill && !fill_drop && hazard;
  assign invalidate_written = is_invalidate && !hazard && check_hit;
  assign invalidate_retry   = is_invalidate && hazard;
  assign invalidate_clean   = is_invalidate && !hazard && !check_hit;
  assign scrub_write        = is_scrub && !hazard && check_scrub_valid;
  assign scrub_done         = is_scrub && !hazard;
  assign scrub_retry        = is_scrub && hazard;
  assign queue_index        = check_op.queue_index;

  assign trigger_valid = fill_done;
  assign trigger_kind  = fill_write ? TRIGGER_WRITTEN : (blocked ? TRIGGER_DROPPED_BLOCKED : TRIGGER_DROPPED);
  assign trigger_match = page_match;

  assign scrub_push     = is_request && !hazard && (check_single_any || check_double_any);
  assign scrub_push_set = set;

  assign tracker_claim    = is_request;
  assign tracker_allocate = outcome_allow;

  // A request that leaves east gives back its slot reservation, as a new
  // request that took no slot or as a replay that frees its own.
  assign tracker_return = is_request && !outcome_allow;
  assign slot_return    = outcome_allow || outcome_deny;
  assign tracker_page     = page;

  // SRAM WRITE
  always_comb begin
    write_way_next  = check_hit_way;
    write_data_next = '0;
    if (is_fill) begin
      write_data_next = check_op.flit[OP_ENTRY_LSB +: WORD_WIDTH];
      if (check_hit) begin
        write_way_next = check_hit_way;
      end else if (check_free_valid) begin
        write_way_next = check_free_way;
      end else begin
        write_way_next = replacement;
      end
    end else if (is_scrub) begin
      write_way_next  = check_scrub_way;
      write_data_next = check_scrub_word;
    end
  end

  assign write_valid_next = fill_write || invalidate_written || scrub_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      replacement <= '0;
    end else if (fill_write && !check_hit && !check_free_valid) begin
      replacement <= replacement + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < HISTORY; i++) begin
        history_valid[i] <= 1'b0;
      end
    end else begin
      history_valid[0] <= write_valid_next;
      for (int i = 1; i < HISTORY; i++) begin
        history_valid[i] <= history_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_set[0] <= flit_set(check_op.flit);
    for (int i = 1; i < HISTORY; i++) begin
      history_set[i] <= history_set[i-1];
    end
  end

  // DECISION REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid      <= 1'b0;
      report_valid    <= 1'b0;
      new_slot_onehot <= '0;
      egress_return   <= 1'b0;
    end else begin
      east_valid      <= outcome_allow || outcome_deny;
      report_valid    <= outcome_deny || (outcome_miss && check_double_any);
      new_slot_onehot <= slot_new ? free_onehot : '0;
      egress_return   <= is_request && !(outcome_allow || outcome_deny);
    end
  end

  assign write_valid = history_valid[0];
  assign write_set   = history_set[0];

  always_ff @(posedge clk) begin
    if (write_valid_next) begin
      write_way  <= write_way_next;
      write_data <= write_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      east_flit     <= check_op.flit;
      east_verdict  <= outcome_allow ? {tracker_free_index, REASON_ALLOWED} : {6'd0, check_reason};
      report_record <= {4'd0,
                        outcome_deny ? check_reason : REASON_ECC,
                        check_op.flit[FLIT_KEYID_LSB +: KEYID_WIDTH],
                        check_op.flit[FLIT_DOMAIN_LSB +: DOMAIN_WIDTH],
                        page};
    end
  end

endmodule
