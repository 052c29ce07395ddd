// In-flight tracker: pages of allowed requests between decision and completion.
module ocu_tracker
  import ocu_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                           clk,
  input  logic                           reset,

  output logic [TRACKER_INDEX_WIDTH-1:0] free_index,

  input  logic                           claim,
  input  logic                           allocate,
  input  logic [PPN_WIDTH-1:0]           allocate_page,

  input  logic                           complete_valid,
  input  logic [TRACKER_INDEX_WIDTH-1:0] complete_index,
  output logic                           freed,

  input  logic [PPN_WIDTH-1:0]           change_page,
  output logic                           change_busy
);

  logic [TRACKER_ENTRIES-1:0] valid;
  logic [TRACKER_ENTRIES-1:0] free_onehot;
  logic [TRACKER_ENTRIES-1:0] complete_onehot;
  logic [TRACKER_ENTRIES-1:0] change_match;
  logic [PPN_WIDTH-1:0]       page [TRACKER_ENTRIES];

  // LOWEST FREE ENTRY
  // The index is encoded from the one-hot with OR trees to keep the
  // decision path shallow.
  always_comb begin
    free_onehot = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      free_onehot[i] = !valid[i] && ((valid | ({TRACKER_ENTRIES{1'b1}} << i)) == '1);
    end
  end

  always_comb begin
    free_index = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      free_index = free_index | ({TRACKER_INDEX_WIDTH{free_onehot[i]}} & TRACKER_INDEX_WIDTH'(i));
    end
  end

  // ALLOCATE AND COMPLETE
  always_comb begin
    complete_onehot = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      complete_onehot[i] = complete_valid && (complete_index == TRACKER_INDEX_WIDTH'(i));
    end
  end

  assign freed = ((complete_onehot & valid) != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~complete_onehot) | (free_onehot & {TRACKER_ENTRIES{allocate}});
    end
  end

  // Every request writes its page into the lowest free entry ahead of the
  // decision. Only the valid bit waits for the allocation.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (claim && free_onehot[i]) begin
        page[i] <= allocate_page;
      end
    end
  end

  // CHANGE PAGE COMPARE
  // Registered, so a new allocation shows up in change_busy one cycle late.
  // The change agent allows for that cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      change_match[i] <= (page[i] == change_page);
    end
  end

  assign change_busy = ((change_match & valid) != '0);

endmodule
