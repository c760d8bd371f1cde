`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] pattern [16];
  int          cycles;

  prc dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .ring_station_id (4'd0),
    .layer_tdata     ('0),
    .layer_tvalid    (1'b0),
    .layer_tready    (),
    .layer_tlast     (1'b0),
    .layer_tuser     ('0),
    .ant_tdata       (),
    .ant_tvalid      (),
    .ant_tready      (1'b0),
    .ant_tlast       (),
    .ant_tuser       (),
    .csi_tdata       ('0),
    .csi_tvalid      (1'b0),
    .csi_tready      (),
    .csi_tlast       (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_write   (1'b0),
    .ring_in_done    (1'b0),
    .ring_in_addr    ('0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_write  (),
    .ring_out_done   (),
    .ring_out_addr   (),
    .ring_out_data   (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // both clocks shift in phase at 100 MHz
  always #5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  // one xorshift stream per chain, so that two swapped chains cannot both match
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1300;
    for (int chain = 0; chain < 16; chain++)
      pattern[chain] = 32'h9e37_79b9 * (chain + 1);

    // the line of cycle k holds the input shifted in at edge k and the output after edge k-1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 16; chain++) begin
        pattern[chain] = next_state(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      @(negedge clk);
    end
    $finish;
  end

endmodule
