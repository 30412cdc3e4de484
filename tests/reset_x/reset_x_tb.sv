`timescale 1ps/1ps
module reset_x_tb;
  logic clk_core = 0, rx_clk = 0, clk_bc = 0;
  logic [9:0] lane_in = '0;
  logic [1:0] cmd = '0;
  logic rst_n = 1;
  wire [7:0] up_data;
  wire up_clk_out, spi_miso;
  wire [3:0] scan_out;
  int errors = 0;

  always #4158 clk_core = ~clk_core;
  initial begin #1000; forever #6237 rx_clk = ~rx_clk; end
  initial begin #3001; forever #12474 clk_bc = ~clk_bc; end

  kasos_efc dut (
    .lane_in(lane_in), .rx_clk(rx_clk), .up_data(up_data), .up_clk_out(up_clk_out),
    .clk_core(clk_core), .clk_bc(clk_bc), .cmd(cmd), .rst_n(rst_n),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'b0), .scan_out(scan_out));

  task automatic known(string name, logic [1023:0] value, int width);
    for (int b = 0; b < width; b++)
      if ($isunknown(value[b])) begin
        $display("FAIL %s bit %0d unknown at %0t", name, b, $time);
        errors++;
        return;
      end
  endtask

  task automatic send_packet(int lane, logic [3:0] tag, logic [11:0] cluster);
    logic [22:0] bits;
    bits = {1'b1, tag, 4'd1, ^{tag, 4'd1}, cluster, ^cluster};
    for (int k = 22; k >= 0; k--) begin
      @(negedge rx_clk);
      lane_in[lane] = bits[k];
    end
    @(negedge rx_clk);
    lane_in[lane] = 1'b0;
  endtask

  int frames_with_event = 0;
  logic [255:0] captured;
  always @(posedge clk_core)
    if (rst_n && dut.u_event_builder.frame_load && !dut.u_event_builder.frame_idle && !dut.u_event_builder.frame_hold)
      captured = dut.u_event_builder.frame_data;

  // rst_n falls shortly after time zero, so the registers that only an asynchronous reset reaches see it
  initial begin
    logic [3:0] tag;
    #1000;
    rst_n = 0;
    #199000;
    rst_n = 1;
    #2000000;
    known("up_data", up_data, 8);
    known("up_clk_out", up_clk_out, 1);
    known("spi_miso", spi_miso, 1);
    known("scan_out", scan_out, 4);
    known("frame_data", dut.u_event_builder.frame_data, 256);
    known("frame_load", dut.u_event_builder.frame_load, 1);
    known("frame_idle", dut.u_event_builder.frame_idle, 1);
    known("frame_hold", dut.u_event_builder.frame_hold, 1);
    known("data_active", dut.data_active, 1);
    known("regs_enable", dut.regs_enable, 1);
    known("frame gate enable", dut.frame_write | ~dut.core_reset_n, 1);
    known("lane_active", dut.lane_active, 10);
    known("lane_write_data", dut.lane_write_data, 320);
    known("lane_write_enable", dut.lane_write_enable, 10);
    known("events_in_table", dut.events_in_table, 5);
    known("fill", dut.fill, 90);
    known("read_data", dut.read_data, 16);
    // one event through every lane
    @(negedge clk_bc);
    cmd[0] = 1;
    @(negedge clk_bc);
    cmd[0] = 0;
    wait (dut.events_in_table == 5'd1);
    tag = dut.u_event_builder.event_bc[3:0];
    fork
      send_packet(0, tag, 12'd100);
      send_packet(1, tag, 12'd101);
      send_packet(2, tag, 12'd102);
      send_packet(3, tag, 12'd103);
      send_packet(4, tag, 12'd104);
      send_packet(5, tag, 12'd105);
      send_packet(6, tag, 12'd106);
      send_packet(7, tag, 12'd107);
      send_packet(8, tag, 12'd108);
      send_packet(9, tag, 12'd109);
    join_none
    wait (dut.events_in_table == 5'd0);
    #100000;
    known("up_data after an event", up_data, 8);
    known("frame_data after an event", dut.u_event_builder.frame_data, 256);
    if (captured[243:240] !== 4'd10) begin
      $display("FAIL event frame holds %0d clusters, expected 10 (header %h)", captured[243:240], captured[255:240]);
      errors++;
    end
    if (errors == 0) $display("RESET_X PASS");
    else $display("RESET_X FAIL errors=%0d", errors);
    $finish;
  end
  initial begin
    #50000000;
    $display("RESET_X FAIL timeout");
    $finish;
  end
endmodule
