// Core domain registers and control

module trg_control
  import trg_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  // Acknowledge side of the handshake
  input  logic request,
  input  logic command_write,
  input  logic [3:0] command_register,
  input  logic [31:0] command_word,
  input  logic [THRESHOLD_W-1:0] command_table,
  output logic acknowledge,
  output logic [31:0] response_data,
  output logic response_error,

  // Dispatch control
  output logic run,
  output logic sweep_start,
  output logic table_valid,
  output logic [1:0] table_select,
  output logic [1:0] table_cluster,
  output logic [LANE_ID_W-1:0] table_lane,
  output logic [DEP_ADDR_W-1:0] table_address,
  output logic [THRESHOLD_W-1:0] table_data,

  // Block status
  input  logic block_idle,
  input  logic event_taken,
  input  logic event_dropped,
  input  logic fire_sent,
  input  logic [7:0] fire_credits
);

  // Word index of each register (address bits 5:2)
  localparam logic [3:0] REGISTER_CONTROL = 4'd1;
  localparam logic [3:0] REGISTER_STATUS = 4'd2;
  localparam logic [3:0] REGISTER_EVENTS = 4'd3;
  localparam logic [3:0] REGISTER_DROPPED = 4'd4;
  localparam logic [3:0] REGISTER_FIRES = 4'd5;
  localparam logic [3:0] REGISTER_CREDITS = 4'd6;
  localparam logic [3:0] REGISTER_TABLE = 4'd12;

  // Cycles to ignore block_idle after a sweep start or a table write. The
  // idle flags are registered at each level and again in the top and here,
  // so block_idle still reads 1 for three edges after the dispatch has
  // become busy.
  localparam int IDLE_GUARD_CYCLES = 8;
  localparam int GUARD_W = $clog2(IDLE_GUARD_CYCLES + 1);

  logic request_seen;
  logic armed;
  logic busy;
  logic capture;
  logic table_waiting;
  logic answer;

  logic held_write;
  logic [3:0] held_register;
  logic held_enable;

  logic pending;
  logic sweeping;
  logic stop_after_sweep;
  logic disabled;
  logic enable_write;
  logic table_write;
  logic lane_bad;
  logic table_allowed;
  logic sweep_now;
  logic sweep_done;
  logic table_now;

  logic idle_registered;
  logic [GUARD_W-1:0] guard_count;
  logic idle_trusted;

  logic taken_registered;
  logic dropped_registered;
  logic fire_registered;
  logic [7:0] credits_held;
  logic [31:0] events_count;
  logic [31:0] dropped_count;
  logic [31:0] fires_count;
  logic [31:0] read_data;

  // Synchronize the request
  trg_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_seen)
  );

  // Run the four-phase handshake
  // After a core reset the request is obeyed only once it has been seen low,
  // so a request that was already served before the reset is not served again.
  assign capture = armed && request_seen && !acknowledge && !busy && !table_waiting;

  // Answer a table write only once it has landed, so that a core reset after
  // an OKAY cannot lose it.
  assign answer = (busy && !table_now) || (table_waiting && idle_trusted);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      busy <= capture;
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the command
  always_ff @(posedge clk) begin
    if (capture) begin
      held_write <= command_write;
      held_register <= command_register;
      held_enable <= command_word[0];
      table_select <= command_word[31:30];
      table_cluster <= command_word[29:28];
      table_lane <= command_word[27:24];
      table_address <= command_word[9:0];
      table_data <= command_table;
    end
  end

  // Register the block status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle_registered <= 1'b0;
      taken_registered <= 1'b0;
      dropped_registered <= 1'b0;
      fire_registered <= 1'b0;
    end else begin
      idle_registered <= block_idle;
      taken_registered <= event_taken;
      dropped_registered <= event_dropped;
      fire_registered <= fire_sent;
    end
  end

  always_ff @(posedge clk) begin
    credits_held <= fire_credits;
  end

  // Trust block_idle only after the guard
  assign idle_trusted = idle_registered && guard_count == '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      guard_count <= GUARD_W'(IDLE_GUARD_CYCLES);
    end else if (sweep_now || table_now) begin
      guard_count <= GUARD_W'(IDLE_GUARD_CYCLES);
    end else if (guard_count != '0) begin
      guard_count <= guard_count - GUARD_W'(1);
    end
  end

  // Decode the command
  assign disabled = !run && !pending && !sweeping;
  assign enable_write = busy && held_write && held_register == REGISTER_CONTROL;
  assign table_write = busy && held_write && held_register == REGISTER_TABLE;
  assign lane_bad = (table_select == TABLE_THRESHOLD || table_select == TABLE_TREE) && table_lane >= LANE_ID_W'(LANES);
  assign table_allowed = disabled && idle_trusted && !lane_bad;
  assign table_now = table_write && table_allowed;
  assign sweep_now = !enable_write && pending && idle_trusted;
  assign sweep_done = !enable_write && sweeping && idle_trusted;

  // Step the control state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      run <= 1'b0;
      pending <= 1'b0;
      sweeping <= 1'b0;
      stop_after_sweep <= 1'b0;
    end else if (enable_write) begin
      if (held_enable) begin
        if (disabled) begin
          pending <= 1'b1;
        end
      end else begin
        run <= 1'b0;
        pending <= 1'b0;
        if (sweeping) begin
          stop_after_sweep <= 1'b1;
        end
      end
    end else if (sweep_now) begin
      pending <= 1'b0;
      sweeping <= 1'b1;
    end else if (sweep_done) begin
      sweeping <= 1'b0;
      run <= !stop_after_sweep;
      stop_after_sweep <= 1'b0;
    end
  end

  // Wait for a table write to land
  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_waiting <= 1'b0;
    end else if (table_now) begin
      table_waiting <= 1'b1;
    end else if (idle_trusted) begin
      table_waiting <= 1'b0;
    end
  end

  // Pulse the dispatch
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_start <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      sweep_start <= sweep_now;
      table_valid <= table_now;
    end
  end

  // Count events and fires
  always_ff @(posedge clk) begin
    if (core_reset) begin
      events_count <= '0;
      dropped_count <= '0;
      fires_count <= '0;
    end else begin
      if (taken_registered) begin
        events_count <= events_count + 32'd1;
      end
      if (dropped_registered) begin
        dropped_count <= dropped_count + 32'd1;
      end
      if (fire_registered) begin
        fires_count <= fires_count + 32'd1;
      end
    end
  end

  // Read the core registers
  always_comb begin
    read_data = '0;
    case (held_register)
      REGISTER_CONTROL: read_data[0] = !disabled;
      REGISTER_STATUS: read_data[3:0] = {pending, sweeping, idle_trusted, run};
      REGISTER_EVENTS: read_data = events_count;
      REGISTER_DROPPED: read_data = dropped_count;
      REGISTER_FIRES: read_data = fires_count;
      REGISTER_CREDITS: read_data[7:0] = credits_held;
      default: read_data = '0;
    endcase
  end

  // Hold the response while acknowledged
  always_ff @(posedge clk) begin
    if (busy) begin
      response_data <= held_write ? 32'd0 : read_data;
      response_error <= table_write && !table_allowed;
    end
  end

endmodule
