// ----------------------------------------------------------------------------
// tad_entropy_check.sv
// Entropy deviation products and band compare
// ----------------------------------------------------------------------------

module tad_entropy_check (
  input  logic        clock_a,
  input  logic        clock_m1,
  input  logic        clock_m2,
  input  logic        clock_c1,
  input  logic        clock_c2,
  input  logic [15:0] count,
  input  logic [16:0] log2_count,
  input  logic [9:0]  baseline,
  input  logic [9:0]  band,
  input  logic [27:0] sum,
  input  logic        lane_enable,
  output logic        alarm
);

  localparam int ROW_BITS  = 29;
  localparam int SUM_ROW   = 0;
  localparam int CARRY_ROW = 1;

  // Three rows to a sum and carry pair
  function automatic logic [1:0][ROW_BITS-1:0] compress(
    input logic [ROW_BITS-1:0] first,
    input logic [ROW_BITS-1:0] second,
    input logic [ROW_BITS-1:0] third
  );
    logic [ROW_BITS-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority << 1, first ^ second ^ third};
  endfunction

  // ==========================================================================
  // A: N times log2 N in two halves of the logarithm, each to carry-save form
  // ==========================================================================

  // N times log2 N[8:0], 9 rows to 2
  logic [ROW_BITS-1:0]      low_row [9];
  logic [1:0][ROW_BITS-1:0] low_level1 [3];
  logic [1:0][ROW_BITS-1:0] low_level2 [2];
  logic [1:0][ROW_BITS-1:0] low_level3;
  logic [1:0][ROW_BITS-1:0] low_level4;

  for (genvar log2_bit = 0; log2_bit < 9; log2_bit++) begin : g_low_row
    assign low_row[log2_bit] = {ROW_BITS{log2_count[log2_bit]}} & (ROW_BITS'(count) << log2_bit);
  end

  for (genvar group = 0; group < 3; group++) begin : g_low_level1
    assign low_level1[group] = compress(low_row[3*group], low_row[3*group+1], low_row[3*group+2]);
  end

  assign low_level2[0] = compress(low_level1[0][SUM_ROW], low_level1[0][CARRY_ROW], low_level1[1][SUM_ROW]);
  assign low_level2[1] = compress(low_level1[1][CARRY_ROW], low_level1[2][SUM_ROW], low_level1[2][CARRY_ROW]);
  assign low_level3    = compress(low_level2[0][SUM_ROW], low_level2[0][CARRY_ROW], low_level2[1][SUM_ROW]);
  assign low_level4    = compress(low_level3[SUM_ROW], low_level3[CARRY_ROW], low_level2[1][CARRY_ROW]);

  // N times log2 N[16:9], 8 rows to 2
  logic [ROW_BITS-1:0]      high_row [8];
  logic [1:0][ROW_BITS-1:0] high_level1 [2];
  logic [1:0][ROW_BITS-1:0] high_level2 [2];
  logic [1:0][ROW_BITS-1:0] high_level3;
  logic [1:0][ROW_BITS-1:0] high_level4;

  for (genvar log2_bit = 9; log2_bit < 17; log2_bit++) begin : g_high_row
    assign high_row[log2_bit-9] = {ROW_BITS{log2_count[log2_bit]}} & (ROW_BITS'(count) << (log2_bit - 9));
  end

  for (genvar group = 0; group < 2; group++) begin : g_high_level1
    assign high_level1[group] = compress(high_row[3*group], high_row[3*group+1], high_row[3*group+2]);
  end

  assign high_level2[0] = compress(high_level1[0][SUM_ROW], high_level1[0][CARRY_ROW], high_level1[1][SUM_ROW]);
  assign high_level2[1] = compress(high_level1[1][CARRY_ROW], high_row[6], high_row[7]);
  assign high_level3    = compress(high_level2[0][SUM_ROW], high_level2[0][CARRY_ROW], high_level2[1][SUM_ROW]);
  assign high_level4    = compress(high_level3[SUM_ROW], high_level3[CARRY_ROW], high_level2[1][CARRY_ROW]);

  // The halves are below 2^25 and 2^24, so the upper row bits are dropped.
  logic [24:0] low_sum_a;
  logic [24:0] low_carry_a;
  logic [23:0] high_sum_a;
  logic [23:0] high_carry_a;
  logic [15:0] count_a;
  logic [9:0]  baseline_a;
  logic [9:0]  band_a;

  always_ff @(posedge clock_a) begin
    low_sum_a    <= 25'(low_level4[SUM_ROW]);
    low_carry_a  <= 25'(low_level4[CARRY_ROW]);
    high_sum_a   <= 24'(high_level4[SUM_ROW]);
    high_carry_a <= 24'(high_level4[CARRY_ROW]);
    count_a      <= count;
    baseline_a   <= baseline;
    band_a       <= band;
  end

  // ==========================================================================
  // M1: half products added, S plus N times baseline and N times band
  //     to carry-save form
  // ==========================================================================

  // The products are in Q.12. The low half drops its four bits below Q.8
  // after they have given their carry, and the high half starts at bit 9,
  // so N log2 N truncates exactly as the whole product would.
  logic [20:0] low_product;
  logic [23:0] high_product;

  assign low_product  = 21'((low_sum_a + low_carry_a) >> 4);
  assign high_product = high_sum_a + high_carry_a;

  // S plus N times baseline, 11 rows to 2
  logic [ROW_BITS-1:0]      offset_row [11];
  logic [1:0][ROW_BITS-1:0] offset_level1 [3];
  logic [1:0][ROW_BITS-1:0] offset_level2 [2];
  logic [1:0][ROW_BITS-1:0] offset_level3 [2];
  logic [1:0][ROW_BITS-1:0] offset_level4;
  logic [1:0][ROW_BITS-1:0] offset_level5;

  for (genvar baseline_bit = 0; baseline_bit < 10; baseline_bit++) begin : g_offset_row
    assign offset_row[baseline_bit] = {ROW_BITS{baseline_a[baseline_bit]}} & (ROW_BITS'(count_a) << (baseline_bit + 2));
  end

  assign offset_row[10] = ROW_BITS'(sum);

  for (genvar group = 0; group < 3; group++) begin : g_offset_level1
    assign offset_level1[group] = compress(offset_row[3*group], offset_row[3*group+1], offset_row[3*group+2]);
  end

  assign offset_level2[0] = compress(offset_level1[0][SUM_ROW], offset_level1[0][CARRY_ROW], offset_level1[1][SUM_ROW]);
  assign offset_level2[1] = compress(offset_level1[1][CARRY_ROW], offset_level1[2][SUM_ROW], offset_level1[2][CARRY_ROW]);
  assign offset_level3[0] = compress(offset_level2[0][SUM_ROW], offset_level2[0][CARRY_ROW], offset_level2[1][SUM_ROW]);
  assign offset_level3[1] = compress(offset_level2[1][CARRY_ROW], offset_row[9], offset_row[10]);
  assign offset_level4    = compress(offset_level3[0][SUM_ROW], offset_level3[0][CARRY_ROW], offset_level3[1][SUM_ROW]);
  assign offset_level5    = compress(offset_level4[SUM_ROW], offset_level4[CARRY_ROW], offset_level3[1][CARRY_ROW]);

  // N times band, 10 rows to 2
  logic [ROW_BITS-1:0]      band_row [10];
  logic [1:0][ROW_BITS-1:0] band_level1 [3];
  logic [1:0][ROW_BITS-1:0] band_level2 [2];
  logic [1:0][ROW_BITS-1:0] band_level3;
  logic [1:0][ROW_BITS-1:0] band_level4;
  logic [1:0][ROW_BITS-1:0] band_level5;

  for (genvar band_bit = 0; band_bit < 10; band_bit++) begin : g_band_row
    assign band_row[band_bit] = {ROW_BITS{band_a[band_bit]}} & (ROW_BITS'(count_a) << (band_bit + 2));
  end

  for (genvar group = 0; group < 3; group++) begin : g_band_level1
    assign band_level1[group] = compress(band_row[3*group], band_row[3*group+1], band_row[3*group+2]);
  end

  assign band_level2[0] = compress(band_level1[0][SUM_ROW], band_level1[0][CARRY_ROW], band_level1[1][SUM_ROW]);
  assign band_level2[1] = compress(band_level1[1][CARRY_ROW], band_level1[2][SUM_ROW], band_level1[2][CARRY_ROW]);
  assign band_level3    = compress(band_level2[0][SUM_ROW], band_level2[0][CARRY_ROW], band_level2[1][SUM_ROW]);
  assign band_level4    = compress(band_level3[SUM_ROW], band_level3[CARRY_ROW], band_level2[1][CARRY_ROW]);
  assign band_level5    = compress(band_level4[SUM_ROW], band_level4[CARRY_ROW], band_row[9]);

  // S is at most 2^28 - 1 and N times baseline in Q.8 below 2^28, so their
  // sum fits 29 bits and N times band fits 28. The upper row bits are dropped.
  logic [20:0] low_m1;
  logic [23:0] high_m1;
  logic [28:0] offset_sum_m1;
  logic [28:0] offset_carry_m1;
  logic [27:0] band_sum_m1;
  logic [27:0] band_carry_m1;

  always_ff @(posedge clock_m1) begin
    low_m1          <= low_product;
    high_m1         <= high_product;
    offset_sum_m1   <= 29'(offset_level5[SUM_ROW]);
    offset_carry_m1 <= 29'(offset_level5[CARRY_ROW]);
    band_sum_m1     <= 28'(band_level5[SUM_ROW]);
    band_carry_m1   <= 28'(band_level5[CARRY_ROW]);
  end

  // ==========================================================================
  // M2: final adds, N log2 N in Q20.8
  // ==========================================================================

  logic [28:0] entropy_m2;
  logic [28:0] offset_m2;
  logic [27:0] band_m2;

  always_ff @(posedge clock_m2) begin
    entropy_m2 <= 29'(low_m1) + {high_m1, 5'd0};
    offset_m2  <= offset_sum_m1 + offset_carry_m1;
    band_m2    <= band_sum_m1 + band_carry_m1;
  end

  // ==========================================================================
  // C1: deviation T = N log2 N - S - N times baseline
  // ==========================================================================

  logic [29:0] deviation_c1;
  logic [27:0] band_c1;

  always_ff @(posedge clock_c1) begin
    deviation_c1 <= {1'b0, entropy_m2} - {1'b0, offset_m2};
    band_c1      <= band_m2;
  end

  // ==========================================================================
  // C2: alarm when the deviation leaves the band on either side
  // ==========================================================================

  logic above_band;
  logic below_band;

  assign above_band = $signed(deviation_c1) > $signed({2'b0, band_c1});
  assign below_band = $signed({deviation_c1[29], deviation_c1}) + $signed({3'b0, band_c1}) < 0;

  always_ff @(posedge clock_c2) begin
    alarm <= lane_enable && (above_band || below_band);
  end

endmodule
