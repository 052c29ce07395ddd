module ocu_slice_model #(
  parameter int PART = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chk_valid,
  input  logic [127:0] chk_flit,
  input  logic [7:0]   chk_verdict,
  output logic         chk_credit,
  output logic         chk_cpl_valid,
  output logic [5:0]   chk_cpl_index,
  input  logic         flush_valid,
  input  logic [39:0]  flush_ppn,
  output logic         flush_ack
);
  import ocu_ref_pkg::*;

  typedef struct {
    longint due;
    logic [5:0] index;
  } event_t;

  longint cycle = 0;
  int held = 0;                  // flits in the slice buffer
  int credit_delay = 4;
  bit credit_hold = 0;
  int completion_delay = 8;
  bit completion_hold = 0;
  int flush_delay = 3;
  bit flush_hold = 0;
  longint credit_due[$];
  event_t completions[$];
  longint flush_due[$];
  int unsigned received = 0;

  task automatic fail(string reason);
    $display("BENCH FAIL slice%0d: %s", PART, reason);
    $finish;
  endtask

  function automatic bit idle();
    return held == 0 && completions.size() == 0 && flush_due.size() == 0;
  endfunction

  // Delays count from the edge at which the east port register took the flit,
  // which is one edge before the one that samples chk_valid here.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      chk_credit <= 1'b0;
      chk_cpl_valid <= 1'b0;
      chk_cpl_index <= '0;
      flush_ack <= 1'b0;
      held = 0;
      credit_due.delete();
      completions.delete();
      flush_due.delete();
    end else begin
      if (chk_valid) begin
        held++;
        received++;
        if (held > CHK_CREDITS)
          fail($sformatf("flit %0d arrived with the slice buffer full", flit_sequence(chk_flit)));
        credit_due.push_back(cycle + credit_delay - 2);
        if (chk_verdict[1:0] == ALLOWED)
          completions.push_back('{due: cycle + completion_delay - 2, index: chk_verdict[7:2]});
      end
      if (flush_valid)
        flush_due.push_back(cycle + flush_delay - 2);

      chk_credit <= 1'b0;
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        chk_credit <= 1'b1;
        held--;
      end

      chk_cpl_valid <= 1'b0;
      if (!completion_hold && completions.size() > 0 && completions[0].due <= cycle) begin
        chk_cpl_valid <= 1'b1;
        chk_cpl_index <= completions[0].index;
        void'(completions.pop_front());
      end

      flush_ack <= 1'b0;
      if (!flush_hold && flush_due.size() > 0 && flush_due[0] <= cycle) begin
        void'(flush_due.pop_front());
        flush_ack <= 1'b1;
      end
    end
  end

endmodule
