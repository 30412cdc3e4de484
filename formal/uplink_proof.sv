module uplink_proof (
  input wire [9:0] lane_in,
  input wire       rx_clk,
  input wire       clk_core,
  input wire       clk_bc,
  input wire [1:0] cmd,
  input wire       rst_n,
  input wire       spi_sck,
  input wire       spi_cs_n,
  input wire       spi_mosi,
  input wire       scan_clk,
  input wire       scan_en,
  input wire       test_mode,
  input wire [3:0] scan_in
);

  wire [7:0] up_data;
  wire       up_clk_out;
  wire       spi_miso;
  wire [3:0] scan_out;
  wire       core_root_clock;
  wire       up_divider;
  wire [7:0] up_data_c2p;

  kasos_efc u_chip (
    .lane_in(lane_in),
    .rx_clk(rx_clk),
    .up_data(up_data),
    .up_clk_out(up_clk_out),
    .clk_core(clk_core),
    .clk_bc(clk_bc),
    .cmd(cmd),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_root_clock(core_root_clock),
    .up_divider(up_divider),
    .up_data_c2p(up_data_c2p)
  );

  // func mode, from a reset
  reg started = 1'b0;

  always @($global_clock) started <= 1'b1;

  always @* begin
    assume (!test_mode);
    if (!started) assume (!rst_n);
  end

  // values one step back
  reg [7:0] up_data_c2p_before;
  reg [7:0] up_data_before;
  reg       up_clk_out_before;
  reg       root_before;
  reg       divider_before;

  always @($global_clock) begin
    up_data_c2p_before <= up_data_c2p;
    up_data_before <= up_data;
    up_clk_out_before <= up_clk_out;
    root_before <= core_root_clock;
    divider_before <= up_divider;
  end

  wire root_rise = !root_before && core_root_clock;
  wire divider_rise = !divider_before && up_divider;
  wire up_clk_rise = !up_clk_out_before && up_clk_out;

  // rst_n clears up_data at once, so steps with rst_n low are left out. The chip's own assertion on
  // core_root_clock is proved with these
  always @* begin
    if (started && rst_n) begin
      if (up_data_c2p != up_data_c2p_before) data_on_divider_rise: assert (root_rise && divider_rise);
      if (up_data != up_data_before) pads_on_up_clk_rise: assert (up_clk_rise);
    end
  end

  always @* begin
    data_changes: cover (started && rst_n && up_data_c2p != up_data_c2p_before);
  end

endmodule
