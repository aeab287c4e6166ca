// Instruction fetch: F1 address, F2 word-pair read and the AL aligner. Each
// fetch reads the pair of words at the fetch address from both program banks.
// The aligner takes the next instruction from the prefetch buffer followed by
// the fetch words and keeps the rest in the buffer. A fetch-side copy of the
// loop stack cuts the pair at a loop end and sends the next fetch to the top.
module izar_fetch (
  input  logic        clk,
  input  logic        memory_clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        invalidate,
  input  logic [10:0] restart_address,
  input  logic        redirect,
  input  logic        redirect_request,
  input  logic        redirect_keep,
  input  logic [10:0] redirect_address,
  input  logic        take,

  input  logic [1:0]  loop_depth_in,
  input  logic [10:0] loop_top_in [2],
  input  logic [10:0] loop_end_in [2],
  input  logic [10:0] loop_count_in [2],

  output logic        instruction_valid,
  output logic [31:0] instruction,
  output logic [33:0] predecoded,
  output logic [15:0] read_select [4],
  output logic        slots_ready,
  output logic        busy,

  input  logic        host_slot,
  input  logic        host_write,
  input  logic [9:0]  host_word,
  input  logic [31:0] host_write_data,
  input  logic [3:0]  host_strobe,
  input  logic        host_capture,
  output logic [31:0] host_read_data,

  output logic [1:0]  bank_enable,
  output logic        bank_write,
  output logic [8:0]  bank_address [2],
  output logic [31:0] bank_write_data,
  output logic [31:0] bank_mask,
  input  logic [31:0] bank_read_data [2]
);

  logic [10:0] fetch_address;
  logic        need_refetch;
  logic        flight_valid;
  logic [10:0] flight_address;
  logic        words_valid;
  logic        words_swap;
  logic        words_start;
  logic [2:0]  words_count;
  logic [31:0] word_register [2];
  logic [15:0] buffer [8];
  logic [3:0]  buffer_count;

  logic [1:0]  loop_depth;
  logic [10:0] loop_top [2];
  logic [10:0] loop_end [2];
  logic [10:0] loop_count [2];

  // loop check on the pair in F2
  logic [2:0]  pair_length;
  logic        inner;
  logic        inner_hit;
  logic        inner_repeat;
  logic        outer_hit;
  logic        outer_repeat;
  logic        loop_jump;
  logic [10:0] jump_target;
  logic [10:0] cut_end;
  logic [2:0]  cut_length;
  logic [2:0]  flight_count;

  // An end lies in the pair when it is 1 to pair_length halfwords past the pair's
  // start. The distance is taken modulo 2048, since the pair read at 2046 or 2047
  // goes on at halfword 0, and a body whose last instruction is at 2047 ends at 0.
  function automatic logic ends_in_pair(input logic [10:0] end_address);
    logic [10:0] distance;
    distance = end_address - flight_address;
    return (distance != 11'd0) && (distance <= {8'd0, pair_length});
  endfunction

  assign pair_length  = 3'd4 - {2'd0, flight_address[0]};
  assign inner        = loop_depth == 2'd2;
  assign inner_hit    = flight_valid && (loop_depth != 2'd0) && ends_in_pair(loop_end[inner]);
  assign inner_repeat = inner_hit && (loop_count[inner] > 11'd1);
  assign outer_hit    = inner_hit && !inner_repeat && inner && ends_in_pair(loop_end[0]);
  assign outer_repeat = outer_hit && (loop_count[0] > 11'd1);
  assign loop_jump    = inner_repeat || outer_repeat;
  assign jump_target  = inner_repeat ? loop_top[inner] : loop_top[0];
  assign cut_end      = inner_repeat ? loop_end[inner] : loop_end[0];
  assign cut_length   = 3'(cut_end - flight_address);
  assign flight_count = !flight_valid ? 3'd0
                      : loop_jump     ? cut_length
                      : pair_length;

  // F1 launch; what the aligner takes in this cycle counts as gone, or a
  // buffer left with an odd halfword would starve every third cycle. The
  // compares are made for each amount taken and for each length of the pair
  // in flight, so that the loop check and issue only select.
  logic [3:0]  words_held;
  logic [4:0]  stored;
  logic [2:0]  room_plain;
  logic [2:0]  room_inner;
  logic [2:0]  room_outer;
  logic [2:0]  room_limits;
  logic        launch_refetch;
  logic        launch;
  logic [10:0] launch_address;
  logic [1:0]  consumed;
  logic [1:0]  first_length;
  logic        first_ready;

  function automatic logic [2:0] limits(input logic [4:0] held);
    return {held <= 5'd6, held <= 5'd5, held <= 5'd4};
  endfunction

  assign words_held = words_valid ? {1'b0, words_count} : 4'd0;
  assign stored     = 5'(buffer_count) + 5'(words_held);
  assign room_plain = limits(stored + (flight_valid ? 5'd4 - {4'd0, flight_address[0]} : 5'd0));
  assign room_inner = limits(stored + 5'(3'(loop_end[inner] - flight_address)));
  assign room_outer = limits(stored + 5'(3'(loop_end[0] - flight_address)));

  always_comb begin
    if (inner_repeat) begin
      room_limits = room_inner;
    end else if (outer_repeat) begin
      room_limits = room_outer;
    end else begin
      room_limits = room_plain;
    end
  end

  function automatic logic room_after(input logic [1:0] taken);
    return room_limits[0]
           || ((taken == 2'd1) && room_limits[1])
           || ((taken == 2'd2) && room_limits[2]);
  endfunction

  // The launch is formed for both outcomes of issue, which arrives last.
  logic [1:0] consumed_taken;
  logic [1:0] consumed_held;
  logic       launch_taken;
  logic       launch_held;

  assign consumed_taken = first_ready ? first_length : 2'd0;
  assign consumed_held  = (!instruction_valid && first_ready) ? first_length : 2'd0;
  assign launch_refetch = enable && need_refetch && !invalidate;
  assign launch_taken   = !invalidate
                          && (redirect_request || launch_refetch || (enable && room_after(consumed_taken)));
  assign launch_held    = !invalidate && (launch_refetch || (enable && room_after(consumed_held)));
  assign launch         = take ? launch_taken : launch_held;

  // The rows of the launch are formed for the redirect and for the other
  // sources apart, so that a late redirect only selects.
  logic [10:0] local_address;
  logic [8:0]  local_next_row;
  logic [8:0]  local_odd_row;
  logic [8:0]  redirect_next_row;
  logic [8:0]  redirect_odd_row;
  logic [8:0]  launch_next_row;
  logic [8:0]  launch_odd_row;

  always_comb begin
    if (need_refetch) begin
      local_address = restart_address;
    end else if (loop_jump) begin
      local_address = jump_target;
    end else begin
      local_address = fetch_address;
    end
  end

  assign local_next_row    = local_address[10:2] + 9'd1;
  assign local_odd_row     = local_address[10:2] + {8'd0, local_address[1]};
  assign redirect_next_row = redirect_address[10:2] + 9'd1;
  assign redirect_odd_row  = redirect_address[10:2] + {8'd0, redirect_address[1]};
  assign launch_address    = redirect ? redirect_address : local_address;
  assign launch_next_row   = redirect ? redirect_next_row : local_next_row;
  assign launch_odd_row    = redirect ? redirect_odd_row : local_odd_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_address <= 11'd0;
    end else if (launch || loop_jump) begin
      fetch_address <= launch ? {launch_next_row, launch_address[1], 1'b0} : jump_target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_refetch <= 1'b1;
    end else if (invalidate || launch_refetch) begin
      need_refetch <= invalidate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid   <= 1'b0;
      flight_address <= 11'd0;
    end else begin
      flight_valid <= launch;
      if (launch) begin
        flight_address <= launch_address;
      end
    end
  end

  // program banks, shared with host access while halted
  always_comb begin
    if (host_slot) begin
      bank_enable[0]  = !host_word[0];
      bank_enable[1]  = host_word[0];
      bank_write      = host_write;
      bank_address[0] = host_word[9:1];
      bank_address[1] = host_word[9:1];
    end else begin
      bank_enable[0]  = launch;
      bank_enable[1]  = launch;
      bank_write      = 1'b0;
      bank_address[0] = launch_odd_row;
      bank_address[1] = launch_address[10:2];
    end
  end

  assign bank_write_data = host_write_data;
  assign bank_mask       = {{8{host_strobe[3]}}, {8{host_strobe[2]}},
                            {8{host_strobe[1]}}, {8{host_strobe[0]}}};

  // fetch words, straight from the macro outputs
  for (genvar bank = 0; bank < 2; bank++) begin : g_words
    always_ff @(posedge memory_clk) begin
      if (flight_valid || host_capture) begin
        word_register[bank] <= bank_read_data[bank];
      end
    end
  end

  assign host_read_data = word_register[host_word[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_valid <= 1'b0;
      words_swap  <= 1'b0;
      words_start <= 1'b0;
      words_count <= 3'd0;
    end else begin
      words_valid <= flight_valid && !invalidate && !redirect;
      if (flight_valid) begin
        words_swap  <= flight_address[1];
        words_start <= flight_address[0];
        words_count <= flight_count;
      end
    end
  end

  // fetch-side loop stack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_depth <= 2'd0;
      for (int entry = 0; entry < 2; entry++) begin
        loop_top[entry]   <= 11'd0;
        loop_end[entry]   <= 11'd0;
        loop_count[entry] <= 11'd0;
      end
    end else if (redirect || launch_refetch) begin
      loop_depth <= loop_depth_in;
      for (int entry = 0; entry < 2; entry++) begin
        loop_top[entry]   <= loop_top_in[entry];
        loop_end[entry]   <= loop_end_in[entry];
        loop_count[entry] <= loop_count_in[entry];
      end
    end else if (inner_hit) begin
      if (inner_repeat) begin
        loop_count[inner] <= loop_count[inner] - 11'd1;
      end else if (outer_repeat) begin
        loop_depth    <= 2'd1;
        loop_count[0] <= loop_count[0] - 11'd1;
      end else if (outer_hit) begin
        loop_depth <= 2'd0;
      end else begin
        loop_depth <= loop_depth - 2'd1;
      end
    end
  end

  // aligner: stream of buffer halfwords followed by the fetch-word halfwords
  logic [15:0] pair_half [4];
  logic [15:0] fetched [4];
  logic [3:0]  total;
  logic [15:0] stream [10];

  assign pair_half[0] = words_swap ? word_register[1][15:0]  : word_register[0][15:0];
  assign pair_half[1] = words_swap ? word_register[1][31:16] : word_register[0][31:16];
  assign pair_half[2] = words_swap ? word_register[0][15:0]  : word_register[1][15:0];
  assign pair_half[3] = words_swap ? word_register[0][31:16] : word_register[1][31:16];

  assign fetched[0] = words_start ? pair_half[1] : pair_half[0];
  assign fetched[1] = words_start ? pair_half[2] : pair_half[1];
  assign fetched[2] = words_start ? pair_half[3] : pair_half[2];
  assign fetched[3] = pair_half[3];

  assign total = buffer_count + words_held;

  always_comb begin
    for (int position = 0; position < 10; position++) begin
      stream[position] = (position < 8) ? buffer[position] : 16'd0;
      for (int buffered = 0; buffered <= 8; buffered++) begin
        if ((4'(buffered) == buffer_count) && (position >= buffered) && (position - buffered < 4)) begin
          stream[position] = fetched[position - buffered];
        end
      end
    end
  end

  logic [1:0] second_length;
  logic       load_instruction;

  assign first_length     = stream[0][15] ? 2'd2 : 2'd1;
  assign second_length    = (stream[0][15] ? stream[2][15] : stream[1][15]) ? 2'd2 : 2'd1;
  assign first_ready      = (total >= 4'd2) || ((total == 4'd1) && !stream[0][15]);
  assign slots_ready      = total >= (4'(first_length) + 4'(second_length));
  assign load_instruction = !instruction_valid || take;
  assign consumed         = (load_instruction && first_ready) ? first_length : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instruction_valid <= 1'b0;
    end else if (invalidate || (redirect && !redirect_keep)) begin
      instruction_valid <= 1'b0;
    end else if (load_instruction) begin
      instruction_valid <= first_ready;
    end
  end

  logic [31:0] instruction_next;
  logic [33:0] predecoded_next;
  logic [15:0] read_select_next [4];

  assign instruction_next = {stream[0], stream[0][15] ? stream[1] : 16'd0};

  izar_predecode u_predecode (
    .instruction (instruction_next),
    .fields      (predecoded_next),
    .read_select (read_select_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= 32'd0;
      predecoded  <= 34'd0;
      read_select <= '{default: 16'd1};
    end else if (load_instruction && first_ready) begin
      instruction <= instruction_next;
      predecoded  <= predecoded_next;
      read_select <= read_select_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 4'd0;
    end else if (invalidate || (redirect && !redirect_keep)) begin
      buffer_count <= 4'd0;
    end else if (redirect) begin
      buffer_count <= {2'd0, second_length};
    end else begin
      buffer_count <= total - {2'd0, consumed};
    end
  end

  // A position at or past the halfwords held in this cycle keeps its value. Whatever it
  // would take lies past the count after the edge too, and no halfword past the count is
  // used before its position is loaded again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 8; position++) begin
        buffer[position] <= 16'd0;
      end
    end else begin
      for (int position = 0; position < 8; position++) begin
        if (4'(position) < total) begin
          case (consumed)
            2'd1:    buffer[position] <= stream[position + 1];
            2'd2:    buffer[position] <= stream[position + 2];
            default: buffer[position] <= stream[position];
          endcase
        end
      end
    end
  end

  assign busy = flight_valid || words_valid || need_refetch || launch;

endmodule
