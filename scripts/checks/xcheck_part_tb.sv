`timescale 1ns/1ps

module xcheck_part_tb;

  localparam real PERIOD_NS = 0.8333;
  localparam int RESET_CYCLES = 48;      // the partition's minimum reset
  localparam int RUN_CYCLES = 400;       // past the SRAM sweep and the first credits
  localparam int JUDGED_FROM = 3;        // third edge that samples rst_n low

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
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

  always #(PERIOD_NS / 2) clk = ~clk;

  // JUDGEMENT
  int edges = 0;
  int faults = 0;
  int credits = 0;

  task automatic judge(input string name, input logic [127:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        faults++;
        if (faults <= 20) begin
          $display("XCHECK edge %0d: %s bit %0d is %b", edges, name, bit_index, value[bit_index]);
        end
        return;
      end
    end
  endtask

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (edges >= JUDGED_FROM) begin
      judge("req_credit", req_credit, 1);
      judge("chk_valid", chk_valid, 1);
      judge("flush_valid", flush_valid, 1);
      judge("fill_req_valid", fill_req_valid, 1);
      judge("fill_rsp_credit", fill_rsp_credit, 1);
      judge("chg_ack", chg_ack, 1);
      judge("vio_valid", vio_valid, 1);
      judge("vio_drop", vio_drop, 1);
      judge("bist_done", bist_done, 1);
      judge("bist_fail", bist_fail, 1);
      if (chk_valid === 1'b1) begin
        judge("chk_flit", chk_flit, 128);
        judge("chk_verdict", chk_verdict, 8);
      end
      if (flush_valid === 1'b1) begin
        judge("flush_ppn", flush_ppn, 40);
      end
      if (fill_req_valid === 1'b1) begin
        judge("fill_req_ppn", fill_req_ppn, 40);
        judge("fill_req_slot", fill_req_slot, 4);
      end
      if (vio_valid === 1'b1) begin
        judge("vio_record", vio_record, 56);
      end
    end
    if (req_credit === 1'b1) begin
      credits++;
    end
  end

  // STIMULUS
  // One request after the eight ingress credits makes the lookup, the miss buffer and the fill request run once, and
  // its slot in the ingress buffer returns a ninth credit.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    wait (credits == 8);
    @(posedge clk);
    req_valid <= 1'b1;
    req_flit <= {64'h0123_4567_89ab_cdef, 1'b0, 1'b0, 6'h05, 4'h3, 52'h0_0012_3456_7000};
    @(posedge clk);
    req_valid <= 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    $display("XCHECK ocu_part: %0d edges, %0d credits, %0d unknown outputs", edges, credits, faults);
    if (credits != 9) begin
      $display("XCHECK ocu_part: %0d ingress credits, 9 expected", credits);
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
