// Core reset synchronizer and hold

module trg_core_reset
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic core_reset
);

  localparam int COUNT_W = $clog2(RESET_HOLD_CYCLES + 1);
  localparam logic [COUNT_W-1:0] HOLD_DONE = COUNT_W'(RESET_HOLD_CYCLES);

  logic released;
  logic [COUNT_W-1:0] hold_count;

  // Synchronize the raw reset
  trg_sync u_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(released)
  );

  // Hold the reset after release
  // Counting edge 0 as the first edge that samples rst_n high, core_reset is
  // low from edge RESET_HOLD_CYCLES + 2 (edge 14) on. One more register in
  // every level then ends the reset at edge 16 there.
  always_ff @(posedge clk) begin
    if (!released) begin
      hold_count <= '0;
      core_reset <= 1'b1;
    end else begin
      if (hold_count != HOLD_DONE) begin
        hold_count <= hold_count + COUNT_W'(1);
      end
      core_reset <= hold_count != HOLD_DONE;
    end
  end

endmodule
