module prc_output_stage #(
  parameter int LANES = 8,
  localparam int PORTS = (16 + LANES - 1) / LANES
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      port_reset,
  input  logic                      scan_en,

  input  logic                      issue,
  input  logic                      issue_zero,
  input  logic                      issue_first,
  input  logic [7:0]                issue_slot,
  input  logic                      issue_last,
  output logic                      room_zero,
  output logic                      room_compute,

  input  logic                      take,
  input  logic                      take_beat,
  input  logic [2:0]                take_shift,
  input  logic [LANES*PORTS*72-1:0] lane_acc,

  output logic [255:0]              ant_tdata,
  output logic                      ant_tvalid,
  input  logic                      ant_tready,
  output logic                      ant_tlast,
  output logic [8:0]                ant_tuser
);

  localparam int ENTRIES = 16;
  localparam int BEATS   = 6;

  // RE descriptors, written at issue

  logic [3:0] entry_write;
  logic [3:0] entry_read;
  logic [4:0] entry_count;
  logic       entry_zero  [ENTRIES];
  logic       entry_first [ENTRIES];
  logic [7:0] entry_slot  [ENTRIES];
  logic       entry_last  [ENTRIES];

  for (genvar g = 0; g < 4; g++) begin : g_entry_group
    logic       entry_clk;
    logic       zero  [4];
    logic       first [4];
    logic [7:0] slot  [4];
    logic       last  [4];

    prc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (issue && (entry_write[3:2] == 2'(g))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int e = 0; e < 4; e++) begin
        if (entry_write[1:0] == 2'(e)) begin
          zero[e] <= issue_zero;
          first[e] <= issue_first;
          slot[e] <= issue_slot;
          last[e] <= issue_last;
        end
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign entry_zero[4 * g + e] = zero[e];
      assign entry_first[4 * g + e] = first[e];
      assign entry_slot[4 * g + e] = slot[e];
      assign entry_last[4 * g + e] = last[e];
    end
  end

  // shift, round and saturate

  // the first stage forms y = x >>> (14 + shift), the second (y + 1 - d) >>> 1,
  // where d is set for a negative x whose dropped bits are all zero

  logic                take_clk;
  logic signed [21:0]  scaled [8][2];
  logic                exact  [8][2];
  logic                scaled_valid;

  prc_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  for (genvar q = 0; q < 8; q++) begin : g_port
    for (genvar c = 0; c < 2; c++) begin : g_component
      localparam int PORT0 = q;
      localparam int PORT1 = 8 + q;
      localparam int BASE0 = 72 * ((PORT0 % LANES) * PORTS + PORT0 / LANES) + 36 * c;
      localparam int BASE1 = 72 * ((PORT1 % LANES) * PORTS + PORT1 / LANES) + 36 * c;

      logic signed [35:0] value;
      logic signed [21:0] shifted;
      logic [20:0]        low_zero;
      logic signed [21:0] shifted_reg;
      logic               exact_reg;

      assign value = take_beat ? lane_acc[BASE1 +: 36] : lane_acc[BASE0 +: 36];
      assign shifted = 22'(value >>> (14 + int'(take_shift)));

      for (genvar b = 0; b < 21; b++) begin : g_low
        assign low_zero[b] = value[b:0] == '0;
      end

      always_ff @(posedge take_clk) begin
        shifted_reg <= shifted;
        exact_reg <= value[35] && low_zero[13 + int'(take_shift)];
      end

      assign scaled[q][c] = shifted_reg;
      assign exact[q][c] = exact_reg;
    end
  end

  logic [255:0] rounded;

  for (genvar q = 0; q < 8; q++) begin : g_round
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic signed [22:0] incremented;
      logic signed [21:0] halved;
      logic [15:0]        saturated;

      assign incremented = 23'(scaled[q][c]) + 23'(!exact[q][c]);
      assign halved = 22'(incremented >>> 1);

      always_comb begin
        if (halved > 22'sd32767) begin
          saturated = 16'h7fff;
        end else if (halved < -22'sd32768) begin
          saturated = 16'h8000;
        end else begin
          saturated = halved[15:0];
        end
      end

      assign rounded[32 * q + 16 * c +: 16] = saturated;
    end
  end

  // beat store for three computed REs

  function automatic logic [2:0] next_beat_index(logic [2:0] index);
    return (index == 3'(BEATS - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic [BEATS-1:0] beat_strobe;
  logic [2:0]       beat_write;
  logic [2:0]       beat_read;
  logic [2:0]       beat_count;
  logic [255:0]     beat_data [8];
  logic [1:0]       reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_strobe <= '0;
      scaled_valid <= 1'b0;
    end else begin
      for (int e = 0; e < BEATS; e++) begin
        beat_strobe[e] <= take && (beat_write == 3'(e));
      end
      scaled_valid <= take;
    end
  end

  for (genvar e = 0; e < BEATS; e++) begin : g_beat
    logic         beat_clk;
    logic [255:0] value;

    prc_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (beat_strobe[e]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      value <= rounded;
    end

    assign beat_data[e] = value;
  end

  for (genvar e = BEATS; e < 8; e++) begin : g_beat_unused
    assign beat_data[e] = '0;
  end

  // output register

  // a load is folded into the pointers and counts one cycle later, from the
  // registered took flags, so ant_tready reaches no adder. Until then the
  // values below stand for them

  logic       beat;
  logic       took;
  logic       took_beat;
  logic       took_zero;
  logic       release_entry;
  logic       release_data;
  logic       consume_data;
  logic [3:0] head_read;
  logic [4:0] head_count;
  logic       head_beat;
  logic [2:0] data_read;
  logic [2:0] data_count;
  logic [1:0] reserved_now;

  assign release_entry = took && took_beat;
  assign release_data = release_entry && !took_zero;
  assign consume_data = took && !took_zero;
  assign head_read = entry_read + 4'(release_entry);
  assign head_count = entry_count - 5'(release_entry);
  assign head_beat = beat ^ took;
  assign data_read = consume_data ? next_beat_index(beat_read) : beat_read;
  assign data_count = beat_count - 3'(consume_data);
  assign reserved_now = reserved - 2'(release_data);

  logic         head_zero;
  logic         head_first;
  logic [7:0]   head_slot;
  logic         head_last;
  logic         can_load;
  logic         load;
  logic [255:0] next_data;
  logic         out_valid;
  logic         out_zero;
  logic         out_clk;

  assign head_zero = entry_zero[head_read];
  assign head_first = entry_first[head_read];
  assign head_slot = entry_slot[head_read];
  assign head_last = entry_last[head_read];

  // the beat being written into the store this cycle may be taken at once
  assign can_load = (head_count != '0) && (head_zero || (data_count != '0) || scaled_valid);
  assign next_data = (data_count != '0) ? beat_data[data_read] : rounded;
  assign load = can_load && (!out_valid || ant_tready);

  assign ant_tvalid = out_valid && !port_reset;

  // the enable takes ant_tready from the port, because the beat register must
  // change in the cycle after a transfer. A run of zero beats clocks it once
  prc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load && !(head_zero && out_zero)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ant_tdata <= head_zero ? '0 : next_data;
  end

  // counts and room

  logic [4:0] entry_next;
  logic [1:0] reserved_next;

  assign entry_next = head_count + 5'(issue);
  assign reserved_next = reserved_now + 2'(issue && !issue_zero);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_write <= '0;
      entry_read <= '0;
      entry_count <= '0;
      beat <= 1'b0;
      beat_write <= '0;
      beat_read <= '0;
      beat_count <= '0;
      reserved <= '0;
      room_zero <= 1'b1;
      room_compute <= 1'b1;
      took <= 1'b0;
      took_beat <= 1'b0;
      took_zero <= 1'b0;
      out_valid <= 1'b0;
      out_zero <= 1'b0;
      ant_tuser <= '0;
      ant_tlast <= 1'b0;
    end else begin
      if (issue) begin
        entry_write <= entry_write + 4'd1;
      end

      if (take) begin
        beat_write <= next_beat_index(beat_write);
      end

      entry_read <= head_read;
      entry_count <= entry_next;
      beat <= head_beat;
      beat_read <= data_read;
      beat_count <= data_count + 3'(scaled_valid);
      reserved <= reserved_next;
      room_zero <= entry_next < 5'(ENTRIES);
      room_compute <= (entry_next < 5'(ENTRIES)) && (reserved_next < 2'(BEATS / 2));

      took <= load;
      took_beat <= head_beat;
      took_zero <= head_zero;

      if (load) begin
        out_valid <= 1'b1;
        out_zero <= head_zero;
        ant_tuser <= (!head_beat && head_first) ? {head_slot, 1'b1} : 9'd0;
        ant_tlast <= head_beat && head_last;
      end else if (ant_tready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
