`timescale 1ns/1ps

module top_ahb_master (
  input  logic        sample,
  input  logic        drive,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  import top_ref_pkg::*;

  localparam int WAIT_LIMIT = 400;

  logic        master_sel;
  logic [11:0] master_addr;
  logic [1:0]  master_trans;
  logic        master_write;
  logic [2:0]  master_size;
  bit          in_transfer;
  longint      finished_at;

  // Requests from the bench, served one at a time
  bit          request;
  logic [11:0] request_addr;
  bit          request_write;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  logic [31:0] response_data;
  int          response_status;
  bit          idle_check;                    // set once the slave has come out of reset

  // Second transfer of a pipelined pair, its address phase overlapping the first one's data phase
  bit          request_pair;
  logic [11:0] second_addr;
  bit          second_write;
  logic [2:0]  second_size;
  logic [31:0] second_wdata;
  logic [31:0] second_data;
  int          second_status;

  // The master leaves the bus idle the moment its own reset is asserted.
  assign hsel = rst_n & master_sel;
  assign htrans = rst_n ? master_trans : 2'b00;
  assign haddr = master_addr;
  assign hwrite = master_write;
  assign hsize = master_size;

  initial begin
    master_sel = 1'b0;
    master_addr = '0;
    master_trans = 2'b00;
    master_write = 1'b0;
    master_size = 3'd2;
    hwdata = '0;
    in_transfer = 1'b0;
    finished_at = -1;
    idle_check = 1'b0;
    request = 1'b0;
    request_addr = '0;
    request_write = 1'b0;
    request_size = 3'd2;
    request_wdata = '0;
    response_data = '0;
    response_status = AHB_OKAY;
    request_pair = 1'b0;
    second_addr = '0;
    second_write = 1'b0;
    second_size = 3'd2;
    second_wdata = '0;
    second_data = '0;
    second_status = AHB_OKAY;
  end

  // IDLE BUS CHECK
  always @(posedge sample) begin
    if (!rst_n)
      idle_check = 1'b0;
    else if (idle_check && !in_transfer && finished_at != fab_cyc && (!hreadyout || hresp))
      bench_fail($sformatf("AHB slave shows hreadyout=%0d hresp=%0d with no transfer", hreadyout, hresp));
  end

  task automatic go_idle();
    master_sel = 1'b0;
    master_trans = 2'b00;
    in_transfer = 1'b0;
  endtask

  // SINGLE TRANSFER
  task automatic transfer(input logic [11:0] addr, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output int status);
    bit error_first;
    int waits;
    status = AHB_ABORTED;
    rdata = '0;
    error_first = 1'b0;
    waits = 0;

    @(posedge drive);
    if (!rst_n)
      return;
    in_transfer = 1'b1;
    master_sel = 1'b1;
    master_addr = addr;
    master_trans = 2'b10;
    master_write = write;
    master_size = size;

    @(posedge sample);
    if (!rst_n) begin
      go_idle();
      return;
    end
    if (!hreadyout)
      bench_fail("AHB slave not ready at an address phase");

    @(posedge drive);
    master_sel = 1'b0;
    master_trans = 2'b00;
    hwdata = write ? wdata : rnd();

    forever begin
      @(posedge sample);
      if (!rst_n) begin
        go_idle();
        return;
      end
      if (hreadyout) begin
        if (hresp) begin
          if (!error_first)
            bench_fail($sformatf("AHB ERROR at %h without its first cycle", addr));
          status = AHB_ERROR;
        end else begin
          if (error_first)
            bench_fail($sformatf("AHB ERROR at %h cut short", addr));
          status = AHB_OKAY;
          rdata = hrdata;
        end
        break;
      end
      if (hresp)
        error_first = 1'b1;
      else if (error_first)
        bench_fail($sformatf("AHB ERROR at %h dropped before its second cycle", addr));
      waits++;
      if (waits > WAIT_LIMIT)
        bench_fail($sformatf("AHB transfer at %h hangs", addr));
    end
    finished_at = fab_cyc;
    in_transfer = 1'b0;
    idle_check = 1'b1;
  endtask

  // DATA PHASE
  // Waits out one data phase and returns at the sample point of its last cycle, in which a
  // pipelined address phase is taken too.
  task automatic data_phase(input logic [11:0] addr, output logic [31:0] rdata, output int status);
    bit error_first;
    int waits;
    error_first = 1'b0;
    waits = 0;
    status = AHB_ABORTED;
    rdata = '0;
    forever begin
      @(posedge sample);
      if (!rst_n) begin
        go_idle();
        return;
      end
      if (hreadyout) begin
        if (hresp) begin
          if (!error_first)
            bench_fail($sformatf("AHB ERROR at %h without its first cycle", addr));
          status = AHB_ERROR;
        end else begin
          if (error_first)
            bench_fail($sformatf("AHB ERROR at %h cut short", addr));
          status = AHB_OKAY;
          rdata = hrdata;
        end
        break;
      end
      if (hresp)
        error_first = 1'b1;
      else if (error_first)
        bench_fail($sformatf("AHB ERROR at %h dropped before its second cycle", addr));
      waits++;
      if (waits > WAIT_LIMIT)
        bench_fail($sformatf("AHB transfer at %h hangs", addr));
    end
  endtask

  // PIPELINED PAIR
  // The second address phase is held through the first transfer's wait states and ERROR cycles.
  task automatic transfer_pair();
    response_status = AHB_ABORTED;
    second_status = AHB_ABORTED;
    @(posedge drive);
    if (!rst_n)
      return;
    in_transfer = 1'b1;
    master_sel = 1'b1;
    master_addr = request_addr;
    master_trans = 2'b10;
    master_write = request_write;
    master_size = request_size;

    @(posedge sample);
    if (!rst_n) begin
      go_idle();
      return;
    end
    if (!hreadyout)
      bench_fail("AHB slave not ready at an address phase");

    @(posedge drive);
    master_addr = second_addr;
    master_write = second_write;
    master_size = second_size;
    hwdata = request_write ? request_wdata : rnd();
    data_phase(request_addr, response_data, response_status);
    if (response_status == AHB_ABORTED)
      return;

    @(posedge drive);
    master_sel = 1'b0;
    master_trans = 2'b00;
    hwdata = second_write ? second_wdata : rnd();
    data_phase(second_addr, second_data, second_status);
    finished_at = fab_cyc;
    in_transfer = 1'b0;
    idle_check = 1'b1;
  endtask

  always begin
    wait (request);
    if (request_pair)
      transfer_pair();
    else
      transfer(request_addr, request_write, request_size, request_wdata, response_data, response_status);
    request = 1'b0;
  end

endmodule
