module prc_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0,
  localparam int PORTS = (16 + LANES - 1) / LANES
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [3:0]            mask,
  input  logic [127:0]          layer_data,

  input  logic [255:0]          weight_word,
  input  logic [7:0]            weight_load,

  output logic [PORTS*72-1:0]   acc_out
);

  localparam int KW    = (PORTS > 1) ? $clog2(PORTS) : 1;
  localparam int SLOTS = 2 ** KW;

  function automatic logic port_exists(int k);
    return (k * LANES + LANE) < 16;
  endfunction

  // weight registers, gated per source word

  logic [31:0] weight [4][SLOTS];

  for (genvar n = 0; n < 4; n++) begin : g_weight_layer
    logic [1:0] weight_clk;

    for (genvar h = 0; h < 2; h++) begin : g_weight_gate
      localparam int K_LOW  = (8 * h + LANES - 1 - LANE) / LANES;
      localparam int K_HIGH = (8 * h + 7 - LANE) / LANES;

      if (K_LOW <= K_HIGH) begin : g_used
        prc_clock_gate u_weight_gate (
          .clk       (clk),
          .enable    (weight_load[2 * n + h]),
          .scan_en   (scan_en),
          .gated_clk (weight_clk[h])
        );
      end else begin : g_unused
        assign weight_clk[h] = 1'b0;
      end
    end

    for (genvar k = 0; k < SLOTS; k++) begin : g_weight_port
      localparam int PORT = k * LANES + LANE;

      if (k < PORTS && PORT < 16) begin : g_used
        logic [31:0] value;

        always_ff @(posedge weight_clk[PORT / 8]) begin
          value <= weight_word[32 * (PORT % 8) +: 32];
        end

        assign weight[n][k] = value;
      end else begin : g_unused
        assign weight[n][k] = '0;
      end
    end
  end

  // lane clock, running from a start until the last accumulation. lane_busy follows the
  // valid flags of select, product and sum by one cycle, which covers the accumulate stage
  logic lane_busy;
  logic lane_clk;
  logic select_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset)
      lane_busy <= 1'b0;
    else
      lane_busy <= start | select_valid | product_valid | sum_valid;
  end

  prc_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (reset | start | lane_busy),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // term sequence, layers outer and ports inner

  logic [1:0]    select_layer;
  logic [KW-1:0] select_port;
  logic          select_use;
  logic          select_sample;
  logic [3:0]    held_mask;

  logic          last_term;
  logic [1:0]    next_layer;
  logic [KW-1:0] next_port;
  logic          next_use;

  assign last_term = (select_layer == 2'd3) && (select_port == KW'(PORTS - 1));

  always_comb begin
    if (select_port == KW'(PORTS - 1)) begin
      next_port = '0;
      next_layer = select_layer + 2'd1;
    end else begin
      next_port = select_port + KW'(1);
      next_layer = select_layer;
    end
    next_use = held_mask[next_layer] && port_exists(int'(next_port));
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_use <= 1'b0;
      select_sample <= 1'b0;
    end else if (start) begin
      select_valid <= 1'b1;
      select_use <= mask[0];
      select_sample <= mask[0];
    end else if (select_valid && !last_term) begin
      select_use <= next_use;
      select_sample <= next_use && (next_port == '0);
    end else begin
      select_valid <= 1'b0;
      select_use <= 1'b0;
      select_sample <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      select_layer <= '0;
      select_port <= '0;
    end else if (start) begin
      select_layer <= '0;
      select_port <= '0;
    end else if (select_valid) begin
      select_layer <= next_layer;
      select_port <= next_port;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start) begin
      held_mask <= mask;
    end
  end

  // operand registers

  logic        sample_clk;
  logic        operand_clk;
  logic [31:0] sample_operand;
  logic [31:0] weight_operand;

  prc_clock_gate u_sample_gate (
    .clk       (lane_clk),
    .enable    (select_sample),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  prc_clock_gate u_operand_gate (
    .clk       (lane_clk),
    .enable    (select_use),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_operand <= layer_data[32 * select_layer +: 32];
  end

  always_ff @(posedge operand_clk) begin
    weight_operand <= weight[select_layer][select_port];
  end

  // multiply, first stage

  logic          product_use;
  logic          product_first;
  logic [KW-1:0] product_port;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_use <= 1'b0;
    end else begin
      product_valid <= select_valid;
      product_use <= select_use;
    end
  end

  always_ff @(posedge lane_clk) begin
    product_first <= (select_layer == 2'd0);
    product_port <= select_port;
  end

  // each real product is split at the sample's low byte, which is unsigned, so
  // the first stage holds two 16x8 partial products and the second adds them

  logic               product_clk;
  logic signed [24:0] product_ii_low;
  logic signed [23:0] product_ii_high;
  logic signed [24:0] product_qq_low;
  logic signed [23:0] product_qq_high;
  logic signed [24:0] product_iq_low;
  logic signed [23:0] product_iq_high;
  logic signed [24:0] product_qi_low;
  logic signed [23:0] product_qi_high;

  prc_clock_gate u_product_gate (
    .clk       (lane_clk),
    .enable    (product_use),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ii_low <= $signed(weight_operand[15:0]) * $signed({1'b0, sample_operand[7:0]});
    product_ii_high <= $signed(weight_operand[15:0]) * $signed(sample_operand[15:8]);
    product_qq_low <= $signed(weight_operand[31:16]) * $signed({1'b0, sample_operand[23:16]});
    product_qq_high <= $signed(weight_operand[31:16]) * $signed(sample_operand[31:24]);
    product_iq_low <= $signed(weight_operand[15:0]) * $signed({1'b0, sample_operand[23:16]});
    product_iq_high <= $signed(weight_operand[15:0]) * $signed(sample_operand[31:24]);
    product_qi_low <= $signed(weight_operand[31:16]) * $signed({1'b0, sample_operand[7:0]});
    product_qi_high <= $signed(weight_operand[31:16]) * $signed(sample_operand[15:8]);
  end

  // multiply, second stage

  logic          sum_use;
  logic          sum_first;
  logic [KW-1:0] sum_port;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_use <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_use <= product_use;
    end
  end

  always_ff @(posedge lane_clk) begin
    sum_first <= product_first;
    sum_port <= product_port;
  end

  logic               sum_clk;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  prc_clock_gate u_sum_gate (
    .clk       (lane_clk),
    .enable    (sum_use),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= (33'(product_ii_high) <<< 8) + 33'(product_ii_low) - (33'(product_qq_high) <<< 8) - 33'(product_qq_low);
    sum_q <= (33'(product_iq_high) <<< 8) + 33'(product_iq_low) + (33'(product_qi_high) <<< 8) + 33'(product_qi_low);
  end

  // accumulate

  // each port's first term clears it whatever the mask, and masked layers add
  // zero

  logic [PORTS-1:0] acc_enable;
  logic             acc_use;
  logic             acc_first;
  logic [KW-1:0]    acc_port;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      acc_enable <= '0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        acc_enable[k] <= sum_valid && (sum_use || sum_first) && (sum_port == KW'(k)) && port_exists(k);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    acc_use <= sum_use;
    acc_first <= sum_first;
    acc_port <= sum_port;
  end

  logic signed [35:0] acc_i [SLOTS];
  logic signed [35:0] acc_q [SLOTS];
  logic signed [35:0] base_i;
  logic signed [35:0] base_q;
  logic signed [35:0] term_i;
  logic signed [35:0] term_q;
  logic signed [35:0] next_i;
  logic signed [35:0] next_q;

  always_comb begin
    base_i = acc_first ? '0 : acc_i[acc_port];
    base_q = acc_first ? '0 : acc_q[acc_port];
    term_i = acc_use ? 36'(sum_i) : '0;
    term_q = acc_use ? 36'(sum_q) : '0;
    next_i = base_i + term_i;
    next_q = base_q + term_q;
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_acc
    if (port_exists(k)) begin : g_used
      logic               acc_clk;
      logic signed [35:0] value_i;
      logic signed [35:0] value_q;

      prc_clock_gate u_acc_gate (
        .clk       (lane_clk),
        .enable    (acc_enable[k]),
        .scan_en   (scan_en),
        .gated_clk (acc_clk)
      );

      always_ff @(posedge acc_clk) begin
        value_i <= next_i;
        value_q <= next_q;
      end

      assign acc_i[k] = value_i;
      assign acc_q[k] = value_q;
    end else begin : g_unused
      assign acc_i[k] = '0;
      assign acc_q[k] = '0;
    end

    assign acc_out[72 * k +: 72] = {acc_q[k], acc_i[k]};
  end

  for (genvar k = PORTS; k < SLOTS; k++) begin : g_acc_unused
    assign acc_i[k] = '0;
    assign acc_q[k] = '0;
  end

endmodule
