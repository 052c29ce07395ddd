// AHB-Lite slave on the fabric clock, the fabric half of the register bridge.
module ocu_ahb_slave
  import ocu_reg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // BRIDGE, HELD TOWARD THE CORE
  output logic        bridge_request,
  output logic [9:0]  bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,

  // BRIDGE, FROM THE CORE DOMAIN
  input  logic        core_rst_n,      // core domain's synchronized reset
  input  logic        bridge_ack,
  input  logic [31:0] response_data    // held until the next request
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  localparam logic [2:0] SIZE_WORD    = 3'b010;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  state_t state;
  state_t state_next;
  logic   in_data_phase;   // state is LAUNCH or WAIT
  logic   in_error_first;  // state is ERROR_FIRST
  logic   core_ready;
  logic   ack_sync;
  logic   handshake_idle;
  logic   launch;
  logic   done;
  logic   address_valid;
  logic   address_error;
  logic   reset_address;
  logic   reset_error;

  logic [9:0] address;  // address phase, held for the launch
  logic       write;

  // CROSSINGS FROM THE CORE DOMAIN
  // These synchronizers are never cleared, so that their outputs are already
  // true in the first cycle after a fabric reset.
  ocu_sync u_core_ready_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  ocu_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (bridge_ack),
    .data_out (ack_sync)
  );

  // HANDSHAKE
  // Four phases: the request rises at the launch and falls with the
  // acknowledge's rise, and the acknowledge falls after it. Only a rise
  // starts or ends a transfer, and a reset only ever lowers its own half's
  // line, so neither half can take a reset of the other for a transfer.
  assign handshake_idle = !bridge_request && !ack_sync;
  assign launch         = rst_n && (state == LAUNCH) && core_ready && handshake_idle;
  assign done           = (state == WAIT) && core_ready && ack_sync;

  // ADDRESS PHASE
  assign address_valid = ahb_hsel && ahb_hready &&
                         ((ahb_htrans == TRANS_NONSEQ) || (ahb_htrans == TRANS_SEQ)) &&
                         ((state == IDLE) || (state == ERROR_LAST));
  assign address_error = (ahb_hsize != SIZE_WORD) ||
                         (ahb_haddr[1:0] != 2'b00) ||
                         !register_mapped(ahb_haddr[11:2]) ||
                         !core_ready;

  always_ff @(posedge clk) begin
    if (address_valid) begin
      address <= ahb_haddr[11:2];
      write   <= ahb_hwrite;
    end
  end

  // DATA PHASE
  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_LAST: begin
        if (address_valid && address_error) begin
          state_next = ERROR_FIRST;
        end else if (address_valid) begin
          state_next = LAUNCH;
        end else begin
          state_next = IDLE;
        end
      end
      LAUNCH: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (handshake_idle) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (ack_sync) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // STATE IN RESET
  // A data phase cut by the reset, or an address phase during it, ends with
  // ERROR, because the master may not share this reset. The reset terms read
  // copies of the state that have reset values of their own, never the state
  // register itself, which would stay X in gate simulation. The address
  // phase needs no state term, since hready is low during an ERROR response.
  assign reset_address = ahb_hsel && ahb_hready &&
                         ((ahb_htrans == TRANS_NONSEQ) || (ahb_htrans == TRANS_SEQ));

  assign reset_error = in_data_phase || reset_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_error) begin
        state <= ERROR_FIRST;
      end else if (in_error_first) begin
        state <= ERROR_LAST;
      end else begin
        state <= IDLE;
      end
      in_data_phase  <= 1'b0;
      in_error_first <= reset_error;
      ahb_hreadyout  <= !reset_error;
      ahb_hresp      <= reset_error || in_error_first;
    end else begin
      state          <= state_next;
      in_data_phase  <= (state_next == LAUNCH) || (state_next == WAIT);
      in_error_first <= (state_next == ERROR_FIRST);
      ahb_hreadyout  <= (state_next == IDLE) || (state_next == ERROR_LAST);
      ahb_hresp      <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
    end
  end

  // RESPONSE DATA AND REQUEST
  // A core reset withdraws the request, so the core half never takes a
  // transfer that this half has ended with ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (done) begin
      ahb_hrdata <= response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready) begin
      bridge_request <= 1'b0;
    end else if (launch) begin
      bridge_request <= 1'b1;
    end else if (done) begin
      bridge_request <= 1'b0;
    end
  end

  // The held request changes only at a launch, never at an address phase
  // or in reset, so the core half reads what was launched.
  always_ff @(posedge clk) begin
    if (launch) begin
      bridge_addr  <= address;
      bridge_write <= write;
      bridge_wdata <= ahb_hwdata;
    end
  end

endmodule
