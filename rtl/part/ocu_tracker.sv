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

  localparam int GROUP_SIZE = 5;
  localparam int GROUPS     = (TRACKER_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED     = GROUPS * GROUP_SIZE;

  logic [TRACKER_ENTRIES-1:0] valid;
  logic [TRACKER_ENTRIES-1:0] candidate;  // lowest free entry, one-hot
  logic [TRACKER_ENTRIES-1:0] complete_onehot;
  logic [TRACKER_ENTRIES-1:0] released;
  logic [TRACKER_ENTRIES-1:0] first_free;
  logic [TRACKER_ENTRIES-1:0] second_free;
  logic [TRACKER_ENTRIES-1:0] change_match;
  logic [PPN_WIDTH-1:0]       page [TRACKER_ENTRIES];

  // Lowest clear bit in two levels: a find-first over the groups that have
  // a clear bit, then a find-first inside each group.
  function automatic logic [TRACKER_ENTRIES-1:0] lowest_clear(input logic [TRACKER_ENTRIES-1:0] used);
    logic [PADDED-1:0]          open;
    logic [GROUPS-1:0]          group_open;
    logic [GROUPS-1:0]          group_first;
    logic [PADDED-1:0]          inside_first;
    logic                       seen;
    logic [TRACKER_ENTRIES-1:0] result;
    open = '0;
    open[TRACKER_ENTRIES-1:0] = ~used;
    for (int g = 0; g < GROUPS; g++) begin
      group_open[g] = (open[g*GROUP_SIZE +: GROUP_SIZE] != '0);
    end
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_open[g] && !seen;
      seen = seen || group_open[g];
    end
    for (int g = 0; g < GROUPS; g++) begin
      seen = 1'b0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        inside_first[g*GROUP_SIZE + k] = open[g*GROUP_SIZE + k] && !seen;
        seen = seen || open[g*GROUP_SIZE + k];
      end
    end
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      result[i] = group_first[i / GROUP_SIZE] && inside_first[i];
    end
    return result;
  endfunction

  // COMPLETE
  always_comb begin
    complete_onehot = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      complete_onehot[i] = complete_valid && (complete_index == TRACKER_INDEX_WIDTH'(i));
    end
  end

  assign freed    = ((complete_onehot & valid) != '0);
  assign released = valid & ~complete_onehot;

  // LOWEST FREE ENTRY
  // The candidate for the next decision is found a cycle ahead from the
  // registered state, once as if this cycle allocates and once as if it
  // does not. The late allocate then only selects between the two.
  assign first_free  = lowest_clear(released);
  assign second_free = lowest_clear(released | candidate);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid     <= '0;
      candidate <= TRACKER_ENTRIES'(1);
    end else begin
      valid     <= released | (candidate & {TRACKER_ENTRIES{allocate}});
      candidate <= allocate ? second_free : first_free;
    end
  end

  always_comb begin
    free_index = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      free_index = free_index | ({TRACKER_INDEX_WIDTH{candidate[i]}} & TRACKER_INDEX_WIDTH'(i));
    end
  end

  // PAGES
  // Every request writes its page into the candidate entry ahead of the
  // decision. Only the valid bit waits for the allocation.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (claim && candidate[i]) begin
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
