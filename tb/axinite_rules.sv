// Axinite-ME rule checkers

package axinite_rules;

  // Name of the bench's run
  function automatic string run_name();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    return name;
  endfunction

  // Report a broken rule, which ends the run
  function automatic void report_rule(string where, longint edge_count, string text);
    $display("RULE ERROR [%s, edge %0d, %0.3f ns] %s", where, edge_count, $realtime, text);
    $error("rule broken");
  endfunction

endpackage

// The rules of the specification's sections "Lane protocol" (abort bits and
// cost port) and "Early termination" (vertical-sum clock gate), checked in
// every lane. No port of the top shows them, since an abort changes no
// result.
module lane_rule_check
  import axinite_pkg::*;
(
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 subblock_valid,
  input logic                 subblock_first,
  input logic                 subblock_last,
  input logic [ID_BITS-1:0]   subblock_id,
  input logic [COST_BITS-1:0] best_cost,
  input logic                 cost_valid,
  input logic                 cost_abort,
  input logic [COST_BITS-1:0] cost_satd,
  input logic [ID_BITS-1:0]   cost_id,
  input logic [16:0]          subblock_satd,
  input logic                 subblock_satd_valid,
  input logic [1:0]           abort,
  input logic                 vertical_sum_enable
);

  localparam int SATD_EDGE = 22;
  localparam int COMPARE_EDGE = 23;
  localparam int COST_EDGE = LANE_LATENCY;
  localparam int VERTICAL_FIRST_EDGE = 14;
  localparam int VERTICAL_LAST_EDGE = 17;
  localparam int PROGRESS_EDGES = 4096;

  typedef struct {
    longint    taken;
    int        hypothesis;
    bit        parity;
    bit        first;
    bit        last;
    int        index;
    bit [ID_BITS-1:0] id;
  } subblock_record;

  typedef struct {
    longint sum;
    bit     aborted;
  } hypothesis_record;

  subblock_record   pending [$];
  hypothesis_record hypotheses [int];
  int               parity_hypothesis [2];
  bit [1:0]         abort_model;
  bit               hypothesis_parity;
  int               hypothesis_count;
  int               subblock_index;
  longint           edge_count;
  bit               started;
  int               rise_edges;
  string            test_name;

  // Figures for the progress lines and the end of the run
  longint compares;
  longint aborts;
  longint costs_checked;
  longint enable_on_checked;
  longint enable_off_checked;
  longint enable_held_by_abort;

  string where;

  initial begin
    where = $sformatf("%m");
    test_name = axinite_rules::run_name();
    started = 0;
    edge_count = 0;
    rise_edges = 0;
  end

  function automatic void fail(string text);
    axinite_rules::report_rule(where, edge_count, text);
  endfunction

  function automatic void clear_state();
    pending.delete();
    hypotheses.delete();
    abort_model = 2'b00;
    hypothesis_parity = 1'b0;
    parity_hypothesis[0] = -1;
    parity_hypothesis[1] = -1;
  endfunction

  // Values before each edge, against the state that the rules give
  always @(posedge core_clk) begin
    bit       reset_low;
    bit       enable_expected;
    bit       cost_expected;
    bit [1:0] abort_next;
    subblock_record kept [$];
    subblock_record finished;

    edge_count++;

    // The lane's own synchronizer holds its reset low at the first two edges after its input rises
    reset_low = !core_rst_n || rise_edges < 2;
    rise_edges = core_rst_n ? ((rise_edges < 2) ? rise_edges + 1 : 2) : 0;
    if (!started) begin
      if (!core_rst_n) begin
        started = 1;
        clear_state();
      end
    end else begin

      // Check the vertical-sum clock gate: open at edges 14 to 17 of a live subblock only
      enable_expected = 0;
      foreach (pending[n]) begin
        longint age;
        age = edge_count - pending[n].taken;
        if (age >= VERTICAL_FIRST_EDGE && age <= VERTICAL_LAST_EDGE && !abort_model[pending[n].parity])
          enable_expected = 1;
        if (age >= VERTICAL_FIRST_EDGE && age <= VERTICAL_LAST_EDGE && abort_model[pending[n].parity])
          enable_held_by_abort++;
      end
      if (vertical_sum_enable !== enable_expected)
        fail($sformatf("vertical-sum clock gate enable %b, expected %b", vertical_sum_enable, enable_expected));
      if (enable_expected)
        enable_on_checked++;
      else
        enable_off_checked++;

      // Check the abort bits
      if (abort !== abort_model)
        fail($sformatf("abort bits %b, expected %b", abort, abort_model));

      // Check the cost port, 24 edges after the last subblock was taken
      cost_expected = 0;
      foreach (pending[n])
        if (pending[n].last && edge_count - pending[n].taken == COST_EDGE + 1) begin
          cost_expected = 1;
          finished = pending[n];
        end
      if (reset_low) begin
        if (cost_valid !== 1'b0)
          fail($sformatf("cost_valid %b while the lane is in reset", cost_valid));
      end else if (cost_expected) begin
        hypothesis_record h;
        h = hypotheses[finished.hypothesis];
        if (cost_valid !== 1'b1 || cost_abort !== h.aborted || cost_satd !== COST_BITS'(h.sum) ||
            cost_id !== finished.id)
          fail($sformatf("cost valid %b abort %b satd %0d id %02h, expected abort %b satd %0d id %02h",
                         cost_valid, cost_abort, cost_satd, cost_id, h.aborted, h.sum, finished.id));
        costs_checked++;
        hypotheses.delete(finished.hypothesis);
      end else if (cost_valid !== 1'b0) begin
        fail($sformatf("cost_valid %b with no hypothesis due", cost_valid));
      end

      if (reset_low) begin
        clear_state();
      end else begin

        // Sum at edge 22, compare at edge 23, clear at edge 1 of a first subblock
        abort_next = abort_model;
        foreach (pending[n]) begin
          longint age;
          int     number;
          age = edge_count - pending[n].taken;
          number = pending[n].hypothesis;
          if (age == 1 && pending[n].first)
            abort_next[pending[n].parity] = 1'b0;
          if (age == SATD_EDGE) begin
            if (subblock_satd_valid !== 1'b1)
              fail($sformatf("no subblock SATD at edge %0d of subblock %0d", SATD_EDGE, pending[n].index));
            if (!abort_model[pending[n].parity]) begin
              if (pending[n].first)
                hypotheses[number].sum = subblock_satd;
              else
                hypotheses[number].sum += subblock_satd;
            end
          end
          if (age == COMPARE_EDGE && !abort_model[pending[n].parity]) begin
            compares++;
            if (hypotheses[number].sum >= longint'(best_cost)) begin
              abort_next[pending[n].parity] = 1'b1;
              hypotheses[number].aborted = 1;
              aborts++;
            end
          end
        end
        abort_model = abort_next;

        // Drop subblocks whose cost has left
        kept.delete();
        foreach (pending[n])
          if (edge_count - pending[n].taken <= COST_EDGE)
            kept.push_back(pending[n]);
        pending = kept;

        // Take a subblock into the input register
        if (subblock_valid === 1'b1) begin
          subblock_record s;
          if (subblock_first) begin
            hypothesis_parity = !hypothesis_parity;
            hypothesis_count++;
            parity_hypothesis[hypothesis_parity] = hypothesis_count;
            hypotheses[hypothesis_count] = '{sum: 0, aborted: 0};
            subblock_index = 0;
          end else begin
            subblock_index++;
          end
          s.taken = edge_count;
          s.hypothesis = parity_hypothesis[hypothesis_parity];
          s.parity = hypothesis_parity;
          s.first = subblock_first;
          s.last = subblock_last;
          s.index = subblock_index;
          s.id = subblock_id;
          pending.push_back(s);
        end
      end
    end

    if (edge_count % PROGRESS_EDGES == 0 && started)
      $display("rules %s: edge %0d, %0d compares, %0d aborts, %0d costs, vertical-sum gate open %0d and closed %0d edges (%0d held by an abort)",
               where, edge_count, compares, aborts, costs_checked, enable_on_checked, enable_off_checked,
               enable_held_by_abort);
  end

  // A run that did not exercise a rule has not checked it. The bench has
  // printed its verdict by now, so only a failure adds lines.
  final begin
    string missing;
    missing = "";
    if (compares == 0 || costs_checked == 0)
      missing = {missing, " no compare or cost"};
    if (enable_on_checked == 0 || enable_off_checked == 0)
      missing = {missing, " the vertical-sum gate was not seen both open and closed"};
    if (test_name == "abort" && (aborts == 0 || enable_held_by_abort == 0))
      missing = {missing, " no abort that closed the vertical-sum gate"};
    if (missing != "") begin
      $display("RULE ERROR %s:%s (%0d compares, %0d aborts, %0d costs, gate open %0d and closed %0d edges)", where,
               missing, compares, aborts, costs_checked, enable_on_checked, enable_off_checked);
      $display("BENCH FAIL");
    end
  end

endmodule

// The spine stages' rule of the specification's section "Resets". The lanes
// ignore the spine while they are in reset, so no port of the top shows it.
module spine_rule_check #(
  parameter int FILL_WIDTH = 10,
  parameter int SUBBLOCK_WIDTH = 61,
  parameter int COST_WIDTH = 2
) (
  input logic                        core_clk,
  input logic                        core_rst_n,
  input logic [2*FILL_WIDTH-1:0]     fill_in,
  input logic [2*FILL_WIDTH-1:0]     fill_out,
  input logic [2*SUBBLOCK_WIDTH-1:0] subblock_in,
  input logic [2*SUBBLOCK_WIDTH-1:0] subblock_out,
  input logic [2*COST_WIDTH-1:0]     cost_in,
  input logic [2*COST_WIDTH-1:0]     cost_out
);

  localparam int PROGRESS_EDGES = 4096;

  longint edge_count;
  bit     started;
  int     rise_edges;
  bit     reset_before;
  string  test_name;
  logic [2*FILL_WIDTH-1:0]     fill_before;
  logic [2*SUBBLOCK_WIDTH-1:0] subblock_before;
  logic [2*COST_WIDTH-1:0]     cost_before;

  // Figures for the progress lines and the end of the run
  int     core_resets;
  longint reset_edges;
  longint pass_edges;
  longint held_inputs [3];

  string where;

  initial begin
    where = $sformatf("%m");
    test_name = axinite_rules::run_name();
    started = 0;
    edge_count = 0;
    rise_edges = 0;
    reset_before = 0;
  end

  function automatic void fail(string text);
    axinite_rules::report_rule(where, edge_count, text);
  endfunction

  function automatic void check_stage(string name, int pair, logic [SUBBLOCK_WIDTH-1:0] observed,
                                      logic [SUBBLOCK_WIDTH-1:0] input_before);
    if (reset_before) begin
      if (observed !== '0)
        fail($sformatf("%s stage of pair %0d holds control %h after a reset edge", name, pair, observed));
    end else if (observed !== input_before) begin
      fail($sformatf("%s stage of pair %0d holds control %h, its input before the edge was %h", name, pair,
                     observed, input_before));
    end
  endfunction

  // Values after each edge, against the inputs and reset before it
  always @(posedge core_clk) begin
    bit reset_low;

    edge_count++;
    if (started) begin
      for (int pair = 0; pair < 2; pair++) begin
        check_stage("fill", pair, SUBBLOCK_WIDTH'(fill_out[FILL_WIDTH*pair +: FILL_WIDTH]),
                    SUBBLOCK_WIDTH'(fill_before[FILL_WIDTH*pair +: FILL_WIDTH]));
        check_stage("subblock", pair, subblock_out[SUBBLOCK_WIDTH*pair +: SUBBLOCK_WIDTH],
                    subblock_before[SUBBLOCK_WIDTH*pair +: SUBBLOCK_WIDTH]);
        check_stage("cost", pair, SUBBLOCK_WIDTH'(cost_out[COST_WIDTH*pair +: COST_WIDTH]),
                    SUBBLOCK_WIDTH'(cost_before[COST_WIDTH*pair +: COST_WIDTH]));
      end
      if (reset_before)
        reset_edges++;
      else
        pass_edges++;
    end

    // The synchronized core reset is low from the fall of core_rst_n to the second edge after its rise
    reset_low = !core_rst_n || rise_edges < 2;
    rise_edges = core_rst_n ? ((rise_edges < 2) ? rise_edges + 1 : 2) : 0;
    if (!core_rst_n && (!started || !reset_before)) begin
      core_resets++;
      $display("rules %s: core reset %0d at edge %0d, control at the inputs: fill %h, subblock %h, cost %h",
               where, core_resets, edge_count, fill_in, subblock_in, cost_in);
    end
    if (!core_rst_n)
      started = 1;
    if (reset_low) begin
      if (fill_in != '0)
        held_inputs[0]++;
      if (subblock_in[SUBBLOCK_WIDTH-1:0] != '0 && subblock_in[2*SUBBLOCK_WIDTH-1:SUBBLOCK_WIDTH] != '0)
        held_inputs[1]++;
      if (cost_in != '0)
        held_inputs[2]++;
    end
    reset_before = reset_low;
    fill_before = fill_in;
    subblock_before = subblock_in;
    cost_before = cost_in;

    if (edge_count % PROGRESS_EDGES == 0 && started)
      $display("rules %s: edge %0d, %0d core resets, %0d reset edges and %0d other edges checked in 6 stages",
               where, edge_count, core_resets, reset_edges, pass_edges);
  end

  // A reset run must have cleared a subblock stage of each pair that its
  // input did not clear. Only a failure adds lines after the verdict.
  final begin
    if (reset_edges == 0 || pass_edges == 0 ||
        ((test_name == "reset_alone" || test_name == "reset_sweep") && held_inputs[1] == 0)) begin
      $display("RULE ERROR %s: no reset with control at both subblock stages' inputs (%0d core resets, %0d reset edges, %0d other edges)",
               where, core_resets, reset_edges, pass_edges);
      $display("BENCH FAIL");
    end
  end

endmodule

// Bind the lane checker, with three probes inside the lane
bind axinite_lane lane_rule_check u_lane_rule_check (
  .core_clk            (core_clk),
  .core_rst_n          (core_rst_n),
  .subblock_valid      (subblock_valid),
  .subblock_first      (subblock_first),
  .subblock_last       (subblock_last),
  .subblock_id         (subblock_id),
  .best_cost           (best_cost),
  .cost_valid          (cost_valid),
  .cost_abort          (cost_abort),
  .cost_satd           (cost_satd),
  .cost_id             (cost_id),
  // the sum that the abort compare uses is made of subblock SATDs, which no port shows
  .subblock_satd       (subblock_cost),
  .subblock_satd_valid (subblock_cost_valid),
  // the abort bits themselves, since at the top an abort changes no result
  .abort               (abort),
  // the gate's enable, since an extra clock of the vertical sum changes no result
  .vertical_sum_enable (u_vertical.u_sum_gate.enable)
);

// Bind the spine checker, probing each stage's control, which the lanes
// ignore while they are in reset
bind axinite_top spine_rule_check #(
  .FILL_WIDTH     (FILL_CONTROL_WIDTH),
  .SUBBLOCK_WIDTH (SUBBLOCK_CONTROL_WIDTH),
  .COST_WIDTH     (2)
) u_spine_rule_check (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .fill_in      ({g_spine[1].u_fill_stage.control_in, g_spine[0].u_fill_stage.control_in}),
  .fill_out     ({g_spine[1].u_fill_stage.control_out, g_spine[0].u_fill_stage.control_out}),
  .subblock_in  ({g_spine[1].u_subblock_stage.control_in, g_spine[0].u_subblock_stage.control_in}),
  .subblock_out ({g_spine[1].u_subblock_stage.control_out, g_spine[0].u_subblock_stage.control_out}),
  .cost_in      ({g_spine[1].u_cost_stage.control_in, g_spine[0].u_cost_stage.control_in}),
  .cost_out     ({g_spine[1].u_cost_stage.control_out, g_spine[0].u_cost_stage.control_out})
);
