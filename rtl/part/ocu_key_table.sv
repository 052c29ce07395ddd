// Partition copy of the key-ID to domain table.
module ocu_key_table
  import ocu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       cfg_key_we,
  input  logic [KEYID_WIDTH-1:0]     cfg_key_index,
  input  logic [KEY_ENTRY_WIDTH-1:0] cfg_key_data,

  input  logic [KEYID_WIDTH-1:0]     read_index,
  output logic [KEY_ENTRY_WIDTH-1:0] read_entry
);

  logic                       write_valid;
  logic [KEYID_WIDTH-1:0]     write_index;
  logic [KEY_ENTRY_WIDTH-1:0] write_data;
  logic [KEY_ENTRY_WIDTH-1:0] table_entry [KEY_ENTRIES];

  // NORTH PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_key_we;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_key_we) begin
      write_index <= cfg_key_index;
      write_data  <= cfg_key_data;
    end
  end

  // TABLE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < KEY_ENTRIES; i++) begin
        table_entry[i] <= '0;
      end
    end else if (write_valid) begin
      table_entry[write_index] <= write_data;
    end
  end

  assign read_entry = table_entry[read_index];

endmodule
