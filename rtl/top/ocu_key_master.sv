// Master copy of the key-ID-to-domain table, with a broadcast of every write.
module ocu_key_master
  import ocu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       write,
  input  logic [KEYID_WIDTH-1:0]     write_index,
  input  logic [KEY_ENTRY_WIDTH-1:0] write_data,
  input  logic [KEYID_WIDTH-1:0]     read_index,
  output logic [KEY_ENTRY_WIDTH-1:0] read_data,

  output logic                       cfg_key_we,
  output logic [KEYID_WIDTH-1:0]     cfg_key_index,
  output logic [KEY_ENTRY_WIDTH-1:0] cfg_key_data
);

  logic [KEY_ENTRIES-1:0][KEY_ENTRY_WIDTH-1:0] table_entry;

  // MASTER COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_entry <= '0;
    end else if (write) begin
      table_entry[write_index] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= table_entry[read_index];
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_key_we <= 1'b0;
    end else begin
      cfg_key_we <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      cfg_key_index <= write_index;
      cfg_key_data  <= write_data;
    end
  end

endmodule
