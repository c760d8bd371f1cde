module prc_sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        shadow_valid,
  input  logic [8:0]  shadow_n_prb,
  input  logic [2:0]  shadow_out_shift,
  output logic        slot_boundary,

  input  logic        waiting_ready,
  input  logic [7:0]  waiting_slot,
  input  logic [13:0] active_symbols,
  output logic        table_swap,
  output logic [4:0]  word_index,
  input  logic [63:0] word_data,

  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_before,
  input  logic        head_equal,
  output logic        pop_read,
  output logic        pop_drop,
  output logic [7:0]  current_slot,

  output logic        need_valid,
  output logic [3:0]  need_subband,
  input  logic        weights_ready,

  input  logic        room_zero,
  input  logic        room_compute,
  output logic        issue,
  output logic        issue_zero,
  output logic        issue_first,
  output logic        issue_last,
  output logic [3:0]  issue_mask,
  output logic [2:0]  out_shift,

  output logic [7:0]  issued_slot,
  output logic        issued_slot_valid,
  output logic        ev_layer_sync,
  output logic        ev_late_alloc
);

  localparam int LANE_TIME = 4 * ((16 + LANES - 1) / LANES);

  typedef enum logic [1:0] {
    WAIT_FIRST,
    RUN,
    BOUNDARY
  } state_t;

  state_t state;

  // walk position and slot settings

  logic [7:0] slot;
  logic [3:0] symbol;
  logic [8:0] prb;
  logic [3:0] subcarrier;
  logic [8:0] n_prb;
  logic [8:0] last_prb_index;
  logic       zero_slot;
  logic       data_seen;
  logic       first_pending;
  logic       drop_mode;
  logic       late_counted;

  assign current_slot = slot;

  // position flags

  // the flags are registered, and every issue leaves them one cycle to follow
  // the walk

  logic [1:0] since_advance;
  logic [4:0] since_compute;
  logic       position_fresh;
  logic       at_symbol;
  logic       at_symbol_end;
  logic       at_last_allocated;
  logic       last_known;

  logic       scan_done;
  logic [8:0] allocated_last;

  logic [15:0] symbol_bits;

  assign position_fresh = since_advance == 2'd2;
  assign symbol_bits = {2'b00, active_symbols};

  always_ff @(posedge clk) begin
    at_symbol <= symbol_bits[symbol];
    at_symbol_end <= (prb == last_prb_index) && (subcarrier == 4'd11);
    at_last_allocated <= (prb == allocated_last) && (subcarrier == 4'd11);
    last_known <= scan_done || (subcarrier != 4'd11);
  end

  // PRB masks, current and next

  logic       current_valid;
  logic [3:0] current_mask;
  logic       next_valid;
  logic [3:0] next_mask;
  logic [8:0] next_prb;
  logic       lookup_pending;
  logic       lookup_for_current;
  logic [3:0] lookup_nibble;
  logic       lookup_request;
  logic       lookup_current;
  logic [8:0] lookup_prb;
  logic       prb_advance;
  logic       slot_start;
  logic       table_swap_next;

  assign next_prb = (prb == last_prb_index) ? 9'd0 : prb + 9'd1;
  assign lookup_current = !current_valid;
  assign lookup_prb = lookup_current ? prb : next_prb;
  assign lookup_request = (state == RUN) && !table_swap && !lookup_pending && (!current_valid || !next_valid);

  // last allocated PRB, scanned after each swap

  logic       scan_active;
  logic [4:0] scan_word;
  logic       scan_pending;
  logic [4:0] scan_pending_word;
  logic       scan_request;

  assign scan_request = scan_active && !lookup_request && !table_swap;

  always_comb begin
    if (lookup_request) begin
      word_index = lookup_prb[8:4];
    end else begin
      word_index = scan_word;
    end
  end

  logic [15:0] scan_hits;
  logic [3:0]  scan_top;
  logic        scan_any;

  always_comb begin
    scan_top = '0;
    scan_any = 1'b0;
    for (int j = 0; j < 16; j++) begin
      scan_hits[j] = (word_data[4 * j +: 4] != 4'd0) && ({scan_pending_word, 4'(j)} < n_prb);
      if (scan_hits[j]) begin
        scan_top = 4'(j);
        scan_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_pending <= 1'b0;
      scan_done <= 1'b0;
    end else if (slot_start && table_swap_next) begin
      scan_active <= 1'b1;
      scan_pending <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scan_pending <= scan_request;
      if (scan_request && (({scan_word, 4'd0} + 9'd16) >= n_prb)) begin
        scan_active <= 1'b0;
      end
      if (!scan_active && !scan_pending) begin
        scan_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      scan_word <= '0;
      allocated_last <= '0;
    end else begin
      if (scan_request) begin
        scan_word <= scan_word + 5'd1;
      end
      if (scan_pending && scan_any) begin
        allocated_last <= {scan_pending_word, scan_top};
      end
    end
    scan_pending_word <= scan_word;
  end

  // classification of the current RE

  logic re_zero;
  logic decide;
  logic allocated;
  logic first_check;
  logic event_not_first;
  logic event_before;
  logic event_after;
  logic event_lost;
  logic try_pop;
  logic mismatch;
  logic event_mismatch;
  logic compute_issue;
  logic zero_issue;
  logic drop_step;
  logic drop_end;

  assign re_zero = zero_slot || !at_symbol || (current_mask == 4'd0);
  assign decide = (state == RUN) && position_fresh && (zero_slot || current_valid);
  assign zero_issue = decide && re_zero && room_zero;
  assign allocated = decide && !re_zero && !drop_mode && head_valid;
  assign first_check = allocated && !data_seen;
  assign event_not_first = first_check && !head_first;
  assign event_before = first_check && head_first && head_before;
  assign event_after = first_check && head_first && !head_before && !head_equal;
  assign event_lost = allocated && data_seen && head_first;
  assign try_pop = allocated && last_known && (data_seen ? !head_first : (head_first && head_equal));
  assign mismatch = head_last != at_last_allocated;
  assign event_mismatch = try_pop && mismatch && room_zero;
  assign compute_issue = try_pop && !mismatch && room_compute && weights_ready
                         && (since_compute >= 5'(LANE_TIME - 1));

  assign drop_step = drop_mode && head_valid && !head_first;
  assign drop_end = drop_mode && head_valid && head_first;

  assign pop_read = compute_issue;
  assign pop_drop = drop_step || event_before || event_mismatch;

  assign issue = zero_issue || event_mismatch || compute_issue;
  assign issue_zero = !compute_issue;
  assign issue_first = first_pending;
  assign issue_last = at_symbol_end;
  assign issue_mask = current_mask;

  assign need_valid = (state == RUN) && position_fresh && current_valid && !re_zero;
  assign need_subband = prb[8:5];

  // slot boundary

  logic [7:0] boundary_slot;
  logic [7:0] boundary_distance;
  logic       waiting_next;
  logic       waiting_later;
  logic       start_with_swap;
  logic       start_as_zero;

  assign boundary_slot = slot + 8'd1;
  assign boundary_distance = waiting_slot - boundary_slot;

  // the slot comparisons are registered, because both slot numbers settle long
  // before a boundary uses them
  always_ff @(posedge clk) begin
    waiting_next <= boundary_distance == 8'd0;
    waiting_later <= (boundary_distance != 8'd0) && !boundary_distance[7];
  end

  assign start_with_swap = ((state == WAIT_FIRST) && shadow_valid && waiting_ready)
                           || ((state == BOUNDARY) && waiting_ready && waiting_next);
  assign start_as_zero = (state == BOUNDARY) && waiting_ready && waiting_later;
  assign slot_start = start_with_swap || start_as_zero;
  assign slot_boundary = slot_start;
  assign table_swap_next = start_with_swap;

  // walk and slot state

  assign prb_advance = issue && (subcarrier == 4'd11);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT_FIRST;
      slot <= '0;
      symbol <= '0;
      prb <= '0;
      subcarrier <= '0;
      zero_slot <= 1'b0;
      data_seen <= 1'b0;
      first_pending <= 1'b0;
      drop_mode <= 1'b0;
      late_counted <= 1'b0;
      since_advance <= '0;
      since_compute <= '1;
      table_swap <= 1'b0;
      issued_slot_valid <= 1'b0;
      ev_layer_sync <= 1'b0;
      ev_late_alloc <= 1'b0;
    end else begin
      table_swap <= table_swap_next;
      ev_layer_sync <= event_not_first || event_before || event_after || event_lost || event_mismatch;
      ev_late_alloc <= (state == BOUNDARY) && !slot_start && !late_counted;

      if (compute_issue) begin
        since_compute <= '0;
      end else if (since_compute != '1) begin
        since_compute <= since_compute + 5'd1;
      end

      if (issue || slot_start) begin
        since_advance <= '0;
      end else if (since_advance != 2'd2) begin
        since_advance <= since_advance + 2'd1;
      end

      if (drop_end) begin
        drop_mode <= 1'b0;
      end else if (event_not_first || event_before || event_mismatch) begin
        drop_mode <= 1'b1;
      end

      if (slot_start) begin
        state <= RUN;
        slot <= (state == WAIT_FIRST) ? waiting_slot : boundary_slot;
        symbol <= '0;
        prb <= '0;
        subcarrier <= '0;
        zero_slot <= start_as_zero;
        data_seen <= 1'b0;
        first_pending <= 1'b1;
        late_counted <= 1'b0;
        issued_slot_valid <= 1'b1;
      end else begin
        if (state == BOUNDARY) begin
          late_counted <= 1'b1;
        end

        if (event_after || event_lost || event_mismatch) begin
          zero_slot <= 1'b1;
        end

        if (compute_issue || event_mismatch) begin
          data_seen <= 1'b1;
        end

        if (issue) begin
          first_pending <= 1'b0;
          if (subcarrier == 4'd11) begin
            subcarrier <= '0;
            if (prb == last_prb_index) begin
              prb <= '0;
              if (symbol == 4'd13) begin
                symbol <= '0;
                state <= BOUNDARY;
              end else begin
                symbol <= symbol + 4'd1;
              end
            end else begin
              prb <= prb + 9'd1;
            end
          end else begin
            subcarrier <= subcarrier + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      n_prb <= shadow_n_prb;
      last_prb_index <= shadow_n_prb - 9'd1;
      out_shift <= shadow_out_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      issued_slot <= (state == WAIT_FIRST) ? waiting_slot : boundary_slot;
    end
  end

  // mask look-up pipeline

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      lookup_pending <= 1'b0;
    end else if (slot_start) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      lookup_pending <= 1'b0;
    end else if (prb_advance) begin
      current_valid <= next_valid;
      next_valid <= 1'b0;
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_request;
      if (lookup_pending) begin
        if (lookup_for_current) begin
          current_valid <= 1'b1;
        end else begin
          next_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prb_advance) begin
      current_mask <= next_mask;
    end else if (lookup_pending && lookup_for_current) begin
      current_mask <= word_data[4 * lookup_nibble +: 4];
    end

    if (lookup_pending && !lookup_for_current) begin
      next_mask <= word_data[4 * lookup_nibble +: 4];
    end

    if (lookup_request) begin
      lookup_for_current <= lookup_current;
      lookup_nibble <= lookup_prb[3:0];
    end
  end

endmodule
