// Shift and capture group clocks from the test clock, and the functional clock selects.
module ocu_clkgen (
  input  logic       clk_core,
  input  logic       clk_fab,
  input  logic       clk_test,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_group,   // core clock in func, group clock g in test modes
  output logic       clk_fabric   // fabric clock in func, group clock 0 in test modes
);

  logic [3:0] phase;           // one-hot, not scanned
  logic       frame_scan_en;   // scan_en as sampled at the last wrap
  logic       dead_frame;
  logic       frame_steady;
  logic [3:0] gate_open;
  logic [3:0] group_clock;

  // FRAME COUNTER
  // The counter and the frame state are cleared while test_mode is low, and
  // the first frame after test_mode rises is dead, so the clock selects
  // settle before any group pulses.
  always_ff @(posedge clk_test) begin
    if (!test_mode) begin
      phase         <= 4'b0001;
      frame_scan_en <= scan_en;
      dead_frame    <= 1'b1;
    end else begin
      phase <= {phase[2:0], phase[3]};
      if (phase[3]) begin
        frame_scan_en <= scan_en;
        dead_frame    <= (scan_en != frame_scan_en);
      end
    end
  end

  // GATE ENABLES
  // A gate enabled in phase g pulses at the next test clock edge, so group g
  // rises at the edge that enters phase g+1 and group 3 at the wrap. The
  // gates also close as soon as scan_en differs from the sampled value, so
  // that no group is clocked between a scan_en change and the end of the
  // dead frame that follows it.
  assign frame_steady = test_mode && !dead_frame && (scan_en == frame_scan_en);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      gate_open[g] = frame_steady && (frame_scan_en ? phase[g] : phase[0]);
    end
  end

  // GROUP GATES
  // Test enables are tied low, because scan_en must not open all four groups
  // together in shift.
  ocu_clk_gate u_gate0 (
    .clk         (clk_test),
    .enable      (gate_open[0]),
    .test_enable (1'b0),
    .gated_clk   (group_clock[0])
  );

  ocu_clk_gate u_gate1 (
    .clk         (clk_test),
    .enable      (gate_open[1]),
    .test_enable (1'b0),
    .gated_clk   (group_clock[1])
  );

  ocu_clk_gate u_gate2 (
    .clk         (clk_test),
    .enable      (gate_open[2]),
    .test_enable (1'b0),
    .gated_clk   (group_clock[2])
  );

  ocu_clk_gate u_gate3 (
    .clk         (clk_test),
    .enable      (gate_open[3]),
    .test_enable (1'b0),
    .gated_clk   (group_clock[3])
  );

  // CLOCK SELECTS
  ocu_clk_mux u_mux0 (
    .clk0    (clk_core),
    .clk1    (group_clock[0]),
    .select  (test_mode),
    .clk_out (clk_group[0])
  );

  ocu_clk_mux u_mux1 (
    .clk0    (clk_core),
    .clk1    (group_clock[1]),
    .select  (test_mode),
    .clk_out (clk_group[1])
  );

  ocu_clk_mux u_mux2 (
    .clk0    (clk_core),
    .clk1    (group_clock[2]),
    .select  (test_mode),
    .clk_out (clk_group[2])
  );

  ocu_clk_mux u_mux3 (
    .clk0    (clk_core),
    .clk1    (group_clock[3]),
    .select  (test_mode),
    .clk_out (clk_group[3])
  );

  ocu_clk_mux u_mux4 (
    .clk0    (clk_fab),
    .clk1    (group_clock[0]),
    .select  (test_mode),
    .clk_out (clk_fabric)
  );

endmodule
