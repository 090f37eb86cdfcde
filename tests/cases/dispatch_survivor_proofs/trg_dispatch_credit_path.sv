// Dispatch under the core control with the clusters' issue queues

module trg_dispatch_credit_path
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Handshake from the fabric side
  input  logic request,
  input  logic command_write,
  input  logic [3:0] command_register,
  input  logic [31:0] command_word,
  input  logic [THRESHOLD_W-1:0] command_table,
  output logic acknowledge,
  output logic [31:0] response_data,
  output logic response_error,

  // Status from the top
  input  logic event_taken,
  input  logic event_dropped,
  input  logic fire_sent,
  input  logic [7:0] fire_credits,
  input  logic top_idle,

  // Events from the port register
  input  logic ev_valid,
  input  logic [EVENT_W-1:0] ev_data,
  output logic ev_taken,
  output logic ev_dropped,

  // Room and quiet flags of each cluster's lanes and collector
  input  logic [CLUSTERS-1:0] lanes_room,
  input  logic [CLUSTERS-1:0] end_room,
  input  logic [CLUSTERS-1:0] lanes_quiet,

  // Admitted words in each cluster
  output logic [CLUSTERS-1:0] admit,
  output logic [CLUSTERS-1:0] admit_end,
  output logic [CLUSTERS-1:0][ISSUE_W-1:0] head_word
);

  logic core_reset;
  logic cluster_reset;

  logic [CLUSTERS-1:0] issue_valid;
  logic [CLUSTERS-1:0][ISSUE_W-1:0] issue_word;
  logic [CLUSTERS-1:0] issue_credit;
  logic [CLUSTERS-1:0] issue_valid_west;
  logic [CLUSTERS-1:0][ISSUE_W-1:0] issue_word_west;
  logic [CLUSTERS-1:0] issue_quiet;
  logic [CLUSTERS-1:0] cluster_idle;

  trg_dispatch_control_path u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .core_reset(core_reset),
    .request(request),
    .command_write(command_write),
    .command_register(command_register),
    .command_word(command_word),
    .command_table(command_table),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .event_taken(event_taken),
    .event_dropped(event_dropped),
    .fire_sent(fire_sent),
    .fire_credits(fire_credits),
    .top_idle(top_idle),
    .cluster_idle(cluster_idle),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_taken(ev_taken),
    .ev_dropped(ev_dropped),
    .issue_valid(issue_valid),
    .issue_word(issue_word),
    .issue_credit(issue_credit)
  );

  // Stage the core reset at the cluster edge
  always_ff @(posedge clk) begin
    cluster_reset <= core_reset;
  end

  // Queue, credit and idle of each cluster as in trg_cluster
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    always_ff @(posedge clk) begin
      if (cluster_reset) begin
        issue_valid_west[c] <= 1'b0;
      end else begin
        issue_valid_west[c] <= issue_valid[c];
      end
      issue_word_west[c] <= issue_word[c];
    end

    trg_cluster_issue u_issue (
      .clk(clk),
      .core_reset(cluster_reset),
      .word_valid(issue_valid_west[c]),
      .word(issue_word_west[c]),
      .lanes_room(lanes_room[c]),
      .end_room(end_room[c]),
      .admit(admit[c]),
      .admit_end(admit_end[c]),
      .head_word(head_word[c]),
      .quiet(issue_quiet[c])
    );

    always_ff @(posedge clk) begin
      if (cluster_reset) begin
        issue_credit[c] <= 1'b0;
        cluster_idle[c] <= 1'b1;
      end else begin
        issue_credit[c] <= admit[c];
        cluster_idle[c] <= !issue_valid_west[c] && issue_quiet[c] && lanes_quiet[c];
      end
    end
  end

endmodule
