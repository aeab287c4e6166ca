// Register-port addresses and memory-access fields of an instruction, decoded
// in the aligner and registered beside the instruction register. The register
// reads, interlocks, address units and bank ports in D then start from flops,
// and each read port also gets its address as a one-hot select.
module izar_predecode (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] instruction,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0] fields,
  output logic [15:0] read_select [4]
);

  localparam logic [1:0] MODIFY_POST_M = 2'd1;

  logic [14:0] half;
  logic        short16;
  logic        long32;
  logic        dual;
  logic [3:0]  major;

  assign half    = instruction[30:16];
  assign short16 = !instruction[31];
  assign long32  = instruction[31] && !instruction[30];
  assign dual    = instruction[31] && instruction[30];
  assign major   = instruction[29:26];

  // register reads of operands a and b
  logic       use_a;
  logic [3:0] address_a;
  logic       use_b;
  logic [3:0] address_b;
  logic       lanes_active;

  assign lanes_active = (instruction[29:28] != 2'd0) || (instruction[25:24] != 2'd0);

  always_comb begin
    use_a     = 1'b0;
    address_a = half[7:4];
    use_b     = 1'b0;
    address_b = half[3:0];

    if (short16) begin
      case (half[14:12])
        3'b000: use_b = half[11:8] == 4'd5;
        3'b001: begin
          use_a = (half[11:8] != 4'd0) && (half[11:8] != 4'd11);
          use_b = 1'b1;
        end
        3'b010: begin
          use_a     = 1'b1;
          address_a = half[11:8];
        end
        3'b011: begin
          use_a     = 1'b1;
          address_a = half[3:0];
        end
        3'b100: use_b = (half[11:8] == 4'd5) || (half[11:8] == 4'd6);
        default: ;
      endcase
    end else if (long32) begin
      case (major)
        4'd1, 4'd2, 4'd8: begin
          use_a     = 1'b1;
          address_a = instruction[19:16];
        end
        4'd3: begin
          use_b     = instruction[25:22] != 4'd0;
          address_b = instruction[21:18];
        end
        4'd4: begin
          use_b     = instruction[22];
          address_b = instruction[14:11];
        end
        4'd6: begin
          use_b     = instruction[19];
          address_b = instruction[18:15];
        end
        4'd7: begin
          use_a     = 1'b1;
          address_a = instruction[21:18];
          use_b     = 1'b1;
          address_b = instruction[16:13];
        end
        default: ;
      endcase
    end else begin
      use_a     = lanes_active;
      address_a = instruction[21:18];
      use_b     = lanes_active;
      address_b = instruction[17:14];
    end
  end

  // memory accesses
  logic       short_move;
  logic       long_move;
  logic       input_store;
  logic       memory;
  logic [1:0] kind;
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

  assign short_move  = short16 && (half[14:12] == 3'b110);
  assign long_move   = long32 && (major == 4'd5);
  assign input_store = long32 && (major == 4'd11);
  assign memory      = short_move ? half[11] : instruction[25];
  assign kind        = short_move ? half[10:9] : instruction[24:23];

  always_comb begin
    x_access  = 1'b0;
    x_write   = 1'b0;
    x_size32  = 1'b0;
    x_pointer = 2'd0;
    x_modify  = MODIFY_POST_M;
    y_access  = 1'b0;
    y_write   = 1'b0;
    y_size32  = 1'b0;
    y_pointer = 2'd0;
    y_modify  = MODIFY_POST_M;

    if (dual) begin
      x_access  = instruction[13:12] != 2'd0;
      x_write   = instruction[13:12] == 2'd3;
      x_size32  = instruction[13:12] == 2'd1;
      x_pointer = instruction[11:10];
      y_access  = instruction[6:5] != 2'd0;
      y_write   = instruction[6:5] == 2'd3;
      y_size32  = instruction[6:5] == 2'd1;
      y_pointer = instruction[4:3];
    end else if (short_move || long_move || input_store) begin
      x_access  = !memory;
      y_access  = memory;
      x_write   = input_store || kind[1];
      y_write   = input_store || kind[1];
      x_size32  = !input_store && !kind[0];
      y_size32  = !input_store && !kind[0];
      x_pointer = short_move ? half[8:7] : instruction[22:21];
      y_pointer = short_move ? half[8:7] : instruction[22:21];
      if (!short_move) begin
        x_modify = instruction[16:15];
        y_modify = instruction[16:15];
      end
    end
  end

  // store data and load registers of the two moves
  logic       use_c;
  logic [3:0] address_c;
  logic       use_d;
  logic [3:0] address_d;

  assign address_c = dual ? {1'b0, instruction[9:7]} : long32 ? instruction[20:17] : half[3:0];
  assign address_d = dual ? {1'b0, instruction[2:0]} : long32 ? instruction[20:17] : half[3:0];
  assign use_c     = x_access && x_write && !input_store;
  assign use_d     = y_access && y_write && !input_store;

  assign read_select[0] = 16'd1 << address_a;
  assign read_select[1] = 16'd1 << address_b;
  assign read_select[2] = 16'd1 << address_c;
  assign read_select[3] = 16'd1 << address_d;

  assign fields = {use_d, address_d, use_c, address_c, use_b, address_b, use_a, address_a,
                   y_modify, y_pointer, y_size32, y_write, y_access,
                   x_modify, x_pointer, x_size32, x_write, x_access};

endmodule
