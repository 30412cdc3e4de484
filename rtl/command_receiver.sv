module command_receiver (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       deframer_reset,
  input  logic [1:0] cmd,
  output logic       trigger_valid,
  output logic [3:0] trigger_bc
);

  localparam logic [2:0] CODE_BCR = 3'b001;

  logic       command_sample;
  logic       deframer_hold;
  logic [2:0] command_position;
  logic [2:0] command_code;
  logic       command_parity_ok;
  logic       bunch_crossing_reset;

  synchronizer #(
    .WIDTH(1)
  ) u_deframer_reset_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(deframer_reset),
    .data_out(deframer_hold)
  );

  // command bus capture
  // trigger_bc is the number of the cycle whose sample sits in trigger_valid, so it
  // resets to 15 and the first sample after reset gets number 0
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      trigger_valid <= 1'b0;
      command_sample <= 1'b0;
      trigger_bc <= 4'hF;
    end else begin
      trigger_valid <= cmd[0];
      command_sample <= cmd[1];
      trigger_bc <= bunch_crossing_reset ? 4'd0 : trigger_bc + 4'd1;
    end
  end

  // serial command deframer
  assign command_parity_ok = ~^{command_code, command_sample};
  assign bunch_crossing_reset = ~deframer_hold & (command_position == 3'd4) & (command_code == CODE_BCR) & command_parity_ok;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      command_position <= 3'd0;
      command_code <= 3'd0;
    end else if (deframer_hold) begin
      command_position <= 3'd0;
    end else if (command_position == 3'd4) begin
      command_position <= 3'd0;
    end else if (command_position != 3'd0) begin
      command_code <= {command_code[1:0], command_sample};
      command_position <= command_position + 3'd1;
    end else if (command_sample) begin
      command_position <= 3'd1;
    end
  end

endmodule
