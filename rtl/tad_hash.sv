// ----------------------------------------------------------------------------
// tad_hash.sv
// Seeded descriptor hashes and length class
// ----------------------------------------------------------------------------

module tad_hash
  import tad_pkg::*;
(
  input  logic             clock,
  input  logic             rst_n,

  // input register
  input  logic [2:0]       ingress_kind,
  input  logic [127:0]     ingress_src_addr,
  input  logic [127:0]     ingress_dst_addr,
  input  logic [15:0]      ingress_src_port,
  input  logic [15:0]      ingress_dst_port,
  input  logic [13:0]      ingress_length,
  input  logic [1:0]       ingress_config_lane,
  input  logic [5:0]       ingress_config_group,
  input  logic [9:0]       ingress_config_baseline,
  input  logic [9:0]       ingress_config_band,

  // seeds
  input  logic [31:0]      seed_group,
  input  logic [31:0]      seed_src_addr,
  input  logic [31:0]      seed_src_port,
  input  logic [31:0]      seed_length,

  // H2 register
  output logic [2:0]       slot_kind,
  output logic [5:0]       slot_group,
  output logic [2:0][3:0]  slot_bin,
  output logic [1:0]       config_lane,
  output logic [9:0]       config_baseline,
  output logic [9:0]       config_band
);

  // ==========================================================================
  // Hash functions
  // ==========================================================================

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [3:0] substitute(input logic [3:0] nibble);
    logic [3:0] result;
    case (nibble)
      4'h0:    result = 4'hC;
      4'h1:    result = 4'h5;
      4'h2:    result = 4'h6;
      4'h3:    result = 4'hB;
      4'h4:    result = 4'h9;
      4'h5:    result = 4'h0;
      4'h6:    result = 4'hA;
      4'h7:    result = 4'hD;
      4'h8:    result = 4'h3;
      4'h9:    result = 4'hE;
      4'hA:    result = 4'hF;
      4'hB:    result = 4'h8;
      4'hC:    result = 4'h4;
      4'hD:    result = 4'h7;
      4'hE:    result = 4'h1;
      default: result = 4'h2;
    endcase
    return result;
  endfunction

  function automatic logic [31:0] hash_round(input logic [31:0] value);
    logic [31:0] substituted;
    logic [31:0] result;
    for (int nibble = 0; nibble < 8; nibble++) begin
      substituted[4*nibble +: 4] = substitute(value[4*nibble +: 4]);
    end
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      result[(8 * bit_index) % 31] = substituted[bit_index];
    end
    result[31] = substituted[31];
    return result;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    return hash_round(hash_round(hash_round(value)));
  endfunction

  // Leading-one position and the two bits below it
  function automatic logic [5:0] length_class(input logic [13:0] length);
    logic [3:0] position;
    logic [1:0] below;
    position = 4'd0;
    for (int bit_index = 1; bit_index < 14; bit_index++) begin
      if (length[bit_index]) begin
        position = 4'(bit_index);
      end
    end
    below = 2'((length << (4'd13 - position)) >> 11);
    return {position, below};
  endfunction

  // ==========================================================================
  // H1 stage
  // ==========================================================================

  logic [2:0]  h1_kind;
  logic [31:0] h1_fold_group;
  logic [31:0] h1_fold_src_addr;
  logic [31:0] h1_fold_src_port;
  logic [31:0] h1_fold_length;
  logic [1:0]  h1_config_lane;
  logic [5:0]  h1_config_group;
  logic [9:0]  h1_config_baseline;
  logic [9:0]  h1_config_band;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      h1_kind <= SLOT_EMPTY;
    end
    else begin
      h1_kind <= ingress_kind;
    end
  end

  // Folds to 32 bits
  always_ff @(posedge clock) begin
    h1_fold_group      <= seed_group
                        ^ ingress_dst_addr[31:0]
                        ^ rotate_left(ingress_dst_addr[63:32], 7)
                        ^ rotate_left(ingress_dst_addr[95:64], 14)
                        ^ rotate_left(ingress_dst_addr[127:96], 21)
                        ^ rotate_left({16'h0, ingress_dst_port}, 28);
    h1_fold_src_addr   <= seed_src_addr
                        ^ ingress_src_addr[31:0]
                        ^ rotate_left(ingress_src_addr[63:32], 7)
                        ^ rotate_left(ingress_src_addr[95:64], 14)
                        ^ rotate_left(ingress_src_addr[127:96], 21);
    h1_fold_src_port   <= seed_src_port ^ {ingress_src_port, ingress_src_port};
    h1_fold_length     <= seed_length ^ {26'h0, length_class(ingress_length)};
    h1_config_lane     <= ingress_config_lane;
    h1_config_group    <= ingress_config_group;
    h1_config_baseline <= ingress_config_baseline;
    h1_config_band     <= ingress_config_band;
  end

  // ==========================================================================
  // H2 stage
  // ==========================================================================

  logic [5:0] group_hash;
  logic [3:0] src_addr_hash;
  logic [3:0] src_port_hash;
  logic [3:0] length_hash;

  assign group_hash    = 6'(mix(h1_fold_group));
  assign src_addr_hash = 4'(mix(h1_fold_src_addr));
  assign src_port_hash = 4'(mix(h1_fold_src_port));
  assign length_hash   = 4'(mix(h1_fold_length));

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      slot_kind <= SLOT_EMPTY;
    end
    else begin
      slot_kind <= h1_kind;
    end
  end

  // A configuration slot carries its own group
  always_ff @(posedge clock) begin
    if (h1_kind == SLOT_CONFIG) begin
      slot_group <= h1_config_group;
    end
    else begin
      slot_group <= group_hash;
    end
    slot_bin[0]     <= src_addr_hash;
    slot_bin[1]     <= src_port_hash;
    slot_bin[2]     <= length_hash;
    config_lane     <= h1_config_lane;
    config_baseline <= h1_config_baseline;
    config_band     <= h1_config_band;
  end

endmodule
