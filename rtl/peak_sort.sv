// Peak sorter: the four strongest hypotheses of the last dwell
//
// Candidates arrive in ascending hypothesis order, one per cycle at most. The
// kept list stays sorted strongest first, ties in ascending hypothesis, so a
// candidate is inserted behind every kept path of equal or greater energy. A
// candidate next to a kept hypothesis replaces it only when it is stronger.
// After the last candidate the same comparators hold each kept energy against
// THRESH/256 of the strongest.
module peak_sort (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         srch_start,
  input  logic         srch_last,
  input  logic [7:0]   thresh,
  input  logic         cand_valid,
  input  logic [7:0]   cand_hyp,
  input  logic [31:0]  cand_energy,
  input  logic         dwell_end,
  output logic         srch_done,
  output logic [35:0]  path_hyp,
  output logic [127:0] path_energy,
  output logic [3:0]   path_valid
);

  typedef struct packed {
    logic        kept;
    logic [7:0]  hyp;
    logic [31:0] energy;
  } path_t;

  path_t       list [4];
  path_t       updated [4];
  path_t       candidate;
  logic        last_kept;
  logic [1:0]  last_slot;
  logic [7:0]  last_hyp;
  logic        adjacent;
  logic        insert;
  logic [2:0]  remove;
  logic [31:0] probe;
  logic [3:0]  ahead;
  logic [1:0]  position;
  logic        measuring;
  logic [31:0] bound;

  // Each kept energy is compared with the candidate, or at the end with the
  // validity bound. A leaving entry is never ahead of the candidate, so the
  // comparisons on the full list also place it.
  assign probe = measuring ? bound : cand_energy;

  always_comb begin
    for (int k = 0; k < 4; k++)
      ahead[k] = list[k].kept && list[k].energy >= probe;
    position = 2'(ahead[0]) + 2'(ahead[1]) + 2'(ahead[2]);
  end

  assign candidate = '{kept: 1'b1, hyp: cand_hyp, energy: cand_energy};
  assign adjacent  = last_kept && last_hyp + 8'd1 == cand_hyp;

  // which entry leaves: the neighbour, the weakest, or none (3'd4)
  always_comb begin
    insert = 1'b0;
    remove = 3'd4;
    if (adjacent) begin
      insert = !ahead[last_slot];
      remove = {1'b0, last_slot};
    end else if (!list[3].kept) begin
      insert = 1'b1;
    end else if (!ahead[3]) begin
      insert = 1'b1;
      remove = 3'd3;
    end
  end

  // the list with the candidate in place
  // Kept entries ahead of the candidate stay, the candidate follows them, and
  // each later entry either stays, when the leaving entry is before it, or
  // moves down one place.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (ahead[k])
        updated[k] = list[k];
      else if (k == 0 || ahead[k - 1])
        updated[k] = candidate;
      else if (3'(k - 1) >= remove)
        updated[k] = list[k];
      else
        updated[k] = list[k - 1];
    end
  end

  // kept list
  logic clear;
  logic list_load;
  logic list_clk;

  assign clear = srch_start && srch_last;

  // The list and the last candidate hold between candidates. The gate opens on
  // every candidate, kept or not, so the deep insert decision stays out of its
  // enable.
  assign list_load = !rst_n || clear || cand_valid;

  clk_gate u_list_gate (
    .clk         (clk),
    .enable      (list_load),
    .test_enable (scan_en),
    .gclk        (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n)
      list <= '{default: '0};
    else if (clear)
      list <= '{default: '0};
    else if (cand_valid && insert)
      list <= updated;
  end

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_kept <= 1'b0;
      last_slot <= '0;
      last_hyp  <= '0;
    end else if (clear) begin
      last_kept <= 1'b0;
    end else if (cand_valid) begin
      last_hyp  <= cand_hyp;
      last_kept <= insert;
      last_slot <= position;
    end
  end

  // validity
  // THRESH times the strongest energy is formed one bit per cycle, and a path
  // is valid when its energy is at least that product over 256, rounded up.
  logic        last_dwell;
  logic [3:0]  bit_count;
  logic [39:0] limit;
  logic [7:0]  factor;
  logic        valid_load;
  logic        valid_clk;

  assign bound = limit[39:8] + 32'(limit[7:0] != 8'd0);

  // open from the search start through the product and the done pulse
  assign valid_load = !rst_n || srch_start || dwell_end || bit_count != 4'd0 || measuring || srch_done;

  clk_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_load),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_dwell <= 1'b0;
      measuring  <= 1'b0;
      bit_count  <= '0;
      limit      <= '0;
      factor     <= '0;
      path_valid <= '0;
      srch_done  <= 1'b0;
    end else begin
      srch_done <= 1'b0;
      if (srch_start) begin
        last_dwell <= srch_last;
        if (srch_last)
          path_valid <= '0;
      end

      if (dwell_end && !last_dwell) begin
        srch_done <= 1'b1;
      end else if (dwell_end) begin
        bit_count <= 4'd8;
        limit     <= '0;
        factor    <= thresh;
      end else if (bit_count != 4'd0) begin
        limit     <= {limit[38:0], 1'b0} + (factor[7] ? {8'd0, list[0].energy} : 40'd0);
        factor    <= {factor[6:0], 1'b0};
        bit_count <= bit_count - 4'd1;
        measuring <= bit_count == 4'd1;
      end else if (measuring) begin
        measuring  <= 1'b0;
        srch_done  <= 1'b1;
        path_valid <= ahead;
      end
    end
  end

  // outputs
  for (genvar k = 0; k < 4; k++) begin : g_path
    assign path_hyp[9 * k +: 9]     = {1'b0, list[k].hyp};
    assign path_energy[32 * k +: 32] = list[k].energy;
  end

endmodule
