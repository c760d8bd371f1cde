module prc_beam_search (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        search_start,
  input  logic [4:0]  search_user,
  output logic        search_busy,
  output logic        search_done,

  output logic        ch_rd_req,
  output logic [2:0]  ch_rd_word,
  input  logic        ch_rd_valid,
  input  logic [63:0] ch_rd_data,

  output logic        rec_open,
  input  logic        rec_opened,
  output logic        rec_wr_req,
  output logic [3:0]  rec_wr_word,
  output logic [63:0] rec_wr_data,
  input  logic        rec_wr_gnt,
  output logic        rec_commit,
  output logic [4:0]  rec_user
);

  // unit clock, running from the start of a search until its end
  logic search_clk;

  prc_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (reset | search_start | search_busy),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  localparam logic signed [19:0] THRESHOLD = 20'sd27146;

  // engine delays from the item counter: issue of the products, their sum,
  // the port values and the beam update
  localparam logic [10:0] ISSUE_DELAY = 11'd4;
  localparam logic [1:0]  SUM_DELAY = 2'd3;
  localparam logic [10:0] PORT_DELAY = 11'd11;
  localparam logic [10:0] UPDATE_DELAY = 11'd12;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_SCAN,
    SEARCH_STRONGEST,
    SEARCH_QUANTIZE_SECOND,
    SEARCH_RECOMPUTE_FIRST,
    SEARCH_QUANTIZE_FIRST,
    SEARCH_WRITE,
    SEARCH_COMMIT
  } search_state_t;

  search_state_t state;

  logic       engine_on;
  logic       engine_start;
  logic [2:0] chosen [4];
  logic [2:0] quantize_slot;
  logic [5:0] engine_items;
  logic       drain_busy;
  logic       select_busy;
  logic       quantize_on;
  logic       quantize_start;
  logic       quantize_finish;
  logic [3:0] write_word;
  logic       opened;
  logic       write_last;

  assign write_last = rec_wr_req & rec_wr_gnt & (write_word == 4'd10);

  // search sequence
  always_ff @(posedge search_clk) begin
    if (reset) begin
      state <= SEARCH_IDLE;
      search_busy <= 1'b0;
      search_done <= 1'b0;
      rec_commit <= 1'b0;
      rec_open <= 1'b0;
      opened <= 1'b0;
      engine_start <= 1'b0;
      engine_items <= '0;
      quantize_start <= 1'b0;
      write_word <= '0;
    end else begin
      engine_start <= 1'b0;
      quantize_start <= 1'b0;
      search_done <= 1'b0;
      rec_commit <= 1'b0;
      if (rec_opened) begin
        rec_open <= 1'b0;
        opened <= 1'b1;
      end
      case (state)
        SEARCH_IDLE: begin
          if (search_start) begin
            state <= SEARCH_SCAN;
            search_busy <= 1'b1;
            rec_open <= 1'b1;
            opened <= 1'b0;
            engine_start <= 1'b1;
            engine_items <= 6'd32;
          end
        end
        SEARCH_SCAN: begin
          if (!engine_start && !engine_on && !drain_busy && !select_busy) begin
            state <= SEARCH_STRONGEST;
            engine_start <= 1'b1;
            engine_items <= 6'd2;
          end
        end
        SEARCH_STRONGEST: begin
          if (!engine_start && !engine_on && !drain_busy) begin
            state <= SEARCH_QUANTIZE_SECOND;
            quantize_start <= 1'b1;
          end
        end
        SEARCH_QUANTIZE_SECOND: begin
          if (quantize_finish) begin
            state <= SEARCH_RECOMPUTE_FIRST;
            engine_start <= 1'b1;
            engine_items <= 6'd1;
          end
        end
        SEARCH_RECOMPUTE_FIRST: begin
          if (!engine_start && !engine_on) begin
            state <= SEARCH_QUANTIZE_FIRST;
            quantize_start <= 1'b1;
          end
        end
        SEARCH_QUANTIZE_FIRST: begin
          if (quantize_finish) begin
            state <= SEARCH_WRITE;
            write_word <= '0;
          end
        end
        SEARCH_WRITE: begin
          if (rec_wr_req && rec_wr_gnt)
            write_word <= write_word + 4'd1;
          if (write_last) begin
            state <= SEARCH_COMMIT;
            search_done <= 1'b1;
            rec_commit <= 1'b1;
          end
        end
        SEARCH_COMMIT: begin
          state <= SEARCH_IDLE;
          search_busy <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge search_clk) begin
    if (state == SEARCH_IDLE && search_start)
      rec_user <= search_user;
  end

  // engine counters
  logic [10:0] engine_count;
  logic [10:0] engine_limit;
  logic [10:0] engine_next;
  logic        engine_on_next;

  assign engine_limit = {engine_items, 5'd0};
  assign engine_next = engine_start ? 11'd0 : engine_count + 11'd1;
  assign engine_on_next = engine_start | (engine_on & (engine_count != engine_limit + UPDATE_DELAY + 11'd3));

  logic       sum_im_next;
  logic       sum_re_enable;
  logic       sum_im_enable;

  assign sum_im_next = 1'((engine_next[1:0] - SUM_DELAY) >> 1);

  always_ff @(posedge search_clk) begin
    if (reset) begin
      engine_on <= 1'b0;
      engine_count <= '0;
      sum_re_enable <= 1'b0;
      sum_im_enable <= 1'b0;
    end else begin
      engine_on <= engine_on_next;
      if (engine_on_next)
        engine_count <= engine_next;
      sum_re_enable <= engine_on_next & ~sum_im_next;
      sum_im_enable <= engine_on_next & sum_im_next;
    end
  end

  // stage times: issue, product sum, port values, beam update
  logic [2:0]  issue_scan_group;
  logic [4:0]  issue_time;
  logic [1:0]  sum_time;
  logic [3:0]  port_scan_group;
  logic [2:0]  port_index;
  logic [10:0] port_time_next;
  logic [1:0]  update_time;
  logic [10:0] update_time_next;
  logic [10:0] issue_time_next;
  logic        pair_enable;
  logic        hold_enable;
  logic        port_enable;
  logic        update_enable;
  logic        capture_enable;
  logic [3:0]  capture_pair;

  assign issue_scan_group = 3'((engine_count - ISSUE_DELAY) >> 6);
  assign issue_time = 5'(engine_count - ISSUE_DELAY);
  assign sum_time = engine_count[1:0] - SUM_DELAY;
  assign port_scan_group = 4'((engine_count - PORT_DELAY) >> 6);
  assign port_index = 3'((engine_count - PORT_DELAY) >> 2);
  assign update_time = 2'(engine_count - UPDATE_DELAY);
  assign port_time_next = engine_next - PORT_DELAY;
  assign update_time_next = engine_next - UPDATE_DELAY;
  assign issue_time_next = engine_next - ISSUE_DELAY;

  always_ff @(posedge search_clk) begin
    if (reset) begin
      pair_enable <= 1'b0;
      hold_enable <= 1'b0;
      port_enable <= 1'b0;
      update_enable <= 1'b0;
      capture_enable <= 1'b0;
      capture_pair <= '0;
    end else begin
      pair_enable <= engine_on_next & (engine_next < engine_limit) & (engine_next[2:0] == 3'd3);
      hold_enable <= engine_on_next & (issue_time_next < engine_limit) & (issue_time_next[1:0] == 2'd3);
      port_enable <= engine_on_next & (port_time_next < engine_limit) & (port_time_next[1:0] == 2'd0);
      update_enable <= engine_on_next & (update_time_next < engine_limit + 11'd4);
      capture_enable <= engine_on_next & (update_time_next < engine_limit + 11'd4)
                      & (update_time_next[4:2] == 3'd0) & (update_time_next >= 11'd32);
      for (int k = 0; k < 4; k++)
        capture_pair[k] <= engine_on_next & (update_time_next < engine_limit + 11'd4)
                         & (update_time_next[4:2] == 3'd0) & (update_time_next >= 11'd32)
                         & (update_time_next[1:0] == 2'(k));
    end
  end

  // channel words are read again for every item, two ports per word, two
  // cycles ahead of the first port of the pair
  logic [63:0] port_pair;
  logic [31:0] port_head;
  logic [31:0] port_hold;
  logic        pair_clk;
  logic        hold_clk;

  always_ff @(posedge search_clk) begin
    if (reset)
      ch_rd_req <= 1'b0;
    else
      ch_rd_req <= engine_on_next & (engine_next < engine_limit) & (engine_next[2:0] == 3'd1);
    ch_rd_word <= engine_next[5:3];
  end
  assign port_head = issue_time[2] ? port_pair[63:32] : port_pair[31:0];

  prc_clock_gate u_pair_gate (
    .clk       (search_clk),
    .enable    (pair_enable),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    port_pair <= ch_rd_data;
  end

  prc_clock_gate u_hold_gate (
    .clk       (search_clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    port_hold <= port_head;
  end

  // group of an item and the base phase of a port in it
  logic [3:0] best_group;

  function automatic logic [3:0] port_phase(input logic [3:0] group, input logic [2:0] port);
    logic [3:0] phase;
    phase = (port[0] ? {2'd0, group[1:0]} : 4'd0)
          + (port[1] ? {1'd0, group[1:0], 1'd0} : 4'd0)
          + (port[2] ? {1'd0, group[3:2], 1'd0} : 4'd0);
    return phase;
  endfunction

  function automatic logic [1:0] port_offset(input logic [2:0] group, input logic [2:0] port);
    logic [1:0] offset;
    offset = (port[0] ? group[1:0] : 2'd0)
           + (port[1] ? {group[0], 1'd0} : 2'd0)
           + (port[2] ? {group[2], 1'd0} : 2'd0);
    return offset;
  endfunction

  logic [2:0] issue_group;
  logic [1:0] issue_offset;
  logic [3:0] port_group;
  logic [3:0] port_phase_now;

  assign issue_group = (engine_items == 6'd32) ? issue_scan_group : best_group[2:0];
  assign issue_offset = port_offset(issue_group, issue_time[4:2]);
  assign port_group = (engine_items == 6'd32) ? port_scan_group : best_group;
  assign port_phase_now = port_phase(port_group, port_index);

  // one multiplier over two stages: hI*vI, hQ*vQ, hI*vQ, hQ*vI with
  // v = COS/SIN of the phase mod 4, never negative, so v keeps 15 bits
  logic               engine_clk;
  logic [14:0]        table_cosine;
  logic [14:0]        table_sine;
  logic signed [15:0] multiplicand;
  logic [14:0]        multiplier;
  logic signed [24:0] product_high;
  logic signed [24:0] product_low;
  logic signed [31:0] product;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  prc_clock_gate u_engine_gate (
    .clk       (search_clk),
    .enable    (engine_on),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  prc_trig_table #(
    .WIDTH (15)
  ) u_port_table (
    .phase  ({2'd0, issue_offset}),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // the conjugate is summed directly: re = hI*vI - hQ*vQ,
  // im = -hI*vQ - hQ*vI, the negation as an inverted product and a carry in
  logic signed [31:0] sum_next;
  logic               sum_negate;

  assign sum_negate = (sum_time != 2'd0);
  assign sum_next = (sum_time[0] ? (sum_time[1] ? sum_im : sum_re) : 32'sd0)
                  + (product ^ {32{sum_negate}}) + 32'(sum_negate);

  always_ff @(posedge engine_clk) begin
    multiplicand <= issue_time[0] ? $signed(port_head[31:16]) : $signed(port_head[15:0]);
    multiplier <= (issue_time[1] ^ issue_time[0]) ? table_sine : table_cosine;
    product_high <= multiplicand * $signed({1'b0, multiplier[14:8]});
    product_low <= multiplicand * $signed({1'b0, multiplier[7:0]});
    product <= (32'(product_high) <<< 8) + 32'(product_low);
  end

  logic sum_re_clk;
  logic sum_im_clk;

  prc_clock_gate u_sum_re_gate (
    .clk       (search_clk),
    .enable    (sum_re_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_re_clk)
  );

  prc_clock_gate u_sum_im_gate (
    .clk       (search_clk),
    .enable    (sum_im_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_im_clk)
  );

  always_ff @(posedge sum_re_clk) begin
    sum_re <= sum_next;
  end

  always_ff @(posedge sum_im_clk) begin
    sum_im <= sum_next;
  end

  // port values, held for the four update cycles of the port: the conjugate
  // product and the conjugate channel value; at phases 0 mod 4 the product
  // is conj(h) * 32767, and conj(h) << 15 serves the turns that need 32768
  logic               port_clk;
  logic signed [31:0] port_product_re;
  logic signed [31:0] port_product_im;
  logic signed [15:0] port_conjugate_re;
  logic signed [16:0] port_conjugate_im;
  logic               port_axis;
  logic [1:0]         port_quarter;
  logic [1:0]         port_n1;
  logic               port_n2;

  prc_clock_gate u_port_gate (
    .clk       (search_clk),
    .enable    (port_enable),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_axis <= (port_phase_now[1:0] == 2'd0);
    port_quarter <= port_phase_now[3:2];
    port_n1 <= port_index[1:0];
    port_n2 <= port_index[2];
    port_product_re <= sum_re;
    port_product_im <= sum_im;
    port_conjugate_re <= $signed(port_hold[15:0]);
    port_conjugate_im <= -17'($signed(port_hold[31:16]));
  end

  // beam ring: eight accumulators, two updated per cycle at the head
  // every port adds less than 2^31 in magnitude, so eight ports fit in 35
  // bits and a coefficient in 19
  logic signed [34:0] beam_re [8];
  logic signed [34:0] beam_im [8];
  logic signed [34:0] beam_new_re [2];
  logic signed [34:0] beam_new_im [2];
  logic               update_first;
  logic [1:0]         update_pair;
  logic               beam_clk;

  always_ff @(posedge search_clk) begin
    update_first <= (update_time_next[4:2] == 3'd0);
    update_pair <= update_time_next[1:0];
  end

  // x * j^-turn: swap for odd turns, negate re for turns 2, 3 and im for
  // turns 1, 2, each as an inverted operand and a carry in
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0]         beam;
      logic [1:0]         turn;
      logic signed [34:0] value_re;
      logic signed [34:0] value_im;
      logic signed [34:0] swapped_re;
      logic signed [34:0] swapped_im;
      logic               negate_re;
      logic               negate_im;

      beam = {update_pair, 1'(k)};
      turn = port_quarter
           + (port_n1[0] ? beam[1:0] : 2'd0)
           + (port_n1[1] ? {beam[0], 1'b0} : 2'd0)
           + (port_n2 ? {beam[2], 1'b0} : 2'd0);
      if (port_axis && turn[1]) begin
        value_re = 35'(port_conjugate_re) <<< 15;
        value_im = 35'(port_conjugate_im) <<< 15;
      end else begin
        value_re = 35'(port_product_re);
        value_im = 35'(port_product_im);
      end
      swapped_re = turn[0] ? value_im : value_re;
      swapped_im = turn[0] ? value_re : value_im;
      negate_re = turn[1];
      negate_im = turn[1] ^ turn[0];
      beam_new_re[k] = (update_first ? 35'sd0 : beam_re[k]) + (swapped_re ^ {35{negate_re}}) + 35'(negate_re);
      beam_new_im[k] = (update_first ? 35'sd0 : beam_im[k]) + (swapped_im ^ {35{negate_im}}) + 35'(negate_im);
    end
  end

  prc_clock_gate u_beam_gate (
    .clk       (search_clk),
    .enable    (update_enable),
    .scan_en   (scan_en),
    .gated_clk (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    for (int k = 0; k < 6; k++) begin
      beam_re[k] <= beam_re[k + 2];
      beam_im[k] <= beam_im[k + 2];
    end
    beam_re[6] <= beam_new_re[0];
    beam_im[6] <= beam_new_im[0];
    beam_re[7] <= beam_new_re[1];
    beam_im[7] <= beam_new_im[1];
  end

  // coefficients cI, cQ = sum >>> 16 of the finished item, written by beam
  // pair, so that the drain can read a beam until the next item overwrites it
  logic [37:0] coefficient [8];

  for (genvar k = 0; k < 4; k++) begin : g_coefficient
    logic        coefficient_clk;
    logic [75:0] pair_value;

    prc_clock_gate u_coefficient_gate (
      .clk       (search_clk),
      .enable    (capture_pair[k]),
      .scan_en   (scan_en),
      .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      pair_value <= {beam_im[1][34:16], beam_re[1][34:16], beam_im[0][34:16], beam_re[0][34:16]};
    end

    assign coefficient[2 * k] = pair_value[37:0];
    assign coefficient[2 * k + 1] = pair_value[75:38];
  end

  // drain: power of each captured coefficient, one every four cycles
  logic [4:0]  finished_item;
  logic        drain_begin;
  logic        drain_second;
  logic [3:0]  drain_group;
  logic        drain_on;
  logic [4:0]  drain_count;
  logic [37:0] candidate;
  logic [4:0]  drain_tag_valid;
  logic [4:0]  drain_tag_second;
  logic [2:0]  drain_tag_beam [5];

  assign finished_item = 5'((engine_count - UPDATE_DELAY) >> 5) - 5'd1;

  always_ff @(posedge search_clk) begin
    if (reset) begin
      drain_begin <= 1'b0;
      drain_on <= 1'b0;
      drain_count <= '0;
      drain_tag_valid <= '0;
    end else begin
      drain_begin <= capture_enable & (update_time == 2'd3) & (state != SEARCH_RECOMPUTE_FIRST);
      if (drain_begin) begin
        drain_on <= 1'b1;
        drain_count <= '0;
      end else if (drain_on) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == 5'd28)
          drain_on <= 1'b0;
      end
      drain_tag_valid <= {drain_tag_valid[3:0], drain_on & (drain_count[1:0] == 2'd0)};
    end
  end

  always_ff @(posedge search_clk) begin
    if (capture_enable & (update_time == 2'd3)) begin
      drain_second <= finished_item[0];
      drain_group <= (engine_items == 6'd32) ? finished_item[4:1] : best_group;
    end
    drain_tag_beam[0] <= drain_count[4:2];
    drain_tag_second <= {drain_tag_second[3:0], drain_second};
    for (int k = 1; k < 5; k++)
      drain_tag_beam[k] <= drain_tag_beam[k - 1];
  end

  assign drain_busy = drain_begin | drain_on | (|drain_tag_valid);

  // one read port on the coefficients, for the drain and the quantizer
  logic [2:0]  select_beam;
  logic [37:0] selected;
  logic        candidate_clk;

  assign select_beam = quantize_on ? chosen[quantize_slot[1:0]]
                     : (drain_tag_valid[0] ? drain_tag_beam[0] : drain_count[4:2]);
  assign selected = coefficient[select_beam];

  // the candidate register also holds the quantizer's coefficient, loaded at
  // step 0 of each slot, while the drain is idle
  logic candidate_enable;

  prc_clock_gate u_candidate_gate (
    .clk       (search_clk),
    .enable    (candidate_enable),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= selected;
  end

  // squarer and its accumulator, shared by the drain and the quantizer
  logic               square_on;
  logic               square_clk;
  logic signed [19:0] square_operand;
  logic signed [19:0] operand_next;
  logic [38:0]        square;
  logic signed [41:0] accumulator;
  logic [1:0]         accumulate_action;
  logic signed [41:0] accumulate_next;

  localparam logic [1:0] ACTION_HOLD = 2'd0;
  localparam logic [1:0] ACTION_LOAD = 2'd1;
  localparam logic [1:0] ACTION_ADD = 2'd2;
  localparam logic [1:0] ACTION_SUBTRACT = 2'd3;

  assign square_on = drain_busy | quantize_on;

  prc_clock_gate u_square_gate (
    .clk       (search_clk),
    .enable    (square_on),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  logic signed [9:0]  operand_high;
  logic [9:0]         operand_low;
  logic [18:0]        square_high;
  logic signed [19:0] square_cross;
  logic [19:0]        square_low;

  assign operand_high = square_operand[19:10];
  assign operand_low = square_operand[9:0];

  always_ff @(posedge square_clk) begin
    square_operand <= operand_next;
    square_high <= 19'(operand_high * operand_high);
    square_cross <= operand_high * $signed({1'b0, operand_low});
    square_low <= operand_low * operand_low;
    square <= 39'({20'd0, square_high} << 20) + 39'(39'(square_cross) <<< 11) + 39'(square_low);
  end

  logic accumulate_enable;
  logic accumulate_clk;

  prc_clock_gate u_accumulate_gate (
    .clk       (search_clk),
    .enable    (accumulate_enable),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator <= accumulate_next;
  end

  logic               accumulate_negate;

  assign accumulate_negate = (accumulate_action == ACTION_SUBTRACT);
  assign accumulate_next = ((accumulate_action == ACTION_LOAD) ? 42'sd0 : accumulator)
                         + (42'(square) ^ {42{accumulate_negate}}) + 42'(accumulate_negate);

  logic [37:0] power_value;

  assign power_value = accumulator[37:0];

  // strongest coefficient of the chosen beams
  logic [37:0] strongest_power;
  logic [37:0] strongest;
  logic [7:0]  best_mask;
  logic        strongest_found;
  logic        strongest_take;

  // the first chosen beam is always taken, and when every power is zero its
  // coefficient is zero, so the registers need no clear
  assign strongest_take = drain_tag_valid[4] & (state == SEARCH_STRONGEST) & best_mask[drain_tag_beam[4]]
                        & (~strongest_found | (power_value > strongest_power));

  always_ff @(posedge search_clk) begin
    if (reset)
      strongest_found <= 1'b0;
    else if (state == SEARCH_SCAN)
      strongest_found <= 1'b0;
    else if (strongest_take)
      strongest_found <= 1'b1;
  end

  always_ff @(posedge search_clk) begin
    if (strongest_take) begin
      strongest_power <= power_value;
      strongest <= candidate;
    end
  end

  // first polarization powers, oldest at index 0
  logic [37:0] first_power [8];
  logic        first_clk;
  logic        first_shift;

  assign first_shift = drain_tag_valid[4] & (state == SEARCH_SCAN);

  prc_clock_gate u_first_gate (
    .clk       (search_clk),
    .enable    (first_shift),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    for (int k = 0; k < 7; k++)
      first_power[k] <= first_power[k + 1];
    first_power[7] <= power_value;
  end

  // four strongest beams of the group, kept sorted by a ring pass per beam
  logic [38:0] rank_power [4];
  logic [2:0]  rank_beam  [4];
  logic [3:0]  rank_valid;
  logic [38:0] carry_power;
  logic [2:0]  carry_beam;
  logic        carry_valid;
  logic        insert_on;
  logic [1:0]  insert_step;
  logic        insert_last;
  logic        total_on;
  logic [1:0]  total_step;
  logic        best_check;
  logic        best_found;
  logic [40:0] total_power;
  logic [7:0]  total_mask;
  logic [40:0] best_power;
  logic        beam_arrive;
  logic        rank_take;
  logic        rank_clk;
  logic [3:0]  select_group;

  assign beam_arrive = drain_tag_valid[4] & (state == SEARCH_SCAN) & drain_tag_second[4];
  assign rank_take = carry_valid & (~rank_valid[0] | ({carry_power, ~carry_beam} > {rank_power[0], ~rank_beam[0]}));
  assign select_busy = insert_on | total_on | best_check;

  prc_clock_gate u_rank_gate (
    .clk       (search_clk),
    .enable    (insert_on | total_on),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    for (int k = 0; k < 3; k++) begin
      rank_power[k] <= rank_power[k + 1];
      rank_beam[k] <= rank_beam[k + 1];
    end
    if (insert_on && rank_take) begin
      rank_power[3] <= carry_power;
      rank_beam[3] <= carry_beam;
    end else begin
      rank_power[3] <= rank_power[0];
      rank_beam[3] <= rank_beam[0];
    end
  end

  always_ff @(posedge search_clk) begin
    if (reset) begin
      insert_on <= 1'b0;
      insert_step <= '0;
      total_on <= 1'b0;
      total_step <= '0;
      best_check <= 1'b0;
      rank_valid <= '0;
      best_found <= 1'b0;
    end else begin
      if (beam_arrive) begin
        insert_on <= 1'b1;
        insert_step <= '0;
      end else if (insert_on) begin
        insert_step <= insert_step + 2'd1;
        if (insert_step == 2'd3) begin
          insert_on <= 1'b0;
          total_on <= insert_last;
          total_step <= '0;
        end
      end
      if (insert_on)
        rank_valid <= {rank_valid[0] | rank_take, rank_valid[3:1]};
      if (total_on) begin
        total_step <= total_step + 2'd1;
        if (total_step == 2'd3)
          total_on <= 1'b0;
      end
      best_check <= total_on & (total_step == 2'd3);
      if (best_check) begin
        rank_valid <= '0;
        best_found <= 1'b1;
      end
      if (state == SEARCH_IDLE)
        best_found <= 1'b0;
    end
  end

  always_ff @(posedge search_clk) begin
    if (beam_arrive) begin
      carry_power <= {1'b0, first_power[0]} + {1'b0, power_value};
      carry_beam <= drain_tag_beam[4];
      carry_valid <= 1'b1;
      insert_last <= (drain_tag_beam[4] == 3'd7);
    end else if (insert_on && rank_take) begin
      carry_power <= rank_power[0];
      carry_beam <= rank_beam[0];
      carry_valid <= rank_valid[0];
    end
    if (beam_arrive && drain_tag_beam[4] == 3'd0)
      select_group <= drain_group;
    if (best_check && (!best_found || total_power > best_power)) begin
      best_power <= total_power;
      best_group <= select_group;
      best_mask <= total_mask;
    end
  end

  logic total_clk;

  prc_clock_gate u_total_gate (
    .clk       (search_clk),
    .enable    (total_on),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_power <= ((total_step == 2'd0) ? 41'd0 : total_power) + 41'(rank_power[0]);
    total_mask <= ((total_step == 2'd0) ? 8'd0 : total_mask) | (8'd1 << rank_beam[0]);
  end

  // chosen beams in ascending order, registered a cycle after the mask
  logic [2:0] chosen_next [4];

  always_comb begin
    logic [2:0] count;
    count = '0;
    for (int b = 0; b < 4; b++)
      chosen_next[b] = '0;
    for (int j = 0; j < 8; j++) begin
      if (best_mask[j]) begin
        chosen_next[count[1:0]] = 3'(j);
        count = count + 3'd1;
      end
    end
  end

  always_ff @(posedge search_clk) begin
    chosen <= chosen_next;
  end

  // quantizer: per chosen coefficient c, power, z = c * conj(c*) and the sector
  logic        quantize_second;
  logic [4:0]  quantize_step;
  logic        slot_active;
  logic        tail_active;
  logic        quantize_clk;

  assign slot_active = quantize_on & ~quantize_slot[2];
  assign tail_active = quantize_on & (quantize_slot != 3'd0);
  assign quantize_finish = quantize_on & quantize_slot[2] & (quantize_step == 5'd5);

  logic       quantize_on_next;
  logic [2:0] slot_next;
  logic [4:0] step_next;
  logic       power_enable;
  logic       major_enable;
  logic       minor_enable;
  logic       power_load;
  logic       bound_load;
  logic       bound_add;
  logic       major_load;
  logic       major_absolute;
  logic       minor_load;
  logic       minor_absolute;

  assign quantize_on_next = quantize_start | (quantize_on & ~quantize_finish);
  assign slot_next = quantize_start ? 3'd0 : ((quantize_step == 5'd20) ? quantize_slot + 3'd1 : quantize_slot);
  assign step_next = (quantize_start || quantize_step == 5'd20) ? 5'd0 : quantize_step + 5'd1;

  always_ff @(posedge search_clk) begin
    if (reset) begin
      quantize_on <= 1'b0;
      quantize_slot <= '0;
      quantize_step <= '0;
      power_enable <= 1'b0;
      major_enable <= 1'b0;
      minor_enable <= 1'b0;
      power_load <= 1'b0;
      bound_load <= 1'b0;
      bound_add <= 1'b0;
      candidate_enable <= 1'b0;
      major_load <= 1'b0;
      major_absolute <= 1'b0;
      minor_load <= 1'b0;
      minor_absolute <= 1'b0;
    end else begin
      quantize_on <= quantize_on_next;
      if (quantize_on_next) begin
        quantize_slot <= slot_next;
        quantize_step <= step_next;
      end
      power_enable <= quantize_on_next & ((~slot_next[2] & (step_next >= 5'd6) & (step_next <= 5'd13))
                                        | ((slot_next != 3'd0) & ((step_next == 5'd1) | (step_next == 5'd3))));
      major_enable <= quantize_on_next & ~slot_next[2] & ((step_next == 5'd10) | (step_next == 5'd11) | (step_next == 5'd16));
      minor_enable <= quantize_on_next & ~slot_next[2] & ((step_next == 5'd14) | (step_next == 5'd15) | (step_next == 5'd16));
      power_load <= (step_next == 5'd6);
      bound_load <= (step_next == 5'd1);
      bound_add <= (step_next == 5'd3);
      candidate_enable <= (drain_on & (drain_count[1:0] == 2'd0))
                        | (quantize_on_next & ~slot_next[2] & (step_next == 5'd0));
      major_load <= (step_next == 5'd10);
      major_absolute <= (step_next == 5'd11);
      minor_load <= (step_next == 5'd14);
      minor_absolute <= (step_next == 5'd15);
    end
  end

  always_ff @(posedge search_clk) begin
    if (quantize_start)
      quantize_second <= (state == SEARCH_QUANTIZE_SECOND);
  end

  prc_clock_gate u_quantize_gate (
    .clk       (search_clk),
    .enable    (quantize_on),
    .scan_en   (scan_en),
    .gated_clk (quantize_clk)
  );

  logic power_clk;
  logic major_clk;
  logic minor_clk;

  prc_clock_gate u_power_gate (
    .clk       (search_clk),
    .enable    (power_enable),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  prc_clock_gate u_major_gate (
    .clk       (search_clk),
    .enable    (major_enable),
    .scan_en   (scan_en),
    .gated_clk (major_clk)
  );

  prc_clock_gate u_minor_gate (
    .clk       (search_clk),
    .enable    (minor_enable),
    .scan_en   (scan_en),
    .gated_clk (minor_clk)
  );

  logic signed [19:0] value_i;
  logic signed [19:0] value_q;
  logic signed [19:0] strongest_i;
  logic signed [19:0] strongest_q;
  logic [44:0]        scaled_power;
  logic [2:0]         exponent;
  logic signed [41:0] z_major;
  logic signed [41:0] z_minor;
  logic               z_re_negative;
  logic               z_im_negative;
  logic               z_axis_re;
  logic               near_axis;

  assign value_i = 20'($signed(candidate[18:0]));
  assign value_q = 20'($signed(candidate[37:19]));
  assign strongest_i = 20'($signed(strongest[18:0]));
  assign strongest_q = 20'($signed(strongest[37:19]));

  // z_major and z_minor hold 4 zI and 4 zQ, then |zI| and |zQ| through one
  // shared negation, then the larger and the smaller of the two
  logic signed [41:0] absolute_in;
  logic signed [41:0] absolute_out;
  logic               major_smaller;

  assign absolute_in = major_absolute ? z_major : z_minor;
  assign absolute_out = absolute_in[41] ? -(absolute_in >>> 2) : (absolute_in >>> 2);
  assign major_smaller = (z_major < z_minor);

  // scaled_power also holds the phase threshold of the previous slot at
  // steps 1 to 4, before the power of this slot is loaded at step 6
  always_ff @(posedge power_clk) begin
    if (bound_load) begin
      scaled_power <= {7'd0, accumulator[37:0]};
    end else if (bound_add) begin
      scaled_power <= {7'd0, scaled_power[37:0] + 38'(accumulator[34:18]) + 38'(|accumulator[17:0])};
    end else if (power_load) begin
      scaled_power <= {7'd0, accumulator[37:0]} << 1;
      exponent <= '0;
    end else begin
      if (scaled_power <= {7'd0, strongest_power})
        exponent <= exponent + 3'd1;
      scaled_power <= scaled_power << 1;
    end
  end

  always_ff @(posedge major_clk) begin
    if (major_load)
      z_major <= accumulator;
    else if (major_absolute)
      z_major <= absolute_out;
    else
      z_major <= major_smaller ? z_minor : z_major;
    if (major_absolute)
      z_re_negative <= z_major[41];
    if (quantize_step == 5'd16)
      z_axis_re <= ~major_smaller;
  end

  always_ff @(posedge minor_clk) begin
    if (minor_load)
      z_minor <= accumulator;
    else if (minor_absolute)
      z_minor <= absolute_out;
    else
      z_minor <= major_smaller ? z_major : z_minor;
    if (minor_absolute)
      z_im_negative <= z_minor[41];
  end

  always_ff @(posedge quantize_clk) begin
    if (tail_active && quantize_step == 5'd4)
      near_axis <= (38'(z_minor[35:0]) < scaled_power[37:0]);
  end

  // quantizer operands: left +/- right
  logic signed [19:0] quantize_left;
  logic signed [19:0] quantize_right;
  logic               quantize_subtract;

  always_comb begin
    case (quantize_step)
      5'd1, 5'd3, 5'd4, 5'd9, 5'd10: quantize_left = value_i;
      5'd2, 5'd5, 5'd6, 5'd7, 5'd8:  quantize_left = value_q;
      5'd17, 5'd18:                  quantize_left = $signed({2'd0, z_major[35:18]});
      default:                       quantize_left = $signed({2'd0, z_major[17:0]});
    endcase
    case (quantize_step)
      5'd3, 5'd4, 5'd7, 5'd8: quantize_right = strongest_i;
      5'd5, 5'd6, 5'd9, 5'd10: quantize_right = strongest_q;
      5'd17, 5'd18, 5'd19, 5'd20: quantize_right = THRESHOLD;
      default:                quantize_right = 20'sd0;
    endcase
    quantize_subtract = ~quantize_step[0];
  end

  // squarer operand
  always_comb begin
    operand_next = '0;
    if (drain_on && drain_count[1:0] == 2'd0)
      operand_next = 20'($signed(selected[18:0]));
    if (drain_tag_valid[0])
      operand_next = 20'($signed(selected[37:19]));
    if (slot_active)
      operand_next = quantize_left + (quantize_subtract ? -quantize_right : quantize_right);
  end

  // accumulator schedule, decoded a cycle ahead from the next step
  logic [1:0] action_next;
  logic       slot_active_next;
  logic       tail_active_next;

  assign slot_active_next = quantize_on_next & ~slot_next[2];
  assign tail_active_next = quantize_on_next & (slot_next != 3'd0);

  always_comb begin
    action_next = ACTION_HOLD;
    if (drain_tag_valid[1])
      action_next = ACTION_LOAD;
    if (drain_tag_valid[2])
      action_next = ACTION_ADD;
    if (slot_active_next) begin
      case (step_next)
        5'd4, 5'd6, 5'd10, 5'd20: action_next = ACTION_LOAD;
        5'd5, 5'd8, 5'd13:        action_next = ACTION_ADD;
        5'd7, 5'd9, 5'd11, 5'd12: action_next = ACTION_SUBTRACT;
        default:                  action_next = ACTION_HOLD;
      endcase
    end
    if (tail_active_next && step_next == 5'd0)
      action_next = ACTION_SUBTRACT;
    if (tail_active_next && step_next == 5'd1)
      action_next = ACTION_LOAD;
    if (tail_active_next && step_next == 5'd2)
      action_next = ACTION_SUBTRACT;
  end

  always_ff @(posedge search_clk) begin
    if (reset) begin
      accumulate_action <= ACTION_HOLD;
      accumulate_enable <= 1'b0;
    end else begin
      accumulate_action <= action_next;
      accumulate_enable <= (action_next != ACTION_HOLD);
    end
  end

  // amplitude and phase code per coefficient
  logic [2:0] amplitude [8];
  logic [2:0] phase     [8];
  logic       decide;
  logic [2:0] decide_index;
  logic [2:0] decide_amplitude;
  logic [2:0] decide_phase;

  assign decide = tail_active & (quantize_step == 5'd5);
  assign decide_index = {quantize_second, quantize_slot[1:0] - 2'd1};
  assign decide_amplitude = 3'd7 - exponent;

  always_comb begin
    if (decide_amplitude == 3'd0)
      decide_phase = 3'd0;
    else if (near_axis)
      decide_phase = z_axis_re ? {z_re_negative, 2'd0} : {z_im_negative, 2'd2};
    else if (!z_re_negative)
      decide_phase = z_im_negative ? 3'd7 : 3'd1;
    else
      decide_phase = z_im_negative ? 3'd5 : 3'd3;
  end

  always_ff @(posedge quantize_clk) begin
    if (decide) begin
      amplitude[decide_index] <= decide_amplitude;
      phase[decide_index] <= decide_phase;
    end
  end

  // record words 0..10
  logic [23:0] amplitude_field;
  logic [23:0] phase_field_first;
  logic [23:0] phase_field_second;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      amplitude_field[3 * c +: 3] = amplitude[c];
      phase_field_first[3 * c +: 3] = phase[c];
      phase_field_second[3 * c +: 3] = (c >= 4) ? {~phase[c][2], phase[c][1:0]} : phase[c];
    end
    case (write_word)
      4'd0:    rec_wr_data = {46'd0, 2'b11, chosen[3], chosen[2], chosen[1], chosen[0], best_group};
      4'd1:    rec_wr_data = {8'd0, amplitude_field, 8'd0, amplitude_field};
      default: rec_wr_data = {phase_field_second, 8'hff, phase_field_first, 8'hff};
    endcase
  end

  assign rec_wr_req = (state == SEARCH_WRITE) & opened;
  assign rec_wr_word = write_word;

  channel_read_latency : assert property (@(posedge clk) disable iff (reset)
    $past(ch_rd_req, 2) |-> ch_rd_valid);
  record_grant_needs_request : assert property (@(posedge clk) disable iff (reset)
    rec_wr_gnt |-> rec_wr_req);

endmodule
