// Collector behind the core reset path

module trg_collector_reset_path
  import trg_pkg::*;
  import trg_cluster_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic admit_end,
  input  logic [SEQ_W-1:0] seq,
  output logic end_room,

  output logic [EVENT_TAG_W-1:0] tag,
  input  logic [LANES-1:0] head_valid,
  input  logic [LANES-1:0][EVENT_TAG_W-1:0] head_tag,
  input  logic [LANES-1:0][INDEX_W-1:0] head_index,
  input  logic [LANES-1:0] next_valid,
  input  logic [LANES-1:0][EVENT_TAG_W-1:0] next_tag,
  output logic [LANES-1:0] pop,

  output logic record_valid,
  output logic [RECORD_W-1:0] record,
  input  logic record_credit,

  output logic quiet
);

  logic core_reset;
  logic reset;

  // Hold the core reset as the top does
  trg_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_reset(core_reset)
  );

  // Stage it at the cluster edge
  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  trg_collector u_collector (
    .clk(clk),
    .core_reset(reset),
    .admit_end(admit_end),
    .seq(seq),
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
    .record_credit(record_credit),
    .quiet(quiet)
  );

endmodule
