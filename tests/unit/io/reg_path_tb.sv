// Register port and register file: map, W1C races and each reset mid-transfer
`timescale 1ps / 1ps

module reg_path_tb;

  localparam int REG_PERIOD = 20833;
  localparam int CORE_RESET = 305175;
  localparam int REG_RESET = 41666;
  localparam int LANES = 16;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // clk_core from +period_ns, 7.575 ns unless given
  int core_period = 7575;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = int'(period_ns * 1000.0);
    end
    #1300;
    forever begin
      #(core_period / 2);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #2900;
    forever begin
      #(REG_PERIOD / 2);
      clk_reg = ~clk_reg;
    end
  end

  // port
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        core_rst_n;
  logic        reg_rst_n;
  logic        req_level;
  logic        held_wr;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] answer;

  // core side stimulus
  logic         start_cmd;
  logic         abort_cmd;
  logic         search_only;
  logic [1:0]   coh_len;
  logic [3:0]   dwells;
  logic [14:0]  pilot_coarse;
  logic [7:0]   thresh;
  logic [3:0]   soft_shift;
  logic         busy = 1'b0;
  logic [3:0]   state = 4'd0;
  logic         acq_start = 1'b0;
  logic         acq_done_pulse = 1'b0;
  logic         smp_abort = 1'b0;
  logic [31:0]  rx_chip = 32'h1234_5678;
  logic [35:0]  path_hyp = {9'd200, 9'd131, 9'd129, 9'd127};
  logic [127:0] path_energy = {32'hdead_0003, 32'hbeef_0002, 32'hcafe_0001, 32'hffff_ffff};
  logic [3:0]   path_valid = 4'b0111;
  logic         fsym_valid = 1'b0;
  logic [6:0]   fsym_index = '0;
  logic [15:0]  fsym_frame = '0;
  logic         msg_good = 1'b0;
  logic         msg_bad_pulse = 1'b0;
  logic         tl_loaded = 1'b0;
  logic         sts_busy;
  logic         sts_done;
  logic         sts_msg_good;
  logic         sts_loaded;
  logic         sts_irq;

  // A race pulse is raised in exactly the cycle that the core performs an access.
  logic race_done = 1'b0;
  logic race_bad = 1'b0;
  logic acq_done;
  logic msg_bad;

  assign acq_done = acq_done_pulse | (race_done & u_reg_file.access);
  assign msg_bad = msg_bad_pulse | (race_bad & u_reg_file.access);

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n)
  );

  reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .held_wr    (held_wr),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .answer     (answer)
  );

  reg_file #(.LANES(LANES)) u_reg_file (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .req_level    (req_level),
    .held_wr      (held_wr),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_level    (ack_level),
    .answer       (answer),
    .start_cmd    (start_cmd),
    .abort_cmd    (abort_cmd),
    .search_only  (search_only),
    .coh_len      (coh_len),
    .dwells       (dwells),
    .pilot_coarse (pilot_coarse),
    .thresh       (thresh),
    .soft_shift   (soft_shift),
    .busy         (busy),
    .state        (state),
    .acq_start    (acq_start),
    .acq_done     (acq_done),
    .smp_abort    (smp_abort),
    .rx_chip      (rx_chip),
    .path_hyp     (path_hyp),
    .path_energy  (path_energy),
    .path_valid   (path_valid),
    .fsym_valid   (fsym_valid),
    .fsym_index   (fsym_index),
    .fsym_frame   (fsym_frame),
    .msg_good     (msg_good),
    .msg_bad      (msg_bad),
    .msg_length   (8'd25),
    .msg_type     (8'd1),
    .p_rev        (8'd6),
    .min_p_rev    (8'd2),
    .sid          (15'h5a5a),
    .nid          (16'hc3c3),
    .pilot_pn     (9'd311),
    .lc_state     (42'h2aa_5555_aaaa),
    .sys_time     (36'h9_8765_4321),
    .lp_sec       (8'd18),
    .ltm_off      (6'd40),
    .daylt        (1'b1),
    .prat         (2'd2),
    .cdma_freq    (11'd283),
    .tl_loaded    (tl_loaded),
    .sts_busy     (sts_busy),
    .sts_done     (sts_done),
    .sts_msg_good (sts_msg_good),
    .sts_loaded   (sts_loaded),
    .sts_irq      (sts_irq)
  );

  int unsigned errors = 0;
  bit checking = 1'b0;

  task automatic fail(input string text);
    $display("%0t ERROR %s", $time, text);
    errors = errors + 1;
  endtask

  // command pulses
  int unsigned starts = 0;
  int unsigned aborts = 0;

  always @(posedge clk_core) begin
    if (checking && core_rst_n) begin
      starts = starts + start_cmd;
      aborts = aborts + abort_cmd;
    end
  end

  // requester
  // It drives its pins just after a clk_reg edge, as a register would, and
  // gives up a transfer when its own reset comes.
  int watchdog_cycles = 400;
  int unsigned resets_seen = 0;
  int ack_latency_min = 1000;
  int ack_latency_max = 0;
  int unsigned since_ack_fall = 0;
  int unsigned since_reset = 0;

  always @(posedge clk_reg) begin
    since_ack_fall = reg_ack ? 0 : since_ack_fall + 1;
    since_reset = rst_core_n && rst_reg_n ? since_reset + 1 : 0;
  end

  always @(negedge rst_core_n or negedge rst_reg_n) begin
    resets_seen++;
  end

  // A gap of -1 waits 1 to 8 clk_reg cycles before the request, and 0 raises
  // it just after reg_ack has been seen low.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit completed, input int gap = -1);
    int cycles;
    int latency;
    int unsigned resets_before;
    bit idle;
    completed = 1'b0;
    resets_before = resets_seen;
    value = 'x;
    if (gap < 0) begin
      repeat (1 + $urandom % 8) @(posedge clk_reg);
    end else begin
      repeat (gap) @(posedge clk_reg);
    end
    #1000;
    idle = since_ack_fall >= 6 && since_reset >= 8;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (!reg_ack && rst_reg_n) begin
      @(posedge clk_reg);
      #1000;
      cycles++;
      if (cycles > watchdog_cycles) begin
        fail($sformatf("no acknowledge for %h", address));
        break;
      end
    end
    if (reg_ack && rst_reg_n) begin
      value = reg_rdata;
      completed = 1'b1;
    end
    latency = cycles;
    reg_req = 1'b0;
    reg_wr = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    cycles = 0;
    while (reg_ack && rst_reg_n) begin
      @(posedge clk_reg);
      #1000;
      cycles++;
      if (cycles > watchdog_cycles) begin
        fail("acknowledge stuck");
        break;
      end
    end
    // Rising clk_reg edges from reg_req to reg_ack, from an idle port and
    // right after the previous transfer, and from reg_req falling to reg_ack
    // falling.
    if (completed && resets_seen == resets_before && rst_core_n && rst_reg_n) begin
      ack_latency_min = latency < ack_latency_min ? latency : ack_latency_min;
      ack_latency_max = latency > ack_latency_max ? latency : ack_latency_max;
      if (idle && (latency < 5 || latency > 6)) begin
        fail($sformatf("reg_ack at edge %0d after reg_req on an idle port", latency));
      end
      if (latency > 8) begin
        fail($sformatf("reg_ack at edge %0d after reg_req", latency));
      end
      if (cycles != 2) begin
        fail($sformatf("reg_ack fell at edge %0d after reg_req", cycles));
      end
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit completed;
    access(1'b1, address, data, value, completed);
    if (!completed) begin
      fail($sformatf("write %h not completed", address));
    end
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit completed;
    access(1'b0, address, '0, value, completed);
    if (!completed || value !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, value, expected));
    end
  endtask

  // port rules
  // An acknowledge may still rise in the first two clk_reg edges of a core
  // reset, with an answer given before it, but never later.
  logic [31:0] rdata_seen;
  logic ack_seen = 1'b0;
  int unsigned core_low_edges = 0;

  always @(posedge clk_reg) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    #100;
    if (checking && reg_ack && ack_seen && reg_rdata !== rdata_seen) begin
      fail("read data changed while acknowledged");
    end
    if (checking && reg_ack && !ack_seen && core_low_edges >= 3) begin
      fail("acknowledge rose while the core is in reset");
    end
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  end

  always @(posedge clk_core) begin
    if (checking && !core_rst_n && (start_cmd || abort_cmd || sts_busy || sts_done || sts_irq)) begin
      fail("command or status high in core reset");
    end
  end

  task automatic core_pulse(ref logic signal);
    @(posedge clk_core);
    #500;
    signal = 1'b1;
    @(posedge clk_core);
    #500;
    signal = 1'b0;
  endtask

  // reset values and the map
  localparam logic [31:0] CTRL_RESET = 32'h0000_0220;

  // CAP revision from +revision, 1 unless given
  int revision = 1;

  task automatic check_reset_values();
    expect_reg(16'h000, {16'(revision), 4'd0, 4'd4, 8'(LANES)});
    expect_reg(16'h004, CTRL_RESET);
    expect_reg(16'h008, 32'h0);
    expect_reg(16'h00C, 32'h0);
    expect_reg(16'h010, 32'd64);
    expect_reg(16'h014, 32'd7);
    expect_reg(16'h064, 32'h0);
    expect_reg(16'h068, 32'h0);
  endtask

  task automatic check_map();
    expect_reg(16'h018, rx_chip);
    expect_reg(16'h01C, 32'h0);
    expect_reg(16'h020, {15'd0, 1'b1, 7'd0, 9'd127});
    expect_reg(16'h024, {15'd0, 1'b1, 7'd0, 9'd129});
    expect_reg(16'h028, {15'd0, 1'b1, 7'd0, 9'd131});
    expect_reg(16'h02C, {15'd0, 1'b0, 7'd0, 9'd200});
    expect_reg(16'h030, 32'hffff_ffff);
    expect_reg(16'h034, 32'hcafe_0001);
    expect_reg(16'h038, 32'hbeef_0002);
    expect_reg(16'h03C, 32'hdead_0003);
    expect_reg(16'h040, {8'd2, 8'd6, 8'd1, 8'd25});
    expect_reg(16'h044, {16'hc3c3, 1'b0, 15'h5a5a});
    expect_reg(16'h048, 32'd311);
    expect_reg(16'h04C, 32'h5555_aaaa);
    expect_reg(16'h050, 32'h2aa);
    expect_reg(16'h054, 32'h8765_4321);
    expect_reg(16'h058, 32'h9);
    expect_reg(16'h05C, {6'd0, 2'd2, 7'd0, 1'b1, 2'd0, 6'd40, 8'd18});
    expect_reg(16'h060, 32'd283);
    expect_reg(16'h06C, 32'h0);
    expect_reg(16'hFFFC, 32'h0);
    // bits 1:0 of the address are ignored
    expect_reg(16'h013, 32'd64);
  endtask

  task automatic check_rw();
    write_reg(16'h004, 32'hffff_fffc);
    expect_reg(16'h004, 32'h0001_0f34);
    if (!search_only || coh_len != 2'd3 || dwells != 4'hf) begin
      fail("CTRL fields not at the outputs");
    end
    write_reg(16'h004, CTRL_RESET);
    write_reg(16'h00C, 32'hffff_ffff);
    expect_reg(16'h00C, 32'h7fff);
    write_reg(16'h010, 32'h1234_56a5);
    expect_reg(16'h010, 32'ha5);
    write_reg(16'h014, 32'hffff_fff3);
    expect_reg(16'h014, 32'h3);
    if (pilot_coarse != 15'h7fff || thresh != 8'ha5 || soft_shift != 4'd3) begin
      fail("configuration outputs wrong");
    end
    // read-only registers ignore writes
    write_reg(16'h000, 32'h0);
    expect_reg(16'h000, {16'(revision), 4'd0, 4'd4, 8'(LANES)});
    write_reg(16'h018, 32'h0);
    expect_reg(16'h018, rx_chip);
  endtask

  task automatic check_commands();
    int unsigned starts_before;
    int unsigned aborts_before;
    starts_before = starts;
    aborts_before = aborts;
    write_reg(16'h004, CTRL_RESET | 32'h1);
    repeat (4) @(posedge clk_core);
    if (starts != starts_before + 1 || aborts != aborts_before) begin
      fail("START gave no single start pulse");
    end
    expect_reg(16'h004, CTRL_RESET);
    write_reg(16'h004, CTRL_RESET | 32'h3);
    repeat (4) @(posedge clk_core);
    if (starts != starts_before + 1 || aborts != aborts_before + 1) begin
      fail("START with ABORT must only abort");
    end
    write_reg(16'h004, CTRL_RESET | 32'h2);
    repeat (4) @(posedge clk_core);
    if (aborts != aborts_before + 2) begin
      fail("ABORT gave no pulse");
    end
  endtask

  task automatic check_status();
    // DONE, LOADED, CRC_FAIL, SMP_ABORT set by pulses and cleared by W1C
    core_pulse(acq_done_pulse);
    core_pulse(tl_loaded);
    core_pulse(msg_bad_pulse);
    core_pulse(smp_abort);
    core_pulse(msg_good);
    busy = 1'b1;
    state = 4'd5;
    repeat (3) @(posedge clk_core);
    if (!sts_done || !sts_loaded || !sts_msg_good || !sts_busy || sts_irq) begin
      fail("status pins do not follow STATUS");
    end
    expect_reg(16'h008, 32'h0000_053f);
    write_reg(16'h004, CTRL_RESET | 32'h1_0000);
    repeat (3) @(posedge clk_core);
    if (!sts_irq) begin
      fail("interrupt not raised");
    end
    write_reg(16'h008, 32'h0000_0000);
    expect_reg(16'h008, 32'h0000_053f);
    write_reg(16'h008, 32'h0000_0002);
    expect_reg(16'h008, 32'h0000_053d);
    write_reg(16'h008, 32'h0000_0038);
    expect_reg(16'h008, 32'h0000_0505);
    repeat (3) @(posedge clk_core);
    if (sts_irq || sts_done || sts_loaded) begin
      fail("status pins not cleared");
    end
    expect_reg(16'h068, 32'd1);
    // MSG_GOOD is cleared when an acquisition starts
    core_pulse(acq_start);
    busy = 1'b0;
    state = 4'd0;
    expect_reg(16'h008, 32'h0000_0000);
    // a set in the same cycle as the W1C write wins
    core_pulse(acq_done_pulse);
    race_done = 1'b1;
    write_reg(16'h008, 32'h0000_0002);
    race_done = 1'b0;
    expect_reg(16'h008, 32'h0000_0002);
    write_reg(16'h008, 32'h0000_0002);
    expect_reg(16'h008, 32'h0000_0000);
    core_pulse(msg_bad_pulse);
    race_bad = 1'b1;
    write_reg(16'h008, 32'h0000_0010);
    race_bad = 1'b0;
    expect_reg(16'h008, 32'h0000_0010);
    write_reg(16'h008, 32'h0000_0010);
    write_reg(16'h004, CTRL_RESET);
    expect_reg(16'h068, 32'd3);
    // FRAMES follows the last symbol of each frame
    @(posedge clk_core);
    #500;
    fsym_valid = 1'b1;
    fsym_index = 7'd127;
    fsym_frame = 16'd4;
    @(posedge clk_core);
    #500;
    fsym_valid = 1'b0;
    expect_reg(16'h064, 32'd5);
    core_pulse(acq_start);
    expect_reg(16'h064, 32'd0);
  endtask

  // resets in mid-transfer
  // A write of value ~old over old is cut by a reset after a given delay,
  // and the port is used again in the first clk_reg cycle after the reset.
  task automatic reg_reset_write(input int delay);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit completed;
    old_value = {$urandom} & 32'h7fff;
    new_value = ~old_value & 32'h7fff;
    write_reg(16'h00C, old_value);
    fork
      access(1'b1, 16'h00C, new_value, value, completed);
      begin
        #(delay);
        rst_reg_n = 1'b0;
        #(REG_RESET);
        rst_reg_n = 1'b1;
      end
    join
    wait (rst_reg_n);
    access(1'b0, 16'h00C, '0, value, completed);
    if (!completed || (value !== old_value && value !== new_value)) begin
      fail($sformatf("register reset at %0d: PILOT_COARSE %h, old %h new %h", delay, value, old_value, new_value));
    end
  endtask

  task automatic reg_reset_read(input int delay);
    logic [31:0] value;
    bit completed;
    fork
      access(1'b0, 16'h010, '0, value, completed);
      begin
        #(delay);
        rst_reg_n = 1'b0;
        #(REG_RESET);
        rst_reg_n = 1'b1;
      end
    join
    wait (rst_reg_n);
    if (completed && value !== {24'd0, thresh}) begin
      fail("read cut by a register reset gave wrong data");
    end
    expect_reg(16'h018, rx_chip);
    expect_reg(16'h010, {24'd0, thresh});
  endtask

  task automatic core_reset_write(input int delay);
    logic [31:0] value;
    bit completed;
    write_reg(16'h014, 32'h0);
    fork
      access(1'b1, 16'h014, 32'hf, value, completed);
      begin
        #(delay);
        rst_core_n = 1'b0;
        #(CORE_RESET);
        rst_core_n = 1'b1;
      end
    join
    if (!completed) begin
      fail("write held over a core reset was not completed");
    end
    wait (rst_core_n);
    access(1'b0, 16'h014, '0, value, completed);
    if (!completed || (value !== 32'hf && value !== 32'h7)) begin
      fail($sformatf("core reset at %0d: SOFT_SHIFT %h", delay, value));
    end
    expect_reg(16'h010, 32'd64);
  endtask

  task automatic joint_reset(input int delay, input int skew);
    logic [31:0] value;
    bit completed;
    fork
      access(1'b1, 16'h010, 32'h11, value, completed);
      begin
        #(delay);
        rst_reg_n = 1'b0;
        #(REG_RESET);
        rst_reg_n = 1'b1;
      end
      begin
        #(delay + skew);
        rst_core_n = 1'b0;
        #(CORE_RESET);
        rst_core_n = 1'b1;
      end
    join
    wait (rst_reg_n && rst_core_n);
    access(1'b0, 16'h010, '0, value, completed);
    if (!completed || (value !== 32'h11 && value !== 32'd64)) begin
      fail($sformatf("joint reset at %0d: THRESH %h", delay, value));
    end
  endtask

  // answered write against a core reset
  // The requester holds reg_req for hold clk_reg cycles after reg_ack, and
  // rst_core_n falls delay ps after the request, or after reg_ack is seen.
  // A write answered before the reset, or at the first two clk_reg edges
  // after rst_core_n falls, must leave the reset value behind, and one
  // answered after the reset must leave the written value.
  localparam int FAST_CORE_RESET = 62500;
  localparam int HOLDS [8] = '{0, 1, 2, 3, 6, 12, 25, 30};
  localparam int REQUEST_HOLDS [5] = '{0, 1, 2, 3, 25};
  localparam logic [31:0] PILOT_WRITTEN = 32'd27538;
  localparam logic [31:0] CTRL_START = 32'h0000_0105;

  int unsigned reg_edges = 0;
  int unsigned answered_before = 0;
  int unsigned answered_after = 0;

  always @(posedge clk_reg) begin
    reg_edges++;
  end

  task automatic answered_write_reset(input logic [15:0] address, input logic [31:0] data,
                                      input logic [31:0] read_back, input logic [31:0] reset_value,
                                      input bit from_ack, input int delay, input int length, input int hold);
    int unsigned ack_edge;
    int unsigned fall_edge;
    int unsigned starts_after;
    realtime ack_time;
    realtime rise_time;
    logic [31:0] value;
    bit acknowledged;
    bit completed;
    bit prior;
    int cycles;
    acknowledged = 1'b0;
    repeat (10) @(posedge clk_reg);
    #1000;
    fork
      begin
        if (!from_ack && delay < 0) begin
          #(-delay);
        end
        reg_wr = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        cycles = 0;
        while (!reg_ack && cycles <= watchdog_cycles) begin
          @(posedge clk_reg);
          #1000;
          cycles++;
        end
        if (!reg_ack) begin
          fail($sformatf("no acknowledge for %h over a core reset", address));
        end
        ack_edge = reg_edges;
        ack_time = $realtime - 1000;
        acknowledged = 1'b1;
        repeat (hold) begin
          @(posedge clk_reg);
          #1000;
        end
        reg_req = 1'b0;
        reg_wr = 1'bx;
        reg_addr = 'x;
        reg_wdata = 'x;
        cycles = 0;
        while (reg_ack && cycles <= watchdog_cycles) begin
          @(posedge clk_reg);
          #1000;
          cycles++;
        end
        if (cycles != 2) begin
          fail($sformatf("reg_ack fell at edge %0d after reg_req, %0d cycles held", cycles, hold));
        end
      end
      begin
        if (from_ack) begin
          wait (acknowledged);
          #(delay);
        end else if (delay > 0) begin
          #(delay);
        end
        // Reset times are odd in ps and clk_reg edges even, so the edge count
        // at the fall is never ambiguous.
        #7;
        rst_core_n = 1'b0;
        fall_edge = reg_edges;
        #(length);
        rst_core_n = 1'b1;
        rise_time = $realtime;
        starts_after = starts;
      end
    join

    if (ack_edge <= fall_edge || ack_edge - fall_edge <= 2) begin
      prior = 1'b1;
      answered_before++;
    end else begin
      prior = 1'b0;
      answered_after++;
      if (ack_time < rise_time) begin
        fail($sformatf("reg_ack rose at edge %0d of a core reset", ack_edge - fall_edge));
      end
    end

    repeat (4) @(posedge clk_core);
    access(1'b0, address, '0, value, completed);
    if (!completed || value !== (prior ? reset_value : read_back)) begin
      fail($sformatf("%s %h after a %0d ps core reset %0d ps from %s, reg_ack at clk_reg edge %0d from the reset, %0d cycles held: reads %h, expected %h",
                     prior ? "answered write" : "write carried out after", address, length, delay,
                     from_ack ? "reg_ack" : "reg_req", int'(ack_edge) - int'(fall_edge), hold, value,
                     prior ? reset_value : read_back));
    end
    if (address == 16'h004 && starts != starts_after + (prior ? 0 : 1)) begin
      fail($sformatf("%0d start pulses after a core reset, write answered %s it",
                     starts - starts_after, prior ? "before" : "after"));
    end
  endtask

  // sweep plan
  // A row runs count cases, with the reset at delay, delay + step and so on.
  // Every case goes through one call site, because Verilator's coverage
  // build, which splits large functions, loses the join of a fork inlined at
  // many sites.
  typedef struct {
    logic [15:0] address;
    bit          from_ack;
    int          delay;
    int          step;
    int          count;
    int          length;
    int          hold;
  } sweep_row_t;

  task automatic core_reset_sweep();
    sweep_row_t rows[$];
    logic [31:0] data;
    logic [31:0] read_back;
    logic [31:0] reset_value;
    rows.push_back('{16'h00C, 1'b1, 79000, 0, 1, CORE_RESET, 25});
    rows.push_back('{16'h004, 1'b1, 79000, 0, 1, CORE_RESET, 25});
    foreach (REQUEST_HOLDS[h]) begin
      rows.push_back('{16'h00C, 1'b0, -150000, 3702, 96, CORE_RESET, REQUEST_HOLDS[h]});
      rows.push_back('{16'h00C, 1'b0, -150000, 3702, 96, FAST_CORE_RESET, REQUEST_HOLDS[h]});
    end
    // A requester that drops reg_req at once meets a replay only when reg_ack
    // rises late in the second clk_reg cycle of a short reset, so that window
    // is swept finely.
    rows.push_back('{16'h00C, 1'b0, 60000, 502, 64, FAST_CORE_RESET, 0});
    foreach (HOLDS[h]) begin
      rows.push_back('{16'h00C, 1'b1, 0, 27404, 24, CORE_RESET, HOLDS[h]});
      rows.push_back('{16'h00C, 1'b1, 13702, 27404, 24, FAST_CORE_RESET, HOLDS[h]});
    end

    foreach (rows[r]) begin
      if (rows[r].address == 16'h004) begin
        data = CTRL_START;
        read_back = 32'h0000_0104;
        reset_value = CTRL_RESET;
      end else begin
        data = PILOT_WRITTEN;
        read_back = PILOT_WRITTEN;
        reset_value = 32'h0;
      end
      for (int k = 0; k < rows[r].count; k++) begin
        answered_write_reset(rows[r].address, data, read_back, reset_value, rows[r].from_ack,
                             rows[r].delay + k * rows[r].step, rows[r].length, rows[r].hold);
      end
    end
  endtask

  // transfers back to back
  // Each request is raised just after reg_ack falls, and each read returns
  // the write before it.
  task automatic back_to_back();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    bit completed;
    for (int k = 0; k < 24; k++) begin
      case (k % 3)
        0: begin
          address = 16'h00C;
          mask = 32'h7fff;
        end
        1: begin
          address = 16'h010;
          mask = 32'hff;
        end
        default: begin
          address = 16'h014;
          mask = 32'hf;
        end
      endcase
      data = $urandom;
      access(1'b1, address, data, value, completed, 0);
      if (!completed) begin
        fail($sformatf("write %h not completed back to back", address));
      end
      access(1'b0, address, '0, value, completed, 0);
      if (!completed || value !== (data & mask)) begin
        fail($sformatf("read %h back to back gave %h, expected %h", address, value, data & mask));
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("revision=%d", revision));
    repeat (2) @(posedge clk_reg);
    checking = 1'b1;
    #(CORE_RESET);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    check_reset_values();
    check_map();
    check_rw();
    check_commands();
    check_status();
    $display("map, commands and status checked");

    for (int k = 0; k < 60; k++) begin
      reg_reset_write(k * 4111 + 500);
    end
    for (int k = 0; k < 60; k++) begin
      reg_reset_read(k * 4111 + 500);
    end
    $display("register reset sweeps done");

    for (int k = 0; k < 60; k++) begin
      core_reset_write(k * 4111 + 500);
    end
    $display("core reset sweep done");

    for (int k = 0; k < 40; k++) begin
      joint_reset(k * 4111 + 500, (k % 5 - 2) * 20000 + 40000);
    end
    $display("joint reset sweep done");

    back_to_back();
    $display("back-to-back transfers done");

    core_reset_sweep();
    $display("answered writes against a core reset: %0d answered before it, %0d after it",
             answered_before, answered_after);
    if (answered_before == 0 || answered_after == 0) begin
      fail("the core reset sweep did not reach both outcomes");
    end
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(CORE_RESET);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    check_reset_values();

    $display("reg_ack at the %0dth to %0dth rising clk_reg edge after reg_req", ack_latency_min, ack_latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL reg_path, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd4_000_000_000);
    $display("BENCH FAIL reg_path watchdog");
    $finish;
  end

endmodule
