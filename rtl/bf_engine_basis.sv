// ============================================================================
// bf_engine_basis.sv : basis vectors and the weight buffer
// ============================================================================

module bf_engine_basis (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [2:0]  write_slot,
  input  logic [4:0]  write_element,
  input  logic [31:0] write_data,
  input  logic [2:0]  read_slot,
  input  logic [4:0]  read_element,
  output logic [31:0] read_data,
  input  logic [4:0]  buffer_element,
  output logic [31:0] buffer_data
);

  // Slots 0 to 3 hold the basis, slot 4 the weights of the next cell.
  localparam int SLOTS = 5;

  logic [31:0] slot_word [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [31:0] words [32];

    always_ff @(posedge clk) begin
      if (write_enable && write_slot == 3'(slot)) begin
        words[write_element] <= write_data;
      end
    end

    assign slot_word[slot] = words[read_element];

    if (slot == SLOTS - 1) begin : g_buffer
      assign buffer_data = words[buffer_element];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= (read_slot < 3'(SLOTS)) ? slot_word[read_slot] : slot_word[0];
  end

endmodule
