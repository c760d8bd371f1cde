`timescale 1ns/1ps

module four_state_top;

  localparam int RESET_EDGES = 4;

  prc_tb bench ();

  int compute_edges = 0;
  int ring_edges = 0;
  int samples = 0;
  int unknown = 0;
  string first_unknown = "";

  // each domain counts from the moment its reset has acted, and stays checked to the end
  always @(posedge bench.clk)
    if (compute_edges > 0 || !bench.rst_n)
      compute_edges <= compute_edges + 1;

  always @(posedge bench.ring_clk)
    if (ring_edges > 0 || !bench.ring_rst_n)
      ring_edges <= ring_edges + 1;

  task automatic sample(input string name, input logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown == "")
        first_unknown = $sformatf("%s = %b at %0t ps", name, value, $time);
    end
  endtask

  // outputs are sampled mid-cycle, on the falling edge of their own clock
  always @(negedge bench.clk)
    if (compute_edges > RESET_EDGES) begin
      sample("layer_tready", bench.dut.layer_tready);
      sample("csi_tready", bench.dut.csi_tready);
      sample("ant_tvalid", bench.dut.ant_tvalid);
      sample("ant_tlast", bench.dut.ant_tlast);
      sample("ant_tuser", bench.dut.ant_tuser);
      sample("scan_out[14:0]", bench.dut.scan_out[14:0]);
    end

  always @(negedge bench.ring_clk)
    if (ring_edges > RESET_EDGES) begin
      sample("ring_out_valid", bench.dut.ring_out_valid);
      sample("ring_out_write", bench.dut.ring_out_write);
      sample("ring_out_done", bench.dut.ring_out_done);
      sample("ring_out_addr", bench.dut.ring_out_addr);
      sample("scan_out[15]", bench.dut.scan_out[15]);
    end

  // a deliberate fault for trying the check: one output unknown for a ring_clk cycle
  string forced_output = "";

  initial
    if ($value$plusargs("unknown=%s", forced_output)) begin
      wait (compute_edges == 100);
      @(posedge bench.clk);
      case (forced_output)
        "layer_tready": force bench.dut.layer_tready = 1'bx;
        "csi_tready": force bench.dut.csi_tready = 1'bx;
        "ant_tvalid": force bench.dut.ant_tvalid = 1'bx;
        "ant_tlast": force bench.dut.ant_tlast = 1'bx;
        "ring_out_valid": force bench.dut.ring_out_valid = 1'bx;
        default: $fatal(1, "four_state_top: cannot force %s", forced_output);
      endcase
      repeat (2)
        @(posedge bench.ring_clk);
      release bench.dut.layer_tready;
      release bench.dut.csi_tready;
      release bench.dut.ant_tvalid;
      release bench.dut.ant_tlast;
      release bench.dut.ring_out_valid;
    end

  final begin
    $display("FOUR_STATE samples %0d unknown %0d", samples, unknown);
    if (unknown > 0)
      $display("FOUR_STATE first unknown: %s", first_unknown);
  end

endmodule
