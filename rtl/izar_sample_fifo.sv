// Sample stream FIFO of DEPTH 32-bit words on the ungated core_clk.
// Every entry has its own clock gate, opened only by a write into that entry, while the pointers, the
// count and the flags run on the ungated clock. head is a flop that always holds a copy of the oldest
// word, so the reader sees it without a multiplexer in front. Push and pop in one cycle both take effect.
module izar_sample_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,

  output logic [31:0] head,
  output logic [5:0]  count,
  output logic        not_empty,
  output logic        not_full
);

  localparam int PointerWidth = $clog2(DEPTH);
  localparam logic [PointerWidth-1:0] LastEntry = PointerWidth'(DEPTH - 1);
  localparam logic [5:0] FullCount = 6'(DEPTH);

  logic [31:0]             entry [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth-1:0] read_following;
  logic [5:0]              count_next;
  logic                    head_from_entry;
  logic                    head_from_push;

  // entries, one gate each
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [31:0] word;

    izar_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == PointerWidth'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= push_data;
      end
    end

    assign entry[index] = word;
  end

  // pointers and count
  assign read_following = (read_pointer == LastEntry) ? '0 : read_pointer + 1'b1;
  assign count_next     = count + {5'd0, push} - {5'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      not_empty     <= 1'b0;
      not_full      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LastEntry) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_following;
      end
      count     <= count_next;
      not_empty <= count_next != 6'd0;
      not_full  <= count_next != FullCount;
    end
  end

  // head copy
  // After a pop the next word is already in its entry if two or more were held. Otherwise a push into
  // a FIFO that is, or becomes, empty goes straight to head as well.
  assign head_from_entry = pop & (count > 6'd1);
  assign head_from_push  = push & (count == {5'd0, pop});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_from_entry) begin
      head <= entry[read_following];
    end else if (head_from_push) begin
      head <= push_data;
    end
  end

endmodule
