`timescale 1ns/1ps

module prc_tb;

  localparam logic [3:0] STATION = 4'h3;
  localparam logic [3:0] OTHER_STATION = 4'hc;
  localparam logic [31:0] ID_VALUE = 32'h5052_4301;
  localparam real RING_PERIOD_NS = 8.0;
  localparam int GRACE_CYCLES = 8;
  localparam int POWER_UP_RING_CYCLES = 6;
  localparam int POWER_UP_CYCLES = 40;
  localparam int SCAN_RESET_MIN_CYCLES = 4;
  localparam int QUIET_CYCLES = 64;
  localparam int TAIL_CYCLES = 200;
  localparam int RING_WAIT_READS = 200;

  typedef enum int {
    CMD_CSI,
    CMD_CSI_REPEAT,
    CMD_IDLE,
    CMD_WAIT_BEATS,
    CMD_RING_WRITE,
    CMD_RING_READ,
    CMD_RING_WAIT,
    CMD_APPLY,
    CMD_ANT_READY,
    CMD_LAYER_RATE,
    CMD_LAYER_HOLD,
    CMD_LAYER_HOLD_AT,
    CMD_LAYER_RELEASE,
    CMD_RESET_COMPUTE,
    CMD_RESET_RING,
    CMD_RESET_BOTH,
    CMD_SCAN_RESET,
    CMD_CHECK_LAYER,
    CMD_CHECK_CSI,
    CMD_LATENCY,
    CMD_WINDOW_START,
    CMD_WINDOW_END,
    CMD_EXPECT_CYCLES,
    CMD_END
  } command_kind_t;

  // ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [127:0] layer_tdata = '0;
  logic         layer_tvalid = 1'b0;
  logic         layer_tlast = 1'b0;
  logic [8:0]   layer_tuser = '0;
  wire          layer_tready;

  wire  [255:0] ant_tdata;
  wire          ant_tvalid;
  logic         ant_tready = 1'b1;
  wire          ant_tlast;
  wire  [8:0]   ant_tuser;

  logic [63:0]  csi_tdata = '0;
  logic         csi_tvalid = 1'b0;
  logic         csi_tlast = 1'b0;
  wire          csi_tready;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_done = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_done;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  prc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_station_id (STATION),
    .layer_tdata     (layer_tdata),
    .layer_tvalid    (layer_tvalid),
    .layer_tready    (layer_tready),
    .layer_tlast     (layer_tlast),
    .layer_tuser     (layer_tuser),
    .ant_tdata       (ant_tdata),
    .ant_tvalid      (ant_tvalid),
    .ant_tready      (ant_tready),
    .ant_tlast       (ant_tlast),
    .ant_tuser       (ant_tuser),
    .csi_tdata       (csi_tdata),
    .csi_tvalid      (csi_tvalid),
    .csi_tready      (csi_tready),
    .csi_tlast       (csi_tlast),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_done    (ring_in_done),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_done   (ring_out_done),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // case data
  string case_dir = "";
  int watchdog_cycles = 2000000;
  int stall_limit = 50000;

  logic [8:0]   layer_user_list[$];
  logic         layer_last_list[$];
  logic [127:0] layer_data_list[$];
  int layer_count = 0;

  bit           expect_mark_list[$];
  logic [8:0]   expect_user_list[$];
  logic         expect_last_list[$];
  logic [255:0] expect_data_list[$];
  int           expect_line_list[$];
  int           expect_repeat_list[$];
  int expect_count = 0;
  int expect_beats = 0;
  int expect_marks = 0;

  int           command_kind_list[$];
  logic [63:0]  command_a_list[$];
  logic [63:0]  command_b_list[$];
  logic [63:0]  command_c_list[$];
  int           command_line_list[$];
  string        command_text_list[$];
  bit           command_used_list[$];
  int command_count = 0;
  int command_index = 0;

  // clocks
  real period_ns = 0.709;
  int period_ps = 709;
  real clk_high_ns = 0.354;
  real clk_low_ns = 0.355;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // ring_clk starts at an odd offset so that its edges do not line up with clk
  initial begin
    #2.345;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // failure
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  bit events_started = 1'b0;

  function automatic string where_now();
    if (!events_started)
      return "power-up";
    if (command_index < command_count)
      return $sformatf("events.txt line %0d (%s)", command_line_list[command_index], command_text_list[command_index]);
    return "after the last event";
  endfunction

  // compute monitor state
  longint cycle = 0;
  int release_edges = 0;
  bit compute_in_reset = 1'b1;
  bit reset_noted = 1'b0;
  int compute_resets = 0;
  int scan_clk_edges = 0;
  int scan_ring_edges = 0;

  int ant_beats = 0;
  int compared_beats = 0;
  int ignored_beats = 0;
  int dropped_lines = 0;
  longint last_beat_cycle = 0;
  int quiet_cycles = 0;
  int stall_cycles = 0;
  int longest_stall = 0;
  int progress = 0;
  int progress_seen = 0;
  bit resync_wait = 1'b0;
  int expect_next = 0;
  int expect_repeat_done = 0;
  bit tail_mode = 1'b0;

  int walk_slot = -1;
  int walk_symbol = 0;
  int walk_beat = 0;

  bit           ant_waiting = 1'b0;
  logic [255:0] held_data = '0;
  logic         held_last = 1'b0;
  logic [8:0]   held_user = '0;

  int layer_accepted = 0;
  longint layer_accept_cycle = 0;

  // layer driver controls
  int layer_offered = -1;
  bit layer_hold = 1'b0;
  int layer_limit = -1;
  int layer_rate = 100;
  int layer_force_request = 0;
  int layer_force_served = 0;
  bit layer_forced = 1'b0;
  bit layer_enabled = 1'b0;

  int ant_ready_percent = 100;

  // each driver draws from its own xorshift generator, so that a run repeats exactly in every
  // simulator, whatever order the two drivers run in at a clock edge.
  longint unsigned layer_random = 64'h9e37_79b9_7f4a_7c15;
  longint unsigned ant_random = 64'hc2b2_ae3d_27d4_eb4f;

  function automatic longint unsigned xorshift(input longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic string word_text(input logic [31:0] word);
    return $sformatf("I %0d Q %0d", $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  task automatic report_mismatch();
    int line;
    int beat_in_re;
    int re;
    line = expect_line_list[expect_next];
    beat_in_re = walk_beat % 2;
    re = walk_beat / 2;
    $display("ant beat %0d (expect.hex line %0d, repeat %0d of %0d) at %0.3f ns, cycle %0d",
             ant_beats, line, expect_repeat_done + 1, expect_repeat_list[expect_next], $realtime, cycle);
    $display("  position: slot %0d, symbol %0d, RE %0d (PRB %0d), beat %0d of the RE",
             walk_slot, walk_symbol, re, re / 12, beat_in_re);
    $display("  expected tuser %03h tlast %0d tdata %064h",
             expect_user_list[expect_next], expect_last_list[expect_next], expect_data_list[expect_next]);
    $display("  got      tuser %03h tlast %0d tdata %064h", ant_tuser, ant_tlast, ant_tdata);
    for (int q = 0; q < 8; q++) begin
      logic [31:0] expected_word;
      logic [31:0] received_word;
      expected_word = expect_data_list[expect_next][32*q +: 32];
      received_word = ant_tdata[32*q +: 32];
      if (expected_word !== received_word)
        $display("  port %0d: expected %s, got %s", 8 * beat_in_re + q, word_text(expected_word), word_text(received_word));
    end
    fail($sformatf("ant beat %0d differs from expect.hex line %0d", ant_beats, line));
  endtask

  task automatic drop_to_mark();
    while (expect_next < expect_count && !expect_mark_list[expect_next]) begin
      expect_next++;
      dropped_lines++;
    end
    if (expect_next >= expect_count)
      fail($sformatf("compute reset at %0.3f ns but expect.hex has no resync mark left", $realtime));
    expect_next++;
    expect_repeat_done = 0;
    resync_wait = 1'b1;
  endtask

  task automatic receive_beat();
    ant_beats++;
    last_beat_cycle = cycle;
    if (tail_mode)
      fail($sformatf("ant beat %0d arrived after every expected beat (tuser %03h tlast %0d tdata %064h)",
                     ant_beats, ant_tuser, ant_tlast, ant_tdata));
    if (resync_wait) begin
      if (!ant_tuser[0]) begin
        ignored_beats++;
        return;
      end
      resync_wait = 1'b0;
    end
    if (expect_next >= expect_count)
      fail($sformatf("ant beat %0d arrived after the last line of expect.hex (tuser %03h tlast %0d tdata %064h)",
                     ant_beats, ant_tuser, ant_tlast, ant_tdata));
    if (expect_mark_list[expect_next])
      fail($sformatf("ant beat %0d arrived at the resync mark on expect.hex line %0d with no compute reset",
                     ant_beats, expect_line_list[expect_next]));
    if (expect_user_list[expect_next][0]) begin
      walk_slot = expect_user_list[expect_next][8:1];
      walk_symbol = 0;
      walk_beat = 0;
    end
    if (ant_tuser !== expect_user_list[expect_next] || ant_tlast !== expect_last_list[expect_next]
        || ant_tdata !== expect_data_list[expect_next])
      report_mismatch();
    compared_beats++;
    walk_beat++;
    if (expect_last_list[expect_next]) begin
      walk_symbol++;
      walk_beat = 0;
    end
    expect_repeat_done++;
    if (expect_repeat_done >= expect_repeat_list[expect_next]) begin
      expect_next++;
      expect_repeat_done = 0;
    end
  endtask

  // compute monitor and checker
  always @(posedge clk) begin
    cycle = cycle + 1;
    compute_in_reset = !rst_n || release_edges < 2;
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 2)
      release_edges = release_edges + 1;

    if (!rst_n && !reset_noted) begin
      reset_noted = 1'b1;
      compute_resets++;
      if (compute_resets > 1)
        drop_to_mark();
    end
    if (rst_n)
      reset_noted = 1'b0;

    if (cycle > GRACE_CYCLES) begin
      if (test_mode === 1'b1)
        scan_clk_edges++;
      if (compute_in_reset) begin
        if (layer_tready !== 1'b0)
          fail($sformatf("layer_tready is %b during a compute reset at %0.3f ns", layer_tready, $realtime));
        if (csi_tready !== 1'b0)
          fail($sformatf("csi_tready is %b during a compute reset at %0.3f ns", csi_tready, $realtime));
        if (ant_tvalid !== 1'b0)
          fail($sformatf("ant_tvalid is %b during a compute reset at %0.3f ns", ant_tvalid, $realtime));
      end else begin
        if ($isunknown(layer_tready) || $isunknown(csi_tready) || $isunknown(ant_tvalid))
          fail($sformatf("unknown handshake output at %0.3f ns: layer_tready %b csi_tready %b ant_tvalid %b",
                         $realtime, layer_tready, csi_tready, ant_tvalid));
      end
    end

    // axi rule on the antenna stream
    if (!compute_in_reset && ant_waiting) begin
      if (ant_tvalid !== 1'b1)
        fail($sformatf("ant_tvalid dropped at %0.3f ns while a beat waited for ant_tready", $realtime));
      if (ant_tdata !== held_data || ant_tlast !== held_last || ant_tuser !== held_user)
        fail($sformatf("ant beat changed at %0.3f ns while it waited for ant_tready: tuser %03h -> %03h, tlast %0d -> %0d, tdata %064h -> %064h",
                       $realtime, held_user, ant_tuser, held_last, ant_tlast, held_data, ant_tdata));
    end
    ant_waiting = !compute_in_reset && ant_tvalid === 1'b1 && !ant_tready;
    held_data = ant_tdata;
    held_last = ant_tlast;
    held_user = ant_tuser;

    if (!compute_in_reset && ant_tvalid === 1'b1 && ant_tready) begin
      receive_beat();
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end

    if (!compute_in_reset && layer_tvalid && layer_tready === 1'b1) begin
      layer_accepted++;
      layer_accept_cycle = cycle;
    end

    // a hung block would otherwise run to the watchdog, so a wait on the block with no beat on
    // any stream and no event done fails after stall_limit cycles.
    if (quiet_cycles == 0 || (layer_tvalid && layer_tready === 1'b1) || (csi_tvalid && csi_tready === 1'b1)
        || progress != progress_seen) begin
      progress_seen = progress;
      stall_cycles = 0;
    end else begin
      stall_cycles++;
      if (stall_cycles > longest_stall)
        longest_stall = stall_cycles;
      if (stall_cycles >= stall_limit)
        fail($sformatf("no beat on any stream for %0d cycles at %s: %0d ant beats received, expect.hex line %0d next, %0d of %0d layer beats accepted",
                       stall_cycles, where_now(), ant_beats,
                       expect_next < expect_count ? expect_line_list[expect_next] : 0, layer_accepted, layer_count));
    end

    if (cycle >= watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles at %s: %0d ant beats received, expect.hex line %0d next, %0d of %0d layer beats accepted",
                     cycle, where_now(), ant_beats,
                     expect_next < expect_count ? expect_line_list[expect_next] : 0, layer_accepted, layer_count));
  end

  function automatic int draw_layer();
    layer_random = xorshift(layer_random);
    return int'(layer_random % 100);
  endfunction

  // layer driver
  always @(negedge clk) begin
    layer_forced = layer_force_request != layer_force_served;
    layer_force_served = layer_force_request;
    if (!layer_tvalid || layer_offered < layer_accepted) begin
      if (layer_accepted < layer_count
          && (layer_forced || (layer_enabled && !layer_hold && (layer_limit < 0 || layer_accepted < layer_limit)
                               && draw_layer() < layer_rate))) begin
        layer_offered = layer_accepted;
        layer_tuser = layer_user_list[layer_offered];
        layer_tlast = layer_last_list[layer_offered];
        layer_tdata = layer_data_list[layer_offered];
        layer_tvalid = 1'b1;
      end else begin
        layer_tvalid = 1'b0;
        layer_tuser = '0;
        layer_tlast = 1'b0;
        layer_tdata = '0;
      end
    end
  end

  // antenna ready
  always @(negedge clk) begin
    if (tail_mode || ant_ready_percent >= 100)
      ant_tready = 1'b1;
    else begin
      ant_random = xorshift(ant_random);
      ant_tready = int'(ant_random % 100) < ant_ready_percent;
    end
  end

  // ring monitor
  longint ring_cycle = 0;
  int ring_release_edges = 0;
  bit ring_in_reset = 1'b1;
  bit ring_expect_out = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_in_reset = !ring_rst_n || ring_release_edges < 2;
    if (!ring_rst_n)
      ring_release_edges = 0;
    else if (ring_release_edges < 2)
      ring_release_edges = ring_release_edges + 1;

    if (ring_cycle > POWER_UP_RING_CYCLES / 2) begin
      if (test_mode === 1'b1)
        scan_ring_edges++;
      if (ring_in_reset && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b during a ring reset at %0.3f ns", ring_out_valid, $realtime));
      if (!ring_in_reset && !ring_expect_out && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b at %0.3f ns with no packet sent one ring_clk before", ring_out_valid, $realtime));
    end
  end

  // ring master
  task automatic ring_transfer(input bit write, input bit done, input logic [15:0] address, input logic [31:0] data,
                               output logic [50:0] result);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_done = done;
    ring_in_addr = address;
    ring_in_data = data;

    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_expect_out = 1'b1;

    @(posedge ring_clk);
    result = {ring_out_valid, ring_out_write, ring_out_done, ring_out_addr, ring_out_data};

    @(negedge ring_clk);
    ring_expect_out = 1'b0;
    progress++;
  endtask

  task automatic ring_access(input bit write, input logic [11:0] register, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [50:0] result;
    logic [15:0] address;
    address = {STATION, register};
    ring_transfer(write, 1'b0, address, data, result);
    if (result[50] !== 1'b1)
      fail($sformatf("%s of register %03h did not leave the ring one ring_clk later (at %s)",
                     write ? "write" : "read", register, where_now()));
    if (result[49] !== write || result[48] !== 1'b1 || result[47:32] !== address)
      fail($sformatf("%s of register %03h came back as write %b done %b addr %04h (at %s)",
                     write ? "write" : "read", register, result[49], result[48], result[47:32], where_now()));
    if (write && result[31:0] !== data)
      fail($sformatf("write of register %03h came back with data %08h instead of %08h (at %s)",
                     register, result[31:0], data, where_now()));
    read_data = result[31:0];
  endtask

  task automatic ring_pass_through(input bit write, input bit done, input logic [15:0] address, input logic [31:0] data);
    logic [50:0] result;
    ring_transfer(write, done, address, data, result);
    if (result !== {1'b1, write, done, address, data})
      fail($sformatf("packet for station %h changed on its way through: sent write %b done %b addr %04h data %08h, got valid %b write %b done %b addr %04h data %08h",
                     address[15:12], write, done, address, data,
                     result[50], result[49], result[48], result[47:32], result[31:0]));
  endtask

  task automatic ring_read_expect(input logic [11:0] register, input logic [31:0] value);
    logic [31:0] read_data;
    ring_access(1'b0, register, '0, read_data);
    if (read_data !== value)
      fail($sformatf("register %03h reads %08h, expected %08h (at %s)", register, read_data, value, where_now()));
  endtask

  task automatic ring_wait(input logic [11:0] register, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] read_data;
    for (int reads = 0; reads < RING_WAIT_READS; reads++) begin
      ring_access(1'b0, register, '0, read_data);
      if ((read_data & mask) === value)
        return;
    end
    fail($sformatf("register %03h still reads %08h after %0d reads, waiting for %08h under mask %08h (at %s)",
                   register, read_data, RING_WAIT_READS, value, mask, where_now()));
  endtask

  // the first ring access after a ring reset goes out in the first ring_clk cycle after the
  // station leaves reset. it is the next event when that is a ring access, else a read of ID.
  task automatic ring_reset_release(input bit probe);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    if (probe)
      ring_read_expect(12'h000, ID_VALUE);
  endtask

  // csi driver
  function automatic bit next_is_csi(input int after);
    for (int index = after + 1; index < command_count; index++)
      if (!command_used_list[index])
        return command_kind_list[index] inside {CMD_CSI, CMD_CSI_REPEAT};
    return 1'b0;
  endfunction

  function automatic bit next_is_ring(input int after);
    for (int index = after + 1; index < command_count; index++)
      if (!command_used_list[index])
        return command_kind_list[index] inside {CMD_RING_WRITE, CMD_RING_READ, CMD_RING_WAIT, CMD_APPLY};
    return 1'b0;
  endfunction

  task automatic csi_present(input int index);
    csi_tdata = command_b_list[index];
    csi_tlast = command_a_list[index][0];
    csi_tvalid = 1'b1;
  endtask

  task automatic csi_close(input bit keep_valid);
    if (!keep_valid) begin
      @(negedge clk);
      csi_tvalid = 1'b0;
      csi_tlast = 1'b0;
      csi_tdata = '0;
    end
  endtask

  task automatic csi_send(input int index);
    @(negedge clk);
    csi_present(index);
    do
      @(posedge clk);
    while (csi_tready !== 1'b1);
    csi_close(next_is_csi(index));
  endtask

  task automatic csi_send_repeated(input int index);
    for (int beat = 0; beat < command_a_list[index]; beat++) begin
      @(negedge clk);
      csi_tdata = command_b_list[index];
      csi_tlast = command_c_list[index][0];
      csi_tvalid = 1'b1;
      do
        @(posedge clk);
      while (csi_tready !== 1'b1);
    end
    csi_close(next_is_csi(index));
  endtask

  // compute reset release and first-cycle checks
  task automatic compute_reset_release(input int after, input bit csi_follows = 1'b1);
    bit check_layer;
    bit check_csi;
    int csi_index;
    int index;

    check_layer = 1'b0;
    check_csi = 1'b0;
    csi_index = -1;
    index = after + 1;
    while (index < command_count
           && (command_kind_list[index] == CMD_CHECK_LAYER || command_kind_list[index] == CMD_CHECK_CSI)) begin
      if (command_kind_list[index] == CMD_CHECK_LAYER)
        check_layer = 1'b1;
      else
        check_csi = 1'b1;
      command_used_list[index] = 1'b1;
      index++;
    end
    if (check_csi) begin
      for (index = after + 1; index < command_count && csi_index < 0; index++)
        if (!command_used_list[index] && command_kind_list[index] == CMD_CSI)
          csi_index = index;
      if (csi_index < 0)
        fail($sformatf("check_first_cycle_csi after events.txt line %0d has no csi line to send",
                       after >= 0 ? command_line_list[after] : 0));
      command_used_list[csi_index] = 1'b1;
    end
    if (check_layer && layer_accepted >= layer_count)
      fail("check_first_cycle_layer with every layer beat already sent");

    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (check_layer)
      layer_force_request++;
    @(negedge clk);
    if (check_csi)
      csi_present(csi_index);

    @(posedge clk);
    if (check_layer && (layer_tvalid !== 1'b1 || layer_tready !== 1'b1))
      fail($sformatf("layer beat %0d offered in the first cycle after the compute reset at %0.3f ns was not accepted (layer_tready %b)",
                     layer_accepted, $realtime, layer_tready));
    if (check_csi && csi_tready !== 1'b1)
      fail($sformatf("csi beat of events.txt line %0d offered in the first cycle after the compute reset at %0.3f ns was not accepted (csi_tready %b)",
                     command_line_list[csi_index], $realtime, csi_tready));
    if (check_csi)
      csi_close(csi_follows && next_is_csi(after));
    else
      @(negedge clk);
  endtask

  task automatic reset_compute(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    compute_reset_release(command_index);
  endtask

  task automatic reset_ring(input int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.3);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    ring_reset_release(!next_is_ring(command_index));
  endtask

  // the compute domain leaves reset while the ring is still in it, so that its request for the
  // configuration copy waits for the ring
  task automatic reset_both(input int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.3);
    ring_rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    compute_reset_release(command_index, 1'b0);
    repeat (cycles)
      @(posedge ring_clk);
    ring_reset_release(!next_is_ring(command_index));
  endtask

  // scan reset at power-up
  // test_mode moves on a falling edge of clk just after a falling edge of ring_clk, so that the
  // clears of both synchronizers never change near a rising edge of either clock.
  task automatic scan_reset(input int cycles);
    if (cycles < SCAN_RESET_MIN_CYCLES)
      fail($sformatf("scan_reset takes at least %0d ring_clk cycles", SCAN_RESET_MIN_CYCLES));
    if (rst_n !== 1'b0 || ring_rst_n !== 1'b0 || scan_en !== 1'b0)
      fail("scan_reset needs both resets low and scan_en low");
    @(negedge ring_clk);
    @(negedge clk);
    test_mode = 1'b1;
    repeat (2)
      @(posedge ring_clk);

    // a read of ID after a synchronizer's two edges must still be lost
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_addr = {STATION, 12'h000};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_addr = '0;

    repeat (cycles - 3)
      @(posedge ring_clk);
    @(negedge ring_clk);
    @(negedge clk);
    test_mode = 1'b0;
    if (scan_ring_edges < cycles || scan_clk_edges < cycles)
      fail($sformatf("scan_reset: only %0d clk and %0d ring_clk edges were checked", scan_clk_edges, scan_ring_edges));
    $display("scan reset: test_mode high for %0d clk and %0d ring_clk rising edges, both resets held",
             scan_clk_edges, scan_ring_edges);
  endtask

  // latency of one layer beat
  task automatic measure_latency(input int limit);
    int base_beats;
    longint accept_cycle;
    int target;

    layer_hold = 1'b1;
    @(negedge clk);
    while (layer_tvalid || quiet_cycles < QUIET_CYCLES)
      @(negedge clk);
    if (layer_accepted >= layer_count)
      fail($sformatf("latency at %s with every layer beat already sent", where_now()));
    target = layer_accepted + 1;
    layer_force_request++;
    while (layer_accepted < target)
      @(negedge clk);
    accept_cycle = layer_accept_cycle;
    base_beats = ant_beats;
    while (ant_beats < base_beats + 2) begin
      if (cycle - accept_cycle > limit)
        fail($sformatf("latency: the second ant beat after layer beat %0d (accepted at cycle %0d) did not arrive within %0d cycles",
                       target - 1, accept_cycle, limit));
      @(negedge clk);
    end
    $display("latency: layer beat %0d accepted at cycle %0d, second ant beat after it at cycle %0d, %0d cycles (limit %0d)",
             target - 1, accept_cycle, last_beat_cycle, last_beat_cycle - accept_cycle, limit);
    $display("FIGURE latency_cycles %0d", last_beat_cycle - accept_cycle);
    if (last_beat_cycle - accept_cycle > limit)
      fail($sformatf("latency %0d cycles is over the limit of %0d", last_beat_cycle - accept_cycle, limit));
    layer_hold = 1'b0;
    layer_limit = -1;
  endtask

  // throughput window
  longint window_start_cycle = 0;
  int window_start_beats = 0;
  realtime window_start_time = 0;
  bit window_open = 1'b0;
  int window_hundredths = -1;

  task automatic window_begin();
    @(negedge clk);
    window_start_cycle = cycle;
    window_start_beats = ant_beats;
    window_start_time = $realtime;
    window_open = 1'b1;
  endtask

  task automatic window_finish();
    longint cycles;
    int beats;
    real cycles_per_re;
    @(negedge clk);
    if (!window_open)
      fail($sformatf("window_end with no window_start at %s", where_now()));
    cycles = cycle - window_start_cycle;
    beats = ant_beats - window_start_beats;
    if (beats < 2)
      fail($sformatf("throughput window of %0d cycles holds %0d ant beats", cycles, beats));
    cycles_per_re = cycles / (beats / 2.0);
    window_hundredths = $rtoi(cycles_per_re * 100.0 + 0.5);
    window_open = 1'b0;
    $display("window: %0d cycles, %0d ant beats", cycles, beats);
    $display("FIGURE cycles_per_re %0.2f", cycles_per_re);
    $display("FIGURE window_start_ns %0.3f", window_start_time);
    $display("FIGURE window_end_ns %0.3f", $realtime);
  endtask

  // end of run
  task automatic finish_run();
    for (int index = expect_next; index < expect_count; index++)
      if (expect_mark_list[index])
        fail($sformatf("end of events.txt with the resync mark on expect.hex line %0d still ahead", expect_line_list[index]));
    while (expect_next < expect_count)
      @(negedge clk);
    tail_mode = 1'b1;
    repeat (TAIL_CYCLES)
      @(negedge clk);
    if (expect_marks != compute_resets - 1)
      fail($sformatf("expect.hex has %0d resync marks but the run had %0d compute resets", expect_marks, compute_resets - 1));
    $display("ant beats: %0d received, %0d compared, %0d ignored after resets, %0d expected lines dropped by resets",
             ant_beats, compared_beats, ignored_beats, dropped_lines);
    $display("layer beats: %0d of %0d accepted, longest wait with no beat %0d cycles", layer_accepted, layer_count, longest_stall);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // case files
  function automatic bit skip_line(input string line);
    string word;
    if ($sscanf(line, "%s", word) != 1)
      return 1'b1;
    return word.getc(0) == "#";
  endfunction

  task automatic open_case_file(input string name, output int fd);
    string path;
    path = {case_dir, "/", name};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
  endtask

  task automatic load_layer();
    int fd;
    int line_number;
    string line;
    logic [8:0] user;
    logic [3:0] last;
    logic [127:0] data;
    open_case_file("layer.hex", fd);
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%h %h %h", user, last, data) != 3)
        fail($sformatf("layer.hex line %0d cannot be read: %s", line_number, line));
      layer_user_list.push_back(user);
      layer_last_list.push_back(last[0]);
      layer_data_list.push_back(data);
    end
    $fclose(fd);
    layer_count = layer_user_list.size();
  endtask

  task automatic load_expect();
    int fd;
    int line_number;
    string line;
    string tag;
    logic [8:0] user;
    logic [3:0] last;
    logic [255:0] data;
    string repeat_text;
    int repeat_count;
    int fields;
    open_case_file("expect.hex", fd);
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      void'($sscanf(line, "%s", tag));
      if (tag == "M") begin
        expect_mark_list.push_back(1'b1);
        expect_user_list.push_back('0);
        expect_last_list.push_back(1'b0);
        expect_data_list.push_back('0);
        expect_repeat_list.push_back(1);
        expect_marks++;
      end else begin
        repeat_count = $sscanf(line, "%s %h %h %h", tag, user, last, data) == 4 ? 1 : -1;
        fields = $sscanf(line, "%s %s %s %s %s", tag, repeat_text, repeat_text, repeat_text, repeat_text);
        if (fields == 5 && repeat_count == 1)
          repeat_count = repeat_text.len() > 1 && repeat_text.getc(0) == "*"
                         ? parse_decimal(repeat_text.substr(1, repeat_text.len() - 1)) : -1;
        if (tag != "B" || repeat_count < 1)
          fail($sformatf("expect.hex line %0d cannot be read: %s", line_number, line));
        expect_repeat_list.push_back(repeat_count);
        expect_beats += repeat_count;
        expect_mark_list.push_back(1'b0);
        expect_user_list.push_back(user);
        expect_last_list.push_back(last[0]);
        expect_data_list.push_back(data);
      end
      expect_line_list.push_back(line_number);
    end
    $fclose(fd);
    expect_count = expect_mark_list.size();
  endtask

  function automatic int parse_decimal(input string text);
    int value;
    value = 0;
    if (text.len() == 0)
      return -1;
    for (int position = 0; position < text.len(); position++) begin
      byte character;
      character = text.getc(position);
      if (character < "0" || character > "9")
        return -1;
      value = value * 10 + (character - "0");
    end
    return value;
  endfunction

  function automatic int parse_hundredths(input string text);
    int value;
    int fraction_digits;
    bit in_fraction;
    value = 0;
    fraction_digits = 0;
    in_fraction = 1'b0;
    for (int position = 0; position < text.len(); position++) begin
      byte character;
      character = text.getc(position);
      if (character == ".") begin
        if (in_fraction)
          return -1;
        in_fraction = 1'b1;
      end else if (character >= "0" && character <= "9") begin
        if (!in_fraction || fraction_digits < 2) begin
          value = value * 10 + (character - "0");
          if (in_fraction)
            fraction_digits++;
        end
      end else begin
        return -1;
      end
    end
    while (fraction_digits < 2) begin
      value = value * 10;
      fraction_digits++;
    end
    return value;
  endfunction

  task automatic add_command(input int kind, input logic [63:0] a, input logic [63:0] b, input logic [63:0] c,
                             input int line_number, input string text);
    command_kind_list.push_back(kind);
    command_a_list.push_back(a);
    command_b_list.push_back(b);
    command_c_list.push_back(c);
    command_line_list.push_back(line_number);
    command_text_list.push_back(text);
    command_used_list.push_back(1'b0);
  endtask

  task automatic load_events();
    int fd;
    int line_number;
    string line;
    string text;
    string word;
    string argument;
    string text_last;
    int fields;
    int number;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    open_case_file("events.txt", fd);
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      text = line;
      if (text.len() > 0 && text.getc(text.len() - 1) == "\n")
        text = text.substr(0, text.len() - 2);
      void'($sscanf(line, "%s", word));
      fields = 0;
      first = '0;
      second = '0;
      third = '0;
      case (word)
        "csi": begin
          fields = $sscanf(line, "%s %s %h", word, argument, second) - 1;
          number = parse_decimal(argument);
          first = number;
          if (fields != 2 || number < 0 || number > 1)
            fields = -1;
          else
            add_command(CMD_CSI, first, second, third, line_number, text);
        end
        "csi_repeat": begin
          fields = $sscanf(line, "%s %s %s %h", word, argument, text_last, second) - 1;
          number = parse_decimal(argument);
          first = number;
          third = parse_decimal(text_last);
          if (fields != 3 || number < 1 || third > 1)
            fields = -1;
          else
            add_command(CMD_CSI_REPEAT, first, second, third, line_number, text);
        end
        "idle", "wait_beats", "ant_ready", "layer_rate", "layer_hold_at", "reset_compute", "reset_ring", "reset_both",
        "scan_reset", "latency": begin
          fields = $sscanf(line, "%s %s", word, argument) - 1;
          number = parse_decimal(argument);
          first = number;
          if (fields != 1 || number < 0)
            fields = -1;
          else if (word == "idle")
            add_command(CMD_IDLE, first, second, third, line_number, text);
          else if (word == "wait_beats")
            add_command(CMD_WAIT_BEATS, first, second, third, line_number, text);
          else if (word == "ant_ready")
            add_command(CMD_ANT_READY, first, second, third, line_number, text);
          else if (word == "layer_rate")
            add_command(CMD_LAYER_RATE, first, second, third, line_number, text);
          else if (word == "layer_hold_at")
            add_command(CMD_LAYER_HOLD_AT, first, second, third, line_number, text);
          else if (word == "reset_compute")
            add_command(CMD_RESET_COMPUTE, first, second, third, line_number, text);
          else if (word == "reset_ring")
            add_command(CMD_RESET_RING, first, second, third, line_number, text);
          else if (word == "reset_both")
            add_command(CMD_RESET_BOTH, first, second, third, line_number, text);
          else if (word == "scan_reset")
            add_command(CMD_SCAN_RESET, first, second, third, line_number, text);
          else
            add_command(CMD_LATENCY, first, second, third, line_number, text);
        end
        "ring_write", "ring_read": begin
          fields = $sscanf(line, "%s %h %h", word, first, second) - 1;
          if (fields != 2)
            fields = -1;
          else
            add_command(word == "ring_write" ? CMD_RING_WRITE : CMD_RING_READ, first, second, third, line_number, text);
        end
        "ring_wait": begin
          fields = $sscanf(line, "%s %h %h %h", word, first, second, third) - 1;
          if (fields != 3)
            fields = -1;
          else
            add_command(CMD_RING_WAIT, first, second, third, line_number, text);
        end
        "expect_cycles_per_re": begin
          fields = $sscanf(line, "%s %s", word, argument) - 1;
          number = parse_hundredths(argument);
          if (fields != 1 || number < 0)
            fields = -1;
          else
            add_command(CMD_EXPECT_CYCLES, number, second, third, line_number, text);
        end
        "apply":
          add_command(CMD_APPLY, first, second, third, line_number, text);
        "layer_hold":
          add_command(CMD_LAYER_HOLD, first, second, third, line_number, text);
        "layer_release":
          add_command(CMD_LAYER_RELEASE, first, second, third, line_number, text);
        "check_first_cycle_layer":
          add_command(CMD_CHECK_LAYER, first, second, third, line_number, text);
        "check_first_cycle_csi":
          add_command(CMD_CHECK_CSI, first, second, third, line_number, text);
        "window_start":
          add_command(CMD_WINDOW_START, first, second, third, line_number, text);
        "window_end":
          add_command(CMD_WINDOW_END, first, second, third, line_number, text);
        "end":
          add_command(CMD_END, first, second, third, line_number, text);
        default:
          fail($sformatf("events.txt line %0d has an unknown command: %s", line_number, text));
      endcase
      if (fields < 0)
        fail($sformatf("events.txt line %0d cannot be read: %s", line_number, text));
    end
    $fclose(fd);
    command_count = command_kind_list.size();
  endtask

  // event interpreter
  task automatic run_command(input int index);
    int kind;
    logic [31:0] read_data;
    kind = command_kind_list[index];
    case (kind)
      CMD_CSI:
        csi_send(index);
      CMD_CSI_REPEAT:
        csi_send_repeated(index);
      CMD_IDLE:
        repeat (command_a_list[index]) begin
          @(negedge clk);
          progress++;
        end
      CMD_WAIT_BEATS:
        do
          @(negedge clk);
        while (ant_beats < command_a_list[index]);
      CMD_RING_WRITE:
        ring_access(1'b1, command_a_list[index][11:0], command_b_list[index][31:0], read_data);
      CMD_RING_READ:
        ring_read_expect(command_a_list[index][11:0], command_b_list[index][31:0]);
      CMD_RING_WAIT:
        ring_wait(command_a_list[index][11:0], command_b_list[index][31:0], command_c_list[index][31:0]);
      CMD_APPLY: begin
        ring_access(1'b1, 12'h008, 32'h0, read_data);
        ring_wait(12'h008, 32'h1, 32'h0);
      end
      CMD_ANT_READY:
        ant_ready_percent = command_a_list[index];
      CMD_LAYER_RATE:
        layer_rate = command_a_list[index];
      CMD_LAYER_HOLD:
        layer_hold = 1'b1;
      CMD_LAYER_HOLD_AT:
        layer_limit = command_a_list[index];
      CMD_LAYER_RELEASE: begin
        layer_hold = 1'b0;
        layer_limit = -1;
      end
      CMD_RESET_COMPUTE:
        reset_compute(command_a_list[index] > 0 ? command_a_list[index] : 1);
      CMD_RESET_RING:
        reset_ring(command_a_list[index] > 0 ? command_a_list[index] : 1);
      CMD_RESET_BOTH:
        reset_both(command_a_list[index] > 0 ? command_a_list[index] : 1);
      CMD_CHECK_LAYER, CMD_CHECK_CSI:
        fail($sformatf("%s must follow reset_compute, reset_both or the start of events.txt", where_now()));
      CMD_SCAN_RESET:
        fail($sformatf("%s must stand first in events.txt", where_now()));
      CMD_LATENCY:
        measure_latency(command_a_list[index]);
      CMD_WINDOW_START:
        window_begin();
      CMD_WINDOW_END:
        window_finish();
      CMD_EXPECT_CYCLES: begin
        if (window_hundredths < 0)
          fail($sformatf("%s comes before any window_end", where_now()));
        if (window_hundredths > command_a_list[index])
          fail($sformatf("the last window gave %0d.%02d cycles per RE, over the %0d.%02d allowed (%s)",
                         window_hundredths / 100, window_hundredths % 100,
                         command_a_list[index] / 100, command_a_list[index] % 100, where_now()));
      end
      CMD_END:
        finish_run();
      default:
        fail($sformatf("%s cannot be run", where_now()));
    endcase
  endtask

  initial begin
    string run_name;
    int seed;
    int first_event;

    if ($value$plusargs("case_dir=%s", case_dir)) begin
    end else if ($value$plusargs("case=%s", run_name)) begin
      case_dir = {"tests/cases/", run_name};
    end else begin
      fail("no +case=RUN given");
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 2000000;
    if (!$value$plusargs("stall=%d", stall_limit))
      stall_limit = 50000;
    if ($value$plusargs("seed=%d", seed)) begin
      layer_random = xorshift(layer_random ^ longint'(seed));
      ant_random = xorshift(ant_random ^ longint'(seed));
    end

    first_event = -1;
    load_layer();
    load_expect();
    load_events();
    $display("case %s: %0d layer beats, %0d expected beats with %0d resync marks, %0d events, clk %0d ps",
             case_dir, layer_count, expect_beats, expect_marks, command_count, period_ps);

    // power-up: ring first, then the compute domain
    repeat (POWER_UP_RING_CYCLES)
      @(posedge ring_clk);
    if (command_count > 0 && command_kind_list[0] == CMD_SCAN_RESET) begin
      command_used_list[0] = 1'b1;
      scan_reset(command_a_list[0] > 0 ? command_a_list[0] : 1);
      first_event = 0;
    end
    ring_reset_release(1'b1);
    ring_pass_through(1'b0, 1'b0, {OTHER_STATION, 12'h000}, 32'h1234_5678);
    ring_pass_through(1'b1, 1'b1, {OTHER_STATION, 12'h004}, 32'hfedc_ba98);

    while (cycle < POWER_UP_CYCLES)
      @(posedge clk);
    events_started = 1'b1;
    compute_reset_release(first_event);

    // the layer driver starts with the first event, so that a leading layer_hold holds every beat
    layer_enabled = 1'b1;
    for (command_index = 0; command_index < command_count; command_index++) begin
      if (command_used_list[command_index])
        continue;
      progress++;
      run_command(command_index);
      if (command_kind_list[command_index] == CMD_END)
        break;
    end
    if (command_index >= command_count)
      fail("events.txt has no end command");
  end

endmodule
