// Bradawl-TRG reference model

package trg_model_pkg;

  import trg_pkg::*;

  localparam int HEAD_ENTRY_W = 64;
  localparam int THRESHOLD_WORDS = 256;
  localparam int TREE_WORDS = 64;

  typedef logic [FIRE_W-1:0] fire_t;

  // Table write command fields
  function automatic logic [31:0] table_command(logic [1:0] kind, int cluster, int lane, int address);
    logic [31:0] command;
    command = '0;
    command[31:30] = kind;
    command[29:28] = cluster[1:0];
    command[27:24] = lane[3:0];
    command[9:0] = address[9:0];
    return command;
  endfunction

  function automatic logic [EVENT_W-1:0] make_event(int seq, int feature, int value);
    return {seq[SEQ_W-1:0], feature[FEATURE_W-1:0], value[VALUE_W-1:0]};
  endfunction

  function automatic int rule_number(int cluster, int lane, int index);
    return (cluster << 10) | (lane << 6) | index;
  endfunction

  class trg_model;

    // Tables, unknown until written
    logic [HEAD_ENTRY_W-1:0] head [FEATURES];
    logic [DEP_WORD_W-1:0] dependency [CLUSTERS][FEATURES];
    logic [THRESHOLD_W-1:0] threshold [CLUSTERS][LANES][THRESHOLD_WORDS];
    logic [TREE_W-1:0] tree [CLUSTERS][LANES][TREE_WORDS];
    bit head_written [FEATURES];
    bit dependency_written [CLUSTERS][FEATURES];
    bit threshold_written [CLUSTERS][LANES][THRESHOLD_WORDS];
    bit tree_written [CLUSTERS][LANES][TREE_WORDS];

    // Rule state
    bit [TERMS_PER_RULE-1:0] terms [CLUSTERS][LANES][RULES_PER_LANE];
    bit result [CLUSTERS][LANES][RULES_PER_LANE];
    bit armed [CLUSTERS][LANES][RULES_PER_LANE];
    bit [7:0] false_count [CLUSTERS][LANES][RULES_PER_LANE];
    bit swept;
    bit sweep_due;

    // Counters as the registers show them
    int unsigned events;
    int unsigned dropped;
    int unsigned fires;

    // Events accepted at the pins and fires still to leave
    logic [EVENT_W-1:0] ingress [$];
    fire_t expected [$];

    // First fault found, empty while none
    string fault;

    function new();
      fault = "";
      swept = 0;
      sweep_due = 0;
      core_reset();
    endfunction

    // Drop the work in flight and the counters
    function void core_reset();
      ingress.delete();
      expected.delete();
      events = 0;
      dropped = 0;
      fires = 0;
      swept = 0;
      sweep_due = 0;
    endfunction

    function void sweep();
      foreach (terms[c, k, r]) begin
        terms[c][k][r] = '0;
        result[c][k][r] = 0;
        armed[c][k][r] = 1;
        false_count[c][k][r] = 0;
      end
      swept = 1;
      sweep_due = 0;
    endfunction

    // Apply a TABLE write that ended with OKAY
    function void write_table(logic [31:0] command, logic [31:0] data [4]);
      int cluster;
      int lane;
      logic [127:0] wide;
      cluster = command[29:28];
      lane = command[27:24];
      wide = {data[3], data[2], data[1], data[0]};
      case (command[31:30])
        TABLE_HEAD: begin
          head[command[9:0]] = wide[63:0];
          head_written[command[9:0]] = 1;
        end
        TABLE_DEPENDENCY: begin
          dependency[cluster][command[9:0]] = wide[DEP_WORD_W-1:0];
          dependency_written[cluster][command[9:0]] = 1;
        end
        TABLE_THRESHOLD: if (lane < LANES) begin
          threshold[cluster][lane][command[7:0]] = wide;
          threshold_written[cluster][lane][command[7:0]] = 1;
        end
        TABLE_TREE: if (lane < LANES) begin
          tree[cluster][lane][command[5:0]] = wide[TREE_W-1:0];
          tree_written[cluster][lane][command[5:0]] = 1;
        end
      endcase
    endfunction

    function bit table_write_legal(logic [31:0] command);
      if (command[31:30] == TABLE_THRESHOLD || command[31:30] == TABLE_TREE) begin
        return command[27:24] < LANES;
      end
      return 1;
    endfunction

    function void note_fault(string text);
      if (fault == "") fault = text;
    endfunction

    // Term update with hysteresis
    function bit term_next(bit present, logic [63:0] half, logic signed [31:0] value);
      logic signed [31:0] set_level;
      logic signed [31:0] clear_level;
      set_level = half[63:32];
      clear_level = half[31:0];
      if (set_level >= clear_level) begin
        if (value >= set_level) return 1;
        if (value < clear_level) return 0;
      end else begin
        if (value <= set_level) return 1;
        if (value > clear_level) return 0;
      end
      return present;
    endfunction

    // Tree of two groups
    function bit tree_result(bit [7:0] term_bits, logic [TREE_W-1:0] config_word);
      bit [7:0] used;
      bit [7:0] group;
      bit [7:0] members [2];
      bit value [2];
      used = config_word[TREE_USED_LSB +: 8];
      group = config_word[TREE_GROUP_LSB +: 8];
      members[0] = used & ~group;
      members[1] = used & group;
      for (int g = 0; g < 2; g++) begin
        if (config_word[TREE_GROUP_OP_LSB + g]) value[g] = |(term_bits & members[g]);
        else value[g] = (term_bits & members[g]) == members[g];
      end
      if (members[0] != 0 && members[1] != 0) begin
        return config_word[TREE_ROOT_OP_BIT] ? (value[0] | value[1]) : (value[0] & value[1]);
      end
      if (members[0] != 0) return value[0];
      if (members[1] != 0) return value[1];
      return 0;
    endfunction

    // One lane entry of one word
    function void apply_entry(int cluster, int lane, logic [ENTRY_W-1:0] entry, logic [31:0] value,
                              logic [SEQ_W-1:0] seq, ref fire_t found [$]);
      int index;
      int term;
      logic [THRESHOLD_W-1:0] word;
      logic [63:0] half;
      logic [TREE_W-1:0] config_word;
      bit now;
      bit [7:0] rearm;
      int rule;

      index = entry[ENTRY_RULE_LSB +: INDEX_W];
      term = entry[ENTRY_TERM_LSB +: 3];
      word = threshold[cluster][lane][{index[5:0], term[2:1]}];
      half = term[0] ? word[127:64] : word[63:0];
      if (!threshold_written[cluster][lane][{index[5:0], term[2:1]}]) begin
        note_fault($sformatf("model: threshold of cluster %0d lane %0d rule %0d term %0d was never written",
                             cluster, lane, index, term));
        return;
      end
      terms[cluster][lane][index][term] = term_next(terms[cluster][lane][index][term], half, value);
      if (entry[ENTRY_HOLD_BIT]) return;

      // Evaluate, fire and rearm
      config_word = tree[cluster][lane][index];
      if (!tree_written[cluster][lane][index]) begin
        note_fault($sformatf("model: tree of cluster %0d lane %0d rule %0d was never written", cluster, lane, index));
        return;
      end
      now = tree_result(terms[cluster][lane][index], config_word);
      rearm = config_word[TREE_REARM_LSB +: 8];
      if (rearm == 0) rearm = 1;
      if (now && !result[cluster][lane][index] && armed[cluster][lane][index] && config_word[TREE_ENABLE_BIT]) begin
        rule = rule_number(cluster, lane, index);
        found.push_back({seq, rule[RULE_W-1:0]});
        armed[cluster][lane][index] = 0;
        false_count[cluster][lane][index] = 0;
      end else if (!armed[cluster][lane][index] && !now) begin
        false_count[cluster][lane][index] += 1;
        if (false_count[cluster][lane][index] == rearm) begin
          armed[cluster][lane][index] = 1;
          false_count[cluster][lane][index] = 0;
        end
      end
      result[cluster][lane][index] = now;
    endfunction

    // Walk one event and queue its fires in rule order
    function void take();
      logic [EVENT_W-1:0] event_word;
      logic [FEATURE_W-1:0] feature;
      logic [SEQ_W-1:0] seq;
      logic [31:0] value;
      logic [HEAD_FIELD_W-1:0] field;
      logic [DEP_WORD_W-1:0] word;
      fire_t found [$];

      if (ingress.size() == 0) begin
        note_fault("model: an event was taken that never arrived");
        return;
      end
      if (sweep_due) sweep();
      if (!swept) note_fault("model: an event was taken before any enable");
      event_word = ingress.pop_front();
      value = event_word[EVENT_VALUE_LSB +: VALUE_W];
      feature = event_word[EVENT_FEATURE_LSB +: FEATURE_W];
      seq = event_word[EVENT_SEQ_LSB +: SEQ_W];
      events += 1;
      if (feature[11:10] != 0) begin
        dropped += 1;
        return;
      end
      if (!head_written[feature[9:0]]) begin
        note_fault($sformatf("model: head entry of feature %0d was never written", feature));
        return;
      end

      for (int c = 0; c < CLUSTERS; c++) begin
        field = head[feature[9:0]][HEAD_FIELD_W*c +: HEAD_FIELD_W];
        for (int w = 0; w <= field[HEAD_START_W +: HEAD_COUNT_W]; w++) begin
          logic [9:0] address;
          address = field[HEAD_START_W-1:0] + w[9:0];
          word = dependency[c][address];
          if (!dependency_written[c][address]) begin
            note_fault($sformatf("model: dependency word %0d of cluster %0d was never written", address, c));
            return;
          end
          for (int k = 0; k < LANES; k++) begin
            if (word[ENTRY_W*k + ENTRY_VALID_BIT]) apply_entry(c, k, word[ENTRY_W*k +: ENTRY_W], value, seq, found);
          end
        end
      end

      found.sort();
      foreach (found[i]) expected.push_back(found[i]);
      fires += found.size();
    endfunction

    // Walk events until the model has taken as many as the block reports
    function void take_until(int unsigned taken);
      while (events < taken && ingress.size() > 0) take();
      if (events != taken) note_fault($sformatf("model: the block took %0d events, %0d arrived", taken, events));
    endfunction

  endclass

endpackage
