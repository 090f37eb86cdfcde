// AHB-Lite host interface

module trg_host
  import trg_pkg::*;
(
  // Fabric domain
  input  logic hclk,
  input  logic fabric_reset,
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

  // Core domain
  input  logic clk,
  input  logic core_reset,
  output logic run,
  output logic sweep_start,
  output logic table_valid,
  output logic [1:0] table_select,
  output logic [1:0] table_cluster,
  output logic [LANE_ID_W-1:0] table_lane,
  output logic [DEP_ADDR_W-1:0] table_address,
  output logic [THRESHOLD_W-1:0] table_data,
  input  logic block_idle,
  input  logic event_taken,
  input  logic event_dropped,
  input  logic fire_sent,
  input  logic [7:0] fire_credits
);

endmodule
