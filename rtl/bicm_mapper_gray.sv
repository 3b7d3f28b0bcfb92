// Gray mapping of one cell

module bicm_mapper_gray
  import bicm_pkg::*;
(
  input  logic [1:0]        modulation,
  input  logic [7:0]        word,
  output logic [3:0]        point_i,
  output logic [3:0]        point_q
);

  // Map one axis to its sign and level
  // The amplitude is 2 level + 1, and y2 is the first bit of the Gray code
  // (y0 100 is -7 and y0 000 is +7 for 64QAM).
  function automatic logic [3:0] axis(input logic [1:0] mode, input logic [3:0] bits);
    logic [2:0] level;
    case (mode)
      MOD_QPSK: begin
        level = 3'd0;
      end
      MOD_16QAM: begin
        level = bits[1] ? 3'd0 : 3'd1;
      end
      MOD_64QAM: begin
        case ({bits[1], bits[2]})
          2'b10:   level = 3'd0;
          2'b11:   level = 3'd1;
          2'b01:   level = 3'd2;
          default: level = 3'd3;
        endcase
      end
      default: begin
        case ({bits[1], bits[2], bits[3]})
          3'b100:  level = 3'd0;
          3'b101:  level = 3'd1;
          3'b111:  level = 3'd2;
          3'b110:  level = 3'd3;
          3'b010:  level = 3'd4;
          3'b011:  level = 3'd5;
          3'b001:  level = 3'd6;
          default: level = 3'd7;
        endcase
      end
    endcase
    return {bits[0], level};
  endfunction

  // Split even bits to I and odd bits to Q
  assign point_i = axis(modulation, {word[6], word[4], word[2], word[0]});
  assign point_q = axis(modulation, {word[7], word[5], word[3], word[1]});

endmodule
