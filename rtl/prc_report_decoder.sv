module prc_report_decoder (
  input  logic        clk,
  input  logic        beat_load,
  input  logic [3:0]  beat_index,
  input  logic [63:0] beat_data,
  output logic [63:0] record_word,
  output logic        index_bad
);

  // beams j0 < j1 < j2 < j3 at their colex rank
  function automatic logic [12*128-1:0] beam_table();
    logic [12*128-1:0] table_bits;
    int index;
    table_bits = '0;
    for (int j3 = 3; j3 < 8; j3++)
      for (int j2 = 2; j2 < j3; j2++)
        for (int j1 = 1; j1 < j2; j1++)
          for (int j0 = 0; j0 < j1; j0++) begin
            index = j0 + j1 * (j1 - 1) / 2 + j2 * (j2 - 1) * (j2 - 2) / 6
                  + j3 * (j3 - 1) * (j3 - 2) * (j3 - 3) / 24;
            table_bits[12*index +: 12] = {3'(j3), 3'(j2), 3'(j1), 3'(j0)};
          end
    return table_bits;
  endfunction

  localparam logic [12*128-1:0] BEAM_TABLE = beam_table();

  logic [6:0]  combination;
  logic [11:0] beams;
  logic [1:0]  present_q;
  logic [2:0]  strongest_q [2];
  logic [63:0] wideband_word;
  logic [63:0] subband_word;

  assign combination = beat_data[14:8];
  assign index_bad = combination >= 7'd70;
  assign beams = BEAM_TABLE[12*combination +: 12];

  // strongest coefficients from beat 0
  always_ff @(posedge clk) begin
    if (beat_load) begin
      present_q <= beat_data[17:16];
      strongest_q[0] <= beat_data[26:24];
      strongest_q[1] <= beat_data[29:27];
    end
  end

  // forcing of the strongest coefficient
  // Static part selects only: a variable-index write here was read differently by synthesis.
  always_comb begin
    wideband_word = {8'd0, beat_data[55:32], 8'd0, beat_data[23:0]};
    subband_word = beat_data;
    for (int layer = 0; layer < 2; layer++) begin
      for (int c = 0; c < 8; c++) begin
        if (present_q[layer] && (strongest_q[layer] == 3'(c))) begin
          wideband_word[32*layer + 3*c +: 3] = 3'd7;
          subband_word[32*layer + c] = 1'b1;
          subband_word[32*layer + 8 + 3*c +: 3] = 3'd0;
        end
      end
    end
  end

  always_comb begin
    case (beat_index)
      4'd0:    record_word = {46'd0, beat_data[17:16], beams, beat_data[3:0]};
      4'd1:    record_word = wideband_word;
      default: record_word = subband_word;
    endcase
  end

endmodule
