// ============================================================================
// bf_power_count.sv : enable counters for the activity of banks
// ============================================================================

module bf_power_count #(
  parameter int    COUNT = 1,
  parameter string NAMES = "",
  parameter int    DUMP_CYCLES = 64
) (
  input logic             clk,
  input logic [COUNT-1:0] enable
);

  timeunit 1ns;
  timeprecision 1ps;

  string  path;
  longint cycles;
  longint counts [COUNT];
  int     since_dump;

  // ---------------------------------------------------------------- counters
  initial begin
    cycles     = 0;
    since_dump = 0;
    path       = $sformatf("%m");
    for (int k = 0; k < COUNT; k++) counts[k] = 0;
    $display("POWER_NAMES %s %s", path, NAMES);
  end

  always @(posedge clk) begin
    cycles++;
    for (int k = 0; k < COUNT; k++) begin
      if (enable[k] === 1'b1) counts[k]++;
    end
    since_dump++;
    if (since_dump == DUMP_CYCLES) begin
      since_dump = 0;
      dump();
    end
  end

  // ---------------------------------------------------------------- dump
  // Cumulative counts with the time in ns, so that any window of the run
  // can be taken from two lines.
  function automatic void dump();
    string line;
    line = $sformatf("POWER %0.3f %s %0d", $realtime, path, cycles);
    for (int k = 0; k < COUNT; k++) line = {line, $sformatf(" %0d", counts[k])};
    $display("%s", line);
  endfunction

  final dump();

endmodule
