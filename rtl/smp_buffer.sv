// Sample buffer: 2,048 chip words in four banks, bank = chip[1:0]
//
// Chip words from the sample FIFO enter a two-word write queue and are written
// in order, one per cycle, to the bank of chip rx_chip. The read port takes one
// chip address per cycle and has priority, so a write whose bank is being read
// waits a cycle in the queue. rx_chip counts the words written to the banks.
// Its upper 21 bits take a sum registered in advance, which is ready because
// they step at most once in 2,048 writes.
module smp_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chip_valid,
  input  logic [31:0] chip_word,
  output logic [31:0] rx_chip,
  output logic        chip_tick,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] queue [2];
  logic [20:0] upper_next;
  logic [1:0]  queued;
  logic        write;
  logic [1:0]  read_bank_1;
  logic [1:0]  read_bank_2;
  logic [31:0] bank_data [4];

  // write queue
  assign write = queued != 2'd0 && !(rd_en && rd_addr[1:0] == rx_chip[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued     <= '0;
      rx_chip    <= '0;
      upper_next <= 21'd1;
      chip_tick  <= 1'b0;
    end else begin
      chip_tick  <= write;
      upper_next <= rx_chip[31:11] + 21'd1;
      if (write)
        rx_chip[10:0] <= rx_chip[10:0] + 11'd1;
      if (write && rx_chip[10:0] == 11'h7FF)
        rx_chip[31:11] <= upper_next;
      if (write && !chip_valid)
        queued <= queued - 2'd1;
      else if (!write && chip_valid && queued != 2'd2)
        queued <= queued + 2'd1;
    end
  end

  // A third word while two wait is dropped, which the spacing of the FIFO's
  // words rules out.
  always_ff @(posedge clk) begin
    if (write) begin
      queue[0] <= queued == 2'd2 ? queue[1] : chip_word;
      if (queued == 2'd2)
        queue[1] <= chip_word;
    end else if (chip_valid) begin
      if (queued == 2'd0)
        queue[0] <= chip_word;
      else if (queued == 2'd1)
        queue[1] <= chip_word;
    end
  end

  // banks
  logic [3:0] reading;
  logic [3:0] writing;
  logic [8:0] address [4];

  for (genvar b = 0; b < 4; b++) begin : g_access
    assign reading[b] = rd_en && rd_addr[1:0] == 2'(b);
    assign writing[b] = write && rx_chip[1:0] == 2'(b);
    assign address[b] = reading[b] ? rd_addr[10:2] : rx_chip[10:2];
  end

  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_sb0 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (reading[0] | writing[0]),
    .we    (writing[0]),
    .addr  (address[0]),
    .wdata (queue[0]),
    .rdata (bank_data[0])
  );

  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_sb1 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (reading[1] | writing[1]),
    .we    (writing[1]),
    .addr  (address[1]),
    .wdata (queue[0]),
    .rdata (bank_data[1])
  );

  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_sb2 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (reading[2] | writing[2]),
    .we    (writing[2]),
    .addr  (address[2]),
    .wdata (queue[0]),
    .rdata (bank_data[2])
  );

  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_sb3 (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (reading[3] | writing[3]),
    .we    (writing[3]),
    .addr  (address[3]),
    .wdata (queue[0]),
    .rdata (bank_data[3])
  );

  // read data of the bank read two cycles earlier
  always_ff @(posedge clk) begin
    read_bank_1 <= rd_addr[1:0];
    read_bank_2 <= read_bank_1;
  end

  assign rd_data = bank_data[read_bank_2];

endmodule
