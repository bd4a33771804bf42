// Cost select

module cost_select
  import axinite_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       reset,

  // lambda of a starting CU
  input  logic [1:0]                 lambda_load,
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

  // The rate is added to a returned SATD in two halves of 12 bits: the low half
  // with its carry, and the high half both without and with a carry, the latter
  // from the rate's high half plus one, which the record of the round holds. The
  // compare takes the high half that the carry selects. No carry chain on the
  // path from the lanes is then longer than 12 bits.
  localparam int LOW_BITS = 12;
  localparam int HIGH_BITS = COST_BITS - LOW_BITS;

  // lambda is priced in two halves of 6 bits
  localparam int HALF_BITS = LAMBDA_BITS / 2;

  // The close register loads the result two edges after the last round's costs
  // reach the input register, one for the compares and one for the choice.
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
  logic [LANES-1:0][RATE_BITS-1:0]        round_rate;
  logic [LANES-1:0][RATE_BITS-1:0]        return_rate;
  logic [LANES-1:0][RATE_BITS-LOW_BITS:0] return_rate_carried;

  // lambda times rates 4 to 7, for the CUs of each parity
  logic [1:0][3:0][RATE_BITS-1:0]         rate_cost;
  logic [RATE_BITS-1:0]                   lambda_wide;
  logic [1:0][HALF_BITS+2:0]              lambda_three;
  logic [1:0][HALF_BITS+2:0]              lambda_five;
  logic [1:0][HALF_BITS+2:0]              lambda_seven;

  // input register
  logic [LANES-1:0]                       input_valid;
  logic [LANES-1:0][LOW_BITS:0]           input_low;
  logic [LANES-1:0][HIGH_BITS-1:0]        input_high;
  logic [LANES-1:0][HIGH_BITS-1:0]        input_high_carried;
  logic [LANES-1:0][COST_BITS-1:0]        input_cost;
  logic [LANES-1:0][COST_BITS-1:0]        input_satd;

  // round winner
  logic [LANES-1:0]                       wins;
  logic [COST_BITS-1:0]                   reference_cost;
  logic [LANES-1:0]                       below_reference;
  logic                                   winner_valid;
  logic [LANES-1:0]                       winner_lanes;
  logic [COST_BITS-1:0]                   winner_cost;
  logic [COST_BITS-1:0]                   winner_satd;
  logic [3:0]                             winner_round;
  logic [LANES-1:0]                       winner_below;
  logic [1:0]                             winner_lane;
  logic [HYPOTHESIS_BITS-1:0]             winner_hypothesis;
  logic                                   winner_last;
  logic                                   winner_parity;
  logic                                   winner_better;

  // best of the running CU
  logic                                   update;
  (* keep *) logic [COST_BITS-1:0]        running_cost;
  logic [COST_BITS-1:0]                   running_satd;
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
  logic [COST_BITS-1:0]                   previous_satd;
  logic [HYPOTHESIS_BITS-1:0]             previous_hypothesis;
  logic                                   previous_found;
  logic                                   chosen_found;
  logic [COST_BITS-1:0]                   chosen_cost;
  logic [COST_BITS-1:0]                   chosen_satd;
  logic [HYPOTHESIS_BITS-1:0]             chosen_hypothesis;

  // The sequencer holds the lambda of a starting CU from its start through its
  // setup, so the odd multiples of its halves are formed a cycle ahead in
  // free-running registers, and the load only joins the halves.
  assign lambda_wide = RATE_BITS'(lambda_value);

  for (genvar half = 0; half < 2; half++) begin : multiple
    logic [HALF_BITS+2:0] part;

    assign part = (HALF_BITS+3)'(lambda_value[HALF_BITS*half +: HALF_BITS]);

    always_ff @(posedge core_clk) begin
      lambda_three[half] <= (part <<< 1) + part;
      lambda_five[half] <= (part <<< 2) + part;
      lambda_seven[half] <= (part <<< 3) - part;
    end
  end

  // Join the halves of a multiple.
  function automatic logic [RATE_BITS-1:0] join_halves(input logic [1:0][HALF_BITS+2:0] halves);
    join_halves = (RATE_BITS'(halves[1]) <<< HALF_BITS) + RATE_BITS'(halves[0]);
  endfunction

  // price the rates of a starting CU
  for (genvar parity = 0; parity < 2; parity++) begin : price
    always_ff @(posedge core_clk) begin
      if (lambda_load[parity]) begin
        rate_cost[parity][0] <= lambda_wide <<< 2;
        rate_cost[parity][1] <= join_halves(lambda_five);
        rate_cost[parity][2] <= join_halves(lambda_three) <<< 1;
        rate_cost[parity][3] <= join_halves(lambda_seven);
      end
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
  for (genvar lane = 0; lane < LANES; lane++) begin : round_rates
    assign round_rate[lane] = rate_cost[subblock_label[5]][rate_index(subblock_label[3], 2'(lane))];
  end

  always_ff @(posedge core_clk) begin
    if ((|subblock_valid) && subblock_last) begin
      return_lanes <= subblock_valid;
      return_label <= subblock_label;
      return_rate <= round_rate;
      for (int lane = 0; lane < LANES; lane++)
        return_rate_carried[lane] <= (RATE_BITS-LOW_BITS+1)'(round_rate[lane][RATE_BITS-1:LOW_BITS]) + 1'b1;
    end
  end

  // The return flag is decoded a cycle early into a register, because it
  // enables the whole input register. Rounds are 96 cycles apart, so the count
  // is never reloaded in that cycle.
  always_ff @(posedge core_clk) begin
    if (reset)
      return_now <= 1'b0;
    else
      return_now <= (return_count == 5'd2);
  end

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

    // add the rate in halves
    always_ff @(posedge core_clk) begin
      if (return_now) begin
        input_low[lane] <= {1'b0, satd[LOW_BITS-1:0]} + {1'b0, return_rate[lane][LOW_BITS-1:0]};
        input_high[lane] <= satd[COST_BITS-1:LOW_BITS] + HIGH_BITS'(return_rate[lane][RATE_BITS-1:LOW_BITS]);
        input_high_carried[lane] <= satd[COST_BITS-1:LOW_BITS] + HIGH_BITS'(return_rate_carried[lane]);
        input_satd[lane] <= satd;
      end
    end

    assign input_cost[lane] = {input_low[lane][LOW_BITS] ? input_high_carried[lane] : input_high[lane],
                               input_low[lane][LOW_BITS-1:0]};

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

  // The last round of a CU is compared with the best of its earlier rounds and
  // the others with the running best. Neither changes from the edge after a
  // round's last issue until its winner is known, so the one to compare with is
  // taken into a register beforehand. Each lane's cost is compared beside the
  // lane compare, so that the update and the close take the result from a
  // register.
  always_ff @(posedge core_clk) begin
    reference_cost <= return_label[4] ? previous_cost : running_cost;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : reference
    assign below_reference[lane] = input_cost[lane] < reference_cost;
  end

  always_ff @(posedge core_clk) begin
    if (reset)
      winner_valid <= 1'b0;
    else
      winner_valid <= |input_valid;
  end

  // The winner register keeps the compares alone. The input register holds the
  // round's costs until the next round returns, so the winner's cost, SATD and
  // label are formed from them in the next cycle. The label of the round comes
  // from the expected return, which the lanes' labels match.
  always_ff @(posedge core_clk) begin
    winner_lanes <= wins;
    winner_below <= below_reference;
    winner_round <= return_label[3:0];
    winner_last <= return_label[4];
    winner_parity <= return_label[5];
  end

  // select the winner's cost and SATD
  always_comb begin
    winner_cost = '0;
    winner_satd = '0;
    winner_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      winner_cost = winner_cost | ({COST_BITS{winner_lanes[lane]}} & input_cost[lane]);
      winner_satd = winner_satd | ({COST_BITS{winner_lanes[lane]}} & input_satd[lane]);
      winner_lane = winner_lane | ({2{winner_lanes[lane]}} & 2'(lane));
    end
  end

  assign winner_hypothesis = {winner_round, winner_lane};
  assign winner_better = |(winner_lanes & winner_below);

  // Rounds before the last one update the running best. Earlier rounds hold
  // lower hypothesis indexes, so only a smaller cost replaces the best.
  assign update = winner_valid && !winner_last && winner_better;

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

  always_ff @(posedge core_clk) begin
    if (update)
      running_satd <= winner_satd;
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
      previous_satd <= running_satd;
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
  assign close_take = winner_valid && winner_last && winner_better;

  always_ff @(posedge core_clk) begin
    if (reset)
      done_valid <= 1'b0;
    else
      done_valid <= close_now;
  end

  // The SATD travels beside the cost from the input register on, so the close
  // only selects.
  assign chosen_found = close_take || previous_found;
  assign chosen_cost = close_take ? winner_cost : previous_cost;
  assign chosen_hypothesis = close_take ? winner_hypothesis : previous_hypothesis;
  assign chosen_satd = close_take ? winner_satd : (previous_found ? previous_satd : COST_MAX);

  always_ff @(posedge core_clk) begin
    if (close_now) begin
      done_buffer <= close_buffer;
      done_original_slot <= close_original_slot;
      done_result <= {chosen_found, close_no_window, close_tag, chosen_hypothesis, chosen_cost, chosen_satd};
    end
  end

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (reset) reset_seen <= 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : returned
    // every issued hypothesis returns on time with its label
    cost_returned: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
      return_now && return_lanes[lane] |-> cost_valid[lane] && priced[lane].id == {return_label, 2'(lane)});

    // no cost returns outside its round
    cost_expected: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
      cost_valid[lane] |-> return_now && return_lanes[lane]);

    // costs of evaluated hypotheses stay below all ones
    satd_bound: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
      cost_valid[lane] && !cost_abort[lane] |-> priced[lane].satd <= SATD_LIMIT);
  end

  // copies stay equal
  copies_equal: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    best_cost == {LANES{running_cost}});

  // at most one lane wins a round
  one_winner: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    $onehot0(wins));

  // the best to compare with is settled when the costs arrive
  reference_settled: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    |input_valid |-> reference_cost == (return_label[4] ? previous_cost : running_cost));

  // the registered compare matches the best it is taken against
  winner_compared: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    winner_valid |-> winner_better == (winner_cost < (winner_last ? previous_cost : running_cost)));

  // the carried SATD is the winner's cost less its rate
  winner_priced: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    winner_valid |-> winner_cost - winner_satd
                     == COST_BITS'(rate_cost[winner_parity][rate_index(winner_hypothesis[5], winner_hypothesis[1:0])]));

  // the decoded return flag matches the count
  return_decoded: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    return_now == (return_count == 5'd1));

  // the winner's costs are still in the input register
  input_held: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    winner_valid |-> !$past(return_now));

  // lambda is settled before the rates are loaded
  lambda_settled: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    |lambda_load |-> $past(lambda_value) == lambda_value);

  // rounds before the last belong to the running CU
  round_of_running_cu: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    winner_valid && !winner_last |-> winner_parity == cu_parity && !issue_cu_first);

  // the last round returns exactly when its CU closes
  last_round_at_close: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    winner_valid && winner_last |-> close_now && winner_parity == close_parity);

  // a lambda is not replaced while its CU can still return costs
  lambda_free: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    |lambda_load |-> close_count == '0 || !lambda_load[close_parity]);

  // the close ends before the next CU's last issue
  close_in_order: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    issue_cu_last |-> close_count == '0);

  // a round's costs reach the input register COST_RETURN_CYCLES after its last issue
  logic [COST_RETURN_CYCLES-2:0] last_history;
  always @(posedge core_clk) last_history <= reset ? '0 : {last_history[COST_RETURN_CYCLES-3:0], (|subblock_valid) && subblock_last};

  return_timed: assert property (@(posedge core_clk) disable iff (reset || !reset_seen)
    return_now == last_history[COST_RETURN_CYCLES-2]);

  // the counts hold the return and the close, and a round ends before the next returns
  counts_fit: assert property (@(posedge core_clk)
    COST_RETURN_CYCLES + 2 < 32 && COST_RETURN_CYCLES + 2 < 16 * SUBBLOCK_CYCLES);
`endif

endmodule
