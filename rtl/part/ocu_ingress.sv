// West port register, ingress buffer with bypass, and request credit return.
module ocu_ingress
  import ocu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  req_valid,
  input  logic [FLIT_WIDTH-1:0] req_flit,
  output logic                  req_credit,

  input  logic                  grant_initial,  // sweep after reset has ended

  output logic                  head_valid,
  output logic [FLIT_WIDTH-1:0] head_flit,
  input  logic                  head_take
);

  localparam int POINTER_WIDTH = $clog2(REQ_CREDITS);

  logic                     port_valid;
  logic [FLIT_WIDTH-1:0]    port_flit;
  logic [FLIT_WIDTH-1:0]    buffer [REQ_CREDITS];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     buffer_empty;
  logic                     push;
  logic                     pop;
  logic [3:0]               credit_owed;

  // WEST PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      port_flit <= req_flit;
    end
  end

  // BUFFER WITH BYPASS
  assign buffer_empty = (count == '0);
  assign head_valid   = buffer_empty ? port_valid : 1'b1;
  assign head_flit    = buffer_empty ? port_flit : buffer[read_pointer];
  assign push         = port_valid && !(buffer_empty && head_take);
  assign pop          = head_take && !buffer_empty;

  // Every port flit is written at the write pointer, and only a push moves
  // the pointer. This keeps the late issue decision off the 128-bit enable.
  always_ff @(posedge clk) begin
    if (port_valid) begin
      buffer[write_pointer] <= port_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_owed <= '0;
      req_credit  <= 1'b0;
    end else begin
      credit_owed <= credit_owed
                     + (grant_initial ? 4'(REQ_CREDITS) : 4'd0)
                     + 4'(head_take)
                     - 4'(credit_owed != 4'd0);
      req_credit  <= (credit_owed != 4'd0);
    end
  end

endmodule
