// Cluster partition

module trg_cluster
  import trg_pkg::*;
  import trg_cluster_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_CLUSTER_CHAINS-1:0] scan_in,
  output logic [SCAN_CLUSTER_CHAINS-1:0] scan_out,

  // Issue bus from the dispatch
  input  logic issue_valid,
  input  logic [ISSUE_W-1:0] issue_word,
  output logic issue_credit,

  // Fire records to the top's merge queue
  output logic record_valid,
  output logic [RECORD_W-1:0] record,
  input  logic record_credit,

  output logic idle
);

  logic issue_valid_west;
  logic [ISSUE_W-1:0] issue_word_west;
  logic record_credit_east;

  logic admit;
  logic admit_end;
  logic [ISSUE_W-1:0] head_word;
  logic [1:0] kind;
  logic table_beat;
  logic [LANE_ID_W-1:0] table_lane;
  logic [THRESHOLD_W/2-1:0] beat_data;
  logic [THRESHOLD_W/2-1:0] threshold_low;
  logic [THRESHOLD_W/2-1:0] threshold_high;
  logic issue_quiet;
  logic end_room;

  logic [EVENT_TAG_W-1:0] tag;
  logic [LANES-1:0] lane_room;
  logic [LANES-1:0] lane_quiet;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][EVENT_TAG_W-1:0] head_tag;
  logic [LANES-1:0][INDEX_W-1:0] head_index;
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0][EVENT_TAG_W-1:0] next_tag;
  logic [LANES-1:0] pop;
  logic collector_quiet;

  logic reset;

  // Register the core reset at the partition edge
  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // Scan is stitched in the layout
  assign scan_out = '0;

  // Register the issue bus at the west edge
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_west <= 1'b0;
    end else begin
      issue_valid_west <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_word_west <= issue_word;
  end

  // Queue and admit
  trg_cluster_issue u_issue (
    .clk(clk),
    .core_reset(reset),
    .word_valid(issue_valid_west),
    .word(issue_word_west),
    .lanes_room(&lane_room),
    .end_room(end_room),
    .admit(admit),
    .admit_end(admit_end),
    .head_word(head_word),
    .quiet(issue_quiet)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_credit <= 1'b0;
    end else begin
      issue_credit <= admit;
    end
  end

  // Hold the threshold beats; beat 1 writes both halves in the cycle after it is admitted
  assign kind = head_word[ISSUE_KIND_LSB +: 2];
  assign table_beat = head_word[TABLE_BEAT_BIT];
  assign table_lane = head_word[TABLE_LANE_LSB +: LANE_ID_W];
  assign beat_data = {head_word[ISSUE_ENTRIES_LSB +: VALUE_W], head_word[ISSUE_VALUE_LSB +: VALUE_W]};

  always_ff @(posedge clk) begin
    if (admit & (kind == KIND_THRESHOLD) & ~table_beat) begin
      threshold_low <= beat_data;
    end
    if (admit & (kind == KIND_THRESHOLD) & table_beat) begin
      threshold_high <= beat_data;
    end
  end

  // Fan the word out to the lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    trg_lane u_lane (
      .clk(clk),
      .core_reset(reset),
      .scan_en(scan_en),
      .admit(admit),
      .kind(kind),
      .entry(head_word[ISSUE_ENTRIES_LSB + ENTRY_W*l +: ENTRY_W]),
      .value(head_word[ISSUE_VALUE_LSB +: VALUE_W]),
      .table_hit(table_lane == LANE_ID_W'(l)),
      .table_beat(table_beat),
      .table_address(head_word[TABLE_ADDR_LSB +: THRESHOLD_ADDR_W]),
      .sweep_rule(head_word[ISSUE_SEQ_LSB +: INDEX_W]),
      .threshold_data({threshold_high, threshold_low}),
      .tag(tag),
      .pop(pop[l]),
      .room(lane_room[l]),
      .head_valid(head_valid[l]),
      .head_tag(head_tag[l]),
      .head_index(head_index[l]),
      .next_valid(next_valid[l]),
      .next_tag(next_tag[l]),
      .quiet(lane_quiet[l])
    );
  end

  // Collect fires and ends
  always_ff @(posedge clk) begin
    if (reset) begin
      record_credit_east <= 1'b0;
    end else begin
      record_credit_east <= record_credit;
    end
  end

  trg_collector u_collector (
    .clk(clk),
    .core_reset(reset),
    .admit_end(admit_end),
    .seq(head_word[ISSUE_SEQ_LSB +: SEQ_W]),
    .end_room(end_room),
    .tag(tag),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_index(head_index),
    .next_valid(next_valid),
    .next_tag(next_tag),
    .pop(pop),
    .record_valid(record_valid),
    .record(record),
    .record_credit(record_credit_east),
    .quiet(collector_quiet)
  );

  // Report idle one cycle late, like every partition
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= ~issue_valid_west & issue_quiet & (&lane_quiet) & collector_quiet;
    end
  end

endmodule
