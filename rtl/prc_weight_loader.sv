module prc_weight_loader #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         need_valid,
  input  logic         need_half,
  input  logic [3:0]   need_subband,
  input  logic         clear,
  input  logic         compute_issue,
  output logic         weights_ready,

  input  logic         ws_wr_req,
  input  logic [7:0]   ws_wr_addr,
  input  logic [255:0] ws_wr_data,
  output logic         ws_wr_gnt,

  output logic [255:0] weight_word,
  output logic [7:0]   weight_load
);

  localparam int PORTS = (16 + LANES - 1) / LANES;

  // word i = 2n + h is last used by term n*PORTS + (8h+7)/LANES of an RE. Each
  // word is written one cycle after that term of the previous RE and never
  // after the first term of the next RE that reads it.

  function automatic int last_term(int word);
    return (word / 2) * PORTS + (8 * (word % 2) + 7) / LANES;
  endfunction

  function automatic int first_term(int word);
    return (word / 2) * PORTS + (8 * (word % 2)) / LANES;
  endfunction

  function automatic int max_spread();
    int spread;
    spread = 0;
    for (int i = 0; i < 8; i++) begin
      if (last_term(i) - first_term(i) > spread) begin
        spread = last_term(i) - first_term(i);
      end
    end
    return spread;
  endfunction

  localparam int LAST_STEP  = last_term(7) - last_term(0);
  localparam int START_GAP  = 1 + last_term(0);
  localparam int SETTLE     = 1 + max_spread() - last_term(0);
  localparam int STEP_WIDTH = $clog2(LAST_STEP + 1);

  function automatic logic step_reads(int step);
    for (int i = 0; i < 8; i++) begin
      if (last_term(i) - last_term(0) == step) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [2:0] step_word(int step);
    for (int i = 0; i < 8; i++) begin
      if (last_term(i) - last_term(0) == step) begin
        return 3'(i);
      end
    end
    return 3'd0;
  endfunction

  // load sequencing

  logic                  loaded_valid;
  logic                  loaded_half;
  logic [3:0]            loaded_subband;
  logic                  busy;
  logic [STEP_WIDTH-1:0] step;
  logic [1:0]            settle;
  logic [4:0]            since_issue;
  logic                  start;
  logic                  read_now;
  logic [2:0]            read_word;

  assign start = need_valid && !busy && (since_issue >= 5'(START_GAP))
                 && (!loaded_valid || (loaded_half != need_half) || (loaded_subband != need_subband));

  assign weights_ready = loaded_valid && (loaded_half == need_half) && (loaded_subband == need_subband)
                         && (settle == '0);

  always_comb begin
    read_now = start;
    read_word = 3'd0;
    for (int s = 1; s <= LAST_STEP; s++) begin
      if (busy && (step == STEP_WIDTH'(s)) && step_reads(s)) begin
        read_now = 1'b1;
        read_word = step_word(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded_valid <= 1'b0;
      busy <= 1'b0;
      step <= '0;
      settle <= '0;
      since_issue <= '1;
    end else begin
      if (compute_issue) begin
        since_issue <= '0;
      end else if (since_issue != '1) begin
        since_issue <= since_issue + 5'd1;
      end

      if (start) begin
        busy <= 1'b1;
        step <= STEP_WIDTH'(1);
        settle <= 2'(SETTLE - 1);
      end else begin
        if (busy) begin
          step <= step + STEP_WIDTH'(1);
          busy <= (step != STEP_WIDTH'(LAST_STEP));
        end
        if (settle != '0) begin
          settle <= settle - 2'd1;
        end
      end

      if (clear) begin
        loaded_valid <= 1'b0;
      end else if (start) begin
        loaded_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      loaded_half <= need_half;
      loaded_subband <= need_subband;
    end
  end

  // store port, load reads first

  // a granted write blocks the next cycle, because the combiner presents its
  // next word only then

  logic       command_enable;
  logic       command_write;
  logic [7:0] command_address;
  logic       read_half;
  logic [3:0] read_subband;

  assign read_half = start ? need_half : loaded_half;
  assign read_subband = start ? need_subband : loaded_subband;
  assign ws_wr_gnt = command_write && ws_wr_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_enable <= read_now || (ws_wr_req && !command_write);
      command_write <= !read_now && ws_wr_req && !command_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      command_address <= {read_half, read_subband, read_word};
    end else begin
      command_address <= ws_wr_addr;
    end
  end

  logic [255:0] store_data;

  for (genvar m = 0; m < 2; m++) begin : g_store
    prc_sram_256x128 u_store (
      .clk          (clk),
      .chip_enable  (command_enable),
      .write_enable (command_write),
      .address      (command_address),
      .write_data   (ws_wr_data[128 * m +: 128]),
      .read_data    (store_data[128 * m +: 128])
    );
  end

  // read register and write strobes toward the lanes

  logic       read_issued;
  logic       read_returned;
  logic [2:0] word_issued;
  logic [2:0] word_returned;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      weight_load <= '0;
    end else begin
      read_issued <= read_now;
      read_returned <= read_issued;
      for (int i = 0; i < 8; i++) begin
        weight_load[i] <= read_returned && (word_returned == 3'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    word_issued <= read_word;
    word_returned <= word_issued;
  end

  prc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_returned),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    weight_word <= store_data;
  end

endmodule
