// vit_acs and vit_trace of regen_sync_m8 with frames back to back, so tracebacks meet waiting steps
`timescale 1ns/1ps

module trace_stall_tb;

  localparam int G0 = 'o753;
  localparam int G1 = 'o561;
  localparam int FRAMES = 10;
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
  logic        trace_busy;
  logic        dec_valid;
  logic [2:0]  dec_word;
  logic [31:0] dec_bits;
  logic        end_valid;
  logic [7:0]  end_state;
  logic [15:0] end_frame;
  logic        flush_valid = 1'b0;
  logic [15:0] flush_frame = '0;
  logic        dbit_valid;
  logic        dbit;
  logic [15:0] dbit_frame;
  logic [4:0]  dbit_index;
  logic        dframe_done;

  vit_acs u_acs (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .fing_start (fing_start),
    .step_valid (step_valid),
    .step_ready (step_ready),
    .step_s0    (step_s0),
    .step_s1    (step_s1),
    .step_last  (step_last),
    .step_frame (step_frame),
    .trace_busy (trace_busy),
    .dec_valid  (dec_valid),
    .dec_word   (dec_word),
    .dec_bits   (dec_bits),
    .end_valid  (end_valid),
    .end_state  (end_state),
    .end_frame  (end_frame)
  );

  vit_trace u_trace (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .fing_start  (fing_start),
    .dec_valid   (dec_valid),
    .dec_word    (dec_word),
    .dec_bits    (dec_bits),
    .end_valid   (end_valid),
    .end_state   (end_state),
    .end_frame   (end_frame),
    .trace_busy  (trace_busy),
    .flush_valid (flush_valid),
    .flush_frame (flush_frame),
    .dbit_valid  (dbit_valid),
    .dbit        (dbit),
    .dbit_frame  (dbit_frame),
    .dbit_index  (dbit_index),
    .dframe_done (dframe_done)
  );

  int errors = 0;
  int checks = 0;

  function automatic int parity9(int value);
    int result = 0;
    for (int k = 0; k < 9; k++)
      result ^= (value >> k) & 1;
    return result;
  endfunction

  // Coded frames, queued whole before the run
  typedef struct {
    logic [5:0]  s0;
    logic [5:0]  s1;
    logic        last;
    logic [15:0] frame;
  } step_t;

  step_t queue [$];
  bit    sent [FRAMES][32];
  int    encoder_state = 0;
  int    frame_gap = 0;

  function automatic logic [5:0] soft_symbol(int code_bit);
    int value;
    value = code_bit ? -12 : 12;
    for (int k = 0; k < 4; k++)
      value += $urandom_range(4) - 2;
    return 6'(value);
  endfunction

  task automatic queue_frame(input int index);
    for (int k = 0; k < 32; k++) begin
      step_t step;
      int    register;
      bit    value;
      value = bit'($urandom_range(1));
      sent[index][k] = value;
      register = (int'(value) << 8) | encoder_state;
      step.s0 = soft_symbol(parity9(register & G0));
      step.s1 = soft_symbol(parity9(register & G1));
      step.last = (k == 31);
      step.frame = 16'(FIRST + index);
      encoder_state = register >> 1;
      queue.push_back(step);
    end
  endtask

  // Step source, with +frame_gap=N idle cycles after each frame
  int idle = 0;

  always @(posedge clk) begin
    if (step_valid && step_ready) begin
      if (queue[0].last)
        idle = frame_gap;
      void'(queue.pop_front());
    end
    if (idle > 0) begin
      idle--;
      step_valid <= 1'b0;
    end else if (queue.size() != 0) begin
      step_valid <= 1'b1;
      step_s0 <= queue[0].s0;
      step_s1 <= queue[0].s1;
      step_last <= queue[0].last;
      step_frame <= queue[0].frame;
    end else begin
      step_valid <= 1'b0;
    end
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

  // Released bits against the sent bits, last first, frames in release order
  int released [$];
  int expect_index = 31;
  int bits_frame = -1;

  always @(posedge clk) begin
    if (dbit_valid) begin
      int frame;
      int index;
      checks++;
      frame = int'(dbit_frame);
      index = (frame - FIRST) & 16'hffff;
      if (expect_index == 31)
        bits_frame = frame;
      if (frame != bits_frame || int'(dbit_index) != expect_index) begin
        $error("released frame %0d bit %0d, expected frame %0d bit %0d", frame, dbit_index, bits_frame,
               expect_index);
        errors++;
      end else if (index >= FRAMES) begin
        $error("released frame %0d outside the run", frame);
        errors++;
      end else if (dbit !== sent[index][dbit_index]) begin
        $error("frame %0d bit %0d decoded wrong", frame, dbit_index);
        errors++;
      end
      if (expect_index == 0) begin
        released.push_back(frame);
        expect_index = 31;
      end else begin
        expect_index--;
      end
    end
  end

  initial begin
    int want [$];
    if (!$value$plusargs("frame_gap=%d", frame_gap))
      frame_gap = 0;
    for (int n = 0; n < FRAMES; n++)
      queue_frame(n);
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

    for (int n = 0; n < FRAMES - 3; n++)
      want.push_back((FIRST + n) & 16'hffff);
    for (int n = FRAMES - 1; n >= FRAMES - 3; n--)
      want.push_back((FIRST + n) & 16'hffff);
    checks++;
    if (released != want) begin
      $error("released frames %p, expected %p", released, want);
      errors++;
    end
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
