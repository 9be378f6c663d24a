// rake_comb, deint, vit_acs and vit_trace in a chain: finger sums of a coded, repeated and
// interleaved bit stream in noise, decoded and released, with the latency of the last frame
`timescale 1ns/1ps

module chain_tb;

  localparam int FRAMES = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fing_start = 1'b0;

  always #4.1665 clk = !clk;

  logic [3:0]  fing_enable = 4'b1111;
  logic [3:0]  soft_shift = 4'd7;
  logic        fsym_valid = 1'b0;
  logic [1:0]  fsym_finger = '0;
  logic [6:0]  fsym_index = '0;
  logic [15:0] fsym_frame = '0;
  logic [17:0] fsym_pilot_i = '0;
  logic [17:0] fsym_pilot_q = '0;
  logic [17:0] fsym_data_i = '0;
  logic [17:0] fsym_data_q = '0;
  logic        flush_valid = 1'b0;
  logic [15:0] flush_frame = '0;

  logic        csym_valid;
  logic [7:0]  csym_addr;
  logic [15:0] csym_value;
  logic        csym_last;
  logic [15:0] csym_frame;
  logic        step_valid;
  logic        step_ready;
  logic [5:0]  step_s0;
  logic [5:0]  step_s1;
  logic        step_last;
  logic [15:0] step_frame;

  rake_comb u_rake (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fing_start   (fing_start),
    .fing_enable  (fing_enable),
    .fsym_valid   (fsym_valid),
    .fsym_finger  (fsym_finger),
    .fsym_index   (fsym_index),
    .fsym_frame   (fsym_frame),
    .fsym_pilot_i (fsym_pilot_i),
    .fsym_pilot_q (fsym_pilot_q),
    .fsym_data_i  (fsym_data_i),
    .fsym_data_q  (fsym_data_q),
    .csym_valid   (csym_valid),
    .csym_addr    (csym_addr),
    .csym_value   (csym_value),
    .csym_last    (csym_last),
    .csym_frame   (csym_frame)
  );

  deint u_deint (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .fing_start (fing_start),
    .soft_shift (soft_shift),
    .csym_valid (csym_valid),
    .csym_addr  (csym_addr),
    .csym_value (csym_value),
    .csym_last  (csym_last),
    .csym_frame (csym_frame),
    .step_valid (step_valid),
    .step_ready (step_ready),
    .step_s0    (step_s0),
    .step_s1    (step_s1),
    .step_last  (step_last),
    .step_frame (step_frame)
  );

  `include "vit_pair.svh"

  function automatic int bro7(int index);
    int result = 0;
    for (int k = 0; k < 7; k++)
      result |= ((index >> k) & 1) << (6 - k);
    return result;
  endfunction

  function automatic int noise(int sigma);
    int value = 0;
    for (int k = 0; k < 4; k++)
      value += int'($urandom_range(2 * sigma)) - sigma;
    return value;
  endfunction

  bit          sent [FRAMES][32];
  int          first_frame;
  int          released [$];
  int          expect_index = 31;
  int          bits_frame = -1;
  longint      cycle = 0;
  longint      last_fsym_cycle;
  longint      last_done_cycle;
  longint      last_csym_cycle;
  longint      first_step_cycle;
  longint      last_end_cycle;

  always @(posedge clk) begin
    cycle++;
    if (fsym_valid)
      last_fsym_cycle = cycle;
    if (dframe_done)
      last_done_cycle = cycle;
    if (csym_valid && csym_last)
      last_csym_cycle = cycle;
    if (step_valid && step_ready && step_frame == csym_frame && u_deint.step == 5'd0)
      first_step_cycle = cycle;
    if (end_valid)
      last_end_cycle = cycle;
    if (dbit_valid) begin
      int offset;
      checks++;
      offset = (int'(dbit_frame) - first_frame) & 16'hffff;
      if (expect_index == 31)
        bits_frame = int'(dbit_frame);
      if (int'(dbit_frame) != bits_frame || int'(dbit_index) != expect_index || offset >= FRAMES) begin
        $error("released frame %0d bit %0d out of order", dbit_frame, dbit_index);
        errors++;
      end else if (dbit !== sent[offset][dbit_index]) begin
        $error("frame %0d bit %0d decoded wrong", dbit_frame, dbit_index);
        errors++;
      end
      if (expect_index == 0) begin
        released.push_back(int'(dbit_frame));
        expect_index = 31;
      end else begin
        expect_index--;
      end
    end
  end

  // Channel: each finger has its own complex gain; the pilot sum is the gain times 256 chips, and
  // the data sum carries the code symbol (bit 0 as +1) at half the pilot's amplitude
  int gain_i [4];
  int gain_q [4];

  task automatic send_frame(input int index, inout int state, input int sigma);
    int code [64];
    for (int k = 0; k < 32; k++) begin
      int register;
      sent[index][k] = bit'($urandom_range(1));
      register = (int'(sent[index][k]) << 8) | state;
      code[2*k] = parity9(register & G0);
      code[2*k + 1] = parity9(register & G1);
      state = register >> 1;
    end
    for (int m = 0; m < 128; m++) begin
      int sign;
      sign = code[bro7(m) >> 1] ? -1 : 1;
      for (int f = 0; f < 4; f++) begin
        if (!fing_enable[f])
          continue;
        @(negedge clk);
        fsym_valid <= 1'b1;
        fsym_finger <= 2'(f);
        fsym_index <= 7'(m);
        fsym_frame <= 16'(first_frame + index);
        fsym_pilot_i <= 18'(gain_i[f] * 256 + noise(sigma));
        fsym_pilot_q <= 18'(gain_q[f] * 256 + noise(sigma));
        fsym_data_i <= 18'(sign * gain_i[f] * 128 + noise(sigma));
        fsym_data_q <= 18'(sign * gain_q[f] * 128 + noise(sigma));
        @(negedge clk);
        fsym_valid <= 1'b0;
        repeat ($urandom_range(6))
          @(negedge clk);
      end
      repeat (30)
        @(negedge clk);
    end
  endtask

  task automatic run_message(input int start, input logic [3:0] mask, input int sigma);
    int state;
    int want [$];
    fing_enable <= mask;
    fing_start <= 1'b1;
    @(posedge clk);
    fing_start <= 1'b0;
    first_frame = start;
    released.delete();
    state = $urandom_range(255);
    for (int f = 0; f < 4; f++) begin
      gain_i[f] = int'($urandom_range(160)) - 80;
      gain_q[f] = int'($urandom_range(160)) - 80;
    end
    for (int n = 0; n < FRAMES; n++) begin
      if (n == FRAMES - 2) begin
        flush_frame <= 16'(start + FRAMES - 1);
        flush_valid <= 1'b1;
      end
      send_frame(n, state, sigma);
    end
    wait (dframe_done && (int'(dbit_frame) == ((start + FRAMES - 3) & 16'hffff)));
    @(posedge clk);
    flush_valid <= 1'b0;
    repeat (100)
      @(posedge clk);
    for (int n = 0; n < FRAMES - 3; n++)
      want.push_back((start + n) & 16'hffff);
    for (int n = FRAMES - 1; n >= FRAMES - 3; n--)
      want.push_back((start + n) & 16'hffff);
    checks += 2;
    if (released != want) begin
      $error("released frames %p, expected %p", released, want);
      errors++;
    end
    $display("fingers %b: last finger sum to last frame released in %0d cycles", mask,
             last_done_cycle - last_fsym_cycle);
    $display("  combining %0d, first step %0d, trellis %0d, traceback %0d", last_csym_cycle - last_fsym_cycle,
             first_step_cycle - last_csym_cycle, last_end_cycle - first_step_cycle,
             last_done_cycle - last_end_cycle);
    if (last_done_cycle - last_fsym_cycle > 2700) begin
      $error("over the 2,700 cycles of combining, decoding and traceback");
      errors++;
    end
  endtask

  initial begin
    repeat (5)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (5)
      @(posedge clk);
    run_message(0, 4'b1111, 1500);
    run_message(65533, 4'b0101, 800);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
