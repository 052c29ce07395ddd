// Scrub queue: sets with an ECC error waiting for a write-back operation.
module ocu_scrub_queue
  import ocu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 push,
  input  logic [SET_WIDTH-1:0] push_set,

  output logic                 scrub_ready,
  output pipe_op_t             scrub_op,
  input  logic                 scrub_take,

  input  logic                 scrub_done,
  input  logic                 scrub_retry,
  input  logic                 done_index
);

  logic [1:0]           valid;
  logic [1:0]           inflight;
  logic [SET_WIDTH-1:0] set [2];
  logic                 free_index;
  logic                 full;
  logic [1:0]           eligible;
  logic                 select;

  // A scrub found with the queue full is dropped. The error is seen again
  // by the next access to the set.
  assign full        = (valid == 2'b11);
  assign free_index  = valid[0];
  assign eligible    = valid & ~inflight;
  assign select      = !eligible[0];
  assign scrub_ready = (eligible != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid    <= '0;
      inflight <= '0;
    end else begin
      if (push && !full) begin
        valid[free_index] <= 1'b1;
      end
      if (scrub_take) begin
        inflight[select] <= 1'b1;
      end
      if (scrub_done) begin
        valid[done_index]    <= 1'b0;
        inflight[done_index] <= 1'b0;
      end else if (scrub_retry) begin
        inflight[done_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !full) begin
      set[free_index] <= push_set;
    end
  end

  assign scrub_op = {KIND_SCRUB, SLOT_WIDTH'(0), select, FLIT_WIDTH'(set[select]) << FLIT_PPN_LSB};

endmodule
