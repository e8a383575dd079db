// ============================================================================
// bf_sram.sv : 512x32 1RW+1R memory with captured reads
// ============================================================================

module bf_sram (
  input  logic        clk,
  input  logic        test_en,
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

  // ---------------------------------------------------------------- port clocks
  // Each port is clocked only on the edges at which it is selected. Port 0
  // also gets the edge after each access, at which it samples itself
  // deselected: a port whose clock stops keeps its select and write
  // registers, and a port 1 read of the word last written would then
  // collide with a write that ended long before. The register that asks
  // for that edge runs on the gated clock, which stops only while it holds
  // 0 and en0 is low, so it loads what it would on clk.
  logic port0_selected;
  logic port0_enable;
  logic port0_clk;
  logic port1_clk;

  assign port0_enable = en0 | port0_selected;

  bf_clock_gate u_port0_gate (
    .clk     (clk),
    .enable  (port0_enable),
    .test_en (test_en),
    .gclk    (port0_clk)
  );

  always_ff @(posedge port0_clk) begin
    port0_selected <= en0;
  end

  bf_clock_gate u_port1_gate (
    .clk     (clk),
    .enable  (en1),
    .test_en (test_en),
    .gclk    (port1_clk)
  );

  // ---------------------------------------------------------------- macro
  logic [31:0] dout0;
  logic [31:0] dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (port1_clk),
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
