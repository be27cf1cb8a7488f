// ----------------------------------------------------------------------------
// tad_ingress.sv
// Input register, ready control, slot kinds, memory initialisation
// ----------------------------------------------------------------------------

module tad_ingress
  import tad_pkg::*;
(
  input  logic         clock,
  input  logic         rst_n,

  // descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_src_addr,
  input  logic [127:0] desc_dst_addr,
  input  logic [15:0]  desc_src_port,
  input  logic [15:0]  desc_dst_port,
  input  logic [13:0]  desc_length,

  // window close from lane 0
  input  logic         close,

  // configuration operation from the register block
  input  logic         config_request,
  input  logic [1:0]   config_lane,
  input  logic [5:0]   config_group,
  input  logic [9:0]   config_baseline,
  input  logic [9:0]   config_band,
  output logic         config_issued,

  // input register
  output logic [2:0]   slot_kind,
  output logic [127:0] slot_src_addr,
  output logic [127:0] slot_dst_addr,
  output logic [15:0]  slot_src_port,
  output logic [15:0]  slot_dst_port,
  output logic [13:0]  slot_length,
  output logic [1:0]   slot_config_lane,
  output logic [5:0]   slot_config_group,
  output logic [9:0]   slot_config_baseline,
  output logic [9:0]   slot_config_band,

  // memory initialisation
  output logic         init_active,
  output logic [6:0]   init_address,
  output logic         core_ready
);

  // Up to seven closes can reach U before the first bubble, each adding four
  localparam int STALL_BITS  = 5;
  localparam int WAIT_BITS   = 10;
  localparam int CLEAR_SLOTS = 4;

  logic                  ready_q;
  logic [STALL_BITS-1:0] stall_count;
  logic [STALL_BITS-1:0] stall_next;
  logic [1:0]            bubble_phase;
  logic [WAIT_BITS-1:0]  config_wait;
  logic                  accept;
  logic                  bubble;
  logic                  config_pending;
  logic                  config_slot_free;
  logic                  config_issue;
  logic                  config_wait_limit;
  logic                  force_config_stall;
  logic [2:0]            kind_next;

  assign desc_ready = ready_q;

  // ==========================================================================
  // Slot selection
  // ==========================================================================

  assign accept = desc_valid & ready_q;
  assign bubble = !ready_q && stall_count != '0;

  // The issued slot masks the request until the register block drops it
  assign config_issued    = slot_kind == SLOT_CONFIG;
  assign config_pending   = config_request & !config_issued & core_ready;
  assign config_slot_free = bubble ? bubble_phase[1] : !accept;
  assign config_issue     = config_pending & config_slot_free;

  always_comb begin
    if (accept) begin
      kind_next = SLOT_DESC;
    end
    else if (bubble && bubble_phase == 2'd0) begin
      kind_next = SLOT_CLEAR0;
    end
    else if (bubble && bubble_phase == 2'd1) begin
      kind_next = SLOT_CLEAR1;
    end
    else if (config_issue) begin
      kind_next = SLOT_CONFIG;
    end
    else begin
      kind_next = SLOT_EMPTY;
    end
  end

  // ==========================================================================
  // Stall and ready
  // ==========================================================================

  always_comb begin
    stall_next = stall_count;
    if (bubble) begin
      stall_next = stall_next - 1'b1;
    end
    if (close) begin
      stall_next = stall_next + STALL_BITS'(CLEAR_SLOTS);
    end
  end

  // Forced free slot after a full wait
  assign config_wait_limit  = config_wait == WAIT_BITS'(CONFIG_WAIT - 1);
  assign force_config_stall = config_pending & config_wait_limit & !config_issue;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      stall_count  <= '0;
      bubble_phase <= 2'd0;
    end
    else begin
      ready_q     <= core_ready && stall_next == '0 && !force_config_stall;
      stall_count <= stall_next;
      if (bubble) begin
        bubble_phase <= bubble_phase + 1'b1;
      end
    end
  end

  // Configuration wait counter
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      config_wait <= '0;
    end
    else if (!config_pending || config_issue) begin
      config_wait <= '0;
    end
    else if (!config_wait_limit) begin
      config_wait <= config_wait + 1'b1;
    end
  end

  // Stall count bound
  always_ff @(posedge clock) begin
    if (rst_n && close) begin
      assert (stall_count <= STALL_BITS'((1 << STALL_BITS) - 1 - CLEAR_SLOTS));
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      slot_kind <= SLOT_EMPTY;
    end
    else begin
      slot_kind <= kind_next;
    end
  end

  // Fields load every cycle, the kind says whether they mean anything
  always_ff @(posedge clock) begin
    slot_src_addr        <= desc_src_addr;
    slot_dst_addr        <= desc_dst_addr;
    slot_src_port        <= desc_src_port;
    slot_dst_port        <= desc_dst_port;
    slot_length          <= desc_length;
    slot_config_lane     <= config_lane;
    slot_config_group    <= config_group;
    slot_config_baseline <= config_baseline;
    slot_config_band     <= config_band;
  end

  // ==========================================================================
  // Memory initialisation
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      init_active  <= 1'b1;
      init_address <= '0;
      core_ready   <= 1'b0;
    end
    else if (init_active) begin
      init_address <= init_address + 1'b1;
      if (init_address == 7'(INIT_WORDS - 1)) begin
        init_active <= 1'b0;
        core_ready  <= 1'b1;
      end
    end
  end

endmodule
