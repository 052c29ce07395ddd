// Violation report queue toward the top's log.
module ocu_report_queue
  import ocu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    push,
  input  logic [RECORD_WIDTH-1:0] push_record,

  output logic                    vio_valid,
  output logic [RECORD_WIDTH-1:0] vio_record,
  input  logic                    vio_credit,
  output logic                    vio_drop
);

  localparam int POINTER_WIDTH = $clog2(REPORT_QUEUE_DEPTH);

  logic [RECORD_WIDTH-1:0]  queue [REPORT_QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     full;
  logic                     accept;
  logic                     send;
  logic                     credit_in;
  logic                     credit;

  assign full   = (count == (POINTER_WIDTH + 1)'(REPORT_QUEUE_DEPTH));
  assign accept = push && !full;
  assign send   = (count != '0) && credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      credit_in     <= 1'b0;
      credit        <= 1'b1;
      vio_valid     <= 1'b0;
      vio_drop      <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count     <= count + (POINTER_WIDTH + 1)'(accept) - (POINTER_WIDTH + 1)'(send);
      credit_in <= vio_credit;
      credit    <= (credit && !send) || credit_in;
      vio_valid <= send;
      vio_drop  <= push && full;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue[write_pointer] <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      vio_record <= queue[read_pointer];
    end
  end

endmodule
