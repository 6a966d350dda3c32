// Tile index, linear plane addresses and metadata sums of one lane, over pipeline edges 2 and 3
//
// The tile index is t = tile_y * pitch + tile_x for row-major tiles. For 4x4
// blocks of tiles we fold the factor 16 into the multiplier and the Morton
// position into the addend, so both modes are one product plus one addend.
// Edge 2 holds that sum as a carry-save pair. Edge 3 holds the tile slot
// t[7:0] and the four sums built on t (plane bases and metadata bases), each
// resolved by one carry-save step and a carry-propagate adder straight from
// the pair.
module esinor_swz_address (
  input  logic        clk,
  input  logic        stop,

  input  logic [13:0] tile_x,
  input  logic [13:0] tile_y,
  input  logic [15:0] pitch,
  input  logic        tiling,

  input  logic [31:0] depth_base,
  input  logic [33:0] stencil_base,
  input  logic [31:0] depth_meta_base,
  input  logic [31:0] stencil_meta_base,

  output logic [7:0]  tile_slot,
  output logic [31:0] depth_line,
  output logic [33:0] stencil_line,
  output logic [31:0] depth_meta_sum,
  output logic [31:0] stencil_meta_sum
);

  logic [13:0]       multiplicand;
  logic [17:0]       multiplier;
  logic [15:0]       addend;
  logic [14:0][31:0] rows;
  logic [1:0][31:0]  reduced;

  logic [31:0]       sum_row_q;
  logic [31:0]       carry_row_q;
  logic              low_carry;

  logic [7:0]        tile_slot_q;
  logic [31:0]       depth_line_q;
  logic [33:0]       stencil_line_q;
  logic [31:0]       depth_meta_sum_q;
  logic [31:0]       stencil_meta_sum_q;

  // Carry-save reduction of 15 rows to 2, six full-adder levels deep
  function automatic logic [1:0][31:0] reduce_rows(input logic [14:0][31:0] inputs);
    logic [40:0][31:0] work;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    work = '0;
    for (int row = 0; row < 15; row++) begin
      work[row] = inputs[row];
    end
    for (int step = 0; step < 13; step++) begin
      first = work[3 * step];
      second = work[3 * step + 1];
      third = work[3 * step + 2];
      work[15 + 2 * step] = first ^ second ^ third;
      work[16 + 2 * step] = ((first & second) | (first & third) | (second & third)) << 1;
    end
    return {work[40], work[39]};
  endfunction

  // Operands: in block tiling, t = (tile_y >> 2) * (pitch >> 2) * 16 + (tile_x >> 2) * 16 + Morton
  assign multiplicand = tiling ? {2'b00, tile_y[13:2]} : tile_y;
  assign multiplier = tiling ? {pitch[15:2], 4'b0000} : {2'b00, pitch};
  assign addend = tiling ? {tile_x[13:2], tile_y[1], tile_x[1], tile_y[0], tile_x[0]} : {2'b00, tile_x};

  // Partial products and the addend
  always_comb begin
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      rows[bit_index] = multiplicand[bit_index] ? ({14'd0, multiplier} << bit_index) : 32'd0;
    end
    rows[14] = {16'd0, addend};
  end

  assign reduced = reduce_rows(rows);

  // Edge 2
  always_ff @(posedge clk) begin
    if (!stop) begin
      sum_row_q <= reduced[0];
      carry_row_q <= reduced[1];
    end
  end

  // Edge 3. The metadata sums take t[31:8], so the carry out of the low
  // eight bits of the pair goes in as a carry-in.
  assign low_carry = ({1'b0, sum_row_q[7:0]} + {1'b0, carry_row_q[7:0]}) >> 8 != 9'd0;

  always_ff @(posedge clk) begin
    if (!stop) begin
      tile_slot_q <= sum_row_q[7:0] + carry_row_q[7:0];
      depth_line_q <= depth_base + sum_row_q + carry_row_q;
      stencil_line_q <= stencil_base + {2'b00, sum_row_q} + {2'b00, carry_row_q};
      depth_meta_sum_q <= depth_meta_base + {8'd0, sum_row_q[31:8]} + {8'd0, carry_row_q[31:8]} + {31'd0, low_carry};
      stencil_meta_sum_q <= stencil_meta_base + {8'd0, sum_row_q[31:8]} + {8'd0, carry_row_q[31:8]} + {31'd0, low_carry};
    end
  end

  assign tile_slot = tile_slot_q;
  assign depth_line = depth_line_q;
  assign stencil_line = stencil_line_q;
  assign depth_meta_sum = depth_meta_sum_q;
  assign stencil_meta_sum = stencil_meta_sum_q;

endmodule
