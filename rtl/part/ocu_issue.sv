// Issue stage: operation priority, resource reservation and the SRAM input register.
module ocu_issue
  import ocu_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   reset,

  // SRAM write decided in the previous cycle
  input  logic                   write_valid,
  input  logic [1:0]             write_way,
  input  logic [SET_WIDTH-1:0]   write_set,
  input  logic [WORD_WIDTH-1:0]  write_data,

  // MBIST engine and sweep
  input  logic                   bist_busy,
  input  logic                   bist_drive,
  input  logic [WAYS-1:0]        bist_ce,
  input  logic [WAYS-1:0]        bist_we,
  input  logic [SET_WIDTH-1:0]   bist_addr,
  input  logic [WORD_WIDTH-1:0]  bist_wdata,

  // Operations
  input  logic                   fill_ready,
  input  pipe_op_t               fill_op,
  output logic                   fill_take,
  input  logic                   invalidate_request,
  input  logic [PPN_WIDTH-1:0]   invalidate_page,
  output logic                   invalidate_take,
  input  logic                   scrub_ready,
  input  pipe_op_t               scrub_op,
  output logic                   scrub_take,

  // Requests
  input  logic                   replay_valid,
  input  logic [SLOT_WIDTH-1:0]  replay_slot,
  input  logic [FLIT_WIDTH-1:0]  replay_flit,
  output logic                   replay_take,
  input  logic                   new_valid,
  input  logic [FLIT_WIDTH-1:0]  new_flit,
  output logic                   new_take,

  // Reservation returns
  input  logic                   egress_return,
  input  logic                   egress_credit,
  input  logic                   tracker_return,
  input  logic                   tracker_freed,
  input  logic                   slot_return,

  // Issue register
  output logic                   issue_valid,
  output pipe_op_t               issue_op,
  output logic                   issue_read,
  output logic [WAYS-1:0]        sram_ce,
  output logic [WAYS-1:0]        sram_we,
  output logic [SET_WIDTH-1:0]   sram_addr,
  output logic [WORD_WIDTH-1:0]  sram_wdata
);

  localparam int TRACKER_MARGIN_WIDTH = $clog2(TRACKER_ENTRIES + 1);

  logic [4:0]                      egress_margin;
  logic [TRACKER_MARGIN_WIDTH-1:0] tracker_margin;
  logic [SLOT_WIDTH-1:0]           slot_margin;
  logic                            request_ok;
  logic                            new_ok;
  logic                            quiet;
  logic                            operation_waiting;
  logic                            request_take;
  logic                            any_take;
  logic                            candidate_present;
  logic                            candidate_load;
  pipe_op_t                        candidate_op;
  logic [4:0]                      egress_base;
  logic [TRACKER_MARGIN_WIDTH-1:0] tracker_base;
  logic [TRACKER_MARGIN_WIDTH-1:0] tracker_up;
  logic [TRACKER_MARGIN_WIDTH-1:0] tracker_down;
  logic                            tracker_up_select;
  logic                            tracker_down_select;
  logic                            tracker_hold_select;
  logic [SLOT_WIDTH-1:0]           slot_up;
  logic [SLOT_WIDTH-1:0]           slot_down;
  logic                            slot_up_select;
  logic                            slot_down_select;
  logic                            slot_hold_select;

  // RESERVATION
  // Each margin is the free count less the requests already issued that may
  // still claim one. The returns of a decision and the issue of a request
  // are late in the cycle, so they only select among precomputed values.
  // The selects are written as AND-OR terms so that synthesis keeps the
  // three sums apart instead of sharing one adder behind a late operand.
  assign request_ok   = (egress_margin != '0) && (tracker_margin != '0);
  assign new_ok       = request_ok && (slot_margin != '0);
  assign request_take = replay_take || new_take;
  assign egress_base  = egress_margin + 5'(egress_return) + 5'(egress_credit);
  assign tracker_base = tracker_margin + TRACKER_MARGIN_WIDTH'(tracker_freed);
  assign tracker_up   = tracker_base + 1'b1;
  assign tracker_down = tracker_base - 1'b1;
  assign slot_up      = slot_margin + 1'b1;
  assign slot_down    = slot_margin - 1'b1;

  assign tracker_up_select   = tracker_return && !request_take;
  assign tracker_down_select = !tracker_return && request_take;
  assign tracker_hold_select = tracker_return == request_take;
  assign slot_up_select      = slot_return && !new_take;
  assign slot_down_select    = !slot_return && new_take;
  assign slot_hold_select    = slot_return == new_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_margin  <= 5'(CHK_CREDITS);
      tracker_margin <= TRACKER_MARGIN_WIDTH'(TRACKER_ENTRIES);
      slot_margin    <= SLOT_WIDTH'(MISS_SLOTS);
    end else begin
      egress_margin  <= request_take ? egress_base - 1'b1 : egress_base;
      tracker_margin <= ({TRACKER_MARGIN_WIDTH{tracker_up_select}} & tracker_up)
                        | ({TRACKER_MARGIN_WIDTH{tracker_down_select}} & tracker_down)
                        | ({TRACKER_MARGIN_WIDTH{tracker_hold_select}} & tracker_base);
      slot_margin    <= ({SLOT_WIDTH{slot_up_select}} & slot_up)
                        | ({SLOT_WIDTH{slot_down_select}} & slot_down)
                        | ({SLOT_WIDTH{slot_hold_select}} & slot_margin);
    end
  end

  // PRIORITY
  assign quiet             = bist_busy || write_valid;
  assign operation_waiting = fill_ready || invalidate_request || scrub_ready;
  assign fill_take         = !quiet && fill_ready;
  assign invalidate_take   = !quiet && !fill_ready && invalidate_request;
  assign scrub_take        = !quiet && !fill_ready && !invalidate_request && scrub_ready;
  assign replay_take       = !quiet && !operation_waiting && replay_valid && request_ok;
  assign new_take          = !quiet && !operation_waiting && !replay_valid && new_valid && new_ok;
  assign any_take          = fill_take || invalidate_take || scrub_take || replay_take || new_take;

  // CANDIDATE
  // The operation and address registers load the highest-priority candidate
  // whether or not the reservation lets it issue, so the margins and the
  // take signals stay off the 8-bit address mux and the operation mux. A
  // candidate that is held back is ignored downstream, because issue_valid
  // and the SRAM enables still follow the take.
  assign candidate_present = operation_waiting || replay_valid || new_valid;
  assign candidate_load    = !quiet && candidate_present;

  always_comb begin
    candidate_op = '0;
    if (fill_ready) begin
      candidate_op = fill_op;
    end else if (invalidate_request) begin
      candidate_op.kind = KIND_INVALIDATE;
      candidate_op.flit = FLIT_WIDTH'(invalidate_page) << FLIT_PPN_LSB;
    end else if (scrub_ready) begin
      candidate_op = scrub_op;
    end else if (replay_valid) begin
      candidate_op.kind = KIND_REPLAY;
      candidate_op.slot = replay_slot;
      candidate_op.flit = replay_flit;
    end else begin
      candidate_op.kind = KIND_NEW;
      candidate_op.flit = new_flit;
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_read  <= 1'b0;
      sram_ce     <= '0;
      sram_we     <= '0;
    end else begin
      issue_valid <= any_take;
      if (bist_drive) begin
        issue_read <= (bist_ce != '0) && (bist_we == '0);
        sram_ce    <= bist_ce;
        sram_we    <= bist_we;
      end else if (write_valid) begin
        issue_read <= 1'b0;
        sram_ce    <= WAYS'(1) << write_way;
        sram_we    <= WAYS'(1) << write_way;
      end else begin
        issue_read <= any_take;
        sram_ce    <= {WAYS{any_take}};
        sram_we    <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      issue_op <= candidate_op;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_drive) begin
      sram_addr  <= bist_addr;
      sram_wdata <= bist_wdata;
    end else if (write_valid) begin
      sram_addr  <= write_set;
      sram_wdata <= write_data;
    end else if (candidate_load) begin
      sram_addr  <= flit_set(candidate_op.flit);
    end
  end

endmodule
