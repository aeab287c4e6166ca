// Issue control of the D stage and the run state of the core. It decides each
// cycle whether the instruction in D issues, stalls or is replaced by a halt,
// tracks the PC of the next instruction to issue through delay slots and loop
// ends, and carries the E1 and E2 control fields. The run state, the wait
// sleep and the enables of the pipeline and memory clock gates sit on the
// ungated clock.
module izar_control #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        rst_n,

  // decoded instruction in D
  input  logic        instruction_valid,
  input  logic        length32,
  input  logic        illegal,
  input  logic        is_wait,
  input  logic [5:0]  wait_level,
  input  logic        is_event,
  input  logic        is_halt,
  input  logic        is_swi,
  input  logic        is_in,
  input  logic        is_inx,
  input  logic        is_push,
  input  logic        is_branch,
  input  logic [2:0]  branch_condition,
  input  logic [10:0] branch_target,
  input  logic        is_loop,
  input  logic        loop_count_from_register,
  input  logic [10:0] loop_count_immediate,
  input  logic [10:0] loop_end,
  input  logic        use_a,
  input  logic [3:0]  address_a,
  input  logic        use_b,
  input  logic [3:0]  address_b,
  input  logic        use_c,
  input  logic [3:0]  address_c,
  input  logic        use_d,
  input  logic [3:0]  address_d,
  input  logic [3:0]  alu_op,
  input  logic        alu_uses,
  input  logic        write0_enable,
  input  logic [3:0]  write0_register,
  input  logic        write0_from_x,
  input  logic        write1_enable,
  input  logic [3:0]  write1_register,
  input  logic        lane0_enable,
  input  logic        lane0_accumulate,
  input  logic        lane0_subtract,
  input  logic        lane0_from_operand,
  input  logic [1:0]  lane0_accumulator,
  input  logic        lane1_enable,
  input  logic        lane1_accumulate,
  input  logic        lane1_subtract,
  input  logic [1:0]  lane1_accumulator,
  input  logic        accumulator_read,
  input  logic [1:0]  accumulator_index,
  input  logic [2:0]  accumulator_operand,
  input  logic [5:0]  accumulator_shift,
  input  logic [10:0] operand_b_value,
  input  logic        value_zero,
  input  logic        value_negative,

  // fetch
  input  logic        slots_ready,
  input  logic        fetch_busy,
  output logic        fetch_enable,
  output logic        invalidate,
  output logic        redirect,
  output logic        redirect_request,
  output logic        redirect_keep,
  output logic [10:0] redirect_address,
  output logic [1:0]  loop_depth_next,
  output logic [10:0] loop_top_next [2],
  output logic [10:0] loop_end_next [2],
  output logic [10:0] loop_count_next [2],
  output logic [10:0] pc,

  // streams
  input  logic [5:0]  in_count,
  input  logic [5:0]  out_count,
  output logic        in_pop,
  output logic        out_push,

  // host
  input  logic        host_slot,
  input  logic        host_run,
  input  logic        host_halt,
  input  logic        host_step,
  input  logic        host_pc_write,
  input  logic        host_invalidate,
  input  logic [10:0] host_pc,
  input  logic        host_pipe_request,
  input  logic        host_memory_request,
  output logic        halted,
  output logic        waiting,
  output logic        halt_reached,
  output logic        error,
  output logic        software_interrupt,
  output logic        event_pulse,

  // clock gate enables
  output logic        pipe_enable,
  output logic        memory_enable,

  // issue and the E1/E2 control fields
  output logic        issue,
  output logic        memory_issue,
  output logic [3:0]  e1_alu_op,
  output logic        e1_result_load,
  output logic        e1_lane0_enable,
  output logic        e1_lane0_from_operand,
  output logic        e1_lane1_enable,
  output logic [1:0]  e1_accumulator_index,
  output logic [2:0]  e1_accumulator_operand,
  output logic [5:0]  e1_accumulator_shift,
  output logic        e2_write0_enable,
  output logic [3:0]  e2_write0_register,
  output logic        e2_write0_from_x,
  output logic        e2_write1_enable,
  output logic [3:0]  e2_write1_register,
  output logic [3:0]  e2_lane0_target,
  output logic [3:0]  e2_lane0_source,
  output logic        e2_lane0_subtract,
  output logic [3:0]  e2_lane1_target,
  output logic [3:0]  e2_lane1_source,
  output logic        e2_lane1_subtract
);

  // run state on the ungated clock
  logic active;
  logic step_mode;
  logic stepped;
  logic halt_requested;
  logic halt_instruction;
  logic sleeping;

  // issue-side state
  logic [1:0]  slot_count;
  logic        branch_taken;
  logic [10:0] branch_destination;
  logic        target_lost;

  // E1 and E2 fields used by the interlocks
  logic        e1_valid;
  logic        e2_valid;
  logic        e1_write0_enable;
  logic [3:0]  e1_write0_register;
  logic        e1_write0_from_x;
  logic        e1_write1_enable;
  logic [3:0]  e1_write1_register;
  logic        e1_lane0_accumulate;
  logic        e1_lane0_subtract;
  logic [1:0]  e1_lane0_accumulator;
  logic        e1_lane1_accumulate;
  logic        e1_lane1_subtract;
  logic [1:0]  e1_lane1_accumulator;
  logic        e1_push;
  logic        e2_push;

  // loop stack
  logic [1:0]  loop_depth;
  logic [10:0] loop_active_top;
  logic [10:0] loop_active_end;
  logic [10:0] loop_active_count;
  logic [10:0] sequential;
  logic        body_end;
  logic [10:0] loop_count;

  assign sequential = pc + (length32 ? 11'd2 : 11'd1);
  assign body_end   = (loop_depth != 2'd0) && (sequential == loop_active_end) && !is_loop;
  assign loop_count = loop_count_from_register ? operand_b_value : loop_count_immediate;

  izar_loop_stack u_loop_stack (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .push         (issue && is_loop),
    .push_top     (sequential),
    .push_end     (loop_end),
    .push_count   (loop_count),
    .body_end     (issue && body_end),
    .depth        (loop_depth),
    .active_top   (loop_active_top),
    .active_end   (loop_active_end),
    .active_count (loop_active_count),
    .depth_next   (loop_depth_next),
    .top_next     (loop_top_next),
    .end_next     (loop_end_next),
    .count_next   (loop_count_next)
  );

  // branch condition, from the flags that come with the register read
  logic taken;

  always_comb begin
    case (branch_condition)
      3'd0:    taken = 1'b1;
      3'd1:    taken = value_zero;
      3'd2:    taken = !value_zero;
      3'd3:    taken = value_negative;
      3'd4:    taken = !value_negative;
      3'd5:    taken = !value_negative && !value_zero;
      default: taken = value_negative || value_zero;
    endcase
  end

  // halt and illegal instructions
  logic running;
  logic halt_pending;
  logic stream_wait;
  logic halt_take;
  logic misplaced;
  logic illegal_take;
  logic stop;

  assign running      = active && pipe_enable;
  assign halt_pending = halt_requested || halt_instruction || (step_mode && stepped);
  // A host halt may also stop at a delay slot that waits on its FIFO, which could
  // wait for ever. The branch then stays pending across the halt.
  assign halt_take    = running && halt_pending && ((slot_count == 2'd0) || (halt_requested && stream_wait));
  assign misplaced    = ((slot_count != 2'd0) && (is_branch || is_loop || is_halt || is_wait))
                        || (is_loop && (loop_depth == 2'd2));
  assign illegal_take = running && instruction_valid && (illegal || misplaced) && !halt_take;
  assign stop         = halt_take || illegal_take;

  // interlocks and stalls
  function automatic logic written_by_e1(input logic used, input logic [3:0] address);
    return used && ((e1_write0_enable && (e1_write0_register == address))
                    || (e1_write1_enable && (e1_write1_register == address)));
  endfunction

  logic       register_hazard;
  logic       accumulator_hazard;
  logic [5:0] level;
  logic       below_level;
  logic       input_empty;
  logic       output_full;
  logic       branch_hold;
  logic       stall;

  assign register_hazard    = written_by_e1(use_a, address_a) || written_by_e1(use_b, address_b)
                              || written_by_e1(use_c, address_c) || written_by_e1(use_d, address_d);
  assign accumulator_hazard = accumulator_read
                              && ((e1_lane0_enable && (e1_lane0_accumulator == accumulator_index))
                                  || (e1_lane1_enable && (e1_lane1_accumulator == accumulator_index)));
  assign level              = (wait_level > 6'(FIFO_DEPTH)) ? 6'(FIFO_DEPTH) : wait_level;
  assign below_level        = in_count < level;
  assign input_empty        = (is_in || is_inx) && (in_count == 6'd0);
  assign output_full        = is_push && ((7'(out_count) + 7'(e1_push) + 7'(e2_push)) >= 7'(FIFO_DEPTH));
  assign stream_wait        = instruction_valid && (input_empty || output_full);
  assign branch_hold        = is_branch && taken && !slots_ready;
  assign stall              = register_hazard || accumulator_hazard || input_empty || output_full
                              || (is_wait && below_level) || branch_hold || host_slot;

  assign issue = running && instruction_valid && !stop && !stall;

  // A memory access is never a branch, a push, a WAIT or an accumulator
  // read, so its issue leaves those stalls out and reaches the bank pins early.
  assign memory_issue = running && instruction_valid && !halt_take && !illegal
                        && !register_hazard && !input_empty && !host_slot;

  // redirects to fetch; after a halt at a delay slot, fetch has lost the branch's
  // target, so the last slot sends it there as a LOOP does
  logic target_redirect;

  assign target_redirect  = target_lost && branch_taken && (slot_count == 2'd1);
  assign redirect_request = is_loop || (is_branch && taken) || target_redirect;
  assign redirect         = issue && redirect_request;
  assign redirect_keep    = is_branch;
  assign redirect_address = target_redirect ? branch_destination : is_loop ? sequential : branch_target;
  assign invalidate       = stop || host_invalidate;
  assign fetch_enable     = running;

  // PC of the next instruction to issue
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= 11'd0;
    end else if (host_pc_write) begin
      pc <= host_pc;
    end else if (issue) begin
      if ((slot_count == 2'd1) && branch_taken) begin
        pc <= branch_destination;
      end else if (body_end && (loop_active_count > 11'd1)) begin
        pc <= loop_active_top;
      end else begin
        pc <= sequential;
      end
    end
  end

  // A PC write cancels a branch left pending by a halt.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
    end else if (illegal_take || host_pc_write) begin
      slot_count <= 2'd0;
    end else if (issue) begin
      slot_count <= is_branch ? 2'd2 : (slot_count == 2'd0) ? 2'd0 : slot_count - 2'd1;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_lost <= 1'b0;
    end else if (illegal_take || host_pc_write || (issue && (slot_count == 2'd1))) begin
      target_lost <= 1'b0;
    end else if (halt_take && (slot_count != 2'd0)) begin
      target_lost <= 1'b1;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_taken       <= 1'b0;
      branch_destination <= 11'd0;
    end else if (issue && is_branch) begin
      branch_taken       <= taken;
      branch_destination <= branch_target;
    end
  end

  // E1 control
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid         <= 1'b0;
      e1_write0_enable <= 1'b0;
      e1_write1_enable <= 1'b0;
      e1_lane0_enable  <= 1'b0;
      e1_lane1_enable  <= 1'b0;
      e1_result_load   <= 1'b0;
      e1_push          <= 1'b0;
    end else begin
      e1_valid         <= issue;
      e1_write0_enable <= issue && write0_enable;
      e1_write1_enable <= issue && write1_enable;
      e1_lane0_enable  <= issue && lane0_enable;
      e1_lane1_enable  <= issue && lane1_enable;
      e1_result_load   <= issue && alu_uses;
      e1_push          <= issue && is_push;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_alu_op              <= 4'd0;
      e1_write0_register     <= 4'd0;
      e1_write0_from_x       <= 1'b0;
      e1_write1_register     <= 4'd0;
      e1_lane0_accumulate    <= 1'b0;
      e1_lane0_subtract      <= 1'b0;
      e1_lane0_from_operand  <= 1'b0;
      e1_lane0_accumulator   <= 2'd0;
      e1_lane1_accumulate    <= 1'b0;
      e1_lane1_subtract      <= 1'b0;
      e1_lane1_accumulator   <= 2'd0;
      e1_accumulator_index   <= 2'd0;
      e1_accumulator_operand <= 3'd0;
      e1_accumulator_shift   <= 6'd0;
    end else if (issue) begin
      e1_alu_op              <= alu_op;
      e1_write0_register     <= write0_register;
      e1_write0_from_x       <= write0_from_x;
      e1_write1_register     <= write1_register;
      e1_lane0_accumulate    <= lane0_accumulate;
      e1_lane0_subtract      <= lane0_subtract;
      e1_lane0_from_operand  <= lane0_from_operand;
      e1_lane0_accumulator   <= lane0_accumulator;
      e1_lane1_accumulate    <= lane1_accumulate;
      e1_lane1_subtract      <= lane1_subtract;
      e1_lane1_accumulator   <= lane1_accumulator;
      e1_accumulator_index   <= accumulator_index;
      e1_accumulator_operand <= accumulator_operand;
      e1_accumulator_shift   <= accumulator_shift;
    end
  end

  // E2 control; the accumulator of each lane is one-hot, as target and as
  // the source of its own add, to keep the select out of the accumulate loop
  function automatic logic [3:0] one_hot(input logic enable, input logic [1:0] index);
    return enable ? (4'd1 << index) : 4'd0;
  endfunction

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid         <= 1'b0;
      e2_write0_enable <= 1'b0;
      e2_write1_enable <= 1'b0;
      e2_lane0_target  <= 4'd0;
      e2_lane0_source  <= 4'd0;
      e2_lane1_target  <= 4'd0;
      e2_lane1_source  <= 4'd0;
      e2_push          <= 1'b0;
    end else begin
      e2_valid         <= e1_valid;
      e2_write0_enable <= e1_write0_enable;
      e2_write1_enable <= e1_write1_enable;
      e2_lane0_target  <= one_hot(e1_lane0_enable, e1_lane0_accumulator);
      e2_lane0_source  <= one_hot(e1_lane0_enable && e1_lane0_accumulate, e1_lane0_accumulator);
      e2_lane1_target  <= one_hot(e1_lane1_enable, e1_lane1_accumulator);
      e2_lane1_source  <= one_hot(e1_lane1_enable && e1_lane1_accumulate, e1_lane1_accumulator);
      e2_push          <= e1_push;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_write0_register <= 4'd0;
      e2_write0_from_x   <= 1'b0;
      e2_write1_register <= 4'd0;
      e2_lane0_subtract  <= 1'b0;
      e2_lane1_subtract  <= 1'b0;
    end else if (e1_valid) begin
      e2_write0_register <= e1_write0_register;
      e2_write0_from_x   <= e1_write0_from_x;
      e2_write1_register <= e1_write1_register;
      e2_lane0_subtract  <= e1_lane0_subtract;
      e2_lane1_subtract  <= e1_lane1_subtract;
    end
  end

  // stream handshakes; a frozen pipeline never repeats a push
  assign in_pop   = issue && (is_in || is_inx);
  assign out_push = e2_push && pipe_enable;

  // run, step and halt
  logic start;
  logic drained;
  logic quiet;
  logic wake;
  logic active_next;
  logic sleeping_next;
  logic pipe_enable_next;

  assign start   = halted && (host_run || host_step);
  assign drained = !e1_valid && !e2_valid;
  assign quiet   = running && instruction_valid && is_wait && below_level && !halt_pending
                   && drained && !fetch_busy && !host_slot;
  assign wake    = !below_level || halt_requested || host_halt;

  assign active_next      = start || (active && !stop);
  assign sleeping_next    = active_next && (sleeping || quiet) && !wake;
  assign pipe_enable_next = (active_next && !sleeping_next) || issue || (e1_valid && pipe_enable)
                            || host_pipe_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      halted        <= 1'b1;
      sleeping      <= 1'b0;
      pipe_enable   <= 1'b0;
      memory_enable <= 1'b0;
    end else begin
      active        <= active_next;
      halted        <= !start && (halted || (!active && drained));
      sleeping      <= sleeping_next;
      pipe_enable   <= pipe_enable_next;
      memory_enable <= pipe_enable_next || host_memory_request;
    end
  end

  assign halt_reached = !halted && !start && !active && drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_mode        <= 1'b0;
      stepped          <= 1'b0;
      halt_requested   <= 1'b0;
      halt_instruction <= 1'b0;
    end else begin
      step_mode        <= start ? host_step : step_mode && !stop;
      stepped          <= !start && !stop && (stepped || (step_mode && issue));
      halt_requested   <= !stop && (halt_requested || (host_halt && active));
      halt_instruction <= !stop && (halt_instruction || (issue && is_halt));
    end
  end

  // status and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= active && instruction_valid && is_wait && below_level;
    end
  end

  assign error              = illegal_take;
  assign software_interrupt = issue && is_swi;
  assign event_pulse        = issue && is_event;

endmodule
