module prc_precoder #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic [127:0] layer_tdata,
  input  logic         layer_tvalid,
  output logic         layer_tready,
  input  logic         layer_tlast,
  input  logic [8:0]   layer_tuser,

  output logic [255:0] ant_tdata,
  output logic         ant_tvalid,
  input  logic         ant_tready,
  output logic         ant_tlast,
  output logic [8:0]   ant_tuser,

  input  logic         alloc_wr_en,
  input  logic [4:0]   alloc_wr_index,
  input  logic [63:0]  alloc_wr_data,
  input  logic         alloc_commit,
  input  logic [7:0]   alloc_commit_slot,
  input  logic         alloc_abort,
  output logic         alloc_waiting,
  output logic [7:0]   issued_slot,
  output logic         issued_slot_valid,

  output logic         comb_start,
  output logic         comb_half,
  output logic [287:0] comb_map,
  input  logic         comb_done,
  input  logic         ws_wr_req,
  input  logic [7:0]   ws_wr_addr,
  input  logic [255:0] ws_wr_data,
  output logic         ws_wr_gnt,

  input  logic         shadow_valid,
  input  logic [8:0]   shadow_n_prb,
  input  logic [2:0]   shadow_out_shift,
  output logic         slot_boundary,
  output logic         ev_layer_sync,
  output logic         ev_late_alloc
);

  localparam int PORTS     = (16 + LANES - 1) / LANES;
  localparam int LANE_TIME = 4 * PORTS;

  // layer buffer

  logic [7:0]   current_slot;
  logic         pop_read;
  logic         pop_drop;
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic         head_before;
  logic         head_equal;
  logic [127:0] layer_data;

  prc_layer_buffer u_layer_buffer (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .layer_tdata  (layer_tdata),
    .layer_tvalid (layer_tvalid),
    .layer_tready (layer_tready),
    .layer_tlast  (layer_tlast),
    .layer_tuser  (layer_tuser),
    .current_slot (current_slot),
    .pop_read     (pop_read),
    .pop_drop     (pop_drop),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_before  (head_before),
    .head_equal   (head_equal),
    .read_data    (layer_data)
  );

  // allocation table

  logic        table_swap;
  logic        waiting_ready;
  logic [7:0]  waiting_slot;
  logic        active_half;
  logic [13:0] active_symbols;
  logic [4:0]  word_index;
  logic [63:0] word_data;

  prc_alloc_table u_alloc_table (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .alloc_wr_en       (alloc_wr_en),
    .alloc_wr_index    (alloc_wr_index),
    .alloc_wr_data     (alloc_wr_data),
    .alloc_commit      (alloc_commit),
    .alloc_commit_slot (alloc_commit_slot),
    .alloc_abort       (alloc_abort),
    .alloc_waiting     (alloc_waiting),
    .comb_start        (comb_start),
    .comb_half         (comb_half),
    .comb_map          (comb_map),
    .comb_done         (comb_done),
    .swap              (table_swap),
    .waiting_ready     (waiting_ready),
    .waiting_slot      (waiting_slot),
    .active_half       (active_half),
    .active_symbols    (active_symbols),
    .word_index        (word_index),
    .word_data         (word_data)
  );

  // sequencer

  logic       need_valid;
  logic [3:0] need_subband;
  logic       weights_ready;
  logic       room_zero;
  logic       room_compute;
  logic       issue;
  logic       issue_zero;
  logic       issue_first;
  logic       issue_last;
  logic [3:0] issue_mask;
  logic [2:0] out_shift;

  prc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .shadow_valid      (shadow_valid),
    .shadow_n_prb      (shadow_n_prb),
    .shadow_out_shift  (shadow_out_shift),
    .slot_boundary     (slot_boundary),
    .waiting_ready     (waiting_ready),
    .waiting_slot      (waiting_slot),
    .active_symbols    (active_symbols),
    .table_swap        (table_swap),
    .word_index        (word_index),
    .word_data         (word_data),
    .head_valid        (head_valid),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_before       (head_before),
    .head_equal        (head_equal),
    .pop_read          (pop_read),
    .pop_drop          (pop_drop),
    .current_slot      (current_slot),
    .need_valid        (need_valid),
    .need_subband      (need_subband),
    .weights_ready     (weights_ready),
    .room_zero         (room_zero),
    .room_compute      (room_compute),
    .issue             (issue),
    .issue_zero        (issue_zero),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_mask        (issue_mask),
    .out_shift         (out_shift),
    .issued_slot       (issued_slot),
    .issued_slot_valid (issued_slot_valid),
    .ev_layer_sync     (ev_layer_sync),
    .ev_late_alloc     (ev_late_alloc)
  );

  // weight store and loader

  logic         compute_issue;
  logic [255:0] weight_word;
  logic [7:0]   weight_load;

  assign compute_issue = issue && !issue_zero;

  prc_weight_loader #(
    .LANES (LANES)
  ) u_weight_loader (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .need_valid    (need_valid),
    .need_half     (active_half),
    .need_subband  (need_subband),
    .clear         (table_swap),
    .compute_issue (compute_issue),
    .weights_ready (weights_ready),
    .ws_wr_req     (ws_wr_req),
    .ws_wr_addr    (ws_wr_addr),
    .ws_wr_data    (ws_wr_data),
    .ws_wr_gnt     (ws_wr_gnt),
    .weight_word   (weight_word),
    .weight_load   (weight_load)
  );

  // issue tracking

  // lanes start two cycles after an issue, when the layer read lands, and the
  // output stage takes its two beats after the last two terms

  localparam int TRACK = LANE_TIME + 5;

  logic [TRACK-1:0] track;
  logic [3:0]       mask_issued;
  logic [3:0]       lane_mask;
  logic             take;
  logic             take_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      track <= '0;
      take <= 1'b0;
      take_beat <= 1'b0;
    end else begin
      track <= {track[TRACK-2:0], compute_issue};
      take <= track[TRACK-2] || track[TRACK-1];
      take_beat <= track[TRACK-1];
    end
  end

  always_ff @(posedge clk) begin
    mask_issued <= issue_mask;
    lane_mask <= mask_issued;
  end

  // output shift of REs in flight

  logic [2:0] shift_store [2];
  logic       shift_write;
  logic       shift_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_write <= 1'b0;
      shift_read <= 1'b0;
    end else begin
      shift_write <= shift_write ^ compute_issue;
      shift_read <= shift_read ^ (take && take_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (compute_issue) begin
      shift_store[shift_write] <= out_shift;
    end
  end

  // lanes

  logic [LANES*PORTS*72-1:0] lane_acc;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    prc_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .start       (track[1]),
      .mask        (lane_mask),
      .layer_data  (layer_data),
      .weight_word (weight_word),
      .weight_load (weight_load),
      .acc_out     (lane_acc[l * PORTS * 72 +: PORTS * 72])
    );
  end

  // output stage

  prc_output_stage #(
    .LANES (LANES)
  ) u_output_stage (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .issue        (issue),
    .issue_zero   (issue_zero),
    .issue_first  (issue_first),
    .issue_slot   (current_slot),
    .issue_last   (issue_last),
    .room_zero    (room_zero),
    .room_compute (room_compute),
    .take         (take),
    .take_beat    (take_beat),
    .take_shift   (shift_store[shift_read]),
    .lane_acc     (lane_acc),
    .ant_tdata    (ant_tdata),
    .ant_tvalid   (ant_tvalid),
    .ant_tready   (ant_tready),
    .ant_tlast    (ant_tlast),
    .ant_tuser    (ant_tuser)
  );

endmodule
