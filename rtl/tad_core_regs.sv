// ----------------------------------------------------------------------------
// tad_core_regs.sv
// Core register block and response side of the bridge
// ----------------------------------------------------------------------------

module tad_core_regs
  import tad_pkg::*;
(
  input  logic             clock,
  input  logic             rst_n,
  input  logic             scan_en,

  // bridge from the APB side
  input  logic             request,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_write_data,
  output logic             acknowledge,
  output logic [31:0]      response_read_data,
  output logic             response_error,

  // status and interrupt level
  output logic             core_active,
  output logic             irq_level,

  // hash seeds and lane controls
  output logic [31:0]      seed_group,
  output logic [31:0]      seed_src_addr,
  output logic [31:0]      seed_src_port,
  output logic [31:0]      seed_length,
  output logic [15:0]      window,
  output logic [2:0]       lane_enable,

  // configuration operation to the ingress
  output logic             config_request,
  input  logic             config_issued,
  output logic [1:0]       config_lane,
  output logic [5:0]       config_group,
  output logic [9:0]       config_baseline,
  output logic [9:0]       config_band,

  // events
  input  logic [2:0]       alarm_event,
  input  logic             report_valid,
  input  logic [5:0]       report_group,
  input  logic [15:0]      report_count,
  input  logic [2:0][27:0] report_sum
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ISSUE_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t           state;
  logic             request_sync;
  logic             request_armed;
  logic             request_dropped;
  logic             capture;
  logic             execute;
  logic             finish;

  logic [9:0]       held_address;
  logic             held_write;
  logic [31:0]      held_data;

  logic             address_valid;
  logic             address_read_only;
  logic             write_refused;
  logic             error;
  logic [31:0]      read_value;
  logic             write_accepted;

  logic             window_write;
  logic             lane_enable_write;
  logic             irq_enable_write;
  logic             event_write;
  logic             seed_group_write;
  logic             seed_src_addr_write;
  logic             seed_src_port_write;
  logic             seed_length_write;
  logic             baseline_write;
  logic             report_capture;

  logic [3:0]       irq_enable;
  logic [3:0]       event_status;
  logic [3:0]       event_clear;
  logic [3:0]       irq_status;

  logic [5:0]       live_group;
  logic [15:0]      live_count;
  logic [2:0][27:0] live_sum;
  logic [15:0]      windows_closed;
  logic [5:0]       holding_group;
  logic [15:0]      holding_count;
  logic [2:0][27:0] holding_sum;
  logic [15:0]      holding_windows_closed;

  logic             request_clock;
  logic             window_clock;
  logic             lane_enable_clock;
  logic             irq_enable_clock;
  logic             seed_group_clock;
  logic             seed_src_addr_clock;
  logic             seed_src_port_clock;
  logic             seed_length_clock;
  logic             baseline_clock;
  logic             report_clock;
  logic             holding_clock;

  // ==========================================================================
  // Bridge handshake
  // ==========================================================================

  tad_bit_sync u_request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request already high when reset ends is served only after it falls
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
    end
    else if (capture) begin
      request_armed <= 1'b0;
    end
    else if (!request_sync) begin
      request_armed <= 1'b1;
    end
  end

  assign request_dropped = request_armed | !request_sync;
  assign capture         = state == IDLE && request_sync && request_armed;
  assign execute         = state == EXECUTE;
  assign finish          = (execute && !baseline_write) || (state == ISSUE_WAIT && config_issued);
  assign config_request  = state == ISSUE_WAIT;

  // An abandoned operation still completes but raises no acknowledge
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= EXECUTE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          if (execute && baseline_write) begin
            state <= ISSUE_WAIT;
          end
          else if (finish && request_dropped) begin
            state <= IDLE;
          end
          else if (finish) begin
            acknowledge <= 1'b1;
            state       <= ACKNOWLEDGE;
          end
        end
      endcase
    end
  end

  // Request capture
  tad_clock_gate u_request_gate (
    .clock       (clock),
    .enable      (capture | !rst_n),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    held_address <= request_address;
    held_write   <= request_write;
    held_data    <= request_write_data;
  end

  // Response registers keep their value through a core reset
  always_ff @(posedge clock) begin
    if (execute) begin
      response_read_data <= held_write ? '0 : read_value;
      response_error     <= error;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  always_comb begin
    address_valid     = 1'b1;
    address_read_only = 1'b0;
    read_value        = '0;
    case (held_address)
      REG_WINDOW: begin
        read_value = {16'h0, window};
      end
      REG_LANE_ENABLE: begin
        read_value = {29'h0, lane_enable};
      end
      REG_IRQ_ENABLE: begin
        read_value = {28'h0, irq_enable};
      end
      REG_EVENT_STATUS: begin
        read_value = {28'h0, event_status};
      end
      REG_IRQ_STATUS: begin
        read_value        = {28'h0, irq_status};
        address_read_only = 1'b1;
      end
      REG_SEED_GROUP: begin
        read_value = seed_group;
      end
      REG_SEED_SRC_ADDR: begin
        read_value = seed_src_addr;
      end
      REG_SEED_SRC_PORT: begin
        read_value = seed_src_port;
      end
      REG_SEED_LENGTH: begin
        read_value = seed_length;
      end
      REG_BASELINE: begin
        read_value = {4'h0, config_lane, config_group, config_baseline, config_band};
      end
      REG_REPORT_CAPTURE: begin
        read_value = '0;
      end
      REG_REPORT_GROUP_N: begin
        read_value        = {holding_count, 10'h0, holding_group};
        address_read_only = 1'b1;
      end
      REG_REPORT_S0: begin
        read_value        = {4'h0, holding_sum[0]};
        address_read_only = 1'b1;
      end
      REG_REPORT_S1: begin
        read_value        = {4'h0, holding_sum[1]};
        address_read_only = 1'b1;
      end
      REG_REPORT_S2: begin
        read_value        = {4'h0, holding_sum[2]};
        address_read_only = 1'b1;
      end
      REG_REPORT_SEQ: begin
        read_value        = {16'h0, holding_windows_closed};
        address_read_only = 1'b1;
      end
      default: begin
        address_valid = 1'b0;
      end
    endcase
  end

  // Refused writes: read-only register, short window, lane 3
  always_comb begin
    write_refused = address_read_only;
    if (held_address == REG_WINDOW && held_data[15:0] < WINDOW_MINIMUM) begin
      write_refused = 1'b1;
    end
    if (held_address == REG_BASELINE && held_data[27:26] == 2'd3) begin
      write_refused = 1'b1;
    end
  end

  assign error          = !address_valid || (held_write && write_refused);
  assign write_accepted = execute && held_write && !error;

  // Write strobes
  assign window_write        = write_accepted && held_address == REG_WINDOW;
  assign lane_enable_write   = write_accepted && held_address == REG_LANE_ENABLE;
  assign irq_enable_write    = write_accepted && held_address == REG_IRQ_ENABLE;
  assign event_write         = write_accepted && held_address == REG_EVENT_STATUS;
  assign seed_group_write    = write_accepted && held_address == REG_SEED_GROUP;
  assign seed_src_addr_write = write_accepted && held_address == REG_SEED_SRC_ADDR;
  assign seed_src_port_write = write_accepted && held_address == REG_SEED_SRC_PORT;
  assign seed_length_write   = write_accepted && held_address == REG_SEED_LENGTH;
  assign baseline_write      = write_accepted && held_address == REG_BASELINE;
  assign report_capture      = write_accepted && held_address == REG_REPORT_CAPTURE;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  tad_clock_gate u_window_gate (
    .clock       (clock),
    .enable      (window_write | !rst_n),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (!rst_n) begin
      window <= WINDOW_RESET;
    end
    else begin
      window <= held_data[15:0];
    end
  end

  tad_clock_gate u_lane_enable_gate (
    .clock       (clock),
    .enable      (lane_enable_write | !rst_n),
    .test_enable (scan_en),
    .gated_clock (lane_enable_clock)
  );

  always_ff @(posedge lane_enable_clock) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end
    else begin
      lane_enable <= held_data[2:0];
    end
  end

  tad_clock_gate u_irq_enable_gate (
    .clock       (clock),
    .enable      (irq_enable_write | !rst_n),
    .test_enable (scan_en),
    .gated_clock (irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end
    else begin
      irq_enable <= held_data[3:0];
    end
  end

  // ==========================================================================
  // Seeds
  // ==========================================================================

  tad_clock_gate u_seed_group_gate (
    .clock       (clock),
    .enable      (seed_group_write | !rst_n),
    .test_enable (scan_en),
    .gated_clock (seed_group_clock)
  );

  always_ff @(posedge seed_group_clock) begin
    if (!rst_n) begin
      seed_group <= SEED_GROUP_RESET;
    end
    else begin
      seed_group <= held_data;
    end
  end

  tad_clock_gate u_seed_src_addr_gate (
    .clock       (clock),
    .enable      (seed_src_addr_write | !rst_n),
    .test_enable (scan_en),
    .gated_clock (seed_src_addr_clock)
  );

  always_ff @(posedge seed_src_addr_clock) begin
    if (!rst_n) begin
      seed_src_addr <= SEED_SRC_ADDR_RESET;
    end
    else begin
      seed_src_addr <= held_data;
    end
  end

  tad_clock_gate u_seed_src_port_gate (
    .clock       (clock),
    .enable      (seed_src_port_write | !rst_n),
    .test_enable (scan_en),
    .gated_clock (seed_src_port_clock)
  );

  always_ff @(posedge seed_src_port_clock) begin
    if (!rst_n) begin
      seed_src_port <= SEED_SRC_PORT_RESET;
    end
    else begin
      seed_src_port <= held_data;
    end
  end

  tad_clock_gate u_seed_length_gate (
    .clock       (clock),
    .enable      (seed_length_write | !rst_n),
    .test_enable (scan_en),
    .gated_clock (seed_length_clock)
  );

  always_ff @(posedge seed_length_clock) begin
    if (!rst_n) begin
      seed_length <= SEED_LENGTH_RESET;
    end
    else begin
      seed_length <= held_data;
    end
  end

  // ==========================================================================
  // Baseline write
  // ==========================================================================

  // Held until the ingress issues the configuration slot
  tad_clock_gate u_baseline_gate (
    .clock       (clock),
    .enable      (baseline_write | !rst_n),
    .test_enable (scan_en),
    .gated_clock (baseline_clock)
  );

  always_ff @(posedge baseline_clock) begin
    if (!rst_n) begin
      config_lane     <= '0;
      config_group    <= '0;
      config_baseline <= '0;
      config_band     <= '0;
    end
    else begin
      config_lane     <= held_data[27:26];
      config_group    <= held_data[25:20];
      config_baseline <= held_data[19:10];
      config_band     <= held_data[9:0];
    end
  end

  // ==========================================================================
  // Events and interrupt
  // ==========================================================================

  // A set in the same cycle as a clear wins
  assign event_clear = event_write ? held_data[3:0] : 4'h0;
  assign irq_status  = event_status & irq_enable;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      event_status <= '0;
      irq_level    <= 1'b0;
      core_active  <= 1'b0;
    end
    else begin
      event_status <= (event_status & ~event_clear) | {report_valid, alarm_event};
      irq_level    <= |irq_status;
      core_active  <= 1'b1;
    end
  end

  // ==========================================================================
  // Window report
  // ==========================================================================

  tad_clock_gate u_report_gate (
    .clock       (clock),
    .enable      (report_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clock (report_clock)
  );

  always_ff @(posedge report_clock) begin
    if (!rst_n) begin
      live_group     <= '0;
      live_count     <= '0;
      live_sum       <= '0;
      windows_closed <= '0;
    end
    else begin
      live_group     <= report_group;
      live_count     <= report_count;
      live_sum       <= report_sum;
      windows_closed <= windows_closed + 1'b1;
    end
  end

  // Capture copies the report as it stood before this cycle's close
  tad_clock_gate u_holding_gate (
    .clock       (clock),
    .enable      (report_capture | !rst_n),
    .test_enable (scan_en),
    .gated_clock (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    if (!rst_n) begin
      holding_group          <= '0;
      holding_count          <= '0;
      holding_sum            <= '0;
      holding_windows_closed <= '0;
    end
    else begin
      holding_group          <= live_group;
      holding_count          <= live_count;
      holding_sum            <= live_sum;
      holding_windows_closed <= windows_closed;
    end
  end

endmodule
