// Viterbi survivor memory and traceback.
//
// Decision words of each trellis step are written into u_sv0 and u_sv1, which hold the last 128
// steps. At the end of a frame we trace back from the best state over the last three frames and
// release the oldest one, or, at the frame that ends the message, every frame not yet released.
// The traceback reads one step per cycle: the word of a step is known two steps ahead, so two reads
// are in flight while the decision bit of the oldest one picks the next state. Bits leave last
// first, with one idle cycle after each released frame for its dframe_done pulse.
module vit_trace (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fing_start,

  input  logic        dec_valid,
  input  logic [2:0]  dec_word,
  input  logic [31:0] dec_bits,
  input  logic        end_valid,
  input  logic [7:0]  end_state,
  input  logic [15:0] end_frame,
  output logic        trace_busy,

  input  logic        flush_valid,
  input  logic [15:0] flush_frame,

  output logic        dbit_valid,
  output logic        dbit,
  output logic [15:0] dbit_frame,
  output logic [4:0]  dbit_index,
  output logic        dframe_done
);

  // Survivor writes
  logic [6:0]  write_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_step <= 7'd0;
    else if (fing_start)
      write_step <= 7'd0;
    else if (dec_valid && (dec_word == 3'd7))
      write_step <= write_step + 7'd1;
  end

  // Frames decoded and not yet released, and the flush frame from the message check
  logic [1:0]  pending;
  logic [1:0]  frames;
  logic        flush_held;
  logic [15:0] flush_at;
  logic        flush_hit;
  logic        start;

  assign frames = pending + 2'd1;
  assign flush_hit = (flush_held && (flush_at == end_frame)) || (flush_valid && (flush_frame == end_frame));
  assign start = end_valid && (flush_hit || (frames == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'd0;
      flush_held <= 1'b0;
    end else if (fing_start) begin
      pending <= 2'd0;
      flush_held <= 1'b0;
    end else begin
      if (end_valid) begin
        if (flush_hit)
          pending <= 2'd0;
        else if (frames == 2'd3)
          pending <= 2'd2;
        else
          pending <= frames;
      end
      if (end_valid && flush_hit)
        flush_held <= 1'b0;
      else if (flush_valid)
        flush_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid)
      flush_at <= flush_frame;
  end

  // Traceback control
  logic        tracing;
  logic        release_all;
  logic [6:0]  span;
  logic [6:0]  issued;
  logic [6:0]  read_step;
  logic        gap;
  logic        issue;
  logic        flight_1;
  logic        flight_2;
  logic        mem_1;
  logic        mem_2;
  logic [6:0]  arrived;
  logic [7:0]  state;
  logic [15:0] frame_base;
  logic        releasing;
  logic        frame_boundary;

  assign issue = tracing && (issued != span) && !gap;
  assign releasing = flight_2 && (release_all || (arrived[6:5] == 2'd2));
  assign frame_boundary = (issued[4:0] == 5'd31) && (issued != span - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracing <= 1'b0;
      trace_busy <= 1'b0;
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
      gap <= 1'b0;
    end else if (fing_start) begin
      tracing <= 1'b0;
      trace_busy <= 1'b0;
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
      gap <= 1'b0;
    end else begin
      flight_1 <= issue;
      flight_2 <= flight_1;
      gap <= issue && release_all && frame_boundary;
      if (start) begin
        tracing <= 1'b1;
        trace_busy <= 1'b1;
      end else if (tracing && (issued == span) && !flight_1 && !flight_2) begin
        tracing <= 1'b0;
        trace_busy <= 1'b0;
      end
    end
  end

  logic trace_clk;

  clk_gate u_trace_gate (
    .clk         (clk),
    .enable      (start || tracing),
    .test_enable (scan_en),
    .gclk        (trace_clk)
  );

  always_ff @(posedge trace_clk) begin
    if (start) begin
      release_all <= flush_hit;
      span <= {frames, 5'd0};
      frame_base <= end_frame;
      issued <= 7'd0;
      read_step <= write_step - 7'd1;
      arrived <= 7'd0;
    end else begin
      if (issue) begin
        issued <= issued + 7'd1;
        read_step <= read_step - 7'd1;
      end
      if (flight_2)
        arrived <= arrived + 7'd1;
    end
    mem_1 <= read_step[6];
    mem_2 <= mem_1;
  end

  // Survivor memories
  logic [31:0] rdata0;
  logic [31:0] rdata1;
  logic [31:0] word;
  logic [2:0]  read_word;
  logic        decision;
  logic [1:0]  in_flight;

  // The state of the oldest step not yet decided gives the word of each later step: with n reads
  // in flight the next step's word index is state[4-n:2-n].
  assign in_flight = {1'b0, flight_1} + {1'b0, flight_2};

  always_comb begin
    case (in_flight)
      2'd0:    read_word = state[4:2];
      2'd1:    read_word = state[3:1];
      default: read_word = state[2:0];
    endcase
  end

  assign word = mem_2 ? rdata1 : rdata0;
  assign decision = word[{state[7:5], state[1:0]}];

  always_ff @(posedge trace_clk) begin
    if (start)
      state <= end_state;
    else if (flight_2)
      state <= {state[6:0], decision};
  end

  logic        write_0;
  logic        write_1;
  logic        read_0;
  logic        read_1;
  logic [8:0]  write_addr;
  logic [8:0]  read_addr;

  assign write_0 = dec_valid && !write_step[6];
  assign write_1 = dec_valid && write_step[6];
  assign read_0 = issue && !read_step[6];
  assign read_1 = issue && read_step[6];
  assign write_addr = {write_step[5:0], dec_word};
  assign read_addr = {read_step[5:0], read_word};

  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_sv0 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (write_0 || read_0),
    .we    (write_0),
    .addr  (write_0 ? write_addr : read_addr),
    .wdata (dec_bits),
    .rdata (rdata0)
  );

  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_sv1 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (write_1 || read_1),
    .we    (write_1),
    .addr  (write_1 ? write_addr : read_addr),
    .wdata (dec_bits),
    .rdata (rdata1)
  );

  // Released bits, then dframe_done in the idle cycle after a frame's bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbit_valid <= 1'b0;
      dframe_done <= 1'b0;
    end else if (fing_start) begin
      dbit_valid <= 1'b0;
      dframe_done <= 1'b0;
    end else begin
      dbit_valid <= releasing;
      dframe_done <= dbit_valid && (dbit_index == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (releasing) begin
      dbit <= state[7];
      dbit_index <= ~arrived[4:0];
      dbit_frame <= frame_base - {14'd0, arrived[6:5]};
    end
  end

endmodule
