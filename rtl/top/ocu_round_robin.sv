// Round-robin grant over a request vector, with the pointer kept as a mask.
module ocu_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask;  // requesters above the last grant
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] mask_next;

  function automatic logic [WIDTH-1:0] lowest_one(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      result[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] above_one(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      result[i] = seen;
      seen = seen || bits[i];
    end
    return result;
  endfunction

  // GRANT
  assign masked_request = request & mask;
  assign masked_grant   = lowest_one(masked_request);
  assign plain_grant    = lowest_one(request);
  assign grant          = (masked_request != '0) ? masked_grant : plain_grant;

  // POINTER
  assign mask_next = above_one(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (advance && (request != '0)) begin
      mask <= mask_next;
    end
  end

endmodule
