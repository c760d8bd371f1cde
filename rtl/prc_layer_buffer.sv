module prc_layer_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic [127:0] layer_tdata,
  input  logic         layer_tvalid,
  output logic         layer_tready,
  input  logic         layer_tlast,
  input  logic [8:0]   layer_tuser,

  input  logic [7:0]   current_slot,
  input  logic         pop_read,
  input  logic         pop_drop,

  output logic         head_valid,
  output logic         head_first,
  output logic         head_last,
  output logic         head_before,
  output logic         head_equal,

  output logic [127:0] read_data
);

  localparam int DEPTH   = 1024;
  localparam int MARKERS = 32;

  // input register

  logic         ready;
  logic         accept;
  logic         input_clk;
  logic [127:0] input_data;
  logic         input_first;
  logic         input_last;
  logic [7:0]   input_slot;
  logic         input_held;

  assign layer_tready = ready && !port_reset;
  assign accept = layer_tvalid && layer_tready;

  // the enable takes layer_tvalid from the port, so that a beat is caught in the
  // cycle it is accepted
  prc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= layer_tdata;
    input_first <= layer_tuser[0];
    input_last <= layer_tlast;
    input_slot <= layer_tuser[8:1];
  end

  // bank scheduling, reads first

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [10:0] count;
  logic        pop;
  logic        write_pending;
  logic        write_go;
  logic        write_first;
  logic        write_last;
  logic [7:0]  write_slot;

  assign pop = pop_read || pop_drop;
  assign write_pending = accept || input_held;
  assign write_go = write_pending && !(pop_read && (read_pointer[1:0] == write_pointer[1:0]));
  assign write_first = input_held ? input_first : layer_tuser[0];
  assign write_last = input_held ? input_last : layer_tlast;
  assign write_slot = input_held ? input_slot : layer_tuser[8:1];

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [7:0]       bank_address [4];
  logic [127:0]     bank_data [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= (pop_read && (read_pointer[1:0] == 2'(b))) || (write_go && (write_pointer[1:0] == 2'(b)));
        bank_write[b] <= write_go && (write_pointer[1:0] == 2'(b));
      end
    end
  end

  // bank addresses, marker enables and the marker stage change only around a read or a write.
  // layer_tvalid reaches the enable through write_pending, as at the input gate
  logic stage_valid;
  logic access_clk;

  prc_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (reset | pop_read | write_pending | stage_valid),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (pop_read && (read_pointer[1:0] == 2'(b))) begin
        bank_address[b] <= read_pointer[9:2];
      end else begin
        bank_address[b] <= write_pointer[9:2];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    prc_sram_256x128 u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (input_data),
      .read_data    (bank_data[b])
    );
  end

  // pointers and occupancy

  // counts take a write one cycle late, from fresh_write and stage_valid, so
  // layer_tvalid reaches no adder. The ready flag counts a write that may come
  // this cycle whenever the port or the input register could supply one, so it
  // can drop for a cycle when the buffer is one entry short of full.

  logic        fresh_write;
  logic [10:0] count_bound;
  logic [5:0]  marker_count;
  logic [5:0]  marker_bound;
  logic        marker_push;
  logic        marker_pop;
  logic        may_write;

  assign marker_push = write_go && (write_first || write_last);
  assign marker_pop = pop && (head_first || head_last);
  assign may_write = ready || input_held;
  assign count_bound = count + 11'(fresh_write) + 11'(may_write) - 11'(pop);
  assign marker_bound = marker_count + 6'(stage_valid) + 6'(may_write) - 6'(marker_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      marker_count <= '0;
      input_held <= 1'b0;
      ready <= 1'b1;
      fresh_write <= 1'b0;
    end else begin
      if (write_go) begin
        write_pointer <= write_pointer + 10'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 10'd1;
      end

      count <= count + 11'(fresh_write) - 11'(pop);
      marker_count <= marker_count + 6'(stage_valid) - 6'(marker_pop);
      fresh_write <= write_go;
      input_held <= write_pending && !write_go;
      ready <= !(write_pending && !write_go) && (count_bound < 11'(DEPTH)) && (marker_bound < 6'(MARKERS));
    end
  end

  // markers

  // beats that carry tuser[0] or tlast leave their position and flags here,
  // because the banks hold only the samples. An entry is written one cycle late

  logic [9:0] stage_index;
  logic       stage_first;
  logic       stage_last;
  logic [7:0] stage_slot;

  logic [MARKERS-1:0] marker_enable;
  logic [4:0]         marker_write;
  logic [4:0]         marker_read;
  logic [9:0]         marker_index [MARKERS];
  logic               marker_first [MARKERS];
  logic               marker_last  [MARKERS];
  logic [7:0]         marker_slot  [MARKERS];

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_write <= '0;
      marker_read <= '0;
      stage_valid <= 1'b0;
    end else begin
      if (marker_push) begin
        marker_write <= marker_write + 5'd1;
      end
      if (marker_pop) begin
        marker_read <= marker_read + 5'd1;
      end
      stage_valid <= marker_push;
    end
  end

  always_ff @(posedge access_clk) begin
    if (reset) begin
      marker_enable <= '0;
    end else begin
      for (int m = 0; m < MARKERS; m++) begin
        marker_enable[m] <= marker_push && (marker_write == 5'(m));
      end
    end
  end

  always_ff @(posedge access_clk) begin
    stage_index <= write_pointer;
    stage_first <= write_first;
    stage_last <= write_last;
    stage_slot <= write_slot;
  end

  for (genvar m = 0; m < MARKERS; m++) begin : g_marker
    logic       marker_clk;
    logic [9:0] index;
    logic       first;
    logic       last;
    logic [7:0] slot;

    prc_clock_gate u_marker_gate (
      .clk       (clk),
      .enable    (marker_enable[m]),
      .scan_en   (scan_en),
      .gated_clk (marker_clk)
    );

    always_ff @(posedge marker_clk) begin
      index <= stage_index;
      first <= stage_first;
      last <= stage_last;
      slot <= stage_slot;
    end

    assign marker_index[m] = index;
    assign marker_first[m] = first;
    assign marker_last[m] = last;
    assign marker_slot[m] = slot;
  end

  // head flags

  // the flags are registered, so the newest entry is not shown yet and the
  // cycle after a pop shows no head

  logic       marked;
  logic [7:0] slot_difference;

  assign marked = (marker_count != '0) && (marker_index[marker_read] == read_pointer);
  assign slot_difference = marker_slot[marker_read] - current_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count != '0) && !pop;
    end
  end

  always_ff @(posedge clk) begin
    head_first <= marked && marker_first[marker_read];
    head_last <= marked && marker_last[marker_read];
    head_before <= slot_difference[7];
    head_equal <= slot_difference == '0;
  end

  // read register

  logic       read_issued;
  logic       read_returned;
  logic [1:0] read_bank_issued;
  logic [1:0] read_bank_returned;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= pop_read;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_issued <= read_pointer[1:0];
    read_bank_returned <= read_bank_issued;
  end

  prc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_returned),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data[read_bank_returned];
  end

endmodule
