module prc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset
);

  logic       clear_n;
  logic       rst;
  logic       bypass;
  logic [1:0] release_stage;
  logic [1:0] port_release_stage;

  // The test_mode bypass is built from kit cells of its own, so that synthesis cannot merge it
  // into the reset tree. Case analysis on test_mode then removes it in functional mode, where
  // rst_n reaches only the clear pins below. In scan the chains are held released, and the raw
  // input alone drives both outputs.
  (* dont_touch = "true" *)
  OR2x2_ASAP7_75t_L u_clear (
    .A (rst_n),
    .B (test_mode),
    .Y (clear_n)
  );

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_bypass_invert (
    .A (rst_n),
    .Y (rst)
  );

  (* dont_touch = "true" *)
  AND2x2_ASAP7_75t_L u_bypass (
    .A (test_mode),
    .B (rst),
    .Y (bypass)
  );

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // a second chain serves the port masks, so they do not wait for the reset tree
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      port_release_stage <= 2'b00;
    else
      port_release_stage <= {port_release_stage[0], 1'b1};
  end

  assign reset = !release_stage[1] || bypass;
  assign port_reset = !port_release_stage[1] || bypass;

endmodule
