`timescale 1ps / 1ps

module eie_ahb_tb;

  localparam int HCLK_HALF = 1250;
  localparam int CLK_HALF = 625;
  localparam int RESET_MINIMUM = 16 * 2 * HCLK_HALF;

  localparam logic [12:0] ID = 13'h0000;
  localparam logic [12:0] CONTROL = 13'h0004;
  localparam logic [12:0] STATUS = 13'h0008;
  localparam logic [12:0] COMMAND = 13'h000C;
  localparam logic [12:0] STEP_COUNT = 13'h0010;
  localparam logic [12:0] LAST_SCALE = 13'h0024;
  localparam logic [12:0] PRELOAD_PATTERN = 13'h0030;
  localparam logic [12:0] PRELOAD_COMMIT = 13'h0034;
  localparam logic [12:0] WINDOW_SLOT = 13'h0038;
  localparam logic [12:0] STATE = 13'h0040;
  localparam logic [12:0] SOURCE = 13'h0080;
  localparam logic [12:0] SLOT = 13'h0100;
  localparam logic [12:0] WINDOW = 13'h1000;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LIVE = 3'd1;
  localparam logic [2:0] REFILL = 3'd2;
  localparam logic [2:0] PRELOAD = 3'd3;
  localparam logic [2:0] REJECTED = 3'd4;

  // RESULTS

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL at %0t ps: %s", $time, name);
      end
    end
  endtask

  // CLOCKS

  logic hclk = 1'b0;
  logic clk = 1'b0;
  int   hclk_stretch = 0;
  int   clk_stretch = 0;

  initial begin
    #($urandom_range(0, 2 * HCLK_HALF - 1));
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
      if (hclk_stretch != 0) begin
        #(hclk_stretch);
        hclk_stretch = 0;
      end
    end
  end

  initial begin
    #($urandom_range(0, 2 * CLK_HALF - 1));
    forever begin
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
      if (clk_stretch != 0) begin
        #(clk_stretch);
        clk_stretch = 0;
      end
    end
  end

  // Moves the core clock to a new random phase against hclk.
  task automatic shift_phase();
    clk_stretch = $urandom_range(1, 2 * CLK_HALF - 1);
    #(4 * HCLK_HALF);
  endtask

  // RESETS

  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic hrst;
  logic rst;

  eie_reset_sync hclk_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .scan_mode  (1'b0),
    .rst        (hrst)
  );

  eie_reset_sync core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (1'b0),
    .rst        (rst)
  );

  // DEVICE UNDER TEST

  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        miss_enable;
  logic        refill_pending = 1'b0;
  logic        recompute_busy = 1'b0;
  logic        step_busy = 1'b0;
  logic        miss_valid = 1'b0;
  logic        preload_open;
  logic [4:0]  preload_slot;
  logic [2:0]  last_scale = 3'd0;
  logic        event_step = 1'b0;
  logic        event_stale = 1'b0;
  logic        event_miss_accepted = 1'b0;
  logic        event_fill_discard = 1'b0;
  logic        event_reject = 1'b0;

  logic        dir_req;
  logic [1:0]  dir_op;
  logic [4:0]  dir_slot;
  logic [15:0] dir_pattern;
  logic        dir_ack = 1'b0;
  logic        dir_error = 1'b0;
  logic [31:0] dir_rdata = '0;

  logic        cache_req;
  logic        cache_write;
  logic [4:0]  cache_slot;
  logic [8:0]  cache_index;
  logic [31:0] cache_wdata;
  logic        cache_ack = 1'b0;
  logic [31:0] cache_rdata = '0;

  logic        rf_req;
  logic        rf_write;
  logic [4:0]  rf_index;
  logic [31:0] rf_wdata;
  logic        rf_ack = 1'b0;
  logic [31:0] rf_rdata = '0;

  eie_ahb dut (
    .hclk                (hclk),
    .hrst                (hrst),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hreadyout),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .clk                 (clk),
    .rst                 (rst),
    .miss_enable         (miss_enable),
    .refill_pending      (refill_pending),
    .recompute_busy      (recompute_busy),
    .step_busy           (step_busy),
    .miss_valid          (miss_valid),
    .preload_open        (preload_open),
    .preload_slot        (preload_slot),
    .last_scale          (last_scale),
    .event_step          (event_step),
    .event_stale         (event_stale),
    .event_miss_accepted (event_miss_accepted),
    .event_fill_discard  (event_fill_discard),
    .event_reject        (event_reject),
    .dir_req             (dir_req),
    .dir_op              (dir_op),
    .dir_slot            (dir_slot),
    .dir_pattern         (dir_pattern),
    .dir_ack             (dir_ack),
    .dir_error           (dir_error),
    .dir_rdata           (dir_rdata),
    .cache_req           (cache_req),
    .cache_write         (cache_write),
    .cache_slot          (cache_slot),
    .cache_index         (cache_index),
    .cache_wdata         (cache_wdata),
    .cache_ack           (cache_ack),
    .cache_rdata         (cache_rdata),
    .rf_req              (rf_req),
    .rf_write            (rf_write),
    .rf_index            (rf_index),
    .rf_wdata            (rf_wdata),
    .rf_ack              (rf_ack),
    .rf_rdata            (rf_rdata)
  );

  // AHB MASTER

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [12:0] address;
    logic [31:0] wdata;
  } command_t;

  typedef struct packed {
    logic        dropped;
    logic        error;
    logic [31:0] rdata;
    logic [31:0] waits;
  } result_t;

  command_t    command_queue[$];
  result_t     result_queue[$];
  logic        address_active = 1'b0;
  command_t    address_command;
  logic        data_active = 1'b0;
  logic [31:0] data_waits;
  int          launched = 0;

  task automatic drive_address(input command_t command);
    ahb_hsel <= command.select;
    ahb_htrans <= command.trans;
    ahb_hwrite <= command.write;
    ahb_hsize <= command.size;
    ahb_haddr <= command.address;
  endtask

  task automatic drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  // The master has an asynchronous reset. Everything in flight when hresetn falls is reported as
  // dropped, and a queued transfer is put on the bus as soon as hresetn rises.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      drive_idle();
      if (data_active) begin
        result_queue.push_back('{1'b1, 1'b0, 32'd0, 32'd0});
      end
      if (address_active) begin
        result_queue.push_back('{1'b1, 1'b0, 32'd0, 32'd0});
      end
      data_active = 1'b0;
      address_active = 1'b0;
    end else if (ahb_hreadyout) begin
      if (data_active) begin
        result_queue.push_back('{1'b0, ahb_hresp, ahb_hrdata, data_waits});
      end
      data_active = address_active;
      data_waits = 0;
      if (address_active) begin
        ahb_hwdata <= address_command.wdata;
      end
      if (command_queue.size() != 0) begin
        address_command = command_queue.pop_front();
        address_active = 1'b1;
        launched++;
        drive_address(address_command);
      end else begin
        address_active = 1'b0;
        drive_idle();
      end
    end else if (data_active) begin
      data_waits++;
    end
  end

  always @(posedge hresetn) begin
    if (command_queue.size() != 0) begin
      address_command = command_queue.pop_front();
      address_active = 1'b1;
      launched++;
      ahb_hsel = address_command.select;
      ahb_htrans = address_command.trans;
      ahb_hwrite = address_command.write;
      ahb_hsize = address_command.size;
      ahb_haddr = address_command.address;
    end
  end

  function automatic command_t transfer(input logic write, input logic [12:0] address,
                                        input logic [31:0] wdata, input logic [2:0] size = 3'b010);
    return '{1'b1, 2'b10, write, size, address, wdata};
  endfunction

  task automatic wait_result(output result_t result);
    int cycles = 0;
    while (result_queue.size() == 0) begin
      @(posedge hclk);
      cycles++;
      if (cycles == 4000) begin
        check(1'b0, "AHB access did not complete");
        result = '{1'b1, 1'b1, 32'd0, 32'd0};
        return;
      end
    end
    result = result_queue.pop_front();
  endtask

  task automatic access(input logic write, input logic [12:0] address, input logic [31:0] wdata,
                        output result_t result, input logic [2:0] size = 3'b010);
    command_queue.push_back(transfer(write, address, wdata, size));
    wait_result(result);
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] expected, input string name);
    result_t result;
    access(1'b0, address, 32'd0, result);
    check(!result.dropped && !result.error && result.rdata == expected,
          $sformatf("%s: read 0x%04h gave %0s 0x%08h, expected OKAY 0x%08h", name, address,
                    result.error ? "ERROR" : "OKAY", result.rdata, expected));
  endtask

  task automatic write_expect(input logic [12:0] address, input logic [31:0] wdata, input string name);
    result_t result;
    access(1'b1, address, wdata, result);
    check(!result.dropped && !result.error, $sformatf("%s: write 0x%04h not OKAY", name, address));
  endtask

  task automatic error_expect(input logic write, input logic [12:0] address, input logic [31:0] wdata,
                              input string name, input logic [2:0] size = 3'b010);
    result_t result;
    access(write, address, wdata, result, size);
    check(!result.dropped && result.error,
          $sformatf("%s: %0s 0x%04h size %0d gave OKAY", name, write ? "write" : "read", address, size));
  endtask

  // Every write to the register file or the cache carries a value that is used once, so a unit
  // transfer can be traced to exactly one master transfer.
  logic [23:0] value_serial = 24'd1;
  bit          issued [logic [31:0]];
  bit          seen [logic [31:0]];

  function automatic logic [31:0] unique_value();
    logic [31:0] value;
    value = {8'($urandom()), value_serial};
    value_serial++;
    issued[value] = 1'b1;
    return value;
  endfunction

  // CORE SIDE RESPONDERS

  int          unit_delay_minimum = 0;
  int          unit_delay_maximum = 0;
  int          unit_reads = 0;
  logic [31:0] unit_rdata;
  int          phantom_writes = 0;
  int          duplicate_writes = 0;
  int          protocol_errors = 0;

  function automatic void note_write(input logic [31:0] value);
    if (!issued.exists(value)) begin
      phantom_writes++;
      $display("phantom unit write 0x%08h at %0t ps", value, $time);
    end else if (seen.exists(value)) begin
      duplicate_writes++;
      $display("duplicate unit write 0x%08h at %0t ps", value, $time);
    end
    seen[value] = 1'b1;
  endfunction

  function automatic int pick_delay();
    return $urandom_range(unit_delay_minimum, unit_delay_maximum);
  endfunction

  // Register file. It holds a request while a step is in flight.
  logic [31:0] rf_model [24];
  int          rf_wait = -1;

  always @(posedge clk) begin
    if (rst) begin
      rf_ack <= 1'b0;
      rf_wait = -1;
      for (int i = 0; i < 24; i++) begin
        rf_model[i] = '0;
      end
    end else if (rf_ack) begin
      rf_ack <= 1'b0;
      rf_wait = -1;
      if (!rf_req) begin
        protocol_errors++;
      end
    end else if (rf_req && !step_busy) begin
      if (rf_index > 5'd23) begin
        protocol_errors++;
      end
      if (rf_wait < 0) begin
        rf_wait = pick_delay();
      end
      if (rf_wait == 0) begin
        rf_ack <= 1'b1;
        rf_rdata <= rf_model[rf_index];
        if (rf_write) begin
          rf_model[rf_index] = rf_wdata;
          note_write(rf_wdata);
        end else begin
          unit_reads++;
          unit_rdata = rf_model[rf_index];
        end
      end else begin
        rf_wait--;
      end
    end
  end

  // Cache window. The memory has no reset.
  logic [31:0] cache_model [21 * 384];
  int          cache_wait = -1;

  always @(posedge clk) begin
    if (rst) begin
      cache_ack <= 1'b0;
      cache_wait = -1;
    end else if (cache_ack) begin
      cache_ack <= 1'b0;
      cache_wait = -1;
      if (!cache_req) begin
        protocol_errors++;
      end
    end else if (cache_req) begin
      if (cache_slot > 5'd20 || cache_index > 9'd383) begin
        protocol_errors++;
      end
      if (cache_wait < 0) begin
        cache_wait = pick_delay();
      end
      if (cache_wait == 0) begin
        cache_ack <= 1'b1;
        cache_rdata <= cache_model[cache_slot * 384 + cache_index];
        if (cache_write) begin
          if (!(preload_open && cache_slot == preload_slot)) begin
            protocol_errors++;
          end
          cache_model[cache_slot * 384 + cache_index] = cache_wdata;
          note_write(cache_wdata);
        end else begin
          unit_reads++;
          unit_rdata = cache_model[cache_slot * 384 + cache_index];
        end
      end else begin
        cache_wait--;
      end
    end
  end

  // Directory. Its answer to a preload request follows the rules of the register map, and a
  // victim is the lowest free slot, else the lowest live or rejected one. Like the real units,
  // every model acts on the edge that raises its acknowledge.
  logic [2:0]  slot_state [21];
  logic [15:0] slot_key [21];
  logic        directory_open = 1'b0;
  logic [4:0]  directory_slot = '0;
  int          dir_wait = -1;
  int          victim;

  assign preload_open = directory_open;
  assign preload_slot = directory_slot;

  function automatic int find_victim();
    for (int i = 0; i < 21; i++) begin
      if (slot_state[i] == FREE) begin
        return i;
      end
    end
    for (int i = 0; i < 21; i++) begin
      if (slot_state[i] == LIVE || slot_state[i] == REJECTED) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit pattern_in_refill(input logic [15:0] pattern);
    for (int i = 0; i < 21; i++) begin
      if (slot_state[i] == REFILL && slot_key[i] == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      dir_ack <= 1'b0;
      dir_wait = -1;
      directory_open <= 1'b0;
      for (int i = 0; i < 21; i++) begin
        slot_state[i] = FREE;
        slot_key[i] = '0;
      end
    end else if (dir_ack) begin
      dir_ack <= 1'b0;
      dir_wait = -1;
      if (!dir_req) begin
        protocol_errors++;
      end
    end else if (dir_req) begin
      if (dir_wait < 0) begin
        dir_wait = pick_delay();
      end
      if (dir_wait == 0) begin
        dir_ack <= 1'b1;
        dir_error <= 1'b0;
        dir_rdata <= '0;
        case (dir_op)
          2'd0: begin
            if (dir_slot > 5'd20) begin
              protocol_errors++;
            end else begin
              dir_rdata <= {13'd0, slot_state[dir_slot], slot_key[dir_slot]};
              unit_reads++;
              unit_rdata = {13'd0, slot_state[dir_slot], slot_key[dir_slot]};
            end
          end
          2'd1: begin
            if (directory_open || pattern_in_refill(dir_pattern) || find_victim() < 0) begin
              dir_error <= 1'b1;
            end else begin
              victim = find_victim();
              slot_state[victim] = PRELOAD;
              slot_key[victim] = dir_pattern;
              directory_open <= 1'b1;
              directory_slot <= 5'(victim);
            end
          end
          2'd2: begin
            if (!directory_open) begin
              dir_error <= 1'b1;
            end else begin
              slot_state[directory_slot] = LIVE;
              directory_open <= 1'b0;
            end
          end
          default: begin
            for (int i = 0; i < 21; i++) begin
              if (slot_state[i] == REJECTED) begin
                slot_state[i] = FREE;
              end
            end
          end
        endcase
      end else begin
        dir_wait--;
      end
    end
  end

  // EVENTS

  bit          events_enabled = 1'b0;
  logic [4:0]  event_request = '0;
  int unsigned event_tally [5];

  always @(posedge clk) begin
    logic [4:0] pulses;
    pulses = events_enabled && !rst ? 5'($urandom()) & 5'($urandom()) : 5'd0;
    if (!rst) begin
      pulses |= event_request;
      event_request = '0;
    end
    {event_reject, event_fill_discard, event_miss_accepted, event_stale, event_step} <= pulses;
    if (rst) begin
      for (int i = 0; i < 5; i++) begin
        event_tally[i] = 0;
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        event_tally[i] += 32'(pulses[i]);
      end
    end
  end

  // MONITORS

  int   reset_request_violations = 0;
  int   reset_ready_violations = 0;
  int   error_shape_violations = 0;
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;
  logic previous_hrst = 1'b1;
  logic [1:0] reset_transfer = 2'b00;
  time  core_reset_activity = 0;

  always @(posedge clk) begin
    if (rst && (dir_req || cache_req || rf_req)) begin
      reset_request_violations++;
    end
    if (rst || !rst_n) begin
      core_reset_activity = $time;
    end
  end

  always @(posedge hclk) begin
    if (hrst && (ahb_hresp || (!ahb_hreadyout && reset_transfer == 2'b00))) begin
      reset_ready_violations++;
    end
    if (!hrst && !previous_hrst) begin
      if (previous_hresp && !previous_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        error_shape_violations++;
      end
      if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        error_shape_violations++;
      end
    end
    reset_transfer = {reset_transfer[0], hrst & ahb_hsel & ahb_htrans[1]};
    previous_hresp = ahb_hresp;
    previous_hreadyout = ahb_hreadyout;
    previous_hrst = hrst;
  end

  // Crossing cases that only resets produce
  int stale_toggles = 0;
  int forced_toggles = 0;
  int reset_answers = 0;

  always @(posedge clk) begin
    if (dut.registers.stale_toggle && !rst) begin
      stale_toggles++;
    end
    if (rst && dut.registers.pending) begin
      reset_answers++;
    end
  end

  always @(posedge hclk) begin
    if (hrst && dut.core_rst_hclk && dut.request_toggle) begin
      forced_toggles++;
    end
  end

  // RESET SEQUENCES

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic pulse_core_reset(input int length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(input int length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  // Waits until both sides are out of reset and the AHB side has seen the core leave it.
  task automatic settle();
    wait (rst_n && hresetn);
    wait_hclk(8);
  endtask

  // Opens a preload and points the window at it, returning the slot.
  task automatic open_window(output int slot);
    result_t result;
    access(1'b1, PRELOAD_PATTERN, 32'($urandom_range(0, 65535)), result);
    check(!result.error, "preload open for window");
    slot = int'(directory_slot);
    write_expect(WINDOW_SLOT, 32'(slot), "window slot for preload");
  endtask

  // REGISTER MAP

  function automatic logic [12:0] register_address(input int index);
    return index < 16 ? STATE + 13'(4 * index) : SOURCE + 13'(4 * (index - 16));
  endfunction

  task automatic test_registers();
    result_t     result;
    logic [31:0] value;
    logic [31:0] states [24];
    int          slot;
    int          other;
    int          index;
    logic [4:0]  status;
    logic [12:0] bad_offsets [10];

    read_expect(ID, 32'h4549_4501, "ID");
    error_expect(1'b1, ID, 32'd0, "ID is read only");

    read_expect(CONTROL, 32'd1, "CONTROL reset value");
    check(miss_enable == 1'b1, "miss_enable after reset");
    write_expect(CONTROL, 32'hFFFF_FFFE, "CONTROL clear");
    read_expect(CONTROL, 32'd0, "CONTROL keeps bit 0 only");
    check(miss_enable == 1'b0, "miss_enable cleared");
    write_expect(CONTROL, 32'd1, "CONTROL set");
    check(miss_enable == 1'b1, "miss_enable set");

    for (int i = 0; i < 4; i++) begin
      status = 5'($urandom());
      {refill_pending, recompute_busy, step_busy, miss_valid} = {status[0], status[1], 1'b0, status[3]};
      read_expect(STATUS, {27'd0, preload_open, miss_valid, step_busy, recompute_busy, refill_pending}, "STATUS");
    end
    error_expect(1'b1, STATUS, 32'd0, "STATUS is read only");

    // Counters
    events_enabled = 1'b1;
    wait_hclk($urandom_range(50, 200));
    events_enabled = 1'b0;
    wait_hclk(4);
    for (int i = 0; i < 5; i++) begin
      read_expect(STEP_COUNT + 13'(4 * i), event_tally[i], $sformatf("counter %0d", i));
      error_expect(1'b1, STEP_COUNT + 13'(4 * i), 32'd0, "counter is read only");
    end
    read_expect(COMMAND, 32'd0, "COMMAND reads zero");
    write_expect(COMMAND, 32'd2, "CLEAR_COUNTERS");
    for (int i = 0; i < 5; i++) begin
      event_tally[i] = 0;
      read_expect(STEP_COUNT + 13'(4 * i), 32'd0, $sformatf("counter %0d cleared", i));
    end
    dut.registers.reject_count = 32'hFFFF_FFFF;
    event_request = 5'b10000;
    wait_hclk(4);
    read_expect(STEP_COUNT + 13'd16, 32'd0, "counter wraps");
    write_expect(COMMAND, 32'd2, "CLEAR_COUNTERS after wrap");
    event_tally[4] = 0;

    for (int i = 0; i < 8; i++) begin
      last_scale = 3'(i);
      read_expect(LAST_SCALE, 32'(i), "LAST_SCALE");
    end
    error_expect(1'b1, LAST_SCALE, 32'd7, "LAST_SCALE is read only");

    // Register file
    for (int i = 0; i < 24; i++) begin
      states[i] = unique_value();
      write_expect(register_address(i), states[i], "STATE or SOURCE write");
    end
    for (int i = 0; i < 24; i++) begin
      read_expect(register_address(i), states[i], "STATE or SOURCE read");
      check(rf_model[i] == states[i], "register file index mapping");
    end

    // A state access waits while a step is in flight.
    step_busy = 1'b1;
    command_queue.push_back(transfer(1'b0, STATE + 13'd12, 32'd0));
    wait_hclk(60);
    check(result_queue.size() == 0, "state read waits for the step");
    step_busy = 1'b0;
    wait_result(result);
    check(!result.error && result.rdata == states[3], "state read after the step");

    // Directory slots
    for (int i = 0; i < 21; i++) begin
      slot_state[i] = 3'($urandom_range(0, 4));
      slot_key[i] = 16'($urandom());
    end
    for (int i = 0; i < 21; i++) begin
      if (slot_state[i] == PRELOAD) begin
        slot_state[i] = LIVE;
      end
    end
    for (int i = 0; i < 21; i++) begin
      read_expect(SLOT + 13'(4 * i), {13'd0, slot_state[i], slot_key[i]}, $sformatf("SLOT %0d", i));
    end
    error_expect(1'b1, SLOT, 32'd0, "SLOT is read only");
    read_expect(PRELOAD_PATTERN, 32'd0, "PRELOAD_PATTERN reads zero");
    read_expect(PRELOAD_COMMIT, 32'd0, "PRELOAD_COMMIT reads zero");
    write_expect(COMMAND, 32'd1, "CLEAR_REJECTED");
    for (int i = 0; i < 21; i++) begin
      check(slot_state[i] != REJECTED, "CLEAR_REJECTED reached the directory");
    end

    // Preload through the window
    for (int i = 0; i < 21; i++) begin
      if (slot_state[i] == FREE) begin
        slot_state[i] = LIVE;
      end
    end
    slot_state[7] = REFILL;
    slot_key[7] = 16'h1234;
    error_expect(1'b1, PRELOAD_PATTERN, 32'h0000_1234, "preload of a pattern in refill");
    error_expect(1'b1, PRELOAD_COMMIT, 32'd0, "commit without an open preload");
    open_window(slot);
    read_expect(STATUS, {27'd0, 1'b1, miss_valid, step_busy, recompute_busy, refill_pending}, "STATUS preload open");
    error_expect(1'b1, PRELOAD_PATTERN, 32'h0000_4321, "second preload");
    for (int i = 0; i < 6; i++) begin
      index = (i < 2) ? 383 * i : $urandom_range(0, 383);
      value = unique_value();
      write_expect(WINDOW + 13'(4 * index), value, "window write");
      read_expect(WINDOW + 13'(4 * index), value, "window read back");
      check(cache_model[slot * 384 + index] == value, "window index mapping");
    end
    other = (slot + 1) % 21;
    write_expect(WINDOW_SLOT, 32'(other), "window slot move");
    read_expect(WINDOW_SLOT, 32'(other), "WINDOW_SLOT");
    value = unique_value();
    error_expect(1'b1, WINDOW + 13'd8, value, "window write to a slot not in preload");
    check(!seen.exists(value), "refused window write has no effect");
    read_expect(WINDOW + 13'd8, cache_model[other * 384 + 2], "window read of any slot");
    error_expect(1'b1, WINDOW_SLOT, 32'd21, "WINDOW_SLOT above 20");
    error_expect(1'b1, WINDOW_SLOT, 32'h0001_0003, "WINDOW_SLOT upper bits");
    read_expect(WINDOW_SLOT, 32'(other), "WINDOW_SLOT unchanged by refused write");
    write_expect(WINDOW_SLOT, 32'd20, "WINDOW_SLOT 20");
    write_expect(PRELOAD_COMMIT, 32'd0, "preload commit");
    check(slot_state[slot] == LIVE && !preload_open, "commit reached the directory");
    error_expect(1'b1, PRELOAD_COMMIT, 32'd0, "second commit");
    write_expect(WINDOW_SLOT, 32'd0, "WINDOW_SLOT 0");

    // Offsets that hold no register
    bad_offsets = '{13'h0028, 13'h002C, 13'h003C, 13'h00A0, 13'h00FC, 13'h0154, 13'h0FFC, 13'h1600,
                    13'h1FFC, 13'h0200};
    foreach (bad_offsets[i]) begin
      error_expect(1'b0, bad_offsets[i], 32'd0, "unmapped read");
      error_expect(1'b1, bad_offsets[i], 32'd0, "unmapped write");
    end

    // Sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        error_expect(1'b1, CONTROL, 32'd0, "CONTROL write of a wrong size", 3'(size));
        error_expect(1'b0, CONTROL, 32'd0, "CONTROL read of a wrong size", 3'(size));
        error_expect(1'b0, ID, 32'd0, "ID read of a wrong size", 3'(size));
      end
    end
    read_expect(CONTROL, 32'd1, "CONTROL unchanged by refused writes");
    error_expect(1'b0, CONTROL + 13'd1, 32'd0, "unaligned word");
    error_expect(1'b1, STATE + 13'd2, 32'd0, "unaligned word");

    // Transfers that are not for us complete at once
    command_queue.push_back('{1'b1, 2'b00, 1'b1, 3'b010, CONTROL, 32'd0});
    command_queue.push_back('{1'b1, 2'b01, 1'b1, 3'b010, CONTROL, 32'd0});
    command_queue.push_back('{1'b0, 2'b10, 1'b1, 3'b010, CONTROL, 32'd0});
    for (int i = 0; i < 3; i++) begin
      wait_result(result);
      check(!result.error && result.waits == 0, "IDLE, BUSY or unselected transfer");
    end
    read_expect(CONTROL, 32'd1, "CONTROL unchanged by idle transfers");
  endtask

  // WAIT STATES

  int wait_minimum [3] = '{1000, 1000, 1000};
  int wait_maximum [3] = '{0, 0, 0};

  task automatic note_waits(input int kind, input result_t result);
    if (result.waits < wait_minimum[kind]) begin
      wait_minimum[kind] = result.waits;
    end
    if (result.waits > wait_maximum[kind]) begin
      wait_maximum[kind] = result.waits;
    end
  endtask

  task automatic test_wait_states();
    result_t result;
    unit_delay_maximum = 0;
    for (int i = 0; i < 200; i++) begin
      shift_phase();
      wait_hclk($urandom_range(0, 3));
      access(1'b0, ID, 32'd0, result);
      note_waits(0, result);
      access(1'b0, CONTROL, 32'd0, result);
      check(!result.error && result.rdata == 32'd1, "CONTROL read for wait states");
      note_waits(1, result);
      access(1'b0, STATE + 13'(4 * (i % 16)), 32'd0, result);
      check(!result.error && result.rdata == rf_model[i % 16], "STATE read for wait states");
      note_waits(2, result);
    end
    $display("wait states: ID %0d..%0d, core register %0d..%0d, register file with no unit delay %0d..%0d",
             wait_minimum[0], wait_maximum[0], wait_minimum[1], wait_maximum[1],
             wait_minimum[2], wait_maximum[2]);
  endtask

  // BACK-TO-BACK TRANSFERS

  task automatic test_pipelined();
    result_t     result;
    logic [31:0] model [24];
    logic [31:0] expected [$];
    logic        expect_error [$];
    int          index;
    logic [31:0] value;
    for (int i = 0; i < 24; i++) begin
      model[i] = rf_model[i];
    end
    unit_delay_maximum = 3;
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 12; i++) begin
        index = $urandom_range(0, 23);
        case ($urandom_range(0, 3))
          0: begin
            value = unique_value();
            model[index] = value;
            command_queue.push_back(transfer(1'b1, register_address(index), value));
            expected.push_back(32'd0);
            expect_error.push_back(1'b0);
          end
          1: begin
            command_queue.push_back(transfer(1'b0, register_address(index), 32'd0));
            expected.push_back(model[index]);
            expect_error.push_back(1'b0);
          end
          2: begin
            command_queue.push_back(transfer(1'b0, ID, 32'd0));
            expected.push_back(32'h4549_4501);
            expect_error.push_back(1'b0);
          end
          default: begin
            command_queue.push_back(transfer(1'b0, 13'h0028, 32'd0));
            expected.push_back(32'd0);
            expect_error.push_back(1'b1);
          end
        endcase
      end
      for (int i = 0; i < 12; i++) begin
        wait_result(result);
        value = expected.pop_front();
        if (expect_error.pop_front()) begin
          check(result.error, "back-to-back unmapped access");
        end else begin
          check(!result.error && (value == 32'd0 || result.rdata == value), "back-to-back access");
        end
      end
    end
    unit_delay_maximum = 0;
  endtask

  // FIRST ACCESS AFTER A RESET

  task automatic check_first_access(input int kind, input result_t result, input logic [31:0] value,
                                    input int index, input bit core_may_be_in_reset, input string name);
    case (kind)
      0: check(!result.dropped && !result.error && result.rdata == 32'h4549_4501, {name, ": ID"});
      1: begin
        check(!result.dropped && (core_may_be_in_reset || !result.error), {name, ": CONTROL write"});
        if (!result.error) begin
          read_expect(CONTROL, value, {name, ": CONTROL write took effect"});
        end
        write_expect(CONTROL, 32'd1, {name, ": CONTROL restore"});
      end
      2: begin
        check(!result.dropped && (core_may_be_in_reset || !result.error), {name, ": STATE write"});
        check(result.error ? (core_may_be_in_reset || !seen.exists(value)) : seen.exists(value),
              {name, ": STATE write effect matches its response"});
        if (!result.error) begin
          read_expect(register_address(index), value, {name, ": STATE write took effect"});
        end
      end
      3: begin
        check(!result.dropped && (core_may_be_in_reset || !result.error), {name, ": STATE read"});
        check(result.error || result.rdata == rf_model[index], {name, ": STATE read value"});
      end
      default: check(!result.dropped && result.error, {name, ": unmapped read"});
    endcase
  endtask

  function automatic command_t first_command(input int kind, input logic [31:0] value, input int index);
    case (kind)
      0: return transfer(1'b0, ID, 32'd0);
      1: return transfer(1'b1, CONTROL, value);
      2: return transfer(1'b1, register_address(index), value);
      3: return transfer(1'b0, register_address(index), 32'd0);
      default: return transfer(1'b0, 13'h0A00, 32'd0);
    endcase
  endfunction

  task automatic test_first_access_after_ahb_reset();
    result_t     result;
    logic [31:0] value;
    int          kind;
    int          index;
    int          held = 0;
    for (int trial = 0; trial < 200; trial++) begin
      shift_phase();
      kind = trial % 5;
      index = $urandom_range(0, 23);
      value = kind == 1 ? 32'(trial & 1) : unique_value();
      #($urandom_range(0, 2 * HCLK_HALF - 1));
      hresetn = 1'b0;
      #(RESET_MINIMUM + $urandom_range(0, 2 * HCLK_HALF - 1));
      command_queue.push_back(first_command(kind, value, index));
      hresetn = 1'b1;
      wait_result(result);
      if (result.waits != 0) begin
        held++;
      end
      check_first_access(kind, result, value, index, 1'b0, "first access after hresetn");
    end
    check(held == 200, $sformatf("first access held in its data phase in %0d of 200 trials", held));
  endtask

  task automatic test_first_access_after_core_reset();
    result_t     result;
    logic [31:0] value;
    int          kind;
    int          index;
    int          errors = 0;
    for (int trial = 0; trial < 200; trial++) begin
      shift_phase();
      kind = 1 + trial % 3;
      index = $urandom_range(0, 23);
      value = kind == 1 ? 32'd0 : unique_value();
      #($urandom_range(0, 2 * HCLK_HALF - 1));
      rst_n = 1'b0;
      #(RESET_MINIMUM + $urandom_range(0, 2 * HCLK_HALF - 1));
      rst_n = 1'b1;
      command_queue.push_back(first_command(kind, value, index));
      wait_result(result);
      if (result.error) begin
        errors++;
      end
      check_first_access(kind, result, value, index, 1'b1, "first access after rst_n");
      settle();
    end
    $display("first access after rst_n: %0d of 200 ended with ERROR", errors);
  endtask

  task automatic test_first_access_after_both_resets();
    result_t     result;
    logic [31:0] value;
    int          kind;
    int          index;
    for (int trial = 0; trial < 100; trial++) begin
      shift_phase();
      kind = trial % 5;
      index = $urandom_range(0, 23);
      value = kind == 1 ? 32'd0 : unique_value();
      fork
        begin
          #($urandom_range(0, 2000));
          pulse_core_reset(RESET_MINIMUM + $urandom_range(0, 2 * HCLK_HALF));
        end
        begin
          #($urandom_range(0, 2000));
          hresetn = 1'b0;
          #(RESET_MINIMUM + $urandom_range(0, 2 * HCLK_HALF));
          command_queue.push_back(first_command(kind, value, index));
          hresetn = 1'b1;
        end
      join
      wait_result(result);
      check_first_access(kind, result, value, index, 1'b1, "first access after both resets");
      settle();
    end
  endtask

  // CORE RESET DURING A HANDSHAKE

  // Starts one transfer and asserts rst_n for the minimum time at the given delay after the
  // address phase is accepted.
  task automatic transfer_with_core_reset(input command_t command, input int delay, output result_t result);
    command_queue.push_back(command);
    wait (data_active);
    fork
      begin
        #(delay);
        pulse_core_reset(RESET_MINIMUM);
      end
      wait_result(result);
    join
    settle();
  endtask

  task automatic test_core_reset_during_read();
    result_t     result;
    logic [31:0] value;
    int          delay;
    int          outcome [2] = '{0, 0};
    int          slot;
    for (int target = 0; target < 4; target++) begin
      for (int step = 0; step < 26; step++) begin
        shift_phase();
        delay = step * 2 * CLK_HALF + $urandom_range(0, 2 * CLK_HALF - 1);
        case (target)
          0: begin
            value = unique_value();
            write_expect(STATE + 13'd12, value, "state before reset");
            transfer_with_core_reset(transfer(1'b0, STATE + 13'd12, 32'd0), delay, result);
          end
          1: begin
            value = 32'd0;
            write_expect(CONTROL, value, "CONTROL before reset");
            transfer_with_core_reset(transfer(1'b0, CONTROL, 32'd0), delay, result);
          end
          2: begin
            slot_key[5] = 16'($urandom());
            slot_state[5] = REJECTED;
            value = {13'd0, REJECTED, slot_key[5]};
            transfer_with_core_reset(transfer(1'b0, SLOT + 13'd20, 32'd0), delay, result);
          end
          default: begin
            open_window(slot);
            value = unique_value();
            write_expect(WINDOW + 13'd40, value, "window before reset");
            transfer_with_core_reset(transfer(1'b0, WINDOW + 13'd40, 32'd0), delay, result);
          end
        endcase
        outcome[result.error]++;
        check(!result.dropped && (result.error || result.rdata == value),
              $sformatf("read of target %0d with core reset at %0d ps gave %0s 0x%08h, expected 0x%08h",
                        target, delay, result.error ? "ERROR" : "OKAY", result.rdata, value));
      end
    end
    $display("core reset during a read: %0d OKAY with the value, %0d ERROR", outcome[0], outcome[1]);
    check(outcome[0] > 0 && outcome[1] > 0, "core reset sweep reached both outcomes for reads");
  endtask

  task automatic test_core_reset_during_write();
    result_t     result;
    logic [31:0] previous;
    logic [31:0] value;
    int          delay;
    int          slot;
    int          outcome [2] = '{0, 0};
    int          written_with_error = 0;
    for (int target = 0; target < 3; target++) begin
      for (int step = 0; step < 26; step++) begin
        shift_phase();
        delay = step * 2 * CLK_HALF + $urandom_range(0, 2 * CLK_HALF - 1);
        value = unique_value();
        case (target)
          0: begin
            open_window(slot);
            previous = unique_value();
            write_expect(WINDOW + 13'd64, previous, "window before reset");
            transfer_with_core_reset(transfer(1'b1, WINDOW + 13'd64, value), delay, result);
            write_expect(WINDOW_SLOT, 32'(slot), "window slot after reset");
            check(result.error || seen.exists(value), "window write OKAY across a core reset took effect");
            read_expect(WINDOW + 13'd64, seen.exists(value) ? value : previous, "window write across a core reset");
          end
          1: begin
            transfer_with_core_reset(transfer(1'b1, SOURCE + 13'd8, value), delay, result);
          end
          default: begin
            write_expect(PRELOAD_PATTERN, 32'($urandom_range(0, 65535)), "preload before reset");
            transfer_with_core_reset(transfer(1'b1, PRELOAD_COMMIT, 32'd0), delay, result);
          end
        endcase
        outcome[result.error]++;
        if (result.error && seen.exists(value)) begin
          written_with_error++;
        end
        check(!result.dropped, "write across a core reset completed");
        if (target < 2) begin
          check(result.error || seen.exists(value), "write OKAY across a core reset took effect");
        end
        read_expect(CONTROL, 32'd1, "CONTROL reset by the core reset");
        read_expect(WINDOW_SLOT, target == 0 ? 32'(slot) : 32'd0, "WINDOW_SLOT after the core reset");
      end
    end
    $display("core reset during a write: %0d OKAY, %0d ERROR of which %0d had been written",
             outcome[0], outcome[1], written_with_error);
    check(outcome[0] > 0 && outcome[1] > 0, "core reset sweep reached both outcomes for writes");
  endtask

  // AHB RESET DURING AN ACCESS

  task automatic test_ahb_reset_during_access();
    result_t     result;
    logic [31:0] previous;
    logic [31:0] value;
    int          index;
    int          outcome [3] = '{0, 0, 0};
    for (int trial = 0; trial < 120; trial++) begin
      shift_phase();
      unit_delay_maximum = $urandom_range(0, 100);
      unit_delay_minimum = trial % 4 < 2 ? unit_delay_maximum : 0;
      index = $urandom_range(0, 23);
      if (dut.request_toggle == 1'(trial / 2)) begin
        read_expect(CONTROL, 32'd1, "CONTROL read to set the toggle");
      end
      previous = rf_model[index];
      value = unique_value();
      command_queue.push_back(transfer(trial % 2 == 0, register_address(index), value));
      wait (data_active);
      fork
        begin
          #($urandom_range(0, 30 * HCLK_HALF));
          hresetn = 1'b0;
          #(RESET_MINIMUM + $urandom_range(0, 2 * HCLK_HALF - 1));
          command_queue.push_back(transfer(1'b0, register_address(index), 32'd0));
          hresetn = 1'b1;
        end
        wait_result(result);
      join
      if (!result.dropped) begin
        outcome[0]++;
      end
      wait_result(result);
      if (trial % 2 == 0) begin
        if (seen.exists(value)) begin
          outcome[1]++;
        end else begin
          outcome[2]++;
        end
        check(!result.error && result.rdata == (seen.exists(value) ? value : previous),
              "first read after an AHB reset sees the interrupted write at most once");
      end else begin
        check(!result.error && result.rdata == previous, "first read after an AHB reset");
      end
    end
    unit_delay_minimum = 0;
    unit_delay_maximum = 0;
    $display("AHB reset during an access: %0d completed before the reset, interrupted writes %0d done and %0d not",
             outcome[0], outcome[1], outcome[2]);
  endtask

  // AHB RESET AS THE CORE LEAVES RESET

  // The AHB side still sees the core in reset for a few cycles after it has left, so an AHB reset
  // that starts then clears a request toggle the core is watching.
  task automatic test_ahb_reset_as_core_leaves_reset();
    result_t     result;
    logic [31:0] value;
    logic [31:0] late;
    int          index;
    int          offset;
    for (int trial = 0; trial < 200; trial++) begin
      shift_phase();
      index = $urandom_range(0, 23);
      if (dut.request_toggle == 1'(trial % 2 == 0)) begin
        read_expect(CONTROL, 32'd1, "CONTROL read to set the toggle");
      end
      value = unique_value();
      write_expect(register_address(index), value, "write before the resets");
      offset = $urandom_range(0, 10000);
      late = unique_value();
      unit_delay_maximum = $urandom_range(40, 100);
      unit_delay_minimum = unit_delay_maximum;
      fork
        begin
          pulse_core_reset(RESET_MINIMUM);
          if (trial % 2 == 1) begin
            command_queue.push_back(transfer(1'b1, register_address(index), late));
          end
        end
        begin
          #(RESET_MINIMUM + offset - 4000);
          hresetn = 1'b0;
          #(RESET_MINIMUM);
          command_queue.push_back(transfer(1'b0, register_address(index), 32'd0));
          hresetn = 1'b1;
        end
      join
      if (trial % 2 == 1) begin
        wait_result(result);
        check(result.dropped || result.error || seen.exists(late), "write at the core reset release");
      end
      wait_result(result);
      check(!result.error && result.rdata == (seen.exists(late) ? late : 32'd0),
            "first read after the AHB reset at the core reset release");
      settle();
      wait_hclk(60);
      unit_delay_minimum = 0;
      unit_delay_maximum = 0;
      read_expect(register_address(index), seen.exists(late) ? late : 32'd0,
                  "no replay after an AHB reset at the core reset release");
    end
  endtask

  // RESETS AT THE MINIMUM LENGTH FROM A RANDOM STATE

  bit          traffic_stop;
  logic [31:0] control_known = 32'd1;
  logic [31:0] control_attempt = 32'd1;
  time         ahb_reset_activity = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (hrst || !hresetn) begin
      ahb_reset_activity = $time;
    end
  end

  task automatic traffic();
    result_t     result;
    int          choice;
    int          index;
    int          reads_before;
    logic [31:0] value;
    time         started;
    bit          error_allowed;
    while (!traffic_stop) begin
      wait_hclk($urandom_range(0, 3));
      if (traffic_stop) begin
        break;
      end
      choice = $urandom_range(0, 9);
      index = $urandom_range(0, 23);
      value = unique_value();
      started = $time;
      reads_before = unit_reads;
      case (choice)
        0: access(1'b1, register_address(index), value, result);
        1: access(1'b0, register_address(index), 32'd0, result);
        2: access(1'b1, WINDOW + 13'(4 * index), value, result);
        3: access(1'b0, WINDOW + 13'(4 * index), 32'd0, result);
        4: begin
          value = {31'd0, value[0]};
          control_attempt = value;
          access(1'b1, CONTROL, value, result);
        end
        5: access(1'b0, CONTROL, 32'd0, result);
        6: access(1'b0, SLOT + 13'(4 * (index % 21)), 32'd0, result);
        7: access(1'b0, STEP_COUNT + 13'(4 * (index % 5)), 32'd0, result);
        8: access(1'b0, ID, 32'd0, result);
        default: access(1'(index), 13'h0A00, value, result);
      endcase
      if (result.dropped) begin
        check(ahb_reset_activity >= started, "access dropped without an AHB reset");
        continue;
      end
      error_allowed = core_reset_activity + 10000 >= started;
      case (choice)
        0, 2: begin
          check(result.error ? (error_allowed || !seen.exists(value)) : seen.exists(value),
                "traffic write effect matches its response");
          check(!result.error || error_allowed || choice == 2, "traffic write refused without a core reset");
        end
        1, 3, 6: begin
          check(result.error ? error_allowed : (unit_reads > reads_before && result.rdata == unit_rdata),
                "traffic read returns the unit's data");
        end
        4: begin
          check(!result.error || error_allowed, "traffic CONTROL write refused without a core reset");
          if (!result.error) begin
            control_known = value;
          end
        end
        5, 7: check(!result.error || error_allowed, "traffic register read refused without a core reset");
        8: check(!result.error && result.rdata == 32'h4549_4501, "traffic ID read");
        default: check(result.error, "traffic unmapped access");
      endcase
    end
  endtask

  task automatic test_resets_from_random_state();
    result_t     result;
    int          mode;
    int          slot;
    logic [31:0] value;
    int          skew;
    for (int trial = 0; trial < 90; trial++) begin
      mode = trial % 3;
      shift_phase();
      open_window(slot);
      unit_delay_maximum = $urandom_range(0, 20);
      events_enabled = 1'b1;
      traffic_stop = 1'b0;
      fork
        traffic();
        begin
          #($urandom_range(20000, 200000));
          traffic_stop = 1'b1;
          events_enabled = 1'b0;
          skew = $urandom_range(0, 16 * HCLK_HALF);
          case (mode)
            0: pulse_core_reset(RESET_MINIMUM);
            1: pulse_ahb_reset(RESET_MINIMUM);
            default: begin
              fork
                begin
                  if (trial % 2 == 0) #(skew);
                  pulse_core_reset(RESET_MINIMUM);
                end
                begin
                  if (trial % 2 == 1) #(skew);
                  pulse_ahb_reset(RESET_MINIMUM);
                end
              join
            end
          endcase
        end
        begin
          while (!traffic_stop) begin
            @(posedge clk);
            step_busy = ($urandom_range(0, 15) == 0) ? ~step_busy : step_busy;
          end
          step_busy = 1'b0;
        end
      join
      settle();
      unit_delay_maximum = 0;
      wait_hclk(100);
      if (mode != 1) begin
        control_known = 32'd1;
        control_attempt = 32'd1;
      end
      for (int i = 0; i < 5; i++) begin
        read_expect(STEP_COUNT + 13'(4 * i), event_tally[i], $sformatf("counter %0d after reset mode %0d", i, mode));
      end
      access(1'b0, CONTROL, 32'd0, result);
      check(!result.error && (result.rdata == control_known || result.rdata == control_attempt),
            $sformatf("CONTROL after reset mode %0d", mode));
      read_expect(WINDOW_SLOT, mode == 1 ? 32'(slot) : 32'd0, $sformatf("WINDOW_SLOT after reset mode %0d", mode));
      read_expect(ID, 32'h4549_4501, "ID after reset");
      value = unique_value();
      write_expect(STATE + 13'd4, value, "state write after reset");
      read_expect(STATE + 13'd4, value, "state read after reset");
      write_expect(CONTROL, 32'd1, "CONTROL restore after reset");
      control_known = 32'd1;
      control_attempt = 32'd1;
      if (mode == 1) begin
        write_expect(PRELOAD_COMMIT, 32'd0, "close the preload");
      end
    end
  endtask

  // SEQUENCE

  initial begin
    #(RESET_MINIMUM + $urandom_range(0, 2 * HCLK_HALF));
    fork
      #($urandom_range(0, 2 * HCLK_HALF)) rst_n = 1'b1;
      #($urandom_range(0, 2 * HCLK_HALF)) hresetn = 1'b1;
    join
    settle();

    test_registers();
    test_wait_states();
    test_pipelined();
    test_first_access_after_ahb_reset();
    test_first_access_after_core_reset();
    test_first_access_after_both_resets();
    test_core_reset_during_read();
    test_core_reset_during_write();
    test_ahb_reset_during_access();
    test_ahb_reset_as_core_leaves_reset();
    test_resets_from_random_state();

    check(reset_request_violations == 0,
          $sformatf("no unit request while the core is in reset (%0d violations)", reset_request_violations));
    check(reset_ready_violations == 0,
          $sformatf("hreadyout high and hresp low in AHB reset (%0d violations)", reset_ready_violations));
    check(error_shape_violations == 0,
          $sformatf("two-cycle ERROR responses (%0d violations)", error_shape_violations));
    check(phantom_writes == 0 && duplicate_writes == 0,
          $sformatf("unit writes traced to one transfer each (%0d phantom, %0d duplicate)",
                    phantom_writes, duplicate_writes));
    check(protocol_errors == 0, $sformatf("unit request protocol (%0d errors)", protocol_errors));

    $display("requests answered in core reset %0d, toggles cleared in both resets %0d, stale toggles dropped %0d",
             reset_answers, forced_toggles, stale_toggles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
