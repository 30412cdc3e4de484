module fragment_reader #(
  parameter int EVENTS = 16,
  parameter int RUN_BITS = 17
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                lane_reset,

  input  logic                queue_not_empty,
  input  logic [31:0]         queue_data,
  output logic                queue_read,

  input  logic [4:0]          event_count,
  input  logic [4*EVENTS-1:0] event_bc,
  input  logic [EVENTS-1:0]   event_truncated,
  input  logic [4:0]          expired_count,
  input  logic                event_open,
  input  logic                retire,
  input  logic                overflow_valid,
  input  logic [RUN_BITS*EVENTS-1:0] overflow_runs,

  input  logic [2:0]          parent_count,
  output logic                out_valid,
  output logic [18:0]         out_data,

  output logic                busy,
  output logic                waiting,
  output logic                count_mismatch,
  output logic                count_missing,
  output logic                count_late,
  output logic [1:0]          count_parity,
  output logic                count_dropped
);

  typedef enum logic [2:0] {
    STATE_FETCH,
    STATE_HEADER,
    STATE_CHECK,
    STATE_SKIP,
    STATE_FORWARD,
    STATE_FINAL,
    STATE_RESET,
    STATE_LOST
  } state_t;

  state_t            state;
  state_t            state_next;
  logic [4:0]        current;
  logic [4:0]        target;
  logic [3:0]        remaining;
  logic              accepted;
  logic              forward;
  logic              flag_mismatch;
  logic              flag_missing;
  logic              flag_insert;

  logic              issued;
  logic              issued_forward;
  logic              issued_last;
  logic              captured;
  logic              captured_forward;
  logic              captured_last;

  logic              header_dropped;
  logic              header_error;
  logic              header_cluster_error;
  logic [7:0]        header_lost;
  logic              lost_owed;
  logic              lost_step;
  logic              lost_timed;
  logic [4:0]        timed_out;
  logic [3:0]        header_count;
  logic              header_last;
  logic [3:0]        header_remaining;

  logic [EVENTS-1:0] bc_equal;
  logic [EVENTS-1:0] current_select;
  logic [EVENTS-1:0] later_window;
  logic              check_ok;
  logic              checked_valid;
  logic              checked_match;
  logic [EVENTS-1:0] later_match;
  logic [EVENTS-1:0] late_match;

  logic [3:0]        late_bc [EVENTS];
  logic [EVENTS-1:0] late_valid;
  logic [EVENTS-1:0] late_counted;
  logic [EVENTS-1:0] counted_oldest;
  logic              counted_hit;
  logic              counted_clear;

  logic              word_header;
  logic              cluster_error;
  logic [3:0]        word_tag;

  logic [3:0]        current_bc;
  logic              current_truncated;
  logic              current_valid;
  logic              current_expired;
  logic [3:0]        pending_words;
  logic              space;

  logic [EVENTS-1:0] late_oldest;
  logic              late_hit;
  logic              late_take;
  logic [4:0]        later_first;

  logic              marker;
  logic              marker_mismatch;
  logic              marker_missing;
  logic              marker_insert;
  logic              marker_valid;
  logic [1:0]        marker_flags;
  logic              decide;
  logic              decide_late;
  logic              decide_skip;
  logic              accept;
  logic              accept_error;
  logic              accept_insert;
  logic              pipe_out;
  logic              current_back;
  logic              target_back;
  logic [4:0]        reset_count;
  logic              reset_marking;

  logic              list_insert;
  logic              list_counted;
  logic [3:0]        list_bc;
  logic [EVENTS-1:0] list_remove;
  logic [EVENTS-1:0] list_kept;
  logic [EVENTS-1:0] list_shift;

  logic [RUN_BITS-1:0] owed;
  logic                owed_any;
  logic                owed_drop;
  logic [RUN_BITS-1:0] run_next;
  logic                tail_stay;
  logic                tail_move;
  logic                owed_less;
  logic [RUN_BITS-1:0] owed_step;
  logic                owed_carry;
  logic [RUN_BITS:0]   owed_sum;
  logic                out_of_step;

  // queue word fields
  assign word_header = queue_data[31];
  assign cluster_error = queue_data[28];
  assign word_tag = queue_data[7:4];

  // header fields, held while the header is checked; the lost field counts down as the lost packets are taken
  // the capture register holds the header as well, but it sits at the SRAM, so the decision
  // takes these local copies
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      header_dropped <= 1'b0;
      header_error <= 1'b0;
      header_cluster_error <= 1'b0;
      header_lost <= 8'd0;
      header_count <= 4'd0;
    end else if (state == STATE_HEADER) begin
      header_dropped <= queue_data[30];
      header_error <= queue_data[29];
      header_cluster_error <= queue_data[28];
      header_lost <= queue_data[15:8];
      header_count <= queue_data[3:0];
    end else if (lost_step) begin
      header_lost <= header_lost - 8'd1;
    end
  end

  assign header_last = header_dropped | (header_count == 4'd0);
  assign header_remaining = header_dropped ? 4'd0 : header_count;

  // current event
  always_comb begin
    current_bc = 4'd0;
    current_truncated = 1'b0;
    for (int e = 0; e < EVENTS; e++) begin
      if (current == 5'(e)) begin
        current_bc = event_bc[4*e +: 4];
        current_truncated = event_truncated[e];
      end
    end
  end

  assign current_valid = current < event_count;
  assign current_expired = current < expired_count;

  // room in the parent buffer for every word already on its way
  assign pending_words = {1'b0, parent_count} + {3'd0, out_valid} + {3'd0, issued_forward};
  assign space = pending_words < 4'd4;

  // tag search against the table and the late list, registered
  // the result is used only when neither changed at the edge that took it. The tag comes
  // last, from the capture register, so it meets each entry's compare and nothing before it
  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      bc_equal[e] = event_bc[4*e +: 4] == word_tag;
      current_select[e] = current == 5'(e);
      later_window[e] = (5'(e) > current) & (5'(e) < event_count);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_ok <= 1'b0;
      checked_valid <= 1'b0;
      checked_match <= 1'b0;
      later_match <= '0;
      late_match <= '0;
    end else begin
      check_ok <= ~event_open & ~retire & ~overflow_valid;
      checked_valid <= current_valid;
      checked_match <= current_valid & ((bc_equal & current_select) != '0);
      later_match <= bc_equal & later_window;
      for (int x = 0; x < EVENTS; x++) begin
        late_match[x] <= late_valid[x] & (late_bc[x] == word_tag);
      end
    end
  end

  always_comb begin
    later_first = 5'd0;
    for (int e = EVENTS - 1; e >= 0; e--) begin
      if (later_match[e]) begin
        later_first = 5'(e);
      end
    end
  end

  // oldest matching late entry, at the highest index
  always_comb begin
    late_hit = 1'b0;
    for (int x = EVENTS - 1; x >= 0; x--) begin
      late_oldest[x] = late_match[x] & ~late_hit;
      late_hit = late_hit | late_match[x];
    end
  end

  // sequence
  always_comb begin
    state_next = state;
    queue_read = 1'b0;
    marker = 1'b0;
    marker_mismatch = 1'b0;
    marker_missing = 1'b0;
    marker_insert = 1'b0;
    decide = 1'b0;
    decide_late = 1'b0;
    decide_skip = 1'b0;
    accept = 1'b0;
    accept_error = 1'b0;
    accept_insert = 1'b0;
    lost_step = 1'b0;
    lost_timed = 1'b0;

    case (state)
      STATE_FETCH: begin
        if (!issued && !captured) begin
          if (queue_not_empty) begin
            queue_read = 1'b1;
            state_next = STATE_HEADER;
          end else if (current_valid && current_expired && space && !overflow_valid) begin
            marker = 1'b1;
            marker_missing = 1'b1;
            marker_insert = 1'b1;
          end
        end
      end

      STATE_HEADER: begin
        if (captured) begin
          if (word_header && queue_data[15:8] != 8'd0) begin
            state_next = STATE_LOST;
          end else if (word_header) begin
            state_next = STATE_CHECK;
          end else begin
            state_next = STATE_FETCH;
          end
        end
      end

      // The packets lost ahead of a header answered the next triggers in order: the owed answers and the
      // events closed by the timeout or a lane reset since the lane last accepted a fragment first, then
      // the current event, which closes missing, and the answers owed after it. Lost packets that no
      // trigger explains are passed over. An event whose answer was lost has no late fragment to come, so
      // a closed event taken from the count leaves the late list and the current event never enters it.
      // The header is judged once the count is spent, a cycle after the last marker, so that the
      // registered tag search sees the new current event.
      STATE_LOST: begin
        if (header_lost == 8'd0) begin
          state_next = STATE_CHECK;
        end else if (owed_any) begin
          lost_step = ~overflow_valid;
        end else if (timed_out != 5'd0) begin
          lost_step = 1'b1;
          lost_timed = 1'b1;
        end else if (current_valid) begin
          if (space && !overflow_valid) begin
            lost_step = 1'b1;
            marker = 1'b1;
            marker_missing = 1'b1;
          end
        end else begin
          lost_step = 1'b1;
        end
      end

      // a header with a parity error is never matched against the late list or later events,
      // because its tag cannot be trusted. While answers are owed, every header is one of them
      // or a late fragment among them, whatever its tag, so the count goes ahead of the current event.
      STATE_CHECK: begin
        if (check_ok) begin
          if (owed_any || late_take && !checked_match) begin
            if (!overflow_valid) begin
              decide = 1'b1;
              decide_late = 1'b1;
              if (header_remaining != 4'd0) begin
                state_next = STATE_FORWARD;
              end else begin
                state_next = STATE_FETCH;
              end
            end
          end else if (header_error) begin
            if (checked_valid) begin
              decide = 1'b1;
              accept = 1'b1;
              accept_error = 1'b1;
            end
          end else if (checked_match) begin
            decide = 1'b1;
            accept = 1'b1;
          end else if (later_match != '0) begin
            decide = 1'b1;
            decide_skip = 1'b1;
            state_next = STATE_SKIP;
          end else if (checked_valid) begin
            decide = 1'b1;
            accept = 1'b1;
            accept_error = 1'b1;
            accept_insert = 1'b1;
          end
        end
      end

      STATE_SKIP: begin
        if (current == target) begin
          accept = 1'b1;
        end else if (space && !overflow_valid) begin
          marker = 1'b1;
          marker_missing = 1'b1;
          marker_insert = 1'b1;
        end
      end

      // the marker leaves right behind the last word, with that word's parity result
      STATE_FORWARD: begin
        if (remaining != 4'd0) begin
          queue_read = queue_not_empty & (space | ~forward);
        end else if (!issued) begin
          if (!accepted) begin
            state_next = STATE_FETCH;
          end else if (space && !(flag_insert && overflow_valid)) begin
            marker = 1'b1;
            marker_mismatch = flag_mismatch | out_of_step | (captured_last & cluster_error);
            marker_missing = flag_missing;
            marker_insert = flag_insert;
            state_next = STATE_FETCH;
          end else begin
            state_next = STATE_FINAL;
          end
        end
      end

      STATE_FINAL: begin
        if (space && !(flag_insert && overflow_valid)) begin
          marker = 1'b1;
          marker_mismatch = flag_mismatch | out_of_step;
          marker_missing = flag_missing;
          marker_insert = flag_insert;
          state_next = STATE_FETCH;
        end
      end

      // the markers may wait for room after the release, so the events of the reset are counted
      default: begin
        if (!lane_reset && !reset_marking) begin
          state_next = STATE_FETCH;
        end else if (reset_marking && space && !overflow_valid) begin
          marker = 1'b1;
          marker_missing = 1'b1;
          marker_insert = 1'b1;
        end
      end
    endcase

    if (accept) begin
      if (decide) begin
        if (header_remaining != 4'd0) begin
          state_next = STATE_FORWARD;
        end else begin
          state_next = STATE_FINAL;
        end
      end else if (remaining != 4'd0) begin
        state_next = STATE_FORWARD;
      end else begin
        state_next = STATE_FINAL;
      end
    end

    // lane soft reset drops whatever the lane was doing
    if (lane_reset && state != STATE_RESET) begin
      state_next = STATE_RESET;
      queue_read = 1'b0;
      marker = 1'b0;
      marker_insert = 1'b0;
      decide = 1'b0;
      decide_late = 1'b0;
      decide_skip = 1'b0;
      accept = 1'b0;
      lost_step = 1'b0;
      lost_timed = 1'b0;
    end
  end

  assign current_back = retire & (current != 5'd0);
  assign target_back = retire & (target != 5'd0);

  // events open while the lane is in reset, one that opens in this cycle included
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_count <= 5'd0;
    end else if (lane_reset) begin
      reset_count <= event_count + {4'd0, event_open} - {4'd0, retire & (event_count != 5'd0)};
    end else if (retire && reset_count != 5'd0) begin
      reset_count <= reset_count - 5'd1;
    end
  end

  assign reset_marking = current < reset_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_FETCH;
      current <= 5'd0;
      target <= 5'd0;
      remaining <= 4'd0;
      accepted <= 1'b0;
      forward <= 1'b0;
      flag_mismatch <= 1'b0;
      flag_missing <= 1'b0;
      flag_insert <= 1'b0;
    end else begin
      state <= state_next;
      current <= current + {4'd0, marker} - {4'd0, current_back};

      if (decide_skip) begin
        target <= later_first - {4'd0, retire};
      end else begin
        target <= target - {4'd0, target_back};
      end

      if (decide) begin
        remaining <= header_remaining;
      end else if (queue_read && state == STATE_FORWARD) begin
        remaining <= remaining - 4'd1;
      end

      if (decide) begin
        accepted <= ~decide_late;
        flag_missing <= header_dropped;
        flag_insert <= accept_insert;
        flag_mismatch <= accept_error | (header_last & header_cluster_error);
      end else if (captured_last && cluster_error && !lane_reset) begin
        flag_mismatch <= 1'b1;
      end

      if (accept) begin
        forward <= ~current_truncated;
      end else if (decide_late) begin
        forward <= 1'b0;
      end
    end
  end

  // read pipeline: sram read, then the capture register, which is also the output for cluster words
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issued <= 1'b0;
      issued_forward <= 1'b0;
      issued_last <= 1'b0;
      captured <= 1'b0;
      captured_forward <= 1'b0;
      captured_last <= 1'b0;
    end else begin
      issued <= queue_read;
      issued_forward <= queue_read & forward & (state == STATE_FORWARD);
      issued_last <= queue_read & (state == STATE_FORWARD) & (remaining == 4'd1);
      captured <= issued & ~lane_reset;
      captured_forward <= issued_forward & ~lane_reset;
      captured_last <= issued_last & ~lane_reset;
    end
  end

  // output
  // a marker never meets a cluster word, and the merge node builds the markers it sends from the
  // flag bits alone, so the marker word carries whatever the capture register holds below them
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      marker_valid <= 1'b0;
      marker_flags <= 2'b00;
    end else begin
      marker_valid <= marker;
      marker_flags <= marker ? {marker_mismatch, marker_missing} : 2'b00;
    end
  end

  assign pipe_out = captured_forward & ~lane_reset;
  assign out_valid = marker_valid | pipe_out;
  assign out_data = {marker_valid, marker_flags, queue_data[15:0]};

  // status pulses
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_mismatch <= 1'b0;
      count_missing <= 1'b0;
      count_late <= 1'b0;
      count_parity <= 2'd0;
      count_dropped <= 1'b0;
    end else begin
      count_mismatch <= decide & accept_insert;
      count_missing <= marker & marker_missing;
      count_late <= decide_late;
      // each lost packet is counted as it is taken, and a dropped flag as its header is judged
      count_dropped <= lost_step | decide & header_dropped;
      if (decide) begin
        count_parity <= {1'b0, header_error} + {1'b0, header_last & header_cluster_error};
      end else begin
        count_parity <= {1'b0, captured_last & cluster_error & ~lane_reset};
      end
    end
  end

  // late list, newest entry at index 0
  // an insert shifts the entries up to the first free one, so the oldest entry falls out only
  // when the list is full; inserts and removals never share a cycle, and neither do two inserts.
  // An entry is counted while its event is one of those in the count of events closed by the
  // timeout or a lane reset: a lost packet taken from the count removes the oldest counted entry,
  // and an accept, which clears the count, clears every mark a cycle later, when the reader is
  // forwarding and neither a counted insert nor a lost packet can come.
  assign list_insert = marker_insert;
  assign list_counted = state == STATE_FETCH || state == STATE_RESET;
  assign list_bc = current_bc;
  assign list_remove = decide_late & late_take ? late_oldest : lost_timed ? counted_oldest : '0;
  assign list_kept = late_valid & ~list_remove;

  assign list_shift[0] = 1'b1;

  for (genvar x = 1; x < EVENTS; x++) begin : g_shift
    assign list_shift[x] = list_shift[x-1] & late_valid[x-1];
  end

  always_comb begin
    counted_hit = 1'b0;
    for (int x = EVENTS - 1; x >= 0; x--) begin
      counted_oldest[x] = late_valid[x] & late_counted[x] & ~counted_hit;
      counted_hit = counted_hit | late_valid[x] & late_counted[x];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      late_valid <= '0;
      for (int x = 0; x < EVENTS; x++) begin
        late_bc[x] <= 4'd0;
      end
    end else begin
      if (list_insert) begin
        late_bc[0] <= list_bc;
        late_valid[0] <= 1'b1;
        for (int x = 1; x < EVENTS; x++) begin
          if (list_shift[x]) begin
            late_bc[x] <= late_bc[x-1];
            late_valid[x] <= late_valid[x-1];
          end
        end
      end else begin
        late_valid <= list_kept;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counted_clear <= 1'b0;
      late_counted <= '0;
    end else begin
      counted_clear <= accept;
      if (counted_clear) begin
        late_counted <= '0;
      end else if (list_insert) begin
        late_counted[0] <= list_counted;
        for (int x = 1; x < EVENTS; x++) begin
          if (list_shift[x]) begin
            late_counted[x] <= late_counted[x-1];
          end
        end
      end
    end
  end

  // answers owed to overflowed triggers
  // strip chips answer in trigger order, so every header met while answers are owed ahead of the
  // current event is one of them. Moving to the next event adds that event's run, and a reader with
  // no current event counts the overflows as they come. An accept, which only a skip to a later
  // event can make while answers are owed, clears the count, because the owed answers were lost.
  // The count stops at all ones.
  assign late_take = late_hit & ~header_error;
  assign owed_any = owed != '0;
  assign owed_drop = decide_late & ~late_take;
  assign lost_owed = lost_step & owed_any;

  always_comb begin
    run_next = '0;
    for (int e = 1; e <= EVENTS; e++) begin
      if (current == 5'(e - 1)) begin
        run_next = overflow_runs[RUN_BITS*(e-1) +: RUN_BITS];
      end
    end
  end

  // One adder, whose operands are chosen from registers alone, so that the late decisions only
  // enable the result. A drop (all ones), in STATE_CHECK or for a lost owed answer, never meets an overflow, a
  // move (the next run, and one more for an overflow that joins it in the same cycle) needs a
  // current event, and an overflow with no current event adds one.
  assign tail_stay = overflow_valid & (current == event_count);
  assign tail_move = overflow_valid & (current + 5'd1 == event_count);
  assign owed_less = ((state == STATE_CHECK) | lost_owed) & ~overflow_valid;
  assign owed_step = owed_less ? '1 : current_valid ? run_next : '0;
  assign owed_carry = ~owed_less & (current_valid ? tail_move : tail_stay);
  assign owed_sum = {1'b0, owed} + {1'b0, owed_step} + (RUN_BITS+1)'(owed_carry);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      owed <= '0;
    end else if (accept) begin
      owed <= '0;
    end else if (owed_drop || lost_owed || marker || tail_stay) begin
      owed <= owed_sum[RUN_BITS] && !owed_less ? '1 : owed_sum[RUN_BITS-1:0];
    end
  end

  // Events closed by the timeout or a lane reset since the lane last accepted a fragment, whose answers may
  // still come; a late fragment takes one, and an accept passes them all. The count stops at all ones.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timed_out <= 5'd0;
    end else if (accept) begin
      timed_out <= 5'd0;
    end else if (marker && (state == STATE_FETCH || state == STATE_RESET)) begin
      timed_out <= timed_out + {4'd0, timed_out != 5'h1F};
    end else if (lost_timed || decide_late && late_take) begin
      timed_out <= timed_out - {4'd0, timed_out != 5'd0};
    end
  end

  // A count of all ones and a lost field of 255 stand for that many or more, so from then on the lane cannot
  // tell owed answers from its fragments: every fragment that it gives an event closes with the mismatch flag,
  // until rst_n.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_of_step <= 1'b0;
    end else if (owed == '1 || state == STATE_HEADER && captured && word_header && queue_data[15:8] == 8'hFF) begin
      out_of_step <= 1'b1;
    end
  end

  // clock request
  // a header that waits for an event holds nothing that can change until the table does,
  // and neither do the queue words behind it
  assign waiting = (state == STATE_CHECK) & check_ok & ~checked_valid & ~owed_any & (header_error | ~late_hit);
  assign busy = ~((state == STATE_FETCH) & ~issued & ~captured) & ~waiting
              | out_valid
              | count_mismatch
              | count_missing
              | count_late
              | (count_parity != 2'd0)
              | count_dropped;

endmodule
