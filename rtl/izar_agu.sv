// Address unit of one data memory. It holds four pointer sets (I, M, L, B and
// MODE) and forms the halfword address of the D-stage access, with linear,
// modulo or bit-reversed modify. The modified pointer and SETA writes are
// registered at the end of D. Each set also keeps B + L - 1, so that the
// modulo compares and the wrap of a 32-bit pair need no adder of their own.
module izar_agu (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  pointer,
  input  logic [1:0]  modify,
  input  logic [10:0] offset,
  input  logic        update,

  input  logic        set_enable,
  input  logic [2:0]  set_register,
  input  logic [1:0]  set_pointer,
  input  logic [10:0] set_value,

  output logic [10:0] address,
  output logic [8:0]  second_row,
  output logic        premodify,
  output logic [1:0]  pointer_low
);

  localparam logic [1:0] MODIFY_NONE   = 2'd0;
  localparam logic [1:0] MODIFY_POST_M = 2'd1;
  localparam logic [1:0] MODIFY_PRE_K  = 2'd3;

  localparam logic [1:0] MODE_MODULO = 2'd1;
  localparam logic [1:0] MODE_BITREV = 2'd2;

  localparam logic [2:0] SET_INDEX    = 3'd0;
  localparam logic [2:0] SET_MODIFIER = 3'd1;
  localparam logic [2:0] SET_LENGTH   = 3'd2;
  localparam logic [2:0] SET_BASE     = 3'd3;
  localparam logic [2:0] SET_MODE     = 3'd4;

  logic [10:0] index_register    [4];
  logic [10:0] modifier_register [4];
  logic [10:0] length_register   [4];
  logic [10:0] base_register     [4];
  logic [11:0] last_register     [4];
  logic [1:0]  mode_register     [4];

  logic [10:0] index;
  logic [10:0] length;
  logic [10:0] base;
  logic [11:0] last;
  logic [1:0]  mode;
  logic [10:0] step;

  assign index  = index_register[pointer];
  assign length = length_register[pointer];
  assign base   = base_register[pointer];
  assign last   = last_register[pointer];
  assign mode   = mode_register[pointer];
  assign step   = (modify == MODIFY_POST_M) ? modifier_register[pointer] : offset;

  function automatic logic [27:0] carry_save(input logic [13:0] x, input logic [13:0] y,
                                             input logic [13:0] z);
    logic [13:0] sum_bits;
    logic [12:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = (x[12:0] & y[12:0]) | (x[12:0] & z[12:0]) | (y[12:0] & z[12:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  // modulo: the plain sum and both wrapped sums in parallel
  logic [13:0] index_wide;
  logic [13:0] step_wide;
  logic [10:0] sum;
  logic [27:0] over_rows;
  logic [27:0] under_rows;
  logic [10:0] sum_minus;
  logic [10:0] sum_plus;
  logic [10:0] modulo_result;

  // only the signs of the compares and the low bits of the wrapped sums are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] minus_rows;
  logic [27:0] plus_rows;
  logic [13:0] over_difference;
  logic [13:0] under_difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign index_wide = {3'd0, index};
  assign step_wide  = {{3{step[10]}}, step};
  assign sum        = index + step;

  assign over_rows        = carry_save(index_wide, step_wide, ~{2'd0, last});
  assign under_rows       = carry_save(index_wide, step_wide, ~{3'd0, base});
  assign minus_rows       = carry_save(index_wide, step_wide, ~{3'd0, length});
  assign plus_rows        = carry_save(index_wide, step_wide, {3'd0, length});
  assign over_difference  = over_rows[13:0] + over_rows[27:14];
  assign under_difference = under_rows[13:0] + under_rows[27:14] + 14'd1;
  assign sum_minus        = minus_rows[10:0] + minus_rows[24:14] + 11'd1;
  assign sum_plus         = plus_rows[10:0] + plus_rows[24:14];

  always_comb begin
    if (!over_difference[13]) begin
      modulo_result = sum_minus;
    end else if (under_difference[13]) begin
      modulo_result = sum_plus;
    end else begin
      modulo_result = sum;
    end
  end

  // bit-reversed: the carry runs from bit k-1 down to bit 0
  function automatic logic [10:0] reverse(input logic [10:0] value);
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      reverse[bit_index] = value[10 - bit_index];
    end
  endfunction

  logic [10:0] mask;
  logic [10:0] reversed_sum;
  logic [10:0] bitrev_result;

  assign mask          = length - 11'd1;
  assign reversed_sum  = reverse(index & mask) + reverse(step & mask);
  assign bitrev_result = (index & ~mask) | (reverse(reversed_sum) & mask);

  logic [10:0] modified;

  always_comb begin
    case (mode)
      MODE_MODULO: modified = modulo_result;
      MODE_BITREV: modified = bitrev_result;
      default:     modified = sum;
    endcase
  end

  // access address, and the row of the word that holds the second halfword
  assign premodify   = modify == MODIFY_PRE_K;
  assign pointer_low = index[1:0];
  assign address     = premodify ? modified : index;

  always_comb begin
    if ((mode == MODE_MODULO) && ({1'b0, address} == last)) begin
      second_row = base[10:2];
    end else begin
      second_row = address[10:2] + {8'd0, &address[1:0]};
    end
  end

  // pointer sets
  // B + L - 1 goes through one adder as a carry-save pair. With a third row
  // of ones for the -1, the sum row is ~(x ^ y) and the carry row is x | y.
  logic [11:0] last_other;
  logic [11:0] last_value;
  logic [11:0] last_next;

  assign last_other = {1'b0, (set_register == SET_LENGTH) ? base_register[set_pointer]
                                                          : length_register[set_pointer]};
  assign last_value = {1'b0, set_value};
  assign last_next  = ~(last_value ^ last_other) + {last_value[10:0] | last_other[10:0], 1'b0};

  for (genvar set = 0; set < 4; set++) begin : g_set
    logic set_here;
    logic update_here;

    assign set_here    = set_enable && (set_pointer == 2'(set));
    assign update_here = update && (modify != MODIFY_NONE) && (pointer == 2'(set));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index_register[set] <= 11'd0;
      end else if (update_here || (set_here && (set_register == SET_INDEX))) begin
        index_register[set] <= update_here ? modified : set_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        modifier_register[set] <= 11'd0;
      end else if (set_here && (set_register == SET_MODIFIER)) begin
        modifier_register[set] <= set_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        length_register[set] <= 11'd0;
      end else if (set_here && (set_register == SET_LENGTH)) begin
        length_register[set] <= set_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base_register[set] <= 11'd0;
      end else if (set_here && (set_register == SET_BASE)) begin
        base_register[set] <= set_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_register[set] <= 12'hfff;
      end else if (set_here && ((set_register == SET_LENGTH) || (set_register == SET_BASE))) begin
        last_register[set] <= last_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mode_register[set] <= 2'd0;
      end else if (set_here && (set_register == SET_MODE)) begin
        mode_register[set] <= set_value[1:0];
      end
    end
  end

endmodule
