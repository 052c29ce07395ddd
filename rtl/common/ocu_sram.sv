// One cache way: the 256x64 macro with its scan observation register and read bypass.
module ocu_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic [63:0] observe_next;
  logic [63:0] observe;  // scan-visible copy of the macro inputs

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // INPUT COMPACTION
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      observe_next[i] = wdata[i] ^ addr[i % 8];
    end
    observe_next[0] = observe_next[0] ^ we;
    observe_next[1] = observe_next[1] ^ ce;
  end

  always_ff @(posedge clk) begin
    if (test_mode) begin
      observe <= observe_next;
    end
  end

  // READ BYPASS
  assign rdata = test_mode ? observe : macro_rdata;

endmodule
