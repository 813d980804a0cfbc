package mdp_ref_pkg;

  // TYPES
  typedef logic [7:0]        ref_gf_t;
  typedef logic [16:0][7:0]  ref_poly_t;        // coefficient k of x^k at [k]
  typedef logic [639:0]      ref_burst_t;       // burst beat b, DQ k at bit 40b+k
  typedef logic [319:0]      ref_half_t;        // one DFI cycle, beats 0..7
  typedef logic [511:0]      ref_line_t;        // byte B at bits 8B+7..8B
  typedef logic [255:0]      ref_beat_t;        // one host beat, 32 bytes
  typedef logic [63:0]       ref_meta_t;        // metadata byte m at bits 8m+7..8m
  typedef logic [79:0][7:0]  ref_symbols_t;     // symbol (d,p) at [8d+p]
  typedef logic [39:0][7:0]  ref_codeword_t;    // position i at [i]
  typedef logic [127:0]      ref_syndromes_t;   // {cw1 S7..S0, cw0 S7..S0}

  typedef struct packed {
    logic [1:0] rcode;
    logic [5:0] tag_offset;
    logic [4:0] tag_width;
    logic [5:0] key_offset;
    logic [4:0] key_width;
    logic [5:0] dir_offset;
    logic [5:0] dir_width;
  } ref_desc_t;

  typedef struct packed {
    logic          failed;
    logic [5:0]    changed;                     // symbols altered
    ref_codeword_t word;
  } ref_cw_result_t;

  typedef struct packed {
    logic [1:0]      status;
    logic [1:0][5:0] changed;                   // symbols altered, per codeword
    ref_burst_t      burst;                     // corrected, or as read when uncorrectable
    ref_line_t       line;
    ref_meta_t       meta;                      // masked to the metadata bits of r
  } ref_read_t;

  typedef struct packed {
    logic [31:0] syndromes1;                    // S3..S0 of codeword 1
    logic [31:0] syndromes0;                    // S3..S0 of codeword 0
    logic [5:0]  zero;
    logic [5:0]  slot;
    logic [3:0]  mark_device;
    logic        mark_valid;
    logic [2:0]  desc;
    logic [1:0]  source;
    logic [1:0]  status;
    logic [7:0]  host_id;
    logic [31:0] addr;
  } ref_capture_t;

  // CONSTANTS
  localparam logic [8:0] REF_GF_POLY = 9'h11D;

  localparam logic [1:0] REF_RCODE_R8 = 2'd0;
  localparam logic [1:0] REF_RCODE_R6 = 2'd1;
  localparam logic [1:0] REF_RCODE_R4 = 2'd2;

  localparam logic [1:0] REF_STATUS_CLEAN         = 2'd0;
  localparam logic [1:0] REF_STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] REF_STATUS_NO_CHECK      = 2'd2;
  localparam logic [1:0] REF_STATUS_UNCORRECTABLE = 2'd3;

  localparam logic [1:0] REF_SOURCE_HOST_READ     = 2'd0;
  localparam logic [1:0] REF_SOURCE_PARTIAL_WRITE = 2'd1;
  localparam logic [1:0] REF_SOURCE_FIELD_MERGE   = 2'd2;
  localparam logic [1:0] REF_SOURCE_SWEEP         = 2'd3;

  localparam int REF_TAG_WIDTH_MAX = 16;
  localparam int REF_KEY_WIDTH_MAX = 16;
  localparam int REF_DIR_WIDTH_MAX = 32;

  // Each poison codeword is alpha^(40c+i) at position i with its top r-1
  // positions chosen so that S_0..S_{r-2} are zero and S_{r-1} is not. Such a
  // word is at distance r from every codeword, and still r-4 from every
  // codeword on the 36 positions left when a device is marked.
  localparam ref_burst_t REF_POISON_R8 =
    640'h3cbcada027b9c2120a37f0c0c52e80db0c9a68080b56d6509b6fe1e905f55e60e217408c06ad3404812b6b28cd07fefa8c148e30798320a103587a02b695b514e6c59f9d46eac918b4c1100d8f4cdd01;
  localparam ref_burst_t REF_POISON_R6 =
    640'h62bcada027b5c2120a37edc0c52e80e80c9a68084856d6509ba9e1e905f5a460e21740de06ad3404bc2b6b28cdfafefa8c14e230798320c703587a029695b514e6859f9d46eaf918b4c1107d8f4cdd01;
  localparam ref_burst_t REF_POISON_R4 =
    640'h40bcada027ffc2120a37d9c0c52e809c0c9a6808f856d6509b49e1e905f5a460e21740ee06ad34048c2b6b28cd9afefa8c144230798320e703587a021695b514e6e59f9d46ea2918b4c1105d8f4cdd01;

  // Every function carries no_inline_task so that Verilator builds it as one
  // C++ function. Inlined at every call, the decoder and the symbol loops turn
  // a small testbench into tens of megabytes of C++.

  // GF(2^8) ARITHMETIC
  // ref_gf_mul(a, b)        product
  // ref_gf_pow(a, e)        a^e, any integer e, 0^e = 0
  // ref_gf_alpha(e)         alpha^e, any integer e
  // ref_gf_inv(a)           inverse, 0 maps to 0

  function automatic ref_gf_t ref_gf_mul(ref_gf_t a, ref_gf_t b);
    /*verilator no_inline_task*/
    ref_gf_t product = '0;
    ref_gf_t shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? REF_GF_POLY[7:0] : 8'h00);
    end
    return product;
  endfunction

  function automatic ref_gf_t ref_gf_pow(ref_gf_t a, int e);
    /*verilator no_inline_task*/
    ref_gf_t result = 8'h01;
    ref_gf_t square = a;
    int exponent = e % 255;
    if (a == 8'h00)
      return 8'h00;
    if (exponent < 0)
      exponent += 255;
    while (exponent != 0) begin
      if (exponent[0])
        result = ref_gf_mul(result, square);
      square = ref_gf_mul(square, square);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  function automatic ref_gf_t ref_gf_alpha(int e);
    /*verilator no_inline_task*/
    return ref_gf_pow(8'h02, e);
  endfunction

  function automatic ref_gf_t ref_gf_inv(ref_gf_t a);
    /*verilator no_inline_task*/
    return ref_gf_pow(a, 254);
  endfunction

  // POLYNOMIALS
  function automatic ref_gf_t ref_poly_eval(ref_poly_t poly, ref_gf_t x);
    /*verilator no_inline_task*/
    ref_gf_t value = '0;
    for (int k = 16; k >= 0; k--)
      value = ref_gf_mul(value, x) ^ poly[k];
    return value;
  endfunction

  // Product truncated to x^(terms-1).
  function automatic ref_poly_t ref_poly_mul(ref_poly_t a, ref_poly_t b, int terms);
    /*verilator no_inline_task*/
    ref_poly_t product = '0;
    for (int i = 0; i < terms && i < 17; i++)
      for (int j = 0; i + j < terms && i + j < 17; j++)
        product[i+j] ^= ref_gf_mul(a[i], b[j]);
    return product;
  endfunction

  function automatic ref_poly_t ref_poly_derivative(ref_poly_t poly);
    /*verilator no_inline_task*/
    ref_poly_t derivative = '0;
    for (int k = 1; k < 17; k += 2)
      derivative[k-1] = poly[k];
    return derivative;
  endfunction

  function automatic int ref_poly_degree(ref_poly_t poly);
    /*verilator no_inline_task*/
    for (int k = 16; k > 0; k--)
      if (poly[k] != 8'h00)
        return k;
    return 0;
  endfunction

  // R CODES
  // ref_checks(rcode)       check symbols per codeword: 8, 6, 4, and 0 for code 3
  // ref_meta_bits(rcode)    metadata bits of a line: 0, 32, 64, and 0 for code 3
  // ref_meta_mask(rcode)    mask of those bits in the metadata word

  function automatic int ref_checks(logic [1:0] rcode);
    /*verilator no_inline_task*/
    case (rcode)
      REF_RCODE_R8: return 8;
      REF_RCODE_R6: return 6;
      REF_RCODE_R4: return 4;
      default:      return 0;
    endcase
  endfunction

  function automatic int ref_meta_bits(logic [1:0] rcode);
    /*verilator no_inline_task*/
    case (rcode)
      REF_RCODE_R6: return 32;
      REF_RCODE_R4: return 64;
      default:      return 0;
    endcase
  endfunction

  function automatic ref_meta_t ref_meta_mask(logic [1:0] rcode);
    /*verilator no_inline_task*/
    case (rcode)
      REF_RCODE_R6: return 64'h0000_0000_FFFF_FFFF;
      REF_RCODE_R4: return '1;
      default:      return '0;
    endcase
  endfunction

  // BURST AND SYMBOL MAPPING
  // ref_symbols_from_burst(burst)            symbol (d,p) at [8d+p]
  // ref_burst_from_symbols(symbols)
  // ref_symbol(burst, d, p)                  one symbol
  // ref_codeword(burst, c)                   codeword c, position 4d+p/2 for p mod 2 = c
  // ref_put_codeword(burst, c, word)
  // ref_message(line, meta, rcode)           burst with every check symbol zero
  // ref_burst_line(burst)                    line bytes, devices 0..7
  // ref_burst_meta(burst, rcode)             metadata word, masked to r
  // ref_dfi_half(burst, second)              DFI cycle 0 or 1 of the burst
  // ref_burst_from_halves(first, second)
  // ref_host_beat(line, beat)                bytes 0..31 or 32..63
  // ref_line_from_beats(beat0, beat1)
  // ref_line_merge(old, new, strobe)         byte B taken from new when strobe[B]

  function automatic ref_symbols_t ref_symbols_from_burst(ref_burst_t burst);
    /*verilator no_inline_task*/
    ref_symbols_t symbols;
    for (int d = 0; d < 10; d++)
      for (int p = 0; p < 8; p++)
        for (int i = 0; i < 4; i++) begin
          symbols[8*d+p][i]   = burst[40*(2*p)   + 4*d + i];
          symbols[8*d+p][4+i] = burst[40*(2*p+1) + 4*d + i];
        end
    return symbols;
  endfunction

  function automatic ref_burst_t ref_burst_from_symbols(ref_symbols_t symbols);
    /*verilator no_inline_task*/
    ref_burst_t burst;
    for (int d = 0; d < 10; d++)
      for (int p = 0; p < 8; p++)
        for (int i = 0; i < 4; i++) begin
          burst[40*(2*p)   + 4*d + i] = symbols[8*d+p][i];
          burst[40*(2*p+1) + 4*d + i] = symbols[8*d+p][4+i];
        end
    return burst;
  endfunction

  function automatic ref_gf_t ref_symbol(ref_burst_t burst, int d, int p);
    /*verilator no_inline_task*/
    ref_symbols_t symbols = ref_symbols_from_burst(burst);
    return symbols[8*d+p];
  endfunction

  function automatic ref_codeword_t ref_codeword(ref_burst_t burst, int c);
    /*verilator no_inline_task*/
    ref_symbols_t symbols = ref_symbols_from_burst(burst);
    ref_codeword_t word;
    for (int d = 0; d < 10; d++)
      for (int half = 0; half < 4; half++)
        word[4*d+half] = symbols[8*d + 2*half + c];
    return word;
  endfunction

  function automatic ref_burst_t ref_put_codeword(ref_burst_t burst, int c, ref_codeword_t word);
    /*verilator no_inline_task*/
    ref_symbols_t symbols = ref_symbols_from_burst(burst);
    for (int d = 0; d < 10; d++)
      for (int half = 0; half < 4; half++)
        symbols[8*d + 2*half + c] = word[4*d+half];
    return ref_burst_from_symbols(symbols);
  endfunction

  function automatic ref_burst_t ref_message(ref_line_t line, ref_meta_t meta, logic [1:0] rcode);
    /*verilator no_inline_task*/
    ref_symbols_t symbols;
    symbols[63:0]  = line;
    symbols[71:64] = meta & ref_meta_mask(rcode);
    symbols[79:72] = '0;
    return ref_burst_from_symbols(symbols);
  endfunction

  function automatic ref_line_t ref_burst_line(ref_burst_t burst);
    /*verilator no_inline_task*/
    ref_symbols_t symbols = ref_symbols_from_burst(burst);
    return symbols[63:0];
  endfunction

  function automatic ref_meta_t ref_burst_meta(ref_burst_t burst, logic [1:0] rcode);
    /*verilator no_inline_task*/
    ref_symbols_t symbols = ref_symbols_from_burst(burst);
    return symbols[71:64] & ref_meta_mask(rcode);
  endfunction

  function automatic ref_half_t ref_dfi_half(ref_burst_t burst, bit second);
    /*verilator no_inline_task*/
    return second ? burst[639:320] : burst[319:0];
  endfunction

  function automatic ref_burst_t ref_burst_from_halves(ref_half_t first, ref_half_t second);
    /*verilator no_inline_task*/
    return {second, first};
  endfunction

  function automatic ref_beat_t ref_host_beat(ref_line_t line, bit beat);
    /*verilator no_inline_task*/
    return beat ? line[511:256] : line[255:0];
  endfunction

  function automatic ref_line_t ref_line_from_beats(ref_beat_t beat0, ref_beat_t beat1);
    /*verilator no_inline_task*/
    return {beat1, beat0};
  endfunction

  function automatic ref_line_t ref_line_merge(ref_line_t old_line, ref_line_t new_line, logic [63:0] strobe);
    /*verilator no_inline_task*/
    ref_line_t merged = old_line;
    for (int b = 0; b < 64; b++)
      if (strobe[b])
        merged[8*b +: 8] = new_line[8*b +: 8];
    return merged;
  endfunction

  // DESCRIPTORS AND FIELDS
  // ref_desc_from_regs(stage0, stage1)       DESC_STAGE0/1 (or DESC_n_0/1) words to a descriptor
  // ref_desc_stage0(desc), ref_desc_stage1(desc)
  // ref_desc_result(desc, in_use)            DESC_RESULT bits {in use, size, overlap}
  // ref_field_get(meta, offset, width)       zero-extended field, width 0 reads 0
  // ref_field_put(meta, offset, width, value)  width 0 leaves meta as it is
  // ref_tag(meta, desc), ref_key(meta, desc), ref_dir(meta, desc)
  // ref_fields_put(meta, desc, tag, key, dir)
  // ref_relayout(meta, old_desc, new_desc)   sweep step, fields kept or truncated, other bits 0
  // ref_host_field_drop(desc, tag, key, dir) a nonzero value for an absent field

  function automatic ref_desc_t ref_desc_from_regs(logic [31:0] stage0, logic [31:0] stage1);
    /*verilator no_inline_task*/
    ref_desc_t desc;
    desc.rcode      = stage0[1:0];
    desc.tag_offset = stage0[13:8];
    desc.tag_width  = stage0[20:16];
    desc.key_offset = stage1[5:0];
    desc.key_width  = stage1[12:8];
    desc.dir_offset = stage1[21:16];
    desc.dir_width  = stage1[29:24];
    return desc;
  endfunction

  function automatic logic [31:0] ref_desc_stage0(ref_desc_t desc);
    /*verilator no_inline_task*/
    logic [31:0] word = '0;
    word[1:0]   = desc.rcode;
    word[13:8]  = desc.tag_offset;
    word[20:16] = desc.tag_width;
    return word;
  endfunction

  function automatic logic [31:0] ref_desc_stage1(ref_desc_t desc);
    /*verilator no_inline_task*/
    logic [31:0] word = '0;
    word[5:0]   = desc.key_offset;
    word[12:8]  = desc.key_width;
    word[21:16] = desc.dir_offset;
    word[29:24] = desc.dir_width;
    return word;
  endfunction

  function automatic logic [2:0] ref_desc_result(ref_desc_t desc, logic in_use);
    /*verilator no_inline_task*/
    int offset [3];
    int width [3];
    int limit [3];
    int capacity = ref_meta_bits(desc.rcode);
    logic overlap = 1'b0;
    logic size = (desc.rcode == 2'd3);

    offset = '{int'(desc.tag_offset), int'(desc.key_offset), int'(desc.dir_offset)};
    width  = '{int'(desc.tag_width), int'(desc.key_width), int'(desc.dir_width)};
    limit  = '{REF_TAG_WIDTH_MAX, REF_KEY_WIDTH_MAX, REF_DIR_WIDTH_MAX};

    for (int f = 0; f < 3; f++) begin
      if (width[f] > limit[f])
        size = 1'b1;
      if (width[f] != 0 && offset[f] + width[f] > capacity)
        size = 1'b1;
    end

    for (int a = 0; a < 3; a++)
      for (int b = a + 1; b < 3; b++)
        if (width[a] != 0 && width[b] != 0 &&
            offset[a] < offset[b] + width[b] && offset[b] < offset[a] + width[a])
          overlap = 1'b1;

    return {in_use, size, overlap};
  endfunction

  function automatic logic [31:0] ref_field_get(ref_meta_t meta, int offset, int width);
    /*verilator no_inline_task*/
    logic [31:0] value = '0;
    for (int i = 0; i < width && i < 32; i++)
      if (offset + i < 64)
        value[i] = meta[offset+i];
    return value;
  endfunction

  function automatic ref_meta_t ref_field_put(ref_meta_t meta, int offset, int width, logic [31:0] value);
    /*verilator no_inline_task*/
    ref_meta_t result = meta;
    for (int i = 0; i < width && i < 32; i++)
      if (offset + i < 64)
        result[offset+i] = value[i];
    return result;
  endfunction

  function automatic logic [15:0] ref_tag(ref_meta_t meta, ref_desc_t desc);
    /*verilator no_inline_task*/
    return 16'(ref_field_get(meta, int'(desc.tag_offset), int'(desc.tag_width)));
  endfunction

  function automatic logic [15:0] ref_key(ref_meta_t meta, ref_desc_t desc);
    /*verilator no_inline_task*/
    return 16'(ref_field_get(meta, int'(desc.key_offset), int'(desc.key_width)));
  endfunction

  function automatic logic [31:0] ref_dir(ref_meta_t meta, ref_desc_t desc);
    /*verilator no_inline_task*/
    return ref_field_get(meta, int'(desc.dir_offset), int'(desc.dir_width));
  endfunction

  function automatic ref_meta_t ref_fields_put(ref_meta_t meta, ref_desc_t desc,
                                               logic [15:0] tag, logic [15:0] key, logic [31:0] dir);
    /*verilator no_inline_task*/
    ref_meta_t result = meta;
    result = ref_field_put(result, int'(desc.tag_offset), int'(desc.tag_width), {16'h0, tag});
    result = ref_field_put(result, int'(desc.key_offset), int'(desc.key_width), {16'h0, key});
    result = ref_field_put(result, int'(desc.dir_offset), int'(desc.dir_width), dir);
    return result;
  endfunction

  function automatic ref_meta_t ref_relayout(ref_meta_t meta, ref_desc_t old_desc, ref_desc_t new_desc);
    /*verilator no_inline_task*/
    return ref_fields_put('0, new_desc, ref_tag(meta, old_desc), ref_key(meta, old_desc), ref_dir(meta, old_desc));
  endfunction

  function automatic logic ref_host_field_drop(ref_desc_t desc, logic [15:0] tag, logic [15:0] key, logic [31:0] dir);
    /*verilator no_inline_task*/
    return (desc.tag_width == 0 && tag != '0) || (desc.key_width == 0 && key != '0) ||
           (desc.dir_width == 0 && dir != '0);
  endfunction

  // SYNDROMES
  // ref_codeword_syndromes(word)             S7..S0 of one codeword, S_j at [8j+7:8j]
  // ref_syndromes(burst)                     both codewords, same format as the codec's rd_syn
  // ref_syndromes_zero(syndromes, rcode)     S_0..S_{r-1} zero in both codewords

  function automatic logic [63:0] ref_codeword_syndromes(ref_codeword_t word);
    /*verilator no_inline_task*/
    logic [63:0] syndromes;
    for (int j = 0; j < 8; j++) begin
      ref_gf_t root = ref_gf_alpha(j);
      ref_gf_t value = '0;
      for (int i = 39; i >= 0; i--)
        value = ref_gf_mul(value, root) ^ word[i];
      syndromes[8*j +: 8] = value;
    end
    return syndromes;
  endfunction

  function automatic ref_syndromes_t ref_syndromes(ref_burst_t burst);
    /*verilator no_inline_task*/
    return {ref_codeword_syndromes(ref_codeword(burst, 1)),
            ref_codeword_syndromes(ref_codeword(burst, 0))};
  endfunction

  function automatic logic ref_syndromes_zero(ref_syndromes_t syndromes, logic [1:0] rcode);
    /*verilator no_inline_task*/
    int checks = ref_checks(rcode);
    for (int j = 0; j < checks; j++)
      if (syndromes[8*j +: 8] != 8'h00 || syndromes[64 + 8*j +: 8] != 8'h00)
        return 1'b0;
    return 1'b1;
  endfunction

  // ENCODE AND DECODE
  // ref_fill_erasures(word, erasures, checks)    rewrite the erased positions so S_0..S_{checks-1} = 0
  // ref_decode_codeword(word, checks, erasures)  errors and erasures, 2e + f <= checks
  // ref_encode(line, meta, rcode)                burst with checks at the top r positions
  // ref_decode(burst, rcode, mark_valid, mark_device)
  // ref_read(burst, rcode, mark_valid, mark_device)  decode, then the poison comparison

  // Erasure values come from Forney's formula with the erasure locator alone.
  // The erased positions must number at most checks, and every other position
  // is taken as right.
  function automatic ref_codeword_t ref_fill_erasures(ref_codeword_t word, logic [39:0] erasures, int checks);
    /*verilator no_inline_task*/
    logic [63:0] syndromes = ref_codeword_syndromes(word);
    ref_poly_t syndrome_poly = '0;
    ref_poly_t locator = '0;
    ref_poly_t evaluator;
    ref_poly_t derivative;
    ref_codeword_t result = word;

    for (int j = 0; j < checks; j++)
      syndrome_poly[j] = syndromes[8*j +: 8];

    locator[0] = 8'h01;
    for (int i = 0; i < 40; i++)
      if (erasures[i]) begin
        ref_poly_t factor = '0;
        factor[0] = 8'h01;
        factor[1] = ref_gf_alpha(i);
        locator = ref_poly_mul(locator, factor, 17);
      end

    evaluator = ref_poly_mul(syndrome_poly, locator, checks);
    derivative = ref_poly_derivative(locator);
    for (int i = 0; i < 40; i++)
      if (erasures[i]) begin
        ref_gf_t inverse = ref_gf_alpha(-i);
        ref_gf_t value = ref_gf_mul(ref_gf_alpha(i), ref_poly_eval(evaluator, inverse));
        result[i] ^= ref_gf_mul(value, ref_gf_inv(ref_poly_eval(derivative, inverse)));
      end
    return result;
  endfunction

  // Forney syndromes remove the erasures, Berlekamp-Massey finds the error
  // locator over what is left, and Chien search over positions 0..39 must find
  // every root of the errata locator. A root outside 0..39 or a locator that
  // does not split leaves the root count short, and the word is uncorrectable.
  function automatic ref_cw_result_t ref_decode_codeword(ref_codeword_t word, int checks, logic [39:0] erasures);
    /*verilator no_inline_task*/
    ref_cw_result_t result;
    logic [63:0] syndromes = ref_codeword_syndromes(word);
    ref_poly_t syndrome_poly = '0;
    ref_poly_t erasure_locator = '0;
    ref_poly_t modified;
    ref_poly_t locator = '0;
    ref_poly_t previous = '0;
    ref_poly_t errata_locator;
    ref_poly_t evaluator;
    ref_poly_t derivative;
    ref_gf_t last_discrepancy = 8'h01;
    int erased = $countones(erasures);
    int length = 0;
    int shift = 1;
    int roots = 0;
    logic nonzero = 1'b0;

    result.failed  = 1'b0;
    result.changed = '0;
    result.word    = word;

    // syndromes
    for (int j = 0; j < checks; j++) begin
      syndrome_poly[j] = syndromes[8*j +: 8];
      if (syndromes[8*j +: 8] != 8'h00)
        nonzero = 1'b1;
    end
    if (!nonzero)
      return result;
    if (checks == 0 || erased > checks) begin
      result.failed = 1'b1;
      return result;
    end

    // erasure locator and Forney syndromes
    erasure_locator[0] = 8'h01;
    for (int i = 0; i < 40; i++)
      if (erasures[i]) begin
        ref_poly_t factor = '0;
        factor[0] = 8'h01;
        factor[1] = ref_gf_alpha(i);
        erasure_locator = ref_poly_mul(erasure_locator, factor, 17);
      end
    modified = ref_poly_mul(syndrome_poly, erasure_locator, checks);

    // Berlekamp-Massey on modified[erased .. checks-1]
    locator[0] = 8'h01;
    previous[0] = 8'h01;
    for (int k = 0; k < checks - erased; k++) begin
      ref_gf_t discrepancy = modified[erased + k];
      for (int i = 1; i <= length; i++)
        discrepancy ^= ref_gf_mul(locator[i], modified[erased + k - i]);
      if (discrepancy == 8'h00) begin
        shift++;
      end else begin
        ref_gf_t scale = ref_gf_mul(discrepancy, ref_gf_inv(last_discrepancy));
        ref_poly_t updated = locator;
        for (int i = 0; i + shift < 17; i++)
          updated[i+shift] ^= ref_gf_mul(scale, previous[i]);
        if (2 * length <= k) begin
          previous = locator;
          length = k + 1 - length;
          last_discrepancy = discrepancy;
          shift = 1;
        end else begin
          shift++;
        end
        locator = updated;
      end
    end

    errata_locator = ref_poly_mul(locator, erasure_locator, 17);
    if (2 * length + erased > checks || ref_poly_degree(errata_locator) != length + erased) begin
      result.failed = 1'b1;
      return result;
    end

    // Chien search and Forney values
    evaluator = ref_poly_mul(syndrome_poly, errata_locator, checks);
    derivative = ref_poly_derivative(errata_locator);
    for (int i = 0; i < 40; i++) begin
      ref_gf_t inverse = ref_gf_alpha(-i);
      if (ref_poly_eval(errata_locator, inverse) == 8'h00) begin
        ref_gf_t slope = ref_poly_eval(derivative, inverse);
        ref_gf_t value;
        roots++;
        if (slope == 8'h00) begin
          result.failed = 1'b1;
          result.word = word;
          return result;
        end
        value = ref_gf_mul(ref_gf_mul(ref_gf_alpha(i), ref_poly_eval(evaluator, inverse)), ref_gf_inv(slope));
        if (value != 8'h00)
          result.changed++;
        result.word[i] ^= value;
      end
    end

    // The root count and the final syndromes are checked again so that a fault
    // in the steps above can only show as uncorrectable, never as a silent
    // miscorrection.
    syndromes = ref_codeword_syndromes(result.word);
    for (int j = 0; j < checks; j++)
      if (syndromes[8*j +: 8] != 8'h00)
        roots = -1;
    if (roots != length + erased) begin
      result.failed = 1'b1;
      result.changed = '0;
      result.word = word;
    end
    return result;
  endfunction

  function automatic ref_burst_t ref_encode(ref_line_t line, ref_meta_t meta, logic [1:0] rcode);
    /*verilator no_inline_task*/
    ref_burst_t burst = ref_message(line, meta, rcode);
    int checks = ref_checks(rcode);
    logic [39:0] top = '0;
    for (int i = 40 - checks; i < 40; i++)
      top[i] = 1'b1;
    for (int c = 0; c < 2; c++)
      burst = ref_put_codeword(burst, c, ref_fill_erasures(ref_codeword(burst, c), top, checks));
    return burst;
  endfunction

  function automatic logic [39:0] ref_mark_erasures(logic mark_valid, logic [3:0] mark_device);
    /*verilator no_inline_task*/
    logic [39:0] erasures = '0;
    if (mark_valid && mark_device < 4'd10)
      erasures[4*mark_device +: 4] = 4'hF;
    return erasures;
  endfunction

  function automatic ref_read_t ref_decode(ref_burst_t burst, logic [1:0] rcode,
                                          logic mark_valid, logic [3:0] mark_device);
    /*verilator no_inline_task*/
    ref_read_t result;
    int checks = ref_checks(rcode);
    logic [39:0] erasures = ref_mark_erasures(mark_valid, mark_device);
    logic failed = (checks == 0);
    logic nonzero = 1'b0;
    ref_burst_t corrected = burst;

    result.changed = '0;
    for (int c = 0; c < 2; c++) begin
      ref_cw_result_t word = ref_decode_codeword(ref_codeword(burst, c), checks, erasures);
      failed |= word.failed;
      result.changed[c] = word.changed;
      corrected = ref_put_codeword(corrected, c, word.word);
    end
    nonzero = !ref_syndromes_zero(ref_syndromes(burst), rcode);

    if (failed) begin
      result.status = REF_STATUS_UNCORRECTABLE;
      result.changed = '0;
      corrected = burst;
    end else if (erasures != '0 && checks == 4) begin
      result.status = REF_STATUS_NO_CHECK;
    end else if (nonzero) begin
      result.status = REF_STATUS_CORRECTED;
    end else begin
      result.status = REF_STATUS_CLEAN;
    end

    result.burst = corrected;
    result.line  = ref_burst_line(corrected);
    result.meta  = ref_burst_meta(corrected, rcode);
    return result;
  endfunction

  // POISON
  // ref_poison(rcode)                                    fixed poison burst of r, zero for code 3
  // ref_poison_match(burst, rcode, mark_valid, mark_device)  at most 2 differing symbols per
  //                                                      codeword, marked device left out

  function automatic ref_burst_t ref_poison(logic [1:0] rcode);
    /*verilator no_inline_task*/
    case (rcode)
      REF_RCODE_R8: return REF_POISON_R8;
      REF_RCODE_R6: return REF_POISON_R6;
      REF_RCODE_R4: return REF_POISON_R4;
      default:      return '0;
    endcase
  endfunction

  function automatic logic ref_poison_match(ref_burst_t burst, logic [1:0] rcode,
                                            logic mark_valid, logic [3:0] mark_device);
    /*verilator no_inline_task*/
    logic [39:0] ignored = ref_mark_erasures(mark_valid, mark_device);
    if (ref_checks(rcode) == 0)
      return 1'b0;
    for (int c = 0; c < 2; c++) begin
      ref_codeword_t word = ref_codeword(burst, c);
      ref_codeword_t poison = ref_codeword(ref_poison(rcode), c);
      int differing = 0;
      for (int i = 0; i < 40; i++)
        if (!ignored[i] && word[i] != poison[i])
          differing++;
      if (differing > 2)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic ref_read_t ref_read(ref_burst_t burst, logic [1:0] rcode,
                                        logic mark_valid, logic [3:0] mark_device);
    /*verilator no_inline_task*/
    ref_read_t result = ref_decode(burst, rcode, mark_valid, mark_device);
    if (ref_poison_match(burst, rcode, mark_valid, mark_device)) begin
      result.status  = REF_STATUS_UNCORRECTABLE;
      result.changed = '0;
      result.burst   = burst;
      result.line    = ref_burst_line(burst);
      result.meta    = ref_burst_meta(burst, rcode);
    end
    return result;
  endfunction

  // ERROR INJECTION
  // ref_symbol_xor(burst, d, p, value)       symbol (d,p) ^= value
  // ref_codeword_xor(burst, c, i, value)     position i of codeword c ^= value
  // ref_device_xor(burst, d, pattern)        nibble of beat b ^= pattern[4b+3:4b]
  // ref_corrupt_device(burst, d)             every nibble of device d changed at random

  function automatic ref_burst_t ref_symbol_xor(ref_burst_t burst, int d, int p, ref_gf_t value);
    /*verilator no_inline_task*/
    ref_symbols_t symbols = ref_symbols_from_burst(burst);
    symbols[8*d+p] ^= value;
    return ref_burst_from_symbols(symbols);
  endfunction

  function automatic ref_burst_t ref_codeword_xor(ref_burst_t burst, int c, int i, ref_gf_t value);
    /*verilator no_inline_task*/
    return ref_symbol_xor(burst, i / 4, 2 * (i % 4) + c, value);
  endfunction

  function automatic ref_burst_t ref_device_xor(ref_burst_t burst, int d, logic [63:0] pattern);
    /*verilator no_inline_task*/
    ref_burst_t result = burst;
    for (int b = 0; b < 16; b++)
      result[40*b + 4*d +: 4] ^= pattern[4*b +: 4];
    return result;
  endfunction

  function automatic ref_burst_t ref_corrupt_device(ref_burst_t burst, int d);
    /*verilator no_inline_task*/
    logic [63:0] pattern;
    for (int b = 0; b < 16; b++)
      pattern[4*b +: 4] = 4'(1 + $urandom_range(14));
    return ref_device_xor(burst, d, pattern);
  endfunction

  // CAPTURE ENTRY
  // ref_capture_entry(addr, host_id, status, source, desc, mark_valid, mark_device, slot, syndromes)
  //                                          128-bit entry, S0..S3 of each codeword from syndromes

  function automatic logic [127:0] ref_capture_entry(logic [31:0] addr, logic [7:0] host_id,
                                                     logic [1:0] status, logic [1:0] source,
                                                     logic [2:0] desc, logic mark_valid,
                                                     logic [3:0] mark_device, logic [5:0] slot,
                                                     ref_syndromes_t syndromes);
    /*verilator no_inline_task*/
    ref_capture_t entry;
    entry.addr        = addr;
    entry.host_id     = host_id;
    entry.status      = status;
    entry.source      = source;
    entry.desc        = desc;
    entry.mark_valid  = mark_valid;
    entry.mark_device = mark_device;
    entry.slot        = slot;
    entry.zero        = '0;
    entry.syndromes0  = syndromes[31:0];
    entry.syndromes1  = syndromes[95:64];
    return entry;
  endfunction

endpackage
