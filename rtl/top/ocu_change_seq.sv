// Ownership-change sequencer: block, collect acknowledges, wait for stale walks, hold, release.
module ocu_change_seq
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ctrl_start,
  input  logic                  ctrl_release,
  input  logic [PPN_WIDTH-1:0]  page,
  output logic                  busy,
  output logic                  held,

  input  logic [PARTITIONS-1:0] chg_ack,
  input  logic                  stale_pending,

  output logic                  change_active,
  output logic [PPN_WIDTH-1:0]  change_ppn,
  output logic                  chg_valid,
  output logic                  chg_release
);

  typedef enum logic [1:0] {
    IDLE,
    BLOCK,
    DRAIN,
    HOLD
  } state_t;

  state_t                state;
  logic [PARTITIONS-1:0] ack_seen;

  assign busy = (state != IDLE);
  assign held = (state == HOLD);

  // SEQUENCE
  // DRAIN is entered one cycle after the last acknowledge, so that a fill
  // request sent together with that acknowledge has reached the arbiter and
  // been marked stale before stale_pending is judged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      ack_seen      <= '0;
      change_active <= 1'b0;
      chg_valid     <= 1'b0;
      chg_release   <= 1'b0;
    end else begin
      chg_valid   <= 1'b0;
      chg_release <= 1'b0;
      case (state)
        IDLE: begin
          if (ctrl_start) begin
            state         <= BLOCK;
            ack_seen      <= '0;
            change_active <= 1'b1;
            chg_valid     <= 1'b1;
          end
        end
        BLOCK: begin
          ack_seen <= ack_seen | chg_ack;
          if (ack_seen == '1) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!stale_pending) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (stale_pending) begin
            state <= DRAIN;
          end else if (ctrl_release) begin
            state         <= IDLE;
            change_active <= 1'b0;
            chg_valid     <= 1'b1;
            chg_release   <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CHANGE PAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_ppn <= '0;
    end else if ((state == IDLE) && ctrl_start) begin
      change_ppn <= page;
    end
  end

endmodule
