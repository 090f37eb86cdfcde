// Lane rule state

module trg_rule_state
  import trg_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // Compare register of the lane
  input  logic [RULES_PER_LANE-1:0] select,
  input  logic evaluate,
  input  logic held,
  input  logic sweep,
  input  logic [TERMS_PER_RULE-1:0] term_keep,
  input  logic [TERMS_PER_RULE-1:0] term_force,
  input  logic [TERMS_PER_RULE-1:0] member_0,
  input  logic [TERMS_PER_RULE-1:0] member_1,
  input  logic [1:0] group_op,
  input  logic [3:0] combine,
  input  logic enable,
  input  logic [7:0] rearm_limit,

  output logic fire
);

  localparam int COUNT_LSB = 0;
  localparam int ARMED_BIT = 8;
  localparam int RESULT_BIT = 9;
  localparam int TERM_LSB = 10;

  logic [STATE_W-1:0] state [RULES_PER_LANE];
  logic [STATE_W-1:0] old_state;
  logic [STATE_W-1:0] new_state;

  logic [TERMS_PER_RULE-1:0] old_terms;
  logic [TERMS_PER_RULE-1:0] new_terms;
  logic old_result;
  logic old_armed;
  logic [7:0] old_count;

  logic group_0;
  logic group_1;
  logic result;
  logic count_reached;
  logic rearm;
  logic count_step;
  logic new_armed;
  logic new_result;
  logic [7:0] new_count;

  // Read the selected entry
  always_comb begin
    old_state = '0;
    for (int i = 0; i < RULES_PER_LANE; i++) begin
      old_state = old_state | (state[i] & {STATE_W{select[i]}});
    end
  end

  assign old_terms = old_state[TERM_LSB +: TERMS_PER_RULE];
  assign old_result = old_state[RESULT_BIT];
  assign old_armed = old_state[ARMED_BIT];
  assign old_count = old_state[COUNT_LSB +: 8];

  // Update the term; a sweep has neither keep nor force bits, so it clears every term
  assign new_terms = (old_terms & term_keep) | term_force;

  // Evaluate the groups and the root
  assign group_0 = group_op[0] ? |(new_terms & member_0) : &(new_terms | ~member_0);
  assign group_1 = group_op[1] ? |(new_terms & member_1) : &(new_terms | ~member_1);
  assign result = combine[{group_1, group_0}];

  // Decide fire and rearm
  assign fire = evaluate & enable & old_armed & result & ~old_result;
  assign count_reached = old_count == rearm_limit;
  assign rearm = evaluate & ~old_armed & ~result & count_reached;
  assign count_step = evaluate & ~old_armed & ~result & ~count_reached;

  assign new_result = (evaluate & result) | (held & old_result);
  assign new_armed = sweep | rearm | (old_armed & ~fire);

  always_comb begin
    if (sweep | fire | rearm) begin
      new_count = '0;
    end else if (count_step) begin
      new_count = old_count + 8'd1;
    end else begin
      new_count = old_count;
    end
  end

  assign new_state = {new_terms, new_result, new_armed, new_count};

  // Write the entry back through its own clock gate
  for (genvar i = 0; i < RULES_PER_LANE; i++) begin : g_entry
    logic entry_clk;
    logic [STATE_W-1:0] entry_state;

    trg_clock_gate u_gate (
      .clk(clk),
      .enable(select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_state <= new_state;
    end

    assign state[i] = entry_state;
  end

endmodule
