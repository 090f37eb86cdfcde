// Cluster sizes

package trg_cluster_pkg;

  // A lane holds the 16 fires of one share plus one for each word between admission and the release of its slot
  localparam int FIRE_FIFO_DEPTH = 20;

  // Event ends admitted and not yet collected
  localparam int END_QUEUE_DEPTH = 8;

  // Event tags tell apart the queued events and the one still passing the rule state
  localparam int EVENT_TAG_W = 4;

endpackage
