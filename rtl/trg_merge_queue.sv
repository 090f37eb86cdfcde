// Merge queue of one cluster

module trg_merge_queue
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Records from the cluster
  input  logic record_valid,
  input  logic [RECORD_W-1:0] record,
  output logic record_credit,

  // Head for the merge
  input  logic pop,
  output logic head_valid,
  output logic [RECORD_W-1:0] head
);

  // The head sits in its own register so that the merge starts from flops,
  // and the store behind it holds the other records that the credits allow
  localparam int STORE_DEPTH = MERGE_QUEUE_DEPTH - 1;
  localparam int POINTER_W = 3;
  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(STORE_DEPTH - 1);

  logic [RECORD_W-1:0] entry [STORE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] count;
  logic head_free;
  logic stored;
  logic refill;

  // Store every arriving record; a bypassed one is read back out at the same edge
  always_ff @(posedge clk) begin
    if (record_valid) begin
      entry[write_pointer] <= record;
    end
  end

  assign head_free = !head_valid || pop;
  assign stored = count != '0;
  assign refill = head_free && (stored || record_valid);

  // Load the head from the store, or straight from the cluster when it is empty
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= stored ? entry[read_pointer] : record;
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
        head_valid <= stored || record_valid;
      end
      if (record_valid) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      if (record_valid && !refill) begin
        count <= count + 1'b1;
      end else if (refill && !record_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // Return one record credit for each pop
  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_credit <= 1'b0;
    end else begin
      record_credit <= pop;
    end
  end

endmodule
