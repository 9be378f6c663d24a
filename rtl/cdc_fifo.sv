// Sample FIFO from the sample clock to the core clock
//
// Four chip words are held in flops written on the sample clock. Each side
// passes its Gray-coded pointer to the other through a synchronizer, and the
// core side adds one more register so that a pointer cleared by the sample
// reset is never seen before the reset itself. Each side also sees the other
// side's reset through a synchronizer and then clears its own pointer, so the
// write side drops words while the core is in reset and the read side
// offers nothing while the sample side is in reset.
module cdc_fifo (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        wr_valid,
  input  logic [31:0] wr_word,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        chip_valid,
  output logic [31:0] chip_word,
  output logic        smp_alive
);

  logic [2:0]  wr_bin;
  logic [2:0]  wr_bin_next;
  logic [2:0]  wr_gray;
  logic [2:0]  rd_gray_sync;
  logic        core_alive;
  logic        full;
  logic        write;
  logic [31:0] storage [4];

  logic [2:0]  rd_bin;
  logic [2:0]  rd_bin_next;
  logic [2:0]  rd_gray;
  logic [2:0]  wr_gray_sync;
  logic [2:0]  wr_gray_q;
  logic        empty;

  // write side
  sync_2ff u_core_alive (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (rst_core_n),
    .q     (core_alive)
  );

  sync_2ff #(.WIDTH(3)) u_rd_gray (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign full = wr_gray == {~rd_gray_sync[2:1], rd_gray_sync[0]};
  assign write = wr_valid & core_alive & ~full;
  assign wr_bin_next = wr_bin + 3'd1;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (!core_alive) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (write) begin
      storage[wr_bin[1:0]] <= wr_word;
    end
  end

  // read side
  sync_2ff u_smp_alive (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_smp_n),
    .q     (smp_alive)
  );

  sync_2ff #(.WIDTH(3)) u_wr_gray (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_gray_q <= '0;
    end else begin
      wr_gray_q <= wr_gray_sync;
    end
  end

  assign empty = rd_gray == wr_gray_q;
  assign rd_bin_next = rd_bin + 3'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      chip_valid <= 1'b0;
    end else if (!smp_alive) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      chip_valid <= 1'b0;
    end else if (!empty) begin
      rd_bin     <= rd_bin_next;
      rd_gray    <= rd_bin_next ^ (rd_bin_next >> 1);
      chip_valid <= 1'b1;
    end else begin
      chip_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (smp_alive && !empty) begin
      chip_word <= storage[rd_bin[1:0]];
    end
  end

endmodule
