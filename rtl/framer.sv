module framer (
  input  logic         ao_clock,
  input  logic         data_clock,
  input  logic         reset_n,

  input  logic         in_valid,
  input  logic [18:0]  in_data,
  output logic         in_take,

  input  logic [15:0]  event_tags,
  input  logic [1:0]   event_truncated,
  input  logic         uplink_hold,
  output logic         retire,
  output logic         frame_pending,

  output logic         frame_load,
  output logic         frame_write,
  output logic         frame_hold,
  output logic         frame_idle,
  output logic [255:0] frame_data
);

  logic [5:0]   slot;
  logic         handover;

  logic [15:0]  cluster [14];
  logic [3:0]   cluster_count;
  logic         marker_held;
  logic         held_mismatch;
  logic         held_missing;
  logic         offset;

  logic [15:0]  frame_header;
  logic [223:0] frame_slots;
  logic         frame_last;
  logic [15:0]  crc;
  logic [3:0]   crc_step;
  logic         crc_busy;

  logic         complete;
  logic         closing;
  logic         take_cluster;
  logic         take_marker;
  logic [3:0]   base_count;
  logic [7:0]   frame_tag;
  logic         frame_truncated;
  logic [15:0]  crc_chunk;
  logic [15:0]  chunk;
  logic         chunk_valid;

  // frame slots, on the always-on clock
  // the slot counter wraps at the close edge; the serializer loads on the up_clk edge
  // 32 core cycles later, which frame_load brackets by one core cycle on each side.
  // The uplink hold is taken at the hand-off only, so a frame handed over is always sent
  // whole, and a held slot is sent all low while a pending frame waits for the release
  always_ff @(posedge ao_clock or negedge reset_n) begin
    if (!reset_n) begin
      slot <= 6'd0;
      frame_load <= 1'b0;
      frame_write <= 1'b0;
      frame_hold <= 1'b0;
      frame_idle <= 1'b1;
      handover <= 1'b0;
      retire <= 1'b0;
    end else begin
      slot <= slot + 6'd1;
      frame_load <= (slot == 6'd30) | (slot == 6'd31);
      frame_write <= slot == 6'd30;
      if (slot == 6'd30) begin
        frame_hold <= uplink_hold;
        frame_idle <= ~frame_pending;
        handover <= frame_pending & ~uplink_hold;
        retire <= frame_pending & frame_last & ~uplink_hold;
      end else begin
        handover <= 1'b0;
        retire <= 1'b0;
      end
    end
  end

  // frame assembly
  assign complete = marker_held | (cluster_count == 4'd14);
  assign closing = (slot == 6'd0) & complete & ~frame_pending & ~uplink_hold;
  assign in_take = in_valid & ~marker_held & (in_data[18] | (cluster_count != 4'd14));
  assign take_cluster = in_take & ~in_data[18];
  assign take_marker = in_take & in_data[18];
  assign base_count = closing ? 4'd0 : cluster_count;
  assign frame_tag = offset ? event_tags[15:8] : event_tags[7:0];
  assign frame_truncated = offset ? event_truncated[1] : event_truncated[0];

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      cluster_count <= 4'd0;
      marker_held <= 1'b0;
      held_mismatch <= 1'b0;
      held_missing <= 1'b0;
      offset <= 1'b0;
    end else begin
      cluster_count <= base_count + {3'd0, take_cluster};
      if (take_marker) begin
        marker_held <= 1'b1;
        held_mismatch <= in_data[17];
        held_missing <= in_data[16];
      end else if (closing) begin
        marker_held <= 1'b0;
      end
      if (closing && marker_held) begin
        offset <= 1'b1;
      end else if (retire) begin
        offset <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 14; s++) begin : g_cluster
    always_ff @(posedge data_clock or negedge reset_n) begin
      if (!reset_n) begin
        cluster[s] <= 16'd0;
      end else if (take_cluster && base_count == 4'(s)) begin
        cluster[s] <= in_data[15:0];
      end
    end
  end

  // closed frame and its crc
  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_header <= 16'd0;
      frame_pending <= 1'b0;
      frame_last <= 1'b0;
    end else if (closing) begin
      frame_header <= {frame_tag, ~marker_held, frame_truncated, marker_held & held_mismatch, marker_held & held_missing, cluster_count};
      frame_pending <= 1'b1;
      frame_last <= marker_held;
    end else if (handover) begin
      frame_pending <= 1'b0;
    end
  end

  for (genvar s = 0; s < 14; s++) begin : g_slot
    always_ff @(posedge data_clock or negedge reset_n) begin
      if (!reset_n) begin
        frame_slots[223-16*s -: 16] <= 16'd0;
      end else if (closing) begin
        frame_slots[223-16*s -: 16] <= (cluster_count > 4'(s)) ? cluster[s] : 16'd0;
      end
    end
  end

  // sixteen frame bits per cycle, header first, each chunk registered before the update
  always_comb begin
    crc_chunk = frame_header;
    for (int c = 1; c < 15; c++) begin
      if (crc_step == 4'(c)) begin
        crc_chunk = frame_slots[239-16*c -: 16];
      end
    end
  end

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      crc <= 16'd0;
      crc_step <= 4'd0;
      crc_busy <= 1'b0;
      chunk <= 16'd0;
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= crc_busy & ~closing;
      if (crc_busy) begin
        chunk <= crc_chunk;
      end
      if (closing) begin
        crc <= 16'hFFFF;
        crc_step <= 4'd0;
        crc_busy <= 1'b1;
      end else begin
        if (chunk_valid) begin
          crc <= crc_update(crc, chunk);
        end
        if (crc_busy) begin
          crc_step <= crc_step + 4'd1;
          crc_busy <= crc_step != 4'd14;
        end
      end
    end
  end

  assign frame_data = {frame_header, frame_slots, crc};

  function automatic logic [15:0] crc_update(input logic [15:0] value, input logic [15:0] bits);
    logic [15:0] result;
    logic        feedback;
    result = value;
    for (int b = 15; b >= 0; b--) begin
      feedback = result[15] ^ bits[b];
      result = {result[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return result;
  endfunction

endmodule
