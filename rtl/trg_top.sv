// Bradawl-TRG top level

module trg_top
  import trg_pkg::*;
(
  // Clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // Event link, west edge
  input  logic ev_valid,
  input  logic [EVENT_W-1:0] ev_data,
  output logic ev_credit,

  // Fire link, east edge
  output logic fire_valid,
  output logic [FIRE_W-1:0] fire_data,
  input  logic fire_credit,

  // AHB-Lite, south edge
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int DISPATCH_SCAN_LSB = CLUSTERS * SCAN_CLUSTER_CHAINS;
  localparam int TOP_SCAN_LSB = DISPATCH_SCAN_LSB + SCAN_DISPATCH_CHAINS;

  logic core_released;
  logic core_reset;
  logic reset;
  logic fabric_reset;

  logic event_valid;
  logic [EVENT_W-1:0] event_data;
  logic taken;
  logic dropped;
  logic event_taken;
  logic event_dropped;

  logic run;
  logic sweep_start;
  logic table_valid;
  logic [1:0] table_select;
  logic [1:0] table_cluster;
  logic [LANE_ID_W-1:0] table_lane;
  logic [DEP_ADDR_W-1:0] table_address;
  logic [THRESHOLD_W-1:0] table_data;

  logic [CLUSTERS-1:0] issue_valid;
  logic [CLUSTERS-1:0][ISSUE_W-1:0] issue_word;
  logic [CLUSTERS-1:0] issue_credit;

  logic [CLUSTERS-1:0] record_valid;
  logic [CLUSTERS-1:0][RECORD_W-1:0] record;
  logic [CLUSTERS-1:0] record_credit;

  logic send;
  logic [FIRE_W-1:0] handle;
  logic credit_available;
  logic [7:0] fire_credits;
  logic merge_empty;

  logic dispatch_idle;
  logic [CLUSTERS-1:0] cluster_idle;
  logic top_idle;
  logic block_idle;

  // Resets
  trg_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .released(core_released),
    .core_reset(core_reset)
  );

  trg_fabric_reset u_fabric_reset (
    .hclk(hclk),
    .hresetn(hresetn),
    .fabric_reset(fabric_reset)
  );

  // Stage the core reset once in every level, so all leave reset at edge 16;
  // the partitions take core_reset straight from its register and stage it at their edge.
  // Set the top's stage with the synchronizer's clear, so the link outputs are low from the third edge after rst_n falls.
  always_ff @(posedge clk or negedge core_released) begin
    if (!core_released) begin
      reset <= 1'b1;
    end else begin
      reset <= core_reset;
    end
  end

  // Event link
  trg_event_port u_event_port (
    .clk(clk),
    .core_reset(reset),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_credit(ev_credit),
    .event_valid(event_valid),
    .event_data(event_data),
    .taken(taken),
    .dropped(dropped),
    .event_taken(event_taken),
    .event_dropped(event_dropped)
  );

  // Dispatch
  trg_dispatch u_dispatch (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[DISPATCH_SCAN_LSB +: SCAN_DISPATCH_CHAINS]),
    .scan_out(scan_out[DISPATCH_SCAN_LSB +: SCAN_DISPATCH_CHAINS]),
    .ev_valid(event_valid),
    .ev_data(event_data),
    .ev_taken(taken),
    .ev_dropped(dropped),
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

  // Clusters

  trg_cluster u_cluster_0 (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CLUSTER_CHAINS*0 +: SCAN_CLUSTER_CHAINS]),
    .scan_out(scan_out[SCAN_CLUSTER_CHAINS*0 +: SCAN_CLUSTER_CHAINS]),
    .issue_valid(issue_valid[0]),
    .issue_word(issue_word[0]),
    .issue_credit(issue_credit[0]),
    .record_valid(record_valid[0]),
    .record(record[0]),
    .record_credit(record_credit[0]),
    .idle(cluster_idle[0])
  );

  trg_cluster u_cluster_1 (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CLUSTER_CHAINS*1 +: SCAN_CLUSTER_CHAINS]),
    .scan_out(scan_out[SCAN_CLUSTER_CHAINS*1 +: SCAN_CLUSTER_CHAINS]),
    .issue_valid(issue_valid[1]),
    .issue_word(issue_word[1]),
    .issue_credit(issue_credit[1]),
    .record_valid(record_valid[1]),
    .record(record[1]),
    .record_credit(record_credit[1]),
    .idle(cluster_idle[1])
  );

  trg_cluster u_cluster_2 (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CLUSTER_CHAINS*2 +: SCAN_CLUSTER_CHAINS]),
    .scan_out(scan_out[SCAN_CLUSTER_CHAINS*2 +: SCAN_CLUSTER_CHAINS]),
    .issue_valid(issue_valid[2]),
    .issue_word(issue_word[2]),
    .issue_credit(issue_credit[2]),
    .record_valid(record_valid[2]),
    .record(record[2]),
    .record_credit(record_credit[2]),
    .idle(cluster_idle[2])
  );

  trg_cluster u_cluster_3 (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CLUSTER_CHAINS*3 +: SCAN_CLUSTER_CHAINS]),
    .scan_out(scan_out[SCAN_CLUSTER_CHAINS*3 +: SCAN_CLUSTER_CHAINS]),
    .issue_valid(issue_valid[3]),
    .issue_word(issue_word[3]),
    .issue_credit(issue_credit[3]),
    .record_valid(record_valid[3]),
    .record(record[3]),
    .record_credit(record_credit[3]),
    .idle(cluster_idle[3])
  );

  // Merge and fire link
  trg_merge u_merge (
    .clk(clk),
    .core_reset(reset),
    .record_valid(record_valid),
    .record(record),
    .record_credit(record_credit),
    .credit_available(credit_available),
    .send(send),
    .handle(handle),
    .empty(merge_empty)
  );

  trg_fire_port u_fire_port (
    .clk(clk),
    .core_reset(reset),
    .fire_valid(fire_valid),
    .fire_data(fire_data),
    .fire_credit(fire_credit),
    .send(send),
    .handle(handle),
    .credit_available(credit_available),
    .credits(fire_credits)
  );

  // Host interface
  trg_host u_host (
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .clk(clk),
    .core_reset(reset),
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
    .fire_sent(send),
    .fire_credits(fire_credits)
  );

  // Form the block idle flag. Every level registers its own flag once, so
  // the AND sees all of them at the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      top_idle <= 1'b1;
      block_idle <= 1'b1;
    end else begin
      top_idle <= merge_empty && !fire_valid;
      block_idle <= top_idle && dispatch_idle && cluster_idle == '1;
    end
  end

  // The top's own chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_LSB] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[SCAN_CHAINS-1:TOP_SCAN_LSB];

endmodule
