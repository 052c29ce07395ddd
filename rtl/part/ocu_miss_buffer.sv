// Miss buffer: waiting flits, page CAM, slot states, replay pick and fill requests.
module ocu_miss_buffer
  import ocu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Page CAM and age row for the decision precompare
  input  logic [PPN_WIDTH-1:0]   compare_page,
  output logic [MISS_SLOTS-1:0]  compare_match,
  input  logic [SLOT_WIDTH-1:0]  older_slot,
  output logic [MISS_SLOTS-1:0]  older_row,

  // Slot state
  output logic [MISS_SLOTS-1:0]  slot_live,
  output logic [MISS_SLOTS-1:0]  slot_wait,
  output logic [MISS_SLOTS-1:0]  slot_blocked,
  output logic [MISS_SLOTS-1:0]  free_onehot,

  // Decision write
  input  logic                   slot_we,
  input  logic [MISS_SLOTS-1:0]  slot_select,
  input  logic [2:0]             slot_state,
  input  logic                   slot_claim,
  input  logic                   slot_fill,
  input  logic [FLIT_WIDTH-1:0]  slot_flit,

  // Fill outcome for every slot of its page
  input  logic                   trigger_valid,
  input  logic [1:0]             trigger_kind,
  input  logic [MISS_SLOTS-1:0]  trigger_match,

  input  logic                   release_event,

  // Replay candidate
  output logic                   replay_valid,
  output logic [SLOT_WIDTH-1:0]  replay_slot,
  output logic [FLIT_WIDTH-1:0]  replay_flit,
  input  logic                   replay_take,

  // Fill request port
  output logic                   fill_req_valid,
  output logic [PPN_WIDTH-1:0]   fill_req_ppn,
  output logic [SLOT_WIDTH-1:0]  fill_req_slot,
  input  logic                   fill_req_credit,

  // Page of a slot, for the fill response queue
  input  logic [SLOT_WIDTH-1:0]  lookup_slot,
  output logic [PPN_WIDTH-1:0]   lookup_page,

  // Active change
  input  logic [PPN_WIDTH-1:0]   change_page,
  output logic                   fill_unsent_for_change
);

  logic [2:0]            state [MISS_SLOTS];
  logic [2:0]            state_next [MISS_SLOTS];
  logic [FLIT_WIDTH-1:0] flit [MISS_SLOTS];
  logic [MISS_SLOTS-1:0] older [MISS_SLOTS];  // older[i][j]: slot j entered before slot i
  logic [MISS_SLOTS-1:0] fill_pending;
  logic [MISS_SLOTS-1:0] slot_ready;
  logic [MISS_SLOTS-1:0] slot_page_change;
  logic [MISS_SLOTS-1:0] replay_onehot;  // candidate slot, one-hot

  // STATE VECTORS
  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      slot_live[i]    = (state[i] != SLOT_FREE);
      slot_wait[i]    = (state[i] == SLOT_WAIT);
      slot_blocked[i] = (state[i] == SLOT_BLOCKED);
      slot_ready[i]   = (state[i] == SLOT_READY);
    end
  end

  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      free_onehot[i] = !slot_live[i] && ((slot_live | ({MISS_SLOTS{1'b1}} << i)) == '1);
    end
  end

  // PAGE CAM
  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      compare_match[i] = (flit_ppn(flit[i]) == compare_page);
    end
  end

  assign older_row   = older[older_slot];
  assign lookup_page = flit_ppn(flit[lookup_slot]);

  // SLOT STATE UPDATE
  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      state_next[i] = state[i];
      if (slot_we && slot_select[i]) begin
        state_next[i] = slot_state;
      end else if (replay_take && replay_onehot[i]) begin
        state_next[i] = SLOT_INFLIGHT;
      end else if (trigger_valid && trigger_match[i]) begin
        if ((trigger_kind == TRIGGER_WRITTEN) && (slot_wait[i] || slot_blocked[i])) begin
          state_next[i] = SLOT_READY;
        end else if ((trigger_kind == TRIGGER_DROPPED) && slot_wait[i]) begin
          state_next[i] = SLOT_READY;
        end else if ((trigger_kind == TRIGGER_DROPPED_BLOCKED) && slot_wait[i]) begin
          state_next[i] = SLOT_BLOCKED;
        end
      end
      // A release also frees a slot that the same cycle's decision blocked
      // against the old change register.
      if (release_event && (state_next[i] == SLOT_BLOCKED)) begin
        state_next[i] = SLOT_READY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < MISS_SLOTS; i++) begin
        state[i] <= SLOT_FREE;
      end
    end else begin
      for (int i = 0; i < MISS_SLOTS; i++) begin
        state[i] <= state_next[i];
      end
    end
  end

  // FLITS AND AGE
  // Every new request writes its flit and age into the lowest free slot
  // before its outcome is known. A slot that stays free is never read, so
  // the late decision only reaches the state bits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (slot_claim && free_onehot[i]) begin
        flit[i] <= slot_flit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < MISS_SLOTS; i++) begin
        older[i] <= '0;
      end
    end else if (slot_claim) begin
      for (int i = 0; i < MISS_SLOTS; i++) begin
        if (free_onehot[i]) begin
          older[i] <= slot_live;
        end else begin
          older[i] <= older[i] & ~free_onehot;
        end
      end
    end
  end

  // REPLAY CANDIDATE
  // The current candidate is left out of the next pick, so a slot taken in
  // this cycle is never offered twice.
  logic [MISS_SLOTS-1:0] eligible;
  logic [MISS_SLOTS-1:0] oldest;
  logic                  candidate_valid;
  logic [SLOT_WIDTH-1:0] candidate_slot;

  always_comb begin
    eligible = slot_ready & ~replay_onehot;
    for (int i = 0; i < MISS_SLOTS; i++) begin
      oldest[i] = eligible[i] && ((eligible & older[i]) == '0);
    end
    candidate_valid = (oldest != '0);
    candidate_slot  = '0;
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (oldest[i]) begin
        candidate_slot = candidate_slot | SLOT_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid  <= 1'b0;
      replay_onehot <= '0;
    end else begin
      replay_valid  <= candidate_valid;
      replay_onehot <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      replay_slot <= candidate_slot;
    end
  end

  // The flit is selected by the registered pick, not by the pick logic,
  // to keep the age compare out of the 128-bit mux. A READY slot's flit
  // cannot change until its replay is taken.
  always_comb begin
    replay_flit = '0;
    for (int i = 0; i < MISS_SLOTS; i++) begin
      replay_flit = replay_flit | (flit[i] & {FLIT_WIDTH{replay_onehot[i]}});
    end
  end

  // FILL REQUESTS
  // The oldest pending slot goes first. New misses take the lowest free slot,
  // so a lowest-slot pick would pass over a high slot for as long as misses
  // keep arriving.
  logic                  credit_in;
  logic [1:0]            fill_credits;
  logic                  send;
  logic [MISS_SLOTS-1:0] send_onehot;
  logic [SLOT_WIDTH-1:0] send_slot;
  logic [PPN_WIDTH-1:0]  send_ppn;

  always_comb begin
    send_slot = '0;
    send_ppn  = '0;
    for (int i = 0; i < MISS_SLOTS; i++) begin
      send_onehot[i] = fill_pending[i] && ((fill_pending & older[i]) == '0);
      send_slot      = send_slot | ({SLOT_WIDTH{send_onehot[i]}} & SLOT_WIDTH'(i));
      send_ppn       = send_ppn | ({PPN_WIDTH{send_onehot[i]}} & flit_ppn(flit[i]));
    end
  end

  assign send = (fill_pending != '0) && (fill_credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in      <= 1'b0;
      fill_credits   <= 2'(FILL_REQ_CREDITS);
      fill_req_valid <= 1'b0;
      fill_pending   <= '0;
    end else begin
      credit_in      <= fill_req_credit;
      fill_credits   <= fill_credits - 2'(send) + 2'(credit_in);
      fill_req_valid <= send;
      for (int i = 0; i < MISS_SLOTS; i++) begin
        if (slot_we && slot_select[i]) begin
          fill_pending[i] <= slot_fill;
        end else if (send && send_onehot[i]) begin
          fill_pending[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      fill_req_ppn  <= send_ppn;
      fill_req_slot <= send_slot;
    end
  end

  // UNSENT FILLS OF THE CHANGE PAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      slot_page_change[i] <= (flit_ppn(flit[i]) == change_page);
    end
  end

  assign fill_unsent_for_change = ((slot_page_change & fill_pending) != '0);

endmodule
