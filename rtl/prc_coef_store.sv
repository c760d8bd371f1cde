module prc_coef_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [23:0] cfg_source,

  input  logic        dec_open,
  output logic        dec_opened,
  input  logic        dec_wr_req,
  input  logic [3:0]  dec_wr_word,
  input  logic [63:0] dec_wr_data,
  output logic        dec_wr_gnt,
  input  logic        dec_commit,
  input  logic [4:0]  dec_user,
  input  logic        dec_abort,

  input  logic        rec_open,
  output logic        rec_opened,
  input  logic        rec_wr_req,
  input  logic [3:0]  rec_wr_word,
  input  logic [63:0] rec_wr_data,
  output logic        rec_wr_gnt,
  input  logic        rec_commit,
  input  logic [4:0]  rec_user,

  input  logic        coef_latch,
  input  logic        coef_release,
  output logic [23:0] coef_user_valid,
  input  logic        coef_rd_req,
  input  logic [4:0]  coef_rd_user,
  input  logic [3:0]  coef_rd_word,
  output logic        coef_rd_valid,
  output logic [63:0] coef_rd_data,

  output logic        ev_source_drop_commit
);

  localparam int USERS = 24;
  localparam int SLOTS = 32;

  // record pointers and slot ownership
  logic [4:0]       pointer_q [USERS];
  logic [USERS-1:0] pointer_valid_q;
  logic [SLOTS-1:0] owned_q;
  logic [SLOTS-1:0] held_q;
  logic [4:0]       dec_slot_q;
  logic             dec_reserved_q;
  logic [4:0]       rec_slot_q;
  logic             rec_reserved_q;

  logic [SLOTS-1:0] free_slots;
  logic [4:0]       lowest_free;
  logic             dec_take_slot;
  logic             rec_take_slot;

  assign free_slots = ~(owned_q | held_q
                        | (dec_reserved_q ? SLOTS'(1) << dec_slot_q : '0)
                        | (rec_reserved_q ? SLOTS'(1) << rec_slot_q : '0));

  always_comb begin
    lowest_free = 5'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (free_slots[slot])
        lowest_free = 5'(slot);
  end

  // the lowest free slot is registered, and since only a reservation can make a free slot
  // busy, the choice is not used in the cycle after a take
  logic [4:0] free_slot_q;
  logic       free_slot_valid_q;

  assign dec_take_slot = dec_open && !dec_reserved_q && free_slot_valid_q;
  assign rec_take_slot = rec_open && !rec_reserved_q && free_slot_valid_q && !dec_take_slot;

  always_ff @(posedge clk) begin
    if (reset)
      free_slot_valid_q <= 1'b0;
    else
      free_slot_valid_q <= |free_slots && !dec_take_slot && !rec_take_slot;
    free_slot_q <= lowest_free;
  end

  // publish, one cycle after the commit
  logic [31:0] source_padded;
  logic        dec_commit_q;
  logic        rec_commit_q;
  logic [4:0]  dec_user_q;
  logic [4:0]  rec_user_q;
  logic        dec_source_q;
  logic        rec_source_q;
  logic        dec_publish;
  logic        rec_publish;
  logic        dec_drop;
  logic        rec_drop;
  logic [4:0]  dec_old_slot;
  logic        dec_old_valid;
  logic [4:0]  rec_old_slot;
  logic        rec_old_valid;
  logic [SLOTS-1:0] owned_next;

  assign source_padded = {8'd0, cfg_source};

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_commit_q <= 1'b0;
      rec_commit_q <= 1'b0;
    end else begin
      dec_commit_q <= dec_commit && dec_reserved_q;
      rec_commit_q <= rec_commit && rec_reserved_q;
    end
    dec_user_q <= dec_user;
    rec_user_q <= rec_user;
    dec_source_q <= source_padded[dec_user];
    rec_source_q <= source_padded[rec_user];
  end

  assign dec_publish = dec_commit_q && !dec_source_q;
  assign dec_drop = dec_commit_q && dec_source_q;
  assign rec_publish = rec_commit_q && rec_source_q;
  assign rec_drop = rec_commit_q && !rec_source_q;

  always_comb begin
    dec_old_slot = 5'd0;
    dec_old_valid = 1'b0;
    rec_old_slot = 5'd0;
    rec_old_valid = 1'b0;
    for (int user = 0; user < USERS; user++) begin
      if (dec_user_q == 5'(user)) begin
        dec_old_slot = pointer_q[user];
        dec_old_valid = pointer_valid_q[user];
      end
      if (rec_user_q == 5'(user)) begin
        rec_old_slot = pointer_q[user];
        rec_old_valid = pointer_valid_q[user];
      end
    end
  end

  always_comb begin
    owned_next = owned_q;
    if (dec_publish && dec_old_valid)
      owned_next[dec_old_slot] = 1'b0;
    if (rec_publish && rec_old_valid)
      owned_next[rec_old_slot] = 1'b0;
    if (dec_publish)
      owned_next[dec_slot_q] = 1'b1;
    if (rec_publish)
      owned_next[rec_slot_q] = 1'b1;
  end

  logic source_drop_second_q;

  // pointers and ownership change only in the cycle after a commit, and the held set only
  // at the ends of a pass
  logic publish_clk;
  logic pass_clk;

  prc_clock_gate u_publish_gate (
    .clk       (clk),
    .enable    (reset | dec_commit_q | rec_commit_q),
    .scan_en   (scan_en),
    .gated_clk (publish_clk)
  );

  prc_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (reset | coef_latch | coef_release),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge publish_clk) begin
    if (reset) begin
      pointer_valid_q <= '0;
      owned_q <= '0;
    end else begin
      owned_q <= owned_next;
      for (int user = 0; user < USERS; user++) begin
        if ((dec_publish && dec_user_q == 5'(user)) || (rec_publish && rec_user_q == 5'(user)))
          pointer_valid_q[user] <= 1'b1;
      end
    end
  end

  always_ff @(posedge publish_clk) begin
    for (int user = 0; user < USERS; user++) begin
      if (dec_publish && dec_user_q == 5'(user))
        pointer_q[user] <= dec_slot_q;
      else if (rec_publish && rec_user_q == 5'(user))
        pointer_q[user] <= rec_slot_q;
    end
  end

  // a pass holds every slot that a pointer named at its start
  always_ff @(posedge pass_clk) begin
    if (reset)
      held_q <= '0;
    else if (coef_latch)
      held_q <= owned_q;
    else if (coef_release)
      held_q <= '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_reserved_q <= 1'b0;
      rec_reserved_q <= 1'b0;
      dec_opened <= 1'b0;
      rec_opened <= 1'b0;
      ev_source_drop_commit <= 1'b0;
      source_drop_second_q <= 1'b0;
    end else begin
      dec_opened <= dec_take_slot;
      if (dec_take_slot)
        dec_reserved_q <= 1'b1;
      else if (dec_commit_q || dec_abort)
        dec_reserved_q <= 1'b0;

      rec_opened <= rec_take_slot;
      if (rec_take_slot)
        rec_reserved_q <= 1'b1;
      else if (rec_commit_q)
        rec_reserved_q <= 1'b0;

      // both writers can be dropped in one cycle, so the second event follows a cycle later
      ev_source_drop_commit <= dec_drop || rec_drop || source_drop_second_q;
      source_drop_second_q <= dec_drop && rec_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_take_slot)
      dec_slot_q <= free_slot_q;
    if (rec_take_slot)
      rec_slot_q <= free_slot_q;
  end

  // pass snapshot
  logic [4:0]       snapshot_q [USERS];
  logic [USERS-1:0] snapshot_valid_q;
  logic             snapshot_clock;

  always_ff @(posedge pass_clk) begin
    if (reset)
      snapshot_valid_q <= '0;
    else if (coef_latch)
      snapshot_valid_q <= pointer_valid_q;
    else if (coef_release)
      snapshot_valid_q <= '0;
  end

  prc_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (coef_latch),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_q <= pointer_q;
  end

  assign coef_user_valid = snapshot_valid_q;

  // memory access, read first
  logic [4:0]  read_slot;
  logic [1:0]  chip_enable_q;
  logic        write_enable_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        write_clock_enable_q;
  logic        write_clock;
  logic [1:0]  read_valid_q;
  logic [1:0]  read_macro_q;
  logic [63:0] read_data [2];

  always_comb begin
    read_slot = 5'd0;
    for (int user = 0; user < USERS; user++)
      if (coef_rd_user == 5'(user))
        read_slot = snapshot_q[user];
  end

  assign dec_wr_gnt = dec_wr_req && dec_reserved_q && !coef_rd_req;
  assign rec_wr_gnt = rec_wr_req && rec_reserved_q && !coef_rd_req
                   && !(dec_wr_req && dec_reserved_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable_q <= 2'b00;
      write_enable_q <= 1'b0;
      read_valid_q <= 2'b00;
      write_clock_enable_q <= 1'b0;
    end else begin
      if (coef_rd_req) begin
        chip_enable_q <= read_slot[4] ? 2'b10 : 2'b01;
        write_enable_q <= 1'b0;
      end else if (dec_wr_gnt) begin
        chip_enable_q <= dec_slot_q[4] ? 2'b10 : 2'b01;
        write_enable_q <= 1'b1;
      end else if (rec_wr_gnt) begin
        chip_enable_q <= rec_slot_q[4] ? 2'b10 : 2'b01;
        write_enable_q <= 1'b1;
      end else begin
        chip_enable_q <= 2'b00;
        write_enable_q <= 1'b0;
      end
      read_valid_q <= {read_valid_q[0], coef_rd_req};
      write_clock_enable_q <= (dec_reserved_q || dec_take_slot || rec_reserved_q || rec_take_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (coef_rd_req)
      address_q <= {read_slot[3:0], coef_rd_word};
    else if (dec_wr_gnt)
      address_q <= {dec_slot_q[3:0], dec_wr_word};
    else
      address_q <= {rec_slot_q[3:0], rec_wr_word};
    read_macro_q <= {read_macro_q[0], read_slot[4]};
  end

  prc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_clock_enable_q),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data_q <= dec_wr_gnt ? dec_wr_data : rec_wr_data;
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    prc_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable_q[macro]),
      .write_enable (write_enable_q),
      .address      (address_q),
      .write_data   (write_data_q),
      .read_data    (read_data[macro])
    );
  end

  assign coef_rd_valid = read_valid_q[1];
  assign coef_rd_data = read_macro_q[1] ? read_data[1] : read_data[0];

endmodule
