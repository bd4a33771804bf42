// Axinite-ME reference model

package axinite_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW_SIZE = 48;
  localparam int PATCH_LIMIT = 39;
  localparam logic [23:0] COST_ALL_ONES = 24'hFFFFFF;

  // Configuration
  class configuration;
    int lambda;
    bit [7:0] direction_enable;
    bit [3:0] distance_enable;
    int distance [4];
    int version;

    function new();
      set_default();
    endfunction

    function void set_default();
      lambda = 0;
      direction_enable = 8'hFF;
      distance_enable = 4'hF;
      distance[0] = 4;
      distance[1] = 8;
      distance[2] = 16;
      distance[3] = 32;
      version = 0;
    endfunction

    function void load(logic [127:0] packet);
      lambda = int'(packet[123:112]);
      direction_enable = packet[111:104];
      distance_enable = packet[103:100];
      for (int k = 0; k < 4; k++)
        distance[k] = int'(packet[16*k +: 10]);
    endfunction

    function configuration copy();
      configuration other;
      other = new();
      other.lambda = lambda;
      other.direction_enable = direction_enable;
      other.distance_enable = distance_enable;
      other.distance = distance;
      other.version = version;
      return other;
    endfunction
  endclass

  // Candidate
  class candidate;
    bit six_parameter;
    int mv [6];

    function void load(logic [127:0] packet);
      six_parameter = packet[126];
      for (int m = 0; m < 6; m++)
        mv[m] = int'($signed(packet[95 - 16*m -: 16]));
    endfunction
  endclass

  // Window of 48x48 samples
  class window_data;
    bit [6:0] tag;
    bit [9:0] sample [WINDOW_SIZE][WINDOW_SIZE];
    bit uncertain;
    int index;

    // Word n is tile column n mod 16 of tile row n / 16, 3 columns by 4 rows
    function void set_word(int n, logic [119:0] samples);
      int y;
      int x;
      y = 4 * (n / 16);
      x = 3 * (n % 16);
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 3; k++)
          sample[y + r][x + k] = samples[10*(3*r + k) +: 10];
    endfunction

    function logic [119:0] get_word(int n);
      logic [119:0] samples;
      int y;
      int x;
      y = 4 * (n / 16);
      x = 3 * (n % 16);
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 3; k++)
          samples[10*(3*r + k) +: 10] = sample[y + r][x + k];
      return samples;
    endfunction
  endclass

  // Coding unit with its inputs
  class coding_unit;
    bit [7:0] tag;
    bit two;
    int window_dx;
    int window_dy;
    int candidates;
    candidate candidate_list [2];
    configuration settings;
    int ordinal;
    bit [9:0] original [16][16];
    longint candidate_edge;
    longint last_input_edge;
    logic [63:0] result_cache [int];

    function int hypotheses();
      return two ? 64 : 32;
    endfunction

    function int rounds();
      return two ? 16 : 8;
    endfunction
  endclass

  // Formats and arithmetic of the interface
  class arithmetic;

    // Stream formats
    static function logic [127:0] candidate_packet(bit six_parameter, bit two, bit [7:0] tag,
                                                      int window_dx, int window_dy, int mv [6]);
      logic [127:0] packet;
      packet = '0;
      packet[127] = 1'b0;
      packet[126] = six_parameter;
      packet[125] = two;
      packet[123:116] = tag;
      packet[115:108] = window_dx[7:0];
      packet[107:100] = window_dy[7:0];
      for (int m = 0; m < 6; m++)
        packet[95 - 16*m -: 16] = mv[m][15:0];
      return packet;
    endfunction

    static function logic [127:0] configuration_packet(int lambda, bit [7:0] direction_enable,
                                                          bit [3:0] distance_enable, int distance [4]);
      logic [127:0] packet;
      packet = '0;
      packet[127] = 1'b1;
      packet[123:112] = lambda[11:0];
      packet[111:104] = direction_enable;
      packet[103:100] = distance_enable;
      for (int k = 0; k < 4; k++)
        packet[16*k +: 10] = distance[k][9:0];
      return packet;
    endfunction

    static function logic [127:0] reference_word(window_data window, int n);
      logic [127:0] word;
      word = '0;
      word[127] = (n == 0);
      word[126:120] = window.tag;
      word[119:0] = window.get_word(n);
      return word;
    endfunction

    static function logic [63:0] result_word(bit valid, bit no_window, bit [7:0] tag, int hypothesis,
                                                int cost, int satd);
      logic [63:0] word;
      word[63] = valid;
      word[62] = no_window;
      word[61:54] = tag;
      word[53:48] = hypothesis[5:0];
      word[47:24] = cost[23:0];
      word[23:0] = satd[23:0];
      return word;
    endfunction

    // Filter taps
    static function void filter_taps(int phase, output int taps [6]);
      int base [6];
      int p;
      p = (phase > 8) ? 16 - phase : phase;
      case (p)
        0: base = '{0, 0, 64, 0, 0, 0};
        1: base = '{1, -3, 63, 4, -2, 1};
        2: base = '{1, -5, 62, 8, -3, 1};
        3: base = '{2, -8, 60, 13, -4, 1};
        4: base = '{3, -10, 58, 17, -5, 1};
        5: base = '{3, -11, 52, 26, -8, 2};
        6: base = '{2, -9, 47, 31, -10, 3};
        7: base = '{3, -11, 45, 34, -10, 3};
        default: base = '{3, -11, 40, 40, -11, 3};
      endcase
      for (int t = 0; t < 6; t++)
        taps[t] = (phase > 8) ? base[5 - t] : base[t];
    endfunction

    // Direction unit vectors
    static function int direction_x(int d);
      case (d)
        0, 4, 5: return 1;
        1, 6, 7: return -1;
        default: return 0;
      endcase
    endfunction

    static function int direction_y(int d);
      case (d)
        2, 4, 6: return 1;
        3, 5, 7: return -1;
        default: return 0;
      endcase
    endfunction

    static function int rate(int h);
      int c;
      int k;
      c = h / 32;
      k = h % 4;
      return c + 3 + ((k + 1 < 3) ? k + 1 : 3);
    endfunction

    // Subblock vector of a candidate with an offset
    static function void subblock_vector(candidate cand, int offset_x, int offset_y, int i, int j,
                                            output int vx, output int vy);
      int mv0x;
      int mv0y;
      int mv1x;
      int mv1y;
      int mv2x;
      int mv2y;
      int ax;
      int ay;
      int bx;
      int by;
      int x;
      int y;
      mv0x = cand.mv[0] + offset_x;
      mv0y = cand.mv[1] + offset_y;
      mv1x = cand.mv[2] + offset_x;
      mv1y = cand.mv[3] + offset_y;
      mv2x = cand.mv[4] + offset_x;
      mv2y = cand.mv[5] + offset_y;
      ax = mv1x - mv0x;
      ay = mv1y - mv0y;
      if (cand.six_parameter) begin
        bx = mv2x - mv0x;
        by = mv2y - mv0y;
      end else begin
        bx = -ay;
        by = ax;
      end
      x = 4 * i + 2;
      y = 4 * j + 2;
      vx = (16 * mv0x + ax * x + bx * y + 8) >>> 4;
      vy = (16 * mv0y + ay * x + by * y + 8) >>> 4;
    endfunction

    // Patch origin and phase of one subblock
    static function bit subblock_patch(candidate cand, int offset_x, int offset_y, int window_dx,
                                          int window_dy, int i, int j, output int px, output int py,
                                          output int fx, output int fy);
      int vx;
      int vy;
      subblock_vector(cand, offset_x, offset_y, i, j, vx, vy);
      px = 4 * i + (vx >>> 4) - 2 - window_dx;
      py = 4 * j + (vy >>> 4) - 2 - window_dy;
      fx = vx & 15;
      fy = vy & 15;
      return (px >= 0) && (px <= PATCH_LIMIT) && (py >= 0) && (py <= PATCH_LIMIT);
    endfunction

    // Interpolate one 4x4 subblock
    static function void predict_subblock(window_data window, int px, int py, int fx, int fy,
                                             output int block [4][4]);
      int taps_x [6];
      int taps_y [6];
      int horizontal [9][4];
      int sum;
      int vertical;
      int value;
      filter_taps(fx, taps_x);
      filter_taps(fy, taps_y);
      for (int r = 0; r < 9; r++) begin
        for (int c = 0; c < 4; c++) begin
          sum = 0;
          for (int t = 0; t < 6; t++)
            sum += taps_x[t] * int'(window.sample[py + r][px + c + t]);
          horizontal[r][c] = sum >>> 2;
        end
      end
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          sum = 0;
          for (int t = 0; t < 6; t++)
            sum += taps_y[t] * horizontal[r + t][c];
          vertical = sum >>> 6;
          value = (vertical + 8) >>> 4;
          if (value < 0)
            value = 0;
          if (value > 1023)
            value = 1023;
          block[r][c] = value;
        end
      end
    endfunction

    // Hadamard SATD of one subblock
    static function int subblock_satd(int original [4][4], int prediction [4][4]);
      int difference [4][4];
      int partial [4][4];
      int total;
      int sign [4][4];
      sign = '{'{1, 1, 1, 1}, '{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          difference[r][c] = original[r][c] - prediction[r][c];
      for (int a = 0; a < 4; a++) begin
        for (int c = 0; c < 4; c++) begin
          partial[a][c] = 0;
          for (int r = 0; r < 4; r++)
            partial[a][c] += sign[a][r] * difference[r][c];
        end
      end
      total = 0;
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          int value;
          value = 0;
          for (int c = 0; c < 4; c++)
            value += partial[a][c] * sign[c][b];
          total += (value < 0) ? -value : value;
        end
      end
      return (total + 1) >>> 1;
    endfunction

    // Prediction of the whole CU for a candidate and offset
    static function bit predict_motion(candidate cand, int offset_x, int offset_y, int window_dx,
                                          int window_dy, window_data window, output int block [16][16]);
      int px;
      int py;
      int fx;
      int fy;
      int sub [4][4];
      bit in_window;
      in_window = 1;
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          if (!subblock_patch(cand, offset_x, offset_y, window_dx, window_dy, i, j, px, py, fx, fy)) begin
            in_window = 0;
            for (int r = 0; r < 4; r++)
              for (int c = 0; c < 4; c++)
                block[4*j + r][4*i + c] = 0;
          end else begin
            predict_subblock(window, px, py, fx, fy, sub);
            for (int r = 0; r < 4; r++)
              for (int c = 0; c < 4; c++)
                block[4*j + r][4*i + c] = sub[r][c];
          end
        end
      end
      return in_window;
    endfunction

    // Hypothesis offset
    static function void hypothesis_offset(coding_unit unit, int h, output int offset_x, output int offset_y);
      int d;
      int k;
      d = (h / 4) % 8;
      k = h % 4;
      offset_x = direction_x(d) * unit.settings.distance[k];
      offset_y = direction_y(d) * unit.settings.distance[k];
    endfunction

    // Validity of a hypothesis
    static function bit hypothesis_valid(coding_unit unit, int h);
      int c;
      int d;
      int k;
      int offset_x;
      int offset_y;
      int px;
      int py;
      int fx;
      int fy;
      c = h / 32;
      d = (h / 4) % 8;
      k = h % 4;
      if (h >= unit.hypotheses())
        return 0;
      if (!unit.settings.direction_enable[d] || !unit.settings.distance_enable[k])
        return 0;
      hypothesis_offset(unit, h, offset_x, offset_y);
      for (int j = 0; j < 4; j++)
        for (int i = 0; i < 4; i++)
          if (!subblock_patch(unit.candidate_list[c], offset_x, offset_y, unit.window_dx, unit.window_dy,
                              i, j, px, py, fx, fy))
            return 0;
      return 1;
    endfunction

    // SATD of each subblock of a hypothesis, in raster order
    static function void hypothesis_subblocks(coding_unit unit, window_data window, int h,
                                                 output int satd [16]);
      int offset_x;
      int offset_y;
      int px;
      int py;
      int fx;
      int fy;
      int sub [4][4];
      int source [4][4];
      bit in_window;
      hypothesis_offset(unit, h, offset_x, offset_y);
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          in_window = subblock_patch(unit.candidate_list[h / 32], offset_x, offset_y, unit.window_dx,
                                  unit.window_dy, i, j, px, py, fx, fy);
          if (!in_window) begin
            satd[4*j + i] = -1;
          end else begin
            predict_subblock(window, px, py, fx, fy, sub);
            for (int r = 0; r < 4; r++)
              for (int c = 0; c < 4; c++)
                source[r][c] = int'(unit.original[4*j + r][4*i + c]);
            satd[4*j + i] = subblock_satd(source, sub);
          end
        end
      end
    endfunction

    static function int hypothesis_satd(coding_unit unit, window_data window, int h);
      int satd [16];
      int total;
      hypothesis_subblocks(unit, window, h, satd);
      total = 0;
      for (int s = 0; s < 16; s++)
        total += satd[s];
      return total;
    endfunction

    // Result of a CU with its window, or without one when window is null
    static function logic [63:0] evaluate(coding_unit unit, window_data window);
      int best_cost;
      int best_satd;
      int best_hypothesis;
      bit found;
      int satd;
      int cost;
      if (window == null)
        return result_word(1'b0, 1'b1, unit.tag, 0, COST_ALL_ONES, COST_ALL_ONES);
      found = 0;
      best_cost = 0;
      best_satd = 0;
      best_hypothesis = 0;
      for (int h = 0; h < unit.hypotheses(); h++) begin
        if (hypothesis_valid(unit, h)) begin
          satd = hypothesis_satd(unit, window, h);
          cost = satd + unit.settings.lambda * rate(h);
          if (!found || cost < best_cost) begin
            found = 1;
            best_cost = cost;
            best_satd = satd;
            best_hypothesis = h;
          end
        end
      end
      if (!found)
        return result_word(1'b0, 1'b0, unit.tag, 0, COST_ALL_ONES, COST_ALL_ONES);
      return result_word(1'b1, 1'b0, unit.tag, best_hypothesis, best_cost, best_satd);
    endfunction
  endclass

  // Assumption about windows that a reference reset may have dropped
  class window_branch;
    int pointer;
    bit present [int];

    function window_branch copy();
      window_branch other;
      other = new();
      other.pointer = pointer;
      other.present = present;
      return other;
    endfunction
  endclass

  // Unit seen at its ports
  class unit_model;
    configuration current;
    int configuration_count;
    coding_unit pending [$];
    coding_unit open_unit;
    int opened;
    logic [159:0] rows [$];
    longint row_edge [$];
    window_data windows [$];
    window_branch branches [$];
    bit loading;
    int word_count;
    window_data building;
    int results_taken;
    coding_unit last_unit;
    int ambiguous_results;

    function new();
      ambiguous_results = 0;
      reset_core();
    endfunction

    // Clear everything of the core domain
    function void reset_core();
      window_branch start;
      current = new();
      configuration_count = 0;
      pending.delete();
      open_unit = null;
      opened = 0;
      rows.delete();
      row_edge.delete();
      windows.delete();
      branches.delete();
      start = new();
      start.pointer = 0;
      branches.push_back(start);
      loading = 0;
      word_count = 0;
      building = null;
      results_taken = 0;
      last_unit = null;
    endfunction

    // Drop the partial window. The newest complete window may have gone with the crossing buffer.
    function void reset_reference(bit last_uncertain);
      loading = 0;
      building = null;
      if (last_uncertain && windows.size() > 0)
        windows[windows.size() - 1].uncertain = 1;
    endfunction

    // Window loader
    function bit take_reference(logic [127:0] word);
      if (word[127]) begin
        building = new();
        building.tag = word[126:120];
        building.uncertain = 0;
        loading = 1;
        word_count = 0;
      end
      if (!loading)
        return 0;
      building.set_word(word_count, word[119:0]);
      word_count++;
      if (word_count == 192) begin
        building.index = windows.size();
        windows.push_back(building);
        building = null;
        loading = 0;
        return 1;
      end
      return 0;
    endfunction

    // Candidate stream
    function void take_candidate(logic [127:0] beat, longint accept_edge);
      candidate cand;
      if (beat[127]) begin
        current = new();
        current.load(beat);
        configuration_count++;
        current.version = configuration_count;
        return;
      end
      cand = new();
      cand.load(beat);
      if (open_unit == null) begin
        open_unit = new();
        open_unit.tag = beat[123:116];
        open_unit.two = beat[125];
        open_unit.window_dx = int'($signed(beat[115:108]));
        open_unit.window_dy = int'($signed(beat[107:100]));
        open_unit.settings = current.copy();
        open_unit.candidate_list[0] = cand;
        open_unit.candidates = 1;
        open_unit.ordinal = opened;
        open_unit.candidate_edge = accept_edge;
        opened++;
        pending.push_back(open_unit);
        if (!open_unit.two)
          open_unit = null;
      end else begin
        open_unit.candidate_list[1] = cand;
        open_unit.candidates = 2;
        open_unit.candidate_edge = accept_edge;
        open_unit = null;
      end
    endfunction

    function void take_original(logic [159:0] row, longint accept_edge);
      rows.push_back(row);
      row_edge.push_back(accept_edge);
    endfunction

    // Rows held for CUs whose results have not transferred
    function int rows_held();
      return rows.size() - 16 * results_taken;
    endfunction

    // Distinct configurations held by CUs whose results have not transferred
    function int configurations_held();
      int count;
      int last;
      count = 0;
      last = -1;
      foreach (pending[n]) begin
        if (pending[n].settings.version != last) begin
          count++;
          last = pending[n].settings.version;
        end
      end
      return count;
    endfunction

    // CUs without a transferred result and their configuration versions
    function string held_summary();
      string text;
      text = "";
      foreach (pending[n])
        text = {text, $sformatf(" %02h:%0d", pending[n].tag, pending[n].settings.version)};
      return text;
    endfunction

    // Head CU has all its candidates and rows
    function bit head_complete();
      coding_unit unit;
      if (pending.size() == 0)
        return 0;
      unit = pending[0];
      if (unit.candidates < (unit.two ? 2 : 1))
        return 0;
      return rows.size() >= 16 * (unit.ordinal + 1);
    endfunction

    function logic [63:0] unit_result(coding_unit unit, window_data window);
      int key;
      key = (window == null) ? -1 : window.index;
      if (!unit.result_cache.exists(key))
        unit.result_cache[key] = arithmetic::evaluate(unit, window);
      return unit.result_cache[key];
    endfunction

    // Check an observed result against every open assumption about windows
    function bit check_result(logic [63:0] observed, output string note);
      coding_unit unit;
      window_branch work [$];
      window_branch kept [$];
      window_branch decided_branches [$];
      string options;
      logic [63:0] outcomes [$];
      int first;
      note = "";
      if (!head_complete()) begin
        if (pending.size() == 0)
          note = "result with no open CU";
        else
          note = "result before the CU's inputs were complete";
        return 0;
      end
      unit = pending[0];
      first = 16 * unit.ordinal;
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++)
          unit.original[r][c] = rows[first + r][10*c +: 10];
      unit.last_input_edge = unit.candidate_edge;
      if (row_edge[first + 15] > unit.last_input_edge)
        unit.last_input_edge = row_edge[first + 15];
      foreach (branches[n])
        work.push_back(branches[n].copy());
      options = "";
      while (work.size() > 0) begin
        window_branch branch;
        int p;
        bit decided;
        logic [63:0] expected;
        branch = work.pop_front();
        p = branch.pointer;
        decided = 0;
        while (!decided && p < windows.size()) begin
          window_data window;
          int distance;
          window = windows[p];
          if (window.uncertain && !branch.present.exists(p)) begin
            window_branch absent;
            absent = branch.copy();
            absent.present[p] = 0;
            work.push_back(absent);
            branch.present[p] = 1;
          end
          if (window.uncertain && branch.present[p] == 0) begin
            p++;
          end else begin
            distance = (int'(window.tag) - int'(unit.tag[6:0])) & 127;
            if (distance == 0) begin
              expected = unit_result(unit, window);
              branch.pointer = p + 1;
              decided = 1;
            end else if (distance < 64) begin
              expected = unit_result(unit, null);
              branch.pointer = p;
              decided = 1;
            end else begin
              p++;
            end
          end
        end
        if (decided) begin
          bit seen;
          decided_branches.push_back(branch);
          seen = 0;
          foreach (outcomes[n])
            if (outcomes[n] == expected)
              seen = 1;
          if (!seen) begin
            outcomes.push_back(expected);
            options = {options, $sformatf(" %016h", expected)};
          end
          if (expected == observed)
            kept.push_back(branch);
        end
      end
      if (options != "" && kept.size() == 0) begin
        note = $sformatf("tag %02h expected%s", unit.tag, options);
        branches = decided_branches;
        last_unit = unit;
        void'(pending.pop_front());
        results_taken++;
        return 0;
      end
      if (options == "") begin
        note = $sformatf("tag %02h has no complete window yet", unit.tag);
        return 0;
      end
      if (outcomes.size() > 1)
        ambiguous_results++;
      branches = kept;
      last_unit = unit;
      void'(pending.pop_front());
      results_taken++;
      return 1;
    endfunction
  endclass

endpackage
