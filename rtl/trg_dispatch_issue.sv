// Dependency SRAMs and issue register of one cluster

module trg_dispatch_issue
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Word request; an event word reads its entries at the next edge
  input  logic request_valid,
  input  logic request_read,
  input  logic [DEP_ADDR_W-1:0] request_address,
  input  logic [1:0] request_kind,
  input  logic request_last,
  input  logic [SEQ_W-1:0] request_seq,
  input  logic [VALUE_W-1:0] request_value,
  input  logic [VALUE_W-1:0] request_data,

  // Dependency table writes
  input  logic table_write,
  input  logic [DEP_ADDR_W-1:0] table_address,
  input  logic [THRESHOLD_W-1:0] table_data,

  // Issue bus to the cluster
  output logic issue_valid,
  output logic [ISSUE_W-1:0] issue_word,
  input  logic issue_credit,
  output logic credit_available,

  output logic busy
);

  localparam int BANKS = 4;
  localparam int CREDIT_W = 4;

  logic [BANKS-1:0] bank_enable;
  logic [7:0] bank_address;
  logic [BANKS-1:0][THRESHOLD_W-1:0] bank_data;

  logic stage_valid;
  logic [BANKS-1:0] stage_bank;
  logic [1:0] stage_kind;
  logic stage_last;
  logic [SEQ_W-1:0] stage_seq;
  logic [VALUE_W-1:0] stage_value;
  logic [VALUE_W-1:0] stage_data;
  logic [DEP_WORD_W-1:0] entries;

  logic credit_returned;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;

  // Dependency SRAMs, banked by address[9:8]
  assign bank_address = table_write ? table_address[7:0] : request_address[7:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = (request_valid && request_read && request_address[9:8] == 2'(b))
                       || (table_write && table_address[9:8] == 2'(b));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_dependency
    trg_sram_256x128 u_sram (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(table_write),
      .address(bank_address),
      .write_data(table_data),
      .read_data(bank_data[b])
    );
  end

  // Stage the word alongside the SRAM read. The fields load at every edge
  // to keep the late request_valid off their enables.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      stage_bank[b] <= request_read && request_address[9:8] == 2'(b);
    end
    stage_kind <= request_kind;
    stage_last <= request_last;
    stage_seq <= request_seq;
    stage_value <= request_value;
    stage_data <= request_data;
  end

  // Select the bank that was read; a table word carries its data instead
  always_comb begin
    entries = DEP_WORD_W'(stage_data);
    for (int b = 0; b < BANKS; b++) begin
      entries = entries | (bank_data[b][DEP_WORD_W-1:0] & {DEP_WORD_W{stage_bank[b]}});
    end
  end

  // Issue register at the east edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      issue_word[ISSUE_ENTRIES_LSB +: DEP_WORD_W] <= entries;
      issue_word[ISSUE_VALUE_LSB +: VALUE_W] <= stage_value;
      issue_word[ISSUE_SEQ_LSB +: SEQ_W] <= stage_seq;
      issue_word[ISSUE_LAST_BIT] <= stage_last;
      issue_word[ISSUE_KIND_LSB +: 2] <= stage_kind;
    end
  end

  // Count the cluster's free queue slots; a word takes one when it is requested
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= issue_credit;
    end
  end

  always_comb begin
    credits_next = credits;
    if (credit_returned && !request_valid) begin
      credits_next = credits + 1'b1;
    end else if (request_valid && !credit_returned) begin
      credits_next = credits - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= CREDIT_W'(ISSUE_QUEUE_DEPTH);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

  assign busy = stage_valid || issue_valid;

endmodule
