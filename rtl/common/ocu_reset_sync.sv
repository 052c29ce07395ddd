// Reset synchronizer with asynchronous assertion and synchronous release.
module ocu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic sync_stage1;  // kept out of scan chains
  logic sync_stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n = sync_stage2;

endmodule
