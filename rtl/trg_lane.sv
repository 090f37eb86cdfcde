// Cluster lane

module trg_lane
  import trg_pkg::*;
  import trg_cluster_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,

  // Admitted word
  input  logic admit,
  input  logic [1:0] kind,
  input  logic [ENTRY_W-1:0] entry,
  input  logic [VALUE_W-1:0] value,
  input  logic table_hit,
  input  logic table_beat,
  input  logic [THRESHOLD_ADDR_W-1:0] table_address,
  input  logic [INDEX_W-1:0] sweep_rule,
  input  logic [THRESHOLD_W-1:0] threshold_data,

  // Fire FIFO
  input  logic [EVENT_TAG_W-1:0] tag,
  input  logic pop,
  output logic room,
  output logic head_valid,
  output logic [EVENT_TAG_W-1:0] head_tag,
  output logic [INDEX_W-1:0] head_index,
  output logic next_valid,
  output logic [EVENT_TAG_W-1:0] next_tag,

  output logic quiet
);

  // Lane register
  logic word_8;
  logic read_8;
  logic sweep_8;
  logic threshold_write_8;
  logic tree_write_8;
  logic hold_8;
  logic [INDEX_W-1:0] rule_8;
  logic [2:0] term_8;
  logic [VALUE_W-1:0] value_8;

  // SRAM read register
  logic word_9;
  logic read_9;
  logic sweep_9;
  logic hold_9;
  logic [INDEX_W-1:0] rule_9;
  logic [2:0] term_9;
  logic [VALUE_W-1:0] value_9;
  logic [THRESHOLD_W-1:0] threshold_word;
  logic [TREE_W-1:0] tree_word;

  // Compares
  logic [2*VALUE_W-1:0] half;
  logic signed [VALUE_W-1:0] set_level;
  logic signed [VALUE_W-1:0] clear_level;
  logic signed [VALUE_W-1:0] level;
  logic rising;
  logic set_hit;
  logic clear_hit;
  logic [TERMS_PER_RULE-1:0] term_select;
  logic [TERMS_PER_RULE-1:0] used;
  logic [TERMS_PER_RULE-1:0] group;
  logic [TERMS_PER_RULE-1:0] member_0_9;
  logic [TERMS_PER_RULE-1:0] member_1_9;
  logic [7:0] rearm;
  logic [3:0] combine_9;

  // Compare register
  logic word_10;
  logic [RULES_PER_LANE-1:0] select_10;
  logic evaluate_10;
  logic held_10;
  logic sweep_10;
  logic [TERMS_PER_RULE-1:0] keep_10;
  logic [TERMS_PER_RULE-1:0] force_10;
  logic [TERMS_PER_RULE-1:0] member_0_10;
  logic [TERMS_PER_RULE-1:0] member_1_10;
  logic [1:0] group_op_10;
  logic [3:0] combine_10;
  logic enable_10;
  logic [7:0] rearm_limit_10;
  logic [INDEX_W-1:0] index_10;

  logic fire;
  logic fifo_empty;

  // Load the lane register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_8 <= 1'b0;
      read_8 <= 1'b0;
      sweep_8 <= 1'b0;
      threshold_write_8 <= 1'b0;
      tree_write_8 <= 1'b0;
    end else begin
      word_8 <= admit;
      read_8 <= admit & (kind == KIND_EVENT) & entry[ENTRY_VALID_BIT];
      sweep_8 <= admit & (kind == KIND_SWEEP);
      threshold_write_8 <= admit & (kind == KIND_THRESHOLD) & table_beat & table_hit;
      tree_write_8 <= admit & (kind == KIND_TREE) & table_hit;
    end
  end

  always_ff @(posedge clk) begin
    hold_8 <= entry[ENTRY_HOLD_BIT];
    value_8 <= value;
    case (kind)
      KIND_SWEEP: begin
        rule_8 <= sweep_rule;
        term_8 <= entry[ENTRY_TERM_LSB +: 3];
      end
      KIND_THRESHOLD: begin
        rule_8 <= table_address[THRESHOLD_ADDR_W-1:2];
        term_8 <= {table_address[1:0], 1'b0};
      end
      KIND_TREE: begin
        rule_8 <= table_address[INDEX_W-1:0];
        term_8 <= entry[ENTRY_TERM_LSB +: 3];
      end
      default: begin
        rule_8 <= entry[ENTRY_RULE_LSB +: INDEX_W];
        term_8 <= entry[ENTRY_TERM_LSB +: 3];
      end
    endcase
  end

  // Read thresholds and tree word
  trg_sram_256x128 u_threshold (
    .clk(clk),
    .enable(read_8 | threshold_write_8),
    .write(threshold_write_8),
    .address({rule_8, term_8[2:1]}),
    .write_data(threshold_data),
    .read_data(threshold_word)
  );

  trg_sram_64x28 u_tree (
    .clk(clk),
    .enable(read_8 | tree_write_8),
    .write(tree_write_8),
    .address(rule_8),
    .write_data(value_8[TREE_W-1:0]),
    .read_data(tree_word)
  );

  // Carry the word alongside the SRAM read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_9 <= 1'b0;
      read_9 <= 1'b0;
      sweep_9 <= 1'b0;
    end else begin
      word_9 <= word_8;
      read_9 <= read_8;
      sweep_9 <= sweep_8;
    end
  end

  always_ff @(posedge clk) begin
    hold_9 <= hold_8;
    rule_9 <= rule_8;
    term_9 <= term_8;
    value_9 <= value_8;
  end

  // Compare the value with the term's thresholds
  assign half = term_9[0] ? threshold_word[THRESHOLD_W-1:2*VALUE_W] : threshold_word[2*VALUE_W-1:0];
  assign set_level = half[2*VALUE_W-1:VALUE_W];
  assign clear_level = half[VALUE_W-1:0];
  assign level = value_9;
  assign rising = set_level >= clear_level;
  assign set_hit = rising ? (level >= set_level) : (level <= set_level);
  assign clear_hit = rising ? (level < clear_level) : (level > clear_level);
  assign term_select = TERMS_PER_RULE'(1) << term_9;

  // Split the tree word into groups
  assign used = tree_word[TREE_USED_LSB +: TERMS_PER_RULE];
  assign group = tree_word[TREE_GROUP_LSB +: TERMS_PER_RULE];
  assign member_0_9 = used & ~group;
  assign member_1_9 = used & group;
  assign rearm = tree_word[TREE_REARM_LSB +: 8];

  // Tabulate the root over the two group results; an empty group is left out
  always_comb begin
    case ({|member_1_9, |member_0_9})
      2'b11: combine_9 = tree_word[TREE_ROOT_OP_BIT] ? 4'b1110 : 4'b1000;
      2'b01: combine_9 = 4'b1010;
      2'b10: combine_9 = 4'b1100;
      default: combine_9 = 4'b0000;
    endcase
  end

  // Load the compare register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_10 <= 1'b0;
      evaluate_10 <= 1'b0;
      held_10 <= 1'b0;
      sweep_10 <= 1'b0;
    end else begin
      word_10 <= word_9;
      evaluate_10 <= read_9 & ~hold_9;
      held_10 <= read_9 & hold_9;
      sweep_10 <= sweep_9;
    end
  end

  // Select the entry to write. The select has no reset of its own, which halves the
  // reset load: read_9 and sweep_9 are reset, so it is 0 from the second reset cycle on.
  always_ff @(posedge clk) begin
    select_10 <= (RULES_PER_LANE'(1) << rule_9) & {RULES_PER_LANE{read_9 | sweep_9}};
  end

  // Take a rearm count of 0 as 1
  always_ff @(posedge clk) begin
    keep_10 <= ~(term_select & {TERMS_PER_RULE{clear_hit}}) & {TERMS_PER_RULE{~sweep_9}};
    force_10 <= term_select & {TERMS_PER_RULE{set_hit & ~sweep_9}};
    member_0_10 <= member_0_9;
    member_1_10 <= member_1_9;
    group_op_10 <= tree_word[TREE_GROUP_OP_LSB +: 2];
    combine_10 <= combine_9;
    enable_10 <= tree_word[TREE_ENABLE_BIT];
    rearm_limit_10 <= (rearm == 8'd0) ? 8'd0 : rearm - 8'd1;
    index_10 <= rule_9;
  end

  // Update the rule state
  trg_rule_state u_rule_state (
    .clk(clk),
    .scan_en(scan_en),
    .next_rule(rule_9),
    .rule(index_10),
    .select(select_10),
    .evaluate(evaluate_10),
    .held(held_10),
    .sweep(sweep_10),
    .term_keep(keep_10),
    .term_force(force_10),
    .member_0(member_0_10),
    .member_1(member_1_10),
    .group_op(group_op_10),
    .combine(combine_10),
    .enable(enable_10),
    .rearm_limit(rearm_limit_10),
    .fire(fire)
  );

  // Queue the fires
  trg_fire_fifo u_fire_fifo (
    .clk(clk),
    .core_reset(core_reset),
    .reserve(admit),
    .word_done(word_10),
    .room(room),
    .write(evaluate_10),
    .fire(fire),
    .tag(tag),
    .index(index_10),
    .pop(pop),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_index(head_index),
    .next_valid(next_valid),
    .next_tag(next_tag),
    .empty(fifo_empty)
  );

  assign quiet = ~word_8 & ~word_9 & ~word_10 & fifo_empty;

endmodule
