// Lane rule state

module trg_rule_state
  import trg_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // Rule of the word behind, read a cycle ahead
  input  logic [INDEX_W-1:0] next_rule,

  // Compare register of the lane
  input  logic [INDEX_W-1:0] rule,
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
  logic [STATE_W-1:0] early_state;
  logic [STATE_W-1:0] read_state;
  logic [STATE_W-1:0] written_state;
  logic [STATE_W-1:0] old_state;
  logic [STATE_W-1:0] new_state;
  logic forward;

  logic [TERMS_PER_RULE-1:0] old_terms;
  logic [TERMS_PER_RULE-1:0] new_terms;
  logic old_result;
  logic old_armed;
  logic [7:0] old_count;

  logic group_0;
  logic group_1;
  logic result;
  logic count_reached;
  logic rising_edge;
  logic armed_if_true;
  logic armed_if_false;
  logic [7:0] count_if_true;
  logic [7:0] count_if_false;

  // Read the entry of the next word a cycle early
  always_comb begin
    early_state = '0;
    for (int i = 0; i < RULES_PER_LANE; i++) begin
      early_state = early_state | (state[i] & {STATE_W{next_rule == INDEX_W'(i)}});
    end
  end

  // Forward the state just written when the next word has the same rule, because the early read missed that write
  always_ff @(posedge clk) begin
    read_state <= early_state;
    written_state <= new_state;
    forward <= (next_rule == rule) & (evaluate | held | sweep);
  end

  assign old_state = forward ? written_state : read_state;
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

  // Prepare armed and count for either result, so the result only selects
  assign count_reached = old_count == rearm_limit;
  assign rising_edge = evaluate & enable & old_armed & ~old_result;

  assign armed_if_true = sweep | (old_armed & ~rising_edge);
  assign armed_if_false = sweep | old_armed | (evaluate & count_reached);

  always_comb begin
    if (sweep | rising_edge) begin
      count_if_true = '0;
    end else begin
      count_if_true = old_count;
    end
  end

  always_comb begin
    if (sweep | (evaluate & ~old_armed & count_reached)) begin
      count_if_false = '0;
    end else if (evaluate & ~old_armed) begin
      count_if_false = old_count + 8'd1;
    end else begin
      count_if_false = old_count;
    end
  end

  assign fire = rising_edge & result;

  always_comb begin
    new_state[TERM_LSB +: TERMS_PER_RULE] = new_terms;
    new_state[RESULT_BIT] = evaluate ? result : held & old_result;
    new_state[ARMED_BIT] = result ? armed_if_true : armed_if_false;
    new_state[COUNT_LSB +: 8] = result ? count_if_true : count_if_false;
  end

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
