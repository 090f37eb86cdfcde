// Core register transfer bound

module trg_transfer_bound_tb;

  import trg_pkg::*;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TABLE_ADDRESS = 12'h030;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SLAVE_REQUEST = 2'd1;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Transfers measured, one a kind
  localparam int KINDS = 6;
  localparam string KIND_NAME [KINDS] = '{"head", "dependency", "threshold", "tree", "STATUS read", "CONTROL write"};

  // Clocks, with hclk started off the clk grid
  real period_ns = 0.952;
  real hclk_period_ns = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.31;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Pins
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ev_valid = 1'b0;
  logic [EVENT_W-1:0] ev_data = '0;
  logic ev_credit;
  logic fire_valid;
  logic [FIRE_W-1:0] fire_data;
  logic fire_credit = 1'b0;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The bench drives the bus itself for a transfer whose address phase is at the edge that ends the data phase
  // of the one before, which the master does not issue
  logic own_bus = 1'b0;
  logic own_hsel = 1'b0;
  logic [11:0] own_haddr = '0;
  logic [1:0] own_htrans = 2'd0;
  logic own_hwrite = 1'b0;
  logic [31:0] own_hwdata = '0;
  wire pin_hsel = own_bus ? own_hsel : hsel;
  wire [11:0] pin_haddr = own_bus ? own_haddr : haddr;
  wire [1:0] pin_htrans = own_bus ? own_htrans : htrans;
  wire pin_hwrite = own_bus ? own_hwrite : hwrite;
  wire [2:0] pin_hsize = own_bus ? 3'd2 : hsize;
  wire [31:0] pin_hwdata = own_bus ? own_hwdata : hwdata;

  trg_top dut (
    .clk,
    .rst_n,
    .hclk,
    .hresetn,
    .ev_valid,
    .ev_data,
    .ev_credit,
    .fire_valid,
    .fire_data,
    .fire_credit,
    .hsel(pin_hsel),
    .haddr(pin_haddr),
    .htrans(pin_htrans),
    .hwrite(pin_hwrite),
    .hsize(pin_hsize),
    .hwdata(pin_hwdata),
    .hready(hreadyout),
    .hrdata,
    .hreadyout,
    .hresp,
    .scan_en,
    .scan_in,
    .scan_out
  );

  trg_ahb_master ahb (
    .hclk,
    .hresetn,
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hsize,
    .hwdata,
    .hready(hreadyout),
    .hrdata,
    .hreadyout,
    .hresp
  );

  // Delay the handshake's three crossings
  // The functional constraints allow up to one clk period from the launching register to the first
  // synchronizer stage. The bench takes over each first stage with a register of its own that samples the
  // delayed signal, since forcing the stage's input would force the whole net. The delays are transport
  // delays, so that a pulse of one clk period still crosses.
  real request_delay_ns = 0.0;
  real acknowledge_delay_ns = 0.0;
  real core_reset_delay_ns = 0.0;
  logic request_late = 1'b0;
  logic acknowledge_late = 1'b0;
  logic core_reset_late = 1'b1;
  logic request_first = 1'b0;
  logic acknowledge_first = 1'b0;
  logic core_reset_first = 1'b1;

  always @(dut.u_host.request) request_late <= #(request_delay_ns * 1ns) dut.u_host.request;
  always @(dut.u_host.acknowledge) acknowledge_late <= #(acknowledge_delay_ns * 1ns) dut.u_host.acknowledge;
  always @(dut.u_host.core_reset) core_reset_late <= #(core_reset_delay_ns * 1ns) dut.u_host.core_reset;

  always @(posedge clk) request_first <= request_late;

  always @(posedge hclk) begin
    acknowledge_first <= acknowledge_late;
    core_reset_first <= core_reset_late;
  end

  initial begin
    force dut.u_host.u_control.u_request_sync.stage1 = request_first;
    force dut.u_host.u_ahb_slave.u_acknowledge_sync.stage1 = acknowledge_first;
    force dut.u_host.u_ahb_slave.u_core_reset_sync.stage1 = core_reset_first;
  end

  // Watch for an answer to a request that the core never took
  realtime request_rise = 0;
  realtime capture_time = 0;
  int stale_answers = 0;

  always @(posedge dut.u_host.request) request_rise = $realtime;

  always @(posedge clk) begin
    if (dut.u_host.u_control.capture === 1'b1) capture_time = $realtime;
  end

  always @(posedge hclk) begin
    if (dut.u_host.u_ahb_slave.state === SLAVE_REQUEST && dut.u_host.u_ahb_slave.acknowledge_seen === 1'b1
        && dut.u_host.u_ahb_slave.core_down === 1'b0 && capture_time < request_rise) begin
      stale_answers += 1;
      $display("STALE   the request of %0t is answered at %0t, and the core last took a request at %0t",
               request_rise, $realtime, capture_time);
    end
  end

  // Results, a row per scenario and kind
  int worst [string];
  int transfers [string];
  string worst_case [string];
  int phase_bins [string][int];
  int errors = 0;

  function automatic void fail(string reason);
    errors += 1;
    $display("ERROR   %s (%0t)", reason, $realtime);
  endfunction

  // Record one transfer, with the clk phase at the hclk edge of its address phase
  // The time of the address phase is the master's unless the bench drove the bus itself
  function automatic void record(string row, int waits, int outcome, int expected, string detail,
                                 real address_time = -1.0);
    real phase;
    if (address_time < 0.0) address_time = ahb.address_time;
    phase = address_time - period_ns * $floor(address_time / period_ns);
    if (outcome != expected) begin
      fail($sformatf("%s: %s ended with outcome %0d, expected %0d", row, detail, outcome, expected));
    end
    if (ahb.fault != "") begin
      fail($sformatf("%s: %s", row, ahb.fault));
      ahb.fault = "";
    end
    if (!transfers.exists(row)) begin
      transfers[row] = 0;
      worst[row] = -1;
    end
    transfers[row] += 1;
    phase_bins[row][int'(phase * 100.0)] = 1;
    if (waits > worst[row]) begin
      worst[row] = waits;
      worst_case[row] = detail;
    end
  endfunction

  // Bus access through the master's queue
  task automatic bus(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output int outcome, output int waits);
    int ticket;
    ticket = ahb.served + ahb.requests.size() + 1;
    ahb.requests.push_back('{kind: NONSEQ, address: address, write: write, size: 3'd2, wdata: wdata});
    -> ahb.requested;
    while (ahb.served < ticket) @(ahb.answered);
    rdata = ahb.response_data;
    outcome = ahb.response_outcome;
    waits = ahb.last_waits;
  endtask

  // Address and data of one transfer of each kind
  function automatic logic [11:0] kind_address(int kind);
    case (kind)
      4: return STATUS_ADDRESS;
      5: return CONTROL_ADDRESS;
      default: return TABLE_ADDRESS;
    endcase
  endfunction

  function automatic logic [31:0] kind_word(int kind, int serial);
    logic [31:0] word;
    word = '0;
    if (kind < 4) begin
      word[31:30] = 2'(kind);
      word[29:28] = 2'(serial % CLUSTERS);
      word[27:24] = 4'(serial % LANES);
      word[9:0] = 10'((serial * 37) % 256);
    end
    return word;
  endfunction

  task automatic kind_transfer(input int kind, input int serial, output int outcome, output int waits,
                               output logic [31:0] rdata);
    bus(kind_address(kind), kind != 4, kind_word(kind, serial), rdata, outcome, waits);
  endtask

  // Check STATUS after a read that the core answered
  function automatic void check_status(string row, int kind, int outcome, logic [31:0] rdata);
    if (kind == 4 && outcome == OKAY && rdata[3:0] != 4'b0010) begin
      fail($sformatf("%s: STATUS reads %08h, expected disabled and idle", row, rdata));
    end
  endfunction

  // Let the core and the slave settle between cases
  task automatic settle();
    repeat (40) @(posedge hclk);
  endtask

  // Reset the fabric for the shortest time: low at two rising hclk edges, then the next transfer's address
  // phase at edge 0
  task automatic fabric_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic wait_core_up();
    logic [31:0] rdata;
    int outcome;
    int waits;
    for (int attempt = 0; attempt < 100; attempt++) begin
      bus(STATUS_ADDRESS, 0, 32'h0, rdata, outcome, waits);
      if (outcome == OKAY && rdata[3:0] == 4'b0010) return;
      repeat (4) @(posedge hclk);
    end
    fail("the core is not up and idle after 100 reads of STATUS");
  endtask

  // Steady state: one transfer with nothing before it
  task automatic run_steady(int kind, int serial);
    string row;
    int outcome;
    int waits;
    logic [31:0] rdata;
    row = $sformatf("steady            %-13s", KIND_NAME[kind]);
    kind_transfer(kind, serial, outcome, waits, rdata);
    check_status(row, kind, outcome, rdata);
    record(row, waits, outcome, OKAY, $sformatf("case %0d", serial));
    settle();
  endtask

  // A transfer whose address phase is at the edge that ends the data phase of a transfer of kind earlier_kind,
  // as AHB-Lite allows, with the bus driven by the bench
  task automatic drive_address(int kind, int serial);
    own_hsel = 1'b1;
    own_haddr = kind_address(kind);
    own_htrans = NONSEQ;
    own_hwrite = kind != 4;
  endtask

  task automatic data_phase(string row, string which, output int waits, output int outcome,
                            output logic [31:0] rdata);
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) break;
      if (hreadyout !== 1'b0) fail($sformatf("%s: hreadyout is unknown in the %s transfer", row, which));
      if (hresp !== 1'b0) fail($sformatf("%s: hresp is not low in a wait state of the %s transfer", row, which));
      waits += 1;
      if (waits > ahb.wait_limit) begin
        fail($sformatf("%s: the %s transfer hangs with hreadyout low", row, which));
        break;
      end
    end
    outcome = hresp === 1'b0 ? OKAY : ERROR;
    rdata = hrdata;
  endtask

  task automatic run_after(int earlier_kind, int kind, int serial);
    string row;
    int outcome;
    int waits;
    logic [31:0] rdata;
    real address_time;
    row = $sformatf("after %-13s %-13s", KIND_NAME[earlier_kind], KIND_NAME[kind]);
    @(negedge hclk);
    own_bus = 1'b1;
    drive_address(earlier_kind, serial);
    @(posedge hclk);
    if (hreadyout !== 1'b1) fail($sformatf("%s: the earlier transfer's address phase is not taken", row));
    @(negedge hclk);
    own_hwdata = own_hwrite ? kind_word(earlier_kind, serial) : 32'h0;
    drive_address(kind, serial + 1);
    data_phase(row, "earlier", waits, outcome, rdata);
    if (outcome != OKAY) fail($sformatf("%s: case %0d, the earlier transfer ended with ERROR", row, serial));
    check_status(row, earlier_kind, outcome, rdata);
    address_time = $realtime;
    @(negedge hclk);
    own_hwdata = own_hwrite ? kind_word(kind, serial + 1) : 32'h0;
    own_hsel = 1'b0;
    own_htrans = 2'd0;
    own_hwrite = 1'b0;
    data_phase(row, "later", waits, outcome, rdata);
    check_status(row, kind, outcome, rdata);
    record(row, waits, outcome, OKAY, $sformatf("case %0d", serial), address_time);
    @(negedge hclk);
    own_bus = 1'b0;
    settle();
  endtask

  // A transfer at edge 0 of the shortest AHB-Lite reset
  task automatic run_edge0(int kind, int serial);
    string row;
    int outcome;
    int waits;
    logic [31:0] rdata;
    row = $sformatf("edge 0            %-13s", KIND_NAME[kind]);
    fabric_reset();
    kind_transfer(kind, serial, outcome, waits, rdata);
    check_status(row, kind, outcome, rdata);
    record(row, waits, outcome, OKAY, $sformatf("case %0d", serial));
    settle();
  endtask

  // A transfer of kind earlier_kind cut by the shortest AHB-Lite reset, which falls the given number of hclk
  // periods after the earlier transfer's address phase, then a transfer at edge 0
  task automatic run_cut(int earlier_kind, int kind, int gap, int serial);
    string row;
    int outcome;
    int earlier_outcome;
    int waits;
    int earlier_waits;
    logic [31:0] rdata;
    row = $sformatf("cut %-13s %-13s", KIND_NAME[earlier_kind], KIND_NAME[kind]);
    fork
      kind_transfer(earlier_kind, serial, earlier_outcome, earlier_waits, rdata);
      begin
        int first;
        first = ahb.addresses;
        while (ahb.addresses == first) @(posedge hclk);
        repeat (gap) @(posedge hclk);
        fabric_reset();
      end
    join
    kind_transfer(kind, serial + 1, outcome, waits, rdata);
    check_status(row, kind, outcome, rdata);
    record(row, waits, outcome, OKAY, $sformatf("case %0d, reset %0d hclk periods after the earlier address phase",
                                                 serial, gap));
    settle();
  endtask

  // A transfer cut by a core reset of two clk periods that falls the given number of clk periods after its
  // address phase
  task automatic run_core_reset(int kind, int delay, int serial);
    string row;
    int outcome;
    int waits;
    logic [31:0] rdata;
    row = $sformatf("core reset        %-13s", KIND_NAME[kind]);
    fork
      kind_transfer(kind, serial, outcome, waits, rdata);
      begin
        int first;
        first = ahb.addresses;
        while (ahb.addresses == first) @(posedge hclk);
        repeat (delay) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (outcome == ERROR || outcome == OKAY) begin
      record(row, waits, outcome, outcome, $sformatf("case %0d, rst_n falls %0d clk periods after the address phase",
                                                     serial, delay));
    end else begin
      fail($sformatf("%s: transfer ended with outcome %0d", row, outcome));
    end
    repeat (30) @(posedge clk);
    wait_core_up();
    settle();
  endtask

  // Run the cases for every kind over a spread of clock phases
  int phases = 24;
  int limit = 0;
  int gaps = 12;
  int serial = 0;

  task automatic shift_phase(int step);
    repeat (1 + step % 5) @(posedge hclk);
    repeat (step % 3) @(posedge clk);
  endtask

  // Start at an hclk edge of a given clk phase
  // The phase of clk at an hclk edge repeats every phase_count edges, the clk period over the divisor that the
  // two periods share in ps.
  // Phase step p starts at an edge whose count is p times phase_count / phases, which spreads the steps evenly.
  int hclk_edges = 0;
  int phase_count = 1;

  always @(posedge hclk) hclk_edges += 1;

  function automatic int common_divisor(int a, int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic align_phase(int step);
    int target;
    target = int'(longint'(step) * phase_count / phases);
    repeat (2) @(posedge hclk);
    while (hclk_edges % phase_count != target) @(posedge hclk);
  endtask

  initial begin
    string scenario;
    int longest = -1;
    string longest_row = "";
    void'($value$plusargs("request_delay_ns=%f", request_delay_ns));
    void'($value$plusargs("acknowledge_delay_ns=%f", acknowledge_delay_ns));
    void'($value$plusargs("core_reset_delay_ns=%f", core_reset_delay_ns));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("limit=%d", limit));
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "all";
    phase_count = int'(period_ns * 1000.0) / common_divisor(int'(hclk_period_ns * 1000.0), int'(period_ns * 1000.0));
    $display("transfer bound: clk %.3f ns, hclk %.3f ns, crossing delays %.3f ns (request), %.3f ns (acknowledge), %.3f ns (core reset)",
             period_ns, hclk_period_ns, request_delay_ns, acknowledge_delay_ns, core_reset_delay_ns);

    // Bring both domains up
    repeat (24) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    wait_core_up();

    for (int phase = 0; phase < phases; phase++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        if (scenario == "all" || scenario == "steady") begin
          align_phase(phase);
          run_steady(kind, serial++);
        end
        if (scenario == "all" || scenario == "after") begin
          for (int earlier = 0; earlier < KINDS; earlier++) begin
            align_phase(phase);
            run_after(earlier, kind, serial);
            serial += 2;
          end
        end
        if (scenario == "all" || scenario == "edge0") begin
          align_phase(phase);
          run_edge0(kind, serial++);
        end
        if (scenario == "all" || scenario == "cut") begin
          for (int earlier = 0; earlier < KINDS; earlier++) begin
            for (int gap = 0; gap < gaps; gap++) begin
              shift_phase(phase + gap + earlier);
              run_cut(earlier, kind, gap, serial++);
            end
          end
        end
        if (scenario == "all" || scenario == "core_reset") begin
          for (int delay = 0; delay < 4 * gaps; delay++) begin
            shift_phase(phase + delay);
            run_core_reset(kind, delay, serial++);
          end
        end
      end
      $display("transfer bound: phase step %0d of %0d done, %0d errors", phase + 1, phases, errors);
    end

    // Report the worst case of each row
    $display("%-33s %9s %8s %13s  %s", "case", "transfers", "phases", "wait states", "worst at");
    foreach (worst[row]) begin
      $display("%-33s %9d %8d %13d  %s", row, transfers[row], phase_bins[row].num(), worst[row], worst_case[row]);
    end
    foreach (worst[row]) begin
      if (worst[row] > longest) begin
        longest = worst[row];
        longest_row = row;
      end
    end
    $display("transfer bound: worst %0d wait states, %s", longest, longest_row);
    if (limit > 0 && longest > limit) fail($sformatf("worst %0d wait states exceeds the bound of %0d", longest, limit));
    $display("transfer bound: %0d stale answers, %0d errors", stale_answers, errors);
    if (errors == 0 && stale_answers == 0) $display("BOUND PASS");
    else $display("BOUND FAIL");
    $finish;
  end

endmodule
