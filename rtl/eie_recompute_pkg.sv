// Scratch layout, operation format and constants shared by the recompute units.
package eie_recompute_pkg;

  // PADE COEFFICIENTS AND CONSTANTS
  localparam logic [31:0] C0 = 32'h3f800000;
  localparam logic [31:0] C1 = 32'h3f000000;
  localparam logic [31:0] C2 = 32'h3de8ba2f;
  localparam logic [31:0] C3 = 32'h3c783e10;
  localparam logic [31:0] C4 = 32'h3aa57eb5;
  localparam logic [31:0] C5 = 32'h3884655e;
  localparam logic [31:0] C6 = 32'h35c9bf09;
  localparam logic [31:0] ONE = 32'h3f800000;
  localparam logic [31:0] MINUS_ONE = 32'hbf800000;
  localparam logic [31:0] TWO = 32'h40000000;

  // SCRATCH LAYOUT
  // A matrix word (column c, quad m, half h) holds rows 4m+2h and 4m+2h+1 of column c. The two
  // halves of a quad sit at one address in the two macros of a bank (macros 2b and 2b+1), so one
  // bank read gives every lane its own row. Banks rotate with the column and the quad, and each
  // matrix has a rotation of its own, chosen so that a product's result writes rarely meet its
  // operand reads. The fill is kept row by row from address 200 up.
  typedef enum logic [2:0] {
    MATRIX_M,
    MATRIX_M2,
    MATRIX_M4,
    MATRIX_M6,
    MATRIX_WA,
    MATRIX_V,
    MATRIX_U,
    MATRIX_S
  } matrix_t;

  localparam logic [7:0] RAW_BASE = 8'd200;

  function automatic logic [7:0] matrix_base(input matrix_t matrix);
    case (matrix)
      MATRIX_M:             return 8'd0;
      MATRIX_M2, MATRIX_U:  return 8'd40;
      MATRIX_M4, MATRIX_S:  return 8'd80;
      MATRIX_M6:            return 8'd120;
      MATRIX_WA:            return 8'd160;
      default:              return 8'd200;
    endcase
  endfunction

  function automatic logic [1:0] matrix_rotation(input matrix_t matrix);
    case (matrix)
      MATRIX_M2, MATRIX_WA, MATRIX_V: return 2'd1;
      MATRIX_M4, MATRIX_U:            return 2'd2;
      default:                        return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] modulo3(input logic [2:0] value);
    case (value)
      3'd0, 3'd3, 3'd6: return 2'd0;
      3'd1, 3'd4, 3'd7: return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  // Right-block columns never share the bank of column 0 in a quad, so a squaring can read its
  // addend next to its first operand. They also alternate in pairs, so that Gauss-Jordan never
  // writes a bank that the column two steps later reads.
  function automatic logic [1:0] column_residue(input logic [4:0] column);
    if (column[4]) begin
      return {column[1], !column[1]};
    end
    case (column[3:0])
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       return 2'd1;
      default:                              return 2'd2;
    endcase
  endfunction

  function automatic logic [3:0] column_offset(input logic [4:0] column);
    if (column[4]) begin
      return {2'b01, column[2], column[0]} + 4'd2;
    end
    case (column[3:0])
      4'd0, 4'd1, 4'd2:    return 4'd0;
      4'd3, 4'd4, 4'd5:    return 4'd1;
      4'd6, 4'd7, 4'd8:    return 4'd2;
      4'd9, 4'd10, 4'd11:  return 4'd3;
      4'd12, 4'd13, 4'd14: return 4'd4;
      default:             return 4'd5;
    endcase
  endfunction

  function automatic logic [1:0] word_bank(input matrix_t matrix, input logic [4:0] column,
                                           input logic [1:0] quad);
    logic [2:0] partial;
    partial = {1'b0, modulo3({1'b0, column_residue(column)} + {1'b0, quad})};
    return modulo3(partial + {1'b0, matrix_rotation(matrix)});
  endfunction

  function automatic logic [7:0] word_address(input matrix_t matrix, input logic [4:0] column,
                                              input logic [1:0] quad);
    return matrix_base(matrix) + {3'd0, quad, 3'd0} + {5'd0, quad, 1'b0} +
           {4'd0, column_offset(column)};
  endfunction

  // Row r of the fill, column pair j, goes to one of the two banks that the scale pass of column
  // pair j does not write, so the scale pass reads four rows and writes one quad in a cycle.
  function automatic logic [1:0] raw_skip(input logic [3:0] pair, input logic [1:0] quad);
    logic [4:0] column;
    column = (pair == 4'd0) ? 5'd22 : {pair - 4'd1, 1'b0};
    return word_bank(MATRIX_M, column, quad);
  endfunction

  function automatic logic [7:0] raw_word_address(input logic [3:0] pair, input logic [1:0] quad);
    return RAW_BASE + {3'd0, quad, 3'd0} + {4'd0, quad, 2'd0} + {4'd0, pair};
  endfunction

  // OPERAND SELECTS
  // Operand a and the addend come from each lane's own row. Operand b is one value for all lanes,
  // except on the special lane, which scales a pivot row value or runs the reciprocal chain.
  typedef enum logic [1:0] {
    A_ALIGNED,           // own row of read port 0
    A_RAW,               // own row of the fill, by column parity
    A_MULTIPLIER_LOAD,   // negated own row of read port 1, kept as the multiplier
    A_MULTIPLIER
  } a_select_t;

  typedef enum logic [2:0] {
    B_CONSTANT,
    B_NEXT,              // first value of a fetched broadcast word, which becomes current
    B_LOW,
    B_HIGH,
    B_SHIFT,             // 2^-s
    B_PIVOT              // scaled pivot row value of this column
  } b_select_t;

  typedef enum logic [2:0] {
    D_ZERO,
    D_ALIGNED,
    D_SECOND,            // own row of read port 1
    D_DIAGONAL,
    D_ACCUMULATE
  } addend_select_t;

  typedef enum logic [1:0] {
    SPECIAL_SCALE,       // pivot row value times its reciprocal
    SPECIAL_ERROR,       // 1 - d y
    SPECIAL_ESTIMATE     // y + y e
  } special_t;

  typedef enum logic [2:0] {
    K_C2,
    K_C3,
    K_C4,
    K_C5,
    K_C6,
    K_MINUS_ONE,
    K_ONE,
    K_TWO
  } constant_t;

  // OPERATION
  typedef struct packed {
    // READS
    logic           read0;
    logic [1:0]     bank0;
    logic [7:0]     address0;
    logic           read1;
    logic [1:0]     bank1;
    logic [7:0]     address1;

    // OPERANDS
    logic [3:0]     issue;
    logic [1:0]     slot;
    a_select_t      a_select;
    constant_t      constant_select;
    b_select_t      b_select;
    addend_select_t addend_select;
    logic           raw_half;
    logic           diagonal;
    logic [1:0]     diagonal_lane;
    logic           diagonal_odd;
    logic           special;               // one lane takes the special operands
    logic [1:0]     special_lane;
    special_t       special_kind;
    logic           reciprocal_index;
    logic           transfer;              // fetched broadcast word becomes current
    logic           pivot_advance;

    // RESULTS
    logic           write;
    logic [1:0]     write_bank;
    logic [7:0]     write_address;
    logic           substitute;            // pivot row value replaces the pivot lane
    logic [1:0]     substitute_lane;
    logic           push;                  // special lane result is a scaled pivot row value
    logic           divisor;
    logic [1:0]     divisor_lane;
    logic           chain;
    logic [1:0]     chain_step;
    logic           final_write;
    logic           final_odd;
    logic [5:0]     final_word;
  } operation_t;

endpackage
