// Cluster partition

module trg_cluster
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_CLUSTER_CHAINS-1:0] scan_in,
  output logic [SCAN_CLUSTER_CHAINS-1:0] scan_out,

  // Issue bus from the dispatch
  input  logic issue_valid,
  input  logic [ISSUE_W-1:0] issue_word,
  output logic issue_credit,

  // Fire records to the top's merge queue
  output logic record_valid,
  output logic [RECORD_W-1:0] record,
  input  logic record_credit,

  output logic idle
);

endmodule
