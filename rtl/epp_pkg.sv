package epp_pkg;

  // beat and codeword
  localparam int BEAT_BITS = 4;
  localparam int SAMPLE_BITS = 7;
  localparam int REL_BITS = 5;
  localparam int DESKEW_BEAT_BITS = 53;
  localparam int CODEWORD_BEATS = 64;
  localparam int ALIGN_WINDOW = 4;
  localparam int MAX_DELAY = 1024;
  localparam int DELAY_BITS = 11;

  // arithmetic widths
  localparam int TAP_BITS = 6;
  localparam int RESIDUAL_BITS = 8;
  localparam int FILTER_BITS = 10;
  localparam int ENERGY_BITS = 10;
  localparam int METRIC_BITS = 12;
  localparam int CROSS_BITS = 11;
  localparam int THRESHOLD_BITS = 12;
  localparam int EVENT_TYPES = 8;

  // configuration bank layout, packed field by field
  localparam int TRACK_CFG_BITS = 312;
  localparam int CFG_T_SINGLE = 624;
  localparam int CFG_T_DOUBLE = 636;
  localparam int CFG_CROSS = 648;

  function automatic int cfg_bits(input int joint_types);
    return 648 + 99 * joint_types * joint_types;
  endfunction

  function automatic int cfg_ring_bytes(input int joint_types);
    return 128 + 18 * joint_types * joint_types;
  endfunction

  function automatic int cfg_h(input int track, input int k);
    return track * TRACK_CFG_BITS + 6 * k;
  endfunction

  function automatic int cfg_g(input int track, input int k);
    return track * TRACK_CFG_BITS + 18 + 6 * k;
  endfunction

  function automatic int cfg_f(input int track, input int k);
    return track * TRACK_CFG_BITS + 36 + 6 * k;
  endfunction

  function automatic int cfg_c(input int track, input int k);
    return track * TRACK_CFG_BITS + 54 + 6 * k;
  endfunction

  function automatic int cfg_energy(input int track, input int event_type);
    return track * TRACK_CFG_BITS + 72 + 10 * event_type;
  endfunction

  // n = 0: last flipped bit 254, n = 1: last flipped bit 255
  function automatic int cfg_energy_end(input int track, input int event_type, input int n);
    return track * TRACK_CFG_BITS + 152 + 20 * event_type + 10 * n;
  endfunction

  function automatic int joint_index(input int joint_types, input int p, input int q, input int offset);
    return (p * joint_types + q) * 5 + offset + 2;
  endfunction

  function automatic int cfg_cross(input int joint_types, input int index);
    return CFG_CROSS + 11 * index;
  endfunction

  // end cross-energies: Xend0 by the difference of the last flipped bits, Xend1 by the type pair
  function automatic int cross_end0_index(input int joint_types, input int p, input int q, input int delta);
    return (p * joint_types + q) * 3 + delta + 1;
  endfunction

  function automatic int cfg_cross_end0(input int joint_types, input int index);
    return CFG_CROSS + 55 * joint_types * joint_types + 11 * index;
  endfunction

  function automatic int cfg_cross_end1(input int joint_types, input int index);
    return CFG_CROSS + 88 * joint_types * joint_types + 11 * index;
  endfunction

  // event types: flip masks over bits i .. i+3
  function automatic logic [3:0] event_mask(input int event_type);
    case (event_type)
      0: return 4'b0001;
      1: return 4'b0011;
      2: return 4'b0111;
      3: return 4'b1111;
      4: return 4'b0101;
      5: return 4'b1001;
      6: return 4'b1011;
      7: return 4'b1101;
      default: return 4'b0000;
    endcase
  endfunction

  function automatic int event_last(input int event_type);
    case (event_type)
      0: return 0;
      1: return 1;
      2: return 2;
      4: return 2;
      default: return 3;
    endcase
  endfunction

  // GF(16), p(x) = x^4 + x + 1, polynomial basis
  function automatic logic [3:0] gf_mul_alpha(input logic [3:0] a);
    return {a[2], a[1], a[0] ^ a[3], a[3]};
  endfunction

  function automatic logic [3:0] gf_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = 4'd0;
    shifted = a;
    for (int k = 0; k < 4; k++) begin
      if (b[k])
        product = product ^ shifted;
      shifted = gf_mul_alpha(shifted);
    end
    return product;
  endfunction

  // alpha^n, n taken modulo 15
  function automatic logic [3:0] gf_alpha_pow(input int n);
    logic [3:0] value;
    value = 4'd1;
    for (int k = 0; k < (n % 15); k++)
      value = gf_mul_alpha(value);
    return value;
  endfunction

  function automatic logic [3:0] gf_inv(input logic [3:0] a);
    logic [3:0] inverse;
    inverse = 4'd0;
    for (int k = 1; k < 16; k++)
      if (gf_mul(a, 4'(k)) == 4'd1)
        inverse = 4'(k);
    return inverse;
  endfunction

  // E(alpha) of each event type
  function automatic logic [3:0] event_syndrome(input int event_type);
    logic [3:0] mask;
    mask = event_mask(event_type);
    return mask;
  endfunction

  // syndrome bins and decisions
  localparam int GF_ELEMENTS = 15;
  localparam int JOINT_BINS = GF_ELEMENTS * GF_ELEMENTS;
  localparam int JOINT_INDEX_BITS = 7;
  localparam int POSITION_BITS = 8;
  localparam int TYPE_BITS = 3;

  // alpha^n for any integer n, negative offsets included
  function automatic logic [3:0] gf_alpha_pow_signed(input int n);
    return gf_alpha_pow(((n % 15) + 15) % 15);
  endfunction

  // frame syndrome of a single candidate at bit j of a beat
  function automatic logic [3:0] single_bin(input int event_type, input int j);
    return gf_mul(event_syndrome(event_type), gf_alpha_pow(j));
  endfunction

  // s1/s0 of a joint candidate, independent of its position
  function automatic logic [3:0] joint_ratio(input int p, input int q, input int offset);
    return gf_mul(gf_mul(event_syndrome(q), gf_alpha_pow_signed(offset)), gf_inv(event_syndrome(p)));
  endfunction

endpackage
