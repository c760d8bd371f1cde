module prc_trig_table #(
  parameter int SCALE = 1,
  parameter int WIDTH = 16
) (
  input  logic [3:0]             phase,
  output logic signed [WIDTH-1:0] cosine,
  output logic signed [WIDTH-1:0] sine
);

  // each entry is a constant, so a scaled table stays a small ROM
  function automatic logic signed [WIDTH-1:0] cosine_of(input logic [3:0] index);
    case (index)
      4'd0:    return WIDTH'(32767 * SCALE);
      4'd1:    return WIDTH'(30274 * SCALE);
      4'd2:    return WIDTH'(23170 * SCALE);
      4'd3:    return WIDTH'(12540 * SCALE);
      4'd4:    return WIDTH'(0);
      4'd5:    return WIDTH'(-12540 * SCALE);
      4'd6:    return WIDTH'(-23170 * SCALE);
      4'd7:    return WIDTH'(-30274 * SCALE);
      4'd8:    return WIDTH'(-32768 * SCALE);
      4'd9:    return WIDTH'(-30274 * SCALE);
      4'd10:   return WIDTH'(-23170 * SCALE);
      4'd11:   return WIDTH'(-12540 * SCALE);
      4'd12:   return WIDTH'(0);
      4'd13:   return WIDTH'(12540 * SCALE);
      4'd14:   return WIDTH'(23170 * SCALE);
      default: return WIDTH'(30274 * SCALE);
    endcase
  endfunction

  assign cosine = cosine_of(phase);
  assign sine = cosine_of(phase - 4'd4);

endmodule
