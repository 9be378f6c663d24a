// Unit testbench of msg_check: frames released last first, flush, CRC-30 and fields
`timescale 1ns/1ps

module msg_check_tb;

  localparam int FRAME_CYCLES = 400;
  localparam logic [29:0] CRC_POLY = 30'h2030B9C7;

  logic        clk;
  logic        rst_n;
  logic        scan_en = 1'b0;
  logic        fing_start;
  logic        dbit_valid;
  logic        dbit;
  logic [15:0] dbit_frame;
  logic [4:0]  dbit_index;
  logic        dframe_done;
  logic        flush_valid;
  logic [15:0] flush_frame;
  logic        msg_good;
  logic        msg_bad;
  logic [15:0] msg_end_frame;
  logic [7:0]  msg_length;
  logic [7:0]  msg_type;
  logic [7:0]  p_rev;
  logic [7:0]  min_p_rev;
  logic [14:0] sid;
  logic [15:0] nid;
  logic [8:0]  pilot_pn;
  logic [41:0] lc_state;
  logic [35:0] sys_time;
  logic [7:0]  lp_sec;
  logic [5:0]  ltm_off;
  logic        daylt;
  logic [1:0]  prat;
  logic [10:0] cdma_freq;

  msg_check dut (.*);

  initial clk = 1'b0;
  always #4.1665 clk = ~clk;

  // CRC-30 as the standard states it, one bit at a time
  function automatic logic [29:0] crc_of(input logic bits [], input int count);
    logic [29:0] register;
    logic feedback;
    register = '1;
    for (int k = 0; k < count; k++) begin
      feedback = register[29] ^ bits[k];
      register = {register[28:0], 1'b0};
      if (feedback)
        register = register ^ CRC_POLY;
    end
    return ~register;
  endfunction

  // Frames of the received stream, SOM in bit 0
  logic [31:0] stream [int];
  int          stream_first;
  int          stream_last;

  int errors;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endtask

  // Expected results in order
  typedef struct {
    int          kind;
    int          flush;
    int          end_frame;
    logic [177:0] head;
  } expect_t;

  expect_t expected [$];

  function automatic void add_idle(input int frames);
    for (int k = 0; k < frames; k++) begin
      stream[stream_last] = {$urandom} & 32'hFFFF_FFFE;
      stream_last++;
    end
  endfunction

  // kind: 0 good, 1 bad CRC, 2 wrong type, 3 too short
  function automatic void add_message(input int length, input int kind, input logic random_padding);
    logic bits [];
    int total;
    int frames;
    int first;
    logic [29:0] crc;
    expect_t result;
    total = 8 * length;
    bits = new[total];
    for (int k = 0; k < total; k++)
      bits[k] = 1'($urandom);
    for (int k = 0; k < 8; k++)
      bits[k] = length[7 - k];
    for (int k = 0; k < 8 && 8 + k < total - 30; k++)
      bits[8 + k] = (kind == 2) ? 1'(8'd2 >> (7 - k)) : 1'(8'd1 >> (7 - k));
    crc = crc_of(bits, total - 30);
    for (int k = 0; k < 30; k++)
      bits[total - 30 + k] = crc[29 - k];
    if (kind == 1) begin
      int flip;
      flip = $urandom_range(total - 1, 8);
      bits[flip] = !bits[flip];
    end

    frames = (total + 30) / 31;
    first = stream_last;
    for (int f = 0; f < frames; f++) begin
      logic [31:0] frame;
      frame = '0;
      frame[0] = (f == 0);
      for (int j = 0; j < 31; j++) begin
        if (31 * f + j < total)
          frame[j + 1] = bits[31 * f + j];
        else if (random_padding)
          frame[j + 1] = 1'($urandom);
      end
      stream[stream_last] = frame;
      stream_last++;
    end

    result.kind = kind;
    result.flush = first + frames - 1;
    result.end_frame = first + 3 * ((frames + 2) / 3);
    for (int m = 0; m < 178; m++)
      result.head[177 - m] = (m < total) ? bits[m] : 1'b0;
    expected.push_back(result);
  endfunction

  // Traceback: frame n - 2 at the end of frame n, and every frame left at the flush frame
  int released;
  int frame_now;
  int flush_seen;

  // One bit per cycle from bit 31 down, then dframe_done with dbit_valid low.
  // Inputs change on the falling edge. The simulator lets a change made at the
  // rising edge reach plain flops at that edge but gated ones only at the next.
  task automatic release_frame(input int number);
    logic [31:0] frame;
    frame = stream.exists(number) ? stream[number] : 32'd0;
    for (int j = 31; j >= 0; j--) begin
      @(negedge clk);
      dbit_valid <= 1'b1;
      dbit <= frame[j];
      dbit_frame <= 16'(number);
      dbit_index <= 5'(j);
    end
    @(negedge clk);
    dbit_valid <= 1'b0;
    dframe_done <= 1'b1;
    @(negedge clk);
    dframe_done <= 1'b0;
  endtask

  task automatic play(input int first, input int last);
    for (frame_now = first; frame_now <= last; frame_now++) begin
      repeat (FRAME_CYCLES) @(posedge clk);
      if (expected.size() != 0 && expected[0].kind != 3 && expected[0].flush == frame_now
          && !(flush_valid && flush_frame == 16'(frame_now)))
        fail($sformatf("no flush at frame %0d", frame_now));
      if (flush_valid && flush_frame == 16'(frame_now)) begin
        flush_seen = frame_now;
        for (int n = frame_now; n > released; n--)
          release_frame(n);
        released = frame_now;
      end else if (frame_now - 2 > released) begin
        released = frame_now - 2;
        release_frame(released);
      end
    end
  endtask

  // Results against the expected list
  int results;
  int cycle;
  int done_cycle;
  int result_delay;
  int worst_delay;

  always @(posedge clk) begin
    cycle++;
    if (dframe_done)
      done_cycle = cycle;
    if (rst_n && (msg_good || msg_bad)) begin
      results++;
      result_delay = cycle - done_cycle;
      if (msg_good && msg_bad) begin
        fail("good and bad together");
      end else if (expected.size() == 0) begin
        fail("result without a message");
      end else begin
        expect_t want;
        want = expected.pop_front();
        if (msg_good !== (want.kind == 0))
          fail($sformatf("message kind %0d reported good=%0d", want.kind, msg_good));
        if (want.kind != 3) begin
          if (result_delay > worst_delay)
            worst_delay = result_delay;
          if (result_delay > 35)
            fail($sformatf("result %0d cycles after the last frame", result_delay));
          if (flush_seen != want.flush)
            fail($sformatf("flush at frame %0d, expected %0d", flush_seen, want.flush));
          if (msg_end_frame !== 16'(want.end_frame))
            fail($sformatf("end frame %0d, expected %0d", msg_end_frame, want.end_frame));
        end
        if (want.kind == 0 && {msg_length, msg_type, p_rev, min_p_rev, sid, nid, pilot_pn, lc_state,
                               sys_time, lp_sec, ltm_off, daylt, prat, cdma_freq} !== want.head)
          fail($sformatf("fields differ: %h, expected %h", {msg_length, msg_type, p_rev, min_p_rev, sid, nid,
                         pilot_pn, lc_state, sys_time, lp_sec, ltm_off, daylt, prat, cdma_freq}, want.head));
      end
    end
  end

  // Slot indices stay within the three frame registers
  always @(posedge clk) begin
    if (rst_n && (dut.base_slot > 2'd2 || dut.last_slot > 2'd2 || dut.write_slot > 2'd2))
      fail($sformatf("slot index out of range: base %0d, last %0d, write %0d", dut.base_slot, dut.last_slot, dut.write_slot));
  end

  task automatic restart(input int number);
    @(negedge clk);
    fing_start <= 1'b1;
    @(negedge clk);
    fing_start <= 1'b0;
    stream.delete();
    stream_first = number;
    stream_last = number;
    released = number - 1;
    flush_seen = -1;
  endtask

  task automatic settle();
    play(stream_first, stream_last + 3);
    repeat (200) @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d messages without a result", expected.size()));
    expected.delete();
  endtask

  int lengths [] = '{26, 31, 12, 23, 27, 33, 255, 40, 100, 17};

  initial begin
    logic check_bits [];
    errors = 0;
    results = 0;
    cycle = 0;
    worst_delay = 0;
    rst_n = 1'b0;
    fing_start = 1'b0;
    dbit_valid = 1'b0;
    dbit = 1'b0;
    dbit_frame = '0;
    dbit_index = '0;
    dframe_done = 1'b0;
    frame_now = 0;

    // the bench CRC against the check value of CRC-30/CDMA
    check_bits = new[72];
    for (int c = 0; c < 9; c++)
      for (int k = 0; k < 8; k++)
        check_bits[8 * c + k] = 1'(8'(8'h31 + c) >> (7 - k));
    if (crc_of(check_bits, 72) !== 30'h04C34ABF)
      fail("bench CRC-30 check value");

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    if ({msg_length, msg_type, lc_state, sys_time, cdma_freq, msg_end_frame, flush_frame} !== '0
        || flush_valid !== 1'b0 || msg_good !== 1'b0 || msg_bad !== 1'b0)
      fail("outputs not cleared by the reset");

    // CRC across frames 5 and 6, and ending on a frame's last bit
    foreach (lengths[k]) begin
      restart(k == 1 ? 65530 : 0);
      add_idle(k + 1);
      add_message(lengths[k], 0, k[0]);
      settle();
    end

    // bad CRC, wrong type and a short message, each followed by a good one
    for (int kind = 1; kind <= 3; kind++) begin
      restart(100);
      add_idle(2);
      add_message(kind == 3 ? 11 : 30, kind, 1'b0);
      add_idle(1);
      add_message(28, 0, 1'b0);
      settle();
    end

    // restart in the middle of a message
    restart(0);
    add_idle(1);
    add_message(60, 0, 1'b0);
    expected.delete();
    play(0, 6);
    restart(0);
    add_idle(2);
    add_message(29, 0, 1'b0);
    settle();

    // core reset in the middle of a message, after a good one
    restart(0);
    add_message(26, 0, 1'b0);
    add_idle(1);
    add_message(40, 0, 1'b0);
    void'(expected.pop_back());
    play(0, 16);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if ({msg_length, msg_type, lc_state, sys_time, cdma_freq, msg_end_frame, flush_frame} !== '0
        || flush_valid !== 1'b0)
      fail("outputs not cleared by a reset in the middle of a message");
    rst_n = 1'b1;
    restart(7);
    add_idle(1);
    add_message(27, 0, 1'b1);
    settle();

    // nothing after a good message until the next start
    restart(0);
    add_message(26, 0, 1'b0);
    add_idle(1);
    add_message(26, 0, 1'b0);
    void'(expected.pop_back());
    settle();

    // random lengths
    for (int k = 0; k < 8; k++) begin
      restart($urandom_range(65535, 0));
      add_idle($urandom_range(3, 0));
      add_message($urandom_range(255, 12), 0, 1'b1);
      settle();
    end

    // The unused slot code reads slot 0, which the netlist must agree with
    @(negedge clk);
    force dut.base_slot = 2'd3;
    #1;
    if (dut.frame_slot[0] == '0)
      fail("slot 0 holds no bits to compare");
    if (dut.frame_bits !== dut.frame_slot[0] || dut.frame_ready !== dut.slot_full[0])
      fail("slot code 3 does not read slot 0");
    release dut.base_slot;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;

    $display("FIGURE msg_result_cycles %0d", worst_delay);
    $display("%0d results, %0d errors", results, errors);
    if (errors == 0 && results == 28)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
