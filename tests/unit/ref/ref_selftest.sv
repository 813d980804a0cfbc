module ref_selftest;

  import mdp_ref_pkg::*;

  `include "ref_vectors.svh"

  localparam int ROUND_TRIPS    = 300;
  localparam int PATTERN_TRIALS = 400;
  localparam int BEYOND_TRIALS  = 3000;
  localparam int POISON_TRIALS  = 300;

  int passed = 0;
  int failed = 0;
  int decodes = 0;

  // CHECK AND REPORT
  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // RANDOM STIMULUS
  function automatic ref_line_t random_line();
    /*verilator no_inline_task*/
    ref_line_t line;
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = $urandom;
    return line;
  endfunction

  function automatic ref_meta_t random_meta();
    /*verilator no_inline_task*/
    return {$urandom, $urandom};
  endfunction

  // A legal layout: random widths scaled into the metadata bits of r, placed in
  // random order with random gaps, and random offsets for absent fields.
  function automatic ref_desc_t random_desc(logic [1:0] rcode);
    /*verilator no_inline_task*/
    ref_desc_t desc;
    int capacity = ref_meta_bits(rcode);
    int width [3];
    int offset [3];
    int order [3] = '{0, 1, 2};
    int total;
    int slack;
    int position = 0;

    width[0] = ($urandom_range(3) == 0) ? 0 : 1 + $urandom_range(15);
    width[1] = ($urandom_range(3) == 0) ? 0 : 1 + $urandom_range(15);
    width[2] = ($urandom_range(3) == 0) ? 0 : 1 + $urandom_range(31);
    total = width[0] + width[1] + width[2];
    if (total > capacity)
      for (int f = 0; f < 3; f++)
        width[f] = width[f] * capacity / total;
    total = width[0] + width[1] + width[2];
    slack = capacity - total;

    order.shuffle();
    for (int k = 0; k < 3; k++) begin
      int gap = (slack > 0) ? $urandom_range(slack) : 0;
      position += gap;
      slack -= gap;
      offset[order[k]] = (width[order[k]] == 0) ? $urandom_range(63) : position;
      position += width[order[k]];
    end

    desc.rcode      = rcode;
    desc.tag_offset = 6'(offset[0]);
    desc.tag_width  = 5'(width[0]);
    desc.key_offset = 6'(offset[1]);
    desc.key_width  = 5'(width[1]);
    desc.dir_offset = 6'(offset[2]);
    desc.dir_width  = 6'(width[2]);
    return desc;
  endfunction

  // Distinct random positions in 0..39, none of them in the excluded set.
  function automatic logic [39:0] random_positions(int count, logic [39:0] excluded);
    /*verilator no_inline_task*/
    logic [39:0] chosen = '0;
    while ($countones(chosen) < count) begin
      int i = $urandom_range(39);
      if (!excluded[i])
        chosen[i] = 1'b1;
    end
    return chosen;
  endfunction

  function automatic ref_codeword_t damage(ref_codeword_t word, logic [39:0] positions, bit allow_zero);
    /*verilator no_inline_task*/
    ref_codeword_t result = word;
    for (int i = 0; i < 40; i++)
      if (positions[i])
        result[i] ^= allow_zero ? 8'($urandom_range(255)) : 8'(1 + $urandom_range(254));
    return result;
  endfunction

  function automatic int distance(ref_codeword_t a, ref_codeword_t b, logic [39:0] excluded);
    /*verilator no_inline_task*/
    int count = 0;
    for (int i = 0; i < 40; i++)
      if (!excluded[i] && a[i] != b[i])
        count++;
    return count;
  endfunction

  function automatic logic [39:0] device_positions(int d);
    /*verilator no_inline_task*/
    logic [39:0] positions = '0;
    positions[4*d +: 4] = 4'hF;
    return positions;
  endfunction

  // Fraction of all words within reach of some codeword once the erasures are
  // removed: sum over e <= (checks-erased)/2 of C(40-erased, e) 255^e, over 256^(checks-erased).
  function automatic real reach_fraction(int checks, int erased);
    /*verilator no_inline_task*/
    real volume = 0.0;
    real term = 1.0;
    for (int e = 0; 2 * e + erased <= checks; e++) begin
      volume += term;
      term = term * (40 - erased - e) / (e + 1) * 255.0;
    end
    return volume / (2.0 ** (8 * (checks - erased)));
  endfunction

  function automatic ref_burst_t random_codeword_burst(logic [1:0] rcode);
    /*verilator no_inline_task*/
    return ref_encode(random_line(), random_meta(), rcode);
  endfunction

  // GF(2^8)
  task automatic test_gf();
    ref_gf_t power = 8'h01;
    logic order_ok = 1'b1;
    logic inverse_ok = 1'b1;

    check(ref_gf_alpha(8) == 8'h1D, "alpha^8 = x^4+x^3+x^2+1");
    check(ref_gf_mul(8'h80, 8'h02) == 8'h1D, "0x80 * 0x02");
    check(ref_gf_alpha(255) == 8'h01 && ref_gf_alpha(-1) == 8'h8E, "alpha^255 and alpha^-1");
    check(ref_gf_pow(8'h00, 5) == 8'h00 && ref_gf_inv(8'h00) == 8'h00, "zero power and inverse");

    for (int k = 1; k < 255; k++) begin
      power = ref_gf_mul(power, 8'h02);
      if (power == 8'h01)
        order_ok = 1'b0;
    end
    check(order_ok && ref_gf_mul(power, 8'h02) == 8'h01, "alpha has order 255");

    for (int a = 1; a < 256; a++)
      if (ref_gf_mul(8'(a), ref_gf_inv(8'(a))) != 8'h01)
        inverse_ok = 1'b0;
    check(inverse_ok, "a * inv(a) = 1 for every nonzero a");

    foreach (GF_PRODUCT[k])
      check(ref_gf_mul(GF_PRODUCT[k][23:16], GF_PRODUCT[k][15:8]) == GF_PRODUCT[k][7:0],
            $sformatf("product vector %0d", k));
    foreach (GF_INVERSE[k])
      check(ref_gf_inv(GF_INVERSE[k][15:8]) == GF_INVERSE[k][7:0], $sformatf("inverse vector %0d", k));
    foreach (GF_ALPHA[k])
      check(ref_gf_alpha(int'(GF_ALPHA[k][15:8])) == GF_ALPHA[k][7:0], $sformatf("alpha vector %0d", k));
  endtask

  // MAPPING
  task automatic test_mapping();
    ref_symbols_t symbols;
    ref_burst_t burst;
    ref_line_t line;
    ref_line_t merged;
    ref_meta_t meta;
    logic ok;

    // bit positions worked out by hand from beat and DQ
    symbols = '0;
    symbols[8*3+2] = 8'h20;
    check(ref_burst_from_symbols(symbols) == (640'h1 << 213), "symbol (3,2) bit 5 at beat 5 DQ 13");
    symbols = '0;
    symbols[8*9+7] = 8'h80;
    check(ref_burst_from_symbols(symbols) == (640'h1 << 639), "symbol (9,7) bit 7 at beat 15 DQ 39");
    symbols = '0;
    symbols[8*0+4] = 8'h01;
    check(ref_burst_from_symbols(symbols) == (640'h1 << 320), "symbol (0,4) bit 0 at beat 8 DQ 0");

    burst = {random_line(), random_meta(), random_meta()};
    check(ref_burst_from_symbols(ref_symbols_from_burst(burst)) == burst, "burst to symbols and back");

    for (int b = 0; b < 64; b++)
      line[8*b +: 8] = 8'(b + 1);
    meta = 64'hF8F7_F6F5_F4F3_F2F1;
    burst = ref_message(line, meta, REF_RCODE_R4);
    ok = 1'b1;
    for (int b = 0; b < 64; b++)
      if (ref_symbol(burst, b / 8, b % 8) != 8'(b + 1))
        ok = 1'b0;
    for (int m = 0; m < 8; m++)
      if (ref_symbol(burst, 8, m) != 8'hF1 + 8'(m) || ref_symbol(burst, 9, m) != 8'h00)
        ok = 1'b0;
    check(ok, "line byte B at symbol (B/8, B mod 8), metadata byte m at (8,m)");
    check(ref_burst_line(burst) == line && ref_burst_meta(burst, REF_RCODE_R4) == meta, "line and metadata back");
    check(ref_burst_meta(ref_message(line, meta, REF_RCODE_R6), REF_RCODE_R6) == 64'h0000_0000_F4F3_F2F1 &&
          ref_burst_meta(ref_message(line, meta, REF_RCODE_R8), REF_RCODE_R8) == 64'h0,
          "metadata masked to r");

    ok = 1'b1;
    for (int d = 0; d < 10; d++)
      for (int p = 0; p < 8; p++)
        if (ref_codeword(burst, p % 2)[4*d + p/2] != ref_symbol(burst, d, p))
          ok = 1'b0;
    check(ok, "symbol (d,p) at position 4d+p/2 of codeword p mod 2");
    check(ref_codeword(burst, 1)[10] == 8'd22, "byte 21 = symbol (2,5) at codeword 1 position 10");
    check(ref_put_codeword(burst, 1, ref_codeword(burst, 1)) == burst, "codeword put back");

    symbols = '0;
    symbols[8*5+3] = 8'hFF;
    check(ref_burst_from_symbols(symbols)[639:320] == '0, "p = 3 in the first DFI cycle");
    symbols = '0;
    symbols[8*5+4] = 8'hFF;
    check(ref_burst_from_symbols(symbols)[319:0] == '0, "p = 4 in the second DFI cycle");
    check(ref_burst_from_halves(ref_dfi_half(burst, 0), ref_dfi_half(burst, 1)) == burst, "DFI halves");

    check(ref_host_beat(line, 0)[7:0] == 8'd1 && ref_host_beat(line, 0)[255:248] == 8'd32 &&
          ref_host_beat(line, 1)[7:0] == 8'd33, "host beats carry bytes 0..31 and 32..63");
    check(ref_line_from_beats(ref_host_beat(line, 0), ref_host_beat(line, 1)) == line, "host beats joined");

    merged = ref_line_merge(line, '1, 64'h8000_0000_0000_0001);
    check(merged[7:0] == 8'hFF && merged[511:504] == 8'hFF && merged[503:8] == line[503:8], "byte merge under strobes");
  endtask

  // FIXED VECTORS
  task automatic test_vectors();
    for (int k = 0; k < CODE_VECTORS; k++) begin
      ref_burst_t burst = ref_encode(CODE_LINE[k], CODE_META[k], CODE_RCODE[k]);
      check(burst == CODE_BURST[k], $sformatf("encode vector %0d", k));
      check(ref_burst_line(burst) == CODE_LINE[k] &&
            ref_burst_meta(burst, CODE_RCODE[k]) == (CODE_META[k] & ref_meta_mask(CODE_RCODE[k])),
            $sformatf("line and metadata of encode vector %0d", k));
      check(ref_syndromes(SYNDROME_BURST[k]) == SYNDROME_VALUE[k], $sformatf("syndrome vector %0d", k));
    end
    for (int r = 0; r < 3; r++)
      check(ref_poison(2'(r)) == POISON_BURST[r], $sformatf("poison burst of r code %0d", r));
  endtask

  // ROUND TRIPS
  task automatic test_round_trips();
    for (int r = 0; r < 3; r++) begin
      logic [1:0] rcode = 2'(r);
      int errors = 0;
      for (int n = 0; n < ROUND_TRIPS; n++) begin
        ref_desc_t desc = random_desc(rcode);
        ref_line_t line = random_line();
        logic [15:0] tag = 16'($urandom);
        logic [15:0] key = 16'($urandom);
        logic [31:0] dir = $urandom;
        ref_meta_t meta = ref_fields_put(random_meta() & ref_meta_mask(rcode), desc, tag, key, dir);
        ref_burst_t burst = ref_encode(line, meta, rcode);
        ref_burst_t check_mask = ~ref_message('1, '1, rcode);
        ref_read_t result;

        result = ref_decode(burst, rcode, 1'b0, 4'd0);
        decodes++;

        if (desc.rcode != rcode || ref_desc_result(desc, 1'b0) != 3'b000)
          errors++;
        if (!ref_syndromes_zero(ref_syndromes(burst), rcode))
          errors++;
        if ((burst & ~check_mask) != ref_message(line, meta, rcode))
          errors++;
        if (result.status != REF_STATUS_CLEAN || result.line != line || result.meta != meta)
          errors++;
        if (ref_tag(result.meta, desc) != (tag & 16'((1 << desc.tag_width) - 1)) ||
            ref_key(result.meta, desc) != (key & 16'((1 << desc.key_width) - 1)) ||
            ref_dir(result.meta, desc) != (desc.dir_width == 32 ? dir : dir & 32'((64'h1 << desc.dir_width) - 1)))
          errors++;
      end
      check(errors == 0, $sformatf("round trips at r = %0d (%0d bad)", ref_checks(rcode), errors));
    end
  endtask

  // CORRECTABLE PATTERNS
  // Codeword level with any erasure set, then whole lines with a marked device.
  task automatic test_correctable();
    for (int checks = 4; checks <= 8; checks += 2) begin
      int errors = 0;
      for (int n = 0; n < PATTERN_TRIALS; n++) begin
        ref_codeword_t word = ref_codeword(random_codeword_burst(2'((8 - checks) / 2)), n % 2);
        int erased = $urandom_range(checks);
        int wrong = (checks - erased) / 2;
        logic [39:0] erasures = random_positions(erased, '0);
        logic [39:0] positions = random_positions(wrong, erasures);
        ref_codeword_t received = damage(damage(word, erasures, 1), positions, 0);
        ref_cw_result_t result = ref_decode_codeword(received, checks, erasures);
        decodes++;
        if (result.failed || result.word != word || result.changed != 6'(distance(word, received, '0)))
          errors++;
      end
      check(errors == 0, $sformatf("e errors and f erasures, 2e+f = r = %0d (%0d bad)", checks, errors));
    end

    for (int r = 0; r < 3; r++) begin
      logic [1:0] rcode = 2'(r);
      int checks = ref_checks(rcode);
      int errors = 0;
      for (int n = 0; n < PATTERN_TRIALS; n++) begin
        ref_burst_t burst = random_codeword_burst(rcode);
        ref_burst_t received = burst;
        logic mark = (n % 2 == 1);
        int device = $urandom_range(9);
        int wrong = mark ? (checks - 4) / 2 : checks / 2;
        logic [1:0] expected;
        ref_read_t result;

        if (mark)
          received = ref_corrupt_device(received, device);
        for (int c = 0; c < 2; c++) begin
          logic [39:0] positions = random_positions($urandom_range(wrong), mark ? device_positions(device) : '0);
          received = ref_put_codeword(received, c, damage(ref_codeword(received, c), positions, 0));
        end
        expected = (mark && checks == 4) ? REF_STATUS_NO_CHECK :
                   (received != burst) ? REF_STATUS_CORRECTED : REF_STATUS_CLEAN;
        result = ref_read(received, rcode, mark, 4'(device));
        decodes++;
        if (result.status != expected || result.burst != burst || result.line != ref_burst_line(burst) ||
            result.meta != ref_burst_meta(burst, rcode))
          errors++;
      end
      check(errors == 0, $sformatf("lines at r = %0d with and without a marked device (%0d bad)", checks, errors));
    end
  endtask

  // MARKED DEVICE AT R = 4
  task automatic test_no_check();
    ref_burst_t burst = random_codeword_burst(REF_RCODE_R4);
    ref_read_t result;

    result = ref_read(burst, REF_RCODE_R4, 1'b1, 4'd3);
    check(result.status == REF_STATUS_NO_CHECK && result.burst == burst, "marked device, clean line, r = 4");

    result = ref_read(ref_corrupt_device(burst, 3), REF_RCODE_R4, 1'b1, 4'd3);
    check(result.status == REF_STATUS_NO_CHECK && result.burst == burst, "marked failed device, r = 4");

    // A flip on device 6 is absorbed into the erasure solution, so the data
    // comes back wrong with no error shown.
    result = ref_read(ref_symbol_xor(ref_corrupt_device(burst, 3), 6, 1, 8'h40), REF_RCODE_R4, 1'b1, 4'd3);
    check(result.status == REF_STATUS_NO_CHECK && result.burst != burst, "marked device 3, flip on device 6, r = 4");

    result = ref_read(ref_symbol_xor(ref_corrupt_device(random_codeword_burst(REF_RCODE_R6), 3), 6, 1, 8'h40),
                      REF_RCODE_R6, 1'b1, 4'd3);
    check(result.status == REF_STATUS_CORRECTED, "marked device 3, flip on device 6, r = 6");

    result = ref_read(ref_corrupt_device(random_codeword_burst(REF_RCODE_R8), 0), REF_RCODE_R8, 1'b1, 4'd0);
    check(result.status == REF_STATUS_CORRECTED, "marked failed device, r = 8");

    burst = random_codeword_burst(REF_RCODE_R8);
    result = ref_read(burst, REF_RCODE_R8, 1'b1, 4'd7);
    check(result.status == REF_STATUS_CLEAN && result.burst == burst, "marked device, clean line, r = 8");
  endtask

  // BEYOND CAPABILITY
  // An exact bounded-distance decoder either fails or returns a codeword within
  // its reach of the received word; the rate of the latter is reported.
  task automatic test_beyond();
    for (int checks = 4; checks <= 8; checks += 2) begin
      // four erasures at r = 4 leave no reach, which the marked-device tests cover
      for (int erased = 0; erased <= (checks > 4 ? 4 : 0); erased += 4) begin
        int flagged = 0;
        int miscorrected = 0;
        int wrong_reach = 0;
        int wrong = (checks - erased) / 2 + 1;
        real rate;
        real bound;
        for (int n = 0; n < BEYOND_TRIALS; n++) begin
          ref_codeword_t word = ref_codeword(random_codeword_burst(2'((8 - checks) / 2)), n % 2);
          logic [39:0] erasures = random_positions(erased, '0);
          logic [39:0] positions = random_positions(wrong, erasures);
          ref_codeword_t received = damage(damage(word, erasures, 1), positions, 0);
          ref_cw_result_t result = ref_decode_codeword(received, checks, erasures);
          decodes++;
          if (result.failed) begin
            flagged++;
          end else begin
            miscorrected++;
            if ((ref_codeword_syndromes(result.word) & ((64'h1 << (8 * checks)) - 1)) != '0 ||
                2 * distance(result.word, received, erasures) + erased > checks)
              wrong_reach++;
          end
        end
        rate = 100.0 * miscorrected / BEYOND_TRIALS;
        bound = 200.0 * reach_fraction(checks, erased);
        $display("beyond capability r = %0d, f = %0d, e = %0d: %0d of %0d flagged, %0d miscorrected (%.3f%%, bound %.3f%%)",
                 checks, erased, wrong, flagged, BEYOND_TRIALS, miscorrected, rate, bound);
        check(wrong_reach == 0, $sformatf("miscorrections within reach at r = %0d, f = %0d", checks, erased));
        check(rate <= bound, $sformatf("miscorrection rate at r = %0d, f = %0d", checks, erased));
      end
    end
  endtask

  // POISON
  task automatic test_poison();
    for (int r = 0; r < 3; r++) begin
      logic [1:0] rcode = 2'(r);
      int checks = ref_checks(rcode);
      ref_burst_t poison = ref_poison(rcode);
      ref_syndromes_t syndromes = ref_syndromes(poison);
      logic deep = 1'b1;
      int missed = 0;
      int false_hits = 0;
      int decoder_flagged = 0;
      int marked_flagged = 0;

      for (int c = 0; c < 2; c++) begin
        for (int j = 0; j < checks - 1; j++)
          if (syndromes[64*c + 8*j +: 8] != 8'h00)
            deep = 1'b0;
        if (syndromes[64*c + 8*(checks-1) +: 8] == 8'h00)
          deep = 1'b0;
      end
      check(deep, $sformatf("poison at r = %0d has S_0..S_%0d zero and S_%0d nonzero", checks, checks - 2, checks - 1));

      check(ref_decode(poison, rcode, 1'b0, 4'd0).status == REF_STATUS_UNCORRECTABLE,
            $sformatf("poison decodes uncorrectable at r = %0d", checks));
      check(ref_poison_match(poison, rcode, 1'b0, 4'd0), $sformatf("poison detected at r = %0d", checks));
      for (int d = 0; d < 10; d++) begin
        if (ref_decode(poison, rcode, 1'b1, 4'(d)).status == REF_STATUS_UNCORRECTABLE)
          marked_flagged++;
        if (ref_read(ref_corrupt_device(poison, d), rcode, 1'b1, 4'(d)).status != REF_STATUS_UNCORRECTABLE)
          missed++;
      end
      $display("poison at r = %0d with a marked device: decoder flags %0d of 10 devices", checks, marked_flagged);
      if (checks > 4)
        check(marked_flagged == 10, $sformatf("poison with any marked device decodes uncorrectable at r = %0d", checks));
      else
        check(marked_flagged == 0, "poison with a marked device decodes without check at r = 4");

      for (int n = 0; n < POISON_TRIALS; n++) begin
        logic mark = n % 3 == 0;
        int device = $urandom_range(9);
        logic [39:0] excluded = mark ? device_positions(device) : '0;
        ref_burst_t received = mark ? ref_corrupt_device(poison, device) : poison;
        ref_burst_t genuine;
        for (int c = 0; c < 2; c++) begin
          logic [39:0] positions = random_positions(1 + $urandom_range(1), excluded);
          received = ref_put_codeword(received, c, damage(ref_codeword(received, c), positions, 0));
        end
        if (!ref_poison_match(received, rcode, mark, 4'(device)) ||
            ref_read(received, rcode, mark, 4'(device)).status != REF_STATUS_UNCORRECTABLE)
          missed++;
        if (!mark && ref_decode(received, rcode, 1'b0, 4'd0).status == REF_STATUS_UNCORRECTABLE)
          decoder_flagged++;

        received = ref_put_codeword(received, n % 2,
                                    damage(ref_codeword(poison, n % 2), random_positions(3, excluded), 0));
        if (ref_poison_match(received, rcode, mark, 4'(device)))
          false_hits++;

        genuine = random_codeword_burst(rcode);
        if (ref_poison_match(genuine, rcode, 1'b0, 4'd0) || ref_poison_match(genuine, rcode, 1'b1, 4'(device)))
          false_hits++;
        decodes += 3;
      end
      $display("poison at r = %0d with 1 or 2 symbols changed per codeword: decoder alone flags %0d of %0d",
               checks, decoder_flagged, POISON_TRIALS - (POISON_TRIALS + 2) / 3);
      check(missed == 0, $sformatf("poison with up to 2 changed symbols per codeword reads uncorrectable at r = %0d", checks));
      check(false_hits == 0, $sformatf("3 changed symbols and genuine lines are not poison at r = %0d", checks));
    end
  endtask

  // DESCRIPTORS
  task automatic test_desc();
    ref_desc_t desc;
    logic ok = 1'b1;

    // rcode, tag offset/width, key offset/width, dir offset/width
    check(ref_desc_result('{2'd2, 6'd0, 5'd16, 6'd16, 5'd16, 6'd32, 6'd32}, 1'b0) == 3'b000, "full r = 4 layout");
    check(ref_desc_result('{2'd2, 6'd0, 5'd16, 6'd15, 5'd16, 6'd32, 6'd32}, 1'b0) == 3'b001, "tag and key overlap");
    check(ref_desc_result('{2'd2, 6'd20, 5'd8, 6'd0, 5'd0, 6'd8, 6'd32}, 1'b0) == 3'b001, "dir covers tag");
    check(ref_desc_result('{2'd1, 6'd32, 5'd16, 6'd0, 5'd0, 6'd0, 6'd32}, 1'b0) == 3'b010, "tag beyond 32 bits at r = 6");
    check(ref_desc_result('{2'd1, 6'd0, 5'd0, 6'd0, 5'd0, 6'd1, 6'd32}, 1'b0) == 3'b010, "dir ends at bit 33 at r = 6");
    check(ref_desc_result('{2'd1, 6'd0, 5'd16, 6'd16, 5'd16, 6'd0, 6'd0}, 1'b0) == 3'b000, "tag and key fill r = 6");
    check(ref_desc_result('{2'd0, 6'd0, 5'd1, 6'd0, 5'd0, 6'd0, 6'd0}, 1'b0) == 3'b010, "any field at r = 8");
    check(ref_desc_result('{2'd0, 6'd0, 5'd0, 6'd0, 5'd0, 6'd0, 6'd0}, 1'b0) == 3'b000, "reset descriptor");
    check(ref_desc_result('{2'd3, 6'd0, 5'd0, 6'd0, 5'd0, 6'd0, 6'd0}, 1'b0) == 3'b010, "r code 3");
    check(ref_desc_result('{2'd2, 6'd0, 5'd17, 6'd20, 5'd0, 6'd0, 6'd0}, 1'b0) == 3'b010, "tag width 17");
    check(ref_desc_result('{2'd2, 6'd0, 5'd0, 6'd0, 5'd0, 6'd0, 6'd33}, 1'b0) == 3'b010, "dir width 33");
    check(ref_desc_result('{2'd2, 6'd56, 5'd16, 6'd60, 5'd4, 6'd0, 6'd0}, 1'b0) == 3'b011, "overlap and size");
    check(ref_desc_result('{2'd2, 6'd5, 5'd0, 6'd0, 5'd16, 6'd9, 6'd0}, 1'b0) == 3'b000, "absent fields ignored");
    check(ref_desc_result('{2'd2, 6'd0, 5'd16, 6'd16, 5'd16, 6'd32, 6'd32}, 1'b1) == 3'b100, "in use");

    for (int n = 0; n < 200; n++) begin
      logic [31:0] stage0 = $urandom & 32'h001F_3F03;
      logic [31:0] stage1 = $urandom & 32'h3F3F_1F3F;
      desc = ref_desc_from_regs(stage0, stage1);
      if (ref_desc_stage0(desc) != stage0 || ref_desc_stage1(desc) != stage1)
        ok = 1'b0;
      if (ref_desc_from_regs(stage0 | 32'hFFE0_C0FC, stage1 | 32'hC0C0_E0C0) != desc)
        ok = 1'b0;
    end
    check(ok, "DESC_STAGE0/1 words to descriptor and back");
  endtask

  // FIELDS
  task automatic test_fields();
    ref_desc_t desc;
    ref_meta_t meta;
    ref_meta_t updated;
    logic ok = 1'b1;

    check(ref_field_put('0, 4, 8, 32'hABCD) == 64'h0CD0, "field put at offset 4, width 8");
    check(ref_field_get(64'hFEDC_BA98_7654_3210, 60, 4) == 32'hF, "field get at the top");
    check(ref_field_get(64'hFFFF_FFFF_FFFF_FFFF, 17, 0) == 32'h0, "absent field reads 0");
    check(ref_field_put(64'h1234, 0, 0, 32'hFFFF_FFFF) == 64'h1234, "absent field update dropped");

    for (int n = 0; n < 300; n++) begin
      logic [15:0] tag = 16'($urandom);
      logic [15:0] key = 16'($urandom);
      logic [31:0] dir = $urandom;
      ref_meta_t field_mask;
      desc = random_desc(2'd2);
      meta = random_meta();
      updated = ref_fields_put(meta, desc, tag, key, dir);
      field_mask = ref_fields_put('0, desc, '1, '1, '1);
      if ((updated & ~field_mask) != (meta & ~field_mask))
        ok = 1'b0;
      if (ref_tag(updated, desc) != (desc.tag_width == 0 ? 16'h0 : tag & 16'((1 << desc.tag_width) - 1)))
        ok = 1'b0;
      if (ref_key(updated, desc) != (desc.key_width == 0 ? 16'h0 : key & 16'((1 << desc.key_width) - 1)))
        ok = 1'b0;
      if (ref_dir(updated, desc) != 32'(dir & ((64'h1 << desc.dir_width) - 1)))
        ok = 1'b0;
      if ($countones(field_mask) != int'(desc.tag_width) + int'(desc.key_width) + int'(desc.dir_width))
        ok = 1'b0;
    end
    check(ok, "random fields inserted and extracted, other bits kept");

    // tag 0/8 and dir 8/32 at r = 4 to tag 0/4 and key 4/16 at r = 6
    meta = 64'hAAAA_0123_4567_89A5;
    updated = ref_relayout(meta, '{2'd2, 6'd0, 5'd8, 6'd0, 5'd0, 6'd8, 6'd32},
                           '{2'd1, 6'd0, 5'd4, 6'd4, 5'd16, 6'd0, 6'd0});
    check(updated == 64'h0000_0000_0000_0005, "relayout truncates the tag, zeroes the new key, loses dir");
    check(!ref_host_field_drop('{2'd1, 6'd0, 5'd4, 6'd4, 5'd16, 6'd0, 6'd0}, 16'hFFFF, 16'h1, 32'h0) &&
          ref_host_field_drop('{2'd1, 6'd0, 5'd4, 6'd4, 5'd16, 6'd0, 6'd0}, 16'h0, 16'h0, 32'h1),
          "host field drop only for a nonzero value of an absent field");
  endtask

  // CAPTURE ENTRY
  task automatic test_capture();
    ref_syndromes_t syndromes = {64'hF7F6_F5F4_F3F2_F1F0, 64'h0706_0504_0302_0100};
    check(ref_capture_entry(32'h1234_5678, 8'h9A, 2'd3, REF_SOURCE_FIELD_MERGE, 3'd5, 1'b1, 4'd9, 6'h2A, syndromes)
          == 128'hF3F2F1F0_03020100_02A9DB9A_12345678, "capture entry by hand");
    check(ref_capture_entry('0, '0, '0, '0, '0, '0, '0, '0, '1) == {32'hFFFF_FFFF, 32'hFFFF_FFFF, 64'h0},
          "capture entry takes S0..S3 only");
  endtask

  // ERROR INJECTION
  task automatic test_injection();
    ref_burst_t burst = random_codeword_burst(REF_RCODE_R4);
    logic ok = 1'b1;

    for (int d = 0; d < 10; d++) begin
      ref_burst_t difference = ref_corrupt_device(burst, d) ^ burst;
      for (int b = 0; b < 16; b++)
        if (difference[40*b + 4*d +: 4] == 4'h0)
          ok = 1'b0;
      for (int b = 0; b < 16; b++)
        difference[40*b + 4*d +: 4] = 4'h0;
      if (difference != '0)
        ok = 1'b0;
    end
    check(ok, "corrupted device changes each of its nibbles and nothing else");

    check((ref_codeword_xor(burst, 1, 37, 8'h5A) ^ burst) == ref_symbol_xor('0, 9, 3, 8'h5A),
          "codeword 1 position 37 is symbol (9,3)");
    check(ref_codeword(ref_codeword_xor(burst, 0, 12, 8'h01), 0)[12] == (ref_codeword(burst, 0)[12] ^ 8'h01),
          "codeword xor");
    check(ref_device_xor(burst, 2, 64'h1) == (burst ^ (640'h1 << 8)), "device xor beat 0");
  endtask

  initial begin
    test_gf();
    test_mapping();
    test_vectors();
    test_round_trips();
    test_correctable();
    test_no_check();
    test_beyond();
    test_poison();
    test_desc();
    test_fields();
    test_capture();
    test_injection();
    $display("%0d decodes", decodes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
