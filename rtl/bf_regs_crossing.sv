// ============================================================================
// bf_regs_crossing.sv : word set crossing with toggle handshake
// ============================================================================

module bf_regs_crossing #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // source domain
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_peer_down,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_start,

  // destination domain
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             destination_peer_down,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  logic             request;
  logic             request_sync;
  logic             request_stable;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;
  logic             capture;

  // ---------------------------------------------------------------- source side
  // A transfer starts only when the last one is acknowledged, so the held
  // word stays still while the destination may capture it.
  assign source_start = source_send & ~source_peer_down & (request == acknowledge_sync);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_peer_down) begin
      request <= 1'b0;
    end else if (source_start) begin
      request <= ~request;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_start) begin
      held <= source_data;
    end
  end

  bf_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ---------------------------------------------------------------- destination side
  bf_sync u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The extra stage lets the peer reset synchronizer, which may resolve one
  // cycle later, block the toggle that the source reset itself makes.
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      request_stable <= 1'b0;
    end else begin
      request_stable <= request_sync;
    end
  end

  assign capture = ~destination_peer_down & (request_stable != acknowledge);

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else if (destination_peer_down) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_stable;
    end
  end

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data <= RESET_VALUE;
    end else if (capture) begin
      destination_data <= held;
    end
  end

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_update <= 1'b0;
    end else begin
      destination_update <= capture;
    end
  end

endmodule
