// ----------------------------------------------------------------------------
// tad_count_update.sv
// Count read-modify-write with word forwarding
// ----------------------------------------------------------------------------

module tad_count_update (
  input  logic             clock_r,
  input  logic             clock_u,
  input  logic             clock_e1,

  // operation at R (D register)
  input  logic [2:0]       d_kind,
  input  logic [5:0]       d_group,
  input  logic [3:0]       d_bin,

  // operation at U (R register)
  input  logic             r_valid,
  input  logic [2:0]       r_kind,
  input  logic [5:0]       r_group,
  input  logic [3:0]       r_bin,
  input  logic             close_now,

  // operation at E1 (U register)
  input  logic             u_valid,
  input  logic [2:0]       u_kind,
  input  logic [5:0]       u_group,
  input  logic [3:2]       u_bin,
  input  logic             u_close,

  // pending clear of the group at R
  input  logic             clear_hit,
  input  logic [15:0]      clear_mask,

  // count macros, index 0 for bin bit 3 clear
  input  logic [1:0][63:0] read_data,
  output logic [1:0]       write_enable,
  output logic [6:0]       write_address,
  output logic [1:0][63:0] write_data,
  output logic [1:0][63:0] write_mask,

  // old count of the descriptor at E1
  output logic [15:0]      u_count_old
);

  import tad_pkg::*;

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  logic       d_desc;
  logic       r_desc;
  logic       u_desc;
  logic       r_clear;
  logic       u_clear;
  logic       d_word_bit;
  logic       r_word_bit;
  logic       u_word_bit;
  logic [6:0] d_address;
  logic [6:0] r_address;
  logic [6:0] u_address;

  assign d_desc  = d_kind == SLOT_DESC;
  assign r_desc  = r_kind == SLOT_DESC;
  assign u_desc  = u_kind == SLOT_DESC;
  assign r_clear = r_kind == SLOT_CLEAR0 || r_kind == SLOT_CLEAR1;
  assign u_clear = u_kind == SLOT_CLEAR0 || u_kind == SLOT_CLEAR1;

  assign d_word_bit = d_desc ? d_bin[2] : d_kind == SLOT_CLEAR1;
  assign r_word_bit = r_desc ? r_bin[2] : r_kind == SLOT_CLEAR1;
  assign u_word_bit = u_desc ? u_bin[2] : u_kind == SLOT_CLEAR1;

  assign d_address = {d_group, d_word_bit};
  assign r_address = {r_group, r_word_bit};
  assign u_address = {u_group, u_word_bit};

  // ==========================================================================
  // Forwarding selects at R
  // ==========================================================================

  logic            close_same;
  logic [1:0]      r_writes;
  logic [1:0]      u_writes;
  logic [1:0]      ahead_one;
  logic [1:0]      ahead_two;
  logic [1:0]      select_one;
  logic [1:0]      select_two;
  logic [1:0][3:0] select_memory;
  logic [1:0][3:0] select_increment;

  assign close_same = close_now && r_group == d_group;

  for (genvar macro = 0; macro < 2; macro++) begin : g_select
    logic [3:0] written;

    assign r_writes[macro] = r_valid && (r_clear || (r_desc && r_bin[3] == 1'(macro)));
    assign u_writes[macro] = u_valid && (u_clear || (u_desc && u_bin[3] == 1'(macro)));

    assign ahead_one[macro] = r_writes[macro] && r_address == d_address;
    assign ahead_two[macro] = u_writes[macro] && u_address == d_address;

    // A close between the forwarding source and this operation zeroes the word
    assign select_one[macro] = ahead_one[macro] && !close_now;
    assign select_two[macro] = !ahead_one[macro] && ahead_two[macro] && !u_close && !close_same;

    // Counters written since a pending close of the group
    assign written = d_word_bit ? clear_mask[macro*8+4 +: 4] : clear_mask[macro*8 +: 4];

    for (genvar counter = 0; counter < 4; counter++) begin : g_counter
      assign select_memory[macro][counter] = !ahead_one[macro]
                                          && !ahead_two[macro]
                                          && !close_same
                                          && !(clear_hit && !written[counter]);
      assign select_increment[macro][counter] = d_desc
                                             && d_bin[3] == 1'(macro)
                                             && d_bin[1:0] == 2'(counter);
    end
  end

  // ==========================================================================
  // R register
  // ==========================================================================

  logic [1:0]       r_select_one;
  logic [1:0]       r_select_two;
  logic [1:0][3:0]  r_select_memory;
  logic [1:0][3:0]  r_select_increment;
  logic [1:0][63:0] r_memory_word;

  always_ff @(posedge clock_r) begin
    r_select_one       <= select_one;
    r_select_two       <= select_two;
    r_select_memory    <= select_memory;
    r_select_increment <= select_increment;
    r_memory_word      <= read_data;
  end

  // ==========================================================================
  // Count loop at U
  // ==========================================================================

  logic [1:0][63:0]      u_word;
  logic [1:0][63:0]      e1_word;
  logic [1:0][63:0]      merged_word;
  logic [1:0][3:0][15:0] counter_value;
  logic [15:0]           old_term [8];
  logic [15:0]           count_old;

  for (genvar macro = 0; macro < 2; macro++) begin : g_update
    for (genvar counter = 0; counter < 4; counter++) begin : g_counter
      logic [15:0] incremented;
      logic        saturated;

      assign counter_value[macro][counter] = ({16{r_select_memory[macro][counter]}} & r_memory_word[macro][counter*16 +: 16])
                                           | ({16{r_select_one[macro]}} & u_word[macro][counter*16 +: 16])
                                           | ({16{r_select_two[macro]}} & e1_word[macro][counter*16 +: 16]);

      // Saturation is detected beside the add and folded into the merge select
      assign incremented = counter_value[macro][counter] + 16'd1;
      assign saturated   = &counter_value[macro][counter];

      assign merged_word[macro][counter*16 +: 16] = (r_select_increment[macro][counter] && !saturated) ? incremented : counter_value[macro][counter];
    end
  end

  // Old count of the incremented counter
  for (genvar macro = 0; macro < 2; macro++) begin : g_old_macro
    for (genvar counter = 0; counter < 4; counter++) begin : g_old_counter
      assign old_term[macro*4 + counter] = {16{r_select_increment[macro][counter]}} & counter_value[macro][counter];
    end
  end

  always_comb begin
    count_old = '0;
    for (int term = 0; term < 8; term++) begin
      count_old = count_old | old_term[term];
    end
  end

  always_ff @(posedge clock_u) begin
    u_word      <= merged_word;
    u_count_old <= count_old;
  end

  // One-entry write history for the operation two ahead
  always_ff @(posedge clock_e1) begin
    e1_word <= u_word;
  end

  // ==========================================================================
  // Count write at U
  // ==========================================================================

  logic [63:0] counter_mask;

  for (genvar counter = 0; counter < 4; counter++) begin : g_mask
    assign counter_mask[counter*16 +: 16] = {16{r_clear || r_bin[1:0] == 2'(counter)}};
  end

  assign write_enable  = r_writes;
  assign write_address = r_address;
  assign write_data    = merged_word;
  assign write_mask[0] = counter_mask;
  assign write_mask[1] = counter_mask;

endmodule
