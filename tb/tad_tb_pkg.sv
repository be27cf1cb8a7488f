// ----------------------------------------------------------------------------
// tad_tb_pkg.sv
// Reference hash and arithmetic for the testbench
// ----------------------------------------------------------------------------

package tad_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Must follow the default of SEGMENTS in narok_tad
  localparam int SEGMENTS = 128;

  localparam int LANES      = 3;
  localparam int GROUPS     = 64;
  localparam int BINS       = 16;
  localparam int COUNT_MAX  = 65535;
  localparam int SUM_MAX    = (1 << 28) - 1;

  localparam int INC_PER_OCTAVE = SEGMENTS / 16;
  localparam int INC_SHIFT      = $clog2(INC_PER_OCTAVE);
  localparam int LOG_SHIFT      = $clog2(SEGMENTS);

  // ==========================================================================
  // Register offsets and reset values
  // ==========================================================================

  localparam logic [11:0] ADDR_STATUS         = 12'h000;
  localparam logic [11:0] ADDR_WINDOW         = 12'h004;
  localparam logic [11:0] ADDR_LANE_ENABLE    = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h00C;
  localparam logic [11:0] ADDR_EVENT_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_SEED_GROUP     = 12'h020;
  localparam logic [11:0] ADDR_SEED_SRC_ADDR  = 12'h024;
  localparam logic [11:0] ADDR_SEED_SRC_PORT  = 12'h028;
  localparam logic [11:0] ADDR_SEED_LENGTH    = 12'h02C;
  localparam logic [11:0] ADDR_BASELINE       = 12'h030;
  localparam logic [11:0] ADDR_REPORT_CAPTURE = 12'h040;
  localparam logic [11:0] ADDR_REPORT_GROUP_N = 12'h044;
  localparam logic [11:0] ADDR_REPORT_S0      = 12'h048;
  localparam logic [11:0] ADDR_REPORT_S1      = 12'h04C;
  localparam logic [11:0] ADDR_REPORT_S2      = 12'h050;
  localparam logic [11:0] ADDR_REPORT_SEQ     = 12'h054;

  localparam logic [31:0] WINDOW_RESET        = 32'h0000_FFFF;
  localparam logic [31:0] SEED_GROUP_RESET    = 32'h9E37_79B9;
  localparam logic [31:0] SEED_SRC_ADDR_RESET = 32'h85EB_CA6B;
  localparam logic [31:0] SEED_SRC_PORT_RESET = 32'hC2B2_AE35;
  localparam logic [31:0] SEED_LENGTH_RESET   = 32'h27D4_EB2F;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [127:0] src_addr;
    logic [127:0] dst_addr;
    logic [15:0]  src_port;
    logic [15:0]  dst_port;
    logic [13:0]  length;
  } descriptor_t;

  typedef struct packed {
    logic [31:0] group;
    logic [31:0] src_addr;
    logic [31:0] src_port;
    logic [31:0] length;
  } seeds_t;

  typedef struct packed {
    logic [5:0] group;
    logic [3:0] bin0;
    logic [3:0] bin1;
    logic [3:0] bin2;
  } hash_t;

  // ==========================================================================
  // Hash
  // ==========================================================================

  localparam logic [3:0] SBOX [16] = '{
    4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
    4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2
  };

  function automatic logic [31:0] rotate_left(logic [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] mix_round(logic [31:0] value);
    logic [31:0] substituted;
    logic [31:0] permuted;
    for (int nibble = 0; nibble < 8; nibble++) begin
      substituted[4*nibble +: 4] = SBOX[value[4*nibble +: 4]];
    end
    permuted[31] = substituted[31];
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      permuted[(8 * bit_index) % 31] = substituted[bit_index];
    end
    return permuted;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    return mix_round(mix_round(mix_round(value)));
  endfunction

  function automatic int leading_one(int value);
    int position;
    position = 0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (((value >> bit_index) & 1) != 0) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  function automatic logic [5:0] length_class(logic [13:0] length);
    int position;
    logic upper;
    logic lower;
    position = leading_one(int'(length));
    upper = (position >= 1) ? length[position - 1] : 1'b0;
    lower = (position >= 2) ? length[position - 2] : 1'b0;
    return {position[3:0], upper, lower};
  endfunction

  function automatic logic [31:0] fold_group(descriptor_t descriptor, logic [31:0] seed);
    logic [127:0] address;
    address = descriptor.dst_addr;
    return seed
         ^ address[31:0]
         ^ rotate_left(address[63:32], 7)
         ^ rotate_left(address[95:64], 14)
         ^ rotate_left(address[127:96], 21)
         ^ rotate_left({16'h0, descriptor.dst_port}, 28);
  endfunction

  function automatic logic [31:0] fold_src_addr(descriptor_t descriptor, logic [31:0] seed);
    logic [127:0] address;
    address = descriptor.src_addr;
    return seed
         ^ address[31:0]
         ^ rotate_left(address[63:32], 7)
         ^ rotate_left(address[95:64], 14)
         ^ rotate_left(address[127:96], 21);
  endfunction

  function automatic logic [31:0] fold_src_port(descriptor_t descriptor, logic [31:0] seed);
    return seed ^ {descriptor.src_port, descriptor.src_port};
  endfunction

  function automatic logic [31:0] fold_length(descriptor_t descriptor, logic [31:0] seed);
    return seed ^ {26'h0, length_class(descriptor.length)};
  endfunction

  function automatic hash_t hash(descriptor_t descriptor, seeds_t seeds);
    hash_t result;
    logic [31:0] mixed;
    mixed = mix(fold_group(descriptor, seeds.group));
    result.group = mixed[5:0];
    mixed = mix(fold_src_addr(descriptor, seeds.src_addr));
    result.bin0 = mixed[3:0];
    mixed = mix(fold_src_port(descriptor, seeds.src_port));
    result.bin1 = mixed[3:0];
    mixed = mix(fold_length(descriptor, seeds.length));
    result.bin2 = mixed[3:0];
    return result;
  endfunction

  function automatic logic [3:0] lane_bin(hash_t hashed, int lane);
    case (lane)
      0:       return hashed.bin0;
      1:       return hashed.bin1;
      default: return hashed.bin2;
    endcase
  endfunction

  // ==========================================================================
  // Interpolation tables
  // ==========================================================================

  int increment_base  [SEGMENTS];
  int increment_slope [SEGMENTS];
  int log_base        [SEGMENTS];
  int log_slope       [SEGMENTS];

  function automatic real log2_real(real value);
    return $ln(value) / $ln(2.0);
  endfunction

  // f(x) = x log2 x
  function automatic real entropy_term(real value);
    if (value <= 0.0) begin
      return 0.0;
    end
    return value * log2_real(value);
  endfunction

  // D(x) = f(x + 1) - f(x)
  function automatic real entropy_step(real value);
    return entropy_term(value + 1.0) - entropy_term(value);
  endfunction

  function automatic void build_tables();
    real start;
    real stop;
    for (int octave = 0; octave < 16; octave++) begin
      for (int part = 0; part < INC_PER_OCTAVE; part++) begin
        start = (2.0 ** octave) * (1.0 + real'(part) / real'(INC_PER_OCTAVE));
        stop  = (2.0 ** octave) * (1.0 + real'(part + 1) / real'(INC_PER_OCTAVE));
        increment_base[octave * INC_PER_OCTAVE + part]  = int'($floor(entropy_step(start) * 256.0));
        increment_slope[octave * INC_PER_OCTAVE + part] =
          int'($floor((entropy_step(stop) - entropy_step(start)) * 256.0));
      end
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      start = 1.0 + real'(segment) / real'(SEGMENTS);
      stop  = 1.0 + real'(segment + 1) / real'(SEGMENTS);
      log_base[segment]  = int'($floor(log2_real(start) * 4096.0));
      log_slope[segment] = int'($floor((log2_real(stop) - log2_real(start)) * 4096.0));
    end
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // Increment of S for an old count, Q5.8
  function automatic int increment(int count);
    int position;
    int mantissa;
    int segment;
    int fraction;
    if (count == 0 || count == COUNT_MAX) begin
      return 0;
    end
    position = leading_one(count);
    mantissa = (count << (15 - position)) & 32'h7FFF;
    segment  = position * INC_PER_OCTAVE + (mantissa >> (15 - INC_SHIFT));
    fraction = mantissa & ((1 << (15 - INC_SHIFT)) - 1);
    return increment_base[segment]
         + ((increment_slope[segment] * fraction + (1 << (14 - INC_SHIFT))) >> (15 - INC_SHIFT));
  endfunction

  // log2 N, Q5.12
  function automatic int log2_count(int count);
    int position;
    int mantissa;
    int segment;
    int fraction;
    position = leading_one(count);
    mantissa = (count << (15 - position)) & 32'h7FFF;
    segment  = mantissa >> (15 - LOG_SHIFT);
    fraction = mantissa & ((1 << (15 - LOG_SHIFT)) - 1);
    return (position << 12)
         + log_base[segment]
         + ((log_slope[segment] * fraction + (1 << (14 - LOG_SHIFT))) >> (15 - LOG_SHIFT));
  endfunction

  function automatic int add_sum(int sum, int step);
    longint total;
    total = longint'(sum) + longint'(step);
    if (total > longint'(SUM_MAX)) begin
      return SUM_MAX;
    end
    return int'(total);
  endfunction

  // |N log2 N - S - N baseline| > N band
  function automatic bit alarm_condition(int count, int sum, int baseline, int band);
    longint product;
    longint level;
    longint spread;
    longint difference;
    product    = (longint'(count) * longint'(log2_count(count))) >>> 4;
    level      = (longint'(count) * longint'(baseline)) <<< 2;
    spread     = (longint'(count) * longint'(band)) <<< 2;
    difference = product - longint'(sum) - level;
    if (difference < 0) begin
      difference = -difference;
    end
    return difference > spread;
  endfunction

endpackage
