// Operation generator of the recompute, with its loop counters, operand fetches and stalls.
module eie_schedule
  import eie_recompute_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [2:0] scale,
  input  logic       block,              // the step owns the lanes four cycles from now

  input  logic       queue_full,         // result writes waiting for a free bank
  input  logic       divisor_ready,
  input  logic       reciprocal_ready,
  input  logic       reciprocal_index,
  input  logic       final_arrived,
  input  logic [1:0] final_queued,

  output logic       issue,
  output operation_t operation,
  output logic       fetch,
  output logic [2:0] fetch_macro,
  output logic [7:0] fetch_address,
  output logic       fetch_scale,        // pivot row value, not a broadcast word
  output logic       fetch_half,
  output logic [2:0] reserve,            // banks that result writes leave free this cycle
  output logic       done
);

  typedef enum logic [3:0] {
    IDLE,
    SCALE,
    PRODUCT,
    ODD,
    EVEN,
    AUGMENT,
    PROLOGUE,
    SOLVE,
    FINISHED
  } phase_t;

  typedef enum logic [2:0] {
    POWER2,
    POWER4,
    POWER6,
    ODD_PRODUCT,
    SQUARE
  } product_t;

  phase_t     phase;
  product_t   product;
  logic [2:0] squaring;
  logic [2:0] scale_count;
  logic [5:0] column;
  logic [3:0] inner;                     // k of a product, column pair of the scale pass
  logic [1:0] quad;
  logic [1:0] pass;
  logic [3:0] pivot;

  // SYSTEM COLUMNS
  // Columns 0 to 15 of the Gauss-Jordan system overwrite V, and columns 16 to 39 overwrite U,
  // so the solution lands in U as a plain 16 x 24 matrix.
  function automatic matrix_t system_matrix(input logic [5:0] system_column);
    if (system_column < 6'd16) begin
      return MATRIX_V;
    end
    return MATRIX_U;
  endfunction

  function automatic logic [4:0] matrix_column(input logic [5:0] system_column);
    return (system_column < 6'd16) ? system_column[4:0] : system_column[4:0] - 5'd16;
  endfunction

  // PRODUCT OPERANDS
  matrix_t left_matrix;
  matrix_t result_matrix;
  logic    last_square;

  always_comb begin
    case (product)
      POWER2: begin
        left_matrix = MATRIX_M;
        result_matrix = MATRIX_M2;
      end
      POWER4: begin
        left_matrix = MATRIX_M2;
        result_matrix = MATRIX_M4;
      end
      POWER6: begin
        left_matrix = MATRIX_M4;
        result_matrix = MATRIX_M6;
      end
      ODD_PRODUCT: begin
        left_matrix = MATRIX_WA;
        result_matrix = MATRIX_U;
      end
      default: begin
        if (squaring[0]) begin
          left_matrix = MATRIX_U;
          result_matrix = MATRIX_S;
        end else begin
          left_matrix = MATRIX_S;
          result_matrix = MATRIX_U;
        end
      end
    endcase
  end

  assign last_square = (product == SQUARE) && (squaring == scale_count);

  // OPERATION BUILD
  operation_t built;
  logic       built_valid;
  logic       built_broadcast;           // first use of a fetched broadcast word
  logic       built_scale;               // the pivot lane may scale a pivot row value
  logic       built_quad_first;
  logic       built_quad_last;
  logic       built_hold;                // reuses the macro outputs of the operation before

  logic [4:0] scale_column;
  logic [1:0] skip;
  logic       square_addend;
  matrix_t    term_matrix;
  matrix_t    term_result;
  matrix_t    solve_matrix;
  logic [4:0] solve_column;
  logic       first_quad;
  logic       pivot_quad;
  logic [3:0] next_pivot;

  assign scale_column = {inner, pass[0]};
  assign skip = raw_skip(inner, quad);
  assign square_addend = (product == SQUARE) && (column >= 6'd16) && (inner == 4'd0);
  assign solve_matrix = system_matrix(column);
  assign solve_column = matrix_column(column);
  assign first_quad = column == {2'b00, pivot} + 6'd1;
  assign pivot_quad = quad == pivot[3:2];
  assign next_pivot = pivot + 4'd1;

  always_comb begin
    term_result = MATRIX_V;
    if (phase == ODD) begin
      term_result = MATRIX_WA;
    end
  end

  always_comb begin
    case ({phase == EVEN, pass})
      3'b000:  term_matrix = MATRIX_M2;
      3'b001:  term_matrix = MATRIX_M4;
      3'b100:  term_matrix = MATRIX_M2;
      3'b101:  term_matrix = MATRIX_M4;
      default: term_matrix = MATRIX_M6;
    endcase
  end

  always_comb begin
    built = '0;
    built_valid = 1'b0;
    built_broadcast = 1'b0;
    built_scale = 1'b0;
    built_quad_first = 1'b0;
    built_quad_last = 1'b0;
    built_hold = 1'b0;
    built.slot = quad;
    built.issue = 4'hF;

    case (phase)
      SCALE: begin
        built_valid = 1'b1;
        built.read0 = !pass[0];
        built.bank0 = modulo3({1'b0, skip} + 3'd1);
        built.address0 = raw_word_address(inner, quad);
        built.read1 = !pass[0];
        built.bank1 = modulo3({1'b0, skip} + 3'd2);
        built.address1 = raw_word_address(inner, quad);
        built.a_select = A_RAW;
        built.raw_half = pass[0];
        built_hold = pass[0];
        built.b_select = B_SHIFT;
        built.addend_select = D_ZERO;
        built.write = 1'b1;
        built.write_bank = word_bank(MATRIX_M, scale_column, quad);
        built.write_address = word_address(MATRIX_M, scale_column, quad);
      end

      PRODUCT: begin
        built_valid = 1'b1;
        built.read0 = 1'b1;
        built.bank0 = word_bank(left_matrix, {1'b0, inner}, quad);
        built.address0 = word_address(left_matrix, {1'b0, inner}, quad);
        built.read1 = square_addend;
        built.bank1 = word_bank(left_matrix, column[4:0], quad);
        built.address1 = word_address(left_matrix, column[4:0], quad);
        built.a_select = A_ALIGNED;
        if (inner[0]) begin
          built.b_select = B_HIGH;
        end else if (quad == 2'd0) begin
          built.b_select = B_NEXT;
          built.transfer = 1'b1;
          built_broadcast = 1'b1;
        end else begin
          built.b_select = B_LOW;
        end
        if (inner != 4'd0) begin
          built.addend_select = D_ACCUMULATE;
        end else if (square_addend) begin
          built.addend_select = D_SECOND;
        end else begin
          built.addend_select = D_ZERO;
        end
        if (inner == 4'd15) begin
          built.write = !last_square;
          built.write_bank = word_bank(result_matrix, column[4:0], quad);
          built.write_address = word_address(result_matrix, column[4:0], quad);
          built.final_write = last_square;
          built.final_odd = quad[0];
          built.final_word = {column[4:0], quad[1]};
        end
      end

      ODD, EVEN: begin
        built_valid = 1'b1;
        built.read0 = 1'b1;
        built.bank0 = word_bank(term_matrix, column[4:0], quad);
        built.address0 = word_address(term_matrix, column[4:0], quad);
        built.a_select = A_ALIGNED;
        built.b_select = B_CONSTANT;
        built.diagonal = quad == column[3:2];
        built.diagonal_lane = column[1:0];
        built.diagonal_odd = phase == ODD;
        built.addend_select = D_ACCUMULATE;
        if (pass == 2'd0) begin
          built.addend_select = D_DIAGONAL;
        end
        case ({phase == EVEN, pass})
          3'b000:  built.constant_select = K_C3;
          3'b001:  built.constant_select = K_C5;
          3'b100:  built.constant_select = K_C2;
          3'b101:  built.constant_select = K_C4;
          default: built.constant_select = K_C6;
        endcase
        built.write = (phase == ODD) ? (pass == 2'd1) : (pass == 2'd2);
        built.write_bank = word_bank(term_result, column[4:0], quad);
        built.write_address = word_address(term_result, column[4:0], quad);
      end

      // Na follows Da with no reads of its own. The macros' output registers still hold U and V,
      // because nothing reads those banks in between, so Na selects the same words again.
      AUGMENT: begin
        built_valid = 1'b1;
        built.a_select = A_ALIGNED;
        built.b_select = B_CONSTANT;
        built.write = 1'b1;
        built.write_bank = word_bank(MATRIX_U, column[4:0], quad);
        built.write_address = word_address(MATRIX_U, column[4:0], quad);
        built.read0 = column[4] || !pass[0];
        built.bank0 = word_bank(MATRIX_U, column[4:0], quad);
        built.address0 = word_address(MATRIX_U, column[4:0], quad);
        built.bank1 = word_bank(MATRIX_V, column[4:0], quad);
        built.address1 = word_address(MATRIX_V, column[4:0], quad);
        if (column[4]) begin
          built.constant_select = K_TWO;
          built.addend_select = D_ZERO;
        end else if (!pass[0]) begin
          built.read1 = 1'b1;
          built.constant_select = K_MINUS_ONE;
          built.addend_select = D_SECOND;
          built.write_bank = built.bank1;
          built.write_address = built.address1;
          built.divisor = (column == 6'd0) && (quad == 2'd0);
        end else begin
          built.constant_select = K_ONE;
          built.addend_select = D_SECOND;
          built_hold = 1'b1;
        end
      end

      PROLOGUE: begin
        built_valid = 1'b1;
        built.issue = 4'h0;
        built_scale = 1'b1;
      end

      SOLVE: begin
        built_valid = 1'b1;
        built.read0 = 1'b1;
        built.bank0 = word_bank(solve_matrix, solve_column, quad);
        built.address0 = word_address(solve_matrix, solve_column, quad);
        built.read1 = first_quad;
        built.bank1 = word_bank(MATRIX_V, {1'b0, pivot}, quad);
        built.address1 = word_address(MATRIX_V, {1'b0, pivot}, quad);
        built.issue = pivot_quad ? ~(4'h1 << pivot[1:0]) : 4'hF;
        built.a_select = A_MULTIPLIER;
        if (first_quad) begin
          built.a_select = A_MULTIPLIER_LOAD;
        end
        built.b_select = B_PIVOT;
        built.addend_select = D_ALIGNED;
        built.pivot_advance = quad == 2'd3;
        built.substitute = pivot_quad;
        built.substitute_lane = pivot[1:0];
        built.final_write = (pivot == 4'd15) && (scale_count == 3'd0);
        built.write = !built.final_write;
        built.write_bank = built.bank0;
        built.write_address = built.address0;
        built.final_odd = quad[0];
        built.final_word = {solve_column, quad[1]};
        built.divisor = (pivot != 4'd15) && first_quad && (quad == next_pivot[3:2]);
        built.divisor_lane = next_pivot[1:0];
        built_scale = pivot_quad;
        built_quad_first = quad == 2'd0;
        built_quad_last = quad == 2'd3;
      end

      default: begin
        built.issue = 4'h0;
      end
    endcase
  end

  // LOOP COUNTERS
  // Built operations wait in a two-entry buffer. The counters advance whenever an entry was free
  // at the start of the cycle, so the acceptance decision only moves the pointers.
  typedef struct packed {
    operation_t operation;
    logic       broadcast;
    logic       scale;
    logic       quad_first;
    logic       quad_last;
    logic       hold;
    logic [2:0] banks;                   // banks read, one bit each
  } entry_t;

  entry_t     entries [2];
  entry_t     head;
  logic [1:0] held_count;
  logic       held_read;
  logic       held_write;
  operation_t held;
  logic       held_valid;
  logic       held_broadcast;
  logic       held_scale;
  logic       held_quad_first;
  logic       held_quad_last;
  logic       held_hold;
  logic [2:0] held_banks;
  logic [2:0] built_banks;
  logic       accept;
  logic       load;
  logic       enter_product;
  logic       enter_prologue;

  assign load = built_valid && (held_count != 2'd2);
  assign head = entries[held_read];
  assign held = head.operation;
  assign held_valid = held_count != 2'd0;
  assign held_broadcast = head.broadcast;
  assign held_scale = head.scale;
  assign held_quad_first = head.quad_first;
  assign held_quad_last = head.quad_last;
  assign held_hold = head.hold;
  assign held_banks = head.banks;

  always_comb begin
    built_banks = '0;
    if (built.read0) begin
      built_banks[built.bank0] = 1'b1;
    end
    if (built.read1) begin
      built_banks[built.bank1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= SCALE;
      product <= POWER2;
      squaring <= 3'd1;
      scale_count <= scale;
      column <= '0;
      inner <= '0;
      quad <= '0;
      pass <= '0;
      pivot <= '0;
    end else if (load) begin
      quad <= quad + 2'd1;
      case (phase)
        SCALE: begin
          if (!pass[0]) begin
            quad <= quad;
          end
          pass[0] <= !pass[0];
          if (pass[0] && quad == 2'd3) begin
            inner <= inner + 4'd1;
            if (inner == 4'd11) begin
              phase <= PRODUCT;
              inner <= '0;
            end
          end
        end

        PRODUCT: begin
          if (quad == 2'd3) begin
            inner <= inner + 4'd1;
            if (inner == 4'd15) begin
              column <= column + 6'd1;
              if (column == 6'd23) begin
                column <= '0;
                case (product)
                  POWER2:      product <= POWER4;
                  POWER4:      product <= POWER6;
                  POWER6:      phase <= ODD;
                  ODD_PRODUCT: phase <= AUGMENT;
                  default: begin
                    squaring <= squaring + 3'd1;
                    if (last_square) begin
                      phase <= FINISHED;
                    end
                  end
                endcase
              end
            end
          end
        end

        ODD, EVEN: begin
          if (quad == 2'd3) begin
            pass <= pass + 2'd1;
            if (pass == ((phase == ODD) ? 2'd1 : 2'd2)) begin
              pass <= '0;
              column <= column + 6'd1;
              if (column == 6'd15) begin
                column <= '0;
                if (phase == ODD) begin
                  phase <= EVEN;
                end else begin
                  phase <= PRODUCT;
                  product <= ODD_PRODUCT;
                end
              end
            end
          end
        end

        AUGMENT: begin
          if (!column[4]) begin
            pass[0] <= !pass[0];
            if (!pass[0]) begin
              quad <= quad;
            end
          end
          if ((column[4] || pass[0]) && quad == 2'd3) begin
            column <= column + 6'd1;
            if (column == 6'd23) begin
              phase <= PROLOGUE;
              pass <= '0;
            end
          end
        end

        PROLOGUE: begin
          quad <= '0;
          pass <= pass + 2'd1;
          if (pass == 2'd2) begin
            phase <= SOLVE;
            column <= 6'd1;
          end
        end

        SOLVE: begin
          if (quad == 2'd3) begin
            column <= column + 6'd1;
            if (column == 6'd39) begin
              pivot <= next_pivot;
              column <= {2'b00, pivot} + 6'd2;
              if (pivot == 4'd15) begin
                column <= '0;
                inner <= '0;
                phase <= PRODUCT;
                if (scale_count == 3'd0) begin
                  phase <= FINISHED;
                end
                product <= SQUARE;
              end
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign enter_product = load && (quad == 2'd3) && (
      (phase == SCALE && pass[0] && inner == 4'd11) ||
      (phase == PRODUCT && inner == 4'd15 && column == 6'd23 && (product == POWER2 || product == POWER4 ||
                                                                  (product == SQUARE && !last_square))) ||
      (phase == EVEN && pass == 2'd2 && column == 6'd15) ||
      (phase == SOLVE && column == 6'd39 && pivot == 4'd15 && scale_count != 3'd0));
  assign enter_prologue = load && (phase == AUGMENT) && column == 6'd23 && quad == 2'd3;

  // HELD OPERATIONS
  always_ff @(posedge clk) begin
    if (rst || start) begin
      held_count <= '0;
      held_read <= 1'b0;
      held_write <= 1'b0;
    end else begin
      held_count <= held_count + {1'b0, load} - {1'b0, accept};
      if (load) begin
        held_write <= !held_write;
      end
      if (accept) begin
        held_read <= !held_read;
      end
    end
  end

  entry_t built_entry;

  always_comb begin
    built_entry.operation = built;
    built_entry.broadcast = built_broadcast;
    built_entry.scale = built_scale;
    built_entry.quad_first = built_quad_first;
    built_entry.quad_last = built_quad_last;
    built_entry.hold = built_hold;
    built_entry.banks = built_banks;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entries[held_write] <= built_entry;
    end
  end

  // BROADCAST STREAM
  // One word of the right operand is fetched ahead of its first use into the spare read slot of
  // some earlier cycle, so a product never waits on a macro for it.
  matrix_t    broadcast_matrix;
  logic [4:0] broadcast_column;
  logic [1:0] broadcast_quad;
  logic       broadcast_half;
  logic       broadcast_more;
  logic       broadcast_fetched;
  logic       fetch_broadcast;

  assign fetch_broadcast = fetch && !fetch_scale;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      broadcast_more <= 1'b0;
      broadcast_fetched <= 1'b0;
    end else if (enter_product) begin
      broadcast_more <= 1'b1;
      broadcast_fetched <= 1'b0;
    end else begin
      if (fetch_broadcast) begin
        broadcast_fetched <= 1'b1;
        if (broadcast_column == 5'd23 && broadcast_quad == 2'd3 && broadcast_half) begin
          broadcast_more <= 1'b0;
        end
      end else if (accept && held_broadcast) begin
        broadcast_fetched <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter_product) begin
      broadcast_column <= '0;
      broadcast_quad <= '0;
      broadcast_half <= 1'b0;
    end else if (fetch_broadcast) begin
      broadcast_half <= !broadcast_half;
      if (broadcast_half) begin
        broadcast_quad <= broadcast_quad + 2'd1;
        if (broadcast_quad == 2'd3) begin
          broadcast_column <= broadcast_column + 5'd1;
        end
      end
    end
  end

  // POWER4 and POWER6 both take M2 as the right operand, U and the first power take M.
  always_ff @(posedge clk) begin
    if (enter_product) begin
      case (phase)
        SCALE, EVEN: begin
          broadcast_matrix <= MATRIX_M;
        end
        SOLVE: begin
          broadcast_matrix <= MATRIX_U;
        end
        default: begin
          if (product == SQUARE) begin
            broadcast_matrix <= MATRIX_U;
            if (squaring[0]) begin
              broadcast_matrix <= MATRIX_S;
            end
          end else begin
            broadcast_matrix <= MATRIX_M2;
          end
        end
      endcase
    end
  end

  // PIVOT ROW STREAM
  // Pivot row values are scaled three columns ahead of their elimination, in the pivot lane's
  // own slot, and the stream runs on into the next pivot's first columns.
  logic [4:0] stream_pivot;
  logic [5:0] stream_column;
  logic       stream_done;
  logic       stream_live;
  logic       scale_fetched;
  logic [1:0] reciprocal_valid;
  logic       fetch_stream;

  assign stream_done = stream_pivot[4];
  assign stream_live = held_scale && !stream_done;
  assign fetch_stream = fetch && fetch_scale;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stream_pivot <= 5'd16;
      scale_fetched <= 1'b0;
    end else if (enter_prologue) begin
      stream_pivot <= '0;
      stream_column <= 6'd1;
      scale_fetched <= 1'b0;
    end else if (accept && stream_live) begin
      scale_fetched <= 1'b0;
      stream_column <= stream_column + 6'd1;
      if (stream_column == 6'd39) begin
        stream_pivot <= stream_pivot + 5'd1;
        stream_column <= {1'b0, stream_pivot} + 6'd2;
      end
    end else if (fetch_stream) begin
      scale_fetched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      reciprocal_valid <= 2'b00;
    end else begin
      if (accept && stream_live && stream_column == 6'd39) begin
        reciprocal_valid[stream_pivot[0]] <= 1'b0;
      end
      if (reciprocal_ready) begin
        reciprocal_valid[reciprocal_index] <= 1'b1;
      end
    end
  end

  // A pivot row value is pushed eight cycles after its scale is issued, and its column may use it
  // as the broadcast operand three cycles after issue, so the column waits until the scale is six
  // cycles old.
  logic [4:0] scale_history;
  logic [2:0] aged_count;
  logic [2:0] quad_index;

  always_ff @(posedge clk) begin
    if (rst || enter_prologue) begin
      scale_history <= '0;
      aged_count <= '0;
      quad_index <= '0;
    end else begin
      scale_history <= {scale_history[3:0], accept && stream_live};
      aged_count <= aged_count + {2'b00, scale_history[4]};
      if (accept && held_quad_last) begin
        quad_index <= quad_index + 3'd1;
      end
    end
  end

  // FETCH
  logic [2:0] next_fetch_macro;
  logic [7:0] next_fetch_address;
  logic       next_fetch_half;
  logic       fetch_fresh;
  logic       fetch_wanted;
  logic [2:0] fetch_banks;               // bank of the fetch, one bit
  matrix_t    stream_matrix;
  logic [4:0] stream_matrix_column;
  logic [1:0] stream_bank;

  assign stream_matrix = system_matrix(stream_column);
  assign stream_matrix_column = matrix_column(stream_column);
  assign stream_bank = word_bank(stream_matrix, stream_matrix_column, stream_pivot[3:2]);

  always_comb begin
    if (broadcast_more) begin
      next_fetch_macro = {word_bank(broadcast_matrix, broadcast_column, broadcast_quad), broadcast_half};
      next_fetch_address = word_address(broadcast_matrix, broadcast_column, broadcast_quad);
      next_fetch_half = 1'b0;
    end else begin
      next_fetch_macro = {stream_bank, stream_pivot[1]};
      next_fetch_address = word_address(stream_matrix, stream_matrix_column, stream_pivot[3:2]);
      next_fetch_half = stream_pivot[0];
    end
  end

  always_ff @(posedge clk) begin
    fetch_macro <= next_fetch_macro;
    fetch_banks <= 3'b001 << next_fetch_macro[2:1];
    fetch_address <= next_fetch_address;
    fetch_half <= next_fetch_half;
    fetch_scale <= !broadcast_more;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_fresh <= 1'b0;
    end else begin
      fetch_fresh <= !(start || enter_product || enter_prologue || fetch_broadcast ||
                       (accept && stream_live));
    end
  end

  assign fetch_wanted = fetch_fresh && (fetch_scale ? (!stream_done && !scale_fetched)
                                                    : (broadcast_more && !broadcast_fetched));
  // A fetch yields to the reads of the held operation unless that operation is waiting for it,
  // which keeps the fetch out of the acceptance logic. It also waits while the held operation
  // reuses the macro outputs of the one before, since the fetch would replace them.
  logic held_waits;

  assign held_waits = (held_broadcast && !broadcast_fetched) || (stream_live && !scale_fetched);
  assign fetch = fetch_wanted && !queue_full && !(held_valid && held_hold) &&
                 (held_waits || !held_valid || (held_banks & fetch_banks) == 3'b000);

  // RECIPROCAL CHAIN
  // e = 1 - d y0, y1 = y0 + y0 e, e = 1 - d y1, y = y1 + y1 e, each step on lane 0 once the
  // one before it has come back.
  logic       chain_active;
  logic [1:0] chain_step;
  logic [2:0] chain_wait;
  logic [3:0] chain_pivot;
  logic       chain_go;

  assign chain_go = chain_active && (chain_wait == 3'd0) && !block;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      chain_active <= 1'b0;
      chain_pivot <= '0;
      chain_wait <= '0;
    end else if (divisor_ready) begin
      chain_active <= 1'b1;
      chain_step <= 2'd0;
      chain_wait <= '0;
    end else if (chain_go) begin
      chain_step <= chain_step + 2'd1;
      chain_wait <= 3'd5;
      if (chain_step == 2'd3) begin
        chain_active <= 1'b0;
        chain_pivot <= chain_pivot + 4'd1;
      end
    end else if (chain_wait != 3'd0) begin
      chain_wait <= chain_wait - 3'd1;
    end
  end

  // ISSUE
  logic       final_credit;
  logic [1:0] final_inflight;

  assign final_credit = ({1'b0, final_inflight} + {1'b0, final_queued}) < 3'd2;

  // Result writes keep off the banks of the held operation and of a wanted fetch, used or not, so
  // the mask comes straight from registers. When the write queue is full no read or fetch goes,
  // and every bank is left to the writes, so the queue neither overflows nor locks out an
  // operation that waits.
  logic might_accept;

  assign might_accept = held_valid && !block && !queue_full && !held_waits;
  assign reserve = queue_full ? 3'b000 : ((held_valid ? held_banks : 3'b000) | (fetch_wanted ? fetch_banks : 3'b000));

  always_comb begin
    accept = might_accept && !chain_go;
    if (stream_live && !reciprocal_valid[stream_pivot[0]]) begin
      accept = 1'b0;
    end
    if (held_quad_first && quad_index == aged_count) begin
      accept = 1'b0;
    end
    if (held.final_write && !held.final_odd && !final_credit) begin
      accept = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      final_inflight <= '0;
    end else begin
      final_inflight <= final_inflight + {1'b0, accept && held.final_write && !held.final_odd}
                                        - {1'b0, final_arrived};
    end
  end

  always_comb begin
    operation = held;
    if (chain_go) begin
      operation = '0;
      operation.issue = 4'h0;
      operation.special = 1'b1;
      operation.special_lane = 2'd0;
      operation.chain = 1'b1;
      operation.chain_step = chain_step;
      operation.reciprocal_index = chain_pivot[0];
      operation.special_kind = SPECIAL_ERROR;
      if (chain_step[0]) begin
        operation.special_kind = SPECIAL_ESTIMATE;
      end
    end else if (stream_live) begin
      operation.special = 1'b1;
      operation.special_lane = held.substitute_lane;
      operation.special_kind = SPECIAL_SCALE;
      operation.reciprocal_index = stream_pivot[0];
      operation.push = 1'b1;
    end
  end

  assign issue = chain_go || accept;
  assign done = (phase == FINISHED) && !held_valid;

endmodule
