// Cost select

module cost_select
  import axinite_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       reset,

  // lambda of a starting CU
  input  logic                       lambda_load,
  input  logic                       lambda_parity,
  input  logic [LAMBDA_BITS-1:0]     lambda_value,

  // issue events and the running CU
  input  logic                       issue_cu_first,
  input  logic                       issue_cu_last,
  input  logic                       cu_parity,
  input  logic [TAG_BITS-1:0]        cu_tag,
  input  logic                       cu_no_window,
  input  logic                       cu_buffer,
  input  logic [1:0]                 cu_original_slot,

  // issued hypotheses
  input  logic [LANES-1:0]           subblock_valid,
  input  logic                       subblock_last,
  input  logic [ID_BITS-3:0]         subblock_label,

  // costs from the lanes
  input  logic [LANES-1:0]           cost_valid,
  input  logic [LANES-1:0]           cost_abort,
  input  logic [LANES*COST_BITS-1:0] cost_satd,
  input  logic [LANES*ID_BITS-1:0]   cost_id,

  // best-cost copies
  output logic [LANES*COST_BITS-1:0] best_cost,

  // CU done
  output logic                       done_valid,
  output logic [63:0]                done_result,
  output logic                       done_buffer,
  output logic [1:0]                 done_original_slot
);

  localparam int RATE_BITS = LAMBDA_BITS + 3;
  localparam int HYPOTHESIS_BITS = 6;

  // The close register loads the result two edges after the last round's costs
  // reach the input register, one for the round winner and one for the compare.
  localparam logic [4:0] CLOSE_CYCLES = 5'(COST_RETURN_CYCLES + 2);

  // The largest SATD of a hypothesis is 16 subblocks of (16 x 16 x 1023 + 1) >> 1,
  // so a cost never reaches all ones.
  localparam logic [COST_BITS-1:0] SATD_LIMIT = COST_BITS'(2095104);

  // The issue register shows a round's last subblock one edge after it loads, so
  // the return count starts one edge late.
  localparam logic [4:0] RETURN_CYCLES = 5'(COST_RETURN_CYCLES - 1);

  // expected return
  logic [4:0]                             return_count;
  logic                                   return_now;
  logic [LANES-1:0]                       return_lanes;
  logic [ID_BITS-3:0]                     return_label;
  logic [LANES-1:0][RATE_BITS-1:0]        return_rate;

  // lambda times rates 4 to 7, for the CUs of each parity
  logic [1:0][3:0][RATE_BITS-1:0]         rate_cost;
  logic [RATE_BITS-1:0]                   lambda_wide;

  // input register
  logic [LANES-1:0]                       input_valid;
  logic [LANES-1:0][COST_BITS-1:0]        input_cost;

  // round winner
  logic [LANES-1:0]                       wins;
  logic [COST_BITS-1:0]                   winning_cost;
  logic [1:0]                             winning_lane;
  logic                                   winner_valid;
  logic [COST_BITS-1:0]                   winner_cost;
  logic [HYPOTHESIS_BITS-1:0]             winner_hypothesis;
  logic                                   winner_last;
  logic                                   winner_parity;

  // best of the running CU
  logic                                   update;
  (* keep *) logic [COST_BITS-1:0]        running_cost;
  logic [HYPOTHESIS_BITS-1:0]             running_hypothesis;
  logic                                   running_found;

  // closing CU
  logic [4:0]                             close_count;
  logic                                   close_now;
  logic                                   close_take;
  logic                                   close_parity;
  logic [TAG_BITS-1:0]                    close_tag;
  logic                                   close_no_window;
  logic                                   close_buffer;
  logic [1:0]                             close_original_slot;
  logic [COST_BITS-1:0]                   previous_cost;
  logic [HYPOTHESIS_BITS-1:0]             previous_hypothesis;
  logic                                   previous_found;
  logic                                   chosen_found;
  logic [COST_BITS-1:0]                   chosen_cost;
  logic [HYPOTHESIS_BITS-1:0]             chosen_hypothesis;
  logic [1:0]                             chosen_rate_index;
  logic [COST_BITS-1:0]                   chosen_satd;

  // price the rates of a starting CU
  assign lambda_wide = RATE_BITS'(lambda_value);

  always_ff @(posedge core_clk) begin
    if (lambda_load) begin
      rate_cost[lambda_parity][0] <= lambda_wide <<< 2;
      rate_cost[lambda_parity][1] <= (lambda_wide <<< 2) + lambda_wide;
      rate_cost[lambda_parity][2] <= (lambda_wide <<< 2) + (lambda_wide <<< 1);
      rate_cost[lambda_parity][3] <= (lambda_wide <<< 3) - lambda_wide;
    end
  end

  // Lane n always runs distance n, so the rate c + 3 + min(n + 1, 3) is table
  // entry c + min(n, 2).
  function automatic logic [1:0] rate_index(input logic candidate, input logic [1:0] lane);
    rate_index = 2'(candidate) + ((lane == 2'd3) ? 2'd2 : lane);
  endfunction

  // expect the round's costs
  always_ff @(posedge core_clk) begin
    if (reset)
      return_count <= '0;
    else if ((|subblock_valid) && subblock_last)
      return_count <= RETURN_CYCLES;
    else if (return_count != '0)
      return_count <= return_count - 5'd1;
  end

  // The record of the round labels and prices its costs, so that no choice on the
  // returned label lies on the path from the lanes. Each returned label is checked
  // against the record.
  always_ff @(posedge core_clk) begin
    if ((|subblock_valid) && subblock_last) begin
      return_lanes <= subblock_valid;
      return_label <= subblock_label;
      for (int lane = 0; lane < LANES; lane++)
        return_rate[lane] <= rate_cost[subblock_label[5]][rate_index(subblock_label[3], 2'(lane))];
    end
  end

  assign return_now = (return_count == 5'd1);

  for (genvar lane = 0; lane < LANES; lane++) begin : priced
    logic [ID_BITS-1:0]   id;
    logic [COST_BITS-1:0] satd;

    assign id = cost_id[ID_BITS*lane +: ID_BITS];
    assign satd = cost_satd[COST_BITS*lane +: COST_BITS];

    // take the costs of the expected round only
    always_ff @(posedge core_clk) begin
      if (reset)
        input_valid[lane] <= 1'b0;
      else
        input_valid[lane] <= return_now && return_lanes[lane] && cost_valid[lane] && !cost_abort[lane];
    end

    always_ff @(posedge core_clk) begin
      if (return_now)
        input_cost[lane] <= satd + COST_BITS'(return_rate[lane]);
    end

    // every issued hypothesis returns on time with its label
    cost_returned: assert property (@(posedge core_clk) disable iff (reset)
      return_now && return_lanes[lane] |-> cost_valid[lane] && id == {return_label, 2'(lane)});

    // no cost returns outside its round
    cost_expected: assert property (@(posedge core_clk) disable iff (reset)
      cost_valid[lane] |-> return_now && return_lanes[lane]);

    // costs of evaluated hypotheses stay below all ones
    satd_bound: assert property (@(posedge core_clk) disable iff (reset)
      cost_valid[lane] && !cost_abort[lane] |-> satd <= SATD_LIMIT);

  end

  // A lane wins over a lower one only with a smaller cost and over a higher one
  // with a cost that is not larger, which is lane order with ties to the lower.
  for (genvar lane = 0; lane < LANES; lane++) begin : compare
    logic [LANES-1:0] beats;

    for (genvar other = 0; other < LANES; other++) begin : pair
      if (other == lane) begin : self
        assign beats[other] = 1'b1;
      end else if (other < lane) begin : lower
        assign beats[other] = !input_valid[other] || (input_cost[lane] < input_cost[other]);
      end else begin : higher
        assign beats[other] = !input_valid[other] || (input_cost[lane] <= input_cost[other]);
      end
    end

    assign wins[lane] = input_valid[lane] && (&beats);
  end

  // select the round winner
  always_comb begin
    winning_cost = '0;
    winning_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      winning_cost = winning_cost | ({COST_BITS{wins[lane]}} & input_cost[lane]);
      winning_lane = winning_lane | ({2{wins[lane]}} & 2'(lane));
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset)
      winner_valid <= 1'b0;
    else
      winner_valid <= |input_valid;
  end

  // The label of the round comes from the expected return, which the lanes' labels
  // match.
  always_ff @(posedge core_clk) begin
    winner_cost <= winning_cost;
    winner_hypothesis <= {return_label[3:0], winning_lane};
    winner_last <= return_label[4];
    winner_parity <= return_label[5];
  end

  // Rounds before the last one update the running best. Earlier rounds hold
  // lower hypothesis indexes, so only a smaller cost replaces the best.
  assign update = winner_valid && !winner_last && (winner_cost < running_cost);

  always_ff @(posedge core_clk) begin
    if (reset || issue_cu_first) begin
      running_cost <= COST_MAX;
      running_hypothesis <= '0;
      running_found <= 1'b0;
    end else if (update) begin
      running_cost <= winner_cost;
      running_hypothesis <= winner_hypothesis;
      running_found <= 1'b1;
    end
  end

  // Each lane has its own copy beside its pins. Every copy loads the same value
  // on the same edge and must not be merged by synthesis.
  for (genvar lane = 0; lane < LANES; lane++) begin : copy
    (* keep *) logic [COST_BITS-1:0] best_copy;

    always_ff @(posedge core_clk) begin
      if (reset || issue_cu_first)
        best_copy <= COST_MAX;
      else if (update)
        best_copy <= winner_cost;
    end

    assign best_cost[COST_BITS*lane +: COST_BITS] = best_copy;
  end

  // hold the closing CU from its last issue
  always_ff @(posedge core_clk) begin
    if (issue_cu_last) begin
      close_parity <= cu_parity;
      close_tag <= cu_tag;
      close_no_window <= cu_no_window;
      close_buffer <= cu_buffer;
      close_original_slot <= cu_original_slot;
      previous_cost <= running_cost;
      previous_hypothesis <= running_hypothesis;
      previous_found <= running_found;
    end
  end

  // count to the close
  always_ff @(posedge core_clk) begin
    if (reset)
      close_count <= '0;
    else if (issue_cu_last)
      close_count <= CLOSE_CYCLES;
    else if (close_count != '0)
      close_count <= close_count - 5'd1;
  end

  // close the CU with its last round
  assign close_now = (close_count == 5'd1);
  assign close_take = winner_valid && winner_last && (winner_cost < previous_cost);

  always_ff @(posedge core_clk) begin
    if (reset)
      done_valid <= 1'b0;
    else
      done_valid <= close_now;
  end

  assign chosen_found = close_take || previous_found;
  assign chosen_cost = close_take ? winner_cost : previous_cost;
  assign chosen_hypothesis = close_take ? winner_hypothesis : previous_hypothesis;

  // take the rate back off the cost, with its own CU's lambda
  assign chosen_rate_index = rate_index(chosen_hypothesis[5], chosen_hypothesis[1:0]);
  assign chosen_satd = chosen_found
                       ? chosen_cost - COST_BITS'(rate_cost[close_parity][chosen_rate_index])
                       : COST_MAX;

  always_ff @(posedge core_clk) begin
    if (close_now) begin
      done_buffer <= close_buffer;
      done_original_slot <= close_original_slot;
      done_result <= {chosen_found, close_no_window, close_tag, chosen_hypothesis, chosen_cost, chosen_satd};
    end
  end

  // copies stay equal
  copies_equal: assert property (@(posedge core_clk) disable iff (reset)
    best_cost == {LANES{running_cost}});

  // at most one lane wins a round
  one_winner: assert property (@(posedge core_clk) disable iff (reset)
    $onehot0(wins));

  // rounds before the last belong to the running CU
  round_of_running_cu: assert property (@(posedge core_clk) disable iff (reset)
    winner_valid && !winner_last |-> winner_parity == cu_parity && !issue_cu_first);

  // the last round returns exactly when its CU closes
  last_round_at_close: assert property (@(posedge core_clk) disable iff (reset)
    winner_valid && winner_last |-> close_now && winner_parity == close_parity);

  // a lambda is not replaced while its CU can still return costs
  lambda_free: assert property (@(posedge core_clk) disable iff (reset)
    lambda_load |-> close_count == '0 || close_parity != lambda_parity);

  // the close ends before the next CU's last issue
  close_in_order: assert property (@(posedge core_clk) disable iff (reset)
    issue_cu_last |-> close_count == '0);

endmodule
