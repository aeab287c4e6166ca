// Issue-side loop stack of two entries. LOOP pushes, and the last instruction
// of a body either counts down and returns to the top or pops. The next state
// is also an output, because the fetch-side copy reloads from it at a redirect.
module izar_loop_stack (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [10:0] push_top,
  input  logic [10:0] push_end,
  input  logic [10:0] push_count,
  input  logic        body_end,

  output logic [1:0]  depth,
  output logic [10:0] active_top,
  output logic [10:0] active_end,
  output logic [10:0] active_count,

  output logic [1:0]  depth_next,
  output logic [10:0] top_next [2],
  output logic [10:0] end_next [2],
  output logic [10:0] count_next [2]
);

  logic [10:0] top_entry [2];
  logic [10:0] end_entry [2];
  logic [10:0] count_entry [2];
  logic        inner;

  assign inner        = depth == 2'd2;
  assign active_top   = top_entry[inner];
  assign active_end   = end_entry[inner];
  assign active_count = count_entry[inner];

  always_comb begin
    depth_next = depth;
    for (int entry = 0; entry < 2; entry++) begin
      top_next[entry]   = top_entry[entry];
      end_next[entry]   = end_entry[entry];
      count_next[entry] = count_entry[entry];
    end

    if (push) begin
      depth_next           = depth + 2'd1;
      top_next[depth[0]]   = push_top;
      end_next[depth[0]]   = push_end;
      count_next[depth[0]] = push_count;
    end else if (body_end) begin
      if (active_count > 11'd1) begin
        count_next[inner] = active_count - 11'd1;
      end else begin
        depth_next = depth - 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 2'd0;
      for (int entry = 0; entry < 2; entry++) begin
        top_entry[entry]   <= 11'd0;
        end_entry[entry]   <= 11'd0;
        count_entry[entry] <= 11'd0;
      end
    end else if (push || body_end) begin
      depth <= depth_next;
      for (int entry = 0; entry < 2; entry++) begin
        top_entry[entry]   <= top_next[entry];
        end_entry[entry]   <= end_next[entry];
        count_entry[entry] <= count_next[entry];
      end
    end
  end

endmodule
