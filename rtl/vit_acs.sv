// Viterbi add-compare-select, K = 9, rate 1/2, 256 states.
//
// Each cycle we read one word of four path metrics (two butterflies) and write one word of four
// new metrics, so a trellis step takes 64 cycles. Reads alternate between u_pm0 (even cycles) and
// u_pm1 (odd cycles) and writes take the other memory, which lets the next step start right after
// the last read of this one. The new metrics of two reads form a write word, so results wait in
// two hold registers. Decisions leave as eight 32-bit words per step, and the best state of a
// frame's last step goes to the traceback with the frame number.
module vit_acs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fing_start,

  input  logic        step_valid,
  output logic        step_ready,
  input  logic [5:0]  step_s0,
  input  logic [5:0]  step_s1,
  input  logic        step_last,
  input  logic [15:0] step_frame,

  input  logic        trace_busy,
  output logic        dec_valid,
  output logic [2:0]  dec_word,
  output logic [31:0] dec_bits,
  output logic        end_valid,
  output logic [7:0]  end_state,
  output logic [15:0] end_frame
);

  // Generator taps on the eight older register bits (bits 7:1 of 753 and 561 octal)
  localparam logic [6:0] G0_TAPS = 7'b1110101;
  localparam logic [6:0] G1_TAPS = 7'b0111000;

  // Path metrics wrap at 12 bits in 16-bit memory fields whose top four bits stay zero. The
  // metrics of one step lie within 1,024 of each other (eight steps of at most 128), so candidate
  // differences stay under 2,048 and the 12-bit signed difference picks the larger exactly.
  localparam int METRIC = 12;

  // Step control
  logic        init_active;
  logic [4:0]  init_count;
  logic        run;
  logic [5:0]  count;
  logic        parity;
  logic        next_parity;
  logic        frame_end;
  logic        end_hold;
  logic [5:0]  s0;
  logic [5:0]  s1;
  logic        pipe_idle;
  logic        take;

  // Pipeline tags: stage 1 forms branch metrics, stage 2 runs the butterflies, stage 3 holds results
  logic        s1_valid;
  logic [5:0]  s1_count;
  logic        s1_parity;
  logic        s1_last;
  logic        s2_valid;
  logic [5:0]  s2_count;
  logic        s2_parity;
  logic        s2_last;
  logic        r_valid;
  logic [5:0]  r_count;
  logic        r_parity;
  logic        r_last;

  logic signed [6:0]  bm_sum;
  logic signed [6:0]  bm_diff;
  logic signed [7:0]  m_a;
  logic signed [7:0]  m_b;
  logic [4*METRIC-1:0] result;
  logic [2*METRIC-1:0] hold_p_low;
  logic [2*METRIC-1:0] hold_p_high;
  logic [2*METRIC-1:0] hold_q_low;
  logic [2*METRIC-1:0] hold_q_high;

  logic        late_y_valid;
  logic [3:0]  late_y_group;
  logic        late_y_parity;
  logic        late_x_valid;
  logic [3:0]  late_x_group;
  logic        late_x_parity;

  assign pipe_idle = !s1_valid && !s2_valid && !r_valid && !late_y_valid && !late_x_valid;

  // A frame's last step never chains into the next, so that its traceback finds the memories quiet.
  always_comb begin
    step_ready = 1'b0;
    if (!init_active && !end_hold && !end_valid) begin
      if (run)
        step_ready = (count == 6'd63) && !frame_end;
      else
        step_ready = pipe_idle && !trace_busy;
    end
  end

  assign take = step_valid && step_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_count <= 5'd0;
    end else if (fing_start) begin
      init_active <= 1'b1;
      init_count <= 5'd0;
    end else if (init_active) begin
      init_count <= init_count + 5'd1;
      if (init_count == 5'd31)
        init_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      count <= 6'd0;
      parity <= 1'b0;
      next_parity <= 1'b0;
      frame_end <= 1'b0;
    end else if (fing_start) begin
      run <= 1'b0;
      count <= 6'd0;
      parity <= 1'b0;
      next_parity <= 1'b0;
      frame_end <= 1'b0;
    end else if (take) begin
      run <= 1'b1;
      count <= 6'd0;
      parity <= next_parity;
      next_parity <= !next_parity;
      frame_end <= step_last;
    end else if (run) begin
      count <= count + 6'd1;
      if (count == 6'd63)
        run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s0 <= step_s0;
      s1 <= step_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && step_last)
      end_frame <= step_frame;
  end

  // Branch metrics of the step, loaded as its first read enters stage 1
  always_ff @(posedge clk) begin
    if (run && (count == 6'd0)) begin
      bm_sum <= {s0[5], s0} + {s1[5], s1};
      bm_diff <= {s0[5], s0} - {s1[5], s1};
    end
  end

  // Read word of cycle c: u_pm0 in even cycles, u_pm1 in odd cycles
  logic [5:0] read_word;

  assign read_word = {count[0] ^ parity, count[5:2], count[1]};

  // Stage 1: branch metrics of butterflies w and w + 64
  logic [6:0] butterfly_a;
  logic [6:0] butterfly_b;
  logic [5:0] s1_word;

  assign s1_word = {s1_count[0] ^ s1_parity, s1_count[5:2], s1_count[1]};
  assign butterfly_a = {1'b0, s1_word};
  assign butterfly_b = {1'b1, s1_word};

  function automatic logic signed [7:0] branch(input logic [6:0] butterfly,
                                               input logic signed [6:0] sum,
                                               input logic signed [6:0] diff);
    logic code0;
    logic code1;
    code0 = ^(butterfly & G0_TAPS);
    code1 = ^(butterfly & G1_TAPS);
    case ({code0, code1})
      2'b00:   return {sum[6], sum};
      2'b11:   return -{sum[6], sum};
      2'b01:   return {diff[6], diff};
      default: return -{diff[6], diff};
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      r_valid <= 1'b0;
    end else if (fing_start) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      s1_valid <= run;
      s2_valid <= s1_valid;
      r_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_count <= count;
    s1_parity <= parity;
    s1_last <= frame_end;
  end

  logic stage_clk;

  clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s2_count <= s1_count;
    s2_parity <= s1_parity;
    s2_last <= s1_last;
    m_a <= branch(butterfly_a, bm_sum, bm_diff);
    m_b <= branch(butterfly_b, bm_sum, bm_diff);
  end

  // Stage 2: two butterflies from registered old metrics to registered new metrics
  logic [63:0] rdata0;
  logic [63:0] rdata1;
  logic [METRIC-1:0] old_lane [4];
  logic [METRIC-1:0] new_lane [4];
  logic [3:0]  decide;

  // One copy of the memory select per lane keeps its fan-out off the butterfly paths
  logic [3:0] s2_from_pm1;

  always_ff @(posedge stage_clk) begin
    s2_from_pm1 <= {4{s1_count[0]}};
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      old_lane[lane] = s2_from_pm1[lane] ? rdata1[16*lane +: METRIC] : rdata0[16*lane +: METRIC];
  end

  // Old states 2j, 2j+1 go to new states j (lower) and j + 128 (upper). The lower state takes
  // +m from 2j and -m from 2j+1, the upper one the opposite. Metrics wrap at 12 bits and the
  // larger is found from the sign of the difference, with 2j kept on a tie.
  //
  // Both candidate metrics are formed beside the compare and the decision picks one by
  // and-or. Written as a select of the two sums, synthesis shared one adder behind the
  // select, which put a 12-bit carry chain after the compare (the loop's worst path, at
  // -0.33 ns on release 1.2's layout timed at 7.575 ns).
  function automatic logic [METRIC:0] select(input logic [METRIC-1:0] from_even,
                                             input logic [METRIC-1:0] from_odd,
                                             input logic signed [7:0] m);
    logic [METRIC-1:0] step_even;
    logic [METRIC-1:0] step_odd;
    logic              odd_wins;
    step_even = from_even + {{(METRIC-8){m[7]}}, m};
    step_odd = from_odd - {{(METRIC-8){m[7]}}, m};
    odd_wins = signed'(from_even - from_odd + {{(METRIC-9){m[7]}}, m, 1'b0}) < 0;
    return {odd_wins, ({METRIC{odd_wins}} & step_odd) | ({METRIC{!odd_wins}} & step_even)};
  endfunction

  always_comb begin
    {decide[0], new_lane[0]} = select(old_lane[0], old_lane[1], m_a);
    {decide[1], new_lane[1]} = select(old_lane[0], old_lane[1], -m_a);
    {decide[2], new_lane[2]} = select(old_lane[2], old_lane[3], m_b);
    {decide[3], new_lane[3]} = select(old_lane[2], old_lane[3], -m_b);
  end

  logic result_clk;

  clk_gate u_result_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  // Result lanes: new states w, w + 128, w + 64, w + 192
  always_ff @(posedge result_clk) begin
    result <= {new_lane[3], new_lane[2], new_lane[1], new_lane[0]};
    r_count <= s2_count;
    r_parity <= s2_parity;
    r_last <= s2_last;
  end

  // Decision words: chain {S[7:6], S[5]} collects S[1:0] = 0 to 3 in turn
  logic        s2_upper;
  logic        chain_clk [2];

  assign s2_upper = s2_count[0] ^ s2_parity;

  for (genvar half = 0; half < 2; half++) begin : g_chain
    logic [3:0] chain [4];

    clk_gate u_chain_gate (
      .clk         (clk),
      .enable      (s2_valid && (s2_upper == 1'(half))),
      .test_enable (scan_en),
      .gclk        (chain_clk[half])
    );

    always_ff @(posedge chain_clk[half]) begin
      chain[0] <= {decide[0], chain[0][3:1]};
      chain[1] <= {decide[2], chain[1][3:1]};
      chain[2] <= {decide[1], chain[2][3:1]};
      chain[3] <= {decide[3], chain[3][3:1]};
    end
  end

  // Chain index is {S[7:6], S[5]}, so the halves interleave
  assign dec_bits = {g_chain[1].chain[3], g_chain[0].chain[3], g_chain[1].chain[2], g_chain[0].chain[2],
                     g_chain[1].chain[1], g_chain[0].chain[1], g_chain[1].chain[0], g_chain[0].chain[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dec_valid <= 1'b0;
    else if (fing_start)
      dec_valid <= 1'b0;
    else
      dec_valid <= s2_valid && (s2_count[2:0] == 3'd7);
  end

  always_ff @(posedge clk) begin
    if (s2_valid)
      dec_word <= s2_count[5:3];
  end

  // Write words. Reads 4g to 4g+3 give pairs X (first and third) and Y (second and fourth). Each
  // pair makes two words: one half is written as the pair completes, the other two cycles later.
  // In even steps X is the pair of lower words (4g+5 writes its upper half), in odd steps Y is.
  logic [1:0]  position;
  logic        pair_y;
  logic        first_upper;
  logic        use_q;
  logic        full_capture;
  logic        swap_capture;

  assign position = r_count[1:0];
  assign pair_y = r_count[0];
  assign first_upper = !(r_parity ^ pair_y);
  assign use_q = r_count[2] ^ pair_y;
  assign full_capture = r_valid && !position[1];
  assign swap_capture = r_valid && position[1];

  logic [METRIC-1:0] p_lane [4];
  logic [METRIC-1:0] q_lane [4];
  logic [METRIC-1:0] r_lane [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      p_lane[lane] = (lane < 2) ? hold_p_low[METRIC*(lane % 2) +: METRIC]
                                : hold_p_high[METRIC*(lane % 2) +: METRIC];
      q_lane[lane] = (lane < 2) ? hold_q_low[METRIC*(lane % 2) +: METRIC]
                                : hold_q_high[METRIC*(lane % 2) +: METRIC];
      r_lane[lane] = result[METRIC*lane +: METRIC];
    end
  end

  function automatic logic [63:0] pack(input logic [METRIC-1:0] lane_3, input logic [METRIC-1:0] lane_2,
                                       input logic [METRIC-1:0] lane_1, input logic [METRIC-1:0] lane_0);
    return {(16-METRIC)'(0), lane_3, (16-METRIC)'(0), lane_2, (16-METRIC)'(0), lane_1, (16-METRIC)'(0), lane_0};
  endfunction

  logic        write_valid;
  logic [5:0]  write_word;
  logic        write_mem;
  logic [63:0] write_data;
  logic        late_upper;
  logic        late_use_q;
  logic [METRIC-1:0] h_lane [4];

  always_comb begin
    write_valid = 1'b0;
    write_word = 6'd0;
    write_mem = 1'b0;
    late_upper = 1'b0;
    late_use_q = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      h_lane[lane] = '0;
    write_data = 64'd0;
    if (swap_capture) begin
      for (int lane = 0; lane < 4; lane++)
        h_lane[lane] = use_q ? q_lane[lane] : p_lane[lane];
      write_valid = 1'b1;
      write_word = {first_upper, r_parity ^ pair_y, r_count[5:2]};
      write_mem = first_upper ^ !r_parity;
      if (first_upper)
        write_data = pack(r_lane[3], h_lane[3], r_lane[2], h_lane[2]);
      else
        write_data = pack(r_lane[1], h_lane[1], r_lane[0], h_lane[0]);
    end else if (late_y_valid || late_x_valid) begin
      if (late_y_valid) begin
        late_upper = !late_y_parity;
        late_use_q = !late_y_group[0];
        write_word = {!late_y_parity, !late_y_parity, late_y_group};
        write_mem = 1'b0;
      end else begin
        late_upper = late_x_parity;
        late_use_q = late_x_group[0];
        write_word = {late_x_parity, late_x_parity, late_x_group};
        write_mem = 1'b1;
      end
      for (int lane = 0; lane < 4; lane++)
        h_lane[lane] = late_use_q ? q_lane[lane] : p_lane[lane];
      write_valid = 1'b1;
      if (late_upper)
        write_data = pack(h_lane[1], h_lane[3], h_lane[0], h_lane[2]);
      else
        write_data = pack(h_lane[3], h_lane[1], h_lane[2], h_lane[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_y_valid <= 1'b0;
      late_x_valid <= 1'b0;
    end else if (fing_start) begin
      late_y_valid <= 1'b0;
      late_x_valid <= 1'b0;
    end else begin
      late_y_valid <= r_valid && (position == 2'd3);
      late_x_valid <= late_y_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && (position == 2'd3)) begin
      late_y_group <= r_count[5:2];
      late_y_parity <= r_parity;
    end
    if (late_y_valid) begin
      late_x_group <= late_y_group;
      late_x_parity <= late_y_parity;
    end
  end

  // Hold registers: a pair's first result whole, then the second result's later half in place
  // of the half already written
  logic        load_p_low;
  logic        load_p_high;
  logic        load_q_low;
  logic        load_q_high;
  logic [2*METRIC-1:0] p_low_next;
  logic [2*METRIC-1:0] p_high_next;
  logic [2*METRIC-1:0] q_low_next;
  logic [2*METRIC-1:0] q_high_next;
  logic        hold_clk [4];

  assign load_p_low = !use_q && (full_capture || (swap_capture && !first_upper));
  assign load_p_high = !use_q && (full_capture || (swap_capture && first_upper));
  assign load_q_low = use_q && (full_capture || (swap_capture && !first_upper));
  assign load_q_high = use_q && (full_capture || (swap_capture && first_upper));
  assign p_low_next = full_capture ? result[2*METRIC-1:0] : result[4*METRIC-1:2*METRIC];
  assign p_high_next = full_capture ? result[4*METRIC-1:2*METRIC] : result[2*METRIC-1:0];
  assign q_low_next = p_low_next;
  assign q_high_next = p_high_next;

  clk_gate u_p_low_gate (
    .clk         (clk),
    .enable      (load_p_low),
    .test_enable (scan_en),
    .gclk        (hold_clk[0])
  );

  clk_gate u_p_high_gate (
    .clk         (clk),
    .enable      (load_p_high),
    .test_enable (scan_en),
    .gclk        (hold_clk[1])
  );

  clk_gate u_q_low_gate (
    .clk         (clk),
    .enable      (load_q_low),
    .test_enable (scan_en),
    .gclk        (hold_clk[2])
  );

  clk_gate u_q_high_gate (
    .clk         (clk),
    .enable      (load_q_high),
    .test_enable (scan_en),
    .gclk        (hold_clk[3])
  );

  always_ff @(posedge hold_clk[0]) begin
    hold_p_low <= p_low_next;
  end

  always_ff @(posedge hold_clk[1]) begin
    hold_p_high <= p_high_next;
  end

  always_ff @(posedge hold_clk[2]) begin
    hold_q_low <= q_low_next;
  end

  always_ff @(posedge hold_clk[3]) begin
    hold_q_high <= q_high_next;
  end

  // Path metric memories. Each one reads or writes in every cycle of a step, never both. No
  // result is valid while the memories are cleared, so the write data is zero then.
  logic        read_0;
  logic        read_1;
  logic        write_0;
  logic        write_1;
  logic [5:0]  addr_0;
  logic [5:0]  addr_1;
  logic [63:0] wdata;

  assign read_0 = run && !count[0];
  assign read_1 = run && count[0];
  assign write_0 = write_valid && !write_mem;
  assign write_1 = write_valid && write_mem;
  assign wdata = write_data;

  always_comb begin
    if (init_active) begin
      addr_0 = {1'b0, init_count};
      addr_1 = {1'b1, init_count};
    end else begin
      addr_0 = read_0 ? read_word : write_word;
      addr_1 = read_1 ? read_word : write_word;
    end
  end

  sram_sp #(
    .WORDS (64),
    .BITS  (64)
  ) u_pm0 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (read_0 || write_0 || init_active),
    .we    (write_0 || init_active),
    .addr  (addr_0),
    .wdata (wdata),
    .rdata (rdata0)
  );

  sram_sp #(
    .WORDS (64),
    .BITS  (64)
  ) u_pm1 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (read_1 || write_1 || init_active),
    .we    (write_1 || init_active),
    .addr  (addr_1),
    .wdata (wdata),
    .rdata (rdata1)
  );

  // Best state of a frame's last step: the best of each result, then a running best
  logic [5:0]  r_word;
  logic [METRIC-1:0] pair_metric [2];
  logic [7:0]  pair_state [2];
  logic [METRIC-1:0] top_metric;
  logic [7:0]  top_state;
  logic        cand_valid;
  logic        cand_first;
  logic        cand_final;
  logic [METRIC-1:0] cand_metric;
  logic [7:0]  cand_state;
  logic [METRIC-1:0] best_metric;
  logic [7:0]  best_state;

  function automatic logic beats(input logic [METRIC-1:0] challenger, input logic [METRIC-1:0] holder);
    return signed'(holder - challenger) < 0;
  endfunction

  assign r_word = {r_count[0] ^ r_parity, r_count[5:2], r_count[1]};

  always_comb begin
    pair_metric[0] = r_lane[0];
    pair_state[0] = {2'b00, r_word};
    if (beats(r_lane[1], r_lane[0])) begin
      pair_metric[0] = r_lane[1];
      pair_state[0] = {2'b10, r_word};
    end
    pair_metric[1] = r_lane[2];
    pair_state[1] = {2'b01, r_word};
    if (beats(r_lane[3], r_lane[2])) begin
      pair_metric[1] = r_lane[3];
      pair_state[1] = {2'b11, r_word};
    end
    top_metric = pair_metric[0];
    top_state = pair_state[0];
    if (beats(pair_metric[1], pair_metric[0])) begin
      top_metric = pair_metric[1];
      top_state = pair_state[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      end_valid <= 1'b0;
      end_hold <= 1'b0;
    end else if (fing_start) begin
      cand_valid <= 1'b0;
      end_valid <= 1'b0;
      end_hold <= 1'b0;
    end else begin
      cand_valid <= r_valid && r_last;
      end_valid <= cand_valid && cand_final;
      if (take && step_last)
        end_hold <= 1'b1;
      else if (cand_valid && cand_final)
        end_hold <= 1'b0;
    end
  end

  logic best_clk;

  clk_gate u_best_gate (
    .clk         (clk),
    .enable      ((r_valid && r_last) || cand_valid),
    .test_enable (scan_en),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (r_valid && r_last) begin
      cand_metric <= top_metric;
      cand_state <= top_state;
      cand_first <= (r_count == 6'd0);
      cand_final <= (r_count == 6'd63);
    end
    if (cand_valid && (cand_first || beats(cand_metric, best_metric))) begin
      best_metric <= cand_metric;
      best_state <= cand_state;
    end
  end

  assign end_state = best_state;

endmodule
