// Register offsets of the AHB-Lite port, as word addresses (byte offset / 4).
package ocu_reg_pkg;

  localparam logic [31:0] ID_VALUE = 32'h4F43_5531;

  // CONTROL AND STATUS
  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_STATUS      = 10'h001;
  localparam logic [9:0] REG_CHG_PAGE_LO = 10'h004;
  localparam logic [9:0] REG_CHG_PAGE_HI = 10'h005;
  localparam logic [9:0] REG_CHG_CTRL    = 10'h006;
  localparam logic [9:0] REG_LOG_HEAD_LO = 10'h008;
  localparam logic [9:0] REG_LOG_HEAD_HI = 10'h009;
  localparam logic [9:0] REG_LOG_POP     = 10'h00A;
  localparam logic [9:0] REG_LOG_STATUS  = 10'h00B;
  localparam logic [9:0] REG_IRQ_EN      = 10'h00C;
  localparam logic [9:0] REG_BIST_CTRL   = 10'h010;
  localparam logic [9:0] REG_BIST_STATUS = 10'h011;

  // KEY TABLE, 64 WORDS FROM BYTE OFFSET 0x100
  localparam logic [3:0] KEY_PAGE = 4'h1;

  function automatic logic register_mapped(input logic [9:0] word);
    if (word[9:6] == KEY_PAGE) begin
      return 1'b1;
    end
    case (word)
      REG_ID,
      REG_STATUS,
      REG_CHG_PAGE_LO,
      REG_CHG_PAGE_HI,
      REG_CHG_CTRL,
      REG_LOG_HEAD_LO,
      REG_LOG_HEAD_HI,
      REG_LOG_POP,
      REG_LOG_STATUS,
      REG_IRQ_EN,
      REG_BIST_CTRL,
      REG_BIST_STATUS: return 1'b1;
      default:         return 1'b0;
    endcase
  endfunction

endpackage
