`timescale 1ns/1ps

module xcheck_top_tb;

  localparam real CORE_NS = 0.8333;
  localparam real FABRIC_NS = 2.5;
  localparam real TEST_NS = 1.25;
  localparam real RESET_NS = 40.0;       // 16 fabric cycles, the minimum of both resets
  localparam real JUDGED_FROM_NS = 10.0; // four fabric edges into the reset
  localparam int RUN_CYCLES = 400;       // core cycles past the sweep and the first credits

  // PORTS
  logic                  clk_core = 1'b0;
  logic                  clk_fab = 1'b0;
  logic                  clk_test = 1'b0;
  logic                  rst_core_n = 1'b0;
  logic                  rst_fab_n = 1'b0;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [31:0]           scan_in = '0;
  logic [31:0]           scan_out;
  logic [7:0]            req_valid = '0;
  logic [7:0][127:0]     req_flit = '0;
  logic [7:0]            req_credit;
  logic [7:0]            chk_valid;
  logic [7:0][127:0]     chk_flit;
  logic [7:0][7:0]       chk_verdict;
  logic [7:0]            chk_credit = '0;
  logic [7:0]            chk_cpl_valid = '0;
  logic [7:0][5:0]       chk_cpl_index = '0;
  logic [7:0]            flush_valid;
  logic [7:0][39:0]      flush_ppn;
  logic [7:0]            flush_ack = '0;
  logic                  walk_req_valid;
  logic                  walk_req_ready = 1'b0;
  logic [47:0]           walk_req_data;
  logic                  walk_rsp_valid = 1'b0;
  logic                  walk_rsp_ready;
  logic [63:0]           walk_rsp_entry = '0;
  logic                  ahb_hsel = 1'b0;
  logic [11:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = 2'b00;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = 3'd2;
  logic [31:0]           ahb_hwdata = '0;
  logic                  ahb_hready = 1'b1;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [31:0]           ahb_hrdata;
  logic                  irq;

  galop_ocu dut (.*);

  always #(CORE_NS / 2) clk_core = ~clk_core;
  always #(FABRIC_NS / 2) clk_fab = ~clk_fab;
  always #(TEST_NS / 2) clk_test = ~clk_test;

  // JUDGEMENT
  int faults = 0;
  int credits [8];

  task automatic judge(input string name, input logic [127:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        faults++;
        if (faults <= 20) begin
          $display("XCHECK %0t ps: %s bit %0d is %b", $time, name, bit_index, value[bit_index]);
        end
        return;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if ($realtime >= JUDGED_FROM_NS) begin
      judge("req_credit", req_credit, 8);
      judge("chk_valid", chk_valid, 8);
      judge("flush_valid", flush_valid, 8);
      judge("walk_req_valid", walk_req_valid, 1);
      judge("walk_rsp_ready", walk_rsp_ready, 1);
      for (int part = 0; part < 8; part++) begin
        if (chk_valid[part] === 1'b1) begin
          judge($sformatf("chk_flit[%0d]", part), chk_flit[part], 128);
          judge($sformatf("chk_verdict[%0d]", part), chk_verdict[part], 8);
        end
        if (flush_valid[part] === 1'b1) begin
          judge($sformatf("flush_ppn[%0d]", part), flush_ppn[part], 40);
        end
        if (req_credit[part] === 1'b1) begin
          credits[part]++;
        end
      end
      if (walk_req_valid === 1'b1) begin
        judge("walk_req_data", walk_req_data, 48);
      end
    end
  end

  always @(negedge clk_fab) begin
    if ($realtime >= JUDGED_FROM_NS) begin
      judge("ahb_hreadyout", ahb_hreadyout, 1);
      judge("ahb_hresp", ahb_hresp, 1);
      judge("irq", irq, 1);
    end
  end

  // STIMULUS
  // A read of the ID register after the core domain is up runs the bridge once in each direction.
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (100) @(posedge clk_core);
    @(posedge clk_fab);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h000;
    @(posedge clk_fab);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    do begin
      @(negedge clk_fab);
    end while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    read_error = ahb_hresp;
    judge("ahb_hrdata", ahb_hrdata, 32);
  end

  initial begin
    #(RESET_NS);
    repeat (RUN_CYCLES) @(posedge clk_core);
    $display("XCHECK galop_ocu: %0d unknown outputs, ID read %h (%s)", faults, read_data, read_error ? "ERROR" : "OKAY");
    for (int part = 0; part < 8; part++) begin
      if (credits[part] != 8) begin
        $display("XCHECK galop_ocu: u_part%0d returned %0d ingress credits, 8 expected", part, credits[part]);
        faults++;
      end
    end
    if (read_error !== 1'b0 || read_data !== 32'h4F43_5531) begin
      $display("XCHECK galop_ocu: ID register read did not complete");
      faults++;
    end
    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
