// Two-bank sample buffer of regen_sync_m8: bank and word of each chip, write delay, read data
`timescale 1ns/1ps

module two_banks_tb;

  localparam int WORDS = 30000;

  logic        clk;
  logic        rst_n;
  logic        chip_valid;
  logic [31:0] chip_word;
  logic [31:0] rx_chip;
  logic        chip_tick;
  logic        rd_en;
  logic [10:0] rd_addr;
  logic [31:0] rd_data;

  logic [31:0] sent [WORDS];
  int          sent_count;
  int          written;
  int          reads;
  int          errors;
  int          late;
  int          pending [$];
  bit          tight;

  smp_buffer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .chip_valid (chip_valid),
    .chip_word  (chip_word),
    .rx_chip    (rx_chip),
    .chip_tick  (chip_tick),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  initial begin
    #10_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Stored word of a chip, read from the macro model of its bank
  function automatic logic [31:0] stored(int chip);
    int word;
    word = (chip % 2048) / 2;
    if (chip % 2 == 0)
      return dut.u_sb0.g_1024x32.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[word];
    else
      return dut.u_sb1.g_1024x32.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[word];
  endfunction

  // chip words at least two cycles apart, or in back-to-back pairs when tight
  initial begin
    chip_valid = 1'b0;
    chip_word  = '0;
    sent_count = 0;
    @(posedge rst_n);
    while (sent_count < WORDS) begin
      @(posedge clk);
      #1;
      if (chip_valid && !tight) begin
        chip_valid = 1'b0;
      end else if ($urandom_range(0, 2) == 0 || (chip_valid && tight)) begin
        chip_valid = 1'b0;
      end else begin
        chip_valid = 1'b1;
        chip_word  = $urandom();
        sent[sent_count] = chip_word;
        sent_count++;
      end
      if (chip_valid && tight && $urandom_range(0, 3) == 0) begin
        @(posedge clk);
        #1;
        if (sent_count < WORDS) begin
          chip_word = $urandom();
          sent[sent_count] = chip_word;
          sent_count++;
        end
      end
    end
    @(posedge clk);
    #1 chip_valid = 1'b0;
  end

  // read streams of consecutive chips from either bank, one idle cycle or more between them
  initial begin
    int start;
    int length;
    rd_en   = 1'b0;
    rd_addr = '0;
    @(posedge rst_n);
    wait (rx_chip > 2100);
    while (sent_count < WORDS) begin
      length = $urandom_range(16, 128);
      start  = int'(rx_chip) - 2048 + 200 + $urandom_range(0, 1700 - length);
      for (int n = 0; n < length; n++) begin
        @(posedge clk);
        #1;
        rd_en   = 1'b1;
        rd_addr = 11'(start + n);
        pending.push_back(start + n);
      end
      repeat ($urandom_range(1, 4)) begin
        @(posedge clk);
        #1;
        rd_en = 1'b0;
        pending.push_back(-1);
      end
    end
  end

  // read data two cycles after the request
  int expect_pipe [2] = '{-1, -1};

  always @(posedge clk) begin
    if (rst_n) begin
      if (expect_pipe[1] >= 0) begin
        reads++;
        if (rd_data !== sent[expect_pipe[1]]) begin
          errors++;
          if (errors < 10)
            $display("read of chip %0d gave %h, expected %h", expect_pipe[1], rd_data, sent[expect_pipe[1]]);
        end
      end
      expect_pipe[1] = expect_pipe[0];
      expect_pipe[0] = rd_en ? (pending.size() > 0 ? pending[0] : -1) : -1;
      if (pending.size() > 0)
        void'(pending.pop_front());
    end
  end

  // Writes, seen one cycle later on chip_tick. A word can be written in the
  // cycle after it arrives or after the word ahead of it, and a read of its
  // bank may hold it back for one cycle only.
  longint cycle;
  longint arrivals [$];
  longint last_write;
  logic   read_before;
  logic   read_bank_before;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && chip_valid)
      arrivals.push_back(cycle);
    if (rst_n && chip_tick) begin
      longint write_cycle;
      longint earliest;
      int     chip;
      write_cycle = cycle - 1;
      chip = written;
      if (arrivals.size() == 0) begin
        errors++;
        $display("write of chip %0d with no word waiting", chip);
      end else begin
        earliest = arrivals.pop_front() + 1;
        if (last_write + 1 > earliest)
          earliest = last_write + 1;
        if (write_cycle > earliest + 1) begin
          late++;
          if (late < 10)
            $display("chip %0d written %0d cycles after it could be", chip, write_cycle - earliest);
        end
      end
      if (chip < WORDS && stored(chip) !== sent[chip]) begin
        errors++;
        if (errors < 10)
          $display("chip %0d: bank %0d word %0d holds %h, expected %h", chip, chip % 2, (chip % 2048) / 2,
                   stored(chip), sent[chip]);
      end
      if (read_before && read_bank_before == 1'(chip % 2)) begin
        errors++;
        $display("write of chip %0d and read on bank %0d in one cycle", chip, chip % 2);
      end
      last_write = write_cycle;
      written++;
    end
    read_before = rd_en;
    read_bank_before = rd_addr[0];
  end

  initial begin
    errors = 0;
    late   = 0;
    reads  = 0;
    written = 0;
    cycle  = 0;
    last_write = 0;
    tight  = 1'b0;
    rst_n  = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (sent_count > WORDS / 2);
    tight = 1'b1;
    wait (sent_count == WORDS);
    repeat (20) @(posedge clk);
    if (rx_chip != WORDS || written != WORDS) begin
      errors++;
      $display("rx_chip %0d, %0d writes for %0d words", rx_chip, written, WORDS);
    end
    $display("%0d words, %0d reads checked, %0d writes late", WORDS, reads, late);
    if (errors == 0 && late == 0 && reads > 10000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + late);
    $finish;
  end

endmodule
