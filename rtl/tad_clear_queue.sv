// ----------------------------------------------------------------------------
// tad_clear_queue.sv
// Pending group clears with written-counter masks
// ----------------------------------------------------------------------------

module tad_clear_queue (
  input  logic        clock,
  input  logic        rst_n,

  // closing descriptor at U
  input  logic        allocate,
  input  logic [5:0]  allocate_group,

  // clear slots at D
  input  logic        issue_clear1,
  output logic [5:0]  issue_group,

  // operation at R
  input  logic        lookup_desc,
  input  logic [5:0]  lookup_group,
  output logic        lookup_hit,
  output logic [15:0] lookup_mask,
  output logic        lookup_state_written,

  // descriptor at U
  input  logic [3:0]  update_bin,

  // operation at A
  input  logic        retire
);

  localparam int DEPTH      = tad_pkg::CLEAR_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // ==========================================================================
  // Entries and pointers
  // ==========================================================================

  logic                  entry_valid         [DEPTH];
  logic [5:0]            entry_group         [DEPTH];
  logic [15:0]           entry_mask          [DEPTH];
  logic                  entry_state_written [DEPTH];

  logic [INDEX_BITS-1:0] allocate_pointer;
  logic [INDEX_BITS-1:0] issue_pointer;
  logic [INDEX_BITS-1:0] retire_pointer;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      issue_pointer    <= '0;
      retire_pointer   <= '0;
    end else begin
      if (allocate) begin
        allocate_pointer <= next_index(allocate_pointer);
      end
      if (issue_clear1) begin
        issue_pointer <= next_index(issue_pointer);
      end
      if (retire) begin
        retire_pointer <= next_index(retire_pointer);
      end
    end
  end

  assign issue_group = entry_group[issue_pointer];

  // ==========================================================================
  // Lookup at R
  // ==========================================================================

  logic [DEPTH-1:0]      lookup_match;
  logic [INDEX_BITS-1:0] lookup_index;
  logic                  allocate_same;
  logic                  mark_next;
  logic [INDEX_BITS-1:0] mark_index_next;

  always_comb begin
    lookup_mask          = '0;
    lookup_index         = '0;
    lookup_state_written = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      lookup_match[index]  = entry_valid[index] && entry_group[index] == lookup_group;
      lookup_mask          = lookup_mask | ({16{lookup_match[index]}} & entry_mask[index]);
      lookup_index         = lookup_index | ({INDEX_BITS{lookup_match[index]}} & INDEX_BITS'(index));
      lookup_state_written = lookup_state_written | (lookup_match[index] && entry_state_written[index]);
    end
  end

  assign lookup_hit = |lookup_match;

  // A descriptor right behind the close of its group marks the entry that the
  // close allocates at this edge.
  assign allocate_same   = allocate && allocate_group == lookup_group;
  assign mark_next       = lookup_desc && (lookup_hit || allocate_same);
  assign mark_index_next = lookup_hit ? lookup_index : allocate_pointer;

  // ==========================================================================
  // Marks carried from R to A
  // ==========================================================================

  logic                  r_mark;
  logic                  u_mark;
  logic                  e1_mark;
  logic                  e2_mark;
  logic                  e3_mark;
  logic [INDEX_BITS-1:0] r_mark_index;
  logic [INDEX_BITS-1:0] u_mark_index;
  logic [INDEX_BITS-1:0] e1_mark_index;
  logic [INDEX_BITS-1:0] e2_mark_index;
  logic [INDEX_BITS-1:0] e3_mark_index;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      r_mark  <= 1'b0;
      u_mark  <= 1'b0;
      e1_mark <= 1'b0;
      e2_mark <= 1'b0;
      e3_mark <= 1'b0;
    end else begin
      r_mark  <= mark_next;
      u_mark  <= r_mark;
      e1_mark <= u_mark;
      e2_mark <= e1_mark;
      e3_mark <= e2_mark;
    end
  end

  always_ff @(posedge clock) begin
    r_mark_index  <= mark_index_next;
    u_mark_index  <= r_mark_index;
    e1_mark_index <= u_mark_index;
    e2_mark_index <= e1_mark_index;
    e3_mark_index <= e2_mark_index;
  end

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  // The free entry at the allocation pointer loads the group at U and clears
  // its mask and state flag in every cycle, so that only the valid bit waits
  // for the close, which is decided late in U.
  //
  // A mark can land on an entry that retired after the lookup. That is
  // harmless, because the entry is cleared again before it is allocated, and
  // no entry is allocated again within the five cycles from R to A.

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic free_here;
    logic allocate_here;
    logic retire_here;
    logic count_mark_here;
    logic state_mark_here;

    assign free_here       = allocate_pointer == INDEX_BITS'(index) && !entry_valid[index];
    assign allocate_here   = allocate && allocate_pointer == INDEX_BITS'(index);
    assign retire_here     = retire && retire_pointer == INDEX_BITS'(index);
    assign count_mark_here = r_mark && r_mark_index == INDEX_BITS'(index);
    assign state_mark_here = e3_mark && e3_mark_index == INDEX_BITS'(index);

    always_ff @(posedge clock) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
      end else if (allocate_here) begin
        entry_valid[index] <= 1'b1;
      end else if (retire_here) begin
        entry_valid[index] <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (free_here) begin
        entry_group[index] <= allocate_group;
      end
    end

    always_ff @(posedge clock) begin
      if (free_here) begin
        entry_mask[index] <= '0;
      end else if (count_mark_here) begin
        entry_mask[index] <= entry_mask[index] | (16'd1 << update_bin);
      end
    end

    always_ff @(posedge clock) begin
      if (free_here) begin
        entry_state_written[index] <= 1'b0;
      end else if (state_mark_here) begin
        entry_state_written[index] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Depth check
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (rst_n && allocate) begin
      assert (!entry_valid[allocate_pointer])
        else $error("tad_clear_queue: allocation into a pending entry");
    end
  end

endmodule
