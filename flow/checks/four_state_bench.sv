// Four-state control output bench
`timescale 1ns/1ps

module four_state_bench;

  localparam int LANES = 4;
  localparam int CHAINS = 20;
  localparam real CORE_PERIOD = 0.84175;
  localparam real REF_PERIOD = 1.25;

  // The specification's minimum of either reset, 4 cycles of each clock
  localparam real RESET_MINIMUM = 4.0 * (CORE_PERIOD > REF_PERIOD ? CORE_PERIOD : REF_PERIOD);

  // First rising edges. The first core_clk edge comes almost a cycle after
  // the resets fall, with a ref_clk edge just before it, and the release
  // falls just before a core_clk edge, so that the clear request reaches
  // the write side as late, and the read side looks at the acknowledge as
  // early, as the specification's count allows.
  localparam real CORE_PHASE = 0.83;
  localparam real REF_PHASE = 0.81;

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ref_rst_n;
  string resets;

  logic         candidate_valid = 1'b0;
  logic [127:0] candidate_data = '0;
  wire          candidate_ready;
  logic         reference_valid = 1'b0;
  logic [127:0] reference_data = '0;
  wire          reference_ready;
  logic         original_valid = 1'b0;
  logic [159:0] original_data = '0;
  wire          original_ready;
  wire          result_valid;
  logic         result_ready = 1'b0;
  wire [63:0]   result_data;
  wire [CHAINS-1:0] scan_out;

  axinite_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ref_clk         (ref_clk),
    .ref_rst_n       (ref_rst_n),
    .candidate_valid (candidate_valid),
    .candidate_ready (candidate_ready),
    .candidate_data  (candidate_data),
    .reference_valid (reference_valid),
    .reference_ready (reference_ready),
    .reference_data  (reference_data),
    .original_valid  (original_valid),
    .original_ready  (original_ready),
    .original_data   (original_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  // Clocks at their rates, unrelated
  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(REF_PHASE);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD / 2.0);
      ref_clk = 1'b0;
      #(REF_PERIOD / 2.0);
    end
  end

  // Control outputs of the lanes
  wire [LANES-1:0] cost_valid = {dut.u_lane3.cost_valid, dut.u_lane2.cost_valid,
                                 dut.u_lane1.cost_valid, dut.u_lane0.cost_valid};
  wire [LANES-1:0] cost_abort = {dut.u_lane3.cost_abort, dut.u_lane2.cost_abort,
                                 dut.u_lane1.cost_abort, dut.u_lane0.cost_abort};

  bit core_armed = 1'b0;
  bit ref_armed = 1'b0;
  int core_edges = 0;
  int ref_edges = 0;
  int faults = 0;
  int unknown_edges [string];
  realtime first_unknown [string];
  int costs = 0;
  int results = 0;

  // Report an unknown control output
  task automatic judge(string name, logic [LANES-1:0] value, int width, string clock);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (faults < 1000000)
          faults++;
        if (!unknown_edges.exists(name)) begin
          unknown_edges[name] = 0;
          first_unknown[name] = $realtime;
        end
        if (unknown_edges[name] < 1000000)
          unknown_edges[name]++;
        if (faults <= 20)
          $display("Fault: %s%s is %b at a %s edge, %0t", name,
                   width > 1 ? $sformatf("[%0d]", bit_index) : "", value[bit_index], clock, $time);
      end
    end
  endtask

  // Check every edge of each clock once its reset has been released for
  // two cycles
  always @(posedge core_clk or negedge core_clk) begin
    if (core_armed) begin
      core_edges++;
      judge("candidate_ready", candidate_ready, 1, "core_clk");
      judge("original_ready", original_ready, 1, "core_clk");
      judge("result_valid", result_valid, 1, "core_clk");
      judge("lane cost_valid", cost_valid, LANES, "core_clk");
      judge("lane cost_abort", cost_abort, LANES, "core_clk");
    end
  end

  always @(posedge ref_clk or negedge ref_clk) begin
    if (ref_armed) begin
      ref_edges++;
      judge("reference_ready", reference_ready, 1, "ref_clk");
    end
  end

  // Count the traffic that reached the control outputs
  always @(posedge core_clk) begin
    if (core_armed && (|cost_valid) === 1'b1)
      costs++;
    if (core_armed && result_valid === 1'b1 && result_ready === 1'b1)
      results++;
  end

  // Print the unknown outputs and the verdict
  task automatic summary();
    foreach (unknown_edges[name])
      $display("Fault: %s unknown at %0d clock edges, first at %0.3f ns", name, unknown_edges[name], first_unknown[name]);
    if (faults != 0)
      $error("Four-state check fails: %0d unknown control outputs, %0d results", faults, results);
    else
      $display("Four-state check passes: no control output unknown");
  endtask

  // Send one beat on a stream
  task automatic send_candidate(logic [127:0] data);
    candidate_data <= data;
    candidate_valid <= 1'b1;
    do @(posedge core_clk); while (candidate_ready !== 1'b1);
    candidate_valid <= 1'b0;
  endtask

  task automatic send_original(logic [159:0] data);
    original_data <= data;
    original_valid <= 1'b1;
    do @(posedge core_clk); while (original_ready !== 1'b1);
    original_valid <= 1'b0;
  endtask

  task automatic send_reference(logic [127:0] data);
    reference_data <= data;
    reference_valid <= 1'b1;
    do @(posedge ref_clk); while (reference_ready !== 1'b1);
    reference_valid <= 1'b0;
  endtask

  // Configuration: lambda 4, all directions and distances, distances 4 to 32
  function automatic logic [127:0] configuration();
    logic [127:0] packet = '0;
    packet[127] = 1'b1;
    packet[123:112] = 12'd4;
    packet[111:104] = 8'hFF;
    packet[103:100] = 4'hF;
    packet[9:0] = 10'd4;
    packet[25:16] = 10'd8;
    packet[41:32] = 10'd16;
    packet[57:48] = 10'd32;
    return packet;
  endfunction

  // One candidate of a 4-parameter model with a small zoom, CU tag 1, and
  // a window centred on the CU
  function automatic logic [127:0] candidate();
    logic [127:0] packet = '0;
    packet[125] = 1'b0;
    packet[123:116] = 8'd1;
    packet[115:108] = -8'sd16;
    packet[107:100] = -8'sd16;
    packet[95:80] = 16'sd5;
    packet[79:64] = -16'sd3;
    packet[63:48] = 16'sd9;
    packet[47:32] = -16'sd1;
    return packet;
  endfunction

  // End a run that stalls, for example on a ready that never rises
  initial begin
    #20000;
    $error("Four-state bench: no end after 20 us, stopped");
    summary();
    $finish;
  end

  initial begin
    // Choose core_rst_n alone or both resets
    if (!$value$plusargs("resets=%s", resets))
      resets = "both";
    if (resets != "core" && resets != "both") begin
      $error("Four-state bench: +resets=%s is neither core nor both", resets);
      $finish;
    end
    ref_rst_n = resets == "core";
    $display("Four-state bench: %s held for %0.3f ns from power-up, inputs idle",
             resets == "core" ? "core_rst_n alone" : "both resets", RESET_MINIMUM);

    // Release at the minimum length
    #(RESET_MINIMUM);
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;

    // Check each clock's outputs from two of its edges after the release
    fork
      begin
        repeat (2) @(posedge core_clk);
        core_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge ref_clk);
        ref_armed = 1'b1;
      end
    join
    repeat (40) @(posedge core_clk);

    // A little traffic: one configuration, one CU of one candidate, its
    // rows and its window
    $display("Four-state bench: traffic of one CU");
    result_ready <= 1'b1;
    fork
      begin
        send_candidate(configuration());
        send_candidate(candidate());
      end
      for (int row = 0; row < 16; row++) begin
        automatic logic [159:0] data;
        for (int sample = 0; sample < 16; sample++)
          data[10 * sample +: 10] = 10'(64 + 37 * row + 11 * sample);
        send_original(data);
      end
      for (int word = 0; word < 192; word++) begin
        automatic logic [127:0] data = '0;
        data[127] = word == 0;
        data[126:120] = 7'd1;
        for (int sample = 0; sample < 12; sample++)
          data[10 * sample +: 10] = 10'(80 + 5 * (word / 4) + 3 * (12 * (word % 4) + sample));
        send_reference(data);
      end
    join

    // Wait for the result, then idle a little
    for (int cycle = 0; cycle < 3000 && results == 0; cycle++)
      @(posedge core_clk);
    repeat (40) @(posedge core_clk);

    $display("Four-state bench: %0d core_clk and %0d ref_clk edges checked, %0d lane costs, %0d results",
             core_edges, ref_edges, costs, results);
    if (core_edges == 0 || ref_edges == 0)
      $error("Four-state check did not run");
    if (costs == 0 || results == 0)
      $error("Four-state check: the traffic did not reach the control outputs");
    summary();
    $finish;
  end

endmodule
