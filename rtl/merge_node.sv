module merge_node #(
  parameter int WIDTH = 19
) (
  input  logic               clock,
  input  logic               reset_n,

  input  logic [1:0]         in_valid,
  input  logic [2*WIDTH-1:0] in_data,
  output logic [1:0]         in_ready,
  output logic [5:0]         in_count,

  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,
  input  logic               out_ready,
  input  logic               out_taken
);

  localparam int MARKER = WIDTH - 1;
  localparam int MISMATCH = WIDTH - 2;
  localparam int MISSING = WIDTH - 3;

  logic [WIDTH-1:0] buffer [2][4];
  logic [2:0]       count [2];
  logic             last_grant;

  logic [WIDTH-1:0] head [2];
  logic [1:0]       head_valid;
  logic [1:0]       head_marker;
  logic [1:0]       head_data;
  logic             prefer_first;
  logic [1:0]       grant;
  logic             merge;
  logic             load;
  logic [WIDTH-1:0] merged_marker;
  logic [WIDTH-1:0] load_data;

  // heads: an empty buffer passes the child's output register straight through
  for (genvar s = 0; s < 2; s++) begin : g_head
    assign head[s] = (count[s] == 3'd0) ? in_data[WIDTH*s +: WIDTH] : buffer[s][0];
    assign head_valid[s] = (count[s] != 3'd0) | in_valid[s];
    assign head_marker[s] = head[s][MARKER];
    assign head_data[s] = head_valid[s] & ~head[s][MARKER];
    assign in_ready[s] = ({1'b0, count[s]} + {3'd0, in_valid[s]}) <= 4'd3;
    assign in_count[3*s +: 3] = count[s];
  end

  // grant: the fuller input with a data word first, markers only in pairs
  assign prefer_first = (count[0] > count[1]) | ((count[0] == count[1]) & last_grant);
  assign grant[0] = out_ready & head_data[0] & (~head_data[1] | prefer_first);
  assign grant[1] = out_ready & head_data[1] & (~head_data[0] | ~prefer_first);
  assign merge = out_ready & (head_valid == 2'b11) & (head_marker == 2'b11);
  assign load = grant[0] | grant[1] | merge;

  assign merged_marker = {1'b1, head[0][MISMATCH] | head[1][MISMATCH], head[0][MISSING] | head[1][MISSING], (WIDTH - 3)'(0)};

  assign load_data = merge ? merged_marker : (grant[0] ? head[0] : head[1]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      last_grant <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~out_taken);
      if (load) begin
        out_data <= load_data;
      end
      if (grant != 2'b00) begin
        last_grant <= grant[1];
      end
    end
  end

  // input buffers, head at index 0
  for (genvar s = 0; s < 2; s++) begin : g_buffer
    logic       pop;
    logic       pop_buffer;
    logic       push;
    logic [2:0] write_index;

    assign pop = grant[s] | merge;
    assign pop_buffer = pop & (count[s] != 3'd0);
    assign push = in_valid[s] & ~(pop & (count[s] == 3'd0));
    assign write_index = count[s] - {2'd0, pop_buffer};

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        count[s] <= 3'd0;
      end else begin
        count[s] <= count[s] + {2'd0, push} - {2'd0, pop_buffer};
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic [WIDTH-1:0] next_entry;

      if (i < 3) begin : g_shift
        assign next_entry = buffer[s][i+1];
      end else begin : g_last
        assign next_entry = buffer[s][i];
      end

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          buffer[s][i] <= '0;
        end else if (push && write_index == 3'(i)) begin
          buffer[s][i] <= in_data[WIDTH*s +: WIDTH];
        end else if (pop_buffer) begin
          buffer[s][i] <= next_entry;
        end
      end
    end
  end

endmodule
