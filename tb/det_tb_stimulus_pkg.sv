package det_tb_stimulus_pkg;

  import det_tb_model_pkg::*;

  // Static methods, so that every call site shares one body.
  class rb_maker;

    static function int random_part(int limit);
      return int'($urandom_range(2 * limit)) - limit;
    endfunction

    // A Hermitian, diagonally dominant Gram matrix and random vectors.
    static function rb_input_t random_rb(bit [7:0] tag);
      rb_input_t rb;
      int re [8][8];
      int im [8][8];
      for (int i = 0; i < 8; i++) begin
        re[i][i] = int'($urandom_range(16000, 7000));
        im[i][i] = int'($urandom_range(1)) ? 0 : random_part(100);
        for (int j = i + 1; j < 8; j++) begin
          re[i][j] = random_part(1400);
          im[i][j] = random_part(1400);
          re[j][i] = re[i][j];
          im[j][i] = -im[i][j];
        end
      end
      foreach (rb.gram[i]) begin
        rb.gram[i] = '0;
        for (int k = 0; k < 8; k++)
          rb.gram[i] = set_element(rb.gram[i], k, re[k][i], im[k][i]);
      end
      foreach (rb.vectors[j]) begin
        rb.vectors[j] = '0;
        for (int k = 0; k < 8; k++)
          rb.vectors[j] = set_element(rb.vectors[j], k, random_part(14000), random_part(14000));
      end
      rb.tag = tag;
      rb.exponent = 8'(random_part(24));
      return rb;
    endfunction

    static function void set_gram(ref rb_input_t rb, input int row, input int column, input int re, input int im);
      rb.gram[column] = set_element(rb.gram[column], row, re, im);
    endfunction

    // Words with chosen parts for the arithmetic corners.
    static function rb_input_t corner_rb(int kind, bit [7:0] tag);
      rb_input_t rb = random_rb(tag);
      case (kind)
        0: begin
          // large off-diagonal parts saturate P in rounding
          for (int i = 0; i < 8; i++)
            for (int j = 0; j < 8; j++)
              if (i == j)
                set_gram(rb, i, j, 8192, 0);
              else
                set_gram(rb, i, j, random_part(32767), random_part(32767));
        end
        1: begin
          // P parts of exactly -32768, so that 2I - P saturates
          for (int i = 0; i < 8; i++)
            set_gram(rb, i, i, 8192, 0);
          set_gram(rb, 0, 1, -16384, 5);
          set_gram(rb, 2, 3, 7, -16384);
          set_gram(rb, 4, 5, -16384, -16384);
          set_gram(rb, 6, 7, 16384, 16384);
          set_gram(rb, 7, 6, -16384, 0);
        end
        2: begin
          // negative diagonals, one with a seed of exactly -32768, and the limits
          set_gram(rb, 0, 0, -9000, 0);
          set_gram(rb, 1, 1, -4096, 300);
          set_gram(rb, 2, 2, 32767, 0);
          set_gram(rb, 3, 3, -32768, 0);
          set_gram(rb, 4, 4, -16000, 0);
        end
        3: begin
          // vectors of one part 4096 make ties for every odd X3 element
          for (int j = 0; j < 12; j++) begin
            rb.vectors[j] = '0;
            rb.vectors[j] = set_element(rb.vectors[j], j % 8, j < 6 ? 4096 : -4096, 0);
            rb.vectors[j] = set_element(rb.vectors[j], (j + 3) % 8, 0, j % 2 ? 4096 : -4096);
          end
          rb.exponent = 8'd127;
        end
        4: begin
          // seed saturation: zero diagonal
          set_gram(rb, 3, 3, 0, 77);
        end
        5: begin
          set_gram(rb, 5, 5, 1, 0);
          rb.exponent = 8'h81;
        end
        6: begin
          set_gram(rb, 0, 0, -2, 0);
        end
        7: begin
          // 2^28 / 4096 rounds to 32768, which is clamped for a positive g
          set_gram(rb, 6, 6, 4096, 0);
        end
        default: ;
      endcase
      rb.tag = tag;
      return rb;
    endfunction

    static function void frame(rb_input_t rb, output beat_t beats [81]);
      ingress_beats(rb, beats);
    endfunction

    static function rb_result_t compute(rb_input_t rb);
      return compute_rb(rb);
    endfunction

  endclass

endpackage
