// Directed runs on register reset values and on the timing-load bus before its first load

`timescale 1ns / 1ps

module regen_sync_directed_tb;
  import regen_sync_tb_pkg::*;

  // clocks
  // Samples run at the bench rate throughout, so chip words also arrive
  // while the loader jumps and catches up.
  realtime core_period = 8.333;
  realtime smp_period = 20.834;
  realtime reg_period = 20.833;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    #(1.7);
    forever begin
      #(core_period / 2);
      clk_core = !clk_core;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(smp_period / 2);
      clk_smp = !clk_smp;
    end
  end

  initial begin
    #(0.9);
    forever begin
      #(reg_period / 2);
      clk_reg = !clk_reg;
    end
  end

  // resets and ports
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic [7:0] smp_i;
  logic [7:0] smp_q;
  logic smp_valid;
  logic reg_req;
  logic reg_wr;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [41:0] tl_lc_state;
  logic [35:0] tl_sys_time;
  logic [8:0] tl_pilot_pn;
  logic [14:0] tl_chip_phase;
  logic tl_valid;
  logic tl_ready = 1'b1;
  logic sts_busy;
  logic sts_done;
  logic sts_msg_good;
  logic sts_loaded;
  logic sts_irq;
  logic sts_chip;
  logic [9:0] scan_out;

  regen_sync dut (
    .clk_core(clk_core),
    .clk_smp(clk_smp),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .rst_reg_n(rst_reg_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tl_lc_state(tl_lc_state),
    .tl_sys_time(tl_sys_time),
    .tl_pilot_pn(tl_pilot_pn),
    .tl_chip_phase(tl_chip_phase),
    .tl_valid(tl_valid),
    .tl_ready(tl_ready),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_msg_good(sts_msg_good),
    .sts_loaded(sts_loaded),
    .sts_irq(sts_irq),
    .sts_chip(sts_chip),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  reg_master master (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  smp_driver source (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid)
  );

  tl_monitor monitor (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .tl_lc_state(tl_lc_state),
    .tl_sys_time(tl_sys_time),
    .tl_pilot_pn(tl_pilot_pn),
    .tl_chip_phase(tl_chip_phase),
    .tl_valid(tl_valid),
    .tl_ready(tl_ready),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_msg_good(sts_msg_good),
    .sts_loaded(sts_loaded),
    .sts_irq(sts_irq),
    .sts_chip(sts_chip),
    .reg_ack(reg_ack)
  );

  // failures
  int unsigned failures = 0;

  function automatic void fail(input string text);
    failures++;
    $error("BENCH FAIL %s (at %0t)", text, $time);
  endfunction

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endtask

  task automatic finish();
    int unsigned total;
    total = failures + master.errors + monitor.step_errors + monitor.rule_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", total);
    $finish;
  endtask

  // watchdog
  initial begin
    #(20.0e6);
    $error("BENCH FAIL watchdog expired at %0t", $time);
    $finish;
  end

  // bus before the first load
  // From the third clk_core edge of a core reset until the edge that first
  // sees tl_valid, every edge must see the bus at 0 and sts_chip low.
  logic before_load = 1'b0;
  int unsigned reset_edges = 0;
  longint unsigned cleared_cycles = 0;
  int unsigned bus_errors = 0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 3)
        before_load = 1'b1;
    end else begin
      reset_edges = 0;
      if (tl_valid === 1'b1)
        before_load = 1'b0;
    end

    if (before_load) begin
      cleared_cycles++;
      if (tl_valid !== 1'b0 || tl_lc_state !== '0 || tl_sys_time !== '0 || tl_pilot_pn !== '0
          || tl_chip_phase !== '0 || sts_chip !== 1'b0) begin
        bus_errors++;
        fail($sformatf("before the first load: tl_valid %b, lc_state %h, sys_time %h, pilot_pn %h, chip_phase %h, sts_chip %b",
                       tl_valid, tl_lc_state, tl_sys_time, tl_pilot_pn, tl_chip_phase, sts_chip));
      end
    end
  end

  // case file
  localparam int EXPECT_WORDS = 104;
  localparam int FIELDS = 72;
  localparam int TIMING = 86;
  localparam int SEARCH = 24;

  string case_name = "one_path";
  logic [63:0] expected [EXPECT_WORDS];
  int unsigned case_words;
  logic [3:0] case_flags;
  int unsigned pause_count;
  int unsigned pause_next = 0;
  int unsigned lanes = 0;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int k = 0; k < EXPECT_WORDS; k++)
      expected[k] = '0;
    $readmemh({base, ".expect.hex"}, expected);
    if (expected[0] !== 64'd1 || expected[5] !== 64'd1) begin
      fail($sformatf("case %s is not a readable single-search case of format 1", name));
      finish();
    end
    case_words = int'(expected[1]);
    case_flags = expected[2][3:0];
    pause_count = int'(expected[6]);
    source.load({base, ".chips.hex"}, case_words);
    $display("BENCH case %s: %0d chip words, flags %b", name, case_words, case_flags);
  endtask

  // resets
  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    #(3 * smp_period);
    rst_core_n = 1'b1;
  endtask

  task automatic power_up();
    source.limit = 0;
    fork
      pulse_core_reset();
      begin
        rst_smp_n = 1'b0;
        #(3 * smp_period);
        rst_smp_n = 1'b1;
      end
      begin
        rst_reg_n = 1'b0;
        #(2 * reg_period);
        rst_reg_n = 1'b1;
      end
    join
    monitor.check_x = 1'b1;
    #(1000.0);
  endtask

  // registers
  task automatic check_register(input string name, input logic [15:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    master.read(address, data);
    if (data !== wanted)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, wanted));
  endtask

  function automatic string result_name(input int address);
    case (address)
      'h40: return "MSG0";
      'h44: return "MSG1";
      'h48: return "MSG2";
      'h4C: return "LC_STATE_LO";
      'h50: return "LC_STATE_HI";
      'h54: return "SYS_TIME_LO";
      'h58: return "SYS_TIME_HI";
      'h5C: return "MSG3";
      'h60: return "MSG4";
      'h64: return "FRAMES";
      'h68: return "CRC_ERRORS";
      default: return address < 'h30 ? $sformatf("PATH%0d", (address - 'h20) / 4)
                                       : $sformatf("ENERGY%0d", (address - 'h30) / 4);
    endcase
  endfunction

  // Every readable register after a core reset, with no sample sent since.
  // PILOT_COARSE has no stated reset value, so only its unused bits are
  // compared.
  task automatic check_reset_values(input string when);
    logic [31:0] data;
    master.read(ADDR_CAP, data);
    lanes = data[7:0];
    if (data[31:8] !== 24'h0001_04 || lanes < 12 || lanes > 20 || lanes % 2 != 0)
      fail($sformatf("%s: CAP reads 0x%08h", when, data));
    check_register({when, ": CTRL"}, ADDR_CTRL, CTRL_RESET);
    check_register({when, ": STATUS"}, ADDR_STATUS, 32'd0);
    master.read(ADDR_PILOT_COARSE, data);
    if (data[31:15] !== '0)
      fail($sformatf("%s: PILOT_COARSE reads 0x%08h", when, data));
    check_register({when, ": THRESH"}, ADDR_THRESH, THRESH_RESET);
    check_register({when, ": SOFT_SHIFT"}, ADDR_SOFT_SHIFT, SOFT_SHIFT_RESET);
    check_register({when, ": RX_CHIP"}, ADDR_RX_CHIP, 32'd0);
    for (int address = 'h20; address <= 'h68; address += 4)
      check_register({when, ": ", result_name(address)}, 16'(address), 32'd0);
    check_register({when, ": unmapped 0x01C"}, 16'h01C, 32'd0);
    check_register({when, ": unmapped 0x06C"}, 16'h06C, 32'd0);
    check_register({when, ": unmapped 0xFFC"}, 16'hFFC, 32'd0);
    expect_equal({when, ": sts_busy, sts_done, sts_msg_good, sts_loaded, sts_irq"},
                 {sts_busy, sts_done, sts_msg_good, sts_loaded, sts_irq}, 0);
  endtask

  task automatic wait_rx_chip(input int unsigned value);
    logic [31:0] data;
    for (int k = 0; k < 100; k++) begin
      master.read(ADDR_RX_CHIP, data);
      if (data == value)
        return;
    end
    fail($sformatf("RX_CHIP reads %0d, expected %0d", data, value));
  endtask

  // sample pacing
  // The case's idle count covers a pass at 16 lanes or more.
  function automatic int unsigned idle_cycles();
    int unsigned pass;
    pass = 1024 * ((256 + lanes - 1) / lanes) + 616;
    return pass > int'(expected[7]) ? pass : int'(expected[7]);
  endfunction

  task automatic stream_to(input int unsigned word);
    while (source.next_word < word) begin
      int unsigned stop;
      if (pause_next < pause_count && expected[8 + pause_next] <= source.next_word) begin
        repeat (idle_cycles()) @(posedge clk_core);
        pause_next++;
        continue;
      end
      stop = word;
      if (pause_next < pause_count && expected[8 + pause_next] < stop)
        stop = int'(expected[8 + pause_next]);
      source.limit = stop;
      while (source.next_word < stop)
        @(posedge clk_smp);
      repeat (2) @(posedge clk_smp);
    end
  endtask

  task automatic stream_stop();
    source.limit = source.next_word;
    repeat (3) @(posedge clk_smp);
    repeat (40) @(posedge clk_core);
  endtask

  // results
  task automatic check_search();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] path;
      path = {15'd0, expected[SEARCH + 16 + k][0], 7'd0, expected[SEARCH + 8 + k][8:0]};
      check_register($sformatf("PATH%0d", k), ADDR_PATH0 + 16'(4 * k), path);
      check_register($sformatf("ENERGY%0d", k), ADDR_ENERGY0 + 16'(4 * k), 32'(expected[SEARCH + 12 + k]));
    end
  endtask

  task automatic check_message();
    check_register("MSG0", ADDR_MSG0, {expected[FIELDS + 3][7:0], expected[FIELDS + 2][7:0],
                                       expected[FIELDS + 1][7:0], expected[FIELDS][7:0]});
    check_register("MSG1", ADDR_MSG1, {expected[FIELDS + 5][15:0], 1'b0, expected[FIELDS + 4][14:0]});
    check_register("MSG2", ADDR_MSG2, {23'd0, expected[FIELDS + 6][8:0]});
    check_register("LC_STATE_LO", ADDR_LC_STATE_LO, expected[FIELDS + 7][31:0]);
    check_register("LC_STATE_HI", ADDR_LC_STATE_HI, {22'd0, expected[FIELDS + 7][41:32]});
    check_register("SYS_TIME_LO", ADDR_SYS_TIME_LO, expected[FIELDS + 8][31:0]);
    check_register("SYS_TIME_HI", ADDR_SYS_TIME_HI, {28'd0, expected[FIELDS + 8][35:32]});
    check_register("MSG3", ADDR_MSG3, {6'd0, expected[FIELDS + 12][1:0], 7'd0, expected[FIELDS + 11][0],
                                       2'd0, expected[FIELDS + 10][5:0], expected[FIELDS + 9][7:0]});
    check_register("MSG4", ADDR_MSG4, {21'd0, expected[FIELDS + 13][10:0]});
    check_register("FRAMES", ADDR_FRAMES, 32'(expected[TIMING + 5] + 1));
    check_register("CRC_ERRORS", ADDR_CRC_ERRORS, 32'(expected[TIMING + 11][15:0]));
  endtask

  // bus value of a chip word, from the case's values at word E
  function automatic bus_word_t expected_bus(input longint word);
    bus_word_t base;
    base.lc_state = expected[TIMING + 8][41:0];
    base.sys_time = expected[TIMING + 9][35:0];
    base.pilot_pn = expected[FIELDS + 6][8:0];
    base.chip_phase = expected[TIMING + 10][14:0];
    return bus_at_offset(base, word - longint'(expected[TIMING + 7]));
  endfunction

  // one acquisition from the case, ending in a search result or a load
  task automatic acquisition();
    int unsigned start_word;
    logic [31:0] status;
    start_word = int'(expected[SEARCH]);
    stream_to(start_word);
    wait_rx_chip(start_word);
    master.write(ADDR_PILOT_COARSE, 32'(expected[SEARCH + 1]));
    master.write(ADDR_THRESH, 32'(expected[SEARCH + 5]));
    master.write(ADDR_SOFT_SHIFT, 32'(expected[SEARCH + 6]));
    master.write(ADDR_CTRL, 32'(expected[SEARCH + 2]) | 32'd1);

    if (case_flags[1]) begin
      longint words;
      longint here;
      longint taken;
      bus_word_t wanted;

      // stream on past word E until the bus has been taken
      words = longint'(expected[TIMING + 7]) + 1;
      stream_to(int'(words));
      while (monitor.transfers == 0 && words < longint'(expected[TIMING + 7]) + 4096) begin
        words += 64;
        stream_to(int'(words));
      end
      words += 32;
      stream_to(int'(words));
      stream_stop();
      wait_rx_chip(int'(words));
      here = words - 1;

      expect_equal("loads", monitor.loads, 1);
      expect_equal("transfers", monitor.transfers, 1);
      if (monitor.transfers == 1) begin
        taken = here - longint'(monitor.chip_pulses - monitor.transfer_pulses);
        wanted = expected_bus(taken);
        if (monitor.transfer_word !== wanted)
          fail($sformatf("transfer at chip word %0d carried %h, expected %h", taken, monitor.transfer_word, wanted));
        wanted = expected_bus(here);
        if (monitor.bus !== wanted)
          fail($sformatf("bus at rest on chip word %0d holds %h, expected %h", here, monitor.bus, wanted));
        $display("BENCH transfer at chip word %0d, %0d chips after word E", taken,
                 taken - longint'(expected[TIMING + 7]));
      end
      master.read(ADDR_STATUS, status);
      expect_equal("STATUS after the load", status & 32'hF3F, 32'h00E);
      check_message();
    end else begin
      stream_to(case_words);
      stream_stop();
      for (int k = 0; k < 400; k++) begin
        master.read(ADDR_STATUS, status);
        if (status[STATUS_DONE])
          break;
        repeat (50) @(posedge clk_reg);
      end
      expect_equal("STATUS after the search", status & 32'hF3F, 32'h002);
      expect_equal("loads", monitor.loads, 0);
    end
    check_search();
  endtask

  // Power-up values, one acquisition on the case, then a core reset alone,
  // after which every result must read its reset value again and the bus
  // must stay clear while noise arrives.
  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("BENCH case %s, clk_core %0.3f ns", case_name, core_period);
    load_case(case_name);
    power_up();
    check_reset_values("after power-up");

    acquisition();
    if (case_flags[1])
      expect_equal("bus checked until the first load", before_load, 0);
    $display("BENCH bus clear in %0d clk_core cycles before the first load", cleared_cycles);

    pulse_core_reset();
    #(1000.0);
    check_reset_values("after a core reset");

    cleared_cycles = 0;
    source.noise_only = 1'b1;
    source.limit = source.next_word + 256;
    while (source.next_word < source.limit)
      @(posedge clk_smp);
    stream_stop();
    wait_rx_chip(256);
    expect_equal("bus checked after the core reset", before_load, 1);
    if (cleared_cycles < 1000)
      fail($sformatf("bus checked in only %0d clk_core cycles after the core reset", cleared_cycles));
    finish();
  end

endmodule
