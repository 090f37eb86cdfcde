// Dispatch partition

module trg_dispatch
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_DISPATCH_CHAINS-1:0] scan_in,
  output logic [SCAN_DISPATCH_CHAINS-1:0] scan_out,

  // Events from the top's port register
  input  logic ev_valid,
  input  logic [EVENT_W-1:0] ev_data,
  output logic ev_taken,
  output logic ev_dropped,

  // Control from the top
  input  logic run,
  input  logic sweep_start,
  input  logic table_valid,
  input  logic [1:0] table_select,
  input  logic [1:0] table_cluster,
  input  logic [LANE_ID_W-1:0] table_lane,
  input  logic [DEP_ADDR_W-1:0] table_address,
  input  logic [THRESHOLD_W-1:0] table_data,
  output logic idle,

  // Issue buses, one per cluster
  output logic [CLUSTERS-1:0] issue_valid,
  output logic [CLUSTERS-1:0][ISSUE_W-1:0] issue_word,
  input  logic [CLUSTERS-1:0] issue_credit
);

  logic running;

  logic head_valid;
  logic [EVENT_W-1:0] head_event;
  logic pop;

  logic head_write;
  logic [CLUSTERS-1:0] dependency_write;
  logic [DEP_ADDR_W-1:0] write_address;
  logic [THRESHOLD_W-1:0] write_data;

  logic [CLUSTERS-1:0] credit_available;
  logic [CLUSTERS-1:0] walk_valid;
  logic [CLUSTERS-1:0][DEP_ADDR_W-1:0] walk_address;
  logic [CLUSTERS-1:0] walk_last;
  logic [VALUE_W-1:0] walk_value;
  logic [SEQ_W-1:0] walk_seq;
  logic walker_busy;

  logic [CLUSTERS-1:0] command_valid;
  logic [1:0] command_kind;
  logic [SEQ_W-1:0] command_seq;
  logic [VALUE_W-1:0] command_value;
  logic [VALUE_W-1:0] command_data;
  logic command_busy;

  logic [CLUSTERS-1:0] issue_busy;

  logic reset;

  // Register the core reset at the partition edge
  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // Register the run flag at the partition edge
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else begin
      running <= run;
    end
  end

  // Ingress FIFO
  trg_ingress u_ingress (
    .clk(clk),
    .core_reset(reset),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_event(head_event)
  );

  // Head lookup and list walker
  trg_walker u_walker (
    .clk(clk),
    .core_reset(reset),
    .run(running),
    .head_valid(head_valid),
    .head_event(head_event),
    .pop(pop),
    .table_write(head_write),
    .table_address(write_address),
    .table_data(write_data[HEAD_FIELD_W*CLUSTERS-1:0]),
    .credit_available(credit_available),
    .request_valid(walk_valid),
    .request_address(walk_address),
    .request_last(walk_last),
    .request_value(walk_value),
    .request_seq(walk_seq),
    .ev_taken(ev_taken),
    .ev_dropped(ev_dropped),
    .busy(walker_busy)
  );

  // Table writes and sweep
  trg_dispatch_command u_command (
    .clk(clk),
    .core_reset(reset),
    .sweep_start(sweep_start),
    .table_valid(table_valid),
    .table_select(table_select),
    .table_cluster(table_cluster),
    .table_lane(table_lane),
    .table_address(table_address),
    .table_data(table_data),
    .head_write(head_write),
    .dependency_write(dependency_write),
    .write_address(write_address),
    .write_data(write_data),
    .credit_available(credit_available),
    .request_valid(command_valid),
    .request_kind(command_kind),
    .request_seq(command_seq),
    .request_value(command_value),
    .request_data(command_data),
    .busy(command_busy)
  );

  // Dependency SRAMs and issue registers, one set per cluster. The walker and
  // the command unit never request in the same cycle, because commands run
  // only while the block is idle and the walker is stopped, so the fields are
  // selected by the command unit's early busy flag.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_issue
    trg_dispatch_issue u_issue (
      .clk(clk),
      .core_reset(reset),
      .request_valid(walk_valid[c] || command_valid[c]),
      .request_read(walk_valid[c]),
      .request_address(walk_address[c]),
      .request_kind(command_busy ? command_kind : KIND_EVENT),
      .request_last(!command_busy && walk_last[c]),
      .request_seq(command_busy ? command_seq : walk_seq),
      .request_value(command_busy ? command_value : walk_value),
      .request_data(command_busy ? command_data : '0),
      .table_write(dependency_write[c]),
      .table_address(write_address),
      .table_data(write_data),
      .issue_valid(issue_valid[c]),
      .issue_word(issue_word[c]),
      .issue_credit(issue_credit[c]),
      .credit_available(credit_available[c]),
      .busy(issue_busy[c])
    );
  end

  // Idle from the walker to the issue registers; a command on the inputs
  // counts at once, so idle falls at the edge that follows it
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= !(walker_busy || command_busy || issue_busy != '0 || table_valid || sweep_start);
    end
  end

  // Scan chains are stitched in the layout, so the RTL leaves them open
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
