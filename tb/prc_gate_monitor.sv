`timescale 1ns/1ps

package prc_gate_check;

  localparam int MAX_LANES = 8;
  localparam int STAGES = 7;

  typedef enum int {
    LANE_CLOCK,
    SAMPLE,
    OPERAND,
    PRODUCT,
    SUM,
    ACCUMULATE,
    WEIGHT
  } stage_t;

  // first and last edge of a lane clock run on which each stage may pass an edge, counted
  // from the run's first edge and back from its last
  localparam int FIRST_EDGE [STAGES] = '{0, 1, 1, 2, 3, 4, 0};
  localparam int LAST_EDGE [STAGES] = '{0, 3, 3, 2, 1, 0, 0};

  function automatic string stage_name(input int stage);
    case (stage)
      LANE_CLOCK: return "lane clock";
      SAMPLE: return "sample";
      OPERAND: return "operand";
      PRODUCT: return "product";
      SUM: return "sum";
      ACCUMULATE: return "accumulator";
      default: return "weight";
    endcase
  endfunction

  // gates found at time zero
  int cells = 0;
  int lane_modules = 0;
  int unknown_gates = 0;
  string unknown_path = "";
  int found [MAX_LANES][STAGES];
  int weight_found [MAX_LANES][8];
  string gate_path [MAX_LANES][STAGES];
  int shortened [MAX_LANES];

  // edges since the last falling edge of clk
  bit any_ticked = 1'b0;
  bit ticked [MAX_LANES][STAGES];
  bit [7:0] weight_ticked [MAX_LANES];

  function automatic int find(input string text, input string part, input int from);
    for (int position = from; position + part.len() <= text.len(); position++)
      if (text.substr(position, position + part.len() - 1) == part)
        return position;
    return -1;
  endfunction

  function automatic int number_at(input string text, input int position);
    int value;
    value = -1;
    while (position < text.len() && text.getc(position) >= "0" && text.getc(position) <= "9") begin
      value = (value < 0 ? 0 : value * 10) + (text.getc(position) - "0");
      position++;
    end
    return value;
  endfunction

  // a lane gate is known by its instance path, which the netlists keep from the RTL
  function automatic void enroll(input string path, output int lane, output int stage, output int word);
    int at;
    int layer;
    int half;
    lane = -1;
    stage = -1;
    word = -1;
    cells++;
    at = find(path, "u_precoder.g_lane[", 0);
    if (at < 0)
      return;
    lane = number_at(path, at + 18);

    // in a flat netlist Verilator gives a long escaped name as a hash after the lane number,
    // which at eight lanes happens to the weight gates alone
    if (lane >= 0 && lane < MAX_LANES && find(path, "____Vhsh", at) >= 0) begin
      shortened[lane]++;
      lane = -1;
      return;
    end
    if (lane < 0 || lane >= MAX_LANES || find(path, ".u_lane.", at) < 0) begin
      lane = -1;
      unknown_gates++;
      unknown_path = path;
      return;
    end
    if (find(path, ".u_lane.u_lane_gate.", at) >= 0)
      stage = LANE_CLOCK;
    else if (find(path, ".u_lane.u_sample_gate.", at) >= 0)
      stage = SAMPLE;
    else if (find(path, ".u_lane.u_operand_gate.", at) >= 0)
      stage = OPERAND;
    else if (find(path, ".u_lane.u_product_gate.", at) >= 0)
      stage = PRODUCT;
    else if (find(path, ".u_lane.u_sum_gate.", at) >= 0)
      stage = SUM;
    else if (find(path, ".u_acc_gate.", at) >= 0 && find(path, ".u_lane.g_acc[", at) >= 0)
      stage = ACCUMULATE;
    else if (find(path, ".u_weight_gate.", at) >= 0) begin
      layer = find(path, ".g_weight_layer[", at);
      half = find(path, ".g_weight_gate[", at);
      if (layer >= 0 && half >= 0) begin
        layer = number_at(path, layer + 16);
        half = number_at(path, half + 15);
        if (layer >= 0 && layer < 4 && half >= 0 && half < 2) begin
          stage = WEIGHT;
          word = 2 * layer + half;
          weight_found[lane][word]++;
        end
      end
    end
    if (stage < 0) begin
      unknown_gates++;
      unknown_path = path;
      lane = -1;
      return;
    end
    found[lane][stage]++;
    gate_path[lane][stage] = path;
  endfunction

endpackage

// one in every clock-gate cell
module prc_gate_probe (
  input wire gated_clk
);

  int lane = -1;
  int stage = -1;
  int word = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    prc_gate_check::enroll(path, lane, stage, word);
  end

  always @(posedge gated_clk)
    if (lane >= 0) begin
      prc_gate_check::any_ticked = 1'b1;
      prc_gate_check::ticked[lane][stage] = 1'b1;
      if (stage == prc_gate_check::WEIGHT)
        prc_gate_check::weight_ticked[lane][word] = 1'b1;
    end

endmodule

// one in every lane of the RTL, so that the RTL cannot lose its gates unnoticed
module prc_gate_lane_mark;

  initial prc_gate_check::lane_modules++;

endmodule

// the windows, from the block's own ports
module prc_gate_window (
  input wire clk,
  input wire rst_n,
  input wire layer_tvalid,
  input wire layer_tready,
  input wire ant_tvalid,
  input wire ant_tready
);

  import prc_gate_check::*;

  int lanes = 0;
  bit checking = 1'b0;

  // state at the last rising edge of clk
  int release_edges = 0;
  bit edge_in_reset = 1'b1;
  bit edge_before_data = 1'b1;
  bit edge_beat = 1'b0;
  bit layer_since_reset = 1'b0;
  realtime edge_time = 0;

  // lane clock runs
  int run_edges [MAX_LANES];
  int stage_last [MAX_LANES][STAGES];
  int open_runs = 0;

  // edges after the last antenna beat
  int late_edges = 0;
  int late_lane = 0;
  int late_stage = 0;
  realtime late_time = 0;

  function automatic int ports_of(input int lane);
    int count;
    count = 0;
    for (int k = 0; k * lanes + lane < 16; k++)
      count++;
    return count;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // gate census, once every probe has enrolled
  task automatic census();
    int gates;
    int unnamed;
    lanes = 0;
    gates = 0;
    unnamed = 0;
    for (int lane = 0; lane < MAX_LANES; lane++)
      for (int stage = 0; stage < STAGES; stage++)
        if (found[lane][stage] > 0) begin
          lanes = lane + 1;
          gates += found[lane][stage];
        end
    if (cells == 0 && lane_modules == 0) begin
      $display("gate monitor: this netlist has no clock-gate cells by name, so the lane gates go unchecked");
      return;
    end
    if (unknown_gates > 0)
      fail($sformatf("gate monitor: %0d lane clock gates of no known stage, such as %s", unknown_gates, unknown_path));
    if (lane_modules > 0 && lanes != lane_modules)
      fail($sformatf("gate monitor: %0d lanes in the RTL but clock gates found in %0d", lane_modules, lanes));
    if (lanes < 4)
      fail($sformatf("gate monitor: lane clock gates found in %0d lanes, of %0d clock-gate cells", lanes, cells));
    for (int lane = 0; lane < lanes; lane++) begin
      for (int stage = LANE_CLOCK; stage <= SUM; stage++)
        if (found[lane][stage] != 1)
          fail($sformatf("gate monitor: lane %0d has %0d %s gates", lane, found[lane][stage], stage_name(stage)));
      if (found[lane][ACCUMULATE] != ports_of(lane))
        fail($sformatf("gate monitor: lane %0d has %0d accumulator gates for %0d ports",
                       lane, found[lane][ACCUMULATE], ports_of(lane)));
      if (shortened[lane] > 0 && (lane_modules > 0 || found[lane][WEIGHT] + shortened[lane] != 8))
        fail($sformatf("gate monitor: lane %0d has %0d weight gates and %0d gates whose names the simulator shortened",
                       lane, found[lane][WEIGHT], shortened[lane]));
      for (int word = 0; word < 8; word++)
        if (weight_found[lane][word] != 1 && shortened[lane] == 0)
          fail($sformatf("gate monitor: lane %0d has %0d weight gates for word %0d", lane, weight_found[lane][word], word));
      unnamed += shortened[lane];
    end
    checking = 1'b1;
    $display("gate monitor: %0d lane clock gates in %0d lanes, of %0d clock-gate cells", gates + unnamed, lanes, cells);
    if (unnamed > 0)
      $display("gate monitor: %0d lane gates have names that the simulator shortened, taken as the weight gates and not checked",
               unnamed);
  endtask

  initial begin
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      run_edges[lane] = 0;
      for (int stage = 0; stage < STAGES; stage++)
        stage_last[lane][stage] = -1;
    end
    @(posedge clk);
    census();
  end

  // handshakes are sampled on the rising edge, as the testbench samples them
  always @(posedge clk) begin
    edge_time = $realtime;
    edge_in_reset = !rst_n || release_edges < 2;
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 2)
      release_edges++;
    if (edge_in_reset)
      layer_since_reset = 1'b0;
    edge_before_data = !layer_since_reset;
    edge_beat = !edge_in_reset && ant_tvalid === 1'b1 && ant_tready === 1'b1;
    if (!edge_in_reset && layer_tvalid === 1'b1 && layer_tready === 1'b1)
      layer_since_reset = 1'b1;
  end

  // edges of the last rising edge are judged in the middle of the cycle
  always @(negedge clk) begin
    if (checking && edge_beat)
      late_edges = 0;
    if (checking && (any_ticked || open_runs > 0))
      for (int lane = 0; lane < lanes; lane++)
        judge(lane);
    if (any_ticked) begin
      any_ticked = 1'b0;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        weight_ticked[lane] = '0;
        for (int stage = 0; stage < STAGES; stage++)
          ticked[lane][stage] = 1'b0;
      end
    end
  end

  task automatic judge(input int lane);
    int index;
    int last;

    if (edge_in_reset) begin
      if (run_edges[lane] > 0)
        open_runs--;
      run_edges[lane] = 0;
      for (int stage = 0; stage < STAGES; stage++)
        stage_last[lane][stage] = -1;
      return;
    end

    // weight words are written in the same cycle in every lane, one at a time
    if (weight_ticked[lane] != weight_ticked[0])
      fail($sformatf("the weight gates of lane %0d passed words %b on the edge at %0.3f ns, those of lane 0 words %b",
                     lane, weight_ticked[lane], edge_time, weight_ticked[0]));
    if (!$onehot0(weight_ticked[lane]))
      fail($sformatf("the weight gates of lane %0d passed words %b on one edge at %0.3f ns",
                     lane, weight_ticked[lane], edge_time));

    for (int stage = LANE_CLOCK; stage <= ACCUMULATE; stage++)
      if (ticked[lane][stage]) begin
        if (edge_before_data)
          fail($sformatf("the %s gate of lane %0d passed an edge at %0.3f ns with no layer beat taken since the compute reset (%s)",
                         stage_name(stage), lane, edge_time, gate_path[lane][stage]));
        if (late_edges == 0) begin
          late_lane = lane;
          late_stage = stage;
          late_time = edge_time;
        end
        late_edges++;
      end

    // stage gates within a lane clock run
    if (ticked[lane][LANE_CLOCK]) begin
      index = run_edges[lane];
      for (int stage = SAMPLE; stage <= ACCUMULATE; stage++)
        if (ticked[lane][stage]) begin
          if (index < FIRST_EDGE[stage])
            fail($sformatf("the %s gate of lane %0d passed edge %0d of a lane clock run at %0.3f ns, before an RE can reach its stage",
                           stage_name(stage), lane, index, edge_time));
          stage_last[lane][stage] = index;
        end
      if (index == 0)
        open_runs++;
      run_edges[lane]++;
    end else begin
      for (int stage = SAMPLE; stage <= ACCUMULATE; stage++)
        if (ticked[lane][stage])
          fail($sformatf("the %s gate of lane %0d passed an edge at %0.3f ns with the lane clock stopped",
                         stage_name(stage), lane, edge_time));
      if (run_edges[lane] > 0) begin
        last = run_edges[lane] - 1;
        for (int stage = SAMPLE; stage <= ACCUMULATE; stage++) begin
          if (stage_last[lane][stage] >= 0 && last - stage_last[lane][stage] < LAST_EDGE[stage])
            fail($sformatf("the %s gate of lane %0d passed edge %0d of a lane clock run of %0d edges that ended before the edge at %0.3f ns, after its stage had emptied",
                           stage_name(stage), lane, stage_last[lane][stage], last + 1, edge_time));
          stage_last[lane][stage] = -1;
        end
        run_edges[lane] = 0;
        open_runs--;
      end
    end
  endtask

  // the last antenna beat is known only when the run ends, so this failure comes after
  // BENCH PASS, which is then no longer the last line
  final
    if (late_edges > 0)
      $display("BENCH FAIL %0d lane gate edges after the last antenna beat, the first by the %s gate of lane %0d at %0.3f ns (%s)",
               late_edges, stage_name(late_stage), late_lane, late_time, gate_path[late_lane][late_stage]);

endmodule

bind prc prc_gate_window gate_window (
  .clk          (clk),
  .rst_n        (rst_n),
  .layer_tvalid (layer_tvalid),
  .layer_tready (layer_tready),
  .ant_tvalid   (ant_tvalid),
  .ant_tready   (ant_tready)
);

bind prc_lane prc_gate_lane_mark gate_lane_mark ();

// every clock-gate master of the kit, since the layout resizes the gates
bind ICGx1_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx1_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx1_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx2_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx2_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx2_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx2p67DC_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx2p67DC_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx2p67DC_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx3_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx3_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx3_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx4_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx4_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx4_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx4DC_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx4DC_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx4DC_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx5_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx5_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx5_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx5p33DC_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx5p33DC_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx5p33DC_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx6p67DC_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx6p67DC_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx6p67DC_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx8DC_ASAP7_75t_L prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx8DC_ASAP7_75t_R prc_gate_probe gate_probe (.gated_clk(GCLK));
bind ICGx8DC_ASAP7_75t_SL prc_gate_probe gate_probe (.gated_clk(GCLK));
