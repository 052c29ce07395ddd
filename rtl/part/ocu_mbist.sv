// MBIST engine (March C-) and the SRAM sweep that follows every reset and test.
module ocu_mbist
  import ocu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           bist_start,
  output logic                           bist_done,
  output logic                           bist_fail,

  // SRAM drive through the issue register
  output logic                           busy,
  output logic                           drive,
  output logic [WAYS-1:0]                sram_ce,
  output logic [WAYS-1:0]                sram_we,
  output logic [SET_WIDTH-1:0]           sram_addr,
  output logic [WORD_WIDTH-1:0]          sram_wdata,

  // Raw read register
  input  logic [WAYS-1:0][WORD_WIDTH-1:0] raw_word,

  output logic                           grant_initial
);

  typedef enum logic [1:0] {
    BIST_SWEEP,
    BIST_IDLE,
    BIST_DRAIN,
    BIST_MARCH
  } bist_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int         DRAIN_CYCLES = 8;

  bist_state_t          state;
  logic                 start;
  logic                 after_test;
  logic [2:0]           element;
  logic [SET_WIDTH-1:0] address;
  logic                 write_phase;
  logic [3:0]           drain_count;
  logic                 element_up;
  logic                 element_reads;
  logic                 element_writes;
  logic                 writing;
  logic                 reading;
  logic                 address_last;
  logic                 address_done;
  logic [2:0]           expect_valid;
  logic [2:0]           expect_ones;
  logic                 mismatch;
  logic                 read_ones;
  logic                 read_zeros;

  // NORTH PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= bist_start;
    end
  end

  // MARCH ELEMENTS
  // 0: up w0. 1: up r0 w1. 2: up r1 w0. 3: down r0 w1. 4: down r1 w0.
  // 5: down r0. Writes store element[0] in every bit and reads expect its
  // inverse.
  assign element_up     = (element < 3'd3);
  assign element_reads  = (element != 3'd0);
  assign element_writes = (element != LAST_ELEMENT);
  assign writing        = (state == BIST_MARCH) && (!element_reads || write_phase);
  assign reading        = (state == BIST_MARCH) && element_reads && !write_phase;
  assign address_last   = element_up ? (address == '1) : (address == '0);
  assign address_done   = writing || !element_writes;

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= BIST_SWEEP;
      after_test    <= 1'b0;
      element       <= '0;
      address       <= '0;
      write_phase   <= 1'b0;
      drain_count   <= '0;
      bist_done     <= 1'b0;
      grant_initial <= 1'b0;
    end else begin
      grant_initial <= 1'b0;
      case (state)
        BIST_SWEEP: begin
          address <= address + 1'b1;
          if (address == '1) begin
            state         <= BIST_IDLE;
            bist_done     <= after_test;
            grant_initial <= !after_test;
          end
        end
        BIST_IDLE: begin
          if (start) begin
            state       <= BIST_DRAIN;
            drain_count <= '0;
            bist_done   <= 1'b0;
          end
        end
        BIST_DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state       <= BIST_MARCH;
            element     <= '0;
            address     <= '0;
            write_phase <= 1'b0;
          end
        end
        default: begin
          if (reading && element_writes) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
          end
          if (address_done) begin
            if (!address_last) begin
              address <= element_up ? address + 1'b1 : address - 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state      <= BIST_SWEEP;
              after_test <= 1'b1;
              address    <= '0;
            end else begin
              element <= element + 1'b1;
              address <= (element < 3'd2) ? '0 : '1;
            end
          end
        end
      endcase
    end
  end

  // SRAM DRIVE
  assign busy       = (state != BIST_IDLE);
  assign drive      = (state == BIST_SWEEP) || (state == BIST_MARCH);
  assign sram_ce    = {WAYS{drive}};
  assign sram_we    = {WAYS{(state == BIST_SWEEP) || writing}};
  assign sram_addr  = address;
  assign sram_wdata = {WORD_WIDTH{writing && element[0]}};

  // READ COMPARE
  // Read data reaches the raw read register three edges after the engine
  // asks for it: issue register, macro, raw register.
  always_ff @(posedge clk) begin
    if (reset) begin
      expect_valid <= '0;
    end else begin
      expect_valid <= {expect_valid[1:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    expect_ones <= {expect_ones[1:0], !element[0]};
  end

  // Both backgrounds are reduced straight from the read data and the
  // expected value only picks one at the end, which keeps it from fanning
  // out to all 256 read bits.
  always_comb begin
    read_ones  = 1'b1;
    read_zeros = 1'b1;
    for (int way = 0; way < WAYS; way++) begin
      read_ones  = read_ones && (raw_word[way] == '1);
      read_zeros = read_zeros && (raw_word[way] == '0);
    end
    mismatch = expect_ones[2] ? !read_ones : !read_zeros;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_fail <= 1'b0;
    end else if (start && (state == BIST_IDLE)) begin
      bist_fail <= 1'b0;
    end else if (expect_valid[2] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
