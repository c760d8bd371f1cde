module prc_alloc_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         alloc_wr_en,
  input  logic [4:0]   alloc_wr_index,
  input  logic [63:0]  alloc_wr_data,
  input  logic         alloc_commit,
  input  logic [7:0]   alloc_commit_slot,
  input  logic         alloc_abort,
  output logic         alloc_waiting,

  output logic         comb_start,
  output logic         comb_half,
  output logic [287:0] comb_map,
  input  logic         comb_done,

  input  logic         swap,
  output logic         waiting_ready,
  output logic [7:0]   waiting_slot,
  output logic         active_half,
  output logic [13:0]  active_symbols,

  input  logic [4:0]   word_index,
  output logic [63:0]  word_data
);

  localparam int BEATS = 24;
  localparam int WORDS = 18;

  // incoming beat

  logic [BEATS-1:0] beat_enable;
  logic             data_clk;
  logic [63:0]      beat_data;

  // the beat enables change only in a write cycle and the cycle after it
  logic beat_written;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (reset)
      beat_written <= 1'b0;
    else
      beat_written <= alloc_wr_en;
  end

  prc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (reset | alloc_wr_en | beat_written),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (reset) begin
      beat_enable <= '0;
    end else begin
      for (int i = 0; i < BEATS; i++) begin
        beat_enable[i] <= alloc_wr_en && (alloc_wr_index == 5'(i));
      end
    end
  end

  prc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (alloc_wr_en),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= alloc_wr_data;
  end

  // waiting half

  logic [13:0]  waiting_symbols;
  logic [287:0] waiting_map;
  logic [63:0]  waiting_prb [WORDS];

  logic symbols_clk;

  prc_clock_gate u_symbols_gate (
    .clk       (clk),
    .enable    (beat_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (symbols_clk)
  );

  always_ff @(posedge symbols_clk) begin
    waiting_symbols <= beat_data[13:0];
  end

  for (genvar i = 1; i <= 5; i++) begin : g_map
    localparam int WIDTH = (i == 5) ? 32 : 64;

    logic             map_clk;
    logic [WIDTH-1:0] value;

    prc_clock_gate u_map_gate (
      .clk       (clk),
      .enable    (beat_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk) begin
      value <= beat_data[WIDTH-1:0];
    end

    assign waiting_map[64 * (i - 1) +: WIDTH] = value;
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_waiting_prb
    if (w == WORDS - 1) begin : g_tail
      logic [3:0] value;

      always_ff @(posedge clk) begin
        if (beat_enable[6 + w]) begin
          value <= beat_data[3:0];
        end
      end

      assign waiting_prb[w] = {60'd0, value};
    end else begin : g_full
      logic        prb_clk;
      logic [63:0] value;

      prc_clock_gate u_prb_gate (
        .clk       (clk),
        .enable    (beat_enable[6 + w]),
        .scan_en   (scan_en),
        .gated_clk (prb_clk)
      );

      always_ff @(posedge prb_clk) begin
        value <= beat_data;
      end

      assign waiting_prb[w] = value;
    end
  end

  assign comb_map = waiting_map;

  // commit, combiner hand-off and swap

  logic last_beat_seen;
  logic committed;
  logic weights_done;

  assign alloc_waiting = committed || last_beat_seen;
  assign waiting_ready = committed && weights_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_beat_seen <= 1'b0;
      committed <= 1'b0;
      weights_done <= 1'b0;
      comb_start <= 1'b0;
      comb_half <= 1'b0;
    end else begin
      comb_start <= alloc_commit;

      if (alloc_commit || alloc_abort) begin
        last_beat_seen <= 1'b0;
      end else if (alloc_wr_en && (alloc_wr_index == 5'(BEATS - 1))) begin
        last_beat_seen <= 1'b1;
      end

      if (alloc_commit) begin
        committed <= 1'b1;
      end else if (swap) begin
        committed <= 1'b0;
      end

      if (alloc_commit) begin
        weights_done <= 1'b0;
      end else if (comb_done) begin
        weights_done <= 1'b1;
      end

      if (swap) begin
        comb_half <= !comb_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_commit) begin
      waiting_slot <= alloc_commit_slot;
    end
  end

  assign active_half = !comb_half;

  // active half, copied whole at a swap

  logic        active_clk;
  logic [63:0] active_prb [32];

  prc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_symbols <= waiting_symbols;
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_active_prb
    localparam int WIDTH = (w == WORDS - 1) ? 4 : 64;

    logic [WIDTH-1:0] value;

    always_ff @(posedge active_clk) begin
      value <= waiting_prb[w][WIDTH-1:0];
    end

    if (WIDTH < 64) begin : g_tail
      assign active_prb[w] = {{(64 - WIDTH){1'b0}}, value};
    end else begin : g_full
      assign active_prb[w] = value;
    end
  end

  for (genvar w = WORDS; w < 32; w++) begin : g_active_unused
    assign active_prb[w] = '0;
  end

  // word port for the sequencer

  always_ff @(posedge clk) begin
    word_data <= active_prb[word_index];
  end

endmodule
