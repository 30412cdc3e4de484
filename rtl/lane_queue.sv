module lane_queue (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic [31:0] write_data,
  output logic [8:0]  free_words,

  input  logic        data_clock,
  input  logic        reset_n,
  input  logic        lane_reset,
  input  logic        read_enable,
  output logic        not_empty,
  output logic [31:0] read_data,
  output logic [8:0]  fill
);

  logic [8:0]  write_binary;
  logic [8:0]  write_binary_next;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_synced;
  logic [8:0]  read_seen;

  logic [8:0]  write_gray_synced;
  logic [8:0]  write_seen;
  logic [8:0]  fill_next;

  logic [8:0]  read_binary;
  logic [8:0]  read_binary_next;
  logic [8:0]  read_gray;
  logic [31:0] ram_data;

  // write side, on the lane clock
  assign write_binary_next = write_binary + 9'd1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 9'd0;
      write_gray <= 9'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // the read pointer seen here lags the real one, so the room is never overstated
  synchronizer #(
    .WIDTH(9)
  ) u_read_pointer_sync (
    .clock(write_clock),
    .reset_n(write_reset_n),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  assign read_seen = gray_to_binary(read_gray_synced);
  assign free_words = 9'd256 - (write_binary - read_seen);

  // write pointer crossing and fill, on the data clock
  // the lane's busy level keeps the data clock running until this synchronizer holds the final
  // write pointer, and a Gray pointer sampled across a clock stop is still either old or new
  synchronizer #(
    .WIDTH(9)
  ) u_write_pointer_sync (
    .clock(data_clock),
    .reset_n(reset_n),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  assign write_seen = gray_to_binary(write_gray_synced);
  assign fill_next = write_seen - read_binary;

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      fill <= 9'd0;
    end else if (lane_reset) begin
      fill <= 9'd0;
    end else if (fill_next != fill) begin
      fill <= fill_next;
    end
  end

  // read side, on the data clock
  // both pointers return to zero in a lane reset, the write side through its own reset
  assign not_empty = ~lane_reset & (write_gray_synced != read_gray);
  assign read_binary_next = read_binary + 9'd1;

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_binary <= 9'd0;
      read_gray <= 9'd0;
    end else if (lane_reset) begin
      read_binary <= 9'd0;
      read_gray <= 9'd0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  queue_ram u_ram (
    .write_clock(write_clock),
    .write_enable(write_enable),
    .write_address(write_binary[7:0]),
    .write_data(write_data),
    .read_clock(data_clock),
    .read_enable(read_enable),
    .read_address(read_binary[7:0]),
    .read_data(ram_data)
  );

  // macro output straight into a register, nothing in between
  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= ram_data;
    end
  end

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    for (int b = 0; b < 9; b++) begin
      binary[b] = ^(gray >> b);
    end
    return binary;
  endfunction

endmodule
