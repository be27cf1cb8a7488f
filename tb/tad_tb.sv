// ----------------------------------------------------------------------------
// tad_tb.sv
// Self-checking top-level testbench of narok_tad
// ----------------------------------------------------------------------------

module tad_tb;

  import tad_tb_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int     CORE_RESET_CYCLES    = 64;
  localparam int     APB_RESET_CYCLES     = 4;
  localparam longint INIT_CYCLES          = 128;
  localparam longint RELEASE_EDGES        = 3;
  localparam longint TRANSPORT_STAGES     = 0;
  localparam longint LATENCY              = 14 + TRANSPORT_STAGES;
  localparam longint LATENCY_LIMIT        = 16;
  localparam int     CLOSE_BUBBLES        = 4;
  localparam longint BUBBLE_DELAY         = 7 + TRANSPORT_STAGES;
  localparam longint CONFIG_WAIT          = 1024;
  localparam longint CONFIG_SLACK         = 130;
  localparam longint PENDING_MARGIN       = 100;
  localparam int     ACCESS_LIMIT         = 9;
  localparam longint RESET_GRACE          = 1;
  localparam longint BOOT_EDGES           = 3;
  localparam int     RETURN_APB_CYCLES    = 4;
  localparam longint REPORT_DELAY         = 9 + TRANSPORT_STAGES;
  localparam longint EVENT_MARGIN         = 4;
  localparam int     POOL_SIZE            = 16;
  localparam int     ERROR_LIMIT          = 20;
  localparam int     APB_TIMEOUT          = 400;
  localparam int     WAIT_TIMEOUT         = 200000;
  localparam int     MAX_CASE_WRITES      = 4096;
  localparam int     MAX_CASE_DESCRIPTORS = 32768;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_src_addr;
  logic [127:0] desc_dst_addr;
  logic [15:0]  desc_src_port;
  logic [15:0]  desc_dst_port;
  logic [13:0]  desc_length;
  logic         verdict_valid;
  logic [5:0]   verdict_group;
  logic [2:0]   verdict_alarm;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  narok_tad dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_src_addr (desc_src_addr),
    .desc_dst_addr (desc_dst_addr),
    .desc_src_port (desc_src_port),
    .desc_dst_port (desc_dst_port),
    .desc_length   (desc_length),
    .verdict_valid (verdict_valid),
    .verdict_group (verdict_group),
    .verdict_alarm (verdict_alarm),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  longint cycle = 0;
  longint apb_cycle = 0;
  int     run_seed = 1;
  int     error_count = 0;
  string  test_name;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR cycle %0d (%0t ps): %s", cycle, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    logic [63:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int core_high_ps;
  int core_low_ps;
  int core_reset_cycles = CORE_RESET_CYCLES;

  initial begin : core_clock
    real period_ns;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    period_ps = int'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    core_reset_cycles = CORE_RESET_CYCLES;
    while (real'(core_reset_cycles) * period_ns < 10.0 * APB_RESET_CYCLES + 1.0) begin
      core_reset_cycles++;
    end
    core_clk = 1'b0;
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // The APB clock starts at a phase taken from the seed
  initial begin : apb_clock
    int phase_ps;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    phase_ps = 100 + (seed * 3779) % 9800;
    apb_clk = 1'b0;
    #(phase_ps * 1ps);
    forever begin
      apb_clk = 1'b1;
      #5000ps;
      apb_clk = 1'b0;
      #5000ps;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  always @(posedge apb_clk) begin
    apb_cycle = apb_cycle + 1;
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef enum int {
    PHASE_RESET,
    PHASE_INIT,
    PHASE_RUN
  } core_phase_t;

  typedef struct {
    longint     accept_edge;
    logic [5:0] group;
    logic [2:0] allow_zero;
    logic [2:0] allow_one;
    int         serial0;
    int         serial1;
    int         serial2;
    int         epoch0;
    int         epoch1;
    int         epoch2;
    logic [2:0] alarm_new;
  } expect_t;

  typedef struct {
    logic [5:0] group;
    int         count;
    int         sum0;
    int         sum1;
    int         sum2;
    longint     accept_edge;
  } report_t;

  typedef struct {
    longint close_edge;
    int     left;
    bit     flagged;
  } debt_t;

  typedef struct {
    int     serial;
    int     lane;
    int     group;
    int     baseline;
    int     band;
    longint start_cycle;
    longint first_candidate;
    int     candidates;
    bit     abandoned;
    bit     flagged;
  } config_op_t;

  // A traffic item is an idle cycle, a given descriptor, or a descriptor
  // built by the driver for a group and bins (a negative bin is random)
  typedef enum int {
    ITEM_GAP,
    ITEM_GIVEN,
    ITEM_BUILT
  } item_kind_t;

  typedef struct {
    item_kind_t  kind;
    descriptor_t descriptor;
    int          group;
    int          bin0;
    int          bin1;
    int          bin2;
  } item_t;

  // Per lane, group and bin
  int count_table [LANES][GROUPS][BINS];
  int sum_table [LANES][GROUPS];
  int baseline_table [LANES][GROUPS];
  int band_table [LANES][GROUPS];
  int group_count [GROUPS];

  // Registers as the model holds them
  int          model_window = 0;
  logic [2:0]  model_enable;
  logic [3:0]  model_irq_enable;
  seeds_t      model_seeds;
  logic [31:0] model_baseline_register;
  report_t     model_holding;
  int          model_holding_seq;
  bit          holding_known = 1'b1;

  // Writes in flight that change how descriptors are handled
  bit          window_change_open = 1'b0;
  int          window_alt = 0;
  bit          enable_change_open = 1'b0;
  logic [2:0]  enable_alt;
  bit          seeds_change_open = 1'b0;
  seeds_t      seeds_alt;

  // Sticky events
  logic [3:0]  event_known = '0;
  logic [3:0]  event_maybe = '0;
  longint      event_last [4];
  bit          clear_open = 1'b0;
  logic [3:0]  clear_mask = '0;
  longint      clear_start = -1000;
  longint      clear_end = -1000;
  longint      close_events [$];

  report_t     report_history [$];
  expect_t     expect_queue [$];
  expect_t     grace_queue [$];
  debt_t       debt_queue [$];
  config_op_t  config_ops [$];
  int          op_switch_epoch [int];
  int          op_old_epoch [int];
  int          op_serial = 0;
  longint      previous_first = -100000;
  longint      previous_commit = -100000;

  // Core side progress
  core_phase_t core_phase = PHASE_RESET;
  bit          core_boot = 1'b1;
  int          core_reset_left = CORE_RESET_CYCLES;
  int          core_reset_request = 0;
  longint      core_fall_cycle = 0;
  longint      core_rise_cycle = 0;
  realtime     core_down_time = 0;
  realtime     core_ready_time = 0;
  realtime     core_release_time = 0;
  int          core_epoch = 0;
  bit          init_flagged = 1'b0;

  // Statistics
  longint      accepted_total = 0;
  longint      closes_total = 0;
  longint      bubbles_total = 0;
  longint      forced_stalls = 0;
  longint      forced_stall_edge = 0;
  longint      lost_total = 0;
  int          latency_max = 0;
  longint      verdicts_total = 0;
  longint      alarms_total [LANES] = '{0, 0, 0};
  longint      switch_checks = 0;

  // Workload measurement
  bit          measure_active = 1'b0;
  longint      measure_first_edge = 0;
  longint      measure_last_edge = 0;
  longint      measure_accepted = 0;
  longint      measure_closes = 0;
  longint      measure_forced = 0;

  // Replay of vector files
  bit          file_active = 1'b0;
  logic [15:0] file_verdicts [$];
  int          file_index = 0;

  function automatic void reset_model();
    /* verilator unroll_disable */
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int bin_index = 0; bin_index < BINS; bin_index++) begin
          count_table[lane][group][bin_index] = 0;
        end
        sum_table[lane][group] = 0;
        baseline_table[lane][group] = 0;
        band_table[lane][group] = 0;
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] = 0;
    end
    model_window = int'(WINDOW_RESET);
    model_enable = '0;
    model_irq_enable = '0;
    model_seeds.group = SEED_GROUP_RESET;
    model_seeds.src_addr = SEED_SRC_ADDR_RESET;
    model_seeds.src_port = SEED_SRC_PORT_RESET;
    model_seeds.length = SEED_LENGTH_RESET;
    model_baseline_register = '0;
    model_holding = '{group: 0, count: 0, sum0: 0, sum1: 0, sum2: 0, accept_edge: 0};
    model_holding_seq = 0;
    holding_known = 1'b1;
    window_change_open = 1'b0;
    enable_change_open = 1'b0;
    seeds_change_open = 1'b0;
    event_known = '0;
    event_maybe = '0;
    for (int index = 0; index < 4; index++) begin
      event_last[index] = -1000;
    end
    clear_open = 1'b0;
    clear_mask = '0;
    clear_start = -1000;
    clear_end = -1000;
    close_events.delete();
    report_history.delete();
    report_history.push_back('{group: 0, count: 0, sum0: 0, sum1: 0, sum2: 0, accept_edge: 0});
    debt_queue.delete();
    config_ops.delete();
    previous_first = -100000;
    previous_commit = -100000;
  endfunction

  function automatic int windows_closed();
    return report_history.size() - 1;
  endfunction

  // ==========================================================================
  // Sticky event bookkeeping
  // ==========================================================================

  function automatic void event_hit(int index, longint when);
    event_last[index] = when;
    if (clear_open && clear_mask[index]) begin
      event_maybe[index] = 1'b1;
    end
    else if (clear_mask[index] && when <= clear_end + EVENT_MARGIN) begin
      event_maybe[index] = 1'b1;
    end
    else begin
      event_known[index] = 1'b1;
      event_maybe[index] = 1'b1;
    end
  endfunction

  function automatic void clear_begin(logic [3:0] mask);
    clear_open = 1'b1;
    clear_mask = mask;
    clear_start = cycle;
  endfunction

  // A set in the clearing cycle wins, so an event near the clear may stay
  function automatic void clear_finish(bit applied);
    clear_open = 1'b0;
    clear_end = cycle;
    if (!applied) begin
      clear_mask = '0;
      return;
    end
    for (int index = 0; index < 4; index++) begin
      if (clear_mask[index]) begin
        event_known[index] = 1'b0;
        event_maybe[index] = event_last[index] >= clear_start - EVENT_MARGIN;
      end
    end
  endfunction

  // Events that may still land from work in flight
  function automatic logic [3:0] events_in_flight();
    logic [3:0] result;
    result = '0;
    foreach (expect_queue[index]) begin
      result[2:0] = result[2:0] | expect_queue[index].allow_one;
    end
    if (close_events.size() > 0) begin
      result[3] = 1'b1;
    end
    return result;
  endfunction

  // ==========================================================================
  // Configuration operations
  // ==========================================================================

  // A BASELINE write switches its lane and group from old to new values at
  // one point between its setup cycle and its end. The point is a slot in
  // which no descriptor is transferred, so every non-transferring cycle
  // counts as a candidate, and descriptors between two candidates must agree.
  // Operations issue in order, each after the first candidate of the one
  // before it.

  function automatic void commit_op(int index);
    baseline_table[config_ops[index].lane][config_ops[index].group] = config_ops[index].baseline;
    band_table[config_ops[index].lane][config_ops[index].group] = config_ops[index].band;
    previous_first = config_ops[index].first_candidate;
    previous_commit = cycle;
  endfunction

  // An operation ends with its write, and an abandoned one with the next
  // write that ends after it
  function automatic void finish_op(int index, bit applied);
    int target;
    int serial;
    if (!applied) begin
      config_ops.delete(index);
      return;
    end
    if (config_ops[index].first_candidate < 0) begin
      report_error($sformatf("BASELINE write %0d (lane %0d group %0d) ended with no free slot after it began",
                             config_ops[index].serial, config_ops[index].lane, config_ops[index].group));
    end
    target = config_ops[index].serial;
    while (config_ops.size() > 0) begin
      commit_op(0);
      serial = config_ops[0].serial;
      void'(config_ops.pop_front());
      if (serial == target) begin
        break;
      end
    end
  endfunction

  function automatic void candidate_slot(longint when);
    bit used;
    used = 1'b0;
    foreach (config_ops[index]) begin
      if (when <= config_ops[index].start_cycle) begin
        continue;
      end
      config_ops[index].candidates++;
      if (config_ops[index].first_candidate < 0 && !used
          && (index == 0 || config_ops[index - 1].first_candidate >= 0)) begin
        config_ops[index].first_candidate = when;
        used = 1'b1;
      end
    end
  endfunction

  function automatic longint op_wait_start(int index);
    longint start;
    start = config_ops[index].start_cycle;
    if (index > 0 && config_ops[index - 1].first_candidate > start) begin
      start = config_ops[index - 1].first_candidate;
    end
    if (index == 0 && previous_first > start) begin
      start = previous_first;
    end
    return start;
  endfunction

  function automatic void check_forced_stall(longint when);
    bit found;
    found = 1'b0;
    foreach (config_ops[index]) begin
      if (when - op_wait_start(index) >= CONFIG_WAIT - 4) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      report_error($sformatf("desc_ready low before edge %0d with no close bubble due and no configuration operation waiting %0d cycles",
                             when, CONFIG_WAIT));
    end
    forced_stalls++;
    forced_stall_edge = when;
    if (measure_active) begin
      measure_forced++;
    end
  endfunction

  // The first operation without a slot must find one in bounded time
  function automatic void check_op_wait();
    longint start;
    foreach (config_ops[index]) begin
      if (config_ops[index].first_candidate >= 0) begin
        continue;
      end
      if (config_ops[index].flagged || (index > 0 && config_ops[index - 1].abandoned)) begin
        return;
      end
      start = config_ops[index].start_cycle;
      if (index == 0 && previous_commit > start) begin
        start = previous_commit;
      end
      if (cycle > start + CONFIG_WAIT + CONFIG_SLACK) begin
        config_ops[index].flagged = 1'b1;
        report_error($sformatf("BASELINE operation %0d (lane %0d group %0d) found no slot within %0d cycles",
                               config_ops[index].serial, config_ops[index].lane, config_ops[index].group,
                               CONFIG_WAIT + CONFIG_SLACK));
      end
      return;
    end
  endfunction

  function automatic int open_op_for(int lane, int group);
    foreach (config_ops[index]) begin
      if (config_ops[index].candidates > 0 && config_ops[index].lane == lane && config_ops[index].group == group) begin
        return index;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Descriptor reference
  // ==========================================================================

  function automatic void allow(inout expect_t entry, input int lane, input bit value);
    if (value) begin
      entry.allow_one[lane] = 1'b1;
    end
    else begin
      entry.allow_zero[lane] = 1'b1;
    end
  endfunction

  function automatic void set_serial(inout expect_t entry, input int lane, input int serial, input int epoch);
    case (lane)
      0: begin
        entry.serial0 = serial;
        entry.epoch0 = epoch;
      end
      1: begin
        entry.serial1 = serial;
        entry.epoch1 = epoch;
      end
      default: begin
        entry.serial2 = serial;
        entry.epoch2 = epoch;
      end
    endcase
  endfunction

  function automatic int get_serial(expect_t entry, int lane);
    case (lane)
      0:       return entry.serial0;
      1:       return entry.serial1;
      default: return entry.serial2;
    endcase
  endfunction

  function automatic int get_epoch(expect_t entry, int lane);
    case (lane)
      0:       return entry.epoch0;
      1:       return entry.epoch1;
      default: return entry.epoch2;
    endcase
  endfunction

  function automatic void model_accept(descriptor_t descriptor, longint accept_at);
    hash_t   hashed;
    hash_t   hashed_alt;
    int      group;
    int      count_new;
    bit      close;
    int      bin_index;
    int      old_count;
    int      sums [LANES];
    bit      condition;
    bit      condition_new;
    bit      alarm_old;
    bit      alarm_new;
    int      op_index;
    expect_t entry;

    hashed = hash(descriptor, model_seeds);
    if (seeds_change_open) begin
      hashed_alt = hash(descriptor, seeds_alt);
      if (hashed_alt != hashed) begin
        report_error("stimulus: a descriptor hashed differently under the old and new seeds was sent during a seed write");
      end
    end
    group = int'(hashed.group);
    count_new = group_count[group] + 1;
    close = count_new >= model_window;
    if (window_change_open && ((count_new >= window_alt) != close)) begin
      report_error($sformatf("stimulus: group %0d reached N = %0d during a WINDOW write from %0d to %0d",
                             group, count_new, model_window, window_alt));
    end

    entry.accept_edge = accept_at;
    entry.group = hashed.group;
    entry.allow_zero = '0;
    entry.allow_one = '0;
    entry.serial0 = 0;
    entry.serial1 = 0;
    entry.serial2 = 0;
    entry.epoch0 = 0;
    entry.epoch1 = 0;
    entry.epoch2 = 0;
    entry.alarm_new = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      bin_index = int'(lane_bin(hashed, lane));
      old_count = count_table[lane][group][bin_index];
      sums[lane] = add_sum(sum_table[lane][group], increment(old_count));
      condition = alarm_condition(count_new, sums[lane], baseline_table[lane][group], band_table[lane][group]);
      alarm_old = model_enable[lane] && condition;
      allow(entry, lane, alarm_old);
      if (enable_change_open) begin
        allow(entry, lane, enable_alt[lane] && condition);
      end
      op_index = open_op_for(lane, group);
      if (op_index >= 0) begin
        condition_new = alarm_condition(count_new, sums[lane], config_ops[op_index].baseline, config_ops[op_index].band);
        alarm_new = model_enable[lane] && condition_new;
        allow(entry, lane, alarm_new);
        if (enable_change_open) begin
          allow(entry, lane, enable_alt[lane] && condition_new);
        end
        if (alarm_new != alarm_old) begin
          set_serial(entry, lane, config_ops[op_index].serial, config_ops[op_index].candidates);
          entry.alarm_new[lane] = alarm_new;
        end
      end
      count_table[lane][group][bin_index] = (old_count == COUNT_MAX) ? COUNT_MAX : old_count + 1;
      sum_table[lane][group] = sums[lane];
    end
    group_count[group] = count_new;

    if (close) begin
      report_history.push_back('{group: hashed.group, count: count_new, sum0: sums[0], sum1: sums[1], sum2: sums[2],
                                 accept_edge: accept_at});
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bin_value = 0; bin_value < BINS; bin_value++) begin
          count_table[lane][group][bin_value] = 0;
        end
        sum_table[lane][group] = 0;
      end
      group_count[group] = 0;
      debt_queue.push_back('{close_edge: accept_at, left: CLOSE_BUBBLES, flagged: 1'b0});
      close_events.push_back(accept_at + REPORT_DELAY);
      closes_total++;
      if (measure_active) begin
        measure_closes++;
      end
    end

    expect_queue.push_back(entry);
    accepted_total++;
    if (measure_active) begin
      if (measure_accepted == 0) begin
        measure_first_edge = accept_at;
      end
      measure_last_edge = accept_at;
      measure_accepted++;
    end
  endfunction

  function automatic void check_verdict(expect_t entry, logic [5:0] group, logic [2:0] alarm, bit from_grace);
    int    latency;
    int    serial;
    int    epoch;
    string text;
    latency = int'(cycle - entry.accept_edge);
    if (!from_grace) begin
      if (longint'(latency) != LATENCY) begin
        report_error($sformatf("verdict of the descriptor accepted at edge %0d came after %0d cycles, expected %0d",
                               entry.accept_edge, latency, LATENCY));
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    if (group != entry.group) begin
      report_error($sformatf("verdict of the descriptor accepted at edge %0d: group %0d, expected %0d",
                             entry.accept_edge, group, entry.group));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (alarm[lane] ? !entry.allow_one[lane] : !entry.allow_zero[lane]) begin
        text = $sformatf("verdict of the descriptor accepted at edge %0d (group %0d): alarm[%0d] = %0b, expected %0b",
                         entry.accept_edge, group, lane, alarm[lane], !alarm[lane]);
        report_error(text);
        continue;
      end
      serial = get_serial(entry, lane);
      epoch = get_epoch(entry, lane);
      if (alarm[lane]) begin
        alarms_total[lane]++;
      end
      if (serial != 0) begin
        switch_checks++;
        if (alarm[lane] == entry.alarm_new[lane]) begin
          if (op_old_epoch.exists(serial) && op_old_epoch[serial] == epoch) begin
            report_error($sformatf("descriptor accepted at edge %0d (group %0d lane %0d) used the new baseline, an older one with no free slot between used the old",
                                   entry.accept_edge, group, lane));
          end
          op_switch_epoch[serial] = epoch;
        end
        else if (op_switch_epoch.exists(serial)) begin
          report_error($sformatf("descriptor accepted at edge %0d (group %0d lane %0d) used the old baseline after an older one used the new",
                                 entry.accept_edge, group, lane));
        end
        else begin
          op_old_epoch[serial] = epoch;
        end
      end
    end
    if (alarm != 3'b000 && !from_grace) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (alarm[lane]) begin
          event_hit(lane, cycle);
        end
      end
    end
    verdicts_total++;
  endfunction

  // ==========================================================================
  // Descriptor pools
  // ==========================================================================

  logic [127:0] pool_dst_addr [GROUPS][POOL_SIZE];
  logic [15:0]  pool_dst_port [GROUPS][POOL_SIZE];
  logic [127:0] pool_src_addr [BINS][POOL_SIZE];
  logic [15:0]  pool_src_port [BINS][POOL_SIZE];
  logic [13:0]  pool_length [BINS][POOL_SIZE];
  int           pool_length_count [BINS];
  int           length_bins [$];

  function automatic void build_pools();
    int          filled [GROUPS];
    int          bin_filled [BINS];
    int          missing;
    descriptor_t probe;
    logic [31:0] mixed;
    int          index;
    int          start;

    for (int group = 0; group < GROUPS; group++) begin
      filled[group] = 0;
    end
    missing = GROUPS;
    while (missing > 0) begin
      probe = '0;
      probe.dst_addr = random_wide();
      probe.dst_port = 16'(random_word());
      mixed = mix(fold_group(probe, model_seeds.group));
      index = int'(mixed[5:0]);
      if (filled[index] < POOL_SIZE) begin
        pool_dst_addr[index][filled[index]] = probe.dst_addr;
        pool_dst_port[index][filled[index]] = probe.dst_port;
        filled[index]++;
        if (filled[index] == POOL_SIZE) begin
          missing--;
        end
      end
    end

    for (int bin_index = 0; bin_index < BINS; bin_index++) begin
      bin_filled[bin_index] = 0;
    end
    missing = BINS;
    while (missing > 0) begin
      probe = '0;
      probe.src_addr = random_wide();
      mixed = mix(fold_src_addr(probe, model_seeds.src_addr));
      index = int'(mixed[3:0]);
      if (bin_filled[index] < POOL_SIZE) begin
        pool_src_addr[index][bin_filled[index]] = probe.src_addr;
        bin_filled[index]++;
        if (bin_filled[index] == POOL_SIZE) begin
          missing--;
        end
      end
    end

    for (int bin_index = 0; bin_index < BINS; bin_index++) begin
      bin_filled[bin_index] = 0;
    end
    missing = BINS;
    while (missing > 0) begin
      probe = '0;
      probe.src_port = 16'(random_word());
      mixed = mix(fold_src_port(probe, model_seeds.src_port));
      index = int'(mixed[3:0]);
      if (bin_filled[index] < POOL_SIZE) begin
        pool_src_port[index][bin_filled[index]] = probe.src_port;
        bin_filled[index]++;
        if (bin_filled[index] == POOL_SIZE) begin
          missing--;
        end
      end
    end

    // Lengths fall into a few dozen classes, so scan them all
    for (int bin_index = 0; bin_index < BINS; bin_index++) begin
      pool_length_count[bin_index] = 0;
    end
    start = random_below(16384);
    for (int step = 0; step < 16384; step++) begin
      probe = '0;
      probe.length = 14'((start + step * 97) % 16384);
      mixed = mix(fold_length(probe, model_seeds.length));
      index = int'(mixed[3:0]);
      if (pool_length_count[index] < POOL_SIZE) begin
        pool_length[index][pool_length_count[index]] = probe.length;
        pool_length_count[index]++;
      end
    end
    length_bins.delete();
    for (int bin_index = 0; bin_index < BINS; bin_index++) begin
      if (pool_length_count[bin_index] > 0) begin
        length_bins.push_back(bin_index);
      end
    end
  endfunction

  bit pools_stale = 1'b1;

  // Pools follow the seeds, rebuilt by the core driver
  task automatic refresh_pools();
    pools_stale = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  function automatic int random_length_bin();
    return length_bins[random_below(length_bins.size())];
  endfunction

  function automatic int usable_length_bin(int wanted);
    if (pool_length_count[wanted & 15] > 0) begin
      return wanted & 15;
    end
    return random_length_bin();
  endfunction

  function automatic descriptor_t make_descriptor(int group, int bin0, int bin1, int bin2);
    descriptor_t result;
    int          pick;
    pick = random_below(POOL_SIZE);
    result.dst_addr = pool_dst_addr[group][pick];
    result.dst_port = pool_dst_port[group][pick];
    result.src_addr = pool_src_addr[bin0][random_below(POOL_SIZE)];
    result.src_port = pool_src_port[bin1][random_below(POOL_SIZE)];
    bin2 = usable_length_bin(bin2);
    result.length = pool_length[bin2][random_below(pool_length_count[bin2])];
    return result;
  endfunction

  function automatic descriptor_t random_descriptor();
    descriptor_t result;
    result.src_addr = random_wide();
    result.dst_addr = random_wide();
    result.src_port = 16'(random_word());
    result.dst_port = 16'(random_word());
    result.length = 14'(random_word() & ((32'd1 << random_below(15)) - 1));
    return result;
  endfunction

  function automatic descriptor_t group_descriptor(int group);
    descriptor_t result;
    int          pick;
    result = random_descriptor();
    pick = random_below(POOL_SIZE);
    result.dst_addr = pool_dst_addr[group][pick];
    result.dst_port = pool_dst_port[group][pick];
    return result;
  endfunction

  // ==========================================================================
  // Traffic source
  // ==========================================================================

  item_t       traffic_queue [$];
  bit          auto_traffic = 1'b0;
  int          auto_gap_percent = 0;
  int          auto_hot_percent = 0;
  int          hot_groups [$];
  logic [63:0] auto_excluded = '0;
  bit          auto_window_safe = 1'b0;
  int          flicker_percent = 0;
  bit          boot_offer = 1'b0;
  bit          holding = 1'b0;
  item_t       held_item;

  function automatic bit group_window_safe(int group);
    int count_new;
    count_new = group_count[group] + 1;
    return (count_new >= model_window) == (count_new >= window_alt);
  endfunction

  function automatic item_t auto_item();
    item_t result;
    int    group;
    int    tries;
    result.kind = (random_below(100) < auto_gap_percent) ? ITEM_GAP : ITEM_GIVEN;
    if (hot_groups.size() > 0 && random_below(100) < auto_hot_percent) begin
      group = hot_groups[random_below(hot_groups.size())];
    end
    else begin
      group = random_below(GROUPS);
    end
    tries = 0;
    while ((auto_excluded[group] || (auto_window_safe && !group_window_safe(group))) && tries < 1000) begin
      group = random_below(GROUPS);
      tries++;
    end
    if (tries == 1000) begin
      result.kind = ITEM_GAP;
    end
    result.descriptor = group_descriptor(group);
    return result;
  endfunction

  function automatic void drive_descriptor();
    if (!holding) begin
      if (traffic_queue.size() > 0) begin
        held_item = traffic_queue.pop_front();
        holding = 1'b1;
        if (held_item.kind == ITEM_BUILT) begin
          held_item.descriptor = make_descriptor(held_item.group,
                                                 (held_item.bin0 < 0) ? random_below(BINS) : held_item.bin0,
                                                 (held_item.bin1 < 0) ? random_below(BINS) : held_item.bin1,
                                                 (held_item.bin2 < 0) ? random_length_bin() : held_item.bin2);
        end
      end
      else if (auto_traffic) begin
        held_item = auto_item();
        holding = 1'b1;
      end
    end
    if (holding && held_item.kind == ITEM_GAP) begin
      holding = 1'b0;
      desc_valid = 1'b0;
    end
    else if (holding) begin
      desc_valid = 1'b1;
      desc_src_addr = held_item.descriptor.src_addr;
      desc_dst_addr = held_item.descriptor.dst_addr;
      desc_src_port = held_item.descriptor.src_port;
      desc_dst_port = held_item.descriptor.dst_port;
      desc_length = held_item.descriptor.length;
    end
    else begin
      desc_valid = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Core side monitor and driver
  // ==========================================================================

  function automatic void start_core_reset(int length);
    core_rst_n = 1'b0;
    core_phase = PHASE_RESET;
    core_reset_left = length;
    core_fall_cycle = cycle;
    core_down_time = $realtime;
    core_epoch++;
    foreach (expect_queue[index]) begin
      grace_queue.push_back(expect_queue[index]);
    end
    expect_queue.delete();
    reset_model();
  endfunction

  function automatic void check_bubbles(longint slot_edge, bit ready, bit valid);
    if (ready) begin
      if (debt_queue.size() > 0 && slot_edge >= debt_queue[0].close_edge + BUBBLE_DELAY && !debt_queue[0].flagged) begin
        debt_queue[0].flagged = 1'b1;
        report_error($sformatf("desc_ready high at edge %0d, a bubble of the close accepted at edge %0d was due",
                               slot_edge, debt_queue[0].close_edge));
      end
      if (!valid) begin
        candidate_slot(slot_edge);
      end
      return;
    end
    if (debt_queue.size() > 0) begin
      if (slot_edge < debt_queue[0].close_edge + BUBBLE_DELAY) begin
        report_error($sformatf("bubble at edge %0d, early for the close accepted at edge %0d",
                               slot_edge, debt_queue[0].close_edge));
      end
      debt_queue[0].left--;
      if (debt_queue[0].left == 0) begin
        void'(debt_queue.pop_front());
      end
      bubbles_total++;
    end
    else begin
      check_forced_stall(slot_edge);
    end
    candidate_slot(slot_edge);
  endfunction

  // Descriptors offered through the power-up reset. The synchronised reset
  // asserts at edge 1, or at edge 2 after a metastable sample, so the
  // outputs are low from edge 3 on whatever the start state.
  function automatic void boot_step();
    if (cycle >= BOOT_EDGES) begin
      if (desc_ready !== 1'b0) begin
        report_error($sformatf("desc_ready %b at edge %0d of the power-up reset", desc_ready, cycle));
      end
      if (verdict_valid !== 1'b0 || verdict_group !== 6'h0 || verdict_alarm !== 3'h0) begin
        report_error($sformatf("verdict port %b/%0d/%b at edge %0d of the power-up reset", verdict_valid, verdict_group,
                               verdict_alarm, cycle));
      end
    end
    desc_valid = random_below(4) != 0;
    desc_src_addr = random_wide();
    desc_dst_addr = random_wide();
    desc_src_port = 16'(random_word());
    desc_dst_port = 16'(random_word());
    desc_length = 14'(random_word());
  endfunction

  function automatic void core_step();
    longint slot_edge;
    bit     ready;
    expect_t entry;

    if (pools_stale) begin
      build_pools();
      pools_stale = 1'b0;
    end

    // Reset pin
    if (core_reset_request > 0) begin
      start_core_reset(core_reset_request);
      core_reset_request = 0;
    end
    else if (core_phase == PHASE_RESET) begin
      core_reset_left--;
      if (core_reset_left <= 0) begin
        core_rst_n = 1'b1;
        core_phase = PHASE_INIT;
        core_rise_cycle = cycle;
        core_release_time = $realtime;
        core_boot = 1'b0;
        grace_queue.delete();
        init_flagged = 1'b0;
      end
    end

    // Verdict port
    if (core_phase == PHASE_RESET && (core_boot || cycle <= core_fall_cycle + RESET_GRACE)) begin
      if (!core_boot && verdict_valid === 1'b1) begin
        if (grace_queue.size() == 0) begin
          report_error("verdict_valid while the core enters reset, with no descriptor in flight");
        end
        else begin
          entry = grace_queue.pop_front();
          check_verdict(entry, verdict_group, verdict_alarm, 1'b1);
        end
      end
    end
    else if (core_phase != PHASE_RUN) begin
      if (verdict_valid !== 1'b0) begin
        report_error("verdict_valid not low while the core is in reset or initialising");
      end
      if (desc_ready === 1'b1 && core_phase == PHASE_RESET) begin
        report_error("desc_ready high while the core is in reset");
      end
    end
    else begin
      if (verdict_valid === 1'b1) begin
        if (expect_queue.size() == 0) begin
          report_error($sformatf("verdict (group %0d alarm %b) with no descriptor in flight", verdict_group, verdict_alarm));
        end
        else begin
          entry = expect_queue.pop_front();
          check_verdict(entry, verdict_group, verdict_alarm, 1'b0);
          if (file_active) begin
            if (file_index >= file_verdicts.size()) begin
              report_error("more verdicts than the vector file holds");
            end
            else begin
              if ({verdict_group, verdict_alarm} != {file_verdicts[file_index][13:8], file_verdicts[file_index][2:0]}) begin
                report_error($sformatf("vector %0d: verdict group %0d alarm %b, file has group %0d alarm %b",
                                       file_index, verdict_group, verdict_alarm,
                                       file_verdicts[file_index][13:8], file_verdicts[file_index][2:0]));
              end
              file_index++;
            end
          end
        end
      end
      else if (verdict_valid !== 1'b0) begin
        report_error("verdict_valid unknown");
      end
      if (expect_queue.size() > 0 && cycle - expect_queue[0].accept_edge > LATENCY_LIMIT) begin
        entry = expect_queue.pop_front();
        report_error($sformatf("no verdict for the descriptor accepted at edge %0d (group %0d) within %0d cycles",
                               entry.accept_edge, entry.group, LATENCY_LIMIT));
      end
    end

    if (!core_boot && verdict_valid === 1'b0 && (verdict_group !== 6'h0 || verdict_alarm !== 3'h0)) begin
      report_error($sformatf("verdict_group %0d and verdict_alarm %b while verdict_valid is low", verdict_group, verdict_alarm));
    end

    // Initialisation end. The synchroniser releases at the second edge that
    // samples the pin high and registers leave reset at the third, so the
    // 128 initialisation cycles end three edges later than the pin.
    if (core_phase == PHASE_INIT) begin
      if (desc_ready === 1'b1) begin
        if (cycle - core_rise_cycle != RELEASE_EDGES + INIT_CYCLES) begin
          report_error($sformatf("desc_ready rose %0d cycles after the core reset pin, expected %0d",
                                 cycle - core_rise_cycle, RELEASE_EDGES + INIT_CYCLES));
        end
        core_phase = PHASE_RUN;
        core_ready_time = $realtime;
      end
      else if (cycle - core_rise_cycle > RELEASE_EDGES + INIT_CYCLES && !init_flagged) begin
        init_flagged = 1'b1;
        report_error($sformatf("desc_ready still low %0d cycles after the core reset pin", cycle - core_rise_cycle));
      end
    end

    // Sticky window events reach the register block some cycles after acceptance
    while (close_events.size() > 0 && close_events[0] <= cycle) begin
      event_hit(3, close_events.pop_front());
    end

    // Descriptor port, the next edge is cycle + 1
    slot_edge = cycle + 1;
    ready = (desc_ready === 1'b1);
    if (core_phase == PHASE_RESET && core_boot) begin
      desc_valid = 1'b0;
      if (boot_offer) begin
        boot_step();
      end
      return;
    end
    drive_descriptor();

    // The parser may drop desc_valid or change the fields while desc_ready
    // is low, and nothing is transferred then
    if (!ready && random_below(100) < flicker_percent) begin
      desc_valid = random_below(2) == 1;
      desc_src_addr = random_wide();
      desc_dst_addr = random_wide();
      desc_src_port = 16'(random_word());
      desc_dst_port = 16'(random_word());
      desc_length = 14'(random_word());
    end
    if (core_phase == PHASE_RUN) begin
      check_bubbles(slot_edge, ready, desc_valid);
      check_op_wait();
    end
    if (desc_valid && ready) begin
      holding = 1'b0;
      if (core_phase == PHASE_RUN) begin
        model_accept(held_item.descriptor, slot_edge);
      end
      else begin
        lost_total++;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    core_step();
  end

  // ==========================================================================
  // APB side monitor
  // ==========================================================================

  int  apb_reset_low = 0;
  int  apb_since_release = 0;

  always @(negedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_low++;
      apb_since_release = 0;
    end
    else begin
      apb_reset_low = 0;
      apb_since_release++;
    end
    if (apb_reset_low >= 3 || (apb_rst_n && apb_since_release <= 1 && apb_cycle > 8)) begin
      if (apb_pready !== 1'b0) begin
        report_error("apb_pready not low while the APB side is in reset");
      end
    end
    if (apb_reset_low >= 3 && irq !== 1'b0) begin
      report_error("irq not low while the APB side is in reset");
    end
    if (apb_cycle > 8 && apb_pready !== 1'b1 && (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)) begin
      report_error($sformatf("apb_prdata 0x%08h and apb_pslverr %b outside an answer", apb_prdata, apb_pslverr));
    end
    if (apb_cycle > 8 && apb_pready === 1'b1 && apb_pslverr === 1'b1 && apb_prdata !== 32'h0) begin
      report_error($sformatf("apb_prdata 0x%08h with apb_pslverr", apb_prdata));
    end
    if (core_phase == PHASE_RESET && !core_boot && $realtime >= core_down_time + 40ns && irq !== 1'b0) begin
      report_error("irq not low while the core is in reset");
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  realtime apb_free_time = -1;

  typedef struct {
    bit          completed;
    bit          cut;
    logic [31:0] data;
    bit          error;
    longint      start_cycle;
    longint      end_cycle;
    realtime     start_time;
    realtime     access_time;
    realtime     end_time;
    int          start_epoch;
    int          end_epoch;
    core_phase_t access_phase;
    int          apb_cycles;
    int          answer_at;
    bit          after_reset;
  } apb_result_t;

  task automatic apb_align();
    if ($realtime != apb_free_time || apb_clk !== 1'b0) begin
      @(negedge apb_clk);
    end
  endtask

  // Drives one transfer from an APB negedge. With cut_at > 0 the APB reset
  // is asserted at that negedge of the transfer for the minimum length.
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int cut_at, input bit with_core, output apb_result_t result);
    int count;
    bit finishing;
    apb_align();
    result.completed = 1'b0;
    result.cut = 1'b0;
    result.data = '0;
    result.error = 1'b0;
    result.start_cycle = cycle;
    result.start_time = $realtime;
    result.access_time = $realtime + 10ns;
    result.start_epoch = core_epoch;
    result.access_phase = core_phase;
    result.answer_at = 0;
    result.after_reset = apb_since_release < 12;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    count = 0;
    finishing = 1'b0;
    forever begin
      @(negedge apb_clk);
      count++;
      if (finishing) begin
        result.completed = 1'b1;
        if (apb_pready !== 1'b0) begin
          report_error("apb_pready high for more than one cycle");
        end
        break;
      end
      // An APB reset asserted by a test thread ends the transfer, and the
      // master waits for its release
      if (cut_at == 0 && apb_rst_n !== 1'b1) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        result.cut = 1'b1;
        wait (apb_rst_n === 1'b1);
        break;
      end
      if (cut_at > 0 && count == cut_at) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_rst_n = 1'b0;
        if (with_core) begin
          core_reset_request = core_reset_cycles;
        end
        result.cut = 1'b1;
        repeat (APB_RESET_CYCLES) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        break;
      end
      if (count == 1) begin
        apb_penable = 1'b1;
        result.access_time = $realtime;
        result.access_phase = core_phase;
        if (apb_pready === 1'b1) begin
          report_error("apb_pready high in the setup cycle");
        end
      end
      else if (apb_pready === 1'b1) begin
        result.data = apb_prdata;
        result.error = apb_pslverr;
        result.answer_at = count;
        finishing = 1'b1;
      end
      if (count > APB_TIMEOUT) begin
        report_error($sformatf("APB %s of 0x%03h got no apb_pready in %0d cycles", write ? "write" : "read",
                               address, APB_TIMEOUT));
        break;
      end
    end
    if (!result.cut) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    result.end_cycle = cycle;
    result.end_time = $realtime;
    result.end_epoch = core_epoch;
    result.apb_cycles = count;
    apb_free_time = $realtime;
    if (result.completed) begin
      check_answer_time(write, address, result);
    end
  endtask

  // STATUS and refused accesses take one wait state, two more right after
  // the APB reset, and other core register accesses at most eight cycles
  function automatic void check_answer_time(bit write, logic [11:0] address, apb_result_t result);
    int state;
    int limit;
    state = core_state_during(result);
    limit = 0;
    if (address[11:2] == 10'h000 || state == 0) begin
      limit = result.after_reset ? 4 : 2;
      if (!result.after_reset && result.answer_at != 2) begin
        report_error($sformatf("%s of 0x%03h answered after %0d wait states, expected one", write ? "write" : "read",
                               address, result.answer_at - 1));
      end
    end
    else if (state == 1 && !result.after_reset && config_ops.size() == 0
             && !(write && address[11:2] == ADDR_BASELINE[11:2])) begin
      limit = ACCESS_LIMIT;
    end
    if (limit > 0 && result.answer_at > limit) begin
      report_error($sformatf("%s of 0x%03h answered after %0d wait states, at most %0d allowed", write ? "write" : "read",
                             address, result.answer_at - 1, limit - 1));
    end
  endfunction

  task automatic bus_reset(int length, bit with_core, output apb_result_t result);
    apb_align();
    result.start_time = $realtime;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_rst_n = 1'b0;
    if (with_core) begin
      core_reset_request = core_reset_cycles;
    end
    repeat (length) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_free_time = $realtime;
    result.end_time = $realtime;
  endtask

  // Core registers answer only while the core is ready. Returns 1 when the
  // core was surely up, 0 when surely down, and 2 when the outcome is free.
  function automatic int core_state_during(apb_result_t result);
    if (result.end_epoch != result.start_epoch) begin
      return 2;
    end
    if (result.access_phase == PHASE_RUN && result.start_time >= core_ready_time + 40ns) begin
      return 1;
    end
    if (result.access_phase != PHASE_RUN && result.access_time >= core_down_time + 35ns) begin
      return 0;
    end
    return 2;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_STATUS, ADDR_WINDOW, ADDR_LANE_ENABLE, ADDR_IRQ_ENABLE, ADDR_EVENT_STATUS, ADDR_IRQ_STATUS,
      ADDR_SEED_GROUP, ADDR_SEED_SRC_ADDR, ADDR_SEED_SRC_PORT, ADDR_SEED_LENGTH, ADDR_BASELINE,
      ADDR_REPORT_CAPTURE, ADDR_REPORT_GROUP_N, ADDR_REPORT_S0, ADDR_REPORT_S1, ADDR_REPORT_S2,
      ADDR_REPORT_SEQ: return 1'b1;
      default:         return 1'b0;
    endcase
  endfunction

  function automatic bit write_refused(logic [11:0] address, logic [31:0] data);
    case ({address[11:2], 2'b00})
      ADDR_WINDOW:         return data[15:0] < 16;
      ADDR_LANE_ENABLE,
      ADDR_IRQ_ENABLE,
      ADDR_EVENT_STATUS,
      ADDR_SEED_GROUP,
      ADDR_SEED_SRC_ADDR,
      ADDR_SEED_SRC_PORT,
      ADDR_SEED_LENGTH,
      ADDR_STATUS,
      ADDR_REPORT_CAPTURE: return 1'b0;
      ADDR_BASELINE:       return data[27:26] == 2'd3;
      default:             return 1'b1;
    endcase
  endfunction

  function automatic bit traffic_quiet();
    return expect_queue.size() == 0 && close_events.size() == 0 && debt_queue.size() == 0
        && traffic_queue.size() == 0 && !holding && !auto_traffic;
  endfunction

  function automatic logic [31:0] holding_value(logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_REPORT_GROUP_N: return {16'(model_holding.count), 10'h0, model_holding.group};
      ADDR_REPORT_S0:      return {4'h0, 28'(model_holding.sum0)};
      ADDR_REPORT_S1:      return {4'h0, 28'(model_holding.sum1)};
      ADDR_REPORT_S2:      return {4'h0, 28'(model_holding.sum2)};
      default:             return {16'h0, 16'(model_holding_seq)};
    endcase
  endfunction

  // Checked write of one register, the reference follows it
  task automatic checked_write(input logic [11:0] address, input logic [31:0] data, output apb_result_t result);
    bit          refused;
    int          state;
    int          serial;
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    refused = write_refused(address, data);

    // Writes that change the handling of descriptors announce themselves
    // two APB cycles ahead, so that every descriptor they may reach is
    // checked against both values
    if (!refused) begin
      case (word)
        ADDR_WINDOW: begin
          window_alt = int'(data[15:0]);
          window_change_open = 1'b1;
        end
        ADDR_LANE_ENABLE: begin
          enable_alt = data[2:0];
          enable_change_open = 1'b1;
        end
        ADDR_SEED_GROUP, ADDR_SEED_SRC_ADDR, ADDR_SEED_SRC_PORT, ADDR_SEED_LENGTH: begin
          seeds_alt = model_seeds;
          case (word)
            ADDR_SEED_GROUP:    seeds_alt.group = data;
            ADDR_SEED_SRC_ADDR: seeds_alt.src_addr = data;
            ADDR_SEED_SRC_PORT: seeds_alt.src_port = data;
            default:            seeds_alt.length = data;
          endcase
          seeds_change_open = 1'b1;
        end
        default: begin
        end
      endcase
      if (word == ADDR_WINDOW || word == ADDR_LANE_ENABLE || word == ADDR_SEED_GROUP || word == ADDR_SEED_SRC_ADDR
          || word == ADDR_SEED_SRC_PORT || word == ADDR_SEED_LENGTH) begin
        repeat (2) @(negedge apb_clk);
        apb_free_time = $realtime;
      end
      if (word == ADDR_EVENT_STATUS) begin
        clear_begin(data[3:0]);
      end
      if (word == ADDR_BASELINE) begin
        serial = new_op(data, 1'b0);
      end
    end

    bus_access(1'b1, address, data, 0, 1'b0, result);
    state = core_state_during(result);
    apply_write(address, data, result, state, refused);
    if (word == ADDR_BASELINE && !refused && find_op(serial) >= 0) begin
      finish_op(find_op(serial), result.completed && !result.error && result.end_epoch == result.start_epoch);
    end
  endtask

  function automatic int new_op(logic [31:0] data, bit abandoned);
    config_op_t operation;
    op_serial++;
    operation.serial = op_serial;
    operation.lane = int'(data[27:26]);
    operation.group = int'(data[25:20]);
    operation.baseline = int'(data[19:10]);
    operation.band = int'(data[9:0]);
    operation.start_cycle = cycle;
    operation.first_candidate = -1;
    operation.candidates = 0;
    operation.abandoned = abandoned;
    operation.flagged = 1'b0;
    config_ops.push_back(operation);
    return op_serial;
  endfunction

  function automatic int find_op(int serial);
    foreach (config_ops[index]) begin
      if (config_ops[index].serial == serial) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, apb_result_t result, int state,
                                      bit refused);
    logic [11:0] word;
    bit          applied;
    word = {address[11:2], 2'b00};

    if (state == 1 && result.error != refused) begin
      report_error($sformatf("APB write 0x%08h to 0x%03h: pslverr %0b, expected %0b", data, address, result.error, refused));
    end
    if (state == 0 && result.error !== 1'b1) begin
      report_error($sformatf("APB write to 0x%03h while the core is down ended without pslverr", address));
    end
    applied = result.completed && !result.error && !refused && result.end_epoch == result.start_epoch;

    window_change_open = window_change_open && !(word == ADDR_WINDOW);
    enable_change_open = enable_change_open && !(word == ADDR_LANE_ENABLE);
    if (word == ADDR_SEED_GROUP || word == ADDR_SEED_SRC_ADDR || word == ADDR_SEED_SRC_PORT || word == ADDR_SEED_LENGTH) begin
      seeds_change_open = 1'b0;
    end
    if (word == ADDR_EVENT_STATUS) begin
      clear_finish(applied);
    end
    if (!applied) begin
      return;
    end

    case (word)
      ADDR_WINDOW:         model_window = int'(data[15:0]);
      ADDR_LANE_ENABLE:    model_enable = data[2:0];
      ADDR_IRQ_ENABLE:     model_irq_enable = data[3:0];
      ADDR_SEED_GROUP:     model_seeds.group = data;
      ADDR_SEED_SRC_ADDR:  model_seeds.src_addr = data;
      ADDR_SEED_SRC_PORT:  model_seeds.src_port = data;
      ADDR_SEED_LENGTH:    model_seeds.length = data;
      ADDR_BASELINE:       model_baseline_register = {4'h0, data[27:0]};
      ADDR_REPORT_CAPTURE: begin
        if (traffic_quiet()) begin
          model_holding = report_history[report_history.size() - 1];
          model_holding_seq = windows_closed();
          holding_known = 1'b1;
        end
        else begin
          holding_known = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Checked read of one register
  task automatic checked_read(input logic [11:0] address, output apb_result_t result);
    logic [3:0]  known_start;
    logic [3:0]  maybe_end;
    logic [31:0] expected;
    logic [31:0] care;
    logic [11:0] word;
    int          state;
    bit          check;

    word = {address[11:2], 2'b00};
    known_start = event_known;
    bus_access(1'b0, address, 32'h0, 0, 1'b0, result);
    maybe_end = event_maybe | events_in_flight();
    state = (word == ADDR_STATUS) ? 1 : core_state_during(result);

    if (state == 0) begin
      if (result.error !== 1'b1) begin
        report_error($sformatf("APB read of 0x%03h while the core is down ended without pslverr", address));
      end
      return;
    end
    if (state == 2) begin
      return;
    end
    if (result.error !== !is_mapped(address)) begin
      report_error($sformatf("APB read of 0x%03h: pslverr %0b, expected %0b", address, result.error, !is_mapped(address)));
      return;
    end

    check = 1'b1;
    care = '1;
    case (word)
      ADDR_STATUS: begin
        expected = expected_status();
        if (expected[31]) begin
          check = 1'b0;
          if (result.data[31:2] != 0 || result.data[1:0] == 2'b10) begin
            report_error($sformatf("STATUS reads 0x%08h", result.data));
          end
        end
      end
      ADDR_WINDOW:         expected = 32'(model_window);
      ADDR_LANE_ENABLE:    expected = {29'h0, model_enable};
      ADDR_IRQ_ENABLE:     expected = {28'h0, model_irq_enable};
      ADDR_SEED_GROUP:     expected = model_seeds.group;
      ADDR_SEED_SRC_ADDR:  expected = model_seeds.src_addr;
      ADDR_SEED_SRC_PORT:  expected = model_seeds.src_port;
      ADDR_SEED_LENGTH:    expected = model_seeds.length;
      ADDR_BASELINE:       expected = model_baseline_register;
      ADDR_REPORT_CAPTURE: expected = 32'h0;
      ADDR_EVENT_STATUS, ADDR_IRQ_STATUS: begin
        logic [3:0] mask;
        mask = (word == ADDR_IRQ_STATUS) ? model_irq_enable : 4'hF;
        expected = {28'h0, known_start & mask};
        care = {28'hFFFFFFF, ~((maybe_end & mask) & ~(known_start & mask))};
        if ((result.data[3:0] & ~(maybe_end & mask)) != 4'h0) begin
          report_error($sformatf("%s reads %b, bits set with no event to set them", (word == ADDR_IRQ_STATUS) ? "IRQ_STATUS" : "EVENT_STATUS",
                                 result.data[3:0]));
        end
      end
      ADDR_REPORT_GROUP_N, ADDR_REPORT_S0, ADDR_REPORT_S1, ADDR_REPORT_S2, ADDR_REPORT_SEQ: begin
        check = holding_known;
        expected = holding_value(word);
      end
      default:             expected = 32'h0;
    endcase
    if (check && ((result.data ^ expected) & care) != 32'h0) begin
      report_error($sformatf("APB read of 0x%03h returned 0x%08h, expected 0x%08h (mask 0x%08h)",
                             address, result.data, expected, care));
    end
  endtask

  // ==========================================================================
  // APB engine
  // ==========================================================================

  // Every APB transfer and APB reset runs in this one process, so that
  // requests from several test threads are served in order
  typedef enum int {
    REQUEST_RAW,
    REQUEST_WRITE,
    REQUEST_READ,
    REQUEST_RESET
  } request_kind_t;

  typedef struct {
    request_kind_t kind;
    bit            write;
    logic [11:0]   address;
    logic [31:0]   data;
    int            cut_at;
    bit            with_core;
    int            ticket;
  } apb_request_t;

  apb_request_t apb_requests [$];
  apb_result_t  apb_results [int];
  int           apb_tickets = 0;
  int           apb_taken = 0;
  int           apb_served = 0;

  initial begin : apb_engine
    apb_request_t request;
    apb_result_t  result;
    apb_tickets = 0;
    apb_taken = 0;
    apb_served = 0;
    forever begin
      wait (apb_tickets > apb_taken);
      request = apb_requests.pop_front();
      apb_taken++;
      case (request.kind)
        REQUEST_RAW:   bus_access(request.write, request.address, request.data, request.cut_at, request.with_core, result);
        REQUEST_WRITE: checked_write(request.address, request.data, result);
        REQUEST_READ:  checked_read(request.address, result);
        default:       bus_reset(request.cut_at, request.with_core, result);
      endcase
      if (request.kind == REQUEST_RAW || request.kind == REQUEST_READ) begin
        apb_results[request.ticket] = result;
      end
      apb_served = request.ticket;
    end
  end

  // Requests are queued by functions, so that each call site stays small
  // once the tasks around it are inlined
  function automatic int apb_enqueue(request_kind_t kind, bit write, logic [11:0] address, logic [31:0] data,
                                     int cut_at, bit with_core);
    apb_tickets++;
    apb_requests.push_back('{kind: kind, write: write, address: address, data: data, cut_at: cut_at,
                             with_core: with_core, ticket: apb_tickets});
    return apb_tickets;
  endfunction

  task automatic apb_wait(int ticket);
    wait (apb_served >= ticket);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_wait(apb_enqueue(REQUEST_WRITE, 1'b1, address, data, 0, 1'b0));
  endtask

  // STATUS follows the core within three APB edges, and is free while its
  // synchronisers catch up (bit 31 set)
  function automatic logic [31:0] expected_status();
    realtime settle;
    settle = 40ns;
    if (core_phase == PHASE_RUN && $realtime >= core_ready_time + settle) begin
      return 32'h3;
    end
    if (core_phase == PHASE_RESET && !core_boot && $realtime >= core_down_time + settle) begin
      return 32'h0;
    end
    if (core_phase == PHASE_INIT && $realtime >= core_release_time + settle) begin
      return 32'h1;
    end
    return 32'h8000_0000;
  endfunction

  task automatic read_expect(logic [11:0] address);
    apb_wait(apb_enqueue(REQUEST_READ, 1'b0, address, 32'h0, 0, 1'b0));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    int ticket;
    ticket = apb_enqueue(REQUEST_READ, 1'b0, address, 32'h0, 0, 1'b0);
    apb_wait(ticket);
    value = apb_results[ticket].data;
  endtask

  // Unchecked transfer, optionally cut by the APB reset at a negedge and
  // then with the core reset asserted together
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int cut_at,
                            input bit with_core, output apb_result_t result);
    int ticket;
    ticket = apb_enqueue(REQUEST_RAW, write, address, data, cut_at, with_core);
    apb_wait(ticket);
    result = apb_results[ticket];
  endtask

  task automatic apb_reset_pulse(bit with_core);
    apb_wait(apb_enqueue(REQUEST_RESET, 1'b0, 12'h0, 32'h0, APB_RESET_CYCLES, with_core));
  endtask

  localparam logic [11:0] READABLE [17] = '{
    ADDR_STATUS, ADDR_WINDOW, ADDR_LANE_ENABLE, ADDR_IRQ_ENABLE, ADDR_EVENT_STATUS, ADDR_IRQ_STATUS,
    ADDR_SEED_GROUP, ADDR_SEED_SRC_ADDR, ADDR_SEED_SRC_PORT, ADDR_SEED_LENGTH, ADDR_BASELINE,
    ADDR_REPORT_CAPTURE, ADDR_REPORT_GROUP_N, ADDR_REPORT_S0, ADDR_REPORT_S1, ADDR_REPORT_S2, ADDR_REPORT_SEQ
  };

  // Every readable register against the reference
  task automatic read_all_registers();
    /* verilator unroll_disable */
    for (int index = 0; index < 17; index++) begin
      read_expect(READABLE[index]);
    end
  endtask

  // One APB transfer in the background, for tests that reset under it
  bit          background_done = 1'b0;
  apb_result_t background_result;

  task automatic background_access(bit write, logic [11:0] address, logic [31:0] data, int cut_at);
    background_done = 1'b0;
    apb_access(write, address, data, cut_at, 1'b0, background_result);
    background_done = 1'b1;
  endtask

  task automatic wait_background();
    int waited;
    waited = 0;
    while (!background_done && waited < WAIT_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!background_done) begin
      report_error("background APB transfer never ended");
    end
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  // Every task and function is inlined at each of its call sites by the
  // simulator. Loops in the sequences below carry unroll_disable, because
  // unrolled into those copies they made the C++ build take many minutes.

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(negedge apb_clk);
    apb_free_time = $realtime;
  endtask

  task automatic wait_run();
    longint waited;
    waited = 0;
    while (core_phase != PHASE_RUN && waited < 4 * (INIT_CYCLES + longint'(core_reset_cycles))) begin
      @(negedge core_clk);
      waited++;
    end
    if (core_phase != PHASE_RUN) begin
      report_error("desc_ready never rose after core reset");
    end
  endtask

  // Polls STATUS until it shows the core ready
  task automatic wait_status_ready();
    apb_result_t result;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, 0, 1'b0, result);
      if (result.error !== 1'b0) begin
        report_error("STATUS read ended with pslverr");
      end
      polls++;
    end while (result.data != 32'h3 && polls < 40);
    if (result.data != 32'h3) begin
      report_error($sformatf("STATUS reads 0x%08h long after core initialisation", result.data));
    end
  endtask

  task automatic wait_traffic_sent();
    int waited;
    waited = 0;
    while ((traffic_queue.size() > 0 || holding) && waited < WAIT_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= WAIT_TIMEOUT) begin
      report_error("descriptors not accepted in time");
    end
  endtask

  // Stops traffic and waits for every verdict and every window report
  task automatic drain();
    int waited;
    auto_traffic = 1'b0;
    wait_traffic_sent();
    waited = 0;
    while ((expect_queue.size() > 0 || debt_queue.size() > 0 || close_events.size() > 0) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 2000) begin
      report_error("pipeline did not drain");
    end
    wait_core(8);
  endtask

  task automatic core_reset(int length);
    @(negedge core_clk);
    core_reset_request = length;
    @(negedge core_clk);
  endtask

  // irq follows IRQ_STATUS once traffic is quiet
  task automatic check_irq();
    logic expected_known;
    logic expected_maybe;
    wait_apb(6);
    expected_known = |(event_known & model_irq_enable);
    expected_maybe = |(event_maybe & model_irq_enable);
    if (expected_known && irq !== 1'b1) begin
      report_error($sformatf("irq low with IRQ_STATUS %b", event_known & model_irq_enable));
    end
    if (!expected_maybe && irq !== 1'b0) begin
      report_error("irq high with IRQ_STATUS clear");
    end
  endtask

  // Both resets at their minimum lengths, then wait for the core
  task automatic reset_both();
    apb_reset_pulse(1'b1);
    wait (core_phase != PHASE_RESET);
    wait_run();
    wait_status_ready();
  endtask

  task automatic power_up();
    repeat (APB_RESET_CYCLES) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_free_time = $realtime;
    wait_run();
    wait_status_ready();
  endtask

  // Planned N per group for sequences built ahead of acceptance
  int plan_count [GROUPS];

  function automatic void sync_plan();
    /* verilator unroll_disable */
    for (int group = 0; group < GROUPS; group++) begin
      plan_count[group] = group_count[group];
    end
  endfunction

  function automatic void push_bins(int group, int bin0, int bin1, int bin2);
    plan_count[group] = (plan_count[group] + 1 >= model_window) ? 0 : plan_count[group] + 1;
    traffic_queue.push_back('{kind: ITEM_BUILT, descriptor: '0, group: group, bin0: bin0, bin1: bin1, bin2: bin2});
  endfunction

  function automatic void push_random(int group);
    push_bins(group, -1, -1, -1);
  endfunction

  function automatic void push_gap(int count);
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      traffic_queue.push_back('{kind: ITEM_GAP, descriptor: '0, group: 0, bin0: 0, bin1: 0, bin2: 0});
    end
  endfunction

  // A descriptor of another group that will not close its window
  function automatic void push_filler(int excluded);
    int group;
    int tries;
    tries = 0;
    do begin
      group = random_below(GROUPS);
      tries++;
    end while ((group == excluded || plan_count[group] + 2 >= model_window) && tries < 200);
    push_random(group);
  endfunction

  // Same counter, same word, other word of the same macro, other macro
  function automatic int related_bin(int bin_index, int relation);
    case (relation)
      0:       return bin_index;
      1:       return (bin_index & 12) | ((bin_index + 1 + random_below(3)) & 3);
      2:       return bin_index ^ 4;
      default: return bin_index ^ 8;
    endcase
  endfunction

  function automatic void push_related(int group, int bin0, int bin1, int bin2, int relation);
    push_bins(group, related_bin(bin0, relation), related_bin(bin1, relation), usable_length_bin(related_bin(bin2, relation)));
  endfunction

  function automatic void bring_to(int group, int target);
    while (plan_count[group] != target) begin
      push_random(group);
    end
  endfunction

  // A capture while idle copies the last report exactly
  task automatic check_report_capture_idle();
    apb_write(ADDR_REPORT_CAPTURE, 32'h1);
    read_expect(ADDR_REPORT_GROUP_N);
    read_expect(ADDR_REPORT_S0);
    read_expect(ADDR_REPORT_S1);
    read_expect(ADDR_REPORT_S2);
    read_expect(ADDR_REPORT_SEQ);
  endtask

  // Capture under traffic must copy one whole report
  task automatic check_report_capture_busy();
    apb_result_t result;
    logic [31:0] group_count_value;
    logic [31:0] sums [3];
    logic [31:0] sequence_value;
    int          low;
    int          high;
    int          index;
    low = 0;
    foreach (report_history[entry]) begin
      if (entry > 0 && report_history[entry].accept_edge + REPORT_DELAY + EVENT_MARGIN < cycle) begin
        low = entry;
      end
    end
    apb_write(ADDR_REPORT_CAPTURE, 32'h1);
    high = windows_closed();
    apb_access(1'b0, ADDR_REPORT_GROUP_N, 32'h0, 0, 1'b0, result);
    group_count_value = result.data;
    apb_access(1'b0, ADDR_REPORT_S0, 32'h0, 0, 1'b0, result);
    sums[0] = result.data;
    apb_access(1'b0, ADDR_REPORT_S1, 32'h0, 0, 1'b0, result);
    sums[1] = result.data;
    apb_access(1'b0, ADDR_REPORT_S2, 32'h0, 0, 1'b0, result);
    sums[2] = result.data;
    apb_access(1'b0, ADDR_REPORT_SEQ, 32'h0, 0, 1'b0, result);
    sequence_value = result.data;
    index = int'(sequence_value[15:0]);
    if (sequence_value[31:16] != 0 || index < (low & 32'hFFFF) || index > high) begin
      report_error($sformatf("REPORT_SEQ captured %0d, expected between %0d and %0d", index, low, high));
      return;
    end
    if (group_count_value != {16'(report_history[index].count), 10'h0, report_history[index].group}
        || sums[0] != 32'(report_history[index].sum0) || sums[1] != 32'(report_history[index].sum1)
        || sums[2] != 32'(report_history[index].sum2)) begin
      report_error($sformatf("captured report %0d: group/N 0x%08h S 0x%07h 0x%07h 0x%07h, expected 0x%08h S 0x%07h 0x%07h 0x%07h",
                             index, group_count_value, sums[0], sums[1], sums[2],
                             {16'(report_history[index].count), 10'h0, report_history[index].group},
                             report_history[index].sum0, report_history[index].sum1, report_history[index].sum2));
    end
    model_holding = report_history[index];
    model_holding_seq = index;
    holding_known = 1'b1;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Baselines near the entropy of the traffic, so that alarms come and go,
  // for every lane of count groups from first on
  task automatic configure_baselines(int first, int count, int level_low, int level_span);
    /* verilator unroll_disable */
    for (int index = 0; index < 3 * count; index++) begin
      apb_write(ADDR_BASELINE, {4'h0, 2'(index % 3), 6'((first + index / 3) % GROUPS),
                                10'(level_low + random_below(level_span)), 10'(8 + random_below(72))});
    end
  endtask

  task automatic test_workload();
    real rate;
    longint cycles;
    power_up();
    apb_write(ADDR_WINDOW, 32'd96);
    apb_write(ADDR_LANE_ENABLE, 32'h7);
    apb_write(ADDR_IRQ_ENABLE, 32'hF);
    configure_baselines(40, 8, 150, 100);
    drain();

    hot_groups.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      hot_groups.push_back(40 + index);
    end
    auto_hot_percent = 60;
    auto_gap_percent = 0;
    auto_excluded = '0;
    measure_accepted = 0;
    measure_closes = 0;
    measure_forced = 0;
    measure_active = 1'b1;
    auto_traffic = 1'b1;
    while (measure_accepted < 10240) begin
      wait_core(64);
    end
    auto_traffic = 1'b0;
    wait_traffic_sent();
    measure_active = 1'b0;
    drain();

    cycles = measure_last_edge - measure_first_edge + 1;
    rate = real'(measure_accepted) / real'(cycles - 4 * measure_closes);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE accepted %0d", measure_accepted);
    $display("FIGURE windows_closed %0d", measure_closes);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("workload rate %0.5f, forced configuration stalls %0d", rate, measure_forced);
    if (measure_accepted < 10000) begin
      report_error("fewer than 10000 descriptors accepted");
    end
    if (measure_closes < 16) begin
      report_error("fewer than 16 windows closed");
    end
    if (rate < 0.999) begin
      report_error($sformatf("accepted rate %0.5f below 0.999", rate));
    end
    if (longint'(latency_max) > LATENCY_LIMIT) begin
      report_error($sformatf("latency %0d cycles above %0d", latency_max, LATENCY_LIMIT));
    end

    check_report_capture_idle();
    read_all_registers();
    check_irq();
  endtask

  // ==========================================================================
  // Test: hazards
  // ==========================================================================

  task automatic hazard_same_counter(int group);
    int chosen [3];
    chosen[0] = random_below(BINS);
    chosen[1] = random_below(BINS);
    chosen[2] = random_length_bin();
    /* verilator unroll_disable */
    for (int index = 0; index < 12; index++) begin
      push_bins(group, chosen[0], chosen[1], chosen[2]);
    end
    /* verilator unroll_disable */
    for (int distance = 2; distance <= 4; distance++) begin
      /* verilator unroll_disable */
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        push_bins(group, chosen[0], chosen[1], chosen[2]);
        /* verilator unroll_disable */
        for (int filler = 1; filler < distance; filler++) begin
          push_filler(group);
        end
      end
    end
  endtask

  task automatic hazard_distances(int group);
    int chosen [3];
    /* verilator unroll_disable */
    for (int distance = 1; distance <= 8; distance++) begin
      /* verilator unroll_disable */
      for (int relation = 0; relation < 4; relation++) begin
        chosen[0] = random_below(BINS);
        chosen[1] = random_below(BINS);
        chosen[2] = random_length_bin();
        push_bins(group, chosen[0], chosen[1], chosen[2]);
        /* verilator unroll_disable */
        for (int filler = 1; filler < distance; filler++) begin
          push_filler(group);
        end
        push_related(group, chosen[0], chosen[1], chosen[2], relation);
        if (random_below(4) == 0) begin
          push_gap(1 + random_below(3));
        end
      end
    end
  endtask

  task automatic test_hazards();
    power_up();
    apb_write(ADDR_LANE_ENABLE, 32'h7);
    configure_baselines(0, 8, 100, 120);
    drain();

    // Same counter, same word and same group at every distance
    sync_plan();
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      hazard_same_counter(random_below(8));
      hazard_distances(random_below(8));
      wait_traffic_sent();
    end
    drain();
    $display("hazards: forwarding done at cycle %0d", cycle);

    // Baseline writes followed by their group at every distance
    baseline_distances();
    read_all_registers();
  endtask

  task automatic background_write(logic [11:0] address, logic [31:0] data);
    background_done = 1'b0;
    apb_write(address, data);
    background_done = 1'b1;
  endtask

  // Each write waits with no free slot until a single idle cycle is made,
  // so that the slot is known, and the group follows at the given distance
  task automatic baseline_distances();
    int group;
    int lane;
    int other;
    /* verilator unroll_disable */
    for (int distance = 1; distance <= 8; distance++) begin
      group = random_below(GROUPS);
      lane = distance % 3;
      other = (group + 1 + random_below(GROUPS - 1)) % GROUPS;
      hot_groups.delete();
      hot_groups.push_back(other);
      auto_hot_percent = 100;
      auto_gap_percent = 0;
      auto_traffic = 1'b1;
      background_done = 1'b0;
      fork
        background_write(ADDR_BASELINE, {4'h0, 2'(lane), 6'(group), 10'(random_below(64)),
                                         (band_table[lane][group] == 0) ? 10'd1023 : 10'd0});
      join_none
      wait_core(int'(PENDING_MARGIN) + 60);
      sync_plan();
      /* verilator unroll_disable */
      for (int index = 0; index < 8; index++) begin
        push_random((index % 2 == 0 || random_below(2) == 1) ? group : other);
      end
      push_gap(1);
      /* verilator unroll_disable */
      for (int index = 1; index < distance; index++) begin
        push_random(other);
      end
      /* verilator unroll_disable */
      for (int index = 0; index < 10; index++) begin
        push_random((index % 3 == 2) ? other : group);
      end
      wait_background();
      auto_traffic = 1'b0;
      drain();
    end
  endtask

  // ==========================================================================
  // Test: closes
  // ==========================================================================

  // Close a group, with younger descriptors of the group at the distances
  // set in the mask, in the bins of the closing one or related bins
  task automatic hazard_close_pattern(int group, int mask, bit gaps);
    int chosen [3];
    bring_to(group, model_window - 1);
    chosen[0] = random_below(BINS);
    chosen[1] = random_below(BINS);
    chosen[2] = random_length_bin();
    push_bins(group, chosen[0], chosen[1], chosen[2]);
    /* verilator unroll_disable */
    for (int distance = 1; distance <= 8; distance++) begin
      if (gaps && random_below(5) == 0) begin
        push_gap(1);
      end
      if (distance <= 6 ? mask[distance - 1] : random_below(2) == 1) begin
        if (random_below(4) == 0) begin
          push_related(group, chosen[0], chosen[1], chosen[2], random_below(4));
        end
        else begin
          push_bins(group, chosen[0], chosen[1], chosen[2]);
        end
      end
      else begin
        push_filler(group);
      end
    end
  endtask

  task automatic hazard_close_burst(int first, int count, bit younger);
    int group;
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      bring_to((first + index) % GROUPS, model_window - 1);
    end
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      group = (first + index) % GROUPS;
      push_random(group);
      if (younger && random_below(3) == 0) begin
        push_random(group);
      end
    end
  endtask

  task automatic test_closes();
    int group;
    flicker_percent = 50;
    power_up();
    apb_write(ADDR_LANE_ENABLE, 32'h7);
    apb_write(ADDR_IRQ_ENABLE, 32'h8);
    configure_baselines(0, 16, 80, 120);
    apb_write(ADDR_WINDOW, 32'd16);
    drain();

    // Closes with younger descriptors of the closing group
    sync_plan();
    /* verilator unroll_disable */
    for (int mask = 0; mask < 64; mask++) begin
      hazard_close_pattern((mask % 4 == 3) ? (mask * 5) % GROUPS : mask % 16, mask, mask >= 32);
      if (mask % 8 == 7) begin
        wait_traffic_sent();
      end
    end
    wait_traffic_sent();
    $display("closes: close patterns done at cycle %0d", cycle);

    // Back to back closes over many groups, then all 64 from round robin
    hazard_close_burst(3, 16, 1'b0);
    hazard_close_burst(20, 12, 1'b1);
    wait_traffic_sent();
    /* verilator unroll_disable */
    for (int round = 0; round < model_window; round++) begin
      /* verilator unroll_disable */
      for (group = 0; group < GROUPS; group++) begin
        if (plan_count[group] < model_window - 1) begin
          push_random(group);
        end
      end
    end
    /* verilator unroll_disable */
    for (group = 0; group < GROUPS; group++) begin
      push_random(group);
    end
    wait_traffic_sent();
    $display("closes: 64 back to back closes done at cycle %0d", cycle);
    drain();
    check_report_capture_idle();

    // Seven clears pending at once with younger descriptors of their groups,
    // twice, so that the free entry of the clear queue moves
    pending_clear_reports(48);
    pending_clear_reports(56);

    // Random traffic with gaps and report captures under it
    apb_write(ADDR_WINDOW, 32'd20);
    hot_groups.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      hot_groups.push_back(random_below(16));
    end
    auto_hot_percent = 50;
    auto_gap_percent = 15;
    auto_excluded = '0;
    auto_traffic = 1'b1;
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      wait_core(100 + random_below(200));
      check_report_capture_busy();
    end
    drain();
    check_report_capture_idle();

    // W lowered in mid-traffic, with no descriptor whose close depends on
    // which W it meets while the write is in flight
    apb_write(ADDR_WINDOW, 32'd256);
    hot_groups.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      hot_groups.push_back((index * 8 + 3) % GROUPS);
    end
    auto_hot_percent = 90;
    auto_gap_percent = 5;
    auto_traffic = 1'b1;
    wait_core(1600);
    lower_window(64);
    wait_core(600);
    lower_window(16);
    wait_core(400);
    drain();
    read_expect(ADDR_WINDOW);
    check_report_capture_idle();

    // One group through a whole window of 65535 with a single bin in lane
    // 0, so that counts and products reach the top octaves
    full_window();

    // Refused windows
    apb_write(ADDR_WINDOW, 32'd15);
    apb_write(ADDR_WINDOW, 32'd0);
    apb_write(ADDR_WINDOW, 32'hFFFF_000F);
    read_expect(ADDR_WINDOW);
    apb_write(ADDR_WINDOW, 32'd16);
    read_expect(ADDR_WINDOW);
    read_all_registers();
    check_irq();
  endtask

  // Runs of 64 descriptors are followed by eight idle cycles, longer than
  // the state forwarding reaches, so that N and S also come from the memory
  task automatic full_window();
    int     group;
    longint closes;
    int     waited;
    group = 33;
    apb_write(ADDR_WINDOW, 32'hFFFF);
    apb_write(ADDR_BASELINE, {4'h0, 2'd0, 6'(group), 10'd0, 10'd1});
    apb_write(ADDR_BASELINE, {4'h0, 2'd1, 6'(group), 10'd40, 10'd6});
    apb_write(ADDR_BASELINE, {4'h0, 2'd2, 6'(group), 10'd180, 10'd12});
    drain();
    sync_plan();
    closes = closes_total;
    waited = 0;
    while (closes_total == closes && waited < 90000) begin
      if (traffic_queue.size() < 256) begin
        /* verilator unroll_disable */
        for (int index = 0; index < 64; index++) begin
          push_bins(group, 5, (group_count[group] < 40000 || random_below(100) < 85) ? 9 : -1, -1);
        end
        push_gap(8);
      end
      wait_core(64);
      waited += 64;
    end
    traffic_queue.delete();
    if (closes_total == closes) begin
      report_error("a window of 65535 descriptors did not close");
    end
    drain();
    check_report_capture_idle();
  endtask

  // Each clear must keep exactly the counters that younger descriptors of
  // its own group wrote, which the next window's report shows in S
  task automatic pending_clear_reports(int first);
    int group;
    /* verilator unroll_disable */
    for (int index = 0; index < 7; index++) begin
      bring_to(first + index, model_window - 1);
    end
    wait_traffic_sent();
    /* verilator unroll_disable */
    for (int index = 0; index < 7; index++) begin
      push_random(first + index);
      if (index > 0) begin
        push_bins(first + index - 1, index, 15 - index, usable_length_bin(index));
      end
    end
    push_bins(first + 6, 7, 8, usable_length_bin(7));
    push_bins(first + 2, 9, 10, usable_length_bin(9));
    wait_traffic_sent();
    /* verilator unroll_disable */
    for (int index = 0; index < 7; index++) begin
      group = first + index;
      /* verilator unroll_disable */
      for (int bin_index = plan_count[group]; bin_index < model_window; bin_index++) begin
        push_bins(group, bin_index % BINS, (bin_index * 7) % BINS, usable_length_bin(bin_index * 5));
      end
      drain();
      check_report_capture_idle();
    end
  endtask

  task automatic lower_window(int value);
    window_alt = value;
    auto_window_safe = 1'b1;
    wait_core(4);
    apb_write(ADDR_WINDOW, 32'(value));
    wait_core(4);
    auto_window_safe = 1'b0;
  endtask

  // ==========================================================================
  // Test: config
  // ==========================================================================

  task automatic test_config();
    longint start;
    longint cycles;
    longint forced;
    real    rate;
    int     group;

    flicker_percent = 50;
    power_up();
    apb_write(ADDR_LANE_ENABLE, 32'h7);
    apb_write(ADDR_WINDOW, 32'd32);
    drain();

    // Baseline writes under full traffic with closes
    hot_groups.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++) begin
      hot_groups.push_back(random_below(GROUPS));
    end
    auto_hot_percent = 40;
    auto_gap_percent = 0;
    auto_excluded = '0;
    measure_accepted = 0;
    measure_closes = 0;
    measure_forced = 0;
    measure_active = 1'b1;
    auto_traffic = 1'b1;
    wait_core(200);
    /* verilator unroll_disable */
    for (int index = 0; index < 10; index++) begin
      apb_write(ADDR_BASELINE, {4'h0, 2'(index % 3), 6'(hot_groups[index % 6]), 10'(random_below(400)), 10'(random_below(64))});
      wait_core(random_below(100));
    end
    wait_core(200);
    auto_traffic = 1'b0;
    wait_traffic_sent();
    measure_active = 1'b0;
    cycles = measure_last_edge - measure_first_edge + 1;
    rate = real'(measure_accepted) / real'(cycles - 4 * measure_closes);
    $display("config: %0d accepted in %0d cycles with %0d closes, rate %0.5f, forced slots %0d",
             measure_accepted, cycles, measure_closes, rate, measure_forced);
    if (rate < 0.999) begin
      report_error($sformatf("rate %0.5f under baseline writes, below 0.999", rate));
    end
    if (measure_forced != 0) begin
      report_error("a baseline write took a slot from traffic although close bubbles were free");
    end
    drain();

    // A write with no free slot waits 1024 cycles, then takes one cycle
    apb_write(ADDR_WINDOW, 32'hFFFF);
    drain();
    group = random_below(GROUPS);
    hot_groups.delete();
    hot_groups.push_back(group);
    auto_hot_percent = 100;
    auto_gap_percent = 0;
    auto_traffic = 1'b1;
    wait_core(50);
    /* verilator unroll_disable */
    for (int lane = 0; lane < 2; lane++) begin
      forced = forced_stalls;
      start = cycle;
      apb_write(ADDR_BASELINE, {4'h0, 2'(lane), 6'(group), 10'd0, (band_table[lane][group] == 0) ? 10'd1023 : 10'd0});
      if (forced_stalls != forced + 1) begin
        report_error($sformatf("%0d forced slots for one BASELINE write with no free slot", forced_stalls - forced));
      end
      else if (forced_stall_edge - start < CONFIG_WAIT || forced_stall_edge - start > CONFIG_WAIT + 80) begin
        report_error($sformatf("forced slot %0d cycles after the BASELINE write began", forced_stall_edge - start));
      end
      else begin
        $display("config: forced slot %0d cycles after the BASELINE write began", forced_stall_edge - start);
      end
      wait_core(30);
    end
    auto_traffic = 1'b0;
    drain();

    // Seeds and lane enables changed while idle
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      apb_write(ADDR_SEED_GROUP, random_word());
      apb_write(ADDR_SEED_SRC_ADDR, random_word());
      apb_write(ADDR_SEED_SRC_PORT, random_word());
      apb_write(ADDR_SEED_LENGTH, random_word());
      apb_write(ADDR_LANE_ENABLE, 32'(random_below(8)));
      refresh_pools();
      read_expect(ADDR_SEED_GROUP);
      read_expect(ADDR_SEED_LENGTH);
      hot_groups.delete();
      auto_gap_percent = 10;
      auto_traffic = 1'b1;
      wait_core(700);
      drain();
    end
    read_all_registers();
  endtask


  // ==========================================================================
  // Test: apb
  // ==========================================================================

  localparam logic [31:0] PATTERNS [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'h1234_5678};
  localparam logic [11:0] UNMAPPED [11] = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h058, 12'h05C, 12'h100,
                                            12'h404, 12'h800, 12'hFFC};
  localparam logic [11:0] READ_ONLY [7] = '{ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_REPORT_GROUP_N, ADDR_REPORT_S0,
                                            ADDR_REPORT_S1, ADDR_REPORT_S2, ADDR_REPORT_SEQ};
  localparam logic [11:0] SEEDS [4] = '{ADDR_SEED_GROUP, ADDR_SEED_SRC_ADDR, ADDR_SEED_SRC_PORT, ADDR_SEED_LENGTH};

  task automatic test_apb();
    int group;

    power_up();

    // Reset values
    read_all_registers();

    // Read and write of every writable register
    /* verilator unroll_disable */
    for (int index = 0; index < 5; index++) begin
      apb_write(ADDR_WINDOW, PATTERNS[index]);
      read_expect(ADDR_WINDOW);
      apb_write(ADDR_LANE_ENABLE, PATTERNS[index]);
      read_expect(ADDR_LANE_ENABLE);
      apb_write(ADDR_IRQ_ENABLE, PATTERNS[index]);
      read_expect(ADDR_IRQ_ENABLE);
      /* verilator unroll_disable */
      for (int seed = 0; seed < 4; seed++) begin
        apb_write(SEEDS[seed], PATTERNS[index] ^ (32'(seed) * 32'h0101_0101));
        read_expect(SEEDS[seed]);
      end
      apb_write(ADDR_BASELINE, PATTERNS[index] & 32'h0FFF_FFFF);
      read_expect(ADDR_BASELINE);
      apb_write(ADDR_BASELINE, PATTERNS[index] & 32'h03FF_FFFF);
      read_expect(ADDR_BASELINE);
    end
    apb_write(ADDR_BASELINE, 32'h0C00_0000);
    read_expect(ADDR_BASELINE);
    apb_write(ADDR_WINDOW, 32'h10);
    apb_write(ADDR_WINDOW, 32'h0F);
    read_expect(ADDR_WINDOW);

    // Byte offsets inside a word are ignored
    apb_write(12'h005, 32'h0000_0123);
    read_expect(12'h006);
    read_expect(12'h007);
    apb_write(12'h02B, 32'hCAFE_F00D);
    read_expect(12'h029);

    // Read-only registers and unmapped offsets
    /* verilator unroll_disable */
    for (int index = 0; index < 7; index++) begin
      apb_write(READ_ONLY[index], 32'hFFFF_FFFF);
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 11; index++) begin
      apb_write(UNMAPPED[index], 32'hFFFF_FFFF);
      read_expect(UNMAPPED[index]);
    end
    apb_write(ADDR_REPORT_CAPTURE, 32'h0);
    read_expect(ADDR_REPORT_CAPTURE);
    read_all_registers();

    // Back to back transfers without an idle cycle
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++) begin
      apb_write(ADDR_SEED_SRC_PORT, random_word());
      read_expect(ADDR_SEED_SRC_PORT);
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      read_expect(ADDR_STATUS);
    end

    // Alarm events, interrupt enables and write one to clear
    apb_write(ADDR_SEED_GROUP, SEED_GROUP_RESET);
    apb_write(ADDR_SEED_SRC_ADDR, SEED_SRC_ADDR_RESET);
    apb_write(ADDR_SEED_SRC_PORT, SEED_SRC_PORT_RESET);
    apb_write(ADDR_SEED_LENGTH, SEED_LENGTH_RESET);
    refresh_pools();
    apb_write(ADDR_WINDOW, 32'hFFFF);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_EVENT_STATUS, 32'hF);
    apb_write(ADDR_LANE_ENABLE, 32'h1);
    group = 5;
    apb_write(ADDR_BASELINE, {4'h0, 2'd0, 6'(group), 10'd0, 10'd0});
    check_irq();
    sync_plan();
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++) begin
      push_random(group);
    end
    drain();
    read_expect(ADDR_EVENT_STATUS);
    read_expect(ADDR_IRQ_STATUS);
    check_irq();
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    read_expect(ADDR_IRQ_STATUS);
    check_irq();
    apb_write(ADDR_EVENT_STATUS, 32'h0);
    read_expect(ADDR_EVENT_STATUS);
    apb_write(ADDR_EVENT_STATUS, 32'hE);
    read_expect(ADDR_EVENT_STATUS);
    check_irq();
    apb_write(ADDR_EVENT_STATUS, 32'h1);
    read_expect(ADDR_EVENT_STATUS);
    check_irq();

    // Every lane and the window event
    apb_write(ADDR_LANE_ENABLE, 32'h7);
    apb_write(ADDR_BASELINE, {4'h0, 2'd1, 6'(group), 10'd0, 10'd0});
    apb_write(ADDR_BASELINE, {4'h0, 2'd2, 6'(group), 10'd0, 10'd0});
    apb_write(ADDR_WINDOW, 32'd16);
    apb_write(ADDR_IRQ_ENABLE, 32'h8);
    sync_plan();
    bring_to(group, 15);
    push_random(group);
    drain();
    read_expect(ADDR_EVENT_STATUS);
    read_expect(ADDR_IRQ_STATUS);
    check_irq();
    check_report_capture_idle();
    apb_write(ADDR_EVENT_STATUS, 32'h8);
    check_irq();
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
    check_irq();
    apb_write(ADDR_EVENT_STATUS, 32'h7);
    read_expect(ADDR_EVENT_STATUS);
    check_irq();

    // Clear while alarms keep coming, the bit stays set
    apb_write(ADDR_WINDOW, 32'hFFFF);
    hot_groups.delete();
    hot_groups.push_back(group);
    auto_hot_percent = 100;
    auto_gap_percent = 0;
    auto_traffic = 1'b1;
    wait_core(100);
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      apb_write(ADDR_EVENT_STATUS, 32'h1);
      read_expect(ADDR_EVENT_STATUS);
      read_expect(ADDR_IRQ_STATUS);
    end
    drain();
    read_expect(ADDR_EVENT_STATUS);
    check_irq();
    apb_write(ADDR_EVENT_STATUS, 32'hF);
    read_expect(ADDR_EVENT_STATUS);
    check_irq();

    check_report_capture_idle();
    read_all_registers();
    check_irq();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // STATUS polls across a core reset step through 3, 0, 1 and 3. The
  // poller keeps the bus idle when the core reset pin is about to rise, so
  // that a core register access starts in the first APB cycle after it.
  bit status_poll_active = 1'b0;
  bit status_poll_done = 1'b0;
  int status_seen_down = 0;
  int status_seen_init = 0;

  task automatic poll_status(bit first_access_test);
    apb_result_t result;
    logic [1:0]  previous;
    bit          known;
    bit          first_access;
    int          state;
    previous = 2'b00;
    known = 1'b0;
    status_seen_down = 0;
    status_seen_init = 0;
    first_access = !first_access_test;
    while (status_poll_active) begin
      if (!first_access && core_phase == PHASE_RESET && core_reset_left < 40) begin
        while (core_phase == PHASE_RESET) begin
          @(negedge apb_clk);
        end
        apb_free_time = $realtime;
        apb_access(1'b0, ADDR_WINDOW, 32'h0, 0, 1'b0, result);
        state = core_state_during(result);
        if (state == 0 && result.error !== 1'b1) begin
          report_error("WINDOW read in the first APB cycle after core reset ended without pslverr");
        end
        if (result.error === 1'b0 && core_phase != PHASE_RUN) begin
          report_error("a core register answered while the core was initialising");
        end
        first_access = 1'b1;
        previous = 2'b00;
        known = 1'b1;
        continue;
      end
      apb_access(1'b0, ADDR_STATUS, 32'h0, 0, 1'b0, result);
      if (result.error !== 1'b0) begin
        report_error("STATUS read ended with pslverr");
      end
      if (result.data[31:2] != 0 || result.data[1:0] == 2'b10) begin
        report_error($sformatf("STATUS reads 0x%08h", result.data));
      end
      if (result.data[1:0] == 2'b00) begin
        status_seen_down++;
      end
      if (result.data[1:0] == 2'b01) begin
        status_seen_init++;
        if (known && previous == 2'b11) begin
          report_error("STATUS went from ready to initialising without passing reset");
        end
      end
      if (result.data[1:0] == 2'b11 && known && previous == 2'b00) begin
        report_error("STATUS went from reset to ready without passing initialisation");
      end
      previous = result.data[1:0];
      known = 1'b1;
    end
    status_poll_done = 1'b1;
  endtask

  task automatic stop_status_poll(bit expect_down);
    wait_run();
    wait_core(250);
    status_poll_active = 1'b0;
    while (!status_poll_done) begin
      @(negedge core_clk);
    end
    if (expect_down && status_seen_down == 0) begin
      report_error("STATUS never showed the core in reset");
    end
    if (status_seen_init == 0) begin
      report_error("STATUS never showed the core initialising");
    end
    wait_status_ready();
    read_all_registers();
  endtask

  // With first_access_test the poller leaves the end of the reset unpolled
  // to start a core register access in the first cycle after it, else it
  // polls back to back and must see the core in reset
  task automatic core_reset_with_status(bit first_access_test);
    status_poll_active = 1'b1;
    status_poll_done = 1'b0;
    fork
      poll_status(first_access_test);
    join_none
    wait_core(30);
    core_reset(core_reset_cycles);
    stop_status_poll(!first_access_test);
  endtask

  // Both resets together at their minimum lengths, polling STATUS from the
  // first APB cycle after the APB reset
  task automatic both_resets_with_status();
    apb_reset_pulse(1'b1);
    status_poll_active = 1'b1;
    status_poll_done = 1'b0;
    fork
      poll_status(1'b1);
    join_none
    stop_status_poll(1'b0);
  endtask

  // A read that ends normally across a core reset carries the response taken
  // before it, because the response registers have no reset
  int reads_across_reset = 0;

  task automatic reset_sweep_check(bit write, logic [31:0] value_before);
    apb_result_t result;
    result = background_result;
    if (result.cut) begin
      return;
    end
    if (result.error === 1'b0 && result.end_epoch != result.start_epoch && result.end_time > core_down_time + 40ns) begin
      report_error("a transfer cut by core reset completed normally long after the reset");
    end
    if (result.end_epoch != result.start_epoch && result.end_time > core_down_time + 70ns) begin
      report_error("a transfer waiting at core reset did not end at once");
    end
    if (!write && result.error === 1'b0 && result.data != value_before) begin
      report_error($sformatf("SEED_LENGTH read 0x%08h across a core reset, expected 0x%08h", result.data, value_before));
    end
    if (!write && result.error === 1'b0 && result.end_epoch != result.start_epoch) begin
      reads_across_reset++;
    end
  endtask

  task automatic test_resets();
    apb_result_t result;
    int          group;
    longint      fall;
    logic [31:0] value_before;

    flicker_percent = 50;
    power_up();
    apb_write(ADDR_SEED_LENGTH, 32'h0BAD_CAFE);
    apb_write(ADDR_LANE_ENABLE, 32'h7);
    apb_write(ADDR_WINDOW, 32'd24);
    refresh_pools();

    // Core reset alone in mid-traffic, traffic waiting through reset and
    // initialisation
    hot_groups.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      hot_groups.push_back(random_below(GROUPS));
    end
    auto_hot_percent = 50;
    auto_gap_percent = 10;
    auto_excluded = '0;
    auto_traffic = 1'b1;
    wait_core(300);
    core_reset_with_status(1'b0);
    refresh_pools();
    lower_window(24);
    wait_core(300);
    core_reset_with_status(1'b1);
    wait_core(300);
    drain();

    // An access waiting for its acknowledge ends with pslverr at core reset
    auto_gap_percent = 0;
    auto_traffic = 1'b1;
    wait_core(50);
    fork
      background_access(1'b1, ADDR_BASELINE, {4'h0, 2'd1, 6'd7, 10'd100, 10'd10}, 0);
    join_none
    wait_core(300);
    if (background_done) begin
      report_error("BASELINE write with no free slot ended within 300 cycles");
    end
    core_reset(core_reset_cycles);
    fall = cycle - 1;
    wait_background();
    if (background_result.error !== 1'b1) begin
      report_error("BASELINE write waiting at core reset ended without pslverr");
    end
    if (background_result.end_cycle - fall > 90) begin
      report_error($sformatf("BASELINE write waiting at core reset ended %0d cycles after the reset",
                             background_result.end_cycle - fall));
    end
    wait_run();
    wait_status_ready();
    read_expect(ADDR_BASELINE);
    wait_core(200);
    drain();

    // Core reset in each cycle of a transfer, which writes IRQ_ENABLE or
    // reads SEED_LENGTH so that its outcome leaves the verdicts alone
    /* verilator unroll_disable */
    for (int offset = 0; offset < 72; offset += 3) begin
      auto_gap_percent = 20;
      auto_traffic = 1'b1;
      lower_window(20);
      value_before = model_seeds.length;
      fork
        background_access(offset % 2 == 0, (offset % 2 == 0) ? ADDR_IRQ_ENABLE : ADDR_SEED_LENGTH, 32'hF, 0);
      join_none
      wait_core(offset);
      core_reset(core_reset_cycles);
      wait_background();
      reset_sweep_check(offset % 2 == 0, value_before);
      wait_run();
      wait_status_ready();
      read_expect(ADDR_IRQ_ENABLE);
      read_expect(ADDR_SEED_LENGTH);
      wait_core(60);
    end
    drain();

    // Both resets together in each cycle of a transfer
    /* verilator unroll_disable */
    for (int cut = 1; cut <= 8; cut++) begin
      auto_gap_percent = 20;
      auto_traffic = 1'b1;
      lower_window(20);
      wait_core(random_below(20));
      apb_access(cut % 2 == 0, (cut % 2 == 0) ? ADDR_IRQ_ENABLE : ADDR_SEED_LENGTH, 32'hF, cut, 1'b1, result);
      if (!result.cut) begin
        apb_reset_pulse(1'b1);
      end
      read_expect(ADDR_STATUS);
      wait_run();
      wait_status_ready();
      read_expect(ADDR_IRQ_ENABLE);
      read_expect(ADDR_SEED_LENGTH);
      wait_core(60);
    end
    drain();
    $display("resets: reset sweeps done at cycle %0d, %0d reads ended normally across a core reset", cycle,
             reads_across_reset);

    // APB reset alone in mid-traffic, traffic carries on
    apb_write(ADDR_LANE_ENABLE, 32'h7);
    apb_write(ADDR_WINDOW, 32'd24);
    apb_write(ADDR_SEED_LENGTH, 32'h0BAD_CAFE);
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
    refresh_pools();
    auto_gap_percent = 10;
    auto_traffic = 1'b1;
    /* verilator unroll_disable */
    for (int index = 0; index < 3; index++) begin
      wait_core(150 + random_below(100));
      apb_reset_pulse(1'b0);
      read_expect(ADDR_SEED_LENGTH);
      read_expect(ADDR_WINDOW);
    end
    drain();
    check_irq();

    // APB reset in each cycle of a transfer, with traffic running
    group = 63;
    auto_excluded = '0;
    auto_excluded[group] = 1'b1;
    auto_traffic = 1'b1;
    /* verilator unroll_disable */
    for (int cut = 1; cut <= 12; cut++) begin
      /* verilator unroll_disable */
      for (int kind = 0; kind < 3; kind++) begin
        apb_cut_access(kind, cut, group);
      end
    end
    drain();
    auto_excluded = '0;
    read_all_registers();
    check_irq();

    // An old baseline write issued after an APB reset must not complete a
    // new access
    apb_write(ADDR_WINDOW, 32'hFFFF);
    drain();
    abandoned_baseline();
    drain();
    read_all_registers();

    // Both resets together in mid-traffic
    apb_write(ADDR_WINDOW, 32'd24);
    apb_write(ADDR_IRQ_ENABLE, 32'hF);
    auto_gap_percent = 10;
    auto_traffic = 1'b1;
    wait_core(200);
    both_resets_with_status();
    refresh_pools();
    wait_core(200);
    drain();
    read_all_registers();
  endtask

  // One access cut by the APB reset at a given negedge, then an access in
  // the first cycle after the reset, then a read to learn the outcome
  task automatic apb_cut_access(int kind, int cut, int group);
    apb_result_t result;
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    logic [31:0] previous_value;
    case (kind)
      0: begin
        address = ADDR_IRQ_ENABLE;
        data = {28'h0, 4'(cut)};
        previous_value = {28'h0, model_irq_enable};
      end
      1: begin
        address = ADDR_BASELINE;
        data = {4'h0, 2'(cut % 3), 6'(group), 10'(cut * 7), 10'(cut)};
        previous_value = model_baseline_register;
      end
      default: begin
        address = ADDR_SEED_LENGTH;
        data = 32'h0;
        previous_value = model_seeds.length;
      end
    endcase
    apb_access(kind != 2, address, data, cut, 1'b0, result);
    if (!result.cut) begin
      if (kind == 2 && (result.error !== 1'b0 || result.data != previous_value)) begin
        report_error($sformatf("SEED_LENGTH read 0x%08h, expected 0x%08h", result.data, previous_value));
      end
      if (kind != 2 && result.error !== 1'b0) begin
        report_error($sformatf("APB write to 0x%03h ended with pslverr", address));
      end
      apb_reset_pulse(1'b0);
    end
    // First access right at the release of the reset
    read_expect(ADDR_SEED_LENGTH);
    if (kind == 2) begin
      return;
    end

    // A cut write may or may not have taken effect
    apb_access(1'b0, address, 32'h0, 0, 1'b0, result);
    value = result.data;
    if (result.error !== 1'b0 || (value != data && value != previous_value)) begin
      report_error($sformatf("0x%03h reads 0x%08h after a cut write of 0x%08h over 0x%08h", address, value, data, previous_value));
      return;
    end
    if (value == data) begin
      if (kind == 0) begin
        model_irq_enable = data[3:0];
      end
      else begin
        model_baseline_register = data;
        baseline_table[data[27:26]][data[25:20]] = int'(data[19:10]);
        band_table[data[27:26]][data[25:20]] = int'(data[9:0]);
      end
    end
  endtask

  task automatic abandoned_baseline();
    apb_result_t result;
    logic [31:0] data_a;
    logic [31:0] data_b;
    int          group_a;
    int          group_b;
    longint      forced;
    longint      start;
    group_a = 9;
    group_b = 41;
    hot_groups.delete();
    hot_groups.push_back(group_a);
    hot_groups.push_back(group_b);
    auto_hot_percent = 100;
    auto_gap_percent = 0;
    auto_excluded = '0;
    auto_traffic = 1'b1;
    wait_core(60);
    forced = forced_stalls;

    // Write A waits for its slot, well past the time the core takes to
    // capture it, when the APB reset cuts it
    data_a = {4'h0, 2'd0, 6'(group_a), 10'd0, (band_table[0][group_a] == 0) ? 10'd1023 : 10'd0};
    data_b = {4'h0, 2'd2, 6'(group_b), 10'd0, (band_table[2][group_b] == 0) ? 10'd1023 : 10'd0};
    wait_apb(1);
    start = cycle;
    void'(new_op(data_a, 1'b1));
    apb_access(1'b1, ADDR_BASELINE, data_a, ACCESS_LIMIT + 1, 1'b0, result);
    if (!result.cut) begin
      report_error("BASELINE write with no free slot ended before its slot");
    end
    model_baseline_register = data_a;

    // Write B starts in the first cycle after the reset, and only its own
    // slot may end it
    apb_write(ADDR_BASELINE, data_b);
    if (forced_stalls - forced != 2) begin
      report_error($sformatf("%0d forced slots for an abandoned and a new BASELINE write, expected 2", forced_stalls - forced));
    end
    if (cycle - start < 2 * CONFIG_WAIT) begin
      report_error($sformatf("BASELINE write after an abandoned one ended %0d cycles after the first began", cycle - start));
    end
    read_expect(ADDR_BASELINE);
    auto_traffic = 1'b0;
  endtask

  // ==========================================================================
  // Test: power_up
  // ==========================================================================

  // An access set up while the APB side is in reset and held until it is
  // answered. The pin rises at release_at, and no answer may come while the
  // reset holds, from the third edge after the pin fell on. The answer may
  // wait three edges for the release, and a core register for the bridge.
  task automatic held_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input realtime release_at, input longint fall_edge, output apb_result_t result);
    int after;
    int waited;
    int limit;
    limit = (address[11:2] == ADDR_STATUS[11:2]) ? 5 : 5 + ACCESS_LIMIT;
    result.completed = 1'b0;
    result.cut = 1'b0;
    result.data = '0;
    result.error = 1'b0;
    result.answer_at = 0;
    fork
      begin
        #(release_at - $realtime);
        apb_rst_n = 1'b1;
      end
    join_none
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    after = 0;
    waited = 0;
    while (waited < APB_TIMEOUT) begin
      @(negedge apb_clk);
      waited++;
      if ($realtime < release_at) begin
        if (apb_cycle - fall_edge >= BOOT_EDGES
            && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)) begin
          report_error($sformatf("APB answer (pready %b pslverr %b prdata 0x%08h) %0d edges into the APB reset",
                                 apb_pready, apb_pslverr, apb_prdata, apb_cycle - fall_edge));
        end
        continue;
      end
      after++;
      if (apb_pready === 1'b1) begin
        result.completed = 1'b1;
        result.data = apb_prdata;
        result.error = apb_pslverr;
        result.answer_at = after;
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
    if (!result.completed) begin
      report_error($sformatf("access to 0x%03h held through the APB reset was never answered", address));
    end
    else if (result.answer_at > limit) begin
      report_error($sformatf("access to 0x%03h held through the APB reset answered %0d cycles after the release",
                             address, result.answer_at));
    end
  endtask

  // A core register access whose setup cycle is the first APB cycle after
  // the core reset pin rises, answered with pslverr while initialising
  task automatic access_after_core_release();
    apb_result_t result;
    while (core_phase == PHASE_RESET) begin
      @(negedge apb_clk);
    end
    apb_free_time = $realtime;
    apb_access(1'b1, ADDR_WINDOW, 32'd20, 0, 1'b0, result);
    if (result.error !== 1'b1) begin
      report_error("WINDOW write in the first APB cycle after the core reset ended without pslverr");
    end
  endtask

  // Flops and macros start random. Both resets are low from time 0, each
  // for its minimum length, and they are released in the order the seed
  // picks. Descriptors are offered through the reset and from the first
  // cycle after it, and an APB access is held through the APB reset or
  // set up in the first cycle after it.
  task automatic test_power_up();
    apb_result_t result;
    bit          apb_first;
    realtime     apb_release;

    apb_first = run_seed % 2 == 1;
    apb_release = apb_first ? APB_RESET_CYCLES * 10ns : real'(core_reset_cycles + 8) * real'(core_high_ps + core_low_ps) * 1ps;
    flicker_percent = 0;
    boot_offer = 1'b1;
    sync_plan();
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      push_random(random_below(GROUPS));
    end
    $display("power_up: APB reset released at %0.3f ns, core reset at %0.3f ns", apb_release / 1ns,
             real'(core_reset_cycles) * real'(core_high_ps + core_low_ps) / 1000.0);

    if (apb_first) begin
      held_access(1'b0, ADDR_STATUS, 32'h0, apb_release, 0, result);
      if (result.error !== 1'b0 || result.data[31:1] != 0) begin
        report_error($sformatf("STATUS held through the power-up reset: pslverr %b data 0x%08h", result.error, result.data));
      end
      access_after_core_release();
    end
    else begin
      #(apb_release - $realtime);
      apb_rst_n = 1'b1;
      @(negedge apb_clk);
      apb_free_time = $realtime;
      apb_access(1'b0, ADDR_WINDOW, 32'h0, 0, 1'b0, result);
      if (result.error !== 1'b1) begin
        report_error("WINDOW read in the first APB cycle after the power-up reset ended without pslverr");
      end
      read_expect(ADDR_STATUS);
    end
    wait_run();
    wait_status_ready();
    boot_offer = 1'b0;

    // Reset values, and counts cleared over the random macro contents
    read_all_registers();
    check_irq();
    apb_write(ADDR_LANE_ENABLE, 32'h7);
    apb_write(ADDR_IRQ_ENABLE, 32'hF);
    lower_window(20);
    hot_groups.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      hot_groups.push_back(random_below(GROUPS));
    end
    auto_hot_percent = 60;
    auto_gap_percent = 10;
    auto_excluded = '0;
    auto_traffic = 1'b1;
    wait_core(1500);
    drain();
    check_report_capture_idle();
    read_all_registers();
    check_irq();

    // APB reset alone in mid-traffic, with a core register write held
    // through it and served after it
    auto_traffic = 1'b1;
    wait_core(100);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    held_access(1'b1, ADDR_IRQ_ENABLE, 32'h5, $realtime + APB_RESET_CYCLES * 10ns, apb_cycle, result);
    if (result.error !== 1'b0) begin
      report_error("IRQ_ENABLE write held through the APB reset ended with pslverr");
    end
    else begin
      model_irq_enable = 4'h5;
    end
    read_expect(ADDR_IRQ_ENABLE);

    // APB reset alone, STATUS read in the first cycle after it
    wait_core(100);
    apb_reset_pulse(1'b0);
    read_expect(ADDR_STATUS);
    read_expect(ADDR_WINDOW);

    // Core reset alone in mid-traffic, accesses in the first cycle after it
    core_reset_with_status(1'b1);
    wait_core(200);
    drain();
    read_all_registers();
    check_irq();

    // Both resets together in mid-traffic
    apb_write(ADDR_LANE_ENABLE, 32'h7);
    lower_window(20);
    auto_traffic = 1'b1;
    wait_core(200);
    both_resets_with_status();
    wait_core(200);
    drain();
    read_all_registers();
    check_irq();
  endtask

  // ==========================================================================
  // Test: bridge_resets
  // ==========================================================================

  // One transfer starts at an APB negedge, and offset core cycles later a
  // reset is asserted at its minimum length. Kind 0 is the core reset
  // alone, kind 1 both resets (the APB pin 1 ps after the core pin) and
  // kind 2 the APB reset alone. The next access starts in the first APB
  // cycle after the reset, or once STATUS shows the core ready.
  task automatic bridge_reset_at(bit write, int offset, int kind);
    apb_result_t result;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value_before;
    logic [31:0] previous_enable;

    address = write ? ADDR_IRQ_ENABLE : ADDR_SEED_LENGTH;
    data = {28'h0, 4'(offset % 15 + 1)};
    value_before = model_seeds.length;
    previous_enable = {28'h0, model_irq_enable};
    @(negedge apb_clk);
    apb_free_time = $realtime;
    fork
      background_access(write, address, data, 0);
    join_none
    wait_core(offset);
    if (kind != 2) begin
      core_reset_request = core_reset_cycles;
      wait (core_rst_n === 1'b0);
    end
    if (kind != 0) begin
      #1ps;
      apb_rst_n = 1'b0;
      fork
        begin
          #(APB_RESET_CYCLES * 10ns);
          apb_rst_n = 1'b1;
        end
      join_none
    end
    wait_background();
    result = background_result;
    reset_sweep_check(write, value_before);
    if (kind != 0) begin
      wait (apb_rst_n === 1'b1);
    end

    if (kind == 2) begin
      // The APB side alone: a cut write may or may not take effect, and a
      // completed one must
      if (!result.cut && write && result.completed && result.error === 1'b1) begin
        report_error("IRQ_ENABLE write ended with pslverr before an APB reset");
      end
      apb_access(1'b0, ADDR_IRQ_ENABLE, 32'h0, 0, 1'b0, result);
      if (result.error !== 1'b0) begin
        report_error("IRQ_ENABLE read in the first cycle after an APB reset ended with pslverr");
      end
      else if (!write && result.data != previous_enable) begin
        report_error($sformatf("IRQ_ENABLE reads 0x%08h after a read cut by an APB reset, expected 0x%08h", result.data,
                               previous_enable));
      end
      else if (write && background_result.completed && !background_result.cut && result.data != data) begin
        report_error($sformatf("IRQ_ENABLE reads 0x%08h after a completed write of 0x%08h", result.data, data));
      end
      else if (write && result.data != data && result.data != previous_enable) begin
        report_error($sformatf("IRQ_ENABLE reads 0x%08h after a cut write of 0x%08h over 0x%08h", result.data, data,
                               previous_enable));
      end
      else begin
        model_irq_enable = result.data[3:0];
      end
      return;
    end

    // The core was reset, so the register is back at its reset value and
    // a request left high across the reset must not have been performed
    wait_run();
    wait_status_ready();
    read_expect(address);
  endtask

  task automatic test_bridge_resets();
    apb_result_t result;
    longint      start;
    int          sweep;

    power_up();
    auto_hot_percent = 0;
    auto_gap_percent = 20;
    auto_excluded = '0;
    auto_traffic = 1'b1;

    // The window runs from the setup edge of a write through its answer
    // and the return of the handshake to idle
    @(negedge apb_clk);
    apb_free_time = $realtime;
    start = cycle;
    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h0, 0, 1'b0, result);
    sweep = int'(cycle - start) + int'(real'(RETURN_APB_CYCLES) * 10.0e3 / real'(core_high_ps + core_low_ps));
    $display("bridge_resets: a write takes %0d core cycles, resets swept over %0d", cycle - start, sweep);
    wait_apb(RETURN_APB_CYCLES);

    // Core cycles alternate between a write and a read, the other way
    // round for the two sweeps that reset the core
    /* verilator unroll_disable */
    for (int offset = 0; offset < sweep; offset++) begin
      bridge_reset_at(offset % 2 == 0, offset, 0);
    end
    $display("bridge_resets: core reset sweep done at cycle %0d", cycle);

    /* verilator unroll_disable */
    for (int offset = 0; offset < sweep; offset++) begin
      bridge_reset_at(offset % 2 == 1, offset, 1);
    end
    $display("bridge_resets: sweep of both resets done at cycle %0d", cycle);

    // The APB side samples its pin only at its own edges, so one offset in
    // each APB cycle covers the APB reset alone
    /* verilator unroll_disable */
    for (int step = 0; step * 10.0e3 < real'(sweep * (core_high_ps + core_low_ps)); step++) begin
      bridge_reset_at(1'b1, int'(real'(step) * 10.0e3 / real'(core_high_ps + core_low_ps)), 2);
    end
    $display("bridge_resets: APB reset sweep done at cycle %0d, %0d reads ended normally across a core reset", cycle,
             reads_across_reset);
    drain();
    read_all_registers();
    check_irq();
  endtask

  // ==========================================================================
  // Test: vectors
  // ==========================================================================

  logic [43:0]  case_writes [MAX_CASE_WRITES];
  logic [303:0] case_descriptors [MAX_CASE_DESCRIPTORS];
  logic [15:0]  case_verdicts [MAX_CASE_DESCRIPTORS];
  logic [31:0]  case_counts [3];

  task automatic replay_case(string directory, string name);
    int          writes;
    int          descriptors;
    int          closes;
    logic [31:0] value;
    int          windows_before;

    case_counts[0] = 32'hFFFF_FFFF;
    case_counts[1] = 32'hFFFF_FFFF;
    case_counts[2] = 32'hFFFF_FFFF;
    $readmemh({directory, "/", name, ".count.hex"}, case_counts);
    if (case_counts[0] === 32'hFFFF_FFFF || case_counts[1] === 32'hFFFF_FFFF || case_counts[2] === 32'hFFFF_FFFF) begin
      report_error($sformatf("vector case %s is missing or incomplete in %s", name, directory));
      return;
    end
    writes = int'(case_counts[0]);
    descriptors = int'(case_counts[1]);
    closes = int'(case_counts[2]);
    if (writes > MAX_CASE_WRITES || descriptors > MAX_CASE_DESCRIPTORS) begin
      report_error($sformatf("vector case %s is larger than the bench holds", name));
      return;
    end
    case_descriptors[descriptors - 1] = 'x;
    case_verdicts[descriptors - 1] = 'x;
    if (writes > 0) begin
      case_writes[writes - 1] = 'x;
      $readmemh({directory, "/", name, ".cfg.hex"}, case_writes, 0, writes - 1);
    end
    $readmemh({directory, "/", name, ".desc.hex"}, case_descriptors, 0, descriptors - 1);
    $readmemh({directory, "/", name, ".verdict.hex"}, case_verdicts, 0, descriptors - 1);
    if ($isunknown(case_descriptors[descriptors - 1]) || $isunknown(case_verdicts[descriptors - 1])
        || (writes > 0 && $isunknown(case_writes[writes - 1]))) begin
      report_error($sformatf("vector case %s has short files", name));
      return;
    end
    $display("vectors: %s with %0d writes, %0d descriptors, %0d windows", name, writes, descriptors, closes);

    reset_both();
    /* verilator unroll_disable */
    for (int index = 0; index < writes; index++) begin
      apb_write(case_writes[index][43:32], case_writes[index][31:0]);
    end
    drain();
    windows_before = windows_closed();

    file_verdicts.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < descriptors; index++) begin
      file_verdicts.push_back(case_verdicts[index]);
    end
    file_index = 0;
    file_active = 1'b1;
    /* verilator unroll_disable */
    for (int index = 0; index < descriptors; index++) begin
      if (random_below(10) == 0) begin
        push_gap(1 + random_below(2));
      end
      traffic_queue.push_back('{kind: ITEM_GIVEN, descriptor: descriptor_t'(case_descriptors[index][301:0]), group: 0,
                                bin0: 0, bin1: 0, bin2: 0});
      if (index % 256 == 255) begin
        wait_traffic_sent();
      end
    end
    wait_traffic_sent();
    drain();
    file_active = 1'b0;
    if (file_index != descriptors) begin
      report_error($sformatf("vector case %s: %0d verdicts seen, file has %0d", name, file_index, descriptors));
    end
    if (windows_closed() - windows_before != closes) begin
      report_error($sformatf("vector case %s: reference closed %0d windows, file has %0d", name,
                             windows_closed() - windows_before, closes));
    end
    apb_write(ADDR_REPORT_CAPTURE, 32'h1);
    apb_read(ADDR_REPORT_SEQ, value);
    if (value != 32'(closes & 16'hFFFF)) begin
      report_error($sformatf("vector case %s: REPORT_SEQ %0d, file has %0d windows", name, value, closes));
    end
    read_all_registers();
  endtask

  task automatic test_vectors();
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    power_up();
    replay_case(directory, "mixed");
    replay_case(directory, "hazard");
    replay_case(directory, "saturate");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // One process for each test keeps each generated coroutine small
  bit tests_started = 1'b0;
  bit tests_finished = 1'b0;

  initial begin
    wait (tests_started);
    if (test_name == "workload") begin
      test_workload();
      tests_finished = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "hazards") begin
      test_hazards();
      tests_finished = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "closes") begin
      test_closes();
      tests_finished = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "config") begin
      test_config();
      tests_finished = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "apb") begin
      test_apb();
      tests_finished = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "resets") begin
      test_resets();
      tests_finished = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "vectors") begin
      test_vectors();
      tests_finished = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "power_up") begin
      test_power_up();
      tests_finished = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "bridge_resets") begin
      test_bridge_resets();
      tests_finished = 1'b1;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int seed;
    int limit_us;

    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_src_addr = '0;
    desc_dst_addr = '0;
    desc_src_port = '0;
    desc_dst_port = '0;
    desc_length = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    run_seed = seed;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = (random_state ^ 64'(test_name[index])) * 64'h0000_0100_0000_01B3;
    end
    void'(random_word());

    build_tables();
    reset_model();
    sync_plan();
    #1ps;
    core_reset_left = core_reset_cycles;

    // Watchdog, about twice the simulated time of each run
    case (test_name)
      "closes":  limit_us = 150;
      "resets":  limit_us = 80;
      "vectors": limit_us = 90;
      "bridge_resets": limit_us = 150;
      default:   limit_us = 40;
    endcase
    fork
      begin
        #(limit_us * 1us);
        $display("watchdog: %s still running after %0d us of simulated time", test_name, limit_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s, seed %0d, core period %0d ps", test_name, seed, core_high_ps + core_low_ps);
    if (!(test_name inside {"workload", "hazards", "closes", "config", "apb", "resets", "vectors", "power_up",
                            "bridge_resets"})) begin
      report_error($sformatf("unknown test %s", test_name));
    end
    else begin
      tests_started = 1'b1;
      wait (tests_finished);
    end

    $display("%s: %0d accepted, %0d verdicts, %0d windows, %0d bubbles, %0d forced slots, %0d lost to resets, latency %0d",
             test_name, accepted_total, verdicts_total, closes_total, bubbles_total, forced_stalls, lost_total, latency_max);
    $display("%s: alarms %0d %0d %0d, baseline switch checks %0d, APB transfers %0d, %0.1f us", test_name,
             alarms_total[0], alarms_total[1], alarms_total[2], switch_checks, apb_served, $realtime / 1us);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
