// Ingress FIFO

module trg_ingress
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Events from the top's port register
  input  logic ev_valid,
  input  logic [EVENT_W-1:0] ev_data,

  // Head for the walker
  input  logic pop,
  output logic head_valid,
  output logic [EVENT_W-1:0] head_event
);

  // The head register holds one event, so the store behind it holds the rest
  localparam int STORE_DEPTH = INGRESS_SLOTS - 1;
  localparam int POINTER_W = 4;
  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(STORE_DEPTH - 1);

  logic [EVENT_W-1:0] entry [STORE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] count;
  logic head_free;
  logic stored;
  logic refill;

  // Write every event into the store so that the write does not wait for the
  // walker; a bypassed event is read back out of it at the same edge
  always_ff @(posedge clk) begin
    if (ev_valid) begin
      entry[write_pointer] <= ev_data;
    end
  end

  assign head_free = !head_valid || pop;
  assign stored = count != '0;
  assign refill = head_free && (stored || ev_valid);

  // Load the head from the store, or straight from the port when it is empty
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (stored) begin
        head_event <= entry[read_pointer];
      end else if (ev_valid) begin
        head_event <= ev_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (head_free) begin
        head_valid <= stored || ev_valid;
      end
      if (ev_valid) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      if (ev_valid && !refill) begin
        count <= count + 1'b1;
      end else if (refill && !ev_valid) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
