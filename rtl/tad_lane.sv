// ----------------------------------------------------------------------------
// tad_lane.sv
// One feature lane: counts, group state, entropy check
// ----------------------------------------------------------------------------

module tad_lane #(
  parameter int LANE     = 0,
  parameter int SEGMENTS = 128
) (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        scan_en,

  // slot from the H2 register
  input  logic [2:0]  slot_kind,
  input  logic [5:0]  slot_group,
  input  logic [3:0]  slot_bin,
  input  logic [1:0]  config_lane,
  input  logic [9:0]  config_baseline,
  input  logic [9:0]  config_band,

  // initialisation and configuration
  input  logic        init_active,
  input  logic [6:0]  init_address,
  input  logic [15:0] window,
  input  logic        lane_enable,

  // closing descriptor, from the U register
  output logic        close,

  // window report, from the A register
  output logic        report_valid,
  output logic [5:0]  report_group,
  output logic [15:0] report_count,
  output logic [27:0] report_sum,

  // alarm, from the C2 register
  output logic        alarm_valid,
  output logic [5:0]  alarm_group,
  output logic        alarm
);

  import tad_pkg::*;

  // ==========================================================================
  // Slot at D
  // ==========================================================================

  logic       slot_desc;
  logic       slot_clear0;
  logic       slot_clear1;
  logic       slot_config;
  logic       slot_taken;
  logic [5:0] issue_group;
  logic [5:0] slot_target;
  logic       slot_word_bit;

  assign slot_desc   = slot_kind == SLOT_DESC;
  assign slot_clear0 = slot_kind == SLOT_CLEAR0;
  assign slot_clear1 = slot_kind == SLOT_CLEAR1;
  assign slot_config = slot_kind == SLOT_CONFIG && config_lane == 2'(LANE);
  assign slot_taken  = slot_desc || slot_clear0 || slot_clear1 || slot_config;

  // Clear slots take their group from the clear queue
  assign slot_target   = (slot_clear0 || slot_clear1) ? issue_group : slot_group;
  assign slot_word_bit = slot_desc ? slot_bin[2] : slot_clear1;

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  logic d_valid;
  logic r_valid;
  logic u_valid;
  logic e1_valid;
  logic e2_valid;
  logic e3_valid;
  logic a_valid;
  logic m1_valid;
  logic m2_valid;
  logic c1_valid;
  logic c2_valid;
  logic a_desc;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      d_valid  <= 1'b0;
      r_valid  <= 1'b0;
      u_valid  <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      a_valid  <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      d_valid  <= slot_taken;
      r_valid  <= d_valid;
      u_valid  <= r_valid;
      e1_valid <= u_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      a_valid  <= e3_valid;
      m1_valid <= a_desc;
      m2_valid <= m1_valid;
      c1_valid <= m2_valid;
      c2_valid <= c1_valid;
    end
  end

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic clock_d;
  logic clock_r;
  logic clock_u;
  logic clock_e1;
  logic clock_e2;
  logic clock_e3;
  logic clock_a;
  logic clock_m1;
  logic clock_m2;
  logic clock_c1;
  logic clock_c2;

  tad_clock_gate u_d_gate (
    .clock       (clock),
    .enable      (slot_taken || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_d)
  );

  tad_clock_gate u_r_gate (
    .clock       (clock),
    .enable      (d_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_r)
  );

  tad_clock_gate u_u_gate (
    .clock       (clock),
    .enable      (r_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_u)
  );

  tad_clock_gate u_e1_gate (
    .clock       (clock),
    .enable      (u_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_e1)
  );

  tad_clock_gate u_e2_gate (
    .clock       (clock),
    .enable      (e1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_e2)
  );

  tad_clock_gate u_e3_gate (
    .clock       (clock),
    .enable      (e2_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_e3)
  );

  tad_clock_gate u_a_gate (
    .clock       (clock),
    .enable      (e3_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_a)
  );

  tad_clock_gate u_m1_gate (
    .clock       (clock),
    .enable      (a_desc || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_m1)
  );

  tad_clock_gate u_m2_gate (
    .clock       (clock),
    .enable      (m1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_m2)
  );

  tad_clock_gate u_c1_gate (
    .clock       (clock),
    .enable      (m2_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_c1)
  );

  tad_clock_gate u_c2_gate (
    .clock       (clock),
    .enable      (c1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clock (clock_c2)
  );

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  logic [2:0] d_kind;
  logic [5:0] d_group;
  logic [3:0] d_bin;
  logic [9:0] d_config_baseline;
  logic [9:0] d_config_band;
  logic [2:0] r_kind;
  logic [5:0] r_group;
  logic [3:0] r_bin;
  logic [2:0] u_kind;
  logic [5:0] u_group;
  logic [3:2] u_bin;
  logic [2:0] e1_kind;
  logic [5:0] e1_group;
  logic [2:0] e2_kind;
  logic [5:0] e2_group;
  logic [2:0] e3_kind;
  logic [5:0] e3_group;
  logic [2:0] a_kind;
  logic [5:0] a_group;
  logic [5:0] m1_group;
  logic [5:0] m2_group;
  logic [5:0] c1_group;
  logic [5:0] c2_group;

  always_ff @(posedge clock_d) begin
    d_kind            <= slot_kind;
    d_group           <= slot_target;
    d_bin             <= slot_bin;
    d_config_baseline <= config_baseline;
    d_config_band     <= config_band;
  end

  always_ff @(posedge clock_r) begin
    r_kind  <= d_kind;
    r_group <= d_group;
    r_bin   <= d_bin;
  end

  always_ff @(posedge clock_u) begin
    u_kind  <= r_kind;
    u_group <= r_group;
    u_bin   <= r_bin[3:2];
  end

  always_ff @(posedge clock_e1) begin
    e1_kind  <= u_kind;
    e1_group <= u_group;
  end

  always_ff @(posedge clock_e2) begin
    e2_kind  <= e1_kind;
    e2_group <= e1_group;
  end

  always_ff @(posedge clock_e3) begin
    e3_kind  <= e2_kind;
    e3_group <= e2_group;
  end

  always_ff @(posedge clock_a) begin
    a_kind  <= e3_kind;
    a_group <= e3_group;
  end

  always_ff @(posedge clock_m1) begin
    m1_group <= a_group;
  end

  always_ff @(posedge clock_m2) begin
    m2_group <= m1_group;
  end

  always_ff @(posedge clock_c1) begin
    c1_group <= m2_group;
  end

  always_ff @(posedge clock_c2) begin
    c2_group <= c1_group;
  end

  assign a_desc = a_valid && a_kind == SLOT_DESC;

  // ==========================================================================
  // Pending clears
  // ==========================================================================

  logic        close_now;
  logic        clear_hit;
  logic [15:0] clear_mask;
  logic        clear_state_written;

  tad_clear_queue u_clear_queue (
    .clock                (clock),
    .rst_n                (rst_n),
    .allocate             (close_now),
    .allocate_group       (r_group),
    .issue_clear1         (slot_clear1),
    .issue_group          (issue_group),
    .lookup_desc          (d_valid && d_kind == SLOT_DESC),
    .lookup_group         (d_group),
    .lookup_hit           (clear_hit),
    .lookup_mask          (clear_mask),
    .lookup_state_written (clear_state_written),
    .update_bin           (r_bin),
    .retire               (e3_valid && e3_kind == SLOT_CLEAR0)
  );

  // ==========================================================================
  // Count update
  // ==========================================================================

  logic             u_close;
  logic [15:0]      u_count_old;
  logic [1:0][63:0] count_read_data;
  logic [1:0]       count_write_enable;
  logic [6:0]       count_write_address;
  logic [1:0][63:0] count_write_data;
  logic [1:0][63:0] count_write_mask;

  tad_count_update u_count_update (
    .clock_r       (clock_r),
    .clock_u       (clock_u),
    .clock_e1      (clock_e1),
    .d_kind        (d_kind),
    .d_group       (d_group),
    .d_bin         (d_bin),
    .r_valid       (r_valid),
    .r_kind        (r_kind),
    .r_group       (r_group),
    .r_bin         (r_bin),
    .close_now     (close_now),
    .u_valid       (u_valid),
    .u_kind        (u_kind),
    .u_group       (u_group),
    .u_bin         (u_bin),
    .u_close       (u_close),
    .clear_hit     (clear_hit),
    .clear_mask    (clear_mask),
    .read_data     (count_read_data),
    .write_enable  (count_write_enable),
    .write_address (count_write_address),
    .write_data    (count_write_data),
    .write_mask    (count_write_mask),
    .u_count_old   (u_count_old)
  );

  // ==========================================================================
  // State update
  // ==========================================================================

  logic [63:0] state_read_data;
  logic        state_write_enable;
  logic [5:0]  state_write_address;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;
  logic [12:0] e3_increment;
  logic [15:0] u_count;
  logic [15:0] e3_count;
  logic [9:0]  e3_baseline;
  logic [9:0]  e3_band;
  logic        a_close;
  logic [15:0] a_count;
  logic [27:0] a_sum;

  tad_state_update u_state_update (
    .clock               (clock),
    .clock_r             (clock_r),
    .clock_u             (clock_u),
    .clock_e1            (clock_e1),
    .clock_e2            (clock_e2),
    .clock_e3            (clock_e3),
    .clock_a             (clock_a),
    .window              (window),
    .d_kind              (d_kind),
    .d_group             (d_group),
    .d_config_baseline   (d_config_baseline),
    .d_config_band       (d_config_band),
    .r_valid             (r_valid),
    .r_kind              (r_kind),
    .r_group             (r_group),
    .u_valid             (u_valid),
    .u_kind              (u_kind),
    .u_group             (u_group),
    .e1_valid            (e1_valid),
    .e1_kind             (e1_kind),
    .e1_group            (e1_group),
    .e2_valid            (e2_valid),
    .e2_kind             (e2_kind),
    .e2_group            (e2_group),
    .e3_valid            (e3_valid),
    .e3_kind             (e3_kind),
    .e3_group            (e3_group),
    .a_valid             (a_valid),
    .a_kind              (a_kind),
    .a_group             (a_group),
    .clear_hit           (clear_hit),
    .clear_state_written (clear_state_written),
    .read_data           (state_read_data),
    .write_enable        (state_write_enable),
    .write_address       (state_write_address),
    .write_data          (state_write_data),
    .write_mask          (state_write_mask),
    .increment           (e3_increment),
    .close_now           (close_now),
    .u_close             (u_close),
    .u_count             (u_count),
    .e3_count            (e3_count),
    .e3_baseline         (e3_baseline),
    .e3_band             (e3_band),
    .a_close             (a_close),
    .a_count             (a_count),
    .a_sum               (a_sum)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Reads are sampled at the end of D. Initialisation owns the write ports.
  logic             count_read_enable;
  logic [6:0]       count_read_address;
  logic             state_read_enable;
  logic [5:0]       state_read_address;
  logic [1:0]       count_macro_write_enable;
  logic [6:0]       count_macro_write_address;
  logic [1:0][63:0] count_macro_write_data;
  logic [1:0][63:0] count_macro_write_mask;
  logic             state_macro_write_enable;
  logic [5:0]       state_macro_write_address;
  logic [63:0]      state_macro_write_data;
  logic [63:0]      state_macro_write_mask;

  assign count_read_enable  = slot_desc || slot_clear0 || slot_clear1;
  assign count_read_address = {slot_target, slot_word_bit};
  assign state_read_enable  = slot_desc || slot_clear0 || slot_config;
  assign state_read_address = slot_target;

  assign count_macro_write_enable  = init_active ? 2'b11 : count_write_enable;
  assign count_macro_write_address = init_active ? init_address : count_write_address;
  assign count_macro_write_data    = init_active ? '0 : count_write_data;
  assign count_macro_write_mask    = init_active ? '1 : count_write_mask;

  // The state macro takes the low six address bits, so each word is cleared twice
  assign state_macro_write_enable  = init_active || state_write_enable;
  assign state_macro_write_address = init_active ? init_address[5:0] : state_write_address;
  assign state_macro_write_data    = init_active ? '0 : state_write_data;
  assign state_macro_write_mask    = init_active ? '1 : state_write_mask;

  tad_count_mem u_count_mem_lo (
    .clock         (clock),
    .read_enable   (count_read_enable),
    .read_address  (count_read_address),
    .read_data     (count_read_data[0]),
    .write_enable  (count_macro_write_enable[0]),
    .write_address (count_macro_write_address),
    .write_data    (count_macro_write_data[0]),
    .write_mask    (count_macro_write_mask[0])
  );

  tad_count_mem u_count_mem_hi (
    .clock         (clock),
    .read_enable   (count_read_enable),
    .read_address  (count_read_address),
    .read_data     (count_read_data[1]),
    .write_enable  (count_macro_write_enable[1]),
    .write_address (count_macro_write_address),
    .write_data    (count_macro_write_data[1]),
    .write_mask    (count_macro_write_mask[1])
  );

  tad_state_mem u_state_mem (
    .clock         (clock),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (state_read_data),
    .write_enable  (state_macro_write_enable),
    .write_address (state_macro_write_address),
    .write_data    (state_macro_write_data),
    .write_mask    (state_macro_write_mask)
  );

  // ==========================================================================
  // Entropy arithmetic
  // ==========================================================================

  logic [16:0] e3_log2_count;

  tad_increment #(
    .SEGMENTS (SEGMENTS)
  ) u_increment (
    .clock_e1  (clock_e1),
    .clock_e2  (clock_e2),
    .clock_e3  (clock_e3),
    .count_old (u_count_old),
    .increment (e3_increment)
  );

  tad_log2 #(
    .SEGMENTS (SEGMENTS)
  ) u_log2 (
    .clock_e1   (clock_e1),
    .clock_e2   (clock_e2),
    .clock_e3   (clock_e3),
    .count      (u_count),
    .log2_count (e3_log2_count)
  );

  tad_entropy_check u_entropy_check (
    .clock_a     (clock_a),
    .clock_m1    (clock_m1),
    .clock_m2    (clock_m2),
    .clock_c1    (clock_c1),
    .clock_c2    (clock_c2),
    .count       (e3_count),
    .log2_count  (e3_log2_count),
    .baseline    (e3_baseline),
    .band        (e3_band),
    .sum         (a_sum),
    .lane_enable (lane_enable),
    .alarm       (alarm)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign close        = u_valid && u_close;
  assign report_valid = a_valid && a_close;
  assign report_group = a_group;
  assign report_count = a_count;
  assign report_sum   = a_sum;
  assign alarm_valid  = c2_valid;
  assign alarm_group  = c2_group;

endmodule
