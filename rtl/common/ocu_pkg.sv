// Field layouts, sizes and the SEC-DED code shared by the partition and the top.
package ocu_pkg;

  // Both levels share this package, and each leaves some fields unused.
  /* verilator lint_off UNUSEDPARAM */

  // ADDRESSES AND PAGES
  localparam int ADDRESS_WIDTH = 52;
  localparam int PAGE_SHIFT    = 12;
  localparam int PPN_WIDTH     = 40;
  localparam int SET_WIDTH     = 8;
  localparam int TAG_WIDTH     = 32;
  localparam int DOMAIN_WIDTH  = 4;
  localparam int KEYID_WIDTH   = 6;

  // REQUEST FLIT
  localparam int FLIT_WIDTH      = 128;
  localparam int FLIT_PPN_LSB    = 12;
  localparam int FLIT_DOMAIN_LSB = 52;
  localparam int FLIT_KEYID_LSB  = 56;
  localparam int FLIT_WRITE_BIT  = 62;

  // CACHE WORD
  localparam int WORD_WIDTH        = 64;
  localparam int WORD_DATA_WIDTH   = 57;
  localparam int WORD_TAG_LSB      = 0;
  localparam int WORD_DOMAIN_LSB   = 32;
  localparam int WORD_KEYID_LSB    = 36;
  localparam int WORD_STATE_LSB    = 42;
  localparam int WORD_CHECK_LSB    = 57;
  localparam int WORD_PARITY_BIT   = 63;
  localparam int STATE_WIDTH       = 2;

  localparam logic [1:0] STATE_INVALID    = 2'b00;
  localparam logic [1:0] STATE_READ_WRITE = 2'b01;
  localparam logic [1:0] STATE_READ_ONLY  = 2'b10;
  localparam logic [1:0] STATE_NO_ACCESS  = 2'b11;

  // VERDICT AND REPORT REASONS
  localparam int VERDICT_WIDTH = 8;
  localparam logic [1:0] REASON_ALLOWED = 2'd0;
  localparam logic [1:0] REASON_DOMAIN  = 2'd1;
  localparam logic [1:0] REASON_KEYID   = 2'd2;
  localparam logic [1:0] REASON_ECC     = 2'd3;

  // VIOLATION RECORD
  localparam int RECORD_WIDTH      = 56;
  localparam int RECORD_DOMAIN_LSB = 40;
  localparam int RECORD_KEYID_LSB  = 44;
  localparam int RECORD_REASON_LSB = 50;
  localparam int LOG_ENTRY_WIDTH   = 64;
  localparam int LOG_PART_LSB      = 52;

  // WALKER
  localparam int WALK_REQ_WIDTH = 48;
  localparam int WALK_ID_LSB    = 40;
  localparam int WALK_ID_WIDTH  = 8;

  // KEY TABLE
  localparam int KEY_ENTRIES     = 64;
  localparam int KEY_ENTRY_WIDTH = 5;
  localparam int KEY_ENABLE_BIT  = 4;

  // SIZES
  localparam int PARTITIONS          = 8;
  localparam int WAYS                = 4;
  localparam int SETS                = 256;
  localparam int REQ_CREDITS         = 8;
  localparam int CHK_CREDITS         = 16;
  localparam int MISS_SLOTS          = 14;
  localparam int SLOT_WIDTH          = 4;
  localparam int TRACKER_INDEX_WIDTH = 6;
  localparam int FILL_REQ_CREDITS    = 2;
  localparam int FILL_RSP_CREDITS    = 2;
  localparam int VIO_CREDITS         = 1;
  localparam int REPORT_QUEUE_DEPTH  = 4;
  localparam int SCRUB_QUEUE_DEPTH   = 2;
  localparam int WALK_OUTSTANDING    = 16;
  localparam int LOG_ENTRIES         = 8;
  localparam int WRITE_HISTORY       = 6;
  localparam int SCAN_CHAINS         = 4;

  /* verilator lint_on UNUSEDPARAM */

  // PIPELINE OPERATIONS
  localparam logic [2:0] KIND_NEW        = 3'd0;
  localparam logic [2:0] KIND_REPLAY     = 3'd1;
  localparam logic [2:0] KIND_FILL       = 3'd2;
  localparam logic [2:0] KIND_INVALIDATE = 3'd3;
  localparam logic [2:0] KIND_SCRUB      = 3'd4;

  // Operations reuse the flit field: the page sits in the address bits,
  // a fill entry in the upper half and the stale flag in bit 0.
  localparam int OP_ENTRY_LSB = 64;
  localparam int OP_STALE_BIT = 0;

  typedef struct packed {
    logic [2:0]            kind;
    logic [SLOT_WIDTH-1:0] slot;         // miss-buffer slot of a replay
    logic                  queue_index;  // fill or scrub queue entry
    logic [FLIT_WIDTH-1:0] flit;
  } pipe_op_t;

  // MISS-BUFFER SLOT STATES
  localparam logic [2:0] SLOT_FREE     = 3'd0;
  localparam logic [2:0] SLOT_WAIT     = 3'd1;
  localparam logic [2:0] SLOT_BLOCKED  = 3'd2;
  localparam logic [2:0] SLOT_READY    = 3'd3;
  localparam logic [2:0] SLOT_INFLIGHT = 3'd4;

  // Fill outcomes seen by the waiting slots
  localparam logic [1:0] TRIGGER_WRITTEN         = 2'd0;
  localparam logic [1:0] TRIGGER_DROPPED         = 2'd1;
  localparam logic [1:0] TRIGGER_DROPPED_BLOCKED = 2'd2;

  // Field extractors and the syndrome tests read part of their argument.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [PPN_WIDTH-1:0] flit_ppn(input logic [FLIT_WIDTH-1:0] flit);
    return flit[FLIT_PPN_LSB +: PPN_WIDTH];
  endfunction

  function automatic logic [SET_WIDTH-1:0] flit_set(input logic [FLIT_WIDTH-1:0] flit);
    return flit[FLIT_PPN_LSB +: SET_WIDTH];
  endfunction

  // SEC-DED (64,57)
  // Hamming positions run from 1 to 63. Check bit i sits at position 2**i and
  // is stored in word bit 57+i. Data bits fill the other positions in order.

  function automatic logic is_power_of_two(input int position);
    return (position & (position - 1)) == 0;
  endfunction

  function automatic logic [5:0] secded_check_bits(input logic [WORD_DATA_WIDTH-1:0] data);
    logic [5:0] check;
    int data_index;
    check = '0;
    data_index = 0;
    for (int position = 1; position < 64; position++) begin
      if (!is_power_of_two(position)) begin
        for (int i = 0; i < 6; i++) begin
          if (((position >> i) & 1) == 1) begin
            check[i] = check[i] ^ data[data_index];
          end
        end
        data_index = data_index + 1;
      end
    end
    return check;
  endfunction

  function automatic logic [WORD_WIDTH-1:0] secded_encode(input logic [WORD_DATA_WIDTH-1:0] data);
    logic [5:0] check;
    check = secded_check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // Returns {overall parity, syndrome[5:0]}.
  function automatic logic [6:0] secded_syndrome(input logic [WORD_WIDTH-1:0] word);
    logic [5:0] syndrome;
    syndrome = secded_check_bits(word[WORD_DATA_WIDTH-1:0]) ^ word[WORD_CHECK_LSB +: 6];
    return {^word, syndrome};
  endfunction

  function automatic logic secded_single(input logic [6:0] syndrome);
    return syndrome[6];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic secded_double(input logic [6:0] syndrome);
    return !syndrome[6] && (syndrome[5:0] != 6'd0);
  endfunction

  // Flips the bit that a single-bit syndrome points at. Syndrome 0 with odd
  // parity means the overall parity bit itself is wrong.
  function automatic logic [WORD_WIDTH-1:0] secded_correct(input logic [WORD_WIDTH-1:0] word,
                                                           input logic [6:0] syndrome);
    logic [WORD_WIDTH-1:0] flip;
    int data_index;
    flip = '0;
    data_index = 0;
    for (int position = 1; position < 64; position++) begin
      if (is_power_of_two(position)) begin
        for (int i = 0; i < 6; i++) begin
          if (position == (1 << i)) begin
            flip[WORD_CHECK_LSB + i] = (syndrome[5:0] == 6'(position));
          end
        end
      end else begin
        flip[data_index] = (syndrome[5:0] == 6'(position));
        data_index = data_index + 1;
      end
    end
    flip[WORD_PARITY_BIT] = (syndrome[5:0] == 6'd0);
    return syndrome[6] ? (word ^ flip) : word;
  endfunction

endpackage
