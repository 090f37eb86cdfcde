// Dispatch issue unit behind the core reset path

module trg_dispatch_issue_credit_path
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic request_valid,
  input  logic request_read,
  input  logic [DEP_ADDR_W-1:0] request_address,
  input  logic [1:0] request_kind,
  input  logic request_last,
  input  logic [SEQ_W-1:0] request_seq,
  input  logic [VALUE_W-1:0] request_value,
  input  logic [VALUE_W-1:0] request_data,

  input  logic table_write,
  input  logic [DEP_ADDR_W-1:0] table_address,
  input  logic [THRESHOLD_W-1:0] table_data,

  output logic issue_valid,
  output logic [ISSUE_W-1:0] issue_word,
  input  logic admit,
  output logic credit_available,

  output logic busy
);

  logic core_reset;
  logic dispatch_reset;
  logic cluster_reset;
  logic issue_credit;

  // Hold the core reset as the top does
  trg_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_reset(core_reset)
  );

  // Stage it at each partition edge
  always_ff @(posedge clk) begin
    dispatch_reset <= core_reset;
    cluster_reset <= core_reset;
  end

  // Return credits as the cluster does, from any admission
  always_ff @(posedge clk) begin
    if (cluster_reset) begin
      issue_credit <= 1'b0;
    end else begin
      issue_credit <= admit;
    end
  end

  trg_dispatch_issue u_issue (
    .clk(clk),
    .core_reset(dispatch_reset),
    .request_valid(request_valid),
    .request_read(request_read),
    .request_address(request_address),
    .request_kind(request_kind),
    .request_last(request_last),
    .request_seq(request_seq),
    .request_value(request_value),
    .request_data(request_data),
    .table_write(table_write),
    .table_address(table_address),
    .table_data(table_data),
    .issue_valid(issue_valid),
    .issue_word(issue_word),
    .issue_credit(issue_credit),
    .credit_available(credit_available),
    .busy(busy)
  );

endmodule
