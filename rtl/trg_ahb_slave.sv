// AHB-Lite slave and fabric registers

module trg_ahb_slave
  import trg_pkg::*;
(
  input  logic hclk,
  input  logic fabric_reset,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // Request side of the handshake
  output logic request,
  output logic command_write,
  output logic [3:0] command_register,
  output logic [31:0] command_word,
  output logic [THRESHOLD_W-1:0] command_table,

  // Core domain signals, synchronized here
  input  logic core_reset,
  input  logic acknowledge,
  input  logic [31:0] response_data,
  input  logic response_error
);

  // Word index of each register (address bits 5:2)
  localparam logic [3:0] REGISTER_ID = 4'd0;
  localparam logic [3:0] REGISTER_CONTROL = 4'd1;
  localparam logic [3:0] REGISTER_STATUS = 4'd2;
  localparam logic [3:0] REGISTER_EVENTS = 4'd3;
  localparam logic [3:0] REGISTER_DROPPED = 4'd4;
  localparam logic [3:0] REGISTER_FIRES = 4'd5;
  localparam logic [3:0] REGISTER_CREDITS = 4'd6;
  localparam logic [3:0] REGISTER_DATA0 = 4'd8;
  localparam logic [3:0] REGISTER_TABLE = 4'd12;

  localparam logic [31:0] ID_VALUE = 32'h5452_4701;

  // Cycles after the fabric reset before a request may start. A request that
  // the reset cut short can still be acknowledged by the core up to about
  // four hclk periods later, and that acknowledge must be seen and dropped
  // before a new request, or it would answer the new one.
  localparam int SETTLE_CYCLES = 6;
  localparam int SETTLE_W = $clog2(SETTLE_CYCLES + 1);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;

  logic acknowledge_seen;
  logic core_down;
  logic [SETTLE_W-1:0] settle_count;

  logic taken;
  logic address_known;
  logic address_read_only;
  logic address_core;
  logic address_bad;

  logic phase_valid;
  logic phase_write;
  logic [3:0] phase_register;
  logic phase_bad;
  logic phase_core;
  logic reset_transfer;

  logic [3:0][31:0] data;
  logic [31:0] fabric_read_data;
  logic data_write;
  logic phase_error;
  logic start_request;
  logic [31:0] response_data_held;
  logic response_error_held;

  // Synchronize the core domain
  trg_sync u_acknowledge_sync (
    .clk(hclk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  trg_sync u_core_reset_sync (
    .clk(hclk),
    .data_in(core_reset),
    .data_out(core_down)
  );

  // Decode the address phase
  assign taken = hsel && hready && htrans[1];

  always_comb begin
    address_known = 1'b0;
    address_read_only = 1'b0;
    address_core = 1'b0;
    if (haddr[11:6] == '0) begin
      case (haddr[5:2])
        REGISTER_ID: begin
          address_known = 1'b1;
          address_read_only = 1'b1;
        end
        REGISTER_CONTROL: begin
          address_known = 1'b1;
          address_core = 1'b1;
        end
        REGISTER_STATUS, REGISTER_EVENTS, REGISTER_DROPPED, REGISTER_FIRES, REGISTER_CREDITS: begin
          address_known = 1'b1;
          address_read_only = 1'b1;
          address_core = 1'b1;
        end
        REGISTER_TABLE: begin
          address_known = 1'b1;
          address_core = 1'b1;
        end
        default: begin
          address_known = haddr[5:4] == 2'b10;
        end
      endcase
    end
  end

  assign address_bad = hsize != 3'd2 || haddr[1:0] != 2'b00 || !address_known || (hwrite && address_read_only);

  // Capture the address phase
  // These registers have no reset, so that a transfer taken at edge 0, while
  // the fabric reset is still asserted, is kept and served afterwards.
  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_valid <= hsel && htrans[1];
      phase_write <= hwrite;
      phase_register <= haddr[5:2];
      phase_bad <= address_bad;
      phase_core <= address_core;
    end
  end

  // Mark a transfer taken during the reset
  // Only this decides hreadyout in reset, so the outputs are known before the
  // capture registers have seen an IDLE transfer.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      reset_transfer <= taken;
    end else begin
      reset_transfer <= 1'b0;
    end
  end

  // Count the settling time after reset
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      settle_count <= SETTLE_W'(SETTLE_CYCLES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - SETTLE_W'(1);
    end
  end

  // Decide the data phase
  assign phase_error = phase_valid && (phase_bad || (phase_core && core_down));
  assign start_request = state == IDLE && phase_valid && !phase_bad && phase_core && !core_down && !acknowledge_seen && settle_count == '0;
  assign data_write = state == IDLE && phase_valid && !phase_bad && !phase_core && phase_write;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (phase_error) begin
          state_next = ERROR_SECOND;
        end else if (start_request) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (core_down) begin
          state_next = ERROR_SECOND;
        end else if (acknowledge_seen) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (response_error_held) begin
          state_next = ERROR_SECOND;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Drive the request
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (state == REQUEST && (core_down || acknowledge_seen)) begin
      request <= 1'b0;
    end
  end

  // Hold the command while the request is high
  always_ff @(posedge hclk) begin
    if (start_request) begin
      command_write <= phase_write;
      command_register <= phase_register;
      command_word <= hwdata;
      command_table <= {data[3], data[2], data[1], data[0]};
    end
  end

  // Take the response
  always_ff @(posedge hclk) begin
    if (state == REQUEST && acknowledge_seen && !core_down) begin
      response_data_held <= response_data;
      response_error_held <= response_error;
    end
  end

  // Write the staging words
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      data <= '0;
    end else if (data_write && phase_register[3:2] == REGISTER_DATA0[3:2]) begin
      data[phase_register[1:0]] <= hwdata;
    end
  end

  // Read the fabric registers
  always_comb begin
    fabric_read_data = '0;
    if (phase_register == REGISTER_ID) begin
      fabric_read_data = ID_VALUE;
    end else if (phase_register[3:2] == REGISTER_DATA0[3:2]) begin
      fabric_read_data = data[phase_register[1:0]];
    end
  end

  // Drive the response
  always_comb begin
    hreadyout = 1'b1;
    hresp = 1'b0;
    hrdata = '0;
    if (fabric_reset) begin
      hreadyout = !reset_transfer;
    end else begin
      case (state)
        IDLE: begin
          if (phase_error) begin
            hreadyout = 1'b0;
            hresp = 1'b1;
          end else if (phase_valid && phase_core) begin
            hreadyout = 1'b0;
          end else if (phase_valid && !phase_write) begin
            hrdata = fabric_read_data;
          end
        end
        REQUEST: begin
          hreadyout = 1'b0;
          hresp = core_down;
        end
        RESPOND: begin
          hreadyout = !response_error_held;
          hresp = response_error_held;
          hrdata = response_data_held;
        end
        default: begin
          hresp = 1'b1;
        end
      endcase
    end
  end

endmodule
