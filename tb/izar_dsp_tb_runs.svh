// Runs of izar_dsp_tb, included inside the bench module

  // ------------------------------------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------------------------------------

  localparam int IDLE_CYCLES = 3000;

  bit fir_running = 0;

  // Back-to-back host reads of X and Y while the FIR runs. Words that the program changes are
  // only checked for their response.
  task automatic host_reads_during_run();
    logic [31:0] data;
    int index;
    bit use_y;
    int reads = 0;
    while (fir_running) begin
      index = random_below(WORDS);
      use_y = chance(50);
      read_ok((use_y ? Y_BASE : X_BASE) + 16'(4 * index), data);
      if (use_y && vector_y[index] == vector_yres[index])
        expect_equal($sformatf("Y word %0d read during the FIR", index), data, vector_y[index]);
      if (!use_y && vector_x[index] == vector_xres[index] && !x_word_touched(index))
        expect_equal($sformatf("X word %0d read during the FIR", index), data, vector_x[index]);
      reads++;
    end
    $display("FIR: %0d host reads of X and Y during the run", reads);
  endtask

  // A word near any word that the program changes may change and change back.
  function automatic bit x_word_touched(int index);
    for (int i = index - 64; i <= index + 64; i++)
      if (i >= 0 && i < WORDS && vector_x[i] != vector_xres[i])
        return 1;
    return 0;
  endfunction

  // Block period over block size, from the first output of one block to the first of the
  // next, so the work between blocks counts too. The last block has no successor.
  function automatic real worst_block_spacing(int count);
    real worst = 0;
    real spacing;
    for (int first = 0; first + FIR_BLOCK < count; first += FIR_BLOCK) begin
      spacing = real'(out_cycles[first + FIR_BLOCK] - out_cycles[first]) / real'(FIR_BLOCK);
      if (spacing > worst)
        worst = spacing;
    end
    return worst;
  endfunction

  task automatic run_workload();
    int events_before;
    real active_start;
    real active_end;
    real fir_start;
    real fir_end;
    real idle_start;
    real idle_end;
    real spacing;
    logic [31:0] status;
    int outputs_before;
    int events_before_idle;

    // filterbank, with random gaps on both streams
    in_valid_percent = 60;
    out_ready_percent = 70;
    run_model_program("filterbank", 200000);

    // FIR with the host reading X and Y back to back; the output is always taken so that
    // sample_out shows the core's own pace.
    in_valid_percent = 90;
    out_ready_percent = 100;
    start_model_program("fir64", events_before);
    fir_running = 1;
    fork
      host_reads_during_run();
      begin
        wait_output(200000);
        fir_running = 0;
      end
    join

    if (out_total > FIR_BLOCK) begin
      spacing = worst_block_spacing(out_total);
      active_start = real'(out_cycles[0]) * period_ns;
      active_end = real'(out_cycles[out_total - 1]) * period_ns;
      $display("FIGURE fir_cycles_per_sample %0.2f", spacing);
      if (spacing > 38.0)
        error($sformatf("FIR takes %0.2f cycles per output sample, more than 38", spacing));
    end else begin
      error("fir64 gave too few outputs to measure");
      active_start = 0;
      active_end = 0;
    end

    // The host reads are no part of the workload, so its FIR share comes from a second run of
    // the same blocks without any bus traffic. The first run is halted in its WAIT and the
    // second starts from a core reset on the program's initial X and Y words.
    read_status(status);
    if (status[1:0] != 2'b10 || status[13:8] != 0)
      error($sformatf("fir64 with host reads: STATUS is 0x%08h, expected waiting on an empty input FIFO",
                      status));
    halt_core("fir64 with host reads");
    expect_pc(expected_pc, "fir64 with host reads");
    if (event_count - events_before != expected_events)
      error($sformatf("fir64 with host reads: %0d EVENT pulses, expected %0d", event_count - events_before,
                      expected_events));
    start_model_program("fir64", events_before, 1, 1);
    wait_output(200000);

    if (out_total > FIR_BLOCK) begin
      fir_start = real'(out_cycles[0]) * period_ns;
      fir_end = real'(out_cycles[out_total - 1]) * period_ns;
      $display("FIR without host reads: %0.2f cycles per sample", worst_block_spacing(out_total));
    end else begin
      error("fir64 without host reads gave too few outputs to measure");
      fir_start = 0;
      fir_end = 0;
    end

    // WAIT phase: the FIR waits for a block that never comes, with both clocks running and
    // no bus or stream traffic.
    core_cycles(100);
    read_status(status);
    if (status[1:0] != 2'b10)
      error($sformatf("WAIT phase: STATUS is 0x%08h, expected waiting and not halted", status));
    outputs_before = out_received;
    events_before_idle = event_count;
    core_cycles(4);
    idle_start = $realtime;
    core_cycles(IDLE_CYCLES);
    idle_end = $realtime;
    if (out_received != outputs_before || event_count != events_before_idle)
      error("WAIT phase: the core produced output while waiting");

    // a halt request ends the wait with PC at the WAIT
    halt_core("fir64");
    check_final_state("fir64", events_before);

    $display("FIGURE active_start_ns %0.1f", active_start);
    $display("FIGURE active_end_ns %0.1f", active_end);
    $display("FIGURE fir_start_ns %0.1f", fir_start);
    $display("FIGURE fir_end_ns %0.1f", fir_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  // ------------------------------------------------------------------------------------------
  // Branches
  // ------------------------------------------------------------------------------------------

  // Three measured cases, each between two EVENT pulses: a plain taken branch (one instruction
  // between the EVENT and the branch), a branch on a register written just before it, and a
  // branch at the target of another branch with 32-bit delay slots at odd halfwords.
  task automatic run_branch_timing(output int worst);
    int first_event;
    int measured [0:2];
    int after_halt;

    code_clear();
    // case 1: EVENT, BR always to an odd target
    put16(event_pulse());                 // 0
    put32(branch(0, 0, 7));               // 1
    put16(addq(2, 1));                    // 3 slot
    put16(addq(3, 1));                    // 4 slot
    put16(halt());                        // 5 skipped
    put16(halt());                        // 6 skipped
    put16(event_pulse());                 // 7 target

    // case 2: condition written by the instruction before the branch
    put16(event_pulse());                 // 8
    put16(addq(1, 1));                    // 9 R1 = 1
    put32(branch(2, 1, 19));              // 10 BR R1 != 0
    put32(movi(4, 16'h1234));             // 12 slot
    put32(movi(5, 16'h5678));             // 14 slot
    put16(halt());                        // 16 skipped
    put16(halt());                        // 17 skipped
    put16(halt());                        // 18 skipped
    put16(event_pulse());                 // 19 target

    // case 3: a branch whose target is another branch, with 32-bit slots
    put16(event_pulse());                 // 20
    put32(branch(0, 0, 27));              // 21
    put16(nop());                         // 23 slot
    put16(nop());                         // 24 slot
    put16(halt());                        // 25 skipped
    put16(halt());                        // 26 skipped
    put32(branch(4, 4, 37));              // 27 BR R4 >= 0
    put32(movi(6, 1));                    // 29 slot
    put32(movi(7, 2));                    // 31 slot
    put16(halt());                        // 33 skipped
    put16(halt());                        // 34 skipped
    put16(halt());                        // 35 skipped
    put16(halt());                        // 36 skipped
    put16(event_pulse());                 // 37 target

    // a branch not taken falls through after its slots
    put32(branch(1, 1, 5));               // 38 BR R1 == 0, not taken
    put16(addq(8, 3));                    // 40 slot
    put16(addq(8, 4));                    // 41 slot

    for (int r = 2; r <= 8; r++)
      put16(out_reg(r));                  // 42..48
    put16(halt());                        // 49
    after_halt = 50;

    streams_clear();
    out_expected[0] = 1;
    out_expected[1] = 1;
    out_expected[2] = 32'h1234;
    out_expected[3] = 32'h5678;
    out_expected[4] = 1;
    out_expected[5] = 2;
    out_expected[6] = 7;
    expect_outputs(7);

    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    first_event = event_count;
    code_start(0);
    wait_irq_halt(5000, "branch timing");
    wait_output(2000);
    expect_pc(after_halt, "branch timing");
    if (event_count - first_event != 6)
      stop_now($sformatf("branch timing: %0d EVENT pulses, expected 6", event_count - first_event));

    // EVENT to branch is one issue cycle in cases 1 and 3, two in case 2. The first branch of
    // case 3 takes at least the three cycles that its slots need, so the rest is charged to the
    // second one.
    measured[0] = int'(event_cycles[first_event + 1] - event_cycles[first_event]) - 1;
    measured[1] = int'(event_cycles[first_event + 3] - event_cycles[first_event + 2]) - 2;
    measured[2] = int'(event_cycles[first_event + 5] - event_cycles[first_event + 4]) - 1 - 3;
    $display("branch to target: %0d cycles plain, %0d with the condition just written, %0d at a target",
             measured[0], measured[1], measured[2]);
    worst = measured[0];
    for (int i = 1; i < 3; i++)
      if (measured[i] > worst)
        worst = measured[i];
  endtask

  // Pair the model program's EVENT pulses. Each measured branch has an EVENT one or two
  // instructions before it and an EVENT at its target.
  task automatic model_branch_timing(int events_before, inout int worst);
    int pairs = 0;
    int site;
    int address;
    int gap;
    logic [15:0] first;
    find_events();
    if (event_sites % 2 != 0 || event_count - events_before != event_sites) begin
      $display("branches: %0d EVENT sites and %0d pulses do not pair, model program not measured",
               event_sites, event_count - events_before);
      return;
    end
    for (int pair = 0; pair < event_sites / 2; pair++) begin
      site = event_addresses[2 * pair];
      address = site + 1;
      gap = 1;
      first = program_halfword(address);
      if (!(first[15:14] == 2'b10 && first[13:10] == 4'd3)) begin
        address += instruction_length(address);
        gap = 2;
      end
      first = program_halfword(address);
      if (first[15:14] == 2'b10 && first[13:10] == 4'd3) begin
        pairs++;
        gap = int'(event_cycles[events_before + 2 * pair + 1] - event_cycles[events_before + 2 * pair]) - gap;
        $display("branches: branch at halfword %0d reached its target after %0d cycles", address, gap);
        if (gap > worst)
          worst = gap;
      end
    end
    $display("branches: %0d branches of the model program measured", pairs);
  endtask

  // Branch conditions on a register that each kind of instruction writes just before the
  // branch, one instruction before it or long before it, with values at the edges of zero and sign
  localparam int CONDITION_CASES = 120;
  localparam int CONDITION_SLOTS = 256;

  function automatic bit condition_holds(int condition, logic [31:0] value);
    case (condition)
      1: return value == 0;
      2: return value != 0;
      3: return $signed(value) < 0;
      4: return $signed(value) >= 0;
      5: return $signed(value) > 0;
      default: return $signed(value) <= 0;
    endcase
  endfunction

  function automatic logic [31:0] edge_word();
    case (random_below(9))
      0, 1: return 32'h0000_0000;
      2: return 32'h0000_0001;
      3: return 32'hFFFF_FFFF;
      4: return 32'h8000_0000;
      5: return 32'h0001_0000;
      6: return 32'h7FFF_FFFF;
      7: return 32'h0000_8000;
      default: return 32'd1 << random_below(32);
    endcase
  endfunction

  function automatic logic [15:0] edge_half();
    case (random_below(6))
      0, 1: return 16'h0000;
      2: return 16'h0001;
      3: return 16'h8000;
      4: return 16'hFFFF;
      default: return 16'd1 << random_below(16);
    endcase
  endfunction

  task automatic set_register(int rd, logic [31:0] value);
    put32(movi(rd, value[15:0]));
    put32(movhi(rd, value[31:16]));
  endtask

  task automatic branch_conditions_code(output int outputs);
    logic [15:0] halves [0:1][0:2047];
    logic [31:0] value;
    logic [15:0] half;
    int inputs = 0;
    int kind;
    int rc;
    int marker;
    int source;
    int condition;
    int memory;
    int address;
    int load_kind;
    int target;
    int taken = 0;

    for (int m = 0; m < 2; m++)
      for (int a = 0; a < 2048; a++)
        halves[m][a] = 16'(random_below(65536));

    for (int index = 0; index < CONDITION_CASES; index++) begin
      kind = random_below(12);
      rc = random_below(kind == 8 || kind == 9 ? 8 : 16);
      marker = rc == 11 ? 12 : 11;
      source = rc == 9 ? 10 : 9;
      condition = 1 + random_below(6);
      memory = random_below(2);
      address = CONDITION_SLOTS + 4 * index;
      put32(movi(marker, 2 * index));

      // the last instruction here writes Rc
      case (kind)
        0: begin
          value = edge_word();
          set_register(rc, value);
        end
        1: begin
          value = edge_word();
          set_register(source, value);
          put16(alu(0, rc, source));
        end
        2: begin
          value = edge_word();
          set_register(source, value);
          put32(movi(rc, 0));
          put16(alu(1, rc, source));
        end
        3: begin
          value = edge_word();
          set_register(source, -value);
          put16(alu(11, rc, source));
        end
        4, 5: begin
          value = edge_word();
          address += random_below(2);
          {halves[memory][address + 1], halves[memory][address]} = value;
          put32(seta(memory, 0, 1, address));
          put16(load_store_short(memory, 0, 1, rc));
        end
        6, 7: begin
          half = edge_half();
          address += random_below(4);
          halves[memory][address] = half;
          value = {{16{half[15]}}, half};
          put32(seta(memory, 0, 1, address));
          put16(load_store_short(memory, 1, 1, rc));
        end
        8, 9: begin
          load_kind = 1 + random_below(2);
          if (load_kind == 1) begin
            value = edge_word();
            address += random_below(2);
            {halves[memory][address + 1], halves[memory][address]} = value;
          end else begin
            half = edge_half();
            address += random_below(4);
            halves[memory][address] = half;
            value = {{16{half[15]}}, half};
          end
          put32(seta(memory, 0, 1, address));
          if (memory == 0)
            put32(dual_move(move(load_kind, 1, rc), move(0, 0, 0)));
          else
            put32(dual_move(move(0, 0, 0), move(load_kind, 1, rc)));
        end
        10: begin
          value = edge_word();
          in_words[inputs] = value;
          inputs++;
          put16(in_reg(rc));
        end
        default: begin
          value = edge_word();
          set_register(source, value);
          put16(accumulate(5, 0, 0, source));
          put16(round_to(rc, 0, 0));
        end
      endcase

      // distance from the write to the branch: next, one between, or stored
      case (random_below(3))
        0: ;
        1: put16(nop());
        default: begin
          put16(nop());
          put16(nop());
          put16(nop());
        end
      endcase

      target = code_size + 5;
      put32(branch(condition, rc, target));
      put16(nop());
      put16(nop());
      put16(addq(marker, 1));
      put16(out_reg(marker));
      expect_word(index, 32'(2 * index + (condition_holds(condition, value) ? 0 : 1)));
      taken += int'(condition_holds(condition, value));
    end
    put16(halt());
    if (code_size > 2000)
      stop_now($sformatf("branch conditions: %0d halfwords of code do not fit", code_size));

    for (int m = 0; m < 2; m++)
      for (int w = CONDITION_SLOTS / 2; w < (CONDITION_SLOTS + 4 * CONDITION_CASES) / 2 + 2; w++)
        write_ok((m == 1 ? Y_BASE : X_BASE) + 16'(4 * w), {halves[m][2 * w + 1], halves[m][2 * w]});
    in_total = inputs;
    outputs = CONDITION_CASES;
    $display("branch conditions: %0d taken of %0d, %0d on input words", taken, CONDITION_CASES, inputs);
  endtask

  // Zero flags bit by bit: each value has a single bit set, so a compare that misses one bit
  // takes a BRNE wrongly. The branch follows the write at once and skips an ADDQ that counts
  // the misses in R2 (register results) and R3 (loads), and R4 counts real zeros.
  localparam int FLAG_HALVES = 64;
  localparam int FLAG_TABLE  = 1024;

  task automatic flag_case(logic [15:0] write_code [0:1], int words, int counter);
    for (int i = 0; i < words; i++)
      put16(write_code[i]);
    put32(branch(2, 1, code_size + 5));
    put16(nop());
    put16(nop());
    put16(addq(counter, 1));
  endtask

  task automatic flag_sweep_code(output int outputs);
    logic [15:0] write_code [0:1];
    logic [15:0] table_half [0:FLAG_HALVES-1];
    logic [31:0] value;

    // register results: MOVHI writes last
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value = 32'd1 << bit_index;
      put32(movi(1, value[15:0]));
      write_code[0] = movhi(1, value[31:16]) >> 16;
      write_code[1] = movhi(1, value[31:16]);
      flag_case(write_code, 2, 2);
    end

    // 16-bit loads of halfword k with bit k / 4 set, so that every bit of each halfword
    // position of both banks is seen alone
    for (int k = 0; k < FLAG_HALVES; k++)
      table_half[k] = 16'd1 << (k / 4);
    for (int memory = 0; memory < 2; memory++) begin
      put32(seta(memory, 0, 1, FLAG_TABLE));
      put32(seta(memory, 1, 1, 1));
      write_code[0] = load_store_short(memory, 1, 1, 1);
      for (int k = 0; k < FLAG_HALVES; k++)
        flag_case(write_code, 1, 3);
      for (int k = 0; k < FLAG_HALVES / 2; k++)
        write_ok((memory == 1 ? Y_BASE : X_BASE) + 16'(FLAG_TABLE * 2 + 4 * k), {table_half[2 * k + 1], table_half[2 * k]});
    end

    // zeros from both kinds, and a 32-bit load whose halves are zero at both alignments
    for (int memory = 0; memory < 2; memory++) begin
      write_ok((memory == 1 ? Y_BASE : X_BASE) + 16'(FLAG_TABLE * 2 + 4 * FLAG_HALVES), 32'h0);
      write_ok((memory == 1 ? Y_BASE : X_BASE) + 16'(FLAG_TABLE * 2 + 4 * FLAG_HALVES + 4), 32'h0);
      put32(seta(memory, 0, 1, FLAG_TABLE + 2 * FLAG_HALVES));
      write_code[0] = load_store_short(memory, 0, 1, 1);
      flag_case(write_code, 1, 4);
      flag_case(write_code, 1, 4);
    end
    put32(movi(1, 0));
    flag_case(write_code, 0, 4);
    put16(out_reg(2));
    put16(out_reg(3));
    put16(out_reg(4));
    put16(halt());

    expect_word(0, 0);
    expect_word(1, 0);
    expect_word(2, 5);
    outputs = 3;
  endtask

  // The zero flag that each register keeps, written by the ALU and by loads from X and Y, zero
  // and not zero, and read by a branch three instructions later. Register r + 1 holds the
  // case number, which the branch leaves alone when it is taken.
  localparam int FLAG_STORE = 1536;

  task automatic stored_flags_code(output int outputs);
    logic [31:0] value;
    int marker;
    int cases = 0;
    int loads [0:1];

    for (int memory = 0; memory < 2; memory++) begin
      put32(seta(memory, 0, 2, FLAG_STORE));
      put32(seta(memory, 1, 2, 2));
      loads[memory] = 0;
    end

    for (int r = 0; r < 16; r++) begin
      marker = (r + 1) % 16;
      for (int writer = 0; writer < 3; writer++) begin
        for (int zero = 0; zero < 2; zero++) begin
          value = zero == 1 ? 32'd0 : 32'd1 << ((5 * r + 11 * writer) % 32);
          put32(movi(marker, cases));
          if (writer == 0) begin
            set_register(r, value);
          end else begin
            write_ok((writer == 2 ? Y_BASE : X_BASE) + 16'(2 * FLAG_STORE + 4 * loads[writer - 1]), value);
            loads[writer - 1]++;
            put16(load_store_short(writer - 1, 0, 2, r));
          end
          put16(nop());
          put16(nop());
          put16(nop());
          put32(branch(zero == 1 ? 1 : 2, r, code_size + 5));
          put16(nop());
          put16(nop());
          put16(addq(marker, 1));
          put16(out_reg(marker));
          expect_word(cases, 32'(cases));
          cases++;
        end
      end
    end
    put16(halt());
    outputs = cases;
  endtask

  task automatic run_branches();
    int worst;
    int events_before;
    int outputs;
    run_branch_timing(worst);

    // branch conditions and zero flags, one generated program each
    for (int part = 0; part < 3; part++) begin
      streams_clear();
      apply_resets(1, 0, RESET_MIN_CYCLES);
      code_clear();
      case (part)
        0: branch_conditions_code(outputs);
        1: flag_sweep_code(outputs);
        default: stored_flags_code(outputs);
      endcase
      run_code(part == 0 ? "branch conditions" : part == 1 ? "zero flags" : "stored zero flags", outputs,
               code_size, 32'h1);
    end
    start_model_program("branches", events_before);
    wait_program_end("branches", 100000);
    check_final_state("branches", events_before);
    model_branch_timing(events_before, worst);
    $display("FIGURE branch_target_cycles %0d", worst);
    if (worst > 5)
      error($sformatf("a taken branch reached its target after %0d cycles, more than 5", worst));
  endtask

  // ------------------------------------------------------------------------------------------
  // Dependent MACs
  // ------------------------------------------------------------------------------------------

  function automatic logic [31:0] mac_single(int op, int acc, int rx, int rx_high, int ry, int ry_high);
    return {1'b1, 1'b0, 4'd7, 2'(op), 2'(acc), 4'(rx), 1'(rx_high), 4'(ry), 1'(ry_high), 12'd0};
  endfunction

  function automatic logic [31:0] mac_dual(int op0, int acc0, int op1, int acc1, int rx, int ry);
    return {2'b11, 2'(op0), 2'(acc0), 2'(op1), 2'(acc1), 4'(rx), 4'(ry), 7'd0, 7'd0};
  endfunction

  // INX with modify 0 none, 1 post +M, 2 post +k, 3 pre +k
  function automatic logic [31:0] inx(int memory, int pointer, int modify, int offset);
    return {1'b1, 1'b0, 4'd11, 1'(memory), 2'd0, 2'(pointer), 4'd0, 2'(modify), 4'd0, 11'(offset)};
  endfunction

  function automatic logic [31:0] outr(int acc, int shift);
    return {1'b1, 1'b0, 4'd10, 2'(acc), 19'd0, 5'(shift)};
  endfunction

  function automatic logic [31:0] movhi(int rd, int k);
    return {1'b1, 1'b0, 4'd1, 6'd0, 4'(rd), 16'(k)};
  endfunction

  // Q15 x Q15 product, shifted left by one and sign-extended to 40 bits
  function automatic logic signed [39:0] product(logic [15:0] a, logic [15:0] b);
    logic signed [31:0] full;
    full = $signed(a) * $signed(b);
    return 40'($signed({full, 1'b0}));
  endfunction

  function automatic logic [31:0] saturate(logic signed [39:0] value);
    if (value > 40'sh00_7FFF_FFFF)
      return 32'h7FFF_FFFF;
    if (value < -40'sh00_8000_0000)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  task automatic run_mac_timing(output int worst);
    int first_event;
    int chain = 24;
    int stalls [0:1];
    logic [15:0] a0 = 16'h0123;
    logic [15:0] a1 = 16'hF234;
    logic [15:0] b0 = 16'h0345;
    logic [15:0] b1 = 16'h0456;
    logic signed [39:0] sum0 = 0;
    logic signed [39:0] sum1 = 0;
    logic signed [39:0] sum2 = 0;

    code_clear();
    put32(movi(1, a0));
    put32(movhi(1, a1));
    put32(movi(2, b0));
    put32(movhi(2, b1));
    put16(nop());
    put16(nop());
    put16(event_pulse());
    for (int i = 0; i < chain; i++)
      put32(mac_dual(1, 0, 1, 1, 1, 2));
    put16(event_pulse());
    for (int i = 0; i < chain; i++)
      put32(mac_single(i == 0 ? 3 : (i % 3 == 2 ? 2 : 1), 2, 1, 0, 2, 1));
    put16(event_pulse());
    put32(outr(0, 0));
    put32(outr(1, 0));
    put32(outr(2, 0));
    put16(halt());

    for (int i = 0; i < chain; i++) begin
      sum0 += product(a0, b0);
      sum1 += product(a1, b1);
      if (i == 0)
        sum2 = product(a0, b1);
      else if (i % 3 == 2)
        sum2 -= product(a0, b1);
      else
        sum2 += product(a0, b1);
    end
    streams_clear();
    out_expected[0] = saturate(sum0);
    out_expected[1] = saturate(sum1);
    out_expected[2] = saturate(sum2);
    expect_outputs(3);

    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    first_event = event_count;
    code_start(0);
    wait_irq_halt(5000, "MAC chain");
    wait_output(2000);
    if (event_count - first_event != 3)
      stop_now($sformatf("MAC chain: %0d EVENT pulses, expected 3", event_count - first_event));
    stalls[0] = int'(event_cycles[first_event + 1] - event_cycles[first_event]) - (chain + 1);
    stalls[1] = int'(event_cycles[first_event + 2] - event_cycles[first_event + 1]) - (chain + 1);
    $display("MAC chain: %0d stall cycles in %0d dual MACs, %0d in %0d single MACs",
             stalls[0], chain, stalls[1], chain);
    worst = stalls[0] > stalls[1] ? stalls[0] : stalls[1];
  endtask

  // Nested loops with short bodies of random length and alignment, so that the two ends often
  // fall in one fetch pair. Each LOOP costs three cycles to its top and every other instruction
  // one, so a pair with an outer count n, an inner count m, an inner body of b and an outer tail
  // of c instructions takes 3 + n * (3 + m * b + c) cycles.
  localparam int LOOP_CASES  = 40;
  localparam int ISSUE_COUNT = 400;

  int loop_expected [0:LOOP_CASES-1];

  task automatic loop_timing_code();
    int outer_count;
    int inner_count;
    int body;
    int tail;
    int outer_loop;
    int inner_loop;

    for (int i = 0; i < LOOP_CASES; i++) begin
      for (int pad = random_below(3); pad > 0; pad--)
        put16(nop());
      outer_count = 1 + random_below(4);
      inner_count = random_below(5);
      body = 1 + random_below(3);
      tail = 1 + random_below(3);
      put16(event_pulse());
      outer_loop = code_size;
      put32(32'h0);
      inner_loop = code_size;
      put32(32'h0);
      for (int j = 0; j < body; j++)
        if (chance(40))
          put32(movi(9, j));
        else
          put16(nop());
      code[inner_loop] = loop_count(inner_count, code_size) >> 16;
      code[inner_loop + 1] = 16'(loop_count(inner_count, code_size));
      for (int j = 0; j < tail; j++)
        if (chance(40))
          put32(movi(10, j));
        else
          put16(nop());
      code[outer_loop] = loop_count(outer_count, code_size) >> 16;
      code[outer_loop + 1] = 16'(loop_count(outer_count, code_size));
      put16(event_pulse());
      loop_expected[i] = 1 + 3 + outer_count * (3 + (inner_count > 1 ? inner_count : 1) * body + tail);
    end
    put16(halt());
  endtask

  task automatic loop_timing_check(int first_event);
    int seen;
    if (event_count - first_event != 2 * LOOP_CASES)
      stop_now($sformatf("loop timing: %0d EVENT pulses, expected %0d", event_count - first_event, 2 * LOOP_CASES));
    for (int i = 0; i < LOOP_CASES; i++) begin
      seen = int'(event_cycles[first_event + 2 * i + 1] - event_cycles[first_event + 2 * i]);
      if (seen != loop_expected[i])
        error($sformatf("loop timing: nested pair %0d took %0d cycles, expected %0d", i, seen, loop_expected[i]));
    end
    $display("loop timing: %0d nested loop pairs timed", LOOP_CASES);
  endtask

  // Straight-line code of 16- and 32-bit instructions in random order and alignment issues one
  // instruction a cycle from the first one after RUN on, since outside taken branches no fetch
  // stall is specified. No instruction reads or rewrites a register that the one before it wrote.
  task automatic issue_timing_code();
    int previous = 0;
    int rd;
    int rs;
    int k;
    int run_left = 0;
    bit run_long = 0;
    logic [31:0] values [0:8];

    for (int r = 0; r <= 8; r++)
      values[r] = 0;
    put16(event_pulse());
    for (int i = 0; i < ISSUE_COUNT; i++) begin
      do
        rd = 1 + random_below(8);
      while (rd == previous);
      do
        rs = 1 + random_below(8);
      while (rs == previous);
      k = random_below(65536);

      // runs of one length, so that every mix of lengths meets every phase of the buffer
      if (run_left == 0) begin
        run_long = !run_long;
        run_left = 1 + random_below(run_long ? 8 : 3);
      end
      run_left--;
      case (run_long ? 3 + random_below(2) : random_below(3))
        0: begin
          put16(nop());
          rd = 0;
        end
        1: begin
          put16(addq(rd, k));
          values[rd] = values[rd] + 32'($signed(8'(k)));
        end
        2: begin
          put16(alu(0, rd, rs));
          values[rd] = values[rs];
        end
        3: begin
          put32(movi(rd, k));
          values[rd] = 32'($signed(16'(k)));
        end
        default: begin
          put32(addi(rd, rs, k));
          values[rd] = values[rs] + 32'($signed(16'(k)));
        end
      endcase
      previous = rd;
    end
    put16(event_pulse());
    for (int r = 1; r <= 8; r++) begin
      put16(out_reg(r));
      expect_word(r - 1, values[r]);
    end
    put16(halt());
  endtask

  task automatic issue_timing_check(int first_event);
    int lost;
    if (event_count - first_event != 2)
      stop_now($sformatf("straight-line issue: %0d EVENT pulses, expected 2", event_count - first_event));
    lost = int'(event_cycles[first_event + 1] - event_cycles[first_event]) - (ISSUE_COUNT + 1);
    $display("straight-line issue: %0d cycles lost in %0d instructions", lost, ISSUE_COUNT);
    if (lost != 0)
      error($sformatf("straight-line issue: %0d cycles lost in %0d instructions of mixed length", lost, ISSUE_COUNT));
  endtask

  // Pairs of instructions between two EVENTs, each with the cycles that the interlock table of
  // the specification makes the second one lose.
  task automatic run_interlock_timing();
    int first_event;
    int cases = 0;
    int seen;
    int lost [0:31];

    code_clear();
    for (int r = 1; r <= 4; r++)
      put32(movi(r, 16'h0100 * r + 16'h0011));
    for (int a = 0; a < 4; a++)
      put16(accumulate(5, a, 0, a + 1));
    for (int memory = 0; memory < 2; memory++) begin
      put32(seta(memory, 0, 3, 700));
      put32(seta(memory, 1, 3, 1));
    end
    put16(nop());
    put16(nop());

    `define INTERLOCK_CASE(first, second, cycles) \
      put16(event_pulse()); first; second; lost[cases] = cycles; cases++;

    `INTERLOCK_CASE(put16(addq(1, 1)), put16(alu(1, 2, 1)), 1)
    `INTERLOCK_CASE(put16(addq(1, 1)), put16(addq(2, 1)), 0)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put32(outr(0, 0)), 1)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put32(outr(1, 0)), 0)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put16(accumulate(1, 1, 0, 0)), 1)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put16(accumulate(1, 0, 1, 0)), 0)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put16(accumulate(6, 0, 0, 1)), 0)
    `INTERLOCK_CASE(put32(mac_single(1, 1, 1, 0, 2, 0)), put16(accumulate(2, 2, 1, 0)), 1)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put32(mac_single(1, 0, 3, 0, 4, 0)), 0)
    `INTERLOCK_CASE(put32(mac_dual(1, 0, 2, 1, 1, 2)), put32(mac_dual(1, 0, 1, 1, 3, 4)), 0)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put32(shift_accumulator(0, 1)), 1)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put16(round_to(5, 0, 16)), 1)
    `INTERLOCK_CASE(put16(accumulate(5, 2, 0, 1)), put16(accumulate(1, 3, 2, 0)), 1)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put16(accumulate(3, 1, 2, 0)), 0)
    `INTERLOCK_CASE(put32(mac_single(1, 0, 1, 0, 2, 0)), put16(accumulate(7, 1, 0, 0)), 1)
    `INTERLOCK_CASE(put32(mac_single(1, 1, 1, 0, 2, 0)), put16(accumulate(4, 2, 1, 0)), 1)
    `INTERLOCK_CASE(put32(mac_single(1, 1, 1, 0, 2, 0)), put16(accumulate(2, 2, 3, 0)), 0)
    `INTERLOCK_CASE(put16(addq(3, 1)), put16(accumulate(5, 1, 0, 3)), 1)
    `INTERLOCK_CASE(put32(mac_single(1, 2, 1, 0, 2, 0)), put16(accumulate(0, 2, 0, 0)), 0)
    `INTERLOCK_CASE(put16(addq(0, 1)), put32(inx(0, 3, 1, 0)), 0)
    `INTERLOCK_CASE(put16(addq(0, 1)), put32(inx(1, 3, 1, 0)), 0)
    `INTERLOCK_CASE(put32(movi(0, 0)), put32(inx(0, 3, 1, 0)), 0)
    `INTERLOCK_CASE(put32(movi(0, 0)), put32(inx(1, 3, 1, 0)), 0)
    `undef INTERLOCK_CASE

    put16(event_pulse());
    put16(halt());

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    expect_outputs(2);
    out_checking = 0;
    in_words[0] = 32'hAAAA_1234;
    in_words[1] = 32'h1111_4321;
    in_words[2] = 32'h5555_8765;
    in_words[3] = 32'h2222_F00F;
    in_total = 4;
    first_event = event_count;
    code_start(0);
    wait_irq_halt(5000, "interlocks");
    wait_output(500);
    if (event_count - first_event != cases + 1)
      stop_now($sformatf("interlocks: %0d EVENT pulses, expected %0d", event_count - first_event, cases + 1));
    for (int i = 0; i < cases; i++) begin
      seen = int'(event_cycles[first_event + i + 1] - event_cycles[first_event + i]) - 3;
      if (seen != lost[i])
        error($sformatf("interlock case %0d lost %0d cycles, the specification gives %0d", i, seen, lost[i]));
    end
    read_expect(X_BASE + 16'd1400, 32'h8765_1234, "INX into X");
    read_expect(Y_BASE + 16'd1400, 32'hF00F_4321, "INX into Y");
    $display("interlocks: %0d instruction pairs timed", cases);
  endtask

  // Straight-line code between the model program's EVENT pairs
  task automatic model_mac_timing(int events_before, inout int worst);
    int expected;
    int seen;
    find_events();
    if (event_sites % 2 != 0 || event_count - events_before != event_sites) begin
      $display("mac_chain: %0d EVENT sites and %0d pulses do not pair, model program not measured",
               event_sites, event_count - events_before);
      return;
    end
    for (int pair = 0; pair < event_sites / 2; pair++) begin
      expected = instructions_between(event_addresses[2 * pair], event_addresses[2 * pair + 1]);
      seen = int'(event_cycles[events_before + 2 * pair + 1] - event_cycles[events_before + 2 * pair]);
      $display("mac_chain: %0d cycles for %0d instructions between EVENTs", seen, expected);
      if (seen - expected > worst)
        worst = seen - expected;
    end
  endtask

  task automatic run_mac();
    int worst;
    int events_before;
    int first_event;
    run_mac_timing(worst);
    run_interlock_timing();

    // issue timing of straight-line code and of nested loops
    for (int part = 0; part < 2; part++) begin
      streams_clear();
      apply_resets(1, 0, RESET_MIN_CYCLES);
      code_clear();
      if (part == 0)
        issue_timing_code();
      else
        loop_timing_code();
      first_event = event_count;
      run_code(part == 0 ? "straight-line issue" : "loop timing", part == 0 ? 8 : 0, code_size, 32'h1);
      if (part == 0)
        issue_timing_check(first_event);
      else
        loop_timing_check(first_event);
    end
    start_model_program("mac_chain", events_before);
    wait_program_end("mac_chain", 100000);
    check_final_state("mac_chain", events_before);
    model_mac_timing(events_before, worst);
    $display("FIGURE mac_stall_cycles %0d", worst);
    if (worst != 0)
      error($sformatf("dependent MACs stalled for %0d cycles", worst));
  endtask

  // ------------------------------------------------------------------------------------------
  // Directed programs
  // ------------------------------------------------------------------------------------------

  function automatic logic [31:0] seta(int unit, int register, int pointer, int value);
    return {1'b1, 1'b0, 4'd6, 1'(unit), 3'(register), 2'(pointer), 1'b0, 4'd0, 4'd0, 11'(value)};
  endfunction

  function automatic logic [31:0] seta_from(int unit, int register, int pointer, int rs);
    return {1'b1, 1'b0, 4'd6, 1'(unit), 3'(register), 2'(pointer), 1'b1, 4'(rs), 4'd0, 11'd0};
  endfunction

  // kind 0 LD32, 1 LD16, 2 ST32, 3 ST16; modify 0 none, 1 post +M, 2 post +k, 3 pre +k
  function automatic logic [31:0] load_store(int memory, int kind, int pointer, int rd, int modify, int offset);
    return {1'b1, 1'b0, 4'd5, 1'(memory), 2'(kind), 2'(pointer), 4'(rd), 2'(modify), 4'd0, 11'(offset)};
  endfunction

  function automatic logic [15:0] load_store_short(int memory, int kind, int pointer, int rd);
    return 16'h6000 | 16'(memory << 11) | 16'(kind << 9) | 16'(pointer << 7) | 16'(rd);
  endfunction

  // A dual MAC move is {kind, pointer, register}, kind 0 none, 1 LD32, 2 LD16, 3 ST16
  function automatic logic [6:0] move(int kind, int pointer, int register);
    return {2'(kind), 2'(pointer), 3'(register)};
  endfunction

  function automatic logic [31:0] dual_move(logic [6:0] x_move, logic [6:0] y_move);
    return {2'b11, 2'd0, 2'd0, 2'd0, 2'd0, 4'd0, 4'd0, x_move, y_move};
  endfunction

  function automatic logic [15:0] accumulate(int op, int an, int am, int rs);
    return 16'h4000 | 16'(op << 8) | 16'(an << 6) | 16'(am << 4) | 16'(rs);
  endfunction

  function automatic logic [15:0] round_to(int rd, int an, int shift);
    return 16'h5000 | 16'(rd << 8) | 16'(an << 6) | 16'(shift & 5'h1F);
  endfunction

  function automatic logic [31:0] shift_accumulator(int an, int shift);
    return {1'b1, 1'b0, 4'd9, 2'(an), 18'd0, 6'(shift)};
  endfunction

  // Halfword patterns of X and Y for the load tests, negative in X and positive in Y
  function automatic logic [15:0] x_half(int address);
    return 16'h9000 + 16'(address * 3);
  endfunction

  function automatic logic [15:0] y_half(int address);
    return 16'h3000 + 16'(address * 5);
  endfunction

  function automatic logic [31:0] memory_pair(bit use_y, int address);
    return use_y ? {y_half(address + 1), y_half(address)} : {x_half(address + 1), x_half(address)};
  endfunction

  function automatic logic [31:0] memory_half(bit use_y, int address);
    logic [15:0] half;
    half = use_y ? y_half(address) : x_half(address);
    return {{16{half[15]}}, half};
  endfunction

  task automatic load_patterns(int first_word, int words);
    for (int w = first_word; w < first_word + words; w++) begin
      write_ok(X_BASE + 16'(4 * w), memory_pair(0, 2 * w));
      write_ok(Y_BASE + 16'(4 * w), memory_pair(1, 2 * w));
    end
  endtask

  task automatic expect_word(int index, logic [31:0] value);
    out_expected[index] = value;
  endtask

  task automatic run_code(string name, int outputs, int end_pc, logic [31:0] irq_expected);
    logic [31:0] data;
    expect_outputs(outputs);
    code_load();
    code_start(0);
    wait_irq_halt(20000, name);
    wait_output(2000);
    expect_pc(end_pc, name);
    read_irq_status(irq_expected[2:0], name, data);
    $display("program %s: %0d halfwords, %0d output words checked", name, code_size, outputs);
  endtask

  // Loads of every halfword alignment in both memories, and dual moves into R0 to R7 through
  // both moves, so that both register write ports reach every register.
  task automatic directed_loads();
    int outputs = 0;
    int base;

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    load_patterns(0, 48);
    code_clear();

    for (int memory = 0; memory < 2; memory++) begin
      base = 8 + 24 * memory;
      put32(seta(memory, 0, 1, base));
      put32(seta(memory, 1, 1, 1));
      for (int i = 0; i < 4; i++)
        put16(load_store_short(memory, 1, 1, 1 + i));
      for (int i = 0; i < 4; i++)
        put16(load_store_short(memory, 0, 1, 5 + i));
      for (int i = 0; i < 4; i++)
        put32(load_store(memory, 0, 1, 9 + i, 3, 2 * i + 1));
      for (int r = 1; r <= 12; r++)
        put16(out_reg(r));
      for (int i = 0; i < 4; i++)
        expect_word(outputs + i, memory_half(memory, base + i));
      for (int i = 0; i < 4; i++)
        expect_word(outputs + 4 + i, memory_pair(memory, base + 4 + i));
      for (int i = 0; i < 4; i++)
        expect_word(outputs + 8 + i, memory_pair(memory, base + 8 + (i + 1) * (i + 1)));
      outputs += 12;
    end

    // dual moves, X into R0 to R3 and Y into R4 to R7, then the other way round
    put32(seta(0, 0, 0, 64));
    put32(seta(0, 1, 0, 2));
    put32(seta(1, 0, 0, 72));
    put32(seta(1, 1, 0, 2));
    for (int group = 0; group < 2; group++) begin
      for (int i = 0; i < 4; i++)
        put32(dual_move(move(1, 0, group == 0 ? i : 4 + i), move(1, 0, group == 0 ? 4 + i : i)));
      for (int r = 0; r < 8; r++)
        put16(out_reg(r));
      for (int i = 0; i < 4; i++) begin
        expect_word(outputs + (group == 0 ? i : 4 + i), memory_pair(0, 64 + 8 * group + 2 * i));
        expect_word(outputs + (group == 0 ? 4 + i : i), memory_pair(1, 72 + 8 * group + 2 * i));
      end
      outputs += 8;
    end

    // LD16 moves, both moves into one register (the Y value wins), and ST16 of the old value
    put32(seta(0, 1, 0, 1));
    put32(seta(1, 1, 0, 1));
    put32(dual_move(move(2, 0, 6), move(2, 0, 7)));
    put32(dual_move(move(1, 0, 5), move(1, 0, 5)));
    put32(seta(1, 0, 1, 90));
    put32(seta(1, 1, 1, 1));
    put32(dual_move(move(1, 0, 6), move(3, 1, 6)));
    put16(out_reg(6));
    put16(out_reg(7));
    put16(out_reg(5));
    expect_word(outputs, memory_pair(0, 82));
    expect_word(outputs + 1, memory_half(1, 88));
    expect_word(outputs + 2, memory_pair(1, 89));
    outputs += 3;
    put16(halt());

    run_code("loads", outputs, code_size, 32'h1);
    read_expect(Y_BASE + 16'd180, {y_half(91), x_half(80)}, "ST16 move of the register before the load");
  endtask

  function automatic logic [31:0] addi(int rd, int rs, int k);
    return {1'b1, 1'b0, 4'd2, 2'd0, 4'(rd), 4'(rs), 16'(k)};
  endfunction

  // Every register read through each of the four read ports (OUT, ADDI, X store and Y store
  // data), once with a pattern and once with its complement, so that every bit is seen at
  // both levels.
  logic [31:0] port_values [0:1][0:15];

  task automatic register_ports_code(output int outputs);
    logic [31:0] pattern;

    outputs = 0;
    for (int memory = 0; memory < 2; memory++) begin
      put32(seta(memory, 0, 0, 128));
      put32(seta(memory, 1, 0, 2));
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < 16; r++) begin
        pattern = {16'(r * 16'h1111), 16'hA5C3 ^ 16'(r << 4)};
        port_values[pass][r] = pass == 0 ? pattern : ~pattern;
        set_register(r, port_values[pass][r]);
      end
      for (int r = 0; r < 16; r++) begin
        put16(out_reg(r));
        put32(load_store(0, 2, 0, r, 1, 0));
        put32(load_store(1, 2, 0, r, 1, 0));
        expect_word(outputs, port_values[pass][r]);
        outputs++;
      end
      for (int r = 0; r < 16; r++) begin
        put32(addi(r, r, 1));
        put16(out_reg(r));
        expect_word(outputs, port_values[pass][r] + 1);
        outputs++;
      end
    end
    put16(halt());
  endtask

  task automatic register_ports_check();
    for (int pass = 0; pass < 2; pass++)
      for (int r = 0; r < 16; r++) begin
        read_expect(X_BASE + 16'(256 + 64 * pass + 4 * r), port_values[pass][r], "register stored to X");
        read_expect(Y_BASE + 16'(256 + 64 * pass + 4 * r), port_values[pass][r], "register stored to Y");
      end
  endtask

  function automatic logic [31:0] saturate_sum(logic [31:0] a, logic [31:0] b, bit subtract);
    logic signed [32:0] wide;
    wide = subtract ? 33'($signed(a)) - 33'($signed(b)) : 33'($signed(a)) + 33'($signed(b));
    if (wide > 33'sh0_7FFF_FFFF)
      return 32'h7FFF_FFFF;
    if (wide < -33'sh0_8000_0000)
      return 32'h8000_0000;
    return wide[31:0];
  endfunction

  // Random adds and subtracts of the ALU, with operands whose carries run far
  task automatic arithmetic_code(output int outputs);
    logic [31:0] registers [1:6];
    int rd;
    int rs;
    int k;

    outputs = 0;
    for (int i = 0; i < 160; i++) begin
      if (i % 6 == 0) begin
        for (int r = 1; r <= 6; r++) begin
          case (random_below(4))
            0: registers[r] = 32'hFFFF_FFFF >> random_below(32);
            1: registers[r] = ~(32'hFFFF_FFFF >> random_below(32));
            default: registers[r] = {16'(random_below(65536)), 16'(random_below(65536))};
          endcase
          set_register(r, registers[r]);
        end
      end
      rd = 1 + random_below(6);
      rs = 1 + random_below(6);
      k = random_below(65536);
      case (random_below(7))
        0: begin
          put16(alu(1, rd, rs));
          registers[rd] = registers[rd] + registers[rs];
        end
        1: begin
          put16(alu(2, rd, rs));
          registers[rd] = registers[rd] - registers[rs];
        end
        2: begin
          put16(alu(9, rd, rs));
          registers[rd] = saturate_sum(registers[rd], registers[rs], 0);
        end
        3: begin
          put16(alu(10, rd, rs));
          registers[rd] = saturate_sum(registers[rd], registers[rs], 1);
        end
        4: begin
          put16(alu(11, rd, rs));
          registers[rd] = -registers[rs];
        end
        5: begin
          put32(addi(rd, rs, k));
          registers[rd] = registers[rs] + 32'($signed(16'(k)));
        end
        default: begin
          put16(addq(rd, k));
          registers[rd] = registers[rd] + 32'($signed(8'(k)));
        end
      endcase
      put16(out_reg(rd));
      expect_word(outputs, registers[rd]);
      outputs++;
    end
    put16(halt());
  endtask

  // Modulo, bit-reversed and post-modify stepping on every pointer set of both address units.
  // B and L are set in both orders, since the unit keeps B + L - 1 from whichever comes last.
  function automatic int modulo_step(int index, int step, int base, int length);
    int result;
    result = index + step;
    if (result >= base + length)
      result -= length;
    else if (result < base)
      result += length;
    return result;
  endfunction

  function automatic int bit_reverse_step(int index, int step, int length);
    int bits = $clog2(length);
    int mask = length - 1;
    int low = 0;
    int sum;
    for (int i = 0; i < bits; i++) begin
      if ((index & (1 << i)) != 0)
        low |= 1 << (bits - 1 - i);
      if ((step & (1 << i)) != 0)
        low += 1 << (bits - 1 - i);
    end
    sum = 0;
    for (int i = 0; i < bits; i++)
      if ((low & (1 << i)) != 0)
        sum |= 1 << (bits - 1 - i);
    return (index & ~mask & 16'h7FF) | sum;
  endfunction

  task automatic pointer_sets_code(output int outputs);
    int base;
    int length;
    int modifier;
    int index;
    int step;

    outputs = 0;
    load_patterns(0, 320);
    for (int memory = 0; memory < 2; memory++) begin
      for (int pointer = 0; pointer < 4; pointer++) begin
        base = 16 + 120 * pointer + 8 * memory;
        length = 20 + 6 * pointer + memory;
        modifier = 7 + pointer;
        if ((memory + pointer) % 2 == 0) begin
          put32(seta(memory, 3, pointer, base));
          put32(seta(memory, 2, pointer, length));
        end else begin
          put32(seta(memory, 2, pointer, length));
          put32(seta(memory, 3, pointer, base));
        end
        put32(seta(memory, 4, pointer, 1));
        put32(seta(memory, 1, pointer, modifier));
        index = base + length - 3;
        put32(seta(memory, 0, pointer, index));

        // five steps by M across the top, two by k across the bottom
        for (int i = 0; i < 7; i++) begin
          step = i < 5 ? modifier : -(length - 2);
          if (i < 5)
            put16(load_store_short(memory, 1, pointer, 1 + i));
          else
            put32(load_store(memory, 1, pointer, 1 + i, 2, step));
          expect_word(outputs + i, memory_half(memory, index));
          index = modulo_step(index, step, base, length);
        end
        for (int i = 0; i < 7; i++)
          put16(out_reg(1 + i));
        outputs += 7;

        // bit-reversed over 16 halfwords
        put32(seta(memory, 4, pointer, 2));
        put32(seta(memory, 2, pointer, 16));
        index = 512 + 32 * pointer + 5;
        put32(seta(memory, 0, pointer, index));
        for (int i = 0; i < 3; i++) begin
          put32(load_store(memory, 1, pointer, 1 + i, 2, 8 >> i));
          expect_word(outputs + i, memory_half(memory, index));
          index = bit_reverse_step(index, 8 >> i, 16);
        end
        for (int i = 0; i < 3; i++)
          put16(out_reg(1 + i));
        outputs += 3;
      end
    end
    put16(halt());
  endtask

  // Every pointer set as a core reset leaves it, after the pointer sets program has set them all:
  // I, M, B and MODE must be zero. Two loads through each pointer stay at halfword 0, then a
  // modulo buffer given only L wraps at B = 0.
  task automatic pointer_reset_code(output int outputs);
    outputs = 0;
    for (int memory = 0; memory < 2; memory++) begin
      for (int pointer = 0; pointer < 4; pointer++) begin
        put16(load_store_short(memory, 1, pointer, 1));
        put16(load_store_short(memory, 1, pointer, 2));
        put32(seta(memory, 2, pointer, 16 + 4 * pointer));
        put32(seta(memory, 4, pointer, 1));
        put32(seta(memory, 0, pointer, 14 + 4 * pointer));
        put32(load_store(memory, 1, pointer, 3, 2, 4));
        put32(load_store(memory, 1, pointer, 4, 2, 4));
        for (int r = 1; r <= 4; r++)
          put16(out_reg(r));
        expect_word(outputs, memory_half(memory, 0));
        expect_word(outputs + 1, memory_half(memory, 0));
        expect_word(outputs + 2, memory_half(memory, 14 + 4 * pointer));
        expect_word(outputs + 3, memory_half(memory, 2));
        outputs += 4;
      end
    end
    put16(halt());
  endtask

  // Accumulator reference of the specification
  logic signed [39:0] accumulators [0:3];

  function automatic logic signed [39:0] sext40(logic [31:0] value);
    return 40'($signed(value));
  endfunction

  function automatic logic [31:0] round_sat(logic signed [39:0] value, int shift);
    logic signed [40:0] wide;
    wide = 41'(value);
    if (shift > 0)
      wide = wide + (41'sd1 <<< (shift - 1));
    wide = wide >>> shift;
    if (wide > 41'sh0_7FFF_FFFF)
      return 32'h7FFF_FFFF;
    if (wide < -41'sh0_8000_0000)
      return 32'h8000_0000;
    return wide[31:0];
  endfunction

  // One MAC lane: op 0 none, 1 MAC, 2 MSU, 3 MPY
  function automatic logic signed [39:0] lane_result(int op, logic signed [39:0] accumulator, logic [15:0] x,
                                                     logic [15:0] y);
    case (op)
      1: return accumulator + product(x, y);
      2: return accumulator - product(x, y);
      3: return product(x, y);
      default: return accumulator;
    endcase
  endfunction

  // Random accumulator operations, each result rounded out at random shifts. Indices and
  // operand registers are random, so most instructions read what the one before wrote.
  task automatic directed_accumulators();
    logic [31:0] registers [1:6];
    int outputs = 0;
    int op;
    int an;
    int am;
    int rs;
    int shift;
    int choice;
    int op1;
    int rx;
    int ry;
    int rx_high;
    int ry_high;
    logic signed [39:0] result;

    registers[1] = 32'h7FFF_FFF0;
    registers[2] = 32'h8000_0010;
    registers[3] = 32'h0001_2345;
    registers[4] = 32'hFFFE_DCBA;
    registers[5] = 32'h8000_8000;
    registers[6] = {16'(random_below(65536)), 16'(random_below(65536))};

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_clear();
    for (int r = 1; r <= 6; r++) begin
      put32(movi(r, registers[r][15:0]));
      put32(movhi(r, registers[r][31:16]));
    end
    for (int a = 0; a < 4; a++) begin
      put16(accumulate(5, a, 0, a + 1));
      accumulators[a] = sext40(registers[a + 1]);
    end

    for (int i = 0; i < 200; i++) begin
      if (i % 8 == 7) begin
        rs = 1 + random_below(6);
        case (random_below(8))
          0: registers[rs] = 32'hFFFF_FFFF;
          1: registers[rs] = 32'h8000_0000;
          2: registers[rs] = 32'h7FFF_7FFF;
          3: registers[rs] = 32'h0001_FFFF;
          default: registers[rs] = {16'(random_below(65536)), 16'(random_below(65536))};
        endcase
        put32(movi(rs, registers[rs][15:0]));
        put32(movhi(rs, registers[rs][31:16]));
      end
      choice = random_below(13);
      an = random_below(4);
      am = random_below(4);
      rs = 1 + random_below(6);
      case (choice)
        0, 1, 2, 3, 4, 5, 6, 7: begin
          op = choice;
          if (op == 0)
            put16(accumulate(0, an, 0, 0));
          else if (op == 5 || op == 6)
            put16(accumulate(op, an, 0, rs));
          else
            put16(accumulate(op, an, am, 0));
          case (op)
            0: result = 0;
            1: result = accumulators[an] + accumulators[am];
            2: result = accumulators[an] - accumulators[am];
            3: result = accumulators[am];
            4: result = -accumulators[am];
            5: result = sext40(registers[rs]);
            6: result = accumulators[an] + sext40(registers[rs]);
            default: result = sext40(round_sat(accumulators[am], 0));
          endcase
        end
        8: begin
          shift = int'(random_below(41)) - 20;
          put32(shift_accumulator(an, shift));
          result = shift >= 0 ? accumulators[an] <<< shift : accumulators[an] >>> -shift;
        end
        9, 10: begin
          op = random_below(4);
          op1 = random_below(4);
          am = (an + 1 + random_below(3)) % 4;
          rx = 1 + random_below(6);
          ry = 1 + random_below(6);
          if (op == 0 && op1 == 0)
            op = 1;
          put32(mac_dual(op, an, op1, am, rx, ry));
          result = lane_result(op, accumulators[an], registers[rx][15:0], registers[ry][15:0]);
          accumulators[am] = lane_result(op1, accumulators[am], registers[rx][31:16], registers[ry][31:16]);
        end
        default: begin
          op = 1 + random_below(3);
          rx = 1 + random_below(6);
          ry = 1 + random_below(6);
          rx_high = random_below(2);
          ry_high = random_below(2);
          put32(mac_single(op, an, rx, rx_high, ry, ry_high));
          result = product(rx_high ? registers[rx][31:16] : registers[rx][15:0],
                           ry_high ? registers[ry][31:16] : registers[ry][15:0]);
          if (op == 1)
            result = accumulators[an] + result;
          else if (op == 2)
            result = accumulators[an] - result;
        end
      endcase
      accumulators[an] = result;

      if (chance(60)) begin
        shift = random_below(32);
        if (chance(50)) begin
          put32(outr(an, shift));
        end else begin
          put16(round_to(7, an, shift));
          put16(out_reg(7));
        end
        expect_word(outputs, round_sat(accumulators[an], shift));
        outputs++;
      end
    end
    for (int a = 0; a < 4; a++) begin
      put32(outr(a, 0));
      expect_word(outputs, round_sat(accumulators[a], 0));
      outputs++;
    end
    put16(halt());
    run_code("accumulators", outputs, code_size, 32'h1);
  endtask

  // Instructions that are fetched but never issued must leave no trace: a SETA and an illegal
  // word behind a taken branch's slots, and the same behind a HALT.
  task automatic directed_shadow();
    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    write_ok(Y_BASE, 32'h0);
    write_ok(Y_BASE + 16'h0248, 32'h0);
    write_ok(X_BASE + 16'd12, 32'h0);
    code_clear();
    put32(movi(1, 5));                    // 0
    put32(branch(0, 0, 12));              // 2
    put16(nop());                         // 4 slot
    put16(nop());                         // 5 slot
    put32(32'hBC00_0000);                 // 6 skipped, illegal
    put32(seta(1, 0, 0, 16'h124));        // 8 skipped
    put16(halt());                        // 10 skipped
    put16(halt());                        // 11 skipped
    put32(load_store(1, 2, 0, 1, 0, 0));  // 12 ST32 R1, Y[I0]
    put16(addq(2, 7));                    // 14
    put32(seta_from(0, 0, 2, 2));         // 15 X.I2 = R2, just written
    put32(branch(0, 0, 28));              // 17
    put16(load_store_short(0, 3, 2, 1));  // 19 slot: ST16 R1, X[I2]+M
    put16(nop());                         // 20 slot
    put32(seta(1, 0, 0, 16'h124));        // 21 skipped
    put32(32'hBC00_0000);                 // 23 skipped, illegal
    put16(halt());                        // 25 skipped
    put16(halt());                        // 26 skipped
    put16(halt());                        // 27 skipped
    put16(out_reg(1));                    // 28
    put16(halt());                        // 29
    put32(32'hBC00_0000);                 // 30 illegal, behind the HALT
    put32(seta(1, 0, 0, 16'h124));        // 32 behind the HALT
    expect_word(0, 5);
    run_code("shadow", 1, 30, 32'h1);
    read_expect(Y_BASE, 32'h5, "ST32 through Y.I0 after a skipped SETA");
    read_expect(Y_BASE + 16'h0248, 32'h0, "Y word that a skipped SETA points at");
    read_expect(X_BASE + 16'd12, 32'h0005_0000, "ST16 through a pointer set from a register just written");

    // the SETA behind the HALT must not have moved Y.I0 either
    code_clear();
    put32(load_store(1, 2, 0, 1, 0, 0));
    put16(halt());
    write_ok(Y_BASE, 32'h0);
    run_code("shadow of HALT", 0, 3, 32'h1);
    read_expect(Y_BASE, 32'h5, "ST32 through Y.I0 after a SETA behind a HALT");
  endtask

  // Bit-reversed stepping over the largest buffer (L = 1024) in both memories
  task automatic directed_bit_reverse();
    int address;
    int order [0:7];

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_clear();
    for (int memory = 0; memory < 2; memory++) begin
      put32(seta(memory, 2, 3, 1024));
      put32(seta(memory, 4, 3, 2));
      put32(seta(memory, 0, 3, 0));
      put32(seta(memory, 1, 3, 512));
      for (int i = 0; i < 8; i++)
        put16(load_store_short(memory, 1, 3, 1 + i));
      for (int i = 0; i < 8; i++)
        put16(out_reg(1 + i));
    end
    put16(halt());

    // with d = L / 2 the pointer walks 0, 512, 256, 768, 128, ...
    for (int i = 0; i < 8; i++) begin
      address = 0;
      for (int bit_index = 0; bit_index < 3; bit_index++)
        if ((i & (1 << bit_index)) != 0)
          address |= 512 >> bit_index;
      order[i] = address;
      write_ok(X_BASE + 16'(2 * address), memory_pair(0, address));
      write_ok(Y_BASE + 16'(2 * address), memory_pair(1, address));
    end
    for (int memory = 0; memory < 2; memory++)
      for (int i = 0; i < 8; i++)
        expect_word(8 * memory + i, memory_half(memory, order[i]));
    run_code("bit-reversed", 16, code_size, 32'h1);
  endtask

  // Bit-reversed stepping with lengths other than 2 to 1,024: the mask is L - 1, so L = 0
  // covers all eleven bits, L = 1 none, and a mask with gaps loses the carry at each gap
  function automatic logic [10:0] reverse11(logic [10:0] value);
    logic [10:0] result;
    for (int i = 0; i < 11; i++)
      result[i] = value[10 - i];
    return result;
  endfunction

  function automatic int bit_reverse_masked(int index, int step, int length);
    logic [10:0] mask = 11'(length - 1);
    logic [10:0] sum = reverse11(11'(index) & mask) + reverse11(11'(step) & mask);
    return int'((11'(index) & ~mask) | (reverse11(sum) & mask));
  endfunction

  task automatic directed_bit_reverse_masks();
    localparam int CASES = 5;
    localparam int LOADS = 6;
    int lengths [0:CASES-1];
    int modifiers [0:CASES-1];
    int starts [0:CASES-1];
    int index;
    int address;
    int outputs = 0;

    lengths[0] = 0;
    modifiers[0] = -1024;
    starts[0] = 0;
    lengths[1] = 0;
    modifiers[1] = 515;
    starts[1] = 17;
    lengths[2] = 1536;
    modifiers[2] = 641;
    starts[2] = 160;
    lengths[3] = 1025;
    modifiers[3] = -1023;
    starts[3] = 53;
    lengths[4] = 1;
    modifiers[4] = -1024;
    starts[4] = 341;
    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_clear();
    for (int memory = 0; memory < 2; memory++) begin
      for (int c = 0; c < CASES; c++) begin
        put32(seta(memory, 2, 2, lengths[c]));
        put32(seta(memory, 4, 2, 2));
        put32(seta(memory, 0, 2, starts[c] + memory));
        put32(seta(memory, 1, 2, modifiers[c]));
        index = starts[c] + memory;

        // post-modify by M, and in the whole-memory case also pre-modify by k
        for (int i = 0; i < LOADS; i++) begin
          if (c == 0 && i >= LOADS / 2) begin
            index = bit_reverse_masked(index, 512, lengths[c]);
            address = index;
            put32(load_store(memory, 1, 2, 1 + i, 3, 512));
          end else begin
            address = index;
            index = bit_reverse_masked(index, modifiers[c], lengths[c]);
            put16(load_store_short(memory, 1, 2, 1 + i));
          end
          write_ok((memory == 1 ? Y_BASE : X_BASE) + 16'(2 * (address & ~1)), memory_pair(memory, address & ~1));
          expect_word(outputs + i, memory_half(memory, address));
        end
        for (int i = 0; i < LOADS; i++)
          put16(out_reg(1 + i));
        outputs += LOADS;
      end
    end
    put16(halt());
    run_code("bit-reversed masks", outputs, code_size, 32'h1);
  endtask

  // Modulo buffers of 1,500 halfwords, stepped across their end in both directions
  task automatic directed_large_modulo();
    int base = 100;
    int length = 1500;
    int pointer;
    int outputs = 0;
    int steps [0:5];

    steps[0] = 600;
    steps[1] = 700;
    steps[2] = 300;
    steps[3] = -900;
    steps[4] = -1000;
    steps[5] = 1000;
    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_clear();
    for (int memory = 0; memory < 2; memory++) begin
      put32(seta(memory, 3, 1, base));
      put32(seta(memory, 2, 1, length));
      put32(seta(memory, 4, 1, 1));
      put32(seta(memory, 0, 1, base + 1400));
      pointer = base + 1400;
      for (int i = 0; i < 6; i++) begin
        put32(load_store(memory, 1, 1, 1 + i, 2, steps[i]));
        expect_word(outputs + i, memory_half(memory, pointer));
        write_ok((memory == 1 ? Y_BASE : X_BASE) + 16'(2 * (pointer & ~1)), memory_pair(memory, pointer & ~1));
        pointer += steps[i];
        if (pointer >= base + length)
          pointer -= length;
        else if (pointer < base)
          pointer += length;
      end
      for (int i = 0; i < 6; i++)
        put16(out_reg(1 + i));
      outputs += 6;
    end
    put16(halt());
    run_code("large modulo", outputs, code_size, 32'h1);
  endtask

  // Hardware loops whose bodies reach halfword 2047, where PC and the fetch pair go on at
  // halfword 0. Each case starts from a core reset with the output stream always ready.
  int wrap_entry;

  task automatic wrap_begin(int entry);
    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_clear();
    code_at(entry);
    wrap_entry = entry;
  endtask

  // A case that misses its halt is halted by the host, so the cases after it still run.
  task automatic wrap_run(string name, int outputs, int end_pc);
    logic [31:0] data;
    logic [31:0] pc;
    longint start;
    string words = "";

    expect_outputs(outputs);
    code_load_from(wrap_entry);
    code_start(wrap_entry);
    start = cycle;
    while (irq[0] !== 1'b1 && cycle - start < 2000)
      @(negedge core_clk);
    if (irq[0] !== 1'b1) begin
      error($sformatf("loop wrap %s: no halt within 2000 cycles", name));
      halt_core(name);
    end
    wait_output(200);
    read_pc(pc);
    expect_equal($sformatf("loop wrap %s: PC", name), pc, end_pc);
    read_irq_status(3'h1, name, data);
    for (int i = 0; i < out_received && i < STREAM_WORDS; i++)
      words = {words, $sformatf(" %0d", out_seen[i])};
    $display("loop wrap %s: words%s, PC %0d, %0d cycles", name, words, pc, cycle - start);
  endtask

  task automatic directed_loop_wrap();
    int ready_percent = out_ready_percent;

    out_ready_percent = 100;

    // end 0 after 16-bit instructions, pairs at 2040 and 2044
    wrap_begin(2036);
    put32(movi(1, 0));                    // 2036
    put32(loop_count(3, 0));              // 2038
    put16(addq(1, 1));                    // 2040
    for (int i = 0; i < 7; i++)
      put16(addq(2, 1));                  // 2041 to 2047
    put16(out_reg(1));                    // 0
    put16(out_reg(2));                    // 1
    put16(halt());                        // 2
    expect_word(0, 3);
    expect_word(1, 21);                   // 3 x 7
    wrap_run("end 0, body 2040 to 2047", 2, 3);

    // single halfword body, every pass a fetch at 2047
    wrap_begin(2045);
    put32(loop_count(5, 0));              // 2045
    put16(addq(1, 1));                    // 2047
    put16(out_reg(1));                    // 0
    put16(halt());                        // 1
    expect_word(0, 5);
    wrap_run("end 0, body 2047", 1, 2);

    // 14 halfwords, pairs at 2034, 2038, 2042 and 2046
    wrap_begin(2032);
    put32(loop_count(2, 0));              // 2032
    put16(addq(1, 1));                    // 2034
    for (int i = 0; i < 13; i++)
      put16(addq(2, 2));                  // 2035 to 2047
    put16(out_reg(1));                    // 0
    put16(out_reg(2));                    // 1
    put16(halt());                        // 2
    expect_word(0, 2);
    expect_word(1, 52);                   // 2 x 13 x 2
    wrap_run("end 0, body 2034 to 2047", 2, 3);

    // 32-bit instructions at 2044 and 2046, the last one ending the body
    wrap_begin(2040);
    put32(loop_count(4, 0));              // 2040
    put16(addq(1, 1));                    // 2042
    put16(addq(2, 3));                    // 2043
    put32(addi(4, 4, 7));                 // 2044
    put32(addi(3, 3, 5));                 // 2046
    put16(out_reg(1));                    // 0
    put16(out_reg(2));                    // 1
    put16(out_reg(3));                    // 2
    put16(out_reg(4));                    // 3
    put16(halt());                        // 4
    expect_word(0, 4);
    expect_word(1, 12);                   // 4 x 3
    expect_word(2, 20);                   // 4 x 5
    expect_word(3, 28);                   // 4 x 7
    wrap_run("end 0, 32-bit at 2046", 4, 5);

    // end 1 in the pair read at 2047, the loop top
    wrap_begin(2045);
    put32(loop_count(3, 1));              // 2045
    put16(addq(1, 1));                    // 2047
    put16(addq(2, 2));                    // 0
    put16(out_reg(1));                    // 1
    put16(out_reg(2));                    // 2
    put16(halt());                        // 3
    expect_word(0, 3);
    expect_word(1, 6);                    // 3 x 2
    wrap_run("end 1, body 2047 to 0", 2, 4);

    // end 1 in the pair read at 2046, after a 32-bit instruction at 2047 and 0
    wrap_begin(2040);
    put32(loop_count(4, 1));              // 2040
    put16(addq(1, 1));                    // 2042
    for (int i = 0; i < 4; i++)
      put16(addq(2, 1));                  // 2043 to 2046
    put32(addi(3, 3, 100));               // 2047
    put16(out_reg(1));                    // 1
    put16(out_reg(2));                    // 2
    put16(out_reg(3));                    // 3
    put16(halt());                        // 4
    expect_word(0, 4);
    expect_word(1, 16);                   // 4 x 4
    expect_word(2, 400);                  // 4 x 100
    wrap_run("end 1, 32-bit at 2047", 3, 5);

    // end 2 as the last halfword of the pair read at 2046, the loop top
    wrap_begin(2044);
    put32(loop_count(2, 2));              // 2044
    put16(addq(1, 1));                    // 2046
    for (int i = 0; i < 3; i++)
      put16(addq(2, 1));                  // 2047 to 1
    put16(out_reg(1));                    // 2
    put16(out_reg(2));                    // 3
    put16(halt());                        // 4
    expect_word(0, 2);
    expect_word(1, 6);                    // 2 x 3
    wrap_run("end 2, body 2046 to 1", 2, 5);

    // end 2 in the pair read at 2047, after a 32-bit instruction at 0
    wrap_begin(2045);
    put32(loop_count(5, 2));              // 2045
    put16(addq(1, 1));                    // 2047
    put32(addi(3, 3, 7));                 // 0
    put16(out_reg(1));                    // 2
    put16(out_reg(3));                    // 3
    put16(halt());                        // 4
    expect_word(0, 5);
    expect_word(1, 35);                   // 5 x 7
    wrap_run("end 2, body 2047 to 1", 2, 5);

    // end 3 past the pair read at 2046, in the pair at 2
    wrap_begin(2044);
    put32(loop_count(3, 3));              // 2044
    put16(addq(1, 1));                    // 2046
    for (int i = 0; i < 4; i++)
      put16(addq(2, 1));                  // 2047 to 2
    put16(out_reg(1));                    // 3
    put16(out_reg(2));                    // 4
    put16(halt());                        // 5
    expect_word(0, 3);
    expect_word(1, 12);                   // 3 x 4
    wrap_run("end 3, body 2046 to 2", 2, 6);

    // Nested, the inner loop ends at 2047 and the outer at 0, so both ends are in the pair
    // read at 2044 and the inner pop lets the outer loop repeat from the same pair.
    wrap_begin(2036);
    put32(loop_count(3, 0));              // 2036
    put16(addq(1, 1));                    // 2038
    put32(loop_count(2, 2047));           // 2039
    for (int i = 0; i < 6; i++)
      put16(addq(2, 1));                  // 2041 to 2046
    put16(addq(3, 1));                    // 2047
    put16(out_reg(1));                    // 0
    put16(out_reg(2));                    // 1
    put16(out_reg(3));                    // 2
    put16(halt());                        // 3
    expect_word(0, 3);
    expect_word(1, 36);                   // 3 x 2 x 6
    expect_word(2, 3);
    wrap_run("nested, inner end 2047, outer end 0", 3, 4);

    // nested, the inner loop ends at 0 in the pair read at 2046 and the outer at 4
    wrap_begin(2038);
    put32(loop_count(2, 4));              // 2038
    put16(addq(1, 1));                    // 2040
    put32(loop_count(3, 0));              // 2041
    for (int i = 0; i < 5; i++)
      put16(addq(2, 1));                  // 2043 to 2047
    put16(addq(3, 1));                    // 0
    put16(addq(3, 1));                    // 1
    put32(addi(4, 4, 10));                // 2
    put16(out_reg(1));                    // 4
    put16(out_reg(2));                    // 5
    put16(out_reg(3));                    // 6
    put16(out_reg(4));                    // 7
    put16(halt());                        // 8
    expect_word(0, 2);
    expect_word(1, 30);                   // 2 x 3 x 5
    expect_word(2, 4);                    // 2 x 2
    expect_word(3, 20);                   // 2 x 10
    wrap_run("nested, inner end 0, outer end 4", 4, 9);

    out_ready_percent = ready_percent;
  endtask

  task automatic run_directed();
    string programs [0:5];
    int outputs;

    in_valid_percent = 50;
    out_ready_percent = 50;
    programs[0] = "addressing";
    programs[1] = "loops";
    programs[2] = "loop_counts";
    programs[3] = "alu";
    programs[4] = "illegal";
    programs[5] = "mac_carry";
    foreach (programs[i])
      run_model_program(programs[i], 100000);

    directed_loads();

    // register ports, adder, pointer sets and their reset state, one generated program each
    for (int part = 0; part < 4; part++) begin
      streams_clear();
      apply_resets(1, 0, RESET_MIN_CYCLES);
      code_clear();
      case (part)
        0: register_ports_code(outputs);
        1: arithmetic_code(outputs);
        2: pointer_sets_code(outputs);
        default: pointer_reset_code(outputs);
      endcase
      run_code(part == 0 ? "register ports" : part == 1 ? "arithmetic" : part == 2 ? "pointer sets" : "pointer reset",
               outputs, code_size, 32'h1);
      if (part == 0)
        register_ports_check();
    end
    directed_accumulators();
    directed_shadow();
    directed_bit_reverse();
    directed_bit_reverse_masks();
    directed_large_modulo();
    directed_loop_wrap();
  endtask

  // ------------------------------------------------------------------------------------------
  // Streams
  // ------------------------------------------------------------------------------------------

  // Halt and resume the core at random points while it runs. Every halt must be transparent,
  // so the model's results still hold.
  task automatic halts_during_run(string name, int count, logic [31:0] end_pc);
    logic [31:0] pc;
    bit halted;
    for (int i = 0; i < count; i++) begin
      core_cycles(20 + random_below(200));
      if (irq[0] === 1'b1)
        break;
      write_ok(CTRL, HALT);
      wait_halted(200, halted);
      if (!halted)
        stop_now($sformatf("%s: no halt on request", name));
      read_pc(pc);
      if (pc == end_pc)
        break;
      core_cycles(random_below(60));
      resume_core();
    end
  endtask

  task automatic run_streams();
    int events_before;

    // random back-pressure on both streams
    in_valid_percent = 35;
    out_ready_percent = 30;
    run_model_program("streams", 100000);

    // a halt while output words are moving must never repeat or lose a push
    in_valid_percent = 80;
    out_ready_percent = 40;
    start_model_program("streams", events_before);
    halts_during_run("streams with halts", 12, expected_pc);
    wait_program_end("streams with halts", 100000);
    check_final_state("streams with halts", events_before);

    run_stream_loop();
    run_wait_wake();
  endtask

  // A loop that copies the input to the output, one word per two cycles, so that both FIFOs
  // see pushes and pops in one cycle. Halts land in the middle of the traffic.
  task automatic run_stream_loop();
    int count = 200;
    int depth;
    logic [31:0] status;

    code_clear();
    put32(loop_count(count, 4));          // 0
    put16(in_reg(1));                     // 2
    put16(out_reg(1));                    // 3
    put16(halt());                        // 4

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    for (int i = 0; i < count; i++) begin
      in_words[i] = 32'hA500_0000 + 32'(i * 7);
      out_expected[i] = in_words[i];
    end
    expect_outputs(count);
    code_load();
    code_start(0);

    // both FIFOs fill while the output is held back
    in_valid_percent = 100;
    out_ready_percent = 0;
    in_total = count;
    core_cycles(400);
    read_status(status);
    depth = status[21:16];
    $display("copy loop: %0d words in the output FIFO and %0d in the input FIFO while blocked",
             status[21:16], status[13:8]);
    if (depth < 8 || depth > 32)
      error($sformatf("copy loop: output FIFO holds %0d words when blocked, expected its depth", depth));
    if (status[13:8] != depth)
      error($sformatf("copy loop: input FIFO holds %0d words, expected %0d", status[13:8], depth));
    if (sample_in_ready !== 1'b0 || sample_out_valid !== 1'b1)
      error("copy loop: sample_in_ready must be 0 and sample_out_valid 1 with both FIFOs full");
    if (status[0])
      error("copy loop: the core halted while stalled on a full FIFO");

    in_valid_percent = 85;
    out_ready_percent = 60;
    halts_during_run("copy loop", 8, 5);
    wait_irq_halt(20000, "copy loop");
    wait_output(2000);
    expect_pc(5, "copy loop");
  endtask

  // EVENT, WAIT #1, EVENT and IN in a loop, with each word offered a growing number of cycles
  // after the first EVENT. A WAIT that loses at most two cycles cannot have slept, because the
  // EVENT ahead of it was still in E1 or E2, and one that waits long enough sleeps and must issue
  // one cycle later.
  task automatic run_wait_wake();
    int rounds = 40;
    int first_event;
    int event_index;
    int waited;
    int latency;
    int awake = -1;
    int asleep = -1;
    int shortest = 1000;

    code_clear();
    put32(loop_count(rounds, 6));         // 0
    put16(event_pulse());                 // 2
    put16(wait_for(1));                   // 3
    put16(event_pulse());                 // 4
    put16(in_reg(1));                     // 5
    put16(halt());                        // 6

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    in_valid_percent = 100;
    for (int i = 0; i < rounds; i++)
      in_words[i] = 32'(i);
    first_event = event_count;
    if (first_event + 2 * rounds > 256)
      stop_now("WAIT wake: too many EVENT pulses before the run to keep their cycles");
    code_start(0);

    for (int i = 0; i < rounds; i++) begin
      event_index = first_event + 2 * i;
      while (event_count <= event_index)
        @(negedge core_clk);
      core_cycles(i < rounds - 4 ? i : 60);
      in_total = i + 1;
      while (event_count <= event_index + 1)
        @(negedge core_clk);

      // cycles lost in the WAIT, and from the word's edge to the second EVENT
      waited = int'(event_cycles[event_index + 1] - event_cycles[event_index]) - 2;
      latency = int'(event_cycles[event_index + 1] - in_cycles[i]);
      if (waited > 0 && waited < shortest) begin
        shortest = waited;
        awake = latency;
      end
      if (i >= rounds - 4) begin
        if (asleep >= 0 && latency != asleep)
          error($sformatf("WAIT wake: latency %0d after a long wait, %0d before", latency, asleep));
        asleep = latency;
      end
    end
    wait_irq_halt(2000, "WAIT wake");
    expect_pc(7, "WAIT wake");

    $display("WAIT wake: word to next EVENT in %0d cycles after a wait of %0d cycles, %0d after a long wait",
             awake, shortest, asleep);
    if (shortest > 2)
      error($sformatf("WAIT wake: the shortest wait lost %0d cycles, expected at most 2", shortest));
    if (asleep != awake + 1)
      error($sformatf("WAIT wake: a WAIT that slept issued %0d cycles after the word, one that did not %0d",
                      asleep, awake));
  endtask

  // ------------------------------------------------------------------------------------------
  // Debug: halt, step, patch and PC writes
  // ------------------------------------------------------------------------------------------

  localparam int COUNT_STEPS = 300;

  // MOVI R1, 0, then COUNT_STEPS times ADDQ R1, #1, OUT R1 and HALT
  task automatic counting_code();
    code_clear();
    put32(movi(1, 0));
    for (int i = 0; i < COUNT_STEPS; i++)
      put16(addq(1, 1));
    put16(out_reg(1));
    put16(halt());
  endtask

  task automatic run_counting(int halt_after, output logic [31:0] pc);
    write_ok(PC, 0);
    write_ok(CTRL, RUN);
    core_cycles(halt_after);
    halt_core("counting");
    read_pc(pc);
    if (pc < 3 || pc > COUNT_STEPS - 20)
      error($sformatf("counting: halted at PC %0d, outside the run of ADDQ", pc));
  endtask

  task automatic finish_counting(logic [31:0] expected, string what);
    streams_clear();
    out_expected[0] = expected;
    expect_outputs(1);
    write_ok(IRQ_ENABLE, 32'h7);
    resume_core();
    wait_irq_halt(5000, what);
    wait_output(500);
    expect_pc(COUNT_STEPS + 4, what);
  endtask

  // A loop of EVENTs keeps event_out high in every cycle in which an instruction issues, so each
  // host access to X or Y shows as a hole of one cycle. Writes are the shortest host transfers
  // and come faster than the spacing, so the holes show whether the core holds them back.
  localparam int HOST_SPACING = 24;
  localparam int HOST_ROUNDS  = 160;

  bit     hole_watch = 0;
  longint hole_last_event = -1;
  int     hole_count = 0;
  int     hole_wide = 0;
  longint hole_cycles [0:255];

  always @(posedge core_clk) begin
    if (hole_watch && event_out === 1'b1) begin
      if (hole_last_event >= 0 && cycle - hole_last_event > 1) begin
        if (hole_count < 256)
          hole_cycles[hole_count] <= hole_last_event + 1;
        hole_count <= hole_count + 1;
        if (cycle - hole_last_event > 2)
          hole_wide <= hole_wide + 1;
      end
      hole_last_event <= cycle;
    end
  end

  task automatic host_stalls();
    int accesses = 0;
    int events_before;
    int closest = 1000;
    int saved = axi_ready_percent;
    longint traffic_end;
    logic [31:0] status;

    code_clear();
    put32(loop_count(HOST_ROUNDS, 10));   // 0
    for (int i = 0; i < 8; i++)
      put16(event_pulse());               // 2..9
    put16(halt());                        // 10

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    hole_count = 0;
    hole_wide = 0;
    hole_last_event = -1;
    hole_watch = 1;
    events_before = event_count;
    code_start(0);
    while (event_count == events_before)
      @(negedge core_clk);

    // writes back to back, then reads of the same words, with register reads between that
    // must not stall
    axi_ready_percent = 100;
    for (int i = 0; i < 8; i++) begin
      write_ok(X_BASE + 16'(4 * (100 + i)), 32'hC0DE_0000 + 32'(i));
      write_ok(Y_BASE + 16'(4 * (200 + i)), 32'hFACE_0000 + 32'(i));
      read_status(status);
      accesses += 2;
    end
    for (int i = 0; i < 8; i++) begin
      read_expect(X_BASE + 16'(4 * (100 + i)), 32'hC0DE_0000 + 32'(i), "X word written while running");
      read_expect(Y_BASE + 16'(4 * (200 + i)), 32'hFACE_0000 + 32'(i), "Y word written while running");
      accesses += 2;
    end
    traffic_end = cycle;
    axi_ready_percent = saved;

    wait_irq_halt(5000, "host stalls");
    hole_watch = 0;
    expect_pc(11, "host stalls");
    if (event_count - events_before != 8 * HOST_ROUNDS)
      error($sformatf("host stalls: %0d EVENT pulses, expected %0d", event_count - events_before, 8 * HOST_ROUNDS));
    if (traffic_end >= hole_last_event)
      stop_now("host stalls: the EVENT loop ended before the host traffic");

    for (int i = 1; i < hole_count && i < 256; i++)
      if (int'(hole_cycles[i] - hole_cycles[i - 1]) < closest)
        closest = int'(hole_cycles[i] - hole_cycles[i - 1]);
    $display("host stalls: %0d accesses to X and Y, %0d issue holes, %0d cycles apart at the closest",
             accesses, hole_count, closest);
    if (hole_count != accesses)
      error($sformatf("host stalls: %0d issue holes for %0d accesses to X and Y", hole_count, accesses));
    if (hole_wide != 0)
      error($sformatf("host stalls: %0d holes longer than one cycle", hole_wide));
    if (closest < HOST_SPACING)
      error($sformatf("host stalls: accesses to X and Y stalled the core %0d cycles apart", closest));
  endtask

  task automatic debug_patch_and_pc();
    logic [31:0] pc;
    logic [31:0] word;
    logic [31:0] data;
    logic [31:0] original;

    counting_code();
    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    original = {code[1], code[0]};

    // program memory and PC are closed while the core runs
    write_ok(IRQ_ENABLE, 32'h7);
    write_ok(CTRL, RUN);
    write_expect(PROG_BASE, 32'hFFFF_FFFF, SLVERR);
    read_response(PROG_BASE + 16'd8, data, SLVERR);
    write_expect(PC, 32'h10, SLVERR);
    halt_core("counting");
    read_expect(PROG_BASE, original, "program word 0 after a refused write");
    read_pc(pc);

    // patch the instruction at PC and resume
    word = {code[(pc & ~1) + 1], code[pc & ~1]};
    read_expect(PROG_BASE + 16'(2 * (pc & ~1)), word, "program word at PC");
    if (pc[0])
      word[31:16] = addq(1, 16);
    else
      word[15:0] = addq(1, 16);
    write_ok(PROG_BASE + 16'(2 * (pc & ~1)), word);
    $display("debug: halted at PC %0d, patched it to ADDQ R1, #16", pc);
    finish_counting(COUNT_STEPS + 15, "patch at PC");
    code_load();

    // a PC write skips 20 increments
    run_counting(120, pc);
    write_ok(PC, pc + 20);
    expect_pc(pc + 20, "PC write while halted");
    finish_counting(COUNT_STEPS - 20, "PC write");

    // program reads while halted leave the fetched code intact
    run_counting(200, pc);
    for (int i = 0; i < 4; i++)
      read_expect(PROG_BASE + 16'(2 * (pc & ~1)) + 16'(4 * i), {code[(pc & ~1) + 2 * i + 1], code[(pc & ~1) + 2 * i]},
                  "program word read while halted");
    finish_counting(COUNT_STEPS, "program read while halted");
  endtask

  // ADDQ R1; BR always back with ADDQ R2 and ADDQ R3 in its slots; an exit at 5
  task automatic debug_step_branch();
    logic [31:0] pc;

    code_clear();
    put16(addq(1, 1));                    // 0
    put32(branch(0, 0, 0));               // 1
    put16(addq(2, 1));                    // 3 slot
    put16(addq(3, 1));                    // 4 slot
    put16(out_reg(1));                    // 5
    put16(out_reg(2));                    // 6
    put16(out_reg(3));                    // 7
    put16(halt());                        // 8

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    code_start(0);
    core_cycles(100 + random_below(16));
    halt_core("step");
    read_pc(pc);
    if (pc > 1)
      error($sformatf("step: halted at PC %0d, expected 0 or 1 (no halt in a delay slot)", pc));

    if (pc == 0) begin
      step_core("step to the branch");
      expect_pc(1, "step from the loop head");
    end
    step_core("step over the branch");
    expect_pc(0, "step over a taken branch");
    step_core("step to the branch");
    expect_pc(1, "step from the loop head");
    step_core("step over the branch");
    expect_pc(0, "step over a taken branch");

    // at the loop head every register has seen the same number of increments
    expect_outputs(3);
    out_checking = 0;
    write_ok(PC, 5);
    resume_core();
    wait_irq_halt(2000, "step exit");
    wait_output(500);
    expect_pc(9, "step exit");
    if (out_seen[0] != out_seen[1] || out_seen[0] != out_seen[2] || out_seen[0] == 0)
      error($sformatf("step: R1, R2, R3 are %0d, %0d, %0d, expected equal and nonzero",
                      out_seen[0], out_seen[1], out_seen[2]));
    out_checking = 1;
  endtask

  // LOOP 200 over two ADDQ, halted twice inside the body: once for a program patch, once for steps
  task automatic debug_loop();
    logic [31:0] pc;
    int count = 200;

    code_clear();
    put32(loop_count(count, 4));          // 0
    put16(addq(1, 1));                    // 2
    put16(addq(2, 1));                    // 3
    put16(addq(3, 5));                    // 4
    put16(out_reg(1));                    // 5
    put16(out_reg(2));                    // 6
    put16(out_reg(3));                    // 7
    put16(halt());                        // 8

    streams_clear();
    out_expected[0] = count;
    out_expected[1] = count;
    out_expected[2] = 7;
    expect_outputs(3);
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    code_start(0);

    core_cycles(120 + random_below(16));
    halt_core("loop");
    read_pc(pc);
    if (pc != 2 && pc != 3)
      error($sformatf("loop: halted at PC %0d, expected 2 or 3", pc));
    write_ok(PROG_BASE + 16'd4, {code[3], code[2]});
    write_ok(PROG_BASE + 16'd8, {out_reg(1), addq(3, 7)});
    resume_core();

    core_cycles(60 + random_below(16));
    halt_core("loop");
    read_pc(pc);
    for (int i = 0; i < 5; i++) begin
      step_core("step in a loop");
      expect_pc(pc == 2 ? 3 : 2, "step in a loop");
      read_pc(pc);
    end
    resume_core();
    wait_irq_halt(5000, "loop");
    wait_output(500);
    expect_pc(9, "loop");
  endtask

  // Step up to a SETA, let it sit at PC while halted, then skip it with a PC write. An
  // instruction that waits at PC while halted must not take effect.
  task automatic debug_skipped_seta();
    code_clear();
    put32(movi(1, 9));                    // 0
    put16(nop());                         // 2
    put32(seta(1, 0, 0, 16'h124));        // 3
    put32(seta(0, 0, 0, 16'h124));        // 5
    put32(load_store(1, 2, 0, 1, 0, 0));  // 7 ST32 R1, Y[I0]
    put32(load_store(0, 2, 0, 1, 0, 0));  // 9 ST32 R1, X[I0]
    put16(halt());                        // 11

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    write_ok(X_BASE, 32'h0);
    write_ok(Y_BASE, 32'h0);
    write_ok(X_BASE + 16'h0248, 32'h0);
    write_ok(Y_BASE + 16'h0248, 32'h0);
    step_core("step to the SETA");
    step_core("step to the SETA");
    expect_pc(3, "step to the SETA");
    core_cycles(20);
    write_ok(PC, 7);
    write_ok(IRQ_ENABLE, 32'h7);
    resume_core();
    wait_irq_halt(2000, "skipped SETA");
    expect_pc(12, "skipped SETA");
    read_expect(Y_BASE, 32'h9, "ST32 through Y.I0 after a skipped SETA");
    read_expect(X_BASE, 32'h9, "ST32 through X.I0 after a skipped SETA");
    read_expect(Y_BASE + 16'h0248, 32'h0, "Y word that a skipped SETA points at");
    read_expect(X_BASE + 16'h0248, 32'h0, "X word that a skipped SETA points at");
  endtask

  // WAIT #2, two IN, their sum out
  task automatic debug_wait();
    logic [31:0] status;
    logic [31:0] data;

    code_clear();
    put16(wait_for(2));                   // 0
    put16(in_reg(1));                     // 1
    put16(in_reg(2));                     // 2
    put16(alu(1, 1, 2));                  // 3
    put16(out_reg(1));                    // 4
    put16(halt());                        // 5

    streams_clear();
    out_expected[0] = 32'h1234_5678 + 32'h0101_0101;
    expect_outputs(1);
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    code_start(0);
    core_cycles(40);
    read_status(status);
    if (status[1:0] != 2'b10)
      error($sformatf("WAIT: STATUS 0x%08h, expected waiting", status));

    // memories stay open to the host while the core waits
    write_ok(X_BASE + 16'd400, 32'hCAFE_0001);
    write_ok(Y_BASE + 16'd804, 32'hCAFE_0002);
    read_expect(X_BASE + 16'd400, 32'hCAFE_0001, "X word written during WAIT");
    read_expect(Y_BASE + 16'd804, 32'hCAFE_0002, "Y word written during WAIT");
    write_expect(PC, 32'h3, SLVERR);
    read_response(PROG_BASE, data, SLVERR);

    // a halt request ends the wait with PC at the WAIT, and resuming waits again
    halt_core("WAIT");
    expect_pc(0, "halt during WAIT");
    read_status(status);
    if (status[1])
      error("WAIT: still waiting after the halt");
    resume_core();
    core_cycles(30);
    read_status(status);
    if (status[1:0] != 2'b10)
      error($sformatf("WAIT: STATUS 0x%08h after resume, expected waiting", status));

    in_words[0] = 32'h1234_5678;
    in_words[1] = 32'h0101_0101;
    in_total = 2;
    wait_irq_halt(2000, "WAIT");
    wait_output(500);
    expect_pc(6, "WAIT");
  endtask

  task automatic run_debug();
    in_valid_percent = 100;
    out_ready_percent = 80;
    debug_patch_and_pc();
    debug_step_branch();
    debug_loop();
    debug_skipped_seta();
    debug_wait();
    host_stalls();
    debug_slot_halt();
  endtask

  // ------------------------------------------------------------------------------------------
  // Registers and the memory map
  // ------------------------------------------------------------------------------------------

  // A write and a read that wait at the same edge: the write is served first.
  task automatic write_and_read_together(logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    bit write_done = 0;
    bit read_done = 0;
    bit write_first = 0;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    int waited = 0;

    bus_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_arvalid = 1;
    s_axi_bready = 1;
    s_axi_rready = 1;
    while (!(write_done && read_done)) begin
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      if (s_axi_bvalid && !read_done)
        write_first = 1;
      if (s_axi_bvalid && s_axi_bresp != OKAY)
        error("write beside a read was not answered OKAY");
      if (s_axi_rvalid) begin
        read_data = s_axi_rdata;
        read_done = 1;
      end
      write_done |= s_axi_bvalid;
      bus_step();
      if (aw_fire)
        s_axi_awvalid = 0;
      if (w_fire)
        s_axi_wvalid = 0;
      if (ar_fire)
        s_axi_arvalid = 0;
      if (++waited > AXI_PATIENCE)
        stop_now("a write and a read at one edge were not both answered");
    end
    s_axi_bready = 0;
    s_axi_rready = 0;
    if (!write_first)
      error("a read waiting beside a write was served first");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    logic [15:0] unmapped [0:5];

    // identity and read-only registers
    read_expect(CTRL, 0, "CTRL");
    read_status(status);
    if (status[0] !== 1'b1)
      error("STATUS.halted is not set out of reset");
    expect_pc(0, "out of reset");
    write_ok(ID, 32'h0);
    read_expect(ID, ID_VALUE, "ID after a write");
    write_ok(STATUS, 32'h0);
    read_expect(STATUS, status, "STATUS after a write");

    // PC holds 11 bits
    write_ok(PC, 32'h123);
    expect_pc(32'h123, "PC write");
    write_ok(PC, 32'hFFFF_F7FF);
    expect_pc(32'h7FF, "PC write of all ones");

    // register writes ignore WSTRB
    axi_write(IRQ_ENABLE, 32'h5, 4'h0, response);
    if (response != OKAY)
      error("IRQ_ENABLE write with no strobe refused");
    read_expect(IRQ_ENABLE, 32'h5, "IRQ_ENABLE written with no strobe");
    write_ok(IRQ_ENABLE, 32'h0);

    // memory writes apply WSTRB, and address bits 1:0 are ignored
    write_ok(X_BASE + 16'd28, 32'hFFFF_FFFF);
    axi_write(X_BASE + 16'd28, 32'h1234_5678, 4'b0101, response);
    read_expect(X_BASE + 16'd31, 32'hFF34_FF78, "X word with strobes 0101");
    write_ok(Y_BASE + 16'd4092, 32'h0000_0000);
    axi_write(Y_BASE + 16'd4094, 32'h1234_5678, 4'b1010, response);
    read_expect(Y_BASE + 16'd4092, 32'h1200_5600, "Y word with strobes 1010");
    write_ok(PROG_BASE + 16'd4092, 32'hAAAA_AAAA);
    axi_write(PROG_BASE + 16'd4093, 32'h5555_5555, 4'b0011, response);
    read_expect(PROG_BASE + 16'd4092, 32'hAAAA_5555, "program word with strobes 0011");

    // unmapped addresses
    unmapped[0] = 16'h0018;
    unmapped[1] = 16'h0FFC;
    unmapped[2] = 16'h0800;
    unmapped[3] = 16'h4000;
    unmapped[4] = 16'h8004;
    unmapped[5] = 16'hFFFC;
    foreach (unmapped[i]) begin
      read_response(unmapped[i], data, DECERR);
      write_expect(unmapped[i], 32'h1, DECERR);
    end

    // a write and a read of one word at the same edge
    write_ok(X_BASE + 16'd40, 32'h0);
    write_and_read_together(X_BASE + 16'd40, 32'h600D_F00D, data);
    expect_equal("read beside a write", data, 32'h600D_F00D);

    // doorbell and halt interrupts, masked and then enabled
    code_clear();
    put16(swi());
    put16(halt());
    code_load();
    write_ok(IRQ_STATUS, 32'h7);
    write_ok(PC, 0);
    write_ok(CTRL, RUN);
    begin
      bit halted;
      wait_halted(100, halted);
      if (!halted)
        error("SWI program did not halt");
    end
    core_cycles(4);
    if (irq !== 3'b000)
      error($sformatf("irq is %b with IRQ_ENABLE clear", irq));
    read_expect(IRQ_STATUS, 32'h5, "IRQ_STATUS after SWI and HALT");
    write_ok(IRQ_ENABLE, 32'h4);
    core_cycles(4);
    if (irq !== 3'b100)
      error($sformatf("irq is %b with only the doorbell enabled, expected 100", irq));
    write_ok(IRQ_ENABLE, 32'h7);
    core_cycles(4);
    if (irq !== 3'b101)
      error($sformatf("irq is %b, expected 101", irq));
    write_ok(IRQ_STATUS, 32'h4);
    read_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing the doorbell");
    core_cycles(4);
    if (irq !== 3'b001)
      error($sformatf("irq is %b after clearing the doorbell, expected 001", irq));
    write_ok(IRQ_STATUS, 32'h1);
    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    core_cycles(4);
    if (irq !== 3'b000)
      error($sformatf("irq is %b after clearing, expected 000", irq));
    expect_pc(2, "SWI program");

    // RUN and STEP together step
    code_clear();
    put16(nop());
    put16(nop());
    put16(halt());
    code_load();
    write_ok(PC, 0);
    write_ok(CTRL, RUN | STEP);
    core_cycles(10);
    begin
      bit halted;
      wait_halted(100, halted);
      if (!halted)
        error("RUN with STEP did not stop after one instruction");
    end
    expect_pc(1, "RUN with STEP");

    // RUN while running and STEP while running change nothing
    code_clear();
    put16(wait_for(1));
    put16(halt());
    code_load();
    write_ok(PC, 0);
    write_ok(CTRL, RUN);
    write_ok(CTRL, RUN);
    write_ok(CTRL, STEP);
    read_status(status);
    if (status[1:0] != 2'b10)
      error($sformatf("STATUS 0x%08h after RUN and STEP while waiting, expected waiting", status));
    halt_core("registers");
  endtask

  // ------------------------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------------------------

  // Edges of each clock since a reset pin last changed. At the k-th edge after the change
  // (the first that samples the new level is edge 1) a counter holds k - 1.
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int core_low_length = 0;
  int bus_core_low_edges = 0;
  int bus_core_high_edges = 1000;
  int bus_core_low_length = 0;
  int bus_low_edges = 0;
  int bus_high_edges = 1000;
  int bus_low_length = 0;
  int axi_open = 0;
  bit axi_waiting = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_low_length <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000)
        core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge bus_clk) begin
    if (!core_rst_n) begin
      bus_core_low_edges <= bus_core_low_edges + 1;
      bus_core_low_length <= bus_core_low_edges + 1;
      bus_core_high_edges <= 0;
    end else begin
      bus_core_low_edges <= 0;
      if (bus_core_high_edges < 1000)
        bus_core_high_edges <= bus_core_high_edges + 1;
    end
    if (!bus_rst_n) begin
      bus_low_edges <= bus_low_edges + 1;
      bus_low_length <= bus_low_edges + 1;
      bus_high_edges <= 0;
    end else begin
      bus_low_edges <= 0;
      if (bus_high_edges < 1000)
        bus_high_edges <= bus_high_edges + 1;
    end
    if (!bus_rst_n)
      axi_open <= 0;
    else
      axi_open <= axi_open + int'(s_axi_awvalid && s_axi_awready) + int'(s_axi_arvalid && s_axi_arready)
                  - int'(s_axi_bvalid && s_axi_bready) - int'(s_axi_rvalid && s_axi_rready);
    axi_waiting <= s_axi_arvalid || s_axi_awvalid && s_axi_wvalid;
  end

  // Core side: the core reset asserts at core_clk edge 8 after the pin falls and releases at
  // edge 2 after it rises, and sample_in_ready rises at edge 3 over the empty FIFO.
  bit core_held;
  assign core_held = !core_rst_n && core_low_edges >= CORE_RESET_ASSERT ||
                     core_rst_n && core_low_length >= CORE_RESET_ASSERT && core_high_edges <= CORE_RESET_RELEASE;

  always @(posedge core_clk) begin
    if (core_held && (sample_in_ready !== 1'b0 || sample_out_valid !== 1'b0))
      error("sample_in_ready or sample_out_valid is set while the core is in reset");
    if (core_held && (irq !== 3'b000 || event_out !== 1'b0))
      error("irq or event_out is set while the core is in reset");
    if (core_rst_n && core_low_length >= CORE_RESET_ASSERT && core_high_edges == CORE_RESET_RELEASE + 1 &&
        sample_in_ready !== 1'b1)
      error("sample_in_ready did not rise at core_clk edge 3 after the core reset");
  end

  // Bus side: either reset closes the AXI port at bus_clk edge 2 (so no ready is sampled from
  // edge 4 on), a bus reset also clears every output there, and after a release a transfer
  // that is already waiting is seen at edge 3 and accepted at edge 4.
  bit port_closed;
  bit port_opening;
  bit slave_held;
  assign port_closed = !core_rst_n && bus_core_low_edges > BUS_RESET_EDGE ||
                       !bus_rst_n && bus_low_edges > BUS_RESET_EDGE;
  assign port_opening = core_rst_n && bus_core_low_length >= BUS_RESET_EDGE && bus_core_high_edges <= BUS_RESET_EDGE + 1 ||
                        bus_rst_n && bus_low_length >= BUS_RESET_EDGE && bus_high_edges <= BUS_RESET_EDGE + 1;
  assign slave_held = !bus_rst_n && bus_low_edges >= BUS_RESET_EDGE ||
                      bus_rst_n && bus_low_length >= BUS_RESET_EDGE && bus_high_edges <= BUS_RESET_EDGE;

  always @(posedge bus_clk) begin
    if ((port_closed || port_opening && (bus_core_high_edges <= BUS_RESET_EDGE || bus_high_edges <= BUS_RESET_EDGE)) &&
        (s_axi_awready || s_axi_wready || s_axi_arready))
      error("the AXI port raised a ready while it was closed by a reset");
    if (slave_held && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid ||
                       s_axi_bresp != 0 || s_axi_rresp != 0 || s_axi_rdata != 0))
      error("an AXI output is set while the bus reset is asserted");
    if (core_rst_n && bus_rst_n && port_opening &&
        (bus_core_high_edges == BUS_RESET_EDGE + 1 || bus_high_edges == BUS_RESET_EDGE + 1) &&
        bus_core_high_edges > BUS_RESET_EDGE && bus_high_edges > BUS_RESET_EDGE && axi_waiting && axi_open == 0 &&
        !(s_axi_awready || s_axi_arready))
      error("a transfer waiting at a reset release was not accepted at bus_clk edge 4");
  end

  // One reset pulse at a core_clk falling edge, released at a bus tick
  task automatic pulse_reset(bit core, bit bus, int length);
    if (core)
      core_rst_n = 0;
    if (bus)
      bus_rst_n = 0;
    core_cycles(length);
    bus_align();
    core_rst_n = 1;
    bus_rst_n = 1;
  endtask

  // The state that a core reset leaves, seen from the ports
  task automatic check_core_reset_state(string what);
    logic [31:0] status;
    read_status(status);
    if (status[2:0] !== 3'b001 || status[21:16] != 0 || status[13:8] != 0)
      error($sformatf("%s: STATUS 0x%08h, expected halted, no error and both FIFOs empty", what, status));
    expect_pc(0, what);
    read_expect(IRQ_STATUS, 0, {what, ": IRQ_STATUS"});
    if (irq !== 3'b000 || sample_out_valid !== 1'b0)
      error($sformatf("%s: irq or sample_out_valid set after reset", what));
    check_known(what);
  endtask

  // An access in the first cycle after the reset ends, and after a core reset a stream word
  // too. A bus reset leaves the streams alone, and the halted core would let the words pile up.
  task automatic access_after_reset(bit core, string what);
    logic [31:0] status;
    if (core) begin
      in_words[0] = 32'h0000_7777;
      in_sent = 0;
      in_total = 1;
    end
    read_expect(ID, ID_VALUE, {what, ": ID read in the first cycle after reset"});
    core_cycles(10);
    if (core) begin
      read_status(status);
      if (status[13:8] != 1 || in_sent != 1)
        error($sformatf("%s: input FIFO holds %0d words after one word was offered", what, status[13:8]));
    end
  endtask

  // A transfer to X is started, and the reset pin falls offset core_clk cycles later.
  task automatic reset_during_transfer(bit core, bit bus, int offset, bit write, int index);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;

    value = 32'h5A00_0000 + 32'(offset << 8) + 32'(index);
    read_ok(X_BASE + 16'(4 * index), old_word);
    streams_clear();
    fork
      begin
        if (write)
          axi_write(X_BASE + 16'(4 * index), value, 4'hF, response);
        else
          axi_read(X_BASE + 16'(4 * index), data, response);
        dropped = axi_dropped;
      end
      begin
        core_cycles(offset);
        pulse_reset(core, bus, RESET_MIN_CYCLES);
      end
    join
    if (!core_rst_n || !bus_rst_n)
      stop_now("reset still asserted after the transfer");

    access_after_reset(core, $sformatf("reset at offset %0d", offset));
    read_ok(X_BASE + 16'(4 * index), new_word);
    if (dropped) begin
      if (!bus)
        error($sformatf("offset %0d: a transfer was dropped by a core reset alone", offset));
    end else if (response == OKAY) begin
      if (write && new_word !== value)
        error($sformatf("offset %0d: write answered OKAY but X word %0d is 0x%08h", offset, index, new_word));
      if (!write && data !== old_word)
        error($sformatf("offset %0d: read answered OKAY with 0x%08h, expected 0x%08h", offset, data, old_word));
    end else if (response == SLVERR) begin
      if (!core)
        error($sformatf("offset %0d: SLVERR after a bus reset alone", offset));
      if (!write && data !== 0)
        error($sformatf("offset %0d: read answered SLVERR with data 0x%08h, expected 0", offset, data));
    end else begin
      error($sformatf("offset %0d: transfer answered %0d", offset, response));
    end
    if (write && new_word !== value && new_word !== old_word)
      error($sformatf("offset %0d: X word %0d is 0x%08h, neither old nor new", offset, index, new_word));
    if (!write && new_word !== old_word)
      error($sformatf("offset %0d: X word %0d changed by a read", offset, index));
  endtask

  task automatic reset_offsets(bit core, bit bus, string what);
    int span;
    longint start = cycle;
    logic [1:0] response;

    // length of one write, in core_clk cycles
    axi_write(X_BASE, 32'h0, 4'hF, response);
    span = int'(cycle - start) + 4;
    $display("%s: reset at each of %0d offsets into a write and a read", what, span);
    for (int offset = 0; offset < span; offset++) begin
      reset_during_transfer(core, bus, offset, 1, 8 + offset);
      reset_during_transfer(core, bus, offset, 0, 8 + offset);
    end
  endtask

  // A running model program under host reads is reset in mid-traffic; the core then starts
  // from the reset state and the program runs again from there.
  task automatic reset_mid_traffic(bit core, bit bus, string what);
    int events_before;
    logic [31:0] data;
    logic [1:0] response;
    in_valid_percent = 70;
    out_ready_percent = 70;
    start_model_program("fir64", events_before);
    core_cycles(300 + random_below(200));
    fork
      axi_read(Y_BASE + 16'd64, data, response);
      begin
        core_cycles(3);
        streams_stop();
        pulse_reset(core, bus, RESET_MIN_CYCLES);
      end
    join
    core_cycles(8);
    check_core_reset_state(what);
    run_model_program("fir64", 200000, 0);
  endtask

  // A read that has been answered keeps its data and OKAY while RREADY stays low, also across
  // a whole core reset, since the AXI slave is reset by bus_rst_n alone.
  task automatic read_held_across_reset();
    logic [31:0] value = 32'h0BAD_F00D;
    bit ar_fire;
    int waited = 0;

    write_ok(X_BASE + 16'd60, value);
    bus_align();
    s_axi_araddr = X_BASE + 16'd60;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    while (s_axi_arvalid || !s_axi_rvalid) begin
      ar_fire = s_axi_arvalid && s_axi_arready;
      bus_step();
      if (ar_fire)
        s_axi_arvalid = 0;
      if (++waited > AXI_PATIENCE)
        stop_now("held read: no read data");
    end

    core_cycles(1);
    core_rst_n = 0;
    core_cycles(RESET_MIN_CYCLES + 4);
    core_rst_n = 1;
    core_cycles(8);
    bus_align();
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== value || s_axi_rresp !== OKAY)
      error($sformatf("held read: RVALID %b, RDATA 0x%08h, RRESP %0d after a core reset, expected 1, 0x%08h, 0",
                      s_axi_rvalid, s_axi_rdata, s_axi_rresp, value));
    s_axi_rready = 1;
    bus_step();
    s_axi_rready = 0;
    check_core_reset_state("held read");
  endtask

  // The core reset asserts at core_clk edge 8 after the pin falls, so words held in the output
  // FIFO stay visible through edge 7 and are gone after edge 8.
  task automatic reset_assert_edge();
    code_clear();
    for (int i = 0; i < 4; i++)
      put16(out_reg(0));
    put16(halt());

    streams_clear();
    apply_resets(1, 0, RESET_MIN_CYCLES);
    out_ready_percent = 0;
    code_load();
    code_start(0);
    wait_irq_halt(2000, "reset edge");
    streams_stop();

    @(negedge core_clk);
    core_rst_n = 0;
    for (int edge_index = 1; edge_index <= CORE_RESET_ASSERT; edge_index++) begin
      @(negedge core_clk);
      if (sample_out_valid !== (edge_index < CORE_RESET_ASSERT))
        error($sformatf("reset edge: sample_out_valid is %b after core_clk edge %0d of the core reset",
                        sample_out_valid, edge_index));
    end
    core_cycles(RESET_MIN_CYCLES - CORE_RESET_ASSERT);
    core_rst_n = 1;
    out_ready_percent = 100;
    core_cycles(8);
    check_core_reset_state("reset edge");
  endtask

  task automatic run_reset_core();
    reset_mid_traffic(1, 0, "core reset in mid-traffic");
    reset_offsets(1, 0, "core reset");
    read_held_across_reset();
    reset_assert_edge();
  endtask

  task automatic run_reset_both();
    reset_mid_traffic(1, 1, "both resets in mid-traffic");
    reset_offsets(1, 1, "both resets");
  endtask

  // A bus reset alone leaves the core running: the program's results must still match the
  // model after bus resets in every cycle of a transfer.
  task automatic run_reset_bus();
    int events_before;
    int outputs_before;
    logic [31:0] data;
    logic [1:0] response;

    in_valid_percent = 90;
    out_ready_percent = 100;
    start_model_program("fir64", events_before);
    core_cycles(200);

    outputs_before = out_received;
    pulse_reset(0, 1, 120);
    if (out_received == outputs_before)
      error("bus reset: no output word moved while the bus was in reset");
    read_expect(Y_BASE, vector_y[0], "Y word 0 in the first cycle after a bus reset");

    for (int offset = 0; offset < 24; offset++) begin
      fork
        axi_read(Y_BASE + 16'(4 * offset), data, response);
        begin
          core_cycles(offset);
          pulse_reset(0, 1, RESET_MIN_CYCLES);
        end
      join
      if (!axi_dropped && (response != OKAY || data !== vector_y[offset]))
        error($sformatf("bus reset at offset %0d: read answered %0d with 0x%08h", offset, response, data));
      read_expect(Y_BASE + 16'(4 * offset), vector_y[offset], "Y word in the first cycle after a bus reset");
    end
    wait_program_end("fir64 under bus resets", 200000);
    check_final_state("fir64 under bus resets", events_before);
    reset_offsets(0, 1, "bus reset");
  endtask

  // ------------------------------------------------------------------------------------------
  // Stream flags and the error interrupt
  // ------------------------------------------------------------------------------------------

  // OVERRUN, UNDERRUN and IRQ_STATUS bit 1 as the pins define them, checked at every STATUS and
  // IRQ_STATUS read of every run, and irq[1] at every edge. Out of reset and past the edge that
  // raises sample_in_ready, a word held off can only have met a full FIFO. UNDERRUN arms at the
  // edge at which a word first leaves after a core reset.
  bit flags_known = 0;
  bit overrun_expected = 0;
  bit underrun_expected = 0;
  bit underrun_armed = 0;
  bit irq_error_expected = 0;
  bit irq_flag_part = 0;
  bit irq_error_enabled = 0;
  bit irq_pin_expected = 0;
  bit irq_pin_known = 0;
  int core_errors_counted = 0;

  bit read_open = 0;
  bit read_known = 0;
  bit read_of_status = 0;
  bit read_of_irq_status = 0;
  bit read_overrun = 0;
  bit read_underrun = 0;
  bit read_error_bit = 0;
  int status_reads_checked = 0;
  int irq_reads_checked = 0;
  int irq_edges_checked = 0;

  // A register write acts at the core_clk edge at which the slave accepts it.
  function automatic bit register_written(logic [15:0] address);
    return bus_clk === 1'b1 && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready &&
           s_axi_awaddr[15:2] == address[15:2];
  endfunction

  always @(posedge core_clk) begin
    bit reset_acts;
    bit held_off;
    bit starved;
    bit overrun_set;
    bit underrun_set;
    bit rise;
    bit error_bit;
    bit bit_cleared;

    reset_acts = !core_rst_n && core_low_edges >= CORE_RESET_ASSERT - 1 || core_held;
    held_off = sample_in_valid === 1'b1 && sample_in_ready === 1'b0 && !core_held;
    starved = sample_out_ready === 1'b1 && sample_out_valid === 1'b0 && !core_held;
    overrun_set = held_off;
    underrun_set = underrun_armed && starved;
    rise = overrun_set && !overrun_expected || underrun_set && !underrun_expected;
    error_bit = irq_error_expected || core_errors != core_errors_counted;
    bit_cleared = register_written(IRQ_STATUS) && s_axi_wdata[1];
    core_errors_counted <= core_errors;

    // irq[1] is IRQ_STATUS[1] & IRQ_ENABLE[1] of the cycle before
    if (irq_pin_known && !core_error_pending) begin
      irq_edges_checked <= irq_edges_checked + 1;
      if (irq[1] !== irq_pin_expected)
        error($sformatf("irq[1] is %b, expected %b", irq[1], irq_pin_expected));
    end

    if (reset_acts) begin
      overrun_expected <= 0;
      underrun_expected <= 0;
      underrun_armed <= 0;
      irq_error_expected <= 0;
      irq_flag_part <= 0;
      irq_error_enabled <= 0;
      irq_pin_expected <= 0;
      irq_pin_known <= 1;
      flags_known <= 1;
    end else begin
      overrun_expected <= overrun_set || overrun_expected && !(register_written(CTRL) && s_axi_wdata[3]);
      underrun_expected <= underrun_set || underrun_expected && !(register_written(CTRL) && s_axi_wdata[4]);
      if (sample_out_valid === 1'b1 && sample_out_ready === 1'b1)
        underrun_armed <= 1;
      irq_pin_expected <= error_bit && irq_error_enabled;
      irq_pin_known <= flags_known && !core_error_pending;
      irq_error_expected <= rise || error_bit && !bit_cleared;
      irq_flag_part <= rise || irq_flag_part && !bit_cleared;
      if (register_written(IRQ_ENABLE))
        irq_error_enabled <= s_axi_wdata[1];
      if (bit_cleared)
        error_bit_clears <= error_bit_clears + 1;
      if (overrun_set && !overrun_expected)
        overrun_rises <= overrun_rises + 1;
      if (underrun_set && !underrun_expected)
        underrun_rises <= underrun_rises + 1;
    end

    // a read returns the registers of the cycle that ends with its acceptance
    if (bus_clk === 1'b1 && s_axi_arvalid && s_axi_arready) begin
      read_open <= 1;
      read_known <= flags_known && !core_error_pending;
      read_of_status <= s_axi_araddr[15:2] == STATUS[15:2];
      read_of_irq_status <= s_axi_araddr[15:2] == IRQ_STATUS[15:2];
      read_overrun <= overrun_expected;
      read_underrun <= underrun_expected;
      read_error_bit <= error_bit;
      irq_read_flag_part <= irq_flag_part;
    end
    if (bus_clk === 1'b1 && s_axi_rvalid && s_axi_rready && read_open) begin
      read_open <= 0;
      if (s_axi_rresp == OKAY && read_known && read_of_status) begin
        status_reads_checked <= status_reads_checked + 1;
        if (s_axi_rdata[4:3] !== {read_underrun, read_overrun})
          error($sformatf("STATUS read 0x%08h, UNDERRUN and OVERRUN expected %b%b", s_axi_rdata, read_underrun,
                          read_overrun));
      end
      if (s_axi_rresp == OKAY && read_known && read_of_irq_status) begin
        irq_reads_checked <= irq_reads_checked + 1;
        if (s_axi_rdata[1] !== read_error_bit)
          error($sformatf("IRQ_STATUS read 0x%08h, bit 1 expected %b", s_axi_rdata, read_error_bit));
      end
    end
  end

  task automatic expect_overrun(bit expected, string what);
    logic [31:0] status;
    read_status(status);
    if (status[3] !== expected)
      error($sformatf("%s: OVERRUN reads %b, expected %b", what, status[3], expected));
  endtask

  task automatic expect_underrun(bit expected, string what);
    logic [31:0] status;
    read_status(status);
    if (status[4] !== expected)
      error($sformatf("%s: UNDERRUN reads %b, expected %b", what, status[4], expected));
  endtask

  task automatic flag_counts(string run);
    $display("%s: %0d STATUS and %0d IRQ_STATUS reads checked against the flags, irq[1] at %0d edges",
             run, status_reads_checked, irq_reads_checked, irq_edges_checked);
    $display("%s: OVERRUN rose %0d times and UNDERRUN %0d times", run, overrun_rises, underrun_rises);
  endtask

  // Pins and host transfers at each core_clk edge from one of the model's edge scripts. Edge 0
  // is a bus_clk edge. A transfer is raised two edges ahead of its edge in the script, where the
  // slave, idle, sees it and raises its ready for one bus_clk cycle. While the core runs after a
  // RUN, the script leaves sample_out_valid unjudged.
  localparam int SCRIPT_EDGES = 4096;

  logic [31:0] script_lines [0:SCRIPT_EDGES-1];
  logic [31:0] script_lengths [0:7];

  task automatic port_script(string name);
    string base;
    int edges;
    int reads = 0;
    int writes = 0;
    int answered = 0;
    logic [31:0] line;
    logic [31:0] previous;
    logic [31:0] ahead;
    logic [4:0] read_expected = 0;
    logic [15:0] read_address = 0;
    int read_edge = 0;
    int write_edge = 0;
    logic [31:0] word = 32'h0F00_0000;

    base = {source_root, "tests/cases/gen_", name, "/", name};
    for (int i = 0; i < 8; i++)
      script_lengths[i] = 0;
    $readmemh({base, ".len.hex"}, script_lengths);
    $readmemh({base, ".edges.hex"}, script_lines);
    edges = script_lengths[0];
    if (edges == 0 || edges > SCRIPT_EDGES)
      stop_now($sformatf("%s script is missing or malformed", name));

    // the script starts with both FIFOs empty, both flags clear and the core halted
    sample_in_valid <= 0;
    sample_out_ready <= 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    s_axi_bready = 1;
    s_axi_rready = 1;
    bus_align();

    for (int e = 0; e < edges; e++) begin
      if (e > 0)
        @(negedge core_clk);
      line = script_lines[e];
      previous = e > 0 ? script_lines[e - 1] : 32'h0;
      if ((e % 2 == 0) != (bus_clk == 1'b0))
        stop_now($sformatf("%s script: edge %0d is out of step with bus_clk", name, e));

      // pins sampled at edge e
      core_rst_n = line[0];
      bus_rst_n = line[1];
      sample_in_valid <= line[2];
      if (line[2])
        sample_in_data <= ++word;
      sample_out_ready <= line[3];
      if (previous[5:4] != 0) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
      end
      if (e + 2 < edges && script_lines[e + 2][5:4] != 0) begin
        ahead = script_lines[e + 2];
        s_axi_awaddr = 16'(ahead[10:8]) << 2;
        s_axi_araddr = 16'(ahead[10:8]) << 2;
        s_axi_wdata = 32'(ahead[15:11]);
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = ahead[5:4] == 2'd1;
        s_axi_wvalid = ahead[5:4] == 2'd1;
        s_axi_arvalid = ahead[5:4] == 2'd2;
      end

      // what edge e samples, and the model after edge e - 1
      if (sample_in_ready !== line[16])
        error($sformatf("%s script edge %0d: sample_in_ready %b, model %b", name, e, sample_in_ready, line[16]));
      if (!line[6] && sample_out_valid !== line[18])
        error($sformatf("%s script edge %0d: sample_out_valid %b, model %b", name, e, sample_out_valid, line[18]));
      if (e > 0 && irq[1] !== previous[21])
        error($sformatf("%s script edge %0d: irq[1] %b, model %b", name, e - 1, irq[1], previous[21]));
      if (e > 0 && {irq_error_expected, underrun_expected, overrun_expected} !== {previous[20], previous[19], previous[17]})
        error($sformatf("%s script edge %0d: bench IRQ_STATUS[1], UNDERRUN, OVERRUN %b%b%b, model %b%b%b", name,
                        e - 1, irq_error_expected, underrun_expected, overrun_expected, previous[20], previous[19],
                        previous[17]));
      if (e % 2 == 0) begin
        if (line[5:4] == 2'd1) begin
          writes++;
          write_edge = e;
          if (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready))
            error($sformatf("%s script: write to 0x%04h not accepted at edge %0d", name, s_axi_awaddr, e));
        end else if (line[5:4] == 2'd2) begin
          reads++;
          read_expected = line[28:24];
          read_address = s_axi_araddr;
          read_edge = e;
          if (!(s_axi_arvalid && s_axi_arready))
            error($sformatf("%s script: read of 0x%04h not accepted at edge %0d", name, s_axi_araddr, e));
        end else if (s_axi_awready || s_axi_arready) begin
          error($sformatf("%s script: a transfer accepted at edge %0d, which the script does not plan", name, e));
        end
        if (s_axi_bvalid && writes == 1)
          $display("%s script: first write accepted at edge %0d, answered at edge %0d", name, write_edge, e);
        if (s_axi_bvalid && s_axi_bresp !== OKAY)
          error($sformatf("%s script: write answered %0d at edge %0d", name, s_axi_bresp, e));
        if (s_axi_rvalid) begin
          answered++;
          $display("%s script: read of 0x%04h accepted at edge %0d, answered at edge %0d with 0x%08h, model %05b",
                   name, read_address, read_edge, e, s_axi_rdata, read_expected);
          if (s_axi_rresp !== OKAY || s_axi_rdata[4:0] !== read_expected)
            error($sformatf("%s script: read of 0x%04h answered %0d with 0x%08h, model bits 4:0 %05b", name,
                            read_address, s_axi_rresp, s_axi_rdata, read_expected));
        end
      end
    end

    s_axi_bready = 0;
    s_axi_rready = 0;
    if (writes != script_lengths[2] || reads != script_lengths[3] || answered != reads)
      error($sformatf("%s script: %0d writes, %0d reads and %0d answers, expected %0d, %0d and %0d", name,
                      writes, reads, answered, script_lengths[2], script_lengths[3], script_lengths[3]));
  endtask

  // Words offered until the input FIFO is full
  task automatic overrun_fill();
    int offered = 0;
    forever begin
      @(negedge core_clk);
      if (sample_in_ready !== 1'b1) begin
        sample_in_valid <= 0;
        break;
      end
      sample_in_valid <= 1;
      sample_in_data <= 32'h0E00_0000 + 32'(offered);
      if (++offered > 64)
        stop_now("overrun: the input FIFO takes more than 64 words");
    end
  endtask

  // One word held off for one edge
  task automatic overrun_hold_off(string what);
    @(negedge core_clk);
    if (sample_in_ready !== 1'b0)
      error($sformatf("%s: input FIFO not full before a word is held off", what));
    sample_in_valid <= 1;
    @(negedge core_clk);
    sample_in_valid <= 0;
    expect_overrun(1, what);
  endtask

  // Instruction after PC in the loop EVENT, ADDQ R1, BR 0 with two NOP slots. A step over the
  // branch also issues both slots.
  function automatic logic [31:0] overrun_loop_next(logic [31:0] pc);
    return pc == 0 ? 1 : pc == 1 ? 2 : 0;
  endfunction

  // The EVENT, ADDQ, BR loop, started after a core reset
  task automatic overrun_loop_start();
    code_clear();
    put16(event_pulse());                 // 0
    put16(addq(1, 1));                    // 1
    put32(branch(0, 0, 0));               // 2
    put16(nop());                         // 4 slot
    put16(nop());                         // 5 slot

    streams_clear();
    sample_in_valid <= 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    code_start(0);
    core_cycles(40);
  endtask

  // CLEAR_OVERRUN alone and with RUN, HALT and STEP, from a running and a halted core
  task automatic overrun_controls();
    logic [31:0] status;
    logic [31:0] status_after;
    logic [31:0] pc;
    logic [31:0] irq_status;
    int events_before;
    bit halted;

    overrun_loop_start();
    overrun_fill();

    // alone while running: the core keeps running
    overrun_hold_off("running");
    read_expect(CTRL, 0, "CTRL with OVERRUN set");
    write_ok(CTRL, CLEAR_OVERRUN);
    expect_overrun(0, "CLEAR_OVERRUN while running");
    events_before = event_count;
    core_cycles(40);
    read_status(status);
    if (status[0] !== 1'b0 || event_count == events_before)
      error($sformatf("CLEAR_OVERRUN while running: STATUS 0x%08h and %0d EVENT pulses, expected running",
                      status, event_count - events_before));
    expect_irq_status(0, "CLEAR_OVERRUN while running");

    // with HALT: halts and clears
    overrun_hold_off("before HALT");
    write_ok(CTRL, HALT | CLEAR_OVERRUN);
    wait_halted(200, halted);
    if (!halted)
      stop_now("HALT with CLEAR_OVERRUN did not halt");
    expect_overrun(0, "HALT with CLEAR_OVERRUN");
    expect_irq_status(1, "HALT with CLEAR_OVERRUN");

    // alone while halted: nothing else changes
    overrun_hold_off("halted");
    read_status(status);
    read_pc(pc);
    read_ok(IRQ_STATUS, irq_status);
    events_before = event_count;
    write_ok(CTRL, CLEAR_OVERRUN);
    core_cycles(20);
    read_status(status_after);
    if (status_after !== (status & ~32'h8))
      error($sformatf("CLEAR_OVERRUN while halted: STATUS 0x%08h, expected 0x%08h", status_after,
                      status & ~32'h8));
    expect_pc(pc, "CLEAR_OVERRUN while halted");
    read_expect(IRQ_STATUS, irq_status, "IRQ_STATUS after CLEAR_OVERRUN while halted");
    if (event_count != events_before || irq[2] !== 1'b0 || irq[0] !== 1'b1)
      error($sformatf("CLEAR_OVERRUN while halted: %0d EVENT pulses, irq %b", event_count - events_before, irq));

    // with STEP: one instruction and clears
    for (int i = 0; i < 3; i++) begin
      overrun_hold_off("before STEP");
      read_pc(pc);
      write_ok(CTRL, STEP | CLEAR_OVERRUN);
      core_cycles(10);
      wait_halted(200, halted);
      if (!halted)
        stop_now("STEP with CLEAR_OVERRUN did not halt again");
      expect_overrun(0, "STEP with CLEAR_OVERRUN");
      expect_pc(overrun_loop_next(pc), "STEP with CLEAR_OVERRUN");
    end

    // with RUN: resumes and clears
    overrun_hold_off("before RUN");
    events_before = event_count;
    write_ok(CTRL, RUN | CLEAR_OVERRUN);
    core_cycles(40);
    read_status(status);
    if (status[0] !== 1'b0 || event_count == events_before)
      error($sformatf("RUN with CLEAR_OVERRUN: STATUS 0x%08h and %0d EVENT pulses, expected running",
                      status, event_count - events_before));
    expect_overrun(0, "RUN with CLEAR_OVERRUN");
    halt_core("overrun");

    // the error bit and IRQ_STATUS stay
    code_clear();
    put16(16'h7000);
    code_load();
    core_error_pending = 1;
    code_start(0);
    wait_irq_halt(200, "illegal instruction");
    core_error_taken();
    overrun_hold_off("after an illegal instruction");
    write_ok(CTRL, CLEAR_OVERRUN);
    read_status(status);
    if (status[3:0] !== 4'b0101)
      error($sformatf("CLEAR_OVERRUN after an error: STATUS 0x%08h, expected error seen, halted", status));
    read_expect(IRQ_STATUS, 3, "IRQ_STATUS after CLEAR_OVERRUN");

    // a core reset clears the flag
    overrun_hold_off("before a core reset");
    apply_resets(1, 0, RESET_MIN_CYCLES);
    expect_overrun(0, "after a core reset");
  endtask

  // A clear and a STATUS read raised together. The write goes first, and the read is accepted two
  // bus_clk edges after the write's response is taken, the shortest spacing of the slave. With
  // set_edge, the flag's set condition holds at the edge offset from the clear's edge: a word
  // held off at the full input FIFO for OVERRUN, or the receiver asking at the empty output
  // FIFO for UNDERRUN.
  task automatic clear_read(string what, bit underrun, bit set_edge, int offset, output int spacing);
    logic [31:0] data;
    logic [31:0] clear;
    longint edge_number;
    longint write_edge;
    longint set_at;
    longint response_edge = -1;
    longint read_edge = -1;
    bit write_seen = 0;
    bit write_fired = 0;
    bit read_fired = 0;
    bit answered = 0;
    bit expected;
    bit here;
    int flag;
    int waited = 0;

    flag = underrun ? 4 : 3;
    clear = underrun ? CLEAR_UNDERRUN : CLEAR_OVERRUN;
    if (underrun)
      underrun_ask({what, ", before the clear"});
    else
      overrun_hold_off({what, ", before the clear"});
    core_cycles(4);

    // the idle slave sees the write at the next bus_clk edge and accepts it at the one after
    bus_align();
    write_edge = cycle + 2;
    set_at = write_edge + offset;
    s_axi_awaddr = CTRL;
    s_axi_wdata = clear;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = STATUS;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_arvalid = 1;
    s_axi_bready = 1;
    s_axi_rready = 1;

    while (!answered || set_edge && edge_number < set_at) begin
      edge_number = cycle;
      here = set_edge && edge_number == set_at;
      if (underrun) begin
        sample_out_ready <= here;
        if (here && sample_out_valid !== 1'b0)
          error($sformatf("%s: output FIFO not empty at edge %0d", what, edge_number));
      end else begin
        sample_in_valid <= here;
        if (here && sample_in_ready !== 1'b0)
          error($sformatf("%s: input FIFO not full at edge %0d", what, edge_number));
        if (here)
          sample_in_data <= 32'h0D00_0000 + 32'(offset);
      end

      if (bus_clk == 1'b0) begin
        write_fired = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
        read_fired = s_axi_arvalid && s_axi_arready;
        if (write_fired) begin
          write_seen = 1;
          if (edge_number != write_edge)
            error($sformatf("%s: clear accepted at edge %0d, expected %0d", what, edge_number, write_edge));
        end
        if (read_fired)
          read_edge = edge_number;
        if (s_axi_bvalid && s_axi_bready) begin
          response_edge = edge_number;
          if (s_axi_bresp !== OKAY)
            error($sformatf("%s: clear answered %0d", what, s_axi_bresp));
        end
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          answered = 1;
          if (s_axi_rresp !== OKAY)
            error($sformatf("%s: STATUS read answered %0d", what, s_axi_rresp));
        end
      end

      @(negedge core_clk);
      if (write_fired) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        write_fired = 0;
      end
      if (read_fired) begin
        s_axi_arvalid = 0;
        read_fired = 0;
      end
      if (++waited > AXI_PATIENCE)
        stop_now($sformatf("%s: the clear and the read were not both answered", what));
    end
    if (underrun)
      sample_out_ready <= 0;
    else
      sample_in_valid <= 0;
    s_axi_bready = 0;
    s_axi_rready = 0;

    if (!write_seen || read_edge < 0 || response_edge < 0)
      stop_now($sformatf("%s: clear, response or read not seen", what));
    spacing = int'(read_edge - write_edge);
    if (read_edge != response_edge + 4)
      error($sformatf("%s: read accepted at edge %0d, the clear's response taken at edge %0d", what,
                      read_edge, response_edge));
    expected = set_edge && set_at >= write_edge && set_at < read_edge;
    $display("%s spacing: %s: clear at edge %0d, read at edge %0d, STATUS 0x%08h", underrun ? "underrun" : "overrun",
             what, write_edge, read_edge, data);
    if (data[flag] !== expected)
      error($sformatf("%s: STATUS 0x%08h read %0d edges after the clear, bit %0d expected %b", what, data,
                      spacing, flag, expected));
    if (underrun)
      expect_underrun(set_edge && set_at >= write_edge, {what, ", next read"});
    else
      expect_overrun(set_edge && set_at >= write_edge, {what, ", next read"});
  endtask

  // No set, then a set at each edge from one before the clear to one after the read
  task automatic clear_read_sweep(string where, bit underrun);
    int spacing;
    int longest;
    int cases = 1;
    string what;

    what = underrun ? "receiver asking" : "word held off";
    clear_read({where, ", no ", what}, underrun, 0, 0, spacing);
    longest = spacing;
    for (int offset = -1; offset <= longest + 1; offset++) begin
      clear_read($sformatf("%s, %s at edge %0d from the clear", where, what, offset), underrun, 1, offset, spacing);
      if (spacing > longest)
        longest = spacing;
      cases++;
    end
    $display("%s: %s, STATUS read accepted %0d edges after the clear, %0d cases", underrun ? "underrun" : "overrun",
             where, longest, cases);
  endtask

  // Clear and read with a full FIFO, halted and then running
  task automatic overrun_spacing();
    streams_clear();
    sample_in_valid <= 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    overrun_fill();
    clear_read_sweep("halted", 0);

    overrun_loop_start();
    overrun_fill();
    clear_read_sweep("running", 0);
    halt_core("overrun spacing");
  endtask

  // Held-off words while the core sleeps in a WAIT. A WAIT above the FIFO depth waits for a full
  // FIFO. The sleeping core wakes in the cycle after the edge that fills it, so the next edge still
  // finds both gated branches stopped, and a word offered there is held off by a sleeping core.
  longint overrun_event_edge = -1;

  always @(posedge core_clk) begin
    if (event_out === 1'b1)
      overrun_event_edge <= cycle;
  end

  task automatic overrun_wait_asleep(string what, output logic [31:0] status);
    int polls = 0;
    do begin
      read_status(status);
      if (++polls > 200)
        stop_now($sformatf("%s: the core does not wait", what));
    end while (status[1:0] != 2'b10);

    // past the drain and the fetch stop, the core sleeps
    core_cycles(20);
    read_status(status);
    if (status[1:0] != 2'b10)
      error($sformatf("%s: STATUS 0x%08h, expected waiting", what, status));
  endtask

  // One fill of the FIFO from the sleeping core. The last word is taken at edge filled, a word is
  // held off from filled + 1 for held_edges edges (or until taken with keep_word), and a STATUS
  // read is accepted at filled + 1 + read_offset. The core then wakes, empties the FIFO and sleeps
  // again.
  task automatic overrun_sleep_round(string what, int depth, int held_edges, bit keep_word, int read_offset,
                                     bit flag_before, output longint wake_edges);
    logic [31:0] status;
    logic [31:0] data;
    longint edge_number;
    longint first;
    longint filled;
    longint read_edge;
    int events_before;
    int needed;
    int waited = 0;
    int word = 0;
    bit read_fired = 0;
    bit answered = 0;
    bit taken = 0;
    bit expected;

    overrun_wait_asleep(what, status);
    if (status[3] !== flag_before)
      error($sformatf("%s: STATUS 0x%08h before the fill, OVERRUN expected %b", what, status, flag_before));
    needed = depth - int'(status[13:8]);
    if (needed < 1)
      stop_now($sformatf("%s: %0d words in the FIFO while the core waits", what, status[13:8]));
    events_before = event_count;

    // the read must land on a bus_clk edge
    bus_align();
    first = cycle + 2;
    if ((needed + read_offset) % 2 != 0)
      first++;
    filled = first + needed - 1;
    read_edge = filled + 1 + read_offset;

    while (!answered || edge_number <= filled + held_edges || keep_word && !taken) begin
      edge_number = cycle;
      if (edge_number >= first && edge_number <= filled) begin
        if (sample_in_ready !== 1'b1)
          error($sformatf("%s: input FIFO full before word %0d of %0d", what, word + 1, needed));
        sample_in_valid <= 1;
        sample_in_data <= 32'h0C00_0000 + 32'(word++);
      end else if (edge_number > filled && (edge_number <= filled + held_edges || keep_word && !taken)) begin
        if (edge_number == filled + 1) begin
          if (sample_in_ready !== 1'b0)
            error($sformatf("%s: input FIFO not full after %0d words", what, needed));
          sample_in_data <= 32'h0C00_0000 + 32'(word++);
        end
        sample_in_valid <= 1;
        taken = sample_in_ready === 1'b1;
      end else begin
        sample_in_valid <= 0;
      end

      if (edge_number == read_edge - 2) begin
        s_axi_araddr = STATUS;
        s_axi_arvalid = 1;
        s_axi_rready = 1;
      end
      if (bus_clk == 1'b0) begin
        read_fired = s_axi_arvalid && s_axi_arready;
        if (read_fired && edge_number != read_edge)
          error($sformatf("%s: STATUS read accepted at edge %0d, expected %0d", what, edge_number, read_edge));
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          answered = 1;
        end
      end

      @(negedge core_clk);
      if (read_fired) begin
        s_axi_arvalid = 0;
        read_fired = 0;
      end
      if (answered)
        s_axi_rready = 0;
      if (++waited > AXI_PATIENCE)
        stop_now($sformatf("%s: no end to the fill", what));
    end
    sample_in_valid <= 0;

    expected = flag_before || held_edges > 0 && read_offset > 0;
    $display("overrun WAIT: %s: FIFO full at edge %0d, read at edge %0d, STATUS 0x%08h", what, filled,
             read_edge, data);
    if (data[3] !== expected)
      error($sformatf("%s: STATUS 0x%08h read %0d edges after the FIFO filled, OVERRUN expected %b", what,
                      data, read_offset + 1, expected));

    // the flag keeps its value through the wake and into the next sleep
    overrun_wait_asleep(what, status);
    expected = flag_before || held_edges > 0;
    if (status[3] !== expected)
      error($sformatf("%s: STATUS 0x%08h asleep again, OVERRUN expected %b", what, status, expected));
    if (event_count != events_before + 1)
      error($sformatf("%s: %0d EVENT pulses, expected one WAIT to issue", what, event_count - events_before));
    wake_edges = overrun_event_edge - filled;
  endtask

  task automatic overrun_clear_asleep(string what);
    logic [31:0] status;
    int events_before;

    events_before = event_count;
    write_ok(CTRL, CLEAR_OVERRUN);
    read_status(status);
    if (status[3:0] !== 4'b0010 || event_count != events_before)
      error($sformatf("%s: STATUS 0x%08h and %0d EVENT pulses after the clear, expected still asleep", what,
                      status, event_count - events_before));
  endtask

  task automatic overrun_wait_sleep();
    logic [31:0] status;
    longint wake_edges [0:4];
    int depth;

    streams_clear();
    sample_in_valid <= 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    overrun_fill();
    read_status(status);
    depth = int'(status[13:8]);
    if (depth < 8 || depth > 32)
      stop_now($sformatf("overrun: input FIFO of %0d words", depth));

    code_clear();
    put16(wait_for(63));                  // 0
    put16(event_pulse());                 // 1
    put32(loop_count(depth, 5));          // 2
    put16(in_reg(1));                     // 4
    put32(branch(0, 0, 0));               // 5
    put16(nop());                         // 7 slot
    put16(nop());                         // 8 slot

    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    code_start(0);

    // a word held off at the one edge, seen only by a read accepted after it
    overrun_sleep_round("asleep, read at the held-off edge", depth, 1, 0, 0, 0, wake_edges[0]);
    overrun_clear_asleep("asleep");
    overrun_sleep_round("asleep, read after the held-off edge", depth, 1, 0, 1, 0, wake_edges[1]);

    // set through a whole fill, wake and sleep
    overrun_sleep_round("asleep with OVERRUN set", depth, 0, 0, 1, 1, wake_edges[2]);
    overrun_clear_asleep("asleep with OVERRUN set");

    // the edge that fills the FIFO sets nothing, and a word kept offered until taken sets it
    overrun_sleep_round("asleep, no word held off", depth, 0, 0, 1, 0, wake_edges[3]);
    overrun_sleep_round("asleep, word kept until taken", depth, 1, 1, 2, 0, wake_edges[4]);
    halt_core("overrun WAIT");

    // every round slept, so each WAIT wakes equally late
    $display("overrun: WAIT above the depth of %0d words, EVENT %0d edges after the FIFO filled", depth,
             wake_edges[0]);
    foreach (wake_edges[i])
      if (wake_edges[i] != wake_edges[0])
        error($sformatf("overrun WAIT round %0d: EVENT %0d edges after the FIFO filled, round 0 %0d", i,
                        wake_edges[i], wake_edges[0]));
  endtask

  task automatic run_overrun();
    in_direct = 1;
    in_withdraw = 1;
    port_script("overrun");
    overrun_spacing();
    overrun_controls();
    overrun_wait_sleep();
    flag_counts("overrun");
    sample_in_valid <= 0;
  endtask

  // ------------------------------------------------------------------------------------------
  // Output underrun
  // ------------------------------------------------------------------------------------------

  // One output word for each RUN: the core pushes R0 and halts, and the next RUN branches back.
  // The underrun script starts the core by RUN alone, and a core reset keeps the code.
  task automatic underrun_push_code();
    code_clear();
    put32(movi(0, 16'h5A5A));             // 0
    put16(out_reg(0));                    // 2
    put16(halt());                        // 3
    put32(branch(0, 0, 0));               // 4
    put16(nop());                         // 6 slot
    put16(nop());                         // 7 slot
  endtask

  // The receiver asks at one edge while the output FIFO is empty
  task automatic underrun_ask(string what);
    @(negedge core_clk);
    if (sample_out_valid !== 1'b0)
      error($sformatf("%s: output FIFO not empty before the receiver asks", what));
    sample_out_ready <= 1;
    @(negedge core_clk);
    sample_out_ready <= 0;
    expect_underrun(1, what);
  endtask

  // The receiver takes every word and then waits, with the FIFO empty
  task automatic underrun_drain(string what);
    int waited = 0;
    @(negedge core_clk);
    sample_out_ready <= 1;
    do begin
      @(negedge core_clk);
      if (++waited > 200)
        stop_now($sformatf("%s: the output FIFO does not empty", what));
    end while (sample_out_valid !== 1'b0);
    sample_out_ready <= 0;
  endtask

  // The loop EVENT, ADDQ R1, BR 0 of the overrun run, entered after three output words
  task automatic underrun_loop_start(bit ready);
    code_clear();
    put16(event_pulse());                 // 0
    put16(addq(1, 1));                    // 1
    put32(branch(0, 0, 0));               // 2
    put16(nop());                         // 4 slot
    put16(nop());                         // 5 slot
    put16(out_reg(0));                    // 6
    put16(out_reg(0));                    // 7
    put16(out_reg(0));                    // 8
    put32(branch(0, 0, 0));               // 9
    put16(nop());                         // 11 slot
    put16(nop());                         // 12 slot

    sample_out_ready <= 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    code_start(6);
    core_cycles(40);
    sample_out_ready <= ready;
    core_cycles(10);
    sample_out_ready <= 0;
  endtask

  task automatic expect_running(string what);
    logic [31:0] status;
    int events_before;
    events_before = event_count;
    core_cycles(40);
    read_status(status);
    if (status[1:0] !== 2'b00 || event_count == events_before)
      error($sformatf("%s: STATUS 0x%08h and %0d EVENT pulses, expected running", what, status,
                      event_count - events_before));
  endtask

  // The flag sets whatever the core does, since the stream runs dry all the same
  task automatic underrun_core_states();
    logic [31:0] status;
    logic [31:0] pc;
    bit halted;

    // running: three words wait until the receiver asks, then the FIFO runs dry
    underrun_loop_start(0);
    read_status(status);
    if (status[21:16] != 3 || status[4] !== 1'b0)
      error($sformatf("running: STATUS 0x%08h, expected three output words and no UNDERRUN", status));
    underrun_drain("running");
    expect_underrun(0, "running, after the last word left");
    underrun_ask("running");
    expect_running("set while running");
    halt_core("underrun running");

    // halted: the words of a halted program leave, then the receiver asks
    code_clear();
    for (int i = 0; i < 3; i++)
      put16(out_reg(0));
    put16(halt());
    sample_out_ready <= 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    code_start(0);
    wait_irq_halt(200, "underrun halted");
    sample_out_ready <= 1;
    core_cycles(20);
    sample_out_ready <= 0;
    read_status(status);
    if (status[4:0] !== 5'b10001 || status[21:16] != 0)
      error($sformatf("halted: STATUS 0x%08h, expected UNDERRUN, halted and an empty FIFO", status));

    // asleep: a WAIT for a full input FIFO sleeps, and the receiver empties the output FIFO
    code_clear();
    for (int i = 0; i < 3; i++)
      put16(out_reg(0));
    put16(wait_for(63));
    put16(halt());
    sample_out_ready <= 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    code_start(0);
    core_cycles(60);
    read_status(status);
    if (status[1:0] !== 2'b10 || status[21:16] != 3)
      error($sformatf("asleep: STATUS 0x%08h, expected waiting with three output words", status));
    underrun_drain("asleep");
    expect_underrun(0, "asleep, after the last word left");
    underrun_ask("asleep");
    read_status(status);
    if (status[1:0] !== 2'b10)
      error($sformatf("asleep: STATUS 0x%08h after the set, expected still waiting", status));

    // a clear while asleep leaves the core asleep
    write_ok(CTRL, CLEAR_UNDERRUN);
    read_status(status);
    if (status[4:0] !== 5'b00010)
      error($sformatf("asleep: STATUS 0x%08h after CLEAR_UNDERRUN, expected waiting and no UNDERRUN", status));
    underrun_ask("asleep, after the clear");
    halt_core("underrun asleep");

    // single-stepped: each step pushes one word, which the asking receiver takes at once
    code_clear();
    for (int i = 0; i < 4; i++)
      put16(out_reg(0));
    put16(halt());
    sample_out_ready <= 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    write_ok(IRQ_ENABLE, 32'h7);
    sample_out_ready <= 1;
    core_cycles(40);
    expect_underrun(0, "stepping, no word left yet");
    step_core("underrun step");
    expect_underrun(1, "stepping, after one word left");

    // a STEP with the clear steps and clears while the receiver waits
    sample_out_ready <= 0;
    read_pc(pc);
    write_ok(CTRL, STEP | CLEAR_UNDERRUN);
    core_cycles(10);
    wait_halted(200, halted);
    if (!halted)
      stop_now("STEP with CLEAR_UNDERRUN did not halt again");
    expect_underrun(0, "STEP with CLEAR_UNDERRUN");
    expect_pc(pc + 1, "STEP with CLEAR_UNDERRUN");
    read_status(status);
    if (status[21:16] != 1)
      error($sformatf("STEP with CLEAR_UNDERRUN: STATUS 0x%08h, expected one output word", status));
    underrun_drain("stepping");
    expect_underrun(0, "stepping, after the word left");
    underrun_ask("stepping");
  endtask

  // CLEAR_UNDERRUN alone and with RUN, HALT, STEP and CLEAR_OVERRUN, from a running and a
  // halted core
  task automatic underrun_controls();
    logic [31:0] status;
    logic [31:0] status_after;
    logic [31:0] pc;
    logic [31:0] irq_status;
    int events_before;
    bit halted;

    underrun_loop_start(1);

    // alone while running: the core keeps running
    underrun_ask("running");
    read_expect(CTRL, 0, "CTRL with UNDERRUN set");
    write_ok(CTRL, CLEAR_UNDERRUN);
    expect_underrun(0, "CLEAR_UNDERRUN while running");
    expect_running("CLEAR_UNDERRUN while running");
    expect_irq_status(0, "CLEAR_UNDERRUN while running");

    // with HALT: halts and clears
    underrun_ask("before HALT");
    write_ok(CTRL, HALT | CLEAR_UNDERRUN);
    wait_halted(200, halted);
    if (!halted)
      stop_now("HALT with CLEAR_UNDERRUN did not halt");
    expect_underrun(0, "HALT with CLEAR_UNDERRUN");
    expect_irq_status(1, "HALT with CLEAR_UNDERRUN");

    // alone while halted: nothing else changes
    underrun_ask("halted");
    read_status(status);
    read_pc(pc);
    read_ok(IRQ_STATUS, irq_status);
    events_before = event_count;
    write_ok(CTRL, CLEAR_UNDERRUN);
    core_cycles(20);
    read_status(status_after);
    if (status_after !== (status & ~32'h10))
      error($sformatf("CLEAR_UNDERRUN while halted: STATUS 0x%08h, expected 0x%08h", status_after,
                      status & ~32'h10));
    expect_pc(pc, "CLEAR_UNDERRUN while halted");
    read_expect(IRQ_STATUS, irq_status, "IRQ_STATUS after CLEAR_UNDERRUN while halted");
    if (event_count != events_before || irq[2] !== 1'b0 || irq[0] !== 1'b1)
      error($sformatf("CLEAR_UNDERRUN while halted: %0d EVENT pulses, irq %b", event_count - events_before, irq));

    // with STEP: one instruction and clears
    for (int i = 0; i < 3; i++) begin
      underrun_ask("before STEP");
      read_pc(pc);
      write_ok(CTRL, STEP | CLEAR_UNDERRUN);
      core_cycles(10);
      wait_halted(200, halted);
      if (!halted)
        stop_now("STEP with CLEAR_UNDERRUN did not halt again");
      expect_underrun(0, "STEP with CLEAR_UNDERRUN");
      expect_pc(overrun_loop_next(pc), "STEP with CLEAR_UNDERRUN");
    end

    // with CLEAR_OVERRUN: each clear bit acts on its own flag alone
    overrun_fill();
    overrun_hold_off("both flags set");
    underrun_ask("both flags set");
    write_ok(CTRL, CLEAR_OVERRUN);
    read_status(status);
    if (status[4:3] !== 2'b10)
      error($sformatf("CLEAR_OVERRUN alone: STATUS 0x%08h, expected UNDERRUN alone", status));
    overrun_hold_off("both flags set again");
    write_ok(CTRL, CLEAR_UNDERRUN);
    read_status(status);
    if (status[4:3] !== 2'b01)
      error($sformatf("CLEAR_UNDERRUN alone: STATUS 0x%08h, expected OVERRUN alone", status));
    underrun_ask("both flags set once more");
    write_ok(CTRL, CLEAR_OVERRUN | CLEAR_UNDERRUN);
    read_status(status);
    if (status[4:3] !== 2'b00 || status[1:0] !== 2'b01)
      error($sformatf("both clears: STATUS 0x%08h, expected halted and both flags clear", status));

    // with RUN: resumes and clears
    underrun_ask("before RUN");
    write_ok(CTRL, RUN | CLEAR_UNDERRUN);
    expect_running("RUN with CLEAR_UNDERRUN");
    expect_underrun(0, "RUN with CLEAR_UNDERRUN");

    // a core reset clears and disarms it, a bus reset alone does neither
    underrun_ask("before a bus reset");
    pulse_reset(0, 1, RESET_MIN_CYCLES);
    core_cycles(8);
    expect_underrun(1, "after a bus reset");
    write_ok(CTRL, CLEAR_UNDERRUN);
    underrun_ask("after a bus reset");
    sample_out_ready <= 1;
    pulse_reset(1, 0, RESET_MIN_CYCLES);
    core_cycles(40);
    expect_underrun(0, "receiver asking after a core reset");
    sample_out_ready <= 0;
  endtask

  // The error interrupt during a lasting underrun, and its timing at the pin
  task automatic underrun_interrupt();
    logic [31:0] status;

    underrun_loop_start(1);
    halt_core("underrun interrupt");
    write_ok(CTRL, CLEAR_UNDERRUN);
    write_ok(IRQ_STATUS, 32'h7);
    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS before the lasting underrun");

    // the receiver keeps asking: bit 1 rises once, and stays clear once cleared
    @(negedge core_clk);
    sample_out_ready <= 1;
    @(negedge core_clk);
    if (irq[1] !== 1'b0)
      error("lasting underrun: irq[1] high at the edge that sets UNDERRUN");
    @(negedge core_clk);
    if (irq[1] !== 1'b1)
      error("lasting underrun: irq[1] low one edge after UNDERRUN set");
    write_ok(IRQ_STATUS, 32'h2);
    core_cycles(40);
    if (irq[1] !== 1'b0)
      error("lasting underrun: irq[1] high after IRQ_STATUS bit 1 was cleared");
    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS in a lasting underrun, bit 1 cleared");

    // a clear loses to the lasting set, so the flag stays and does not rise again
    write_ok(CTRL, CLEAR_UNDERRUN);
    core_cycles(40);
    expect_underrun(1, "lasting underrun, after CLEAR_UNDERRUN");
    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS in a lasting underrun, after CLEAR_UNDERRUN");

    // once the receiver pauses the clear wins, and its next request raises bit 1 again
    sample_out_ready <= 0;
    write_ok(CTRL, CLEAR_UNDERRUN);
    expect_underrun(0, "receiver paused, after CLEAR_UNDERRUN");
    read_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS with the receiver paused, after CLEAR_UNDERRUN");
    underrun_ask("receiver asking again");
    read_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS with the receiver asking again");

    // with its enable clear, bit 1 sets but irq[1] waits for the enable
    write_ok(IRQ_ENABLE, 32'h5);
    write_ok(IRQ_STATUS, 32'h2);
    write_ok(CTRL, CLEAR_UNDERRUN);
    underrun_ask("error interrupt disabled");
    core_cycles(10);
    if (irq[1] !== 1'b0)
      error("irq[1] high with IRQ_ENABLE bit 1 clear");
    read_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS with the error interrupt disabled");
    write_ok(IRQ_ENABLE, 32'h7);
    if (irq[1] !== 1'b1)
      error("irq[1] low after IRQ_ENABLE bit 1 was set");
    read_status(status);
    if (status[4:0] !== 5'b10001)
      error($sformatf("error interrupt: STATUS 0x%08h, expected UNDERRUN and halted", status));
  endtask

  // Clear and read with an empty output FIFO, halted and then running
  task automatic underrun_spacing();
    underrun_loop_start(1);
    halt_core("underrun spacing");
    clear_read_sweep("halted", 1);
    write_ok(IRQ_STATUS, 32'h7);
    write_ok(CTRL, RUN);
    clear_read_sweep("running", 1);
    halt_core("underrun spacing");
  endtask

  task automatic run_underrun();
    in_direct = 1;
    in_withdraw = 1;
    out_direct = 1;
    streams_clear();
    out_checking = 0;
    sample_out_ready <= 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    underrun_push_code();
    code_load();
    port_script("underrun");
    underrun_core_states();
    underrun_controls();
    underrun_interrupt();
    underrun_spacing();
    flag_counts("underrun");
    sample_out_ready <= 0;
    sample_in_valid <= 0;
  endtask

  // ------------------------------------------------------------------------------------------
  // Host halt at a delay slot that waits on a stream FIFO
  // ------------------------------------------------------------------------------------------

  // A host halt must land at a waiting IN or OUT as it does at a WAIT. The HALT request acts at
  // the edge E that accepts the CTRL write. An instruction that waits in the cycle after E does
  // not issue, so STATUS.halted and IRQ_STATUS bit 0 set at E + 2, and irq[0], registered from
  // bit 0, rises at E + 3.
  localparam int SLOT_HALT_EDGES = 3;
  localparam int SLOT_HALT_WATCH = 160;
  localparam logic [31:0] SLOT_IN_WORD = 32'hABCD_0123;
  localparam logic [31:0] SLOT_OUT_WORD = 32'h0000_4321;
  localparam logic [31:0] SLOT_FILL_WORD = 32'h0000_0077;
  localparam int SLOT_SCRATCH = 400;

  bit     slot_receiver = 0;
  bit     slot_receiver_open = 0;
  bit     slot_watch = 0;
  longint slot_halt_edge = -1;
  longint slot_irq_edge = -1;

  // The receiver asks for a word only while one is offered, so UNDERRUN never sets.
  always @(negedge core_clk) begin
    if (slot_receiver)
      sample_out_ready <= slot_receiver_open && sample_out_valid === 1'b1;
  end

  always @(posedge core_clk) begin
    if (slot_watch && slot_halt_edge < 0 && register_written(CTRL) && s_axi_wdata[1])
      slot_halt_edge <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (slot_watch && slot_halt_edge >= 0 && slot_irq_edge < 0 && irq[0] === 1'b1)
      slot_irq_edge = cycle;
  end

  typedef enum {SLOT_IN, SLOT_OUT} slot_kind_t;

  function automatic string slot_case_name(slot_kind_t kind, int slot, bit taken);
    string name = kind == SLOT_IN ? "IN" : "OUT";
    if (slot == 0)
      name = {name, " ahead of the branch"};
    else
      name = {name, $sformatf(" in slot %0d", slot)};
    return {name, taken ? ", taken" : ", not taken"};
  endfunction

  // Straight-line program with one BR, the waiting instruction in a slot or just ahead of the
  // branch. R2 counts the second slot, R4 the instruction after the slots, and R3 is 1 so that
  // BREQ R3 is not taken.
  //
  //   MOVI R2, #0; MOVI R3, #1
  //   OUT kind: MOVI R1, #0x4321; MOVI R5, #0x77; LOOP #depth, f; OUT R5; f:
  //   EVENT
  //   ahead of the branch (slot 0): IN R1 or OUT R1
  //   BR t or BREQ R3, t
  //   slot 1: IN R1, OUT R1 or NOP
  //   slot 2: ADDQ R2, #1 (slot 1) or IN R1, OUT R1 (slot 2)
  //   ADDQ R4, #1
  //   t: OUT R2; OUT R1 (IN kind); OUT R4; HALT
  task automatic slot_program(slot_kind_t kind, int slot, bit taken, int depth, output int wait_pc,
                              output int target, output int end_pc);
    logic [15:0] waiting;
    int outputs = 0;

    waiting = kind == SLOT_IN ? in_reg(1) : out_reg(1);
    code_clear();
    put32(movi(2, 0));
    put32(movi(3, 1));
    if (kind == SLOT_OUT) begin
      put32(movi(1, SLOT_OUT_WORD));
      put32(movi(5, SLOT_FILL_WORD));
      put32(loop_count(depth, code_size + 3));
      put16(out_reg(5));
      for (int i = 0; i < depth; i++)
        expect_word(outputs++, SLOT_FILL_WORD);
    end
    put16(event_pulse());
    if (slot == 0) begin
      wait_pc = code_size;
      put16(waiting);
    end
    target = code_size + 5;
    put32(taken ? branch(0, 0, target) : branch(1, 3, target));
    if (slot == 1)
      wait_pc = code_size;
    put16(slot == 1 ? waiting : slot == 2 ? addq(2, 1) : nop());
    if (slot == 2)
      wait_pc = code_size;
    put16(slot == 2 ? waiting : addq(2, 1));
    put16(addq(4, 1));
    put16(out_reg(2));
    if (kind == SLOT_IN)
      put16(out_reg(1));
    put16(out_reg(4));
    put16(halt());
    end_pc = code_size;

    if (kind == SLOT_OUT)
      expect_word(outputs++, SLOT_OUT_WORD);
    expect_word(outputs++, 1);
    if (kind == SLOT_IN)
      expect_word(outputs++, SLOT_IN_WORD);
    expect_word(outputs++, taken ? 0 : 1);
    expect_outputs(outputs);
  endtask

  // Output FIFO depth, from a loop of OUT against a receiver that never asks
  task automatic slot_fifo_depth(output int depth);
    logic [31:0] status;

    code_clear();
    put32(movi(5, SLOT_FILL_WORD));       // 0
    put32(loop_count(40, 5));             // 2
    put16(out_reg(5));                    // 4
    put16(halt());                        // 5
    streams_clear();
    slot_receiver_open = 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    code_load();
    code_start(0);
    core_cycles(150);
    read_status(status);
    depth = int'(status[21:16]);
    if (depth < 8 || depth > 32 || status[0])
      stop_now($sformatf("slot halt: STATUS 0x%08h with the output blocked, expected a full FIFO of 8 to 32 words",
                         status));
  endtask

  // Start a loaded program with the FIFO of its waiting instruction stuck, and check that it
  // waits there
  task automatic slot_start(string what, int wait_pc, int events_before);
    logic [31:0] status;

    code_start(0);
    core_cycles(60);
    read_status(status);
    if (status[1:0] != 2'b00)
      error($sformatf("%s: STATUS 0x%08h while the slot waits, expected halted 0 and waiting 0", what, status));
    expect_pc(wait_pc, {what, ", running"});
    if (event_count - events_before != 1)
      error($sformatf("%s: %0d EVENT pulses before the branch, expected 1", what, event_count - events_before));
  endtask

  // HALT request at a waiting instruction: the halt lands at E + SLOT_HALT_EDGES, STATUS reads
  // halted through E + SLOT_HALT_WATCH, PC is at the waiting instruction and program memory
  // takes a write.
  task automatic slot_halt_land(string what, int wait_pc, output bit landed);
    logic [31:0] status;
    logic [31:0] pc;
    logic [1:0] response;
    bit wrong = 0;

    slot_watch = 1;
    slot_halt_edge = -1;
    slot_irq_edge = -1;
    write_ok(CTRL, HALT);
    if (slot_halt_edge < 0)
      stop_now($sformatf("%s: the HALT write was not seen at the pins", what));
    while (cycle < slot_halt_edge + SLOT_HALT_WATCH) begin
      core_cycles(10);
      read_status(status);
      if (status[1:0] != 2'b01 && slot_irq_edge >= 0 && !wrong) begin
        error($sformatf("%s: STATUS 0x%08h %0d edges after the HALT write, expected halted", what, status,
                        cycle - slot_halt_edge));
        wrong = 1;
      end
    end
    slot_watch = 0;
    landed = status[0];

    if (slot_irq_edge < 0)
      error($sformatf("%s: no halt after the HALT write at edge E, STATUS 0x%08h at E + %0d", what, status,
                      cycle - slot_halt_edge));
    else if (slot_irq_edge - slot_halt_edge != SLOT_HALT_EDGES)
      error($sformatf("%s: irq[0] rose at E + %0d after the HALT write at edge E, expected E + %0d", what,
                      slot_irq_edge - slot_halt_edge, SLOT_HALT_EDGES));

    axi_write(PROG_BASE + 16'(4 * SLOT_SCRATCH), 32'h5A5A_0000 + 32'(wait_pc), 4'hF, response);
    if (response !== OKAY) begin
      error($sformatf("%s: program write after the halt answered %0d, expected OKAY", what, response));
      return;
    end
    if (!landed)
      return;
    read_pc(pc);
    expect_equal({what, ": PC after the halt"}, pc, wait_pc);
    read_expect(PROG_BASE + 16'(4 * SLOT_SCRATCH), 32'h5A5A_0000 + 32'(wait_pc),
                {what, ": program word written while halted"});
    read_expect(PROG_BASE + 16'(2 * (wait_pc & ~1)), {code[(wait_pc & ~1) + 1], code[wait_pc & ~1]},
                {what, ": program word at PC"});
    $display("%s: irq[0] at E + %0d, PC %0d", what, slot_irq_edge - slot_halt_edge, pc);
  endtask

  // Let the stuck FIFO move: the input word is offered, or the receiver drains the fill words
  task automatic slot_fifo_moves(string what, slot_kind_t kind, int depth);
    int waited = 0;
    if (kind == SLOT_IN) begin
      in_words[0] = SLOT_IN_WORD;
      in_total = 1;
    end else begin
      slot_receiver_open = 1;
    end
    while ((kind == SLOT_IN ? in_sent < 1 : out_received < depth) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 200)
      error($sformatf("%s: the stuck FIFO did not move", what));
  endtask

  // The end of a program: its HALT, every output word once, no error
  task automatic slot_finish(string what, int end_pc, int events_before);
    logic [31:0] status;
    logic [31:0] data;

    slot_receiver_open = 1;
    wait_irq_halt(2000, what);
    wait_output(500);
    core_cycles(20);
    if (out_received != out_total)
      error($sformatf("%s: %0d output words, expected %0d", what, out_received, out_total));
    expect_pc(end_pc, {what, ", at the end"});
    read_status(status);
    if (status[2:0] != 3'b001 || status[4:3] != 2'b00)
      error($sformatf("%s: STATUS 0x%08h at the end, expected halted and no error or flag", what, status));
    read_ok(IRQ_STATUS, data);
    expect_equal({what, ": IRQ_STATUS at the end"}, data, 32'h1);
    if (event_count - events_before != 1)
      error($sformatf("%s: %0d EVENT pulses, expected 1", what, event_count - events_before));
  endtask

  // The output receiver stays closed for OUT, so that its FIFO fills.
  task automatic slot_reset(bit receiver_open);
    slot_receiver_open = 0;
    apply_resets(1, 0, RESET_MIN_CYCLES);
    streams_clear();
    slot_receiver_open = receiver_open;
  endtask

  // One variant: halt at the waiting instruction, patch program memory, let the FIFO move and
  // resume, before or after the move
  task automatic slot_halt_case(slot_kind_t kind, int slot, bit taken, int depth, bit run_first);
    string what;
    int wait_pc;
    int target;
    int end_pc;
    int events_before;
    bit landed;
    logic [31:0] status;

    what = slot_case_name(kind, slot, taken);
    slot_reset(kind == SLOT_IN);
    slot_program(kind, slot, taken, depth, wait_pc, target, end_pc);
    code_load();
    events_before = event_count;
    slot_start(what, wait_pc, events_before);
    slot_halt_land(what, wait_pc, landed);
    if (!landed)
      return;

    if (run_first) begin
      resume_core();
      core_cycles(40);
      read_status(status);
      if (status[1:0] != 2'b00)
        error($sformatf("%s: STATUS 0x%08h after RUN with the FIFO stuck, expected waiting at the slot", what,
                        status));
      expect_pc(wait_pc, {what, ", waiting again"});
      slot_fifo_moves(what, kind, depth);
    end else begin
      slot_fifo_moves(what, kind, depth);
      resume_core();
    end
    slot_finish(what, end_pc, events_before);
  endtask

  // A PC write at a halt in a slot cancels the branch. The new PC runs three increments and
  // their outputs, which a late redirect to t would cut short.
  //
  //   t + 4: ADDQ R5, #1; ADDQ R6, #2; ADDQ R7, #4; NOP; NOP; OUT R5; OUT R6; OUT R7; HALT
  task automatic slot_halt_pc_write();
    string what = "PC write at a halt in slot 1";
    int wait_pc;
    int target;
    int end_pc;
    int entry;
    int events_before;
    bit landed;

    slot_reset(1);
    slot_program(SLOT_IN, 1, 1, 0, wait_pc, target, end_pc);
    entry = code_size;
    put16(addq(5, 1));
    put16(addq(6, 2));
    put16(addq(7, 4));
    put16(nop());
    put16(nop());
    put16(out_reg(5));
    put16(out_reg(6));
    put16(out_reg(7));
    put16(halt());
    expect_word(0, 1);
    expect_word(1, 2);
    expect_word(2, 4);
    expect_outputs(3);
    code_load();
    events_before = event_count;
    slot_start(what, wait_pc, events_before);
    slot_halt_land(what, wait_pc, landed);
    if (!landed)
      return;

    write_ok(PC, entry);
    expect_pc(entry, {what, ", after the write"});
    resume_core();
    slot_finish(what, code_size, events_before);
  endtask

  // A step from a halt in a slot issues the slots that are left and halts at the target of a
  // taken branch, or after the slots of an untaken one. The IN's word is in the FIFO first.
  task automatic slot_halt_step(int slot, bit taken);
    string what;
    int wait_pc;
    int target;
    int end_pc;
    int events_before;
    bit landed;
    logic [31:0] status;

    what = {"step from a halt at ", slot_case_name(SLOT_IN, slot, taken)};
    slot_reset(1);
    slot_program(SLOT_IN, slot, taken, 0, wait_pc, target, end_pc);
    code_load();
    events_before = event_count;
    slot_start(what, wait_pc, events_before);
    slot_halt_land(what, wait_pc, landed);
    if (!landed)
      return;

    slot_fifo_moves(what, SLOT_IN, 0);
    write_ok(IRQ_STATUS, 32'h7);
    step_core(what);
    expect_pc(taken ? target : target - 1, {what, ", after the step"});
    read_status(status);
    if (status[13:8] != 0 || out_received != 0)
      error($sformatf("%s: STATUS 0x%08h and %0d output words after the step, expected the IN done and no OUT",
                      what, status, out_received));
    resume_core();
    slot_finish(what, end_pc, events_before);
  endtask

  // A step over the branch stops at its waiting first slot, and a HALT lands there
  task automatic slot_halt_in_step();
    string what = "HALT during a step over the branch";
    int wait_pc;
    int target;
    int end_pc;
    int events_before;
    bit landed;
    logic [31:0] status;

    slot_reset(1);
    slot_program(SLOT_IN, 1, 1, 0, wait_pc, target, end_pc);
    code_load();
    write_ok(IRQ_ENABLE, 32'h7);
    events_before = event_count;
    for (int i = 0; i < 3; i++) begin
      write_ok(IRQ_STATUS, 32'h7);
      step_core(what);
    end
    expect_pc(wait_pc - 2, {what, ", at the branch"});

    write_ok(IRQ_STATUS, 32'h7);
    write_ok(CTRL, STEP);
    core_cycles(60);
    read_status(status);
    if (status[1:0] != 2'b00)
      error($sformatf("%s: STATUS 0x%08h with the slot waiting, expected the step still running", what, status));
    expect_pc(wait_pc, {what, ", waiting in the step"});
    slot_halt_land(what, wait_pc, landed);
    if (!landed)
      return;

    slot_fifo_moves(what, SLOT_IN, 0);
    resume_core();
    slot_finish(what, end_pc, events_before);
  endtask

  // After a halt at slot 1 the target issues three cycles after the last slot. Both show as
  // EVENT pulses.
  //
  //   EVENT; BR t; IN R1; EVENT; ADDQ R4, #1; t: EVENT; OUT R1; OUT R4; HALT
  task automatic slot_halt_target_timing();
    string what = "target after a halt in slot 1";
    int events_before;
    int spacing;
    bit landed;
    logic [31:0] status;

    slot_reset(1);
    code_clear();
    put16(event_pulse());                 // 0
    put32(branch(0, 0, 6));               // 1
    put16(in_reg(1));                     // 3 slot
    put16(event_pulse());                 // 4 slot
    put16(addq(4, 1));                    // 5
    put16(event_pulse());                 // 6 t
    put16(out_reg(1));                    // 7
    put16(out_reg(4));                    // 8
    put16(halt());                        // 9
    expect_word(0, SLOT_IN_WORD);
    expect_word(1, 0);
    expect_outputs(2);
    code_load();
    events_before = event_count;
    code_start(0);
    core_cycles(60);
    expect_pc(3, {what, ", running"});
    slot_halt_land(what, 3, landed);
    if (!landed)
      return;

    slot_fifo_moves(what, SLOT_IN, 0);
    resume_core();
    slot_receiver_open = 1;
    wait_irq_halt(2000, what);
    wait_output(500);
    expect_pc(10, {what, ", at the end"});
    if (event_count - events_before != 3)
      stop_now($sformatf("%s: %0d EVENT pulses, expected 3", what, event_count - events_before));
    spacing = int'(event_cycles[events_before + 2] - event_cycles[events_before + 1]);
    $display("%s: target EVENT %0d cycles after the slot EVENT", what, spacing);
    if (spacing != 3)
      error($sformatf("%s: the target issued %0d cycles after the last slot, expected 3", what, spacing));
  endtask

  task automatic debug_slot_halt();
    int depth;

    in_valid_percent = 100;
    out_direct = 1;
    slot_receiver = 1;
    slot_fifo_depth(depth);
    $display("slot halt: output FIFO of %0d words", depth);

    // outside the slots, as a reference for the bound
    slot_halt_case(SLOT_IN, 0, 1, depth, 0);
    slot_halt_case(SLOT_OUT, 0, 1, depth, 0);

    for (int kind = 0; kind < 2; kind++)
      for (int slot = 1; slot <= 2; slot++)
        for (int taken = 1; taken >= 0; taken--)
          slot_halt_case(slot_kind_t'(kind), slot, 1'(taken), depth, 1'(taken == 0));

    slot_halt_pc_write();
    slot_halt_step(1, 1);
    slot_halt_step(2, 0);
    slot_halt_in_step();
    slot_halt_target_timing();
    slot_reset(0);
  endtask
