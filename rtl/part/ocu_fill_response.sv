// Fill response queue: two entries waiting to issue as fill operations.
module ocu_fill_response
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // North port
  input  logic                  fill_rsp_valid,
  input  logic [SLOT_WIDTH-1:0] fill_rsp_slot,
  input  logic [WORD_WIDTH-1:0] fill_rsp_entry,
  input  logic                  fill_rsp_stale,
  output logic                  fill_rsp_credit,

  // Page of the owning slot
  output logic [SLOT_WIDTH-1:0] lookup_slot,
  input  logic [PPN_WIDTH-1:0]  lookup_page,

  // Change register after this edge, and a block as sampled at the north port
  input  logic                  change_next_active,
  input  logic [PPN_WIDTH-1:0]  change_next_page,
  input  logic                  block_valid,
  input  logic [PPN_WIDTH-1:0]  block_page,

  // Issue
  output logic                  fill_ready,
  output pipe_op_t              fill_op,
  input  logic                  fill_take,

  // Decision outcome
  input  logic                  fill_done,
  input  logic                  fill_retry,
  input  logic                  done_index
);

  logic                  response_valid;
  logic [SLOT_WIDTH-1:0] response_slot;
  logic [WORD_WIDTH-1:0] response_entry;
  logic                  response_stale;
  logic [1:0]            valid;
  logic [1:0]            inflight;
  logic [PPN_WIDTH-1:0]  page [2];
  logic [WORD_WIDTH-1:0] entry [2];
  logic [1:0]            stale;
  logic                  free_index;
  logic [1:0]            eligible;
  logic                  select;
  logic [FLIT_WIDTH-1:0] fill_flit;

  // NORTH PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fill_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_rsp_valid) begin
      response_slot  <= fill_rsp_slot;
      response_entry <= fill_rsp_entry;
      response_stale <= fill_rsp_stale;
    end
  end

  assign lookup_slot = response_slot;

  // QUEUE
  assign free_index = valid[0];
  assign eligible   = valid & ~inflight;
  assign select     = !eligible[0];
  assign fill_ready = (eligible != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid           <= '0;
      inflight        <= '0;
      fill_rsp_credit <= 1'b0;
    end else begin
      if (response_valid) begin
        valid[free_index] <= 1'b1;
      end
      if (fill_take) begin
        inflight[select] <= 1'b1;
      end
      if (fill_done) begin
        valid[done_index]    <= 1'b0;
        inflight[done_index] <= 1'b0;
      end else if (fill_retry) begin
        inflight[done_index] <= 1'b0;
      end
      fill_rsp_credit <= fill_done;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      page[free_index]  <= lookup_page;
      entry[free_index] <= response_entry;
    end
  end

  // A response answered before the block still carries the old owner. Every
  // response for the blocked page, held here at the block or arriving until the
  // release, is marked stale, so it is never written after the release.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (response_valid && (free_index == 1'(i))) begin
        stale[i] <= response_stale || (change_next_active && (lookup_page == change_next_page));
      end else if (block_valid && valid[i] && (page[i] == block_page)) begin
        stale[i] <= 1'b1;
      end
    end
  end

  always_comb begin
    fill_flit = '0;
    fill_flit[FLIT_PPN_LSB +: PPN_WIDTH]  = page[select];
    fill_flit[OP_ENTRY_LSB +: WORD_WIDTH] = entry[select];
    fill_flit[OP_STALE_BIT]               = stale[select];
  end

  assign fill_op = {KIND_FILL, SLOT_WIDTH'(0), select, fill_flit};

endmodule
