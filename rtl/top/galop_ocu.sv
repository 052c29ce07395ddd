// Galop-OCU top: eight checking partitions around the spine logic.
module galop_ocu
  import ocu_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                                       clk_core,
  input  logic                                       clk_fab,
  input  logic                                       clk_test,
  input  logic                                       rst_core_n,
  input  logic                                       rst_fab_n,
  input  logic                                       test_mode,
  input  logic                                       scan_en,
  input  logic [31:0]                                scan_in,
  output logic [31:0]                                scan_out,

  // REQUESTS FROM THE MESH
  input  logic [PARTITIONS-1:0]                      req_valid,
  input  logic [PARTITIONS-1:0][FLIT_WIDTH-1:0]      req_flit,
  output logic [PARTITIONS-1:0]                      req_credit,

  // CHECKED REQUESTS TO THE SLICES
  output logic [PARTITIONS-1:0]                      chk_valid,
  output logic [PARTITIONS-1:0][FLIT_WIDTH-1:0]      chk_flit,
  output logic [PARTITIONS-1:0][VERDICT_WIDTH-1:0]   chk_verdict,
  input  logic [PARTITIONS-1:0]                      chk_credit,
  input  logic [PARTITIONS-1:0]                      chk_cpl_valid,
  input  logic [PARTITIONS-1:0][TRACKER_INDEX_WIDTH-1:0] chk_cpl_index,

  // FLUSHES TO THE SLICES
  output logic [PARTITIONS-1:0]                      flush_valid,
  output logic [PARTITIONS-1:0][PPN_WIDTH-1:0]       flush_ppn,
  input  logic [PARTITIONS-1:0]                      flush_ack,

  // OWNERSHIP-TABLE WALKER
  output logic                                       walk_req_valid,
  input  logic                                       walk_req_ready,
  output logic [WALK_REQ_WIDTH-1:0]                  walk_req_data,
  input  logic                                       walk_rsp_valid,
  output logic                                       walk_rsp_ready,
  input  logic [WORD_WIDTH-1:0]                      walk_rsp_entry,

  // AHB-LITE REGISTER PORT
  input  logic                                       ahb_hsel,
  input  logic [11:0]                                ahb_haddr,
  input  logic [1:0]                                 ahb_htrans,
  input  logic                                       ahb_hwrite,
  input  logic [2:0]                                 ahb_hsize,
  input  logic [31:0]                                ahb_hwdata,
  input  logic                                       ahb_hready,
  output logic                                       ahb_hreadyout,
  output logic                                       ahb_hresp,
  output logic [31:0]                                ahb_hrdata,
  output logic                                       irq
);

  // CLOCKS AND RESETS
  logic [3:0] clk_group;
  logic       clk_fabric;
  logic       core_rst_n;
  logic       fab_rst_n;

  // NORTH EDGES, PARTITION SIDE OF THE SPINE REGISTERS
  logic [PARTITIONS-1:0]                       north_rst_n;
  logic [PARTITIONS-1:0]                       north_chg_valid;
  logic [PARTITIONS-1:0]                       north_chg_release;
  logic [PARTITIONS-1:0][PPN_WIDTH-1:0]        north_chg_ppn;
  logic [PARTITIONS-1:0]                       north_chg_ack;
  logic [PARTITIONS-1:0]                       north_cfg_key_we;
  logic [PARTITIONS-1:0][KEYID_WIDTH-1:0]      north_cfg_key_index;
  logic [PARTITIONS-1:0][KEY_ENTRY_WIDTH-1:0]  north_cfg_key_data;
  logic [PARTITIONS-1:0]                       north_bist_start;
  logic [PARTITIONS-1:0]                       north_bist_done;
  logic [PARTITIONS-1:0]                       north_bist_fail;
  logic [PARTITIONS-1:0]                       north_fill_req_valid;
  logic [PARTITIONS-1:0][PPN_WIDTH-1:0]        north_fill_req_ppn;
  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]       north_fill_req_slot;
  logic [PARTITIONS-1:0]                       north_fill_req_credit;
  logic [PARTITIONS-1:0]                       north_fill_rsp_valid;
  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]       north_fill_rsp_slot;
  logic [PARTITIONS-1:0][WORD_WIDTH-1:0]       north_fill_rsp_entry;
  logic [PARTITIONS-1:0]                       north_fill_rsp_stale;
  logic [PARTITIONS-1:0]                       north_fill_rsp_credit;
  logic [PARTITIONS-1:0]                       north_vio_valid;
  logic [PARTITIONS-1:0][RECORD_WIDTH-1:0]     north_vio_record;
  logic [PARTITIONS-1:0]                       north_vio_credit;
  logic [PARTITIONS-1:0]                       north_vio_drop;

  // SPINE REGISTERS TO THE TOP UNITS
  logic [PARTITIONS-1:0]                       spine_fill_req_valid;
  logic [PARTITIONS-1:0][PPN_WIDTH-1:0]        spine_fill_req_ppn;
  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]       spine_fill_req_slot;
  logic [PARTITIONS-1:0]                       spine_fill_rsp_credit;
  logic [PARTITIONS-1:0]                       spine_chg_ack;
  logic [PARTITIONS-1:0]                       spine_vio_valid;
  logic [PARTITIONS-1:0][RECORD_WIDTH-1:0]     spine_vio_record;
  logic [PARTITIONS-1:0]                       spine_vio_drop;
  logic [PARTITIONS-1:0]                       spine_bist_done;
  logic [PARTITIONS-1:0]                       spine_bist_fail;
  logic [PARTITIONS-1:0]                       spine_req_credit;

  // TOP UNITS
  logic                                        seq_chg_valid;
  logic                                        seq_chg_release;
  logic                                        change_active;
  logic [PPN_WIDTH-1:0]                        change_ppn;
  logic                                        change_busy;
  logic                                        change_held;
  logic                                        ctrl_start;
  logic                                        ctrl_release;
  logic [PPN_WIDTH-1:0]                        change_page;
  logic                                        stale_pending;
  logic [PARTITIONS-1:0]                       arb_fill_req_credit;
  logic [PARTITIONS-1:0]                       arb_fill_rsp_valid;
  logic [SLOT_WIDTH-1:0]                       arb_fill_rsp_slot;
  logic [WORD_WIDTH-1:0]                       arb_fill_rsp_entry;
  logic                                        arb_fill_rsp_stale;
  logic                                        key_write;
  logic [KEYID_WIDTH-1:0]                      key_index;
  logic [KEY_ENTRY_WIDTH-1:0]                  key_data;
  logic [KEYID_WIDTH-1:0]                      key_read_index;
  logic [KEY_ENTRY_WIDTH-1:0]                  key_read_data;
  logic                                        key_cfg_we;
  logic [KEYID_WIDTH-1:0]                      key_cfg_index;
  logic [KEY_ENTRY_WIDTH-1:0]                  key_cfg_data;
  logic [PARTITIONS-1:0]                       log_vio_credit;
  logic                                        log_pop;
  logic                                        log_clear_overflow;
  logic [LOG_ENTRY_WIDTH-1:0]                  log_head;
  logic [3:0]                                  log_count;
  logic [15:0]                                 log_overflow;
  logic [PARTITIONS-1:0]                       reg_bist_start;
  logic                                        irq_core;

  // REGISTER BRIDGE
  logic                                        bridge_request;
  logic [9:0]                                  bridge_addr;
  logic                                        bridge_write;
  logic [31:0]                                 bridge_wdata;
  logic                                        bridge_ack;
  logic [31:0]                                 response_data;

  // CLOCK GENERATOR
  ocu_clkgen u_clkgen (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .clk_test   (clk_test),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_group  (clk_group),
    .clk_fabric (clk_fabric)
  );

  // RESET SYNCHRONIZERS
  ocu_reset_sync u_core_reset_sync (
    .clk         (clk_group[0]),
    .async_rst_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  ocu_reset_sync u_fab_reset_sync (
    .clk         (clk_fabric),
    .async_rst_n (rst_fab_n),
    .rst_n       (fab_rst_n)
  );

  // REGISTER PORT, FABRIC HALF
  ocu_ahb_slave u_ahb (
    .clk            (clk_fabric),
    .rst_n          (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .bridge_request (bridge_request),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .core_rst_n     (core_rst_n),
    .bridge_ack     (bridge_ack),
    .response_data  (response_data)
  );

  ocu_sync u_irq_sync (
    .clk      (clk_fabric),
    .rst_n    (fab_rst_n),
    .data_in  (irq_core),
    .data_out (irq)
  );

  // REGISTER PORT, CORE HALF
  ocu_reg_file u_regs (
    .clk                (clk_group[0]),
    .rst_n              (core_rst_n),
    .bridge_request     (bridge_request),
    .bridge_addr        (bridge_addr),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_ack         (bridge_ack),
    .response_data      (response_data),
    .ctrl_start         (ctrl_start),
    .ctrl_release       (ctrl_release),
    .change_page        (change_page),
    .change_busy        (change_busy),
    .change_held        (change_held),
    .key_write          (key_write),
    .key_index          (key_index),
    .key_data           (key_data),
    .key_read_index     (key_read_index),
    .key_read_data      (key_read_data),
    .log_pop            (log_pop),
    .log_clear_overflow (log_clear_overflow),
    .log_head           (log_head),
    .log_count          (log_count),
    .log_overflow       (log_overflow),
    .bist_start         (reg_bist_start),
    .bist_done          (spine_bist_done),
    .bist_fail          (spine_bist_fail),
    .req_credit         (spine_req_credit),
    .irq_core           (irq_core)
  );

  // OWNERSHIP-CHANGE SEQUENCER
  ocu_change_seq u_seq (
    .clk           (clk_group[0]),
    .rst_n         (core_rst_n),
    .ctrl_start    (ctrl_start),
    .ctrl_release  (ctrl_release),
    .page          (change_page),
    .busy          (change_busy),
    .held          (change_held),
    .chg_ack       (spine_chg_ack),
    .stale_pending (stale_pending),
    .change_active (change_active),
    .change_ppn    (change_ppn),
    .chg_valid     (seq_chg_valid),
    .chg_release   (seq_chg_release)
  );

  // FILL ARBITER
  ocu_fill_arbiter u_fill (
    .clk             (clk_group[0]),
    .rst_n           (core_rst_n),
    .fill_req_valid  (spine_fill_req_valid),
    .fill_req_ppn    (spine_fill_req_ppn),
    .fill_req_slot   (spine_fill_req_slot),
    .fill_req_credit (arb_fill_req_credit),
    .fill_rsp_valid  (arb_fill_rsp_valid),
    .fill_rsp_slot   (arb_fill_rsp_slot),
    .fill_rsp_entry  (arb_fill_rsp_entry),
    .fill_rsp_stale  (arb_fill_rsp_stale),
    .fill_rsp_credit (spine_fill_rsp_credit),
    .change_active   (change_active),
    .change_ppn      (change_ppn),
    .stale_pending   (stale_pending),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_data   (walk_req_data),
    .walk_rsp_valid  (walk_rsp_valid),
    .walk_rsp_ready  (walk_rsp_ready),
    .walk_rsp_entry  (walk_rsp_entry)
  );

  // KEY TABLE
  ocu_key_master u_keys (
    .clk           (clk_group[0]),
    .rst_n         (core_rst_n),
    .write         (key_write),
    .write_index   (key_index),
    .write_data    (key_data),
    .read_index    (key_read_index),
    .read_data     (key_read_data),
    .cfg_key_we    (key_cfg_we),
    .cfg_key_index (key_cfg_index),
    .cfg_key_data  (key_cfg_data)
  );

  // VIOLATION LOG
  ocu_vio_log u_log (
    .clk            (clk_group[0]),
    .rst_n          (core_rst_n),
    .vio_valid      (spine_vio_valid),
    .vio_record     (spine_vio_record),
    .vio_drop       (spine_vio_drop),
    .vio_credit     (log_vio_credit),
    .pop            (log_pop),
    .clear_overflow (log_clear_overflow),
    .head           (log_head),
    .count          (log_count),
    .overflow       (log_overflow)
  );

  // SPINE REGISTERS
  ocu_spine u_spine (
    .clk                 (clk_group[0]),
    .rst_n               (core_rst_n),
    .chg_valid_in        (seq_chg_valid),
    .chg_release_in      (seq_chg_release),
    .chg_ppn_in          (change_ppn),
    .cfg_key_we_in       (key_cfg_we),
    .cfg_key_index_in    (key_cfg_index),
    .cfg_key_data_in     (key_cfg_data),
    .bist_start_in       (reg_bist_start),
    .fill_req_credit_in  (arb_fill_req_credit),
    .fill_rsp_valid_in   (arb_fill_rsp_valid),
    .fill_rsp_slot_in    (arb_fill_rsp_slot),
    .fill_rsp_entry_in   (arb_fill_rsp_entry),
    .fill_rsp_stale_in   (arb_fill_rsp_stale),
    .vio_credit_in       (log_vio_credit),
    .part_rst_n          (north_rst_n),
    .chg_valid           (north_chg_valid),
    .chg_release         (north_chg_release),
    .chg_ppn             (north_chg_ppn),
    .cfg_key_we          (north_cfg_key_we),
    .cfg_key_index       (north_cfg_key_index),
    .cfg_key_data        (north_cfg_key_data),
    .bist_start          (north_bist_start),
    .fill_req_credit     (north_fill_req_credit),
    .fill_rsp_valid      (north_fill_rsp_valid),
    .fill_rsp_slot       (north_fill_rsp_slot),
    .fill_rsp_entry      (north_fill_rsp_entry),
    .fill_rsp_stale      (north_fill_rsp_stale),
    .vio_credit          (north_vio_credit),
    .fill_req_valid      (north_fill_req_valid),
    .fill_req_ppn        (north_fill_req_ppn),
    .fill_req_slot       (north_fill_req_slot),
    .fill_rsp_credit     (north_fill_rsp_credit),
    .chg_ack             (north_chg_ack),
    .vio_valid           (north_vio_valid),
    .vio_record          (north_vio_record),
    .vio_drop            (north_vio_drop),
    .bist_done           (north_bist_done),
    .bist_fail           (north_bist_fail),
    .req_credit          (req_credit),
    .fill_req_valid_out  (spine_fill_req_valid),
    .fill_req_ppn_out    (spine_fill_req_ppn),
    .fill_req_slot_out   (spine_fill_req_slot),
    .fill_rsp_credit_out (spine_fill_rsp_credit),
    .chg_ack_out         (spine_chg_ack),
    .vio_valid_out       (spine_vio_valid),
    .vio_record_out      (spine_vio_record),
    .vio_drop_out        (spine_vio_drop),
    .bist_done_out       (spine_bist_done),
    .bist_fail_out       (spine_bist_fail),
    .req_credit_out      (spine_req_credit)
  );

  // PARTITIONS
  // Shift group g holds u_part{g} and u_part{g+4}, on chains 8g to 8g+7.
  ocu_part u_part0 (
    .clk             (clk_group[0]),
    .rst_n           (north_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .req_valid       (req_valid[0]),
    .req_flit        (req_flit[0]),
    .req_credit      (req_credit[0]),
    .chk_valid       (chk_valid[0]),
    .chk_flit        (chk_flit[0]),
    .chk_verdict     (chk_verdict[0]),
    .chk_credit      (chk_credit[0]),
    .chk_cpl_valid   (chk_cpl_valid[0]),
    .chk_cpl_index   (chk_cpl_index[0]),
    .flush_valid     (flush_valid[0]),
    .flush_ppn       (flush_ppn[0]),
    .flush_ack       (flush_ack[0]),
    .fill_req_valid  (north_fill_req_valid[0]),
    .fill_req_ppn    (north_fill_req_ppn[0]),
    .fill_req_slot   (north_fill_req_slot[0]),
    .fill_req_credit (north_fill_req_credit[0]),
    .fill_rsp_valid  (north_fill_rsp_valid[0]),
    .fill_rsp_slot   (north_fill_rsp_slot[0]),
    .fill_rsp_entry  (north_fill_rsp_entry[0]),
    .fill_rsp_stale  (north_fill_rsp_stale[0]),
    .fill_rsp_credit (north_fill_rsp_credit[0]),
    .chg_valid       (north_chg_valid[0]),
    .chg_release     (north_chg_release[0]),
    .chg_ppn         (north_chg_ppn[0]),
    .chg_ack         (north_chg_ack[0]),
    .vio_valid       (north_vio_valid[0]),
    .vio_record      (north_vio_record[0]),
    .vio_credit      (north_vio_credit[0]),
    .vio_drop        (north_vio_drop[0]),
    .cfg_key_we      (north_cfg_key_we[0]),
    .cfg_key_index   (north_cfg_key_index[0]),
    .cfg_key_data    (north_cfg_key_data[0]),
    .bist_start      (north_bist_start[0]),
    .bist_done       (north_bist_done[0]),
    .bist_fail       (north_bist_fail[0])
  );

  ocu_part u_part1 (
    .clk             (clk_group[1]),
    .rst_n           (north_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (req_valid[1]),
    .req_flit        (req_flit[1]),
    .req_credit      (req_credit[1]),
    .chk_valid       (chk_valid[1]),
    .chk_flit        (chk_flit[1]),
    .chk_verdict     (chk_verdict[1]),
    .chk_credit      (chk_credit[1]),
    .chk_cpl_valid   (chk_cpl_valid[1]),
    .chk_cpl_index   (chk_cpl_index[1]),
    .flush_valid     (flush_valid[1]),
    .flush_ppn       (flush_ppn[1]),
    .flush_ack       (flush_ack[1]),
    .fill_req_valid  (north_fill_req_valid[1]),
    .fill_req_ppn    (north_fill_req_ppn[1]),
    .fill_req_slot   (north_fill_req_slot[1]),
    .fill_req_credit (north_fill_req_credit[1]),
    .fill_rsp_valid  (north_fill_rsp_valid[1]),
    .fill_rsp_slot   (north_fill_rsp_slot[1]),
    .fill_rsp_entry  (north_fill_rsp_entry[1]),
    .fill_rsp_stale  (north_fill_rsp_stale[1]),
    .fill_rsp_credit (north_fill_rsp_credit[1]),
    .chg_valid       (north_chg_valid[1]),
    .chg_release     (north_chg_release[1]),
    .chg_ppn         (north_chg_ppn[1]),
    .chg_ack         (north_chg_ack[1]),
    .vio_valid       (north_vio_valid[1]),
    .vio_record      (north_vio_record[1]),
    .vio_credit      (north_vio_credit[1]),
    .vio_drop        (north_vio_drop[1]),
    .cfg_key_we      (north_cfg_key_we[1]),
    .cfg_key_index   (north_cfg_key_index[1]),
    .cfg_key_data    (north_cfg_key_data[1]),
    .bist_start      (north_bist_start[1]),
    .bist_done       (north_bist_done[1]),
    .bist_fail       (north_bist_fail[1])
  );

  ocu_part u_part2 (
    .clk             (clk_group[2]),
    .rst_n           (north_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .req_valid       (req_valid[2]),
    .req_flit        (req_flit[2]),
    .req_credit      (req_credit[2]),
    .chk_valid       (chk_valid[2]),
    .chk_flit        (chk_flit[2]),
    .chk_verdict     (chk_verdict[2]),
    .chk_credit      (chk_credit[2]),
    .chk_cpl_valid   (chk_cpl_valid[2]),
    .chk_cpl_index   (chk_cpl_index[2]),
    .flush_valid     (flush_valid[2]),
    .flush_ppn       (flush_ppn[2]),
    .flush_ack       (flush_ack[2]),
    .fill_req_valid  (north_fill_req_valid[2]),
    .fill_req_ppn    (north_fill_req_ppn[2]),
    .fill_req_slot   (north_fill_req_slot[2]),
    .fill_req_credit (north_fill_req_credit[2]),
    .fill_rsp_valid  (north_fill_rsp_valid[2]),
    .fill_rsp_slot   (north_fill_rsp_slot[2]),
    .fill_rsp_entry  (north_fill_rsp_entry[2]),
    .fill_rsp_stale  (north_fill_rsp_stale[2]),
    .fill_rsp_credit (north_fill_rsp_credit[2]),
    .chg_valid       (north_chg_valid[2]),
    .chg_release     (north_chg_release[2]),
    .chg_ppn         (north_chg_ppn[2]),
    .chg_ack         (north_chg_ack[2]),
    .vio_valid       (north_vio_valid[2]),
    .vio_record      (north_vio_record[2]),
    .vio_credit      (north_vio_credit[2]),
    .vio_drop        (north_vio_drop[2]),
    .cfg_key_we      (north_cfg_key_we[2]),
    .cfg_key_index   (north_cfg_key_index[2]),
    .cfg_key_data    (north_cfg_key_data[2]),
    .bist_start      (north_bist_start[2]),
    .bist_done       (north_bist_done[2]),
    .bist_fail       (north_bist_fail[2])
  );

  ocu_part u_part3 (
    .clk             (clk_group[3]),
    .rst_n           (north_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .req_valid       (req_valid[3]),
    .req_flit        (req_flit[3]),
    .req_credit      (req_credit[3]),
    .chk_valid       (chk_valid[3]),
    .chk_flit        (chk_flit[3]),
    .chk_verdict     (chk_verdict[3]),
    .chk_credit      (chk_credit[3]),
    .chk_cpl_valid   (chk_cpl_valid[3]),
    .chk_cpl_index   (chk_cpl_index[3]),
    .flush_valid     (flush_valid[3]),
    .flush_ppn       (flush_ppn[3]),
    .flush_ack       (flush_ack[3]),
    .fill_req_valid  (north_fill_req_valid[3]),
    .fill_req_ppn    (north_fill_req_ppn[3]),
    .fill_req_slot   (north_fill_req_slot[3]),
    .fill_req_credit (north_fill_req_credit[3]),
    .fill_rsp_valid  (north_fill_rsp_valid[3]),
    .fill_rsp_slot   (north_fill_rsp_slot[3]),
    .fill_rsp_entry  (north_fill_rsp_entry[3]),
    .fill_rsp_stale  (north_fill_rsp_stale[3]),
    .fill_rsp_credit (north_fill_rsp_credit[3]),
    .chg_valid       (north_chg_valid[3]),
    .chg_release     (north_chg_release[3]),
    .chg_ppn         (north_chg_ppn[3]),
    .chg_ack         (north_chg_ack[3]),
    .vio_valid       (north_vio_valid[3]),
    .vio_record      (north_vio_record[3]),
    .vio_credit      (north_vio_credit[3]),
    .vio_drop        (north_vio_drop[3]),
    .cfg_key_we      (north_cfg_key_we[3]),
    .cfg_key_index   (north_cfg_key_index[3]),
    .cfg_key_data    (north_cfg_key_data[3]),
    .bist_start      (north_bist_start[3]),
    .bist_done       (north_bist_done[3]),
    .bist_fail       (north_bist_fail[3])
  );

  ocu_part u_part4 (
    .clk             (clk_group[0]),
    .rst_n           (north_rst_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_valid       (req_valid[4]),
    .req_flit        (req_flit[4]),
    .req_credit      (req_credit[4]),
    .chk_valid       (chk_valid[4]),
    .chk_flit        (chk_flit[4]),
    .chk_verdict     (chk_verdict[4]),
    .chk_credit      (chk_credit[4]),
    .chk_cpl_valid   (chk_cpl_valid[4]),
    .chk_cpl_index   (chk_cpl_index[4]),
    .flush_valid     (flush_valid[4]),
    .flush_ppn       (flush_ppn[4]),
    .flush_ack       (flush_ack[4]),
    .fill_req_valid  (north_fill_req_valid[4]),
    .fill_req_ppn    (north_fill_req_ppn[4]),
    .fill_req_slot   (north_fill_req_slot[4]),
    .fill_req_credit (north_fill_req_credit[4]),
    .fill_rsp_valid  (north_fill_rsp_valid[4]),
    .fill_rsp_slot   (north_fill_rsp_slot[4]),
    .fill_rsp_entry  (north_fill_rsp_entry[4]),
    .fill_rsp_stale  (north_fill_rsp_stale[4]),
    .fill_rsp_credit (north_fill_rsp_credit[4]),
    .chg_valid       (north_chg_valid[4]),
    .chg_release     (north_chg_release[4]),
    .chg_ppn         (north_chg_ppn[4]),
    .chg_ack         (north_chg_ack[4]),
    .vio_valid       (north_vio_valid[4]),
    .vio_record      (north_vio_record[4]),
    .vio_credit      (north_vio_credit[4]),
    .vio_drop        (north_vio_drop[4]),
    .cfg_key_we      (north_cfg_key_we[4]),
    .cfg_key_index   (north_cfg_key_index[4]),
    .cfg_key_data    (north_cfg_key_data[4]),
    .bist_start      (north_bist_start[4]),
    .bist_done       (north_bist_done[4]),
    .bist_fail       (north_bist_fail[4])
  );

  ocu_part u_part5 (
    .clk             (clk_group[1]),
    .rst_n           (north_rst_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_valid       (req_valid[5]),
    .req_flit        (req_flit[5]),
    .req_credit      (req_credit[5]),
    .chk_valid       (chk_valid[5]),
    .chk_flit        (chk_flit[5]),
    .chk_verdict     (chk_verdict[5]),
    .chk_credit      (chk_credit[5]),
    .chk_cpl_valid   (chk_cpl_valid[5]),
    .chk_cpl_index   (chk_cpl_index[5]),
    .flush_valid     (flush_valid[5]),
    .flush_ppn       (flush_ppn[5]),
    .flush_ack       (flush_ack[5]),
    .fill_req_valid  (north_fill_req_valid[5]),
    .fill_req_ppn    (north_fill_req_ppn[5]),
    .fill_req_slot   (north_fill_req_slot[5]),
    .fill_req_credit (north_fill_req_credit[5]),
    .fill_rsp_valid  (north_fill_rsp_valid[5]),
    .fill_rsp_slot   (north_fill_rsp_slot[5]),
    .fill_rsp_entry  (north_fill_rsp_entry[5]),
    .fill_rsp_stale  (north_fill_rsp_stale[5]),
    .fill_rsp_credit (north_fill_rsp_credit[5]),
    .chg_valid       (north_chg_valid[5]),
    .chg_release     (north_chg_release[5]),
    .chg_ppn         (north_chg_ppn[5]),
    .chg_ack         (north_chg_ack[5]),
    .vio_valid       (north_vio_valid[5]),
    .vio_record      (north_vio_record[5]),
    .vio_credit      (north_vio_credit[5]),
    .vio_drop        (north_vio_drop[5]),
    .cfg_key_we      (north_cfg_key_we[5]),
    .cfg_key_index   (north_cfg_key_index[5]),
    .cfg_key_data    (north_cfg_key_data[5]),
    .bist_start      (north_bist_start[5]),
    .bist_done       (north_bist_done[5]),
    .bist_fail       (north_bist_fail[5])
  );

  ocu_part u_part6 (
    .clk             (clk_group[2]),
    .rst_n           (north_rst_n[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .req_valid       (req_valid[6]),
    .req_flit        (req_flit[6]),
    .req_credit      (req_credit[6]),
    .chk_valid       (chk_valid[6]),
    .chk_flit        (chk_flit[6]),
    .chk_verdict     (chk_verdict[6]),
    .chk_credit      (chk_credit[6]),
    .chk_cpl_valid   (chk_cpl_valid[6]),
    .chk_cpl_index   (chk_cpl_index[6]),
    .flush_valid     (flush_valid[6]),
    .flush_ppn       (flush_ppn[6]),
    .flush_ack       (flush_ack[6]),
    .fill_req_valid  (north_fill_req_valid[6]),
    .fill_req_ppn    (north_fill_req_ppn[6]),
    .fill_req_slot   (north_fill_req_slot[6]),
    .fill_req_credit (north_fill_req_credit[6]),
    .fill_rsp_valid  (north_fill_rsp_valid[6]),
    .fill_rsp_slot   (north_fill_rsp_slot[6]),
    .fill_rsp_entry  (north_fill_rsp_entry[6]),
    .fill_rsp_stale  (north_fill_rsp_stale[6]),
    .fill_rsp_credit (north_fill_rsp_credit[6]),
    .chg_valid       (north_chg_valid[6]),
    .chg_release     (north_chg_release[6]),
    .chg_ppn         (north_chg_ppn[6]),
    .chg_ack         (north_chg_ack[6]),
    .vio_valid       (north_vio_valid[6]),
    .vio_record      (north_vio_record[6]),
    .vio_credit      (north_vio_credit[6]),
    .vio_drop        (north_vio_drop[6]),
    .cfg_key_we      (north_cfg_key_we[6]),
    .cfg_key_index   (north_cfg_key_index[6]),
    .cfg_key_data    (north_cfg_key_data[6]),
    .bist_start      (north_bist_start[6]),
    .bist_done       (north_bist_done[6]),
    .bist_fail       (north_bist_fail[6])
  );

  ocu_part u_part7 (
    .clk             (clk_group[3]),
    .rst_n           (north_rst_n[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .req_valid       (req_valid[7]),
    .req_flit        (req_flit[7]),
    .req_credit      (req_credit[7]),
    .chk_valid       (chk_valid[7]),
    .chk_flit        (chk_flit[7]),
    .chk_verdict     (chk_verdict[7]),
    .chk_credit      (chk_credit[7]),
    .chk_cpl_valid   (chk_cpl_valid[7]),
    .chk_cpl_index   (chk_cpl_index[7]),
    .flush_valid     (flush_valid[7]),
    .flush_ppn       (flush_ppn[7]),
    .flush_ack       (flush_ack[7]),
    .fill_req_valid  (north_fill_req_valid[7]),
    .fill_req_ppn    (north_fill_req_ppn[7]),
    .fill_req_slot   (north_fill_req_slot[7]),
    .fill_req_credit (north_fill_req_credit[7]),
    .fill_rsp_valid  (north_fill_rsp_valid[7]),
    .fill_rsp_slot   (north_fill_rsp_slot[7]),
    .fill_rsp_entry  (north_fill_rsp_entry[7]),
    .fill_rsp_stale  (north_fill_rsp_stale[7]),
    .fill_rsp_credit (north_fill_rsp_credit[7]),
    .chg_valid       (north_chg_valid[7]),
    .chg_release     (north_chg_release[7]),
    .chg_ppn         (north_chg_ppn[7]),
    .chg_ack         (north_chg_ack[7]),
    .vio_valid       (north_vio_valid[7]),
    .vio_record      (north_vio_record[7]),
    .vio_credit      (north_vio_credit[7]),
    .vio_drop        (north_vio_drop[7]),
    .cfg_key_we      (north_cfg_key_we[7]),
    .cfg_key_index   (north_cfg_key_index[7]),
    .cfg_key_data    (north_cfg_key_data[7]),
    .bist_start      (north_bist_start[7]),
    .bist_done       (north_bist_done[7]),
    .bist_fail       (north_bist_fail[7])
  );

endmodule
