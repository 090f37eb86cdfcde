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

  // The store keeps one slot more than it can ever hold (a valid head and at
  // most 15 behind it), so the slot under the write pointer is always free
  // and is written at every edge. The late ev_valid then only moves the
  // pointer instead of enabling 64 flops.
  localparam int POINTER_W = 4;
  localparam int STORE_DEPTH = 2 ** POINTER_W;

  logic [EVENT_W-1:0] entry [STORE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] count;
  logic head_free;
  logic stored;
  logic refill;

  always_ff @(posedge clk) begin
    entry[write_pointer] <= ev_data;
  end

  assign head_free = !head_valid || pop;
  assign stored = count != '0;
  assign refill = head_free && (stored || ev_valid);

  // Load the head from the store, or straight from the port when it is empty
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_event <= stored ? entry[read_pointer] : ev_data;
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
        write_pointer <= write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (ev_valid && !refill) begin
        count <= count + 1'b1;
      end else if (refill && !ev_valid) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
