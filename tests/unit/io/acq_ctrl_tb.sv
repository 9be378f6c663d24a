// Acquisition sequencer: dwell start rule, finger base, timing path, ends
`timescale 1ps / 1ps

module acq_ctrl_tb;

  localparam int CHIP_CYCLES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  // clock from +period_ns, 7.575 ns unless given
  int period = 7575;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period = int'(period_ns * 1000.0);
    end
    forever begin
      #(period / 2);
      clk = ~clk;
    end
  end

  logic         start_cmd = 1'b0;
  logic         abort_cmd = 1'b0;
  logic         search_only_cfg = 1'b0;
  logic [1:0]   coh_len_cfg = 2'd2;
  logic [3:0]   dwells_cfg = 4'd2;
  logic [14:0]  pilot_cfg = '0;
  logic [7:0]   thresh_cfg = 8'd64;
  logic [3:0]   soft_shift_cfg = 4'd7;
  logic         smp_alive = 1'b1;
  logic [31:0]  rx_chip = 32'hffff_f000;
  logic         srch_start;
  logic         srch_first;
  logic         srch_last;
  logic [31:0]  srch_base;
  logic [14:0]  srch_phase;
  logic [1:0]   coh_len;
  logic [7:0]   thresh;
  logic         srch_done = 1'b0;
  logic [35:0]  path_hyp = '0;
  logic [3:0]   path_valid = '0;
  logic         fing_start;
  logic         fing_stop;
  logic [31:0]  fing_base;
  logic [3:0]   fing_enable;
  logic [35:0]  fing_hyp;
  logic [3:0]   soft_shift;
  logic         msg_good = 1'b0;
  logic         msg_bad = 1'b0;
  logic         tl_go;
  logic         tl_cancel;
  logic [31:0]  timing_base;
  logic         timing_half;
  logic         tl_loaded = 1'b0;
  logic         busy;
  logic [3:0]   state;
  logic         acq_start;
  logic         acq_done;
  logic         smp_abort;

  acq_ctrl u_acq_ctrl (.*);

  int unsigned errors = 0;

  task automatic fail(input string text);
    $display("%0t ERROR %s", $time, text);
    errors = errors + 1;
  endtask

  // receive chip counter, wrapping through 2^32 early in the run
  int unsigned divider = 0;

  always @(posedge clk) begin
    if (smp_alive) begin
      divider = (divider + 1) % CHIP_CYCLES;
      if (divider == 0) begin
        rx_chip <= rx_chip + 1;
      end
    end
  end

  // pulse counts and the search model
  int unsigned starts = 0;
  int unsigned dones = 0;
  int unsigned smp_aborts = 0;
  int unsigned dwells_seen = 0;
  int unsigned fing_starts = 0;
  int unsigned fing_stops = 0;
  int unsigned tl_gos = 0;
  int unsigned tl_cancels = 0;
  logic [31:0] first_base;
  logic [31:0] expected_base;
  bit search_running = 1'b0;
  int unsigned search_cycles = 200;
  logic [31:0] done_chip;
  // When set, the last dwell ends where the frame boundary lies exactly
  // boundary_offset chips from rx_chip + 64.
  bit boundary_mode = 1'b0;
  int boundary_offset = 0;
  logic [14:0] pilot_run = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      starts += acq_start;
      dones += acq_done;
      smp_aborts += smp_abort;
      fing_starts += fing_start;
      fing_stops += fing_stop;
      tl_gos += tl_go;
      tl_cancels += tl_cancel;
      if (start_cmd && !busy) begin
        first_base = rx_chip + 64;
        expected_base = first_base;
      end
      if (srch_start) begin
        if (search_running) begin
          fail("dwell started while one runs");
        end
        if (srch_base !== expected_base) begin
          fail($sformatf("dwell %0d base %h, expected %h", dwells_seen, srch_base, expected_base));
        end
        if (!(rx_chip - srch_base > 1088 && rx_chip - srch_base < 1100)) begin
          fail($sformatf("dwell %0d started at rx_chip %h for base %h", dwells_seen, rx_chip, srch_base));
        end
        if (srch_phase !== 15'(srch_base - {17'd0, pilot_run})) begin
          fail("dwell code phase");
        end
        if (srch_first !== (dwells_seen == 0)) begin
          fail("srch_first");
        end
        dwells_seen++;
        expected_base = expected_base + 1024;
        search_running = 1'b1;
        fork
          begin
            repeat (search_cycles) @(posedge clk);
            #500;
            while (boundary_mode && srch_last && 15'(rx_chip + 64 + boundary_offset - pilot_run) != 15'd0) begin
              @(posedge clk);
              #500;
            end
            srch_done = 1'b1;
            done_chip = rx_chip;
            @(posedge clk);
            #500;
            srch_done = 1'b0;
            search_running = 1'b0;
          end
        join_none
      end
    end
  end

  // ends never come from an idle sequencer and busy follows the state
  always @(posedge clk) begin
    if (rst_n && busy !== (state != 4'd0)) begin
      fail("busy does not follow the state");
    end
    if (rst_n && smp_abort && !acq_done) begin
      fail("smp_abort without acq_done");
    end
  end

  // The loader holds a result from tl_go until the transfer or a cancel, and
  // takes a cancel that comes with tl_go before the go.
  bit loader_busy = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      loader_busy = 1'b0;
    end else begin
      if (tl_cancel && state != 4'd5) begin
        fail($sformatf("tl_cancel in state %0d", state));
      end
      if (tl_go && loader_busy) begin
        fail("tl_go while the loader holds a result");
      end
      if (tl_cancel || tl_loaded) begin
        loader_busy = 1'b0;
      end
      if (tl_go && !tl_cancel) begin
        loader_busy = 1'b1;
      end
    end
  end

  task automatic pulse(ref logic signal);
    @(posedge clk);
    #500;
    signal = 1'b1;
    @(posedge clk);
    #500;
    signal = 1'b0;
  endtask

  task automatic wait_state(input logic [3:0] target, input int limit);
    int cycles;
    cycles = 0;
    while (state != target && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    #500;
    if (state != target) begin
      fail($sformatf("state %0d not reached, still %0d", target, state));
    end
  endtask

  task automatic begin_acquisition(input int dwells, input bit only);
    pilot_run = pilot_cfg;
    dwells_cfg = 4'(dwells);
    search_only_cfg = only;
    dwells_seen = 0;
    pulse(start_cmd);
    if (!busy) begin
      fail("START not taken");
    end
  endtask

  // finger base and timing path for the current paths
  task automatic check_fingers();
    logic [31:0] end_chip;
    logic [31:0] expected_fing;
    int earliest;
    logic signed [9:0] delta;
    logic [31:0] expected_timing;
    wait_state(4'd4, 200000);
    end_chip = done_chip + 64;
    expected_fing = end_chip;
    while (15'(expected_fing - {17'd0, pilot_run}) != 15'd0) begin
      expected_fing++;
    end
    if (fing_base !== expected_fing) begin
      fail($sformatf("fing_base %h, expected %h (end %h, pilot %h)", fing_base, expected_fing, end_chip, pilot_run));
    end
    if (fing_enable !== path_valid || fing_hyp !== path_hyp) begin
      fail("fingers not assigned to the valid paths");
    end
    earliest = 512;
    for (int f = 0; f < 4; f++) begin
      if (path_valid[f] && int'(path_hyp[9 * f +: 9]) < earliest) begin
        earliest = int'(path_hyp[9 * f +: 9]);
      end
    end
    delta = 10'(earliest) - 10'sd128;
    expected_timing = fing_base + 32'(delta >>> 1);
    if (timing_base !== expected_timing || timing_half !== delta[0]) begin
      fail($sformatf("timing %h/%0d, expected %h/%0d for hypothesis %0d", timing_base, timing_half, expected_timing, delta[0], earliest));
    end
  endtask

  task automatic set_paths(input logic [8:0] h0, input logic [8:0] h1, input logic [8:0] h2, input logic [8:0] h3,
                           input logic [3:0] valid);
    path_hyp = {h3, h2, h1, h0};
    path_valid = valid;
  endtask

  task automatic full_run(input int dwells, input logic [14:0] pilot);
    int unsigned dones_before;
    int unsigned gos_before;
    int unsigned cancels_before;
    dones_before = dones;
    cancels_before = tl_cancels;
    pilot_cfg = pilot;
    begin_acquisition(dwells, 1'b0);
    pilot_cfg = ~pilot;
    check_fingers();
    if (dwells_seen != (dwells == 0 ? 1 : dwells)) begin
      fail($sformatf("%0d dwells for DWELLS %0d", dwells_seen, dwells));
    end
    gos_before = tl_gos;
    pulse(msg_good);
    @(posedge clk);
    #500;
    if (tl_gos != gos_before + 1 || state != 4'd5) begin
      fail($sformatf("good message did not start the loader, state %0d", state));
    end
    repeat (5) @(posedge clk);
    pulse(tl_loaded);
    @(posedge clk);
    #500;
    if (busy || dones != dones_before + 1 || tl_cancels != cancels_before) begin
      fail("load did not end the acquisition");
    end
    pilot_cfg = pilot;
  endtask

  task automatic check_end(input string name, input int unsigned dones_before, input int unsigned aborts_expected);
    repeat (3) @(posedge clk);
    #500;
    if (busy || dones != dones_before + 1 || smp_aborts != aborts_expected) begin
      fail($sformatf("%s: busy %0d, %0d ends, %0d sample aborts", name, busy, dones - dones_before, smp_aborts));
    end
  endtask

  // edges that took srch_start and srch_done
  int unsigned edges = 0;
  int unsigned srch_start_edge = 0;
  int unsigned srch_done_edge = 0;

  always @(posedge clk) begin
    edges++;
    if (srch_start) begin
      srch_start_edge = edges;
    end
    if (srch_done) begin
      srch_done_edge = edges;
    end
  end

  // to 700 ps after clk edge number target, for inputs taken at the edge after it
  task automatic after_edge(input int unsigned target);
    while (edges < target) begin
      @(posedge clk);
      #1;
    end
    #699;
  endtask

  // end checker
  // Once armed, it expects the acquisition to end at edge number watch_end_edge,
  // or, when that is 0, at the edge that takes srch_done, with smp_abort as
  // watch_abort gives and never before. A dwell stopped at watch_stop_edge
  // reads DRAIN until then.
  bit watching = 1'b0;
  string watch_name;
  int unsigned watch_end_edge;
  int unsigned watch_stop_edge;
  int unsigned watch_limit;
  bit watch_abort;

  always @(posedge clk) begin
    #1;
    if (watching) begin
      if (acq_done) begin
        if (smp_abort !== watch_abort) begin
          fail($sformatf("%s: smp_abort %0d with acq_done", watch_name, smp_abort));
        end
        if (watch_end_edge == 0 && edges != srch_done_edge) begin
          fail($sformatf("%s: acq_done %0d edges after the dwell's end", watch_name,
                         int'(edges) - int'(srch_done_edge)));
        end
        if (watch_end_edge != 0 && edges != watch_end_edge) begin
          fail($sformatf("%s: acq_done at edge %0d, expected %0d", watch_name, edges, watch_end_edge));
        end
        watching = 1'b0;
      end else if (!busy) begin
        fail($sformatf("%s: idle with no acq_done", watch_name));
        watching = 1'b0;
      end else if (edges > watch_limit) begin
        fail($sformatf("%s: no end", watch_name));
        watching = 1'b0;
      end else begin
        if (smp_abort) begin
          fail($sformatf("%s: smp_abort before the end", watch_name));
        end
        if (watch_end_edge == 0 && watch_stop_edge != 0 && edges >= watch_stop_edge && state != 4'd6) begin
          fail($sformatf("%s: state %0d after the stop, not DRAIN", watch_name, state));
        end
      end
    end
  end

  task automatic watch_end(input string name, input int unsigned end_edge, input bit abort_expected,
                           input int unsigned stop_edge);
    watch_name = name;
    watch_end_edge = end_edge;
    watch_abort = abort_expected;
    watch_stop_edge = stop_edge;
    watch_limit = edges + 3 * search_cycles + 5000;
    watching = 1'b1;
  endtask

  // sample reset during a dwell
  localparam int DROP_OFFSETS [11] = '{0, 1, 2, 7, 50, 100, 150, 190, 195, 196, 197};

  // smp_alive is low at the edges offset + 1 to offset + length counted from
  // the edge that took srch_start of the first dwell, and with abort_offset
  // of 0 or more ABORT comes first, at edge abort_offset + 1.
  task automatic dwell_sample_reset(input int dwells, input bit only, input int offset, input int length,
                                    input int abort_offset);
    int unsigned started;
    int unsigned first_edge;
    int unsigned stop_edge;
    string name;
    name = $sformatf("sample reset at dwell edge %0d for %0d cycles", offset + 1, length);
    if (abort_offset >= 0) begin
      name = {name, $sformatf(" after ABORT at edge %0d", abort_offset + 1)};
    end
    started = srch_start_edge;
    begin_acquisition(dwells, only);
    while (srch_start_edge == started) begin
      @(posedge clk);
      #1;
    end
    first_edge = srch_start_edge;
    stop_edge = first_edge + 1 + (abort_offset >= 0 ? abort_offset : offset);
    watch_end(name, 0, abort_offset < 0, stop_edge);
    if (abort_offset >= 0) begin
      after_edge(first_edge + abort_offset);
      abort_cmd = 1'b1;
      after_edge(first_edge + abort_offset + 1);
      abort_cmd = 1'b0;
    end
    after_edge(first_edge + offset);
    smp_alive = 1'b0;
    after_edge(first_edge + offset + length);
    smp_alive = 1'b1;
    wait (!watching && !search_running);
    @(posedge clk);
    #500;
    if (busy) begin
      fail($sformatf("%s: busy after the end", name));
    end
  endtask

  // sample reset while waiting for the first dwell's chips
  task automatic wait_sample_reset(input int offset);
    int unsigned begun;
    string name;
    name = $sformatf("sample reset at WAIT edge %0d", offset + 1);
    begin_acquisition(1, 1'b1);
    begun = edges;
    if (state != 4'd1) begin
      fail($sformatf("%s: state %0d", name, state));
    end
    watch_end(name, begun + offset + 1, 1'b1, 0);
    after_edge(begun + offset);
    smp_alive = 1'b0;
    after_edge(begun + offset + 3);
    smp_alive = 1'b1;
    wait (!watching);
    if (dwells_seen != 0) begin
      fail($sformatf("%s: a dwell started", name));
    end
  endtask

  initial begin
    int unsigned dones_before;
    int unsigned aborts_before;
    int unsigned cancels_before;
    repeat (3) @(posedge clk);
    #500;
    rst_n = 1'b1;

    // full acquisitions, the first across the rx_chip wrap
    set_paths(9'd140, 9'd100, 9'd120, 9'd250, 4'b1101);
    full_run(3, 15'h1234);
    set_paths(9'd129, 9'd127, 9'd0, 9'd255, 4'b1111);
    full_run(0, 15'h7fff);
    set_paths(9'd255, 9'd3, 9'd128, 9'd64, 4'b0001);
    full_run(1, 15'h0000);
    set_paths(9'd131, 9'd130, 9'd128, 9'd129, 4'b0011);
    full_run(15, 15'h4000);
    // the finger base on and next to a frame boundary
    boundary_mode = 1'b1;
    for (int offset = -1; offset <= 1; offset++) begin
      boundary_offset = offset;
      full_run(1, 15'h2a2a);
    end
    boundary_mode = 1'b0;
    $display("full acquisitions done");

    // search only
    dones_before = dones;
    begin_acquisition(2, 1'b1);
    wait_state(4'd0, 20000);
    if (dwells_seen != 2 || fing_starts != 7 || dones != dones_before + 1) begin
      fail("search-only run");
    end

    // a bad message ends the acquisition
    dones_before = dones;
    begin_acquisition(1, 1'b0);
    wait_state(4'd4, 20000);
    pulse(msg_bad);
    check_end("bad message", dones_before, smp_aborts);

    // no valid path
    set_paths(9'd1, 9'd2, 9'd3, 9'd4, 4'b0000);
    dones_before = dones;
    begin_acquisition(1, 1'b0);
    wait_state(4'd0, 20000);
    check_end("no path", dones_before, smp_aborts);
    set_paths(9'd140, 9'd100, 9'd120, 9'd250, 4'b0111);

    // START while busy is ignored
    begin_acquisition(2, 1'b0);
    repeat (10) @(posedge clk);
    pulse(start_cmd);
    if (starts != 11) begin
      fail("START taken while busy");
    end

    // ABORT in each state: waiting, searching (drains the dwell), demodulating
    dones_before = dones;
    pulse(abort_cmd);
    check_end("abort while waiting", dones_before, smp_aborts);
    dones_before = dones;
    begin_acquisition(2, 1'b0);
    wait_state(4'd2, 20000);
    pulse(abort_cmd);
    @(posedge clk);
    #500;
    if (state != 4'd6) begin
      fail("abort in a dwell does not drain it");
    end
    wait_state(4'd0, 1000);
    check_end("abort in a dwell", dones_before, smp_aborts);
    dones_before = dones;
    begin_acquisition(1, 1'b0);
    wait_state(4'd4, 20000);
    pulse(abort_cmd);
    check_end("abort in demodulation", dones_before, smp_aborts);
    if (fing_stops != 9) begin
      fail($sformatf("%0d finger stops", fing_stops));
    end
    $display("ends by message, path and ABORT done");

    // a sample reset in each state, in LOAD with a cancel
    for (int target = 1; target <= 5; target++) begin
      dones_before = dones;
      aborts_before = smp_aborts;
      cancels_before = tl_cancels;
      begin_acquisition(1, 1'b0);
      if (target == 5) begin
        wait_state(4'd4, 20000);
        pulse(msg_good);
      end
      wait_state(4'(target), 20000);
      @(posedge clk);
      #500;
      smp_alive = 1'b0;
      repeat (4) @(posedge clk);
      if (target == 2) begin
        wait_state(4'd0, 1000);
      end
      check_end($sformatf("sample reset in state %0d", target), dones_before, aborts_before + 1);
      if (tl_cancels != cancels_before + (target == 5 ? 1 : 0)) begin
        fail($sformatf("sample reset in state %0d: %0d cancels", target, tl_cancels - cancels_before));
      end
      smp_alive = 1'b1;
    end
    $display("sample resets done");

    // ABORT in LOAD cancels the loader and ends the acquisition at once
    dones_before = dones;
    cancels_before = tl_cancels;
    begin_acquisition(1, 1'b0);
    wait_state(4'd4, 20000);
    pulse(msg_good);
    repeat (10) @(posedge clk);
    pulse(abort_cmd);
    if (busy || tl_cancels != cancels_before + 1) begin
      fail("abort in a load did not cancel at once");
    end
    check_end("abort in a load", dones_before, smp_aborts);

    // ABORT in the first cycle of LOAD, together with tl_go
    dones_before = dones;
    begin_acquisition(1, 1'b0);
    wait_state(4'd4, 20000);
    @(posedge clk);
    #500;
    msg_good = 1'b1;
    @(posedge clk);
    #500;
    msg_good = 1'b0;
    abort_cmd = 1'b1;
    #100;
    if (!tl_go || !tl_cancel) begin
      fail("ABORT not in the cycle of tl_go");
    end
    @(posedge clk);
    #500;
    abort_cmd = 1'b0;
    check_end("abort with tl_go", dones_before, smp_aborts);

    // ABORT in the cycle the transfer is reported ends the acquisition once
    dones_before = dones;
    begin_acquisition(1, 1'b0);
    wait_state(4'd4, 20000);
    pulse(msg_good);
    repeat (10) @(posedge clk);
    #500;
    tl_loaded = 1'b1;
    abort_cmd = 1'b1;
    @(posedge clk);
    #500;
    tl_loaded = 1'b0;
    abort_cmd = 1'b0;
    check_end("abort with the transfer", dones_before, smp_aborts);
    $display("ends in LOAD done");

    // core reset in mid-acquisition
    begin_acquisition(2, 1'b0);
    wait_state(4'd2, 20000);
    #1234;
    rst_n = 1'b0;
    #500;
    if (busy || srch_start || fing_start || tl_go || acq_done) begin
      fail("core reset did not clear the sequencer");
    end
    #(3 * period);
    rst_n = 1'b1;
    wait (!search_running);
    dones_before = dones;
    set_paths(9'd128, 9'd129, 9'd130, 9'd131, 4'b1111);
    full_run(2, 15'h0101);
    $display("core reset done");

    // sample resets that end a dwell early, SMP_ABORT with DONE at its end
    foreach (DROP_OFFSETS[k]) begin
      for (int length = 1; length <= 4; length += 3) begin
        dwell_sample_reset(1, 1'b1, DROP_OFFSETS[k], length, -1);
      end
    end
    dwell_sample_reset(2, 1'b1, 100, 3, -1);
    dwell_sample_reset(1, 1'b0, 60, 4, -1);
    // in the cycle srch_done comes, and over it
    dwell_sample_reset(1, 1'b1, search_cycles, 1, -1);
    dwell_sample_reset(1, 1'b1, search_cycles, 3, -1);
    dwell_sample_reset(1, 1'b1, search_cycles - 1, 2, -1);
    dwell_sample_reset(1, 1'b1, search_cycles - 2, 5, -1);
    // after ABORT, in its drain
    dwell_sample_reset(1, 1'b1, 80, 3, 20);
    dwell_sample_reset(1, 1'b1, 1, 2, 0);
    dwell_sample_reset(1, 1'b1, search_cycles - 1, 4, 20);
    // in WAIT
    wait_sample_reset(0);
    wait_sample_reset(10);
    wait_sample_reset(1000);
    $display("sample resets against a dwell done");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL acq_ctrl, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd10_000_000_000);
    $display("BENCH FAIL acq_ctrl watchdog");
    $finish;
  end

endmodule
