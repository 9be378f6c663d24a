// Control and status registers on the core clock
//
// The core half of the register handshake lives here. A request level from
// the register port is synchronized, and in the cycle it is first seen the
// access is done at once: a write updates its register, a read loads the
// answer register, and the acknowledge level rises. The acknowledge falls
// when the request level does, which a reset of the register port also
// causes.
module reg_file #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register crossing
  input  logic         req_level,
  input  logic         held_wr,
  input  logic [13:0]  held_addr,
  input  logic [31:0]  held_wdata,
  output logic         ack_level,
  output logic [31:0]  answer,

  // configuration
  output logic         start_cmd,
  output logic         abort_cmd,
  output logic         search_only,
  output logic [1:0]   coh_len,
  output logic [3:0]   dwells,
  output logic [14:0]  pilot_coarse,
  output logic [7:0]   thresh,
  output logic [3:0]   soft_shift,

  // sequencer
  input  logic         busy,
  input  logic [3:0]   state,
  input  logic         acq_start,
  input  logic         acq_done,
  input  logic         smp_abort,

  // results
  input  logic [31:0]  rx_chip,
  input  logic [35:0]  path_hyp,
  input  logic [127:0] path_energy,
  input  logic [3:0]   path_valid,
  input  logic         fsym_valid,
  input  logic [6:0]   fsym_index,
  input  logic [15:0]  fsym_frame,
  input  logic         msg_good,
  input  logic         msg_bad,
  input  logic [7:0]   msg_length,
  input  logic [7:0]   msg_type,
  input  logic [7:0]   p_rev,
  input  logic [7:0]   min_p_rev,
  input  logic [14:0]  sid,
  input  logic [15:0]  nid,
  input  logic [8:0]   pilot_pn,
  input  logic [41:0]  lc_state,
  input  logic [35:0]  sys_time,
  input  logic [7:0]   lp_sec,
  input  logic [5:0]   ltm_off,
  input  logic         daylt,
  input  logic [1:0]   prat,
  input  logic [10:0]  cdma_freq,
  input  logic         tl_loaded,

  // status pins
  output logic         sts_busy,
  output logic         sts_done,
  output logic         sts_msg_good,
  output logic         sts_loaded,
  output logic         sts_irq
);

  localparam logic [13:0] ADDR_CAP          = 14'h000;
  localparam logic [13:0] ADDR_CTRL         = 14'h001;
  localparam logic [13:0] ADDR_STATUS       = 14'h002;
  localparam logic [13:0] ADDR_PILOT_COARSE = 14'h003;
  localparam logic [13:0] ADDR_THRESH       = 14'h004;
  localparam logic [13:0] ADDR_SOFT_SHIFT   = 14'h005;
  localparam logic [13:0] ADDR_RX_CHIP      = 14'h006;
  localparam logic [13:0] ADDR_PATH0        = 14'h008;
  localparam logic [13:0] ADDR_PATH1        = 14'h009;
  localparam logic [13:0] ADDR_PATH2        = 14'h00A;
  localparam logic [13:0] ADDR_PATH3        = 14'h00B;
  localparam logic [13:0] ADDR_ENERGY0      = 14'h00C;
  localparam logic [13:0] ADDR_ENERGY1      = 14'h00D;
  localparam logic [13:0] ADDR_ENERGY2      = 14'h00E;
  localparam logic [13:0] ADDR_ENERGY3      = 14'h00F;
  localparam logic [13:0] ADDR_MSG0         = 14'h010;
  localparam logic [13:0] ADDR_MSG1         = 14'h011;
  localparam logic [13:0] ADDR_MSG2         = 14'h012;
  localparam logic [13:0] ADDR_LC_STATE_LO  = 14'h013;
  localparam logic [13:0] ADDR_LC_STATE_HI  = 14'h014;
  localparam logic [13:0] ADDR_SYS_TIME_LO  = 14'h015;
  localparam logic [13:0] ADDR_SYS_TIME_HI  = 14'h016;
  localparam logic [13:0] ADDR_MSG3         = 14'h017;
  localparam logic [13:0] ADDR_MSG4         = 14'h018;
  localparam logic [13:0] ADDR_FRAMES       = 14'h019;
  localparam logic [13:0] ADDR_CRC_ERRORS   = 14'h01A;

  localparam logic [15:0] REVISION = 16'd1;

  logic        req_sync;
  logic        access;
  logic        write;
  logic [31:0] read_value;

  logic        irq_enable;
  logic        done;
  logic        good;
  logic        loaded;
  logic        crc_fail;
  logic        smp_aborted;
  logic [15:0] frames;
  logic [15:0] crc_errors;
  logic        clear_done;
  logic        clear_loaded;
  logic        clear_crc_fail;
  logic        clear_smp_aborted;
  logic        frame_end;
  logic        access_load;
  logic        status_load;
  logic        access_clk;
  logic        status_clk;
  logic [15:0] revision;

  // revision field, one tie pair a bit
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_rev
    rev_bit #(
      .VALUE (REVISION[bit_index])
    ) u_rev (
      .value (revision[bit_index])
    );
  end

  // request from the register port
  sync_2ff u_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign access = req_sync & ~ack_level;
  assign write = access & held_wr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // gate of the answer, the commands and the configuration
  // Both gates are also open in reset, so that the simulator resets their flops
  // when the reset is low from power-up and never falls.
  assign access_load = !rst_n | access | start_cmd | abort_cmd;

  clk_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  // The answer has no reset, so a core reset cannot change it while the
  // register port may still be copying it.
  always_ff @(posedge access_clk) begin
    if (access && !held_wr) begin
      answer <= read_value;
    end
  end

  // control
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_cmd <= 1'b0;
      abort_cmd <= 1'b0;
    end else begin
      start_cmd <= write && held_addr == ADDR_CTRL && held_wdata[0] && !held_wdata[1];
      abort_cmd <= write && held_addr == ADDR_CTRL && held_wdata[1];
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_only <= 1'b0;
      coh_len     <= 2'd2;
      dwells      <= 4'd2;
      irq_enable  <= 1'b0;
    end else if (write && held_addr == ADDR_CTRL) begin
      search_only <= held_wdata[2];
      coh_len     <= held_wdata[5:4];
      dwells      <= held_wdata[11:8];
      irq_enable  <= held_wdata[16];
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_coarse <= '0;
    end else if (write && held_addr == ADDR_PILOT_COARSE) begin
      pilot_coarse <= held_wdata[14:0];
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh <= 8'd64;
    end else if (write && held_addr == ADDR_THRESH) begin
      thresh <= held_wdata[7:0];
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_shift <= 4'd7;
    end else if (write && held_addr == ADDR_SOFT_SHIFT) begin
      soft_shift <= held_wdata[3:0];
    end
  end

  // gate of the status flags, counters and pins
  // The pins copy the flags every cycle, so the gate also opens whenever a
  // pin differs from its flag.
  assign frame_end = fsym_valid && fsym_index == 7'd127;

  assign status_load = !rst_n
                     | write
                     | acq_start
                     | acq_done
                     | smp_abort
                     | msg_good
                     | msg_bad
                     | tl_loaded
                     | frame_end
                     | (sts_busy != busy)
                     | (sts_done != done)
                     | (sts_msg_good != good)
                     | (sts_loaded != loaded)
                     | (sts_irq != (irq_enable & (done | loaded | crc_fail | smp_aborted)));

  clk_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  // status flags, a set in the same cycle as a clear wins
  assign clear_done        = write && held_addr == ADDR_STATUS && held_wdata[1];
  assign clear_loaded      = write && held_addr == ADDR_STATUS && held_wdata[3];
  assign clear_crc_fail    = write && held_addr == ADDR_STATUS && held_wdata[4];
  assign clear_smp_aborted = write && held_addr == ADDR_STATUS && held_wdata[5];

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (acq_done) begin
      done <= 1'b1;
    end else if (clear_done) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (tl_loaded) begin
      loaded <= 1'b1;
    end else if (clear_loaded) begin
      loaded <= 1'b0;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_fail <= 1'b0;
    end else if (msg_bad) begin
      crc_fail <= 1'b1;
    end else if (clear_crc_fail) begin
      crc_fail <= 1'b0;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_aborted <= 1'b0;
    end else if (smp_abort) begin
      smp_aborted <= 1'b1;
    end else if (clear_smp_aborted) begin
      smp_aborted <= 1'b0;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      good <= 1'b0;
    end else if (msg_good) begin
      good <= 1'b1;
    end else if (acq_start) begin
      good <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (fsym_valid && fsym_index == 7'd127) begin
      frames <= fsym_frame + 16'd1;
    end else if (acq_start) begin
      frames <= '0;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_errors <= '0;
    end else if (msg_bad) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (held_addr)
      ADDR_CAP:          read_value = {revision, 4'd0, 4'd4, 8'(LANES)};
      ADDR_CTRL:         read_value = {15'd0, irq_enable, 4'd0, dwells, 2'd0, coh_len, 1'b0, search_only, 2'd0};
      ADDR_STATUS:       read_value = {20'd0, state, 2'd0, smp_aborted, crc_fail, loaded, good, done, busy};
      ADDR_PILOT_COARSE: read_value = {17'd0, pilot_coarse};
      ADDR_THRESH:       read_value = {24'd0, thresh};
      ADDR_SOFT_SHIFT:   read_value = {28'd0, soft_shift};
      ADDR_RX_CHIP:      read_value = rx_chip;
      ADDR_PATH0:        read_value = {15'd0, path_valid[0], 7'd0, path_hyp[8:0]};
      ADDR_PATH1:        read_value = {15'd0, path_valid[1], 7'd0, path_hyp[17:9]};
      ADDR_PATH2:        read_value = {15'd0, path_valid[2], 7'd0, path_hyp[26:18]};
      ADDR_PATH3:        read_value = {15'd0, path_valid[3], 7'd0, path_hyp[35:27]};
      ADDR_ENERGY0:      read_value = path_energy[31:0];
      ADDR_ENERGY1:      read_value = path_energy[63:32];
      ADDR_ENERGY2:      read_value = path_energy[95:64];
      ADDR_ENERGY3:      read_value = path_energy[127:96];
      ADDR_MSG0:         read_value = {min_p_rev, p_rev, msg_type, msg_length};
      ADDR_MSG1:         read_value = {nid, 1'b0, sid};
      ADDR_MSG2:         read_value = {23'd0, pilot_pn};
      ADDR_LC_STATE_LO:  read_value = lc_state[31:0];
      ADDR_LC_STATE_HI:  read_value = {22'd0, lc_state[41:32]};
      ADDR_SYS_TIME_LO:  read_value = sys_time[31:0];
      ADDR_SYS_TIME_HI:  read_value = {28'd0, sys_time[35:32]};
      ADDR_MSG3:         read_value = {6'd0, prat, 7'd0, daylt, 2'd0, ltm_off, lp_sec};
      ADDR_MSG4:         read_value = {21'd0, cdma_freq};
      ADDR_FRAMES:       read_value = {16'd0, frames};
      ADDR_CRC_ERRORS:   read_value = {16'd0, crc_errors};
      default:           read_value = '0;
    endcase
  end

  // status pins, one cycle after the STATUS bits
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_busy     <= 1'b0;
      sts_done     <= 1'b0;
      sts_msg_good <= 1'b0;
      sts_loaded   <= 1'b0;
      sts_irq      <= 1'b0;
    end else begin
      sts_busy     <= busy;
      sts_done     <= done;
      sts_msg_good <= good;
      sts_loaded   <= loaded;
      sts_irq      <= irq_enable & (done | loaded | crc_fail | smp_aborted);
    end
  end

endmodule
