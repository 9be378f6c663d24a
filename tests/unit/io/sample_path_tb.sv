// Sample capture and FIFO: order, pairing and each reset alone or together
`timescale 1ps / 1ps

module sample_path_tb;

  localparam int MIN_RESET = 305175;

  int core_period = 8333;
  int smp_period = 101725;
  int valid_every = 4;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;
  logic smp_valid = 1'b0;

  logic core_rst_n;
  logic smp_rst_n;
  logic word_valid;
  logic [31:0] word;
  logic chip_valid;
  logic [31:0] chip_word;
  logic smp_alive;

  initial begin
    #1700;
    forever begin
      #(core_period / 2);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3100;
    forever begin
      #(smp_period / 2);
      clk_smp = ~clk_smp;
    end
  end

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_n_in  (rst_smp_n),
    .test_mode (1'b0),
    .rst_n_out (smp_rst_n)
  );

  smp_in u_smp_in (
    .clk        (clk_smp),
    .rst_n      (smp_rst_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .word_valid (word_valid),
    .word       (word)
  );

  cdc_fifo u_cdc_fifo (
    .clk_smp    (clk_smp),
    .rst_smp_n  (smp_rst_n),
    .wr_valid   (word_valid),
    .wr_word    (word),
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .chip_valid (chip_valid),
    .chip_word  (chip_word),
    .smp_alive  (smp_alive)
  );

  // source
  // Sample n carries n in {q, i}. For every sample presented at an edge the
  // bench notes its sample-reset epoch, whether rst_core_n was low, and
  // whether the documented rules say it must be delivered.
  int unsigned seq = 0;
  int unsigned core_high_edges = 0;
  int unsigned smp_high_edges = 0;
  bit source_on = 1'b0;
  int unsigned cycle = 0;
  int unsigned epoch = 0;
  int unsigned anchor [int unsigned];
  int unsigned epoch_of [int unsigned];
  bit in_core_reset [int unsigned];
  bit must_arrive [int unsigned];

  always @(posedge clk_smp) begin
    core_high_edges = rst_core_n ? core_high_edges + 1 : 0;
    smp_high_edges = rst_smp_n ? smp_high_edges + 1 : 0;
    if (smp_valid) begin
      epoch_of[seq] = epoch;
      in_core_reset[seq] = !rst_core_n;
      must_arrive[seq] = core_high_edges >= 3 && smp_high_edges >= 3;
      if (smp_high_edges >= 3 && !anchor.exists(epoch)) begin
        anchor[epoch] = seq;
      end
      seq = seq + 1;
    end

    #1000;
    cycle = cycle + 1;
    if (source_on && cycle % valid_every == 0) begin
      smp_valid = 1'b1;
      smp_i = seq[7:0];
      smp_q = seq[15:8];
    end else begin
      smp_valid = 1'b0;
      smp_i = 8'hxx;
      smp_q = 8'hxx;
    end
  end

  // Words still in flight when a reset falls may be lost.
  task automatic forgive_recent();
    for (int unsigned k = (seq > 4 ? seq - 4 : 0); k < seq; k++) begin
      must_arrive[k] = 1'b0;
    end
  endtask

  always @(negedge rst_core_n) begin
    forgive_recent();
  end

  always @(negedge rst_smp_n) begin
    forgive_recent();
    epoch = epoch + 1;
  end

  function automatic bit pair_due(input int unsigned k);
    return must_arrive.exists(k) && must_arrive[k] && must_arrive.exists(k + 1) && must_arrive[k + 1]
           && epoch_of[k] == epoch_of[k + 1] && anchor.exists(epoch_of[k])
           && k >= anchor[epoch_of[k]] && ((k - anchor[epoch_of[k]]) & 1) == 0;
  endfunction

  // monitor
  bit checking = 1'b0;
  int unsigned received = 0;
  int unsigned errors = 0;
  int unsigned previous = 0;
  bit have_previous = 1'b0;
  int unsigned on_time;
  int unsigned half_chip;

  always @(posedge clk_core) begin
    if (checking && chip_valid) begin
      // samples carry 16 bits of their number
      on_time = {seq[31:16], chip_word[23:16], chip_word[31:24]};
      if (on_time > seq) begin
        on_time = on_time - 32'h10000;
      end
      half_chip = {on_time[31:16], chip_word[7:0], chip_word[15:8]};
      if (half_chip < on_time) begin
        half_chip = half_chip + 32'h10000;
      end
      received = received + 1;
      if (half_chip != on_time + 1) begin
        $error("word %h is not a pair", chip_word);
        errors = errors + 1;
      end else if (!epoch_of.exists(on_time) || !anchor.exists(epoch_of[on_time])
                   || on_time < anchor[epoch_of[on_time]] || ((on_time - anchor[epoch_of[on_time]]) & 1) != 0) begin
        $error("sample %0d delivered as on-time out of its sample-reset phase", on_time);
        errors = errors + 1;
      end else if (in_core_reset[half_chip]) begin
        $error("word %0d was completed in a core reset and delivered", on_time);
        errors = errors + 1;
      end else if (have_previous && on_time <= previous) begin
        $error("word %0d delivered after %0d", on_time, previous);
        errors = errors + 1;
      end else begin
        for (int unsigned k = have_previous ? previous + 1 : 0; k < on_time; k++) begin
          if (pair_due(k)) begin
            $error("pair at %0d was lost", k);
            errors = errors + 1;
          end
        end
      end
      previous = on_time;
      have_previous = 1'b1;
    end
  end

  // no word while the core is in reset, once the reset has acted

  always @(posedge clk_core) begin
    if (checking && !core_rst_n && chip_valid) begin
      $error("chip word offered in core reset");
      errors = errors + 1;
    end
  end

  // occupancy
  // The four-word FIFO must never refuse a word while both sides run: a word
  // leaves within about 100 ns, and words come at least two clk_smp cycles apart.
  int unsigned refused = 0;
  int unsigned most_held = 0;
  logic [2:0] read_seen;

  always @(posedge clk_smp) begin
    read_seen = u_cdc_fifo.rd_gray_sync ^ (u_cdc_fifo.rd_gray_sync >> 1) ^ (u_cdc_fifo.rd_gray_sync >> 2);
    if (checking && u_cdc_fifo.core_alive && 32'(3'(u_cdc_fifo.wr_bin - read_seen)) > most_held) begin
      most_held = 32'(3'(u_cdc_fifo.wr_bin - read_seen));
    end
  end

  always @(posedge clk_smp) begin
    if (checking && u_cdc_fifo.write === 1'b0 && u_cdc_fifo.wr_valid && u_cdc_fifo.core_alive
        && u_cdc_fifo.full) begin
      $error("sample FIFO full with a word to take");
      refused = refused + 1;
      errors = errors + 1;
    end
  end

  // scenarios
  task automatic settle(input int words);
    repeat (words * 2 * valid_every + 20) @(posedge clk_smp);
  endtask

  task automatic check_tail();
    source_on = 1'b0;
    repeat (8) @(posedge clk_smp);
    repeat (40) @(posedge clk_core);
    for (int unsigned k = have_previous ? previous + 1 : 0; k < seq; k++) begin
      if (pair_due(k)) begin
        $error("pair at %0d never delivered", k);
        errors = errors + 1;
      end
    end
    source_on = 1'b1;
  endtask

  task automatic pulse_core(input int delay, input int length);
    #(delay);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_smp(input int delay, input int length);
    #(delay);
    rst_smp_n = 1'b0;
    #(length);
    rst_smp_n = 1'b1;
  endtask

  int sweep_steps;
  int step_ps;

  initial begin
    if ($value$plusargs("smp_period=%d", smp_period)) begin
    end
    if ($value$plusargs("valid_every=%d", valid_every)) begin
    end
    if ($value$plusargs("core_period=%d", core_period)) begin
    end
    sweep_steps = 24;
    step_ps = (2 * smp_period * valid_every) / sweep_steps + 37;

    // power-up, both resets together
    repeat (2) @(posedge clk_smp);
    checking = 1'b1;
    #(MIN_RESET);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    source_on = 1'b1;
    settle(40);
    check_tail();
    $display("steady stream: %0d words", received);

    // core reset alone at the minimum length, across two chip words
    for (int k = 0; k < sweep_steps; k++) begin
      pulse_core(k * step_ps, MIN_RESET);
      settle(12);
      check_tail();
    end
    $display("core reset sweep done: %0d words", received);

    // sample reset alone
    for (int k = 0; k < sweep_steps; k++) begin
      pulse_smp(k * step_ps, MIN_RESET);
      settle(12);
      check_tail();
    end
    $display("sample reset sweep done: %0d words", received);

    // both together, and overlapping in either order
    for (int k = 0; k < sweep_steps; k++) begin
      fork
        pulse_core(k * step_ps + 150000, MIN_RESET);
        pulse_smp(k * step_ps + (k % 3) * 150000, MIN_RESET);
      join
      settle(12);
      check_tail();
    end
    $display("joint reset sweep done: %0d words", received);

    if (errors == 0 && received > 200) begin
      $display("TEST PASS sample_path (%0d words, at most %0d held)", received, most_held);
    end else begin
      $display("TEST FAIL sample_path (%0d errors, %0d words, %0d refused)", errors, received, refused);
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("TEST FAIL sample_path watchdog");
    $finish;
  end

endmodule
