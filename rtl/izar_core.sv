// Izar-DSP core: pipeline, memories, host registers and the two root clock
// gates. The pipeline gate clocks fetch, decode, registers and execution, the
// memory gate clocks the six banks with their read registers, and the run
// state, host port and gate enables stay on the ungated clock.
module izar_core #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        host_valid,
  input  logic        host_write,
  input  logic [15:2] host_address,
  input  logic [31:0] host_write_data,
  input  logic [3:0]  host_strobe,
  output logic        host_done,
  output logic [31:0] host_read_data,
  output logic [1:0]  host_response,

  input  logic [5:0]  in_count,
  input  logic [31:0] in_data,
  output logic        in_pop,
  input  logic        in_held_off,

  input  logic [5:0]  out_count,
  input  logic        out_pop,
  input  logic        out_starved,
  output logic        out_push,
  output logic [31:0] out_data,

  output logic [2:0]  irq,
  output logic        event_out
);

  // root clock gates
  logic pipe_enable;
  logic memory_enable;
  logic pipe_clk;
  logic memory_clk;

  izar_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  izar_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // fetch
  logic        fetch_enable;
  logic        invalidate;
  logic        redirect;
  logic        redirect_request;
  logic        redirect_keep;
  logic [10:0] redirect_address;
  logic        issue;
  logic        memory_issue;
  logic [1:0]  loop_depth_next;
  logic [10:0] loop_top_next [2];
  logic [10:0] loop_end_next [2];
  logic [10:0] loop_count_next [2];
  logic [10:0] pc;
  logic        instruction_valid;
  logic [31:0] instruction;
  logic [33:0] predecoded;
  logic [15:0] read_select [4];
  logic        slots_ready;
  logic        fetch_busy;

  logic        host_slot;
  logic        host_program_slot;
  logic        host_x_slot;
  logic        host_y_slot;
  logic        host_program_capture;
  logic        host_x_capture;
  logic        host_y_capture;
  logic [31:0] host_program_data;
  logic [31:0] host_x_data;
  logic [31:0] host_y_data;

  logic [1:0]  program_enable;
  logic        program_write;
  logic [8:0]  program_address [2];
  logic [31:0] program_write_data;
  logic [31:0] program_mask;
  logic [31:0] program_read_data [2];

  izar_fetch u_fetch (
    .clk               (pipe_clk),
    .memory_clk        (memory_clk),
    .rst_n             (rst_n),
    .enable            (fetch_enable),
    .invalidate        (invalidate),
    .restart_address   (pc),
    .redirect          (redirect),
    .redirect_request  (redirect_request),
    .redirect_keep     (redirect_keep),
    .redirect_address  (redirect_address),
    .take              (issue),
    .loop_depth_in     (loop_depth_next),
    .loop_top_in       (loop_top_next),
    .loop_end_in       (loop_end_next),
    .loop_count_in     (loop_count_next),
    .instruction_valid (instruction_valid),
    .instruction       (instruction),
    .predecoded        (predecoded),
    .read_select       (read_select),
    .slots_ready       (slots_ready),
    .busy              (fetch_busy),
    .host_slot         (host_program_slot),
    .host_write        (host_write),
    .host_word         (host_address[11:2]),
    .host_write_data   (host_write_data),
    .host_strobe       (host_strobe),
    .host_capture      (host_program_capture),
    .host_read_data    (host_program_data),
    .bank_enable       (program_enable),
    .bank_write        (program_write),
    .bank_address      (program_address),
    .bank_write_data   (program_write_data),
    .bank_mask         (program_mask),
    .bank_read_data    (program_read_data)
  );

  izar_sram_512x32 u_pmem0 (
    .clk        (memory_clk),
    .enable     (program_enable[0]),
    .write      (program_write),
    .address    (program_address[0]),
    .write_data (program_write_data),
    .bit_mask   (program_mask),
    .read_data  (program_read_data[0])
  );

  izar_sram_512x32 u_pmem1 (
    .clk        (memory_clk),
    .enable     (program_enable[1]),
    .write      (program_write),
    .address    (program_address[1]),
    .write_data (program_write_data),
    .bit_mask   (program_mask),
    .read_data  (program_read_data[1])
  );

  // register ports and memory fields, predecoded in the aligner
  logic       use_a;
  logic [3:0] address_a;
  logic       use_b;
  logic [3:0] address_b;
  logic       use_c;
  logic [3:0] address_c;
  logic       use_d;
  logic [3:0] address_d;
  logic       x_access;
  logic       x_write;
  logic       x_size32;
  logic [1:0] x_pointer;
  logic [1:0] x_modify;
  logic       y_access;
  logic       y_write;
  logic       y_size32;
  logic [1:0] y_pointer;
  logic [1:0] y_modify;

  assign {use_d, address_d, use_c, address_c, use_b, address_b, use_a, address_a,
          y_modify, y_pointer, y_size32, y_write, y_access,
          x_modify, x_pointer, x_size32, x_write, x_access} = predecoded;

  // decode
  logic        length32;
  logic        illegal;
  logic        is_wait;
  logic [5:0]  wait_level;
  logic        is_event;
  logic        is_halt;
  logic        is_swi;
  logic        is_in;
  logic        is_inx;
  logic        is_push;
  logic        is_branch;
  logic [2:0]  branch_condition;
  logic [10:0] branch_target;
  logic        is_loop;
  logic        loop_count_from_register;
  logic [10:0] loop_count_immediate;
  logic [10:0] loop_end;
  logic        is_seta;
  logic        seta_unit;
  logic [2:0]  seta_register;
  logic [1:0]  seta_pointer;
  logic        seta_from_register;
  logic [10:0] seta_immediate;
  logic [3:0]  alu_op;
  logic        alu_uses;
  logic        operand_b_immediate;
  logic        operand_b_input;
  logic [31:0] immediate;
  logic        write0_enable;
  logic [3:0]  write0_register;
  logic        write0_from_x;
  logic        write1_enable;
  logic [3:0]  write1_register;
  logic        lane0_enable;
  logic        lane0_accumulate;
  logic        lane0_subtract;
  logic        lane0_from_operand;
  logic [1:0]  lane0_accumulator;
  logic        lane1_enable;
  logic        lane1_accumulate;
  logic        lane1_subtract;
  logic [1:0]  lane1_accumulator;
  logic        multiply_dual;
  logic        multiply_x_high;
  logic        multiply_y_high;
  logic        accumulator_read;
  logic [1:0]  accumulator_index;
  logic [2:0]  accumulator_operand;
  logic [5:0]  accumulator_shift;
  logic        store_from_input;

  izar_decode u_decode (
    .instruction              (instruction),
    .x_access                 (x_access),
    .x_write                  (x_write),
    .y_access                 (y_access),
    .y_write                  (y_write),
    .x_register               (address_c),
    .y_register               (address_d),
    .length32                 (length32),
    .illegal                  (illegal),
    .is_wait                  (is_wait),
    .wait_level               (wait_level),
    .is_event                 (is_event),
    .is_halt                  (is_halt),
    .is_swi                   (is_swi),
    .is_in                    (is_in),
    .is_inx                   (is_inx),
    .is_push                  (is_push),
    .is_branch                (is_branch),
    .branch_condition         (branch_condition),
    .branch_target            (branch_target),
    .is_loop                  (is_loop),
    .loop_count_from_register (loop_count_from_register),
    .loop_count_immediate     (loop_count_immediate),
    .loop_end                 (loop_end),
    .is_seta                  (is_seta),
    .seta_unit                (seta_unit),
    .seta_register            (seta_register),
    .seta_pointer             (seta_pointer),
    .seta_from_register       (seta_from_register),
    .seta_immediate           (seta_immediate),
    .alu_op                   (alu_op),
    .alu_uses                 (alu_uses),
    .operand_b_immediate      (operand_b_immediate),
    .operand_b_input          (operand_b_input),
    .immediate                (immediate),
    .write0_enable            (write0_enable),
    .write0_register          (write0_register),
    .write0_from_x            (write0_from_x),
    .write1_enable            (write1_enable),
    .write1_register          (write1_register),
    .lane0_enable             (lane0_enable),
    .lane0_accumulate         (lane0_accumulate),
    .lane0_subtract           (lane0_subtract),
    .lane0_from_operand       (lane0_from_operand),
    .lane0_accumulator        (lane0_accumulator),
    .lane1_enable             (lane1_enable),
    .lane1_accumulate         (lane1_accumulate),
    .lane1_subtract           (lane1_subtract),
    .lane1_accumulator        (lane1_accumulator),
    .multiply_dual            (multiply_dual),
    .multiply_x_high          (multiply_x_high),
    .multiply_y_high          (multiply_y_high),
    .accumulator_read         (accumulator_read),
    .accumulator_index        (accumulator_index),
    .accumulator_operand      (accumulator_operand),
    .accumulator_shift        (accumulator_shift),
    .store_from_input         (store_from_input)
  );

  // register file, written at the end of E2
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  logic [31:0] read_data_c;
  logic [31:0] read_data_d;
  logic        value_zero;
  logic        value_negative;
  logic        e2_write0_enable;
  logic [3:0]  e2_write0_register;
  logic        e2_write0_from_x;
  logic        e2_write1_enable;
  logic [3:0]  e2_write1_register;
  logic [31:0] result;
  logic        result_zero;
  logic        result_negative;
  logic [31:0] x_load_data;
  logic        x_load_zero;
  logic [31:0] y_load_data;
  logic        y_load_zero;

  izar_regfile u_regfile (
    .clk             (pipe_clk),
    .rst_n           (rst_n),
    .read_address_a  (address_a),
    .read_address_b  (address_b),
    .read_address_c  (address_c),
    .read_address_d  (address_d),
    .read_select     (read_select),
    .read_data_a     (read_data_a),
    .read_data_b     (read_data_b),
    .read_data_c     (read_data_c),
    .read_data_d     (read_data_d),
    .zero_b          (value_zero),
    .negative_b      (value_negative),
    .write0_enable   (e2_write0_enable),
    .write0_address  (e2_write0_register),
    .write0_data     (e2_write0_from_x ? x_load_data : result),
    .write0_zero     (e2_write0_from_x ? x_load_zero : result_zero),
    .write0_negative (e2_write0_from_x ? x_load_data[31] : result_negative),
    .write1_enable   (e2_write1_enable),
    .write1_address  (e2_write1_register),
    .write1_data     (y_load_data),
    .write1_zero     (y_load_zero)
  );

  // control
  logic        halted;
  logic        waiting;
  logic        halt_reached;
  logic        error;
  logic        software_interrupt;
  logic        event_pulse;
  logic        host_run;
  logic        host_halt;
  logic        host_step;
  logic        host_pc_write;
  logic        host_invalidate;
  logic        host_pipe_request;
  logic        host_memory_request;
  logic [3:0]  e1_alu_op;
  logic        e1_result_load;
  logic        e1_lane0_enable;
  logic        e1_lane0_from_operand;
  logic        e1_lane1_enable;
  logic [1:0]  e1_accumulator_index;
  logic [2:0]  e1_accumulator_operand;
  logic [5:0]  e1_accumulator_shift;
  logic [3:0]  e2_lane0_target;
  logic [3:0]  e2_lane0_source;
  logic        e2_lane0_subtract;
  logic [3:0]  e2_lane1_target;
  logic [3:0]  e2_lane1_source;
  logic        e2_lane1_subtract;

  izar_control #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_control (
    .clk                      (clk),
    .pipe_clk                 (pipe_clk),
    .rst_n                    (rst_n),
    .instruction_valid        (instruction_valid),
    .length32                 (length32),
    .illegal                  (illegal),
    .is_wait                  (is_wait),
    .wait_level               (wait_level),
    .is_event                 (is_event),
    .is_halt                  (is_halt),
    .is_swi                   (is_swi),
    .is_in                    (is_in),
    .is_inx                   (is_inx),
    .is_push                  (is_push),
    .is_branch                (is_branch),
    .branch_condition         (branch_condition),
    .branch_target            (branch_target),
    .is_loop                  (is_loop),
    .loop_count_from_register (loop_count_from_register),
    .loop_count_immediate     (loop_count_immediate),
    .loop_end                 (loop_end),
    .use_a                    (use_a),
    .address_a                (address_a),
    .use_b                    (use_b),
    .address_b                (address_b),
    .use_c                    (use_c),
    .address_c                (address_c),
    .use_d                    (use_d),
    .address_d                (address_d),
    .alu_op                   (alu_op),
    .alu_uses                 (alu_uses),
    .write0_enable            (write0_enable),
    .write0_register          (write0_register),
    .write0_from_x            (write0_from_x),
    .write1_enable            (write1_enable),
    .write1_register          (write1_register),
    .lane0_enable             (lane0_enable),
    .lane0_accumulate         (lane0_accumulate),
    .lane0_subtract           (lane0_subtract),
    .lane0_from_operand       (lane0_from_operand),
    .lane0_accumulator        (lane0_accumulator),
    .lane1_enable             (lane1_enable),
    .lane1_accumulate         (lane1_accumulate),
    .lane1_subtract           (lane1_subtract),
    .lane1_accumulator        (lane1_accumulator),
    .accumulator_read         (accumulator_read),
    .accumulator_index        (accumulator_index),
    .accumulator_operand      (accumulator_operand),
    .accumulator_shift        (accumulator_shift),
    .operand_b_value          (read_data_b[10:0]),
    .value_zero               (value_zero),
    .value_negative           (value_negative),
    .slots_ready              (slots_ready),
    .fetch_busy               (fetch_busy),
    .fetch_enable             (fetch_enable),
    .invalidate               (invalidate),
    .redirect                 (redirect),
    .redirect_request         (redirect_request),
    .redirect_keep            (redirect_keep),
    .redirect_address         (redirect_address),
    .loop_depth_next          (loop_depth_next),
    .loop_top_next            (loop_top_next),
    .loop_end_next            (loop_end_next),
    .loop_count_next          (loop_count_next),
    .pc                       (pc),
    .in_count                 (in_count),
    .out_count                (out_count),
    .in_pop                   (in_pop),
    .out_push                 (out_push),
    .host_slot                (host_slot),
    .host_run                 (host_run),
    .host_halt                (host_halt),
    .host_step                (host_step),
    .host_pc_write            (host_pc_write),
    .host_invalidate          (host_invalidate),
    .host_pc                  (host_write_data[10:0]),
    .host_pipe_request        (host_pipe_request),
    .host_memory_request      (host_memory_request),
    .halted                   (halted),
    .waiting                  (waiting),
    .halt_reached             (halt_reached),
    .error                    (error),
    .software_interrupt       (software_interrupt),
    .event_pulse              (event_pulse),
    .pipe_enable              (pipe_enable),
    .memory_enable            (memory_enable),
    .issue                    (issue),
    .memory_issue             (memory_issue),
    .e1_alu_op                (e1_alu_op),
    .e1_result_load           (e1_result_load),
    .e1_lane0_enable          (e1_lane0_enable),
    .e1_lane0_from_operand    (e1_lane0_from_operand),
    .e1_lane1_enable          (e1_lane1_enable),
    .e1_accumulator_index     (e1_accumulator_index),
    .e1_accumulator_operand   (e1_accumulator_operand),
    .e1_accumulator_shift     (e1_accumulator_shift),
    .e2_write0_enable         (e2_write0_enable),
    .e2_write0_register       (e2_write0_register),
    .e2_write0_from_x         (e2_write0_from_x),
    .e2_write1_enable         (e2_write1_enable),
    .e2_write1_register       (e2_write1_register),
    .e2_lane0_target          (e2_lane0_target),
    .e2_lane0_source          (e2_lane0_source),
    .e2_lane0_subtract        (e2_lane0_subtract),
    .e2_lane1_target          (e2_lane1_target),
    .e2_lane1_source          (e2_lane1_source),
    .e2_lane1_subtract        (e2_lane1_subtract)
  );

  // D-stage operands
  logic [31:0] operand_b;

  always_comb begin
    if (operand_b_input) begin
      operand_b = in_data;
    end else if (operand_b_immediate) begin
      operand_b = immediate;
    end else begin
      operand_b = read_data_b;
    end
  end

  // ALU and accumulator operand path
  logic [39:0] accumulator [4];
  logic [39:0] accumulator_operand_e1;

  izar_alu u_alu (
    .clk                 (pipe_clk),
    .rst_n               (rst_n),
    .operand_load        (issue && alu_uses),
    .operand_a_next      (read_data_a),
    .operand_b_next      (operand_b),
    .operation           (e1_alu_op),
    .result_load         (e1_result_load),
    .accumulator_index   (e1_accumulator_index),
    .accumulator_kind    (e1_accumulator_operand),
    .shift               (e1_accumulator_shift),
    .accumulator         (accumulator),
    .accumulator_operand (accumulator_operand_e1),
    .result_e2           (result),
    .zero_e2             (result_zero),
    .negative_e2         (result_negative)
  );

  assign out_data = result;

  // dual MAC
  logic single_multiply;

  assign single_multiply = !multiply_dual;

  izar_mac u_mac (
    .clk                 (pipe_clk),
    .rst_n               (rst_n),
    .operand_load        (issue && ((lane0_enable && !lane0_from_operand) || lane1_enable)),
    .lane0_x_next        ((single_multiply && multiply_x_high) ? read_data_a[31:16] : read_data_a[15:0]),
    .lane0_y_next        ((single_multiply && multiply_y_high) ? read_data_b[31:16] : read_data_b[15:0]),
    .lane1_x_next        (read_data_a[31:16]),
    .lane1_y_next        (read_data_b[31:16]),
    .lane0_product_load  (e1_lane0_enable),
    .lane0_from_operand  (e1_lane0_from_operand),
    .accumulator_operand (accumulator_operand_e1),
    .lane1_product_load  (e1_lane1_enable),
    .lane0_target        (e2_lane0_target),
    .lane0_source        (e2_lane0_source),
    .lane0_subtract      (e2_lane0_subtract),
    .lane1_target        (e2_lane1_target),
    .lane1_source        (e2_lane1_source),
    .lane1_subtract      (e2_lane1_subtract),
    .accumulator         (accumulator)
  );

  // address units
  logic [10:0] set_value;
  logic [10:0] x_address;
  logic [8:0]  x_second_row;
  logic        x_premodify;
  logic [1:0]  x_pointer_low;
  logic [10:0] y_address;
  logic [8:0]  y_second_row;
  logic        y_premodify;
  logic [1:0]  y_pointer_low;

  // The SETA operand reaches an address unit only while a SETA for it is decoded, so that the
  // port b reads of other instructions leave the pointer registers' data pins still.
  logic [10:0] x_set_value;
  logic [10:0] y_set_value;

  assign set_value   = seta_from_register ? read_data_b[10:0] : seta_immediate;
  assign x_set_value = (is_seta && !seta_unit) ? set_value : 11'd0;
  assign y_set_value = (is_seta && seta_unit) ? set_value : 11'd0;

  izar_agu u_x_agu (
    .clk            (pipe_clk),
    .rst_n          (rst_n),
    .pointer        (x_pointer),
    .modify         (x_modify),
    .offset         (instruction[10:0]),
    .update         (memory_issue && x_access),
    .set_enable     (issue && is_seta && !seta_unit),
    .set_register   (seta_register),
    .set_pointer    (seta_pointer),
    .set_value      (x_set_value),
    .address        (x_address),
    .second_row     (x_second_row),
    .premodify      (x_premodify),
    .pointer_low    (x_pointer_low)
  );

  izar_agu u_y_agu (
    .clk            (pipe_clk),
    .rst_n          (rst_n),
    .pointer        (y_pointer),
    .modify         (y_modify),
    .offset         (instruction[10:0]),
    .update         (memory_issue && y_access),
    .set_enable     (issue && is_seta && seta_unit),
    .set_register   (seta_register),
    .set_pointer    (seta_pointer),
    .set_value      (y_set_value),
    .address        (y_address),
    .second_row     (y_second_row),
    .premodify      (y_premodify),
    .pointer_low    (y_pointer_low)
  );

  // X and Y memories
  logic [1:0]  x_enable;
  logic [1:0]  x_bank_write;
  logic [8:0]  x_bank_address [2];
  logic [31:0] x_bank_write_data [2];
  logic [31:0] x_bank_mask [2];
  logic [31:0] x_bank_read_data [2];
  logic [1:0]  y_enable;
  logic [1:0]  y_bank_write;
  logic [8:0]  y_bank_address [2];
  logic [31:0] y_bank_write_data [2];
  logic [31:0] y_bank_mask [2];
  logic [31:0] y_bank_read_data [2];

  izar_data_port u_x_port (
    .clk             (pipe_clk),
    .memory_clk      (memory_clk),
    .rst_n           (rst_n),
    .access          (memory_issue && x_access),
    .write           (x_write && x_access),
    .size32          (x_size32),
    .address         (x_address),
    .second_row      (x_second_row),
    .premodify       (x_premodify),
    .pointer_low     (x_pointer_low),
    .store_data      (store_from_input ? in_data : read_data_c),
    .advance         (pipe_enable),
    .host_slot       (host_x_slot),
    .host_write      (host_write),
    .host_word       (host_address[11:2]),
    .host_write_data (host_write_data),
    .host_strobe     (host_strobe),
    .host_capture    (host_x_capture),
    .host_read_data  (host_x_data),
    .load_data       (x_load_data),
    .load_zero       (x_load_zero),
    .bank_enable     (x_enable),
    .bank_write      (x_bank_write),
    .bank_address    (x_bank_address),
    .bank_write_data (x_bank_write_data),
    .bank_mask       (x_bank_mask),
    .bank_read_data  (x_bank_read_data)
  );

  izar_data_port u_y_port (
    .clk             (pipe_clk),
    .memory_clk      (memory_clk),
    .rst_n           (rst_n),
    .access          (memory_issue && y_access),
    .write           (y_write && y_access),
    .size32          (y_size32),
    .address         (y_address),
    .second_row      (y_second_row),
    .premodify       (y_premodify),
    .pointer_low     (y_pointer_low),
    .store_data      (store_from_input ? in_data : read_data_d),
    .advance         (pipe_enable),
    .host_slot       (host_y_slot),
    .host_write      (host_write),
    .host_word       (host_address[11:2]),
    .host_write_data (host_write_data),
    .host_strobe     (host_strobe),
    .host_capture    (host_y_capture),
    .host_read_data  (host_y_data),
    .load_data       (y_load_data),
    .load_zero       (y_load_zero),
    .bank_enable     (y_enable),
    .bank_write      (y_bank_write),
    .bank_address    (y_bank_address),
    .bank_write_data (y_bank_write_data),
    .bank_mask       (y_bank_mask),
    .bank_read_data  (y_bank_read_data)
  );

  izar_sram_512x32 u_xmem0 (
    .clk        (memory_clk),
    .enable     (x_enable[0]),
    .write      (x_bank_write[0]),
    .address    (x_bank_address[0]),
    .write_data (x_bank_write_data[0]),
    .bit_mask   (x_bank_mask[0]),
    .read_data  (x_bank_read_data[0])
  );

  izar_sram_512x32 u_xmem1 (
    .clk        (memory_clk),
    .enable     (x_enable[1]),
    .write      (x_bank_write[1]),
    .address    (x_bank_address[1]),
    .write_data (x_bank_write_data[1]),
    .bit_mask   (x_bank_mask[1]),
    .read_data  (x_bank_read_data[1])
  );

  izar_sram_512x32 u_ymem0 (
    .clk        (memory_clk),
    .enable     (y_enable[0]),
    .write      (y_bank_write[0]),
    .address    (y_bank_address[0]),
    .write_data (y_bank_write_data[0]),
    .bit_mask   (y_bank_mask[0]),
    .read_data  (y_bank_read_data[0])
  );

  izar_sram_512x32 u_ymem1 (
    .clk        (memory_clk),
    .enable     (y_enable[1]),
    .write      (y_bank_write[1]),
    .address    (y_bank_address[1]),
    .write_data (y_bank_write_data[1]),
    .bit_mask   (y_bank_mask[1]),
    .read_data  (y_bank_read_data[1])
  );

  // host requests, registers and interrupts
  izar_host_port u_host_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_write_bits    (host_write_data[4:0]),
    .host_done          (host_done),
    .host_read_data     (host_read_data),
    .host_response      (host_response),
    .halted             (halted),
    .waiting            (waiting),
    .pc                 (pc),
    .in_count           (in_count),
    .in_held_off        (in_held_off),
    .out_count          (out_count),
    .out_pop            (out_pop),
    .out_starved        (out_starved),
    .halt_reached       (halt_reached),
    .error              (error),
    .software_interrupt (software_interrupt),
    .event_pulse        (event_pulse),
    .run                (host_run),
    .halt               (host_halt),
    .step               (host_step),
    .pc_write           (host_pc_write),
    .invalidate         (host_invalidate),
    .pipe_request       (host_pipe_request),
    .memory_request     (host_memory_request),
    .slot               (host_slot),
    .program_slot       (host_program_slot),
    .x_slot             (host_x_slot),
    .y_slot             (host_y_slot),
    .program_capture    (host_program_capture),
    .x_capture          (host_x_capture),
    .y_capture          (host_y_capture),
    .program_read_data  (host_program_data),
    .x_read_data        (host_x_data),
    .y_read_data        (host_y_data),
    .irq                (irq),
    .event_out          (event_out)
  );

endmodule
