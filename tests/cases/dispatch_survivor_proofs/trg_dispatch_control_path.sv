// Dispatch under the core control and block idle flag

module trg_dispatch_control_path
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic core_reset,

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
  input  logic [CLUSTERS-1:0] cluster_idle,

  // Events from the port register
  input  logic ev_valid,
  input  logic [EVENT_W-1:0] ev_data,
  output logic ev_taken,
  output logic ev_dropped,

  // Issue buses
  output logic [CLUSTERS-1:0] issue_valid,
  output logic [CLUSTERS-1:0][ISSUE_W-1:0] issue_word,
  input  logic [CLUSTERS-1:0] issue_credit
);

  logic reset;

  logic run;
  logic sweep_start;
  logic table_valid;
  logic [1:0] table_select;
  logic [1:0] table_cluster;
  logic [LANE_ID_W-1:0] table_lane;
  logic [DEP_ADDR_W-1:0] table_address;
  logic [THRESHOLD_W-1:0] table_data;

  logic dispatch_idle;
  logic block_idle;
  logic [SCAN_DISPATCH_CHAINS-1:0] scan_out;

  // Hold the core reset as the top does
  trg_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_reset(core_reset)
  );

  // Stage it at the top's edge
  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  trg_control u_control (
    .clk(clk),
    .core_reset(reset),
    .request(request),
    .command_write(command_write),
    .command_register(command_register),
    .command_word(command_word),
    .command_table(command_table),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .run(run),
    .sweep_start(sweep_start),
    .table_valid(table_valid),
    .table_select(table_select),
    .table_cluster(table_cluster),
    .table_lane(table_lane),
    .table_address(table_address),
    .table_data(table_data),
    .block_idle(block_idle),
    .event_taken(event_taken),
    .event_dropped(event_dropped),
    .fire_sent(fire_sent),
    .fire_credits(fire_credits)
  );

  // Run the dispatch in functional mode
  trg_dispatch u_dispatch (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_taken(ev_taken),
    .ev_dropped(ev_dropped),
    .run(run),
    .sweep_start(sweep_start),
    .table_valid(table_valid),
    .table_select(table_select),
    .table_cluster(table_cluster),
    .table_lane(table_lane),
    .table_address(table_address),
    .table_data(table_data),
    .idle(dispatch_idle),
    .issue_valid(issue_valid),
    .issue_word(issue_word),
    .issue_credit(issue_credit)
  );

  // Form the block idle flag as the top does
  always_ff @(posedge clk) begin
    if (reset) begin
      block_idle <= 1'b1;
    end else begin
      block_idle <= top_idle && dispatch_idle && cluster_idle == '1;
    end
  end

endmodule
