// Fill arbiter between the partitions' miss buffers and the ownership-table walker.
module ocu_fill_arbiter
  import ocu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // PARTITION SIDE
  input  logic [PARTITIONS-1:0]                 fill_req_valid,
  input  logic [PARTITIONS-1:0][PPN_WIDTH-1:0]  fill_req_ppn,
  input  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0] fill_req_slot,
  output logic [PARTITIONS-1:0]                 fill_req_credit,
  output logic [PARTITIONS-1:0]                 fill_rsp_valid,
  output logic [SLOT_WIDTH-1:0]                 fill_rsp_slot,
  output logic [WORD_WIDTH-1:0]                 fill_rsp_entry,
  output logic                                  fill_rsp_stale,
  input  logic [PARTITIONS-1:0]                 fill_rsp_credit,

  // CHANGE IN PROGRESS
  input  logic                                  change_active,
  input  logic [PPN_WIDTH-1:0]                  change_ppn,
  output logic                                  stale_pending,

  // WALKER
  output logic                                  walk_req_valid,
  input  logic                                  walk_req_ready,
  output logic [WALK_REQ_WIDTH-1:0]             walk_req_data,
  input  logic                                  walk_rsp_valid,
  output logic                                  walk_rsp_ready,
  input  logic [WORD_WIDTH-1:0]                 walk_rsp_entry
);

  localparam int PART_WIDTH    = 3;
  localparam int POINTER_WIDTH = 4;

  // REQUEST QUEUES
  logic [PARTITIONS-1:0][PPN_WIDTH-1:0]  front_ppn;
  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0] front_slot;
  logic [PARTITIONS-1:0]                 front_stale;
  logic [PARTITIONS-1:0]                 front_valid;
  logic [PARTITIONS-1:0]                 front_stale_now;
  logic [PARTITIONS-1:0][PPN_WIDTH-1:0]  back_ppn;
  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0] back_slot;
  logic [PARTITIONS-1:0]                 back_stale;
  logic [PARTITIONS-1:0]                 back_valid;
  logic [PARTITIONS-1:0]                 back_stale_now;

  // ARBITRATION
  logic [PARTITIONS-1:0]    grant;
  logic [PARTITIONS-1:0]    take;
  logic                     room;
  logic                     advance;
  logic [PART_WIDTH-1:0]    head_part;
  logic [PPN_WIDTH-1:0]     head_ppn;
  logic [SLOT_WIDTH-1:0]    head_slot;
  logic                     head_stale;

  // WALK REQUEST BUFFER
  logic [1:0]                     out_valid;
  logic [1:0][WALK_REQ_WIDTH-1:0] out_data;
  logic [WALK_REQ_WIDTH-1:0]      new_request;
  logic                           out_pop;

  // OUTSTANDING WALKS
  logic [WALK_OUTSTANDING-1:0][PPN_WIDTH-1:0]  walk_ppn;
  logic [WALK_OUTSTANDING-1:0][PART_WIDTH-1:0] walk_part;
  logic [WALK_OUTSTANDING-1:0][SLOT_WIDTH-1:0] walk_slot;
  logic [WALK_OUTSTANDING-1:0]                 walk_stale;
  logic [WALK_OUTSTANDING-1:0]                 walk_valid;
  logic [POINTER_WIDTH-1:0]                    write_pointer;
  logic [POINTER_WIDTH-1:0]                    read_pointer;
  logic [POINTER_WIDTH-1:0]                    next_pointer;
  logic [POINTER_WIDTH-1:0]                    third_pointer;
  logic [POINTER_WIDTH:0]                      walk_count;

  // RESPONSE PORT REGISTER
  logic                                  port_accept;
  logic                                  port_valid;
  logic [WORD_WIDTH-1:0]                 port_entry;

  // RESPONSES
  logic                                  hold_valid;
  logic [PART_WIDTH-1:0]                 hold_part;
  logic [SLOT_WIDTH-1:0]                 hold_slot;
  logic                                  hold_stale;
  logic [WORD_WIDTH-1:0]                 hold_entry;
  logic [PARTITIONS-1:0][1:0]            rsp_credit;
  logic [PARTITIONS-1:0][1:0]            credit_after;
  logic [PART_WIDTH-1:0]                 first_part;
  logic [PART_WIDTH-1:0]                 second_part;
  logic [PART_WIDTH-1:0]                 third_part;
  logic                                  room_first;     // credit for the oldest outstanding walk
  logic                                  room_second;
  logic                                  room_third;

  // STALE MARKING
  // Every stored walk is compared with the change page in every cycle while
  // a change is active, so walks queued before the block and walks that
  // arrive before the release are both caught. Marks are sticky.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      front_stale_now[p] = front_stale[p] || (change_active && (front_ppn[p] == change_ppn));
      back_stale_now[p]  = back_stale[p] || (change_active && (back_ppn[p] == change_ppn));
    end
  end

  // REQUEST QUEUES
  // Each partition's queue has a front and a back entry, kept in separate
  // arrays indexed by partition alone, because Icarus rejects a select below
  // a variable index of a three-dimensional packed array.
  assign take = grant & {PARTITIONS{advance}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= '0;
      front_stale <= '0;
      back_valid  <= '0;
      back_stale  <= '0;
    end else begin
      front_stale <= front_stale_now;
      back_stale  <= back_stale_now;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (take[p]) begin
          front_ppn[p]   <= back_valid[p] ? back_ppn[p] : fill_req_ppn[p];
          front_slot[p]  <= back_valid[p] ? back_slot[p] : fill_req_slot[p];
          front_stale[p] <= back_valid[p] && back_stale_now[p];
          front_valid[p] <= back_valid[p] || fill_req_valid[p];
          back_ppn[p]    <= fill_req_ppn[p];
          back_slot[p]   <= fill_req_slot[p];
          back_stale[p]  <= 1'b0;
          back_valid[p]  <= back_valid[p] && fill_req_valid[p];
        end else if (fill_req_valid[p]) begin
          if (!front_valid[p]) begin
            front_ppn[p]   <= fill_req_ppn[p];
            front_slot[p]  <= fill_req_slot[p];
            front_stale[p] <= 1'b0;
            front_valid[p] <= 1'b1;
          end else begin
            back_ppn[p]    <= fill_req_ppn[p];
            back_slot[p]   <= fill_req_slot[p];
            back_stale[p]  <= 1'b0;
            back_valid[p]  <= 1'b1;
          end
        end
      end
    end
  end

  // ARBITRATION
  assign room    = !out_valid[1] && (walk_count != (POINTER_WIDTH+1)'(WALK_OUTSTANDING));
  assign advance = room && (front_valid != '0);

  ocu_round_robin #(
    .WIDTH (PARTITIONS)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (front_valid),
    .advance (advance),
    .grant   (grant)
  );

  always_comb begin
    head_part  = '0;
    head_ppn   = '0;
    head_slot  = '0;
    head_stale = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (grant[p]) begin
        head_part  = PART_WIDTH'(p);
        head_ppn   = head_ppn | front_ppn[p];
        head_slot  = head_slot | front_slot[p];
        head_stale = head_stale | front_stale_now[p];
      end
    end
  end

  assign fill_req_credit = take;

  // WALK REQUEST BUFFER
  // Two entries, so that walk_req_ready only steers the buffer and never
  // reaches the arbitration. A new walk is taken only while the second entry
  // is empty. That entry then loads on advance alone, and walk_req_ready
  // enables only the output entry and the valid bits.
  assign new_request    = {head_part, 1'b0, head_slot, head_ppn};
  assign out_pop        = out_valid[0] && walk_req_ready;
  assign walk_req_valid = out_valid[0];
  assign walk_req_data  = out_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else if (out_pop) begin
      out_valid[0] <= out_valid[1] || advance;
      out_valid[1] <= out_valid[1] && advance;
    end else if (!out_valid[0]) begin
      out_valid[0] <= advance;
    end else if (!out_valid[1]) begin
      out_valid[1] <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop || !out_valid[0]) begin
      out_data[0] <= out_valid[1] ? out_data[1] : new_request;
    end
    if (advance) begin
      out_data[1] <= new_request;
    end
  end

  // OUTSTANDING WALKS
  // A walk counts as outstanding from the cycle it enters the request buffer
  // until its response leaves the port register. The two pointers after the
  // read pointer have their own registers to avoid adders in front of the
  // part lookups.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      next_pointer  <= POINTER_WIDTH'(1);
      third_pointer <= POINTER_WIDTH'(2);
      walk_count    <= '0;
      walk_valid    <= '0;
      walk_stale    <= '0;
    end else begin
      for (int i = 0; i < WALK_OUTSTANDING; i++) begin
        walk_stale[i] <= walk_stale[i] ||
                         (walk_valid[i] && change_active && (walk_ppn[i] == change_ppn));
      end
      if (port_valid) begin
        walk_valid[read_pointer] <= 1'b0;
        walk_stale[read_pointer] <= 1'b0;
        read_pointer             <= next_pointer;
        next_pointer             <= third_pointer;
        third_pointer            <= third_pointer + 1'b1;
      end
      if (advance) begin
        walk_valid[write_pointer] <= 1'b1;
        walk_stale[write_pointer] <= head_stale;
        write_pointer             <= write_pointer + 1'b1;
      end
      walk_count <= walk_count + (POINTER_WIDTH+1)'(advance) - (POINTER_WIDTH+1)'(port_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      walk_ppn[write_pointer]  <= head_ppn;
      walk_part[write_pointer] <= head_part;
      walk_slot[write_pointer] <= head_slot;
    end
  end

  // RESPONSE PORT REGISTER
  // The walker response is registered before any use because the input
  // budget leaves no room for routing logic. Routing starts one cycle later.
  assign port_accept = walk_rsp_valid && walk_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_accept;
    end
  end

  always_ff @(posedge clk) begin
    port_entry <= walk_rsp_entry;
  end

  // RESPONSE ROUTING
  assign first_part  = walk_part[read_pointer];
  assign second_part = walk_part[next_pointer];
  assign third_part  = walk_part[third_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      hold_part  <= first_part;
      hold_slot  <= walk_slot[read_pointer];
      hold_stale <= walk_stale[read_pointer];
      hold_entry <= port_entry;
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      fill_rsp_valid[p] = hold_valid && (hold_part == PART_WIDTH'(p));
    end
  end

  assign fill_rsp_slot  = hold_slot;
  assign fill_rsp_entry = hold_entry;
  assign fill_rsp_stale = hold_stale;

  // RESPONSE CREDITS
  // Up to two responses are not yet charged when walk_rsp_ready is computed:
  // the one in the port register and the one being accepted at the port.
  // Credit room is prepared for the first three walks in line from
  // registered state, and the two handshakes only pick one of them.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      credit_after[p] = rsp_credit[p] + 2'(fill_rsp_credit[p]);
    end
  end

  assign room_first  = (walk_count > (POINTER_WIDTH+1)'(0)) &&
                       (credit_after[first_part] != '0);
  assign room_second = (walk_count > (POINTER_WIDTH+1)'(1)) &&
                       (credit_after[second_part] > 2'(second_part == first_part));
  assign room_third  = (walk_count > (POINTER_WIDTH+1)'(2)) &&
                       (credit_after[third_part] > 2'(third_part == first_part) +
                                                   2'(third_part == second_part));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_rsp_ready <= 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        rsp_credit[p] <= 2'(FILL_RSP_CREDITS);
      end
    end else begin
      if (port_accept) begin
        walk_rsp_ready <= port_valid ? room_third : room_second;
      end else begin
        walk_rsp_ready <= port_valid ? room_second : room_first;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        rsp_credit[p] <= credit_after[p] - 2'(port_valid && (first_part == PART_WIDTH'(p)));
      end
    end
  end

  // STALE WALKS PENDING
  assign stale_pending = (hold_valid && hold_stale) ||
                         ((front_valid & front_stale) != '0) ||
                         ((back_valid & back_stale) != '0) ||
                         ((walk_valid & walk_stale) != '0);

endmodule
