// Fire link port and credits

module trg_fire_port
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Pins
  output logic fire_valid,
  output logic [FIRE_W-1:0] fire_data,
  input  logic fire_credit,

  // Merge
  input  logic send,
  input  logic [FIRE_W-1:0] handle,
  output logic credit_available,
  output logic [7:0] credits
);

  logic credit_returned;
  logic [7:0] credits_next;

  // Port registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fire_valid <= 1'b0;
      credit_returned <= 1'b0;
    end else begin
      fire_valid <= send;
      credit_returned <= fire_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      fire_data <= handle;
    end
  end

  // Count the credits held
  always_comb begin
    credits_next = credits;
    if (credit_returned && !send) begin
      credits_next = credits + 1'b1;
    end else if (send && !credit_returned) begin
      credits_next = credits - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= '0;
      credit_available <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

endmodule
