// ============================================================================
// bf_engine_basis.sv : basis vectors and the weight buffer
// ============================================================================

module bf_engine_basis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [2:0]  write_slot,
  input  logic [4:0]  write_element,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_element,
  input  logic [1:0]  read_slot,
  output logic [31:0] read_data,
  input  logic [4:0]  buffer_element,
  output logic [31:0] buffer_data
);

  // Slots 0 to 3 hold the basis, slot 4 the weights of the next cell.
  localparam int SLOTS = 5;
  localparam int BASIS = 4;

  logic [31:0] slot_word [BASIS];

  // ---------------------------------------------------------------- write decode
  // Writes land one cycle late, with the slot and element enables decoded
  // into flops, so no wide decode is left in front of the 160 words.
  logic [SLOTS-1:0] slot_enable;
  logic [31:0]      element_enable;
  logic [31:0]      data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_enable[slot] <= write_enable && write_slot == 3'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    data <= write_data;
    for (int element = 0; element < 32; element++) begin
      element_enable[element] <= write_element == 5'(element);
    end
  end

  // ---------------------------------------------------------------- storage
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [31:0] words [32];

    always_ff @(posedge clk) begin
      for (int element = 0; element < 32; element++) begin
        if (slot_enable[slot] && element_enable[element]) begin
          words[element] <= data;
        end
      end
    end

    if (slot < BASIS) begin : g_read
      always_ff @(posedge clk) begin
        slot_word[slot] <= words[read_element];
      end
    end else begin : g_buffer
      assign buffer_data = words[buffer_element];
    end
  end

  // ---------------------------------------------------------------- read
  // The element is selected one cycle ahead of the slot, so read_element
  // leads read_slot by one cycle. Slot 4 is read by the buffer port alone.
  always_ff @(posedge clk) begin
    read_data <= slot_word[read_slot];
  end

endmodule
