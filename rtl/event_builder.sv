module event_builder #(
  parameter int EVENTS = 16
) (
  input  logic [9:0]   lane_clock,
  input  logic [9:0]   lane_reset_n,
  input  logic [9:0]   lane_write_enable,
  input  logic [319:0] lane_write_data,
  output logic [89:0]  lane_free_words,

  input  logic         ao_clock,
  input  logic         data_clock,
  input  logic         reset_n,
  input  logic [9:0]   lane_reset,
  input  logic         wake_request,

  input  logic         trigger_valid,
  input  logic [3:0]   trigger_bc,
  output logic         trigger_ready,

  input  logic [15:0]  timeout_cycles,
  input  logic [8:0]   trunc_high,
  input  logic [8:0]   trunc_low,
  input  logic [3:0]   bc_offset,
  input  logic         uplink_hold,

  output logic [3:0]   count_mismatch,
  output logic [3:0]   count_missing,
  output logic [3:0]   count_late,
  output logic [4:0]   count_parity,
  output logic [3:0]   count_dropped,
  output logic         count_overflow,
  output logic         count_truncated,
  output logic         truncation_active,
  output logic [4:0]   events_in_table,
  output logic [7:0]   trigger_count,
  output logic [89:0]  fill,

  output logic         data_active,
  output logic         frame_load,
  output logic         frame_write,
  output logic         frame_hold,
  output logic         frame_idle,
  output logic [255:0] frame_data
);

  localparam int RUN_BITS = 17;

  logic [9:0]         queue_not_empty;
  logic [9:0]         queue_read;
  logic [9:0]         queue_pending;
  logic [9:0]         lane_request;
  logic [319:0]       queue_data;

  logic [4*EVENTS-1:0] event_bc;
  logic [EVENTS-1:0]  event_truncated;
  logic [15:0]        head_tags;
  logic [4:0]         expired_count;
  logic               event_open;
  logic               overflow_valid;
  logic [RUN_BITS*EVENTS-1:0] overflow_runs;
  logic               retire;
  logic               table_trigger;
  logic               frame_pending;
  logic               increment_pending;
  logic [2:0]         data_linger;

  logic [9:0]         reader_valid;
  logic [189:0]       reader_data;
  logic [9:0]         reader_busy;
  logic [9:0]         reader_waiting;
  logic [9:0]         reader_mismatch;
  logic [9:0]         reader_missing;
  logic [9:0]         reader_late;
  logic [19:0]        reader_parity;
  logic [9:0]         reader_dropped;

  // merge tree: leaves 0 to 4 over lane pairs, nodes 5 (leaves 0, 1), 6 (leaves 2, 3),
  // 7 (nodes 5, 6) and the root 8 (node 7, leaf 4)
  logic [8:0]         node_valid;
  logic [170:0]       node_data;
  logic [17:0]        node_ready;
  logic [53:0]        node_count;
  logic [8:0]         node_out_ready;
  logic [8:0]         node_out_taken;
  logic [17:0]        node_in_valid;
  logic [341:0]       node_in_data;
  logic               framer_take;

  logic               data_request;

  assign data_request = wake_request | (events_in_table != 5'd0) | (lane_request != 10'd0) | increment_pending
                        | frame_pending;

  // lanes
  for (genvar i = 0; i < 10; i++) begin : g_lane
    lane_queue u_queue (
      .write_clock(lane_clock[i]),
      .write_reset_n(lane_reset_n[i]),
      .write_enable(lane_write_enable[i]),
      .write_data(lane_write_data[32*i +: 32]),
      .free_words(lane_free_words[9*i +: 9]),
      .data_clock(data_clock),
      .reset_n(reset_n),
      .lane_reset(lane_reset[i]),
      .read_enable(queue_read[i]),
      .not_empty(queue_not_empty[i]),
      .read_data(queue_data[32*i +: 32]),
      .fill(fill[9*i +: 9])
    );

    fragment_reader #(
      .EVENTS(EVENTS),
      .RUN_BITS(RUN_BITS)
    ) u_reader (
      .clock(data_clock),
      .reset_n(reset_n),
      .lane_reset(lane_reset[i]),
      .queue_not_empty(queue_not_empty[i]),
      .queue_data(queue_data[32*i +: 32]),
      .queue_read(queue_read[i]),
      .event_count(events_in_table),
      .event_bc(event_bc),
      .event_truncated(event_truncated),
      .expired_count(expired_count),
      .event_open(event_open),
      .retire(retire),
      .overflow_valid(overflow_valid),
      .overflow_runs(overflow_runs),
      .parent_count(node_count[3*i +: 3]),
      .out_valid(reader_valid[i]),
      .out_data(reader_data[19*i +: 19]),
      .busy(reader_busy[i]),
      .waiting(reader_waiting[i]),
      .count_mismatch(reader_mismatch[i]),
      .count_missing(reader_missing[i]),
      .count_late(reader_late[i]),
      .count_parity(reader_parity[2*i +: 2]),
      .count_dropped(reader_dropped[i])
    );
  end

  // tree wiring
  assign node_in_valid[9:0] = reader_valid;
  assign node_in_data[189:0] = reader_data;
  assign node_in_valid[11:10] = node_valid[1:0];
  assign node_in_data[227:190] = node_data[37:0];
  assign node_in_valid[13:12] = node_valid[3:2];
  assign node_in_data[265:228] = node_data[75:38];
  assign node_in_valid[15:14] = node_valid[6:5];
  assign node_in_data[303:266] = node_data[132:95];
  assign node_in_valid[17:16] = {node_valid[4], node_valid[7]};
  assign node_in_data[341:304] = {node_data[94:76], node_data[151:133]};

  assign node_out_ready[1:0] = node_ready[11:10];
  assign node_out_ready[3:2] = node_ready[13:12];
  assign node_out_ready[4] = node_ready[17];
  assign node_out_ready[6:5] = node_ready[15:14];
  assign node_out_ready[7] = node_ready[16];
  assign node_out_ready[8] = ~node_valid[8] | framer_take;
  assign node_out_taken = {framer_take, 8'hFF};

  for (genvar n = 0; n < 9; n++) begin : g_node
    merge_node #(
      .WIDTH(19)
    ) u_node (
      .clock(data_clock),
      .reset_n(reset_n),
      .in_valid(node_in_valid[2*n +: 2]),
      .in_data(node_in_data[38*n +: 38]),
      .in_ready(node_ready[2*n +: 2]),
      .in_count(node_count[6*n +: 6]),
      .out_valid(node_valid[n]),
      .out_data(node_data[19*n +: 19]),
      .out_ready(node_out_ready[n]),
      .out_taken(node_out_taken[n])
    );
  end

  // event table and framer
  event_table #(
    .EVENTS(EVENTS),
    .RUN_BITS(RUN_BITS)
  ) u_table (
    .clock(data_clock),
    .reset_n(reset_n),
    .trigger_valid(table_trigger),
    .trigger_bc(trigger_bc),
    .bc_offset(bc_offset),
    .timeout_cycles(timeout_cycles),
    .trunc_high(trunc_high),
    .trunc_low(trunc_low),
    .fill(fill),
    .retire(retire),
    .event_count(events_in_table),
    .event_bc(event_bc),
    .event_truncated(event_truncated),
    .head_tags(head_tags),
    .expired_count(expired_count),
    .event_open(event_open),
    .overflow_valid(overflow_valid),
    .overflow_runs(overflow_runs),
    .trigger_count(trigger_count),
    .truncation_active(truncation_active),
    .count_overflow(count_overflow),
    .count_truncated(count_truncated)
  );

  framer u_framer (
    .ao_clock(ao_clock),
    .data_clock(data_clock),
    .reset_n(reset_n),
    .in_valid(node_valid[8]),
    .in_data(node_data[170:152]),
    .in_take(framer_take),
    .event_tags(head_tags),
    .event_truncated(event_truncated[1:0]),
    .uplink_hold(uplink_hold),
    .retire(retire),
    .frame_pending(frame_pending),
    .frame_load(frame_load),
    .frame_write(frame_write),
    .frame_hold(frame_hold),
    .frame_idle(frame_idle),
    .frame_data(frame_data)
  );

  // data clock enable
  // A trigger is taken from the command FIFO only on an edge that the data clock passes, so the
  // FIFO read and the table intake share one qualified strobe. Any word in the tree or the framer
  // belongs to an event in the table, and an event leaves the table only with its last frame.
  // A reader waiting for an event holds nothing: the next trigger wakes the clock.
  assign trigger_ready = data_active;
  assign table_trigger = trigger_valid & data_active;
  assign queue_pending = queue_not_empty & ~reader_waiting;

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_request <= 10'd0;
      increment_pending <= 1'b0;
    end else begin
      lane_request <= queue_pending | reader_busy;
      increment_pending <= (reader_mismatch != 10'd0) | (reader_missing != 10'd0) | (reader_late != 10'd0)
                           | (reader_parity != 20'd0) | (reader_dropped != 10'd0)
                           | (count_mismatch != 4'd0) | (count_missing != 4'd0) | (count_late != 4'd0)
                           | (count_parity != 5'd0) | (count_dropped != 4'd0) | count_overflow | count_truncated;
    end
  end

  // held four cycles after the last request falls; reset to running, so the data registers are
  // clocked through reset
  always_ff @(posedge ao_clock or negedge reset_n) begin
    if (!reset_n) begin
      data_linger <= 3'd4;
      data_active <= 1'b1;
    end else begin
      if (data_request) begin
        data_linger <= 3'd4;
      end else if (data_linger != 3'd0) begin
        data_linger <= data_linger - 3'd1;
      end
      data_active <= data_request | (data_linger != 3'd0);
    end
  end

  // status increments, summed over the lanes
  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      count_mismatch <= 4'd0;
      count_missing <= 4'd0;
      count_late <= 4'd0;
      count_parity <= 5'd0;
      count_dropped <= 4'd0;
    end else begin
      count_mismatch <= lane_sum(reader_mismatch);
      count_missing <= lane_sum(reader_missing);
      count_late <= lane_sum(reader_late);
      count_parity <= parity_sum(reader_parity);
      count_dropped <= lane_sum(reader_dropped);
    end
  end

  function automatic logic [3:0] lane_sum(input logic [9:0] pulses);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 10; i++) begin
      total = total + {3'd0, pulses[i]};
    end
    return total;
  endfunction

  function automatic logic [4:0] parity_sum(input logic [19:0] counts);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 10; i++) begin
      total = total + {3'd0, counts[2*i +: 2]};
    end
    return total;
  endfunction

endmodule
