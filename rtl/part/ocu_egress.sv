// East port: checked flit register, flush register and the east input registers.
module ocu_egress
  import ocu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  // Decision register
  input  logic                           east_valid,
  input  logic [FLIT_WIDTH-1:0]          east_flit,
  input  logic [VERDICT_WIDTH-1:0]       east_verdict,

  input  logic                           flush_send,
  input  logic [PPN_WIDTH-1:0]           flush_page,

  // East port
  output logic                           chk_valid,
  output logic [FLIT_WIDTH-1:0]          chk_flit,
  output logic [VERDICT_WIDTH-1:0]       chk_verdict,
  input  logic                           chk_credit,
  input  logic                           chk_cpl_valid,
  input  logic [TRACKER_INDEX_WIDTH-1:0] chk_cpl_index,
  output logic                           flush_valid,
  output logic [PPN_WIDTH-1:0]           flush_ppn,
  input  logic                           flush_ack,

  // Registered inputs
  output logic                           credit_return,
  output logic                           complete_valid,
  output logic [TRACKER_INDEX_WIDTH-1:0] complete_index,
  output logic                           flush_done
);

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      chk_valid   <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      chk_valid   <= east_valid;
      flush_valid <= flush_send;
    end
  end

  always_ff @(posedge clk) begin
    if (east_valid) begin
      chk_flit    <= east_flit;
      chk_verdict <= east_verdict;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_send) begin
      flush_ppn <= flush_page;
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return  <= 1'b0;
      complete_valid <= 1'b0;
      flush_done     <= 1'b0;
    end else begin
      credit_return  <= chk_credit;
      complete_valid <= chk_cpl_valid;
      flush_done     <= flush_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (chk_cpl_valid) begin
      complete_index <= chk_cpl_index;
    end
  end

endmodule
