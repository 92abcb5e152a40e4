// Cache writes of the finished matrix, two row slots per word, two words per lane at a time.
module eie_refill_writer (
  input  logic         clk,
  input  logic         rst,

  input  logic         final_valid,
  input  logic         final_odd,
  input  logic [5:0]   final_word,
  input  logic [127:0] final_values,

  output logic [3:0]   write_valid,
  output logic [23:0]  write_word,
  output logic [255:0] write_data,
  input  logic [3:0]   write_ready,

  output logic [1:0]   queued,             // entries in use in the fullest lane
  output logic         empty
);

  // ENTRIES
  // Word w of a lane goes to entry w % 2. An even quad fills its low half and the odd quad after
  // it completes the word. The schedule starts a word only when the fullest lane has an entry to
  // spare. Words leave in the order they were started, because a new word reuses the entry of the
  // word two before it.
  logic [63:0] entry_data [4][2];
  logic [1:0]  entry_used [4];
  logic [1:0]  entry_ready [4];
  logic        entry_next [4];           // entry that holds the oldest word
  logic [5:0]  entry_word [2];
  logic        entry;

  assign entry = final_word[0];

  always_ff @(posedge clk) begin
    if (final_valid && !final_odd) begin
      entry_word[entry] <= final_word;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (final_valid) begin
        if (final_odd) begin
          entry_data[lane][entry][63:32] <= final_values[lane * 32 +: 32];
        end else begin
          entry_data[lane][entry][31:0] <= final_values[lane * 32 +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        entry_used[lane] <= '0;
        entry_ready[lane] <= '0;
        entry_next[lane] <= 1'b0;
      end else begin
        if (write_valid[lane] && write_ready[lane]) begin
          entry_used[lane][entry_next[lane]] <= 1'b0;
          entry_ready[lane][entry_next[lane]] <= 1'b0;
          entry_next[lane] <= !entry_next[lane];
        end
        if (final_valid) begin
          entry_used[lane][entry] <= 1'b1;
          entry_ready[lane][entry] <= final_odd;
        end
      end
    end
  end

  always_comb begin
    queued = '0;
    for (int lane = 0; lane < 4; lane++) begin
      write_valid[lane] = entry_ready[lane][entry_next[lane]];
      write_word[lane * 6 +: 6] = entry_word[entry_next[lane]];
      write_data[lane * 64 +: 64] = entry_data[lane][entry_next[lane]];
      if ({1'b0, entry_used[lane][0]} + {1'b0, entry_used[lane][1]} > queued) begin
        queued = {1'b0, entry_used[lane][0]} + {1'b0, entry_used[lane][1]};
      end
    end
  end

  assign empty = queued == 2'd0;

endmodule
