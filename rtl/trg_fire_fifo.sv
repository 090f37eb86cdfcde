// Lane fire FIFO

module trg_fire_fifo
  import trg_pkg::*;
  import trg_cluster_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Slot reservation
  input  logic reserve,
  input  logic word_done,
  output logic room,

  // Write from the rule state
  input  logic write,
  input  logic fire,
  input  logic [EVENT_TAG_W-1:0] tag,
  input  logic [INDEX_W-1:0] index,

  // Read by the collector
  input  logic pop,
  output logic head_valid,
  output logic [EVENT_TAG_W-1:0] head_tag,
  output logic [INDEX_W-1:0] head_index,
  output logic next_valid,
  output logic [EVENT_TAG_W-1:0] next_tag,
  output logic empty
);

  localparam int FREE_W = $clog2(FIRE_FIFO_DEPTH + 1);

  logic [EVENT_TAG_W-1:0] slot_tag [FIRE_FIFO_DEPTH];
  logic [INDEX_W-1:0] slot_index [FIRE_FIFO_DEPTH];
  logic [FIRE_FIFO_DEPTH-1:0] slot_valid;
  logic [FIRE_FIFO_DEPTH-1:0] write_pointer;
  logic [FIRE_FIFO_DEPTH-1:0] read_pointer;
  logic [FIRE_FIFO_DEPTH-1:0] next_pointer;

  logic fire_seen;
  logic pop_seen;
  logic word_seen;
  logic [FREE_W-1:0] free;
  logic [FREE_W-1:0] free_released;
  logic word_released;

  // Write the slot at every evaluation; only a fire makes it valid and moves the pointer.
  // Reservation keeps this slot free whenever a word can fire.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIRE_FIFO_DEPTH; i++) begin
      if (write & write_pointer[i]) begin
        slot_tag[i] <= tag;
        slot_index[i] <= index;
      end
    end
  end

  // Move the pointers
  assign next_pointer = {read_pointer[FIRE_FIFO_DEPTH-2:0], read_pointer[FIRE_FIFO_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
      write_pointer <= FIRE_FIFO_DEPTH'(1);
      read_pointer <= FIRE_FIFO_DEPTH'(1);
    end else begin
      slot_valid <= (slot_valid & ~(read_pointer & {FIRE_FIFO_DEPTH{pop}}))
                    | (write_pointer & {FIRE_FIFO_DEPTH{fire}});
      if (fire) begin
        write_pointer <= {write_pointer[FIRE_FIFO_DEPTH-2:0], write_pointer[FIRE_FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
    end
  end

  // Read the head and the entry behind it
  always_comb begin
    head_tag = '0;
    head_index = '0;
    next_tag = '0;
    for (int i = 0; i < FIRE_FIFO_DEPTH; i++) begin
      head_tag = head_tag | (slot_tag[i] & {EVENT_TAG_W{read_pointer[i]}});
      head_index = head_index | (slot_index[i] & {INDEX_W{read_pointer[i]}});
      next_tag = next_tag | (slot_tag[i] & {EVENT_TAG_W{next_pointer[i]}});
    end
  end

  assign head_valid = |(slot_valid & read_pointer);
  assign next_valid = |(slot_valid & next_pointer);
  assign empty = ~|slot_valid;

  // Count free slots. A slot is released a cycle late, when its word left
  // without a fire or when its fire was popped, to keep the fire off the counter.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fire_seen <= 1'b0;
      pop_seen <= 1'b0;
      word_seen <= 1'b0;
    end else begin
      fire_seen <= fire;
      pop_seen <= pop;
      word_seen <= word_done;
    end
  end

  assign word_released = word_seen & ~fire_seen;
  assign free_released = free + FREE_W'(word_released) + FREE_W'(pop_seen);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free <= FREE_W'(FIRE_FIFO_DEPTH);
    end else if (reserve) begin
      free <= free_released - FREE_W'(1);
    end else begin
      free <= free_released;
    end
  end

  assign room = free != '0;

  // Check that admission kept a slot for every fire
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  // Hold the check off until the first reset: before it the state is arbitrary
  always @(posedge clk) begin
    if (core_reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || core_reset !== 1'b0)
    ~fire | ~|(slot_valid & write_pointer));
`endif

endmodule
