// vit_acs and vit_trace as the decode benches connect them

  localparam int G0 = 'o753;
  localparam int G1 = 'o561;

  logic        trace_busy;
  logic        dec_valid;
  logic [2:0]  dec_word;
  logic [31:0] dec_bits;
  logic        end_valid;
  logic [7:0]  end_state;
  logic [15:0] end_frame;
  logic        dbit_valid;
  logic        dbit;
  logic [15:0] dbit_frame;
  logic [4:0]  dbit_index;
  logic        dframe_done;

  vit_acs u_acs (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .fing_start (fing_start),
    .step_valid (step_valid),
    .step_ready (step_ready),
    .step_s0    (step_s0),
    .step_s1    (step_s1),
    .step_last  (step_last),
    .step_frame (step_frame),
    .trace_busy (trace_busy),
    .dec_valid  (dec_valid),
    .dec_word   (dec_word),
    .dec_bits   (dec_bits),
    .end_valid  (end_valid),
    .end_state  (end_state),
    .end_frame  (end_frame)
  );

  vit_trace u_trace (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .fing_start  (fing_start),
    .dec_valid   (dec_valid),
    .dec_word    (dec_word),
    .dec_bits    (dec_bits),
    .end_valid   (end_valid),
    .end_state   (end_state),
    .end_frame   (end_frame),
    .trace_busy  (trace_busy),
    .flush_valid (flush_valid),
    .flush_frame (flush_frame),
    .dbit_valid  (dbit_valid),
    .dbit        (dbit),
    .dbit_frame  (dbit_frame),
    .dbit_index  (dbit_index),
    .dframe_done (dframe_done)
  );

  int errors = 0;
  int checks = 0;

  function automatic int parity9(int value);
    int result = 0;
    for (int k = 0; k < 9; k++)
      result ^= (value >> k) & 1;
    return result;
  endfunction
