// Fill intake, fill acceptance and the 1-norm bound that sets the scale.
module eie_fill
  import eie_recompute_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        fill_valid,
  input  logic        fill_ready,
  input  logic [63:0] fill_data,
  input  logic        fill_last,

  input  logic        refill_pending,
  input  logic [15:0] refill_pattern,
  input  logic        refill_requested,
  input  logic        waiting,             // recompute idle and no outcome on its way to the directory

  output logic        active,
  output logic        keep,
  output logic        raw_write,
  output logic [2:0]  raw_macro,
  output logic [7:0]  raw_address,
  output logic [63:0] raw_data,

  output logic        complete,
  output logic        rejected,
  output logic        aborted,
  output logic        discarded,
  output logic [2:0]  scale
);

  typedef enum logic [1:0] {
    HEADER,
    KEEP,
    SKIP
  } state_t;

  state_t     state;
  logic [3:0] row;
  logic [3:0] pair;
  logic       transfer;
  logic       last_beat;
  logic       match;

  assign transfer = fill_valid & fill_ready;
  assign last_beat = (row == 4'd15) && (pair == 4'd11);
  assign match = refill_pending && refill_requested && waiting && (fill_data[15:0] == refill_pattern);

  // ACCEPTANCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
      keep <= 1'b0;
      aborted <= 1'b0;
      discarded <= 1'b0;
    end else begin
      keep <= 1'b0;
      aborted <= 1'b0;
      discarded <= 1'b0;
      if (transfer) begin
        case (state)
          HEADER: begin
            if (fill_last) begin
              aborted <= match;
              discarded <= 1'b1;
            end else if (match) begin
              state <= KEEP;
              keep <= 1'b1;
            end else begin
              state <= SKIP;
              discarded <= 1'b1;
            end
          end
          KEEP: begin
            if (fill_last != last_beat) begin
              aborted <= 1'b1;
              discarded <= 1'b1;
            end
            if (fill_last) begin
              state <= HEADER;
            end else if (last_beat) begin
              state <= SKIP;
            end
          end
          default: begin
            if (fill_last) begin
              state <= HEADER;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      row <= 4'd0;
      pair <= 4'd0;
    end else if (transfer) begin
      if (pair == 4'd11) begin
        pair <= 4'd0;
        row <= row + 4'd1;
      end else begin
        pair <= pair + 4'd1;
      end
    end
  end

  // BEAT REGISTER
  logic        beat_valid;
  logic        beat_closing;
  logic [63:0] beat_data;
  logic [3:0]  beat_row;
  logic [3:0]  beat_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_closing <= 1'b0;
    end else begin
      beat_valid <= transfer && (state == KEEP);
      beat_closing <= transfer && (state == KEEP) && fill_last && last_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fill_data;
    beat_row <= row;
    beat_pair <= pair;
  end

  // RAW MATRIX WRITE
  logic [1:0] skip;
  logic [1:0] raw_bank;

  assign skip = raw_skip(beat_pair, beat_row[3:2]);
  assign raw_bank = modulo3({1'b0, skip} + {2'b00, beat_row[1]} + 3'd1);
  assign raw_write = beat_valid;
  assign raw_macro = {raw_bank, beat_row[0]};
  assign raw_address = raw_word_address(beat_pair, beat_row[3:2]);
  assign raw_data = beat_data;

  // NORM TERMS
  // A value with biased exponent E and top mantissa bits m3 is bounded by (9 + m3) 2^(E-103) in
  // units of 2^-27, rounded up from the top three mantissa bits.
  function automatic logic [34:0] term_of(input logic [7:0] exponent, input logic [2:0] top);
    logic [4:0] lead;
    lead = {2'b00, top} + 5'd9;
    if (exponent == 8'd0 || exponent >= 8'd134) begin
      return '0;
    end else if (exponent < 8'd103) begin
      return 35'd1;
    end
    return {30'd0, lead} << (exponent - 8'd103);
  endfunction


  logic        term_valid;
  logic        term_closing;
  logic        term_first_row;
  logic        term_last_row;
  logic        term_bad;
  logic [34:0] term [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_closing <= 1'b0;
    end else begin
      term_valid <= beat_valid;
      term_closing <= beat_closing;
    end
  end

  always_ff @(posedge clk) begin
    term_first_row <= beat_row == 4'd0;
    term_last_row <= beat_row == 4'd15;
    term_bad <= (beat_data[30:23] >= 8'd134) | (beat_data[62:55] >= 8'd134);
    term[0] <= term_of(beat_data[30:23], beat_data[22:20]);
    term[1] <= term_of(beat_data[62:55], beat_data[54:52]);
  end

  // COLUMN SUMS
  // Twelve column pairs rotate through the sum registers, one pair per beat, so the pair at the
  // head is always the one the beat belongs to. The 34-bit sums are added in two 17-bit halves a
  // cycle apart, each half rotating on its own. A sum of 2^34 or more only needs to reject, so it
  // sets a sticky bit instead of widening the adder.
  logic [16:0] low_part [2][12];
  logic [16:0] high_part [2][12];
  logic [11:0] over_part [2];
  logic [17:0] low_next [2];
  logic [17:0] high_next [2];
  logic        over_next [2];

  logic        carry_valid;
  logic        carry_closing;
  logic        carry_first_row;
  logic        carry_last_row;
  logic [17:0] carry_term [2];
  logic        carry [2];
  logic [16:0] carry_low [2];

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      low_next[value] = {1'b0, term_first_row ? 17'd0 : low_part[value][0]} + {1'b0, term[value][16:0]};
      high_next[value] = {1'b0, carry_first_row ? 17'd0 : high_part[value][0]} + {1'b0, carry_term[value][16:0]} +
                         {17'd0, carry[value]};
      over_next[value] = (!carry_first_row && over_part[value][0]) || carry_term[value][17] || high_next[value][17];
    end
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < 2; value++) begin
      if (term_valid) begin
        for (int index = 0; index < 11; index++) begin
          low_part[value][index] <= low_part[value][index + 1];
        end
        low_part[value][11] <= low_next[value][16:0];
      end
      if (carry_valid) begin
        for (int index = 0; index < 11; index++) begin
          high_part[value][index] <= high_part[value][index + 1];
        end
        high_part[value][11] <= high_next[value][16:0];
        over_part[value] <= {over_next[value], over_part[value][11:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
      carry_closing <= 1'b0;
    end else begin
      carry_valid <= term_valid;
      carry_closing <= term_closing;
    end
  end

  always_ff @(posedge clk) begin
    carry_first_row <= term_first_row;
    carry_last_row <= term_last_row;
    for (int value = 0; value < 2; value++) begin
      carry_term[value] <= term[value][34:17];
      carry[value] <= low_next[value][17];
      carry_low[value] <= low_next[value][16:0];
    end
  end

  // SCALE
  // Level t counts how many of 2^27 .. 2^33 a column sum exceeds, and level 7 rejects.
  function automatic logic [2:0] level_of(input logic over, input logic [33:0] sum);
    logic [2:0] level;
    level = 3'd0;
    for (int power = 27; power <= 33; power++) begin
      if (((sum >> (power + 1)) != '0) || (sum[power] && ((sum & ((34'd1 << power) - 34'd1)) != '0))) begin
        level = level + 3'd1;
      end
    end
    return over ? 3'd7 : level;
  endfunction

  logic        sum_valid;
  logic        sum_last_row;
  logic        sum_closing;
  logic [33:0] sum [2];
  logic        sum_over [2];
  logic        bad;
  logic [2:0]  level_low;
  logic [2:0]  level_high;
  logic [2:0]  level_pair;
  logic [2:0]  level_max;
  logic [2:0]  level_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_closing <= 1'b0;
    end else begin
      sum_valid <= carry_valid;
      sum_closing <= carry_closing;
    end
  end

  always_ff @(posedge clk) begin
    sum_last_row <= carry_last_row;
    for (int value = 0; value < 2; value++) begin
      sum[value] <= {high_next[value][16:0], carry_low[value]};
      sum_over[value] <= over_next[value];
    end
  end

  assign level_low = level_of(sum_over[0], sum[0]);
  assign level_high = level_of(sum_over[1], sum[1]);
  assign level_pair = (level_low > level_high) ? level_low : level_high;
  assign level_final = (sum_valid && sum_last_row && level_pair > level_max) ? level_pair : level_max;

  always_ff @(posedge clk) begin
    if (keep) begin
      bad <= 1'b0;
      level_max <= 3'd0;
    end else begin
      if (term_valid) begin
        bad <= bad | term_bad;
      end
      level_max <= level_final;
    end
  end

  assign active = beat_valid | term_valid | carry_valid | sum_valid | keep | aborted | discarded | complete |
                  rejected;

  // OUTCOME
  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
      rejected <= 1'b0;
    end else begin
      complete <= sum_closing && !bad && (level_final != 3'd7);
      rejected <= sum_closing && (bad || (level_final == 3'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (sum_closing) begin
      scale <= (bad || level_final == 3'd7) ? 3'd7 : level_final;
    end
  end

endmodule
