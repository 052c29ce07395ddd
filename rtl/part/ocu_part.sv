// Galop-OCU partition: ownership and key-ID check for one home-node slice.
module ocu_part
  import ocu_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Test
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,

  // West: requests
  input  logic                           req_valid,
  input  logic [FLIT_WIDTH-1:0]          req_flit,
  output logic                           req_credit,

  // East: checked requests, completions, flushes
  output logic                           chk_valid,
  output logic [FLIT_WIDTH-1:0]          chk_flit,
  output logic [VERDICT_WIDTH-1:0]       chk_verdict,
  input  logic                           chk_credit,
  input  logic                           chk_cpl_valid,
  input  logic [TRACKER_INDEX_WIDTH-1:0] chk_cpl_index,
  output logic                           flush_valid,
  output logic [PPN_WIDTH-1:0]           flush_ppn,
  input  logic                           flush_ack,

  // North: fills
  output logic                           fill_req_valid,
  output logic [PPN_WIDTH-1:0]           fill_req_ppn,
  output logic [SLOT_WIDTH-1:0]          fill_req_slot,
  input  logic                           fill_req_credit,
  input  logic                           fill_rsp_valid,
  input  logic [SLOT_WIDTH-1:0]          fill_rsp_slot,
  input  logic [WORD_WIDTH-1:0]          fill_rsp_entry,
  input  logic                           fill_rsp_stale,
  output logic                           fill_rsp_credit,

  // North: ownership change
  input  logic                           chg_valid,
  input  logic                           chg_release,
  input  logic [PPN_WIDTH-1:0]           chg_ppn,
  output logic                           chg_ack,

  // North: violation reports
  output logic                           vio_valid,
  output logic [RECORD_WIDTH-1:0]        vio_record,
  input  logic                           vio_credit,
  output logic                           vio_drop,

  // North: key table and MBIST
  input  logic                           cfg_key_we,
  input  logic [KEYID_WIDTH-1:0]         cfg_key_index,
  input  logic [KEY_ENTRY_WIDTH-1:0]     cfg_key_data,
  input  logic                           bist_start,
  output logic                           bist_done,
  output logic                           bist_fail
);

  // SCAN
  // Chains are stitched after synthesis. scan_en reaches the inferred clock
  // gates in the flow, so the RTL leaves both inputs unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // RESET
  logic reset;

  ocu_part_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // INTERNAL SIGNALS
  logic                           head_valid;
  logic [FLIT_WIDTH-1:0]          head_flit;
  logic                           new_take;
  logic                           grant_initial;

  logic                           bist_busy;
  logic                           bist_drive;
  logic [WAYS-1:0]                bist_ce;
  logic [WAYS-1:0]                bist_we;
  logic [SET_WIDTH-1:0]           bist_addr;
  logic [WORD_WIDTH-1:0]          bist_wdata;

  logic                           fill_ready;
  pipe_op_t                       fill_op;
  logic                           fill_take;
  logic                           invalidate_request;
  logic                           invalidate_take;
  logic                           scrub_ready;
  pipe_op_t                       scrub_op;
  logic                           scrub_take;
  logic                           replay_valid;
  logic [SLOT_WIDTH-1:0]          replay_slot;
  logic [FLIT_WIDTH-1:0]          replay_flit;
  logic                           replay_take;

  logic                           issue_valid;
  pipe_op_t                       issue_op;
  logic                           issue_read;
  logic [WAYS-1:0]                sram_ce;
  logic [WAYS-1:0]                sram_we;
  logic [SET_WIDTH-1:0]           sram_addr;
  logic [WORD_WIDTH-1:0]          sram_wdata;
  logic [WAYS-1:0][WORD_WIDTH-1:0] sram_rdata;

  logic [KEYID_WIDTH-1:0]         key_index;
  logic [KEY_ENTRY_WIDTH-1:0]     key_entry;
  logic [WAYS-1:0][WORD_WIDTH-1:0] raw_word;
  logic                           correct_valid;
  logic [PPN_WIDTH-1:0]           correct_page;
  logic [SLOT_WIDTH-1:0]          correct_slot;
  logic                           check_valid;
  pipe_op_t                       check_op;
  logic                           check_hit;
  logic [1:0]                     check_hit_way;
  logic [1:0]                     check_reason;
  logic                           check_free_valid;
  logic [1:0]                     check_free_way;
  logic                           check_single_any;
  logic                           check_double_any;
  logic                           check_scrub_valid;
  logic [1:0]                     check_scrub_way;
  logic [WORD_WIDTH-1:0]          check_scrub_word;

  logic [PPN_WIDTH-1:0]           change_page;
  logic                           change_next_active;
  logic [PPN_WIDTH-1:0]           change_next_page;
  logic                           block_event;
  logic [PPN_WIDTH-1:0]           block_page;
  logic                           release_event;
  logic                           flush_send;
  logic                           flush_done;
  logic                           invalidate_retry;
  logic                           invalidate_written;
  logic                           invalidate_clean;

  logic [MISS_SLOTS-1:0]          slot_compare_match;
  logic [MISS_SLOTS-1:0]          slot_older_row;
  logic [MISS_SLOTS-1:0]          slot_live;
  logic [MISS_SLOTS-1:0]          slot_wait;
  logic [MISS_SLOTS-1:0]          slot_blocked;
  logic [MISS_SLOTS-1:0]          free_onehot;
  logic                           slot_we;
  logic [MISS_SLOTS-1:0]          slot_select;
  logic [2:0]                     slot_state;
  logic                           slot_claim;
  logic                           slot_fill;
  logic [FLIT_WIDTH-1:0]          slot_flit;
  logic                           trigger_valid;
  logic [1:0]                     trigger_kind;
  logic [MISS_SLOTS-1:0]          trigger_match;
  logic                           fill_unsent;
  logic [SLOT_WIDTH-1:0]          lookup_slot;
  logic [PPN_WIDTH-1:0]           lookup_page;

  logic [TRACKER_INDEX_WIDTH-1:0] tracker_free_index;
  logic                           tracker_claim;
  logic                           tracker_allocate;
  logic [PPN_WIDTH-1:0]           tracker_page;
  logic                           tracker_freed;
  logic                           tracker_busy;
  logic                           complete_valid;
  logic [TRACKER_INDEX_WIDTH-1:0] complete_index;

  logic                           fill_done;
  logic                           fill_retry;
  logic                           scrub_done;
  logic                           scrub_retry;
  logic                           queue_index;
  logic                           scrub_push;
  logic [SET_WIDTH-1:0]           scrub_push_set;

  logic                           east_valid;
  logic [FLIT_WIDTH-1:0]          east_flit;
  logic [VERDICT_WIDTH-1:0]       east_verdict;
  logic                           write_valid;
  logic [1:0]                     write_way;
  logic [SET_WIDTH-1:0]           write_set;
  logic [WORD_WIDTH-1:0]          write_data;
  logic                           report_valid;
  logic [RECORD_WIDTH-1:0]        report_record;
  logic                           egress_return;
  logic                           credit_return;
  logic                           tracker_return;
  logic                           slot_return;

  // INGRESS
  ocu_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .req_valid     (req_valid),
    .req_flit      (req_flit),
    .req_credit    (req_credit),
    .grant_initial (grant_initial),
    .head_valid    (head_valid),
    .head_flit     (head_flit),
    .head_take     (new_take)
  );

  // ISSUE
  ocu_issue #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_issue (
    .clk                (clk),
    .reset              (reset),
    .write_valid        (write_valid),
    .write_way          (write_way),
    .write_set          (write_set),
    .write_data         (write_data),
    .bist_busy          (bist_busy),
    .bist_drive         (bist_drive),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .fill_ready         (fill_ready),
    .fill_op            (fill_op),
    .fill_take          (fill_take),
    .invalidate_request (invalidate_request),
    .invalidate_page    (change_page),
    .invalidate_take    (invalidate_take),
    .scrub_ready        (scrub_ready),
    .scrub_op           (scrub_op),
    .scrub_take         (scrub_take),
    .replay_valid       (replay_valid),
    .replay_slot        (replay_slot),
    .replay_flit        (replay_flit),
    .replay_take        (replay_take),
    .new_valid          (head_valid),
    .new_flit           (head_flit),
    .new_take           (new_take),
    .egress_return      (egress_return),
    .egress_credit      (credit_return),
    .tracker_return     (tracker_return),
    .tracker_freed      (tracker_freed),
    .slot_return        (slot_return),
    .issue_valid        (issue_valid),
    .issue_op           (issue_op),
    .issue_read         (issue_read),
    .sram_ce            (sram_ce),
    .sram_we            (sram_we),
    .sram_addr          (sram_addr),
    .sram_wdata         (sram_wdata)
  );

  // CACHE WAYS
  ocu_sram u_sram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce[0]),
    .we        (sram_we[0]),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata[0])
  );

  ocu_sram u_sram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce[1]),
    .we        (sram_we[1]),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata[1])
  );

  ocu_sram u_sram2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce[2]),
    .we        (sram_we[2]),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata[2])
  );

  ocu_sram u_sram3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce[3]),
    .we        (sram_we[3]),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata[3])
  );

  // LOOKUP
  ocu_key_table u_key_table (
    .clk           (clk),
    .reset         (reset),
    .cfg_key_we    (cfg_key_we),
    .cfg_key_index (cfg_key_index),
    .cfg_key_data  (cfg_key_data),
    .read_index    (key_index),
    .read_entry    (key_entry)
  );

  ocu_lookup u_lookup (
    .clk               (clk),
    .reset             (reset),
    .issue_valid       (issue_valid),
    .issue_op          (issue_op),
    .issue_read        (issue_read),
    .sram_rdata        (sram_rdata),
    .key_index         (key_index),
    .key_entry         (key_entry),
    .raw_word          (raw_word),
    .correct_valid     (correct_valid),
    .correct_page      (correct_page),
    .correct_slot      (correct_slot),
    .check_valid       (check_valid),
    .check_op          (check_op),
    .check_hit         (check_hit),
    .check_hit_way     (check_hit_way),
    .check_reason      (check_reason),
    .check_free_valid  (check_free_valid),
    .check_free_way    (check_free_way),
    .check_single_any  (check_single_any),
    .check_double_any  (check_double_any),
    .check_scrub_valid (check_scrub_valid),
    .check_scrub_way   (check_scrub_way),
    .check_scrub_word  (check_scrub_word)
  );

  // DECISION
  ocu_decision u_decision (
    .clk                (clk),
    .reset              (reset),
    .correct_valid      (correct_valid),
    .correct_page       (correct_page),
    .change_next_active (change_next_active),
    .change_next_page   (change_next_page),
    .slot_compare_match (slot_compare_match),
    .slot_older_row     (slot_older_row),
    .check_valid        (check_valid),
    .check_op           (check_op),
    .check_hit          (check_hit),
    .check_hit_way      (check_hit_way),
    .check_reason       (check_reason),
    .check_free_valid   (check_free_valid),
    .check_free_way     (check_free_way),
    .check_single_any   (check_single_any),
    .check_double_any   (check_double_any),
    .check_scrub_valid  (check_scrub_valid),
    .check_scrub_way    (check_scrub_way),
    .check_scrub_word   (check_scrub_word),
    .slot_live          (slot_live),
    .slot_wait          (slot_wait),
    .slot_blocked       (slot_blocked),
    .free_onehot        (free_onehot),
    .tracker_free_index (tracker_free_index),
    .slot_we            (slot_we),
    .slot_select        (slot_select),
    .slot_state         (slot_state),
    .slot_claim         (slot_claim),
    .slot_fill          (slot_fill),
    .slot_flit          (slot_flit),
    .trigger_valid      (trigger_valid),
    .trigger_kind       (trigger_kind),
    .trigger_match      (trigger_match),
    .tracker_claim      (tracker_claim),
    .tracker_allocate   (tracker_allocate),
    .tracker_page       (tracker_page),
    .fill_done          (fill_done),
    .fill_retry         (fill_retry),
    .scrub_done         (scrub_done),
    .scrub_retry        (scrub_retry),
    .queue_index        (queue_index),
    .scrub_push         (scrub_push),
    .scrub_push_set     (scrub_push_set),
    .invalidate_retry   (invalidate_retry),
    .invalidate_written (invalidate_written),
    .invalidate_clean   (invalidate_clean),
    .east_valid         (east_valid),
    .east_flit          (east_flit),
    .east_verdict       (east_verdict),
    .write_valid        (write_valid),
    .write_way          (write_way),
    .write_set          (write_set),
    .write_data         (write_data),
    .report_valid       (report_valid),
    .report_record      (report_record),
    .egress_return      (egress_return),
    .tracker_return     (tracker_return),
    .slot_return        (slot_return)
  );

  // MISS BUFFER
  ocu_miss_buffer u_miss_buffer (
    .clk                    (clk),
    .reset                  (reset),
    .compare_page           (correct_page),
    .compare_match          (slot_compare_match),
    .older_slot             (correct_slot),
    .older_row              (slot_older_row),
    .slot_live              (slot_live),
    .slot_wait              (slot_wait),
    .slot_blocked           (slot_blocked),
    .free_onehot            (free_onehot),
    .slot_we                (slot_we),
    .slot_select            (slot_select),
    .slot_state             (slot_state),
    .slot_claim             (slot_claim),
    .slot_fill              (slot_fill),
    .slot_flit              (slot_flit),
    .trigger_valid          (trigger_valid),
    .trigger_kind           (trigger_kind),
    .trigger_match          (trigger_match),
    .release_event          (release_event),
    .replay_valid           (replay_valid),
    .replay_slot            (replay_slot),
    .replay_flit            (replay_flit),
    .replay_take            (replay_take),
    .fill_req_valid         (fill_req_valid),
    .fill_req_ppn           (fill_req_ppn),
    .fill_req_slot          (fill_req_slot),
    .fill_req_credit        (fill_req_credit),
    .lookup_slot            (lookup_slot),
    .lookup_page            (lookup_page),
    .change_page            (change_page),
    .fill_unsent_for_change (fill_unsent)
  );

  // FILL RESPONSES
  ocu_fill_response u_fill_response (
    .clk                (clk),
    .reset              (reset),
    .fill_rsp_valid     (fill_rsp_valid),
    .fill_rsp_slot      (fill_rsp_slot),
    .fill_rsp_entry     (fill_rsp_entry),
    .fill_rsp_stale     (fill_rsp_stale),
    .fill_rsp_credit    (fill_rsp_credit),
    .lookup_slot        (lookup_slot),
    .lookup_page        (lookup_page),
    .change_next_active (change_next_active),
    .change_next_page   (change_next_page),
    .block_valid        (block_event),
    .block_page         (block_page),
    .fill_ready         (fill_ready),
    .fill_op            (fill_op),
    .fill_take          (fill_take),
    .fill_done          (fill_done),
    .fill_retry         (fill_retry),
    .done_index         (queue_index)
  );

  // SCRUBS
  ocu_scrub_queue u_scrub_queue (
    .clk         (clk),
    .reset       (reset),
    .push        (scrub_push),
    .push_set    (scrub_push_set),
    .scrub_ready (scrub_ready),
    .scrub_op    (scrub_op),
    .scrub_take  (scrub_take),
    .scrub_done  (scrub_done),
    .scrub_retry (scrub_retry),
    .done_index  (queue_index)
  );

  // TRACKER
  ocu_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk            (clk),
    .reset          (reset),
    .free_index     (tracker_free_index),
    .claim          (tracker_claim),
    .allocate       (tracker_allocate),
    .allocate_page  (tracker_page),
    .complete_valid (complete_valid),
    .complete_index (complete_index),
    .freed          (tracker_freed),
    .change_page    (change_page),
    .change_busy    (tracker_busy)
  );

  // CHANGE AGENT
  ocu_change_agent u_change_agent (
    .clk                (clk),
    .reset              (reset),
    .chg_valid          (chg_valid),
    .chg_release        (chg_release),
    .chg_ppn            (chg_ppn),
    .chg_ack            (chg_ack),
    .change_page        (change_page),
    .change_next_active (change_next_active),
    .change_next_page   (change_next_page),
    .block_event        (block_event),
    .block_page         (block_page),
    .release_event      (release_event),
    .tracker_busy       (tracker_busy),
    .fill_unsent        (fill_unsent),
    .flush_send         (flush_send),
    .flush_ack          (flush_done),
    .invalidate_request (invalidate_request),
    .invalidate_take    (invalidate_take),
    .invalidate_retry   (invalidate_retry),
    .invalidate_written (invalidate_written),
    .invalidate_clean   (invalidate_clean)
  );

  // VIOLATION REPORTS
  ocu_report_queue u_report_queue (
    .clk         (clk),
    .reset       (reset),
    .push        (report_valid),
    .push_record (report_record),
    .vio_valid   (vio_valid),
    .vio_record  (vio_record),
    .vio_credit  (vio_credit),
    .vio_drop    (vio_drop)
  );

  // EGRESS
  ocu_egress u_egress (
    .clk            (clk),
    .reset          (reset),
    .east_valid     (east_valid),
    .east_flit      (east_flit),
    .east_verdict   (east_verdict),
    .flush_send     (flush_send),
    .flush_page     (change_page),
    .chk_valid      (chk_valid),
    .chk_flit       (chk_flit),
    .chk_verdict    (chk_verdict),
    .chk_credit     (chk_credit),
    .chk_cpl_valid  (chk_cpl_valid),
    .chk_cpl_index  (chk_cpl_index),
    .flush_valid    (flush_valid),
    .flush_ppn      (flush_ppn),
    .flush_ack      (flush_ack),
    .credit_return  (credit_return),
    .complete_valid (complete_valid),
    .complete_index (complete_index),
    .flush_done     (flush_done)
  );

  // MBIST AND SWEEP
  ocu_mbist u_mbist (
    .clk           (clk),
    .reset         (reset),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .busy          (bist_busy),
    .drive         (bist_drive),
    .sram_ce       (bist_ce),
    .sram_we       (bist_we),
    .sram_addr     (bist_addr),
    .sram_wdata    (bist_wdata),
    .raw_word      (raw_word),
    .grant_initial (grant_initial)
  );

endmodule
