// Timing loader: long-code state, system time and chip phase for the current chip.
//
// On tl_go we take the current chip of the timing path as L0, find its distance e from the
// message's valid instant, and form LC_STATE * x^e modulo the long-code polynomial by
// square-and-multiply from the exponent's top bit down, starting from LC_STATE itself: each
// cycle squares the state and multiplies it by x where the bit is one (42 cycles). After 42
// squarings any state s has become s^(2^42) = s, so only the factor x^e remains. Chips that
// arrive meanwhile are caught up one per cycle in the working register, and only then is the
// result handed to the bus, which steps once per chip from then on, also after the transfer.
// tl_cancel stops a jump and withdraws a result that waits for tl_ready.
module tl_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tl_go,
  input  logic        tl_cancel,
  input  logic [30:0] timing_base,

  input  logic [30:0] rx_chip,
  input  logic        chip_tick,

  input  logic [15:0] msg_end_frame,
  input  logic [8:0]  pilot_pn,
  input  logic [41:0] lc_state,
  input  logic [35:0] sys_time,

  output logic [41:0] tl_lc_state,
  output logic [35:0] tl_sys_time,
  output logic [8:0]  tl_pilot_pn,
  output logic [14:0] tl_chip_phase,
  output logic        tl_valid,
  input  logic        tl_ready,
  output logic        tl_loaded,
  output logic        sts_chip
);

  // P(x) without its x^42 term
  localparam logic [41:0] LONG_CODE_POLY = 42'h0A8E6F04EF;
  localparam logic [30:0] VALID_DELAY = 31'd393216;
  localparam int JUMP_CYCLES = 42;

  function automatic logic [41:0] times_x(input logic [41:0] value);
    return {value[40:0], 1'b0} ^ (value[41] ? LONG_CODE_POLY : 42'd0);
  endfunction

  // x^(2i) mod P(x), the square of each single bit
  function automatic logic [41:0][41:0] square_table();
    logic [41:0][41:0] table_rows;
    logic [41:0] value;
    value = 42'd1;
    for (int i = 0; i < 42; i++) begin
      table_rows[i] = value;
      value = times_x(times_x(value));
    end
    return table_rows;
  endfunction

  localparam logic [41:0][41:0] SQUARE = square_table();

  typedef enum logic [2:0] {
    IDLE,
    BASE,
    OFFSET,
    EXPONENT,
    JUMP,
    CATCHUP
  } state_t;

  state_t state;

  logic [30:0] chip_offset;
  logic [31:0] exponent;
  logic [5:0]  step_count;
  logic [5:0]  pending;
  logic [41:0] jump_state;
  logic        shown;

  // Valid instant along the timing path
  logic [30:0] valid_chip;

  assign valid_chip = {msg_end_frame, 15'd0} + VALID_DELAY - {16'd0, pilot_pn, 6'd0};

  // Jump step: the square, a fixed XOR network, then times x for a one bit
  logic [41:0] square;
  logic [41:0] jump_step;

  always_comb begin
    square = '0;
    for (int i = 0; i < 42; i++)
      square = square ^ (SQUARE[i] & {42{jump_state[i]}});
  end

  assign jump_step = exponent[31] ? times_x(square) : square;

  // Control
  logic catchup_step;
  logic handover;
  logic transfer;

  assign catchup_step = (state == CATCHUP) && (pending != 6'd0);
  assign handover = (state == CATCHUP) && (pending == 6'd0) && !chip_tick && !tl_go && !tl_cancel;
  assign transfer = tl_valid && tl_ready;

  // Sequence, pending chips and chip offset
  logic offset_load;
  logic offset_clk;

  assign offset_load = !rst_n || tl_go || (state != IDLE);

  clk_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_load),
    .test_enable (scan_en),
    .gclk        (offset_clk)
  );

  // Jump registers, exponent and step count
  logic state_enable;
  logic step_enable;
  logic state_clk;
  logic step_clk;

  assign state_enable = (state == EXPONENT) || (state == JUMP) || catchup_step;
  assign step_enable = (state == EXPONENT) || (state == JUMP);

  clk_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  clk_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (tl_cancel) begin
      state <= IDLE;
    end else if (tl_go) begin
      state <= BASE;
    end else begin
      case (state)
        BASE:
          state <= OFFSET;
        OFFSET:
          state <= EXPONENT;
        EXPONENT:
          state <= JUMP;
        JUMP:
          if (step_count == 6'(JUMP_CYCLES - 1))
            state <= CATCHUP;
        CATCHUP:
          if (handover)
            state <= IDLE;
        default:
          state <= state;
      endcase
    end
  end

  // Chips since L0 not yet applied. The tick at the tl_go edge is already in rx_chip.
  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 6'd0;
    else if (tl_go)
      pending <= 6'd0;
    else if (state != IDLE)
      pending <= pending + {5'd0, chip_tick} - {5'd0, catchup_step};
  end

  // Offset of the current chip from the valid instant, modulo 2^31. rx_chip is
  // taken alone at tl_go, because the counter's path into an adder was the
  // longest of the core.
  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n)
      chip_offset <= '0;
    else if (tl_go)
      chip_offset <= rx_chip;
    else if (state == BASE)
      chip_offset <= chip_offset + ~timing_base;
    else if (state == OFFSET)
      chip_offset <= chip_offset - valid_chip;
    else if (catchup_step)
      chip_offset <= chip_offset + 31'd1;
  end

  // Exponent x^(offset mod 2^42 - 1), taken one bit per jump cycle from bit 41 down. Bits 41
  // to 32 repeat the sign in bit 31, so the register holds for the first ten steps.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n)
      exponent <= '0;
    else if (state == EXPONENT)
      exponent <= {chip_offset[30], chip_offset} - {31'd0, chip_offset[30]};
    else if (state == JUMP && step_count >= 6'd10)
      exponent <= {exponent[30:0], 1'b0};
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n)
      step_count <= '0;
    else if (state == EXPONENT)
      step_count <= '0;
    else if (state == JUMP)
      step_count <= step_count + 6'd1;
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n)
      jump_state <= '0;
    else if (state == EXPONENT)
      jump_state <= lc_state;
    else if (state == JUMP)
      jump_state <= jump_step;
    else
      jump_state <= times_x(jump_state);
  end

  // Bus values
  logic [35:0] rolls_at_handover;

  assign rolls_at_handover = {sys_time[34:0], 1'b0} + sys_time + {{20{chip_offset[30]}}, chip_offset[30:15]};

  // Bus registers, loaded at handover and stepped per chip once shown
  logic bus_load;
  logic bus_clk;

  assign bus_load = !rst_n || (state == CATCHUP) || (shown && chip_tick);

  clk_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_lc_state <= '0;
      tl_sys_time <= '0;
      tl_chip_phase <= '0;
    end else if (handover) begin
      tl_lc_state <= jump_state;
      tl_sys_time <= rolls_at_handover;
      tl_chip_phase <= chip_offset[14:0];
    end else if (shown && chip_tick) begin
      tl_lc_state <= times_x(tl_lc_state);
      tl_chip_phase <= tl_chip_phase + 15'd1;
      if (tl_chip_phase == 15'h7FFF)
        tl_sys_time <= tl_sys_time + 36'd1;
    end
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n)
      tl_pilot_pn <= '0;
    else if (handover)
      tl_pilot_pn <= pilot_pn;
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n)
      shown <= 1'b0;
    else if (handover)
      shown <= 1'b1;
  end

  // Handshake and status. A cancel clears tl_valid, but an edge at which tl_valid
  // and tl_ready were both high still transfers, because the modem has taken the values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_valid <= 1'b0;
      tl_loaded <= 1'b0;
      sts_chip <= 1'b0;
    end else begin
      tl_loaded <= transfer;
      sts_chip <= shown && chip_tick;
      if (handover)
        tl_valid <= 1'b1;
      else if (transfer || tl_cancel)
        tl_valid <= 1'b0;
    end
  end

endmodule
