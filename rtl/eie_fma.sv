// FP32 fused multiply-add in four pipeline stages.
module eie_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  function automatic logic [74:0] carry_of(input logic [74:0] x, input logic [74:0] y,
                                           input logic [74:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // STAGE 1: PARTIAL PRODUCTS, TREE, ADDEND ALIGNMENT

  // OPERAND FIELDS
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        zero_product;
  logic        special_a;
  logic        special_b;
  logic        special_c;
  logic        fraction_a;                     // fraction nonzero
  logic        fraction_b;
  logic        fraction_c;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;
  logic        sign_product;
  logic        subtract;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign exponent_c = c[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign zero_product = zero_a | zero_b;
  assign special_a = exponent_a == 8'hFF;
  assign special_b = exponent_b == 8'hFF;
  assign special_c = exponent_c == 8'hFF;
  assign fraction_a = |a[22:0];
  assign fraction_b = |b[22:0];
  assign fraction_c = |c[22:0];

  // Subnormal inputs read as zero. The product is cleared at the tree output instead
  // of in the mantissas, which keeps the zero test off the Booth select paths.
  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};
  assign mantissa_c = {!zero_c, c[22:0] & {23{!zero_c}}};
  assign sign_product = a[31] ^ b[31];
  assign subtract = sign_product ^ c[31];

  // SPECIAL VALUES
  logic infinite_product;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign infinite_product = special_a | special_b;
  assign special_nan = (special_a & fraction_a) | (special_b & fraction_b) | (special_c & fraction_c)
                     | (special_a & zero_b) | (special_b & zero_a)
                     | (infinite_product & special_c & (sign_product ^ c[31]));
  assign special_infinite = infinite_product | special_c;
  assign special_sign = infinite_product ? sign_product : c[31];

  // BOOTH RADIX-4 PARTIAL PRODUCTS
  // Rows carry the sign extension constant in their top bits, so that the tree
  // sums to the product modulo 2^75 and the adder sign bit stays clean.
  logic [24:0] booth_bits;
  logic [11:0] negate;
  logic [74:0] partial [13];

  assign booth_bits = {mantissa_a, 1'b0};

  for (genvar i = 0; i < 12; i++) begin : booth_row
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [24:0] multiple;
    logic [24:0] row_bits;

    assign digit = booth_bits[2 * i +: 3];
    assign one = digit[1] ^ digit[0];
    assign two = (digit[2] & !digit[1] & !digit[0]) | (!digit[2] & digit[1] & digit[0]);
    assign negate[i] = digit[2];
    assign multiple = ({25{one}} & {1'b0, mantissa_b}) | ({25{two}} & {mantissa_b, 1'b0});
    assign row_bits = multiple ^ {25{negate[i]}};

    if (i == 0) begin : first
      assign partial[i] = 75'({!negate[i], negate[i], negate[i], row_bits});
    end else begin : other
      assign partial[i] = 75'({1'b1, !negate[i], row_bits, 1'b0, negate[i - 1]}) << (2 * i - 2);
    end
  end

  // The top row holds the last digit, which is 1 with the hidden bit, and the rest of the
  // constant in bits 74:49.
  assign partial[12] = 75'({{26{1'b1}}, 1'b0, mantissa_b, 1'b0, negate[11]}) << 22;

  // PARTIAL PRODUCT TREE
  logic [74:0] level1 [9];
  logic [74:0] level2 [6];
  logic [74:0] level3 [4];
  logic [74:0] level4 [3];
  logic [74:0] product_sum;
  logic [74:0] product_carry;

  for (genvar k = 0; k < 4; k++) begin : tree_level1
    assign level1[2 * k] = partial[3 * k] ^ partial[3 * k + 1] ^ partial[3 * k + 2];
    assign level1[2 * k + 1] = carry_of(partial[3 * k], partial[3 * k + 1], partial[3 * k + 2]);
  end
  assign level1[8] = partial[12];

  for (genvar k = 0; k < 3; k++) begin : tree_level2
    assign level2[2 * k] = level1[3 * k] ^ level1[3 * k + 1] ^ level1[3 * k + 2];
    assign level2[2 * k + 1] = carry_of(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
  end

  for (genvar k = 0; k < 2; k++) begin : tree_level3
    assign level3[2 * k] = level2[3 * k] ^ level2[3 * k + 1] ^ level2[3 * k + 2];
    assign level3[2 * k + 1] = carry_of(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
  end

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = carry_of(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign product_sum = (level4[0] ^ level4[1] ^ level4[2]) & {75{!zero_product}};
  assign product_carry = carry_of(level4[0], level4[1], level4[2]) & {75{!zero_product}};

  // ADDEND ALIGNMENT
  // The window holds the product in bits 47:0 and the unshifted addend in bits 73:50.
  // An addend further left stays there, where the product still rounds correctly.
  // A subtraction complements the addend before the shift and shifts in ones. The
  // clamps act on the shifter output, so the shift can start on the low distance bits.
  logic signed [9:0] exponent_sum;               // Ea + Eb - 100
  logic signed [9:0] distance;
  logic              addend_dominant;
  logic              far_right;                  // distance of 128 or more
  logic [200:0]      shift_input;
  logic [73:0]       shifted;
  logic [73:0]       aligned;

  assign exponent_sum = 10'(exponent_a) + 10'(exponent_b) - 10'sd100;
  assign distance = exponent_sum - 10'(exponent_c);
  // A zero addend only looks dominant beside a product below 2^-153, which flushes either way.
  assign addend_dominant = zero_product | distance[9];
  assign far_right = distance[8] | distance[7];

  assign shift_input = {{127{subtract}}, mantissa_c ^ {24{subtract}}, {50{subtract}}};
  assign shifted = shift_input[8'(distance[6:0]) +: 74];

  always_comb begin
    if (distance[9] | zero_product) begin
      aligned = shift_input[73:0];
    end else if (far_right) begin
      aligned = {74{subtract}};
    end else begin
      aligned = shifted;
    end
  end

  // ADDEND STICKY
  // Bit j of the addend falls below the window when the shift exceeds 50 + j, so the
  // sticky bit compares the shift with the trailing zero count instead of ORing the
  // shifted-out bits.
  logic [4:0] trailing_zeros;
  logic       addend_sticky;

  always_comb begin
    trailing_zeros = 5'd24;
    for (int j = 23; j >= 0; j--) begin
      if (mantissa_c[j]) begin
        trailing_zeros = 5'(j);
      end
    end
  end

  assign addend_sticky = !zero_c & !distance[9] & !zero_product
                       & (far_right | (distance[6:0] > 7'd50 + 7'(trailing_zeros)));

  // STAGE 1 REGISTERS
  logic [74:0]       s2_product_sum;
  logic [74:0]       s2_product_carry;
  logic [74:0]       s2_addend;
  logic              s2_addend_sticky;
  logic              s2_subtract;
  logic              s2_sign_product;
  logic              s2_sign_addend;
  logic signed [9:0] s2_exponent;
  logic              s2_nan;
  logic              s2_infinite;
  logic              s2_infinite_sign;

  always_ff @(posedge clk) begin
    s2_product_sum <= product_sum;
    s2_product_carry <= product_carry;
    s2_addend <= {subtract, aligned};
    s2_addend_sticky <= addend_sticky;
    s2_subtract <= subtract;
    s2_sign_product <= sign_product;
    s2_sign_addend <= c[31];
    s2_exponent <= addend_dominant ? 10'(exponent_c) : exponent_sum;
    s2_nan <= special_nan;
    s2_infinite <= special_infinite;
    s2_infinite_sign <= special_sign;
  end

  // STAGE 2: ADDEND MERGE AND CARRY-PROPAGATE ADD

  // ADDEND MERGE
  logic [74:0] merge_sum;
  logic [74:0] merge_carry;

  assign merge_sum = s2_product_sum ^ s2_product_carry ^ s2_addend;
  assign merge_carry = carry_of(s2_product_sum, s2_product_carry, s2_addend);

  // COMPOUND ADDER
  // A Sklansky prefix gives the sum with carry-in 0 and 1 from one carry network.
  logic [74:0] group_generate [8];
  logic [74:0] group_propagate [8];
  logic [74:0] half_sum;
  logic [73:0] sum_plain;
  logic [74:0] sum_incremented;

  assign half_sum = merge_sum ^ merge_carry;
  assign group_generate[0] = merge_sum & merge_carry;
  assign group_propagate[0] = half_sum;

  for (genvar level = 0; level < 7; level++) begin : prefix_level
    for (genvar i = 0; i < 75; i++) begin : prefix_bit
      if (((i >> level) & 1) == 1) begin : combine
        localparam int J = ((i >> level) << level) - 1;
        assign group_generate[level + 1][i] = group_generate[level][i]
                                            | (group_propagate[level][i] & group_generate[level][J]);
        assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][J];
      end else begin : pass
        assign group_generate[level + 1][i] = group_generate[level][i];
        assign group_propagate[level + 1][i] = group_propagate[level][i];
      end
    end
  end

  assign sum_plain = half_sum[73:0] ^ {group_generate[7][72:0], 1'b0};
  assign sum_incremented = half_sum ^ {group_generate[7][73:0] | group_propagate[7][73:0], 1'b1};

  // MAGNITUDE AND SIGN
  // A negative difference is the complement of the plain sum. A positive one needs
  // the carry-in unless addend bits were lost below the window.
  logic        negative;
  logic [73:0] magnitude;

  assign negative = s2_subtract & sum_incremented[74];

  always_comb begin
    if (negative) begin
      magnitude = ~sum_plain;
    end else if (s2_subtract & !s2_addend_sticky) begin
      magnitude = sum_incremented[73:0];
    end else begin
      magnitude = sum_plain;
    end
  end

  // STAGE 2 REGISTERS
  logic [73:0]       s3_magnitude;
  logic              s3_sticky;
  logic              s3_sign;
  logic              s3_zero_sign;
  logic signed [9:0] s3_exponent;
  logic              s3_nan;
  logic              s3_infinite;
  logic              s3_infinite_sign;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_sticky <= s2_addend_sticky;
    s3_sign <= negative ? s2_sign_addend : s2_sign_product;
    s3_zero_sign <= s2_sign_product & !s2_subtract;
    s3_exponent <= s2_exponent;
    s3_nan <= s2_nan;
    s3_infinite <= s2_infinite;
    s3_infinite_sign <= s2_infinite_sign;
  end

  // STAGE 3: LEADING ZERO COUNT, NORMALIZING SHIFT, ROUND DECISION

  // LEADING ZERO COUNT
  // A zero magnitude shifts out completely and is caught by the zero test in stage 4.
  logic [127:0] count_input;
  logic [6:0]   leading_zeros;

  assign count_input = {s3_magnitude, 54'd0};

  for (genvar level = 1; level < 7; level++) begin : count_level
    localparam int NODES = 128 >> level;

    // The final select reads only the upper flag of level 6.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [NODES-1:0] found;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [level-1:0] count [NODES];

    for (genvar node = 0; node < NODES; node++) begin : count_node
      if (level == 1) begin : pair
        assign found[node] = count_input[2 * node + 1] | count_input[2 * node];
        assign count[node] = !count_input[2 * node + 1];
      end else begin : merge
        logic             found_high;
        logic [level-2:0] count_high;
        logic [level-2:0] count_low;

        assign found_high = count_level[level - 1].found[2 * node + 1];
        assign count_high = count_level[level - 1].count[2 * node + 1];
        assign count_low = count_level[level - 1].count[2 * node];
        assign found[node] = found_high | count_level[level - 1].found[2 * node];
        assign count[node] = found_high ? {1'b0, count_high} : {1'b1, count_low};
      end
    end
  end

  assign leading_zeros = count_level[6].found[1] ? {1'b0, count_level[6].count[1]}
                                                 : {1'b1, count_level[6].count[0]};

  // NORMALIZING SHIFT
  logic [73:0] normalized;

  assign normalized = s3_magnitude << leading_zeros;

  // ROUND DECISION
  logic sticky;
  logic round_up;

  assign sticky = (|normalized[48:0]) | s3_sticky;
  assign round_up = normalized[49] & (sticky | normalized[50]);

  // STAGE 3 REGISTERS
  logic [23:0]       s4_mantissa;
  logic              s4_round_up;
  logic              s4_sign;
  logic              s4_zero_sign;
  logic signed [9:0] s4_exponent;
  logic              s4_nan;
  logic              s4_infinite;
  logic              s4_infinite_sign;

  always_ff @(posedge clk) begin
    s4_mantissa <= normalized[73:50];
    s4_round_up <= round_up;
    s4_sign <= s3_sign;
    s4_zero_sign <= s3_zero_sign;
    s4_exponent <= s3_exponent - 10'(leading_zeros);
    s4_nan <= s3_nan;
    s4_infinite <= s3_infinite;
    s4_infinite_sign <= s3_infinite_sign;
  end

  // STAGE 4: ROUNDING INCREMENT, EXPONENT, SPECIAL VALUES

  // ROUND TO NEAREST EVEN
  logic [23:0]       rounded;                  // carry, fraction
  logic signed [9:0] exponent;

  assign rounded = {1'b0, s4_mantissa[22:0]} + 24'(s4_round_up);

  // A carry out of the fraction leaves it at zero and only bumps the exponent.
  assign exponent = s4_exponent + 10'(rounded[23]);

  // RESULT
  // Underflow is tested on the rounded value, so a result that rounds up to 2^-126 is kept.
  logic [31:0] result_next;

  always_comb begin
    if (s4_nan) begin
      result_next = 32'h7FC0_0000;
    end else if (s4_infinite) begin
      result_next = {s4_infinite_sign, 8'hFF, 23'd0};
    end else if (!s4_mantissa[23]) begin
      result_next = {s4_zero_sign, 31'd0};
    end else if (exponent <= 10'sd0) begin
      result_next = {s4_sign, 31'd0};
    end else if (exponent >= 10'sd255) begin
      result_next = {s4_sign, 8'hFF, 23'd0};
    end else begin
      result_next = {s4_sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
