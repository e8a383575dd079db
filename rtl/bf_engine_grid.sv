// ============================================================================
// bf_engine_grid.sv : grid maxima and the four strongest
// ============================================================================

module bf_engine_grid
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [14:0] push_code,
  input  logic        push_above,
  output logic [2:0]  kept_count,
  output logic [31:0] kept_cells
);

  // The window holds the last two rows and three cells of the grid, so the
  // cell 17 pushes back sees all eight neighbours.
  localparam int SPAN   = 2 * CELLS_PER_LANE + 3;
  localparam int CENTER = CELLS_PER_LANE + 1;

  logic [15:0] window [SPAN];
  logic [8:0]  pushes;
  logic        evaluate;

  // ---------------------------------------------------------------- window
  always_ff @(posedge clk) begin
    if (push) begin
      window[0] <= {push_above, push_code};
      for (int i = 1; i < SPAN; i++) begin
        window[i] <= window[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushes   <= '0;
      evaluate <= 1'b0;
    end else if (clear) begin
      pushes   <= '0;
      evaluate <= 1'b0;
    end else begin
      evaluate <= push;
      if (push) begin
        pushes <= pushes + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------- maximum test
  logic [8:0]  candidate;
  logic [3:0]  column;
  logic [3:0]  row;
  logic [14:0] center_code;
  logic        has_left;
  logic        has_right;
  logic        has_up;
  logic        has_down;
  logic        is_maximum;

  assign candidate   = pushes - 9'(CENTER + 1);
  assign column      = candidate[3:0];
  assign row         = candidate[7:4];
  assign center_code = window[CENTER][14:0];
  assign has_left    = column != 4'd0;
  assign has_right   = column != 4'(CELLS_PER_LANE - 1);
  assign has_up      = row != 4'd0;
  assign has_down    = row != 4'(LANES - 1);

  // Lower-index neighbours must be strictly below, higher-index ones only
  // not above, so of two equal cells the lower index wins.
  function automatic logic below(input logic exists, input logic [15:0] entry,
                                 input logic [14:0] code, input logic strict);
    if (!exists) begin
      return 1'b1;
    end
    return strict ? (entry[14:0] < code) : (entry[14:0] <= code);
  endfunction

  always_comb begin
    is_maximum = evaluate && pushes > 9'(CENTER) && window[CENTER][15];
    is_maximum = is_maximum && below(has_up && has_left, window[2*CELLS_PER_LANE+2], center_code, 1'b1);
    is_maximum = is_maximum && below(has_up, window[2*CELLS_PER_LANE+1], center_code, 1'b1);
    is_maximum = is_maximum && below(has_up && has_right, window[2*CELLS_PER_LANE], center_code, 1'b1);
    is_maximum = is_maximum && below(has_left, window[CENTER+1], center_code, 1'b1);
    is_maximum = is_maximum && below(has_right, window[CENTER-1], center_code, 1'b0);
    is_maximum = is_maximum && below(has_down && has_left, window[2], center_code, 1'b0);
    is_maximum = is_maximum && below(has_down, window[1], center_code, 1'b0);
    is_maximum = is_maximum && below(has_down && has_right, window[0], center_code, 1'b0);
  end

  // ---------------------------------------------------------------- four strongest
  // Candidates arrive in cell order, so one equal to a kept entry goes below it.
  logic [14:0] list_code  [MAX_CLUSTERS];
  logic [7:0]  list_cell  [MAX_CLUSTERS];
  logic [2:0]  position;

  always_comb begin
    position = '0;
    for (int i = 0; i < MAX_CLUSTERS; i++) begin
      if (3'(i) < kept_count && list_code[i] >= center_code) begin
        position = position + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_count <= '0;
    end else if (clear) begin
      kept_count <= '0;
    end else if (is_maximum && position < 3'(MAX_CLUSTERS) && kept_count < 3'(MAX_CLUSTERS)) begin
      kept_count <= kept_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (is_maximum && position < 3'(MAX_CLUSTERS)) begin
      for (int i = 0; i < MAX_CLUSTERS; i++) begin
        if (3'(i) == position) begin
          list_code[i] <= center_code;
          list_cell[i] <= candidate[7:0];
        end else if (3'(i) > position) begin
          list_code[i] <= list_code[i-1];
          list_cell[i] <= list_cell[i-1];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < MAX_CLUSTERS; i++) begin
      kept_cells[8*i +: 8] = list_cell[i];
    end
  end

endmodule
