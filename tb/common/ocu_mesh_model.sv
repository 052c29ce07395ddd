module ocu_mesh_model #(
  parameter int PART = 0,
  parameter int SEED = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  output logic [127:0] req_flit,
  input  logic         req_credit
);
  import ocu_ref_pkg::*;

  logic [127:0] waiting[$];
  int credits = 0;
  int gap = 0;                   // idle cycles between flits
  int gap_count = 0;
  bit paused = 0;
  bit granted = 0;               // first 8 credits seen since reset
  int unsigned sequence_number = 1;
  int unsigned sent = 0;
  ocu_random random = new(SEED + PART * 7919);

  task automatic fail(string reason);
    $display("BENCH FAIL mesh%0d: %s", PART, reason);
    $finish;
  endtask

  // Stamps a unique sequence number and random carried fields, and returns the flit.
  function automatic logic [127:0] push(logic [127:0] flit);
    flit[124:93] = sequence_number;
    flit[127:125] = 3'(random.next());
    flit[92:63] = 30'(random.next());
    sequence_number++;
    waiting.push_back(flit);
    return flit;
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && credits == REQ_CREDITS;
  endfunction

  // SENDER
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_flit <= '0;
      credits = 0;
      granted = 0;
      gap_count = 0;
      waiting.delete();
    end else begin
      if (req_credit) begin
        credits++;
        if (credits > REQ_CREDITS)
          fail($sformatf("ingress credit %0d returned, only %0d exist", credits, REQ_CREDITS));
        if (credits == REQ_CREDITS)
          granted = 1;
      end

      req_valid <= 1'b0;
      if (gap_count > 0)
        gap_count--;
      else if (granted && !paused && credits > 0 && waiting.size() > 0) begin
        req_valid <= 1'b1;
        req_flit <= waiting.pop_front();
        credits--;
        sent++;
        gap_count = gap;
      end
    end
  end

endmodule
