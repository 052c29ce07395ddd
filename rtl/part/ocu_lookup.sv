// Lookup datapath from the SRAM read to the registered hit and check result.
module ocu_lookup
  import ocu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Issue register
  input  logic                    issue_valid,
  input  pipe_op_t                issue_op,
  input  logic                    issue_read,

  // SRAM read data, one word per way
  input  logic [WAYS-1:0][WORD_WIDTH-1:0] sram_rdata,

  // Key table read
  output logic [KEYID_WIDTH-1:0]  key_index,
  input  logic [KEY_ENTRY_WIDTH-1:0] key_entry,

  // Raw read register, for MBIST
  output logic [WAYS-1:0][WORD_WIDTH-1:0] raw_word,

  // Corrected stage, for the decision precompare
  output logic                    correct_valid,
  output logic [PPN_WIDTH-1:0]    correct_page,
  output logic [SLOT_WIDTH-1:0]   correct_slot,

  // Check register
  output logic                    check_valid,
  output pipe_op_t                check_op,
  output logic                    check_hit,
  output logic [1:0]              check_hit_way,
  output logic [1:0]              check_reason,
  output logic                    check_free_valid,
  output logic [1:0]              check_free_way,
  output logic                    check_single_any,
  output logic                    check_double_any,
  output logic                    check_scrub_valid,
  output logic [1:0]              check_scrub_way,
  output logic [WORD_WIDTH-1:0]   check_scrub_word
);

  // ADDRESS STAGE
  logic     address_valid;
  logic     address_read;
  pipe_op_t address_op;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_read  <= 1'b0;
    end else begin
      address_valid <= issue_valid;
      address_read  <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      address_op <= issue_op;
    end
  end

  // RAW READ STAGE
  logic     raw_valid;
  pipe_op_t raw_op;

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= address_valid;
    end
  end

  // The macro output is only defined after a read, so the raw register
  // captures nothing in other cycles.
  always_ff @(posedge clk) begin
    if (address_read) begin
      raw_word <= sram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      raw_op <= address_op;
    end
  end

  assign key_index = raw_op.flit[FLIT_KEYID_LSB +: KEYID_WIDTH];

  // CORRECTION
  pipe_op_t                   correct_op;
  logic [6:0]                 syndrome [WAYS];
  logic [WORD_WIDTH-1:0]      correct_word [WAYS];
  logic [WAYS-1:0]            correct_single;
  logic [WAYS-1:0]            correct_double;
  logic [KEY_ENTRY_WIDTH-1:0] correct_key;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      syndrome[way] = secded_syndrome(raw_word[way]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      correct_op  <= raw_op;
      correct_key <= key_entry;
      for (int way = 0; way < WAYS; way++) begin
        correct_word[way]   <= secded_correct(raw_word[way], syndrome[way]);
        correct_single[way] <= secded_single(syndrome[way]);
        correct_double[way] <= secded_double(syndrome[way]);
      end
    end
  end

  // WAY COMPARE AND CHECK
  logic [TAG_WIDTH-1:0]    tag;
  logic [DOMAIN_WIDTH-1:0] domain;
  logic [KEYID_WIDTH-1:0]  keyid;
  logic                    write;
  logic                    key_table_fault;
  logic [WAYS-1:0]         way_match;
  logic [WAYS-1:0]         way_free;
  logic [1:0]              way_reason [WAYS];
  logic                    hit;
  logic [1:0]              hit_way;
  logic [1:0]              reason;
  logic                    free_valid;
  logic [1:0]              free_way;
  logic                    scrub_valid;
  logic [1:0]              scrub_way;
  logic [WORD_WIDTH-1:0]   scrub_word;

  assign correct_page = flit_ppn(correct_op.flit);
  assign correct_slot = correct_op.slot;
  assign tag    = correct_op.flit[FLIT_PPN_LSB + SET_WIDTH +: TAG_WIDTH];
  assign domain = correct_op.flit[FLIT_DOMAIN_LSB +: DOMAIN_WIDTH];
  assign keyid  = correct_op.flit[FLIT_KEYID_LSB +: KEYID_WIDTH];
  assign write  = correct_op.flit[FLIT_WRITE_BIT];

  assign key_table_fault = !correct_key[KEY_ENABLE_BIT]
                           || (correct_key[DOMAIN_WIDTH-1:0] != domain);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [1:0]              state;
      logic [DOMAIN_WIDTH-1:0] entry_domain;
      logic [KEYID_WIDTH-1:0]  entry_keyid;
      logic                    key_fault;
      logic                    domain_fault;
      state        = correct_word[way][WORD_STATE_LSB +: STATE_WIDTH];
      entry_domain = correct_word[way][WORD_DOMAIN_LSB +: DOMAIN_WIDTH];
      entry_keyid  = correct_word[way][WORD_KEYID_LSB +: KEYID_WIDTH];
      way_free[way]  = (state == STATE_INVALID) || correct_double[way];
      way_match[way] = !way_free[way]
                       && (correct_word[way][WORD_TAG_LSB +: TAG_WIDTH] == tag);
      key_fault    = (entry_keyid != keyid) || key_table_fault;
      domain_fault = (entry_domain != domain)
                     || (state == STATE_NO_ACCESS)
                     || ((state == STATE_READ_ONLY) && write);
      way_reason[way] = key_fault ? REASON_KEYID : (domain_fault ? REASON_DOMAIN : REASON_ALLOWED);
    end
  end

  // A page sits in one way at most, so the lowest match is the match.
  always_comb begin
    hit     = 1'b0;
    hit_way = '0;
    reason  = REASON_ALLOWED;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_match[way]) begin
        hit     = 1'b1;
        hit_way = 2'(way);
        reason  = way_reason[way];
      end
    end
  end

  always_comb begin
    free_valid = 1'b0;
    free_way   = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_free[way]) begin
        free_valid = 1'b1;
        free_way   = 2'(way);
      end
    end
  end

  // Scrub target: the lowest correctable way, else the lowest uncorrectable
  // way, which is cleared.
  always_comb begin
    scrub_valid = 1'b0;
    scrub_way   = '0;
    scrub_word  = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (correct_double[way]) begin
        scrub_valid = 1'b1;
        scrub_way   = 2'(way);
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (correct_single[way]) begin
        scrub_valid = 1'b1;
        scrub_way   = 2'(way);
        scrub_word  = correct_word[way];
      end
    end
  end

  // CHECK REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= correct_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (correct_valid) begin
      check_op          <= correct_op;
      check_hit         <= hit;
      check_hit_way     <= hit_way;
      check_reason      <= reason;
      check_free_valid  <= free_valid;
      check_free_way    <= free_way;
      check_single_any  <= |correct_single;
      check_double_any  <= |correct_double;
      check_scrub_valid <= scrub_valid;
      check_scrub_way   <= scrub_way;
      check_scrub_word  <= scrub_word;
    end
  end

endmodule
