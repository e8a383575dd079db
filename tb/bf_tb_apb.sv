// ============================================================================
// bf_tb_apb.sv : APB3 master for the testbench
// ============================================================================

module bf_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Outputs change 1 ns after the rising edge, and the slave's outputs are
  // read at the falling edge, so no result depends on the order of events
  // within one edge.
  localparam realtime DRIVE_DELAY = 1.0ns;
  localparam int      TIMEOUT     = 20000;

  logic [31:0] prdata_seen;
  logic        pready_seen;
  logic        pslverr_seen;
  int          errors;
  bit          busy;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    errors  = 0;
    busy    = 1'b0;
  end

  always @(negedge pclk) begin
    prdata_seen  <= prdata;
    pready_seen  <= pready;
    pslverr_seen <= pslverr;
  end

  // ---------------------------------------------------------------- one transfer
  // lost: presetn fell before the transfer completed
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit lost);
    int wait_cycles;
    busy      = 1'b1;
    lost      = 1'b0;
    error     = 1'b0;
    read_data = '0;

    @(posedge pclk);
    #(DRIVE_DELAY);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'h0;

    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;

    wait_cycles = 0;
    forever begin
      @(negedge pclk);
      #0.1ns;
      if (!presetn) begin
        lost = 1'b1;
        break;
      end
      if (pready_seen === 1'b1) begin
        @(posedge pclk);
        read_data = prdata_seen;
        error     = pslverr_seen;
        break;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        $display("ERROR: apb access to 0x%03h never completed", address);
        errors++;
        lost = 1'b1;
        break;
      end
    end

    if (lost) @(posedge pclk);
    #(DRIVE_DELAY);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    busy    = 1'b0;
  endtask

endmodule
