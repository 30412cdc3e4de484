`timescale 1ns/1ps

module kasos_efc_tb;

  localparam real RX_NOMINAL = 12.475;
  localparam real BC_PERIOD = 24.95;
  localparam real CORE_PHASE = 4.0;
  localparam real RX_NOMINAL_PHASE = 6.1;
  localparam real BC_NOMINAL_PHASE = 7.3;
  localparam real PASS_GAP = 2000.0;
  localparam int RECORDS = 32768;
  localparam int MAX_CLUSTERS = 512;
  localparam int MAX_ERRORS = 20;
  localparam real SCAN_PERIOD = 40.0;

  localparam logic [7:0] REC_HEADER = 8'h00;
  localparam logic [7:0] REC_PACKET = 8'h01;
  localparam logic [7:0] REC_TRIGGER = 8'h02;
  localparam logic [7:0] REC_COMMAND = 8'h03;
  localparam logic [7:0] REC_TRAIN = 8'h04;
  localparam logic [7:0] REC_PACKET_TRAIN = 8'h05;
  localparam logic [7:0] REC_RESET = 8'h10;
  localparam logic [7:0] REC_SPI = 8'h11;
  localparam logic [7:0] REC_WINDOW = 8'h12;
  localparam logic [7:0] REC_SCAN = 8'h13;
  localparam logic [7:0] REC_EVENT = 8'h20;
  localparam logic [7:0] REC_CLUSTERS = 8'h21;
  localparam logic [7:0] REC_TRIAL = 8'h30;
  localparam logic [7:0] REC_WAKE = 8'h31;

  real core_period = 8.3167;
  string test = "workload";
  string cases_dir = "tests/cases";
  string case_path;

  // passes: each runs one case from its own chip reset, with its own rx_clk and clk_bc grids. Times and edge
  // indices of the case count from the pass origin.
  string pass_tests [$];
  real   pass_ppm [$];
  real   pass_rx_phase [$];
  real   pass_bc_phase [$];
  int    pass_number = 0;
  real   origin = 0.0;
  real   rx_ppm = 0.0;
  real   rx_period = RX_NOMINAL;
  real   rx_phase = RX_NOMINAL_PHASE;
  real   bc_phase = BC_NOMINAL_PHASE;

  logic [255:0] records [0:RECORDS-1];
  int record_count;
  real end_time;
  logic [7:0] case_flags;

  // ports
  logic        clk_core = 1'b0;
  logic        rx_clk = 1'b0;
  logic        clk_bc = 1'b0;
  logic [9:0]  lane_drive = '0;
  logic [1:0]  cmd_drive = '0;
  logic        rst_n = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire  [7:0]  up_data;
  wire         up_clk_out;
  wire         spi_miso;
  wire  [3:0]  scan_out;

  // BENCH_EVENTS plays the RTL with another table size; the netlists keep the one they were built with
`ifdef BENCH_EVENTS
  kasos_efc #(.EVENTS(`BENCH_EVENTS)) dut (
`else
  kasos_efc dut (
`endif
    .lane_in   (lane_drive),
    .rx_clk    (rx_clk),
    .up_data   (up_data),
    .up_clk_out(up_clk_out),
    .clk_core  (clk_core),
    .clk_bc    (clk_bc),
    .cmd       (cmd_drive),
    .rst_n     (rst_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  // errors
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %0t: %s", $time, text);
    if (errors == MAX_ERRORS)
      $display("BENCH FAIL further errors not shown");
  endfunction

  // a setup error ends the run at once; the delay keeps the caller from going on in the same time step
  task automatic abort(string text);
    $display("BENCH FAIL %s", text);
    $finish;
    #1;
  endtask

  // plusarg lists
  function automatic void split_list(string text, output string parts [$]);
    string item;
    item = "";
    parts = {};
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        parts.push_back(item);
        item = "";
      end else
        item = {item, text.substr(i, i)};
    end
    parts.push_back(item);
  endfunction

  // one value for every pass, or one for each
  task automatic pass_values(string name, real nominal, output real values [$]);
    string text;
    string parts [$];
    real value;
    values = {};
    if (!$value$plusargs({name, "=%s"}, text)) begin
      for (int p = 0; p < pass_tests.size(); p++) values.push_back(nominal);
      return;
    end
    split_list(text, parts);
    if (parts.size() != 1 && parts.size() != pass_tests.size())
      abort($sformatf("+%s gives %0d values for %0d cases", name, parts.size(), pass_tests.size()));
    for (int p = 0; p < pass_tests.size(); p++) begin
      if ($sscanf(parts[parts.size() == 1 ? 0 : p], "%f", value) != 1)
        abort($sformatf("+%s=%s is not a list of numbers", name, text));
      values.push_back(value);
    end
  endtask

  // the latency trial and the wake-up sweep pool their results over the passes of their case
  function automatic bit last_pass_of(int p);
    for (int q = p + 1; q < pass_tests.size(); q++)
      if (pass_tests[q] == pass_tests[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // case file
  task automatic load_case();
    case_path = {cases_dir, "/", test, ".hex"};
    record_count = 0;
    records[0] = 'x;
    $readmemh(case_path, records);
    if (records[0][255:248] !== REC_HEADER || $isunknown(records[0][247:216]))
      abort($sformatf("cannot read %s", case_path));
    record_count = int'(records[0][247:216]);
    end_time = real'(records[0][215:184]);
    case_flags = records[0][183:176];
    $display("case %s: %0d records, end at %0.0f ns, clk_core %0.4f ns, rx_clk %0.6f ns (%0.0f ppm)", case_path,
             record_count, end_time, core_period, rx_period, rx_ppm);
    $display("first edges at %0.2f ns (rx_clk) and %0.2f ns (clk_bc) after the start at %0.0f ns", rx_phase, bc_phase,
             origin);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // clocks, each edge placed on the grid of its pass; a grid stops at the first edge after the next pass is
  // announced, whose origin lies at least PASS_GAP later
  initial begin
    int pass;
    pass = 0;
    forever begin
      wait (pass_number > pass);
      pass = pass_number;
      for (longint n = 0; pass_number == pass; n++) begin
        wait_until(origin + CORE_PHASE + n * core_period);
        if (pass_number != pass) break;
        clk_core = 1'b1;
        wait_until(origin + CORE_PHASE + (n + 0.5) * core_period);
        clk_core = 1'b0;
      end
    end
  end

  initial begin
    int pass;
    pass = 0;
    forever begin
      wait (pass_number > pass);
      pass = pass_number;
      for (longint k = 0; pass_number == pass; k++) begin
        wait_until(origin + rx_phase + k * rx_period);
        if (pass_number != pass) break;
        rx_clk = 1'b1;
        wait_until(origin + rx_phase + (k + 0.5) * rx_period);
        rx_clk = 1'b0;
      end
    end
  end

  initial begin
    int pass;
    pass = 0;
    forever begin
      wait (pass_number > pass);
      pass = pass_number;
      for (longint c = 0; pass_number == pass; c++) begin
        wait_until(origin + bc_phase + c * BC_PERIOD);
        if (pass_number != pass) break;
        clk_bc = 1'b1;
        wait_until(origin + bc_phase + (c + 0.5) * BC_PERIOD);
        clk_bc = 1'b0;
      end
    end
  end

  function automatic real rx_time(longint k);
    return origin + rx_phase + k * rx_period;
  endfunction

  function automatic real bc_time(longint c);
    return origin + bc_phase + c * BC_PERIOD;
  endfunction

  function automatic real rx_fall_before(longint k);
    return rx_time(k) - 0.5 * rx_period;
  endfunction

  function automatic real bc_fall_before(longint c);
    return bc_time(c) - 0.5 * BC_PERIOD;
  endfunction

  // lane packets, each bit set up at the falling edge before its sampling edge
  task automatic send_packet(int lane, longint start, logic [3:0] tag, logic [3:0] count, logic hpar, logic cpar,
                             logic [179:0] clusters);
    logic bits [0:191];
    int length;
    length = 11 + 12 * int'(count);
    bits[0] = 1'b1;
    for (int b = 0; b < 4; b++) bits[1 + b] = tag[3 - b];
    for (int b = 0; b < 4; b++) bits[5 + b] = count[3 - b];
    bits[9] = hpar;
    for (int j = 0; j < int'(count); j++)
      for (int b = 0; b < 12; b++)
        bits[10 + 12 * j + b] = clusters[179 - 12 * j - b];
    bits[10 + 12 * int'(count)] = cpar;
    for (int j = 0; j < length; j++) begin
      wait_until(rx_fall_before(start + j));
      lane_drive[lane] = bits[j];
    end
    wait_until(rx_fall_before(start + length));
    lane_drive[lane] = 1'b0;
  endtask

  // the packets of a train start a fixed number of rx_clk cycles apart, with the same count, tags counting up from
  // the first and cluster positions stepping on across the train
  task automatic send_packet_train(int lane, logic [255:0] train);
    longint start;
    logic [3:0] tag;
    logic [3:0] count;
    logic [11:0] position;
    logic [179:0] clusters;
    logic cpar;
    start = longint'(train[247:216]);
    tag = train[211:208];
    count = train[207:204];
    position = train[171:160];
    for (longint n = 0; n < longint'(train[203:172]); n++) begin
      clusters = '0;
      cpar = 1'b0;
      for (int j = 0; j < int'(count); j++) begin
        clusters[179 - 12 * j -: 12] = position;
        cpar ^= ^position;
        position += train[159:148];
      end
      send_packet(lane, start, tag, count, ^{tag, count}, cpar, clusters);
      start += longint'(train[147:132]);
      tag++;
    end
  endtask

  for (genvar lane = 0; lane < 10; lane++) begin : g_lane
    initial begin
      int pass;
      pass = 0;
      forever begin
        wait (pass_number > pass);
        pass = pass_number;
        if (test != "latency") begin
          for (int r = 1; r < record_count; r++) begin
            if (records[r][255:248] == REC_PACKET && int'(records[r][215:212]) == lane)
              send_packet(lane, longint'(records[r][247:216]), records[r][211:208], records[r][207:204],
                          records[r][203], records[r][202], records[r][179:0]);
            else if (records[r][255:248] == REC_PACKET_TRAIN && int'(records[r][215:212]) == lane)
              send_packet_train(lane, records[r]);
          end
        end
      end
    end
  end

  // triggers on cmd[0], serial commands on cmd[1]
  int first_trigger_time = 0;

  task automatic send_trigger(longint cycle);
    wait_until(bc_fall_before(cycle));
    cmd_drive[0] = 1'b1;
    wait_until(bc_fall_before(cycle + 1));
    cmd_drive[0] = 1'b0;
  endtask

  // a train holds cmd[0] high for its number of cycles, one trigger in each
  task automatic send_train(longint cycle, longint count);
    wait_until(bc_fall_before(cycle));
    cmd_drive[0] = 1'b1;
    wait_until(bc_fall_before(cycle + count));
    cmd_drive[0] = 1'b0;
  endtask

  initial begin
    int pass;
    pass = 0;
    forever begin
      wait (pass_number > pass);
      pass = pass_number;
      if (test != "latency") begin
        for (int r = 1; r < record_count; r++)
          if (records[r][255:248] == REC_TRIGGER || records[r][255:248] == REC_TRAIN) begin
            if (first_trigger_time == 0)
              first_trigger_time = int'(bc_fall_before(longint'(records[r][247:216])));
            if (records[r][255:248] == REC_TRAIN)
              send_train(longint'(records[r][247:216]), longint'(records[r][215:184]));
            else
              send_trigger(longint'(records[r][247:216]));
          end
      end
    end
  end

  initial begin
    int pass;
    longint cycle;
    int length;
    logic [15:0] pattern;
    pass = 0;
    forever begin
      wait (pass_number > pass);
      pass = pass_number;
      for (int r = 1; r < record_count; r++) begin
        if (records[r][255:248] == REC_COMMAND) begin
          cycle = longint'(records[r][247:216]);
          length = int'(records[r][215:208]);
          pattern = records[r][207:192];
          for (int j = 0; j < length; j++) begin
            wait_until(bc_fall_before(cycle + j));
            cmd_drive[1] = pattern[15 - j];
          end
          wait_until(bc_fall_before(cycle + length));
          cmd_drive[1] = 1'b0;
        end
      end
    end
  end

  // chip reset
  real reset_release = 0.0;
  bit  reset_acted = 1'b0;

  initial begin
    int pass;
    pass = 0;
    forever begin
      wait (pass_number > pass);
      pass = pass_number;
      for (int r = 1; r < record_count; r++) begin
        if (records[r][255:248] == REC_RESET) begin
          wait_until(origin + real'(records[r][247:216]));
          rst_n = records[r][215];
          if (rst_n) begin
            reset_release = $realtime;
            reset_acted = 1'b1;
          end
        end
      end
    end
  end

  // test mode as the tester runs it: scan_en moves only with scan_clk held low for a period on each side,
  // shift passes scan_clk pulse for pulse and each capture gives exactly two clk_core pulses, all seen on
  // up_clk_out. The session ends in a chip reset.
  bit scan_session = 1'b0;
  int up_clk_pulses = 0;

  always @(posedge up_clk_out)
    up_clk_pulses++;

  task automatic expect_pulses(string phase, int from, int expected);
    if (up_clk_pulses - from != expected)
      fail($sformatf("test mode %s: %0d pulses on up_clk_out, expected %0d", phase, up_clk_pulses - from, expected));
  endtask

  task automatic scan_pulse();
    #(SCAN_PERIOD / 2) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
  endtask

  // The scan_clk pulse for the clk_bc and sck registers rises 120 ns after scan_en falls, after the last pulse of
  // controller B, and must not reach up_clk_out. scan_en rises one period after it, or later by extra.
  task automatic capture(string phase, real extra);
    int from;
    from = up_clk_pulses;
    scan_en = 1'b0;
    #(2.5 * SCAN_PERIOD);
    scan_pulse();
    #(SCAN_PERIOD + extra);
    expect_pulses(phase, from, 2);
  endtask

  task automatic scan_run(real low, real high);
    int from;
    int shifts [3] = '{1, 7, 13};
    wait_until(origin + low);
    scan_session = 1'b1;
    test_mode = 1'b1;
    #(4 * SCAN_PERIOD);
    from = up_clk_pulses;
    #(4 * SCAN_PERIOD);
    expect_pulses("entry", from, 0);
    for (int round = 0; round < 3; round++) begin
      from = up_clk_pulses;
      scan_en = 1'b1;
      #(SCAN_PERIOD);
      for (int p = 0; p < shifts[round]; p++)
        scan_pulse();
      #(SCAN_PERIOD);
      expect_pulses($sformatf("shift %0d", round), from, shifts[round]);
      capture($sformatf("capture %0d", round), 0.0);
    end
    from = up_clk_pulses;
    #(4 * SCAN_PERIOD);
    expect_pulses("after the last capture", from, 0);
    test_mode = 1'b0;
    #(4 * SCAN_PERIOD);
    rst_n = 1'b0;
    wait_until(origin + high);
    rst_n = 1'b1;
    reset_release = $realtime;
    scan_session = 1'b0;
  endtask

  // short sessions back to back, test_mode falling after each capture, with no chip reset until the last
  task automatic scan_repeat(real low, real high, int sessions);
    int from;
    wait_until(origin + low);
    scan_session = 1'b1;
    for (int session = 0; session < sessions; session++) begin
      test_mode = 1'b1;
      #(2 * SCAN_PERIOD);
      from = up_clk_pulses;
      scan_en = 1'b1;
      #(SCAN_PERIOD);
      for (int p = 0; p < 3 + session % 4; p++)
        scan_pulse();
      #(SCAN_PERIOD);
      expect_pulses($sformatf("session %0d shift", session), from, 3 + session % 4);
      capture($sformatf("session %0d capture", session), 1.5 * SCAN_PERIOD);
      test_mode = 1'b0;
      #(3 * SCAN_PERIOD);
    end
    rst_n = 1'b0;
    wait_until(origin + high);
    rst_n = 1'b1;
    reset_release = $realtime;
    scan_session = 1'b0;
  endtask

  initial begin
    int pass;
    pass = 0;
    forever begin
      wait (pass_number > pass);
      pass = pass_number;
      for (int r = 1; r < record_count; r++)
        if (records[r][255:248] == REC_SCAN) begin
          if (records[r][183:176] == 0)
            scan_run(real'(records[r][247:216]), real'(records[r][215:184]));
          else
            scan_repeat(real'(records[r][247:216]), real'(records[r][215:184]), int'(records[r][183:176]));
        end
    end
  end

  // SPI master, mode 0
  logic [15:0] variables [0:15];
  int          variant = 0;
  real         cs_rise_time = 0.0;

  task automatic spi_transfer(logic write, logic [6:0] address, logic [15:0] data, int bits, real half,
                              output logic [15:0] value);
    logic [31:0] word;
    word = {write, address, 8'h00, data};
    value = '0;
    spi_cs_n = 1'b0;
    spi_mosi = word[31];
    for (int j = 0; j < bits; j++) begin
      #(half);
      if (j >= 16 && j < 32)
        value[31 - j] = spi_miso;
      spi_sck = 1'b1;
      #(half);
      spi_sck = 1'b0;
      spi_mosi = (j + 1 < 32) ? word[30 - j] : 1'b0;
    end
    #(half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_rise_time = $realtime;
  endtask

  function automatic string register_name(logic [6:0] address);
    case (address)
      7'h00: return "ID";
      7'h01: return "CONTROL";
      7'h02: return "LANE_RESET";
      7'h03: return "TIMEOUT";
      7'h04: return "TRUNC_HIGH";
      7'h05: return "TRUNC_LOW";
      7'h06: return "BC_OFFSET";
      7'h07: return "EVENTS";
      7'h20: return "STATUS";
      7'h21: return "TRIGGER_COUNT";
      7'h22: return "OVERFLOW_COUNT";
      7'h23: return "MISMATCH_COUNT";
      7'h24: return "MISSING_COUNT";
      7'h25: return "LATE_COUNT";
      7'h26: return "PARITY_COUNT";
      7'h27: return "DROPPED_COUNT";
      7'h28: return "TRUNCATED_COUNT";
      default: begin
        if (address >= 7'h10 && address <= 7'h19) return $sformatf("CHIP_OFFSET%0d", address - 7'h10);
        if (address >= 7'h30 && address <= 7'h39) return $sformatf("FILL%0d", address - 7'h30);
        return $sformatf("address 0x%02h", address);
      end
    endcase
  endfunction

  int stat_values [0:4];
  int read_sums [0:15];

  initial begin
    int pass;
    logic [255:0] rec;
    logic [15:0] value;
    logic [15:0] data;
    logic [15:0] expect_value;
    logic [15:0] mask;
    pass = 0;
    forever begin
    wait (pass_number > pass);
    pass = pass_number;
    for (int r = 1; r < record_count; r++) begin
      rec = records[r];
      if (rec[255:248] == REC_SPI) begin
        wait_until(origin + real'(rec[247:216]));
        data = rec[207:192];
        if (rec[155:152] == 4'd1)
          data = variables[rec[139:136]] + rec[127:112];
        if (spi_miso !== 1'b0 && reset_acted && rst_n)
          fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
        spi_transfer(rec[215], rec[214:208], data, int'(rec[151:144]), real'(rec[135:128]), value);
        expect_value = rec[191:176];
        mask = rec[175:160];
        case (rec[159:156])
          4'd0: if ((value & mask) !== (expect_value & mask))
                  fail($sformatf("read %s = 0x%04h, expected 0x%04h (mask 0x%04h)", register_name(rec[214:208]),
                                 value, expect_value, mask));
          4'd1: if (value < expect_value || value > mask)
                  fail($sformatf("read %s = %0d, expected %0d to %0d", register_name(rec[214:208]), value,
                                 expect_value, mask));
          4'd2: if (int'(value) != stat_values[rec[139:136]] + int'($signed(rec[191:176])))
                  fail($sformatf("read %s = %0d, but the uplink showed %0d (statistic %0d, offset %0d)",
                                 register_name(rec[214:208]), value, stat_values[rec[139:136]], rec[139:136],
                                 $signed(rec[191:176])));
          4'd3: variables[rec[139:136]] = value;
          4'd5: begin
            variant = int'(value) - int'(expect_value) + 1;
            if (variant < 1 || variant > int'(mask)) begin
              fail($sformatf("read %s = %0d is outside the modeled range %0d to %0d", register_name(rec[214:208]),
                             value, expect_value, int'(expect_value) + int'(mask) - 1));
              variant = 1;
            end
            $display("%0t: %s = %0d selects expected variant %0d", $time, register_name(rec[214:208]), value,
                     variant);
          end
          4'd6: if (int'(value) != int'(expect_value) + variant * int'($signed(mask)))
                  fail($sformatf("read %s = %0d, expected %0d for variant %0d", register_name(rec[214:208]), value,
                                 int'(expect_value) + variant * int'($signed(mask)), variant));
          4'd7: if (value !== rec[103 - 16 * (variant - 1) -: 16])
                  fail($sformatf("read %s = %0d, expected %0d for variant %0d", register_name(rec[214:208]), value,
                                 rec[103 - 16 * (variant - 1) -: 16], variant));
          4'd8: read_sums[rec[139:136]] += int'(value);
          4'd9: begin
            read_sums[rec[139:136]] += int'(value);
            if (read_sums[rec[139:136]] != int'(rec[191:176]))
              fail($sformatf("reads of %s add up to %0d, expected %0d", register_name(rec[214:208]),
                             read_sums[rec[139:136]], rec[191:176]));
            read_sums[rec[139:136]] = 0;
          end
          default: ;
        endcase
        #20;
        if (spi_miso !== 1'b0 && rst_n)
          fail($sformatf("spi_miso is %b after the transfer", spi_miso));
      end
    end
    end
  end

  // outputs that stay low
  initial begin
    #2;
    forever begin
      #997;
      // in test mode the sck registers run on scan_clk, so both checks hold in functional mode only
      if (reset_acted && rst_n && !scan_session && $realtime > reset_release + 100.0) begin
        if (scan_out !== 4'b0000)
          fail($sformatf("scan_out is %b in functional mode", scan_out));
        if (spi_cs_n && $realtime > cs_rise_time + 20.0 && spi_miso !== 1'b0)
          fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
      end
    end
  end

  // CRC-16, polynomial 0x1021, preset 0xFFFF, over frame bits 255 down to 16
  function automatic logic [15:0] frame_crc(logic [255:0] frame);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int b = 255; b >= 16; b--) begin
      feedback = crc[15] ^ frame[b];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  logic [255:0] idle_frame;

  initial begin
    idle_frame = '0;
    idle_frame[255:240] = 16'h000F;
    idle_frame[15:0] = frame_crc(idle_frame);
  end

  // a held slot: 0x55555555 on every lane, which fails the CRC (0x06ED against 0x5555)
  localparam logic [255:0] TRAINING_SLOT = {64{4'h5}};

  // uplink windows: a chip reset (kind 0), an uplink hold (kind 1), up_data held low (kind 2), every bit of the
  // training pattern checked (kind 3)
  bit  window_reset = 1'b0;
  bit  window_uplink = 1'b0;
  bit  window_low = 1'b0;
  bit  window_training = 1'b0;
  int  training_bits = 0;
  real training_from = 0.0;

  initial begin
    int pass;
    pass = 0;
    forever begin
      wait (pass_number > pass);
      pass = pass_number;
      for (int r = 1; r < record_count; r++) begin
        if (records[r][255:248] == REC_WINDOW) begin
          wait_until(origin + real'(records[r][247:216]));
          case (records[r][214:208])
            7'd0: window_reset = records[r][215];
            7'd1: window_uplink = records[r][215];
            7'd2: window_low = records[r][215];
            7'd3: begin
              window_training = records[r][215];
              if (window_training) begin
                training_bits = 0;
                training_from = $realtime;
              end else if (training_bits < int'(($realtime - training_from) / (2 * core_period)) - 1)
                fail($sformatf("%0d bits of the training pattern in %0.0f ns from %0.0f ns: up_clk_out stopped",
                               training_bits, $realtime - training_from, training_from));
            end
            default: ;
          endcase
        end
      end
    end
  end

  // uplink decoder, sampling each bit in the middle of its up_clk cycle
  logic [31:0] lane_shift [0:7];
  bit          locked = 1'b0;
  int          bit_position = 0;
  real         first_frame_time = 0.0;
  real         last_frame_time = 0.0;
  int          frames_counted = 0;
  int          idle_frames = 0;
  int          event_frames = 0;
  int          held_slots = 0;
  real         grid_close = 0.0;

  // up_data stays low from a chip reset until the first slot, so the samples before the frame that the decoder
  // first locks on must be low
  bit          first_lock = 1'b1;
  logic [31:0] high_history = '0;
  bit          high_early = 1'b0;

  // event under assembly
  bit          in_event = 1'b0;
  logic [7:0]  event_tag;
  bit          event_truncated;
  logic [15:0] event_clusters [0:MAX_CLUSTERS-1];
  int          event_cluster_count;
  int          event_frame_count;
  real         event_first_close;

  // last event seen, for the latency and power window figures
  real         last_event_close = 0.0;
  int          last_event_time = 0;

  function automatic logic [255:0] assembled();
    logic [255:0] frame;
    for (int j = 0; j < 8; j++)
      frame[32 * j +: 32] = lane_shift[j];
    return frame;
  endfunction

  always @(negedge up_clk_out) begin
    if (reset_acted && rst_n && !scan_session && $realtime > reset_release + 50.0) begin
      for (int j = 0; j < 8; j++)
        lane_shift[j] = {lane_shift[j][30:0], up_data[j]};
      if (window_low && up_data !== 8'h00)
        fail($sformatf("up_data is %h while the serializer is held in reset", up_data));
      // slot bit k is 1 for odd k, the first bit of the slot being bit 0
      if (window_training) begin
        training_bits++;
        if (!locked)
          fail($sformatf("up_data is %h in a held slot, but the uplink is not locked", up_data));
        else if (up_data !== {8{bit_position[0]}})
          fail($sformatf("held slot bit %0d: up_data is %h, expected %h", bit_position, up_data,
                         {8{bit_position[0]}}));
      end
      if (!locked) begin
        if (first_lock) begin
          high_early |= high_history[31];
          high_history = {high_history[30:0], up_data !== 8'h00};
        end
        if (assembled() === idle_frame) begin
          locked = 1'b1;
          bit_position = 0;
          if (first_lock && high_early)
            fail("up_data was high after the chip reset before the first slot");
          first_lock = 1'b0;
          frame_received(assembled(), $realtime - 31 * 2 * core_period);
        end
      end else begin
        bit_position++;
        if (bit_position == 32) begin
          bit_position = 0;
          slot_received(assembled(), $realtime - 31 * 2 * core_period);
        end
      end
    end else if (locked && (!rst_n || scan_session)) begin
      locked = 1'b0;
      drop_event(scan_session ? "test mode" : "chip reset");
    end
  end

  // up_clk_out stops in a chip reset, so the decoder lets go here; the output registers take rst_n at once
  always @(negedge rst_n) begin
    if (locked) begin
      $display("%0t: chip reset at slot bit %0d", $time, bit_position);
      locked = 1'b0;
      drop_event("chip reset");
    end
    first_lock = 1'b1;
    high_history = '0;
    high_early = 1'b0;
    #1;
    if (reset_acted && up_data !== 8'h00)
      fail($sformatf("up_data is %h 1 ns after rst_n fell", up_data));
  end

  // a held slot is no frame, and is sent only while the uplink is held
  function automatic void slot_received(logic [255:0] slot, real first_sample);
    if (slot === TRAINING_SLOT) begin
      held_slots++;
      if (!window_uplink)
        fail("training pattern outside an uplink hold");
      return;
    end
    frame_received(slot, first_sample);
  endfunction

  function automatic void drop_event(string why);
    if (in_event)
      $display("%0t: event 0x%02h dropped after %0d frames (%s)", $time, event_tag, event_frame_count, why);
    in_event = 1'b0;
  endfunction

  // first_sample is the time at which the frame's first bit was sampled; it was launched one core cycle
  // earlier, 32 core cycles after the frame closed
  function automatic void frame_received(logic [255:0] frame, real first_sample);
    logic [15:0] header;
    int count;
    real close;
    close = first_sample - 33 * core_period;
    if (frame_crc(frame) !== frame[15:0] || $isunknown(frame)) begin
      if (window_reset) begin
        drop_event("frame broken inside a reset window");
        locked = 1'b0;
        return;
      end
      fail($sformatf("frame CRC 0x%04h, computed 0x%04h (frame %h)", frame[15:0], frame_crc(frame), frame));
      drop_event("bad frame");
      locked = 1'b0;
      return;
    end
    header = frame[255:240];
    count = int'(header[3:0]);
    grid_close = close;
    if (frames_counted == 0)
      first_frame_time = first_sample;
    last_frame_time = first_sample;
    frames_counted++;
    if (count == 15) begin
      idle_frames++;
      if (frame !== idle_frame)
        fail($sformatf("idle count with header 0x%04h or slots not zero (frame %h)", header, frame));
      return;
    end
    event_frames++;
    for (int s = count; s < 14; s++)
      if (frame[239 - 16 * s -: 16] !== 16'h0000)
        fail($sformatf("event 0x%02h: unused slot %0d is 0x%04h", header[15:8], s, frame[239 - 16 * s -: 16]));
    if (header[7]) begin
      if (count != 14)
        fail($sformatf("event 0x%02h: continued frame with %0d clusters", header[15:8], count));
      if (header[5] || header[4])
        fail($sformatf("event 0x%02h: continued frame with mismatch %b missing %b", header[15:8], header[5],
                       header[4]));
    end
    if (in_event && header[15:8] != event_tag) begin
      fail($sformatf("event 0x%02h interrupted by a frame of event 0x%02h", event_tag, header[15:8]));
      in_event = 1'b0;
    end
    if (!in_event) begin
      in_event = 1'b1;
      event_tag = header[15:8];
      event_truncated = header[6];
      event_cluster_count = 0;
      event_frame_count = 0;
      event_first_close = close;
    end else if (header[6] != event_truncated) begin
      fail($sformatf("event 0x%02h: truncated flag changes between frames", event_tag));
    end
    if (header[6] && (count != 0 || header[7]))
      fail($sformatf("event 0x%02h: truncated with %0d clusters, continued %b", event_tag, count, header[7]));
    for (int s = 0; s < count; s++) begin
      if (event_cluster_count < MAX_CLUSTERS)
        event_clusters[event_cluster_count] = frame[239 - 16 * s -: 16];
      event_cluster_count++;
    end
    event_frame_count++;
    if (!header[7]) begin
      in_event = 1'b0;
      last_event_close = close;
      last_event_time = int'($realtime);
      wake_frame(event_tag, close);
      check_event(event_tag, header[6], header[5], header[4]);
    end
  endfunction

  // expected events
  int expect_pointer = 1;
  int last_packet [0:9];
  int skipped = 0;

  initial begin
    for (int i = 0; i < 10; i++) last_packet[i] = 0;
    for (int k = 0; k < 5; k++) stat_values[k] = 0;
    for (int j = 0; j < 8; j++) lane_shift[j] = '0;
  end

  function automatic int next_expected();
    while (expect_pointer < record_count) begin
      if (records[expect_pointer][255:248] == REC_EVENT) begin
        if (records[expect_pointer][232:229] == 0 || int'(records[expect_pointer][232:229]) == variant)
          return expect_pointer;
      end
      expect_pointer++;
    end
    return -1;
  endfunction

  function automatic logic [15:0] expected_cluster(int event_record, int lane, int j);
    int r;
    r = event_record + 1;
    while (r < record_count && records[r][255:248] == REC_CLUSTERS) begin
      if (int'(records[r][247:244]) == lane)
        return records[r][239 - 16 * j -: 16];
      r++;
    end
    return 16'hxxxx;
  endfunction

  // a cluster of an open-mode lane must belong to one whole packet of that lane
  // packet trains are not searched, because no case gives a train to a lane that it leaves open
  function automatic int match_packet(int lane, logic [15:0] list [0:15], int n);
    for (int r = 1; r < record_count; r++) begin
      if (records[r][255:248] == REC_PACKET && int'(records[r][215:212]) == lane && r > last_packet[lane]
          && int'(records[r][207:204]) == n) begin
        bit same;
        same = 1'b1;
        for (int j = 0; j < n; j++)
          if (16'(records[r][179 - 12 * j -: 12]) != list[j])
            same = 1'b0;
        if (same)
          return r;
      end
    end
    return -1;
  endfunction

  function automatic void check_event(logic [7:0] tag, logic truncated, logic mismatch, logic missing);
    int r;
    logic [255:0] e;
    int expected_count [0:9];
    int taken [0:9];
    logic [15:0] open_list [0:9][0:15];
    int open_count [0:9];
    int mode [0:9];
    int total;
    int lane;
    stat_values[0]++;
    if (truncated) stat_values[1]++;
    if (missing) stat_values[3]++;
    if (mismatch) stat_values[4]++;
    forever begin
      r = next_expected();
      if (r < 0) begin
        fail($sformatf("event 0x%02h (%0d clusters) not expected", tag, event_cluster_count));
        return;
      end
      e = records[r];
      if (e[247:240] == tag)
        break;
      if (e[239]) begin
        skipped++;
        stat_values[2]++;
        expect_pointer++;
        continue;
      end
      fail($sformatf("event 0x%02h seen where event 0x%02h was expected", tag, e[247:240]));
      expect_pointer++;
      return;
    end
    expect_pointer++;
    if (e[235] && truncated != e[238])
      fail($sformatf("event 0x%02h: truncated %b, expected %b", tag, truncated, e[238]));
    if (e[234] && mismatch != e[237])
      fail($sformatf("event 0x%02h: mismatch %b, expected %b", tag, mismatch, e[237]));
    if (e[233] && missing != e[236])
      fail($sformatf("event 0x%02h: missing %b, expected %b", tag, missing, e[236]));
    // frames of this event in consecutive slots, none waiting for a later wake-up
    if (e[227] && (grid_close - event_first_close - (event_frame_count - 1) * 64 * core_period > core_period / 2))
      fail($sformatf("event 0x%02h: %0d frames spread over %0.1f frame slots", tag, event_frame_count,
                     (grid_close - event_first_close) / (64 * core_period) + 1.0));
    total = 0;
    for (int i = 0; i < 10; i++) begin
      mode[i] = int'(e[201 + 2 * i -: 2]);
      expected_count[i] = int'(e[163 + 4 * i -: 4]);
      taken[i] = 0;
      open_count[i] = 0;
      if (mode[i] == 0) total += expected_count[i];
    end
    for (int k = 0; k < event_cluster_count && k < MAX_CLUSTERS; k++) begin
      logic [15:0] address;
      address = event_clusters[k];
      lane = -1;
      for (int i = 0; i < 10; i++)
        if (mode[i] == 0 && taken[i] < expected_count[i] && expected_cluster(r, i, taken[i]) == address)
          lane = i;
      if (lane >= 0) begin
        taken[lane]++;
        continue;
      end
      lane = int'(address >> case_flags[3:0]);
      if (case_flags[3:0] != 0 && lane < 10 && mode[lane] == 1) begin
        if (open_count[lane] < 16)
          open_list[lane][open_count[lane]] = address;
        open_count[lane]++;
        continue;
      end
      if (case_flags[3:0] == 0 || lane >= 10 || mode[lane] != 2)
        fail($sformatf("event 0x%02h: cluster %0d (0x%04h) out of order or not expected", tag, k, address));
    end
    for (int i = 0; i < 10; i++) begin
      if (mode[i] == 0 && taken[i] != expected_count[i])
        fail($sformatf("event 0x%02h: lane %0d gave %0d of %0d clusters", tag, i, taken[i], expected_count[i]));
      if (mode[i] == 1 && open_count[i] > 0) begin
        logic [15:0] list [0:15];
        int p;
        for (int j = 0; j < 16; j++) list[j] = open_list[i][j];
        p = (open_count[i] <= 15) ? match_packet(i, list, open_count[i]) : -1;
        if (p < 0)
          fail($sformatf("event 0x%02h: lane %0d clusters (%0d, first 0x%04h) are no whole packet of that lane",
                         tag, i, open_count[i], open_list[i][0]));
        else
          last_packet[i] = p;
      end
      if (mode[i] == 1 && open_count[i] == 0 && e[228] && !truncated && !missing)
        fail($sformatf("event 0x%02h: lane %0d has no clusters but missing is 0", tag, i));
    end
    if ((case_flags[3:0] == 0) && event_cluster_count != total)
      fail($sformatf("event 0x%02h: %0d clusters, expected %0d", tag, event_cluster_count, total));
  endfunction

  // queue latency: the framer's take is not visible at the ports, so it is found from the frame timing. A frame
  // closed at core edge E holds every word taken at or before E, and its first bit leaves at the up_clk edge
  // E + 32. For each lane and each phase of rx_clk against the core grid (an rx edge in the first or the second
  // half of a core cycle), a lone one-cluster fragment (the other lanes answer with empty packets well before) is
  // written d core cycles before a frame close, and d is bisected for the smallest value at which the event still
  // goes out in that frame. The latency is the number of core edges from that write to E.
  //
  // At 8.3167 ns rx edges sit 1.5 core cycles apart, so they take both phases, and a few frame closes in a row
  // offer every whole number of cycles for either. At 6.2375 ns they sit exactly 2 core cycles apart, so a pass
  // has one phase and offers every other whole number. The bisection then runs over the numbers that the pass
  // offers, and the passes of a run pool their results: for each lane and phase the least d that made its frame
  // must follow the most that missed by one, in whichever pass they were found.
  localparam int LATENCY_WHOLE = 32;
  localparam int LATENCY_NONE = 1 << 30;

  bit  latency_done = 1'b0;
  int  latency_worst = 0;
  int  latency_made [10][2];
  real latency_measured [10][2];
  int  latency_missed [10][2];

  function automatic void latency_clear();
    for (int i = 0; i < 10; i++)
      for (int h = 0; h < 2; h++) begin
        latency_made[i][h] = LATENCY_NONE;
        latency_measured[i][h] = 99.0;
        latency_missed[i][h] = -1;
      end
    latency_worst = 0;
  endfunction

  initial latency_clear();

  function automatic int rx_half(longint k);
    real cycles;
    cycles = (rx_time(k) - origin - CORE_PHASE) / core_period;
    return int'($floor(2.0 * (cycles - $floor(cycles))));
  endfunction

  // an rx edge whole core cycles (and a fraction) before one of the next twelve frame closes, in the given phase
  function automatic bit latency_write(int whole, int phase, real first_close, output real close,
                                       output longint write_edge, output real measured);
    real write_time, ahead;
    bit found;
    found = 1'b0;
    for (int k = 0; k < 12 && !found; k++) begin
      close = first_close + 64 * k * core_period;
      for (int j = -3; j <= 3 && !found; j++) begin
        write_edge = longint'($floor((close - (whole + 0.5) * core_period - origin - rx_phase) / rx_period)) + j;
        write_time = rx_time(write_edge);
        ahead = (close - write_time) / core_period;
        if (int'($floor(ahead)) == whole && rx_half(write_edge) == phase) begin
          found = 1'b1;
          measured = ahead;
        end
      end
    end
    return found;
  endfunction

  function automatic real latency_first_close();
    real first_close;
    first_close = grid_close;
    while (first_close < $realtime + 1800.0)
      first_close += 64 * core_period;
    return first_close;
  endfunction

  task automatic latency_trial(int lane, logic [11:0] position, int whole, int phase, longint bc_zero,
                               output bit made, output real measured);
    real close;
    longint write_edge, trigger_cycle, other_start, lane_start;
    logic [3:0] tag;
    if (!latency_write(whole, phase, latency_first_close(), close, write_edge, measured)) begin
      fail($sformatf("latency: no rx edge %0d core cycles (phase %0d) before a frame close", whole, phase));
      made = 1'b0;
      measured = whole;
      return;
    end
    trigger_cycle = longint'($floor((close - 110 * core_period - origin - bc_phase) / BC_PERIOD));
    tag = 4'((trigger_cycle - bc_zero) % 16);
    other_start = longint'($floor((bc_time(trigger_cycle) + 120.0 - origin - rx_phase) / rx_period)) + 1;
    lane_start = write_edge - 23;
    fork
      send_trigger(trigger_cycle);
    join_none
    for (int i = 0; i < 10; i++) begin
      automatic int target = i;
      automatic logic [179:0] content = '0;
      if (i == lane) begin
        content[179:168] = position;
        fork
          send_packet(target, lane_start, tag, 4'd1, ^{tag, 4'd1}, ^position, content);
        join_none
      end else begin
        fork
          send_packet(target, other_start, tag, 4'd0, ^{tag, 4'd0}, 1'b0, content);
        join_none
      end
    end
    wait_until(close + 170 * core_period);
    made = (last_event_close - close < core_period / 2) && (close - last_event_close < core_period / 2);
    if (!made && !(last_event_close - (close + 64 * core_period) < core_period / 2
                   && (close + 64 * core_period) - last_event_close < core_period / 2))
      fail($sformatf("latency: lane %0d trial event went out at %0.1f ns, frame closes %0.1f and %0.1f", lane,
                     last_event_close, close, close + 64 * core_period));
  endtask

  // pooled result of the run, after its last latency pass
  task automatic latency_result();
    int lane_latency;
    for (int lane = 0; lane < 10; lane++) begin
      lane_latency = 0;
      for (int phase = 0; phase < 2; phase++) begin
        if (latency_made[lane][phase] == LATENCY_NONE && latency_missed[lane][phase] < 0) begin
          fail($sformatf("latency: lane %0d phase %0d was never tried", lane, phase));
          lane_latency = 99;
        end else if (latency_made[lane][phase] <= latency_missed[lane][phase]) begin
          fail($sformatf("latency: lane %0d phase %0d makes its frame %0d core cycles ahead but misses it %0d ahead",
                         lane, phase, latency_made[lane][phase], latency_missed[lane][phase]));
        end else if (latency_made[lane][phase] < LATENCY_NONE && latency_made[lane][phase] > 0
                     && latency_missed[lane][phase] != latency_made[lane][phase] - 1) begin
          fail($sformatf("latency: lane %0d phase %0d is not resolved, a miss %0d and a make %0d core cycles ahead",
                         lane, phase, latency_missed[lane][phase], latency_made[lane][phase]));
        end
        if (int'($ceil(latency_measured[lane][phase])) > lane_latency)
          lane_latency = int'($ceil(latency_measured[lane][phase]));
      end
      $display("lane %0d queue latency %0d core cycles", lane, lane_latency);
      if (lane_latency > latency_worst)
        latency_worst = lane_latency;
    end
    $display("FIGURE queue_latency_cycles %0d", latency_worst);
    if (latency_worst > 12)
      fail($sformatf("queue latency %0d core cycles, over 12", latency_worst));
    latency_clear();
  endtask

  initial begin
    longint bc_zero;
    int trial;
    int lane;
    logic [11:0] position;
    bit made;
    real measured;
    real close;
    longint write_edge;
    int values [$];
    int steps, low, high, middle;
    real best;
    int pass;
    pass = 0;
    forever begin
    wait (pass_number > pass);
    pass = pass_number;
    if (test == "latency") begin
      wait (locked && frames_counted > 2);
      trial = 1;
      for (lane = 0; lane < 10; lane++) begin
        for (int phase = 0; phase < 2; phase++) begin
          // the whole numbers of core cycles that this pass offers in this phase
          values = {};
          for (int whole = 0; whole < LATENCY_WHOLE; whole++)
            if (latency_write(whole, phase, latency_first_close(), close, write_edge, measured))
              values.push_back(whole);
          if (values.size() == 0)
            continue;
          steps = $clog2(values.size()) + 1;
          low = 0;
          high = values.size() - 1;
          best = 99.0;
          for (int step = 0; step < steps; step++) begin
            while (trial < record_count && records[trial][255:248] != REC_TRIAL) trial++;
            if (trial >= record_count || int'(records[trial][247:244]) != lane) begin
              fail("latency: trial records out of step");
              break;
            end
            bc_zero = longint'(records[trial][231:200]);
            position = records[trial][243:232];
            trial++;
            middle = (step < steps - 1) ? (low + high) / 2 : high;
            latency_trial(lane, position, values[middle], phase, bc_zero, made, measured);
            if (made)
              $display("lane %0d phase %0d: a word written %0.2f core cycles before a frame close makes it", lane,
                       phase, measured);
            else
              $display("lane %0d phase %0d: a word written %0.2f core cycles before a frame close misses it", lane,
                       phase, measured);
            if (step < steps - 1) begin
              if (made) begin
                high = middle;
                best = measured;
              end else
                low = middle + 1;
            end else if (!made) begin
              fail($sformatf("latency: lane %0d makes no frame even %0.2f core cycles ahead", lane, measured));
              best = 99.0;
            end else
              best = measured;
          end
          // low rose only past a miss, so the value below it missed
          if (best < 99.0 && values[high] < latency_made[lane][phase]) begin
            latency_made[lane][phase] = values[high];
            latency_measured[lane][phase] = best;
          end else if (best >= 99.0) begin
            latency_measured[lane][phase] = 99.0;
          end
          if (low > 0 && values[low - 1] > latency_missed[lane][phase])
            latency_missed[lane][phase] = values[low - 1];
        end
      end
      if (last_pass_of(pass_number - 1))
        latency_result();
      latency_done = 1'b1;
    end
    end
  end

  // wake-up cost. A trial's lead is counted in core cycles from the first clk_core edge after its trigger's clk_bc
  // edge to the close of its event's frame. A sweep steps the trigger against the frame slot so that its trials
  // meet each of the 64 core cycles of the slot once, so its leads must be its least lead plus 0 to 63, each once,
  // and the least lead with the data clock stopped must be one more than with it running. At 8.3167 ns a step of
  // 107 clk_bc cycles is 321 core cycles, one more than five slots, and one pass holds the sweep. At 6.2375 ns
  // clk_bc is exactly 4 core cycles, so a pass meets every fourth cycle of the slot, and the sweep is pooled over
  // the passes of the case in the run, each with its clk_bc start phase one core cycle later.
  //
  // The clk_bc edges drift 0.1 ps a cycle against clk_core at 8.3167 ns, and a trial whose clk_bc edge meets a
  // clk_core edge is counted from the wrong one. From the nominal phase they stay 1.8 ns apart over the case. At
  // 6.2375 ns they do not drift, and the start phases of the grade's passes keep them 2.9 ns apart.
  localparam int WAKE_TRIALS = 128;
  localparam int WAKE_STEPS = 64;
  localparam int WAKE_POOL = 512;

  int     wake_count = 0;
  longint wake_edge [WAKE_TRIALS];
  bit     wake_running [WAKE_TRIALS];
  int     wake_tag [WAKE_TRIALS];
  int     wake_lead [WAKE_TRIALS];

  // trials of the passes so far that play the case
  int     pool_count = 0;
  int     pool_passes = 0;
  longint pool_edge [WAKE_POOL];
  bit     pool_running [WAKE_POOL];
  int     pool_tag [WAKE_POOL];
  int     pool_lead [WAKE_POOL];
  int     pool_pass [WAKE_POOL];

  // an event's extended tag counts the triggers before it since the chip reset
  function automatic void wake_load();
    int seen;
    wake_count = 0;
    for (int r = 1; r < record_count; r++) begin
      if (records[r][255:248] == REC_WAKE && wake_count < WAKE_TRIALS) begin
        wake_edge[wake_count] = longint'(records[r][247:216]);
        wake_running[wake_count] = records[r][215];
        wake_tag[wake_count] = -1;
        wake_lead[wake_count] = -1;
        seen = 0;
        for (int t = 1; t < record_count; t++)
          if (records[t][255:248] == REC_TRIGGER) begin
            if (longint'(records[t][247:216]) == wake_edge[wake_count])
              wake_tag[wake_count] = seen % 256;
            seen++;
          end else if (records[t][255:248] == REC_TRAIN) begin
            seen += int'(records[t][215:184]);
          end
        if (wake_tag[wake_count] < 0)
          fail($sformatf("wake-up trial at clk_bc edge %0d has no trigger", wake_edge[wake_count]));
        wake_count++;
      end
    end
  endfunction

  function automatic void wake_frame(logic [7:0] tag, real close);
    real edge_after;
    for (int i = 0; i < wake_count; i++)
      if (wake_tag[i] == int'(tag) && wake_lead[i] < 0 && bc_time(wake_edge[i]) < close) begin
        edge_after = origin + CORE_PHASE
                     + $ceil((bc_time(wake_edge[i]) - origin - CORE_PHASE) / core_period) * core_period;
        wake_lead[i] = int'($floor((close - edge_after) / core_period + 0.5));
        if ((close - edge_after) / core_period - wake_lead[i] > 0.05
            || wake_lead[i] - (close - edge_after) / core_period > 0.05)
          fail($sformatf("wake-up trial at clk_bc edge %0d: frame close at %0.3f ns is off the clk_core grid",
                         wake_edge[i], close));
        return;
      end
  endfunction

  function automatic void wake_pool();
    for (int i = 0; i < wake_count; i++) begin
      if (pool_count == WAKE_POOL) begin
        fail($sformatf("more than %0d wake-up trials over the passes of the case", WAKE_POOL));
        return;
      end
      pool_edge[pool_count] = wake_edge[i];
      pool_running[pool_count] = wake_running[i];
      pool_tag[pool_count] = wake_tag[i];
      pool_lead[pool_count] = wake_lead[i];
      pool_pass[pool_count] = pass_number;
      pool_count++;
    end
    pool_passes++;
  endfunction

  function automatic string wake_trial(int i);
    if (pool_passes > 1)
      return $sformatf("clk_bc edge %0d of pass %0d", pool_edge[i], pool_pass[i]);
    return $sformatf("clk_bc edge %0d", pool_edge[i]);
  endfunction

  function automatic int wake_boundary(bit running, string name);
    int least;
    int trials;
    bit seen [WAKE_STEPS];
    least = 1 << 30;
    trials = 0;
    for (int j = 0; j < WAKE_STEPS; j++) seen[j] = 1'b0;
    for (int i = 0; i < pool_count; i++)
      if (pool_running[i] == running) begin
        trials++;
        if (pool_lead[i] < 0)
          fail($sformatf("wake-up trial at %s (clock %s): event 0x%02h never left", wake_trial(i), name,
                         pool_tag[i]));
        else if (pool_lead[i] < least)
          least = pool_lead[i];
      end
    for (int i = 0; i < pool_count; i++)
      if (pool_running[i] == running && pool_lead[i] >= 0) begin
        if (pool_lead[i] - least >= WAKE_STEPS || seen[pool_lead[i] - least])
          fail($sformatf("wake-up trial at %s (clock %s): lead %0d core cycles, least %0d", wake_trial(i), name,
                         pool_lead[i], least));
        else
          seen[pool_lead[i] - least] = 1'b1;
      end
    if (trials != WAKE_STEPS)
      fail($sformatf("wake-up sweep with the clock %s has %0d trials, not %0d", name, trials, WAKE_STEPS));
    $display("wake-up, clock %s: %0d trials, an event makes the next frame close from a lead of %0d core cycles",
             name, trials, least);
    return least;
  endfunction

  task automatic wake_check();
    int stopped;
    int running;
    stopped = wake_boundary(1'b0, "stopped");
    running = wake_boundary(1'b1, "running");
    $display("wake-up cost in core cycles: %0d", stopped - running);
    if (stopped - running != 1)
      fail($sformatf("wake-up cost in core cycles is %0d (least lead %0d stopped, %0d running), expected 1",
                     stopped - running, stopped, running));
    pool_count = 0;
    pool_passes = 0;
  endtask

  // end of a pass
  task automatic close_pass();
    int r;
    if (in_event && !window_reset)
      fail($sformatf("event 0x%02h unfinished at the end (%0d frames)", event_tag, event_frame_count));
    forever begin
      r = next_expected();
      if (r < 0) break;
      if (!records[r][239])
        fail($sformatf("event 0x%02h expected but never seen", records[r][247:240]));
      else
        skipped++;
      expect_pointer++;
    end
    if (frames_counted < 2)
      fail("uplink never locked");
    if (wake_count > 0) begin
      wake_pool();
      if (last_pass_of(pass_number - 1))
        wake_check();
    end
    $display("frames %0d (idle %0d, event %0d), held slots %0d, events %0d, optional events absent %0d",
             frames_counted, idle_frames, event_frames, held_slots, stat_values[0], skipped);
    if (test == "workload" && frames_counted > 1 && pass_tests.size() == 1) begin
      $display("FIGURE frame_cycles %0.3f",
               (last_frame_time - first_frame_time) / (frames_counted - 1) / core_period);
      $display("FIGURE workload_from_ns %0d", first_trigger_time);
      $display("FIGURE workload_to_ns %0d", last_event_time);
    end
  endtask

  task automatic clear_state();
    reset_release = 0.0;
    reset_acted = 1'b0;
    first_trigger_time = 0;
    scan_session = 1'b0;
    variant = 0;
    cs_rise_time = origin;
    window_reset = 1'b0;
    window_uplink = 1'b0;
    window_low = 1'b0;
    window_training = 1'b0;
    training_bits = 0;
    locked = 1'b0;
    bit_position = 0;
    held_slots = 0;
    first_lock = 1'b1;
    high_history = '0;
    high_early = 1'b0;
    first_frame_time = 0.0;
    last_frame_time = 0.0;
    frames_counted = 0;
    idle_frames = 0;
    event_frames = 0;
    grid_close = 0.0;
    in_event = 1'b0;
    last_event_close = 0.0;
    last_event_time = 0;
    expect_pointer = 1;
    skipped = 0;
    latency_done = 1'b0;
    wake_load();
    for (int i = 0; i < 10; i++) last_packet[i] = 0;
    for (int k = 0; k < 5; k++) stat_values[k] = 0;
    for (int k = 0; k < 16; k++) read_sums[k] = 0;
    for (int j = 0; j < 8; j++) lane_shift[j] = '0;
  endtask

  // sequence of passes: +test=NAME[,NAME...], with +rx_ppm, +rx_phase_ns and +bc_phase_ns giving one value for
  // all passes or one for each
  initial begin
    string text;
    string parts [$];
    text = "workload";
    void'($value$plusargs("test=%s", text));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", cases_dir));
    split_list(text, parts);
    foreach (parts[p]) pass_tests.push_back(parts[p]);
    pass_values("rx_ppm", 0.0, pass_ppm);
    pass_values("rx_phase_ns", RX_NOMINAL_PHASE, pass_rx_phase);
    pass_values("bc_phase_ns", BC_NOMINAL_PHASE, pass_bc_phase);
    for (int p = 0; p < pass_tests.size(); p++) begin
      if (p > 0) begin
        // a chip reset between passes while the clocks move to their new grids
        rst_n = 1'b0;
        origin = $ceil(($realtime + PASS_GAP) / 1000.0) * 1000.0;
      end
      test = pass_tests[p];
      rx_ppm = pass_ppm[p];
      rx_period = RX_NOMINAL / (1.0 + rx_ppm * 1.0e-6);
      rx_phase = pass_rx_phase[p];
      bc_phase = pass_bc_phase[p];
      if (rx_phase < 0.5 || rx_phase > rx_period - 0.5 || bc_phase < 0.5 || bc_phase > BC_PERIOD - 0.5)
        abort($sformatf("clock phases %0.2f and %0.2f ns are not inside their periods", rx_phase, bc_phase));
      load_case();
      clear_state();
      pass_number = p + 1;
      if (test == "latency")
        wait (latency_done);
      else
        wait_until(origin + end_time);
      close_pass();
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    int pass;
    pass = 0;
    forever begin
      wait (pass_number > pass);
      pass = pass_number;
      wait_until(origin + end_time + 50000.0);
      if (pass_number == pass) begin
        $display("BENCH FAIL watchdog at %0t", $time);
        $finish;
      end
    end
  end

endmodule
