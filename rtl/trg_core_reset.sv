// Core reset synchronizer and hold

module trg_core_reset
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic core_reset
);

endmodule
