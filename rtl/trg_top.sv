// Bradawl-TRG top level

module trg_top
  import trg_pkg::*;
(
  // Clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // Event link, west edge
  input  logic ev_valid,
  input  logic [EVENT_W-1:0] ev_data,
  output logic ev_credit,

  // Fire link, east edge
  output logic fire_valid,
  output logic [FIRE_W-1:0] fire_data,
  input  logic fire_credit,

  // AHB-Lite, south edge
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
