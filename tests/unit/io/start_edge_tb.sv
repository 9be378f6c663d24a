// START against the end of an acquisition, and START_IGNORED where CAP reads revision 2
`timescale 1ps / 1ps

module start_edge_tb;

  localparam int PERIOD = 8333;
  localparam logic [13:0] ADDR_CAP = 14'h000;
  localparam logic [13:0] ADDR_CTRL = 14'h001;
  localparam logic [13:0] ADDR_STATUS = 14'h002;

  // START of a search alone with one dwell
  localparam logic [31:0] START_SEARCH = 32'h0000_0125;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // core side of the register handshake, driven directly
  logic        req_level = 1'b0;
  logic        held_wr = 1'b0;
  logic [13:0] held_addr = '0;
  logic [31:0] held_wdata = '0;
  logic        ack_level;
  logic [31:0] answer;

  logic        start_cmd;
  logic        abort_cmd;
  logic        search_only;
  logic [1:0]  coh_len;
  logic [3:0]  dwells;
  logic [14:0] pilot_coarse;
  logic [7:0]  thresh;
  logic [3:0]  soft_shift;
  logic        busy;
  logic [3:0]  state;
  logic        acq_start;
  logic        acq_done;
  logic        smp_abort;
  logic [31:0] rx_chip = '0;
  logic        srch_done = 1'b0;
  logic        srch_start;
  logic        srch_first;
  logic        srch_last;
  logic [31:0] srch_base;
  logic [14:0] srch_phase;
  logic [1:0]  srch_coh_len;
  logic [7:0]  srch_thresh;
  logic        fing_start;
  logic        fing_stop;
  logic [31:0] fing_base;
  logic [3:0]  fing_enable;
  logic [35:0] fing_hyp;
  logic [3:0]  fing_soft_shift;
  logic        tl_go;
  logic        tl_cancel;
  logic [31:0] timing_base;
  logic        timing_half;
  logic        sts_busy;
  logic        sts_done;
  logic        sts_msg_good;
  logic        sts_loaded;
  logic        sts_irq;

  reg_file #(.LANES(12)) u_reg_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .req_level    (req_level),
    .held_wr      (held_wr),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_level    (ack_level),
    .answer       (answer),
    .start_cmd    (start_cmd),
    .abort_cmd    (abort_cmd),
    .search_only  (search_only),
    .coh_len      (coh_len),
    .dwells       (dwells),
    .pilot_coarse (pilot_coarse),
    .thresh       (thresh),
    .soft_shift   (soft_shift),
    .busy         (busy),
    .state        (state),
    .acq_start    (acq_start),
    .acq_done     (acq_done),
    .smp_abort    (smp_abort),
    .rx_chip      (rx_chip),
    .path_hyp     ('0),
    .path_energy  ('0),
    .path_valid   ('0),
    .fsym_valid   (1'b0),
    .fsym_index   ('0),
    .fsym_frame   ('0),
    .msg_good     (1'b0),
    .msg_bad      (1'b0),
    .msg_length   ('0),
    .msg_type     ('0),
    .p_rev        ('0),
    .min_p_rev    ('0),
    .sid          ('0),
    .nid          ('0),
    .pilot_pn     ('0),
    .lc_state     ('0),
    .sys_time     ('0),
    .lp_sec       ('0),
    .ltm_off      ('0),
    .daylt        (1'b0),
    .prat         ('0),
    .cdma_freq    ('0),
    .tl_loaded    (1'b0),
    .sts_busy     (sts_busy),
    .sts_done     (sts_done),
    .sts_msg_good (sts_msg_good),
    .sts_loaded   (sts_loaded),
    .sts_irq      (sts_irq)
  );

  acq_ctrl u_acq_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start_cmd       (start_cmd),
    .abort_cmd       (abort_cmd),
    .search_only_cfg (search_only),
    .coh_len_cfg     (coh_len),
    .dwells_cfg      (dwells),
    .pilot_cfg       (pilot_coarse),
    .thresh_cfg      (thresh),
    .soft_shift_cfg  (soft_shift),
    .smp_alive       (1'b1),
    .rx_chip         (rx_chip),
    .srch_start      (srch_start),
    .srch_first      (srch_first),
    .srch_last       (srch_last),
    .srch_base       (srch_base),
    .srch_phase      (srch_phase),
    .coh_len         (srch_coh_len),
    .thresh          (srch_thresh),
    .srch_done       (srch_done),
    .path_hyp        ('0),
    .path_valid      ('0),
    .fing_start      (fing_start),
    .fing_stop       (fing_stop),
    .fing_base       (fing_base),
    .fing_enable     (fing_enable),
    .fing_hyp        (fing_hyp),
    .soft_shift      (fing_soft_shift),
    .msg_good        (1'b0),
    .msg_bad         (1'b0),
    .tl_go           (tl_go),
    .tl_cancel       (tl_cancel),
    .timing_base     (timing_base),
    .timing_half     (timing_half),
    .tl_loaded       (1'b0),
    .busy            (busy),
    .state           (state),
    .acq_start       (acq_start),
    .acq_done        (acq_done),
    .smp_abort       (smp_abort)
  );

  int unsigned errors = 0;

  task automatic fail(input string text);
    $display("%0t ERROR %s", $time, text);
    errors = errors + 1;
  endtask

  // BUSY as a read in the access cycle would give it, and the starts taken
  logic        busy_before = 1'b0;
  int unsigned starts = 0;

  always @(posedge clk) begin
    busy_before <= busy;
    if (acq_start) begin
      starts <= starts + 1;
    end
  end

  // One access: the core carries it out in the cycle before ack_level rises.
  task automatic access(input logic write, input logic [13:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic access_busy);
    @(negedge clk);
    held_wr = write;
    held_addr = address;
    held_wdata = data;
    req_level = 1'b1;
    @(posedge ack_level);
    #1;
    access_busy = busy_before;
    read_data = answer;
    @(negedge clk);
    req_level = 1'b0;
    wait (!ack_level);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    srch_done = 1'b0;
    rx_chip = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // The second START's request rises k cycles before srch_done, which ends
  // the search at the next edge. Over the sweep the core carries out that
  // START before, in and after the acquisition's last cycle.
  logic [15:0] revision;
  int unsigned last_cycle_starts = 0;

  initial begin
    logic [31:0] data;
    logic        write_busy;
    logic        read_busy;
    logic        taken;

    core_reset();
    access(1'b0, ADDR_CAP, '0, data, read_busy);
    revision = data[31:16];
    if (revision != 16'd1 && revision != 16'd2) begin
      fail($sformatf("CAP gives revision %0d", revision));
    end

    for (int k = 0; k < 12; k++) begin
      core_reset();
      starts = 0;
      access(1'b1, ADDR_CTRL, START_SEARCH, data, write_busy);
      @(negedge clk);
      rx_chip = 32'd5000;
      wait (srch_start);
      repeat (20) @(negedge clk);
      fork
        begin
          repeat (k) @(negedge clk);
          srch_done = 1'b1;
          @(negedge clk);
          srch_done = 1'b0;
        end
        access(1'b1, ADDR_CTRL, START_SEARCH, data, write_busy);
      join
      repeat (8) @(negedge clk);
      taken = starts == 2;

      // BUSY read 1 in the write's cycle, yet the sequencer saw IDLE
      if (write_busy && taken) begin
        last_cycle_starts++;
      end
      if (!write_busy && !taken) begin
        fail($sformatf("k %0d: START written while idle was dropped", k));
      end
      if (taken != (state == 4'd1)) begin
        fail($sformatf("k %0d: %0d starts with STATE %0d", k, starts, state));
      end

      access(1'b0, ADDR_STATUS, '0, data, read_busy);
      if (data[6] !== (revision == 16'd2 && !taken)) begin
        fail($sformatf("k %0d: STATUS[6] reads %0d with the START %s at revision %0d",
                       k, data[6], taken ? "taken" : "dropped", revision));
      end
      $display("k %0d: BUSY %0d at the write, START %s, STATUS 0x%08h", k, write_busy,
               taken ? "taken" : "dropped", data);
    end

    if (last_cycle_starts != 1) begin
      fail($sformatf("%0d STARTs taken from the last cycle of an acquisition, expected 1", last_cycle_starts));
    end
    if (errors == 0) begin
      $display("TEST PASS start_edge revision %0d", revision);
    end else begin
      $display("TEST FAIL start_edge (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $display("TEST FAIL start_edge watchdog");
    $finish;
  end

endmodule
