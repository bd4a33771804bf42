// Candidate intake

module candidate_intake
  import axinite_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,

  // candidate stream
  input  logic                     candidate_valid,
  output logic                     candidate_ready,
  input  logic [127:0]             candidate_data,

  // CU queue, pointers count CUs modulo 64
  output logic [5:0]               cu_opened,
  output logic [5:0]               cu_closed,
  output logic                     open_event,
  output logic [TAG_BITS-1:0]      open_tag,
  output logic                     open_two,
  input  logic                     cu_release,

  // candidate model reads
  input  logic                     model_read,
  input  logic [5:0]               model_read_address,
  output logic [1:0]               entry_version,
  output logic [TAG_BITS-1:0]      entry_tag,
  output logic                     entry_two,
  output logic                     entry_model,
  output logic [7:0]               entry_window_dx,
  output logic [7:0]               entry_window_dy,
  output logic [95:0]              entry_mv,

  // configuration of a version
  input  logic [1:0]               config_version,
  output logic [LAMBDA_BITS-1:0]   config_lambda,
  output logic [7:0]               config_direction_enable,
  output logic [3:0]               config_distance_enable,
  output logic [4*DISTANCE_BITS-1:0] config_distance,

  // version release when a result transfers
  input  logic                     version_release,
  input  logic [1:0]               version_release_index
);

  localparam logic [4*DISTANCE_BITS-1:0] DEFAULT_DISTANCE = {10'd32, 10'd16, 10'd8, 10'd4};

  // packet held for processing
  logic         pending_valid;
  logic [127:0] pending_data;
  logic         pending_config;
  logic         pending_two;

  // configuration versions
  logic [1:0]             current_version;
  logic [1:0]             current_version_next;
  logic [3:0]             version_in_use_next;
  logic [1:0]             next_version;
  logic [1:0]             config_target;
  logic [5:0]             version_count [4];
  logic [5:0]             version_count_next [4];
  logic [3:0]             version_in_use;
  logic                   config_blocked;
  logic [LAMBDA_BITS-1:0] slot_lambda [4];
  logic [7:0]             slot_direction_enable [4];
  logic [3:0]             slot_distance_enable [4];
  logic [4*DISTANCE_BITS-1:0] slot_distance [4];
  logic [4*DISTANCE_BITS-1:0] packet_distance;

  // CU slots in the model memory
  logic [5:0]          cu_free;
  logic [5:0]          cu_opened_next;
  logic [5:0]          cu_closed_next;
  logic [5:0]          cu_free_next;
  logic                cu_open;
  logic                cu_full;

  // processing
  logic         candidate_blocked;
  logic         drain;
  logic         accept;
  logic         write_candidate;
  logic         apply_config;
  logic         new_cu;
  logic         close_cu;
  logic         model_enable;
  logic         model_write;
  logic [5:0]   model_address;
  logic [255:0] model_write_data;
  logic [255:0] model_read_data;

  assign pending_config = pending_data[127];
  assign pending_two = pending_data[125];

  // versions in use by CUs whose results have not transferred
  for (genvar version = 0; version < 4; version++) begin : g_version_use
    assign version_count_next[version] = version_count[version]
      + {5'd0, new_cu && current_version == 2'(version)}
      - {5'd0, version_release && version_release_index == 2'(version)};

    assign version_in_use_next[version] = version_count_next[version] != 6'd0;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        version_count[version] <= 6'd0;
        version_in_use[version] <= 1'b0;
      end else begin
        version_count[version] <= version_count_next[version];
        version_in_use[version] <= version_in_use_next[version];
      end
    end
  end

  // An unused current slot is rewritten in place, so the slots in use stay
  // contiguous in the ring and a packet waits only while all four are held.
  assign next_version = current_version + 2'd1;
  assign config_target = version_in_use[current_version] ? next_version : current_version;
  assign current_version_next = apply_config ? config_target : current_version;

  // blocked flag in a register, for the ready path
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      config_blocked <= 1'b0;
    else
      config_blocked <= version_in_use_next[current_version_next]
        && version_in_use_next[current_version_next + 2'd1];
  end

  // CU slots, with the open and full flags kept in registers for the ready path
  assign cu_opened_next = cu_opened + {5'd0, new_cu};
  assign cu_closed_next = cu_closed + {5'd0, close_cu};
  assign cu_free_next = cu_free + {5'd0, cu_release};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cu_opened <= 6'd0;
      cu_closed <= 6'd0;
      cu_free <= 6'd0;
      cu_open <= 1'b0;
      cu_full <= 1'b0;
    end else begin
      cu_opened <= cu_opened_next;
      cu_closed <= cu_closed_next;
      cu_free <= cu_free_next;
      cu_open <= cu_opened_next != cu_closed_next;
      cu_full <= (cu_opened_next[4:0] == cu_free_next[4:0]) && (cu_opened_next[5] != cu_free_next[5]);
    end
  end

  // a pending packet waits for a model read, a free CU slot or a free version
  assign candidate_blocked = model_read || (!cu_open && cu_full);
  assign drain = pending_valid && (pending_config ? !config_blocked : !candidate_blocked);
  assign candidate_ready = core_reset_n && !config_blocked && (!pending_valid || drain);
  assign accept = candidate_valid && candidate_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      pending_valid <= 1'b0;
    else if (accept)
      pending_valid <= 1'b1;
    else if (drain)
      pending_valid <= 1'b0;
  end

  // Load the beat whenever the register is free at this edge, valid or not,
  // so that the wide load waits on no port; only an accepted beat is marked.
  always_ff @(posedge core_clk) begin
    if (!pending_valid || drain)
      pending_data <= candidate_data;
  end

  assign write_candidate = drain && !pending_config;
  assign apply_config = drain && pending_config;
  assign new_cu = write_candidate && !cu_open;
  assign close_cu = write_candidate && (cu_open || !pending_two);

  // configuration slots, slot 0 holds the reset configuration
  for (genvar index = 0; index < 4; index++) begin : g_packet_distance
    assign packet_distance[DISTANCE_BITS*index +: DISTANCE_BITS] = pending_data[16*index +: DISTANCE_BITS];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      current_version <= 2'd0;
    else
      current_version <= current_version_next;
  end

  for (genvar version = 0; version < 4; version++) begin : g_config_slot
    if (version == 0) begin : g_reset_slot
      always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
          slot_lambda[version] <= '0;
          slot_direction_enable[version] <= 8'hff;
          slot_distance_enable[version] <= 4'hf;
          slot_distance[version] <= DEFAULT_DISTANCE;
        end else if (apply_config && config_target == 2'(version)) begin
          slot_lambda[version] <= pending_data[123:112];
          slot_direction_enable[version] <= pending_data[111:104];
          slot_distance_enable[version] <= pending_data[103:100];
          slot_distance[version] <= packet_distance;
        end
      end
    end else begin : g_plain_slot
      always_ff @(posedge core_clk) begin
        if (apply_config && config_target == 2'(version)) begin
          slot_lambda[version] <= pending_data[123:112];
          slot_direction_enable[version] <= pending_data[111:104];
          slot_distance_enable[version] <= pending_data[103:100];
          slot_distance[version] <= packet_distance;
        end
      end
    end

  end

  assign config_lambda = slot_lambda[config_version];
  assign config_direction_enable = slot_direction_enable[config_version];
  assign config_distance_enable = slot_distance_enable[config_version];
  assign config_distance = slot_distance[config_version];

  // CU opened at this edge, for the scheduler's head
  assign open_event = new_cu;
  assign open_tag = pending_data[123:116];
  assign open_two = pending_two;

  // model memory, reads take priority over writes
  assign model_enable = core_reset_n && (model_read || write_candidate);
  assign model_write = core_reset_n && write_candidate;
  assign model_address = model_read ? model_read_address : {cu_closed[4:0], cu_open};

  always_comb begin
    model_write_data = '0;
    model_write_data[95:80] = pending_data[15:0];
    model_write_data[79:64] = pending_data[31:16];
    model_write_data[63:48] = pending_data[47:32];
    model_write_data[47:32] = pending_data[63:48];
    model_write_data[31:16] = pending_data[79:64];
    model_write_data[15:0] = pending_data[95:80];
    model_write_data[103:96] = pending_data[115:108];
    model_write_data[111:104] = pending_data[107:100];
    model_write_data[112] = pending_data[126];
    model_write_data[114:113] = current_version;
    model_write_data[122:115] = pending_data[123:116];
    model_write_data[123] = pending_two;
  end

  model_ram u_model_ram (
    .clk        (core_clk),
    .enable     (model_enable),
    .write      (model_write),
    .address    (model_address),
    .write_data (model_write_data),
    .read_data  (model_read_data)
  );

  assign entry_mv = model_read_data[95:0];
  assign entry_window_dx = model_read_data[103:96];
  assign entry_window_dy = model_read_data[111:104];
  assign entry_model = model_read_data[112];
  assign entry_version = model_read_data[114:113];
  assign entry_tag = model_read_data[122:115];
  assign entry_two = model_read_data[123];

`ifndef SYNTHESIS
  // The assertions start at the first reset: before it, the registers
  // hold whatever power-up gave them
  bit reset_seen = 1'b0;
  always @(posedge core_clk) if (!core_reset_n) reset_seen <= 1'b1;

  // a configuration never replaces a version that a CU still uses
  config_slot_free : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    apply_config |-> !version_in_use[config_target]
  );

  // every released version is held by a CU
  release_held : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    version_release |-> version_in_use[version_release_index]
  );

  // the scheduler releases only closed CUs
  release_closed : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    cu_release |-> cu_free != cu_closed
  );

  // a new CU always finds a free slot
  slot_free : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    new_cu |-> !cu_full
  );
`endif

endmodule
