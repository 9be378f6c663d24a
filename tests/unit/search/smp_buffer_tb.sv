// Unit testbench of smp_buffer: writes against read streams, order and count
`timescale 1ns/1ps

module smp_buffer_tb;

  `include "smp_buffer_traffic.svh"

  int ticks;

  always @(posedge clk) begin
    if (rst_n && chip_tick)
      ticks++;
  end

  // a write may only meet an idle bank
  always @(posedge clk) begin
    if (rst_n && rd_en && dut.writing[rd_addr[1:0]]) begin
      errors++;
      $display("write and read on bank %0d", rd_addr[1:0]);
    end
  end

  initial begin
    ticks = 0;
    run_traffic();
    if (rx_chip != WORDS || ticks != WORDS) begin
      errors++;
      $display("rx_chip %0d ticks %0d for %0d words", rx_chip, ticks, WORDS);
    end
    $display("%0d words, %0d reads checked", WORDS, reads);
    if (errors == 0 && reads > 10000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
