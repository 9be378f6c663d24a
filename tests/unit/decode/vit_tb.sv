// vit_acs and vit_trace together: coded random bits in noise, checked against the sent bits,
// the release order and a reference add-compare-select
`timescale 1ns/1ps

module vit_tb;

  localparam int MAX_FRAMES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fing_start = 1'b0;

  always #4.1665 clk = !clk;

  logic        step_valid = 1'b0;
  logic        step_ready;
  logic [5:0]  step_s0 = '0;
  logic [5:0]  step_s1 = '0;
  logic        step_last = 1'b0;
  logic [15:0] step_frame = '0;
  logic        flush_valid = 1'b0;
  logic [15:0] flush_frame = '0;

  `include "vit_pair.svh"

  // Reference add-compare-select with the same tie rule (the even predecessor on a tie)
  logic [15:0] metric [256];
  logic [31:0] expect_words [$];
  int          ref_steps;
  int          widest = 0;

  task automatic reference_step(input int soft0, input int soft1);
    logic [15:0] next_metric [256];
    logic [31:0] words [8];
    for (int w = 0; w < 8; w++)
      words[w] = '0;
    for (int s = 0; s < 256; s++) begin
      int          input_bit;
      logic [15:0] candidate [2];
      logic [15:0] gap;
      input_bit = s >> 7;
      for (int b = 0; b < 2; b++) begin
        int predecessor;
        int register;
        int branch;
        predecessor = ((s << 1) & 8'hff) | b;
        register = (input_bit << 8) | predecessor;
        branch = (parity9(register & G0) ? -soft0 : soft0) + (parity9(register & G1) ? -soft1 : soft1);
        candidate[b] = metric[predecessor] + 16'(branch);
      end
      gap = candidate[1] - candidate[0];
      if (!gap[15] && gap != 0) begin
        next_metric[s] = candidate[1];
        words[(s >> 2) & 7][{s[7:5], s[1:0]}] = 1'b1;
      end else begin
        next_metric[s] = candidate[0];
      end
    end
    metric = next_metric;
    begin
      int low = 0;
      int high = 0;
      for (int s = 0; s < 256; s++) begin
        int relative;
        relative = int'(signed'(metric[s] - metric[0]));
        low = (relative < low) ? relative : low;
        high = (relative > high) ? relative : high;
      end
      widest = (high - low > widest) ? high - low : widest;
    end
    for (int w = 0; w < 8; w++)
      expect_words.push_back(words[w]);
    ref_steps++;
  endtask

  task automatic reference_reset();
    for (int s = 0; s < 256; s++)
      metric[s] = '0;
    expect_words.delete();
    ref_steps = 0;
  endtask

  // Decision words
  int word_seen = 0;

  always @(posedge clk) begin
    if (dec_valid) begin
      checks++;
      if (expect_words.size() == 0) begin
        $error("decision word with none expected");
        errors++;
      end else begin
        logic [31:0] want;
        want = expect_words.pop_front();
        if (dec_bits !== want || dec_word !== 3'(word_seen)) begin
          $error("step word %0d: got %08h, expected %08h", word_seen, dec_bits, want);
          errors++;
        end
      end
      word_seen = (word_seen + 1) % 8;
    end
  end

  // Best state: its metric must be the largest of the reference's last step
  always @(posedge clk) begin
    if (end_valid) begin
      logic [15:0] gap;
      checks++;
      for (int s = 0; s < 256; s++) begin
        gap = metric[end_state] - metric[s];
        if (gap[15]) begin
          $error("best state %0d beaten by state %0d", end_state, s);
          errors++;
          break;
        end
      end
    end
  end

  // Memory ports: never a read and a write in one macro and cycle
  always @(posedge clk) begin
    if ((u_acs.read_0 && u_acs.write_0) || (u_acs.read_1 && u_acs.write_1)) begin
      $error("path metric memory read and written in one cycle");
      errors++;
    end
    if (dec_valid && u_trace.issue) begin
      $error("survivor write during traceback");
      errors++;
    end
  end

  `include "vit_frames.svh"

  // Step source: frames are offered whole, as the deinterleaver does
  int          stall_percent = 0;
  bit          stall;
  longint      cycle = 0;
  longint      frame_take [$];
  longint      last_end_cycle;
  longint      last_done_cycle;

  always @(posedge clk) begin
    cycle++;
    if (step_valid && step_ready) begin
      void'(queue.pop_front());
      reference_step(int'(signed'(step_s0)), int'(signed'(step_s1)));
    end
    if (end_valid)
      last_end_cycle = cycle;
    if (dframe_done)
      last_done_cycle = cycle;
    stall = ($urandom_range(99) < stall_percent);
    offer_step(stall);
  end

  task automatic wait_idle();
    while (queue.size() != 0 || step_valid)
      @(posedge clk);
    repeat (200)
      @(posedge clk);
    while (trace_busy)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
  endtask

  // One message: frames first_frame .. first_frame + count - 1, the last one flushed
  task automatic run_message(input int start, input int count, input int flush_at_frame,
                             input bit pulse, input int stalls, input int noise, input bit coded = 1'b1);
    longint start_cycle;
    check_bits = coded;
    fing_start <= 1'b1;
    @(posedge clk);
    fing_start <= 1'b0;
    reference_reset();
    released.delete();
    word_seen = 0;
    first_frame = start;
    frame_count = count;
    encoder_state = $urandom_range(255);
    stall_percent = stalls;
    repeat (40)
      @(posedge clk);
    for (int n = 0; n < count; n++) begin
      if (n == flush_at_frame) begin
        flush_frame <= 16'(start + count - 1);
        flush_valid <= 1'b1;
        if (pulse) begin
          @(posedge clk);
          flush_valid <= 1'b0;
        end
      end
      start_cycle = cycle + 1;
      queue_frame(n, 12, noise);
      wait_idle();
    end
    flush_valid <= 1'b0;
    check_released(count - 1);
    $display("message of %0d frames from %0d: decode %0d cycles, traceback %0d cycles", count, start,
             last_end_cycle - start_cycle, last_done_cycle - last_end_cycle);
    if (stalls == 0) begin
      checks++;
      if (last_end_cycle - start_cycle > 2200 || last_done_cycle - last_end_cycle > 200) begin
        $error("decode of the last frame over its share");
        errors++;
      end
    end
  endtask

  initial begin
    repeat (5)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (5)
      @(posedge clk);
    run_message(0, 9, 6, 1'b0, 0, 3);
    run_message(65534, 5, 2, 1'b1, 30, 3);
    run_message(100, 2, 0, 1'b0, 0, 2);
    run_message(7, 4, 1, 1'b0, 0, 4);
    run_message(300, 12, 3, 1'b0, 0, 0, 1'b0);
    if (expect_words.size() != 0) begin
      $error("%0d decision words never came", expect_words.size());
      errors++;
    end
    $display("widest metric spread %0d", widest);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
