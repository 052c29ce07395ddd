// One register each way on every north-edge signal between the top logic and the partitions.
module ocu_spine
  import ocu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // TOP TO PARTITIONS, FROM THE TOP UNITS
  input  logic                                      chg_valid_in,
  input  logic                                      chg_release_in,
  input  logic [PPN_WIDTH-1:0]                      chg_ppn_in,
  input  logic                                      cfg_key_we_in,
  input  logic [KEYID_WIDTH-1:0]                    cfg_key_index_in,
  input  logic [KEY_ENTRY_WIDTH-1:0]                cfg_key_data_in,
  input  logic [PARTITIONS-1:0]                     bist_start_in,
  input  logic [PARTITIONS-1:0]                     fill_req_credit_in,
  input  logic [PARTITIONS-1:0]                     fill_rsp_valid_in,
  input  logic [SLOT_WIDTH-1:0]                     fill_rsp_slot_in,
  input  logic [WORD_WIDTH-1:0]                     fill_rsp_entry_in,
  input  logic                                      fill_rsp_stale_in,
  input  logic [PARTITIONS-1:0]                     vio_credit_in,

  // TOP TO PARTITIONS, AT THE NORTH EDGES
  output logic [PARTITIONS-1:0]                     part_rst_n,
  output logic [PARTITIONS-1:0]                     chg_valid,
  output logic [PARTITIONS-1:0]                     chg_release,
  output logic [PARTITIONS-1:0][PPN_WIDTH-1:0]      chg_ppn,
  output logic [PARTITIONS-1:0]                     cfg_key_we,
  output logic [PARTITIONS-1:0][KEYID_WIDTH-1:0]    cfg_key_index,
  output logic [PARTITIONS-1:0][KEY_ENTRY_WIDTH-1:0] cfg_key_data,
  output logic [PARTITIONS-1:0]                     bist_start,
  output logic [PARTITIONS-1:0]                     fill_req_credit,
  output logic [PARTITIONS-1:0]                     fill_rsp_valid,
  output logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]     fill_rsp_slot,
  output logic [PARTITIONS-1:0][WORD_WIDTH-1:0]     fill_rsp_entry,
  output logic [PARTITIONS-1:0]                     fill_rsp_stale,
  output logic [PARTITIONS-1:0]                     vio_credit,

  // PARTITIONS TO TOP, AT THE NORTH EDGES
  input  logic [PARTITIONS-1:0]                     fill_req_valid,
  input  logic [PARTITIONS-1:0][PPN_WIDTH-1:0]      fill_req_ppn,
  input  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]     fill_req_slot,
  input  logic [PARTITIONS-1:0]                     fill_rsp_credit,
  input  logic [PARTITIONS-1:0]                     chg_ack,
  input  logic [PARTITIONS-1:0]                     vio_valid,
  input  logic [PARTITIONS-1:0][RECORD_WIDTH-1:0]   vio_record,
  input  logic [PARTITIONS-1:0]                     vio_drop,
  input  logic [PARTITIONS-1:0]                     bist_done,
  input  logic [PARTITIONS-1:0]                     bist_fail,
  input  logic [PARTITIONS-1:0]                     req_credit,

  // PARTITIONS TO TOP, TO THE TOP UNITS
  output logic [PARTITIONS-1:0]                     fill_req_valid_out,
  output logic [PARTITIONS-1:0][PPN_WIDTH-1:0]      fill_req_ppn_out,
  output logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]     fill_req_slot_out,
  output logic [PARTITIONS-1:0]                     fill_rsp_credit_out,
  output logic [PARTITIONS-1:0]                     chg_ack_out,
  output logic [PARTITIONS-1:0]                     vio_valid_out,
  output logic [PARTITIONS-1:0][RECORD_WIDTH-1:0]   vio_record_out,
  output logic [PARTITIONS-1:0]                     vio_drop_out,
  output logic [PARTITIONS-1:0]                     bist_done_out,
  output logic [PARTITIONS-1:0]                     bist_fail_out,
  output logic [PARTITIONS-1:0]                     req_credit_out
);

  // PARTITION RESETS
  // Each partition takes the core reset one cycle late, from its own register.
  always_ff @(posedge clk) begin
    part_rst_n <= {PARTITIONS{rst_n}};
  end

  // OUTBOUND CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chg_valid       <= '0;
      chg_release     <= '0;
      cfg_key_we      <= '0;
      bist_start      <= '0;
      fill_req_credit <= '0;
      fill_rsp_valid  <= '0;
      vio_credit      <= '0;
    end else begin
      chg_valid       <= {PARTITIONS{chg_valid_in}};
      chg_release     <= {PARTITIONS{chg_release_in}};
      cfg_key_we      <= {PARTITIONS{cfg_key_we_in}};
      bist_start      <= bist_start_in;
      fill_req_credit <= fill_req_credit_in;
      fill_rsp_valid  <= fill_rsp_valid_in;
      vio_credit      <= vio_credit_in;
    end
  end

  // OUTBOUND DATA
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      chg_ppn[p]        <= chg_ppn_in;
      cfg_key_index[p]  <= cfg_key_index_in;
      cfg_key_data[p]   <= cfg_key_data_in;
      fill_rsp_slot[p]  <= fill_rsp_slot_in;
      fill_rsp_entry[p] <= fill_rsp_entry_in;
      fill_rsp_stale[p] <= fill_rsp_stale_in;
    end
  end

  // INBOUND CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid_out  <= '0;
      fill_rsp_credit_out <= '0;
      chg_ack_out         <= '0;
      vio_valid_out       <= '0;
      vio_drop_out        <= '0;
      bist_done_out       <= '0;
      bist_fail_out       <= '0;
      req_credit_out      <= '0;
    end else begin
      fill_req_valid_out  <= fill_req_valid;
      fill_rsp_credit_out <= fill_rsp_credit;
      chg_ack_out         <= chg_ack;
      vio_valid_out       <= vio_valid;
      vio_drop_out        <= vio_drop;
      bist_done_out       <= bist_done;
      bist_fail_out       <= bist_fail;
      req_credit_out      <= req_credit;
    end
  end

  // INBOUND DATA
  always_ff @(posedge clk) begin
    fill_req_ppn_out  <= fill_req_ppn;
    fill_req_slot_out <= fill_req_slot;
    vio_record_out    <= vio_record;
  end

endmodule
