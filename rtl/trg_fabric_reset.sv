// Fabric reset synchronizer

module trg_fabric_reset (
  input  logic hclk,
  input  logic hresetn,
  output logic fabric_reset
);

  logic released;

  // Synchronize the raw reset
  trg_sync u_sync (
    .clk(hclk),
    .data_in(hresetn),
    .data_out(released)
  );

  // Keep the release one edge after edge 0 with no register behind the
  // synchronizer, because the host serves a transfer taken at edge 0 as soon
  // as this reset ends.
  assign fabric_reset = !released;

endmodule
