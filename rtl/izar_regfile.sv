// Sixteen 32-bit data registers with four read ports, two write ports and
// write-through. Each read port gets a one-hot select that the aligner
// registers with the instruction, so a read is one AND-OR level, and the
// write-through compare from flops picks the E2 data last. Every register also
// keeps a zero flag, and the E2 data comes with its zero and sign flags, so the
// branch condition of port b never waits for a compare or an adder.
module izar_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  read_address_a,
  input  logic [3:0]  read_address_b,
  input  logic [3:0]  read_address_c,
  input  logic [3:0]  read_address_d,
  input  logic [15:0] read_select [4],
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic [31:0] read_data_c,
  output logic [31:0] read_data_d,
  output logic        zero_b,
  output logic        negative_b,

  input  logic        write0_enable,
  input  logic [3:0]  write0_address,
  input  logic [31:0] write0_data,
  input  logic        write0_zero,
  input  logic        write0_negative,
  input  logic        write1_enable,
  input  logic [3:0]  write1_address,
  input  logic [31:0] write1_data,
  input  logic        write1_zero
);

  logic [31:0] registers [16];
  logic [15:0] zero_flags;

  // storage, port 1 wins on the same register
  // A register's data pins see a write port's data only while that port selects it, so the
  // rows that the program does not write stay still while the write buses toggle.
  for (genvar index = 0; index < 16; index++) begin : g_register
    logic        select0;
    logic        select1;
    logic [31:0] data;
    logic        zero;

    assign select0 = write0_enable && (write0_address == 4'(index));
    assign select1 = write1_enable && (write1_address == 4'(index));
    assign data    = ({32{select1}} & write1_data) | ({32{select0 && !select1}} & write0_data);
    assign zero    = (select1 && write1_zero) || (select0 && !select1 && write0_zero);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        registers[index]  <= 32'd0;
        zero_flags[index] <= 1'b1;
      end else if (select0 || select1) begin
        registers[index]  <= data;
        zero_flags[index] <= zero;
      end
    end
  end

  // stored values by one-hot select
  logic [31:0] stored [4];
  logic [3:0]  stored_zero;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      stored[port]      = 32'd0;
      stored_zero[port] = 1'b0;
      for (int index = 0; index < 16; index++) begin
        stored[port]      = stored[port] | ({32{read_select[port][index]}} & registers[index]);
        stored_zero[port] = stored_zero[port] | (read_select[port][index] & zero_flags[index]);
      end
    end
  end

  // write-through
  logic [3:0] address [4];
  logic [3:0] through0;
  logic [3:0] through1;
  logic [31:0] read_data [4];

  assign address[0] = read_address_a;
  assign address[1] = read_address_b;
  assign address[2] = read_address_c;
  assign address[3] = read_address_d;

  for (genvar port = 0; port < 4; port++) begin : g_port
    assign through0[port]  = write0_enable && (write0_address == address[port]);
    assign through1[port]  = write1_enable && (write1_address == address[port]);
    assign read_data[port] = through1[port] ? write1_data
                           : through0[port] ? write0_data
                           : stored[port];
  end

  assign read_data_a = read_data[0];
  assign read_data_b = read_data[1];
  assign read_data_c = read_data[2];
  assign read_data_d = read_data[3];

  // flags of port b, for the branch condition
  assign zero_b     = through1[1] ? write1_zero
                    : through0[1] ? write0_zero
                    : stored_zero[1];
  assign negative_b = through1[1] ? write1_data[31]
                    : through0[1] ? write0_negative
                    : stored[1][31];

endmodule
