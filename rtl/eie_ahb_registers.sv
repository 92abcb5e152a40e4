// AHB register map and unit requests in the core clock domain.
module eie_ahb_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_toggle,       // synchronized to clk
  input  logic        request_tag,
  input  logic [12:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        miss_enable,
  input  logic        refill_pending,
  input  logic        recompute_busy,
  input  logic        step_busy,
  input  logic        miss_valid,
  input  logic        preload_open,
  input  logic [4:0]  preload_slot,
  input  logic [2:0]  last_scale,

  input  logic        event_step,
  input  logic        event_stale,
  input  logic        event_miss_accepted,
  input  logic        event_fill_discard,
  input  logic        event_reject,

  output logic        dir_req,
  output logic [1:0]  dir_op,
  output logic [4:0]  dir_slot,
  output logic [15:0] dir_pattern,
  input  logic        dir_ack,
  input  logic        dir_error,
  input  logic [31:0] dir_rdata,

  output logic        cache_req,
  output logic        cache_write,
  output logic [4:0]  cache_slot,
  output logic [8:0]  cache_index,
  output logic [31:0] cache_wdata,
  input  logic        cache_ack,
  input  logic [31:0] cache_rdata,

  output logic        rf_req,
  output logic        rf_write,
  output logic [4:0]  rf_index,
  output logic [31:0] rf_wdata,
  input  logic        rf_ack,
  input  logic [31:0] rf_rdata
);

  localparam logic [1:0] DIR_READ_SLOT = 2'd0;
  localparam logic [1:0] DIR_PRELOAD_OPEN = 2'd1;
  localparam logic [1:0] DIR_PRELOAD_COMMIT = 2'd2;
  localparam logic [1:0] DIR_CLEAR_REJECTED = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    FORWARD
  } state_t;

  state_t state;

  // REQUEST CAPTURE

  logic        pending;
  logic        start;
  logic        stale_toggle;
  logic [12:2] address;
  logic        write;
  logic [31:0] wdata;

  assign pending = request_toggle ^ acknowledge_toggle;
  assign start = (state == IDLE) & pending & (request_tag == request_toggle);

  // A toggle whose tag does not match was forced by a reset on the AHB side and carries no access.
  assign stale_toggle = (state == IDLE) & pending & (request_tag != request_toggle);

  always_ff @(posedge clk) begin
    if (start) begin
      address <= request_address;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // DECODE

  logic is_control;
  logic is_status;
  logic is_command;
  logic is_counter;
  logic is_scale;
  logic is_preload_pattern;
  logic is_preload_commit;
  logic is_window_slot;
  logic is_regfile;
  logic is_slot;
  logic is_window;
  logic read_only;
  logic write_only;
  logic known;

  assign is_control = (address == 11'h001);
  assign is_status = (address == 11'h002);
  assign is_command = (address == 11'h003);
  assign is_counter = (address >= 11'h004) & (address <= 11'h008);
  assign is_scale = (address == 11'h009);
  assign is_preload_pattern = (address == 11'h00C);
  assign is_preload_commit = (address == 11'h00D);
  assign is_window_slot = (address == 11'h00E);
  assign is_regfile = (address >= 11'h010) & (address <= 11'h027);
  assign is_slot = (address >= 11'h040) & (address <= 11'h054);
  assign is_window = (address >= 11'h400) & (address <= 11'h57F);

  assign read_only = is_status | is_counter | is_scale | is_slot;
  assign write_only = is_command | is_preload_pattern | is_preload_commit;
  assign known = read_only | write_only | is_control | is_window_slot | is_regfile | is_window;

  // LOCAL REGISTERS

  logic [4:0]  window_slot;
  logic [31:0] step_count;
  logic [31:0] stale_count;
  logic [31:0] miss_count;
  logic [31:0] fill_discard_count;
  logic [31:0] reject_count;
  logic        local_write;
  logic        clear_counters;
  logic        slot_in_range;

  assign local_write = (state == DECODE) & write;
  assign clear_counters = local_write & is_command & wdata[1];
  assign slot_in_range = (wdata < 32'd21);

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_enable <= 1'b1;
    end else if (local_write & is_control) begin
      miss_enable <= wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_slot <= '0;
    end else if (local_write & is_window_slot & slot_in_range) begin
      window_slot <= wdata[4:0];
    end
  end

  // A clear wins over an event in the same cycle.
  always_ff @(posedge clk) begin
    if (rst | clear_counters) begin
      step_count <= '0;
      stale_count <= '0;
      miss_count <= '0;
      fill_discard_count <= '0;
      reject_count <= '0;
    end else begin
      step_count <= step_count + {31'd0, event_step};
      stale_count <= stale_count + {31'd0, event_stale};
      miss_count <= miss_count + {31'd0, event_miss_accepted};
      fill_discard_count <= fill_discard_count + {31'd0, event_fill_discard};
      reject_count <= reject_count + {31'd0, event_reject};
    end
  end

  logic [3:0]  register_select;
  logic [31:0] local_rdata;

  assign register_select = address[5:2];

  always_comb begin
    local_rdata = '0;
    case (register_select)
      4'h1: local_rdata = {31'd0, miss_enable};
      4'h2: local_rdata = {27'd0, preload_open, miss_valid, step_busy, recompute_busy, refill_pending};
      4'h4: local_rdata = step_count;
      4'h5: local_rdata = stale_count;
      4'h6: local_rdata = miss_count;
      4'h7: local_rdata = fill_discard_count;
      4'h8: local_rdata = reject_count;
      4'h9: local_rdata = {29'd0, last_scale};
      4'hE: local_rdata = {27'd0, window_slot};
      default: local_rdata = '0;
    endcase
  end

  // UNIT REQUESTS

  logic local_error;
  logic to_directory;
  logic to_cache;
  logic to_regfile;
  logic window_writable;

  assign window_writable = preload_open & (preload_slot == window_slot);
  assign local_error = ~known
                     | (write & read_only)
                     | (write & is_window_slot & ~slot_in_range)
                     | (write & is_window & ~window_writable);
  assign to_directory = ~local_error
                      & ((is_slot & ~write) | (write & (is_preload_pattern | is_preload_commit))
                         | (write & is_command & wdata[0]));
  assign to_cache = ~local_error & is_window;
  assign to_regfile = ~local_error & is_regfile;

  logic directory_request;
  logic cache_request;
  logic regfile_request;
  logic unit_done;

  assign unit_done = (directory_request & dir_ack) | (cache_request & cache_ack) | (regfile_request & rf_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      directory_request <= 1'b0;
      cache_request <= 1'b0;
      regfile_request <= 1'b0;
    end else if (state == DECODE) begin
      directory_request <= to_directory;
      cache_request <= to_cache;
      regfile_request <= to_regfile;
    end else if (unit_done) begin
      directory_request <= 1'b0;
      cache_request <= 1'b0;
      regfile_request <= 1'b0;
    end
  end

  assign dir_req = directory_request & ~rst;
  assign dir_slot = address[6:2];
  assign dir_pattern = wdata[15:0];

  always_comb begin
    if (is_slot) begin
      dir_op = DIR_READ_SLOT;
    end else if (is_preload_pattern) begin
      dir_op = DIR_PRELOAD_OPEN;
    end else if (is_preload_commit) begin
      dir_op = DIR_PRELOAD_COMMIT;
    end else begin
      dir_op = DIR_CLEAR_REJECTED;
    end
  end

  assign cache_req = cache_request & ~rst;
  assign cache_write = write;
  assign cache_slot = window_slot;
  assign cache_index = address[10:2];
  assign cache_wdata = wdata;

  // STATE[i] is word 0x10 + i and SOURCE[j] is word 0x20 + j, so flipping bit 4 gives the index.
  assign rf_req = regfile_request & ~rst;
  assign rf_write = write;
  assign rf_index = {~address[6], address[5:2]};
  assign rf_wdata = wdata;

  // SEQUENCE

  logic complete;
  logic forwarded;

  assign forwarded = to_directory | to_cache | to_regfile;
  assign complete = ((state == DECODE) & ~forwarded) | ((state == FORWARD) & unit_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (forwarded) begin
            state <= FORWARD;
          end else begin
            state <= IDLE;
          end
        end
        FORWARD: begin
          if (unit_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE

  // While the core is in reset the acknowledge follows the request, and a request that was still
  // open is answered with ERROR. A response sent just before the reset keeps its data.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_toggle <= request_toggle;
    end else if (complete | stale_toggle) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      if (pending) begin
        response_error <= 1'b1;
      end
    end else if (complete) begin
      response_error <= (state == DECODE) ? local_error : (directory_request & dir_error);
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & complete) begin
      if (state == DECODE) begin
        response_rdata <= local_rdata;
      end else if (directory_request) begin
        response_rdata <= dir_rdata;
      end else if (cache_request) begin
        response_rdata <= cache_rdata;
      end else begin
        response_rdata <= rf_rdata;
      end
    end
  end

endmodule
