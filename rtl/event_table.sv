module event_table #(
  parameter int EVENTS = 16,
  parameter int RUN_BITS = 17
) (
  input  logic                clock,
  input  logic                reset_n,

  input  logic                trigger_valid,
  input  logic [3:0]          trigger_bc,

  input  logic [3:0]          bc_offset,
  input  logic [15:0]         timeout_cycles,
  input  logic [8:0]          trunc_high,
  input  logic [8:0]          trunc_low,
  input  logic [89:0]         fill,
  input  logic                retire,

  output logic [4:0]          event_count,
  output logic [4*EVENTS-1:0] event_bc,
  output logic [EVENTS-1:0]   event_truncated,
  output logic [15:0]         head_tags,
  output logic [4:0]          expired_count,
  output logic                event_open,
  output logic                overflow_valid,
  output logic [RUN_BITS*EVENTS-1:0] overflow_runs,

  output logic [7:0]          trigger_count,
  output logic                truncation_active,
  output logic                count_overflow,
  output logic                count_truncated
);

  logic [3:0]  intake_bc;
  logic [7:0]  intake_tag;

  logic [7:0]  entry_tag [EVENTS];
  logic [3:0]  entry_bc [EVENTS];
  logic        entry_truncated [EVENTS];
  logic [16:0] entry_stamp [EVENTS];
  logic [RUN_BITS-1:0] entry_run [1:EVENTS];
  logic [RUN_BITS-1:0] tail_run;

  logic [16:0] stamp;
  logic        head_leaves;
  logic [4:0]  count_next;
  logic [4:0]  write_index;

  logic [1:0]  scan_step;
  logic        scan_valid;
  logic [16:0] scan_stamp;
  logic [16:0] scan_selected;
  logic [16:0] scan_age;
  logic        scan_expired;
  logic        scan_lost;

  logic        above_high;
  logic        below_low;

  // intake
  // every trigger offered is taken, because one that finds the table full still uses up its tag
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      intake_bc <= 4'd0;
      intake_tag <= 8'd0;
      trigger_count <= 8'd0;
    end else begin
      if (trigger_valid) begin
        intake_bc <= trigger_bc + bc_offset;
        intake_tag <= trigger_count;
        trigger_count <= trigger_count + 8'd1;
      end
    end
  end

  // open or overflow
  // both strobes are registers, decided on the count that the table will have when the
  // trigger is taken, because every reader's late list and overflow count hang on them
  assign head_leaves = retire & (event_count != 5'd0);
  assign count_next = event_count + {4'd0, event_open} - {4'd0, head_leaves};
  assign write_index = event_count - {4'd0, head_leaves};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_count <= 5'd0;
      event_open <= 1'b0;
      overflow_valid <= 1'b0;
      count_overflow <= 1'b0;
      count_truncated <= 1'b0;
    end else begin
      event_count <= count_next;
      event_open <= trigger_valid & (count_next != 5'(EVENTS));
      overflow_valid <= trigger_valid & (count_next == 5'(EVENTS));
      count_overflow <= overflow_valid;
      count_truncated <= event_open & truncation_active;
    end
  end

  // entries, oldest at index 0
  for (genvar e = 0; e < EVENTS; e++) begin : g_entry
    logic [7:0]  next_tag;
    logic [3:0]  next_bc;
    logic        next_truncated;
    logic [16:0] next_stamp;

    if (e < EVENTS - 1) begin : g_shift
      assign next_tag = entry_tag[e + 1];
      assign next_bc = entry_bc[e + 1];
      assign next_truncated = entry_truncated[e + 1];
      assign next_stamp = entry_stamp[e + 1];
    end else begin : g_last
      assign next_tag = entry_tag[e];
      assign next_bc = entry_bc[e];
      assign next_truncated = entry_truncated[e];
      assign next_stamp = entry_stamp[e];
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        entry_tag[e] <= 8'd0;
        entry_bc[e] <= 4'd0;
        entry_truncated[e] <= 1'b0;
        entry_stamp[e] <= 17'd0;
      end else if (event_open && write_index == 5'(e)) begin
        entry_tag[e] <= intake_tag;
        entry_bc[e] <= intake_bc;
        entry_truncated[e] <= truncation_active;
        entry_stamp[e] <= stamp;
      end else if (head_leaves) begin
        entry_tag[e] <= next_tag;
        entry_bc[e] <= next_bc;
        entry_truncated[e] <= next_truncated;
        entry_stamp[e] <= next_stamp;
      end
    end

    assign event_bc[4*e +: 4] = entry_bc[e];
    assign event_truncated[e] = entry_truncated[e];
  end

  assign head_tags = {entry_tag[1], entry_tag[0]};

  // overflow runs
  // entry e counts the overflowed triggers between events e - 1 and e, and the entry at
  // event_count counts those after the newest event, so an event that opens finds its run in place.
  // The head's run is not kept, because every reader has taken it. A run stops at all ones, which stands for that many or more.
  // An overflow finds the table full, so it always joins the last run, which moves down one place
  // when the head leaves in the same cycle.
  assign tail_run = entry_run[EVENTS] + RUN_BITS'(entry_run[EVENTS] != '1);

  for (genvar e = 1; e <= EVENTS; e++) begin : g_run
    logic [RUN_BITS-1:0] kept;
    logic                step;

    if (e < EVENTS) begin : g_shift
      assign kept = head_leaves ? entry_run[e + 1] : entry_run[e];
    end else begin : g_last
      assign kept = head_leaves ? '0 : entry_run[e];
    end
    if (e >= EVENTS - 1) begin : g_tail
      assign step = overflow_valid & (write_index == 5'(e));
    end else begin : g_body
      assign step = 1'b0;
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        entry_run[e] <= '0;
      end else if (step) begin
        entry_run[e] <= tail_run;
      end else if (head_leaves) begin
        entry_run[e] <= kept;
      end
    end

    assign overflow_runs[RUN_BITS*(e-1) +: RUN_BITS] = entry_run[e];
  end

  // timeout scan
  // expired events form a prefix of the table, so only the oldest unexpired entry is checked,
  // in three steps: its stamp is selected, its age is taken, the age is compared with the timeout
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stamp <= 17'd0;
    end else begin
      stamp <= stamp + 17'd1;
    end
  end

  always_comb begin
    scan_selected = entry_stamp[0];
    for (int e = 1; e < EVENTS; e++) begin
      if (expired_count == 5'(e)) begin
        scan_selected = entry_stamp[e];
      end
    end
  end

  // an entry that leaves while it is scanned ends the scan
  assign scan_lost = head_leaves & (expired_count == 5'd0);
  assign scan_expired = (scan_step == 2'd2) & scan_valid & ~scan_lost & (scan_age >= {1'b0, timeout_cycles});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_step <= 2'd0;
      scan_valid <= 1'b0;
      scan_stamp <= 17'd0;
      scan_age <= 17'd0;
      expired_count <= 5'd0;
    end else begin
      scan_step <= (scan_step == 2'd2) ? 2'd0 : scan_step + 2'd1;
      if (scan_step == 2'd0) begin
        scan_stamp <= scan_selected;
        scan_valid <= (expired_count < event_count) & ~scan_lost;
      end else begin
        scan_valid <= scan_valid & ~scan_lost;
      end
      if (scan_step == 2'd1) begin
        scan_age <= stamp - scan_stamp;
      end
      if (head_leaves && expired_count != 5'd0) begin
        expired_count <= expired_count - 5'd1 + {4'd0, scan_expired};
      end else begin
        expired_count <= expired_count + {4'd0, scan_expired};
      end
    end
  end

  // truncation hysteresis
  always_comb begin
    above_high = 1'b0;
    below_low = 1'b1;
    for (int i = 0; i < 10; i++) begin
      above_high = above_high | (fill[9*i +: 9] > trunc_high);
      below_low = below_low & (fill[9*i +: 9] < trunc_low);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      truncation_active <= 1'b0;
    end else if (above_high) begin
      truncation_active <= 1'b1;
    end else if (below_low) begin
      truncation_active <= 1'b0;
    end
  end

endmodule
