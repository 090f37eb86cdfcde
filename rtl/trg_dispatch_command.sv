// Table writes and rule state sweep

module trg_dispatch_command
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Commands from the host
  input  logic sweep_start,
  input  logic table_valid,
  input  logic [1:0] table_select,
  input  logic [1:0] table_cluster,
  input  logic [LANE_ID_W-1:0] table_lane,
  input  logic [DEP_ADDR_W-1:0] table_address,
  input  logic [THRESHOLD_W-1:0] table_data,

  // Writes to the dispatch's own tables
  output logic head_write,
  output logic [CLUSTERS-1:0] dependency_write,
  output logic [DEP_ADDR_W-1:0] write_address,
  output logic [THRESHOLD_W-1:0] write_data,

  // Words for the clusters
  input  logic [CLUSTERS-1:0] credit_available,
  output logic [CLUSTERS-1:0] request_valid,
  output logic [1:0] request_kind,
  output logic [SEQ_W-1:0] request_seq,
  output logic [VALUE_W-1:0] request_value,
  output logic [VALUE_W-1:0] request_data,

  output logic busy
);

  localparam int LANE_OFFSET = TABLE_LANE_LSB - ISSUE_SEQ_LSB;
  localparam int ADDRESS_OFFSET = TABLE_ADDR_LSB - ISSUE_SEQ_LSB;
  localparam int BEAT_OFFSET = TABLE_BEAT_BIT - ISSUE_SEQ_LSB;
  localparam int SWEEP_W = 6;

  logic command_valid;
  logic [1:0] command_select;
  logic [1:0] command_cluster;
  logic [LANE_ID_W-1:0] command_lane;
  logic [DEP_ADDR_W-1:0] command_address;
  logic [THRESHOLD_W-1:0] command_data;
  logic beat;

  logic word_command;
  logic threshold;
  logic [CLUSTERS-1:0] target;
  logic word_sent;
  logic command_done;

  logic sweep_active;
  logic [SWEEP_W-1:0] sweep_index;
  logic sweep_sent;

  logic [SEQ_W-1:0] table_seq;
  logic [VALUE_W-1:0] table_value;
  logic [VALUE_W-1:0] table_entries;

  // Hold the command until it is carried out
  always_ff @(posedge clk) begin
    if (table_valid) begin
      command_select <= table_select;
      command_cluster <= table_cluster;
      command_lane <= table_lane;
      command_address <= table_address;
      command_data <= table_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
      beat <= 1'b0;
    end else if (table_valid) begin
      command_valid <= 1'b1;
      beat <= 1'b0;
    end else if (command_done) begin
      command_valid <= 1'b0;
      beat <= 1'b0;
    end else if (word_sent) begin
      beat <= 1'b1;
    end
  end

  // Head and dependency entries are written at once
  assign head_write = command_valid && command_select == TABLE_HEAD;
  assign write_address = command_address;
  assign write_data = command_data;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      target[c] = command_cluster == 2'(c);
      dependency_write[c] = command_valid && command_select == TABLE_DEPENDENCY && target[c];
    end
  end

  // Threshold and tree entries go to the cluster as words, a threshold in two beats
  assign threshold = command_select == TABLE_THRESHOLD;
  assign word_command = command_valid && (threshold || command_select == TABLE_TREE);
  assign word_sent = word_command && (target & credit_available) != '0;
  assign command_done = (command_valid && !word_command) || (word_sent && (beat || !threshold));

  always_comb begin
    table_seq = '0;
    table_seq[LANE_OFFSET +: LANE_ID_W] = command_lane;
    table_value = command_data[VALUE_W-1:0];
    table_entries = '0;
    if (threshold) begin
      table_seq[ADDRESS_OFFSET +: THRESHOLD_ADDR_W] = command_address[THRESHOLD_ADDR_W-1:0];
      table_seq[BEAT_OFFSET] = beat;
      table_value = beat ? command_data[2*VALUE_W +: VALUE_W] : command_data[0 +: VALUE_W];
      table_entries = beat ? command_data[3*VALUE_W +: VALUE_W] : command_data[VALUE_W +: VALUE_W];
    end else begin
      table_seq[ADDRESS_OFFSET +: INDEX_W] = command_address[INDEX_W-1:0];
      table_value = VALUE_W'(command_data[TREE_W-1:0]);
    end
  end

  // Sweep every rule index in all clusters at once
  assign sweep_sent = sweep_active && credit_available == '1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_sent) begin
      sweep_active <= sweep_index != '1;
      sweep_index <= sweep_index + 1'b1;
    end
  end

  // Select the word; table commands and sweeps never overlap
  always_comb begin
    if (sweep_active) begin
      request_valid = {CLUSTERS{sweep_sent}};
      request_kind = KIND_SWEEP;
      request_seq = SEQ_W'(sweep_index);
      request_value = '0;
      request_data = '0;
    end else begin
      request_valid = target & credit_available & {CLUSTERS{word_command}};
      request_kind = threshold ? KIND_THRESHOLD : KIND_TREE;
      request_seq = table_seq;
      request_value = table_value;
      request_data = table_entries;
    end
  end

  assign busy = command_valid || sweep_active;

endmodule
