module prc_combiner (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         comb_start,
  input  logic         comb_half,
  input  logic [287:0] comb_map,
  output logic         comb_done,

  output logic         ws_wr_req,
  output logic [7:0]   ws_wr_addr,
  output logic [255:0] ws_wr_data,
  input  logic         ws_wr_gnt,

  output logic         coef_latch,
  output logic         coef_release,
  input  logic [23:0]  coef_user_valid,
  output logic         coef_rd_req,
  output logic [4:0]   coef_rd_user,
  output logic [3:0]   coef_rd_word,
  input  logic         coef_rd_valid,
  input  logic [63:0]  coef_rd_data
);

  localparam logic [5:0] LAST_LAYER = 6'd35;

  typedef enum logic [1:0] {
    ISSUE_WAIT,
    ISSUE_LOAD,
    ISSUE_RUN,
    ISSUE_END
  } issue_state_t;

  // pass control
  logic busy;
  logic run;
  logic word_full;
  logic word_last;
  logic last_written;

  assign last_written = word_full & word_last & ws_wr_gnt;

  // unit clock, running from the start of a pass until its done pulse has ended
  logic comb_clk;

  prc_clock_gate u_comb_gate (
    .clk       (clk),
    .enable    (reset | comb_start | busy | comb_done),
    .scan_en   (scan_en),
    .gated_clk (comb_clk)
  );

  always_ff @(posedge comb_clk) begin
    if (reset) begin
      busy <= 1'b0;
      run <= 1'b0;
      coef_latch <= 1'b0;
      coef_release <= 1'b0;
      comb_done <= 1'b0;
    end else begin
      coef_latch <= comb_start & ~busy;
      coef_release <= last_written;
      comb_done <= last_written;
      if (comb_start & ~busy)
        busy <= 1'b1;
      else if (last_written)
        busy <= 1'b0;
      // a finished word that is not granted holds the pipeline from the
      // next cycle on, which the bubble after every word leaves room for
      run <= (busy | comb_start) & ~last_written & ~(word_full & ~ws_wr_gnt);
    end
  end

  // layer setup sequence
  logic [8:0] setup_step;
  logic [5:0] setup_layer;
  logic       setup_finished;
  logic       next_full;
  logic       take_next;
  logic       setup_begin;

  assign setup_begin = busy & ~coef_latch & ~(|setup_step) & ~next_full & ~setup_finished;

  always_ff @(posedge comb_clk) begin
    if (reset) begin
      setup_step <= '0;
      setup_layer <= '0;
      setup_finished <= 1'b0;
      next_full <= 1'b0;
    end else begin
      setup_step <= {setup_step[7:0], setup_begin};
      if (coef_latch) begin
        setup_layer <= '0;
        setup_finished <= 1'b0;
      end else if (setup_step[8]) begin
        if (setup_layer == LAST_LAYER)
          setup_finished <= 1'b1;
        setup_layer <= (setup_layer[1:0] == 2'd3) ? {setup_layer[5:2] + 4'd1, 2'd0} : setup_layer + 6'd1;
      end
      if (setup_step[8])
        next_full <= 1'b1;
      else if (take_next)
        next_full <= 1'b0;
    end
  end

  // map entry of the layer
  logic       entry_valid;
  logic       entry_layer;
  logic [4:0] entry_user;
  logic       entry_read;

  logic [511:0] map_padded;
  logic [31:0]  user_valid_padded;

  assign map_padded = {224'd0, comb_map};
  assign user_valid_padded = {8'd0, coef_user_valid};

  always_ff @(posedge comb_clk) begin
    if (setup_begin) begin
      entry_valid <= map_padded[{setup_layer, 3'd7}];
      entry_layer <= map_padded[{setup_layer, 3'd6}];
      entry_user <= map_padded[{setup_layer, 3'd0} +: 5];
    end
  end

  always_ff @(posedge comb_clk) begin
    if (setup_step[0])
      entry_read <= entry_valid & (entry_user <= 5'd23) & user_valid_padded[entry_user];
  end

  // record reads: words 0, 1 and 2 + subband
  assign coef_rd_req = entry_read & (setup_step[1] | setup_step[2] | setup_step[3]);
  assign coef_rd_user = entry_user;
  assign coef_rd_word = setup_step[1] ? 4'd0 : (setup_step[2] ? 4'd1 : 4'd2 + setup_layer[5:2]);

  logic        word0_clk;
  logic        word1_clk;
  logic        subband_clk;
  logic [17:0] record_word0;
  logic [23:0] record_amplitudes;
  logic [31:0] record_subband;

  prc_clock_gate u_word0_gate (
    .clk       (comb_clk),
    .enable    (setup_step[3]),
    .scan_en   (scan_en),
    .gated_clk (word0_clk)
  );

  prc_clock_gate u_word1_gate (
    .clk       (comb_clk),
    .enable    (setup_step[4]),
    .scan_en   (scan_en),
    .gated_clk (word1_clk)
  );

  prc_clock_gate u_subband_gate (
    .clk       (comb_clk),
    .enable    (setup_step[5]),
    .scan_en   (scan_en),
    .gated_clk (subband_clk)
  );

  always_ff @(posedge word0_clk) begin
    record_word0 <= coef_rd_data[17:0];
  end

  always_ff @(posedge word1_clk) begin
    record_amplitudes <= entry_layer ? coef_rd_data[55:32] : coef_rd_data[23:0];
  end

  always_ff @(posedge subband_clk) begin
    record_subband <= entry_layer ? coef_rd_data[63:32] : coef_rd_data[31:0];
  end

  // coefficient exponents and the normalization sum
  logic       layer_present;
  logic [3:0] exponent      [8];
  logic [7:0] term_valid;
  logic [2:0] code          [8];
  logic [3:0] beam_m1       [4];
  logic [2:0] beam_m2       [4];

  assign layer_present = entry_read & (entry_layer ? record_word0[17] : record_word0[16]);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      exponent[c] = 4'd8 - 4'(record_amplitudes[3 * c +: 3]) - 4'(record_subband[c]);
      term_valid[c] = layer_present & (record_amplitudes[3 * c +: 3] != 3'd0);
      code[c] = record_subband[8 + 3 * c +: 3];
    end
    for (int b = 0; b < 4; b++) begin
      beam_m1[b] = {record_word0[4 + 3 * b +: 2], record_word0[1:0]};
      beam_m2[b] = {record_word0[6 + 3 * b], record_word0[3:2]};
    end
  end

  // next layer buffer
  logic        next_clk;
  logic        next_scale_clk;
  logic [3:0]  next_exponent [8];
  logic [7:0]  next_valid;
  logic [2:0]  next_code     [8];
  logic [3:0]  next_m1       [4];
  logic [2:0]  next_m2       [4];
  logic [11:0] next_sum;
  logic [5:0]  next_layer;
  logic [15:0] next_scale;

  prc_clock_gate u_next_gate (
    .clk       (comb_clk),
    .enable    (setup_step[6]),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  prc_clock_gate u_next_scale_gate (
    .clk       (comb_clk),
    .enable    (setup_step[8]),
    .scan_en   (scan_en),
    .gated_clk (next_scale_clk)
  );

  always_ff @(posedge next_clk) begin
    next_exponent <= exponent;
    next_valid <= term_valid;
    next_code <= code;
    next_m1 <= beam_m1;
    next_m2 <= beam_m2;
    next_layer <= setup_layer;
  end

  // normalization sum of 2^(8 - e) over the present terms
  logic [11:0] amplitude_power [8];

  always_comb begin
    for (int c = 0; c < 8; c++)
      amplitude_power[c] = next_valid[c] ? (12'd256 >> next_exponent[c]) : 12'd0;
  end

  always_ff @(posedge comb_clk) begin
    if (setup_step[7])
      next_sum <= amplitude_power[0] + amplitude_power[1] + amplitude_power[2] + amplitude_power[3]
                + amplitude_power[4] + amplitude_power[5] + amplitude_power[6] + amplitude_power[7];
  end

  // normalization: N = NT(t mod 2, X >> t) >> (t div 2)
  logic [2:0]  scale_shift;
  logic [6:0]  scale_mantissa;
  logic [15:0] table_value;

  always_comb begin
    if (next_sum[11]) begin
      scale_shift = 3'd4;
      scale_mantissa = next_sum[10:4];
    end else if (next_sum[10]) begin
      scale_shift = 3'd3;
      scale_mantissa = next_sum[9:3];
    end else if (next_sum[9]) begin
      scale_shift = 3'd2;
      scale_mantissa = next_sum[8:2];
    end else if (next_sum[8]) begin
      scale_shift = 3'd1;
      scale_mantissa = next_sum[7:1];
    end else begin
      scale_shift = 3'd0;
      scale_mantissa = next_sum[6:0];
    end
  end

  prc_norm_table u_norm_table (
    .parity   (scale_shift[0]),
    .mantissa (scale_mantissa),
    .value    (table_value)
  );

  always_ff @(posedge next_scale_clk) begin
    next_scale <= table_value >> scale_shift[2:1];
  end

  // issue sequence: per layer two words of eight ports, I then Q, and a bubble
  issue_state_t issue_state;
  logic         load_current;
  logic [4:0]   issue_step;
  logic         issue_half;
  logic         issue_bubble;

  assign issue_bubble = issue_step[4];
  assign take_next = run & (issue_state == ISSUE_WAIT) & next_full;

  logic [3:0]  current_exponent [8];
  logic [7:0]  current_valid;
  logic [2:0]  current_code     [8];
  logic [3:0]  current_m1       [4];
  logic [2:0]  current_m2       [4];
  logic [5:0]  current_layer;
  logic [15:0] current_scale;
  logic        current_clk;

  always_ff @(posedge comb_clk) begin
    if (reset) begin
      issue_state <= ISSUE_WAIT;
      load_current <= 1'b0;
      issue_step <= '0;
      issue_half <= 1'b0;
    end else begin
      load_current <= take_next;
      case (issue_state)
        ISSUE_WAIT: begin
          if (take_next)
            issue_state <= ISSUE_LOAD;
        end
        ISSUE_LOAD: begin
          issue_state <= ISSUE_RUN;
          issue_step <= '0;
          issue_half <= 1'b0;
        end
        ISSUE_RUN: begin
          if (run) begin
            if (!issue_bubble) begin
              issue_step <= issue_step + 5'd1;
            end else if (!issue_half) begin
              issue_step <= '0;
              issue_half <= 1'b1;
            end else begin
              issue_state <= (current_layer == LAST_LAYER) ? ISSUE_END : ISSUE_WAIT;
            end
          end
        end
        default: begin
          if (last_written)
            issue_state <= ISSUE_WAIT;
        end
      endcase
    end
  end

  prc_clock_gate u_current_gate (
    .clk       (comb_clk),
    .enable    (load_current),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_exponent <= next_exponent;
    current_valid <= next_valid;
    current_code <= next_code;
    current_m1 <= next_m1;
    current_m2 <= next_m2;
    current_layer <= next_layer;
    current_scale <= next_scale;
  end

  // phase of each beam term for the issued port and component
  logic [2:0] issue_port;
  logic       issue_quadrature;
  logic [3:0] issue_phase [4];

  assign issue_port = issue_step[3:1];
  assign issue_quadrature = issue_step[0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue_phase[b] = (issue_port[0] ? current_m1[b] : 4'd0)
                     + (issue_port[1] ? {current_m1[b][2:0], 1'b0} : 4'd0)
                     + (issue_port[2] ? {current_m2[b], 1'b0} : 4'd0)
                     + {current_code[{issue_half, 2'(b)}], 1'b0}
                     + (issue_quadrature ? 4'd12 : 4'd0);
    end
  end

  // weight pipeline, advanced by run
  logic pipe_clk;

  prc_clock_gate u_pipe_gate (
    .clk       (comb_clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  logic [5:0] stage_valid;

  always_ff @(posedge comb_clk) begin
    if (reset)
      stage_valid <= '0;
    else if (run)
      stage_valid <= {stage_valid[4:0], (issue_state == ISSUE_RUN) & ~issue_bubble};
  end

  // stage 0: phases and exponents
  logic [3:0]  phase0    [4];
  logic [3:0]  exponent0 [4];
  logic [3:0]  use0;
  logic [15:0] scale0;
  logic [3:0]  slot0;
  logic [6:0]  address0;

  always_ff @(posedge pipe_clk) begin
    for (int b = 0; b < 4; b++) begin
      phase0[b] <= issue_phase[b];
      exponent0[b] <= current_exponent[{issue_half, 2'(b)}];
      use0[b] <= current_valid[{issue_half, 2'(b)}];
    end
    scale0 <= current_scale;
    slot0 <= {issue_port, issue_quadrature};
    address0 <= {current_layer, issue_half};
  end

  // stage 1: eight times each term A[e] * COS[f]
  logic signed [34:0] term1 [4];
  logic [15:0]        scale1;
  logic [3:0]         slot1;
  logic [6:0]         address1;

  for (genvar b = 0; b < 4; b++) begin : g_term
    logic signed [15:0] cosine;
    logic signed [15:0] unused_sine;
    logic signed [30:0] scaled  [3];
    logic signed [30:0] unused_scaled_sine [3];
    logic signed [30:0] base;
    logic [2:0]         shift;

    prc_trig_table u_table (
      .phase  (phase0[b]),
      .cosine (cosine),
      .sine   (unused_sine)
    );

    // 8 * A[e] * COS[f] is COS[f] << 14 for even e and K * COS[f] for odd e,
    // shifted; K is 23170 except 23172 for e = 5 and 23168 for e = 7,
    // because A[5] and A[7] are not exact shifts of A[1]
    for (genvar k = 0; k < 3; k++) begin : g_scaled
      localparam int SCALE = (k == 0) ? 23170 : ((k == 1) ? 23172 : 23168);

      prc_trig_table #(
        .SCALE (SCALE),
        .WIDTH (31)
      ) u_scaled_table (
        .phase  (phase0[b]),
        .cosine (scaled[k]),
        .sine   (unused_scaled_sine[k])
      );
    end

    always_comb begin
      case (exponent0[b])
        4'd1, 4'd3: base = scaled[0];
        4'd5:       base = scaled[1];
        4'd7:       base = scaled[2];
        default:    base = 31'(cosine) <<< 14;
      endcase
      case (exponent0[b])
        4'd0:       shift = 3'd4;
        4'd1, 4'd2: shift = 3'd3;
        4'd3, 4'd4: shift = 3'd2;
        4'd5, 4'd6: shift = 3'd1;
        default:    shift = 3'd0;
      endcase
    end

    always_ff @(posedge pipe_clk) begin
      term1[b] <= use0[b] ? (35'(base) <<< shift) : 35'sd0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    scale1 <= scale0;
    slot1 <= slot0;
    address1 <= address0;
  end

  // stage 2: pair sums
  logic signed [35:0] pair2 [2];
  logic [15:0]        scale2;
  logic [3:0]         slot2;
  logic [6:0]         address2;

  always_ff @(posedge pipe_clk) begin
    pair2[0] <= 36'(term1[0]) + 36'(term1[1]);
    pair2[1] <= 36'(term1[2]) + 36'(term1[3]);
    scale2 <= scale1;
    slot2 <= slot1;
    address2 <= address1;
  end

  // stage 3: four-term sum
  logic signed [36:0] sum3;
  logic [15:0]        scale3;
  logic [3:0]         slot3;
  logic [6:0]         address3;

  always_ff @(posedge pipe_clk) begin
    sum3 <= 37'(pair2[0]) + 37'(pair2[1]);
    scale3 <= scale2;
    slot3 <= slot2;
    address3 <= address2;
  end

  // stage 4: RND(sum, 15), as RND by 18 bits of the eightfold sum
  logic signed [36:0] bias3;
  logic signed [18:0] rounded4;
  logic [15:0]        scale4;
  logic [3:0]         slot4;
  logic [6:0]         address4;

  assign bias3 = sum3[36] ? 37'sd131071 : 37'sd131072;

  always_ff @(posedge pipe_clk) begin
    rounded4 <= 19'((sum3 + bias3) >>> 18);
    scale4 <= scale3;
    slot4 <= slot3;
    address4 <= address3;
  end

  // stage 5: normalization product in two halves of the scale
  logic signed [27:0] product_high5;
  logic signed [27:0] product_low5;
  logic               negative5;
  logic [3:0]         slot5;
  logic [6:0]         address5;

  always_ff @(posedge pipe_clk) begin
    product_high5 <= rounded4 * $signed({1'b0, scale4[15:8]});
    product_low5 <= rounded4 * $signed({1'b0, scale4[7:0]});
    negative5 <= rounded4[18];
    slot5 <= slot4;
    address5 <= address4;
  end

  // stage 6: RND(product, 16)
  // the bias follows the sign of the sum rather than of the product, which
  // differs only for a zero product, and that rounds to zero with either bias
  logic signed [34:0] bias5;
  logic signed [18:0] rounded6;
  logic [15:0]        slot_enable6;
  logic [6:0]         address6;
  logic               final6;

  assign bias5 = negative5 ? 35'sd32767 : 35'sd32768;

  always_ff @(posedge pipe_clk) begin
    rounded6 <= 19'(((35'(product_high5) <<< 8) + 35'(product_low5) + bias5) >>> 16);
    address6 <= address5;
    final6 <= (address5 == {LAST_LAYER, 1'b1});
  end

  // The slot enables pick the word that completes a write, so they need a reset.
  always_ff @(posedge comb_clk) begin
    if (reset) begin
      slot_enable6 <= '0;
    end else if (run) begin
      for (int k = 0; k < 16; k++)
        slot_enable6[k] <= stage_valid[5] & (slot5 == 4'(k));
    end
  end

  // weight word: SAT16 into the I or Q half of port slot
  logic signed [15:0] weight6;

  assign weight6 = (rounded6 > 19'sd32767) ? 16'sh7fff : ((rounded6 < -19'sd32768) ? 16'sh8000 : rounded6[15:0]);

  for (genvar k = 0; k < 16; k++) begin : g_word
    logic        half_clk;
    logic [15:0] half_weight;

    prc_clock_gate u_half_gate (
      .clk       (comb_clk),
      .enable    (slot_enable6[k] & run),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_weight <= weight6;
    end

    assign ws_wr_data[16 * k +: 16] = half_weight;
  end

  logic word_complete;

  assign word_complete = slot_enable6[15] & run;

  always_ff @(posedge comb_clk) begin
    if (reset) begin
      word_full <= 1'b0;
    end else if (word_complete) begin
      word_full <= 1'b1;
    end else if (ws_wr_gnt) begin
      word_full <= 1'b0;
    end
  end

  always_ff @(posedge comb_clk) begin
    if (word_complete) begin
      ws_wr_addr <= {comb_half, address6};
      word_last <= final6;
    end
  end

  assign ws_wr_req = word_full;

  coef_read_latency : assert property (@(posedge clk) disable iff (reset)
    $past(coef_rd_req, 2) |-> coef_rd_valid);
  grant_needs_request : assert property (@(posedge clk) disable iff (reset)
    ws_wr_gnt |-> ws_wr_req);

endmodule
