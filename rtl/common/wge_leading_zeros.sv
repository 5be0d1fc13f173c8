module wge_leading_zeros #(
  parameter int LEVELS = 5
) (
  input  logic [(1 << LEVELS) - 1:0] value,
  output logic [LEVELS-1:0]          count,
  output logic                       zero
);

  localparam int WIDTH = 1 << LEVELS;
  localparam int GROUPS = 2 * WIDTH - 1;

  // binary tree, level n merges pairs of groups from level n - 1 and starts at
  // index 2 WIDTH - 2 (WIDTH >> n), the last group is the whole value
  wire [GROUPS-1:0]        group_zero;
  wire [GROUPS*LEVELS-1:0] group_count;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    assign group_zero[bit_index] = !value[bit_index];
    assign group_count[bit_index*LEVELS +: LEVELS] = '0;
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int FIRST = 2 * WIDTH - 2 * (WIDTH >> level);
    localparam int BELOW = 2 * WIDTH - 2 * (WIDTH >> (level - 1));
    localparam logic [LEVELS-1:0] LEVEL_BIT = 1 << (level - 1);

    for (genvar group = 0; group < (WIDTH >> level); group++) begin : g_group
      localparam int HERE = FIRST + group;
      localparam int HIGH = BELOW + 2 * group + 1;
      localparam int LOW = BELOW + 2 * group;

      assign group_zero[HERE] = group_zero[HIGH] && group_zero[LOW];
      assign group_count[HERE*LEVELS +: LEVELS] = group_zero[HIGH]
                                                  ? group_count[LOW*LEVELS +: LEVELS] | LEVEL_BIT
                                                  : group_count[HIGH*LEVELS +: LEVELS];
    end
  end

  assign count = group_count[(GROUPS-1)*LEVELS +: LEVELS];
  assign zero = group_zero[GROUPS-1];

endmodule
