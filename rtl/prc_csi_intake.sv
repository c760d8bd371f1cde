module prc_csi_intake (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic [63:0] csi_tdata,
  input  logic        csi_tvalid,
  output logic        csi_tready,
  input  logic        csi_tlast,

  input  logic        shadow_valid,
  input  logic [23:0] cfg_source,

  output logic        alloc_wr_en,
  output logic [4:0]  alloc_wr_index,
  output logic [63:0] alloc_wr_data,
  output logic        alloc_commit,
  output logic [7:0]  alloc_commit_slot,
  output logic        alloc_abort,
  input  logic        alloc_waiting,
  input  logic [7:0]  issued_slot,
  input  logic        issued_slot_valid,

  output logic        dec_open,
  input  logic        dec_opened,
  output logic        dec_wr_req,
  output logic [3:0]  dec_wr_word,
  output logic [63:0] dec_wr_data,
  input  logic        dec_wr_gnt,
  output logic        dec_commit,
  output logic [4:0]  dec_user,
  output logic        dec_abort,

  output logic        snd_open,
  input  logic        snd_opened,
  output logic        snd_wr_req,
  output logic [2:0]  snd_wr_word,
  output logic [63:0] snd_wr_data,
  input  logic        snd_wr_gnt,
  output logic        snd_commit,
  output logic [4:0]  snd_user,
  output logic        snd_abort,

  output logic        ev_csi_drop,
  output logic        ev_alloc_drop,
  output logic        ev_source_drop_header
);

  localparam logic [3:0] TYPE_REPORT = 4'd1;
  localparam logic [3:0] TYPE_SOUNDING = 4'd2;
  localparam logic [3:0] TYPE_ALLOCATION = 4'd3;

  typedef enum logic [1:0] {
    HEADER,
    OPEN,
    PAYLOAD,
    DISCARD
  } state_t;

  // input buffer
  logic [64:0] entry_0_q;
  logic [64:0] entry_1_q;
  logic [64:0] head_entry;
  logic [1:0]  entry_valid_q;
  logic [1:0]  entry_load_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic        read_select_q;
  logic        full_q;

  logic        accept;
  logic        pop;
  logic [1:0]  entry_valid_next;
  logic        write_pointer_next;
  logic        read_pointer_next;

  logic        head_valid;
  logic        head_last;
  logic [63:0] head_data;

  assign csi_tready = !port_reset && !full_q;
  assign accept = csi_tvalid && csi_tready;

  // an empty entry captures the port while it is the write target and the port is valid.
  // csi_tvalid goes to the gate enable straight from the port, because the entry must hold
  // the beat at the end of the cycle it is offered
  logic [1:0] entry_clock;

  prc_clock_gate u_entry_gate_0 (
    .clk       (clk),
    .enable    (entry_load_q[0] & csi_tvalid),
    .scan_en   (scan_en),
    .gated_clk (entry_clock[0])
  );

  prc_clock_gate u_entry_gate_1 (
    .clk       (clk),
    .enable    (entry_load_q[1] & csi_tvalid),
    .scan_en   (scan_en),
    .gated_clk (entry_clock[1])
  );

  always_ff @(posedge entry_clock[0]) begin
    entry_0_q <= {csi_tlast, csi_tdata};
  end

  always_ff @(posedge entry_clock[1]) begin
    entry_1_q <= {csi_tlast, csi_tdata};
  end

  assign entry_valid_next[0] = (entry_valid_q[0] && !(pop && !read_pointer_q))
                            || (accept && !write_pointer_q);
  assign entry_valid_next[1] = (entry_valid_q[1] && !(pop && read_pointer_q))
                            || (accept && write_pointer_q);

  assign write_pointer_next = write_pointer_q ^ accept;
  assign read_pointer_next = read_pointer_q ^ pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= 2'b00;
      entry_load_q <= 2'b01;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      read_select_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      entry_load_q[0] <= !entry_valid_next[0] && !write_pointer_next;
      entry_load_q[1] <= !entry_valid_next[1] && write_pointer_next;
      write_pointer_q <= write_pointer_next;
      read_pointer_q <= read_pointer_next;
      read_select_q <= read_pointer_next;
      full_q <= &entry_valid_next;
    end
  end

  assign head_valid = entry_valid_q[read_pointer_q];
  // a copy of the read pointer drives the wide data select
  assign head_entry = read_select_q ? entry_1_q : entry_0_q;
  assign head_last = head_entry[64];
  assign head_data = head_entry[63:0];

  // header fields
  logic [3:0]  header_type;
  logic [7:0]  header_field;
  logic [7:0]  header_length;
  logic        type_known;
  logic        user_in_range;
  logic        length_good;
  logic        header_malformed;
  logic [31:0] source_padded;
  logic        source_bit;
  logic        source_wrong;
  logic [7:0]  slot_distance;
  logic        slot_stale;
  logic        header_blocked;

  assign header_type = head_data[63:60];
  assign header_field = head_data[59:52];
  assign header_length = head_data[51:44];

  assign type_known = header_type == TYPE_REPORT || header_type == TYPE_SOUNDING
                   || header_type == TYPE_ALLOCATION;
  assign user_in_range = header_type == TYPE_ALLOCATION || header_field <= 8'd23;
  assign length_good = (header_type == TYPE_REPORT && header_length == 8'd11)
                    || (header_type == TYPE_SOUNDING && header_length == 8'd8)
                    || (header_type == TYPE_ALLOCATION && header_length == 8'd24);
  assign header_malformed = !type_known || !user_in_range || !length_good || head_last;

  assign source_padded = {8'd0, cfg_source};
  assign source_bit = source_padded[header_field[4:0]];
  assign source_wrong = (header_type == TYPE_REPORT && source_bit)
                     || (header_type == TYPE_SOUNDING && !source_bit);

  assign slot_distance = header_field - issued_slot;
  assign slot_stale = issued_slot_valid && (slot_distance[7] || slot_distance == 8'd0);

  // header checks
  // the checks are registered and repeated every cycle while a header waits, so a header is
  // taken one cycle after it reaches the head of the buffer
  logic       header_checked_q;
  logic       check_malformed_q;
  logic       check_source_q;
  logic       check_stale_q;
  logic       check_allocation_q;
  logic [1:0] commit_guard_q;

  // the precoder raises alloc_waiting a cycle or two after alloc_commit, so headers wait that long
  assign header_blocked = check_allocation_q && (alloc_waiting || alloc_commit || |commit_guard_q);

  // message state
  state_t      state_q;
  logic [3:0]  kind_q;
  logic [7:0]  field_q;
  logic [4:0]  beat_count_q;
  logic        open_q;

  logic        out_valid_q;
  logic [3:0]  out_kind_q;
  logic [4:0]  out_word_q;
  logic        out_last_q;
  logic [63:0] out_data_q;
  logic        out_taken;
  logic        out_free;

  logic        header_take;
  logic        payload_take;
  logic        discard_take;
  logic        last_expected;
  logic        tlast_early;
  logic        tlast_missing;
  logic        decoder_rejects;
  logic        payload_drop;

  logic [63:0] record_word;
  logic        index_bad;

  assign out_taken = out_valid_q && (out_kind_q == TYPE_ALLOCATION
                  || (out_kind_q == TYPE_REPORT && dec_wr_gnt)
                  || (out_kind_q == TYPE_SOUNDING && snd_wr_gnt));
  assign out_free = !out_valid_q || out_taken;

  assign header_take = state_q == HEADER && header_checked_q && !header_blocked;
  assign payload_take = state_q == PAYLOAD && head_valid && out_free;
  assign discard_take = state_q == DISCARD && head_valid;
  assign pop = header_take || payload_take || discard_take;

  always_comb begin
    case (kind_q)
      TYPE_REPORT:   last_expected = beat_count_q == 5'd10;
      TYPE_SOUNDING: last_expected = beat_count_q == 5'd7;
      default:       last_expected = beat_count_q == 5'd23;
    endcase
  end

  assign tlast_early = head_last && !last_expected;
  assign tlast_missing = !head_last && last_expected;
  assign decoder_rejects = kind_q == TYPE_REPORT && beat_count_q == 5'd0 && index_bad;
  assign payload_drop = tlast_early || tlast_missing || decoder_rejects;

  prc_report_decoder u_report_decoder (
    .clk         (clk),
    .beat_load   (payload_take && kind_q == TYPE_REPORT && beat_count_q == 5'd0),
    .beat_index  (beat_count_q[3:0]),
    .beat_data   (head_data),
    .record_word (record_word),
    .index_bad   (index_bad)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= HEADER;
      kind_q <= 4'd0;
      beat_count_q <= 5'd0;
      open_q <= 1'b0;
      ev_csi_drop <= 1'b0;
      ev_alloc_drop <= 1'b0;
      ev_source_drop_header <= 1'b0;
      dec_abort <= 1'b0;
      snd_abort <= 1'b0;
      alloc_abort <= 1'b0;
    end else begin
      ev_csi_drop <= 1'b0;
      ev_alloc_drop <= 1'b0;
      ev_source_drop_header <= 1'b0;
      dec_abort <= 1'b0;
      snd_abort <= 1'b0;
      alloc_abort <= 1'b0;

      case (state_q)
        HEADER: begin
          if (header_take) begin
            kind_q <= header_type;
            beat_count_q <= 5'd0;
            if (check_malformed_q) begin
              ev_csi_drop <= 1'b1;
              if (!head_last)
                state_q <= DISCARD;
            end else if (check_source_q) begin
              ev_source_drop_header <= 1'b1;
              state_q <= DISCARD;
            end else if (check_stale_q) begin
              ev_alloc_drop <= 1'b1;
              state_q <= DISCARD;
            end else if (check_allocation_q) begin
              state_q <= PAYLOAD;
            end else begin
              open_q <= 1'b1;
              state_q <= OPEN;
            end
          end
        end

        OPEN: begin
          if ((dec_open && dec_opened) || (snd_open && snd_opened)) begin
            open_q <= 1'b0;
            state_q <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (payload_take) begin
            beat_count_q <= beat_count_q + 5'd1;
            if (payload_drop) begin
              ev_csi_drop <= 1'b1;
              dec_abort <= kind_q == TYPE_REPORT;
              snd_abort <= kind_q == TYPE_SOUNDING;
              alloc_abort <= kind_q == TYPE_ALLOCATION;
              state_q <= head_last ? HEADER : DISCARD;
            end else if (last_expected) begin
              state_q <= HEADER;
            end
          end
        end

        DISCARD: begin
          if (discard_take && head_last)
            state_q <= HEADER;
        end

        default: state_q <= HEADER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_take)
      field_q <= header_field;
  end

  always_ff @(posedge clk) begin
    if (reset)
      header_checked_q <= 1'b0;
    else
      header_checked_q <= state_q == HEADER && head_valid && !header_take && !out_valid_q
                          && shadow_valid;
    check_malformed_q <= header_malformed;
    check_source_q <= source_wrong;
    check_stale_q <= header_type == TYPE_ALLOCATION && slot_stale;
    check_allocation_q <= header_type == TYPE_ALLOCATION;
  end

  // output beat
  logic out_load;
  logic out_clock_enable_q;
  logic out_clock;

  assign out_load = payload_take && !payload_drop;

  // every payload beat taken loads the output registers, so only out_valid_q waits for the checks
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_kind_q <= 4'd0;
      out_word_q <= 5'd0;
      out_last_q <= 1'b0;
      out_clock_enable_q <= 1'b0;
      dec_commit <= 1'b0;
      snd_commit <= 1'b0;
      alloc_commit <= 1'b0;
      commit_guard_q <= 2'd0;
    end else begin
      if (payload_take) begin
        out_kind_q <= kind_q;
        out_word_q <= beat_count_q;
        out_last_q <= last_expected;
      end
      if (out_load)
        out_valid_q <= 1'b1;
      else if (out_taken)
        out_valid_q <= 1'b0;
      out_clock_enable_q <= header_take || state_q == OPEN || state_q == PAYLOAD;

      dec_commit <= out_taken && out_last_q && out_kind_q == TYPE_REPORT;
      snd_commit <= out_taken && out_last_q && out_kind_q == TYPE_SOUNDING;
      alloc_commit <= out_taken && out_last_q && out_kind_q == TYPE_ALLOCATION;
      commit_guard_q <= {commit_guard_q[0], alloc_commit};
    end
  end

  prc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_clock_enable_q),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (payload_take)
      out_data_q <= kind_q == TYPE_REPORT ? record_word : head_data;
  end

  // store and precoder ports
  assign dec_open = open_q && kind_q == TYPE_REPORT;
  assign snd_open = open_q && kind_q == TYPE_SOUNDING;

  assign dec_wr_req = out_valid_q && out_kind_q == TYPE_REPORT;
  assign dec_wr_word = out_word_q[3:0];
  assign dec_wr_data = out_data_q;
  assign dec_user = field_q[4:0];

  assign snd_wr_req = out_valid_q && out_kind_q == TYPE_SOUNDING;
  assign snd_wr_word = out_word_q[2:0];
  assign snd_wr_data = out_data_q;
  assign snd_user = field_q[4:0];

  assign alloc_wr_en = out_valid_q && out_kind_q == TYPE_ALLOCATION;
  assign alloc_wr_index = out_word_q;
  assign alloc_wr_data = out_data_q;
  assign alloc_commit_slot = field_q;

endmodule
