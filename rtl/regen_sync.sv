// regen-sync, cdma2000 1x Sync Channel acquisition
module regen_sync #(
  parameter int LANES = 12
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_reg_n,

  // samples
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,

  // register port
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // timing-load bus
  output logic [41:0] tl_lc_state,
  output logic [35:0] tl_sys_time,
  output logic [8:0]  tl_pilot_pn,
  output logic [14:0] tl_chip_phase,
  output logic        tl_valid,
  input  logic        tl_ready,

  // status
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_msg_good,
  output logic        sts_loaded,
  output logic        sts_irq,
  output logic        sts_chip,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic smp_rst_n;
  logic reg_rst_n;

  // samples
  logic        word_valid;
  logic [31:0] word;
  logic        chip_valid;
  logic [31:0] chip_word;
  logic        smp_alive;
  logic [31:0] rx_chip;
  logic        chip_tick;
  logic        rd_en;
  logic [10:0] rd_addr;
  logic [31:0] rd_data;

  // register crossing
  logic        req_level;
  logic        held_wr;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] answer;

  // configuration and sequencer
  logic        start_cmd;
  logic        abort_cmd;
  logic        search_only_cfg;
  logic [1:0]  coh_len_cfg;
  logic [3:0]  dwells_cfg;
  logic [14:0] pilot_cfg;
  logic [7:0]  thresh_cfg;
  logic [3:0]  soft_shift_cfg;
  logic        busy;
  logic [3:0]  state;
  logic        acq_start;
  logic        acq_done;
  logic        smp_abort;

  // search
  logic         srch_start;
  logic         srch_first;
  logic         srch_last;
  logic [31:0]  srch_base;
  logic [14:0]  srch_phase;
  logic [1:0]   coh_len;
  logic [7:0]   thresh;
  logic         srch_done;
  logic [35:0]  path_hyp;
  logic [127:0] path_energy;
  logic [3:0]   path_valid;
  logic         chain_valid;
  logic [8:0]   chain_hyp;
  logic         chain_open;
  logic         chain_close;
  logic         chain_odd;
  logic [37:0]  chain_data;
  logic         cand_valid;
  logic [7:0]   cand_hyp;
  logic [31:0]  cand_energy;
  logic         dwell_end;

  // fingers, combining and decoding
  logic        fing_start;
  logic        fing_stop;
  logic [31:0] fing_base;
  logic [3:0]  fing_enable;
  logic [35:0] fing_hyp;
  logic [3:0]  soft_shift;
  logic        burst_go;
  logic [10:0] burst_chip;
  logic        burst_half;
  logic [1:0]  burst_lane;
  logic        burst_clear;
  logic        burst_init;
  logic        burst_save;
  logic        burst_tag;
  logic        burst_ready;
  logic        burst_done;
  logic [1:0]  done_lane;
  logic        done_tag;
  logic [17:0] fing_pilot_i;
  logic [17:0] fing_pilot_q;
  logic [17:0] fing_data_i;
  logic [17:0] fing_data_q;
  logic        fsym_valid;
  logic [1:0]  fsym_finger;
  logic [6:0]  fsym_index;
  logic [15:0] fsym_frame;
  logic [17:0] fsym_pilot_i;
  logic [17:0] fsym_pilot_q;
  logic [17:0] fsym_data_i;
  logic [17:0] fsym_data_q;
  logic        csym_valid;
  logic [7:0]  csym_addr;
  logic [15:0] csym_value;
  logic        csym_last;
  logic [15:0] csym_frame;
  logic        step_valid;
  logic        step_ready;
  logic [5:0]  step_s0;
  logic [5:0]  step_s1;
  logic        step_last;
  logic [15:0] step_frame;
  logic        trace_busy;
  logic        dec_valid;
  logic [2:0]  dec_word;
  logic [31:0] dec_bits;
  logic        end_valid;
  logic [7:0]  end_state;
  logic [15:0] end_frame;
  logic        flush_valid;
  logic [15:0] flush_frame;
  logic        dbit_valid;
  logic        dbit;
  logic [15:0] dbit_frame;
  logic [4:0]  dbit_index;
  logic        dframe_done;

  // message
  logic        msg_good;
  logic        msg_bad;
  logic [15:0] msg_end_frame;
  logic [7:0]  msg_length;
  logic [7:0]  msg_type;
  logic [7:0]  p_rev;
  logic [7:0]  min_p_rev;
  logic [14:0] sid;
  logic [15:0] nid;
  logic [8:0]  pilot_pn;
  logic [41:0] lc_state;
  logic [35:0] sys_time;
  logic [7:0]  lp_sec;
  logic [5:0]  ltm_off;
  logic        daylt;
  logic [1:0]  prat;
  logic [10:0] cdma_freq;

  // loader
  logic        tl_go;
  logic        tl_cancel;
  logic [31:0] timing_base;
  logic        timing_half;
  logic        tl_loaded;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // reset synchronizers
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_n_in  (rst_smp_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n)
  );

  // sample input
  smp_in u_smp_in (
    .clk        (clk_smp),
    .rst_n      (smp_rst_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .word_valid (word_valid),
    .word       (word)
  );

  cdc_fifo u_cdc_fifo (
    .clk_smp    (clk_smp),
    .rst_smp_n  (smp_rst_n),
    .wr_valid   (word_valid),
    .wr_word    (word),
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .chip_valid (chip_valid),
    .chip_word  (chip_word),
    .smp_alive  (smp_alive)
  );

  smp_buffer u_smp_buffer (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .chip_valid (chip_valid),
    .chip_word  (chip_word),
    .rx_chip    (rx_chip),
    .chip_tick  (chip_tick),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  // register port
  reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .held_wr    (held_wr),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .answer     (answer)
  );

  reg_file #(.LANES(LANES)) u_reg_file (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_level    (req_level),
    .held_wr      (held_wr),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_level    (ack_level),
    .answer       (answer),
    .start_cmd    (start_cmd),
    .abort_cmd    (abort_cmd),
    .search_only  (search_only_cfg),
    .coh_len      (coh_len_cfg),
    .dwells       (dwells_cfg),
    .pilot_coarse (pilot_cfg),
    .thresh       (thresh_cfg),
    .soft_shift   (soft_shift_cfg),
    .busy         (busy),
    .state        (state),
    .acq_start    (acq_start),
    .acq_done     (acq_done),
    .smp_abort    (smp_abort),
    .rx_chip      (rx_chip),
    .path_hyp     (path_hyp),
    .path_energy  (path_energy),
    .path_valid   (path_valid),
    .fsym_valid   (fsym_valid),
    .fsym_index   (fsym_index),
    .fsym_frame   (fsym_frame),
    .msg_good     (msg_good),
    .msg_bad      (msg_bad),
    .msg_length   (msg_length),
    .msg_type     (msg_type),
    .p_rev        (p_rev),
    .min_p_rev    (min_p_rev),
    .sid          (sid),
    .nid          (nid),
    .pilot_pn     (pilot_pn),
    .lc_state     (lc_state),
    .sys_time     (sys_time),
    .lp_sec       (lp_sec),
    .ltm_off      (ltm_off),
    .daylt        (daylt),
    .prat         (prat),
    .cdma_freq    (cdma_freq),
    .tl_loaded    (tl_loaded),
    .sts_busy     (sts_busy),
    .sts_done     (sts_done),
    .sts_msg_good (sts_msg_good),
    .sts_loaded   (sts_loaded),
    .sts_irq      (sts_irq)
  );

  // sequencer
  acq_ctrl u_acq_ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start_cmd       (start_cmd),
    .abort_cmd       (abort_cmd),
    .search_only_cfg (search_only_cfg),
    .coh_len_cfg     (coh_len_cfg),
    .dwells_cfg      (dwells_cfg),
    .pilot_cfg       (pilot_cfg),
    .thresh_cfg      (thresh_cfg),
    .soft_shift_cfg  (soft_shift_cfg),
    .smp_alive       (smp_alive),
    .rx_chip         (rx_chip),
    .srch_start      (srch_start),
    .srch_first      (srch_first),
    .srch_last       (srch_last),
    .srch_base       (srch_base),
    .srch_phase      (srch_phase),
    .coh_len         (coh_len),
    .thresh          (thresh),
    .srch_done       (srch_done),
    .path_hyp        (path_hyp),
    .path_valid      (path_valid),
    .fing_start      (fing_start),
    .fing_stop       (fing_stop),
    .fing_base       (fing_base),
    .fing_enable     (fing_enable),
    .fing_hyp        (fing_hyp),
    .soft_shift      (soft_shift),
    .msg_good        (msg_good),
    .msg_bad         (msg_bad),
    .tl_go           (tl_go),
    .tl_cancel       (tl_cancel),
    .timing_base     (timing_base),
    .timing_half     (timing_half),
    .tl_loaded       (tl_loaded),
    .busy            (busy),
    .state           (state),
    .acq_start       (acq_start),
    .acq_done        (acq_done),
    .smp_abort       (smp_abort)
  );

  // search bank and fingers
  srch_window #(.LANES(LANES)) u_srch_window (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .srch_start   (srch_start),
    .srch_base    (srch_base),
    .srch_phase   (srch_phase),
    .coh_len      (coh_len),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .burst_go     (burst_go),
    .burst_chip   (burst_chip),
    .burst_half   (burst_half),
    .burst_lane   (burst_lane),
    .burst_clear  (burst_clear),
    .burst_init   (burst_init),
    .burst_save   (burst_save),
    .burst_tag    (burst_tag),
    .burst_ready  (burst_ready),
    .burst_done   (burst_done),
    .done_lane    (done_lane),
    .done_tag     (done_tag),
    .fing_pilot_i (fing_pilot_i),
    .fing_pilot_q (fing_pilot_q),
    .fing_data_i  (fing_data_i),
    .fing_data_q  (fing_data_q),
    .chain_valid  (chain_valid),
    .chain_hyp    (chain_hyp),
    .chain_open   (chain_open),
    .chain_close  (chain_close),
    .chain_odd    (chain_odd),
    .chain_data   (chain_data)
  );

  srch_energy u_srch_energy (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .srch_start  (srch_start),
    .srch_first  (srch_first),
    .srch_last   (srch_last),
    .coh_len     (coh_len),
    .chain_valid (chain_valid),
    .chain_hyp   (chain_hyp),
    .chain_open  (chain_open),
    .chain_close (chain_close),
    .chain_odd   (chain_odd),
    .chain_data  (chain_data),
    .cand_valid  (cand_valid),
    .cand_hyp    (cand_hyp),
    .cand_energy (cand_energy),
    .dwell_end   (dwell_end)
  );

  peak_sort u_peak_sort (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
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

  finger_ctrl u_finger_ctrl (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fing_start   (fing_start),
    .fing_stop    (fing_stop),
    .fing_base    (fing_base),
    .fing_enable  (fing_enable),
    .fing_hyp     (fing_hyp),
    .rx_chip      (rx_chip),
    .burst_ready  (burst_ready),
    .burst_go     (burst_go),
    .burst_chip   (burst_chip),
    .burst_half   (burst_half),
    .burst_lane   (burst_lane),
    .burst_clear  (burst_clear),
    .burst_init   (burst_init),
    .burst_save   (burst_save),
    .burst_tag    (burst_tag),
    .burst_done   (burst_done),
    .done_lane    (done_lane),
    .done_tag     (done_tag),
    .fing_pilot_i (fing_pilot_i),
    .fing_pilot_q (fing_pilot_q),
    .fing_data_i  (fing_data_i),
    .fing_data_q  (fing_data_q),
    .fsym_valid   (fsym_valid),
    .fsym_finger  (fsym_finger),
    .fsym_index   (fsym_index),
    .fsym_frame   (fsym_frame),
    .fsym_pilot_i (fsym_pilot_i),
    .fsym_pilot_q (fsym_pilot_q),
    .fsym_data_i  (fsym_data_i),
    .fsym_data_q  (fsym_data_q)
  );

  // combining and decoding
  rake_comb u_rake_comb (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fing_start   (fing_start),
    .fing_enable  (fing_enable),
    .fsym_valid   (fsym_valid),
    .fsym_finger  (fsym_finger),
    .fsym_index   (fsym_index),
    .fsym_frame   (fsym_frame),
    .fsym_pilot_i (fsym_pilot_i),
    .fsym_pilot_q (fsym_pilot_q),
    .fsym_data_i  (fsym_data_i),
    .fsym_data_q  (fsym_data_q),
    .csym_valid   (csym_valid),
    .csym_addr    (csym_addr),
    .csym_value   (csym_value),
    .csym_last    (csym_last),
    .csym_frame   (csym_frame)
  );

  deint u_deint (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fing_start (fing_start),
    .soft_shift (soft_shift),
    .csym_valid (csym_valid),
    .csym_addr  (csym_addr),
    .csym_value (csym_value),
    .csym_last  (csym_last),
    .csym_frame (csym_frame),
    .step_valid (step_valid),
    .step_ready (step_ready),
    .step_s0    (step_s0),
    .step_s1    (step_s1),
    .step_last  (step_last),
    .step_frame (step_frame)
  );

  vit_acs u_vit_acs (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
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

  vit_trace u_vit_trace (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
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

  // message check and loader
  msg_check u_msg_check (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fing_start    (fing_start),
    .dbit_valid    (dbit_valid),
    .dbit          (dbit),
    .dbit_frame    (dbit_frame),
    .dbit_index    (dbit_index),
    .dframe_done   (dframe_done),
    .flush_valid   (flush_valid),
    .flush_frame   (flush_frame),
    .msg_good      (msg_good),
    .msg_bad       (msg_bad),
    .msg_end_frame (msg_end_frame),
    .msg_length    (msg_length),
    .msg_type      (msg_type),
    .p_rev         (p_rev),
    .min_p_rev     (min_p_rev),
    .sid           (sid),
    .nid           (nid),
    .pilot_pn      (pilot_pn),
    .lc_state      (lc_state),
    .sys_time      (sys_time),
    .lp_sec        (lp_sec),
    .ltm_off       (ltm_off),
    .daylt         (daylt),
    .prat          (prat),
    .cdma_freq     (cdma_freq)
  );

  tl_loader u_tl_loader (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tl_go         (tl_go),
    .tl_cancel     (tl_cancel),
    .timing_base   (timing_base[30:0]),
    .rx_chip       (rx_chip[30:0]),
    .chip_tick     (chip_tick),
    .msg_end_frame (msg_end_frame),
    .pilot_pn      (pilot_pn),
    .lc_state      (lc_state),
    .sys_time      (sys_time),
    .tl_lc_state   (tl_lc_state),
    .tl_sys_time   (tl_sys_time),
    .tl_pilot_pn   (tl_pilot_pn),
    .tl_chip_phase (tl_chip_phase),
    .tl_valid      (tl_valid),
    .tl_ready      (tl_ready),
    .tl_loaded     (tl_loaded),
    .sts_chip      (sts_chip)
  );

endmodule
