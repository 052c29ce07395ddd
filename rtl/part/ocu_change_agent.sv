// Change agent: change register, drain, flush, invalidate and acknowledge.
module ocu_change_agent
  import ocu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // North port
  input  logic                 chg_valid,
  input  logic                 chg_release,
  input  logic [PPN_WIDTH-1:0] chg_ppn,
  output logic                 chg_ack,

  // Change register and its value after this edge
  output logic [PPN_WIDTH-1:0] change_page,
  output logic                 change_next_active,
  output logic [PPN_WIDTH-1:0] change_next_page,
  output logic                 block_event,
  output logic [PPN_WIDTH-1:0] block_page,
  output logic                 release_event,

  input  logic                 tracker_busy,
  input  logic                 fill_unsent,

  // Flush
  output logic                 flush_send,
  input  logic                 flush_ack,

  // Invalidate operation
  output logic                 invalidate_request,
  input  logic                 invalidate_take,
  input  logic                 invalidate_retry,
  input  logic                 invalidate_written,
  input  logic                 invalidate_clean
);

  typedef enum logic [3:0] {
    AGENT_IDLE,
    AGENT_SETTLE,
    AGENT_DRAIN,
    AGENT_FLUSH,
    AGENT_FLUSH_WAIT,
    AGENT_INVALIDATE,
    AGENT_INVALIDATE_WAIT,
    AGENT_WRITE_WAIT,
    AGENT_WRITE_LAND,
    AGENT_FILL_WAIT,
    AGENT_HELD
  } agent_state_t;

  agent_state_t         state;
  agent_state_t         state_next;
  logic                 command_valid;
  logic                 command_release;
  logic [PPN_WIDTH-1:0] command_ppn;
  logic                 change_active;

  // NORTH PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= chg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chg_valid) begin
      command_release <= chg_release;
      command_ppn     <= chg_ppn;
    end
  end

  assign block_event   = command_valid && !command_release;
  assign release_event = command_valid && command_release;
  assign block_page    = command_ppn;

  // CHANGE REGISTER
  assign change_next_active = block_event || (change_active && !release_event);
  assign change_next_page   = block_event ? command_ppn : change_page;

  always_ff @(posedge clk) begin
    if (reset) begin
      change_active <= 1'b0;
    end else begin
      change_active <= change_next_active;
    end
  end

  always_ff @(posedge clk) begin
    if (block_event) begin
      change_page <= command_ppn;
    end
  end

  // SEQUENCE
  // SETTLE gives the registered tracker compare one cycle to see the new page.
  always_comb begin
    state_next = state;
    case (state)
      AGENT_SETTLE:          state_next = AGENT_DRAIN;
      AGENT_DRAIN:           if (!tracker_busy) state_next = AGENT_FLUSH;
      AGENT_FLUSH:           state_next = AGENT_FLUSH_WAIT;
      AGENT_FLUSH_WAIT:      if (flush_ack) state_next = AGENT_INVALIDATE;
      AGENT_INVALIDATE:      if (invalidate_take) state_next = AGENT_INVALIDATE_WAIT;
      AGENT_INVALIDATE_WAIT: begin
        if (invalidate_retry) begin
          state_next = AGENT_INVALIDATE;
        end else if (invalidate_written) begin
          state_next = AGENT_WRITE_WAIT;
        end else if (invalidate_clean) begin
          state_next = AGENT_FILL_WAIT;
        end
      end
      AGENT_WRITE_WAIT:      state_next = AGENT_WRITE_LAND;
      AGENT_WRITE_LAND:      state_next = AGENT_FILL_WAIT;
      AGENT_FILL_WAIT:       if (!fill_unsent) state_next = AGENT_HELD;
      default:               state_next = state;
    endcase
    if (block_event) begin
      state_next = AGENT_SETTLE;
    end else if (release_event) begin
      state_next = AGENT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state   <= AGENT_IDLE;
      chg_ack <= 1'b0;
    end else begin
      state   <= state_next;
      chg_ack <= (state == AGENT_FILL_WAIT) && (state_next == AGENT_HELD);
    end
  end

  assign flush_send         = (state == AGENT_FLUSH) && !release_event && !block_event;
  assign invalidate_request = (state == AGENT_INVALIDATE);

endmodule
