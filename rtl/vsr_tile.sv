// Eskolaite-VSR tile

module vsr_tile
  import vsr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                hold,
  input  logic                scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic                in_valid,
  input  logic                in_fp,
  input  logic [32*LANES-1:0] in_data,
  input  logic [LANES-1:0]    in_flag,
  input  logic [LANES-1:0]    in_enable,
  output logic [31:0]         tree_total_value,
  output logic                tree_total_flag,
  output logic                tree_total_present,
  output logic [31:0]         tree_k1_value,
  output logic                tree_k1_flag,
  output logic                tree_k1_present,
  output logic [31:0]         tree_k2_value,
  output logic                tree_k2_flag,
  output logic                tree_k2_present,
  output logic [31:0]         tree_k3_value,
  output logic                tree_k3_flag,
  output logic                tree_k3_present,
  input  logic [31:0]         tree_d1_value,
  input  logic                tree_d1_flag,
  input  logic                tree_d1_present,
  input  logic [31:0]         tree_d2_value,
  input  logic                tree_d2_flag,
  input  logic                tree_d2_present,
  input  logic [31:0]         tree_d4_value,
  input  logic                tree_d4_flag,
  input  logic                tree_d4_present,
  input  logic [31:0]         tree_prefix_value,
  input  logic                tree_prefix_flag,
  input  logic                tree_prefix_present,
  input  logic [31:0]         carry_value,
  input  logic                carry_present,
  output logic                out_valid,
  output logic [32*LANES-1:0] out_data
);

  logic                 hold_q;
  logic [E_OUT:E_IN]    stage_valid;
  logic [E_OUT:E_IN]    stage_fp;
  logic [LANES-1:0]     stage_lanes [E_IN:E_FIXUP];
  logic                 prefix_load;
  logic                 carry_load;

  logic [31:0]          lane_value [LANES];
  logic [LANES-1:0]     lane_flag;
  logic [LANES-1:0]     lane_present;

  logic [31:0]          lane0_late_value [E_IN+1:E_TOTAL];
  logic [E_TOTAL:E_IN+1] lane0_late_flag;
  logic [E_TOTAL:E_IN+1] lane0_late_present;

  logic [31:0]          pair_value [LANES/2];
  logic [LANES/2-1:0]   pair_flag;
  logic [LANES/2-1:0]   pair_present;

  logic [31:0]          pair0_late_value [E_IN+NODE_STAGES+1:E_TOTAL];
  logic [E_TOTAL:E_IN+NODE_STAGES+1] pair0_late_flag;
  logic [E_TOTAL:E_IN+NODE_STAGES+1] pair0_late_present;

  logic [31:0]          local_value [E_TOTAL:E_PREFIX][LANES];
  logic [LANES-1:0]     local_flag [E_TOTAL:E_PREFIX];
  logic [LANES-1:0]     local_present [E_TOTAL:E_PREFIX];

  logic [31:0]          d1_value;
  logic                 d1_flag;
  logic                 d1_present;
  logic [31:0]          k1_late_value;
  logic                 k1_late_flag;
  logic                 k1_late_present;
  logic [31:0]          d2_value;
  logic                 d2_flag;
  logic                 d2_present;
  logic [31:0]          k2_late_value;
  logic                 k2_late_flag;
  logic                 k2_late_present;
  logic [31:0]          d4_value;
  logic                 d4_flag;
  logic                 d4_present;
  logic [31:0]          prefix_value;
  logic                 prefix_flag;
  logic                 prefix_present;

  logic [31:0]          fixed_value [LANES];
  logic [LANES-1:0]     fixed_flag;
  logic [LANES-1:0]     fixed_present;
  logic [31:0]          carry_q_value;
  logic                 carry_q_flag;
  logic                 carry_q_present;
  logic [LANES-1:0]     out_flag_unused;
  logic [LANES-1:0]     out_present_unused;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Freeze
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
    end
  end

  // Valid and data type along the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (!hold_q) begin
      stage_valid <= {stage_valid[E_OUT-1:E_IN], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_q && in_valid) begin
      stage_fp[E_IN] <= in_fp;
    end
  end

  for (genvar edge_index = E_IN + 1; edge_index <= E_OUT; edge_index++) begin : g_fp
    always_ff @(posedge clk) begin
      if (!hold_q && stage_valid[edge_index-1]) begin
        stage_fp[edge_index] <= stage_fp[edge_index-1];
      end
    end
  end

  // Lane enables along the pipeline, as far as the carry fix-up
  // The fix-up adders of a disabled lane and, in a tile with no enabled lane,
  // the prefix and carry registers never load: the result stage sends zero for
  // a disabled lane, so their results are never read.
  always_ff @(posedge clk) begin
    if (!hold_q && in_valid) begin
      stage_lanes[E_IN] <= in_enable;
    end
  end

  for (genvar edge_index = E_IN + 1; edge_index <= E_FIXUP; edge_index++) begin : g_lanes
    always_ff @(posedge clk) begin
      if (!hold_q && stage_valid[edge_index-1]) begin
        stage_lanes[edge_index] <= stage_lanes[edge_index-1];
      end
    end
  end

  assign prefix_load = stage_valid[E_PREFIX-1] & (|stage_lanes[E_PREFIX-1]);
  assign carry_load = stage_valid[E_FIXUP-1] & (|stage_lanes[E_FIXUP-1]);

  assign out_valid = stage_valid[E_OUT];

  // Input register
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_in
    vsr_seg_register lane_register (
      .clk       (clk),
      .hold      (hold_q),
      .valid     (in_valid),
      .d_value   (in_data[32*lane +: 32]),
      .d_flag    (in_flag[lane]),
      .d_present (in_enable[lane]),
      .q_value   (lane_value[lane]),
      .q_flag    (lane_flag[lane]),
      .q_present (lane_present[lane])
    );
  end

  // Lane pairs
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    vsr_seg_add pair_node (
      .clk         (clk),
      .rst         (rst),
      .hold        (hold_q),
      .valid       (stage_valid[E_IN]),
      .fp          (stage_fp[E_IN]),
      .a_value     (lane_value[2*pair]),
      .a_flag      (lane_flag[2*pair]),
      .a_present   (lane_present[2*pair]),
      .b_value     (lane_value[2*pair+1]),
      .b_flag      (lane_flag[2*pair+1]),
      .b_present   (lane_present[2*pair+1]),
      .sum_value   (pair_value[pair]),
      .sum_flag    (pair_flag[pair]),
      .sum_present (pair_present[pair])
    );
  end

  // Delay lane 0 to the local prefix
  for (genvar edge_index = E_IN + 1; edge_index <= E_TOTAL; edge_index++) begin : g_lane0_late
    if (edge_index == E_IN + 1) begin : g_head
      vsr_seg_register lane0_register (
        .clk       (clk),
        .hold      (hold_q),
        .valid     (stage_valid[edge_index-1]),
        .d_value   (lane_value[0]),
        .d_flag    (lane_flag[0]),
        .d_present (lane_present[0]),
        .q_value   (lane0_late_value[edge_index]),
        .q_flag    (lane0_late_flag[edge_index]),
        .q_present (lane0_late_present[edge_index])
      );
    end else begin : g_body
      vsr_seg_register lane0_register (
        .clk       (clk),
        .hold      (hold_q),
        .valid     (stage_valid[edge_index-1]),
        .d_value   (lane0_late_value[edge_index-1]),
        .d_flag    (lane0_late_flag[edge_index-1]),
        .d_present (lane0_late_present[edge_index-1]),
        .q_value   (lane0_late_value[edge_index]),
        .q_flag    (lane0_late_flag[edge_index]),
        .q_present (lane0_late_present[edge_index])
      );
    end
  end

  // Delay the first pair to the local prefix
  for (genvar edge_index = E_IN + NODE_STAGES + 1; edge_index <= E_TOTAL; edge_index++) begin : g_pair0_late
    if (edge_index == E_IN + NODE_STAGES + 1) begin : g_head
      vsr_seg_register pair_register (
        .clk       (clk),
        .hold      (hold_q),
        .valid     (stage_valid[edge_index-1]),
        .d_value   (pair_value[0]),
        .d_flag    (pair_flag[0]),
        .d_present (pair_present[0]),
        .q_value   (pair0_late_value[edge_index]),
        .q_flag    (pair0_late_flag[edge_index]),
        .q_present (pair0_late_present[edge_index])
      );
    end else begin : g_body
      vsr_seg_register pair_register (
        .clk       (clk),
        .hold      (hold_q),
        .valid     (stage_valid[edge_index-1]),
        .d_value   (pair0_late_value[edge_index-1]),
        .d_flag    (pair0_late_flag[edge_index-1]),
        .d_present (pair0_late_present[edge_index-1]),
        .q_value   (pair0_late_value[edge_index]),
        .q_flag    (pair0_late_flag[edge_index]),
        .q_present (pair0_late_present[edge_index])
      );
    end
  end

  // Local prefix
  assign local_value[E_TOTAL][0] = lane0_late_value[E_TOTAL];
  assign local_flag[E_TOTAL][0] = lane0_late_flag[E_TOTAL];
  assign local_present[E_TOTAL][0] = lane0_late_present[E_TOTAL];
  assign local_value[E_TOTAL][1] = pair0_late_value[E_TOTAL];
  assign local_flag[E_TOTAL][1] = pair0_late_flag[E_TOTAL];
  assign local_present[E_TOTAL][1] = pair0_late_present[E_TOTAL];

  if (LANES == 4) begin : g_quad
    logic [31:0] lane2_late_value [E_IN+1:E_IN+NODE_STAGES];
    logic [E_IN+NODE_STAGES:E_IN+1] lane2_late_flag;
    logic [E_IN+NODE_STAGES:E_IN+1] lane2_late_present;

    // Delay lane 2 to meet the pairs
    for (genvar edge_index = E_IN + 1; edge_index <= E_IN + NODE_STAGES; edge_index++) begin : g_lane2_late
      if (edge_index == E_IN + 1) begin : g_head
        vsr_seg_register lane2_register (
          .clk       (clk),
          .hold      (hold_q),
          .valid     (stage_valid[edge_index-1]),
          .d_value   (lane_value[2]),
          .d_flag    (lane_flag[2]),
          .d_present (lane_present[2]),
          .q_value   (lane2_late_value[edge_index]),
          .q_flag    (lane2_late_flag[edge_index]),
          .q_present (lane2_late_present[edge_index])
        );
      end else begin : g_body
        vsr_seg_register lane2_register (
          .clk       (clk),
          .hold      (hold_q),
          .valid     (stage_valid[edge_index-1]),
          .d_value   (lane2_late_value[edge_index-1]),
          .d_flag    (lane2_late_flag[edge_index-1]),
          .d_present (lane2_late_present[edge_index-1]),
          .q_value   (lane2_late_value[edge_index]),
          .q_flag    (lane2_late_flag[edge_index]),
          .q_present (lane2_late_present[edge_index])
        );
      end
    end

    // L2 = P0 * e2
    vsr_seg_add prefix2_node (
      .clk         (clk),
      .rst         (rst),
      .hold        (hold_q),
      .valid       (stage_valid[E_IN+NODE_STAGES]),
      .fp          (stage_fp[E_IN+NODE_STAGES]),
      .a_value     (pair_value[0]),
      .a_flag      (pair_flag[0]),
      .a_present   (pair_present[0]),
      .b_value     (lane2_late_value[E_IN+NODE_STAGES]),
      .b_flag      (lane2_late_flag[E_IN+NODE_STAGES]),
      .b_present   (lane2_late_present[E_IN+NODE_STAGES]),
      .sum_value   (local_value[E_TOTAL][2]),
      .sum_flag    (local_flag[E_TOTAL][2]),
      .sum_present (local_present[E_TOTAL][2])
    );

    // L3 = P0 * P1
    vsr_seg_add prefix3_node (
      .clk         (clk),
      .rst         (rst),
      .hold        (hold_q),
      .valid       (stage_valid[E_IN+NODE_STAGES]),
      .fp          (stage_fp[E_IN+NODE_STAGES]),
      .a_value     (pair_value[0]),
      .a_flag      (pair_flag[0]),
      .a_present   (pair_present[0]),
      .b_value     (pair_value[1]),
      .b_flag      (pair_flag[1]),
      .b_present   (pair_present[1]),
      .sum_value   (local_value[E_TOTAL][3]),
      .sum_flag    (local_flag[E_TOTAL][3]),
      .sum_present (local_present[E_TOTAL][3])
    );
  end

  // Tile total
  assign tree_total_value = local_value[E_TOTAL][LANES-1];
  assign tree_total_flag = local_flag[E_TOTAL][LANES-1];
  assign tree_total_present = local_present[E_TOTAL][LANES-1];

  // Hold the local prefix while the tree runs
  for (genvar edge_index = E_TOTAL + 1; edge_index <= E_PREFIX; edge_index++) begin : g_hold
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      vsr_seg_register local_register (
        .clk       (clk),
        .hold      (hold_q),
        .valid     (stage_valid[edge_index-1]),
        .d_value   (local_value[edge_index-1][lane]),
        .d_flag    (local_flag[edge_index-1][lane]),
        .d_present (local_present[edge_index-1][lane]),
        .q_value   (local_value[edge_index][lane]),
        .q_flag    (local_flag[edge_index][lane]),
        .q_present (local_present[edge_index][lane])
      );
    end
  end

  // Tree level 1, K1 = T(t-1) * T(t)
  vsr_seg_register d1_register (
    .clk       (clk),
    .hold      (hold_q),
    .valid     (stage_valid[E_D1-1]),
    .d_value   (tree_d1_value),
    .d_flag    (tree_d1_flag),
    .d_present (tree_d1_present),
    .q_value   (d1_value),
    .q_flag    (d1_flag),
    .q_present (d1_present)
  );

  vsr_seg_add k1_node (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold_q),
    .valid       (stage_valid[E_D1]),
    .fp          (stage_fp[E_D1]),
    .a_value     (d1_value),
    .a_flag      (d1_flag),
    .a_present   (d1_present),
    .b_value     (local_value[E_D1][LANES-1]),
    .b_flag      (local_flag[E_D1][LANES-1]),
    .b_present   (local_present[E_D1][LANES-1]),
    .sum_value   (tree_k1_value),
    .sum_flag    (tree_k1_flag),
    .sum_present (tree_k1_present)
  );

  // Tree level 2, K2 = K1(t-2) * K1(t)
  vsr_seg_register k1_late_register (
    .clk       (clk),
    .hold      (hold_q),
    .valid     (stage_valid[E_D2-1]),
    .d_value   (tree_k1_value),
    .d_flag    (tree_k1_flag),
    .d_present (tree_k1_present),
    .q_value   (k1_late_value),
    .q_flag    (k1_late_flag),
    .q_present (k1_late_present)
  );

  vsr_seg_register d2_register (
    .clk       (clk),
    .hold      (hold_q),
    .valid     (stage_valid[E_D2-1]),
    .d_value   (tree_d2_value),
    .d_flag    (tree_d2_flag),
    .d_present (tree_d2_present),
    .q_value   (d2_value),
    .q_flag    (d2_flag),
    .q_present (d2_present)
  );

  vsr_seg_add k2_node (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold_q),
    .valid       (stage_valid[E_D2]),
    .fp          (stage_fp[E_D2]),
    .a_value     (d2_value),
    .a_flag      (d2_flag),
    .a_present   (d2_present),
    .b_value     (k1_late_value),
    .b_flag      (k1_late_flag),
    .b_present   (k1_late_present),
    .sum_value   (tree_k2_value),
    .sum_flag    (tree_k2_flag),
    .sum_present (tree_k2_present)
  );

  // Tree level 3, K3 = K2(t-4) * K2(t)
  vsr_seg_register k2_late_register (
    .clk       (clk),
    .hold      (hold_q),
    .valid     (stage_valid[E_D4-1]),
    .d_value   (tree_k2_value),
    .d_flag    (tree_k2_flag),
    .d_present (tree_k2_present),
    .q_value   (k2_late_value),
    .q_flag    (k2_late_flag),
    .q_present (k2_late_present)
  );

  vsr_seg_register d4_register (
    .clk       (clk),
    .hold      (hold_q),
    .valid     (stage_valid[E_D4-1]),
    .d_value   (tree_d4_value),
    .d_flag    (tree_d4_flag),
    .d_present (tree_d4_present),
    .q_value   (d4_value),
    .q_flag    (d4_flag),
    .q_present (d4_present)
  );

  vsr_seg_add k3_node (
    .clk         (clk),
    .rst         (rst),
    .hold        (hold_q),
    .valid       (stage_valid[E_D4]),
    .fp          (stage_fp[E_D4]),
    .a_value     (d4_value),
    .a_flag      (d4_flag),
    .a_present   (d4_present),
    .b_value     (k2_late_value),
    .b_flag      (k2_late_flag),
    .b_present   (k2_late_present),
    .sum_value   (tree_k3_value),
    .sum_flag    (tree_k3_flag),
    .sum_present (tree_k3_present)
  );

  // Tree fix-up, R = E(t) * L
  vsr_seg_register prefix_register (
    .clk       (clk),
    .hold      (hold_q),
    .valid     (prefix_load),
    .d_value   (tree_prefix_value),
    .d_flag    (tree_prefix_flag),
    .d_present (tree_prefix_present),
    .q_value   (prefix_value),
    .q_flag    (prefix_flag),
    .q_present (prefix_present)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fixup
    vsr_seg_add fixup_node (
      .clk         (clk),
      .rst         (rst),
      .hold        (hold_q),
      .valid       (stage_valid[E_PREFIX] & stage_lanes[E_PREFIX][lane]),
      .fp          (stage_fp[E_PREFIX]),
      .a_value     (prefix_value),
      .a_flag      (prefix_flag),
      .a_present   (prefix_present),
      .b_value     (local_value[E_PREFIX][lane]),
      .b_flag      (local_flag[E_PREFIX][lane]),
      .b_present   (local_present[E_PREFIX][lane]),
      .sum_value   (fixed_value[lane]),
      .sum_flag    (fixed_flag[lane]),
      .sum_present (fixed_present[lane])
    );
  end

  // Carry fix-up, out = C * R
  vsr_seg_register carry_register (
    .clk       (clk),
    .hold      (hold_q),
    .valid     (carry_load),
    .d_value   (carry_value),
    .d_flag    (1'b0),
    .d_present (carry_present),
    .q_value   (carry_q_value),
    .q_flag    (carry_q_flag),
    .q_present (carry_q_present)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_carry
    vsr_seg_add carry_node (
      .clk         (clk),
      .rst         (rst),
      .hold        (hold_q),
      .valid       (stage_valid[E_FIXUP] & stage_lanes[E_FIXUP][lane]),
      .fp          (stage_fp[E_FIXUP]),
      .a_value     (carry_q_value),
      .a_flag      (carry_q_flag),
      .a_present   (carry_q_present),
      .b_value     (fixed_value[lane]),
      .b_flag      (fixed_flag[lane]),
      .b_present   (fixed_present[lane]),
      .sum_value   (out_data[32*lane +: 32]),
      .sum_flag    (out_flag_unused[lane]),
      .sum_present (out_present_unused[lane])
    );
  end

endmodule
