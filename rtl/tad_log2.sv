// ----------------------------------------------------------------------------
// tad_log2.sv
// Interpolated base-two logarithm of the packet count
// ----------------------------------------------------------------------------

module tad_log2 #(
  parameter int SEGMENTS = 128
) (
  input  logic        clock_e1,
  input  logic        clock_e2,
  input  logic        clock_e3,
  input  logic [15:0] count,
  output logic [16:0] log2_count
);

  localparam int SEGMENT_BITS  = $clog2(SEGMENTS);
  localparam int FRACTION_BITS = 15 - SEGMENT_BITS;
  localparam int SUM_BITS      = FRACTION_BITS + 17;
  localparam int SUM_ROW       = 0;
  localparam int CARRY_ROW     = 1;

  // Three rows to a sum and carry pair
  function automatic logic [1:0][SUM_BITS-1:0] compress(
    input logic [SUM_BITS-1:0] first,
    input logic [SUM_BITS-1:0] second,
    input logic [SUM_BITS-1:0] third
  );
    logic [SUM_BITS-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority << 1, first ^ second ^ third};
  endfunction

  // ==========================================================================
  // E1: leading one, segment and table lookup
  // ==========================================================================

  logic [15:0] ones_above;
  logic [15:0] leading;
  logic [3:0]  octave;
  logic [14:0] mantissa;
  logic [6:0]  segment;
  logic [11:0] table_base;
  logic [7:0]  table_slope;

  // Leading one
  assign ones_above[15] = 1'b0;

  for (genvar position = 0; position < 15; position++) begin : g_above
    assign ones_above[position] = |count[15:position+1];
  end

  assign leading = count & ~ones_above;

  // Octave and mantissa below the leading one
  always_comb begin
    octave   = 4'd0;
    mantissa = 15'd0;
    for (int position = 1; position < 16; position++) begin
      octave   = octave | ({4{leading[position]}} & 4'(position));
      mantissa = mantissa | ({15{leading[position]}} & 15'(count << (15 - position)));
    end
  end

  assign segment = 7'(mantissa[14-:SEGMENT_BITS]);

  tad_log2_table #(
    .SEGMENTS (SEGMENTS)
  ) u_table (
    .segment (segment),
    .base    (table_base),
    .slope   (table_slope)
  );

  logic [3:0]               octave_e1;
  logic [11:0]              base_e1;
  logic [7:0]               slope_e1;
  logic [FRACTION_BITS-1:0] fraction_e1;

  always_ff @(posedge clock_e1) begin
    octave_e1   <= octave;
    base_e1     <= table_base;
    slope_e1    <= table_slope;
    fraction_e1 <= mantissa[FRACTION_BITS-1:0];
  end

  // ==========================================================================
  // E2: slope times fraction, plus octave, base and rounding, in carry-save form
  // ==========================================================================

  logic [SUM_BITS-1:0]      row [9];
  logic [1:0][SUM_BITS-1:0] level1 [3];
  logic [1:0][SUM_BITS-1:0] level2 [2];
  logic [1:0][SUM_BITS-1:0] level3;
  logic [1:0][SUM_BITS-1:0] level4;

  // Partial products
  for (genvar slope_bit = 0; slope_bit < 8; slope_bit++) begin : g_partial
    assign row[slope_bit] = {SUM_BITS{slope_e1[slope_bit]}} & (SUM_BITS'(fraction_e1) << slope_bit);
  end

  // The octave is the integer part above the base, and the half unit for
  // rounding sits in the bit below it. A carry out of the interpolated
  // mantissa then moves into the octave.
  assign row[8] = {1'b0, octave_e1, base_e1, 1'b1, (FRACTION_BITS-1)'(0)};

  // Reduction tree
  assign level1[0] = compress(row[0], row[1], row[2]);
  assign level1[1] = compress(row[3], row[4], row[5]);
  assign level1[2] = compress(row[6], row[7], row[8]);
  assign level2[0] = compress(level1[0][SUM_ROW], level1[0][CARRY_ROW], level1[1][SUM_ROW]);
  assign level2[1] = compress(level1[1][CARRY_ROW], level1[2][SUM_ROW], level1[2][CARRY_ROW]);
  assign level3    = compress(level2[0][SUM_ROW], level2[0][CARRY_ROW], level2[1][SUM_ROW]);
  assign level4    = compress(level3[SUM_ROW], level3[CARRY_ROW], level2[1][CARRY_ROW]);

  logic [SUM_BITS-1:0] sum_e2;
  logic [SUM_BITS-1:0] carry_e2;

  always_ff @(posedge clock_e2) begin
    sum_e2   <= level4[SUM_ROW];
    carry_e2 <= level4[CARRY_ROW];
  end

  // ==========================================================================
  // E3: final add
  // ==========================================================================

  logic [16:0] interpolated;

  assign interpolated = 17'((sum_e2 + carry_e2) >> FRACTION_BITS);

  always_ff @(posedge clock_e3) begin
    log2_count <= interpolated;
  end

endmodule
