// Event link port and credits

module trg_event_port
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Pins
  input  logic ev_valid,
  input  logic [EVENT_W-1:0] ev_data,
  output logic ev_credit,

  // Dispatch
  output logic event_valid,
  output logic [EVENT_W-1:0] event_data,
  input  logic taken,
  input  logic dropped,

  // Counters
  output logic event_taken,
  output logic event_dropped
);

  localparam int OWED_W = 5;

  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] owed_next;
  logic credit_due;

  // Port registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_valid <= 1'b0;
      ev_credit <= 1'b0;
    end else begin
      event_valid <= ev_valid;
      ev_credit <= credit_due;
    end
  end

  always_ff @(posedge clk) begin
    event_data <= ev_data;
  end

  // Take the dispatch's pulses
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_taken <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      event_taken <= taken;
      event_dropped <= dropped;
    end
  end

  // Return owed credits one an edge. The count starts at the ingress slots,
  // and the extra register ahead of the port sets the first return at edge 18.
  always_comb begin
    owed_next = owed;
    if (event_taken && owed == '0) begin
      owed_next = owed + 1'b1;
    end else if (!event_taken && owed != '0) begin
      owed_next = owed - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      owed <= OWED_W'(INGRESS_SLOTS);
      credit_due <= 1'b0;
    end else begin
      owed <= owed_next;
      credit_due <= owed != '0;
    end
  end

endmodule
