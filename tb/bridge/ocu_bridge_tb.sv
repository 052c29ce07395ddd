`timescale 1ns/1ps

module ocu_bridge_tb;
  import ocu_pkg::*;
  import ocu_reg_pkg::*;

  localparam int  SKEW_STEPS    = 6;            // wire delays 0 to 0.5 ns
  localparam int  SKEW_STEP_PS  = 100;
  localparam int  PHASES        = 50;           // reset assertion points in one clk_fab cycle
  localparam int  PHASE_STEP_PS = 50;
  localparam int  FAB_PERIOD_PS = 2500;
  localparam int  CUT_CYCLES    = 12;           // address phase to idle handshake, with margin
  localparam int  IDLE_CYCLE    = 16;           // reset after a completed write, bus idle
  localparam int  CORE_PHASES   = 5;            // clk_core phases against clk_fab after a write
  localparam int  RESET_PS      = 40000;        // minimum length of either reset
  localparam int  WAIT_LIMIT    = 200;
  localparam int  LOG_FILL      = 8;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  localparam logic [11:0] ADDR_ID          = {REG_ID, 2'b00};
  localparam logic [11:0] ADDR_STATUS      = {REG_STATUS, 2'b00};
  localparam logic [11:0] ADDR_CHG_PAGE_LO = {REG_CHG_PAGE_LO, 2'b00};
  localparam logic [11:0] ADDR_CHG_PAGE_HI = {REG_CHG_PAGE_HI, 2'b00};
  localparam logic [11:0] ADDR_CHG_CTRL    = {REG_CHG_CTRL, 2'b00};
  localparam logic [11:0] ADDR_LOG_HEAD_LO = {REG_LOG_HEAD_LO, 2'b00};
  localparam logic [11:0] ADDR_LOG_HEAD_HI = {REG_LOG_HEAD_HI, 2'b00};
  localparam logic [11:0] ADDR_LOG_POP     = {REG_LOG_POP, 2'b00};
  localparam logic [11:0] ADDR_LOG_STATUS  = {REG_LOG_STATUS, 2'b00};
  localparam logic [11:0] ADDR_IRQ_EN      = {REG_IRQ_EN, 2'b00};
  localparam logic [11:0] ADDR_KEY         = 12'h100;

  // CLOCKS AND RESETS
  real         period_ns;
  longint      core_align_ps;                   // next clk_core rise this long after a clk_fab rise
  string       test_name;
  string       skew_name;
  int unsigned seed;
  int unsigned late_pct;
  int unsigned rng_state;
  logic        clk_fab;
  logic        clk_core;
  logic        rst_fab_n;
  logic        rst_core_n;
  wire         fab_rst_n;
  wire         core_rst_n;
  longint      fab_edges;                       // rising clk_fab edges so far

  // AHB-LITE
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // BRIDGE, FABRIC SIDE
  wire         bridge_request;
  wire [9:0]   bridge_addr;
  wire         bridge_write;
  wire [31:0]  bridge_wdata;
  wire         core_rst_n_fabric;
  wire         bridge_ack_fabric;
  wire [31:0]  response_data_fabric;

  // BRIDGE, CORE SIDE
  wire         bridge_request_core;
  wire [9:0]   bridge_addr_core;
  wire         bridge_write_core;
  wire [31:0]  bridge_wdata_core;
  wire         bridge_ack;
  wire [31:0]  response_data;

  // REGISTER FILE NEIGHBOURS
  wire                        ctrl_start;
  wire                        ctrl_release;
  wire [PPN_WIDTH-1:0]        change_page;
  wire                        key_write;
  wire [KEYID_WIDTH-1:0]      key_index;
  wire [KEY_ENTRY_WIDTH-1:0]  key_data;
  wire [KEYID_WIDTH-1:0]      key_read_index;
  logic [KEY_ENTRY_WIDTH-1:0] key_read_data;
  wire                        log_pop;
  wire                        log_clear_overflow;
  wire [LOG_ENTRY_WIDTH-1:0]  log_head;
  wire [3:0]                  log_count;
  wire [PARTITIONS-1:0]       bist_start;
  logic [PARTITIONS-1:0]      req_credit;
  wire                        irq_core;

  // CROSSING DELAYS
  // Each crossing has a tap for every delay step, and the bench picks one tap per crossing.
  // It changes the pick only while the bridge is idle, when all taps agree.
  int request_skew;
  int data_skew;
  int ack_skew;
  int response_skew;
  int core_reset_skew;

  logic [SKEW_STEPS-1:0]       request_tap;
  logic [SKEW_STEPS-1:0][42:0] data_tap;
  logic [SKEW_STEPS-1:0]       ack_tap;
  logic [SKEW_STEPS-1:0][31:0] response_tap;
  logic [SKEW_STEPS-1:0]       core_reset_tap;

  for (genvar k = 0; k < SKEW_STEPS; k++) begin : g_skew
    localparam real DELAY_NS = SKEW_STEP_PS * k / 1000.0;
    assign #(DELAY_NS) request_tap[k]    = bridge_request;
    assign #(DELAY_NS) data_tap[k]       = {bridge_addr, bridge_write, bridge_wdata};
    assign #(DELAY_NS) ack_tap[k]        = bridge_ack;
    assign #(DELAY_NS) response_tap[k]   = response_data;
    assign #(DELAY_NS) core_reset_tap[k] = core_rst_n;
  end

  assign bridge_request_core = request_tap[request_skew];
  assign {bridge_addr_core, bridge_write_core, bridge_wdata_core} = data_tap[data_skew];
  assign bridge_ack_fabric = ack_tap[ack_skew];
  assign response_data_fabric = response_tap[response_skew];
  assign core_rst_n_fabric = core_reset_tap[core_reset_skew];

  // DUT
  ocu_reset_sync u_fab_reset_sync (
    .clk         (clk_fab),
    .async_rst_n (rst_fab_n),
    .rst_n       (fab_rst_n)
  );

  ocu_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  ocu_ahb_slave u_ahb (
    .clk            (clk_fab),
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
    .core_rst_n     (core_rst_n_fabric),
    .bridge_ack     (bridge_ack_fabric),
    .response_data  (response_data_fabric)
  );

  ocu_reg_file u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bridge_request     (bridge_request_core),
    .bridge_addr        (bridge_addr_core),
    .bridge_write       (bridge_write_core),
    .bridge_wdata       (bridge_wdata_core),
    .bridge_ack         (bridge_ack),
    .response_data      (response_data),
    .ctrl_start         (ctrl_start),
    .ctrl_release       (ctrl_release),
    .change_page        (change_page),
    .change_busy        (1'b0),
    .change_held        (1'b0),
    .key_write          (key_write),
    .key_index          (key_index),
    .key_data           (key_data),
    .key_read_index     (key_read_index),
    .key_read_data      (key_read_data),
    .log_pop            (log_pop),
    .log_clear_overflow (log_clear_overflow),
    .log_head           (log_head),
    .log_count          (log_count),
    .log_overflow       (16'd0),
    .bist_start         (bist_start),
    .bist_done          ('0),
    .bist_fail          ('0),
    .req_credit         (req_credit),
    .irq_core           (irq_core)
  );

  // CLOCK GENERATION
  initial begin
    clk_fab = 1'b0;
    forever #(FAB_PERIOD_PS / 2000.0) clk_fab = !clk_fab;
  end

  // The edges are placed on absolute times, so that rounding to the picosecond does not add
  // up. A request in core_align_ps stretches one low phase to set the phase against clk_fab.
  initial begin
    real edge_ps;
    longint fab_ps;
    clk_core = 1'b0;
    core_align_ps = -1;
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_ps = 300.0;
    forever begin
      wait_until_ps(longint'(edge_ps));
      clk_core = 1'b1;
      edge_ps += period_ns * 500.0;
      wait_until_ps(longint'(edge_ps));
      clk_core = 1'b0;
      edge_ps += period_ns * 500.0;
      if (core_align_ps >= 0) begin
        fab_ps = fab_edge_ps(fab_edges_at(longint'(edge_ps)) + 1);
        edge_ps = real'(fab_ps + core_align_ps);
        core_align_ps = -1;
      end
    end
  end

  always @(posedge clk_fab)
    fab_edges <= fab_edges + 1;

  // LOG, KEY TABLE AND PARTITION MODELS
  // The log and the key table are in the core domain and follow its reset, as on the top.
  int pops;                                     // LOG_POP pulses seen
  int key_writes;
  int clears;
  int starts;
  int log_entries;
  int credit_delay;
  logic [KEY_ENTRY_WIDTH-1:0] key_table [KEY_ENTRIES];

  always @(posedge clk_core) begin
    if (log_pop)
      pops <= pops + 1;
    if (key_write)
      key_writes <= key_writes + 1;
    if (log_clear_overflow)
      clears <= clears + 1;
    if (ctrl_start || ctrl_release || bist_start != '0)
      starts <= starts + 1;
    if (!core_rst_n) begin
      log_entries <= 0;
      for (int i = 0; i < KEY_ENTRIES; i++)
        key_table[i] <= '0;
    end else begin
      if (log_pop && log_entries != 0)
        log_entries <= log_entries - 1;
      if (key_write)
        key_table[key_index] <= key_data;
    end
    key_read_data <= key_table[key_read_index];
  end

  function automatic logic [63:0] head_of(int entries);
    return (entries != 0) ? {32'h00C0_FE00 + 32'(entries), 32'h5EED_0000 + 32'(entries)} : 64'd0;
  endfunction

  assign log_count = 4'(log_entries);
  assign log_head = head_of(log_entries);

  // Each partition returns its first credit a few cycles after the core domain leaves reset.
  always @(posedge clk_core) begin
    if (!core_rst_n)
      credit_delay <= 0;
    else if (credit_delay < 8)
      credit_delay <= credit_delay + 1;
    req_credit <= (core_rst_n && credit_delay == 6) ? '1 : '0;
  end

  // RUN STATE
  string trial_label;
  string first_fault;
  int    trial_faults;
  int    shown_faults;
  int    fault_lines;                           // faults printed in full, +faults=N
  int    failed_trials;
  int    total_trials;
  int    serial;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic void stop(string reason);
    $display("BENCH FAIL %s: %s", trial_label, reason);
    $finish;
  endfunction

  function automatic void fault(string reason);
    trial_faults++;
    if (shown_faults < fault_lines)
      $display("- fault %s: %s", trial_label, reason);
    shown_faults++;
    if (first_fault == "")
      first_fault = $sformatf("%s: %s", trial_label, reason);
  endfunction

  // The time goes through a real variable, because Verilator folds
  // longint'($realtime * 1000.0) to whole nanoseconds.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Rising clk_fab edges at or before a time, and the time of edge n, as fab_edges counts them
  function automatic longint fab_edges_at(longint time_ps);
    return (time_ps + FAB_PERIOD_PS / 2) / FAB_PERIOD_PS;
  endfunction

  function automatic longint fab_edge_ps(longint index);
    return index * FAB_PERIOD_PS - FAB_PERIOD_PS / 2;
  endfunction

  // Edges by which the fabric half may see a change of the core reset late: one when the wire
  // delay carries it past a clk_fab edge, and one when synchronizers may resolve late.
  function automatic int late_edges(longint change_ps);
    longint arrival_ps;
    arrival_ps = change_ps + SKEW_STEP_PS * longint'(core_reset_skew);
    return int'(fab_edge_ps(fab_edges_at(change_ps) + 1) <= arrival_ps) + int'(late_pct != 0);
  endfunction

  task automatic wait_until_ps(longint time_ps);
    if (time_ps > now_ps())
      #(real'(time_ps - now_ps()) / 1000.0);
  endtask

  // AHB-LITE MASTER
  // A call is made at a falling clk_fab edge, and the master drives and samples there, half a
  // cycle from the edges on which the slave acts. The call returns at the falling edge before
  // the edge that ends the transfer, so a following call overlaps its address phase with that
  // last cycle. One process serves all calls, which keeps the inlined code small.
  bit          master_go;
  logic [11:0] master_addr;
  bit          master_write;
  logic [2:0]  master_size;
  logic [31:0] master_wdata;
  int          master_status;
  logic [31:0] master_rdata;
  longint      master_address_edge;
  longint      master_end_edge;

  initial begin
    bit error_first;
    int waits;
    master_go = 1'b0;
    forever begin
      wait (master_go);
      if (!ahb_hreadyout)
        stop($sformatf("bus still busy at an access to %h", master_addr));
      ahb_hsel = 1'b1;
      ahb_htrans = TRANS_NONSEQ;
      ahb_haddr = master_addr;
      ahb_hwrite = master_write;
      ahb_hsize = master_size;
      master_address_edge = fab_edges + 1;

      @(negedge clk_fab);
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwdata = master_write ? master_wdata : random_word();
      error_first = 1'b0;
      waits = 0;
      while (!ahb_hreadyout) begin
        if (ahb_hresp)
          error_first = 1'b1;
        else if (error_first)
          fault($sformatf("ERROR at %h dropped before its second cycle", master_addr));
        waits++;
        if (waits > WAIT_LIMIT)
          stop($sformatf("transfer at %h hangs", master_addr));
        @(negedge clk_fab);
      end
      master_end_edge = fab_edges + 1;
      master_status = ahb_hresp ? ERROR : OKAY;
      master_rdata = ahb_hrdata;
      if (ahb_hresp && !error_first)
        fault($sformatf("ERROR at %h without its first cycle", master_addr));
      if (!ahb_hresp && error_first)
        fault($sformatf("ERROR at %h ended with OKAY", master_addr));
      master_go = 1'b0;
    end
  end

  task automatic access(input logic [11:0] addr, input bit write, input logic [2:0] size,
                        input logic [31:0] wdata, output int status, output logic [31:0] rdata,
                        output longint address_edge, output longint end_edge);
    master_addr = addr;
    master_write = write;
    master_size = size;
    master_wdata = wdata;
    master_go = 1'b1;
    wait (!master_go);
    status = master_status;
    rdata = master_rdata;
    address_edge = master_address_edge;
    end_edge = master_end_edge;
  endtask

  function automatic logic [31:0] log_status_of(int entries);
    return {16'd0, 12'd0, 4'(entries)};
  endfunction

  // An OKAY read returns the value of its register when its address phase was sampled.
  function automatic void check_read(logic [11:0] addr, int status, logic [31:0] data, int entries,
                                     string what);
    logic [31:0] expected;
    expected = (addr == ADDR_ID) ? ID_VALUE : log_status_of(entries);
    if (status != OKAY)
      fault($sformatf("%s read of %h got ERROR", what, addr));
    else if (data !== expected)
      fault($sformatf("%s read of %h returned %h, expected %h", what, addr, data, expected));
  endfunction

  task automatic quiet(int cycles);
    repeat (cycles) @(negedge clk_fab);
  endtask

  task automatic power_on();
    int status;
    logic [31:0] data;
    longint address_edge;
    longint end_edge;
    rst_fab_n = 1'b0;
    rst_core_n = 1'b0;
    #(RESET_PS / 1000.0);
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    quiet(12);
    access(ADDR_ID, 1'b0, SIZE_WORD, 32'd0, status, data, address_edge, end_edge);
    check_read(ADDR_ID, status, data, 0, "power-on");
  endtask

  function automatic void set_skew(int step);
    request_skew = 0;
    data_skew = 0;
    ack_skew = 0;
    response_skew = 0;
    core_reset_skew = 0;
    case (skew_name)
      "request":    request_skew = step;
      "data":       data_skew = step;
      "ack":        ack_skew = step;
      "response":   response_skew = step;
      "core_reset": core_reset_skew = step;
      "none":       ;
      "all": begin
        request_skew = step;
        data_skew = step;
        ack_skew = step;
        response_skew = step;
        core_reset_skew = step;
      end
      default: stop($sformatf("unknown crossing %s", skew_name));
    endcase
  endfunction

  // RESET TRIAL
  // One reset of one domain, asserted at a phase of a clk_fab cycle, in cycle cut_cycle counted
  // from the address phase of a LOG_POP write or of a read. Sets extra_writes to the LOG_POP
  // writes performed beyond what the completed and the cut writes allow.
  task automatic reset_trial(input bit fabric, input int cut_cycle, input int phase, input bit cut_write,
                             input longint core_phase_ps, output int extra_writes);
    int status;
    logic [31:0] data;
    logic [11:0] cut_addr;
    longint address_edge;
    longint end_edge;
    longint start_ps;
    longint delay_ps;
    longint assert_ps;
    longint assert_edges;
    longint release_ps;
    longint anchor_ps;
    longint anchor_edges;
    int okay_limit;
    int okay_writes;
    int cut_writes;
    int pops_before;
    int entries;
    int position;
    bit first_write;
    int late_allowed;
    bit early_allowed;

    // PREPARE
    log_entries <= LOG_FILL;
    core_align_ps = core_phase_ps;
    quiet(1);
    pops_before = pops;
    okay_writes = 0;
    cut_writes = 0;
    trial_faults = 0;

    // Every other trial begins with one more transfer, so that both parities of a handshake
    // that toggles meet the reset.
    if (phase % 2 == 1) begin
      access(ADDR_ID, 1'b0, SIZE_WORD, 32'd0, status, data, address_edge, end_edge);
      check_read(ADDR_ID, status, data, 0, "opening");
    end

    // TRANSFER AND RESET
    cut_addr = cut_write ? ADDR_LOG_POP : (((phase / 2) % 2 == 1) ? ADDR_LOG_STATUS : ADDR_ID);
    entries = log_entries;
    start_ps = now_ps();
    delay_ps = FAB_PERIOD_PS / 2 + FAB_PERIOD_PS * cut_cycle + PHASE_STEP_PS * phase + PHASE_STEP_PS / 2;
    fork
      access(cut_addr, cut_write, SIZE_WORD, random_word(), status, data, address_edge, end_edge);
      begin
        #(real'(delay_ps) / 1000.0);
        if (fabric)
          rst_fab_n = 1'b0;
        else
          rst_core_n = 1'b0;
      end
    join
    assert_ps = start_ps + delay_ps;
    assert_edges = fab_edges_at(assert_ps);

    // A fabric reset acts from the first edge that samples it, where a response already on the
    // bus still completes OKAY. The fabric half takes a core reset into account at most 3 edges
    // after it, and one edge later each when the wire delay carries it past an edge and when a
    // synchronizer flop is late.
    okay_limit = fabric ? 1 : 3 + late_edges(assert_ps);

    if (address_edge > assert_edges) begin
      if (status == OKAY)
        fault("transfer started in reset completed OKAY");
    end else if (end_edge <= assert_edges) begin
      if (status != OKAY)
        fault("transfer ended with ERROR before the reset");
      else if (cut_write)
        okay_writes++;
      else
        check_read(cut_addr, status, data, entries, "completed");
    end else if (status == OKAY) begin
      if (end_edge - assert_edges > okay_limit)
        fault($sformatf("transfer completed OKAY %0d edges after the reset", end_edge - assert_edges));
      if (cut_write)
        okay_writes++;
      else
        check_read(cut_addr, status, data, entries, "cut");
    end else if (cut_write) begin
      cut_writes++;
    end

    // ACCESS IN RESET
    do
      @(negedge clk_fab);
    while (now_ps() < assert_ps + 17500);
    access(ADDR_LOG_POP, 1'b1, SIZE_WORD, random_word(), status, data, address_edge, end_edge);
    if (status == OKAY)
      fault("write in reset completed OKAY");

    // RELEASE AND FIRST ACCESS
    // The first access is a read or a write, its address phase sampled at the second to fifth
    // clk_fab edge after the core domain leaves reset, or after rst_fab_n rises.
    wait_until_ps(assert_ps + RESET_PS);
    if (fabric)
      rst_fab_n = 1'b1;
    else
      rst_core_n = 1'b1;
    release_ps = now_ps();
    position = 2 + serial % 4;
    first_write = (serial / 4) % 2 == 1;
    late_allowed = 0;
    early_allowed = 1'b0;
    if (fabric) begin
      anchor_edges = fab_edges_at(release_ps);
    end else begin
      @(posedge core_rst_n);
      anchor_ps = now_ps();
      anchor_edges = fab_edges_at(anchor_ps);
      early_allowed = fab_edge_ps(anchor_edges) == anchor_ps;
      late_allowed = late_edges(anchor_ps);
    end
    do
      @(negedge clk_fab);
    while (fab_edges + 1 < anchor_edges + position);
    if (fab_edges + 1 != anchor_edges + position)
      stop("first access missed its edge");
    entries = log_entries;
    access(first_write ? ADDR_LOG_POP : ADDR_LOG_STATUS, first_write, SIZE_WORD, random_word(),
           status, data, address_edge, end_edge);
    if (status == OKAY) begin
      if (position < 3 && !early_allowed)
        fault($sformatf("first access at edge %0d after reset completed OKAY", position));
      if (first_write)
        okay_writes++;
      else
        check_read(ADDR_LOG_STATUS, status, data, entries, "first");
    end else if (position > 3 + late_allowed) begin
      fault($sformatf("first access at edge %0d after reset got ERROR", position));
    end

    // CHECK
    // An OKAY first read has checked the log count already.
    if (status != OKAY || first_write) begin
      quiet(1);
      entries = log_entries;
      access(ADDR_LOG_STATUS, 1'b0, SIZE_WORD, 32'd0, status, data, address_edge, end_edge);
      check_read(ADDR_LOG_STATUS, status, data, entries, "closing");
    end
    quiet(3);
    extra_writes = 0;
    if (pops - pops_before > okay_writes + cut_writes) begin
      extra_writes = pops - pops_before - okay_writes - cut_writes;
      fault($sformatf("LOG_POP performed %0d times, %0d completed OKAY and %0d cut by the reset",
                      pops - pops_before, okay_writes, cut_writes));
    end
    if (pops - pops_before < okay_writes)
      fault($sformatf("LOG_POP performed %0d times, %0d completed OKAY", pops - pops_before, okay_writes));
    total_trials++;
    if (trial_faults != 0)
      failed_trials++;
    serial++;
  endtask

  // SWEEPS
  // For each wire delay on the chosen crossing (+skew=none: no delay), the reset meets 50
  // phases of a clk_fab cycle after a completed write with the bus idle, at each of 5 clk_core
  // phases, then 50 phases of each cycle of a write and, for a core reset, of a read, at random
  // clk_core phases.
  task automatic run_reset(input bit fabric);
    int status;
    logic [31:0] data;
    longint address_edge;
    longint end_edge;
    int steps;
    int kinds;
    int idle_trials;
    int trials;
    longint core_phase_ps;
    longint core_period_ps;
    int cycle;
    int phase;
    bit cut_write;
    bit after_write;
    int extra_writes;
    int failed_before;
    int idle_repeats;
    int idle_wrong;
    int cut_repeats;
    int cut_wrong;
    string domain;
    string kind;
    string setting;
    logic [11:0] kept_addr [2];
    logic [31:0] kept_value [2];
    power_on();

    // A fabric reset must leave the register values as they are.
    kept_addr[0] = ADDR_CHG_PAGE_LO;
    kept_value[0] = 32'h2468_ACE0;
    kept_addr[1] = ADDR_KEY + 12'd20;
    kept_value[1] = 32'd23;
    if (fabric)
      for (int i = 0; i < 2; i++)
        access(kept_addr[i], 1'b1, SIZE_WORD, kept_value[i], status, data, address_edge, end_edge);

    domain = "core";
    if (fabric)
      domain = "fabric";
    kinds = fabric ? 1 : 2;
    core_period_ps = longint'(period_ns * 1000.0);
    idle_trials = CORE_PHASES * PHASES;
    trials = idle_trials + kinds * CUT_CYCLES * PHASES;
    steps = (skew_name == "none") ? 1 : SKEW_STEPS;
    for (int step = 0; step < steps; step++) begin
      quiet(8);
      set_skew(step);
      setting = $sformatf("%s delay %0.1f ns", skew_name, SKEW_STEP_PS * step / 1000.0);
      if (skew_name == "none")
        setting = "no delay";
      idle_repeats = 0;
      idle_wrong = 0;
      cut_repeats = 0;
      cut_wrong = 0;
      for (int index = 0; index < trials; index++) begin
        after_write = index < idle_trials;
        phase = index % PHASES;
        cycle = after_write ? IDLE_CYCLE : ((index - idle_trials) / PHASES) % CUT_CYCLES;
        cut_write = after_write || (index - idle_trials) / PHASES < CUT_CYCLES;
        if (after_write)
          core_phase_ps = 25 + (index / PHASES) * core_period_ps / CORE_PHASES;
        else
          core_phase_ps = random_word() % core_period_ps;
        kind = "read";
        if (cut_write)
          kind = "write";
        if (after_write)
          trial_label = $sformatf("%s reset, %s, after a write, phase %0d, clk_core %0d ps", domain,
                                  setting, phase, core_phase_ps);
        else
          trial_label = $sformatf("%s reset, %s, cycle %0d of a %s, phase %0d", domain, setting, cycle,
                                  kind, phase);
        failed_before = failed_trials;
        reset_trial(fabric, cycle, phase, cut_write, core_phase_ps, extra_writes);
        if (after_write) begin
          idle_repeats += (extra_writes != 0);
          idle_wrong += (extra_writes == 0 && failed_trials != failed_before);
        end else begin
          cut_repeats += (extra_writes != 0);
          cut_wrong += (extra_writes == 0 && failed_trials != failed_before);
        end
      end
      $display("- %s reset, %s: after a write %0d repeated and %0d wrong of %0d, %s", domain, setting,
               idle_repeats, idle_wrong, idle_trials,
               $sformatf("in a transfer %0d repeated and %0d wrong of %0d", cut_repeats, cut_wrong,
                         trials - idle_trials));
      if (fabric) begin
        trial_label = $sformatf("fabric reset, %s, register values", setting);
        for (int i = 0; i < 2; i++) begin
          access(kept_addr[i], 1'b0, SIZE_WORD, 32'd0, status, data, address_edge, end_edge);
          if (status != OKAY || data !== kept_value[i])
            fault($sformatf("register at %h reads %h after fabric resets, expected %h", kept_addr[i],
                            data, kept_value[i]));
        end
      end
    end
  endtask

  // REGISTER ACCESSES
  // Every register through the bridge with all crossings at the largest delay, back to back,
  // and the accesses that must end with ERROR.
  typedef struct packed {
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;                          // write data, or the value a read must return
    logic        error;
  } step_t;

  step_t steps [$];

  function automatic void add_step(logic [11:0] addr, logic write, logic [31:0] data,
                                   logic error = 1'b0, logic [2:0] size = SIZE_WORD);
    steps.push_back('{addr: addr, write: write, size: size, data: data, error: error});
  endfunction

  task automatic run_regs();
    int status;
    logic [31:0] data;
    longint address_edge;
    longint end_edge;
    logic [63:0] head;
    logic [31:0] key_value [KEY_ENTRIES];
    int key_count;

    // identity, status and log
    add_step(ADDR_ID, 1'b0, ID_VALUE);
    add_step(ADDR_STATUS, 1'b0, 32'd1);
    add_step(ADDR_LOG_STATUS, 1'b0, log_status_of(5));
    head = head_of(5);
    add_step(ADDR_LOG_HEAD_LO, 1'b0, head[31:0]);
    add_step(ADDR_LOG_HEAD_HI, 1'b0, head[63:32]);
    add_step(ADDR_LOG_POP, 1'b1, 32'd0);
    add_step(ADDR_LOG_POP, 1'b1, 32'hFFFF_FFFF);
    add_step(ADDR_LOG_STATUS, 1'b0, log_status_of(3));
    head = head_of(3);
    add_step(ADDR_LOG_HEAD_LO, 1'b0, head[31:0]);
    add_step(ADDR_LOG_POP, 1'b0, 32'd0);
    add_step(ADDR_LOG_STATUS, 1'b1, 32'd1);

    // change page and interrupt enables
    add_step(ADDR_CHG_PAGE_LO, 1'b1, 32'hDEAD_BEEF);
    add_step(ADDR_CHG_PAGE_HI, 1'b1, 32'h0000_01A5);
    add_step(ADDR_CHG_PAGE_LO, 1'b0, 32'hDEAD_BEEF);
    add_step(ADDR_CHG_PAGE_HI, 1'b0, 32'h0000_00A5);
    add_step(ADDR_IRQ_EN, 1'b1, 32'hFFFF_FFFE);
    add_step(ADDR_IRQ_EN, 1'b0, 32'd2);
    add_step(ADDR_CHG_CTRL, 1'b0, 32'd0);

    // key table
    key_count = 0;
    for (int i = 0; i < KEY_ENTRIES; i += 7) begin
      key_value[i] = {27'd0, 5'(random_word())};
      add_step(ADDR_KEY + 12'(4 * i), 1'b1, key_value[i] | 32'hFFFF_FFE0);
      key_count++;
    end
    for (int i = 0; i < KEY_ENTRIES; i += 7)
      add_step(ADDR_KEY + 12'(4 * i), 1'b0, key_value[i]);

    // wrong size, unaligned and unmapped accesses end with ERROR and do nothing
    add_step(ADDR_LOG_POP, 1'b1, 32'd0, 1'b1, 3'b000);
    add_step(ADDR_LOG_POP + 12'd1, 1'b1, 32'd0, 1'b1);
    add_step(12'h038, 1'b1, 32'd0, 1'b1);
    add_step(12'h200, 1'b0, 32'd0, 1'b1);
    add_step(ADDR_LOG_STATUS, 1'b0, log_status_of(3));

    power_on();
    set_skew(SKEW_STEPS - 1);
    trial_label = "register accesses";
    log_entries <= 5;
    quiet(2);
    foreach (steps[i]) begin
      access(steps[i].addr, steps[i].write, steps[i].size, steps[i].data, status, data, address_edge,
             end_edge);
      if (status != (steps[i].error ? ERROR : OKAY))
        fault($sformatf("access to %h with write %0d got the wrong response", steps[i].addr,
                        steps[i].write));
      else if (!steps[i].write && !steps[i].error && data !== steps[i].data)
        fault($sformatf("read of %h returned %h, expected %h", steps[i].addr, data, steps[i].data));
    end
    quiet(8);

    if (pops != 2)
      fault($sformatf("two LOG_POP writes performed %0d times", pops));
    if (clears != 1)
      fault($sformatf("one LOG_STATUS write cleared the overflow count %0d times", clears));
    if (key_writes != key_count)
      fault($sformatf("%0d key writes performed %0d times", key_count, key_writes));
    if (change_page !== 40'hA5_DEAD_BEEF)
      fault($sformatf("change page is %h", change_page));
    if (starts != 0)
      fault("a change or MBIST start that was never written");
    total_trials = 1;
    failed_trials = (trial_faults != 0);
  endtask

  // MAIN
  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = '0;
    rst_fab_n = 1'b0;
    rst_core_n = 1'b0;
    fab_edges = 0;
    pops = 0;
    key_writes = 0;
    clears = 0;
    starts = 0;
    log_entries = 0;
    serial = 0;
    first_fault = "";
    trial_label = "power-on";
    test_name = "regs";
    skew_name = "all";
    seed = 1;
    late_pct = 0;
    fault_lines = 12;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("faults=%d", fault_lines));
    void'($value$plusargs("skew=%s", skew_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late=%d", late_pct));
    rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    set_skew(0);

    case (test_name)
      "regs":         run_regs();
      "fabric_reset": run_reset(1'b1);
      "core_reset":   run_reset(1'b0);
      default:        stop($sformatf("unknown test %s", test_name));
    endcase

    $display("- %0d trials, %0d failed", total_trials, failed_trials);
    if (failed_trials == 0 && first_fault == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d trials, first %s", failed_trials, total_trials, first_fault);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20_000_000;
    stop("watchdog");
  end

endmodule
