// ----------------------------------------------------------------------------
// tad_state_update.sv
// Group count, entropy sum and baseline forwarding
// ----------------------------------------------------------------------------

module tad_state_update (
  input  logic        clock,
  input  logic        clock_r,
  input  logic        clock_u,
  input  logic        clock_e1,
  input  logic        clock_e2,
  input  logic        clock_e3,
  input  logic        clock_a,

  input  logic [15:0] window,

  // operation at R (D register)
  input  logic [2:0]  d_kind,
  input  logic [5:0]  d_group,
  input  logic [9:0]  d_config_baseline,
  input  logic [9:0]  d_config_band,

  // operations ahead, by the register that holds them
  input  logic        r_valid,
  input  logic [2:0]  r_kind,
  input  logic [5:0]  r_group,
  input  logic        u_valid,
  input  logic [2:0]  u_kind,
  input  logic [5:0]  u_group,
  input  logic        e1_valid,
  input  logic [2:0]  e1_kind,
  input  logic [5:0]  e1_group,
  input  logic        e2_valid,
  input  logic [2:0]  e2_kind,
  input  logic [5:0]  e2_group,
  input  logic        e3_valid,
  input  logic [2:0]  e3_kind,
  input  logic [5:0]  e3_group,
  input  logic        a_valid,
  input  logic [2:0]  a_kind,
  input  logic [5:0]  a_group,

  // pending clear of the group at R
  input  logic        clear_hit,
  input  logic        clear_state_written,

  // state macro
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,

  // increment of the descriptor at A (E3 register)
  input  logic [12:0] increment,

  // close of the descriptor at U
  output logic        close_now,

  // results by stage register
  output logic        u_close,
  output logic [15:0] u_count,
  output logic [15:0] e3_count,
  output logic [9:0]  e3_baseline,
  output logic [9:0]  e3_band,
  output logic        a_close,
  output logic [15:0] a_count,
  output logic [27:0] a_sum
);

  import tad_pkg::*;

  function automatic logic is_state_kind(input logic [2:0] kind);
    return kind == SLOT_DESC || kind == SLOT_CLEAR0 || kind == SLOT_CONFIG;
  endfunction

  // ==========================================================================
  // Youngest state operation of the group ahead, at R
  // ==========================================================================

  // Distance k is the state operation k slots ahead, whose macro write this
  // operation's read misses. One select picks the same operation for count at
  // U, baseline and band (level) at E1 and sum at A, from whichever register
  // holds it then.
  logic        e1_close;
  logic        e2_close;
  logic        e3_close;
  logic [6:1]  ahead_match;
  logic [6:1]  ahead_close;
  logic [6:1]  youngest;
  logic        found;
  logic        d_config;
  logic [6:1]  select_count;
  logic        select_count_memory;
  logic [6:1]  select_level;
  logic        select_level_memory;

  assign ahead_match[1] = r_valid && is_state_kind(r_kind) && r_group == d_group;
  assign ahead_match[2] = u_valid && is_state_kind(u_kind) && u_group == d_group;
  assign ahead_match[3] = e1_valid && is_state_kind(e1_kind) && e1_group == d_group;
  assign ahead_match[4] = e2_valid && is_state_kind(e2_kind) && e2_group == d_group;
  assign ahead_match[5] = e3_valid && is_state_kind(e3_kind) && e3_group == d_group;
  assign ahead_match[6] = a_valid && is_state_kind(a_kind) && a_group == d_group;

  assign ahead_close = {a_close, e3_close, e2_close, e1_close, u_close, close_now};

  always_comb begin
    found = 1'b0;
    for (int distance = 1; distance <= 6; distance++) begin
      youngest[distance] = ahead_match[distance] && !found;
      found              = found || ahead_match[distance];
    end
  end

  // Count and sum read zero after a close: no select is zero
  assign select_count        = youngest & ~ahead_close;
  assign select_count_memory = !found && !(clear_hit && !clear_state_written);

  // A configuration brings its own baseline and band
  assign d_config            = d_kind == SLOT_CONFIG;
  assign select_level        = d_config ? '0 : youngest;
  assign select_level_memory = d_config || !found;

  // ==========================================================================
  // R register
  // ==========================================================================

  logic [6:1]  r_select_count;
  logic        r_select_count_memory;
  logic [6:1]  r_select_level;
  logic        r_select_level_memory;
  logic [15:0] r_memory_count;
  logic [27:0] r_memory_sum;
  logic [9:0]  r_memory_baseline;
  logic [9:0]  r_memory_band;

  always_ff @(posedge clock_r) begin
    r_select_count        <= select_count;
    r_select_count_memory <= select_count_memory;
    r_select_level        <= select_level;
    r_select_level_memory <= select_level_memory;
    r_memory_count        <= read_data[STATE_COUNT_LSB +: 16];
    r_memory_sum          <= read_data[STATE_SUM_LSB +: 28];
    r_memory_baseline     <= d_config ? d_config_baseline : read_data[STATE_BASELINE_LSB +: 10];
    r_memory_band         <= d_config ? d_config_band : read_data[STATE_BAND_LSB +: 10];
  end

  // ==========================================================================
  // Count loop at U
  // ==========================================================================

  logic [15:0] e1_count;
  logic [15:0] e2_count;
  logic [15:0] history_count;
  logic [15:0] count_source [6:1];
  logic [15:0] count_select;
  logic [15:0] count_new;
  logic [15:0] window_less_one;
  logic        r_desc;

  assign count_source[1] = u_count;
  assign count_source[2] = e1_count;
  assign count_source[3] = e2_count;
  assign count_source[4] = e3_count;
  assign count_source[5] = a_count;
  assign count_source[6] = history_count;

  always_comb begin
    count_select = {16{r_select_count_memory}} & r_memory_count;
    for (int distance = 1; distance <= 6; distance++) begin
      count_select = count_select | ({16{r_select_count[distance]}} & count_source[distance]);
    end
  end

  assign r_desc    = r_kind == SLOT_DESC;
  assign count_new = count_select + {15'd0, r_desc};

  // The close is decided from the selected N beside the add, not after it.
  // N + 1 >= W is N >= W - 1, exact because W is at least 16 and a
  // descriptor never selects N = 65535.
  assign window_less_one = window - 16'd1;
  assign close_now       = r_valid && r_desc && count_select >= window_less_one;

  // ==========================================================================
  // U register
  // ==========================================================================

  logic [6:1]  u_select_sum;
  logic        u_select_sum_memory;
  logic [6:1]  u_select_level;
  logic        u_select_level_memory;
  logic [27:0] u_memory_sum;
  logic [9:0]  u_memory_baseline;
  logic [9:0]  u_memory_band;

  always_ff @(posedge clock_u) begin
    u_count               <= count_new;
    u_close               <= close_now;
    u_select_sum          <= r_select_count;
    u_select_sum_memory   <= r_select_count_memory;
    u_select_level        <= r_select_level;
    u_select_level_memory <= r_select_level_memory;
    u_memory_sum          <= r_memory_sum;
    u_memory_baseline     <= r_memory_baseline;
    u_memory_band         <= r_memory_band;
  end

  // ==========================================================================
  // Baseline and band at E1
  // ==========================================================================

  logic [9:0] e1_baseline;
  logic [9:0] e2_baseline;
  logic [9:0] a_baseline;
  logic [9:0] e1_band;
  logic [9:0] e2_band;
  logic [9:0] a_band;
  logic [9:0] history_baseline [2:1];
  logic [9:0] history_band     [2:1];
  logic [9:0] baseline_source  [6:1];
  logic [9:0] band_source      [6:1];
  logic [9:0] baseline_select;
  logic [9:0] band_select;

  assign baseline_source[1] = e1_baseline;
  assign baseline_source[2] = e2_baseline;
  assign baseline_source[3] = e3_baseline;
  assign baseline_source[4] = a_baseline;
  assign baseline_source[5] = history_baseline[1];
  assign baseline_source[6] = history_baseline[2];

  assign band_source[1] = e1_band;
  assign band_source[2] = e2_band;
  assign band_source[3] = e3_band;
  assign band_source[4] = a_band;
  assign band_source[5] = history_band[1];
  assign band_source[6] = history_band[2];

  always_comb begin
    baseline_select = {10{u_select_level_memory}} & u_memory_baseline;
    band_select     = {10{u_select_level_memory}} & u_memory_band;
    for (int distance = 1; distance <= 6; distance++) begin
      baseline_select = baseline_select | ({10{u_select_level[distance]}} & baseline_source[distance]);
      band_select     = band_select | ({10{u_select_level[distance]}} & band_source[distance]);
    end
  end

  // ==========================================================================
  // E1, E2 and E3 registers
  // ==========================================================================

  logic [6:1]  e1_select_sum;
  logic        e1_select_sum_memory;
  logic [27:0] e1_memory_sum;
  logic [6:1]  e2_select_sum;
  logic        e2_select_sum_memory;
  logic [27:0] e2_memory_sum;
  logic [6:1]  e3_select_sum;
  logic        e3_select_sum_memory;
  logic [27:0] e3_memory_sum;

  always_ff @(posedge clock_e1) begin
    e1_count             <= u_count;
    e1_close             <= u_close;
    e1_baseline          <= baseline_select;
    e1_band              <= band_select;
    e1_select_sum        <= u_select_sum;
    e1_select_sum_memory <= u_select_sum_memory;
    e1_memory_sum        <= u_memory_sum;
  end

  always_ff @(posedge clock_e2) begin
    e2_count             <= e1_count;
    e2_close             <= e1_close;
    e2_baseline          <= e1_baseline;
    e2_band              <= e1_band;
    e2_select_sum        <= e1_select_sum;
    e2_select_sum_memory <= e1_select_sum_memory;
    e2_memory_sum        <= e1_memory_sum;
  end

  always_ff @(posedge clock_e3) begin
    e3_count             <= e2_count;
    e3_close             <= e2_close;
    e3_baseline          <= e2_baseline;
    e3_band              <= e2_band;
    e3_select_sum        <= e2_select_sum;
    e3_select_sum_memory <= e2_select_sum_memory;
    e3_memory_sum        <= e2_memory_sum;
  end

  // ==========================================================================
  // Sum loop at A
  // ==========================================================================

  logic [27:0] history_sum [5:1];
  logic [27:0] sum_source  [6:1];
  logic [27:0] sum_select;
  logic [12:0] addend;
  logic [28:0] sum_wide;
  logic [27:0] sum_new;
  logic        e3_desc;
  logic        e3_config;

  assign sum_source[1] = a_sum;
  assign sum_source[2] = history_sum[1];
  assign sum_source[3] = history_sum[2];
  assign sum_source[4] = history_sum[3];
  assign sum_source[5] = history_sum[4];
  assign sum_source[6] = history_sum[5];

  always_comb begin
    sum_select = {28{e3_select_sum_memory}} & e3_memory_sum;
    for (int distance = 1; distance <= 6; distance++) begin
      sum_select = sum_select | ({28{e3_select_sum[distance]}} & sum_source[distance]);
    end
  end

  assign e3_desc   = e3_kind == SLOT_DESC;
  assign e3_config = e3_kind == SLOT_CONFIG;
  assign addend    = e3_desc ? increment : '0;
  assign sum_wide  = {1'b0, sum_select} + {16'd0, addend};
  assign sum_new   = sum_wide[28] ? '1 : sum_wide[27:0];

  always_ff @(posedge clock_a) begin
    a_count    <= e3_count;
    a_close    <= e3_close;
    a_sum      <= sum_new;
    a_baseline <= e3_baseline;
    a_band     <= e3_band;
  end

  // ==========================================================================
  // Write history
  // ==========================================================================

  // Shifts every cycle, so entry k holds the operation k + 1 slots ahead of
  // the one at A whether or not the slots between carried a state operation.
  always_ff @(posedge clock) begin
    history_count       <= a_count;
    history_baseline[1] <= a_baseline;
    history_baseline[2] <= history_baseline[1];
    history_band[1]     <= a_band;
    history_band[2]     <= history_band[1];
    history_sum[1]      <= a_sum;
    for (int depth = 2; depth <= 5; depth++) begin
      history_sum[depth] <= history_sum[depth-1];
    end
  end

  // ==========================================================================
  // State write at A
  // ==========================================================================

  assign write_enable  = e3_valid && is_state_kind(e3_kind);
  assign write_address = e3_group;
  assign write_data    = {e3_band, e3_baseline, sum_new, e3_count};
  assign write_mask    = e3_config ? {{20{1'b1}}, 44'd0} : {20'd0, {44{1'b1}}};

endmodule
