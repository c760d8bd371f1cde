`timescale 1ns/1ps

module four_state_top;

  localparam int RESET_EDGES = 4;

  prc_tb bench ();

  int compute_edges = 0;
  int ring_edges = 0;
  int samples = 0;
  int unknown = 0;
  string first_unknown = "";
  bit scan_chains = 1'b0;

  // the stitched chains drive scan_out from flops with no reset value
  initial
    scan_chains = $test$plusargs("scan_chains");

  // each domain counts from the moment its reset has acted, and stays checked to the end
  always @(posedge bench.clk)
    if (compute_edges > 0 || !bench.rst_n)
      compute_edges <= compute_edges + 1;

  always @(posedge bench.ring_clk)
    if (ring_edges > 0 || !bench.ring_rst_n)
      ring_edges <= ring_edges + 1;

  // status reads, by the ring_clk cycle after the last reset in which the block takes them.
  // cycle 1 after a compute reset is the first ring_clk cycle that begins after the clk edge on
  // which that domain leaves reset
  int compute_release = 0;
  int ring_release = 0;
  bit compute_left = 1'b0;
  realtime compute_left_time = 0;
  longint ring_count = 0;
  longint reset_base = 0;
  string last_reset = "power-up";
  longint status_answer = 0;
  int status_reads = 0;
  int first_cycle_reads = 0;

  always @(posedge bench.clk)
    if (!bench.rst_n)
      compute_release = 0;
    else if (compute_release < 2) begin
      compute_release++;
      if (compute_release == 2) begin
        compute_left = 1'b1;
        compute_left_time = $realtime;
      end
    end

  // a ring reset pulse can fall between two rising edges
  always @(negedge bench.ring_rst_n)
    ring_release = 0;

  always @(posedge bench.ring_clk) begin
    longint ended_cycle;
    bit running;
    bit ring_leaves;
    bit compute_begins;
    ring_count++;
    ended_cycle = ring_count - reset_base;
    running = bench.ring_rst_n && ring_release == 2;
    if (!bench.ring_rst_n)
      ring_release = 0;
    else if (ring_release < 2)
      ring_release++;
    ring_leaves = !running && ring_release == 2;
    compute_begins = compute_left && $realtime > compute_left_time;
    if (compute_begins)
      compute_left = 1'b0;
    if (ring_leaves || compute_begins) begin
      reset_base = ring_count;
      last_reset = ring_leaves ? "ring reset" : "compute reset";
      ended_cycle = 0;
    end

    status_answer = 0;
    if (running && bench.dut.ring_in_valid === 1'b1 && bench.dut.ring_in_write === 1'b0
        && bench.dut.ring_in_addr[15:12] === bench.dut.ring_station_id
        && bench.dut.ring_in_addr[11:0] >= 12'h010 && bench.dut.ring_in_addr[11:0] <= 12'h014) begin
      status_answer = ended_cycle;
      status_reads++;
      if (ended_cycle == 1)
        first_cycle_reads++;
    end
  end

  task automatic sample(input string name, input logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown == "")
        first_unknown = $sformatf("%s = %b at %0t ps", name, value, $realtime);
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
      if (!scan_chains)
        sample("scan_out[14:0]", bench.dut.scan_out[14:0]);
    end

  always @(negedge bench.ring_clk)
    if (ring_edges > RESET_EDGES) begin
      sample("ring_out_valid", bench.dut.ring_out_valid);
      sample("ring_out_write", bench.dut.ring_out_write);
      sample("ring_out_done", bench.dut.ring_out_done);
      sample("ring_out_addr", bench.dut.ring_out_addr);
      if (status_answer > 0)
        sample($sformatf("ring_out_data of a status read in ring_clk cycle %0d after the %s", status_answer, last_reset),
               bench.dut.ring_out_data);
      else
        sample("ring_out_data", bench.dut.ring_out_data);
      if (!scan_chains)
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
        "ring_out_data": force bench.dut.ring_out_data = 'x;
        default: $fatal(1, "four_state_top: cannot force %s", forced_output);
      endcase
      repeat (2)
        @(posedge bench.ring_clk);
      release bench.dut.layer_tready;
      release bench.dut.csi_tready;
      release bench.dut.ant_tvalid;
      release bench.dut.ant_tlast;
      release bench.dut.ring_out_valid;
      release bench.dut.ring_out_data;
    end

  final begin
    $display("FOUR_STATE samples %0d unknown %0d", samples, unknown);
    $display("FOUR_STATE status reads %0d, %0d in the first ring_clk cycle after a reset", status_reads, first_cycle_reads);
    if (unknown > 0)
      $display("FOUR_STATE first unknown: %s", first_unknown);
  end

endmodule
