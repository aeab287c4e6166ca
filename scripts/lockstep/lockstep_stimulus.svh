// Stimulus of the lockstep bench

// Every input changes at a core_clk falling edge. Where a handshake needs an output, the
// stimulus reads the reference copy's and never the current copy's.

// Input stream
// In hold mode a word stays offered until the reference takes it. Otherwise valid is drawn in
// every cycle, as a decimator that cannot wait would drive it. With gaps on, the stream also
// pauses after some words, so that a program falls asleep in its WAIT between blocks.
bit input_offered_taken = 0;
bit input_gaps = 0;
int input_pause = 0;

always @(negedge core_clk) begin
  if (input_offered_taken) begin
    input_position++;
    count("input_words_taken");
    if (input_gaps && below(input_random, 8) == 0)
      input_pause = 50 + int'(below(input_random, 3000));
  end else if (input_pause > 0) begin
    input_pause--;
  end

  if (input_hold && sample_in_valid && !input_offered_taken && input_position < input_limit) begin
    sample_in_valid = 1;
  end else if (input_position < input_limit && input_pause == 0 && below(input_random, 100) < input_percent) begin
    sample_in_valid = 1;
    sample_in_data = input_words[input_position];
  end else begin
    sample_in_valid = 0;
    if (below(input_random, 2) == 0)
      sample_in_data = {16'(below(input_random, 65536)), 16'(below(input_random, 65536))};
  end

  // The reference's ready is a flop, so the value read here holds until the next rising edge.
  input_offered_taken = sample_in_valid && reference_sample_in_ready;
  if (sample_in_valid && !reference_sample_in_ready && core_rst_n)
    count("input_held_off_cycles");
end

// Output stream, the unused scan inputs and the counts of what leaves
always @(negedge core_clk) begin
  sample_out_ready = below(output_random, 100) < output_percent;
  if (below(port_random, 8) == 0)
    scan_in = 8'(below(port_random, 256));

  if (reference_sample_out_valid && sample_out_ready)
    count("output_words_taken");
  if (!reference_sample_out_valid && sample_out_ready && reference_reset_n)
    count("output_starved_cycles");
  if (reference_event_out)
    count("event_pulses");
end

// Resets
// Only this task drives the reset pins. A core and a bus pulse may start and end at
// different cycles, so that one reset also lands in the middle of the other.
bit reset_busy = 0;
bit transfer_open = 0;

task automatic pulse_resets(int core_start, int core_length, int bus_start, int bus_length, string reason);
  int last;

  while (reset_busy)
    @(negedge core_clk);
  reset_busy = 1;
  if (core_length > 0) begin
    count("resets_core");
    count(core_length < RESET_MINIMUM ? "resets_core_below_minimum" : "resets_core_at_least_minimum");
    if (core_length > 100)
      count("resets_core_over_100_cycles");
  end
  if (bus_length > 0) begin
    count("resets_bus");
    count(bus_length < RESET_MINIMUM ? "resets_bus_below_minimum" : "resets_bus_at_least_minimum");
    if (bus_length > 100)
      count("resets_bus_over_100_cycles");
  end
  if (core_length > 0 && bus_length > 0)
    count("resets_core_and_bus_overlapping");
  if (transfer_open)
    count("resets_during_axi_transfer");
  if (!reference_halted)
    count("resets_while_running");
  if (reference_sleeping)
    count("resets_while_sleeping");
  count({"resets_", reason});

  last = (core_length > 0 ? core_start + core_length : 0);
  if (bus_length > 0 && bus_start + bus_length > last)
    last = bus_start + bus_length;
  for (int i = 0; i <= last; i++) begin
    @(negedge core_clk);
    core_rst_n = !(core_length > 0 && i >= core_start && i < core_start + core_length);
    bus_rst_n = !(bus_length > 0 && i >= bus_start && i < bus_start + bus_length);
  end
  core_rst_n = 1;
  bus_rst_n = 1;
  reset_busy = 0;
endtask

function automatic int reset_length(inout logic [63:0] state);
  int unsigned kind = below(state, 100);
  if (kind < 30)
    return 1 + int'(below(state, RESET_MINIMUM - 1));
  if (kind < 75)
    return RESET_MINIMUM + int'(below(state, 25));
  return 41 + int'(below(state, 600));
endfunction

// Random resets in the middle of whatever the director is doing
bit resets_enabled = 0;

initial begin
  int unsigned kind;
  int          core_length;
  int          bus_length;
  int          offset;

  wait (resets_enabled);
  forever begin
    repeat (2000 + below(reset_random, 40000))
      @(negedge core_clk);
    kind = below(reset_random, 100);
    core_length = reset_length(reset_random);
    bus_length = reset_length(reset_random);
    offset = int'(below(reset_random, 40));
    if (kind < 40)
      pulse_resets(0, core_length, 0, 0, "random");
    else if (kind < 75)
      pulse_resets(0, 0, 0, bus_length, "random");
    else if (kind < 85)
      pulse_resets(0, core_length, 0, core_length, "random");
    else if (kind < 93)
      pulse_resets(0, core_length, offset, bus_length, "random");
    else
      pulse_resets(offset, core_length, 0, bus_length, "random");
  end
end

// AXI4-Lite master
// Inputs change at the core_clk falling edge before a bus_clk rising edge, and the
// reference's outputs are read there too. They are flops, so they hold until that edge.
realtime     last_bus_step = -1;
logic [31:0] read_data;
logic [1:0]  read_response;
logic [1:0]  write_response;
bit          transfer_dropped;

task automatic bus_step();
  do
    @(negedge core_clk);
  while (bus_clk !== 1'b0);
  last_bus_step = $realtime;
endtask

function automatic string region_of(logic [15:0] address);
  case (address[15:12])
    4'h0: begin
      case (address[11:2])
        10'd0:   return "CTRL";
        10'd1:   return "STATUS";
        10'd2:   return "PC";
        10'd3:   return "IRQ_STATUS";
        10'd4:   return "IRQ_ENABLE";
        10'd5:   return "ID";
        default: return "unmapped";
      endcase
    end
    4'h1:    return "program";
    4'h2:    return "X";
    4'h3:    return "Y";
    default: return "unmapped";
  endcase
endfunction

function automatic string response_name(logic [1:0] response);
  case (response)
    2'd0:    return "OKAY";
    2'd2:    return "SLVERR";
    2'd3:    return "DECERR";
    default: return "EXOKAY";
  endcase
endfunction

// One write, one read, or both waiting at the same edge. Each valid may rise a few bus cycles
// late and each ready of the responses is drawn at random in every cycle.
task automatic axi_transfer(bit do_write, logic [15:0] write_address, logic [31:0] data, logic [3:0] strobe,
                            bit do_read, logic [15:0] read_address);
  int aw_delay = (do_write && chance(20)) ? int'(random_below(4)) : 0;
  int w_delay = (do_write && chance(20)) ? int'(random_below(4)) : 0;
  int ar_delay = (do_read && chance(10)) ? int'(random_below(4)) : 0;
  int ready_percent = chance(70) ? 100 : 20 + int'(random_below(80));
  bit aw_done = !do_write;
  bit w_done = !do_write;
  bit b_done = !do_write;
  bit ar_done = !do_read;
  bit r_done = !do_read;
  bit aw_fire;
  bit w_fire;
  bit ar_fire;
  bit b_fire;
  bit r_fire;
  int steps = 0;

  // No valid while the bus reset pin is low
  while (!bus_rst_n)
    @(negedge core_clk);
  if ($realtime != last_bus_step)
    bus_step();

  transfer_open = 1;
  transfer_dropped = 0;
  write_response = 2'bxx;
  read_response = 2'bxx;
  read_data = 32'hxxxx_xxxx;

  while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
    if (!aw_done && steps >= aw_delay) begin
      s_axi_awvalid = 1;
      s_axi_awaddr = write_address;
    end else if (!s_axi_awvalid) begin
      s_axi_awaddr = 16'(random_below(65536));
    end
    if (!w_done && steps >= w_delay) begin
      s_axi_wvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end
    if (!ar_done && steps >= ar_delay) begin
      s_axi_arvalid = 1;
      s_axi_araddr = read_address;
    end else if (!s_axi_arvalid) begin
      s_axi_araddr = 16'(random_below(65536));
    end
    s_axi_bready = chance(ready_percent);
    s_axi_rready = chance(ready_percent);

    aw_fire = s_axi_awvalid && reference_s_axi_awready;
    w_fire = s_axi_wvalid && reference_s_axi_wready;
    ar_fire = s_axi_arvalid && reference_s_axi_arready;
    b_fire = !b_done && aw_done && w_done && s_axi_bready && reference_s_axi_bvalid;
    r_fire = !r_done && ar_done && s_axi_rready && reference_s_axi_rvalid;
    if (b_fire)
      write_response = reference_s_axi_bresp;
    if (r_fire) begin
      read_data = reference_s_axi_rdata;
      read_response = reference_s_axi_rresp;
    end

    bus_step();
    steps++;

    if (aw_fire) begin
      s_axi_awvalid = 0;
      aw_done = 1;
    end
    if (w_fire) begin
      s_axi_wvalid = 0;
      w_done = 1;
    end
    if (ar_fire) begin
      s_axi_arvalid = 0;
      ar_done = 1;
    end
    if (b_fire)
      b_done = 1;
    if (r_fire)
      r_done = 1;

    // A bus reset ends the transfer, and so does a reference that never answers.
    if (!bus_rst_n || steps > AXI_PATIENCE) begin
      count(bus_rst_n ? "axi_transfers_abandoned" : "axi_transfers_cut_by_bus_reset");
      transfer_dropped = 1;
      break;
    end
  end

  s_axi_awvalid = 0;
  s_axi_wvalid = 0;
  s_axi_arvalid = 0;
  s_axi_bready = 0;
  s_axi_rready = 0;
  transfer_open = 0;

  if (do_write) begin
    count({"host_writes_", region_of(write_address)});
    if (!transfer_dropped)
      count({"responses_", response_name(write_response)});
  end
  if (do_read) begin
    count({"host_reads_", region_of(read_address)});
    if (!transfer_dropped)
      count({"responses_", response_name(read_response)});
  end
  if (do_write && do_read)
    count("host_write_and_read_together");
  if (reference_sleeping)
    count("host_accesses_while_sleeping");
  else if (!reference_halted)
    count("host_accesses_while_running");
endtask

task automatic host_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
  axi_transfer(1, address, data, strobe, 0, 16'h0);
endtask

task automatic host_read(logic [15:0] address, output logic [31:0] data);
  axi_transfer(0, 16'h0, 32'h0, 4'h0, 1, address);
  data = read_data;
endtask

// Director
int          current_program = 0;
bit          program_ended = 0;
logic [31:0] last_status = 0;

task automatic idle(int cycles);
  repeat (cycles)
    @(negedge core_clk);
endtask

task automatic read_status();
  logic [31:0] status;
  host_read(STATUS, status);
  if (!transfer_dropped && read_response == 2'd0) begin
    last_status = status;
    if (status[1])
      count("status_reads_waiting");
  end
endtask

task automatic wait_halted(int polls, output bit halted);
  halted = 0;
  for (int i = 0; i < polls && !halted; i++) begin
    read_status();
    halted = !transfer_dropped && read_response == 2'd0 && last_status[0];
  end
endtask

// A halt that does not take is cut short with a core reset.
task automatic halt_core();
  bit halted;
  host_write(CTRL, HALT);
  count("halt_requests");
  wait_halted(100, halted);
  if (!halted)
    pulse_resets(0, RESET_MINIMUM + int'(random_below(8)), 0, 0, "after_a_halt_that_did_not_take");
endtask

task automatic step_core();
  bit halted;
  host_write(CTRL, chance(80) ? STEP : STEP | RUN);
  count("steps");
  idle(int'(random_below(12)));
  wait_halted(40, halted);
  if (!halted) begin
    count("steps_ended_by_halt");
    halt_core();
  end
endtask

function automatic logic [15:0] random_memory_address(logic [15:0] base);
  return base + 16'(4 * random_below(WORDS));
endfunction

task automatic write_x_or_y(bit use_y, int word, logic [31:0] data, logic [3:0] strobe);
  host_write((use_y ? Y_BASE : X_BASE) + 16'(4 * word), data, strobe);
  if (use_y)
    y_dirty[word] = 1;
  else
    x_dirty[word] = 1;
endtask

task automatic random_read();
  logic [31:0] data;
  int unsigned kind = random_below(100);
  if (kind < 35)
    read_status();
  else if (kind < 45)
    host_read(IRQ_STATUS, data);
  else if (kind < 50)
    host_read(IRQ_ENABLE, data);
  else if (kind < 55)
    host_read(CTRL, data);
  else if (kind < 62)
    host_read(PC, data);
  else if (kind < 64)
    host_read(ID, data);
  else if (kind < 75)
    host_read(random_memory_address(X_BASE), data);
  else if (kind < 86)
    host_read(random_memory_address(Y_BASE), data);
  else if (kind < 94)
    host_read(random_memory_address(PROGRAM_BASE), data);
  else
    host_read(16'(random_below(65536)), data);
endtask

// Writes that a running program survives, and some that it may not
task automatic random_write();
  int unsigned kind = random_below(100);
  if (kind < 30)
    host_write(IRQ_STATUS, 32'(random_below(8)));
  else if (kind < 45)
    host_write(IRQ_ENABLE, chance(70) ? 32'h7 : 32'(random_below(8)));
  else if (kind < 60)
    host_write(CTRL, chance(50) ? CLEAR_FLAGS : 32'(8 * random_below(4)));
  else if (kind < 65)
    host_write(CTRL, 32'(random_below(32)));
  else if (kind < 72)
    host_write(ID, random_word());
  else if (kind < 78)
    host_write(PC, 32'(random_below(2048)));
  else if (kind < 84)
    host_write(random_memory_address(PROGRAM_BASE), random_word());
  else if (kind < 92)
    write_x_or_y(chance(50), int'(random_below(WORDS)), random_word(), 4'(random_below(16)));
  else
    host_write(16'(random_below(65536)) & 16'hCFFF | 16'h4000, random_word(), 4'(random_below(16)));
endtask

// While halted: memory traffic, PC access and steps, then resume
task automatic halted_work();
  logic [31:0] data;
  logic [31:0] pc_value;
  int          word;
  int          actions = 1 + int'(random_below(8));

  for (int i = 0; i < actions; i++) begin
    case (random_below(9))
      0: host_read(random_memory_address(PROGRAM_BASE), data);
      1: host_read(random_memory_address(X_BASE), data);
      2: host_read(random_memory_address(Y_BASE), data);
      3: write_x_or_y(chance(50), int'(random_below(WORDS)), random_word(), chance(70) ? 4'hF : 4'(random_below(16)));
      4: begin
        // rewrite a program word with its own value, or fill the far end of program memory
        word = int'(random_below(program_words[current_program]));
        if (chance(50))
          host_write(PROGRAM_BASE + 16'(4 * word), program_image[current_program][word]);
        else
          host_write(PROGRAM_BASE + 16'(4 * (WORDS - 1 - random_below(64))), random_word(), 4'(random_below(16)));
      end
      5: begin
        host_read(PC, pc_value);
        if (!transfer_dropped && read_response == 2'd0 && chance(60))
          host_write(PC, pc_value);
      end
      6: host_read(IRQ_STATUS, data);
      7: read_status();
      default: random_read();
    endcase
  end

  if (chance(50)) begin
    repeat (1 + random_below(chance(20) ? 40 : 6))
      step_core();
  end

  if (chance(60))
    host_write(IRQ_STATUS, 32'h7);
  if (chance(30))
    idle(int'(random_below(400)));
  host_write(CTRL, chance(90) ? RUN : RUN | 32'(8 * random_below(4)));
  count("resumes");
endtask

task automatic halt_episode();
  bit halted;
  host_write(CTRL, chance(90) ? HALT : HALT | RUN);
  count("halt_requests");
  wait_halted(100, halted);
  if (halted) begin
    count("halt_episodes");
    halted_work();
  end
endtask

// A program that reaches a WAIT is left to sleep there, then woken by a halt, a step, new
// words or a reset.
task automatic sleep_episode();
  int saved_percent = input_percent;
  bit halted;
  bit waiting = 0;

  input_percent = 0;
  for (int i = 0; i < 30 && !waiting && !last_status[0]; i++) begin
    idle(int'(random_below(100)));
    read_status();
    waiting = last_status[1];
  end
  if (!waiting) begin
    input_percent = saved_percent;
    return;
  end

  count("sleep_episodes");
  idle(20 + int'(random_below(chance(20) ? 3000 : 300)));
  case (random_below(5))
    0: begin
      host_write(CTRL, HALT);
      count("halt_requests");
      wait_halted(100, halted);
      if (halted) begin
        input_percent = saved_percent;
        if (chance(50))
          step_core();
        host_write(CTRL, RUN);
        count("resumes");
      end
    end
    1: begin
      host_write(CTRL, HALT);
      count("halt_requests");
      wait_halted(100, halted);
      if (halted) begin
        repeat (1 + random_below(4))
          step_core();
        input_percent = saved_percent;
        repeat (1 + random_below(4))
          step_core();
        host_write(CTRL, RUN);
        count("resumes");
      end
    end
    2: begin
      input_percent = 100;
      idle(int'(random_below(200)));
    end
    3: begin
      if (chance(50))
        pulse_resets(0, reset_length(director_random), 0, 0, "during_a_sleep_episode");
      else
        pulse_resets(0, 0, 0, reset_length(director_random), "during_a_sleep_episode");
    end
    default: begin
      for (int i = 0; i < 20; i++) begin
        random_read();
        idle(int'(random_below(30)));
      end
    end
  endcase
  input_percent = saved_percent;
endtask

task automatic choose_streams();
  case (random_below(6))
    0, 1:    input_percent = 100;
    2:       input_percent = 50;
    3:       input_percent = 10;
    4:       input_percent = 1;
    default: input_percent = 80;
  endcase
  input_hold = chance(80);
  input_gaps = chance(50);
  case (random_below(7))
    0, 1:    output_percent = 100;
    2:       output_percent = 95;
    3:       output_percent = 50;
    4:       output_percent = 10;
    5:       output_percent = 0;
    default: output_percent = 70;
  endcase
endtask

// Load a program's images while halted. X and Y words are written where the image or an
// earlier run may have left a value, so the rest of both memories needs no traffic.
task automatic load_program(int index);
  for (int w = 0; w < program_words[index] + 4; w++)
    host_write(PROGRAM_BASE + 16'(4 * w), w < program_words[index] ? program_image[index][w] : 32'h0);
  for (int w = 0; w < WORDS; w++) begin
    if (x_dirty[w] || x_image[index][w] != 0)
      host_write(X_BASE + 16'(4 * w), x_image[index][w]);
    if (y_dirty[w] || y_image[index][w] != 0)
      host_write(Y_BASE + 16'(4 * w), y_image[index][w]);
  end
  for (int w = 0; w < WORDS; w++) begin
    x_dirty[w] = x_image[index][w] != 0 || x_result[index][w] != 0;
    y_dirty[w] = y_image[index][w] != 0 || y_result[index][w] != 0;
  end
endtask

// Memory words that the program may have written are read back, so that a difference in
// them reaches the read data port.
task automatic read_back();
  logic [31:0] data;
  for (int w = 0; w < WORDS; w++) begin
    if (x_dirty[w]) begin
      host_read(X_BASE + 16'(4 * w), data);
      count("read_back_words");
    end
    if (y_dirty[w]) begin
      host_read(Y_BASE + 16'(4 * w), data);
      count("read_back_words");
    end
  end
endtask

// A reset timed to land in the transfer that follows it, at any of its cycles
task automatic reset_in_transfer();
  int delay = int'(random_below(24));
  int unsigned kind = random_below(3);
  int length = reset_length(director_random);

  fork
    begin
      idle(delay);
      if (kind == 0)
        pulse_resets(0, length, 0, 0, "timed_into_a_transfer");
      else if (kind == 1)
        pulse_resets(0, 0, 0, length, "timed_into_a_transfer");
      else
        pulse_resets(0, length, 0, length, "timed_into_a_transfer");
    end
  join_none
  if (chance(50))
    random_read();
  else
    random_write();
  while (reset_busy)
    @(negedge core_clk);
endtask

task automatic run_program(int index);
  longint      start;
  longint      length;
  int          extra;
  int unsigned action;

  current_program = index;
  count({"program_", program_names[index]});

  halt_core();
  if (chance(40))
    pulse_resets(0, RESET_MINIMUM + int'(random_below(24)), 0, 0, "before_a_program");

  load_program(index);
  host_write(PC, 32'h0);
  host_write(IRQ_ENABLE, chance(80) ? 32'h7 : 32'(random_below(8)));
  host_write(IRQ_STATUS, 32'h7);
  host_write(CTRL, CLEAR_FLAGS);

  // the program's own input, then random words
  input_limit = 0;
  input_position = 0;
  extra = chance(30) ? 0 : int'(random_below(STREAM_WORDS - program_inputs[index]));
  for (int i = 0; i < program_inputs[index] + extra; i++)
    input_words[i] = i < program_inputs[index] ? input_image[index][i] : random_word();
  choose_streams();
  input_limit = program_inputs[index] + extra;

  if (chance(15)) begin
    repeat (1 + random_below(8))
      step_core();
  end
  host_write(CTRL, RUN);
  count("runs");

  start = cycle;
  length = 3000 + longint'(random_below(chance(30) ? 80000 : 20000));
  program_ended = 0;
  while (cycle - start < length && cycle < cycle_budget && !program_ended) begin
    case (random_below(10))
      0, 1, 2: idle(int'(random_below(20)));
      3, 4:    idle(int'(random_below(300)));
      5:       idle(int'(random_below(3000)));
      default: ;
    endcase

    action = random_below(100);
    if (last_status[1] && chance(40))
      sleep_episode();
    else if (action < 50)
      random_read();
    else if (action < 65)
      random_write();
    else if (action < 70)
      axi_transfer(1, IRQ_STATUS, 32'(random_below(8)), 4'hF, 1, chance(50) ? STATUS : random_memory_address(X_BASE));
    else if (action < 76)
      halt_episode();
    else if (action < 83)
      sleep_episode();
    else if (action < 87)
      choose_streams();
    else if (action < 89)
      reset_in_transfer();
    else
      read_status();

    // the program ended by itself or by a reset, unless the episode above resumed it
    if (last_status[0]) begin
      read_status();
      if (last_status[0]) begin
        program_ended = 1;
        count("programs_ended_halted");
      end
    end
  end

  if (program_ended)
    read_back();
endtask

task automatic direct();
  int order [PROGRAMS];
  int swap;
  int other;

  // Both pins start high, so each synchronizer sees a falling edge.
  idle(6);
  pulse_resets(0, 20, 0, 20, "first");
  idle(8);
  resets_enabled = 1;

  // every program once per round, in a new order each round
  while (cycle < cycle_budget) begin
    for (int i = 0; i < program_count; i++)
      order[i] = i;
    for (int i = program_count - 1; i > 0; i--) begin
      other = int'(random_below(i + 1));
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < program_count && cycle < cycle_budget; i++)
      run_program(order[i]);
  end
endtask
