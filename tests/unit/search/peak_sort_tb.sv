// Unit testbench of peak_sort against a plain model of the keep rule
`timescale 1ns/1ps

module peak_sort_tb;

  logic         clk;
  logic         rst_n;
  logic         srch_start;
  logic         srch_last;
  logic [7:0]   thresh;
  logic         cand_valid;
  logic [7:0]   cand_hyp;
  logic [31:0]  cand_energy;
  logic         dwell_end;
  logic         srch_done;
  logic [35:0]  path_hyp;
  logic [127:0] path_energy;
  logic [3:0]   path_valid;

  int errors;

  peak_sort dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .srch_start  (srch_start),
    .srch_last   (srch_last),
    .thresh      (thresh),
    .cand_valid  (cand_valid),
    .cand_hyp    (cand_hyp),
    .cand_energy (cand_energy),
    .dwell_end   (dwell_end),
    .srch_done   (srch_done),
    .path_hyp    (path_hyp),
    .path_energy (path_energy),
    .path_valid  (path_valid)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  initial begin
    #50_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // model: kept paths strongest first, ties in ascending hypothesis
  typedef struct {
    int          hyp;
    longint      energy;
  } kept_t;

  kept_t kept [$];

  function automatic int slot_of(int hyp);
    foreach (kept[k])
      if (kept[k].hyp == hyp)
        return k;
    return -1;
  endfunction

  function automatic void place(int hyp, longint energy);
    int at;
    at = 0;
    while (at < kept.size() && kept[at].energy >= energy)
      at++;
    kept.insert(at, '{hyp, energy});
  endfunction

  function automatic void offer(int hyp, longint energy);
    int neighbour;
    neighbour = slot_of(hyp - 1);
    if (neighbour >= 0) begin
      if (energy > kept[neighbour].energy) begin
        kept.delete(neighbour);
        place(hyp, energy);
      end
    end else if (kept.size() < 4) begin
      place(hyp, energy);
    end else if (energy > kept[3].energy) begin
      kept.delete(3);
      place(hyp, energy);
    end
  endfunction

  task automatic run_dwell(input bit last, input int style, input int gap);
    longint energy [256];
    for (int h = 0; h < 256; h++) begin
      case (style)
        0: energy[h] = $urandom_range(0, 7);
        1: energy[h] = $urandom();
        2: energy[h] = h * 1000 + $urandom_range(0, 3);
        3: energy[h] = (255 - h) * 17;
        4: energy[h] = (h % 37 == 5) ? 32'hFFFF_FFFF - $urandom_range(0, 2) : $urandom_range(0, 1000);
        default: energy[h] = (h == 77 || h == 78 || h == 200) ? 1000 : 500 + $urandom_range(0, 1);
      endcase
    end

    @(posedge clk);
    #1;
    srch_start = 1'b1;
    srch_last  = last;
    thresh     = $urandom();
    if (style == 5)
      thresh = 128;
    @(posedge clk);
    #1 srch_start = 1'b0;
    kept.delete();

    for (int h = 0; h < 256; h++) begin
      repeat (gap) @(posedge clk);
      #1;
      cand_valid  = last;
      cand_hyp    = 8'(h);
      cand_energy = 32'(energy[h]);
      dwell_end   = h == 255;
      if (last)
        offer(h, energy[h]);
      @(posedge clk);
      #1;
      cand_valid = 1'b0;
      dwell_end  = 1'b0;
    end

    while (srch_done !== 1'b1)
      @(posedge clk);

    if (last) begin
      for (int k = 0; k < 4; k++) begin
        bit valid;
        int hyp;
        longint energy_k;
        valid    = k < kept.size() && 256 * kept[k].energy >= longint'(thresh) * kept[0].energy;
        hyp      = k < kept.size() ? kept[k].hyp : 0;
        energy_k = k < kept.size() ? kept[k].energy : 0;
        if (path_valid[k] !== valid || path_hyp[9 * k +: 9] !== 9'(hyp)
            || path_energy[32 * k +: 32] !== 32'(energy_k)) begin
          errors++;
          if (errors < 20)
            $display("style %0d path %0d: valid %b/%b hyp %0d/%0d energy %0d/%0d", style, k,
                     path_valid[k], valid, path_hyp[9 * k +: 9], hyp, path_energy[32 * k +: 32], energy_k);
        end
      end
    end
  endtask

  initial begin
    errors      = 0;
    srch_start  = 1'b0;
    srch_last   = 1'b0;
    thresh      = 8'd64;
    cand_valid  = 1'b0;
    cand_hyp    = '0;
    cand_energy = '0;
    dwell_end   = 1'b0;
    rst_n       = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int trial = 0; trial < 300; trial++)
      run_dwell(trial % 5 != 1, trial % 6, trial % 3 == 0 ? 0 : $urandom_range(0, 2));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
