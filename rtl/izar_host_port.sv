// Core side of host requests: register map, memory slots and interrupts. A
// request to X, Y or program memory takes one slot cycle at the banks, read
// data is taken from the per-bank read registers two cycles later, and every
// request is answered with exactly one done pulse. Everything here runs on the
// ungated clock and asks the control for the gate enables it needs.
module izar_host_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_valid,
  input  logic        host_write,
  input  logic [15:2] host_address,
  input  logic [4:0]  host_write_bits,
  output logic        host_done,
  output logic [31:0] host_read_data,
  output logic [1:0]  host_response,

  input  logic        halted,
  input  logic        waiting,
  input  logic [10:0] pc,
  input  logic [5:0]  in_count,
  input  logic        in_held_off,
  input  logic [5:0]  out_count,
  input  logic        out_pop,
  input  logic        out_starved,
  input  logic        halt_reached,
  input  logic        error,
  input  logic        software_interrupt,
  input  logic        event_pulse,

  output logic        run,
  output logic        halt,
  output logic        step,
  output logic        pc_write,
  output logic        invalidate,
  output logic        pipe_request,
  output logic        memory_request,

  output logic        slot,
  output logic        program_slot,
  output logic        x_slot,
  output logic        y_slot,
  output logic        program_capture,
  output logic        x_capture,
  output logic        y_capture,
  input  logic [31:0] program_read_data,
  input  logic [31:0] x_read_data,
  input  logic [31:0] y_read_data,

  output logic [2:0]  irq,
  output logic        event_out
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;

  localparam logic [31:0] IDENTIFIER = 32'h495a_0001;

  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_WAIT     = 3'd1;
  localparam logic [2:0] STATE_SLOT     = 3'd2;
  localparam logic [2:0] STATE_CAPTURE  = 3'd3;
  localparam logic [2:0] STATE_SELECT   = 3'd4;
  localparam logic [2:0] STATE_PC_WRITE = 3'd5;

  logic [2:0] state;
  logic       served;
  logic [4:0] spacing;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic       error_seen;
  logic       overrun;
  logic       underrun;
  logic       underrun_armed;

  // request decode
  logic       request;
  logic [3:0] region;
  logic [9:0] index;
  logic       register_space;
  logic       register_known;
  logic       program_space;
  logic       x_space;
  logic       y_space;

  assign request        = host_valid && !served && (state == STATE_IDLE);
  assign region         = host_address[15:12];
  assign index          = host_address[11:2];
  assign register_space = region == 4'd0;
  assign register_known = register_space && (index <= 10'd5);
  assign program_space  = region == 4'd1;
  assign x_space        = region == 4'd2;
  assign y_space        = region == 4'd3;

  logic [31:0] register_value;

  always_comb begin
    case (index[2:0])
      3'd1:    register_value = {10'd0, out_count, 2'd0, in_count, 3'd0, underrun, overrun, error_seen, waiting, halted};
      3'd2:    register_value = {21'd0, pc};
      3'd3:    register_value = {29'd0, irq_status};
      3'd4:    register_value = {29'd0, irq_enable};
      3'd5:    register_value = IDENTIFIER;
      default: register_value = 32'd0;
    endcase
  end

  // slot scheduling; X and Y wait out the spacing while the core runs
  logic program_slot_kind;
  logic x_slot_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_slot_kind <= 1'b0;
      x_slot_kind       <= 1'b0;
    end else if (request) begin
      program_slot_kind <= program_space;
      x_slot_kind       <= x_space;
    end
  end

  logic immediate;
  logic refused;
  logic pc_accept;
  logic memory_access;
  logic allowed;
  logic slot_next;
  logic read_access;

  assign pc_accept     = register_known && host_write && (index == 10'd2) && halted;
  assign refused       = (program_space && !halted) || (register_known && host_write && (index == 10'd2) && !halted);
  assign memory_access = (program_space && halted) || x_space || y_space;
  assign immediate     = request && !memory_access && !pc_accept;
  assign allowed       = program_slot_kind || halted || (spacing == 5'd0);
  assign slot_next     = (state == STATE_WAIT) && allowed;
  assign read_access   = !host_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request && pc_accept) begin
            state <= STATE_PC_WRITE;
          end else if (request && memory_access) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (allowed) begin
            state <= STATE_SLOT;
          end
        end
        STATE_SLOT:    state <= read_access ? STATE_CAPTURE : STATE_IDLE;
        STATE_CAPTURE: state <= STATE_SELECT;
        default:       state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 5'd0;
    end else if ((state == STATE_SLOT) && !program_slot_kind) begin
      spacing <= 5'd22;
    end else if (spacing != 5'd0) begin
      spacing <= spacing - 5'd1;
    end
  end

  assign slot            = state == STATE_SLOT;
  assign program_slot    = slot && program_slot_kind;
  assign x_slot          = slot && !program_slot_kind && x_slot_kind;
  assign y_slot          = slot && !program_slot_kind && !x_slot_kind;
  assign program_capture = (state == STATE_CAPTURE) && program_slot_kind;
  assign x_capture       = (state == STATE_CAPTURE) && !program_slot_kind && x_slot_kind;
  assign y_capture       = (state == STATE_CAPTURE) && !program_slot_kind && !x_slot_kind;

  assign memory_request = slot_next || (slot && read_access);
  assign pipe_request   = (request && pc_accept) || (slot_next && program_slot_kind);
  assign pc_write       = state == STATE_PC_WRITE;
  assign invalidate     = pc_write || program_slot;

  // control writes
  logic register_write;

  assign register_write = immediate && register_known && host_write;
  assign run            = register_write && (index == 10'd0) && host_write_bits[0] && !host_write_bits[1];
  assign halt           = register_write && (index == 10'd0) && host_write_bits[1];
  assign step           = register_write && (index == 10'd0) && host_write_bits[2] && !host_write_bits[1];

  // responses
  logic done_next;

  assign done_next = immediate || pc_write || (slot && !read_access) || (state == STATE_SELECT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done <= 1'b0;
      served    <= 1'b0;
    end else begin
      host_done <= done_next;
      served    <= host_valid && (served || done_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_data <= 32'd0;
      host_response  <= RESPONSE_OKAY;
    end else if (done_next) begin
      if (immediate) begin
        host_read_data <= (register_known && !host_write) ? register_value : 32'd0;
        host_response  <= refused ? RESPONSE_SLVERR
                        : register_known ? RESPONSE_OKAY
                        : RESPONSE_DECERR;
      end else begin
        host_response <= RESPONSE_OKAY;
        if (state == STATE_SELECT) begin
          host_read_data <= program_slot_kind ? program_read_data
                          : x_slot_kind       ? x_read_data
                          : y_read_data;
        end else begin
          host_read_data <= 32'd0;
        end
      end
    end
  end

  // interrupts, the core's set wins over a clear in the same cycle
  // The error bit also sets at the edge at which OVERRUN or UNDERRUN goes from 0 to 1, and only
  // then, so that a lasting overrun or underrun leaves the bit clear once software clears it.
  logic       overrun_set;
  logic       underrun_set;
  logic       overrun_rise;
  logic       underrun_rise;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign irq_set   = {software_interrupt, error || overrun_rise || underrun_rise, halt_reached};
  assign irq_clear = (register_write && (index == 10'd3)) ? host_write_bits[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      error_seen <= 1'b0;
      irq        <= 3'd0;
      event_out  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (register_write && (index == 10'd4)) begin
        irq_enable <= host_write_bits[2:0];
      end
      error_seen <= error_seen || error;
      irq        <= irq_status & irq_enable;
      event_out  <= event_pulse;
    end
  end

  // input overrun flag, a set wins over a clear in the same cycle
  // Ready is also low at the first edge after reset, while the FIFO is still empty, and that edge
  // must not count.
  logic overrun_clear;

  assign overrun_set   = in_held_off && (in_count != 6'd0);
  assign overrun_clear = register_write && (index == 10'd0) && host_write_bits[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= (overrun && !overrun_clear) || overrun_set;
    end
  end

  assign overrun_rise = overrun_set && !overrun;

  // output underrun flag, a set wins over a clear in the same cycle
  // The receiver asks for a word while the output FIFO is empty. The flag arms at the edge at
  // which the first word leaves the FIFO after a core reset, so that reset and the start of the
  // stream never set it. A halted or sleeping core does not stop it: the stream runs dry then.
  logic underrun_clear;

  assign underrun_set   = underrun_armed && out_starved;
  assign underrun_clear = register_write && (index == 10'd0) && host_write_bits[4];
  assign underrun_rise  = underrun_set && !underrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun       <= 1'b0;
      underrun_armed <= 1'b0;
    end else begin
      underrun       <= (underrun && !underrun_clear) || underrun_set;
      underrun_armed <= underrun_armed || out_pop;
    end
  end

endmodule
