// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv : quiet behavioural model of the macro
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:511];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;

  // ---------------------------------------------------------------- input registers
  always @(posedge clk0) begin
    select0  <= ~csb0;
    write0   <= ~web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  always @(posedge clk1) begin
    select1  <= ~csb1;
    address1 <= addr1;
  end

  // ---------------------------------------------------------------- port 0
  // Write and read both act on the falling edge, as in the macro.
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int b = 0; b < 4; b++) begin
        if (mask0[b]) memory[address0][b*8 +: 8] <= data0[b*8 +: 8];
      end
      dout0 <= 'x;
    end else if (select0) begin
      dout0 <= memory[address0];
    end
  end

  // ---------------------------------------------------------------- port 1
  // A read of the word that port 0 writes in the same cycle returns unknown.
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1) dout1 <= 'x;
      else dout1 <= memory[address1];
    end
  end

endmodule
