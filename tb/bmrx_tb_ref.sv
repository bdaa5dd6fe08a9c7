package bmrx_tb_ref_pkg;

  class bmrx_tb_ref;

    // slot and settings latched at the wake
    longint       wake, start, stop;
    longint       floor_f;
    int           margin, thr_shift, quiet, settle, deadband;
    longint       target;
    bit           seed_valid;
    bit [7:0]     seed_gain, default_gain, src;
    bit [15:0]    seed_power;
    int           delay;

    // input words of timer cycles wake to stop - 1
    logic [256:0] words[];

    // results
    bit           onset, crossed;
    longint       crossing_at;
    int           quarter;
    longint       n_on, n_end, n_dec;
    int           phase;
    bit [63:0]    wb_entry;
    bit           floor_measured;
    longint       floor_new;
    logic [287:0] records[$];

    // windows in use, of lengths 16, 32, 64 and 128
    int           windows = 4;

    longint       pre[];
    bit           det[];

    function automatic longint sample(logic [256:0] word, int comp, int k);
      logic signed [7:0] a;
      if (word[256] !== 1'b1) return 0;
      a = word[64*comp + 8*k +: 8];
      return longint'(a);
    endfunction

    function automatic longint energy(longint i, int len);
      longint lo;
      if (i < 0) return 0;
      lo = i - len + 1;
      if (lo < 0) lo = 0;
      return pre[i+1] - pre[lo];
    endfunction

    function automatic longint e16(longint i);
      return energy(i, 16) - floor_f;
    endfunction

    function automatic bit half(longint i);
      return 2 * e16(i) >= e16(i + 16);
    endfunction

    function automatic bit [7:0] step_up(bit [7:0] code);
      if (code[3:0] < 15) return {code[7:4], code[3:0] + 4'd1};
      if (code[7:4] < 15) return {code[7:4] + 4'd1, 4'd8};
      return code;
    endfunction

    function automatic bit [7:0] step_down(bit [7:0] code);
      if (code[3:0] > 8) return {code[7:4], code[3:0] - 4'd1};
      if (code[7:4] > 0) return {code[7:4] - 4'd1, 4'd15};
      if (code[3:0] > 0) return {4'd0, code[3:0] - 4'd1};
      return code;
    endfunction

    function automatic logic [7:0] apply(longint a, bit [7:0] code);
      longint y;
      y = (a * longint'(code[3:0]) * (longint'(1) << code[7:4]) + 256) >>> 9;
      if (y > 127) y = 127;
      if (y < -128) y = -128;
      return y[7:0];
    endfunction

    function automatic void run();
      longint n_words, ns, r, s_d, lo, hi, c, q, o, lead;
      longint word_d, run_len, j, first, s_last, v, t8, band;
      bit [7:0] codes[$];
      bit [7:0] code;
      bit any_eval, all_present, crossing;
      bit active[], present[];
      longint thr_floor[4], thr_power, lmax;
      int lengths[4];

      for (int w = 0; w < 4; w++) lengths[w] = 16 << w;
      lmax = lengths[windows - 1];
      n_words = stop - wake;
      ns = 8 * n_words;
      r = seed_valid ? longint'(seed_power) : 0;
      records.delete();
      onset = 0;
      crossed = 0;
      floor_measured = 0;
      wb_entry = '0;

      // powers and prefix sums, with zero power after the slot for the placement
      pre = new[ns + 129];
      det = new[ns];
      active = new[n_words];
      present = new[n_words];
      pre[0] = 0;
      for (longint i = 0; i < ns + 128; i++) begin
        longint p;
        p = 0;
        if (i < ns)
          for (int comp = 0; comp < 4; comp++)
            p += sample(words[i >> 3], comp, int'(i & 7)) ** 2;
        pre[i+1] = pre[i] + p;
      end

      // detection
      for (int w = 0; w < windows; w++)
        thr_floor[w] = (floor_f << w) + (floor_f << margin);
      thr_power = (16 * r) >> thr_shift;
      s_d = -1;
      for (longint i = 0; i < ns; i++) begin
        det[i] = 0;
        for (int w = 0; w < windows; w++)
          if (energy(i, lengths[w]) > thr_floor[w] && energy(i, lengths[w]) > thr_power)
            det[i] = 1;
        if (det[i] && s_d < 0) s_d = i;
      end

      // active words have a detection, present words end above the shortest window's threshold
      for (longint n = 0; n < n_words; n++) begin
        active[n] = 0;
        for (int k = 0; k < 8; k++)
          if (det[8*n + k]) active[n] = 1;
        present[n] = energy(8*n + 7, 16) > thr_floor[0] && energy(8*n + 7, 16) > thr_power;
      end

      // noise floor at the slot start
      lead = start - wake;
      if (lead >= lmax / 8 && lead <= n_words && (s_d < 0 || s_d >= 8 * lead)) begin
        floor_measured = 1;
        floor_new = energy(8 * lead - 1, int'(lmax)) >> (windows - 1);
      end

      if (s_d < 0) return;
      onset = 1;

      // onset placement
      lo = s_d - lmax;
      if (lo < 1) lo = 1;
      hi = s_d + 16;
      if (hi > ns - 17) hi = ns - 17;
      c = s_d;
      crossing = 0;
      for (longint i = hi; i >= lo; i--)
        if (half(i) && !half(i - 1)) begin
          c = i;
          crossing = 1;
          break;
        end
      q = 0;
      if (crossing)
        for (int i = 1; i <= 3; i++)
          if (4 * (2 * e16(c) - e16(c + 16)) >= i * (2 * e16(c) - 2 * e16(c - 1))) q++;
      crossed = crossing;
      crossing_at = 8 * wake + c;
      quarter = int'(q);
      o = 4 * (8 * wake + c - 7) - q;
      if (o < 32 * wake) o = 32 * wake;
      n_on = o >> 5;
      phase = int'(o & 31);
      word_d = wake + (s_d >> 3);
      n_dec = ((8 * wake + s_d) >> 3) + 4;

      // burst end
      n_end = stop - 1;
      if (quiet > 0) begin
        run_len = 0;
        for (longint n = word_d + 1; n < stop; n++) begin
          run_len = active[n - wake] ? 0 : run_len + 1;
          if (run_len == quiet) begin
            n_end = n;
            break;
          end
        end
      end

      if (n_end < n_on) n_end = n_on;

      // gain loop
      codes.push_back(seed_valid ? seed_gain : default_gain);
      t8 = target * 8;
      band = t8 >> deadband;
      any_eval = 0;
      s_last = 0;
      for (j = 0; n_dec + 4 + 8 * j + 7 <= n_end; j++) begin
        first = n_dec + 4 + 8 * j;
        code = codes[$];
        all_present = 1;
        for (longint n = first; n < first + 8; n++)
          if (!present[n - wake]) all_present = 0;
        if (all_present) begin
          longint sum;
          sum = pre[8 * (first + 8 - wake)] - pre[8 * (first - wake)];
          v = sum * longint'(code[3:0]) * longint'(code[3:0]) * (longint'(1) << (2 * code[7:4]));
          if (v > ((t8 + band) << 18)) code = step_down(code);
          else if (v < ((t8 - band) << 18)) code = step_up(code);
          any_eval = 1;
          s_last = sum;
        end
        codes.push_back(code);
      end

      // east-port words
      for (longint n = n_on; n <= n_end; n++) begin
        longint jn, idx;
        logic [255:0] data;
        logic [287:0] rec;
        jn = (n >= n_dec + 4) ? (n - n_dec - 4) >> 3 : -1;
        idx = (jn > settle) ? jn : settle;
        if (idx >= codes.size()) idx = codes.size() - 1;
        code = codes[idx];
        for (int comp = 0; comp < 4; comp++)
          for (int k = 0; k < 8; k++)
            data[64*comp + 8*k +: 8] = apply(sample(words[n - wake], comp, k), code);
        rec = '0;
        rec[287:272] = 16'(n + delay + 7);
        rec[271:264] = src;
        rec[263:259] = 5'(phase);
        rec[258] = (n == n_on);
        rec[257] = (n == n_end);
        rec[256] = 1'b1;
        rec[255:0] = data;
        records.push_back(rec);
      end

      // write-back
      begin
        longint jn, idx, power;
        jn = (n_end >= n_dec + 4) ? (n_end - n_dec - 4) >> 3 : -1;
        idx = jn + 1;
        if (idx >= codes.size()) idx = codes.size() - 1;
        power = any_eval ? s_last >> 6 : r;
        if (power > 65535) power = 65535;
        wb_entry[7:0] = codes[idx];
        wb_entry[23:8] = 16'(power);
        wb_entry[28:24] = 5'(phase);
        wb_entry[32] = 1'b1;
      end
    endfunction

  endclass

endpackage
