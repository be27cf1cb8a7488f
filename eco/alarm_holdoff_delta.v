// ----------------------------------------------------------------------------
// alarm_holdoff_delta.v
// Logic that the alarm hold-off ECO adds
// ----------------------------------------------------------------------------

// Register block. Inputs ending in _n come from the QN pins of the release
// 1.2 flops; state[2] of the one-hot state register is EXECUTE. The next
// states of the response registers are those of release 1.2 with offset
// 0x018 now mapped: its read returns MIN_N and neither access is refused.
module holdoff_regs_delta (
  input  wire [9:0]  held_address_n,
  input  wire        held_write_n,
  input  wire        execute_n,
  input  wire        rst_n,
  input  wire [15:0] held_data_n,
  input  wire [15:0] min_n_n,
  input  wire        error_next,
  input  wire [15:0] read_next,
  output wire        error_next_new,
  output wire [15:0] read_next_new,
  output wire        min_n_enable,
  output wire [15:0] min_n_next
);

  wire selected = ~held_address_n == 10'h006;
  wire execute  = ~execute_n;
  wire write    = ~held_write_n;

  assign error_next_new = error_next & ~(execute & selected);
  assign read_next_new  = read_next | ({16{execute & ~write & selected}} & ~min_n_n);
  assign min_n_enable   = (execute & write & selected) | ~rst_n;
  assign min_n_next     = {16{rst_n}} & ~held_data_n;

endmodule

// One lane. N is compared with MIN_N on its way into stage A, and the result
// follows the descriptor to the alarm register at C2.
module holdoff_lane_delta (
  input  wire [15:0] count,
  input  wire [15:0] min_n_n,
  input  wire        admit_a_n,
  input  wire        admit_m1_n,
  input  wire        admit_m2_n,
  input  wire        admit_c1_n,
  input  wire        alarm_next,
  output wire        admit_a_next,
  output wire        admit_m1_next,
  output wire        admit_m2_next,
  output wire        admit_c1_next,
  output wire        alarm_next_new
);

  assign admit_a_next   = count >= ~min_n_n;
  assign admit_m1_next  = ~admit_a_n;
  assign admit_m2_next  = ~admit_m1_n;
  assign admit_c1_next  = ~admit_m2_n;
  assign alarm_next_new = alarm_next & ~admit_c1_n;

endmodule
