// CU scheduler

module cu_scheduler
  import axinite_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset_n,

  // CU queue of the intake
  input  logic [5:0]                 cu_opened,
  input  logic [5:0]                 cu_closed,
  input  logic                       open_event,
  input  logic [TAG_BITS-1:0]        open_tag,
  input  logic                       open_two,
  output logic                       cu_release,

  // candidate model reads
  output logic                       model_read,
  output logic [5:0]                 model_read_address,
  input  logic [1:0]                 entry_version,
  input  logic [TAG_BITS-1:0]        entry_tag,
  input  logic                       entry_two,
  input  logic                       entry_model,
  input  logic [7:0]                 entry_window_dx,
  input  logic [7:0]                 entry_window_dy,
  input  logic [95:0]                entry_mv,

  // configuration of the CU's version
  output logic [1:0]                 config_version,
  input  logic [LAMBDA_BITS-1:0]     config_lambda,
  input  logic [7:0]                 config_direction_enable,
  input  logic [3:0]                 config_distance_enable,
  input  logic [4*DISTANCE_BITS-1:0] config_distance,
  output logic                       version_release,
  output logic [1:0]                 version_release_index,

  // original rows
  input  logic [3:0]                 rows_complete,
  output logic                       original_release_valid,
  output logic [1:0]                 original_release_slot,

  // complete windows
  input  logic                       window_valid,
  input  logic                       window_buffer,
  input  logic [6:0]                 window_tag,
  output logic                       window_take,
  output logic                       window_drop,
  output logic                       window_release_valid,
  output logic                       window_release_buffer,

  // CU start to the engine
  output logic                       start_valid,
  input  logic                       start_ready,
  output logic [TAG_BITS-1:0]        start_tag,
  output logic                       start_two,
  output logic                       start_no_window,
  output logic                       start_buffer,
  output logic [1:0]                 start_original_slot,
  output logic [LAMBDA_BITS-1:0]     start_lambda,
  output logic [7:0]                 start_direction_enable,
  output logic [3:0]                 start_distance_enable,
  output logic [4*DISTANCE_BITS-1:0] start_distance,
  output logic [7:0]                 start_window_dx,
  output logic [7:0]                 start_window_dy,
  output logic [1:0]                 start_model,
  output logic [191:0]               start_mv,

  // CU done from the engine
  input  logic                       done_valid,
  input  logic                       done_no_window,
  input  logic                       done_buffer,
  input  logic [1:0]                 done_original_slot,

  // result transferred at the port
  input  logic                       result_transfer
);

  // head of the CU queue
  logic [5:0]          head;
  logic [5:0]          head_after;
  logic                open_at_head;
  logic [4:0]          head_slot;
  logic                head_opened;
  logic                head_closed;
  logic                head_known;
  logic [TAG_BITS-1:0] head_tag;
  logic                head_two;
  logic                fetch_issue;
  logic [1:0]          fetch_step;

  // window decision
  logic [6:0] tag_distance;
  logic       window_own;
  logic       window_earlier;
  logic       start;

  // start preparation, one step a cycle
  logic [4:0] step;
  logic [4:0] start_cu_slot;
  logic       start_busy;
  logic [1:0] reserved_count;
  logic [1:0] cu_version;

  // versions of reserved CUs, oldest in entry 0
  logic [1:0] version_queue_valid;
  logic [1:0] version_queue [2];
  logic       version_push;

  assign head_slot = head[4:0];
  assign head_opened = head != cu_opened;
  assign head_closed = head != cu_closed;
  assign head_after = head + 6'd1;

  // the CU opening now becomes the head, compared both ways ahead of the decision
  assign open_at_head = open_event && (start ? cu_opened == head_after : cu_opened == head);

  // The head CU's tag and count come from the intake as the CU opens, or
  // from candidate 0 in the model memory when the CU opened before it
  // became the head. The fetch uses a cycle that the start reads leave free.
  assign fetch_issue = head_opened && !head_known && fetch_step == 2'b00 && !step[0];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      fetch_step <= 2'b00;
    else
      fetch_step <= {fetch_step[0], fetch_issue};
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_known <= 1'b0;
    end else if (open_at_head) begin
      head_known <= 1'b1;
      head_tag <= open_tag;
      head_two <= open_two;
    end else if (fetch_step[1]) begin
      head_known <= 1'b1;
      head_tag <= entry_tag;
      head_two <= entry_two;
    end else if (start) begin
      head_known <= 1'b0;
    end
  end

  // window tag minus CU tag, modulo 128
  assign tag_distance = window_tag - head_tag[6:0];
  assign window_own = tag_distance == 7'd0;
  assign window_earlier = tag_distance[6];

  // a window of an earlier CU is dropped as soon as the head CU is known
  assign window_drop = window_valid && head_known && window_earlier;

  // the start rule of the interface
  assign start = window_valid
    && !window_earlier
    && head_known
    && head_closed
    && rows_complete[head[1:0]]
    && (reserved_count != 2'd2)
    && !start_busy;
  assign window_take = start && window_own;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      head <= 6'd0;
    else if (start)
      head <= head_after;
  end

  // reserve a result entry at start and release it at the transfer
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      reserved_count <= 2'd0;
    else
      reserved_count <= reserved_count + {1'b0, start} - {1'b0, result_transfer};
  end

  // The start is prepared in fixed steps: read candidate 0, read candidate 1,
  // take candidate 0, take candidate 1 and the configuration, then wait, so
  // that an idle engine always sees the start eight edges after the last beat.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      step <= 5'd0;
    else
      step <= {step[3:0], start};
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      start_busy <= 1'b0;
    else if (start)
      start_busy <= 1'b1;
    else if (start_valid && start_ready)
      start_busy <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      model_read <= 1'b0;
      model_read_address <= 6'd0;
    end else begin
      model_read <= start || (step[0] && start_two) || fetch_issue;
      model_read_address <= step[0] ? {start_cu_slot, 1'b1} : {head_slot, 1'b0};
    end
  end

  // fields known at the decision
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_cu_slot <= 5'd0;
      start_two <= 1'b0;
    end else if (start) begin
      start_cu_slot <= head_slot;
      start_two <= head_two;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      start_tag <= head_tag;
      start_no_window <= !window_own;
      start_buffer <= window_own && window_buffer;
      start_original_slot <= head[1:0];
    end
  end

  // candidate 0 fields
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      cu_version <= 2'd0;
    else if (step[1])
      cu_version <= entry_version;
  end

  always_ff @(posedge core_clk) begin
    if (step[1]) begin
      start_model[0] <= entry_model;
      start_window_dx <= entry_window_dx;
      start_window_dy <= entry_window_dy;
      start_mv[95:0] <= entry_mv;
    end
  end

  // candidate 1 fields and the configuration
  assign config_version = cu_version;

  always_ff @(posedge core_clk) begin
    if (step[2]) begin
      start_model[1] <= start_two && entry_model;
      start_mv[191:96] <= start_two ? entry_mv : 96'd0;
      start_lambda <= config_lambda;
      start_direction_enable <= config_direction_enable;
      start_distance_enable <= config_distance_enable;
      start_distance <= config_distance;
    end
  end

  // Both entries are read, so the intake may reuse the CU slot. The release
  // has its own register beside step[2], which loads the wide start fields.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      cu_release <= 1'b0;
    else
      cu_release <= step[1];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      start_valid <= 1'b0;
    else if (step[4])
      start_valid <= 1'b1;
    else if (start_ready)
      start_valid <= 1'b0;
  end

  // version of each reserved CU until its result transfers
  assign version_push = step[2];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      version_queue_valid <= 2'b00;
    end else if (result_transfer && version_push) begin
      version_queue_valid <= version_queue_valid;
    end else if (result_transfer) begin
      version_queue_valid <= {1'b0, version_queue_valid[1]};
    end else if (version_push) begin
      version_queue_valid <= {version_queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_transfer && version_push && version_queue_valid[1]) begin
      version_queue[0] <= version_queue[1];
      version_queue[1] <= cu_version;
    end else if (result_transfer && version_push) begin
      version_queue[0] <= cu_version;
    end else if (result_transfer) begin
      version_queue[0] <= version_queue[1];
    end else if (version_push && version_queue_valid[0]) begin
      version_queue[1] <= cu_version;
    end else if (version_push) begin
      version_queue[0] <= cu_version;
    end
  end

  assign version_release = result_transfer;
  assign version_release_index = version_queue[0];

  // buffer and slot release at CU done
  assign window_release_valid = done_valid && !done_no_window;
  assign window_release_buffer = done_buffer;
  assign original_release_valid = done_valid;
  assign original_release_slot = done_original_slot;

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (!core_reset_n) reset_seen <= 1'b1;

  // never more than two results reserved
  reserved_limit : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    reserved_count != 2'd3
  );

  // each transfer and each done belongs to a reserved CU
  reserved_done : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    (result_transfer || done_valid) |-> reserved_count != 2'd0
  );

  reserved_version : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    result_transfer |-> version_queue_valid[0]
  );

  // a fetch never meets a start or its reads
  fetch_alone : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    fetch_issue |-> !start && !step[0]
  );

  // the start register holds until the engine takes it
  start_held : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    start_valid |-> start_busy && step == 5'd0
  );
`endif

endmodule
