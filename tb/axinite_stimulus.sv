// Axinite-ME bench stimulus

package axinite_stimulus;

  timeunit 1ns;
  timeprecision 1ps;

  import axinite_model::*;

  // Random numbers, the same in every simulator
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % n);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // One CU as the bench sends it
  class cu_plan;
    bit [7:0] tag;
    bit two;
    int window_dx;
    int window_dy;
    candidate candidate_list [2];
    window_data window;
    bit [9:0] original [16][16];
    logic [127:0] leading [$];
    logic [127:0] between [$];

    function logic [127:0] candidate_beat(int c);
      return arithmetic::candidate_packet(candidate_list[c].six_parameter, two, tag, window_dx,
                                          window_dy, candidate_list[c].mv);
    endfunction

    function logic [159:0] original_row(int r);
      logic [159:0] row;
      for (int c = 0; c < 16; c++)
        row[10*c +: 10] = original[r][c];
      return row;
    endfunction
  endclass

  // Scenes and packets
  class scene;

    static function int clip_sample(int value);
      if (value < 0)
        return 0;
      if (value > 1023)
        return 1023;
      return value;
    endfunction

    static function int clip_displacement(int value);
      if (value < -128)
        return -128;
      if (value > 127)
        return 127;
      return value;
    endfunction

    // Smooth random picture with some fine detail
    static function void smooth_texture(random_stream random, window_data window, int detail);
      int grid [7][7];
      int low;
      int high;
      low = random.between(0, 400);
      high = random.between(low + 100, 1023);
      for (int gy = 0; gy < 7; gy++)
        for (int gx = 0; gx < 7; gx++)
          grid[gy][gx] = random.between(low, high);
      for (int y = 0; y < WINDOW_SIZE; y++) begin
        for (int x = 0; x < WINDOW_SIZE; x++) begin
          int gx;
          int gy;
          int fx;
          int fy;
          int top;
          int bottom;
          int value;
          gx = x / 8;
          gy = y / 8;
          fx = x % 8;
          fy = y % 8;
          top = grid[gy][gx] * (8 - fx) + grid[gy][gx + 1] * fx;
          bottom = grid[gy + 1][gx] * (8 - fx) + grid[gy + 1][gx + 1] * fx;
          value = (top * (8 - fy) + bottom * fy) / 64;
          if (detail > 0)
            value += random.between(-detail, detail);
          window.sample[y][x] = 10'(clip_sample(value));
        end
      end
    endfunction

    static function void flat_window(window_data window, int level);
      for (int y = 0; y < WINDOW_SIZE; y++)
        for (int x = 0; x < WINDOW_SIZE; x++)
          window.sample[y][x] = 10'(level);
    endfunction

    static function candidate translation(int mvx, int mvy);
      candidate cand;
      cand = new();
      cand.six_parameter = 0;
      cand.mv[0] = mvx;
      cand.mv[1] = mvy;
      cand.mv[2] = mvx;
      cand.mv[3] = mvy;
      cand.mv[4] = mvx;
      cand.mv[5] = mvy;
      return cand;
    endfunction

    // Affine candidate around a translation
    static function candidate affine_near(random_stream random, int mvx, int mvy, int spread);
      candidate cand;
      cand = new();
      cand.six_parameter = random.percent(40);
      cand.mv[0] = mvx;
      cand.mv[1] = mvy;
      cand.mv[2] = mvx + random.between(-spread, spread);
      cand.mv[3] = mvy + random.between(-spread, spread);
      cand.mv[4] = mvx + random.between(-spread, spread);
      cand.mv[5] = mvy + random.between(-spread, spread);
      return cand;
    endfunction

    // Original block from a motion of the window, with noise
    static function void motion_original(random_stream random, cu_plan plan, candidate cand,
                                         int offset_x, int offset_y, int noise);
      int block [16][16];
      bit in_window;
      in_window = arithmetic::predict_motion(cand, offset_x, offset_y, plan.window_dx, plan.window_dy,
                                             plan.window, block);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) begin
          int value;
          if (in_window)
            value = block[r][c];
          else
            value = random.between(0, 1023);
          if (noise > 0)
            value += random.between(-noise, noise);
          plan.original[r][c] = 10'(clip_sample(value));
        end
      end
    endfunction

    // Ordinary CU: window near the CU, candidates mostly inside the window
    static function cu_plan natural_plan(random_stream random, bit [7:0] tag, bit two, int shift_limit,
                                         int noise, int displacement);
      cu_plan plan;
      int base_x;
      int base_y;
      int shift_x;
      int shift_y;
      int source;
      // Draw one number a statement, so that every simulator draws them in the same order
      plan = new();
      plan.tag = tag;
      plan.two = two;
      plan.window_dx = clip_displacement(-16 + random.between(-displacement, displacement));
      plan.window_dy = clip_displacement(-16 + random.between(-displacement, displacement));
      plan.window = new();
      plan.window.tag = tag[6:0];
      smooth_texture(random, plan.window, random.between(0, 24));
      base_x = 16 * (plan.window_dx + 16 + random.between(-shift_limit, shift_limit));
      base_x += random.below(16);
      base_y = 16 * (plan.window_dy + 16 + random.between(-shift_limit, shift_limit));
      base_y += random.below(16);
      plan.candidate_list[0] = affine_near(random, base_x, base_y, 12);
      shift_x = random.between(-40, 40);
      shift_y = random.between(-40, 40);
      plan.candidate_list[1] = affine_near(random, base_x + shift_x, base_y + shift_y, 12);
      source = random.below(two ? 2 : 1);
      shift_x = random.between(-40, 40);
      shift_y = random.between(-40, 40);
      motion_original(random, plan, plan.candidate_list[source], shift_x, shift_y, noise);
      return plan;
    endfunction

    // Model view of a plan under a configuration
    static function coding_unit plan_unit(cu_plan plan, configuration settings);
      coding_unit unit;
      unit = new();
      unit.tag = plan.tag;
      unit.two = plan.two;
      unit.window_dx = plan.window_dx;
      unit.window_dy = plan.window_dy;
      unit.candidate_list[0] = plan.candidate_list[0];
      unit.candidate_list[1] = plan.candidate_list[plan.two ? 1 : 0];
      unit.candidates = plan.two ? 2 : 1;
      unit.settings = settings;
      unit.original = plan.original;
      return unit;
    endfunction

    // Original block equal to one hypothesis's prediction
    static function bit hypothesis_original(cu_plan plan, configuration settings, int h, int noise,
                                            random_stream random);
      coding_unit unit;
      int offset_x;
      int offset_y;
      int block [16][16];
      bit in_window;
      unit = plan_unit(plan, settings);
      arithmetic::hypothesis_offset(unit, h, offset_x, offset_y);
      in_window = arithmetic::predict_motion(plan.candidate_list[h / 32], offset_x, offset_y, plan.window_dx,
                                             plan.window_dy, plan.window, block);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) begin
          int value;
          value = block[r][c];
          if (noise > 0)
            value += random.between(-noise, noise);
          plan.original[r][c] = 10'(clip_sample(value));
        end
      end
      return in_window;
    endfunction

    // Subblock (raster order) at which a hypothesis's partial SATD first reaches the best cost
    // of the earlier rounds, or 16 when it never does
    static function int crossing_subblock(coding_unit unit, window_data window, int h);
      int satd [16];
      int best;
      int partial;
      bit found;
      found = 0;
      best = 0;
      for (int e = 0; e < 4 * (h / 4); e++) begin
        if (arithmetic::hypothesis_valid(unit, e)) begin
          int cost;
          cost = arithmetic::hypothesis_satd(unit, window, e) + unit.settings.lambda * arithmetic::rate(e);
          if (!found || cost < best)
            best = cost;
          found = 1;
        end
      end
      if (!found || !arithmetic::hypothesis_valid(unit, h))
        return 16;
      arithmetic::hypothesis_subblocks(unit, window, h, satd);
      partial = 0;
      for (int s = 0; s < 16; s++) begin
        partial += satd[s];
        if (partial >= best)
          return s;
      end
      return 16;
    endfunction

    // Flat window with a textured corner, so that hypotheses differ only in their last
    // subblocks and the one before the winner in its lane stops on the wanted subblock.
    // A wanted winner below 4 leaves the winner to chance.
    // A wanted row offset of 0 to 3 moves the candidate so that the winner's patches start
    // at that offset in their tile rows.
    static function cu_plan abort_plan(random_stream random, bit [7:0] tag, int wanted_crossing,
                                       configuration settings, int wanted_winner, int wanted_row,
                                       output int winner);
      cu_plan plan;
      coding_unit unit;
      logic [63:0] result;
      for (int attempt = 0; attempt < 400; attempt++) begin
        int corner_x;
        int corner_y;
        int shift_x;
        int shift_y;
        int level;
        int amplitude;
        plan = new();
        plan.tag = tag;
        plan.two = 0;
        plan.window_dx = -16;
        plan.window_dy = -16;
        plan.window = new();
        plan.window.tag = tag[6:0];
        corner_x = random.between(22, 32);
        corner_y = random.between(26, 34);
        level = random.between(200, 800);
        amplitude = random.between(32, 512);
        smooth_texture(random, plan.window, random.between(0, 8));
        for (int y = 0; y < WINDOW_SIZE; y++)
          for (int x = 0; x < WINDOW_SIZE; x++)
            if (x < corner_x || y < corner_y)
              plan.window.sample[y][x] = 10'(level);
            else
              plan.window.sample[y][x] = 10'(clip_sample(level + (int'(plan.window.sample[y][x]) - 512) * amplitude / 256));
        shift_x = random.between(-1, 1);
        shift_y = random.between(-1, 1);
        plan.candidate_list[0] = translation(16 * shift_x, 16 * shift_y);
        plan.candidate_list[1] = plan.candidate_list[0];
        for (int k = 0; k < 4; k++)
          if (random.percent(70))
            settings.distance[k] = 16 * random.between(1, 4);
          else
            settings.distance[k] = random.between(4, 64);
        winner = random.between(4, 31);
        if (wanted_winner >= 4)
          winner = wanted_winner;
        if (wanted_row >= 0) begin
          int offset_x;
          int offset_y;
          unit = plan_unit(plan, settings);
          arithmetic::hypothesis_offset(unit, winner, offset_x, offset_y);
          shift_y = -2;
          while (((14 + shift_y + (offset_y >>> 4)) & 3) != wanted_row)
            shift_y++;
          plan.candidate_list[0] = translation(16 * shift_x, 16 * shift_y);
          plan.candidate_list[1] = plan.candidate_list[0];
        end
        if (!hypothesis_original(plan, settings, winner, 0, random))
          continue;
        unit = plan_unit(plan, settings);
        result = arithmetic::evaluate(unit, plan.window);
        if (result[53:48] != winner[5:0] || !result[63])
          continue;
        if (crossing_subblock(unit, plan.window, winner - 4) == wanted_crossing)
          return plan;
      end
      return null;
    endfunction

    // Candidate with large control-point differences around a translation
    static function candidate spread_candidate(bit six_parameter, int mvx, int mvy, int ax, int ay, int bx,
                                               int by);
      candidate cand;
      cand = new();
      cand.six_parameter = six_parameter;
      cand.mv[0] = mvx;
      cand.mv[1] = mvy;
      cand.mv[2] = mvx + ax;
      cand.mv[3] = mvy + ay;
      cand.mv[4] = mvx + bx;
      cand.mv[5] = mvy + by;
      return cand;
    endfunction

    // Least and greatest patch origins of a candidate over its 16 subblocks, without offset
    static function void patch_extremes(candidate cand, int window_dx, int window_dy, output int low_x,
                                        output int high_x, output int low_y, output int high_y);
      int px;
      int py;
      int fx;
      int fy;
      low_x = 1 << 30;
      high_x = -(1 << 30);
      low_y = 1 << 30;
      high_y = -(1 << 30);
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          void'(arithmetic::subblock_patch(cand, 0, 0, window_dx, window_dy, i, j, px, py, fx, fy));
          if (px < low_x)
            low_x = px;
          if (px > high_x)
            high_x = px;
          if (py < low_y)
            low_y = py;
          if (py > high_y)
            high_y = py;
        end
      end
    endfunction

    // Move a candidate by whole samples so that one extreme of its patch origins lands on a
    // window position. Place codes: 0 least origin at 0, 1 greatest at 39, 2 least at -1,
    // 3 greatest at 40, 4 centred.
    static function void place_extreme(candidate cand, int window_dx, int window_dy, int place_x, int place_y);
      int low_x;
      int high_x;
      int low_y;
      int high_y;
      int shift_x;
      int shift_y;
      patch_extremes(cand, window_dx, window_dy, low_x, high_x, low_y, high_y);
      case (place_x)
        0: shift_x = -low_x;
        1: shift_x = PATCH_LIMIT - high_x;
        2: shift_x = -1 - low_x;
        3: shift_x = PATCH_LIMIT + 1 - high_x;
        default: shift_x = (PATCH_LIMIT - high_x - low_x) / 2;
      endcase
      case (place_y)
        0: shift_y = -low_y;
        1: shift_y = PATCH_LIMIT - high_y;
        2: shift_y = -1 - low_y;
        3: shift_y = PATCH_LIMIT + 1 - high_y;
        default: shift_y = (PATCH_LIMIT - high_y - low_y) / 2;
      endcase
      for (int m = 0; m < 6; m += 2) begin
        cand.mv[m] += 16 * shift_x;
        cand.mv[m + 1] += 16 * shift_y;
      end
    endfunction

    // Subblocks of a hypothesis whose patch leaves the window, as a mask in raster order
    static function bit [15:0] outside_mask(coding_unit unit, int h);
      bit [15:0] mask;
      int offset_x;
      int offset_y;
      int px;
      int py;
      int fx;
      int fy;
      mask = '0;
      arithmetic::hypothesis_offset(unit, h, offset_x, offset_y);
      for (int j = 0; j < 4; j++)
        for (int i = 0; i < 4; i++)
          if (!arithmetic::subblock_patch(unit.candidate_list[h / 32], offset_x, offset_y, unit.window_dx,
                                          unit.window_dy, i, j, px, py, fx, fy))
            mask[4 * j + i] = 1'b1;
      return mask;
    endfunction

    // Translation whose subblock (0, 0) has its patch at (px, py) with phases (fx, fy)
    static function candidate translation_at(int window_dx, int window_dy, int px, int py, int fx, int fy);
      return translation(16 * (px + 2 + window_dx) + fx, 16 * (py + 2 + window_dy) + fy);
    endfunction

    // Candidate of the 6-parameter model whose patch origins change by the given whole samples
    // per subblock step in i and j, on both axes
    static function candidate sloped_candidate(random_stream random, int slope_xi, int slope_xj, int slope_yi,
                                               int slope_yj);
      candidate cand;
      cand = new();
      cand.six_parameter = 1;
      cand.mv[0] = random.below(16);
      cand.mv[1] = random.below(16);
      cand.mv[2] = cand.mv[0] + 64 * (slope_xi - 4);
      cand.mv[3] = cand.mv[1] + 64 * slope_yi;
      cand.mv[4] = cand.mv[0] + 64 * slope_xj;
      cand.mv[5] = cand.mv[1] + 64 * (slope_yj - 4);
      return cand;
    endfunction

    // Random configuration packet
    static function logic [127:0] random_configuration(random_stream random, bit wide);
      int lambda;
      int distance [4];
      bit [7:0] direction_enable;
      bit [3:0] distance_enable;
      case (random.below(4))
        0: lambda = 0;
        1: lambda = random.between(1, 40);
        2: lambda = random.between(40, 600);
        default: lambda = random.between(0, 4095);
      endcase
      for (int k = 0; k < 4; k++)
        if (random.percent(15) && wide)
          distance[k] = random.between(0, 1023);
        else
          distance[k] = random.between(0, 48);
      direction_enable = 8'hFF;
      if (random.percent(25))
        direction_enable = 8'(random.next());
      distance_enable = 4'hF;
      if (random.percent(25))
        distance_enable = 4'(random.next());
      return arithmetic::configuration_packet(lambda, direction_enable, distance_enable, distance);
    endfunction

    // Noise for unused data bits
    static function logic [127:0] noise_word(random_stream random);
      logic [127:0] word;
      for (int k = 0; k < 4; k++)
        word[32*k +: 32] = random.next();
      return word;
    endfunction

    // Reserved bits of a candidate stream beat filled with noise
    static function logic [127:0] scramble_reserved(random_stream random, logic [127:0] beat);
      logic [127:0] noise;
      noise = noise_word(random);
      if (beat[127]) begin
        beat[126:124] = noise[126:124];
        beat[99:64] = noise[99:64];
        for (int k = 0; k < 4; k++)
          beat[16*k + 10 +: 6] = noise[16*k + 10 +: 6];
      end else begin
        beat[124] = noise[124];
        beat[99:96] = noise[99:96];
      end
      return beat;
    endfunction
  endclass

endpackage
