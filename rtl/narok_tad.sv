// ----------------------------------------------------------------------------
// narok_tad.sv
// Traffic entropy anomaly detector, top level
// ----------------------------------------------------------------------------

module narok_tad #(
  parameter int SEGMENTS = 128
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_src_addr,
  input  logic [127:0] desc_dst_addr,
  input  logic [15:0]  desc_src_port,
  input  logic [15:0]  desc_dst_port,
  input  logic [13:0]  desc_length,

  // verdict
  output logic         verdict_valid,
  output logic [5:0]   verdict_group,
  output logic [2:0]   verdict_alarm,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = 3;

  // Resets
  logic                     core_reset_n;
  logic                     apb_reset_n;

  // Input register
  logic [2:0]               ingress_kind;
  logic [127:0]             ingress_src_addr;
  logic [127:0]             ingress_dst_addr;
  logic [15:0]              ingress_src_port;
  logic [15:0]              ingress_dst_port;
  logic [13:0]              ingress_length;
  logic [1:0]               ingress_config_lane;
  logic [5:0]               ingress_config_group;
  logic [9:0]               ingress_config_baseline;
  logic [9:0]               ingress_config_band;

  // H2 register
  logic [2:0]               slot_kind;
  logic [5:0]               slot_group;
  logic [2:0][3:0]          slot_bin;
  logic [1:0]               slot_config_lane;
  logic [9:0]               slot_config_baseline;
  logic [9:0]               slot_config_band;

  // Initialisation
  logic                     init_active;
  logic [6:0]               init_address;
  logic                     core_ready;

  // Register block
  logic [31:0]              seed_group;
  logic [31:0]              seed_src_addr;
  logic [31:0]              seed_src_port;
  logic [31:0]              seed_length;
  logic [15:0]              window;
  logic [2:0]               lane_enable;
  logic                     config_request;
  logic                     config_issued;
  logic [1:0]               config_lane;
  logic [5:0]               config_group;
  logic [9:0]               config_baseline;
  logic [9:0]               config_band;
  logic                     core_active;
  logic                     irq_level;

  // Bridge
  logic                     request;
  logic [9:0]               request_address;
  logic                     request_write;
  logic [31:0]              request_write_data;
  logic                     acknowledge;
  logic [31:0]              response_read_data;
  logic                     response_error;

  // Lane outputs
  logic [LANES-1:0]         lane_close;
  logic [LANES-1:0]         lane_report_valid;
  logic [LANES-1:0][5:0]    lane_report_group;
  logic [LANES-1:0][15:0]   lane_report_count;
  logic [LANES-1:0][27:0]   lane_report_sum;
  logic [LANES-1:0]         lane_alarm_valid;
  logic [LANES-1:0][5:0]    lane_alarm_group;
  logic [LANES-1:0]         lane_alarm;

  // ==========================================================================
  // Reset synchronisers
  // ==========================================================================

  tad_reset_sync u_core_reset_sync (
    .clock     (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  tad_reset_sync u_apb_reset_sync (
    .clock     (apb_clk),
    .raw_rst_n (apb_rst_n),
    .test_mode (test_mode),
    .rst_n     (apb_reset_n)
  );

  // ==========================================================================
  // Ingress and hash
  // ==========================================================================

  tad_ingress u_ingress (
    .clock                (core_clk),
    .rst_n                (core_reset_n),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_src_addr        (desc_src_addr),
    .desc_dst_addr        (desc_dst_addr),
    .desc_src_port        (desc_src_port),
    .desc_dst_port        (desc_dst_port),
    .desc_length          (desc_length),
    .close                (lane_close[0]),
    .config_request       (config_request),
    .config_lane          (config_lane),
    .config_group         (config_group),
    .config_baseline      (config_baseline),
    .config_band          (config_band),
    .config_issued        (config_issued),
    .slot_kind            (ingress_kind),
    .slot_src_addr        (ingress_src_addr),
    .slot_dst_addr        (ingress_dst_addr),
    .slot_src_port        (ingress_src_port),
    .slot_dst_port        (ingress_dst_port),
    .slot_length          (ingress_length),
    .slot_config_lane     (ingress_config_lane),
    .slot_config_group    (ingress_config_group),
    .slot_config_baseline (ingress_config_baseline),
    .slot_config_band     (ingress_config_band),
    .init_active          (init_active),
    .init_address         (init_address),
    .core_ready           (core_ready)
  );

  tad_hash u_hash (
    .clock                   (core_clk),
    .rst_n                   (core_reset_n),
    .ingress_kind            (ingress_kind),
    .ingress_src_addr        (ingress_src_addr),
    .ingress_dst_addr        (ingress_dst_addr),
    .ingress_src_port        (ingress_src_port),
    .ingress_dst_port        (ingress_dst_port),
    .ingress_length          (ingress_length),
    .ingress_config_lane     (ingress_config_lane),
    .ingress_config_group    (ingress_config_group),
    .ingress_config_baseline (ingress_config_baseline),
    .ingress_config_band     (ingress_config_band),
    .seed_group              (seed_group),
    .seed_src_addr           (seed_src_addr),
    .seed_src_port           (seed_src_port),
    .seed_length             (seed_length),
    .slot_kind               (slot_kind),
    .slot_group              (slot_group),
    .slot_bin                (slot_bin),
    .config_lane             (slot_config_lane),
    .config_baseline         (slot_config_baseline),
    .config_band             (slot_config_band)
  );

  // ==========================================================================
  // Feature lanes
  // ==========================================================================

  tad_lane #(
    .LANE     (0),
    .SEGMENTS (SEGMENTS)
  ) u_lane0 (
    .clock           (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .slot_kind       (slot_kind),
    .slot_group      (slot_group),
    .slot_bin        (slot_bin[0]),
    .config_lane     (slot_config_lane),
    .config_baseline (slot_config_baseline),
    .config_band     (slot_config_band),
    .init_active     (init_active),
    .init_address    (init_address),
    .window          (window),
    .lane_enable     (lane_enable[0]),
    .close           (lane_close[0]),
    .report_valid    (lane_report_valid[0]),
    .report_group    (lane_report_group[0]),
    .report_count    (lane_report_count[0]),
    .report_sum      (lane_report_sum[0]),
    .alarm_valid     (lane_alarm_valid[0]),
    .alarm_group     (lane_alarm_group[0]),
    .alarm           (lane_alarm[0])
  );

  tad_lane #(
    .LANE     (1),
    .SEGMENTS (SEGMENTS)
  ) u_lane1 (
    .clock           (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .slot_kind       (slot_kind),
    .slot_group      (slot_group),
    .slot_bin        (slot_bin[1]),
    .config_lane     (slot_config_lane),
    .config_baseline (slot_config_baseline),
    .config_band     (slot_config_band),
    .init_active     (init_active),
    .init_address    (init_address),
    .window          (window),
    .lane_enable     (lane_enable[1]),
    .close           (lane_close[1]),
    .report_valid    (lane_report_valid[1]),
    .report_group    (lane_report_group[1]),
    .report_count    (lane_report_count[1]),
    .report_sum      (lane_report_sum[1]),
    .alarm_valid     (lane_alarm_valid[1]),
    .alarm_group     (lane_alarm_group[1]),
    .alarm           (lane_alarm[1])
  );

  tad_lane #(
    .LANE     (2),
    .SEGMENTS (SEGMENTS)
  ) u_lane2 (
    .clock           (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .slot_kind       (slot_kind),
    .slot_group      (slot_group),
    .slot_bin        (slot_bin[2]),
    .config_lane     (slot_config_lane),
    .config_baseline (slot_config_baseline),
    .config_band     (slot_config_band),
    .init_active     (init_active),
    .init_address    (init_address),
    .window          (window),
    .lane_enable     (lane_enable[2]),
    .close           (lane_close[2]),
    .report_valid    (lane_report_valid[2]),
    .report_group    (lane_report_group[2]),
    .report_count    (lane_report_count[2]),
    .report_sum      (lane_report_sum[2]),
    .alarm_valid     (lane_alarm_valid[2]),
    .alarm_group     (lane_alarm_group[2]),
    .alarm           (lane_alarm[2])
  );

  // Lanes see the same slots and counts, so lane 0 speaks for all three
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (lane_close == '0 || lane_close == '1);
      assert (lane_report_valid == '0 || lane_report_valid == '1);
      assert (lane_alarm_valid == '0 || lane_alarm_valid == '1);
      if (lane_report_valid[0]) begin
        assert (lane_report_group[1] == lane_report_group[0] && lane_report_group[2] == lane_report_group[0]);
        assert (lane_report_count[1] == lane_report_count[0] && lane_report_count[2] == lane_report_count[0]);
      end
      if (lane_alarm_valid[0]) begin
        assert (lane_alarm_group[1] == lane_alarm_group[0] && lane_alarm_group[2] == lane_alarm_group[0]);
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  tad_verdict u_verdict (
    .clock         (core_clk),
    .rst_n         (core_reset_n),
    .alarm_valid   (lane_alarm_valid[0]),
    .alarm_group   (lane_alarm_group[0]),
    .alarm         (lane_alarm),
    .verdict_valid (verdict_valid),
    .verdict_group (verdict_group),
    .verdict_alarm (verdict_alarm)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  tad_apb_slave u_apb_slave (
    .clock              (apb_clk),
    .rst_n              (apb_reset_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .irq                (irq),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .core_active        (core_active),
    .core_ready         (core_ready),
    .irq_level          (irq_level)
  );

  tad_core_regs u_core_regs (
    .clock              (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .core_active        (core_active),
    .irq_level          (irq_level),
    .seed_group         (seed_group),
    .seed_src_addr      (seed_src_addr),
    .seed_src_port      (seed_src_port),
    .seed_length        (seed_length),
    .window             (window),
    .lane_enable        (lane_enable),
    .config_request     (config_request),
    .config_issued      (config_issued),
    .config_lane        (config_lane),
    .config_group       (config_group),
    .config_baseline    (config_baseline),
    .config_band        (config_band),
    .alarm_event        (verdict_alarm),
    .report_valid       (lane_report_valid[0]),
    .report_group       (lane_report_group[0]),
    .report_count       (lane_report_count[0]),
    .report_sum         (lane_report_sum)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
