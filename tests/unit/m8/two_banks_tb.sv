// Two-bank sample buffer of regen_sync_m8: bank and word of each chip, write delay, read data
`timescale 1ns/1ps

module two_banks_tb;

  `include "smp_buffer_traffic.svh"

  int written;
  int late;

  // Stored word of a chip, read from the macro model of its bank
  function automatic logic [31:0] stored(int chip);
    int word;
    word = (chip % 2048) / 2;
    if (chip % 2 == 0)
      return dut.u_sb0.g_1024x32.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[word];
    else
      return dut.u_sb1.g_1024x32.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[word];
  endfunction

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
    late       = 0;
    written    = 0;
    cycle      = 0;
    last_write = 0;
    run_traffic();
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
