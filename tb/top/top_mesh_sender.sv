`timescale 1ns/1ps

module top_mesh_sender #(
  parameter int PART = 0
) (
  input  logic         sample,
  input  logic         drive,
  input  logic         rst_n,
  input  logic         req_credit,
  output logic         req_valid,
  output logic [127:0] req_flit
);
  import top_ref_pkg::*;

  initial begin
    req_valid = 1'b0;
    req_flit = '0;
  end

  // CREDIT RETURN
  always @(posedge sample) begin
    if (!rst_n) begin
      mesh_credits[PART] = 0;
    end else if (req_credit) begin
      if (trace)
        $display("%0d: partition %0d ingress credit", cyc, PART);
      mesh_credits[PART]++;
      credits_since_reset[PART]++;
      if (first_credit_cycle[PART] < 0)
        first_credit_cycle[PART] = cyc;
      if (mesh_credits[PART] > REQ_CREDITS)
        bench_fail($sformatf("partition %0d: ingress credit %0d returned beyond the buffer depth",
                             PART, mesh_credits[PART]));
    end
  end

  // FLIT SEND
  // Idle cycles carry random payload so that a flit used without req_valid shows up.
  always @(posedge drive) begin
    logic [127:0] flit;
    if (!rst_n) begin
      req_valid <= 1'b0;
      send_queue[PART].delete();
    end else if (mesh_credits[PART] > 0 && send_queue[PART].size() > 0) begin
      flit = send_queue[PART].pop_front();
      mesh_credits[PART]--;
      sent_since_reset[PART]++;
      record_sent(PART, flit, cyc + 1);
      if (trace)
        $display("%0d: partition %0d sends serial %0d page %h", cyc, PART, flit_serial(flit), flit_ppn(flit));
      req_valid <= 1'b1;
      req_flit <= flit;
    end else begin
      req_valid <= 1'b0;
      req_flit <= rnd128();
    end
  end

endmodule
