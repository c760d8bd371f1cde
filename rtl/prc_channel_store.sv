module prc_channel_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        snd_open,
  output logic        snd_opened,
  input  logic        snd_wr_req,
  input  logic [2:0]  snd_wr_word,
  input  logic [63:0] snd_wr_data,
  output logic        snd_wr_gnt,
  input  logic        snd_commit,
  input  logic [4:0]  snd_user,
  input  logic        snd_abort,

  output logic        search_start,
  output logic [4:0]  search_user,
  input  logic        search_busy,
  input  logic        search_done,
  input  logic        ch_rd_req,
  input  logic [2:0]  ch_rd_word,
  output logic        ch_rd_valid,
  output logic [63:0] ch_rd_data
);

  localparam int USERS = 24;
  localparam int SLOTS = 32;

  // sounding pointers and slot ownership
  logic [4:0]       pointer_q [USERS];
  logic [USERS-1:0] pointer_valid_q;
  logic [SLOTS-1:0] owned_q;
  logic [4:0]       write_slot_q;
  logic             write_reserved_q;
  logic [4:0]       search_slot_q;
  logic             searching_q;

  logic [SLOTS-1:0] free_slots;
  logic [4:0]       lowest_free;
  logic             take_slot;

  assign free_slots = ~(owned_q
                        | (write_reserved_q ? SLOTS'(1) << write_slot_q : '0)
                        | (searching_q ? SLOTS'(1) << search_slot_q : '0));

  always_comb begin
    lowest_free = 5'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (free_slots[slot])
        lowest_free = 5'(slot);
  end

  // the lowest free slot is registered, which is safe with a single writer
  logic [4:0] free_slot_q;
  logic       free_slot_valid_q;

  assign take_slot = snd_open && !write_reserved_q && free_slot_valid_q;

  always_ff @(posedge clk) begin
    if (reset)
      free_slot_valid_q <= 1'b0;
    else
      free_slot_valid_q <= |free_slots;
    free_slot_q <= lowest_free;
  end

  // publish
  logic             publish;
  logic [4:0]       old_slot;
  logic             old_valid;
  logic [SLOTS-1:0] owned_next;

  assign publish = snd_commit && write_reserved_q;

  always_comb begin
    old_slot = 5'd0;
    old_valid = 1'b0;
    for (int user = 0; user < USERS; user++)
      if (snd_user == 5'(user)) begin
        old_slot = pointer_q[user];
        old_valid = pointer_valid_q[user];
      end
  end

  always_comb begin
    owned_next = owned_q;
    if (publish && old_valid)
      owned_next[old_slot] = 1'b0;
    if (publish)
      owned_next[write_slot_q] = 1'b1;
  end

  // search queue, lowest pending user first
  logic [USERS-1:0] pending_q;
  logic [USERS-1:0] pending_set;
  logic [USERS-1:0] pending_clear;
  logic [4:0]       next_user;
  logic [4:0]       next_slot;
  logic             start;

  always_comb begin
    next_user = 5'd0;
    for (int user = USERS - 1; user >= 0; user--)
      if (pending_q[user])
        next_user = 5'(user);
  end

  always_comb begin
    next_slot = 5'd0;
    for (int user = 0; user < USERS; user++)
      if (next_user == 5'(user))
        next_slot = pointer_q[user];
  end

  assign start = |pending_q && !searching_q && !search_busy;

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    for (int user = 0; user < USERS; user++) begin
      pending_set[user] = publish && snd_user == 5'(user);
      pending_clear[user] = start && next_user == 5'(user);
    end
  end

  // pointers and ownership change only at a commit
  logic publish_clk;

  prc_clock_gate u_publish_gate (
    .clk       (clk),
    .enable    (reset | snd_commit),
    .scan_en   (scan_en),
    .gated_clk (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    if (reset) begin
      pointer_valid_q <= '0;
      owned_q <= '0;
    end else begin
      owned_q <= owned_next;
      pointer_valid_q <= pointer_valid_q | pending_set;
    end
  end

  always_ff @(posedge publish_clk) begin
    for (int user = 0; user < USERS; user++)
      if (pending_set[user])
        pointer_q[user] <= write_slot_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_reserved_q <= 1'b0;
      snd_opened <= 1'b0;
      pending_q <= '0;
      searching_q <= 1'b0;
      search_start <= 1'b0;
    end else begin
      snd_opened <= take_slot;
      if (take_slot)
        write_reserved_q <= 1'b1;
      else if (snd_commit || snd_abort)
        write_reserved_q <= 1'b0;

      // a new sounding for the user being started queues it again
      pending_q <= (pending_q & ~pending_clear) | pending_set;

      search_start <= start;
      if (start)
        searching_q <= 1'b1;
      else if (search_done)
        searching_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_slot)
      write_slot_q <= free_slot_q;
    if (start) begin
      search_user <= next_user;
      search_slot_q <= next_slot;
    end
  end

  // memory access, read first
  logic        chip_enable_q;
  logic        write_enable_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        write_clock_enable_q;
  logic        write_clock;
  logic [1:0]  read_valid_q;

  assign snd_wr_gnt = snd_wr_req && write_reserved_q && !ch_rd_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_valid_q <= 2'b00;
      write_clock_enable_q <= 1'b0;
    end else begin
      chip_enable_q <= ch_rd_req || snd_wr_gnt;
      write_enable_q <= !ch_rd_req && snd_wr_gnt;
      read_valid_q <= {read_valid_q[0], ch_rd_req};
      write_clock_enable_q <= write_reserved_q || take_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (ch_rd_req)
      address_q <= {search_slot_q, ch_rd_word};
    else
      address_q <= {write_slot_q, snd_wr_word};
  end

  prc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_clock_enable_q),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data_q <= snd_wr_data;
  end

  prc_sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable_q),
    .write_enable (write_enable_q),
    .address      (address_q),
    .write_data   (write_data_q),
    .read_data    (ch_rd_data)
  );

  assign ch_rd_valid = read_valid_q[1];

endmodule
