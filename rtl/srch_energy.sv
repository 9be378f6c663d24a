// Search energy: scaling, sum of squares and dwell accumulation
//
// The lanes' segment sums arrive one hypothesis per cycle. Each is scaled to
// 14 bits, squared and added, and the energy is added to the hypothesis's
// running sum in the energy memories. The two memories alternate per segment,
// each segment reading one and writing the other, so a read and a write never
// meet on one macro. A group has an even number of segments, so its final sums
// always land in u_se0, where the next dwell's first segment reads them.
module srch_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        srch_start,
  input  logic        srch_first,
  input  logic        srch_last,
  input  logic [1:0]  coh_len,
  input  logic        chain_valid,
  input  logic [8:0]  chain_hyp,
  input  logic        chain_open,
  input  logic        chain_close,
  input  logic        chain_odd,
  input  logic [37:0] chain_data,
  output logic        cand_valid,
  output logic [7:0]  cand_hyp,
  output logic [31:0] cand_energy,
  output logic        dwell_end
);

  localparam logic signed [18:0] SAT_HIGH = 19'sd8191;
  localparam logic signed [18:0] SAT_LOW  = -19'sd8192;

  // magnitude of the sum shifted and saturated to 14 bits
  function automatic logic [13:0] scale(input logic signed [18:0] sum, input logic [1:0] coh);
    logic signed [18:0] shifted;
    shifted = sum >>> (3'(coh) + 3'd1);
    if (shifted > SAT_HIGH)
      scale = 14'd8191;
    else if (shifted < SAT_LOW)
      scale = 14'd8192;
    else if (shifted < 0)
      scale = 14'(-shifted);
    else
      scale = shifted[13:0];
  endfunction

  logic        first_dwell;
  logic        last_dwell;
  logic [1:0]  coh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_dwell <= 1'b1;
      last_dwell  <= 1'b0;
      coh         <= 2'd2;
    end else if (srch_start) begin
      first_dwell <= srch_first;
      last_dwell  <= srch_last;
      coh         <= coh_len;
    end
  end

  // stage 0: chain word
  logic        valid_0;
  logic [8:0]  hyp_0;
  logic        open_0;
  logic        close_0;
  logic        odd_0;
  logic [37:0] data_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    hyp_0   <= chain_hyp;
    open_0  <= chain_open;
    close_0 <= chain_close;
    odd_0   <= chain_odd;
    data_0  <= chain_data;
  end

  // stage 1: scaled sums
  logic               valid_1;
  logic [7:0]         hyp_1;
  logic               close_1;
  logic               odd_1;
  logic [13:0]        a_i;
  logic [13:0]        a_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0 && !hyp_0[8];
    end
  end

  always_ff @(posedge clk) begin
    hyp_1   <= hyp_0[7:0];
    close_1 <= close_0;
    odd_1   <= odd_0;
    a_i     <= scale(data_0[37:19], coh);
    a_q     <= scale(data_0[18:0], coh);
  end

  // stage 2: energy
  logic        valid_2;
  logic [7:0]  hyp_2;
  logic        close_2;
  logic        odd_2;
  logic [27:0] energy;
  logic [27:0] square_i;
  logic [27:0] square_q;

  assign square_i = a_i * a_i;
  assign square_q = a_q * a_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    hyp_2   <= hyp_1;
    close_2 <= close_1;
    odd_2   <= odd_1;
    energy  <= square_i + square_q;
  end

  // memory reads, issued with stage 0 so that the old sum arrives with stage 2
  // Even segments read u_se0 and write u_se1, odd ones the other way round.
  // The first dwell's first segment reads nothing and starts from zero.
  logic        read_0;
  logic        read_1;
  logic        read_en;
  logic        fresh_1;
  logic        fresh_2;
  logic        read_from_1;
  logic        old_from_1;
  logic [31:0] rdata_0;
  logic [31:0] rdata_1;
  logic [31:0] old;

  assign read_en = valid_0 && !hyp_0[8] && !(open_0 && first_dwell);
  assign read_0  = read_en && !odd_0;
  assign read_1  = read_en && odd_0;

  always_ff @(posedge clk) begin
    fresh_1     <= open_0 && first_dwell;
    fresh_2     <= fresh_1;
    read_from_1 <= odd_0;
    old_from_1  <= read_from_1;
  end

  assign old = fresh_2 ? 32'd0 : (old_from_1 ? rdata_1 : rdata_0);

  // stage 3: saturating sum and write
  logic        valid_3;
  logic [7:0]  hyp_3;
  logic        close_3;
  logic        odd_3;
  logic [31:0] total;
  logic [32:0] wide;

  assign wide = {1'b0, old} + {5'd0, energy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    hyp_3   <= hyp_2;
    close_3 <= close_2;
    odd_3   <= odd_2;
    total   <= wide[32] ? 32'hFFFF_FFFF : wide[31:0];
  end

  logic write_0;
  logic write_1;

  assign write_0 = valid_3 && odd_3;
  assign write_1 = valid_3 && !odd_3;

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_se0 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (read_0 | write_0),
    .we    (write_0),
    .addr  (write_0 ? hyp_3 : hyp_0[7:0]),
    .wdata (total),
    .rdata (rdata_0)
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_se1 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (read_1 | write_1),
    .we    (write_1),
    .addr  (write_1 ? hyp_3 : hyp_0[7:0]),
    .wdata (total),
    .rdata (rdata_1)
  );

  // final sums of the last dwell go to the peak sorter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_hyp    <= '0;
      cand_energy <= '0;
      dwell_end   <= 1'b0;
    end else begin
      cand_valid  <= valid_3 && close_3 && last_dwell;
      cand_hyp    <= hyp_3;
      cand_energy <= total;
      dwell_end   <= valid_3 && close_3 && hyp_3 == 8'd255;
    end
  end

endmodule
