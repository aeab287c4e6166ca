// Sixteen 32-bit data registers with four read ports, two write ports and write-through
module izar_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  read_address_a,
  input  logic [3:0]  read_address_b,
  input  logic [3:0]  read_address_c,
  input  logic [3:0]  read_address_d,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic [31:0] read_data_c,
  output logic [31:0] read_data_d,

  input  logic        write0_enable,
  input  logic [3:0]  write0_address,
  input  logic [31:0] write0_data,
  input  logic        write1_enable,
  input  logic [3:0]  write1_address,
  input  logic [31:0] write1_data
);

  logic [31:0] registers [16];

  // storage, port 1 wins on the same register
  for (genvar index = 0; index < 16; index++) begin : g_register
    logic select0;
    logic select1;

    assign select0 = write0_enable && (write0_address == 4'(index));
    assign select1 = write1_enable && (write1_address == 4'(index));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        registers[index] <= 32'd0;
      end else if (select0 || select1) begin
        registers[index] <= select1 ? write1_data : write0_data;
      end
    end
  end

  function automatic logic [31:0] read_port(input logic [3:0] address);
    if (write1_enable && (write1_address == address)) begin
      return write1_data;
    end else if (write0_enable && (write0_address == address)) begin
      return write0_data;
    end
    return registers[address];
  endfunction

  assign read_data_a = read_port(read_address_a);
  assign read_data_b = read_port(read_address_b);
  assign read_data_c = read_port(read_address_c);
  assign read_data_d = read_port(read_address_d);

endmodule
