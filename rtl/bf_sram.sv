// ============================================================================
// bf_sram.sv : 512x32 1RW+1R memory with captured reads
// ============================================================================

module bf_sram (
  input  logic        clk,
  // port 0, read-write
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  // port 1, read
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Read data follows the falling edge, so it is captured at the next
  // rising edge with no logic in front of the register.
  always_ff @(posedge clk) begin
    rdata0 <= dout0;
    rdata1 <= dout1;
  end

endmodule
