module prc #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [3:0]   ring_station_id,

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

  input  logic [63:0]  csi_tdata,
  input  logic         csi_tvalid,
  output logic         csi_tready,
  input  logic         csi_tlast,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic reset;
  logic port_reset;
  logic ring_reset;
  logic ring_port_reset;

  // allocations
  logic         alloc_wr_en;
  logic [4:0]   alloc_wr_index;
  logic [63:0]  alloc_wr_data;
  logic         alloc_commit;
  logic [7:0]   alloc_commit_slot;
  logic         alloc_abort;
  logic         alloc_waiting;
  logic [7:0]   issued_slot;
  logic         issued_slot_valid;

  // combiner and weight store
  logic         comb_start;
  logic         comb_half;
  logic [287:0] comb_map;
  logic         comb_done;
  logic         ws_wr_req;
  logic [7:0]   ws_wr_addr;
  logic [255:0] ws_wr_data;
  logic         ws_wr_gnt;

  // coefficient store read side
  logic         coef_latch;
  logic         coef_release;
  logic [23:0]  coef_user_valid;
  logic         coef_rd_req;
  logic [4:0]   coef_rd_user;
  logic [3:0]   coef_rd_word;
  logic         coef_rd_valid;
  logic [63:0]  coef_rd_data;

  // beam search record writer
  logic         rec_open;
  logic         rec_opened;
  logic         rec_wr_req;
  logic [3:0]   rec_wr_word;
  logic [63:0]  rec_wr_data;
  logic         rec_wr_gnt;
  logic         rec_commit;
  logic [4:0]   rec_user;

  // report decoder record writer
  logic         dec_open;
  logic         dec_opened;
  logic         dec_wr_req;
  logic [3:0]   dec_wr_word;
  logic [63:0]  dec_wr_data;
  logic         dec_wr_gnt;
  logic         dec_commit;
  logic         dec_abort;
  logic [4:0]   dec_user;

  // sounding writer
  logic         snd_open;
  logic         snd_opened;
  logic         snd_wr_req;
  logic [2:0]   snd_wr_word;
  logic [63:0]  snd_wr_data;
  logic         snd_wr_gnt;
  logic         snd_commit;
  logic         snd_abort;
  logic [4:0]   snd_user;

  // beam search and channel store
  logic         search_start;
  logic [4:0]   search_user;
  logic         search_busy;
  logic         search_done;
  logic         ch_rd_req;
  logic [2:0]   ch_rd_word;
  logic         ch_rd_valid;
  logic [63:0]  ch_rd_data;

  // configuration and status
  logic         shadow_valid;
  logic [8:0]   shadow_n_prb;
  logic [2:0]   shadow_out_shift;
  logic         slot_boundary;
  logic [23:0]  cfg_source;
  logic         ev_layer_sync;
  logic         ev_late_alloc;
  logic         ev_csi_drop;
  logic         ev_alloc_drop;
  logic         ev_source_drop_header;
  logic         ev_source_drop_commit;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // resets
  prc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (reset),
    .port_reset (port_reset)
  );

  prc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset),
    .port_reset (ring_port_reset)
  );

  // precoding data path
  prc_precoder #(
    .LANES (LANES)
  ) u_precoder (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .layer_tdata       (layer_tdata),
    .layer_tvalid      (layer_tvalid),
    .layer_tready      (layer_tready),
    .layer_tlast       (layer_tlast),
    .layer_tuser       (layer_tuser),
    .ant_tdata         (ant_tdata),
    .ant_tvalid        (ant_tvalid),
    .ant_tready        (ant_tready),
    .ant_tlast         (ant_tlast),
    .ant_tuser         (ant_tuser),
    .alloc_wr_en       (alloc_wr_en),
    .alloc_wr_index    (alloc_wr_index),
    .alloc_wr_data     (alloc_wr_data),
    .alloc_commit      (alloc_commit),
    .alloc_commit_slot (alloc_commit_slot),
    .alloc_abort       (alloc_abort),
    .alloc_waiting     (alloc_waiting),
    .issued_slot       (issued_slot),
    .issued_slot_valid (issued_slot_valid),
    .comb_start        (comb_start),
    .comb_half         (comb_half),
    .comb_map          (comb_map),
    .comb_done         (comb_done),
    .ws_wr_req         (ws_wr_req),
    .ws_wr_addr        (ws_wr_addr),
    .ws_wr_data        (ws_wr_data),
    .ws_wr_gnt         (ws_wr_gnt),
    .shadow_valid      (shadow_valid),
    .shadow_n_prb      (shadow_n_prb),
    .shadow_out_shift  (shadow_out_shift),
    .slot_boundary     (slot_boundary),
    .ev_layer_sync     (ev_layer_sync),
    .ev_late_alloc     (ev_late_alloc)
  );

  // weights
  prc_combiner u_combiner (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .comb_start      (comb_start),
    .comb_half       (comb_half),
    .comb_map        (comb_map),
    .comb_done       (comb_done),
    .ws_wr_req       (ws_wr_req),
    .ws_wr_addr      (ws_wr_addr),
    .ws_wr_data      (ws_wr_data),
    .ws_wr_gnt       (ws_wr_gnt),
    .coef_latch      (coef_latch),
    .coef_release    (coef_release),
    .coef_user_valid (coef_user_valid),
    .coef_rd_req     (coef_rd_req),
    .coef_rd_user    (coef_rd_user),
    .coef_rd_word    (coef_rd_word),
    .coef_rd_valid   (coef_rd_valid),
    .coef_rd_data    (coef_rd_data)
  );

  prc_beam_search u_beam_search (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .search_start (search_start),
    .search_user  (search_user),
    .search_busy  (search_busy),
    .search_done  (search_done),
    .ch_rd_req    (ch_rd_req),
    .ch_rd_word   (ch_rd_word),
    .ch_rd_valid  (ch_rd_valid),
    .ch_rd_data   (ch_rd_data),
    .rec_open     (rec_open),
    .rec_opened   (rec_opened),
    .rec_wr_req   (rec_wr_req),
    .rec_wr_word  (rec_wr_word),
    .rec_wr_data  (rec_wr_data),
    .rec_wr_gnt   (rec_wr_gnt),
    .rec_commit   (rec_commit),
    .rec_user     (rec_user)
  );

  // CSI intake and stores
  prc_csi_intake u_csi_intake (
    .clk                   (clk),
    .reset                 (reset),
    .port_reset            (port_reset),
    .scan_en               (scan_en),
    .csi_tdata             (csi_tdata),
    .csi_tvalid            (csi_tvalid),
    .csi_tready            (csi_tready),
    .csi_tlast             (csi_tlast),
    .shadow_valid          (shadow_valid),
    .cfg_source            (cfg_source),
    .alloc_wr_en           (alloc_wr_en),
    .alloc_wr_index        (alloc_wr_index),
    .alloc_wr_data         (alloc_wr_data),
    .alloc_commit          (alloc_commit),
    .alloc_commit_slot     (alloc_commit_slot),
    .alloc_abort           (alloc_abort),
    .alloc_waiting         (alloc_waiting),
    .issued_slot           (issued_slot),
    .issued_slot_valid     (issued_slot_valid),
    .dec_open              (dec_open),
    .dec_opened            (dec_opened),
    .dec_wr_req            (dec_wr_req),
    .dec_wr_word           (dec_wr_word),
    .dec_wr_data           (dec_wr_data),
    .dec_wr_gnt            (dec_wr_gnt),
    .dec_commit            (dec_commit),
    .dec_abort             (dec_abort),
    .dec_user              (dec_user),
    .snd_open              (snd_open),
    .snd_opened            (snd_opened),
    .snd_wr_req            (snd_wr_req),
    .snd_wr_word           (snd_wr_word),
    .snd_wr_data           (snd_wr_data),
    .snd_wr_gnt            (snd_wr_gnt),
    .snd_commit            (snd_commit),
    .snd_abort             (snd_abort),
    .snd_user              (snd_user),
    .ev_csi_drop           (ev_csi_drop),
    .ev_alloc_drop         (ev_alloc_drop),
    .ev_source_drop_header (ev_source_drop_header)
  );

  prc_coef_store u_coef_store (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .cfg_source            (cfg_source),
    .dec_open              (dec_open),
    .dec_opened            (dec_opened),
    .dec_wr_req            (dec_wr_req),
    .dec_wr_word           (dec_wr_word),
    .dec_wr_data           (dec_wr_data),
    .dec_wr_gnt            (dec_wr_gnt),
    .dec_commit            (dec_commit),
    .dec_abort             (dec_abort),
    .dec_user              (dec_user),
    .rec_open              (rec_open),
    .rec_opened            (rec_opened),
    .rec_wr_req            (rec_wr_req),
    .rec_wr_word           (rec_wr_word),
    .rec_wr_data           (rec_wr_data),
    .rec_wr_gnt            (rec_wr_gnt),
    .rec_commit            (rec_commit),
    .rec_user              (rec_user),
    .coef_latch            (coef_latch),
    .coef_release          (coef_release),
    .coef_user_valid       (coef_user_valid),
    .coef_rd_req           (coef_rd_req),
    .coef_rd_user          (coef_rd_user),
    .coef_rd_word          (coef_rd_word),
    .coef_rd_valid         (coef_rd_valid),
    .coef_rd_data          (coef_rd_data),
    .ev_source_drop_commit (ev_source_drop_commit)
  );

  prc_channel_store u_channel_store (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .snd_open     (snd_open),
    .snd_opened   (snd_opened),
    .snd_wr_req   (snd_wr_req),
    .snd_wr_word  (snd_wr_word),
    .snd_wr_data  (snd_wr_data),
    .snd_wr_gnt   (snd_wr_gnt),
    .snd_commit   (snd_commit),
    .snd_abort    (snd_abort),
    .snd_user     (snd_user),
    .search_start (search_start),
    .search_user  (search_user),
    .search_busy  (search_busy),
    .search_done  (search_done),
    .ch_rd_req    (ch_rd_req),
    .ch_rd_word   (ch_rd_word),
    .ch_rd_valid  (ch_rd_valid),
    .ch_rd_data   (ch_rd_data)
  );

  // ring, configuration and status
  prc_control u_control (
    .clk                   (clk),
    .reset                 (reset),
    .ring_clk              (ring_clk),
    .ring_reset            (ring_reset),
    .scan_en               (scan_en),
    .ring_station_id       (ring_station_id),
    .ring_in_valid         (ring_in_valid),
    .ring_in_write         (ring_in_write),
    .ring_in_done          (ring_in_done),
    .ring_in_addr          (ring_in_addr),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_write        (ring_out_write),
    .ring_out_done         (ring_out_done),
    .ring_out_addr         (ring_out_addr),
    .ring_out_data         (ring_out_data),
    .shadow_valid          (shadow_valid),
    .shadow_n_prb          (shadow_n_prb),
    .shadow_out_shift      (shadow_out_shift),
    .slot_boundary         (slot_boundary),
    .cfg_source            (cfg_source),
    .ev_layer_sync         (ev_layer_sync),
    .ev_late_alloc         (ev_late_alloc),
    .ev_csi_drop           (ev_csi_drop),
    .ev_alloc_drop         (ev_alloc_drop),
    .ev_source_drop_header (ev_source_drop_header),
    .ev_source_drop_commit (ev_source_drop_commit)
  );

endmodule
