package ocu_ref_pkg;

  // SIZES
  localparam int REQ_CREDITS = 8;
  localparam int CHK_CREDITS = 16;
  localparam int MISS_SLOTS = 14;
  localparam int FILL_REQ_CREDITS = 2;
  localparam int FILL_RSP_CREDITS = 2;
  localparam int VIO_CREDITS = 1;
  localparam int VIO_QUEUE = 4;
  localparam int TRACKER_ENTRIES = 40;  // the partition's default, change with it
  localparam int HIT_LATENCY = 7;
  localparam int SWEEP_CYCLES = 256;
  localparam int MBIST_MIN_CYCLES = 2816;
  localparam int MBIST_MAX_CYCLES = 2880;
  localparam int RESET_CYCLES = 48;

  // VERDICT REASONS
  localparam logic [1:0] ALLOWED = 2'd0;
  localparam logic [1:0] DENY_DOMAIN = 2'd1;
  localparam logic [1:0] DENY_KEY = 2'd2;
  localparam logic [1:0] DENY_ECC = 2'd3;

  // ENTRY STATES
  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_RW = 2'b01;
  localparam logic [1:0] STATE_RO = 2'b10;
  localparam logic [1:0] STATE_NONE = 2'b11;

  typedef struct packed {
    logic [1:0] state;
    logic [5:0] keyid;
    logic [3:0] domain;
    logic [31:0] tag;
  } entry_t;

  // FLIT FIELDS
  function automatic logic [39:0] flit_ppn(logic [127:0] flit);
    return flit[51:12];
  endfunction

  function automatic logic [3:0] flit_domain(logic [127:0] flit);
    return flit[55:52];
  endfunction

  function automatic logic [5:0] flit_keyid(logic [127:0] flit);
    return flit[61:56];
  endfunction

  function automatic logic flit_write(logic [127:0] flit);
    return flit[62];
  endfunction

  // The sequence number rides in the carried payload so that every flit is unique.
  function automatic int unsigned flit_sequence(logic [127:0] flit);
    return flit[124:93];
  endfunction

  function automatic logic [127:0] make_flit(logic [39:0] ppn, logic [3:0] domain, logic [5:0] keyid,
                                              logic write, logic [11:0] offset);
    logic [127:0] flit;
    flit = '0;
    flit[51:0] = {ppn, offset};
    flit[55:52] = domain;
    flit[61:56] = keyid;
    flit[62] = write;
    return flit;
  endfunction

  function automatic logic [39:0] make_page(logic [31:0] tag, logic [7:0] set);
    return {tag, set};
  endfunction

  // SEC-DED (64,57)
  function automatic logic [5:0] hamming_checks(logic [56:0] data);
    logic [5:0] checks;
    int k;
    checks = '0;
    k = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[k])
          checks ^= 6'(position);
        k++;
      end
    end
    return checks;
  endfunction

  function automatic logic [63:0] secded_encode(logic [56:0] data);
    logic [63:0] word;
    word[56:0] = data;
    word[62:57] = hamming_checks(data);
    word[63] = ^{data, word[62:57]};
    return word;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_status(logic [63:0] word);
    logic [5:0] syndrome;
    syndrome = hamming_checks(word[56:0]) ^ word[62:57];
    if (^word)
      return 1;
    if (syndrome != 0)
      return 2;
    return 0;
  endfunction

  function automatic logic [63:0] secded_correct(logic [63:0] word);
    logic [5:0] syndrome;
    int k;
    syndrome = hamming_checks(word[56:0]) ^ word[62:57];
    if (!(^word))
      return word;
    if (syndrome == 0) begin
      word[63] = !word[63];
      return word;
    end
    if ((syndrome & (syndrome - 1)) == 0) begin
      for (int i = 0; i < 6; i++)
        if (syndrome == 6'(1 << i))
          word[57 + i] = !word[57 + i];
      return word;
    end
    k = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (position == int'(syndrome))
          word[k] = !word[k];
        k++;
      end
    end
    return word;
  endfunction

  // In test mode a way reads its observation register, which holds the XOR compaction of the SRAM
  // inputs: write data, the address repeated over the word, enable at bit 1 and write enable at bit 0.
  function automatic logic [63:0] observed_word(logic [63:0] wdata, logic [7:0] addr, logic write,
                                                logic enable);
    logic [63:0] word;
    word = wdata ^ {8{addr}};
    word[0] = word[0] ^ write;
    word[1] = word[1] ^ enable;
    return word;
  endfunction

  function automatic logic [63:0] entry_word(entry_t entry);
    return secded_encode({13'b0, entry});
  endfunction

  function automatic entry_t word_entry(logic [63:0] word);
    return entry_t'(word[43:0]);
  endfunction

  // CHECK RULE
  function automatic logic [1:0] check_reason(entry_t entry, logic [4:0] key_entry, logic [127:0] flit);
    if (entry.keyid != flit_keyid(flit) || !key_entry[4] || key_entry[3:0] != flit_domain(flit))
      return DENY_KEY;
    if (entry.domain != flit_domain(flit) || entry.state == STATE_NONE)
      return DENY_DOMAIN;
    if (entry.state == STATE_RO && flit_write(flit))
      return DENY_DOMAIN;
    return ALLOWED;
  endfunction

  // RANDOM NUMBERS
  class ocu_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + next() % (high - low + 1);
    endfunction
  endclass

  // OWNERSHIP TABLE
  class ocu_owner_table;
    entry_t entries[logic [39:0]];
    int unsigned seed;

    function new(int unsigned seed);
      this.seed = seed;
    endfunction

    function void set(logic [39:0] ppn, logic [3:0] domain, logic [5:0] keyid, logic [1:0] state);
      entry_t entry;
      entry.tag = ppn[39:8];
      entry.domain = domain;
      entry.keyid = keyid;
      entry.state = state;
      entries[ppn] = entry;
    endfunction

    // Pages never set get a fixed entry from a hash, and the walker never returns state 00.
    function entry_t lookup(logic [39:0] ppn);
      entry_t entry;
      logic [31:0] hash;
      if (entries.exists(ppn))
        return entries[ppn];
      hash = ppn[31:0] ^ {24'b0, ppn[39:32]} ^ seed;
      hash = hash * 32'h2545_F491;
      hash = hash ^ (hash >> 15);
      entry.tag = ppn[39:8];
      entry.domain = hash[3:0];
      entry.keyid = hash[9:4];
      entry.state = (hash[12:11] == 2'b00) ? STATE_NONE : (hash[12:11] == 2'b01) ? STATE_RO : STATE_RW;
      return entry;
    endfunction
  endclass

endpackage
