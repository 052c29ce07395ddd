`timescale 1ns/1ps

module galop_ocu_tb;
  import top_ref_pkg::*;

  // CLOCKS, RESETS, TEST PINS
  real period_ns;
  string test_name;
  int unsigned seed;
  logic clk_core;
  logic clk_fab;
  logic clk_test;
  logic core_sample;                            // just before each clk_core edge
  logic core_drive;                             // just after each clk_core edge
  wire model_sample;                            // strobes of the core-side models
  wire model_drive;
  logic fab_sample;
  logic fab_drive;
  logic test_sample;                            // just before each clk_test edge
  wire bus_sample;
  wire bus_drive;
  bit core_clock_on;
  bit fab_clock_on;
  bit test_clock_on;
  logic rst_core_n;
  logic rst_fab_n;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;
  logic [31:0] scan_shift_data;                 // chain data in test mode
  logic [31:0] scan_noise;                      // scan_in in functional runs
  bit scan_noise_on;

  // DUT PORTS
  wire [7:0] req_valid;
  wire [7:0][127:0] req_flit;
  wire [7:0] req_credit;
  wire [7:0] chk_valid;
  wire [7:0][127:0] chk_flit;
  wire [7:0][7:0] chk_verdict;
  wire [7:0] chk_credit;
  wire [7:0] chk_cpl_valid;
  wire [7:0][5:0] chk_cpl_index;
  wire [7:0] flush_valid;
  wire [7:0][39:0] flush_ppn;
  wire [7:0] flush_ack;
  wire walk_req_valid;
  wire walk_req_ready;
  wire [47:0] walk_req_data;
  wire walk_rsp_valid;
  wire walk_rsp_ready;
  wire [63:0] walk_rsp_entry;
  wire ahb_hsel;
  wire [11:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire ahb_hwrite;
  wire [2:0] ahb_hsize;
  wire [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;

  // Single slave on the bus, so hready is its own hreadyout.
  assign ahb_hready = ahb_hreadyout;

  galop_ocu dut (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .clk_test       (clk_test),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_flit       (req_flit),
    .req_credit     (req_credit),
    .chk_valid      (chk_valid),
    .chk_flit       (chk_flit),
    .chk_verdict    (chk_verdict),
    .chk_credit     (chk_credit),
    .chk_cpl_valid  (chk_cpl_valid),
    .chk_cpl_index  (chk_cpl_index),
    .flush_valid    (flush_valid),
    .flush_ppn      (flush_ppn),
    .flush_ack      (flush_ack),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_data  (walk_req_data),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_entry (walk_rsp_entry),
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
    .irq            (irq)
  );

  // MODELS
  top_ahb_master u_ahb (
    .sample    (bus_sample),
    .drive     (bus_drive),
    .rst_n     (rst_fab_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  top_walker_model u_walker (
    .sample         (model_sample),
    .drive          (model_drive),
    .rst_n          (rst_core_n),
    .walk_req_valid (walk_req_valid),
    .walk_req_data  (walk_req_data),
    .walk_req_ready (walk_req_ready),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_entry (walk_rsp_entry),
    .walk_rsp_ready (walk_rsp_ready)
  );

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    top_mesh_sender #(.PART(p)) u_mesh (
      .sample     (model_sample),
      .drive      (model_drive),
      .rst_n      (rst_core_n),
      .req_credit (req_credit[p]),
      .req_valid  (req_valid[p]),
      .req_flit   (req_flit[p])
    );

    top_slice_model #(.PART(p)) u_slice (
      .sample        (model_sample),
      .drive         (model_drive),
      .rst_n         (rst_core_n),
      .chk_valid     (chk_valid[p]),
      .chk_flit      (chk_flit[p]),
      .chk_verdict   (chk_verdict[p]),
      .flush_valid   (flush_valid[p]),
      .flush_ppn     (flush_ppn[p]),
      .chk_credit    (chk_credit[p]),
      .chk_cpl_valid (chk_cpl_valid[p]),
      .chk_cpl_index (chk_cpl_index[p]),
      .flush_ack     (flush_ack[p])
    );
  end

  // CLOCK GENERATION
  // Each clock carries two strobes: the bench samples outputs 50 ps before the edge and drives
  // inputs 100 ps after it, so no bench process races a DUT flop on the same edge.
  initial begin
    clk_core = 1'b0;
    core_sample = 1'b0;
    core_drive = 1'b0;
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.213;
    forever begin
      if (core_clock_on) begin
        clk_core = 1'b1;
        #0.1;
        core_drive = 1'b1;
        #(period_ns / 2.0 - 0.1);
        clk_core = 1'b0;
        core_drive = 1'b0;
        #(period_ns / 2.0 - 0.05);
        core_sample = 1'b1;
        #0.05;
        core_sample = 1'b0;
      end else begin
        #(period_ns);
      end
    end
  end

  initial begin
    clk_fab = 1'b0;
    fab_sample = 1'b0;
    fab_drive = 1'b0;
    forever begin
      if (fab_clock_on) begin
        clk_fab = 1'b1;
        #0.1;
        fab_drive = 1'b1;
        #1.15;
        clk_fab = 1'b0;
        fab_drive = 1'b0;
        #1.2;
        fab_sample = 1'b1;
        #0.05;
        fab_sample = 1'b0;
      end else begin
        #2.5;
      end
    end
  end

  initial begin
    clk_test = 1'b0;
    test_sample = 1'b0;
    forever begin
      if (test_clock_on) begin
        clk_test = 1'b1;
        #0.625;
        clk_test = 1'b0;
        #0.575;
        test_sample = 1'b1;
        #0.05;
        test_sample = 1'b0;
      end else begin
        #1.25;
      end
    end
  end

  // GROUP CLOCK MODEL
  // The bench predicts from the clock generator's rules which group clocks pulse at the next test
  // clock edge, and judges the partitions' ports only at those edges.
  int tm_phase;
  bit tm_dead;
  bit tm_frame_scan_en;
  bit tm_counting;
  longint tm_pulses [4];
  longint tm_first_credit [PARTS];
  int tm_credits [PARTS];
  logic grp_sample;
  logic grp_drive;
  bit models_on_group;

  always @(posedge test_sample) begin
    bit open [4];
    for (int g = 0; g < 4; g++)
      open[g] = test_mode && !tm_dead && (scan_en == tm_frame_scan_en) &&
                (tm_frame_scan_en ? tm_phase == g : tm_phase == 0);
    if (tm_counting)
      for (int p = 0; p < PARTS; p++)
        if (open[p % 4] && req_credit[p] === 1'b1) begin
          if (tm_first_credit[p] < 0)
            tm_first_credit[p] = tm_pulses[p % 4];
          tm_credits[p]++;
        end
    for (int g = 0; g < 4; g++)
      if (open[g])
        tm_pulses[g]++;
    if (!test_mode) begin
      tm_phase = 0;
      tm_dead = 1'b1;
      tm_frame_scan_en = scan_en;
    end else begin
      if (tm_phase == 3) begin
        tm_dead = (scan_en != tm_frame_scan_en);
        tm_frame_scan_en = scan_en;
      end
      tm_phase = (tm_phase + 1) % 4;
    end
    if (open[0]) begin
      grp_sample = 1'b1;
      @(posedge clk_test);
      grp_sample = 1'b0;
      if (models_on_group)
        cyc <= cyc + 1;
      #0.1;
      grp_drive = 1'b1;
      #0.5;
      grp_drive = 1'b0;
    end
  end

  // The register port follows group clock 0 in test mode. For traffic in capture mode the core-side
  // models follow it too, and the core cycle count runs on its pulses.
  assign bus_sample = test_mode ? grp_sample : fab_sample;
  assign bus_drive = test_mode ? grp_drive : fab_drive;
  assign model_sample = models_on_group ? grp_sample : core_sample;
  assign model_drive = models_on_group ? grp_drive : core_drive;

  // SCAN INPUT NOISE
  // Functional runs give scan_in a new value after every core edge, from a generator of its own so that the other
  // stimuli keep their sequences. The functional constraints cut setup to the partitions' scan inputs because no
  // register samples them while scan_en is low, and with this noise the scoreboard shows it at every output.
  function automatic logic [31:0] next_noise(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  assign scan_in = scan_noise_on ? scan_noise : scan_shift_data;

  always @(posedge core_drive)
    if (scan_noise_on)
      scan_noise <= next_noise(scan_noise);

  a_scan_controls_low: assert property (@(posedge clk_core) scan_noise_on |-> !test_mode && !scan_en)
    else bench_fail($sformatf("test_mode %b, scan_en %b in a functional run", test_mode, scan_en));

  // A nonzero xorshift state never repeats on the next step, so a held value means the noise stopped.
  a_scan_in_fresh: assert property (@(posedge clk_core)
      scan_noise_on && $past(scan_noise_on) |-> scan_in != $past(scan_in))
    else bench_fail($sformatf("scan_in held %h across a core cycle of a functional run", scan_in));

  always @(posedge clk_core)
    cyc <= cyc + 1;

  always @(posedge clk_fab)
    fab_cyc <= fab_cyc + 1;

  // RESET BOOKKEEPING
  longint core_reset_cycle;
  longint core_release_cycle;
  longint core_reset_fab;
  bit quiet_check;

  task automatic assert_core_reset();
    if (trace)
      $display("%0d: core reset asserted", cyc);
    rst_core_n = 1'b0;
    core_reset_cycle = cyc;
    core_reset_fab = fab_cyc;
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b0;
    clear_core_state();
  endtask

  task automatic release_core_reset();
    if (trace)
      $display("%0d: core reset released", cyc);
    rst_core_n = 1'b1;
    core_release_cycle = cyc;
  endtask

  // Outputs must be quiet once a core reset has acted, and ingress credits wait for the SRAM sweep.
  always @(posedge core_sample) begin
    if (quiet_check && !rst_core_n && cyc - core_reset_cycle >= 8) begin
      if (chk_valid != '0 || flush_valid != '0 || req_credit != '0 || walk_req_valid)
        bench_fail($sformatf("outputs active %0d cycles into a core reset (chk %b flush %b credit %b walk %b)",
                             cyc - core_reset_cycle, chk_valid, flush_valid, req_credit, walk_req_valid));
    end
    if (quiet_check && rst_core_n && req_credit != '0 && cyc - core_release_cycle < SWEEP_CYCLES)
      bench_fail($sformatf("ingress credit %0d cycles after core reset, before the SRAM sweep could end",
                           cyc - core_release_cycle));
  end

  // TRAFFIC STREAMS
  bit stream_on [PARTS];
  logic [39:0] stream_pages [PARTS][$];
  int stream_deny_pct;
  bit counting;
  longint window_checks;
  longint part_checks [PARTS];

  always @(posedge core_sample) begin
    if (rst_core_n) begin
      for (int p = 0; p < PARTS; p++)
        if (stream_on[p] && send_queue[p].size() < 2 && stream_pages[p].size() > 0)
          send_queue[p].push_back(stream_flit(p));
    end
    if (counting && rst_core_n) begin
      window_checks += $countones(chk_valid);
      for (int p = 0; p < PARTS; p++)
        part_checks[p] += chk_valid[p];
    end
  end

  // FLITS AND PAGES
  function automatic logic [127:0] make_flit(logic [39:0] ppn, logic [3:0] domain, logic [5:0] key,
                                             bit write);
    logic [127:0] flit;
    flit = rnd128();
    flit[51:0] = {ppn, 6'(rnd()), 6'd0};
    flit[55:52] = domain;
    flit[61:56] = key;
    flit[62] = write;
    flit[127:96] = serial_next;
    serial_next++;
    return flit;
  endfunction

  function automatic logic [127:0] allowed_flit(logic [39:0] ppn);
    logic [63:0] entry;
    entry = table_entry(ppn);
    return make_flit(ppn, entry[35:32], entry[41:36], entry[43:42] == 2'b01 ? 1'(rnd()) : 1'b0);
  endfunction

  function automatic logic [127:0] denied_flit(logic [39:0] ppn);
    logic [63:0] entry;
    entry = table_entry(ppn);
    return make_flit(ppn, entry[35:32] ^ 4'h9, entry[41:36], 1'b0);
  endfunction

  function automatic logic [127:0] stream_flit(int part);
    logic [39:0] ppn;
    ppn = stream_pages[part][rnd() % stream_pages[part].size()];
    if (rnd_range(0, 99) < stream_deny_pct)
      return denied_flit(ppn);
    return allowed_flit(ppn);
  endfunction

  // Pages of partition p use sets {p, index}, so no set ever holds more than four bench pages.
  function automatic logic [39:0] rw_page(int part, int index, int variant = 0, logic [31:0] high = '0);
    logic [39:0] ppn;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      ppn = {(32'h0001_0000 + 32'(variant * 8192 + attempt)) ^ high, 3'(part), 5'(index)};
      if (default_entry(ppn)[43:42] == 2'b01 && !owner_override.exists(ppn))
        return ppn;
    end
    bench_fail("no read-write page found");
    return '0;
  endfunction

  // New owner for a page: another key and its domain, so requests built for the old entry fail.
  function automatic void rekey(logic [39:0] ppn);
    logic [63:0] entry;
    logic [5:0] key;
    entry = table_entry(ppn);
    key = 6'((entry[41:36] + 5) % 16);
    set_entry(ppn, key_domain(key), key, 2'b01);
  endfunction

  task automatic send(int part, logic [127:0] flit);
    send_queue[part].push_back(flit);
  endtask

  // WAITS
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge model_sample);
  endtask

  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge fab_sample);
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    bit busy;
    waited = 0;
    forever begin
      busy = 1'b0;
      for (int p = 0; p < PARTS; p++)
        if (send_queue[p].size() > 0 || pending_count[p] > 0)
          busy = 1'b1;
      if (!busy)
        break;
      core_wait(1);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < PARTS; p++)
          if (send_queue[p].size() > 0 || pending_count[p] > 0)
            bench_fail($sformatf("partition %0d never drained: %0d unsent, %0d outstanding, %0d credits",
                                 p, send_queue[p].size(), pending_count[p], mesh_credits[p]));
      end
    end
    core_wait(COMPLETION_DELAY + 8);
  endtask

  task automatic check_idle();
    for (int p = 0; p < PARTS; p++) begin
      if (mesh_credits[p] != REQ_CREDITS)
        bench_fail($sformatf("partition %0d: mesh holds %0d ingress credits when idle, expected %0d",
                             p, mesh_credits[p], REQ_CREDITS));
      if (slice_occupancy[p] != 0)
        bench_fail($sformatf("partition %0d: %0d egress credits not returned", p, slice_occupancy[p]));
      if (flush_unacked[p] != 0)
        bench_fail($sformatf("partition %0d: flush acknowledge pending when idle", p));
    end
    if (walk_outstanding.size() != 0)
      bench_fail($sformatf("%0d walks outstanding when idle", walk_outstanding.size()));
  endtask

  function automatic int walks_of(int part, logic [39:0] ppn);
    if (walk_seen.exists({3'(part), ppn}))
      return walk_seen[{3'(part), ppn}];
    return 0;
  endfunction

  task automatic wait_walk(int part, logic [39:0] ppn);
    int waited;
    waited = 0;
    while (!walk_outstanding.exists({3'(part), ppn})) begin
      core_wait(1);
      waited++;
      if (waited > 2000)
        bench_fail($sformatf("partition %0d never walked page %h", part, ppn));
    end
  endtask

  // REGISTER ACCESS
  task automatic reg_access(logic [11:0] addr, bit write, logic [2:0] size, logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    u_ahb.request_addr = addr;
    u_ahb.request_write = write;
    u_ahb.request_size = size;
    u_ahb.request_wdata = wdata;
    u_ahb.request = 1'b1;
    wait (!u_ahb.request);
    rdata = u_ahb.response_data;
    status = u_ahb.response_status;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    int status;
    reg_access(addr, 1'b1, 3'd2, data, rdata, status);
    if (status != AHB_OKAY)
      bench_fail($sformatf("register write %h failed with status %0d", addr, status));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int status;
    reg_access(addr, 1'b0, 3'd2, 32'd0, data, status);
    if (status != AHB_OKAY)
      bench_fail($sformatf("register read %h failed with status %0d", addr, status));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      bench_fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  task automatic reg_expect_error(logic [11:0] addr, bit write, logic [2:0] size);
    logic [31:0] data;
    int status;
    reg_access(addr, write, size, rnd(), data, status);
    if (status != AHB_ERROR)
      bench_fail($sformatf("%s of %h size %0d gave status %0d, expected ERROR",
                           write ? "write" : "read", addr, size, status));
  endtask

  task automatic reg_pair(logic [11:0] first_addr, bit first_write, logic [2:0] first_size,
                          logic [31:0] first_wdata, logic [11:0] second_addr, bit second_write,
                          logic [2:0] second_size, logic [31:0] second_wdata,
                          output logic [31:0] first_data, output int first_status,
                          output logic [31:0] second_data, output int second_status);
    u_ahb.request_addr = first_addr;
    u_ahb.request_write = first_write;
    u_ahb.request_size = first_size;
    u_ahb.request_wdata = first_wdata;
    u_ahb.second_addr = second_addr;
    u_ahb.second_write = second_write;
    u_ahb.second_size = second_size;
    u_ahb.second_wdata = second_wdata;
    u_ahb.request_pair = 1'b1;
    u_ahb.request = 1'b1;
    wait (!u_ahb.request);
    u_ahb.request_pair = 1'b0;
    first_data = u_ahb.response_data;
    first_status = u_ahb.response_status;
    second_data = u_ahb.second_data;
    second_status = u_ahb.second_status;
  endtask

  // Both transfers of a pair must end as they would alone.
  task automatic expect_pair(logic [11:0] first_addr, bit first_write, logic [2:0] first_size,
                             logic [31:0] first_wdata, int first_expected, logic [31:0] first_read,
                             logic [11:0] second_addr, bit second_write, logic [2:0] second_size,
                             logic [31:0] second_wdata, int second_expected, logic [31:0] second_read);
    logic [31:0] first_data;
    logic [31:0] second_data;
    int first_status;
    int second_status;
    reg_pair(first_addr, first_write, first_size, first_wdata, second_addr, second_write, second_size,
             second_wdata, first_data, first_status, second_data, second_status);
    if (first_status != first_expected || second_status != second_expected)
      bench_fail($sformatf("pipelined pair %h then %h ended %0d and %0d, expected %0d and %0d",
                           first_addr, second_addr, first_status, second_status, first_expected,
                           second_expected));
    if (first_status == AHB_OKAY && !first_write && first_data !== first_read)
      bench_fail($sformatf("pipelined read of %h gave %h, expected %h", first_addr, first_data, first_read));
    if (second_status == AHB_OKAY && !second_write && second_data !== second_read)
      bench_fail($sformatf("pipelined read of %h gave %h, expected %h", second_addr, second_data, second_read));
  endtask

  task automatic key_write(int index, logic [4:0] value);
    reg_write(REG_KEY + 12'(4 * index), {27'd0, value});
    key_table[index] = value;
  endtask

  task automatic load_keys();
    for (int k = 0; k < 16; k++)
      key_write(k, initial_key(k));
    core_wait(16);
  endtask

  task automatic check_irq(bit expected);
    fab_wait(16);
    if (irq !== expected)
      bench_fail($sformatf("irq is %0d, expected %0d", irq, expected));
  endtask

  // BRING-UP
  task automatic wait_ready();
    logic [31:0] data;
    int status;
    int polls;
    polls = 0;
    fab_wait(6);
    forever begin
      reg_access(REG_STATUS, 1'b0, 3'd2, 32'd0, data, status);
      if (status != AHB_OKAY)
        bench_fail($sformatf("STATUS read refused %0d cycles after core reset", cyc - core_release_cycle));
      if (data[31:1] != '0)
        bench_fail($sformatf("STATUS reads %h", data));
      if (data[0])
        break;
      polls++;
      if (polls > 400)
        bench_fail("core domain never became ready");
    end
    if (cyc - core_release_cycle < SWEEP_CYCLES)
      bench_fail($sformatf("STATUS ready %0d cycles after core reset, before the SRAM sweep could end",
                           cyc - core_release_cycle));
    core_wait(24);
    // Flits sent since the reset return credits of their own, so the exact count holds only when idle.
    for (int p = 0; p < PARTS; p++)
      if (sent_since_reset[p] == 0 ? credits_since_reset[p] != REQ_CREDITS : credits_since_reset[p] < REQ_CREDITS)
        bench_fail($sformatf("partition %0d granted %0d ingress credits after reset, expected %0d",
                             p, credits_since_reset[p], REQ_CREDITS));
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    core_reset_cycle = 0;
    core_reset_fab = 0;
    clear_core_state();
    core_clock_on = 1'b1;
    fab_clock_on = 1'b1;
    quiet_check = 1'b1;
    #60.37;
    rst_fab_n = 1'b1;
    #3.29;
    release_core_reset();
    wait_ready();
  endtask

  task automatic finish_run();
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b0;
    drain();
    check_idle();
    $display("checked %0d flits and %0d walks", out_count, walk_total);
  endtask

  // OWNERSHIP CHANGE
  task automatic change_prepare(logic [39:0] ppn);
    reg_write(REG_CHG_PAGE_LO, ppn[31:0]);
    reg_write(REG_CHG_PAGE_HI, {24'd0, ppn[39:32]});
    for (int p = 0; p < PARTS; p++)
      flush_count[p] = 0;
    chg_ppn = ppn;
    chg_held = 1'b0;
    chg_releasing = 1'b0;
  endtask

  task automatic change_go();
    chg_active = 1'b1;
    reg_write(REG_CHG_CTRL, 32'd1);
  endtask

  // Held must not be reported before every partition has flushed and no walk of the page is out.
  task automatic wait_held(int limit = 3000);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_CHG_CTRL, data);
      if (data[0] !== 1'b1 || data[31:2] != '0)
        bench_fail($sformatf("CHG_CTRL reads %h during a change", data));
      if (data[1])
        break;
      polls++;
      if (polls > limit)
        bench_fail($sformatf("change of page %h never held", chg_ppn));
    end
    for (int p = 0; p < PARTS; p++) begin
      if (flush_count[p] != 1)
        bench_fail($sformatf("change held with %0d flushes from partition %0d", flush_count[p], p));
      if (flush_unacked[p] != 0)
        bench_fail($sformatf("change held before partition %0d had its flush acknowledged", p));
      if (walk_outstanding.exists({3'(p), chg_ppn}))
        bench_fail($sformatf("change held while a walk of page %h from partition %0d is out", chg_ppn, p));
    end
    chg_held = 1'b1;
  endtask

  task automatic change_release();
    chg_held = 1'b0;
    chg_releasing = 1'b1;
    reg_write(REG_CHG_CTRL, 32'd2);
    reg_expect(REG_CHG_CTRL, 32'd0);
    chg_active = 1'b0;
    chg_releasing = 1'b0;
  endtask

  // Acknowledges in a random order of partitions, so that held waits for the last of them.
  function automatic void skew_flush_acks(int spread);
    int order [PARTS];
    int swap;
    int other;
    for (int p = 0; p < PARTS; p++)
      order[p] = p;
    for (int p = PARTS - 1; p > 0; p--) begin
      other = rnd_range(0, p);
      swap = order[p];
      order[p] = order[other];
      order[other] = swap;
    end
    for (int p = 0; p < PARTS; p++)
      flush_ack_extra[order[p]] = p * spread;
  endfunction

  task automatic change_page(logic [39:0] ppn);
    change_prepare(ppn);
    change_go();
    wait_held();
    rekey(ppn);
    change_release();
  endtask

  // VIOLATION LOG
  task automatic read_log_head(output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_LOG_HEAD_LO, low);
    reg_read(REG_LOG_HEAD_HI, high);
    entry = {high, low};
  endtask

  task automatic expect_log_totals(int popped);
    logic [31:0] data;
    int entries;
    int overflow;
    entries = denial_total - popped;
    if (entries > LOG_DEPTH)
      entries = LOG_DEPTH;
    overflow = denial_total - popped - entries;
    if (overflow > 65535)
      overflow = 65535;
    reg_expect(REG_LOG_STATUS, {16'(overflow), 12'd0, 4'(entries)});
  endtask

  task automatic empty_log();
    logic [31:0] data;
    reg_read(REG_LOG_STATUS, data);
    repeat (data[3:0])
      reg_write(REG_LOG_POP, 32'd0);
    reg_write(REG_LOG_STATUS, 32'd0);
    reg_expect(REG_LOG_STATUS, 32'd0);
  endtask

  // WORKLOAD
  // R4: hits keep full rate. The figure window has no change and no write bubbles in it.
  task automatic run_workload();
    logic [39:0] shared;
    real figure;
    power_on();
    load_keys();
    shared = rw_page(7, 31);
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 16; i++)
        stream_pages[p].push_back(rw_page(p, i));

    // warm every cache twice, so that the window starts with no fill or scrub pending
    repeat (2) begin
      for (int p = 0; p < PARTS; p++) begin
        foreach (stream_pages[p][i])
          send(p, allowed_flit(stream_pages[p][i]));
        if (p < 4)
          send(p, allowed_flit(shared));
      end
      drain();
    end
    check_idle();

    // steady all-hit window
    stream_deny_pct = 3;
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b1;
    core_wait(64);
    timing_window = 1'b1;
    window_checks = 0;
    counting = 1'b1;
    core_wait(2400);
    counting = 1'b0;
    timing_window = 1'b0;
    figure = real'(window_checks) / 2400.0;
    $display("FIGURE checks_per_cycle %0.3f", figure);
    if (window_checks != 8 * 2400)
      bench_fail($sformatf("%0d checks in 2400 all-hit cycles, expected %0d", window_checks, 8 * 2400));

    // functional peak: full traffic while a page held by four partitions changes owner
    $display("FIGURE peak_from_ns %0.1f", $realtime);
    change_prepare(shared);
    for (int p = 0; p < PARTS; p++)
      stream_pages[p].push_back(shared);
    core_wait(30);
    change_go();
    for (int p = 0; p < PARTS; p++)
      void'(stream_pages[p].pop_back());
    for (int p = 0; p < PARTS; p++)
      send(p, allowed_flit(shared));
    wait_held();
    rekey(shared);
    change_release();
    for (int p = 0; p < PARTS; p++)
      send(p, allowed_flit(shared));
    core_wait(200);
    $display("FIGURE peak_to_ns %0.1f", $realtime);
    finish_run();
    expect_log_totals(0);
  endtask

  // CHANGE PROTOCOL
  task automatic run_change();
    logic [39:0] first;
    logic [39:0] outlasting;
    logic [39:0] racing;
    logic [31:0] data;
    power_on();
    load_keys();
    first = rw_page(0, 20);
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 4; i++)
        stream_pages[p].push_back(rw_page(p, i));
    for (int p = 0; p < PARTS; p++) begin
      foreach (stream_pages[p][i])
        send(p, allowed_flit(stream_pages[p][i]));
      if (p < 6)
        send(p, allowed_flit(first));
    end
    drain();

    // S1: start, eight acks, held, table update and release, with an early release and a second start ignored
    reg_write(REG_IRQ_EN, 32'd2);
    check_irq(1'b0);
    flush_ack_delay = 100;
    skew_flush_acks(20);
    for (int p = 0; p < PARTS; p++) begin
      stream_pages[p].push_back(first);
      stream_pages[p].push_back(first);
      stream_pages[p].push_back(first);
      stream_on[p] = 1'b1;
    end
    change_prepare(first);
    change_go();
    for (int p = 0; p < PARTS; p++)
      repeat (3)
        void'(stream_pages[p].pop_back());
    reg_expect(REG_CHG_CTRL, 32'd1);
    reg_write(REG_CHG_CTRL, 32'd2);
    reg_write(REG_CHG_CTRL, 32'd1);
    reg_expect(REG_CHG_CTRL, 32'd1);
    for (int p = 0; p < PARTS; p++)
      send(p, allowed_flit(first));
    wait_held();
    check_irq(1'b1);
    rekey(first);
    change_release();
    check_irq(1'b0);
    for (int p = 0; p < PARTS; p++)
      send(p, allowed_flit(first));
    flush_ack_delay = 5;
    skew_flush_acks(0);
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b0;
    drain();
    for (int p = 0; p < 6; p++)
      if (walks_of(p, first) != 2)
        bench_fail($sformatf("partition %0d walked page %h %0d times, expected a new walk after release",
                             p, first, walks_of(p, first)));

    // R2: a walk that outlasts the change holds back held, and its stale entry is dropped
    outlasting = rw_page(6, 21);
    walk_hold[outlasting] = 1'b1;
    send(6, allowed_flit(outlasting));
    wait_walk(6, outlasting);
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b1;
    change_prepare(outlasting);
    change_go();
    core_wait(200);
    repeat (8) begin
      reg_expect(REG_CHG_CTRL, 32'd1);
      core_wait(rnd_range(3, 20));
    end
    for (int p = 0; p < PARTS; p++)
      if (flush_count[p] != 1 || flush_unacked[p] != 0)
        bench_fail($sformatf("partition %0d did not finish its flush while a walk was held", p));
    walk_hold.delete(outlasting);
    wait_held();
    rekey(outlasting);
    change_release();
    send(6, allowed_flit(outlasting));
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b0;
    drain();
    if (walks_of(6, outlasting) != 2)
      bench_fail($sformatf("page %h walked %0d times by partition 6, expected a new walk after release",
                           outlasting, walks_of(6, outlasting)));

    // S3: a miss whose fill request is on its way to the arbiter when the change starts
    // Each partition in turn acknowledges last, and the walk is held long enough to outlast the acks.
    walk_ready_pct = 40;
    for (int k = 0; k < 24; k++) begin
      racing = rw_page(k % 8, 22 + k / 8, 0, 32'hFF00_0000 | rnd());
      for (int p = 0; p < PARTS; p++)
        flush_ack_extra[p] = (p == k % 8) ? 150 : 0;
      walk_hold[racing] = 1'b1;
      change_prepare(racing);

      // The walker stalls behind two other misses, so the racing walk waits in the arbiter's
      // partition queue when the block arrives. In the last rounds a miss of its own partition
      // stands ahead of it in that queue.
      walk_ready_pct = 0;
      send((k + 1) % 8, allowed_flit(rw_page((k + 1) % 8, 30, 30 + k)));
      send((k + 2) % 8, allowed_flit(rw_page((k + 2) % 8, 31, 30 + k)));
      if (k >= 16)
        send(k % 8, allowed_flit(rw_page(k % 8, 29, 30 + k)));
      core_wait(20);
      fork
        change_go();
        begin
          wait (ahb_htrans == 2'b10);
          core_wait((k + 3 * (k / 8)) % 8);
          send(k % 8, allowed_flit(racing));
        end
      join
      fork
        wait_held();
        begin
          core_wait(200);
          walk_hold.delete(racing);
        end
        begin
          core_wait(60);
          walk_ready_pct = 40;
        end
      join
      rekey(racing);
      change_release();
      send(k % 8, allowed_flit(racing));
      drain();
    end
    walk_ready_pct = 100;
    skew_flush_acks(0);
    reg_read(REG_CHG_PAGE_LO, data);
    if (data !== racing[31:0])
      bench_fail($sformatf("CHG_PAGE_LO reads %h, expected %h", data, racing[31:0]));
    reg_expect(REG_CHG_PAGE_HI, {24'd0, racing[39:32]});
    finish_run();
  endtask

  // KEY REMAP
  // R5: one page is cached in partition 0 only, and every partition must give the same verdict.
  task automatic run_keyremap();
    logic [39:0] page;
    logic [4:0] steps [6];
    longint held_base;
    power_on();
    load_keys();

    // completions held, so indexes up to 35 are given out, then returned in random order
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 4; i++)
        send(p, allowed_flit(rw_page(p, i)));
    drain();
    held_base = out_count;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PARTS; p++) begin
        completion_hold[p] = 1'b1;
        for (int i = 0; i < 36; i++)
          send(p, allowed_flit(rw_page(p, i % 4)));
      end
      for (int waited = 0; out_count < 8 * 36 * (round + 1) + held_base; waited++) begin
        core_wait(1);
        if (waited > 2000)
          bench_fail($sformatf("%0d flits left with completions held", out_count - held_base));
      end
      core_wait(20);
      for (int p = 0; p < PARTS; p++) begin
        completion_shuffle[p] = 1'b1;
        completion_hold[p] = 1'b0;
      end
      core_wait(120);
      for (int p = 0; p < PARTS; p++)
        completion_shuffle[p] = 1'b0;
    end

    // Each tracker entry keeps its own page while later flits claim other entries. The page that
    // holds index k in every partition changes owner, and the slice fails a flush that comes
    // before that completion.
    for (int k = 0; k < 39; k++) begin
      page = rw_page(0, 5, k);
      for (int p = 0; p < PARTS; p++)
        send(p, allowed_flit(page));
      drain();
      held_base = out_count;
      for (int p = 0; p < PARTS; p++) begin
        completion_hold[p] = 1'b1;
        for (int i = 0; i < k + 2; i++)
          send(p, allowed_flit(i == k ? page : rw_page(p, i % 4)));
      end
      for (int waited = 0; out_count < PARTS * (k + 2) + held_base; waited++) begin
        core_wait(1);
        if (waited > 2000)
          bench_fail($sformatf("%0d flits left with completions held", out_count - held_base));
      end
      change_prepare(page);
      change_go();
      core_wait(60);
      for (int p = 0; p < PARTS; p++) begin
        completion_shuffle[p] = 1'b1;
        completion_hold[p] = 1'b0;
      end
      wait_held();
      rekey(page);
      change_release();
      for (int p = 0; p < PARTS; p++)
        completion_shuffle[p] = 1'b0;
      drain();
    end

    page = rw_page(0, 9);
    set_entry(page, 4'd3, 6'd9, 2'b01);
    key_write(9, {1'b1, 4'd3});
    core_wait(16);
    send(0, make_flit(page, 4'd3, 6'd9, 1'b1));
    drain();
    if (walks_of(0, page) != 1)
      bench_fail("page not cached in partition 0");

    steps[0] = {1'b1, 4'd5};
    steps[1] = {1'b0, 4'd3};
    steps[2] = {1'b1, 4'd3};
    steps[3] = {1'b0, 4'd5};
    steps[4] = {1'b1, 4'd5};
    steps[5] = {1'b1, 4'd3};
    foreach (steps[s]) begin
      key_write(9, steps[s]);
      core_wait(16);
      reg_expect(REG_KEY + 12'(4 * 9), {27'd0, steps[s]});
      for (int p = 0; p < PARTS; p++) begin
        send(p, make_flit(page, 4'd3, 6'd9, 1'b0));
        send(p, make_flit(page, 4'd5, 6'd9, 1'b1));
        send(p, make_flit(page, 4'd3, 6'd4, 1'b0));
      end
      drain();
    end

    // every key entry reaches every copy, enabled so that a lost entry shows as a denial
    for (int k = 16; k < 64; k++)
      key_write(k, {1'b1, 4'(rnd())});
    core_wait(16);
    for (int k = 16; k < 64; k++) begin
      page = rw_page(k % 8, 10 + k / 8);
      set_entry(page, key_table[k][3:0], 6'(k), 2'b01);
      for (int p = 0; p < PARTS; p++)
        send(p, make_flit(page, key_table[k][3:0], 6'(k), 1'b1));
    end
    finish_run();
  endtask

  // VIOLATION LOG
  // No review finding: log order, full log, overflow count and irq enable.
  task automatic run_vlog();
    int order [6];
    logic [63:0] expected [$];
    logic [63:0] entry;
    int position [PARTS];
    int found;
    power_on();
    load_keys();
    reg_write(REG_IRQ_EN, 32'd0);

    // denials one at a time, so the log order is their order
    order = '{3, 1, 6, 0, 7, 2};
    foreach (order[i]) begin
      send(order[i], denied_flit(rw_page(order[i], i)));
      drain();
      core_wait(20);
      expected.push_back(denial_log[order[i]][denial_log[order[i]].size() - 1]);
    end
    expect_log_totals(0);
    check_irq(1'b0);
    reg_write(REG_IRQ_EN, 32'd1);
    check_irq(1'b1);
    foreach (expected[i]) begin
      read_log_head(entry);
      if (entry !== expected[i])
        bench_fail($sformatf("log entry %0d is %h, expected %h", i, entry, expected[i]));
      reg_write(REG_LOG_POP, 32'd0);
    end
    reg_expect(REG_LOG_STATUS, 32'd0);
    check_irq(1'b0);

    // burst from all partitions: the log fills and the rest is counted
    for (int p = 0; p < PARTS; p++) begin
      denial_log[p].delete();
      for (int i = 0; i < 5; i++)
        send(p, allowed_flit(rw_page(p, 8 + i)));
    end
    drain();
    denial_total = 0;
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 5; i++)
        send(p, denied_flit(rw_page(p, 8 + i)));
    drain();
    core_wait(40);
    expect_log_totals(0);
    check_irq(1'b1);
    for (int p = 0; p < PARTS; p++)
      position[p] = 0;
    for (int i = 0; i < LOG_DEPTH; i++) begin
      read_log_head(entry);
      found = -1;
      for (int j = position[entry[54:52]]; j < denial_log[entry[54:52]].size(); j++)
        if (found < 0 && denial_log[entry[54:52]][j] === entry)
          found = j;
      if (found < 0)
        bench_fail($sformatf("log entry %h is not the next denial of partition %0d", entry, entry[54:52]));
      position[entry[54:52]] = found + 1;
      reg_write(REG_LOG_POP, 32'd0);
    end
    reg_expect(REG_LOG_STATUS, {16'(denial_total - LOG_DEPTH), 16'd0});
    check_irq(1'b0);
    reg_write(REG_LOG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_LOG_STATUS, 32'd0);

    // pops interleaved with new denials, and irq masked again
    denial_total = 0;
    send(5, denied_flit(rw_page(5, 8)));
    drain();
    core_wait(20);
    send(4, denied_flit(rw_page(4, 9)));
    drain();
    core_wait(20);
    expect_log_totals(0);
    read_log_head(entry);
    if (entry !== denial_log[5][denial_log[5].size() - 1])
      bench_fail($sformatf("log head %h, expected the denial from partition 5", entry));
    reg_write(REG_LOG_POP, 32'd0);
    expect_log_totals(1);
    read_log_head(entry);
    if (entry !== denial_log[4][denial_log[4].size() - 1])
      bench_fail($sformatf("log head %h, expected the denial from partition 4", entry));
    reg_write(REG_IRQ_EN, 32'd0);
    check_irq(1'b0);
    reg_write(REG_IRQ_EN, 32'd1);
    check_irq(1'b1);
    reg_write(REG_LOG_POP, 32'd0);
    expect_log_totals(2);
    check_irq(1'b0);

    // five denials back to back fill one partition's report queue, and all reach the log in order.
    // Then five more at uneven spacing, so each report is sent from a different queue state.
    for (int n = 0; n < 2 * PARTS; n++) begin
      int p;
      p = n % PARTS;
      denial_log[p].delete();
      denial_total = 0;
      for (int i = 0; i < 5; i++) begin
        send(p, denied_flit(rw_page(p, 8 + i)));
        if (n >= PARTS)
          core_wait(1 + (i + n) % 4);
      end
      drain();
      core_wait(20);
      expect_log_totals(0);
      for (int i = 0; i < 5; i++) begin
        read_log_head(entry);
        if (entry !== denial_log[p][i])
          bench_fail($sformatf("log entry %0d of a burst from partition %0d is %h, expected %h", i, p,
                               entry, denial_log[p][i]));
        reg_write(REG_LOG_POP, 32'd0);
      end
    end
    reg_expect(REG_LOG_STATUS, 32'd0);
    finish_run();
  endtask

  // REGISTER PORT
  // R7: every access while the core domain is in reset ends with ERROR.
  task automatic run_regs();
    logic [11:0] unmapped [12];
    logic [4:0] value;
    logic [31:0] data;
    power_on();

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'd1);
    reg_expect(REG_CHG_PAGE_LO, 32'd0);
    reg_expect(REG_CHG_PAGE_HI, 32'd0);
    reg_expect(REG_CHG_CTRL, 32'd0);
    reg_expect(REG_LOG_STATUS, 32'd0);
    reg_expect(REG_LOG_POP, 32'd0);
    reg_expect(REG_IRQ_EN, 32'd0);
    reg_expect(REG_BIST_CTRL, 32'd0);
    reg_expect(REG_BIST_STATUS, 32'd0);
    for (int k = 0; k < 64; k++)
      reg_expect(REG_KEY + 12'(4 * k), 32'd0);
    check_irq(1'b0);

    // read-write fields
    reg_write(REG_CHG_PAGE_LO, 32'hA5A5_5A5A);
    reg_expect(REG_CHG_PAGE_LO, 32'hA5A5_5A5A);
    reg_write(REG_CHG_PAGE_LO, 32'h5A5A_A5A5);
    reg_expect(REG_CHG_PAGE_LO, 32'h5A5A_A5A5);
    reg_write(REG_CHG_PAGE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_CHG_PAGE_HI, 32'h0000_00FF);
    reg_write(REG_CHG_PAGE_HI, 32'h1234_56C3);
    reg_expect(REG_CHG_PAGE_HI, 32'h0000_00C3);
    reg_expect(REG_CHG_PAGE_LO, 32'h5A5A_A5A5);
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_EN, 32'd3);
    check_irq(1'b0);
    reg_write(REG_IRQ_EN, 32'd2);
    reg_expect(REG_IRQ_EN, 32'd2);
    reg_write(REG_IRQ_EN, 32'd0);
    reg_expect(REG_IRQ_EN, 32'd0);
    reg_write(REG_LOG_POP, 32'hFFFF_FFFF);
    reg_expect(REG_LOG_STATUS, 32'd0);
    for (int k = 0; k < 64; k++) begin
      value = 5'(k * 7 + 21);
      reg_write(REG_KEY + 12'(4 * k), {27'h7FF_FFFF, value});
      key_table[k] = value;
    end
    for (int k = 0; k < 64; k++)
      reg_expect(REG_KEY + 12'(4 * k), {27'd0, key_table[k]});

    // wrong sizes and unmapped offsets
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_expect_error(REG_ID, 1'b0, 3'(size));
      reg_expect_error(REG_KEY + 12'(4 * 3), 1'b1, 3'(size));
      reg_expect_error(REG_CHG_PAGE_LO, 1'b1, 3'(size));
    end
    reg_expect(REG_KEY + 12'(4 * 3), {27'd0, key_table[3]});
    reg_expect(REG_CHG_PAGE_LO, 32'h5A5A_A5A5);
    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h048, 12'h080, 12'h0FC,
                 12'h200, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_expect_error(unmapped[i], 1'b0, 3'd2);
      reg_expect_error(unmapped[i], 1'b1, 3'd2);
    end
    reg_expect(REG_ID, ID_VALUE);

    // pipelined pairs: the second address phase waits through the first one's OKAY or ERROR
    reg_expect(REG_KEY + 12'(4 * 9), {27'd0, key_table[9]});
    expect_pair(12'h008, 1'b0, 3'd2, 32'd0, AHB_ERROR, 32'd0, REG_ID, 1'b0, 3'd2, 32'd0, AHB_OKAY, ID_VALUE);
    expect_pair(REG_KEY + 12'(4 * 3), 1'b1, 3'd1, 32'h1F, AHB_ERROR, 32'd0,
                REG_KEY + 12'(4 * 3), 1'b0, 3'd2, 32'd0, AHB_OKAY, {27'd0, key_table[3]});
    expect_pair(REG_ID, 1'b0, 3'd2, 32'd0, AHB_OKAY, ID_VALUE, 12'h0FC, 1'b0, 3'd2, 32'd0, AHB_ERROR, 32'd0);
    key_table[5] = 5'h13;
    expect_pair(REG_KEY + 12'(4 * 5), 1'b1, 3'd2, 32'h13, AHB_OKAY, 32'd0,
                REG_KEY + 12'(4 * 5), 1'b0, 3'd2, 32'd0, AHB_OKAY, 32'h13);
    expect_pair(12'h200, 1'b1, 3'd2, 32'd0, AHB_ERROR, 32'd0, REG_ID, 1'b0, 3'd0, 32'd0, AHB_ERROR, 32'd0);
    key_table[6] = 5'h0A;
    expect_pair(REG_CHG_PAGE_HI, 1'b0, 3'd3, 32'd0, AHB_ERROR, 32'd0,
                REG_KEY + 12'(4 * 6), 1'b1, 3'd2, 32'h0A, AHB_OKAY, 32'd0);
    expect_pair(REG_KEY + 12'(4 * 6), 1'b0, 3'd2, 32'd0, AHB_OKAY, 32'h0A,
                REG_CHG_PAGE_LO, 1'b0, 3'd2, 32'd0, AHB_OKAY, 32'h5A5A_A5A5);
    for (int k = 0; k < 64; k++)
      reg_expect(REG_KEY + 12'(4 * k), {27'd0, key_table[k]});

    // a fabric reset alone keeps every register
    reg_write(REG_IRQ_EN, 32'd1);
    reg_write(REG_CHG_PAGE_LO, 32'h0BAD_F00D);
    rst_fab_n = 1'b0;
    #40.0;
    rst_fab_n = 1'b1;
    fab_wait(6);
    reg_expect(REG_IRQ_EN, 32'd1);
    reg_expect(REG_CHG_PAGE_LO, 32'h0BAD_F00D);
    reg_expect(REG_CHG_PAGE_HI, 32'h0000_00C3);
    for (int k = 0; k < 64; k++)
      reg_expect(REG_KEY + 12'(4 * k), {27'd0, key_table[k]});

    // every access while the core domain is in reset ends with ERROR
    assert_core_reset();
    fab_wait(4);
    reg_expect_error(REG_ID, 1'b0, 3'd2);
    reg_expect_error(REG_STATUS, 1'b0, 3'd2);
    reg_expect_error(REG_KEY + 12'(4 * 1), 1'b1, 3'd2);
    reg_expect_error(REG_IRQ_EN, 1'b0, 3'd2);
    fab_wait(4);
    release_core_reset();
    wait_ready();
    reg_expect(REG_IRQ_EN, 32'd0);
    reg_expect(REG_CHG_PAGE_LO, 32'd0);
    reg_expect(REG_CHG_PAGE_HI, 32'd0);
    for (int k = 0; k < 64; k++)
      reg_expect(REG_KEY + 12'(4 * k), 32'd0);

    // the partitions' key copies follow the master copy
    load_keys();
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 3; i++) begin
        send(p, allowed_flit(rw_page(p, i)));
        send(p, denied_flit(rw_page(p, i)));
      end
    finish_run();
  endtask

  // CORE RESET
  // R6: reset in mid-traffic and mid-change. R8: every port poked in the first cycle after reset.
  // S2: the mesh, slice and walker models drop their side of every link with the reset.
  task automatic run_core_reset();
    logic [39:0] page;
    logic [39:0] key_pages [64];
    logic [4:0] old_keys [64];
    int denied;
    logic [31:0] data;
    int status;
    power_on();
    load_keys();
    page = rw_page(0, 30);
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 8; i++)
        stream_pages[p].push_back(rw_page(p, i));
      foreach (stream_pages[p][i])
        send(p, allowed_flit(stream_pages[p][i]));
      send(p, allowed_flit(page));
    end
    drain();

    // mid-traffic, with misses and walks in flight
    stream_deny_pct = 5;
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b1;
    core_wait(rnd_range(200, 260));
    for (int p = 0; p < PARTS; p++)
      send(p, allowed_flit(rw_page(p, 20)));
    core_wait(rnd_range(5, 25));
    poke_after_reset = 1'b1;
    assert_core_reset();
    fab_wait(4);
    reg_expect_error(REG_ID, 1'b0, 3'd2);
    #30.0;
    release_core_reset();
    fork
      begin
        reg_access(REG_STATUS, 1'b0, 3'd2, 32'd0, data, status);
        if (status == AHB_OKAY && data !== 32'd0)
          bench_fail($sformatf("STATUS reads %h right after core reset", data));
      end
      begin
        slice_stall[2] = 1'b1;
        for (int i = 0; i < 24; i++)
          send(2, make_flit(rw_page(2, i % 3), 4'd0, 6'd0, 1'b0));
        for (int p = 0; p < PARTS; p++)
          if (p != 2)
            send(p, make_flit(rw_page(p, 0), 4'd0, 6'd0, 1'b0));
      end
    join
    wait_ready();
    poke_after_reset = 1'b0;

    // egress credits start at exactly the slice depth, so exactly 16 flits leave into a stalled slice
    for (int waited = 0; slice_occupancy[2] < CHK_CREDITS; waited++) begin
      core_wait(1);
      if (waited > 3000)
        bench_fail($sformatf("partition 2 sent only %0d flits into a stalled slice", slice_occupancy[2]));
    end
    core_wait(80);
    if (slice_occupancy[2] != CHK_CREDITS || pending_count[2] != 24 - CHK_CREDITS)
      bench_fail($sformatf("partition 2 sent %0d flits on %0d egress credits",
                           24 - pending_count[2], CHK_CREDITS));
    slice_stall[2] = 1'b0;
    drain();
    for (int k = 0; k < 16; k++)
      reg_expect(REG_KEY + 12'(4 * k), 32'd0);
    load_keys();
    reg_expect(REG_CHG_CTRL, 32'd0);

    // mid-change: no partition has invalidated yet, and the owner changes while the core is held
    for (int p = 0; p < PARTS; p++) begin
      send(p, allowed_flit(page));
      foreach (stream_pages[p][i])
        send(p, allowed_flit(stream_pages[p][i]));
    end
    drain();
    flush_ack_delay = 200;
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b1;
    change_prepare(page);
    change_go();
    core_wait(60);
    assert_core_reset();
    flush_ack_delay = 5;
    rekey(page);
    #45.0;
    release_core_reset();
    walk_seen.delete();
    wait_ready();
    reg_expect(REG_CHG_CTRL, 32'd0);
    load_keys();
    for (int p = 0; p < PARTS; p++) begin
      send(p, allowed_flit(page));
      send(p, make_flit(page, flit_domain(allowed_flit(page)) ^ 4'h1, flit_key(allowed_flit(page)), 1'b0));
    end
    drain();
    for (int p = 0; p < PARTS; p++)
      if (walks_of(p, page) != 1)
        bench_fail($sformatf("partition %0d walked page %h %0d times after reset, expected 1 (SRAM sweep)",
                             p, page, walks_of(p, page)));

    // a second mid-traffic reset, then normal work
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b1;
    core_wait(rnd_range(100, 200));
    assert_core_reset();
    #40.0;
    release_core_reset();
    wait_ready();
    load_keys();
    for (int p = 0; p < PARTS; p++)
      foreach (stream_pages[p][i])
        send(p, allowed_flit(stream_pages[p][i]));
    drain();

    // every key copy is cleared by the reset, the last key written before it too. The pages are kept,
    // because rw_page skips a page once its entry is set.
    for (int k = 0; k < 64; k++)
      old_keys[k] = {1'b1, 4'(rnd())};
    for (int k = 0; k < 64; k++)
      key_write((k + 23) % 64, old_keys[(k + 23) % 64]);
    for (int k = 0; k < 64; k++) begin
      key_pages[k] = rw_page(k % 8, 24 + k / 8, 7);
      set_entry(key_pages[k], old_keys[k][3:0], 6'(k), 2'b01);
    end
    core_wait(16);
    denied = denial_total;
    for (int k = 0; k < 64; k++)
      for (int p = 0; p < PARTS; p++)
        send(p, make_flit(key_pages[k], old_keys[k][3:0], 6'(k), 1'b0));
    drain();
    if (denial_total != denied)
      bench_fail($sformatf("%0d flits denied under the keys written before the reset, expected none",
                           denial_total - denied));
    assert_core_reset();
    #40.0;
    release_core_reset();
    wait_ready();
    for (int k = 0; k < 64; k++)
      for (int p = 0; p < PARTS; p++)
        send(p, make_flit(key_pages[k], old_keys[k][3:0], 6'(k), 1'b0));
    finish_run();
    if (denial_total != 64 * PARTS)
      bench_fail($sformatf("%0d of %0d flits denied after the reset cleared the keys", denial_total, 64 * PARTS));
  endtask

  // RESETS DURING A REGISTER TRANSFER
  // R7: each reset alone, asserted in each core cycle of a transfer between the clocks.
  task automatic run_reset_xfer();
    logic [31:0] data;
    logic [31:0] first_read;
    logic [4:0] old_value;
    logic [4:0] new_value;
    int status;
    int first_status;
    int index;
    longint done_fab;
    power_on();
    load_keys();
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 4; i++)
        stream_pages[p].push_back(rw_page(p, i));
      stream_on[p] = 1'b1;
    end

    // fabric reset: the write lands whole or not at all, and the next transfers are clean
    for (int k = 0; k < 24; k++) begin
      index = 48 + k % 16;
      old_value = key_table[index];
      new_value = old_value ^ 5'(1 + rnd() % 31);
      fork
        reg_access(REG_KEY + 12'(4 * index), 1'b1, 3'd2, {27'd0, new_value}, data, status);
        begin
          wait (ahb_htrans == 2'b10);
          core_wait(k);
          #(0.1 * real'(rnd() % 7));
          rst_fab_n = 1'b0;
        end
      join
      #40.0;
      rst_fab_n = 1'b1;
      reg_access(REG_KEY + 12'(4 * index), 1'b0, 3'd2, 32'd0, first_read, first_status);
      reg_read(REG_KEY + 12'(4 * index), data);
      if (status == AHB_OKAY && data[4:0] !== new_value)
        bench_fail($sformatf("key %0d write completed before the fabric reset but reads %h", index, data));
      if (data[31:5] != '0 || (data[4:0] !== old_value && data[4:0] !== new_value))
        bench_fail($sformatf("key %0d reads %h after a fabric reset, expected %h or %h",
                             index, data, old_value, new_value));
      if (first_status == AHB_OKAY && first_read !== data)
        bench_fail($sformatf("first read after fabric reset gave %h, then %h", first_read, data));
      key_table[index] = data[4:0];
      new_value = 5'(rnd());
      key_write(index, new_value);
      reg_expect(REG_KEY + 12'(4 * index), {27'd0, new_value});
      reg_expect(REG_ID, ID_VALUE);
    end
    core_wait(16);

    // the partitions saw the same key writes as the master copy
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b0;
    drain();
    for (int k = 48; k < 64; k++) begin
      logic [39:0] page;
      page = rw_page(k % 8, 8 + k / 8);
      set_entry(page, key_table[k][3:0], 6'(k), 2'b01);
      send(k % 8, make_flit(page, key_table[k][3:0], 6'(k), 1'b1));
      send((k + 3) % 8, make_flit(page, key_table[k][3:0], 6'(k), 1'b0));
    end
    drain();

    // core reset: a transfer caught by it ends with ERROR, and the bridge is clean afterwards
    for (int k = 0; k < 24; k++) begin
      fork
        begin
          reg_access(REG_CHG_PAGE_LO, 1'b1, 3'd2, 32'hC0DE_0000 + k, data, status);
          done_fab = fab_cyc;
        end
        begin
          wait (ahb_htrans == 2'b10);
          core_wait(k);
          #(0.1 * real'(rnd() % 7));
          assert_core_reset();
        end
      join
      if (status == AHB_ABORTED)
        bench_fail("register transfer aborted by a core reset");
      if (k == 0 && status != AHB_ERROR)
        bench_fail("transfer started in core reset did not end with ERROR");
      if (status == AHB_OKAY && done_fab > core_reset_fab + 3)
        bench_fail($sformatf("transfer completed OKAY %0d fabric cycles after the core reset",
                             done_fab - core_reset_fab));
      #40.0;
      release_core_reset();
      reg_access(REG_CHG_PAGE_LO, 1'b0, 3'd2, 32'd0, data, status);
      if (status == AHB_OKAY && data !== 32'd0)
        bench_fail($sformatf("CHG_PAGE_LO reads %h right after core reset", data));
      wait_ready();
      reg_expect(REG_CHG_PAGE_LO, 32'd0);
      reg_write(REG_CHG_PAGE_LO, 32'h1357_0000 + k);
      reg_expect(REG_CHG_PAGE_LO, 32'h1357_0000 + k);
    end
    load_keys();
    for (int p = 0; p < PARTS; p++)
      send(p, allowed_flit(rw_page(p, 0)));
    finish_run();
  endtask

  // MINIMUM RESETS
  // R7 and R6 at the stated minimum of 16 clk_fab cycles, alone and together, from random state.
  task automatic apply_resets(int pattern);
    case (pattern)
      0: begin
        assert_core_reset();
        #40.0;
        release_core_reset();
      end
      1: begin
        rst_fab_n = 1'b0;
        #40.0;
        rst_fab_n = 1'b1;
      end
      2: begin
        rst_fab_n = 1'b0;
        assert_core_reset();
        #40.0;
        rst_fab_n = 1'b1;
        release_core_reset();
      end
      3: begin
        assert_core_reset();
        #(13.7 + 0.1 * real'(rnd() % 20));
        rst_fab_n = 1'b0;
        #(40.0 - 13.7);
        release_core_reset();
        #13.7;
        rst_fab_n = 1'b1;
      end
      default: begin
        rst_fab_n = 1'b0;
        #(7.9 + 0.1 * real'(rnd() % 20));
        assert_core_reset();
        #40.0;
        rst_fab_n = 1'b1;
        #3.1;
        release_core_reset();
      end
    endcase
  endtask

  // Random traffic and register reads, with the resets applied at a random point in them.
  task automatic reset_in_activity(int pattern);
    logic [31:0] data;
    int status;
    stream_deny_pct = 10;
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b1;
    for (int p = 0; p < PARTS; p++)
      if (rnd_range(0, 1) == 1)
        send(p, allowed_flit(rw_page(p, rnd_range(16, 31), rnd_range(1, 3))));
    fork
      begin
        repeat (rnd_range(1, 8))
          reg_access(REG_KEY + 12'(4 * rnd_range(32, 63)), 1'b0, 3'd2, 32'd0, data, status);
      end
      begin
        core_wait(rnd_range(60, 400));
        apply_resets(pattern);
      end
    join
  endtask

  task automatic recover_core();
    wait_ready();
    reg_expect(REG_IRQ_EN, 32'd0);
    reg_expect(REG_CHG_CTRL, 32'd0);
    reg_expect(REG_LOG_STATUS, 32'd0);
    load_keys();
  endtask

  task automatic prove_traffic();
    for (int p = 0; p < PARTS; p++) begin
      stream_on[p] = 1'b0;
      send(p, allowed_flit(rw_page(p, 1)));
      send(p, denied_flit(rw_page(p, 2)));
    end
    drain();
    check_idle();
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic run_reset_min();
    power_on();
    load_keys();
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 6; i++)
        stream_pages[p].push_back(rw_page(p, i));

    // core alone
    reg_write(REG_IRQ_EN, 32'd3);
    reset_in_activity(0);
    recover_core();
    prove_traffic();

    // fabric alone: the core domain keeps working and keeps its registers
    reg_write(REG_IRQ_EN, 32'd2);
    reset_in_activity(1);
    fab_wait(4);
    reg_expect(REG_IRQ_EN, 32'd2);
    prove_traffic();

    // both at once, then overlapping in either order
    for (int pattern = 2; pattern < 5; pattern++) begin
      reg_write(REG_IRQ_EN, 32'd1);
      reset_in_activity(pattern);
      recover_core();
      prove_traffic();
    end
    finish_run();
  endtask

  // MBIST
  // R6: the sweep after MBIST leaves no entry behind.
  task automatic wait_bist(logic [7:0] expected_done);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_BIST_STATUS, data);
      if (data[31:16] != '0 || data[15:8] != '0)
        bench_fail($sformatf("BIST_STATUS reads %h", data));
      if ((data[7:0] & ~expected_done) != '0)
        bench_fail($sformatf("BIST done %b in partitions never started", data[7:0]));
      if (data[7:0] == expected_done)
        break;
      polls++;
      if (polls > 3000)
        bench_fail($sformatf("MBIST never finished, done %b", data[7:0]));
    end
  endtask

  task automatic run_mbist();
    logic [31:0] data;
    longint first;
    longint last;
    power_on();
    load_keys();
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 4; i++)
        stream_pages[p].push_back(rw_page(p, i));
      foreach (stream_pages[p][i])
        send(p, allowed_flit(stream_pages[p][i]));
    end
    drain();
    reg_expect(REG_BIST_STATUS, 32'd0);

    // half the partitions test their SRAMs while the others keep checking
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = !(8'h5A >> p & 8'h1);
    reg_write(REG_BIST_CTRL, 32'h0000_005A);
    reg_expect(REG_BIST_STATUS, 32'd0);
    wait_bist(8'h5A);
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b0;
    drain();
    reg_expect(REG_BIST_CTRL, 32'd0);

    // the tested partitions lost their cache to the sweep, the others kept theirs
    for (int p = 0; p < PARTS; p++)
      foreach (stream_pages[p][i])
        send(p, allowed_flit(stream_pages[p][i]));
    drain();
    for (int p = 0; p < PARTS; p++)
      foreach (stream_pages[p][i])
        if (walks_of(p, stream_pages[p][i]) != ((8'h5A >> p & 8'h1) ? 2 : 1))
          bench_fail($sformatf("partition %0d walked page %h %0d times around MBIST", p,
                               stream_pages[p][i], walks_of(p, stream_pages[p][i])));

    // the other half, then a restart that clears its own done bit
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = (8'h5A >> p & 8'h1);
    reg_write(REG_BIST_CTRL, 32'h0000_00A5);
    reg_expect(REG_BIST_STATUS, 32'h0000_005A);
    wait_bist(8'hFF);
    reg_write(REG_BIST_CTRL, 32'h0000_0001);
    reg_read(REG_BIST_STATUS, data);
    if (data !== 32'h0000_00FE)
      bench_fail($sformatf("BIST_STATUS reads %h after a restart of partition 0", data));
    wait_bist(8'hFF);
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b0;
    drain();

    // all partitions started by one write resume issue in the same cycle, shown by the walks of
    // flits that waited in their ingress buffers
    reg_write(REG_BIST_CTRL, 32'h0000_00FF);
    core_wait(100);
    for (int p = 0; p < PARTS; p++)
      send(p, allowed_flit(rw_page(p, 5, 90)));
    wait_bist(8'hFF);
    drain();
    first = walk_accept_cycle[{3'd0, rw_page(0, 5, 90)}];
    last = first;
    for (int p = 1; p < PARTS; p++) begin
      if (walk_accept_cycle[{3'(p), rw_page(p, 5, 90)}] < first)
        first = walk_accept_cycle[{3'(p), rw_page(p, 5, 90)}];
      if (walk_accept_cycle[{3'(p), rw_page(p, 5, 90)}] > last)
        last = walk_accept_cycle[{3'(p), rw_page(p, 5, 90)}];
    end
    if (last - first > PARTS - 1)
      bench_fail($sformatf("walks after a common MBIST run spread over %0d cycles, expected at most %0d",
                           last - first, PARTS - 1));

    // a start during the sweep after a core reset is ignored and leaves no run pending
    assert_core_reset();
    core_wait(48);
    release_core_reset();
    core_wait(100);
    reg_write(REG_BIST_CTRL, 32'h0000_00FF);
    for (int p = 0; p < PARTS; p++)
      if (first_credit_cycle[p] >= 0)
        bench_fail($sformatf("partition %0d ended its sweep before the BIST_CTRL write completed", p));
    for (int waited = 0; ; waited++) begin
      bit granted;
      granted = 1'b1;
      for (int p = 0; p < PARTS; p++)
        if (credits_since_reset[p] != REQ_CREDITS)
          granted = 1'b0;
      if (granted)
        break;
      if (waited > 2 * SWEEP_CYCLES)
        bench_fail("ingress credits not granted after a start written during the sweep");
      core_wait(1);
    end
    reg_expect(REG_BIST_STATUS, 32'd0);
    reg_expect(REG_STATUS, 32'd1);

    // a start once ready runs as usual
    reg_write(REG_BIST_CTRL, 32'h0000_00FF);
    reg_expect(REG_STATUS, 32'd0);
    wait_bist(8'hFF);
    reg_expect(REG_STATUS, 32'd1);
    finish_run();
  endtask

  // MBIST START AT THE END OF A RUN
  // A second start of partition 0 lands, one core cycle a step, across the end of the run that the first started.
  // Whether the engine takes it is free, but STATUS[0] must read 1 only while no run is pending: a 1 read before
  // BIST_STATUS.done[0] reads 0 is a run that STATUS missed, and a done read before STATUS reads 0 is a finished
  // run that STATUS still counts.
  localparam int MBIST_END_FROM = 2805;     // second write's end after the first's, core cycles
  localparam int MBIST_END_TO = 2845;

  task automatic run_mbist_end();
    logic [31:0] status_value;
    logic [31:0] bist_value;
    longint write_start;
    longint write_cycles;
    longint first_end;
    longint second_end;
    int taken;
    power_on();
    taken = 0;
    for (int offset = MBIST_END_FROM; offset <= MBIST_END_TO; offset++) begin
      write_start = cyc;
      reg_write(REG_BIST_CTRL, 32'h0000_0001);
      first_end = cyc;
      write_cycles = first_end - write_start;
      core_wait(int'(offset - write_cycles));
      reg_write(REG_BIST_CTRL, 32'h0000_0001);
      second_end = cyc;
      while (cyc < second_end + MBIST_CYCLES + 50) begin
        reg_read(REG_STATUS, status_value);
        reg_read(REG_BIST_STATUS, bist_value);
        if (status_value[0] && !bist_value[0])
          bench_fail($sformatf("STATUS reads 1 while partition 0 runs MBIST, second start %0d cycles after the first",
                               second_end - first_end));
        reg_read(REG_STATUS, status_value);
        if (bist_value[0] && !status_value[0])
          bench_fail($sformatf("STATUS reads 0 after partition 0 finished MBIST, second start %0d cycles after the first",
                               second_end - first_end));
        if (!bist_value[0] && cyc > second_end + MBIST_CYCLES / 2)
          taken++;
      end
      wait_bist(8'h01);
      reg_expect(REG_STATUS, 32'd1);
    end
    $display("mbist_end: second starts from %0d to %0d cycles after the first, %0d polls saw a second run", MBIST_END_FROM,
             MBIST_END_TO, taken);
    finish_run();
  endtask

  // SCAN SHIFT
  // S4: clk_test runs four cycles with test_mode low before it rises. Functional clocks stay quiet.
  // Waits for a falling test clock edge inside the given counter phase.
  task automatic test_wait_phase(int phase);
    do
      @(negedge clk_test);
    while (tm_phase != phase);
  endtask

  task automatic run_shift();
    longint expected;
    logic [39:0] capture_pages [PARTS][2];

    // functional reset first, to count the core edges to the first ingress credit
    power_on();
    expected = first_credit_cycle[0] - core_release_cycle;
    for (int p = 1; p < PARTS; p++)
      if (first_credit_cycle[p] - core_release_cycle != expected)
        bench_fail($sformatf("partition %0d granted its first credit %0d edges after reset, partition 0 after %0d",
                             p, first_credit_cycle[p] - core_release_cycle, expected));

    // capture mode: the same count in group clock pulses, with scan_en moved twice on the way
    quiet_check = 1'b0;
    assert_core_reset();
    rst_fab_n = 1'b0;
    core_clock_on = 1'b0;
    fab_clock_on = 1'b0;
    scan_noise_on = 1'b0;
    #10.0;
    test_clock_on = 1'b1;
    repeat (8) @(negedge clk_test);
    test_mode = 1'b1;
    repeat (240) @(negedge clk_test);
    for (int g = 0; g < 4; g++)
      tm_pulses[g] = 0;
    for (int p = 0; p < PARTS; p++) begin
      tm_first_credit[p] = -1;
      tm_credits[p] = 0;
    end
    tm_counting = 1'b1;
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;

    // scan_en high across phase 0 alone: the gates close, so that frame has no capture pulse
    repeat (160) @(negedge clk_test);
    test_wait_phase(0);
    scan_en = 1'b1;
    @(negedge clk_test);
    scan_en = 1'b0;

    // scan_en high across a wrap and low again across the next: two closed frames
    repeat (160) @(negedge clk_test);
    test_wait_phase(2);
    scan_en = 1'b1;
    repeat (4) @(negedge clk_test);
    scan_en = 1'b0;

    for (int waited = 0; tm_pulses[3] < expected + 40; waited++) begin
      @(negedge clk_test);
      if (waited > 8 * int'(expected))
        bench_fail("group clocks stopped in capture mode");
    end
    for (int p = 0; p < PARTS; p++)
      if (tm_first_credit[p] != expected || tm_credits[p] != REQ_CREDITS)
        bench_fail($sformatf("capture mode: partition %0d gave %0d ingress credits, the first after %0d group clock pulses, expected %0d after %0d",
                             p, tm_credits[p], tm_first_credit[p], REQ_CREDITS, expected));
    tm_counting = 1'b0;

    // the register port runs on group clock 0
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'd1);
    reg_expect_error(12'h00C, 1'b0, 3'd2);
    reg_expect(REG_ID, ID_VALUE);

    // shift power workload
    repeat (8) @(negedge clk_test);
    scan_en = 1'b1;
    repeat (8) @(negedge clk_test);
    $display("FIGURE shift_from_ns %0.1f", $realtime);
    repeat (3200) begin
      @(negedge clk_test);
      scan_shift_data = rnd();
    end
    $display("FIGURE shift_to_ns %0.1f", $realtime);
    repeat (4) @(negedge clk_test);
    scan_en = 1'b0;
    repeat (8) @(negedge clk_test);

    // Traffic in capture mode, after a core reset that clears what the shift left. Every way reads
    // its observation register, and a read of set 0 gives the last word written with bit 1 flipped,
    // which each way corrects back. Pages of set 0 then act as a one-entry cache, so each request
    // misses once and hits on its replay, and no way may read an uncorrectable word. Tag bits 10 and
    // 13 carry the last fill into the next page's read.
    assert_core_reset();
    repeat (64) @(negedge clk_test);
    models_on_group = 1'b1;
    repeat (64) @(negedge clk_test);
    release_core_reset();
    for (int waited = 0; ; waited++) begin
      bit granted;
      granted = 1'b1;
      for (int p = 0; p < PARTS; p++)
        if (mesh_credits[p] != REQ_CREDITS)
          granted = 1'b0;
      if (granted)
        break;
      if (waited > 2 * SWEEP_CYCLES)
        bench_fail("capture mode: ingress credits not granted after the core reset");
      core_wait(1);
    end
    reg_expect(REG_STATUS, 32'd1);
    load_keys();
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 2; i++) begin
        capture_pages[p][i] = {32'h0005_2400 + 32'(2 * p + i), 8'h00};
        set_entry(capture_pages[p][i], key_domain(6'(p + i)), 6'(p + i), 2'b01);
      end
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < PARTS; p++)
        send(p, allowed_flit(capture_pages[p][n % 2]));
      drain();
      for (int p = 0; p < PARTS; p++)
        if (walks_of(p, capture_pages[p][n % 2]) != n / 2 + 1)
          bench_fail($sformatf("capture mode: partition %0d walked page %h %0d times in %0d requests",
                               p, capture_pages[p][n % 2], walks_of(p, capture_pages[p][n % 2]), n / 2 + 1));
    end
    check_idle();
    expect_log_totals(0);
    models_on_group = 1'b0;
    test_mode = 1'b0;
    repeat (4) @(negedge clk_test);
  endtask

  // RACES
  // R1: fills land while requests to the same page and set stand in every pipeline stage.
  // R3: a single-bit error on a page whose change starts as its fill lands.
  // R4: four walks pending in one partition while its hits keep full rate; walker limit of 16.
  task automatic run_races();
    logic [39:0] page;
    logic [39:0] neighbour;
    logic [39:0] ways [4];
    logic [39:0] damaged;
    logic [39:0] late;
    logic [127:0] damaged_flit [PARTS];
    logic [63:0] entry;
    logic [31:0] data;
    int found;
    bit seen [PARTS];
    power_on();
    load_keys();

    // fill arbiter: with every partition's queue full, grants go round in partition order
    walk_ready_pct = 0;
    core_wait(8);
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 3; i++)
        send(p, allowed_flit(rw_page(p, 8 + i, 5)));
    core_wait(80);
    walk_order.delete();
    walk_order_on = 1'b1;
    walk_ready_pct = 100;
    for (int waited = 0; walk_order.size() < 3 * PARTS; waited++) begin
      core_wait(1);
      if (waited > 1000)
        bench_fail($sformatf("only %0d of %0d walks taken", walk_order.size(), 3 * PARTS));
    end
    walk_order_on = 1'b0;
    for (int i = 1; i < 3 * PARTS; i++)
      if (walk_order[i] != (walk_order[i - 1] + 1) % PARTS)
        bench_fail($sformatf("fill arbiter granted partition %0d after partition %0d with all partitions waiting",
                             walk_order[i], walk_order[i - 1]));
    drain();

    // four fills of one set land back to back, so replays of one page meet the next fill's write
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 4; i++)
        walk_hold[rw_page(p, 14, 80 + i)] = 1'b1;
      for (int r = 0; r < 3; r++)
        for (int i = 0; i < 4; i++)
          send(p, allowed_flit(rw_page(p, 14, 80 + i)));
      for (int i = 0; i < 4; i++)
        wait_walk(p, rw_page(p, 14, 80 + i));
      core_wait(20);
      walk_hold.delete();
      drain();
      for (int i = 0; i < 4; i++)
        if (walks_of(p, rw_page(p, 14, 80 + i)) != 1)
          bench_fail($sformatf("partition %0d walked page %h %0d times in a fill burst", p,
                               rw_page(p, 14, 80 + i), walks_of(p, rw_page(p, 14, 80 + i))));
    end

    // scrub of an uncorrectable way, seen through later reads of its set. Way k is emptied by a
    // change before the damaged entry lands in it, and way 0 before the clean one arrives.
    empty_log();
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++)
        ways[j] = rw_page(k, 12, 60 + 8 * k + j);
      damaged = rw_page(k, 12, 64 + 8 * k);
      late = rw_page(k, 12, 65 + 8 * k);
      for (int j = 0; j < 4; j++) begin
        for (int p = 0; p < PARTS; p++)
          send(p, allowed_flit(ways[j]));
        drain();
      end
      change_page(ways[k]);
      walk_double_flip[damaged] = PARTS;
      walk_pass[damaged] = PARTS;
      for (int p = 0; p < PARTS; p++) begin
        damaged_flit[p] = allowed_flit(damaged);
        send(p, damaged_flit[p]);
      end
      for (int p = 0; p < PARTS; p++)
        for (int waited = 0; walks_of(p, damaged) < 2; waited++) begin
          core_wait(1);
          if (waited > 2000)
            bench_fail($sformatf("partition %0d never walked damaged page %h again", p, damaged));
        end
      if (k > 0)
        change_page(ways[0]);
      walk_pass.delete(damaged);
      drain();
      if (k > 0) begin
        for (int p = 0; p < PARTS; p++)
          send(p, allowed_flit(late));
        drain();
      end
      for (int p = 0; p < PARTS; p++) begin
        for (int j = 1; j < 4; j++)
          if (j != k)
            send(p, allowed_flit(ways[j]));
        send(p, allowed_flit(damaged));
        if (k > 0)
          send(p, allowed_flit(late));
      end
      drain();
      for (int p = 0; p < PARTS; p++) begin
        for (int j = 1; j < 4; j++)
          if (j != k && walks_of(p, ways[j]) != 1)
            bench_fail($sformatf("partition %0d lost page %h of way %0d to the scrub of way %0d", p,
                                 ways[j], j, k));
        if (walks_of(p, damaged) != 2 || (k > 0 && walks_of(p, late) != 1))
          bench_fail($sformatf("partition %0d walked the damaged page %0d times and the late one %0d times",
                               p, walks_of(p, damaged), walks_of(p, late)));
      end

      // one reason 3 report per partition, for the damaged page alone
      reg_expect(REG_LOG_STATUS, 32'(PARTS));
      for (int p = 0; p < PARTS; p++)
        seen[p] = 1'b0;
      for (int i = 0; i < PARTS; i++) begin
        read_log_head(entry);
        if (entry !== log_entry(int'(entry[54:52]), damaged_flit[entry[54:52]], 2'd3) || seen[entry[54:52]])
          bench_fail($sformatf("log entry %h after the scrub of way %0d, expected one reason 3 report of page %h per partition",
                               entry, k, damaged));
        seen[entry[54:52]] = 1'b1;
        reg_write(REG_LOG_POP, 32'd0);
      end
    end

    walk_ready_pct = 70;

    // R1: a missing page and a cached page of the same set, interleaved back to back
    for (int i = 0; i < 16; i++) begin
      page = rw_page(i % 8, 16 + i / 8, 1);
      neighbour = rw_page(i % 8, 16 + i / 8, 2);
      send(i % 8, allowed_flit(neighbour));
      drain();
      for (int j = 0; j < 14; j++)
        send(i % 8, (j % 2 == 0) ? allowed_flit(page) : ((j % 5 == 0) ? denied_flit(neighbour)
                                                                       : allowed_flit(neighbour)));
    end
    drain();
    for (int i = 0; i < 16; i++)
      if (walks_of(i % 8, rw_page(i % 8, 16 + i / 8, 1)) != 1)
        bench_fail($sformatf("partition %0d walked page %h %0d times, expected one fill per page", i % 8,
                             rw_page(i % 8, 16 + i / 8, 1), walks_of(i % 8, rw_page(i % 8, 16 + i / 8, 1))));
    for (int i = 0; i < 16; i++) begin
      page = rw_page(i % 8, 16 + i / 8, 1);
      change_page(page);
      send(i % 8, allowed_flit(page));
      send(i % 8, allowed_flit(rw_page(i % 8, 16 + i / 8, 2)));
    end
    drain();
    empty_log();

    // R3: the change reaches the partition around the time the corrected fill is written
    walk_single_flip_pct = 100;
    for (int k = 0; k < 16; k++) begin
      page = rw_page(k % 8, 18 + k / 8, 1);
      walk_hold[page] = 1'b1;
      send(k % 8, allowed_flit(page));
      wait_walk(k % 8, page);
      change_prepare(page);
      fork
        change_go();
        begin
          core_wait(k);
          walk_hold.delete(page);
        end
        begin
          for (int j = 0; j < 6; j++) begin
            core_wait(3);
            send(k % 8, allowed_flit(page));
          end
        end
      join
      wait_held();
      rekey(page);
      change_release();
      send(k % 8, allowed_flit(page));
      send(k % 8, allowed_flit(page));
      drain();
    end
    walk_single_flip_pct = 0;

    // uncorrectable entry from the walker: logged with reason 3, then fetched again
    empty_log();
    page = rw_page(5, 20, 1);
    walk_double_flip[page] = 1'b1;
    send(5, allowed_flit(page));
    drain();
    if (walks_of(5, page) != 2)
      bench_fail($sformatf("page %h with an uncorrectable entry walked %0d times, expected 2",
                           page, walks_of(5, page)));
    reg_read(REG_LOG_STATUS, data);
    found = 0;
    repeat (data[3:0]) begin
      read_log_head(entry);
      if (entry[51:50] == 2'd3) begin
        if (entry[39:0] !== page || entry[54:52] != 3'd5 || entry[63:55] != '0)
          bench_fail($sformatf("ECC log entry %h, expected page %h from partition 5", entry, page));
        found++;
      end
      reg_write(REG_LOG_POP, 32'd0);
    end
    if (found == 0)
      bench_fail("uncorrectable entry not logged");

    // R4: four walks held in partition 4, its hits measured; other partitions pile up walks
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 6; i++)
        stream_pages[p].push_back(rw_page(p, i));
    for (int p = 0; p < PARTS; p++)
      foreach (stream_pages[p][i])
        send(p, allowed_flit(stream_pages[p][i]));
    drain();
    walk_ready_pct = 100;
    for (int i = 0; i < 4; i++) begin
      page = rw_page(4, 24 + i, 1);
      walk_hold[page] = 1'b1;
      send(4, allowed_flit(page));
    end
    for (int i = 0; i < 4; i++)
      wait_walk(4, rw_page(4, 24 + i, 1));
    for (int p = 0; p < PARTS; p++)
      if (p != 4)
        for (int i = 0; i < 3; i++)
          send(p, allowed_flit(rw_page(p, 28 + i, 1)));
    stream_deny_pct = 0;
    for (int p = 0; p < PARTS; p++)
      stream_on[p] = 1'b1;
    core_wait(60);
    if (walk_outstanding.size() != WALK_LIMIT)
      bench_fail($sformatf("%0d walks outstanding with more waiting, expected the limit %0d",
                           walk_outstanding.size(), WALK_LIMIT));
    part_checks[4] = 0;
    counting = 1'b1;
    core_wait(400);
    counting = 1'b0;
    if (part_checks[4] != 400)
      bench_fail($sformatf("partition 4 checked %0d requests in 400 cycles with four walks pending",
                           part_checks[4]));
    walk_hold.delete();
    finish_run();
  endtask

  // PIPELINE MODEL FINDINGS
  // M1: a trigger must not touch a slot whose replay is in flight.
  // M2: a block decided in the release cycle must still be released.
  // M3: a fill queued before the block must not be written after the release.
  task automatic run_findings();
    logic [39:0] page;
    logic [39:0] other;
    logic [31:0] data;
    int part;
    int attempts;
    power_on();
    load_keys();

    // M1: fill of Q lands, B to P replays on the hazard, then the fill of P arrives
    for (int it = 0; it < 48; it++) begin
      part = it % 8;
      page = rw_page(part, 8 + it / 8, 20 + 2 * it);
      other = rw_page(part, 8 + it / 8, 21 + 2 * it);
      walk_hold[other] = 1'b1;
      walk_hold[page] = 1'b1;
      send(part, allowed_flit(other));
      wait_walk(part, other);
      send(part, allowed_flit(page));
      wait_walk(part, page);
      walk_hold.delete(other);
      core_wait(it % 12);
      send(part, allowed_flit(page));
      core_wait(2 * (it / 12));
      walk_hold.delete(page);
      drain();
      if (walks_of(part, page) != 1 || walks_of(part, other) != 1)
        bench_fail($sformatf("partition %0d walked pages %h and %h %0d and %0d times, expected once each",
                             part, page, other, walks_of(part, page), walks_of(part, other)));
    end

    // M2: the stale fill is dropped around the cycle in which the release lands
    flush_ack_delay = 0;
    for (int k = 0; k < 16; k++) begin
      part = k % 8;
      page = rw_page(part, 14 + k / 8, 120 + k);
      walk_hold[page] = 1'b1;
      send(part, allowed_flit(page));
      wait_walk(part, page);
      change_prepare(page);
      change_go();
      core_wait(40);
      chg_releasing = 1'b1;
      fork
        begin
          core_wait(k);
          walk_hold.delete(page);
        end
        begin
          attempts = 0;
          do begin
            reg_write(REG_CHG_CTRL, 32'd2);
            reg_read(REG_CHG_CTRL, data);
            attempts++;
            if (attempts > 200)
              bench_fail($sformatf("change of page %h never released", page));
          end while (data != 32'd0);
        end
      join
      for (int p = 0; p < PARTS; p++)
        if (flush_count[p] != 1)
          bench_fail($sformatf("partition %0d sent %0d flushes for page %h", p, flush_count[p], page));
      chg_active = 1'b0;
      chg_releasing = 1'b0;
      send(part, allowed_flit(page));
      drain();
    end

    // M3: Q's damaged fill queues a scrub and a second fill, and the old fill of P races the block
    for (int k = 0; k < 12; k++) begin
      part = k % 8;
      page = rw_page(part, 16 + k / 8, 140 + 2 * k);
      other = rw_page(part, 16 + k / 8, 141 + 2 * k);
      walk_hold[page] = 1'b1;
      walk_double_flip[other] = 1'b1;
      send(part, allowed_flit(other));
      wait_walk(part, other);
      send(part, allowed_flit(page));
      wait_walk(part, page);
      for (attempts = 0; walks_of(part, other) < 2; attempts++) begin
        core_wait(1);
        if (attempts > 2000)
          bench_fail($sformatf("page %h with a damaged entry was never walked again", other));
      end
      change_prepare(page);
      fork
        change_go();
        begin
          wait (ahb_htrans == 2'b10);
          core_wait(k);
          walk_hold.delete(page);
        end
      join
      wait_held();
      rekey(page);
      change_release();
      send(part, allowed_flit(page));
      drain();
    end
    flush_ack_delay = 5;

    // each stale response is followed at once by a good one for the next partition, which is written
    page = rw_page(0, 13, 200);
    walk_hold[page] = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      other = rw_page((p + 1) % PARTS, 13, 201 + p);
      walk_hold[other] = 1'b1;
      send(p, allowed_flit(page));
      wait_walk(p, page);
      send((p + 1) % PARTS, allowed_flit(other));
      wait_walk((p + 1) % PARTS, other);
    end
    change_prepare(page);
    change_go();
    core_wait(100);
    walk_hold.delete();
    wait_held();
    rekey(page);
    change_release();
    drain();
    for (int p = 0; p < PARTS; p++) begin
      other = rw_page((p + 1) % PARTS, 13, 201 + p);
      if (walks_of((p + 1) % PARTS, other) != 1 || walks_of(p, page) != 2)
        bench_fail($sformatf("after stale responses partition %0d walked page %h %0d times, and partition %0d the stale page %0d times",
                             (p + 1) % PARTS, other, walks_of((p + 1) % PARTS, other), p, walks_of(p, page)));
    end
    finish_run();
  endtask

  // WATCHDOG AND MAIN
  initial begin
    #400000.0;
    bench_fail("watchdog: run did not finish in 400 us");
  end

  initial begin
    cyc = 0;
    fab_cyc = 0;
    failed = 1'b0;
    core_clock_on = 1'b0;
    fab_clock_on = 1'b0;
    test_clock_on = 1'b0;
    tm_phase = 0;
    tm_dead = 1'b1;
    tm_frame_scan_en = 1'b0;
    tm_counting = 1'b0;
    grp_sample = 1'b0;
    grp_drive = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_shift_data = '0;
    scan_noise = 32'hC2B2_AE35;
    scan_noise_on = 1'b1;
    quiet_check = 1'b0;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    core_reset_fab = 0;
    stream_deny_pct = 0;
    counting = 1'b0;
    window_checks = 0;
    timing_window = 1'b0;
    out_count = 0;
    serial_next = 1;
    walk_total = 0;
    walk_single_flip_pct = 0;
    walk_ready_pct = 100;
    flush_ack_delay = 5;
    poke_after_reset = 1'b0;
    walk_seen.delete();
    walk_hold.delete();
    walk_pass.delete();
    walk_order.delete();
    walk_order_on = 1'b0;
    walk_accept_cycle.delete();
    walk_double_flip.delete();
    owner_override.delete();
    for (int p = 0; p < PARTS; p++) begin
      stream_on[p] = 1'b0;
      part_checks[p] = 0;
      mesh_credits[p] = 0;
      slice_occupancy[p] = 0;
      slice_stall[p] = 1'b0;
      completion_hold[p] = 1'b0;
      completion_shuffle[p] = 1'b0;
      flush_ack_extra[p] = 0;
    end
    clear_core_state();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng_state == 0)
      rng_state = 1;

    case (test_name)
      "workload":    run_workload();
      "change":      run_change();
      "keyremap":    run_keyremap();
      "vlog":        run_vlog();
      "regs":        run_regs();
      "core_reset":  run_core_reset();
      "reset_xfer":  run_reset_xfer();
      "reset_min":   run_reset_min();
      "mbist":       run_mbist();
      "mbist_end":   run_mbist_end();
      "shift":       run_shift();
      "races":       run_races();
      "findings":    run_findings();
      default:       bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
