module prc_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,

  input  logic [3:0]  ring_station_id,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        shadow_valid,
  output logic [8:0]  shadow_n_prb,
  output logic [2:0]  shadow_out_shift,
  input  logic        slot_boundary,
  output logic [23:0] cfg_source,

  input  logic        ev_layer_sync,
  input  logic        ev_late_alloc,
  input  logic        ev_csi_drop,
  input  logic        ev_alloc_drop,
  input  logic        ev_source_drop_header,
  input  logic        ev_source_drop_commit
);

  localparam int COUNTERS = 5;
  localparam logic [8:0] N_PRB_DEFAULT = 9'd273;

  // ring station
  logic        station_hit;
  logic        register_write;
  logic        register_read;
  logic [11:0] register_address;
  logic [31:0] read_data;

  logic        out_valid_q;
  logic        out_write_q;
  logic        out_done_q;
  logic [15:0] out_addr_q;
  logic [31:0] out_data_q;

  assign station_hit = ring_in_valid && (ring_in_addr[15:12] == ring_station_id);
  assign register_write = station_hit && ring_in_write;
  assign register_read = station_hit && !ring_in_write;
  assign register_address = ring_in_addr[11:0];

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
      out_write_q <= 1'b0;
      out_done_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
      out_write_q <= ring_in_write;
      out_done_q <= ring_in_done || station_hit;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_addr_q <= ring_in_addr;
    out_data_q <= register_read ? read_data : ring_in_data;
  end

  // the reset synchronizer asserts asynchronously, so this masks the cycle before the flop clears
  assign ring_out_valid = out_valid_q && !ring_reset;
  assign ring_out_write = out_write_q;
  assign ring_out_done = out_done_q;
  assign ring_out_addr = out_addr_q;
  assign ring_out_data = out_data_q;

  // configuration registers
  logic [8:0]  n_prb_q;
  logic [2:0]  out_shift_q;
  logic [23:0] source_q;
  logic        source_write_q;
  logic        source_clock_enable;
  logic        source_clock;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      n_prb_q <= N_PRB_DEFAULT;
      out_shift_q <= 3'd0;
      source_write_q <= 1'b0;
    end else begin
      if (register_write && register_address == 12'h004)
        n_prb_q <= ring_in_data[8:0];
      if (register_write && register_address == 12'h005)
        out_shift_q <= ring_in_data[2:0];
      source_write_q <= register_write && register_address == 12'h006;
    end
  end

  // SOURCE loads one cycle after its packet, from the station's output register
  assign source_clock_enable = source_write_q || ring_reset;

  prc_clock_gate u_source_gate (
    .clk       (ring_clk),
    .enable    (source_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (source_clock)
  );

  always_ff @(posedge source_clock) begin
    if (ring_reset)
      source_q <= 24'd0;
    else
      source_q <= out_data_q[23:0];
  end

  // apply handshake, ring side
  logic [2:0]  ring_sync_in;
  logic [2:0]  ring_sync_out;
  logic        config_ack_sync;
  logic        fetch_req_sync;
  logic        status_req_sync;

  logic        config_req_q;
  logic        apply_pending_q;
  logic        fetch_pending_q;
  logic        fetch_seen_q;
  logic        held_load_q;
  logic        held_update_q;
  logic        apply_write;
  logic        handshake_idle;
  logic        transfer_start;
  logic        apply_busy;

  logic [8:0]  held_n_prb_q;
  logic [2:0]  held_out_shift_q;
  logic [23:0] held_source_q;
  logic        held_clock_enable;
  logic        held_clock;

  logic [8:0]  mapped_n_prb;

  prc_sync2 #(.WIDTH(3)) u_ring_sync (
    .clk (ring_clk),
    .d   (ring_sync_in),
    .q   (ring_sync_out)
  );

  assign config_ack_sync = ring_sync_out[0];
  assign fetch_req_sync = ring_sync_out[1];
  assign status_req_sync = ring_sync_out[2];

  assign apply_write = register_write && register_address == 12'h008;
  assign handshake_idle = !config_req_q && !config_ack_sync && !held_load_q;
  assign transfer_start = handshake_idle && (apply_write || apply_pending_q || fetch_pending_q);
  assign apply_busy = apply_pending_q || fetch_pending_q || held_load_q || config_req_q
                   || config_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_req_q <= 1'b0;
      apply_pending_q <= 1'b0;
      fetch_pending_q <= 1'b0;
      fetch_seen_q <= 1'b0;
      held_load_q <= 1'b0;
      held_update_q <= 1'b0;
    end else begin
      held_load_q <= transfer_start;
      held_update_q <= transfer_start && (apply_write || apply_pending_q);

      if (transfer_start)
        apply_pending_q <= 1'b0;
      else if (apply_write)
        apply_pending_q <= 1'b1;

      fetch_seen_q <= fetch_req_sync;
      if (transfer_start)
        fetch_pending_q <= 1'b0;
      else if (fetch_req_sync && !fetch_seen_q)
        fetch_pending_q <= 1'b1;

      if (held_load_q)
        config_req_q <= 1'b1;
      else if (config_ack_sync)
        config_req_q <= 1'b0;
    end
  end

  // held copy
  assign mapped_n_prb = (n_prb_q == 9'd0 || n_prb_q > N_PRB_DEFAULT) ? N_PRB_DEFAULT : n_prb_q;
  assign held_clock_enable = held_update_q || ring_reset;

  prc_clock_gate u_held_gate (
    .clk       (ring_clk),
    .enable    (held_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (ring_reset) begin
      held_n_prb_q <= N_PRB_DEFAULT;
      held_out_shift_q <= 3'd0;
      held_source_q <= 24'd0;
    end else begin
      held_n_prb_q <= mapped_n_prb;
      held_out_shift_q <= out_shift_q;
      held_source_q <= source_q;
    end
  end

  // status copy, ring side
  logic                     status_ack_q;
  logic                     status_load_q;
  logic                     status_copy_clock;
  logic [COUNTERS*16-1:0]   status_copy_q;
  logic [COUNTERS*16-1:0]   status_hold_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_ack_q <= 1'b0;
      status_load_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_sync;
      status_load_q <= status_req_sync && !status_ack_q;
    end
  end

  prc_clock_gate u_status_copy_gate (
    .clk       (ring_clk),
    .enable    (status_load_q),
    .scan_en   (scan_en),
    .gated_clk (status_copy_clock)
  );

  always_ff @(posedge status_copy_clock) begin
    status_copy_q <= status_hold_q;
  end

  // register read
  always_comb begin
    read_data = 32'd0;
    case (register_address)
      12'h000: read_data = 32'h5052_4301;
      12'h004: read_data[8:0] = n_prb_q;
      12'h005: read_data[2:0] = out_shift_q;
      12'h006: read_data[23:0] = source_write_q ? out_data_q[23:0] : source_q;
      12'h008: read_data[0] = apply_busy;
      12'h010: read_data[15:0] = status_copy_q[15:0];
      12'h011: read_data[15:0] = status_copy_q[31:16];
      12'h012: read_data[15:0] = status_copy_q[47:32];
      12'h013: read_data[15:0] = status_copy_q[63:48];
      12'h014: read_data[15:0] = status_copy_q[79:64];
      default: read_data = 32'd0;
    endcase
  end

  // apply handshake, compute side
  logic [2:0]  compute_sync_in;
  logic [2:0]  compute_sync_out;
  logic        config_req_sync;
  logic        fetch_ack_sync;
  logic        status_ack_sync;

  logic        config_ack_q;
  logic        shadow_load_q;
  logic        source_load_q;
  logic        shadow_valid_q;
  logic        fetch_req_q;
  logic        shadow_clock;
  logic        shadow_source_clock;

  logic [8:0]  shadow_n_prb_q;
  logic [2:0]  shadow_out_shift_q;
  logic [23:0] shadow_source_q;

  prc_sync2 #(.WIDTH(3)) u_compute_sync (
    .clk (clk),
    .d   (compute_sync_in),
    .q   (compute_sync_out)
  );

  assign config_req_sync = compute_sync_out[0];
  assign fetch_ack_sync = compute_sync_out[1];
  assign status_ack_sync = compute_sync_out[2];

  // a compute reset asks for the held copy again and keeps asking until one has arrived
  always_ff @(posedge clk) begin
    if (reset) begin
      config_ack_q <= 1'b0;
      shadow_load_q <= 1'b0;
      source_load_q <= 1'b0;
      shadow_valid_q <= 1'b0;
      fetch_req_q <= 1'b0;
    end else begin
      config_ack_q <= config_req_sync;
      shadow_load_q <= config_req_sync && !config_ack_q;
      source_load_q <= shadow_load_q;
      if (source_load_q)
        shadow_valid_q <= 1'b1;

      if (shadow_valid_q)
        fetch_req_q <= 1'b0;
      else if (!fetch_ack_sync)
        fetch_req_q <= 1'b1;
    end
  end

  prc_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_load_q),
    .scan_en   (scan_en),
    .gated_clk (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow_n_prb_q <= held_n_prb_q;
    shadow_out_shift_q <= held_out_shift_q;
  end

  // SOURCE loads a cycle after the other fields because the active copy below takes it a
  // cycle after the slot boundary, so both see the same apply
  prc_clock_gate u_shadow_source_gate (
    .clk       (clk),
    .enable    (source_load_q),
    .scan_en   (scan_en),
    .gated_clk (shadow_source_clock)
  );

  always_ff @(posedge shadow_source_clock) begin
    shadow_source_q <= held_source_q;
  end

  assign shadow_valid = shadow_valid_q;
  assign shadow_n_prb = shadow_n_prb_q;
  assign shadow_out_shift = shadow_out_shift_q;

  // active source
  logic        boundary_q;
  logic        slot_started_q;
  logic [23:0] active_source_q;
  logic        active_source_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      boundary_q <= 1'b0;
      slot_started_q <= 1'b0;
    end else begin
      boundary_q <= slot_boundary;
      if (boundary_q)
        slot_started_q <= 1'b1;
    end
  end

  prc_clock_gate u_active_source_gate (
    .clk       (clk),
    .enable    (boundary_q),
    .scan_en   (scan_en),
    .gated_clk (active_source_clock)
  );

  always_ff @(posedge active_source_clock) begin
    active_source_q <= shadow_source_q;
  end

  assign cfg_source = slot_started_q ? active_source_q : shadow_source_q;

  // status counters
  logic [COUNTERS-1:0] increment_q;
  logic                source_double_q;
  logic [COUNTERS*16-1:0] counts;

  always_ff @(posedge clk) begin
    if (reset) begin
      increment_q <= '0;
      source_double_q <= 1'b0;
    end else begin
      increment_q <= {ev_alloc_drop,
                      ev_late_alloc,
                      ev_source_drop_header || ev_source_drop_commit,
                      ev_csi_drop,
                      ev_layer_sync};
      source_double_q <= ev_source_drop_header && ev_source_drop_commit;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        count_clock;
    logic        count_enable;
    logic [15:0] count_q;
    logic [16:0] count_sum;

    assign count_enable = increment_q[index] || reset;

    prc_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (count_enable),
      .scan_en   (scan_en),
      .gated_clk (count_clock)
    );

    if (index == 2) begin : g_source
      assign count_sum = {1'b0, count_q} + (source_double_q ? 17'd2 : 17'd1);
    end else begin : g_single
      assign count_sum = {1'b0, count_q} + 17'd1;
    end

    always_ff @(posedge count_clock) begin
      if (reset)
        count_q <= 16'd0;
      else if (count_sum[16])
        count_q <= 16'hffff;
      else
        count_q <= count_sum[15:0];
    end

    assign counts[16*index +: 16] = count_q;
  end

  // status copy, compute side
  logic        status_req_q;
  logic        status_armed_q;
  logic        status_capture_q;
  logic        status_hold_clock;
  logic        status_idle;

  // the first transfer after a reset resends the held counts, because a request cut short by
  // the reset may still reach the ring side and load the hold register
  assign status_idle = !status_req_q && !status_ack_sync && !status_capture_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_req_q <= 1'b0;
      status_armed_q <= 1'b0;
      status_capture_q <= 1'b0;
    end else begin
      status_capture_q <= status_idle && status_armed_q;
      if ((status_idle && !status_armed_q) || status_capture_q)
        status_req_q <= 1'b1;
      else if (status_ack_sync) begin
        status_req_q <= 1'b0;
        status_armed_q <= 1'b1;
      end
    end
  end

  prc_clock_gate u_status_hold_gate (
    .clk       (clk),
    .enable    (status_capture_q),
    .scan_en   (scan_en),
    .gated_clk (status_hold_clock)
  );

  always_ff @(posedge status_hold_clock) begin
    status_hold_q <= counts;
  end

  // crossings
  assign ring_sync_in = {status_req_q, fetch_req_q, config_ack_q};
  assign compute_sync_in = {status_ack_q, fetch_seen_q, config_req_q};

endmodule
