// Fire collector

module trg_collector
  import trg_pkg::*;
  import trg_cluster_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Event ends at admission
  input  logic admit_end,
  input  logic [SEQ_W-1:0] seq,
  output logic end_room,

  // Lane fire FIFOs
  output logic [EVENT_TAG_W-1:0] tag,
  input  logic [LANES-1:0] head_valid,
  input  logic [LANES-1:0][EVENT_TAG_W-1:0] head_tag,
  input  logic [LANES-1:0][INDEX_W-1:0] head_index,
  input  logic [LANES-1:0] next_valid,
  input  logic [LANES-1:0][EVENT_TAG_W-1:0] next_tag,
  output logic [LANES-1:0] pop,

  // Records to the top
  output logic record_valid,
  output logic [RECORD_W-1:0] record,
  input  logic record_credit,

  output logic quiet
);

  localparam int END_POINTER_W = $clog2(END_QUEUE_DEPTH) + 1;
  localparam int END_COUNT_W = $clog2(END_QUEUE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(MERGE_QUEUE_DEPTH + 1);

  logic end_8;
  logic end_9;
  logic end_10;
  logic [SEQ_W-1:0] seq_8;
  logic [SEQ_W-1:0] seq_9;
  logic [SEQ_W-1:0] seq_10;

  logic [SEQ_W-1:0] end_seq [END_QUEUE_DEPTH];
  logic [END_POINTER_W-1:0] end_write_pointer;
  logic [END_POINTER_W-1:0] end_read_pointer;
  logic [END_COUNT_W-1:0] ends_reserved;
  logic end_pop_seen;
  logic [EVENT_TAG_W-1:0] head_event_tag;
  logic [CREDIT_W-1:0] credit;

  logic end_valid;
  logic [SEQ_W-1:0] head_seq;
  logic [LANES-1:0] match;
  logic [LANES-1:0] more;
  logic [LANES-1:0] first;
  logic found;
  logic last_fire;
  logic any_fire;
  logic send;
  logic end_pop;
  logic [LANE_ID_W-1:0] fire_lane;
  logic [INDEX_W-1:0] fire_index;

  // Carry event ends alongside the lanes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_8 <= 1'b0;
      end_9 <= 1'b0;
      end_10 <= 1'b0;
    end else begin
      end_8 <= admit_end;
      end_9 <= end_8;
      end_10 <= end_9;
    end
  end

  always_ff @(posedge clk) begin
    seq_8 <= seq;
    seq_9 <= seq_8;
    seq_10 <= seq_9;
  end

  // Queue an end as its last word leaves the rule state, and start the next tag
  always_ff @(posedge clk) begin
    if (end_10) begin
      end_seq[end_write_pointer[END_POINTER_W-2:0]] <= seq_10;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_write_pointer <= '0;
      tag <= '0;
    end else if (end_10) begin
      end_write_pointer <= end_write_pointer + END_POINTER_W'(1);
      tag <= tag + EVENT_TAG_W'(1);
    end
  end

  assign end_valid = end_write_pointer != end_read_pointer;
  assign head_seq = end_seq[end_read_pointer[END_POINTER_W-2:0]];

  // Find the lowest lane with a fire of the oldest event
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      match[l] = head_valid[l] & (head_tag[l] == head_event_tag);
      more[l] = next_valid[l] & (next_tag[l] == head_event_tag);
    end
  end

  always_comb begin
    found = 1'b0;
    first = '0;
    fire_lane = '0;
    fire_index = '0;
    for (int l = 0; l < LANES; l++) begin
      first[l] = match[l] & ~found;
      found = found | match[l];
      fire_lane = fire_lane | (LANE_ID_W'(l) & {LANE_ID_W{first[l]}});
      fire_index = fire_index | (head_index[l] & {INDEX_W{first[l]}});
    end
  end

  // The fire is the last one when its lane has no more and no higher lane has any
  assign any_fire = |match;
  assign last_fire = ~|(match & ~first) & ~|(more & first);

  // Send while a record credit is held
  assign send = end_valid & (credit != '0);
  assign pop = first & {LANES{send}};
  assign end_pop = send & (~any_fire | last_fire);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_read_pointer <= '0;
      head_event_tag <= '0;
    end else if (end_pop) begin
      end_read_pointer <= end_read_pointer + END_POINTER_W'(1);
      head_event_tag <= head_event_tag + EVENT_TAG_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      record[RECORD_FIRE_BIT] <= any_fire;
      record[RECORD_DONE_BIT] <= ~any_fire | last_fire;
      record[RECORD_SEQ_LSB +: SEQ_W] <= head_seq;
      record[RECORD_LANE_LSB +: LANE_ID_W] <= fire_lane;
      record[RECORD_INDEX_LSB +: INDEX_W] <= fire_index;
    end
  end

  // Count record credits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit <= CREDIT_W'(MERGE_QUEUE_DEPTH);
    end else begin
      credit <= credit + CREDIT_W'(record_credit) - CREDIT_W'(send);
    end
  end

  // Reserve end slots at admission and release them a cycle after the pop
  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_pop_seen <= 1'b0;
      ends_reserved <= '0;
    end else begin
      end_pop_seen <= end_pop;
      ends_reserved <= ends_reserved + END_COUNT_W'(admit_end) - END_COUNT_W'(end_pop_seen);
    end
  end

  assign end_room = ends_reserved != END_COUNT_W'(END_QUEUE_DEPTH);
  assign quiet = ~end_valid & ~record_valid;

  // Check that admission kept a slot for every end
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  // Hold the check off until the first reset: before it the state is arbitrary
  always @(posedge clk) begin
    if (core_reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || core_reset !== 1'b0)
    ~end_10 | ((end_write_pointer - end_read_pointer) != END_POINTER_W'(END_QUEUE_DEPTH)));
`endif

endmodule
