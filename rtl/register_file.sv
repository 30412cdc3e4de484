module register_file #(
  parameter int EVENTS = 16
) (
  input  logic         ao_clock,
  input  logic         regs_clock,
  input  logic         data_clock,
  input  logic         reset_n,

  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [6:0]   request_address,
  input  logic [15:0]  request_data,
  output logic         acknowledge_toggle,
  output logic [15:0]  read_data,
  output logic         regs_enable,
  output logic         increment_pending,

  output logic [9:0]   lane_reset,
  output logic         command_reset,
  output logic         uplink_reset,
  output logic [15:0]  timeout_cycles,
  output logic [8:0]   trunc_high,
  output logic [8:0]   trunc_low,
  output logic [3:0]   bc_offset,
  output logic [159:0] chip_offset,

  input  logic [3:0]   count_mismatch,
  input  logic [3:0]   count_missing,
  input  logic [3:0]   count_late,
  input  logic [4:0]   count_parity,
  input  logic [3:0]   count_dropped,
  input  logic         count_overflow,
  input  logic         count_truncated,
  input  logic         truncation_active,
  input  logic [4:0]   events_in_table,
  input  logic [7:0]   trigger_count,
  input  logic [89:0]  fill
);

  localparam logic [15:0] CHIP_ID = 16'h4B45;
  localparam int COUNTERS = 7;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_LANE_RESET = 7'h02;
  localparam logic [6:0] ADDRESS_TIMEOUT = 7'h03;
  localparam logic [6:0] ADDRESS_TRUNC_HIGH = 7'h04;
  localparam logic [6:0] ADDRESS_TRUNC_LOW = 7'h05;
  localparam logic [6:0] ADDRESS_BC_OFFSET = 7'h06;
  localparam logic [6:0] ADDRESS_EVENTS = 7'h07;
  localparam logic [6:0] ADDRESS_STATUS = 7'h20;
  localparam logic [6:0] ADDRESS_TRIGGER_COUNT = 7'h21;
  localparam logic [6:0] ADDRESS_FIRST_COUNTER = 7'h22;
  localparam logic [2:0] PAGE_OFFSET = 3'h1;
  localparam logic [2:0] PAGE_COUNTER = 3'h2;
  localparam logic [2:0] PAGE_FILL = 3'h3;

  logic              request_synced;
  logic              request_seen;
  logic              request_new;
  logic              regs_active;
  logic              held_write;
  logic [6:0]        held_address;
  logic [15:0]       held_data;
  logic              config_write;
  logic              counter_read;
  logic              clear_on_read;
  logic [15:0]       read_value;
  logic [3:0]        low_address;
  logic              offset_select;
  logic              counter_select;
  logic              fill_select;
  logic [2:0]        counter_index;

  logic [9:0][15:0]  chip_offset_register;
  logic [9:0][8:0]   fill_register;
  logic [11:0]       counter_step [COUNTERS];
  logic [15:0]       counter_value [COUNTERS];

  logic [3:0]        mismatch_step;
  logic [3:0]        missing_step;
  logic [3:0]        late_step;
  logic [4:0]        parity_step;
  logic [3:0]        dropped_step;
  logic              overflow_step;
  logic              truncated_step;

  // request handshake
  // The request is seen on the always-on clock. The core_regs gate then passes the edge that
  // holds the request and the edge that performs the access, and the data clock runs for the
  // second, where a counter may be cleared. regs_active resets to 1, so the configuration
  // registers are clocked during reset and a two-state simulation also starts from their reset
  // values
  synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clock(ao_clock),
    .reset_n(reset_n),
    .data_in(request_toggle),
    .data_out(request_synced)
  );

  assign request_new = request_synced ^ request_seen;
  assign regs_enable = request_new | regs_active;

  always_ff @(posedge ao_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      regs_active <= 1'b1;
    end else begin
      request_seen <= request_synced;
      regs_active <= request_new;
    end
  end

  always_ff @(posedge regs_clock or negedge reset_n) begin
    if (!reset_n) begin
      held_write <= 1'b0;
      held_address <= 7'd0;
      held_data <= 16'd0;
    end else if (request_new) begin
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  always_ff @(posedge regs_clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge_toggle <= 1'b0;
      read_data <= 16'd0;
    end else if (regs_active) begin
      acknowledge_toggle <= request_seen;
      if (!held_write) begin
        read_data <= read_value;
      end
    end
  end

  // configuration
  // counter_read marks the access edge of a counter read while CONTROL.CLEAR_ON_READ is set: the counter
  // is read on that edge and restarts on it with that cycle's step
  assign config_write = regs_active & held_write;
  assign counter_read = regs_active & ~held_write & clear_on_read;
  assign low_address = held_address[3:0];
  assign offset_select = (held_address[6:4] == PAGE_OFFSET) & (low_address < 4'd10);

  always_ff @(posedge regs_clock or negedge reset_n) begin
    if (!reset_n) begin
      command_reset <= 1'b0;
      uplink_reset <= 1'b0;
      clear_on_read <= 1'b0;
      lane_reset <= 10'd0;
      timeout_cycles <= 16'h0800;
      trunc_high <= 9'h0C0;
      trunc_low <= 9'h080;
      bc_offset <= 4'd0;
    end else if (config_write) begin
      case (held_address)
        ADDRESS_CONTROL: begin
          command_reset <= held_data[0];
          uplink_reset <= held_data[1];
          clear_on_read <= held_data[2];
        end
        ADDRESS_LANE_RESET: lane_reset <= held_data[9:0];
        ADDRESS_TIMEOUT: timeout_cycles <= held_data;
        ADDRESS_TRUNC_HIGH: trunc_high <= held_data[8:0];
        ADDRESS_TRUNC_LOW: trunc_low <= held_data[8:0];
        ADDRESS_BC_OFFSET: bc_offset <= held_data[3:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge regs_clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_offset_register <= '0;
    end else if (config_write && offset_select) begin
      chip_offset_register[low_address] <= held_data;
    end
  end

  assign chip_offset = chip_offset_register;

  // status counters
  // the counts are registered first, so the saturating adder starts from a flop
  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      mismatch_step <= 4'd0;
      missing_step <= 4'd0;
      late_step <= 4'd0;
      parity_step <= 5'd0;
      dropped_step <= 4'd0;
      overflow_step <= 1'b0;
      truncated_step <= 1'b0;
    end else begin
      mismatch_step <= count_mismatch;
      missing_step <= count_missing;
      late_step <= count_late;
      parity_step <= count_parity;
      dropped_step <= count_dropped;
      overflow_step <= count_overflow;
      truncated_step <= count_truncated;
    end
  end

  assign counter_step[0] = {11'd0, overflow_step};
  assign counter_step[1] = {8'd0, mismatch_step};
  assign counter_step[2] = {8'd0, missing_step};
  assign counter_step[3] = {8'd0, late_step};
  assign counter_step[4] = {7'd0, parity_step};
  assign counter_step[5] = {8'd0, dropped_step};
  assign counter_step[6] = {11'd0, truncated_step};

  assign increment_pending = (mismatch_step != 4'd0) | (missing_step != 4'd0) | (late_step != 4'd0)
                             | (parity_step != 5'd0) | (dropped_step != 4'd0) | overflow_step | truncated_step;

  for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
    logic        clear;
    logic        restart;
    logic [16:0] sum;

    assign clear = config_write & (held_address == ADDRESS_FIRST_COUNTER + 7'(k));
    assign restart = counter_read & (held_address == ADDRESS_FIRST_COUNTER + 7'(k));
    assign sum = {1'b0, counter_value[k]} + {5'd0, counter_step[k]};

    always_ff @(posedge data_clock or negedge reset_n) begin
      if (!reset_n) begin
        counter_value[k] <= 16'd0;
      end else if (clear) begin
        counter_value[k] <= 16'd0;
      end else if (restart) begin
        counter_value[k] <= {4'd0, counter_step[k]};
      end else if (counter_step[k] != 12'd0) begin
        counter_value[k] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // read multiplexer
  assign fill_register = fill;
  assign counter_index = 3'(low_address - 4'd2);
  assign counter_select = (held_address[6:4] == PAGE_COUNTER) & (low_address >= 4'd2) & (low_address < 4'd2 + 4'(COUNTERS));
  assign fill_select = (held_address[6:4] == PAGE_FILL) & (low_address < 4'd10);

  always_comb begin
    read_value = 16'd0;
    case (held_address)
      ADDRESS_ID: read_value = CHIP_ID;
      ADDRESS_CONTROL: read_value = {13'd0, clear_on_read, uplink_reset, command_reset};
      ADDRESS_LANE_RESET: read_value = {6'd0, lane_reset};
      ADDRESS_TIMEOUT: read_value = timeout_cycles;
      ADDRESS_TRUNC_HIGH: read_value = {7'd0, trunc_high};
      ADDRESS_TRUNC_LOW: read_value = {7'd0, trunc_low};
      ADDRESS_BC_OFFSET: read_value = {12'd0, bc_offset};
      ADDRESS_EVENTS: read_value = 16'(EVENTS);
      ADDRESS_STATUS: read_value = {3'd0, events_in_table, 7'd0, truncation_active};
      ADDRESS_TRIGGER_COUNT: read_value = {8'd0, trigger_count};
      default: begin
        if (offset_select) begin
          read_value = chip_offset_register[low_address];
        end else if (counter_select) begin
          read_value = counter_value[counter_index];
        end else if (fill_select) begin
          read_value = {7'd0, fill_register[low_address]};
        end
      end
    endcase
  end

endmodule
