// Cluster issue queue and admission

module trg_cluster_issue
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Issue register
  input  logic word_valid,
  input  logic [ISSUE_W-1:0] word,

  // Room behind admission
  input  logic lanes_room,
  input  logic end_room,

  // Admitted word
  output logic admit,
  output logic admit_end,
  output logic [ISSUE_W-1:0] head_word,

  output logic quiet
);

  localparam int POINTER_W = $clog2(ISSUE_QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(ISSUE_QUEUE_DEPTH + 1);

  logic [ISSUE_W-1:0] queue [ISSUE_QUEUE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;

  logic queued;
  logic head_valid;
  logic head_end;
  logic push;
  logic pop;

  // Take the head from the queue, or from the issue register when the queue is empty
  assign queued = count != '0;
  assign head_valid = queued | word_valid;
  assign head_word = queued ? queue[read_pointer] : word;
  assign head_end = (head_word[ISSUE_KIND_LSB +: 2] == KIND_EVENT) & head_word[ISSUE_LAST_BIT];

  // Admit only with a fire slot in every lane and, for an event end, an end slot
  assign admit = head_valid & lanes_room & (end_room | ~head_end);
  assign admit_end = admit & head_end;

  // Queue what was not admitted
  assign push = word_valid & (queued | ~admit);
  assign pop = admit & queued;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign quiet = ~queued;

  // Check the dispatch's credits
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  // Hold the check off until the first reset: before it the state is arbitrary
  always @(posedge clk) begin
    if (core_reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || core_reset !== 1'b0)
    ~push | (count != COUNT_W'(ISSUE_QUEUE_DEPTH)));
`endif

endmodule
