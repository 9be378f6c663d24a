// Sync Channel Message check.
//
// The traceback releases bits last first, so we write them by bit index into three frame
// registers and work on whole frames in ascending order. The first frame with SOM set starts a
// message, and its MSG_LENGTH gives the frame that ends it, which goes to the traceback as the
// flush frame. Each complete frame then enters CRC-30 31 bits at a time and the leading frames
// fill the field registers.
module msg_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fing_start,

  input  logic        dbit_valid,
  input  logic        dbit,
  input  logic [15:0] dbit_frame,
  input  logic [4:0]  dbit_index,
  input  logic        dframe_done,

  output logic        flush_valid,
  output logic [15:0] flush_frame,

  output logic        msg_good,
  output logic        msg_bad,
  output logic [15:0] msg_end_frame,

  output logic [7:0]  msg_length,
  output logic [7:0]  msg_type,
  output logic [7:0]  p_rev,
  output logic [7:0]  min_p_rev,
  output logic [14:0] sid,
  output logic [15:0] nid,
  output logic [8:0]  pilot_pn,
  output logic [41:0] lc_state,
  output logic [35:0] sys_time,
  output logic [7:0]  lp_sec,
  output logic [5:0]  ltm_off,
  output logic        daylt,
  output logic [1:0]  prat,
  output logic [10:0] cdma_freq
);

  localparam logic [29:0] CRC_POLY = 30'h2030B9C7;
  localparam logic [29:0] CRC_INIT = 30'h3FFFFFFF;
  localparam int HEAD_BITS = 178;
  localparam int MIN_LENGTH = 12;

  // CRC-30 register steps
  function automatic logic [29:0] crc_bit(input logic [29:0] crc, input logic data);
    logic feedback;
    feedback = crc[29] ^ data;
    return {crc[28:0], 1'b0} ^ (feedback ? CRC_POLY : 30'd0);
  endfunction

  function automatic logic [29:0] crc_frame(input logic [29:0] crc, input logic [30:0] data);
    logic [29:0] value;
    value = crc;
    for (int j = 0; j < 31; j++)
      value = crc_bit(value, data[j]);
    return value;
  endfunction

  // Undoes one zero bit. The polynomial has x^0 set, so bit 0 after a step is the feedback.
  function automatic logic [29:0] crc_unshift(input logic [29:0] crc);
    return {crc[0], crc[29:1] ^ (crc[0] ? CRC_POLY[29:1] : 29'd0)};
  endfunction

  // The 31-bit step as fixed matrices on the register and on the data, row by row
  function automatic logic [29:0][29:0] state_matrix();
    logic [29:0][29:0] rows;
    logic [29:0] column;
    for (int k = 0; k < 30; k++) begin
      column = crc_frame(30'd1 << k, 31'd0);
      for (int i = 0; i < 30; i++)
        rows[i][k] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [29:0][30:0] data_matrix();
    logic [29:0][30:0] rows;
    logic [29:0] column;
    for (int k = 0; k < 31; k++) begin
      column = crc_frame(30'd0, 31'd1 << k);
      for (int i = 0; i < 30; i++)
        rows[i][k] = column[i];
    end
    return rows;
  endfunction

  localparam logic [29:0][29:0] STATE_MATRIX = state_matrix();
  localparam logic [29:0][30:0] DATA_MATRIX = data_matrix();

  // The register after a codeword whose CRC is the complement of the data's
  function automatic logic [29:0] crc_residue();
    logic [29:0] value;
    value = CRC_INIT;
    for (int j = 0; j < 30; j++)
      value = crc_bit(value, 1'b0);
    return value;
  endfunction

  localparam logic [29:0] CRC_RESIDUE = crc_residue();

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  typedef enum logic [2:0] {
    HUNT,
    MEASURE,
    CHECK,
    UNSHIFT,
    HOLD
  } state_t;

  state_t state;

  logic [31:0] frame_slot [3];
  logic [2:0]  slot_full;
  logic [1:0]  base_slot;
  logic [1:0]  last_slot;
  logic [15:0] next_frame;
  logic [2:0]  frame_count;
  logic [10:0] remaining;
  logic [1:0]  phase;
  logic [29:0] crc;
  logic [29:0] crc_step;
  logic        last_frame;
  logic [HEAD_BITS-1:0] head;

  // Frame register writes
  logic [15:0] offset;
  logic        in_window;
  logic [1:0]  write_slot;

  assign offset = dbit_frame - next_frame;
  assign in_window = (state == HUNT) || ((state != HOLD) && (offset < 16'd3));

  always_comb begin
    write_slot = base_slot;
    if (state != HUNT) begin
      if (offset[1:0] == 2'd1)
        write_slot = next_slot(base_slot);
      else if (offset[1:0] == 2'd2)
        write_slot = next_slot(next_slot(base_slot));
    end
  end

  // Frame registers and last slot. The enable leaves out the window compare, which
  // is too deep for the gate, so the gate opens for every released bit outside HOLD.
  logic slot_load;
  logic slot_clk;

  assign slot_load = !rst_n || dbit_valid && (state != HOLD);

  clk_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (dbit_valid && in_window)
      frame_slot[write_slot][dbit_index] <= dbit;
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n)
      last_slot <= 2'd0;
    else if (dbit_valid && in_window)
      last_slot <= write_slot;
  end

  // Frame at the base slot
  logic [31:0] frame_bits;
  logic        frame_ready;
  logic [30:0] message_bits;

  // base_slot counts 0 to 2. Code 3 reads slot 0, so that every code reads a
  // real slot and the netlist agrees with simulation.
  assign frame_bits = (base_slot == 2'd2) ? frame_slot[2] : (base_slot == 2'd1) ? frame_slot[1] : frame_slot[0];
  assign frame_ready = (base_slot == 2'd2) ? slot_full[2] : (base_slot == 2'd1) ? slot_full[1] : slot_full[0];

  // Bits after the end of the message are cleared before the CRC and the fields
  always_comb begin
    for (int j = 0; j < 31; j++)
      message_bits[j] = frame_bits[j + 1] && (!last_frame || (j < remaining[4:0]));
  end

  logic [7:0]  found_length;
  logic        consume;
  logic        start_message;
  logic        reject;
  logic        crc_done;
  logic        crc_pass;

  always_comb begin
    for (int j = 0; j < 8; j++)
      found_length[7 - j] = frame_bits[j + 1];
  end

  assign start_message = (state == HUNT) && frame_ready && frame_bits[0];
  assign reject = start_message && (found_length < 8'(MIN_LENGTH));
  assign consume = frame_ready && ((state == HUNT) || (state == CHECK));
  assign crc_done = (state == UNSHIFT) && (remaining[4:0] == 5'd0);
  assign crc_pass = (crc == CRC_RESIDUE) && (msg_type == 8'd1);

  // Field registers
  logic head_load;
  logic head_clk;

  assign head_load = !rst_n || consume;

  clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // Message span, CRC and frame count
  logic message_load;
  logic message_clk;

  assign message_load = !rst_n || consume || (state == MEASURE) || (state == UNSHIFT);

  clk_gate u_message_gate (
    .clk         (clk),
    .enable      (message_load),
    .test_enable (scan_en),
    .gclk        (message_clk)
  );

  // Sequence, slot bookkeeping, flush and result pulses. The pulses are in the
  // enable so that their registers also clear in the cycle after a pulse.
  logic control_load;
  logic control_clk;

  assign control_load = fing_start || dbit_valid || dframe_done || message_load || msg_good || msg_bad;

  clk_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // Sequence
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
    end else if (fing_start) begin
      state <= HUNT;
    end else begin
      case (state)
        HUNT:
          if (start_message && !reject)
            state <= MEASURE;
        MEASURE:
          if (remaining <= 11'd31)
            state <= CHECK;
        CHECK:
          if (frame_ready && last_frame)
            state <= UNSHIFT;
        UNSHIFT:
          if (crc_done)
            state <= crc_pass ? HOLD : HUNT;
        default:
          state <= state;
      endcase
    end
  end

  // Slot bookkeeping
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 3'd0;
    end else if (fing_start || crc_done) begin
      slot_full <= 3'd0;
    end else begin
      if (dframe_done && (state != HOLD))
        slot_full[last_slot] <= 1'b1;
      if (consume && !(start_message && !reject))
        slot_full[base_slot] <= 1'b0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_slot <= 2'd0;
      next_frame <= 16'd0;
    end else if (fing_start) begin
      base_slot <= 2'd0;
      next_frame <= 16'd0;
    end else if ((state == HUNT) && dbit_valid) begin
      next_frame <= dbit_frame;
    end else if ((state == CHECK) && frame_ready && !last_frame) begin
      base_slot <= next_slot(base_slot);
      next_frame <= next_frame + 16'd1;
    end
  end

  // Message span
  always_ff @(posedge message_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      flush_frame <= '0;
      phase <= '0;
      msg_end_frame <= '0;
    end else if (start_message) begin
      remaining <= {found_length, 3'b000};
      flush_frame <= next_frame;
      phase <= 2'd0;
    end else if (state == MEASURE) begin
      if (remaining > 11'd31) begin
        remaining <= remaining - 11'd31;
        flush_frame <= flush_frame + 16'd1;
        phase <= next_slot(phase);
      end else begin
        msg_end_frame <= flush_frame + 16'(3 - phase);
      end
    end else if ((state == CHECK) && frame_ready && last_frame) begin
      remaining[4:0] <= 5'd31 - remaining[4:0];
    end else if ((state == UNSHIFT) && !crc_done) begin
      remaining[4:0] <= remaining[4:0] - 5'd1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      flush_valid <= 1'b0;
    else if (fing_start || crc_done)
      flush_valid <= 1'b0;
    else if ((state == MEASURE) && (remaining <= 11'd31))
      flush_valid <= 1'b1;
  end

  // The flag is set a frame ahead to keep the compare out of the CRC path. The
  // first frame is never the last one, because a message has at least four.
  always_ff @(posedge message_clk) begin
    if (start_message)
      last_frame <= 1'b0;
    else if ((state == CHECK) && frame_ready)
      last_frame <= (next_frame + 16'd1 == flush_frame);
  end

  // CRC over whole frames, then back over the cleared tail
  always_comb begin
    for (int i = 0; i < 30; i++)
      crc_step[i] = ^(crc & STATE_MATRIX[i]) ^ ^(message_bits & DATA_MATRIX[i]);
  end

  always_ff @(posedge message_clk) begin
    if (start_message)
      crc <= CRC_INIT;
    else if ((state == CHECK) && frame_ready)
      crc <= crc_step;
    else if ((state == UNSHIFT) && !crc_done)
      crc <= crc_unshift(crc);
  end

  // Field registers, message bit 0 at the top, cleared by the core reset
  always_ff @(posedge message_clk) begin
    if (start_message)
      frame_count <= 3'd0;
    else if ((state == CHECK) && frame_ready && (frame_count != 3'd6))
      frame_count <= frame_count + 3'd1;
  end

  // Fields past the end of a short message read 0. Frames 0 to 3 are always
  // loaded, so only the bits of frames 4 and 5 are cleared.
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      if (start_message)
        head[HEAD_BITS - 1 - 124:0] <= '0;
      for (int k = 0; k < 6; k++) begin
        for (int j = 0; j < 31; j++) begin
          if ((31 * k + j < HEAD_BITS) && (state == CHECK) && frame_ready && (frame_count == 3'(k)))
            head[HEAD_BITS - 1 - (31 * k + j)] <= message_bits[j];
        end
      end
    end
  end

  assign msg_length = head[177:170];
  assign msg_type = head[169:162];
  assign p_rev = head[161:154];
  assign min_p_rev = head[153:146];
  assign sid = head[145:131];
  assign nid = head[130:115];
  assign pilot_pn = head[114:106];
  assign lc_state = head[105:64];
  assign sys_time = head[63:28];
  assign lp_sec = head[27:20];
  assign ltm_off = head[19:14];
  assign daylt = head[13];
  assign prat = head[12:11];
  assign cdma_freq = head[10:0];

  // Result pulses
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_good <= 1'b0;
      msg_bad <= 1'b0;
    end else begin
      msg_good <= !fing_start && crc_done && crc_pass;
      msg_bad <= !fing_start && ((crc_done && !crc_pass) || reject);
    end
  end

endmodule
