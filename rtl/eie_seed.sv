// Reciprocal seed of a pivot from a 64-entry table on its top mantissa bits.
module eie_seed (
  // The low mantissa bits do not reach the table.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] divisor,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] estimate
);

  logic [7:0] exponent;
  logic [7:0] fraction;

  assign exponent = divisor[30:23];

  // f_i = round(256 (2 / (1 + (2i + 1) / 128) - 1)), half up, with i the top six mantissa bits
  always_comb begin
    case (divisor[22:17])
      6'd0: fraction = 8'd252;
      6'd1: fraction = 8'd244;
      6'd2: fraction = 8'd237;
      6'd3: fraction = 8'd229;
      6'd4: fraction = 8'd222;
      6'd5: fraction = 8'd215;
      6'd6: fraction = 8'd209;
      6'd7: fraction = 8'd202;
      6'd8: fraction = 8'd196;
      6'd9: fraction = 8'd190;
      6'd10: fraction = 8'd184;
      6'd11: fraction = 8'd178;
      6'd12: fraction = 8'd172;
      6'd13: fraction = 8'd167;
      6'd14: fraction = 8'd161;
      6'd15: fraction = 8'd156;
      6'd16: fraction = 8'd151;
      6'd17: fraction = 8'd146;
      6'd18: fraction = 8'd141;
      6'd19: fraction = 8'd136;
      6'd20: fraction = 8'd132;
      6'd21: fraction = 8'd127;
      6'd22: fraction = 8'd123;
      6'd23: fraction = 8'd118;
      6'd24: fraction = 8'd114;
      6'd25: fraction = 8'd110;
      6'd26: fraction = 8'd106;
      6'd27: fraction = 8'd102;
      6'd28: fraction = 8'd98;
      6'd29: fraction = 8'd94;
      6'd30: fraction = 8'd91;
      6'd31: fraction = 8'd87;
      6'd32: fraction = 8'd84;
      6'd33: fraction = 8'd80;
      6'd34: fraction = 8'd77;
      6'd35: fraction = 8'd73;
      6'd36: fraction = 8'd70;
      6'd37: fraction = 8'd67;
      6'd38: fraction = 8'd64;
      6'd39: fraction = 8'd61;
      6'd40: fraction = 8'd58;
      6'd41: fraction = 8'd55;
      6'd42: fraction = 8'd52;
      6'd43: fraction = 8'd49;
      6'd44: fraction = 8'd46;
      6'd45: fraction = 8'd43;
      6'd46: fraction = 8'd41;
      6'd47: fraction = 8'd38;
      6'd48: fraction = 8'd35;
      6'd49: fraction = 8'd33;
      6'd50: fraction = 8'd30;
      6'd51: fraction = 8'd28;
      6'd52: fraction = 8'd25;
      6'd53: fraction = 8'd23;
      6'd54: fraction = 8'd21;
      6'd55: fraction = 8'd18;
      6'd56: fraction = 8'd16;
      6'd57: fraction = 8'd14;
      6'd58: fraction = 8'd11;
      6'd59: fraction = 8'd9;
      6'd60: fraction = 8'd7;
      6'd61: fraction = 8'd5;
      6'd62: fraction = 8'd3;
      6'd63: fraction = 8'd1;
    endcase
  end

  // A zero, subnormal, huge or non-finite pivot gives NaN, which the solve then carries through.
  always_comb begin
    if (exponent == 8'd0 || exponent >= 8'd253) begin
      estimate = 32'h7fc00000;
    end else begin
      estimate = {divisor[31], 8'd253 - exponent, fraction, 15'd0};
    end
  end

endmodule
