module command_fifo (
  input  logic       write_clock,
  input  logic       write_reset_n,
  input  logic       write_valid,
  input  logic [3:0] write_data,
  input  logic       read_clock,
  input  logic       read_reset_n,
  output logic       read_valid,
  output logic [3:0] read_data,
  input  logic       read_ready
);

  logic [3:0] entry [4];
  logic [2:0] write_binary;
  logic [2:0] write_binary_next;
  logic [2:0] write_gray;
  logic [2:0] write_gray_synced;
  logic [2:0] read_binary;
  logic [2:0] read_binary_next;
  logic [2:0] read_gray;

  // write side
  // there is no full check, because a trigger cannot be refused. The reader takes one entry
  // per core cycle, three per write cycle, so four entries cover the pointer crossing and a
  // reader stall of up to seven core cycles
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_valid) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      entry[0] <= 4'd0;
      entry[1] <= 4'd0;
      entry[2] <= 4'd0;
      entry[3] <= 4'd0;
    end else if (write_valid) begin
      entry[write_binary[1:0]] <= write_data;
    end
  end

  // read side
  synchronizer #(
    .WIDTH(3)
  ) u_write_pointer_sync (
    .clock(read_clock),
    .reset_n(read_reset_n),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  assign read_valid = write_gray_synced != read_gray;
  assign read_data = entry[read_binary[1:0]];
  assign read_binary_next = read_binary + 3'd1;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
