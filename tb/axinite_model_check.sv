// Axinite-ME model self-check

package axinite_model_check;

  timeunit 1ns;
  timeprecision 1ps;

  import axinite_model::*;
  import axinite_stimulus::*;

  // Hand-computed cases
  class model_self_check;

    static int failures;

    static function void expect_equal(string name, longint observed, longint expected);
      if (observed != expected) begin
        $display("MODEL CHECK ERROR %s: got %0d, expected %0d", name, observed, expected);
        failures++;
      end
    endfunction

    static function coding_unit single_unit(candidate cand, int window_dx, int window_dy, bit [7:0] tag);
      coding_unit unit;
      unit = new();
      unit.tag = tag;
      unit.two = 0;
      unit.window_dx = window_dx;
      unit.window_dy = window_dy;
      unit.candidate_list[0] = cand;
      unit.candidates = 1;
      unit.settings = new();
      return unit;
    endfunction

    // Filter, vector and SATD arithmetic
    static function void check_arithmetic();
      random_stream random;
      window_data window;
      int block [4][4];
      int original [4][4];
      int prediction [4][4];
      int vx;
      int vy;
      candidate cand;

      random = new(7);
      window = new();
      scene::smooth_texture(random, window, 30);

      // phase 0 copies samples at offset 2
      arithmetic::predict_subblock(window, 5, 7, 0, 0, block);
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          expect_equal($sformatf("phase 0 sample %0d %0d", r, c), block[r][c], window.sample[9 + r][7 + c]);

      // half sample on a ramp of 2 per sample gives the midpoint
      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++)
          window.sample[y][x] = 10'(2 * x);
      arithmetic::predict_subblock(window, 10, 3, 8, 0, block);
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          expect_equal("horizontal half sample", block[r][c], 2 * (10 + 2 + c) + 1);

      // mirrored phase 12 on a ramp of 16: P = 16 (px + c) + 45
      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++)
          window.sample[y][x] = 10'(16 * x);
      arithmetic::predict_subblock(window, 3, 0, 12, 0, block);
      for (int c = 0; c < 4; c++)
        expect_equal("phase 12", block[1][c], 16 * (3 + c) + 45);

      // vertical half sample
      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++)
          window.sample[y][x] = 10'(2 * y);
      arithmetic::predict_subblock(window, 0, 20, 0, 8, block);
      for (int r = 0; r < 4; r++)
        expect_equal("vertical half sample", block[r][2], 2 * (20 + 2 + r) + 1);

      // step edge: overshoot and undershoot are clipped
      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++)
          window.sample[y][x] = (x >= 20) ? 10'd1023 : 10'd0;
      arithmetic::predict_subblock(window, 15, 0, 8, 0, block);
      expect_equal("step x0 17", block[0][0], 48);
      expect_equal("step x0 18", block[0][1], 0);
      expect_equal("step x0 19", block[0][2], 512);
      expect_equal("step x0 20", block[0][3], 1023);

      // SATD
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++) begin
          original[r][c] = 100 + r * 7 + c * 3;
          prediction[r][c] = original[r][c];
        end
      expect_equal("identical SATD", arithmetic::subblock_satd(original, prediction), 0);
      prediction[1][2] = prediction[1][2] + 5;
      expect_equal("single difference 5", arithmetic::subblock_satd(original, prediction), 40);
      prediction[1][2] = original[1][2] - 7;
      expect_equal("single difference -7", arithmetic::subblock_satd(original, prediction), 56);
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          prediction[r][c] = original[r][c] - 1;
      expect_equal("uniform difference", arithmetic::subblock_satd(original, prediction), 8);

      // subblock vectors
      cand = scene::translation(0, 0);
      cand.mv[2] = 16;
      arithmetic::subblock_vector(cand, 0, 0, 1, 0, vx, vy);
      expect_equal("4-parameter vx", vx, 6);
      expect_equal("4-parameter vy", vy, 2);
      cand.six_parameter = 1;
      cand.mv[4] = 0;
      cand.mv[5] = 32;
      arithmetic::subblock_vector(cand, 0, 0, 1, 2, vx, vy);
      expect_equal("6-parameter vx", vx, 6);
      expect_equal("6-parameter vy", vy, 20);
      cand = scene::translation(-1, 0);
      arithmetic::subblock_vector(cand, 0, 0, 0, 0, vx, vy);
      expect_equal("negative vector", vx, -1);

      // rate
      expect_equal("rate 0", arithmetic::rate(0), 4);
      expect_equal("rate 1", arithmetic::rate(1), 5);
      expect_equal("rate 2", arithmetic::rate(2), 6);
      expect_equal("rate 3", arithmetic::rate(3), 6);
      expect_equal("rate 32", arithmetic::rate(32), 5);
      expect_equal("rate 35", arithmetic::rate(35), 7);
    endfunction

    // Tile layout of reference words
    static function void check_tiles();
      window_data window;
      window_data copy;
      logic [127:0] word;
      window = new();
      window.tag = 7'h2A;
      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++)
          window.sample[y][x] = 10'(7 * x + 3 * y);

      // word 37 is tile row 2, tile column 5: x 15 to 17, y 8 to 11
      word = arithmetic::reference_word(window, 37);
      expect_equal("word 37 first", word[127], 0);
      expect_equal("word 37 sample (0, 0)", word[9:0], 7 * 15 + 3 * 8);
      expect_equal("word 37 sample (0, 2)", word[29:20], 7 * 17 + 3 * 8);
      expect_equal("word 37 sample (1, 2)", word[59:50], 7 * 17 + 3 * 9);
      expect_equal("word 37 sample (3, 0)", word[99:90], 7 * 15 + 3 * 11);
      expect_equal("word 37 sample (3, 2)", word[119:110], 7 * 17 + 3 * 11);
      word = arithmetic::reference_word(window, 0);
      expect_equal("word 0 first", word[127], 1);
      expect_equal("word 0 tag", word[126:120], 7'h2A);
      expect_equal("word 0 sample (2, 1)", word[79:70], 7 * 1 + 3 * 2);
      word = arithmetic::reference_word(window, 191);
      expect_equal("word 191 sample (0, 0)", word[9:0], 7 * 45 + 3 * 44);
      expect_equal("word 191 sample (3, 2)", word[119:110], 7 * 47 + 3 * 47);
      word = arithmetic::reference_word(window, 16);
      expect_equal("word 16 sample (0, 0)", word[9:0], 7 * 0 + 3 * 4);

      // words rebuild the window
      copy = new();
      for (int n = 191; n >= 0; n--)
        copy.set_word(n, window.get_word(n));
      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++)
          if (copy.sample[y][x] != window.sample[y][x])
            expect_equal($sformatf("rebuilt sample %0d %0d", x, y), copy.sample[y][x], window.sample[y][x]);
    endfunction

    // Validity at the window edges
    static function void check_validity();
      coding_unit unit;
      unit = single_unit(scene::translation(16 * 13, 0), -16, -16, 8'h11);
      unit.settings.distance = '{0, 0, 0, 0};
      expect_equal("px 39 valid", arithmetic::hypothesis_valid(unit, 0), 1);
      unit.candidate_list[0] = scene::translation(16 * 14, 0);
      expect_equal("px 40 invalid", arithmetic::hypothesis_valid(unit, 0), 0);
      unit.candidate_list[0] = scene::translation(-16 * 14, 0);
      expect_equal("px 0 valid", arithmetic::hypothesis_valid(unit, 0), 1);
      unit.candidate_list[0] = scene::translation(-16 * 14 - 1, 0);
      expect_equal("px -1 invalid", arithmetic::hypothesis_valid(unit, 0), 0);
      unit.candidate_list[0] = scene::translation(0, 16 * 13 + 15);
      expect_equal("py 39 valid", arithmetic::hypothesis_valid(unit, 0), 1);
      unit.candidate_list[0] = scene::translation(0, 16 * 14);
      expect_equal("py 40 invalid", arithmetic::hypothesis_valid(unit, 0), 0);

      // displacement makes a far translation valid
      unit = single_unit(scene::translation(16 * 40, 0), 24, -16, 8'h12);
      expect_equal("far translation with displacement", arithmetic::hypothesis_valid(unit, 0), 1);
      unit.window_dx = 0;
      expect_equal("far translation without displacement", arithmetic::hypothesis_valid(unit, 0), 0);

      // offset distance 32 moves px from 38 to 40
      unit = single_unit(scene::translation(16 * 12, 0), -16, -16, 8'h13);
      expect_equal("offset +x inside", arithmetic::hypothesis_valid(unit, 1), 1);
      expect_equal("offset +x outside", arithmetic::hypothesis_valid(unit, 3), 0);
      expect_equal("offset -x inside", arithmetic::hypothesis_valid(unit, 7), 1);
      unit.settings.direction_enable = 8'hFE;
      expect_equal("direction disabled", arithmetic::hypothesis_valid(unit, 1), 0);
      unit.settings.direction_enable = 8'hFF;
      unit.settings.distance_enable = 4'hD;
      expect_equal("distance disabled", arithmetic::hypothesis_valid(unit, 5), 0);
      expect_equal("one candidate has 32 hypotheses", arithmetic::hypothesis_valid(unit, 32), 0);
    endfunction

    // Results, selection and ties
    static function void check_results();
      random_stream random;
      coding_unit unit;
      window_data window;
      int block [16][16];
      int offset_x;
      int offset_y;
      logic [63:0] result;

      random = new(11);
      window = new();
      scene::smooth_texture(random, window, 40);
      unit = single_unit(scene::translation(48, -32), -16, -16, 8'h21);
      unit.settings.lambda = 0;
      arithmetic::hypothesis_offset(unit, 9, offset_x, offset_y);
      void'(arithmetic::predict_motion(unit.candidate_list[0], offset_x, offset_y, -16, -16, window, block));
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++)
          unit.original[r][c] = 10'(block[r][c]);
      expect_equal("identical original SATD", arithmetic::hypothesis_satd(unit, window, 9), 0);
      result = arithmetic::evaluate(unit, window);
      expect_equal("exact match result", result, arithmetic::result_word(1, 0, 8'h21, 9, 0, 0));
      unit.settings.lambda = 10;
      result = arithmetic::evaluate(unit, window);
      expect_equal("exact match with lambda", result, arithmetic::result_word(1, 0, 8'h21, 9, 50, 0));

      // one sample off: SATD 8 times the difference
      unit.original[5][6] = unit.original[5][6] + ((unit.original[5][6] > 500) ? -3 : 3);
      expect_equal("single sample off", arithmetic::hypothesis_satd(unit, window, 9), 24);

      // ties keep the lower index
      scene::flat_window(window, 500);
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++)
          unit.original[r][c] = 10'd510;
      unit.settings.lambda = 0;
      expect_equal("flat SATD", arithmetic::hypothesis_satd(unit, window, 5), 1280);
      result = arithmetic::evaluate(unit, window);
      expect_equal("tie lambda 0", result, arithmetic::result_word(1, 0, 8'h21, 0, 1280, 1280));
      unit.settings.direction_enable = 8'hFE;
      result = arithmetic::evaluate(unit, window);
      expect_equal("tie with direction 0 off", result, arithmetic::result_word(1, 0, 8'h21, 4, 1280, 1280));
      unit.settings.direction_enable = 8'hFF;
      unit.settings.distance_enable = 4'hE;
      unit.settings.lambda = 3;
      result = arithmetic::evaluate(unit, window);
      expect_equal("tie broken by rate", result, arithmetic::result_word(1, 0, 8'h21, 1, 1295, 1280));

      // nothing valid, no window
      unit.settings.distance_enable = 4'h0;
      result = arithmetic::evaluate(unit, window);
      expect_equal("nothing valid", result, {1'b0, 1'b0, 8'h21, 6'd0, 24'hFFFFFF, 24'hFFFFFF});
      result = arithmetic::evaluate(unit, null);
      expect_equal("no window", result, {1'b0, 1'b1, 8'h21, 6'd0, 24'hFFFFFF, 24'hFFFFFF});
    endfunction

    static function void send_window(unit_model model, bit [6:0] tag, int level);
      window_data window;
      window = new();
      window.tag = tag;
      scene::flat_window(window, level);
      for (int n = 0; n < 192; n++)
        void'(model.take_reference(arithmetic::reference_word(window, n)));
    endfunction

    static function void send_rows(unit_model model, int level, int count);
      logic [159:0] row;
      for (int c = 0; c < 16; c++)
        row[10*c +: 10] = 10'(level);
      for (int r = 0; r < count; r++)
        model.take_original(row, 0);
    endfunction

    // Stream order, configuration versions and windows
    static function void check_streams();
      unit_model model;
      int mv [6];
      int distance [4];
      string note;
      bit ok;
      logic [63:0] flat;

      model = new();
      mv = '{0, 0, 0, 0, 0, 0};
      distance = '{0, 0, 0, 0};

      // configuration between the candidates applies from the next CU
      model.take_candidate(arithmetic::configuration_packet(7, 8'hFF, 4'h1, distance), 1);
      model.take_candidate(arithmetic::candidate_packet(0, 1, 8'h05, -16, -16, mv), 2);
      model.take_candidate(arithmetic::configuration_packet(99, 8'hFF, 4'h1, distance), 3);
      model.take_candidate(arithmetic::candidate_packet(0, 1, 8'h77, 3, 3, mv), 4);
      model.take_candidate(arithmetic::candidate_packet(0, 0, 8'h06, -16, -16, mv), 5);
      model.take_candidate(arithmetic::candidate_packet(0, 0, 8'h07, -16, -16, mv), 6);
      expect_equal("CU 5 lambda", model.pending[0].settings.lambda, 7);
      expect_equal("CU 5 keeps its tag", model.pending[0].tag, 8'h05);
      expect_equal("CU 5 has two candidates", model.pending[0].candidates, 2);
      expect_equal("CU 6 lambda", model.pending[1].settings.lambda, 99);
      expect_equal("configurations held", model.configurations_held(), 2);
      send_rows(model, 510, 48);

      // a stale window is dropped, a later one ends CU 5 without a window
      send_window(model, 7'h04, 500);
      ok = model.check_result({1'b0, 1'b1, 8'h05, 6'd0, 24'hFFFFFF, 24'hFFFFFF}, note);
      expect_equal("result before its window", ok, 0);
      void'(model.take_reference({1'b1, 7'h05, 120'd0}));
      send_window(model, 7'h06, 500);
      ok = model.check_result({1'b0, 1'b1, 8'h05, 6'd0, 24'hFFFFFF, 24'hFFFFFF}, note);
      expect_equal("no-window result", ok, 1);

      // CU 6 takes the kept window: flat 500 against rows of 510
      flat = arithmetic::result_word(1, 0, 8'h06, 0, 1280 + 99 * 4, 1280);
      ok = model.check_result(flat, note);
      expect_equal("kept window used", ok, 1);
      if (!ok)
        $display("MODEL CHECK note: %s", note);

      // a window that a reset may have dropped allows both outcomes
      send_window(model, 7'h07, 500);
      model.reset_reference(1);
      send_window(model, 7'h08, 500);
      ok = model.check_result({1'b0, 1'b1, 8'h07, 6'd0, 24'hFFFFFF, 24'hFFFFFF}, note);
      expect_equal("uncertain window, no-window outcome", ok, 1);
      expect_equal("rows held", model.rows_held(), 0);

      // a wrong result is refused
      model.take_candidate(arithmetic::candidate_packet(0, 0, 8'h09, -16, -16, mv), 7);
      send_rows(model, 510, 16);
      send_window(model, 7'h09, 500);
      ok = model.check_result(arithmetic::result_word(1, 0, 8'h09, 0, 1280 + 99 * 4 + 1, 1280), note);
      expect_equal("wrong result refused", ok, 0);
      expect_equal("refused result ends its CU", model.pending.size(), 0);
    endfunction

    static function int run();
      failures = 0;
      $display("MODEL CHECK arithmetic");
      check_arithmetic();
      $display("MODEL CHECK tiles");
      check_tiles();
      $display("MODEL CHECK validity");
      check_validity();
      $display("MODEL CHECK results");
      check_results();
      $display("MODEL CHECK streams");
      check_streams();
      if (failures == 0)
        $display("MODEL CHECK passed");
      return failures;
    endfunction
  endclass

endpackage
