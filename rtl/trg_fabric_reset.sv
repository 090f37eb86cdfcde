// Fabric reset synchronizer

module trg_fabric_reset (
  input  logic hclk,
  input  logic hresetn,
  output logic fabric_reset
);

endmodule
