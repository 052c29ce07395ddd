`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam real TEST_NS = 1.25;
  localparam real GROUP_NS = 5.0;
  localparam int CHAINS = 32;
  localparam int GROUPS = 4;
  localparam int COMPARED = 100;         // bits judged at scan_out on each chain
  localparam int MAX_BITS = 8192;

  // PORTS
  logic                  clk_core = 1'b0;
  logic                  clk_fab = 1'b0;
  logic                  clk_test = 1'b0;
  logic                  rst_core_n = 1'b1;
  logic                  rst_fab_n = 1'b1;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b1;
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

  // GROUP CLOCKS AS THE PARTITIONS SEE THEM
  wire [GROUPS-1:0] group_clock = {dut.u_part3.clk, dut.u_part2.clk, dut.u_part1.clk, dut.u_part0.clk};

  // CHAIN MAP
  int   chain_length [CHAINS];
  logic chain_inverted [CHAINS];
  int   longest [GROUPS];

  initial begin
    string map_file;
    int file;
    int chain;
    int length;
    int inverted;
    if (!$value$plusargs("chains=%s", map_file)) begin
      $display("SHIFT FAIL no chain map given");
      $finish;
    end
    file = $fopen(map_file, "r");
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(file, "%d %d %d\n", chain, length, inverted) != 3) begin
        $display("SHIFT FAIL chain map %s has %0d of %0d chains", map_file, row, CHAINS);
        $finish;
      end
      chain_length[chain] = length;
      chain_inverted[chain] = inverted[0];
      longest[chain / 8] = (length > longest[chain / 8]) ? length : longest[chain / 8];
    end
  end

  // TESTER SEQUENCE
  // clk_test runs for six cycles with test_mode low, so the clock generator's counter is cleared. The frame after
  // test_mode rises is dead, and then group g pulses 1.25 ns after group g-1 in every 5 ns frame.
  int faults = 0;
  int finished = 0;

  always #(TEST_NS / 2) clk_test = ~clk_test;

  initial begin
    repeat (6) @(posedge clk_test);
    @(negedge clk_test);
    test_mode = 1'b1;
  end

  // STAGGER
  realtime last_edge [GROUPS];
  int      edges [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always @(posedge group_clock[group]) begin
      if (edges[group] > 0 && $realtime - last_edge[group] != GROUP_NS) begin
        faults++;
        $display("SHIFT group %0d at %.3f ns: edges %.3f ns apart, %.2f expected", group, $realtime,
                 $realtime - last_edge[group], GROUP_NS);
      end
      if (group > 0 && $realtime - last_edge[0] != group * TEST_NS) begin
        faults++;
        $display("SHIFT group %0d at %.3f ns: rises %.3f ns after group 0, %.2f expected", group, $realtime,
                 $realtime - last_edge[0], group * TEST_NS);
      end
      last_edge[group] = $realtime;
      edges[group] <= edges[group] + 1;
    end

    // SHIFT
    // scan_in takes a new random bit after every falling edge of the group clock. After shift edge j, scan_out shows
    // the bit that entered at edge j - length + 1, inverted when the chain is.
    logic pattern [8][MAX_BITS];
    int   mismatches [8];
    int   judged [8];

    initial begin
      int chain;
      int length;
      #1;
      for (int position = 0; position < 8; position++) begin
        pattern[position][1] = $urandom % 2;
        scan_in[8 * group + position] = pattern[position][1];
      end
      while (edges[group] < longest[group] + COMPARED) begin
        @(negedge group_clock[group]);
        for (int position = 0; position < 8; position++) begin
          chain = 8 * group + position;
          length = chain_length[chain];
          if (edges[group] >= length && edges[group] < length + COMPARED) begin
            judged[position]++;
            if (scan_out[chain] !== (pattern[position][edges[group] - length + 1] ^ chain_inverted[chain])) begin
              mismatches[position]++;
            end
          end
          pattern[position][edges[group] + 1] = $urandom % 2;
          scan_in[chain] = pattern[position][edges[group] + 1];
        end
      end
      for (int position = 0; position < 8; position++) begin
        if (mismatches[position] != 0 || judged[position] != COMPARED) begin
          faults++;
        end
        $display("SHIFT chain %0d: group %0d, length %0d, inverted %0d, %0d of %0d bits wrong", 8 * group + position,
                 group, chain_length[8 * group + position], chain_inverted[8 * group + position], mismatches[position],
                 judged[position]);
      end
      finished++;
    end
  end

  initial begin
    wait (finished == GROUPS);
    $display("SHIFT %s", faults ? "FAIL" : "PASS");
    $finish;
  end

  // A group whose clock never comes would leave the run waiting.
  initial begin
    #(GROUP_NS * (3 * MAX_BITS));
    $display("SHIFT FAIL group clocks stopped: edges %0d %0d %0d %0d", edges[0], edges[1], edges[2], edges[3]);
    $finish;
  end

endmodule
