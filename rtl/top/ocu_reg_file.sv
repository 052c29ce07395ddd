// Core half of the register bridge and the control and status registers.
module ocu_reg_file
  import ocu_pkg::*;
  import ocu_reg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // BRIDGE, FROM THE FABRIC DOMAIN
  input  logic                       bridge_request,
  input  logic [9:0]                 bridge_addr,     // held until acknowledged
  input  logic                       bridge_write,
  input  logic [31:0]                bridge_wdata,

  // BRIDGE, HELD TOWARD THE FABRIC
  output logic                       bridge_ack,
  output logic [31:0]                response_data,

  // CHANGE SEQUENCER
  output logic                       ctrl_start,
  output logic                       ctrl_release,
  output logic [PPN_WIDTH-1:0]       change_page,
  input  logic                       change_busy,
  input  logic                       change_held,

  // KEY TABLE
  output logic                       key_write,
  output logic [KEYID_WIDTH-1:0]     key_index,
  output logic [KEY_ENTRY_WIDTH-1:0] key_data,
  output logic [KEYID_WIDTH-1:0]     key_read_index,
  input  logic [KEY_ENTRY_WIDTH-1:0] key_read_data,

  // VIOLATION LOG
  output logic                       log_pop,
  output logic                       log_clear_overflow,
  input  logic [LOG_ENTRY_WIDTH-1:0] log_head,
  input  logic [3:0]                 log_count,
  input  logic [15:0]                log_overflow,

  // PARTITION STATUS
  output logic [PARTITIONS-1:0]      bist_start,
  input  logic [PARTITIONS-1:0]      bist_done,
  input  logic [PARTITIONS-1:0]      bist_fail,
  input  logic [PARTITIONS-1:0]      req_credit,

  output logic                       irq_core
);

  logic                  request_sync;
  logic                  request_taken;
  logic                  new_request;

  logic                  access_valid;
  logic [9:0]            access_addr;
  logic                  access_write;
  logic [31:0]           access_wdata;
  logic                  access_key;
  logic [31:0]           read_value;

  logic                  read_valid;
  logic                  read_key;
  logic [31:0]           read_data;

  logic [1:0]            irq_enable;
  logic [PARTITIONS-1:0] sweep_done;
  logic [PARTITIONS-1:0] bist_running;
  logic [PARTITIONS-1:0] bist_done_last;
  logic                  core_ready;

  // CROSSING FROM THE FABRIC DOMAIN
  // Never cleared, so that it is true in the first cycle after a core reset.
  ocu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (bridge_request),
    .data_out (request_sync)
  );

  // REQUEST TAKE
  // Only a rise of the request starts an access. A fabric reset lowers the
  // request, so it can cut a handshake short but never start one. The taken
  // flag also follows the request in reset, so that a request still high
  // when the core domain leaves reset is not taken.
  assign new_request = request_sync && !request_taken;

  always_ff @(posedge clk) begin
    request_taken <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= new_request;
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      access_addr  <= bridge_addr;
      access_write <= bridge_write;
      access_wdata <= bridge_wdata;
    end
  end

  assign access_key     = (access_addr[9:6] == KEY_PAGE);
  assign key_read_index = access_addr[5:0];

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_start         <= 1'b0;
      ctrl_release       <= 1'b0;
      key_write          <= 1'b0;
      log_pop            <= 1'b0;
      log_clear_overflow <= 1'b0;
      bist_start         <= '0;
    end else begin
      ctrl_start         <= access_valid && access_write && (access_addr == REG_CHG_CTRL) && access_wdata[0];
      ctrl_release       <= access_valid && access_write && (access_addr == REG_CHG_CTRL) && access_wdata[1];
      key_write          <= access_valid && access_write && access_key;
      log_pop            <= access_valid && access_write && (access_addr == REG_LOG_POP);
      log_clear_overflow <= access_valid && access_write && (access_addr == REG_LOG_STATUS);
      if (access_valid && access_write && (access_addr == REG_BIST_CTRL)) begin
        bist_start <= access_wdata[PARTITIONS-1:0] & sweep_done & ~bist_running;
      end else begin
        bist_start <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && access_write && access_key) begin
      key_index <= access_addr[5:0];
      key_data  <= access_wdata[KEY_ENTRY_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_page <= '0;
      irq_enable  <= '0;
    end else if (access_valid && access_write) begin
      if (access_addr == REG_CHG_PAGE_LO) begin
        change_page[31:0] <= access_wdata;
      end
      if (access_addr == REG_CHG_PAGE_HI) begin
        change_page[PPN_WIDTH-1:32] <= access_wdata[PPN_WIDTH-33:0];
      end
      if (access_addr == REG_IRQ_EN) begin
        irq_enable <= access_wdata[1:0];
      end
    end
  end

  // READS
  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_ID:          read_value = ID_VALUE;
      REG_STATUS:      read_value[0] = core_ready;
      REG_CHG_PAGE_LO: read_value = change_page[31:0];
      REG_CHG_PAGE_HI: read_value[PPN_WIDTH-33:0] = change_page[PPN_WIDTH-1:32];
      REG_CHG_CTRL:    read_value[1:0] = {change_held, change_busy};
      REG_LOG_HEAD_LO: read_value = log_head[31:0];
      REG_LOG_HEAD_HI: read_value = log_head[63:32];
      REG_LOG_STATUS:  read_value = {log_overflow, 12'd0, log_count};
      REG_IRQ_EN:      read_value[1:0] = irq_enable;
      REG_BIST_STATUS: read_value[15:0] = {bist_fail, bist_done};
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_key  <= access_key && !access_write;
    read_data <= access_write ? 32'd0 : read_value;
  end

  // RESPONSE
  // The response word is written in the same edge as the acknowledge's rise
  // and holds until the next request, so the fabric half reads it
  // unsynchronized. It has no reset, because a core reset can fall while the
  // fabric half still completes on an acknowledge that it has already seen.
  // An access whose request has already fallen, by a fabric reset, gets no
  // acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_ack <= 1'b0;
    end else begin
      bridge_ack <= request_sync && (bridge_ack || read_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && request_sync) begin
      response_data <= read_key ? 32'(key_read_data) : read_data;
    end
  end

  // SWEEP AND MBIST STATUS
  // A partition returns its first ingress credit when the SRAM sweep after
  // reset ends, and its engine ignores a start until then. Starts are passed
  // on only after that credit and while no run of that partition is pending.
  // The rise of bist_done reaches this file two edges after the engine is
  // idle, and a start needs three edges to reach it, so a start sent before
  // the rise is seen could run uncounted. A run counts from its start until
  // bist_done rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done     <= '0;
      bist_running   <= '0;
      bist_done_last <= '0;
    end else begin
      sweep_done     <= sweep_done | req_credit;
      bist_running   <= (bist_running & ~(bist_done & ~bist_done_last)) | bist_start;
      bist_done_last <= bist_done;
    end
  end

  assign core_ready = (sweep_done == '1) && (bist_running == '0);

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= (irq_enable[0] && (log_count != '0)) || (irq_enable[1] && change_held);
    end
  end

endmodule
