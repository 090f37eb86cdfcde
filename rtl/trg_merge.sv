// Fire merge in event order

module trg_merge
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Records from the clusters
  input  logic [CLUSTERS-1:0] record_valid,
  input  logic [CLUSTERS-1:0][RECORD_W-1:0] record,
  output logic [CLUSTERS-1:0] record_credit,

  // Fire handles to the fire port
  input  logic credit_available,
  output logic send,
  output logic [FIRE_W-1:0] handle,

  output logic empty
);

  logic [CLUSTERS-1:0] head_valid;
  logic [CLUSTERS-1:0][RECORD_W-1:0] head;
  logic [CLUSTERS-1:0] pop;
  logic [CLUSTERS-1:0] finish;
  logic [CLUSTERS-1:0] pending;
  logic [CLUSTERS-1:0] remaining;
  logic [CLUSTERS-1:0] send_select;
  logic blocked;
  logic [RECORD_W-1:0] send_record;
  logic [1:0] send_cluster;

  // Queues, one per cluster
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_queue
    trg_merge_queue u_queue (
      .clk(clk),
      .core_reset(core_reset),
      .record_valid(record_valid[c]),
      .record(record[c]),
      .record_credit(record_credit[c]),
      .pop(pop[c]),
      .head_valid(head_valid[c]),
      .head(head[c])
    );
  end

  // Walk the clusters that still owe a record for the current event, in
  // cluster order. Bare dones ahead of the first fire are popped with it, and
  // so are the bare dones behind it when it carries done, so an event that
  // fires once costs one cycle.
  always_comb begin
    blocked = 1'b0;
    send = 1'b0;
    pop = '0;
    finish = '0;
    send_select = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (pending[c] && !blocked) begin
        if (head_valid[c] && !head[c][RECORD_FIRE_BIT]) begin
          pop[c] = 1'b1;
          finish[c] = 1'b1;
        end else if (head_valid[c] && !send && credit_available) begin
          pop[c] = 1'b1;
          send = 1'b1;
          send_select[c] = 1'b1;
          finish[c] = head[c][RECORD_DONE_BIT];
          blocked = !head[c][RECORD_DONE_BIT];
        end else begin
          blocked = 1'b1;
        end
      end
    end
  end

  // Start the next event once every cluster has finished this one
  assign remaining = pending & ~finish;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= '1;
    end else if (remaining == '0) begin
      pending <= '1;
    end else begin
      pending <= remaining;
    end
  end

  // Select the record that is sent
  always_comb begin
    send_record = '0;
    send_cluster = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      send_record = send_record | (head[c] & {RECORD_W{send_select[c]}});
      send_cluster = send_cluster | (2'(c) & {2{send_select[c]}});
    end
  end

  assign handle = {send_record[RECORD_SEQ_LSB +: SEQ_W],
                   send_cluster,
                   send_record[RECORD_LANE_LSB +: LANE_ID_W],
                   send_record[RECORD_INDEX_LSB +: INDEX_W]};

  assign empty = head_valid == '0;

endmodule
