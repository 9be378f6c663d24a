// Acquisition sequencer
//
// START copies the configuration and fixes the first dwell's chip B0 at the
// current receive chip plus 64. Each dwell starts once the buffer holds every
// chip it reads and the next one lies 1,024 chips later. After the last dwell
// the earliest valid path sets the timing, the fingers start at the first
// frame boundary 64 chips or more past the end of the search, and a good
// message starts the loader. ABORT or a sample reset ends the acquisition,
// after the running dwell has drained, and stops the loader at once. A sample
// reset that ends a dwell early raises SMP_ABORT with DONE, when the dwell has
// drained.
module acq_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // commands and configuration
  input  logic         start_cmd,
  input  logic         abort_cmd,
  input  logic         search_only_cfg,
  input  logic [1:0]   coh_len_cfg,
  input  logic [3:0]   dwells_cfg,
  input  logic [14:0]  pilot_cfg,
  input  logic [7:0]   thresh_cfg,
  input  logic [3:0]   soft_shift_cfg,
  input  logic         smp_alive,
  input  logic [31:0]  rx_chip,

  // search bank
  output logic         srch_start,
  output logic         srch_first,
  output logic         srch_last,
  output logic [31:0]  srch_base,
  output logic [14:0]  srch_phase,
  output logic [1:0]   coh_len,
  output logic [7:0]   thresh,
  input  logic         srch_done,
  input  logic [35:0]  path_hyp,
  input  logic [3:0]   path_valid,

  // fingers and decoder
  output logic         fing_start,
  output logic         fing_stop,
  output logic [31:0]  fing_base,
  output logic [3:0]   fing_enable,
  output logic [35:0]  fing_hyp,
  output logic [3:0]   soft_shift,
  input  logic         msg_good,
  input  logic         msg_bad,

  // loader
  output logic         tl_go,
  output logic         tl_cancel,
  output logic [31:0]  timing_base,
  output logic         timing_half,
  input  logic         tl_loaded,

  // status
  output logic         busy,
  output logic [3:0]   state,
  output logic         acq_start,
  output logic         acq_done,
  output logic         smp_abort
);

  typedef enum logic [3:0] {
    IDLE   = 4'd0,
    WAIT   = 4'd1,
    SEARCH = 4'd2,
    PATHS  = 4'd3,
    DEMOD  = 4'd4,
    LOAD   = 4'd5,
    DRAIN  = 4'd6
  } state_t;

  localparam logic [15:0] DWELL_SPAN = 16'd1088;

  state_t      current;
  logic        search_only;
  logic [3:0]  last_dwell;
  logic [14:0] pilot;
  logic [3:0]  dwell;
  logic [31:0] base;
  logic [15:0] distance;
  logic        samples_ready;
  logic [31:0] end_chip;
  logic [14:0] frame_offset;
  logic [31:0] base_sum;
  logic [31:0] timing_sum;
  logic [1:0]  step;
  logic [8:0]  hyp [4];
  logic [8:0]  early_low;
  logic [8:0]  early_high;
  logic        valid_low;
  logic        valid_high;
  logic [8:0]  timing_hyp;
  logic [8:0]  timing_delta;
  logic        stop;
  logic        lost;
  logic        drain_lost;
  logic [8:0]  next_early_low;
  logic [8:0]  next_early_high;
  logic [8:0]  next_timing_hyp;
  logic        control_load;
  logic        path_load;
  logic        sum_load;
  logic        control_clk;
  logic        path_clk;
  logic        sum_clk;

  // true when a + b == sum modulo 2^32
  // The carry into each bit follows from a, b and sum, and it must be the
  // carry out of the bit below, with none into bit 0.
  function automatic logic adds_up(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] sum
  );
    logic [31:0] carry;
    logic [30:0] carry_out;
    carry     = a ^ b ^ sum;
    carry_out = (a[30:0] & b[30:0]) | (a[30:0] & carry[30:0]) | (b[30:0] & carry[30:0]);
    return !carry[0] && carry_out == carry[31:1];
  endfunction

  assign hyp[0] = path_hyp[8:0];
  assign hyp[1] = path_hyp[17:9];
  assign hyp[2] = path_hyp[26:18];
  assign hyp[3] = path_hyp[35:27];

  assign busy  = current != IDLE;
  assign state = current;
  assign lost  = ~smp_alive;
  assign stop  = abort_cmd | lost;

  // The loader must stop at the edge that ends the acquisition, so the cancel
  // is not registered. tl_go is pulsed only on the way into LOAD, so the loader
  // is idle and tl_valid low whenever a new tl_go comes.
  assign tl_cancel = (current == LOAD) && stop;

  // gate of the configuration, the sequence state and its outputs
  // The pulse terms keep the gate open for the cycle that clears each pulse.
  // The gate is also open in reset, so that the simulator resets these flops
  // when the reset is low from power-up and never falls.
  assign control_load = !rst_n
                      | start_cmd
                      | (busy & stop)
                      | (current == WAIT && samples_ready)
                      | srch_done
                      | (current == PATHS)
                      | msg_good
                      | msg_bad
                      | tl_loaded
                      | (current > DRAIN)
                      | srch_start
                      | fing_start
                      | fing_stop
                      | tl_go
                      | acq_start
                      | acq_done
                      | smp_abort;

  clk_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // configuration copied at START
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_only <= 1'b0;
      coh_len     <= 2'd2;
      last_dwell  <= 4'd1;
      pilot       <= '0;
      thresh      <= 8'd64;
      soft_shift  <= 4'd7;
    end else if (current == IDLE && start_cmd) begin
      search_only <= search_only_cfg;
      coh_len     <= coh_len_cfg;
      last_dwell  <= dwells_cfg == 4'd0 ? 4'd0 : dwells_cfg - 4'd1;
      pilot       <= pilot_cfg;
      thresh      <= thresh_cfg;
      soft_shift  <= soft_shift_cfg;
    end
  end

  // dwell start rule
  // Sixteen bits of the distance are enough, because rx_chip never gets
  // 32,768 chips away from the base of a dwell that waits, and they keep the
  // subtraction short enough to start the dwell in the same cycle.
  assign distance = rx_chip[15:0] - base[15:0];
  assign samples_ready = !distance[15] && distance > DWELL_SPAN;

  // earliest valid path, in two stages
  assign next_early_low  = path_valid[0] && (!path_valid[1] || hyp[0] < hyp[1]) ? hyp[0] : hyp[1];
  assign next_early_high = path_valid[2] && (!path_valid[3] || hyp[2] < hyp[3]) ? hyp[2] : hyp[3];
  assign next_timing_hyp = valid_low && (!valid_high || early_low < early_high) ? early_low : early_high;

  // These stages have no load condition, so their gate opens whenever a next
  // value differs from the held one, which happens only when the kept paths move.
  assign path_load = (valid_low != (path_valid[0] | path_valid[1]))
                   | (valid_high != (path_valid[2] | path_valid[3]))
                   | (early_low != next_early_low)
                   | (early_high != next_early_high)
                   | (timing_hyp != next_timing_hyp);

  clk_gate u_path_gate (
    .clk         (clk),
    .enable      (path_load),
    .test_enable (scan_en),
    .gclk        (path_clk)
  );

  always_ff @(posedge path_clk) begin
    valid_low  <= path_valid[0] | path_valid[1];
    valid_high <= path_valid[2] | path_valid[3];
    early_low  <= next_early_low;
    early_high <= next_early_high;
  end

  always_ff @(posedge path_clk) begin
    timing_hyp <= next_timing_hyp;
  end

  assign timing_delta = timing_hyp - 9'd128;

  // finger base and timing chip, one adder per cycle while PATHS counts
  // As for the path stages, the gate opens when a sum differs from its held
  // value, in the few cycles after pilot, end_chip or timing_hyp change. The
  // two wide sums are checked without a carry chain, because an adder and a
  // compare in series do not fit ahead of the gate.
  assign sum_load = (frame_offset != pilot - end_chip[14:0])
                  | !adds_up(end_chip, {17'd0, frame_offset}, base_sum)
                  | !adds_up(base_sum, {{24{timing_delta[8]}}, timing_delta[8:1]}, timing_sum);

  clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    frame_offset <= pilot - end_chip[14:0];
    base_sum     <= end_chip + {17'd0, frame_offset};
    timing_sum   <= base_sum + {{24{timing_delta[8]}}, timing_delta[8:1]};
  end

  // sequence
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      current      <= IDLE;
      dwell        <= '0;
      base         <= '0;
      end_chip     <= '0;
      step         <= '0;
      srch_start   <= 1'b0;
      srch_first   <= 1'b0;
      srch_last    <= 1'b0;
      srch_base    <= '0;
      srch_phase   <= '0;
      fing_start   <= 1'b0;
      fing_stop    <= 1'b0;
      fing_base    <= '0;
      fing_enable  <= '0;
      fing_hyp     <= '0;
      tl_go        <= 1'b0;
      timing_base  <= '0;
      timing_half  <= 1'b0;
      acq_start    <= 1'b0;
      acq_done     <= 1'b0;
      smp_abort    <= 1'b0;
      drain_lost   <= 1'b0;
    end else begin
      srch_start <= 1'b0;
      fing_start <= 1'b0;
      fing_stop  <= 1'b0;
      tl_go      <= 1'b0;
      acq_start  <= 1'b0;
      acq_done   <= 1'b0;
      smp_abort  <= 1'b0;

      case (current)
        IDLE: begin
          if (start_cmd) begin
            base      <= rx_chip + 32'd64;
            dwell     <= '0;
            acq_start <= 1'b1;
            current   <= WAIT;
          end
        end

        WAIT: begin
          if (stop) begin
            smp_abort <= lost;
            acq_done  <= 1'b1;
            current   <= IDLE;
          end else if (samples_ready) begin
            srch_start <= 1'b1;
            srch_first <= dwell == 4'd0;
            srch_last  <= dwell == last_dwell;
            srch_base  <= base;
            srch_phase <= base[14:0] - pilot;
            current    <= SEARCH;
          end
        end

        SEARCH: begin
          if (stop) begin
            if (srch_done) begin
              smp_abort <= lost;
              acq_done  <= 1'b1;
              current   <= IDLE;
            end else begin
              drain_lost <= lost;
              current    <= DRAIN;
            end
          end else if (srch_done) begin
            if (!srch_last) begin
              dwell   <= dwell + 4'd1;
              base    <= base + 32'd1024;
              current <= WAIT;
            end else if (search_only) begin
              acq_done <= 1'b1;
              current  <= IDLE;
            end else begin
              end_chip <= rx_chip + 32'd64;
              step     <= '0;
              current  <= PATHS;
            end
          end
        end

        PATHS: begin
          step <= step + 2'd1;
          if (stop || path_valid == 4'd0) begin
            smp_abort <= lost;
            acq_done  <= 1'b1;
            current   <= IDLE;
          end else if (step == 2'd3) begin
            fing_base   <= base_sum;
            timing_base <= timing_sum;
            timing_half <= timing_delta[0];
            fing_enable <= path_valid;
            fing_hyp    <= path_hyp;
            fing_start  <= 1'b1;
            current     <= DEMOD;
          end
        end

        DEMOD: begin
          if (stop) begin
            smp_abort <= lost;
            fing_stop <= 1'b1;
            acq_done  <= 1'b1;
            current   <= IDLE;
          end else if (msg_good) begin
            fing_stop <= 1'b1;
            tl_go     <= 1'b1;
            current   <= LOAD;
          end else if (msg_bad) begin
            fing_stop <= 1'b1;
            acq_done  <= 1'b1;
            current   <= IDLE;
          end
        end

        LOAD: begin
          if (stop || tl_loaded) begin
            smp_abort <= lost;
            acq_done  <= 1'b1;
            current   <= IDLE;
          end
        end

        DRAIN: begin
          if (srch_done) begin
            smp_abort <= drain_lost;
            acq_done  <= 1'b1;
            current   <= IDLE;
          end
        end

        default: begin
          current <= IDLE;
        end
      endcase
    end
  end

endmodule
