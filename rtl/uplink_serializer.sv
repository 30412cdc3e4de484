module uplink_serializer (
  input  logic         clock,
  input  logic         reset_n,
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

  assign frame_word = frame_idle ? IDLE_FRAME : frame_data;

  // one shift register per uplink lane
  for (genvar j = 0; j < 8; j++) begin : gen_lane
    logic [31:0] lane_shift;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        lane_shift <= 32'd0;
      end else if (frame_load && frame_hold) begin
        lane_shift <= 32'd0;
      end else if (frame_load) begin
        lane_shift <= frame_word[32*j+:32];
      end else begin
        lane_shift <= {lane_shift[30:0], 1'b0};
      end
    end

    assign up_data[j] = lane_shift[31];
  end

endmodule
