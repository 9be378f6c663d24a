// vit_acs and vit_trace of regen_sync_m8 with frames back to back, so tracebacks meet waiting steps
`timescale 1ns/1ps

module trace_stall_tb;

  localparam int FRAMES = 10;
  localparam int MAX_FRAMES = FRAMES;
  localparam int FIRST = 65530;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fing_start = 1'b0;

  always #3.7875 clk = !clk;

  logic        step_valid = 1'b0;
  logic        step_ready;
  logic [5:0]  step_s0 = '0;
  logic [5:0]  step_s1 = '0;
  logic        step_last = 1'b0;
  logic [15:0] step_frame = '0;
  logic        flush_valid = 1'b0;
  logic [15:0] flush_frame = '0;

  `include "vit_pair.svh"

  `include "vit_frames.svh"

  int frame_gap = 0;

  // Step source, with +frame_gap=N idle cycles after each frame
  int idle = 0;

  always @(posedge clk) begin
    if (step_valid && step_ready) begin
      if (queue[0].last)
        idle = frame_gap;
      void'(queue.pop_front());
    end
    offer_step(idle > 0);
    if (idle > 0)
      idle--;
  end

  // No step starts while the traceback is busy, and some step has to wait for it
  int waits = 0;

  always @(posedge clk) begin
    if (rst_n && step_valid && trace_busy) begin
      waits++;
      if (step_ready) begin
        $error("step taken while the traceback is busy");
        errors++;
      end
    end
  end

  // Survivor address {step, word}, read back from the macro model a cycle after the write
  int          words_written = 0;
  bit          written_due = 1'b0;
  int          written_address;
  logic [31:0] written_bits;
  logic [31:0] stored;

  always @(posedge clk) begin
    if (written_due) begin
      checks++;
      stored = u_trace.u_sv0.g_1024x32.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[written_address];
      if (stored !== written_bits) begin
        $error("decision word %0d not found at address %0d", words_written - 1, written_address);
        errors++;
      end
      written_due = 1'b0;
    end
    if (dec_valid) begin
      checks++;
      if (int'(dec_word) != words_written % 8) begin
        $error("decision word %0d numbered %0d", words_written % 8, dec_word);
        errors++;
      end
      written_address = ((words_written / 8) % 128) * 8 + words_written % 8;
      written_bits = dec_bits;
      written_due = 1'b1;
      words_written++;
    end
  end

  initial begin
    if (!$value$plusargs("frame_gap=%d", frame_gap))
      frame_gap = 0;
    first_frame = FIRST;
    frame_count = FRAMES;
    check_bits = 1'b1;
    for (int n = 0; n < FRAMES; n++)
      queue_frame(n, 12, 2);
    repeat (5)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (5)
      @(posedge clk);
    fing_start <= 1'b1;
    @(posedge clk);
    fing_start <= 1'b0;
    flush_frame <= 16'(FIRST + FRAMES - 1);
    flush_valid <= 1'b1;
    @(posedge clk);
    flush_valid <= 1'b0;
    while (queue.size() != 0 || step_valid)
      @(posedge clk);
    repeat (400)
      @(posedge clk);
    check_released(FRAMES - 1);
    if (words_written != FRAMES * 32 * 8) begin
      $error("%0d decision words written, expected %0d", words_written, FRAMES * 32 * 8);
      errors++;
    end
    if (waits == 0) begin
      $error("no step waited for a traceback");
      errors++;
    end
    $display("%0d frames, %0d cycles of steps waiting on tracebacks", FRAMES, waits);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
