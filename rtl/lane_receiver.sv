module lane_receiver (
  input  logic        ao_clock,
  input  logic        lane_clock,
  input  logic        reset_n,
  input  logic        lane_in,
  input  logic [15:0] chip_offset,
  input  logic [8:0]  free_words,
  output logic        lane_active,
  output logic        busy,
  output logic        write_enable,
  output logic [31:0] write_data
);

  localparam logic [1:0] FIELD_HEADER = 2'd0;
  localparam logic [1:0] FIELD_CLUSTER = 2'd1;
  localparam logic [1:0] FIELD_PARITY = 2'd2;

  logic        lane_capture;
  logic        lane_previous;
  logic [3:0]  quiet_count;
  logic        armed;
  logic        start_detect;
  logic        start_pulse;
  logic [2:0]  busy_linger;

  logic        receiving;
  logic [1:0]  field;
  logic [3:0]  bit_count;
  logic [3:0]  clusters_left;
  logic [7:0]  header_shift;
  logic [11:0] cluster_shift;
  logic        cluster_parity;
  logic        header_error;
  logic        store;
  logic        dropped;
  logic [7:0]  lost_count;
  logic [31:0] write_word;
  logic        write_last;

  logic        in_packet;
  logic [3:0]  count;
  logic        room_for_fragment;
  logic        room_for_header;
  logic        header_done;
  logic        cluster_done;
  logic        cluster_last;
  logic        header_write;
  logic        dropped_write;
  logic        cluster_write;
  logic [11:0] position;
  logic [15:0] offset;
  logic [15:0] strip_address;

  // capture and history
  // both reset to 1, so the reset value neither counts as a quiet bit nor forms a rising edge
  always_ff @(posedge ao_clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_capture <= 1'b1;
      lane_previous <= 1'b1;
    end else begin
      lane_capture <= lane_in;
      lane_previous <= lane_capture;
    end
  end

  // quiet period after reset
  always_ff @(posedge ao_clock or negedge reset_n) begin
    if (!reset_n) begin
      quiet_count <= 4'd0;
      armed <= 1'b0;
    end else if (!armed) begin
      if (lane_capture) begin
        quiet_count <= 4'd0;
      end else begin
        quiet_count <= quiet_count + 4'd1;
        armed <= (quiet_count == 4'd15);
      end
    end
  end

  // start detection and gate enable
  // the receiver clock starts one cycle after the start bit is captured, so start_pulse
  // stands in for the start bit and the receiver takes the first tag bit on its first edge
  assign start_detect = armed & lane_capture & ~lane_previous & ~receiving;

  always_ff @(posedge ao_clock or negedge reset_n) begin
    if (!reset_n) begin
      start_pulse <= 1'b0;
      lane_active <= 1'b0;
    end else begin
      start_pulse <= start_detect;
      lane_active <= start_detect | start_pulse | receiving | write_enable;
    end
  end

  // busy level for the core clock enable
  // it rises with the start bit and falls six cycles after the last queue write, by when the core
  // side has synchronized the final write pointer
  always_ff @(posedge ao_clock or negedge reset_n) begin
    if (!reset_n) begin
      busy_linger <= 3'd0;
      busy <= 1'b0;
    end else begin
      if (start_detect || lane_active) begin
        busy_linger <= 3'd5;
      end else if (busy_linger != 3'd0) begin
        busy_linger <= busy_linger - 3'd1;
      end
      busy <= start_detect | lane_active | (busy_linger != 3'd0);
    end
  end

  // header checks
  assign in_packet = start_pulse | receiving;
  assign count = header_shift[3:0];
  assign room_for_fragment = free_words > {5'd0, count};
  assign room_for_header = free_words != 9'd0;
  assign header_done = in_packet & (field == FIELD_HEADER) & (bit_count == 4'd8);
  assign cluster_done = in_packet & (field == FIELD_CLUSTER) & (bit_count == 4'd11);
  assign cluster_last = clusters_left == 4'd1;

  // framing
  always_ff @(posedge lane_clock or negedge reset_n) begin
    if (!reset_n) begin
      receiving <= 1'b0;
      field <= FIELD_HEADER;
      bit_count <= 4'd0;
      clusters_left <= 4'd0;
      header_shift <= 8'd0;
      cluster_shift <= 12'd0;
      cluster_parity <= 1'b0;
      header_error <= 1'b0;
      store <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (in_packet) begin
        receiving <= 1'b1;
        bit_count <= bit_count + 4'd1;
        case (field)
          FIELD_HEADER: begin
            if (bit_count == 4'd8) begin
              header_error <= ^{header_shift, lane_capture};
              store <= room_for_fragment;
              dropped <= room_for_header & ~room_for_fragment;
              clusters_left <= count;
              bit_count <= 4'd0;
              field <= (count == 4'd0) ? FIELD_PARITY : FIELD_CLUSTER;
            end else begin
              header_shift <= {header_shift[6:0], lane_capture};
            end
          end
          FIELD_CLUSTER: begin
            cluster_shift <= {cluster_shift[10:0], lane_capture};
            cluster_parity <= cluster_parity ^ lane_capture;
            if (bit_count == 4'd11) begin
              bit_count <= 4'd0;
              clusters_left <= clusters_left - 4'd1;
              if (clusters_left == 4'd1) begin
                field <= FIELD_PARITY;
              end
            end
          end
          default: begin
            receiving <= 1'b0;
            field <= FIELD_HEADER;
            bit_count <= 4'd0;
            cluster_parity <= 1'b0;
            store <= 1'b0;
            dropped <= 1'b0;
          end
        endcase
      end
    end
  end

  // chip offset copy
  // CHIP_OFFSET changes only while the lane is held in reset, so it is copied without a
  // synchronizer, and the crossing from the core domain ends in a register, not in the adder
  always_ff @(posedge lane_clock or negedge reset_n) begin
    if (!reset_n) begin
      offset <= 16'd0;
    end else begin
      offset <= chip_offset;
    end
  end

  // queue words
  // a word is registered on the edge that takes its last bit and written on the next one, which
  // for the last word is the edge that samples the bit after the cluster parity bit. Its parity
  // result is formed from the parity bit in the capture register as the SRAM takes the word
  assign header_write = header_done & room_for_fragment;
  assign dropped_write = cluster_done & cluster_last & dropped;
  assign cluster_write = cluster_done & store;
  assign position = {cluster_shift[10:0], lane_capture};
  assign strip_address = {4'd0, position} + offset;

  // the word is loaded whether or not it is written, so that the room check, which comes
  // through the read pointer synchronizer, drives only the write enable and the lost count
  always_ff @(posedge lane_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_last <= 1'b0;
      write_word <= 32'd0;
      lost_count <= 8'd0;
    end else begin
      write_enable <= header_write | dropped_write | cluster_write;
      if (header_done) begin
        write_last <= count == 4'd0;
        write_word <= {1'b1, 1'b0, ^{header_shift, lane_capture}, 1'b0, 12'd0, lost_count, header_shift};
      end else if (dropped_write) begin
        write_last <= 1'b1;
        write_word <= {1'b1, 1'b1, header_error, 1'b0, 12'd0, lost_count, header_shift};
      end else if (cluster_done) begin
        write_last <= cluster_last;
        write_word <= {1'b0, cluster_last, 1'b0, 1'b0, position, strip_address};
      end
      if (header_write || dropped_write) begin
        lost_count <= 8'd0;
      end else if (header_done && !room_for_header && lost_count != 8'hFF) begin
        lost_count <= lost_count + 8'd1;
      end
    end
  end

  assign write_data = {write_word[31:29], write_last & (cluster_parity ^ lane_capture), write_word[27:0]};

endmodule
