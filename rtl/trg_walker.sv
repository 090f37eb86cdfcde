// Head lookup and list walker

module trg_walker
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic run,

  // Ingress head
  input  logic head_valid,
  input  logic [EVENT_W-1:0] head_event,
  output logic pop,

  // Head table writes
  input  logic table_write,
  input  logic [DEP_ADDR_W-1:0] table_address,
  input  logic [HEAD_FIELD_W*CLUSTERS-1:0] table_data,

  // Words, one request per cluster, read from the dependency SRAMs at the next edge
  input  logic [CLUSTERS-1:0] credit_available,
  output logic [CLUSTERS-1:0] request_valid,
  output logic [CLUSTERS-1:0][DEP_ADDR_W-1:0] request_address,
  output logic [CLUSTERS-1:0] request_last,
  output logic [VALUE_W-1:0] request_value,
  output logic [SEQ_W-1:0] request_seq,

  output logic ev_taken,
  output logic ev_dropped,
  output logic busy
);

  localparam int BANKS = 4;

  logic [FEATURE_W-1:0] head_feature;
  logic head_in_range;
  logic take;
  logic drop;
  logic reread;

  logic lookup_valid;
  logic [7:0] lookup_address;
  logic [BANKS-1:0] lookup_bank;
  logic [VALUE_W-1:0] lookup_value;
  logic [SEQ_W-1:0] lookup_seq;

  logic [BANKS-1:0] head_bank;
  logic [BANKS-1:0] table_bank;
  logic [BANKS-1:0] bank_enable;
  logic [7:0] bank_address;
  logic [BANKS-1:0][HEAD_FIELD_W*CLUSTERS-1:0] bank_data;
  logic [HEAD_FIELD_W*CLUSTERS-1:0] head_entry;

  logic [CLUSTERS-1:0] walk_active;
  logic [CLUSTERS-1:0][DEP_ADDR_W-1:0] walk_address;
  logic [CLUSTERS-1:0][HEAD_COUNT_W-1:0] walk_remaining;
  logic [CLUSTERS-1:0] walk_final;
  logic [CLUSTERS-1:0] walk_next_active;
  logic [CLUSTERS-1:0] walk_next_final;
  logic [CLUSTERS-1:0] load_final;
  logic [VALUE_W-1:0] walk_value;
  logic [SEQ_W-1:0] walk_seq;
  logic walking;
  logic walk_ending;
  logic stall;
  logic advance;
  logic walk_free;
  logic load;

  assign head_feature = head_event[EVENT_FEATURE_LSB +: FEATURE_W];
  assign head_in_range = head_feature[FEATURE_W-1:DEP_ADDR_W] == '0;

  // Walk state; walking and walk_ending are kept in registers because they
  // start the path to the head SRAM enables
  assign stall = (walk_active & ~credit_available) != '0;
  assign advance = walking && !stall;
  assign walk_free = !walking || (walk_ending && !stall);

  // The lookup register holds the event whose head entry is on the SRAM
  // output. When the walker is still busy the entry is read again at every
  // edge, because the SRAM keeps its data for one cycle only.
  assign load = lookup_valid && walk_free;
  assign take = head_valid && run && head_in_range && (!lookup_valid || walk_free);
  assign drop = head_valid && run && !head_in_range;
  assign reread = lookup_valid && !walk_free;
  assign pop = take || drop;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else if (take) begin
      lookup_valid <= 1'b1;
    end else if (load) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      lookup_address <= head_feature[7:0];
      lookup_value <= head_event[EVENT_VALUE_LSB +: VALUE_W];
      lookup_seq <= head_event[EVENT_SEQ_LSB +: SEQ_W];
      lookup_bank <= head_bank;
    end
  end

  // Head SRAMs, banked by feature[9:8]. Table writes come only while the
  // lookup register is empty, so the late reread select goes last.
  assign bank_address = reread ? lookup_address
                      : table_write ? table_address[7:0]
                      : head_feature[7:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_bank[b] = head_feature[9:8] == 2'(b);
      table_bank[b] = table_address[9:8] == 2'(b);
    end
  end

  assign bank_enable = ({BANKS{take}} & head_bank)
                     | ({BANKS{reread}} & lookup_bank)
                     | ({BANKS{table_write}} & table_bank);

  for (genvar b = 0; b < BANKS; b++) begin : g_head
    trg_sram_256x64 u_sram (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(table_write),
      .address(bank_address),
      .write_data(table_data),
      .read_data(bank_data[b])
    );
  end

  always_comb begin
    head_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      head_entry = head_entry | (bank_data[b] & {(HEAD_FIELD_W*CLUSTERS){lookup_bank[b]}});
    end
  end

  // Walk the four shares in lockstep; a cluster that has sent its last word
  // gets no word until the longest share ends
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      walk_final[c] = walk_remaining[c] == '0;
      walk_next_final[c] = walk_remaining[c] == HEAD_COUNT_W'(1);
      load_final[c] = head_entry[HEAD_FIELD_W*c + HEAD_START_W +: HEAD_COUNT_W] == '0;
    end
  end

  assign walk_next_active = walk_active & ~walk_final;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walking <= 1'b0;
      walk_active <= '0;
      walk_ending <= 1'b0;
    end else if (load) begin
      walking <= 1'b1;
      walk_active <= '1;
      walk_ending <= load_final == '1;
    end else if (advance) begin
      walking <= !walk_ending;
      walk_active <= walk_next_active;
      walk_ending <= (walk_next_active & ~walk_next_final) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        walk_address[c] <= head_entry[HEAD_FIELD_W*c +: HEAD_START_W];
        walk_remaining[c] <= head_entry[HEAD_FIELD_W*c + HEAD_START_W +: HEAD_COUNT_W];
      end
      walk_value <= lookup_value;
      walk_seq <= lookup_seq;
    end else if (advance) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        walk_address[c] <= walk_address[c] + 1'b1;
        walk_remaining[c] <= walk_remaining[c] - 1'b1;
      end
    end
  end

  assign request_valid = walk_active & {CLUSTERS{!stall}};
  assign request_address = walk_address;
  assign request_last = walk_final;
  assign request_value = walk_value;
  assign request_seq = walk_seq;

  // Tell the top which events left the FIFO
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_taken <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      ev_taken <= pop;
      ev_dropped <= drop;
    end
  end

  assign busy = lookup_valid || walking;

endmodule
