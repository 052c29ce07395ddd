`timescale 1ns/1ps

module scan_shift_part_tb;

  localparam real PERIOD_NS = 5.0;       // group clock
  localparam int CHAINS = 4;
  localparam int COMPARED = 100;         // bits judged at scan_out on each chain
  localparam int MAX_BITS = 8192;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         req_valid = 1'b0;
  logic [127:0] req_flit = '0;
  logic         req_credit;
  logic         chk_valid;
  logic [127:0] chk_flit;
  logic [7:0]   chk_verdict;
  logic         chk_credit = 1'b0;
  logic         chk_cpl_valid = 1'b0;
  logic [5:0]   chk_cpl_index = '0;
  logic         flush_valid;
  logic [39:0]  flush_ppn;
  logic         flush_ack = 1'b0;
  logic         fill_req_valid;
  logic [39:0]  fill_req_ppn;
  logic [3:0]   fill_req_slot;
  logic         fill_req_credit = 1'b0;
  logic         fill_rsp_valid = 1'b0;
  logic [3:0]   fill_rsp_slot = '0;
  logic [63:0]  fill_rsp_entry = '0;
  logic         fill_rsp_stale = 1'b0;
  logic         fill_rsp_credit;
  logic         chg_valid = 1'b0;
  logic         chg_release = 1'b0;
  logic [39:0]  chg_ppn = '0;
  logic         chg_ack;
  logic         vio_valid;
  logic [55:0]  vio_record;
  logic         vio_credit = 1'b0;
  logic         vio_drop;
  logic         cfg_key_we = 1'b0;
  logic [5:0]   cfg_key_index = '0;
  logic [4:0]   cfg_key_data = '0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  ocu_part dut (.*);

  // CHAIN MAP
  int   chain_length [CHAINS];
  logic chain_inverted [CHAINS];
  int   longest = 0;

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
      longest = (length > longest) ? length : longest;
    end
  end

  // SHIFT
  // scan_in takes a new random bit after every falling edge. After shift edge j, scan_out shows the bit that entered
  // at edge j - length + 1, inverted when the chain is.
  logic pattern [CHAINS][MAX_BITS];
  int   mismatches [CHAINS];
  int   judged [CHAINS];
  int   edges = 0;
  int   faults = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][1] = $urandom % 2;
      scan_in[chain] = pattern[chain][1];
    end
    while (edges < longest + COMPARED) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= chain_length[chain] && edges < chain_length[chain] + COMPARED) begin
          judged[chain]++;
          if (scan_out[chain] !== (pattern[chain][edges - chain_length[chain] + 1] ^ chain_inverted[chain])) begin
            mismatches[chain]++;
          end
        end
        pattern[chain][edges + 1] = $urandom % 2;
        scan_in[chain] = pattern[chain][edges + 1];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || judged[chain] != COMPARED) begin
        faults++;
      end
      $display("SHIFT chain %0d: length %0d, inverted %0d, %0d of %0d bits wrong", chain, chain_length[chain],
               chain_inverted[chain], mismatches[chain], judged[chain]);
    end
    $display("SHIFT %s", faults ? "FAIL" : "PASS");
    $finish;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

endmodule
