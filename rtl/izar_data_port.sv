// Port of one data memory (X or Y) onto its two word-interleaved banks. In D
// it splits a 16- or 32-bit access at any halfword into per-bank rows, data
// and bit masks, or passes a host access through. The per-bank read registers
// take the macro outputs at the end of E1, and E2 selects and aligns the load.
module izar_data_port (
  input  logic        clk,
  input  logic        memory_clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic        size32,
  input  logic [10:0] address,
  input  logic [8:0]  second_row,
  input  logic        premodify,
  input  logic [1:0]  pointer_low,
  input  logic [31:0] store_data,
  input  logic        advance,

  input  logic        host_slot,
  input  logic        host_write,
  input  logic [9:0]  host_word,
  input  logic [31:0] host_write_data,
  input  logic [3:0]  host_strobe,
  input  logic        host_capture,
  output logic [31:0] host_read_data,

  output logic [31:0] load_data,
  output logic        load_zero,

  output logic [1:0]  bank_enable,
  output logic [1:0]  bank_write,
  output logic [8:0]  bank_address [2],
  output logic [31:0] bank_write_data [2],
  output logic [31:0] bank_mask [2],
  input  logic [31:0] bank_read_data [2]
);

  // bank requests
  logic [1:0]  bank_read;
  logic [15:0] low_data;
  logic [15:0] high_data;

  assign low_data  = store_data[15:0];
  assign high_data = store_data[31:16];

  // Data and mask pins are held at 0 unless a store to this memory is decoded, since each
  // toggle costs macro power even while the bank is disabled. The address pins still follow
  // the pointer.
  //
  // A 32-bit access at an odd halfword takes its high half from the other
  // bank, also when it wraps in a modulo buffer, so the bank enables, masks
  // and halves follow from the low address bits alone. The enables use the
  // pointer's own low bits, which are the address unless the access is
  // pre-modified. A pre-modified access enables both banks, because its
  // address comes too late for the enable pins, and the masks keep the other
  // bank unwritten.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic low_here;
    logic high_here;
    logic half0_low;
    logic half1_low;
    logic mask_half0;
    logic mask_half1;
    logic pointer_low_here;
    logic pointer_here;
    logic enable_here;

    assign low_here     = address[1] == 1'(bank);
    assign high_here    = size32 && (low_here ? !address[0] : address[0]);
    assign half0_low    = low_here && !address[0];
    assign half1_low    = low_here && address[0];
    assign mask_half0   = half0_low || (high_here && !low_here);
    assign mask_half1   = half1_low || (high_here && low_here);
    assign pointer_low_here = pointer_low[1] == 1'(bank);
    assign pointer_here     = pointer_low_here
                              || (size32 && (pointer_low_here ? !pointer_low[0] : pointer_low[0]));
    assign enable_here      = premodify || pointer_here;
    assign bank_read[bank]  = access && !write && enable_here;

    always_comb begin
      if (host_slot) begin
        bank_enable[bank]     = host_word[0] == 1'(bank);
        bank_write[bank]      = host_write && (host_word[0] == 1'(bank));
        bank_address[bank]    = host_word[9:1];
        bank_write_data[bank] = host_write_data;
        bank_mask[bank]       = {{8{host_strobe[3]}}, {8{host_strobe[2]}},
                                 {8{host_strobe[1]}}, {8{host_strobe[0]}}};
      end else begin
        bank_enable[bank]     = access && enable_here;
        bank_write[bank]      = access && write && enable_here;
        bank_address[bank]    = low_here ? address[10:2] : second_row;
        bank_write_data[bank] = write ? {half1_low ? low_data : high_data,
                                         half0_low ? low_data : high_data}
                                      : 32'd0;
        bank_mask[bank]       = {{16{write && mask_half1}}, {16{write && mask_half0}}};
      end
    end
  end

  // halfword selection carried to E2
  logic       load_e1;
  logic [1:0] low_select_e1;
  logic [1:0] high_select_e1;
  logic       size32_e1;
  logic [1:0] low_select_e2;
  logic [1:0] high_select_e2;
  logic       size32_e2;

  logic [1:0] bank_read_e1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_e1      <= 1'b0;
      bank_read_e1 <= 2'd0;
    end else if (advance) begin
      load_e1      <= access && !write;
      bank_read_e1 <= bank_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_select_e1  <= 2'd0;
      high_select_e1 <= 2'd0;
      size32_e1      <= 1'b0;
    end else if (advance && access && !write) begin
      low_select_e1  <= address[1:0];
      high_select_e1 <= address[0] ? {!address[1], 1'b0} : {address[1], 1'b1};
      size32_e1      <= size32;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_select_e2  <= 2'd0;
      high_select_e2 <= 2'd0;
      size32_e2      <= 1'b0;
    end else if (advance && load_e1) begin
      low_select_e2  <= low_select_e1;
      high_select_e2 <= high_select_e1;
      size32_e2      <= size32_e1;
    end
  end

  // read registers, straight from the macro outputs
  // Each bank's register loads only after a read of that bank. A load never selects a half
  // of a bank that it did not enable, and a host read captures both.
  logic [31:0] read_register [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    always_ff @(posedge memory_clk) begin
      if (bank_read_e1[bank] || host_capture) begin
        read_register[bank] <= bank_read_data[bank];
      end
    end
  end

  // E2 alignment
  function automatic logic [15:0] pick(input logic [1:0] select);
    case (select)
      2'd0:    return read_register[0][15:0];
      2'd1:    return read_register[0][31:16];
      2'd2:    return read_register[1][15:0];
      default: return read_register[1][31:16];
    endcase
  endfunction

  logic [15:0] low_half;
  logic [15:0] high_half;

  assign low_half  = pick(low_select_e2);
  assign high_half = pick(high_select_e2);
  assign load_data = size32_e2 ? {high_half, low_half}
                               : {{16{low_half[15]}}, low_half};

  // zero flag of the load for the branch condition, with the halfword compares
  // made on the read registers in parallel with the selection
  logic [3:0] half_zero;
  logic       low_zero;
  logic       high_zero;

  assign half_zero[0]  = read_register[0][15:0] == 16'd0;
  assign half_zero[1]  = read_register[0][31:16] == 16'd0;
  assign half_zero[2]  = read_register[1][15:0] == 16'd0;
  assign half_zero[3]  = read_register[1][31:16] == 16'd0;
  assign low_zero      = half_zero[low_select_e2];
  assign high_zero     = half_zero[high_select_e2];
  assign load_zero     = low_zero && (high_zero || !size32_e2);

  assign host_read_data = read_register[host_word[0]];

endmodule
