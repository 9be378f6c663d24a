// Deinterleaver and soft-symbol former.
//
// The combiner writes each modulation symbol at its deinterleaved address, so u_di holds a frame
// half in code-symbol order with the two repeats of a code symbol side by side. When a frame's last
// symbol is written we read that half four words per trellis step, add the repeats, shift by
// SOFT_SHIFT and saturate to 6 bits, and offer the step to the decoder. A write from the combiner
// always takes the port, and a read due in the same cycle waits one cycle.
module deint (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fing_start,
  input  logic [3:0]  soft_shift,

  input  logic        csym_valid,
  input  logic [7:0]  csym_addr,
  input  logic [15:0] csym_value,
  input  logic        csym_last,
  input  logic [15:0] csym_frame,

  output logic        step_valid,
  input  logic        step_ready,
  output logic [5:0]  step_s0,
  output logic [5:0]  step_s1,
  output logic        step_last,
  output logic [15:0] step_frame
);

  // Frame read sequence
  logic        reading;
  logic        half;
  logic [4:0]  step;
  logic        fetching;
  logic [1:0]  part;
  logic        issue;
  logic        take;

  assign issue = fetching && !csym_valid;
  assign take = step_valid && step_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      fetching <= 1'b0;
      step <= 5'd0;
      part <= 2'd0;
    end else if (fing_start) begin
      reading <= 1'b0;
      fetching <= 1'b0;
      step <= 5'd0;
      part <= 2'd0;
    end else if (!reading) begin
      if (csym_valid && csym_last) begin
        reading <= 1'b1;
        fetching <= 1'b1;
        step <= 5'd0;
        part <= 2'd0;
      end
    end else begin
      if (issue) begin
        part <= part + 2'd1;
        if (part == 2'd3)
          fetching <= 1'b0;
      end
      if (take) begin
        if (step == 5'd31) begin
          reading <= 1'b0;
        end else begin
          step <= step + 5'd1;
          fetching <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reading && csym_valid && csym_last) begin
      half <= csym_addr[7];
      step_frame <= csym_frame;
    end
  end

  assign step_last = (step == 5'd31);

  // Memory: combiner writes first
  logic [15:0] rdata;

  sram_sp #(
    .WORDS (256),
    .BITS  (16)
  ) u_di (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (csym_valid || issue),
    .we    (csym_valid),
    .addr  (csym_valid ? csym_addr : {half, step, part}),
    .wdata (csym_value),
    .rdata (rdata)
  );

  // Read data arrives two cycles after its read
  logic        flight_1;
  logic        flight_2;
  logic [1:0]  part_1;
  logic [1:0]  part_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
    end else if (fing_start) begin
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
    end else begin
      flight_1 <= issue;
      flight_2 <= flight_1;
    end
  end

  always_ff @(posedge clk) begin
    part_1 <= part;
    part_2 <= part_1;
  end

  // Repeat sum, then shift and saturate
  logic        sum_valid;
  logic        sum_second;
  logic [15:0] repeat_first;
  logic [16:0] sum;
  logic [16:0] shifted;
  logic [5:0]  soft_symbol;

  assign shifted = 17'(signed'(sum) >>> soft_shift);

  always_comb begin
    if (shifted[16:5] == {12{shifted[16]}})
      soft_symbol = shifted[5:0];
    else if (shifted[16])
      soft_symbol = 6'b100000;
    else
      soft_symbol = 6'b011111;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else if (fing_start)
      sum_valid <= 1'b0;
    else
      sum_valid <= flight_2 && part_2[0];
  end

  logic soft_clk;

  clk_gate u_soft_gate (
    .clk         (clk),
    .enable      (flight_2 || sum_valid),
    .test_enable (scan_en),
    .gclk        (soft_clk)
  );

  always_ff @(posedge soft_clk) begin
    if (flight_2 && !part_2[0])
      repeat_first <= rdata;
    if (flight_2 && part_2[0]) begin
      sum <= {repeat_first[15], repeat_first} + {rdata[15], rdata};
      sum_second <= part_2[1];
    end
    if (sum_valid && !sum_second)
      step_s0 <= soft_symbol;
    if (sum_valid && sum_second)
      step_s1 <= soft_symbol;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else if (fing_start)
      step_valid <= 1'b0;
    else if (sum_valid && sum_second)
      step_valid <= 1'b1;
    else if (take)
      step_valid <= 1'b0;
  end

endmodule
