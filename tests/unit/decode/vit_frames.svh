// Coded frames and the released-bit check of the Viterbi benches

  // Sent bits and the frame numbers of the run
  bit          sent [MAX_FRAMES][32];
  int          first_frame;
  int          frame_count;
  bit          check_bits;
  int          encoder_state;

  // Trellis steps, a frame at a time
  typedef struct {
    logic [5:0]  s0;
    logic [5:0]  s1;
    logic        last;
    logic [15:0] frame;
  } step_t;

  step_t       queue [$];

  function automatic int soft_symbol(int code_bit, int amplitude, int noise);
    int value;
    value = (code_bit ? -amplitude : amplitude);
    for (int k = 0; k < 4; k++)
      value += $urandom_range(2 * noise) - noise;
    if (value > 31)
      value = 31;
    if (value < -32)
      value = -32;
    return value;
  endfunction

  task automatic queue_frame(input int index, input int amplitude, input int noise);
    // full-scale noise drives the metric spread towards its bound
    if (!check_bits) begin
      for (int k = 0; k < 32; k++) begin
        step_t step;
        step.s0 = ($urandom_range(1) == 0) ? 6'd31 : 6'b100000;
        step.s1 = ($urandom_range(3) == 0) ? 6'd31 : 6'b100000;
        step.last = (k == 31);
        step.frame = 16'(first_frame + index);
        queue.push_back(step);
      end
      return;
    end
    for (int k = 0; k < 32; k++) begin
      step_t       step;
      int          register;
      bit          value;
      value = bit'($urandom_range(1));
      sent[index][k] = value;
      register = (int'(value) << 8) | encoder_state;
      step.s0 = 6'(soft_symbol(parity9(register & G0), amplitude, noise));
      step.s1 = 6'(soft_symbol(parity9(register & G1), amplitude, noise));
      step.last = (k == 31);
      step.frame = 16'(first_frame + index);
      encoder_state = register >> 1;
      queue.push_back(step);
    end
  endtask

  // Head of the queue onto the step port, unless held
  task automatic offer_step(input bit hold);
    if (queue.size() != 0 && !hold) begin
      step_valid <= 1'b1;
      step_s0 <= queue[0].s0;
      step_s1 <= queue[0].s1;
      step_last <= queue[0].last;
      step_frame <= queue[0].frame;
    end else begin
      step_valid <= 1'b0;
    end
  endtask

  // Released bits, their order and dframe_done
  int          released [$];
  int          expect_index = 31;
  int          bits_frame = -1;
  bit          done_due = 1'b0;

  always @(posedge clk) begin
    if (done_due) begin
      checks++;
      if (!dframe_done || dbit_valid || (int'(dbit_frame) != bits_frame)) begin
        $error("dframe_done missing or not alone after frame %0d", bits_frame);
        errors++;
      end
      done_due = 1'b0;
    end else if (dframe_done) begin
      $error("dframe_done out of place");
      errors++;
    end
    if (dbit_valid) begin
      int frame;
      checks++;
      frame = int'(dbit_frame);
      if (expect_index == 31)
        bits_frame = frame;
      if (frame != bits_frame || int'(dbit_index) != expect_index) begin
        $error("released frame %0d bit %0d, expected frame %0d bit %0d", frame, dbit_index, bits_frame,
               expect_index);
        errors++;
      end else if (((frame - first_frame) & 16'hffff) >= frame_count) begin
        $error("released frame %0d outside the run", frame);
        errors++;
      end else if (check_bits && dbit !== sent[(frame - first_frame) & 16'hffff][dbit_index]) begin
        $error("frame %0d bit %0d decoded wrong", frame, dbit_index);
        errors++;
      end
      if (expect_index == 0) begin
        released.push_back(frame);
        done_due = 1'b1;
        expect_index = 31;
      end else begin
        expect_index--;
      end
    end
  end

  // Frames in release order, the flushed frame and the two before it last
  task automatic check_released(input int flush_index);
    int want [$];
    for (int n = 2; n < flush_index; n++)
      want.push_back((first_frame + n - 2) & 16'hffff);
    for (int n = flush_index; n >= 0 && n >= flush_index - 2; n--)
      want.push_back((first_frame + n) & 16'hffff);
    checks++;
    if (released != want) begin
      $error("released frames %p, expected %p", released, want);
      errors++;
    end
  endtask
