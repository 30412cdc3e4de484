`timescale 1ns/1ps

module power_bench;

  kasos_efc_tb bench ();

  initial begin
    string path;
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end

  // idle window: from 5 us after the chip reset is released to the first SPI access after that
  initial begin
    @(posedge bench.rst_n);
    #5000;
    $display("WINDOW idle_from_ns %0.0f", $realtime);
    @(negedge bench.spi_cs_n);
    $display("WINDOW idle_to_ns %0.0f", $realtime);
  end

  final begin
    $display("WINDOW run_end_ns %0.0f", $realtime);
  end

endmodule
