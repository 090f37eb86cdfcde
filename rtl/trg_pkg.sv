// Bradawl-TRG shared definitions

package trg_pkg;

  // Sizes
  localparam int LANES = 10;
  localparam int CLUSTERS = 4;
  localparam int RULES_PER_LANE = 64;
  localparam int TERMS_PER_RULE = 8;
  localparam int FEATURES = 1024;
  localparam int INGRESS_SLOTS = 16;
  localparam int MAX_SHARE_WORDS = 16;

  // Event link word {seq, feature, value}
  localparam int EVENT_W = 64;
  localparam int VALUE_W = 32;
  localparam int FEATURE_W = 12;
  localparam int SEQ_W = 20;
  localparam int EVENT_VALUE_LSB = 0;
  localparam int EVENT_FEATURE_LSB = 32;
  localparam int EVENT_SEQ_LSB = 44;

  // Fire link word {seq, rule}, rule = {cluster, lane, index}
  localparam int FIRE_W = 32;
  localparam int RULE_W = 12;
  localparam int LANE_ID_W = 4;
  localparam int INDEX_W = 6;

  // Head table entry, one 16-bit field per cluster
  localparam int HEAD_FIELD_W = 16;
  localparam int HEAD_START_W = 10;
  localparam int HEAD_COUNT_W = 4;

  // Dependency word lane entry {valid, hold, rule, term}
  localparam int ENTRY_W = 11;
  localparam int ENTRY_TERM_LSB = 0;
  localparam int ENTRY_RULE_LSB = 3;
  localparam int ENTRY_HOLD_BIT = 9;
  localparam int ENTRY_VALID_BIT = 10;
  localparam int DEP_WORD_W = ENTRY_W * LANES;
  localparam int DEP_ADDR_W = 10;

  // Tree configuration word
  localparam int TREE_W = 28;
  localparam int TREE_USED_LSB = 0;
  localparam int TREE_GROUP_LSB = 8;
  localparam int TREE_GROUP_OP_LSB = 16;
  localparam int TREE_ROOT_OP_BIT = 18;
  localparam int TREE_REARM_LSB = 19;
  localparam int TREE_ENABLE_BIT = 27;

  // Threshold word: two terms, term[0] selects the half, each half {set, clear}
  localparam int THRESHOLD_W = 128;
  localparam int THRESHOLD_ADDR_W = 8;

  // Rule state {term, result, armed, false_count}
  localparam int STATE_W = 18;

  // Issue word, dispatch to cluster
  localparam int ISSUE_ENTRIES_LSB = 0;
  localparam int ISSUE_VALUE_LSB = DEP_WORD_W;
  localparam int ISSUE_SEQ_LSB = DEP_WORD_W + VALUE_W;
  localparam int ISSUE_LAST_BIT = DEP_WORD_W + VALUE_W + SEQ_W;
  localparam int ISSUE_KIND_LSB = ISSUE_LAST_BIT + 1;
  localparam int ISSUE_W = ISSUE_KIND_LSB + 2;

  // Issue word kinds
  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_SWEEP = 2'd1;
  localparam logic [1:0] KIND_THRESHOLD = 2'd2;
  localparam logic [1:0] KIND_TREE = 2'd3;

  // Table writes carried in an issue word: lane and address in the seq field, data in value and entries
  localparam int TABLE_LANE_LSB = ISSUE_SEQ_LSB;
  localparam int TABLE_ADDR_LSB = ISSUE_SEQ_LSB + 4;
  localparam int TABLE_BEAT_BIT = ISSUE_SEQ_LSB + 12;

  // Fire record, cluster to top {has_fire, done, seq, lane, index}
  localparam int RECORD_W = 2 + SEQ_W + LANE_ID_W + INDEX_W;
  localparam int RECORD_INDEX_LSB = 0;
  localparam int RECORD_LANE_LSB = INDEX_W;
  localparam int RECORD_SEQ_LSB = INDEX_W + LANE_ID_W;
  localparam int RECORD_DONE_BIT = RECORD_SEQ_LSB + SEQ_W;
  localparam int RECORD_FIRE_BIT = RECORD_DONE_BIT + 1;

  // Queues between levels
  localparam int ISSUE_QUEUE_DEPTH = 8;
  localparam int MERGE_QUEUE_DEPTH = 8;

  // Table select of a table write command
  localparam logic [1:0] TABLE_HEAD = 2'd0;
  localparam logic [1:0] TABLE_DEPENDENCY = 2'd1;
  localparam logic [1:0] TABLE_THRESHOLD = 2'd2;
  localparam logic [1:0] TABLE_TREE = 2'd3;

  // Core reset held for this many cycles after rst_n is seen high
  localparam int RESET_HOLD_CYCLES = 12;

  // Scan chains
  localparam int SCAN_CLUSTER_CHAINS = 8;
  localparam int SCAN_DISPATCH_CHAINS = 2;
  localparam int SCAN_TOP_CORE_CHAINS = 3;
  localparam int SCAN_TOP_FABRIC_CHAINS = 1;
  localparam int SCAN_CHAINS = CLUSTERS * SCAN_CLUSTER_CHAINS + SCAN_DISPATCH_CHAINS
                               + SCAN_TOP_CORE_CHAINS + SCAN_TOP_FABRIC_CHAINS;

endpackage
