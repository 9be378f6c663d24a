// Testbench of the correlator bank: buffer, window and lanes, energy, peak sorter and fingers
//
// The bench plays the acquisition sequencer. It writes a pilot with four paths
// and a Walsh-32 data channel into the buffer, runs a search of several dwells
// and checks every energy sum and the kept paths against sums it forms itself
// from the same chip words. A second search follows, then a full-scale clean
// pilot whose sums saturate, and at last it demodulates on the four paths and
// checks every finger symbol.
`timescale 1ns/1ps

module bank_tb #(
  parameter int LANES = 16
);

  localparam int PERIOD  = 32768;
  localparam int CHIPS   = 20480;
  localparam int GROUPS  = (256 + LANES - 1) / LANES;
  localparam int PILOT   = 15000;
  localparam int PATHS   = 4;

  logic         clk;
  logic         rst_n;
  logic         scan_en;

  // sample FIFO side
  logic         chip_valid;
  logic [31:0]  chip_word;
  logic [31:0]  rx_chip;
  logic         chip_tick;

  // sequencer side
  logic         srch_start;
  logic         srch_first;
  logic         srch_last;
  logic [31:0]  srch_base;
  logic [14:0]  srch_phase;
  logic [1:0]   coh_len;
  logic [7:0]   thresh;
  logic         srch_done;
  logic [35:0]  path_hyp;
  logic [127:0] path_energy;
  logic [3:0]   path_valid;
  logic         fing_start;
  logic         fing_stop;
  logic [31:0]  fing_base;
  logic [3:0]   fing_enable;
  logic [35:0]  fing_hyp;
  logic         fsym_valid;
  logic [1:0]   fsym_finger;
  logic [6:0]   fsym_index;
  logic [15:0]  fsym_frame;
  logic [17:0]  fsym_pilot_i;
  logic [17:0]  fsym_pilot_q;
  logic [17:0]  fsym_data_i;
  logic [17:0]  fsym_data_q;

  // between the units
  logic         rd_en;
  logic [10:0]  rd_addr;
  logic [31:0]  rd_data;
  logic         burst_go;
  logic [10:0]  burst_chip;
  logic         burst_half;
  logic [1:0]   burst_lane;
  logic         burst_clear;
  logic         burst_init;
  logic         burst_save;
  logic         burst_tag;
  logic         burst_ready;
  logic         burst_done;
  logic [1:0]   done_lane;
  logic         done_tag;
  logic [17:0]  fing_pilot_i;
  logic [17:0]  fing_pilot_q;
  logic [17:0]  fing_data_i;
  logic [17:0]  fing_data_q;
  logic         chain_valid;
  logic [8:0]   chain_hyp;
  logic         chain_open;
  logic         chain_close;
  logic         chain_odd;
  logic [37:0]  chain_data;
  logic         cand_valid;
  logic [7:0]   cand_hyp;
  logic [31:0]  cand_energy;
  logic         dwell_end;

  smp_buffer u_smp_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .chip_valid (chip_valid),
    .chip_word  (chip_word),
    .rx_chip    (rx_chip),
    .chip_tick  (chip_tick),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  srch_window #(
    .LANES (LANES)
  ) u_srch_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .srch_start   (srch_start),
    .srch_base    (srch_base),
    .srch_phase   (srch_phase),
    .coh_len      (coh_len),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .burst_go     (burst_go),
    .burst_chip   (burst_chip),
    .burst_half   (burst_half),
    .burst_lane   (burst_lane),
    .burst_clear  (burst_clear),
    .burst_init   (burst_init),
    .burst_save   (burst_save),
    .burst_tag    (burst_tag),
    .burst_ready  (burst_ready),
    .burst_done   (burst_done),
    .done_lane    (done_lane),
    .done_tag     (done_tag),
    .fing_pilot_i (fing_pilot_i),
    .fing_pilot_q (fing_pilot_q),
    .fing_data_i  (fing_data_i),
    .fing_data_q  (fing_data_q),
    .chain_valid  (chain_valid),
    .chain_hyp    (chain_hyp),
    .chain_open   (chain_open),
    .chain_close  (chain_close),
    .chain_odd    (chain_odd),
    .chain_data   (chain_data)
  );

  srch_energy u_srch_energy (
    .clk         (clk),
    .rst_n       (rst_n),
    .srch_start  (srch_start),
    .srch_first  (srch_first),
    .srch_last   (srch_last),
    .coh_len     (coh_len),
    .chain_valid (chain_valid),
    .chain_hyp   (chain_hyp),
    .chain_open  (chain_open),
    .chain_close (chain_close),
    .chain_odd   (chain_odd),
    .chain_data  (chain_data),
    .cand_valid  (cand_valid),
    .cand_hyp    (cand_hyp),
    .cand_energy (cand_energy),
    .dwell_end   (dwell_end)
  );

  peak_sort u_peak_sort (
    .clk         (clk),
    .rst_n       (rst_n),
    .srch_start  (srch_start),
    .srch_last   (srch_last),
    .thresh      (thresh),
    .cand_valid  (cand_valid),
    .cand_hyp    (cand_hyp),
    .cand_energy (cand_energy),
    .dwell_end   (dwell_end),
    .srch_done   (srch_done),
    .path_hyp    (path_hyp),
    .path_energy (path_energy),
    .path_valid  (path_valid)
  );

  finger_ctrl u_finger_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fing_start   (fing_start),
    .fing_stop    (fing_stop),
    .fing_base    (fing_base),
    .fing_enable  (fing_enable),
    .fing_hyp     (fing_hyp),
    .rx_chip      (rx_chip),
    .burst_ready  (burst_ready),
    .burst_go     (burst_go),
    .burst_chip   (burst_chip),
    .burst_half   (burst_half),
    .burst_lane   (burst_lane),
    .burst_clear  (burst_clear),
    .burst_init   (burst_init),
    .burst_save   (burst_save),
    .burst_tag    (burst_tag),
    .burst_done   (burst_done),
    .done_lane    (done_lane),
    .done_tag     (done_tag),
    .fing_pilot_i (fing_pilot_i),
    .fing_pilot_q (fing_pilot_q),
    .fing_data_i  (fing_data_i),
    .fing_data_q  (fing_data_q),
    .fsym_valid   (fsym_valid),
    .fsym_finger  (fsym_finger),
    .fsym_index   (fsym_index),
    .fsym_frame   (fsym_frame),
    .fsym_pilot_i (fsym_pilot_i),
    .fsym_pilot_q (fsym_pilot_q),
    .fsym_data_i  (fsym_data_i),
    .fsym_data_q  (fsym_data_q)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  longint cycle;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #40_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("%0d: %s", cycle, text);
  endtask

  // PN reference, as in the code generator's testbench
  bit pn_i [PERIOD];
  bit pn_q [PERIOD];

  task automatic build_reference(input int taps [], output bit chips [PERIOD]);
    bit raw [PERIOD - 1 + 15];
    int run;
    int last_zero;
    for (int n = 0; n < 15; n++)
      raw[n] = 1'b1;
    for (int n = 15; n < PERIOD - 1 + 15; n++) begin
      bit value;
      value = 1'b0;
      foreach (taps[t])
        value ^= raw[n - taps[t]];
      raw[n] = value;
    end
    run = 0;
    last_zero = -1;
    for (int n = 0; n < 2 * (PERIOD - 1); n++) begin
      run = raw[15 + n % (PERIOD - 1)] ? 0 : run + 1;
      if (run == 14 && last_zero < 0)
        last_zero = n % (PERIOD - 1);
    end
    for (int q = 0; q < PERIOD - 1; q++)
      chips[q] = raw[15 + (last_zero + 1 + q) % (PERIOD - 1)];
    chips[PERIOD - 1] = 1'b0;
  endtask

  function automatic int sign_of(bit chip);
    return chip ? -1 : 1;
  endfunction

  // received signal
  // PN phase 0 of the path at hypothesis 128 sits at chip PILOT. Each path adds
  // pilot and Walsh-32 data, half-chip samples are the mean of two chips.
  int path_hyps [PATHS];
  int path_gain [PATHS];
  int pilot_level;
  int data_level;
  int noise_level;
  logic [31:0] words [CHIPS];

  function automatic void chip_value(input int half_position, output int re, output int im);
    int t;
    int phase;
    int symbol;
    int data;
    int amplitude;
    t = half_position >>> 1;
    phase = ((t - PILOT) % PERIOD + PERIOD) % PERIOD;
    symbol = (((t - PILOT) % PERIOD + PERIOD) % PERIOD) / 256;
    data = ((symbol * 7 + 3) % 5 < 2) ? -1 : 1;
    amplitude = pilot_level + data_level * data * ((phase % 64) >= 32 ? -1 : 1);
    re = amplitude * sign_of(pn_i[phase]);
    im = amplitude * sign_of(pn_q[phase]);
  endfunction

  function automatic logic [7:0] sample_of(input int value);
    if (value > 127)
      return 8'd127;
    if (value < -128)
      return 8'h80;
    return 8'(value);
  endfunction

  function automatic logic [15:0] half_sample(input int x);
    int re;
    int im;
    re = 0;
    im = 0;
    for (int p = 0; p < PATHS; p++) begin
      int d;
      int r0;
      int i0;
      int r1;
      int i1;
      d = x - (path_hyps[p] - 128);
      if (d % 2 == 0) begin
        chip_value(d, r0, i0);
        re += path_gain[p] * r0;
        im += path_gain[p] * i0;
      end else begin
        chip_value(d - 1, r0, i0);
        chip_value(d + 1, r1, i1);
        re += path_gain[p] * (r0 + r1) / 2;
        im += path_gain[p] * (i0 + i1) / 2;
      end
    end
    re = re / 4 + int'($urandom_range(0, 2 * noise_level)) - noise_level;
    im = im / 4 + int'($urandom_range(0, 2 * noise_level)) - noise_level;
    return {sample_of(re), sample_of(im)};
  endfunction

  // chip source, one word every `gap` cycles
  int gap;
  int made;

  initial begin
    chip_valid = 1'b0;
    chip_word  = '0;
    made       = 0;
    @(posedge rst_n);
    forever begin
      repeat (gap - 1) @(posedge clk);
      #1;
      chip_word = {half_sample(2 * made), half_sample(2 * made + 1)};
      words[made] = chip_word;
      made++;
      chip_valid = 1'b1;
      @(posedge clk);
      #1 chip_valid = 1'b0;
    end
  end

  // despread sample at a half-chip position
  function automatic void despread(input int x, input int phase, output int yi, output int yq);
    logic [31:0] word;
    logic signed [7:0] in_i;
    logic signed [7:0] in_q;
    int pi;
    int pq;
    word = words[x >>> 1];
    if (x % 2 == 0) begin
      in_i = word[31:24];
      in_q = word[23:16];
    end else begin
      in_i = word[15:8];
      in_q = word[7:0];
    end
    pi = sign_of(pn_i[phase % PERIOD]);
    pq = sign_of(pn_q[phase % PERIOD]);
    yi = int'(in_i) * pi + int'(in_q) * pq;
    yq = int'(in_q) * pi - int'(in_i) * pq;
  endfunction

  function automatic longint scaled_square(input int sum, input int coh);
    int value;
    value = sum >>> (coh + 1);
    if (value > 8191)
      value = 8191;
    if (value < -8192)
      value = -8192;
    return longint'(value) * longint'(value);
  endfunction

  // search
  longint expected [256];
  longint pass_start;
  longint pass_end;
  int     max_overhead;

  longint done_end;

  always @(posedge clk)
    if (dwell_end)
      pass_end = cycle;

  task automatic dwell(input int base, input bit first, input bit last, input int coh);
    int length;
    int phase;
    int start_wait;
    length = 64 << coh;
    phase = ((base - PILOT) % PERIOD + PERIOD) % PERIOD;

    // the dwell begins once every chip it reads is written
    gap = 2;
    while (!(rx_chip > base + 1088))
      @(posedge clk);

    // reference group energies
    for (int h = 0; h < 256; h++) begin
      longint energy;
      energy = 0;
      for (int segment = 0; segment < 1024 / length; segment++) begin
        int sum_i;
        int sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int n = segment * length; n < (segment + 1) * length; n++) begin
          int yi;
          int yq;
          despread(2 * (base + n) + h - 128, phase + n, yi, yq);
          sum_i += yi;
          sum_q += yq;
        end
        energy += scaled_square(sum_i, coh) + scaled_square(sum_q, coh);
      end
      if (first)
        expected[h] = energy;
      else
        expected[h] = expected[h] + energy > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : expected[h] + energy;
    end

    gap = 41;
    @(posedge clk);
    #1;
    srch_start = 1'b1;
    srch_first = first;
    srch_last  = last;
    srch_base  = base;
    srch_phase = 15'(phase);
    coh_len    = 2'(coh);
    pass_start = cycle;
    @(posedge clk);
    #1 srch_start = 1'b0;
    while (srch_done !== 1'b1)
      @(posedge clk);
    done_end = cycle;
    if (int'(pass_end - pass_start) - 1024 * GROUPS > max_overhead)
      max_overhead = int'(pass_end - pass_start) - 1024 * GROUPS;
    $display("dwell at %0d: %0d cycles to the last energy, %0d over %0d groups, srch_done after %0d",
             base, pass_end - pass_start, pass_end - pass_start - 1024 * GROUPS, GROUPS,
             done_end - pass_start);

    for (int h = 0; h < 256; h++) begin
      logic [31:0] stored;
      stored = u_srch_energy.u_se0.g_256x32.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[h];
      if (stored !== 32'(expected[h]))
        fail($sformatf("dwell at %0d hypothesis %0d: energy %0d, expected %0d", base, h, stored, expected[h]));
    end
  endtask

  // kept paths of the last dwell, by the keep rule
  task automatic check_paths();
    int     kept_hyp [$];
    longint kept_energy [$];
    for (int h = 0; h < 256; h++) begin
      int neighbour;
      int at;
      bit take;
      int leave;
      neighbour = -1;
      foreach (kept_hyp[k])
        if (kept_hyp[k] == h - 1)
          neighbour = k;
      take  = 1'b0;
      leave = -1;
      if (neighbour >= 0) begin
        take  = expected[h] > kept_energy[neighbour];
        leave = neighbour;
      end else if (kept_hyp.size() < 4) begin
        take = 1'b1;
      end else if (expected[h] > kept_energy[3]) begin
        take  = 1'b1;
        leave = 3;
      end
      if (take) begin
        if (leave >= 0) begin
          kept_hyp.delete(leave);
          kept_energy.delete(leave);
        end
        at = 0;
        while (at < kept_hyp.size() && kept_energy[at] >= expected[h])
          at++;
        kept_hyp.insert(at, h);
        kept_energy.insert(at, expected[h]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      bit valid;
      valid = k < kept_hyp.size() && 256 * kept_energy[k] >= longint'(thresh) * kept_energy[0];
      if (path_valid[k] !== valid || (valid && (path_hyp[9 * k +: 9] !== 9'(kept_hyp[k])
                                                || path_energy[32 * k +: 32] !== 32'(kept_energy[k]))))
        fail($sformatf("path %0d: hyp %0d valid %b, expected hyp %0d valid %b", k,
                       path_hyp[9 * k +: 9], path_valid[k], k < kept_hyp.size() ? kept_hyp[k] : -1, valid));
      else
        $display("path %0d: hypothesis %0d energy %0d valid %b", k, path_hyp[9 * k +: 9],
                 path_energy[32 * k +: 32], path_valid[k]);
    end
  endtask

  // fingers
  // Latency of a Walsh period: from the write of the last chip that its
  // latest finger needs to the sums of its last burst.
  int     symbols;
  int     bursts;
  longint ready_at [int];
  int     max_period_latency;

  always @(posedge clk) begin
    if (rst_n && fing_enable != 0 && chip_tick) begin
      int reach;
      int w;
      reach = 0;
      for (int f = 0; f < 4; f++)
        if (int'(fing_hyp[9 * f + 1 +: 7]) > reach)
          reach = int'(fing_hyp[9 * f + 1 +: 7]);
      w = (int'(rx_chip) - int'(fing_base) - reach) / 64;
      if (int'(rx_chip) - int'(fing_base) - reach == 64 * w && w >= 0)
        ready_at[w] = cycle;
    end
    if (rst_n && burst_done) begin
      if (bursts % 4 == 3 && ready_at.exists(bursts / 4)
          && int'(cycle - ready_at[bursts / 4]) > max_period_latency)
        max_period_latency = int'(cycle - ready_at[bursts / 4]);
      bursts++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && fsym_valid) begin
      int h;
      int pilot_i;
      int pilot_q;
      int data_i;
      int data_q;
      h = int'(fing_hyp[9 * fsym_finger +: 9]);
      pilot_i = 0;
      pilot_q = 0;
      data_i = 0;
      data_q = 0;
      for (int n = 0; n < 256; n++) begin
        int t;
        int yi;
        int yq;
        int w;
        t = 32768 * int'(fsym_frame) + 256 * int'(fsym_index) + n;
        despread(2 * (int'(fing_base) + t) + h - 128, t, yi, yq);
        w = (t % 64) >= 32 ? -1 : 1;
        pilot_i += yi;
        pilot_q += yq;
        data_i += w * yi;
        data_q += w * yq;
      end
      if ($signed(fsym_pilot_i) != pilot_i || $signed(fsym_pilot_q) != pilot_q
          || $signed(fsym_data_i) != data_i || $signed(fsym_data_q) != data_q)
        fail($sformatf("finger %0d symbol %0d: pilot %0d,%0d data %0d,%0d, expected %0d,%0d %0d,%0d",
                       fsym_finger, fsym_index, $signed(fsym_pilot_i), $signed(fsym_pilot_q),
                       $signed(fsym_data_i), $signed(fsym_data_q), pilot_i, pilot_q, data_i, data_q));
      symbols++;
    end
  end

  initial begin
    int base;
    int i_taps [] = '{15, 10, 8, 7, 6, 2};
    int q_taps [] = '{15, 12, 11, 10, 9, 5, 4, 3};

    build_reference(i_taps, pn_i);
    build_reference(q_taps, pn_q);
    errors       = 0;
    symbols      = 0;
    bursts       = 0;
    max_period_latency = 0;
    cycle        = 0;
    max_overhead = 0;
    gap          = 2;
    scan_en      = 1'b0;
    srch_start   = 1'b0;
    srch_first   = 1'b0;
    srch_last    = 1'b0;
    srch_base    = '0;
    srch_phase   = '0;
    coh_len      = 2'd2;
    thresh       = 8'd40;
    fing_start   = 1'b0;
    fing_stop    = 1'b0;
    fing_base    = '0;
    fing_enable  = '0;
    fing_hyp     = '0;
    path_hyps    = '{140, 149, 101, 203};
    path_gain    = '{8, 5, 4, 3};
    pilot_level  = 24;
    data_level   = 12;
    noise_level  = 12;
    rst_n        = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // three dwells at 256 chips, then two at 64
    base = 2200;
    for (int d = 0; d < 3; d++) begin
      dwell(base, d == 0, d == 2, 2);
      base += 1024;
    end
    check_paths();
    for (int d = 0; d < 2; d++) begin
      dwell(base, d == 0, d == 1, d == 0 ? 0 : 3);
      base += 1024;
    end
    check_paths();

    // A clean full-scale pilot on one path saturates the dwell sums at the
    // path and its neighbours, which then tie.
    path_gain   = '{8, 0, 0, 0};
    pilot_level = 63;
    data_level  = 0;
    noise_level = 0;
    base = int'(rx_chip) + 64;
    for (int d = 0; d < 6; d++) begin
      dwell(base, d == 0, d == 5, 0);
      base += 1024;
    end
    check_paths();
    if (path_hyp[8:0] !== 9'd140 || path_energy[31:0] !== 32'hFFFF_FFFF)
      fail("the saturated path is not reported first");
    path_gain   = '{8, 5, 4, 3};
    pilot_level = 24;
    data_level  = 12;
    noise_level = 12;

    // demodulation at the bench rate, from the next frame boundary
    gap = 5;
    @(posedge clk);
    #1;
    fing_base   = PILOT;
    fing_enable = 4'b1111;
    fing_hyp    = path_hyp;
    fing_start  = 1'b1;
    @(posedge clk);
    #1 fing_start = 1'b0;
    while (made < PILOT + 256 * 12 + 200)
      @(posedge clk);
    fing_stop = 1'b1;
    @(posedge clk);
    #1 fing_stop = 1'b0;
    repeat (400) @(posedge clk);
    $display("%0d finger symbols checked, largest pass overhead %0d cycles", symbols, max_overhead);
    $display("longest Walsh period from its last chip to its last burst's sums: %0d cycles",
             max_period_latency);

    if (symbols < 4 * 11)
      fail("too few finger symbols");
    if (max_overhead > 60)
      fail("pass overhead over 60 cycles");
    if (max_period_latency == 0 || max_period_latency > 300)
      fail("finger period latency not measured or over 300 cycles");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
