// Entry registers for the partition reset.
module ocu_part_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic rst_n_stage1;
  logic rst_n_stage2;

  always_ff @(posedge clk) begin
    rst_n_stage1 <= rst_n;
    rst_n_stage2 <= rst_n_stage1;
  end

  // Assert after the first register and release after the second, so the
  // outputs fall quiet one cycle sooner while release keeps both stages.
  assign reset = !(rst_n_stage1 && rst_n_stage2);

endmodule
