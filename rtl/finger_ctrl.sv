// Finger controller
//
// Demodulation runs in 64-chip Walsh periods counted from fing_base. Once the
// buffer holds every chip of a period for the latest finger, one 64-chip burst
// per valid finger runs on its own lane, all at the code phase of the period,
// which the code generator saves after the period's last burst. The lanes
// keep their sums over the four periods of a modulation symbol, and the last
// burst of a symbol hands its lane's sums to the combiner. fing_base,
// fing_enable and fing_hyp must hold from fing_start to fing_stop.
module finger_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fing_start,
  input  logic         fing_stop,
  input  logic [31:0]  fing_base,
  input  logic [3:0]   fing_enable,
  input  logic [35:0]  fing_hyp,
  input  logic [31:0]  rx_chip,

  // bursts
  input  logic         burst_ready,
  output logic         burst_go,
  output logic [10:0]  burst_chip,
  output logic         burst_half,
  output logic [1:0]   burst_lane,
  output logic         burst_clear,
  output logic         burst_init,
  output logic         burst_save,
  output logic         burst_tag,
  input  logic         burst_done,
  input  logic [1:0]   done_lane,
  input  logic         done_tag,
  input  logic [17:0]  fing_pilot_i,
  input  logic [17:0]  fing_pilot_q,
  input  logic [17:0]  fing_data_i,
  input  logic [17:0]  fing_data_q,

  // symbols
  output logic         fsym_valid,
  output logic [1:0]   fsym_finger,
  output logic [6:0]   fsym_index,
  output logic [15:0]  fsym_frame,
  output logic [17:0]  fsym_pilot_i,
  output logic [17:0]  fsym_pilot_q,
  output logic [17:0]  fsym_data_i,
  output logic [17:0]  fsym_data_q
);

  logic        running;
  logic [8:0]  hyp [4];
  logic [24:0] period;
  logic [31:0] needed;
  logic [10:0] period_chip;
  logic        ready;
  logic        issuing;
  logic [1:0]  finger;
  logic        first_burst;
  logic [6:0]  reach [4];
  logic [6:0]  reach_01;
  logic [6:0]  reach_23;
  logic [6:0]  latest;
  logic [31:0] distance;
  logic [3:0]  later;
  logic        more;
  logic [1:0]  next_finger;
  logic [6:0]  symbol_index;
  logic [15:0] symbol_frame;
  logic        issue;
  logic        period_end;
  logic        burst_load;
  logic        symbol_load;
  logic        burst_clk;
  logic        symbol_clk;

  for (genvar f = 0; f < 4; f++) begin : g_reach
    assign hyp[f]   = fing_hyp[9 * f +: 9];
    assign reach[f] = fing_enable[f] ? hyp[f][7:1] : 7'd0;
  end

  assign reach_01 = reach[0] > reach[1] ? reach[0] : reach[1];
  assign reach_23 = reach[2] > reach[3] ? reach[2] : reach[3];
  assign latest   = reach_01 > reach_23 ? reach_01 : reach_23;

  // The period's last chip for finger f is fing_base + 64*period + hyp/2 - 1.
  // ready is cleared whenever needed moves, because it was computed from the
  // old value in that cycle.
  assign distance   = rx_chip - needed;
  assign issue      = running && issuing && burst_ready && !burst_go && !fing_start && !fing_stop;
  assign period_end = issue && !more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (fing_start || period_end) begin
      ready <= 1'b0;
    end else begin
      ready <= !distance[31] && distance != 32'd0;
    end
  end

  // fingers after the current one
  always_comb begin
    for (int f = 0; f < 4; f++)
      later[f] = fing_enable[f] && 2'(f) > finger;
    more = |later;
    if (later[1])
      next_finger = 2'd1;
    else if (later[2])
      next_finger = 2'd2;
    else
      next_finger = 2'd3;
  end

  // gate of the burst state and outputs
  // Both gates are also open in reset, so that the simulator resets their flops
  // when the reset is low from power-up and never falls.
  assign burst_load = !rst_n | fing_start | fing_stop | burst_go | (running & !issuing & ready) | issue;

  clk_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_load),
    .test_enable (scan_en),
    .gclk        (burst_clk)
  );

  // bursts
  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      period      <= '0;
      needed      <= '0;
      period_chip <= '0;
      issuing     <= 1'b0;
      finger      <= '0;
      first_burst <= 1'b0;
      burst_go    <= 1'b0;
      burst_chip  <= '0;
      burst_half  <= 1'b0;
      burst_lane  <= '0;
      burst_clear <= 1'b0;
      burst_init  <= 1'b0;
      burst_save  <= 1'b0;
      burst_tag   <= 1'b0;
      symbol_index <= '0;
      symbol_frame <= '0;
    end else begin
      burst_go <= 1'b0;

      if (fing_start) begin
        running     <= fing_enable != 4'd0;
        period      <= '0;
        needed      <= fing_base + {25'd0, latest} - 32'd1;
        period_chip <= fing_base[10:0] - 11'd64;
        issuing     <= 1'b0;
        first_burst <= 1'b1;
        finger      <= fing_enable[0] ? 2'd0 : fing_enable[1] ? 2'd1 : fing_enable[2] ? 2'd2 : 2'd3;
      end else if (fing_stop) begin
        running <= 1'b0;
        issuing <= 1'b0;
      end else if (running) begin
        if (!issuing && ready)
          issuing <= 1'b1;

        if (issue) begin
          burst_go    <= 1'b1;
          burst_chip  <= period_chip + {4'd0, hyp[finger][7:1]};
          burst_half  <= hyp[finger][0];
          burst_lane  <= finger;
          burst_clear <= period[1:0] == 2'd0;
          burst_init  <= first_burst;
          burst_save  <= !more;
          burst_tag   <= period[1:0] == 2'd3;
          first_burst <= 1'b0;
          if (period[1:0] == 2'd3) begin
            symbol_index <= period[8:2];
            symbol_frame <= period[24:9];
          end
          if (more) begin
            finger <= next_finger;
          end else begin
            issuing     <= 1'b0;
            period      <= period + 25'd1;
            needed      <= needed + 32'd64;
            period_chip <= period_chip + 11'd64;
            finger      <= fing_enable[0] ? 2'd0 : fing_enable[1] ? 2'd1 : fing_enable[2] ? 2'd2 : 2'd3;
          end
        end
      end
    end
  end

  // gate of the symbol outputs
  // The finger, index and frame copy their sources every cycle, so the gate
  // also opens whenever a source differs from its copy.
  assign symbol_load = !rst_n
                     | (burst_done & done_tag)
                     | fsym_valid
                     | (fsym_finger != done_lane)
                     | (fsym_index != symbol_index)
                     | (fsym_frame != symbol_frame);

  clk_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_load),
    .test_enable (scan_en),
    .gclk        (symbol_clk)
  );

  // symbols
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      fsym_valid  <= 1'b0;
      fsym_finger <= '0;
      fsym_index  <= '0;
      fsym_frame  <= '0;
    end else begin
      fsym_valid  <= burst_done && done_tag && running;
      fsym_finger <= done_lane;
      fsym_index  <= symbol_index;
      fsym_frame  <= symbol_frame;
    end
  end

  always_ff @(posedge symbol_clk) begin
    if (burst_done && done_tag) begin
      fsym_pilot_i <= fing_pilot_i;
      fsym_pilot_q <= fing_pilot_q;
      fsym_data_i  <= fing_data_i;
      fsym_data_q  <= fing_data_q;
    end
  end

endmodule
