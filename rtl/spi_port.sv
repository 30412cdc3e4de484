module spi_port (
  input  logic        sck_clock,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [15:0] read_data
);

  logic        transfer_reset_n;
  logic [5:0]  bit_count;
  logic [14:0] receive_shift;
  logic [15:0] transmit_shift;
  logic        read_pending;
  logic        acknowledge_synced;
  logic        read_done;
  logic        header_edge;
  logic        last_edge;
  logic        data_phase;

  // cs_n high ends the transfer at once, whatever sck does. In test mode only reset_n resets
  // the transfer, so that scan controls these registers
  assign transfer_reset_n = reset_n & (test_mode | ~cs_n);

  assign header_edge = bit_count == 6'd7;
  assign last_edge = bit_count == 6'd31;
  assign data_phase = bit_count[5:4] == 2'b01;
  assign read_done = acknowledge_synced == request_toggle;

  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clock(sck_clock),
    .reset_n(reset_n),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_synced)
  );

  // bit counter and receive shift
  always_ff @(posedge sck_clock or negedge transfer_reset_n) begin
    if (!transfer_reset_n) begin
      bit_count <= 6'd0;
      receive_shift <= 15'd0;
    end else if (bit_count != 6'd32) begin
      bit_count <= bit_count + 6'd1;
      receive_shift <= {receive_shift[13:0], mosi};
    end
  end

  // requests to the core
  // a read is requested after the address, a write after the last data bit
  always_ff @(posedge sck_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 7'd0;
      request_data <= 16'd0;
    end else if (header_edge) begin
      request_write <= receive_shift[6];
      request_address <= {receive_shift[5:0], mosi};
      if (!receive_shift[6]) begin
        request_toggle <= ~request_toggle;
      end
    end else if (last_edge && request_write) begin
      request_data <= {receive_shift[14:0], mosi};
      request_toggle <= ~request_toggle;
    end
  end

  // read data
  always_ff @(posedge sck_clock or negedge transfer_reset_n) begin
    if (!transfer_reset_n) begin
      read_pending <= 1'b0;
      transmit_shift <= 16'd0;
    end else if (header_edge) begin
      read_pending <= ~receive_shift[6];
    end else if (data_phase) begin
      transmit_shift <= {transmit_shift[14:0], 1'b0};
    end else if (read_pending && read_done) begin
      read_pending <= 1'b0;
      transmit_shift <= read_data;
    end
  end

  // miso launch on the falling edge
  always_ff @(negedge sck_clock or negedge transfer_reset_n) begin
    if (!transfer_reset_n) begin
      miso <= 1'b0;
    end else begin
      miso <= data_phase & transmit_shift[15];
    end
  end

endmodule
