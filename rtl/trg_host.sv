// AHB-Lite host interface

module trg_host
  import trg_pkg::*;
(
  // Fabric domain
  input  logic hclk,
  input  logic fabric_reset,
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

  // Core domain
  input  logic clk,
  input  logic core_reset,
  output logic run,
  output logic sweep_start,
  output logic table_valid,
  output logic [1:0] table_select,
  output logic [1:0] table_cluster,
  output logic [LANE_ID_W-1:0] table_lane,
  output logic [DEP_ADDR_W-1:0] table_address,
  output logic [THRESHOLD_W-1:0] table_data,
  input  logic block_idle,
  input  logic event_taken,
  input  logic event_dropped,
  input  logic fire_sent,
  input  logic [7:0] fire_credits
);

  logic request;
  logic command_write;
  logic [3:0] command_register;
  logic [31:0] command_word;
  logic [THRESHOLD_W-1:0] command_table;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;

  // Fabric side
  trg_ahb_slave u_ahb_slave (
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
    .request(request),
    .command_write(command_write),
    .command_register(command_register),
    .command_word(command_word),
    .command_table(command_table),
    .core_reset(core_reset),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  // Core side
  trg_control u_control (
    .clk(clk),
    .core_reset(core_reset),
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

endmodule
