module wge_leading_zeros #(
  parameter int LEVELS = 5
) (
  input  logic [(1 << LEVELS) - 1:0] value,
  output logic [LEVELS-1:0]          count,
  output logic                       zero
);

  // binary tree, level n merges groups of 2^n bits
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int GROUPS = 1 << (LEVELS - level);

    logic [GROUPS-1:0]            group_zero;
    logic [GROUPS-1:0][level-1:0] group_count;

    if (level == 1) begin : g_pair
      always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
          group_zero[group] = !(value[2*group+1] || value[2*group]);
          group_count[group] = !value[2*group+1];
        end
      end
    end else begin : g_merge
      always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
          group_zero[group] = g_level[level-1].group_zero[2*group+1] && g_level[level-1].group_zero[2*group];
          if (g_level[level-1].group_zero[2*group+1]) begin
            group_count[group] = {1'b1, g_level[level-1].group_count[2*group]};
          end else begin
            group_count[group] = {1'b0, g_level[level-1].group_count[2*group+1]};
          end
        end
      end
    end
  end

  assign count = g_level[LEVELS].group_count[0];
  assign zero = g_level[LEVELS].group_zero[0];

endmodule
