// State and source registers shared by the step and the AHB slave.
module eie_regfile (
  input  logic         clk,
  input  logic         rst,

  // STEP SIDE
  input  logic         step_busy,
  input  logic         source_write,
  input  logic [255:0] source_data,
  input  logic [4:0]   vector_index,
  output logic [31:0]  vector_value,
  input  logic         state_write,
  input  logic [1:0]   state_write_beat,
  input  logic [127:0] state_write_data,
  output logic [511:0] state_all,

  // AHB SIDE
  input  logic         rf_req,
  input  logic         rf_write,
  input  logic [4:0]   rf_index,
  input  logic [31:0]  rf_wdata,
  output logic         rf_ack,
  output logic [31:0]  rf_rdata
);

  localparam int STATES = 16;
  localparam int SOURCES = 8;

  logic [31:0] states [STATES];
  logic [31:0] sources [SOURCES];

  // AHB SERVICE
  // A request is held off while a step is in flight and in the cycle of its own
  // acknowledge, because the requester only drops rf_req after it has seen rf_ack.
  logic serve;
  logic ahb_state_write;
  logic ahb_source_write;

  assign serve = rf_req & !step_busy & !rf_ack;
  assign ahb_state_write = serve & rf_write & !rf_index[4];
  assign ahb_source_write = serve & rf_write & (rf_index[4:3] == 2'b10);

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_ack <= 1'b0;
    end else begin
      rf_ack <= serve;
    end
  end

  // STATES
  // The step only writes states when its results complete, and the AHB slave
  // only writes while no step is in flight, so the two never meet.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STATES; i++) begin
      if (rst) begin
        states[i] <= '0;
      end else if (state_write && state_write_beat == i[3:2]) begin
        states[i] <= state_write_data[(i % 4) * 32 +: 32];
      end else if (ahb_state_write && rf_index[3:0] == i[3:0]) begin
        states[i] <= rf_wdata;
      end
    end
  end

  // SOURCES
  // An AHB write served at the edge that accepts a step is ordered before the
  // step, so the step's sources overwrite it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (rst) begin
        sources[i] <= '0;
      end else if (source_write) begin
        sources[i] <= source_data[i * 32 +: 32];
      end else if (ahb_source_write && rf_index[2:0] == i[2:0]) begin
        sources[i] <= rf_wdata;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STATES; i++) begin
      state_all[i * 32 +: 32] = states[i];
    end
  end

  // SHARED READ PORT
  // The step reads the vector only while it is in flight and the AHB slave only
  // while it is not, so one read mux and register serve both.
  logic [4:0]  read_index;
  logic [31:0] read_word;
  logic [31:0] read_value;

  assign read_index = step_busy ? vector_index : rf_index;

  always_comb begin
    read_word = '0;
    if (!read_index[4]) begin
      read_word = states[read_index[3:0]];
    end else if (!read_index[3]) begin
      read_word = sources[read_index[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (step_busy || serve) begin
      read_value <= read_word;
    end
  end

  assign vector_value = read_value;
  assign rf_rdata = read_value;

endmodule
