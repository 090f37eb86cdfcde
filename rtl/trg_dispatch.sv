// Dispatch partition

module trg_dispatch
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_DISPATCH_CHAINS-1:0] scan_in,
  output logic [SCAN_DISPATCH_CHAINS-1:0] scan_out,

  // Events from the top's port register
  input  logic ev_valid,
  input  logic [EVENT_W-1:0] ev_data,
  output logic ev_taken,
  output logic ev_dropped,

  // Control from the top
  input  logic run,
  input  logic sweep_start,
  input  logic table_valid,
  input  logic [1:0] table_select,
  input  logic [1:0] table_cluster,
  input  logic [LANE_ID_W-1:0] table_lane,
  input  logic [DEP_ADDR_W-1:0] table_address,
  input  logic [THRESHOLD_W-1:0] table_data,
  output logic idle,

  // Issue buses, one per cluster
  output logic [CLUSTERS-1:0] issue_valid,
  output logic [CLUSTERS-1:0][ISSUE_W-1:0] issue_word,
  input  logic [CLUSTERS-1:0] issue_credit
);

endmodule
