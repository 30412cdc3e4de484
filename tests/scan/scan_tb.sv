`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 8192;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CORE_PERIOD = 8.3167;
  localparam real RX_PERIOD = 12.475;
  localparam real BC_PERIOD = 24.95;

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  logic       clk_core = 1'b0;
  logic       rx_clk = 1'b0;
  logic       clk_bc = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;
  wire  [7:0] up_data;
  wire        up_clk_out;
  wire        spi_miso;

  kasos_efc dut (
    .lane_in   (10'b0),
    .rx_clk    (rx_clk),
    .up_data   (up_data),
    .up_clk_out(up_clk_out),
    .clk_core  (clk_core),
    .clk_bc    (clk_bc),
    .cmd       (2'b00),
    .rst_n     (rst_n),
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The test-mode constraints drop the hold checks from rst_n, because the tester holds rst_n high for the
  // whole of shift and capture. A change of rst_n in test mode stops the run.
  always @(rst_n) begin
    if (test_mode) begin
      $display("SCAN_TB FAIL rst_n changed in test mode at %0t", $time);
      $finish;
    end
  end

  // functional clocks run throughout test mode
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end

  initial begin
    #5.1;
    forever #(BC_PERIOD / 2) clk_bc = ~clk_bc;
  end

  // patterns, one xorshift sequence a chain
  bit shifted_in [CHAINS][2 * MAX_LENGTH + 256];
  logic shifted_out [CHAINS][2 * MAX_LENGTH + 256];
  logic [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    logic [31:0] x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[0];
  endfunction

  // scan_in is set early in the low phase, and scan_out is sampled just before the rising edge
  task automatic shift(int cycles, int offset);
    for (int k = 0; k < cycles; k++) begin
      #5;
      for (int i = 0; i < CHAINS; i++) begin
        shifted_in[i][offset + k] = next_bit(i);
        scan_in[i] = shifted_in[i][offset + k];
      end
      #14;
      for (int i = 0; i < CHAINS; i++)
        shifted_out[i][offset + k] = scan_out[i] ^ inverted[i];
      #1 scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
  endtask

  // scan_en moves only with scan_clk held low for a period on either side
  task automatic enter_shift();
    #(SCAN_PERIOD);
    scan_en = 1'b1;
    #(SCAN_PERIOD);
  endtask

  task automatic capture();
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    // one scan_clk pulse for the clk_bc and sck registers, 120 ns after scan_en falls, when both controllers
    // have given their two functional pulses
    #(3 * SCAN_PERIOD) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    #(1.5 * SCAN_PERIOD);
  endtask

  int flush_cycles;
  int mismatches;
  int best_delay;
  int best_mismatches;
  int changed;
  int unknown;
  int value;
  int count;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) || value < 1 || value > MAX_LENGTH) begin
        $display("SCAN_TB FAIL no usable +length%0d", i);
        $finish;
      end
      length[i] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", i), value));
      inverted[i] = value[0];
      if (length[i] > longest)
        longest = length[i];
      state[i] = 32'h9e3779b9 ^ (32'h01000193 * (i + 1));
    end

    // reset, then test mode with scan_en low
    #200;
    rst_n = 1'b1;
    #400;
    test_mode = 1'b1;
    #(4 * SCAN_PERIOD);

    // flush: every bit must leave its chain exactly length cycles after it entered
    flush_cycles = longest + 256;
    enter_shift();
    shift(flush_cycles, 0);
    for (int i = 0; i < CHAINS; i++) begin
      best_delay = -1;
      best_mismatches = flush_cycles;
      for (int delay = length[i] - 64; delay <= length[i] + 64; delay++) begin
        if (delay < 1 || delay >= flush_cycles)
          continue;
        count = 0;
        for (int k = delay; k < flush_cycles; k++)
          if (shifted_out[i][k] !== shifted_in[i][k - delay])
            count++;
        if (delay == length[i])
          mismatches = count;
        if (count < best_mismatches) begin
          best_mismatches = count;
          best_delay = delay;
        end
        if (delay == length[i] && count == 0)
          break;
      end
      $display("FLUSH chain=%0d length=%0d cycles=%0d mismatches=%0d best_delay=%0d best_mismatches=%0d", i,
               length[i], flush_cycles, mismatches, best_delay, best_mismatches);
    end

    // capture on the flushed contents, then unload
    capture();
    enter_shift();
    shift(longest, flush_cycles);
    for (int i = 0; i < CHAINS; i++) begin
      changed = 0;
      unknown = 0;
      for (int n = 0; n < length[i]; n++)
        if ($isunknown(shifted_out[i][flush_cycles + n]))
          unknown++;
        else if (shifted_out[i][flush_cycles + n] != shifted_in[i][flush_cycles - length[i] + n])
          changed++;
      $display("CAPTURE chain=%0d length=%0d changed=%0d unknown=%0d", i, length[i], changed, unknown);
    end
    $display("SCAN_TB DONE");
    $finish;
  end

  initial begin
    #20ms;
    $display("SCAN_TB FAIL watchdog");
    $finish;
  end

endmodule
