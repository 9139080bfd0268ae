// Unit testbench of the register block, the core-side registers and the sensor readout
module reg_block_tb;

  localparam int RECALL_DEPTH = 16;
  localparam int ERRORS = 7;
  localparam int CONVERT_CYCLES = 24;
  localparam int CONFIG_WINDOW = 40;
  localparam int SNAPSHOT_LIMIT = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 8;

  // clk_reg is not a multiple of clk, so the phase between them drifts
  localparam realtime CLK_REG_HALF = 5.013ns;
  localparam realtime CLK_REG_PERIOD = 2 * CLK_REG_HALF;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS = 16'h0004;
  localparam logic [15:0] ADDR_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_ERR_FIRST = 16'h0010;
  localparam logic [15:0] ADDR_SENSOR_SEL = 16'h0040;
  localparam logic [15:0] ADDR_SENSOR_CODE = 16'h0044;

  localparam logic [31:0] ID_RESET = 32'h4143_4B01;
  localparam logic [31:0] PARAMS_RESET = 32'h0408_1010;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        core_reset_n;
  logic        reg_reset_n;

  logic        cfg_req;
  logic [2:0]  cfg_data;
  logic        cfg_ack;
  logic        cfg_valid;
  logic [1:0]  slice_id;
  logic        parity_inject;
  logic        snap_req;
  logic [3:0]  snap_index;
  logic        snap_ack;
  logic [15:0] snap_data;

  logic        core_ready = 1'b0;
  logic        init_busy = 1'b0;
  logic [2:0]  err_inc [ERRORS];

  logic [3:0]  sensor_sel;
  logic [11:0] sensor_code;
  logic        sensor_valid;

  // The core clock is 1 GHz unless +clk_ns=N gives another period, which
  // tries the crossings at other ratios. The latency limits then grow with it.
  realtime clk_half = 0.5ns;
  int      config_window = CONFIG_WINDOW;
  int      snapshot_limit = SNAPSHOT_LIMIT;

  initial begin
    real clk_ns;

    if ($value$plusargs("clk_ns=%f", clk_ns)) begin
      clk_half = clk_ns * 0.5ns;
      if (clk_ns > 1.0) begin
        config_window = CONFIG_WINDOW * int'($ceil(clk_ns));
        snapshot_limit = SNAPSHOT_LIMIT * int'($ceil(clk_ns));
      end
    end
  end

  always #(clk_half) clk = ~clk;
  always #(CLK_REG_HALF) clk_reg = ~clk_reg;

  // Design under test
  reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .reset_in_n (rst_reg_n),
    .test_mode  (test_mode),
    .reset_n    (reg_reset_n)
  );

  reg_block #(
    .RECALL_DEPTH (RECALL_DEPTH)
  ) dut (
    .clk_reg      (clk_reg),
    .reset_reg_n  (reg_reset_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .snap_req     (snap_req),
    .snap_index   (snap_index),
    .snap_ack     (snap_ack),
    .snap_data    (snap_data),
    .sensor_sel   (sensor_sel),
    .sensor_code  (sensor_code),
    .sensor_valid (sensor_valid)
  );

  core_regs u_core_regs (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .cfg_req           (cfg_req),
    .cfg_data          (cfg_data),
    .cfg_ack           (cfg_ack),
    .cfg_valid         (cfg_valid),
    .slice_id          (slice_id),
    .parity_inject     (parity_inject),
    .snap_req          (snap_req),
    .snap_index        (snap_index),
    .snap_ack          (snap_ack),
    .snap_data         (snap_data),
    .core_ready        (core_ready),
    .init_busy         (init_busy),
    .err_parity_inc    (err_inc[0]),
    .err_rsp_stray_inc (err_inc[1]),
    .err_rsp_early_inc (err_inc[2]),
    .err_rsp_dup_inc   (err_inc[3]),
    .err_rsp_state_inc (err_inc[4]),
    .err_credit_inc    (err_inc[5]),
    .err_opcode_inc    (err_inc[6])
  );

  thermal_sensor u_sensor (
    .clk   (clk_reg),
    .sel   (sensor_sel),
    .code  (sensor_code),
    .valid (sensor_valid)
  );

  // Failures
  // Checks start once the first reset has acted, since the start state is unknown
  int errors = 0;
  bit checks_on = 1'b0;
  int snapshot_longest = 0;
  int config_longest = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, text);
    $error("%s", text);
  endtask

  function automatic logic [11:0] channel_code(input logic [3:0] channel);
    return 12'd1536 + 12'd33 * {8'd0, channel};
  endfunction

  // Error counter reference
  logic [15:0] err_ref [ERRORS];
  bit          inc_random = 1'b0;
  bit          inc_saturate = 1'b0;

  always @(negedge clk) begin
    for (int i = 0; i < ERRORS; i++) begin
      if (inc_saturate && i == 0) begin
        err_inc[i] = 3'd7;
      end else if (inc_random && $urandom_range(3) == 0) begin
        err_inc[i] = 3'($urandom_range(7));
      end else begin
        err_inc[i] = 3'd0;
      end
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < ERRORS; i++) begin
      if (!core_reset_n) begin
        err_ref[i] <= 16'd0;
      end else if ({1'b0, err_ref[i]} + {14'd0, err_inc[i]} > 17'hFFFF) begin
        err_ref[i] <= 16'hFFFF;
      end else begin
        err_ref[i] <= err_ref[i] + {13'd0, err_inc[i]};
      end
    end
  end

  // Configuration reference
  // The core may hold the current CTRL, or one replaced less than config_window
  // clk_reg cycles ago. While the register side is in reset the value it held
  // before stays allowed, and its window starts when the reset ends.
  logic [2:0] ctrl_ref = 3'd0;
  logic [2:0] history_value [$];
  realtime    history_until [$];
  bit         reg_in_reset = 1'b1;
  realtime    forever_time = 1s;

  task automatic ctrl_changed(input logic [2:0] value);
    if (value != ctrl_ref) begin
      history_value.push_back(ctrl_ref);
      history_until.push_back(reg_in_reset ? forever_time : $realtime + config_window * CLK_REG_PERIOD);
      ctrl_ref = value;
    end
  endtask

  always @(negedge clk_reg) begin
    if (!reg_reset_n && !reg_in_reset) begin
      reg_in_reset = 1'b1;
      history_value.push_back(ctrl_ref);
      history_until.push_back(forever_time);
      ctrl_ref = 3'd0;
    end else if (reg_reset_n && reg_in_reset) begin
      reg_in_reset = 1'b0;
      for (int i = 0; i < history_until.size(); i++) begin
        if (history_until[i] == forever_time) begin
          history_until[i] = $realtime + config_window * CLK_REG_PERIOD;
        end
      end
    end
    while (history_until.size() > 0 && history_until[0] < $realtime) begin
      void'(history_value.pop_front());
      void'(history_until.pop_front());
    end
  end

  always @(negedge clk) begin
    logic [2:0] core_copy;
    bit         allowed;

    core_copy = {parity_inject, slice_id};
    if (checks_on && core_reset_n && cfg_valid === 1'b1) begin
      allowed = !reg_in_reset && core_copy == ctrl_ref;
      for (int i = 0; i < history_value.size(); i++) begin
        if (history_value[i] == core_copy) begin
          allowed = 1'b1;
        end
      end
      if (!allowed) begin
        fail($sformatf("core holds configuration %0h, register block %0h", core_copy, ctrl_ref));
      end
    end
  end

  // Port rules
  bit ack_last = 1'b0;
  bit reset_last = 1'b0;

  always @(negedge clk_reg) begin
    if (checks_on) begin
      if ($isunknown({reg_ack, cfg_req, snap_req, sensor_sel})) begin
        fail("a register-side control output is unknown");
      end
      if (reg_ack && ack_last) begin
        fail("reg_ack high for two cycles");
      end
      if (!reg_ack && reg_rdata != 32'd0) begin
        fail("reg_rdata not zero outside an acknowledge");
      end
      if (!reset_last && reg_ack) begin
        fail("reg_ack after an edge in register reset");
      end
    end
    ack_last = reg_ack;
    reset_last = reg_reset_n;
  end

  always @(negedge clk) begin
    if (checks_on && core_reset_n && $isunknown({cfg_ack, snap_ack, cfg_valid, slice_id, parity_inject})) begin
      fail("a core-side control output is unknown");
    end
  end

  // Register port driver
  // A request is driven after a falling edge and held for one cycle. cycles
  // counts clk_reg cycles from the request to the acknowledge, 1 for the next.
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'($urandom_range(1));
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    cycles = 1;
    while (reg_ack !== 1'b1 && cycles < 200) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", addr));
    end
    rdata = reg_rdata;
    if (we && addr == ADDR_CTRL && reg_ack === 1'b1) begin
      ctrl_changed({wdata[4], wdata[1:0]});
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int          cycles;

    access(1'b1, addr, wdata, rdata, cycles);
    if (cycles != 1) begin
      fail($sformatf("write of %h acknowledged after %0d cycles", addr, cycles));
    end
    if (rdata != 32'd0) begin
      fail($sformatf("write of %h returned data %h", addr, rdata));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    int          cycles;

    access(1'b0, addr, 32'd0, rdata, cycles);
    if (cycles != 1) begin
      fail($sformatf("read of %h acknowledged after %0d cycles", addr, cycles));
    end
    if (rdata !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", addr, rdata, expected));
    end
  endtask

  // A core register read: the snapshot lies between the reference when the
  // request is made and when it is acknowledged.
  task automatic read_core(input int index);
    logic [31:0] rdata;
    logic [15:0] low;
    logic [15:0] high;
    int          cycles;

    low = index == 0 ? {14'd0, init_busy, core_ready} : err_ref[index - 1];
    access(1'b0, ADDR_STATUS + 16'(4 * index), 32'd0, rdata, cycles);
    high = index == 0 ? {14'd0, init_busy, core_ready} : err_ref[index - 1];
    if (cycles > snapshot_limit) begin
      fail($sformatf("core register %0d acknowledged after %0d cycles", index, cycles));
    end
    snapshot_longest = cycles > snapshot_longest ? cycles : snapshot_longest;
    if (rdata[31:16] != 16'd0 || rdata[15:0] < low || rdata[15:0] > high) begin
      fail($sformatf("core register %0d gave %h, expected %h to %h", index, rdata, low, high));
    end
  endtask

  task automatic expect_no_ack(input int cycles);
    repeat (cycles) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0) begin
        fail("acknowledge for an ignored request");
      end
    end
  endtask

  task automatic wait_core_copy;
    int cycles;

    cycles = 0;
    while (!(cfg_valid === 1'b1 && {parity_inject, slice_id} == ctrl_ref) && cycles < config_window) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (cycles >= config_window) begin
      fail($sformatf("core copy %0h did not reach %0h", {parity_inject, slice_id}, ctrl_ref));
    end
    config_longest = cycles > config_longest ? cycles : config_longest;
  endtask

  task automatic quiet_increments;
    inc_random = 1'b0;
    inc_saturate = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Releases rst_reg_n after a falling edge and checks that the port takes a
  // request first at the third rising edge, when the synchronized reset ends.
  task automatic release_reg_reset;
    int cycles;

    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 8) begin
      @(negedge clk_reg);
      cycles++;
    end
    reg_req = 1'b0;
    if (cycles != 3) begin
      fail($sformatf("first request after register reset acknowledged after %0d cycles", cycles));
    end
    if (reg_rdata !== ID_RESET) begin
      fail($sformatf("first read after register reset gave %h", reg_rdata));
    end
  endtask

  task automatic check_reg_defaults;
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_SENSOR_SEL, 32'd0);
    read_expect(ADDR_SENSOR_CODE, 32'd0);
  endtask

  task automatic check_counters_exact;
    for (int index = 1; index <= ERRORS; index++) begin
      logic [31:0] rdata;
      int          cycles;

      access(1'b0, ADDR_STATUS + 16'(4 * index), 32'd0, rdata, cycles);
      if (rdata !== {16'd0, err_ref[index - 1]}) begin
        fail($sformatf("counter %0d gave %h, expected %h", index, rdata, err_ref[index - 1]));
      end
    end
  endtask

  // Sensor: after a write of SENSOR_SEL, bit 16 rises within a conversion and
  // the code is then that of the new channel.
  task automatic sensor_channel(input logic [3:0] channel);
    logic [31:0] rdata;
    int          cycles;
    int          waited;

    write_register(ADDR_SENSOR_SEL, {28'd0, channel});
    waited = 0;
    rdata = 32'd0;
    while (!rdata[16] && waited < 3 * CONVERT_CYCLES) begin
      access(1'b0, ADDR_SENSOR_CODE, 32'd0, rdata, cycles);
      waited += 2;
    end
    if (!rdata[16]) begin
      fail($sformatf("no sensor code for channel %0d", channel));
    end else if (rdata[11:0] != channel_code(channel) || rdata[31:17] != 15'd0 || rdata[15:12] != 4'd0) begin
      fail($sformatf("SENSOR_CODE %h after selecting channel %0d", rdata, channel));
    end
    read_expect(ADDR_SENSOR_SEL, {28'd0, channel});
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Tests
  initial begin
    logic [31:0] rdata;
    int          cycles;
    bit          answered;

    for (int i = 0; i < ERRORS; i++) begin
      err_inc[i] = 3'd0;
    end

    // power-up, with a request during reset
    repeat (3) @(negedge clk_reg);
    reg_req = 1'b1;
    @(negedge clk_reg);
    reg_req = 1'b0;
    expect_no_ack(6);
    checks_on = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_reg_reset();
    core_ready = 1'b1;

    // register map after reset, SENSOR_CODE before the first conversion ends
    check_reg_defaults();
    read_expect(ADDR_ID, ID_RESET);
    read_expect(ADDR_PARAMS, PARAMS_RESET);
    read_core(0);
    check_counters_exact();
    wait_core_copy();

    // CTRL fields, readback and the core's copy
    write_register(ADDR_CTRL, 32'h0000_0012);
    read_expect(ADDR_CTRL, 32'h0000_0012);
    wait_core_copy();
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    read_expect(ADDR_CTRL, 32'h0000_0013);
    wait_core_copy();
    write_register(ADDR_CTRL, 32'h0000_0001);
    read_expect(ADDR_CTRL, 32'h0000_0001);
    wait_core_copy();

    // read-only and unmapped addresses
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_PARAMS, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_ERR_FIRST, 32'hFFFF_FFFF);
    write_register(ADDR_SENSOR_CODE, 32'hFFFF_FFFF);
    write_register(16'h0009, 32'hFFFF_FFFF);
    write_register(16'h8008, 32'hFFFF_FFFF);
    write_register(16'h0048, 32'hFFFF_FFFF);
    write_register(16'h8040, 32'h0000_000F);
    read_expect(ADDR_ID, ID_RESET);
    read_expect(ADDR_PARAMS, PARAMS_RESET);
    read_expect(ADDR_CTRL, 32'h0000_0001);
    read_expect(ADDR_SENSOR_SEL, 32'd0);
    read_expect(16'h0030, 32'd0);
    read_expect(16'h003C, 32'd0);
    read_expect(16'h0048, 32'd0);
    read_expect(16'h0009, 32'd0);
    read_expect(16'h000E, 32'd0);
    read_expect(16'h8008, 32'd0);
    read_expect(16'hFFFC, 32'd0);
    read_core(1);

    // requests while an access is open are ignored
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = ADDR_CTRL;
    reg_wdata = 32'h0000_0002;
    if (reg_ack !== 1'b1 || reg_rdata !== ID_RESET) begin
      fail("back-to-back read not acknowledged");
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    if (reg_ack !== 1'b0) begin
      fail("request in the acknowledge cycle was taken");
    end
    read_expect(ADDR_CTRL, 32'h0000_0001);

    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_STATUS;
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = ADDR_CTRL;
    reg_wdata = 32'h0000_0002;
    cycles = 1;
    while (reg_ack !== 1'b1 && cycles < 40) begin
      @(negedge clk_reg);
      cycles++;
    end
    reg_req = 1'b0;
    if (reg_rdata !== 32'h0000_0001) begin
      fail($sformatf("STATUS read under later requests gave %h", reg_rdata));
    end
    expect_no_ack(2);
    read_expect(ADDR_CTRL, 32'h0000_0001);

    // STATUS fields
    init_busy = 1'b1;
    core_ready = 1'b0;
    read_core(0);
    init_busy = 1'b0;
    core_ready = 1'b1;
    read_core(0);

    // counters under random events, then exact
    inc_random = 1'b1;
    repeat (60) begin
      read_core($urandom_range(ERRORS));
    end
    quiet_increments();
    check_counters_exact();

    // saturation of ERR_PARITY
    inc_saturate = 1'b1;
    inc_random = 1'b1;
    repeat (9400) @(negedge clk);
    read_core(1);
    if (err_ref[0] != 16'hFFFF) begin
      fail("parity reference did not saturate");
    end
    repeat (200) @(negedge clk);
    quiet_increments();
    check_counters_exact();

    // sensor channels, with the write placed at each phase of a conversion
    for (int phase = 0; phase <= CONVERT_CYCLES + 1; phase++) begin
      @(posedge sensor_valid);
      repeat (phase) @(negedge clk_reg);
      sensor_channel(4'($urandom_range(15)));
    end
    sensor_channel(4'd0);
    sensor_channel(4'd15);

    // register reset alone, at each cycle of the configuration handshake, with
    // a core register read open
    inc_random = 1'b1;
    for (int offset = 0; offset < 12; offset++) begin
      write_register(ADDR_CTRL, {27'd0, 1'($urandom_range(1)), 2'b00, 2'($urandom_range(3))});
      write_register(ADDR_SENSOR_SEL, 32'd5);
      wait_core_copy();
      @(posedge cfg_req);
      repeat (offset) @(negedge clk_reg);
      fork
        begin
          @(negedge clk_reg);
          reg_req = 1'b1;
          reg_we = 1'b0;
          reg_addr = ADDR_STATUS + 16'(4 * $urandom_range(ERRORS));
          @(negedge clk_reg);
          reg_req = 1'b0;
        end
        begin
          repeat ($urandom_range(3)) @(negedge clk_reg);
          #((1 + $urandom_range(8999)) * 1ps);
          rst_reg_n = 1'b0;
        end
      join
      repeat (REG_RESET_CYCLES) @(negedge clk_reg);
      #((1 + $urandom_range(8999)) * 1ps);
      release_reg_reset();
      check_reg_defaults();
      wait_core_copy();
      read_core($urandom_range(ERRORS));
    end
    quiet_increments();
    check_counters_exact();

    // core reset alone, at each clk cycle of a configuration transfer
    for (int offset = 0; offset < 80; offset += 3) begin
      write_register(ADDR_CTRL, {27'd0, 1'($urandom_range(1)), 2'b00, 2'($urandom_range(3))});
      wait_core_copy();
      @(posedge cfg_req);
      repeat (offset) @(negedge clk);
      pulse_core_reset(CORE_RESET_CYCLES);
      if (err_ref[0] != 16'd0) begin
        fail("reference counters not cleared by core reset");
      end
      wait_core_copy();
      check_counters_exact();
    end

    // core reset while a core register read is open: the read completes, with
    // the values after the reset unless the core answered before it
    for (int offset = 0; offset < 60; offset += 2) begin
      inc_random = 1'b1;
      repeat (20) @(negedge clk);
      quiet_increments();
      rdata = {16'd0, err_ref[0]};
      answered = 1'b0;
      @(negedge clk_reg);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = ADDR_ERR_FIRST;
      fork
        begin
          @(negedge clk_reg);
          reg_req = 1'b0;
          cycles = 1;
          while (reg_ack !== 1'b1 && cycles < 100) begin
            @(negedge clk_reg);
            cycles++;
          end
          if (reg_ack !== 1'b1) begin
            fail("read open across core reset never acknowledged");
          end else if (!(reg_rdata == 32'd0 || (answered && reg_rdata == rdata))) begin
            fail($sformatf("read open across core reset gave %h, before it %h", reg_rdata, rdata));
          end
        end
        begin
          repeat (offset) @(negedge clk);
          pulse_core_reset(offset < 30 ? CORE_RESET_CYCLES : 300);
        end
        begin
          while (core_reset_n !== 1'b0) begin
            @(negedge clk);
            if (snap_ack) begin
              answered = 1'b1;
            end
          end
        end
      join
      wait_core_copy();
    end

    // both resets together, from random phases
    for (int round = 0; round < 8; round++) begin
      inc_random = 1'b1;
      write_register(ADDR_CTRL, 32'h0000_0013);
      write_register(ADDR_SENSOR_SEL, 32'd9);
      repeat ($urandom_range(40)) @(negedge clk);
      #((1 + $urandom_range(899)) * 1ps);
      rst_n = 1'b0;
      rst_reg_n = 1'b0;
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (REG_RESET_CYCLES) @(negedge clk_reg);
          release_reg_reset();
          check_reg_defaults();
        end
      join
      quiet_increments();
      check_counters_exact();
      wait_core_copy();
    end

    repeat (10) @(negedge clk_reg);
    $display("longest core register read %0d clk_reg cycles, longest wait for the core's copy %0d",
             snapshot_longest, config_longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog");
    $finish;
  end

endmodule
