// Timing loader: long-code state, system time and chip phase for the current chip.
//
// On tl_go we take the current chip of the timing path as L0, find its distance from the
// message's valid instant, and multiply LC_STATE by x^e modulo the long-code polynomial,
// right to left, with one general multiplier and a separate squarer (42 cycles). Chips that
// arrive meanwhile are caught up one per cycle in the working registers, and only then is the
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
  localparam logic [41:0] X = 42'd2;
  localparam logic [30:0] VALID_DELAY = 31'd393216;
  localparam int JUMP_CYCLES = 42;

  function automatic logic [41:0] times_x(input logic [41:0] value);
    return {value[40:0], 1'b0} ^ (value[41] ? LONG_CODE_POLY : 42'd0);
  endfunction

  // x^(42+k) mod P(x), one row per high product bit
  function automatic logic [40:0][41:0] reduction_table();
    logic [40:0][41:0] table_rows;
    logic [41:0] value;
    value = LONG_CODE_POLY;
    for (int k = 0; k < 41; k++) begin
      table_rows[k] = value;
      value = times_x(value);
    end
    return table_rows;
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

  localparam logic [40:0][41:0] REDUCE = reduction_table();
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
  logic [41:0] jump_power;
  logic        shown;

  // Valid instant along the timing path
  logic [30:0] valid_chip;

  assign valid_chip = {msg_end_frame, 15'd0} + VALID_DELAY - {16'd0, pilot_pn, 6'd0};

  // Carry-less products, 11 x 11 by partial products and 21 x 21 by Karatsuba
  function automatic logic [20:0] part_product(input logic [10:0] a, input logic [10:0] b);
    logic [20:0] sum;
    sum = '0;
    for (int i = 0; i < 11; i++)
      sum = sum ^ ({10'd0, a & {11{b[i]}}} << i);
    return sum;
  endfunction

  function automatic logic [40:0] half_product(input logic [20:0] a, input logic [20:0] b);
    logic [20:0] low;
    logic [20:0] high;
    logic [20:0] middle;
    low = part_product({1'b0, a[9:0]}, {1'b0, b[9:0]});
    high = part_product(a[20:10], b[20:10]);
    middle = part_product({1'b0, a[9:0]} ^ a[20:10], {1'b0, b[9:0]} ^ b[20:10]) ^ low ^ high;
    return {high, 20'd0} ^ {10'd0, middle, 10'd0} ^ {20'd0, low};
  endfunction

  // Multiplier: three half products (Karatsuba again), then a fixed reduction of the high half
  logic [40:0] product_low;
  logic [40:0] product_high;
  logic [40:0] product_middle;
  logic [82:0] product_full;
  logic [41:0] product;

  assign product_low = half_product(jump_state[20:0], jump_power[20:0]);
  assign product_high = half_product(jump_state[41:21], jump_power[41:21]);
  assign product_middle = half_product(jump_state[20:0] ^ jump_state[41:21], jump_power[20:0] ^ jump_power[41:21])
                          ^ product_low ^ product_high;
  assign product_full = {product_high, 42'd0} ^ {21'd0, product_middle, 21'd0} ^ {42'd0, product_low};

  always_comb begin
    product = product_full[41:0];
    for (int k = 0; k < 41; k++)
      product = product ^ (REDUCE[k] & {42{product_full[42 + k]}});
  end

  // Squarer, a fixed XOR network
  logic [41:0] square;

  always_comb begin
    square = '0;
    for (int i = 0; i < 42; i++)
      square = square ^ (SQUARE[i] & {42{jump_power[i]}});
  end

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
  logic power_enable;
  logic state_clk;
  logic power_clk;

  assign state_enable = (state == EXPONENT) || ((state == JUMP) && exponent[0]) || catchup_step;
  assign power_enable = (state == EXPONENT) || (state == JUMP);

  clk_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  clk_gate u_power_gate (
    .clk         (clk),
    .enable      (power_enable),
    .test_enable (scan_en),
    .gclk        (power_clk)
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

  // Exponent x^(offset mod 2^42 - 1), taken one bit per jump cycle
  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n)
      exponent <= '0;
    else if (state == EXPONENT)
      exponent <= {chip_offset[30], chip_offset} - {31'd0, chip_offset[30]};
    else if (state == JUMP)
      exponent <= {exponent[31], exponent[31:1]};
  end

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n)
      step_count <= '0;
    else if (state == EXPONENT)
      step_count <= '0;
    else if (state == JUMP)
      step_count <= step_count + 6'd1;
  end

  // After 42 squarings the power is x^(2^42) = x again, so catch-up steps reuse the multiplier.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n)
      jump_state <= '0;
    else if (state == EXPONENT)
      jump_state <= lc_state;
    else
      jump_state <= product;
  end

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n)
      jump_power <= '0;
    else if (state == EXPONENT)
      jump_power <= X;
    else
      jump_power <= square;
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
