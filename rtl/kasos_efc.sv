module kasos_efc #(
  parameter int EVENTS = 12
) (
  input  logic [9:0] lane_in,
  input  logic       rx_clk,
  output wire  [7:0] up_data,
  output wire        up_clk_out,
  input  logic       clk_core,
  input  logic       clk_bc,
  input  logic [1:0] cmd,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output wire  [3:0] scan_out
);

  logic [9:0]   lane_in_p2c;
  logic         rx_clk_p2c;
  logic [7:0]   up_data_c2p;
  logic         up_clk_out_c2p;
  logic         clk_core_p2c;
  logic         clk_bc_p2c;
  logic [1:0]   cmd_p2c;
  logic         rst_n_p2c;
  logic         spi_sck_p2c;
  logic         spi_cs_n_p2c;
  logic         spi_mosi_p2c;
  logic         spi_miso_c2p;
  logic         scan_clk_p2c;
  logic         scan_en_p2c;
  logic         test_mode_p2c;

  logic         core_root_clock;
  logic         core_ao_clock;
  logic         core_data_clock;
  logic         core_regs_clock;
  logic         rx_root_clock;
  logic         rx_ao_clock;
  logic [9:0]   lane_clock;
  logic         up_clock;
  logic         serial_clock;
  logic         bc_clock;
  logic         sck_clock;
  logic         up_divider;

  logic         core_reset_n;
  logic         bc_reset_n;
  logic         serial_reset_n;
  logic [9:0]   lane_reset_n;

  logic         data_active;
  logic         regs_enable;
  logic         wake_request;
  logic         step_pending;
  logic [9:0]   lane_active;
  logic [9:0]   lane_busy;
  logic [9:0]   lane_busy_synced;
  logic [9:0]   lane_write_enable;
  logic [319:0] lane_write_data;
  logic [89:0]  lane_free_words;

  logic         trigger_valid;
  logic [3:0]   trigger_bc;
  logic         fifo_valid;
  logic [3:0]   fifo_bc;
  logic         fifo_ready;

  logic         request_toggle;
  logic         request_write;
  logic [6:0]   request_address;
  logic [15:0]  request_data;
  logic         acknowledge_toggle;
  logic [15:0]  read_data;

  logic [9:0]   lane_reset;
  logic         command_reset;
  logic         uplink_reset;
  logic [15:0]  timeout_cycles;
  logic [8:0]   trunc_high;
  logic [8:0]   trunc_low;
  logic [3:0]   bc_offset;
  logic [159:0] chip_offset;

  logic [3:0]   count_mismatch;
  logic [3:0]   count_missing;
  logic [3:0]   count_late;
  logic [4:0]   count_parity;
  logic [3:0]   count_dropped;
  logic         count_overflow;
  logic         count_truncated;
  logic         truncation_active;
  logic [4:0]   events_in_table;
  logic [7:0]   trigger_count;
  logic [89:0]  fill;

  logic         frame_load;
  logic         frame_write;
  logic         frame_clock;
  logic         frame_hold;
  logic         frame_idle;
  logic [255:0] frame_data;

  // west pads
  sg13g2_IOPadIn u_pad_lane_in_0 (.pad(lane_in[0]), .p2c(lane_in_p2c[0]));
  sg13g2_IOPadIn u_pad_lane_in_1 (.pad(lane_in[1]), .p2c(lane_in_p2c[1]));
  sg13g2_IOPadIn u_pad_lane_in_2 (.pad(lane_in[2]), .p2c(lane_in_p2c[2]));
  sg13g2_IOPadIn u_pad_lane_in_3 (.pad(lane_in[3]), .p2c(lane_in_p2c[3]));
  sg13g2_IOPadIn u_pad_lane_in_4 (.pad(lane_in[4]), .p2c(lane_in_p2c[4]));
  sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(rx_clk_p2c));
  sg13g2_IOPadIn u_pad_lane_in_5 (.pad(lane_in[5]), .p2c(lane_in_p2c[5]));
  sg13g2_IOPadIn u_pad_lane_in_6 (.pad(lane_in[6]), .p2c(lane_in_p2c[6]));
  sg13g2_IOPadIn u_pad_lane_in_7 (.pad(lane_in[7]), .p2c(lane_in_p2c[7]));
  sg13g2_IOPadIn u_pad_lane_in_8 (.pad(lane_in[8]), .p2c(lane_in_p2c[8]));
  sg13g2_IOPadIn u_pad_lane_in_9 (.pad(lane_in[9]), .p2c(lane_in_p2c[9]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // east pads
  sg13g2_IOPadOut16mA u_pad_up_data_0 (.c2p(up_data_c2p[0]), .pad(up_data[0]));
  sg13g2_IOPadOut16mA u_pad_up_data_1 (.c2p(up_data_c2p[1]), .pad(up_data[1]));
  sg13g2_IOPadOut16mA u_pad_up_data_2 (.c2p(up_data_c2p[2]), .pad(up_data[2]));
  sg13g2_IOPadOut16mA u_pad_up_data_3 (.c2p(up_data_c2p[3]), .pad(up_data[3]));
  sg13g2_IOPadOut16mA u_pad_up_clk_out (.c2p(up_clk_out_c2p), .pad(up_clk_out));
  sg13g2_IOPadOut16mA u_pad_up_data_4 (.c2p(up_data_c2p[4]), .pad(up_data[4]));
  sg13g2_IOPadOut16mA u_pad_up_data_5 (.c2p(up_data_c2p[5]), .pad(up_data[5]));
  sg13g2_IOPadOut16mA u_pad_up_data_6 (.c2p(up_data_c2p[6]), .pad(up_data[6]));
  sg13g2_IOPadOut16mA u_pad_up_data_7 (.c2p(up_data_c2p[7]), .pad(up_data[7]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // south pads
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_p2c));
  sg13g2_IOPadIn u_pad_clk_bc (.pad(clk_bc), .p2c(clk_bc_p2c));
  sg13g2_IOPadIn u_pad_cmd_0 (.pad(cmd[0]), .p2c(cmd_p2c[0]));
  sg13g2_IOPadIn u_pad_cmd_1 (.pad(cmd[1]), .p2c(cmd_p2c[1]));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // north pads
  // scan ports are placeholders until scan insertion, so scan_in goes nowhere and scan_out is low
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_p2c));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_p2c));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_p2c));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.c2p(spi_miso_c2p), .pad(spi_miso));
  sg13g2_IOPadIn u_pad_scan_clk (.pad(scan_clk), .p2c(scan_clk_p2c));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c());
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c());
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c());
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c());
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.c2p(1'b0), .pad(scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.c2p(1'b0), .pad(scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.c2p(1'b0), .pad(scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.c2p(1'b0), .pad(scan_out[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // core clock root
  clock_controller u_controller_a (
    .functional_clock(clk_core_p2c),
    .scan_clock(scan_clk_p2c),
    .test_mode(test_mode_p2c),
    .scan_enable(scan_en_p2c),
    .reset_n(rst_n_p2c),
    .clock_out(core_root_clock)
  );

  clock_gate u_gate_core_ao (
    .clock(core_root_clock),
    .enable(1'b1),
    .test_enable(test_mode_p2c),
    .gated_clock(core_ao_clock)
  );

  clock_gate u_gate_core_data (
    .clock(core_root_clock),
    .enable(data_active),
    .test_enable(test_mode_p2c),
    .gated_clock(core_data_clock)
  );

  clock_gate u_gate_core_regs (
    .clock(core_root_clock),
    .enable(regs_enable),
    .test_enable(test_mode_p2c),
    .gated_clock(core_regs_clock)
  );

  reset_synchronizer u_reset_core (
    .clock(core_ao_clock),
    .reset_n(rst_n_p2c),
    .test_mode(test_mode_p2c),
    .reset_n_out(core_reset_n)
  );

  // uplink clock
  // up_divider rises on the core edge after which the framer slot counter is even,
  // because both leave reset on the same edge
  always_ff @(posedge core_ao_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      up_divider <= 1'b1;
    end else begin
      up_divider <= ~up_divider;
    end
  end

  // the test branch taps the root ahead of core_ao, which passes every pulse in test mode, so that the
  // forwarded clock does not hang on the core_ao net and its hundreds of loads
  clock_mux u_up_clk_mux (
    .clock_0(up_divider),
    .clock_1(core_root_clock),
    .select(test_mode_p2c),
    .clock_out(up_clock)
  );

  assign up_clk_out_c2p = up_clock;

  // serializer clock
  // clk_core passed only on the core edges on which up_divider rises, so the output registers change where they
  // would on up_clk, and every path into them is one core period that the core tree balances. In test mode the
  // gate passes every pulse, as the up_clk bypass does
  clock_gate u_gate_core_serial (
    .clock(core_root_clock),
    .enable(~up_divider),
    .test_enable(test_mode_p2c),
    .gated_clock(serial_clock)
  );

  reset_synchronizer u_reset_serial (
    .clock(serial_clock),
    .reset_n(rst_n_p2c),
    .test_mode(test_mode_p2c),
    .reset_n_out(serial_reset_n)
  );

  // lane clock root
  // controller B takes its capture pulses two rx_clk cycles later than A, so that they follow A's at both grades
  clock_controller #(
    .CAPTURE_DELAY(2)
  ) u_controller_b (
    .functional_clock(rx_clk_p2c),
    .scan_clock(scan_clk_p2c),
    .test_mode(test_mode_p2c),
    .scan_enable(scan_en_p2c),
    .reset_n(rst_n_p2c),
    .clock_out(rx_root_clock)
  );

  clock_gate u_gate_rx_ao (
    .clock(rx_root_clock),
    .enable(1'b1),
    .test_enable(test_mode_p2c),
    .gated_clock(rx_ao_clock)
  );

  // lane receivers
  // LANE_RESET asserts the lane reset at once and releases it on rx_ao like rst_n, so the
  // receiver and the queue write side leave reset together. In test mode only rst_n resets a lane
  for (genvar i = 0; i < 10; i++) begin : gen_lane
    logic lane_reset_request_n;

    assign lane_reset_request_n = rst_n_p2c & (test_mode_p2c | ~lane_reset[i]);

    reset_synchronizer u_reset_lane (
      .clock(rx_ao_clock),
      .reset_n(lane_reset_request_n),
      .test_mode(test_mode_p2c),
      .reset_n_out(lane_reset_n[i])
    );

    clock_gate u_gate_rx_lane (
      .clock(rx_root_clock),
      .enable(lane_active[i]),
      .test_enable(test_mode_p2c),
      .gated_clock(lane_clock[i])
    );

    lane_receiver u_lane_receiver (
      .ao_clock(rx_ao_clock),
      .lane_clock(lane_clock[i]),
      .reset_n(lane_reset_n[i]),
      .lane_in(lane_in_p2c[i]),
      .chip_offset(chip_offset[16*i+:16]),
      .free_words(lane_free_words[9*i+:9]),
      .lane_active(lane_active[i]),
      .busy(lane_busy[i]),
      .write_enable(lane_write_enable[i]),
      .write_data(lane_write_data[32*i+:32])
    );
  end

  // lane busy levels for the core clock enable, each into a two-stage synchronizer
  synchronizer #(
    .WIDTH(10)
  ) u_busy_sync (
    .clock(core_ao_clock),
    .reset_n(core_reset_n),
    .data_in(lane_busy),
    .data_out(lane_busy_synced)
  );

  // command path
  clock_mux u_bc_clk_mux (
    .clock_0(clk_bc_p2c),
    .clock_1(scan_clk_p2c),
    .select(test_mode_p2c),
    .clock_out(bc_clock)
  );

  reset_synchronizer u_reset_bc (
    .clock(bc_clock),
    .reset_n(rst_n_p2c),
    .test_mode(test_mode_p2c),
    .reset_n_out(bc_reset_n)
  );

  command_receiver u_command_receiver (
    .clock(bc_clock),
    .reset_n(bc_reset_n),
    .deframer_reset(command_reset),
    .cmd(cmd_p2c),
    .trigger_valid(trigger_valid),
    .trigger_bc(trigger_bc)
  );

  command_fifo u_command_fifo (
    .write_clock(bc_clock),
    .write_reset_n(bc_reset_n),
    .write_valid(trigger_valid),
    .write_data(trigger_bc),
    .read_clock(core_ao_clock),
    .read_reset_n(core_reset_n),
    .read_valid(fifo_valid),
    .read_data(fifo_bc),
    .read_ready(fifo_ready)
  );

  // register access
  clock_mux u_sck_mux (
    .clock_0(spi_sck_p2c),
    .clock_1(scan_clk_p2c),
    .select(test_mode_p2c),
    .clock_out(sck_clock)
  );

  spi_port u_spi_port (
    .sck_clock(sck_clock),
    .reset_n(rst_n_p2c),
    .test_mode(test_mode_p2c),
    .cs_n(spi_cs_n_p2c),
    .mosi(spi_mosi_p2c),
    .miso(spi_miso_c2p),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(read_data)
  );

  register_file #(
    .EVENTS(EVENTS)
  ) u_register_file (
    .ao_clock(core_ao_clock),
    .regs_clock(core_regs_clock),
    .data_clock(core_data_clock),
    .reset_n(core_reset_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(read_data),
    .regs_enable(regs_enable),
    .increment_pending(step_pending),
    .lane_reset(lane_reset),
    .command_reset(command_reset),
    .uplink_reset(uplink_reset),
    .timeout_cycles(timeout_cycles),
    .trunc_high(trunc_high),
    .trunc_low(trunc_low),
    .bc_offset(bc_offset),
    .chip_offset(chip_offset),
    .count_mismatch(count_mismatch),
    .count_missing(count_missing),
    .count_late(count_late),
    .count_parity(count_parity),
    .count_dropped(count_dropped),
    .count_overflow(count_overflow),
    .count_truncated(count_truncated),
    .truncation_active(truncation_active),
    .events_in_table(events_in_table),
    .trigger_count(trigger_count),
    .fill(fill)
  );

  // data path
  // requests for the data clock seen outside the event builder: a trigger waiting in the command
  // FIFO, a lane receiving, a lane soft reset, an SPI access and a counter step not yet added
  assign wake_request = fifo_valid | (lane_busy_synced != 10'd0) | (lane_reset != 10'd0) | regs_enable | step_pending;

  event_builder #(
    .EVENTS(EVENTS)
  ) u_event_builder (
    .lane_clock(lane_clock),
    .lane_reset_n(lane_reset_n),
    .lane_write_enable(lane_write_enable),
    .lane_write_data(lane_write_data),
    .lane_free_words(lane_free_words),
    .ao_clock(core_ao_clock),
    .data_clock(core_data_clock),
    .reset_n(core_reset_n),
    .lane_reset(lane_reset),
    .wake_request(wake_request),
    .trigger_valid(fifo_valid),
    .trigger_bc(fifo_bc),
    .trigger_ready(fifo_ready),
    .timeout_cycles(timeout_cycles),
    .trunc_high(trunc_high),
    .trunc_low(trunc_low),
    .bc_offset(bc_offset),
    .uplink_hold(uplink_reset),
    .count_mismatch(count_mismatch),
    .count_missing(count_missing),
    .count_late(count_late),
    .count_parity(count_parity),
    .count_dropped(count_dropped),
    .count_overflow(count_overflow),
    .count_truncated(count_truncated),
    .truncation_active(truncation_active),
    .events_in_table(events_in_table),
    .trigger_count(trigger_count),
    .fill(fill),
    .data_active(data_active),
    .frame_load(frame_load),
    .frame_write(frame_write),
    .frame_hold(frame_hold),
    .frame_idle(frame_idle),
    .frame_data(frame_data)
  );

  // the serializer's frame register, written once a slot and clocked through reset
  clock_gate u_gate_core_frame (
    .clock(core_root_clock),
    .enable(frame_write | ~core_reset_n),
    .test_enable(test_mode_p2c),
    .gated_clock(frame_clock)
  );

  uplink_serializer u_uplink_serializer (
    .clock(serial_clock),
    .reset_n(serial_reset_n),
    .frame_clock(frame_clock),
    .frame_reset_n(core_reset_n),
    .frame_load(frame_load),
    .frame_hold(frame_hold),
    .frame_idle(frame_idle),
    .frame_data(frame_data),
    .up_data(up_data_c2p)
  );

  // the uplink lanes change only on core edges on which up_clk rises, checked one edge later from copies that
  // only the assertion reads, since not every simulator has $past. A change is judged only when the edge that made
  // it was functional too, because on the last test-mode edge up_clk follows clk_core.
  logic       divider_before;
  logic       test_mode_before;
  logic [7:0] up_data_before;

  always_ff @(posedge core_root_clock) begin
    divider_before <= up_divider;
    test_mode_before <= test_mode_p2c;
    up_data_before <= up_data_c2p;
    if (core_reset_n && !test_mode_p2c && !test_mode_before && divider_before) begin
      assert (up_data_c2p == up_data_before);
    end
  end

endmodule
