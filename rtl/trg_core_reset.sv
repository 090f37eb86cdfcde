// Core reset synchronizer and hold

module trg_core_reset
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic released,
  output logic core_reset
);

  localparam int COUNT_W = $clog2(RESET_HOLD_CYCLES + 1);
  localparam logic [COUNT_W-1:0] HOLD_DONE = COUNT_W'(RESET_HOLD_CYCLES);

  logic stage1;
  logic stage2;
  logic [COUNT_W-1:0] hold_count;

  // Clear the synchronizer as soon as rst_n falls and release it on clk.
  // The clear sets core_reset and the top's stage at once, so every level is in reset by the third edge after the fall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign released = stage2;

  // Count the hold after release
  always_ff @(posedge clk) begin
    if (!released) begin
      hold_count <= '0;
    end else if (hold_count != HOLD_DONE) begin
      hold_count <= hold_count + COUNT_W'(1);
    end
  end

  // Hold the reset after release
  // Counting edge 0 as the first edge that samples rst_n high, core_reset is
  // low from edge RESET_HOLD_CYCLES + 2 (edge 14) on. One more register in
  // every level then ends the reset at edge 16 there.
  always_ff @(posedge clk or negedge released) begin
    if (!released) begin
      core_reset <= 1'b1;
    end else begin
      core_reset <= hold_count != HOLD_DONE;
    end
  end

endmodule
