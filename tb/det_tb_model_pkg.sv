package det_tb_model_pkg;

  typedef bit [255:0] word_t;
  typedef bit [63:0] beat_t;

  typedef struct {
    word_t      gram [8];                // G^T, one word per column of G
    word_t      vectors [12];            // y_0 .. y_11
    bit [7:0]   tag;
    bit [7:0]   exponent;
  } rb_input_t;

  typedef struct {
    word_t      seed [8];                // X0^T
    word_t      iterate [3][8];          // X1^T .. X3^T
    word_t      product [3][8];          // Q(0)^T .. Q(2)^T
    word_t      symbols [12];            // s_0 .. s_11
    int unsigned saturated;              // parts counted by SAT_COUNT
    bit         seed_saturated;
  } rb_result_t;

  // ELEMENT ACCESS

  function automatic int part_re(word_t row, int index);
    return int'($signed(row[32*index +: 16]));
  endfunction

  function automatic int part_im(word_t row, int index);
    return int'($signed(row[32*index + 16 +: 16]));
  endfunction

  function automatic word_t set_element(word_t row, int index, int re, int im);
    word_t result = row;
    result[32*index +: 16] = re[15:0];
    result[32*index + 16 +: 16] = im[15:0];
    return result;
  endfunction

  // ROUNDING

  function automatic int clamp16(longint value, inout bit saturated);
    if (value > 32767) begin
      saturated = 1'b1;
      return 32767;
    end
    if (value < -32768) begin
      saturated = 1'b1;
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int round_shift(longint sum, int shift, inout bit saturated);
    longint half = longint'(1) << (shift - 1);
    longint rounded;
    if (sum >= 0)
      rounded = (sum + half) >>> shift;
    else
      rounded = -((-sum + half) >>> shift);
    return clamp16(rounded, saturated);
  endfunction

  // ARRAY PRODUCT

  // OUT = H S for held rows H and the eight streamed rows S.
  function automatic void array_product(input word_t held [], input word_t streamed [8], input int shift,
                                        input bit two_minus, output word_t out [], output int unsigned saturated);
    out = new[held.size()];
    saturated = 0;
    foreach (held[row]) begin
      word_t result = '0;
      for (int column = 0; column < 8; column++) begin
        longint sum_re = 0;
        longint sum_im = 0;
        bit sat_re = 1'b0;
        bit sat_im = 1'b0;
        int re;
        int im;
        for (int k = 0; k < 8; k++) begin
          longint a = part_re(held[row], k);
          longint b = part_im(held[row], k);
          longint c = part_re(streamed[k], column);
          longint d = part_im(streamed[k], column);
          sum_re += a * c - b * d;
          sum_im += a * d + b * c;
        end
        re = round_shift(sum_re, shift, sat_re);
        im = round_shift(sum_im, shift, sat_im);
        if (two_minus) begin
          re = clamp16((row == column ? 32768 : 0) - longint'(re), sat_re);
          im = clamp16(-longint'(im), sat_im);
        end
        saturated += sat_re + sat_im;
        result = set_element(result, column, re, im);
      end
      out[row] = result;
    end
  endfunction

  // SEED

  function automatic int seed_value(int diagonal, inout bit saturated);
    longint magnitude;
    longint quotient;
    longint rounded;
    if (diagonal == 0) begin
      saturated = 1'b1;
      return 32767;
    end
    magnitude = diagonal < 0 ? -longint'(diagonal) : longint'(diagonal);
    quotient = (longint'(1) << 28) / magnitude;
    rounded = (quotient + 1) >>> 1;
    return clamp16(diagonal > 0 ? rounded : -rounded, saturated);
  endfunction

  // RESOURCE BLOCK

  function automatic rb_result_t compute_rb(rb_input_t rb);
    rb_result_t result;
    word_t current [8];
    word_t held [];
    word_t out [];
    int unsigned count;

    result.saturated = 0;
    result.seed_saturated = 1'b0;
    for (int i = 0; i < 8; i++) begin
      bit saturated = 1'b0;
      int x = seed_value(part_re(rb.gram[i], i), saturated);
      result.seed[i] = set_element('0, i, x, 0);
      result.seed_saturated |= saturated;
    end
    current = result.seed;

    for (int k = 0; k < 3; k++) begin
      word_t product_rows [8];
      held = new[8];
      foreach (current[i])
        held[i] = current[i];
      array_product(held, rb.gram, 13, 1'b1, out, count);
      result.saturated += count;
      foreach (product_rows[i]) begin
        product_rows[i] = out[i];
        result.product[k][i] = out[i];
      end

      held = new[8];
      foreach (product_rows[i])
        held[i] = product_rows[i];
      array_product(held, current, 14, 1'b0, out, count);
      result.saturated += count;
      foreach (current[i]) begin
        current[i] = out[i];
        result.iterate[k][i] = out[i];
      end
    end

    held = new[12];
    foreach (rb.vectors[j])
      held[j] = rb.vectors[j];
    array_product(held, current, 13, 1'b0, out, count);
    result.saturated += count;
    foreach (result.symbols[j])
      result.symbols[j] = out[j];
    return result;
  endfunction

  // FRAMES

  function automatic beat_t ingress_header(bit [7:0] tag, bit [7:0] exponent);
    return {8'hC3, 40'h0, tag, exponent};
  endfunction

  function automatic beat_t egress_header(bit [7:0] tag, bit [7:0] exponent);
    return {8'h3C, 40'h0, tag, 8'(-exponent)};
  endfunction

  function automatic beat_t word_beat(word_t word, int beat);
    return word[64*beat +: 64];
  endfunction

  function automatic void ingress_beats(rb_input_t rb, output beat_t beats [81]);
    beats[0] = ingress_header(rb.tag, rb.exponent);
    for (int i = 0; i < 32; i++)
      beats[1 + i] = word_beat(rb.gram[i / 4], i % 4);
    for (int i = 0; i < 48; i++)
      beats[33 + i] = word_beat(rb.vectors[i / 4], i % 4);
  endfunction

  function automatic void egress_beats(rb_input_t rb, rb_result_t result, output beat_t beats [49]);
    beats[0] = egress_header(rb.tag, rb.exponent);
    for (int i = 0; i < 48; i++)
      beats[1 + i] = word_beat(result.symbols[i / 4], i % 4);
  endfunction

endpackage
