module prc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset
);

  logic       clear_n;
  logic [1:0] release_stage;
  logic [1:0] port_release_stage;

  // in scan the chains are held released, so the raw input alone drives both outputs
  assign clear_n = rst_n || test_mode;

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

  assign reset = !release_stage[1] || (test_mode && !rst_n);
  assign port_reset = !port_release_stage[1] || (test_mode && !rst_n);

endmodule
