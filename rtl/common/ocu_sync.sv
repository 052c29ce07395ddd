// Two-flop synchronizer with a synchronous clear.
module ocu_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage1;  // metastable stage, kept out of scan chains
  logic sync_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= data_in;
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule
