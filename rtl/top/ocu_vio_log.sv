// Violation log: one input register per partition, round-robin into an eight-entry FIFO.
module ocu_vio_log
  import ocu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [PARTITIONS-1:0]                   vio_valid,
  input  logic [PARTITIONS-1:0][RECORD_WIDTH-1:0] vio_record,
  input  logic [PARTITIONS-1:0]                   vio_drop,
  output logic [PARTITIONS-1:0]                   vio_credit,

  input  logic                                    pop,
  input  logic                                    clear_overflow,
  output logic [LOG_ENTRY_WIDTH-1:0]              head,
  output logic [3:0]                              count,
  output logic [15:0]                             overflow
);

  localparam int PART_WIDTH    = 3;
  localparam int POINTER_WIDTH = 3;

  logic [PARTITIONS-1:0]                   report_valid;
  logic [PARTITIONS-1:0][RECORD_WIDTH-1:0] report_record;
  logic [PARTITIONS-1:0]                   grant;
  logic                                    any_report;

  logic [PARTITIONS-1:0]                   pick_grant;  // registered one-hot grant
  logic                                    pick_valid;
  logic [RECORD_WIDTH-1:0]                 pick_record;
  logic [PART_WIDTH-1:0]                   pick_part;

  logic [LOG_ENTRIES-1:0][RECORD_WIDTH-1:0] log_entry;
  logic [POINTER_WIDTH-1:0]                write_pointer;
  logic [POINTER_WIDTH-1:0]                read_pointer;
  logic                                    full;
  logic                                    push;
  logic                                    pop_entry;

  logic                                    pick_dropped;
  logic [3:0]                              drop_total;
  logic [3:0]                              drop_pending;
  logic [16:0]                             overflow_sum;
  logic [15:0]                             overflow_base;

  // INPUT REGISTERS
  // One report credit per partition, so a register is always free when a
  // report arrives, and it is never loaded and taken in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= (report_valid & ~grant) | vio_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (vio_valid[p]) begin
        report_record[p] <= vio_record[p];
      end
    end
  end

  // ROUND ROBIN
  assign any_report = (report_valid != '0);

  ocu_round_robin #(
    .WIDTH (PARTITIONS)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (report_valid),
    .advance (any_report),
    .grant   (grant)
  );

  assign vio_credit = grant;

  // PICK
  // The grant is registered before the record mux, which feeds the log
  // entries directly. The long mux wires along the spine then start at a
  // register, and a record still enters the log two edges after its grant.
  // A granted record holds for that cycle because its credit has only just
  // left for the partition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_grant <= '0;
    end else begin
      pick_grant <= grant;
    end
  end

  assign pick_valid = (pick_grant != '0);

  always_comb begin
    pick_record = '0;
    pick_part   = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      pick_record = pick_record | (report_record[p] & {RECORD_WIDTH{pick_grant[p]}});
      pick_part   = pick_part | (PART_WIDTH'(p) & {PART_WIDTH{pick_grant[p]}});
    end
    pick_record[LOG_PART_LSB +: PART_WIDTH] = pick_part;
  end

  // LOG FIFO
  assign full      = (count == 4'(LOG_ENTRIES));
  assign push      = pick_valid && !full;
  assign pop_entry = pop && (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop_entry) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 4'(push) - 4'(pop_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      log_entry[write_pointer] <= pick_record;
    end
  end

  // The entries have no reset, so an empty log reads as zero.
  assign head = (count != '0) ? LOG_ENTRY_WIDTH'(log_entry[read_pointer]) : '0;

  // OVERFLOW COUNT
  // Drops are summed one cycle before they are added, to keep the
  // nine-input count out of the 16-bit saturating add.
  assign pick_dropped = pick_valid && full;

  always_comb begin
    drop_total = 4'(pick_dropped);
    for (int p = 0; p < PARTITIONS; p++) begin
      drop_total = drop_total + 4'(vio_drop[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= '0;
    end else begin
      drop_pending <= drop_total;
    end
  end

  assign overflow_base = clear_overflow ? 16'd0 : overflow;
  assign overflow_sum  = {1'b0, overflow_base} + 17'(drop_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= '0;
    end else begin
      overflow <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
    end
  end

endmodule
