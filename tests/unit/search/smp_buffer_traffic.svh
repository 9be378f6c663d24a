// Chip words and read streams of the sample buffer benches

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
  int          reads;
  int          errors;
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

  // read streams of consecutive chips, one idle cycle or more between them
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

  // Reset, then loose words for half the run and pairs for the rest
  task automatic run_traffic();
    errors = 0;
    reads  = 0;
    tight  = 1'b0;
    rst_n  = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (sent_count > WORDS / 2);
    tight = 1'b1;
    wait (sent_count == WORDS);
    repeat (20) @(posedge clk);
  endtask
