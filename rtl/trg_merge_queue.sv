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

  // Pointers wrap at MERGE_QUEUE_DEPTH, which is 8
  localparam int POINTER_W = 3;

  logic [RECORD_W-1:0] entry [MERGE_QUEUE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;
  logic [POINTER_W:0] count_next;

  // Store arriving records
  always_ff @(posedge clk) begin
    if (record_valid) begin
      entry[write_pointer] <= record;
    end
  end

  // Count and pointers
  always_comb begin
    count_next = count;
    if (record_valid && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !record_valid) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      head_valid <= count_next != 0;
    end
  end

  assign head = entry[read_pointer];

  // Return one record credit for each pop
  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_credit <= 1'b0;
    end else begin
      record_credit <= pop;
    end
  end

endmodule
