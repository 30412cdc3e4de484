module uplink_serializer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         frame_clock,
  input  logic         frame_reset_n,
  input  logic         frame_load,
  input  logic         frame_hold,
  input  logic         frame_idle,
  input  logic [255:0] frame_data,
  output logic [7:0]   up_data
);

  // idle frame checksum
  // crc-16 with polynomial 0x1021 and preset 0xffff over bits 255 to 16, most significant first
  function automatic logic [15:0] frame_crc(input logic [239:0] content);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 239; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ content[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  localparam logic [239:0] IDLE_CONTENT = {16'h000F, 224'd0};
  localparam logic [255:0] IDLE_FRAME = {IDLE_CONTENT, frame_crc(IDLE_CONTENT)};

  logic [255:0] frame_word;
  logic [255:0] frame;
  logic         held;
  logic [4:0]   bit_index;

  assign frame_word = frame_hold ? 256'd0 : frame_idle ? IDLE_FRAME : frame_data;

  // frame register, written once a slot on the core edge that is also the slot's first bit edge
  always_ff @(posedge frame_clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      frame <= 256'd0;
    end else begin
      frame <= frame_word;
    end
  end

  // held slot, written with the frame register so that it changes only at a slot boundary
  always_ff @(posedge frame_clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      held <= 1'b0;
    end else begin
      held <= frame_hold;
    end
  end

  // bit index, cleared at every frame write, so it stays in step with the slot after reset and
  // after the uplink hold
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bit_index <= 5'd0;
    end else if (frame_load) begin
      bit_index <= 5'd1;
    end else begin
      bit_index <= bit_index + 5'd1;
    end
  end

  // one output register per uplink lane, most significant bit first; the first bit of a slot
  // comes straight from the frame being written
  // in a held slot the frame is all low and the odd bits of the slot are set over it, so that every lane
  // sends 0x55555555; the bit index is 0 on a load edge, so the first bit of a slot is never set
  for (genvar j = 0; j < 8; j++) begin : gen_lane
    logic [31:0] lane_word;
    logic        frame_bit;

    assign lane_word = frame[32*j+:32];
    assign frame_bit = frame_load ? frame_word[32*j+31] : lane_word[5'd31 - bit_index];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        up_data[j] <= 1'b0;
      end else begin
        up_data[j] <= frame_bit | (held & bit_index[0]);
      end
    end
  end

endmodule
