`timescale 1ns/1ps

module ocu_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic        sync_stage1;
  logic        sync_stage2;
  logic        held;                            // first flop kept its old value at the last edge
  int unsigned late_pct;
  int unsigned rng_state;

  function automatic int unsigned draw();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state % 100;
  endfunction

  // Each instance draws from its own sequence, seeded by +seed and its hierarchical name.
  initial begin
    string name;
    int unsigned seed;
    late_pct = 0;
    seed = 1;
    void'($value$plusargs("late=%d", late_pct));
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    rng_state = seed * 32'h9E37_79B9;
    for (int i = 0; i < name.len(); i++)
      rng_state = rng_state * 31 + int'(name[i]);
    if (rng_state == 0)
      rng_state = 1;
    held = 1'b0;
  end

  // LATE RESOLUTION
  // A change of the input is taken one edge late with a chance of late_pct percent, never twice
  // in a row, so that a level held for two cycles always passes.
  always @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
      held <= 1'b0;
    end else begin
      if (data_in != sync_stage1 && !held && late_pct != 0 && draw() < late_pct) begin
        held <= 1'b1;
      end else begin
        sync_stage1 <= data_in;
        held <= 1'b0;
      end
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule
