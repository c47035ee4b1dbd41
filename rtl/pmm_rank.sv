// Macrotile ranking network

module pmm_rank #(
  parameter int MACROTILES = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [MACROTILES*13-1:0] live,
  input  logic [MACROTILES-1:0]    eligible,
  output logic                     done,
  output logic [2:0]               count,
  output logic [23:0]              picks
);

  // A key is the live-page count above the inverted index, so a larger key
  // ranks first and equal counts go to the lower index. Ineligible entries
  // get a count of zero. Only the groups and merge nodes that hold an entry
  // are built, and a key position that no entry can reach holds zero, which
  // never ranks above an entry.
  localparam int KEY = 19;
  localparam int STAGES = 8;
  localparam int GROUPS = (MACROTILES + 7) / 8;
  localparam int NODES1 = (GROUPS + 1) / 2;
  localparam int NODES2 = (NODES1 + 1) / 2;

  typedef logic [KEY-1:0] key_t;

  // Entries that can reach each position of a list of up to eight keys. Each
  // key register keeps its count and only the index bits that differ between
  // these entries, so that no register holds a constant.
  typedef logic [63:0] reach_t;
  typedef logic [7:0][63:0] reach_list_t;

  // Place entries first to first + 7 at positions 0 to 7
  function automatic reach_list_t entry_reach(int first);
    entry_reach = '0;
    for (int i = 0; i < 8; i++) begin
      if (first + i < MACROTILES)
        entry_reach[i][first + i] = 1'b1;
    end
  endfunction

  // Let each of the first four positions of a sorted list hold any existing
  // entry from first to first + size - 1
  function automatic reach_list_t sorted_reach(int first, int size);
    reach_t entries;
    int     length;
    entries = '0;
    length = 0;
    for (int m = first; m < first + size && m < MACROTILES; m++) begin
      entries[m] = 1'b1;
      length++;
    end
    sorted_reach = '0;
    for (int i = 0; i < 4 && i < length; i++)
      sorted_reach[i] = entries;
  endfunction

  // Compare positions i and i + distance, the higher key going to i where
  // bit order of i is clear. The lower output holds an entry only when both
  // inputs do, because a missing key always loses.
  function automatic reach_list_t exchange_reach(reach_list_t reach, int distance, int order);
    int high;
    int low;
    exchange_reach = reach;
    for (int i = 0; i < 8; i++) begin
      if ((i & distance) == 0) begin
        high = (i & order) == 0 ? i : i + distance;
        low = (i & order) == 0 ? i + distance : i;
        exchange_reach[high] = reach[i] | reach[i + distance];
        exchange_reach[low] = (reach[i] != '0 && reach[i + distance] != '0) ? exchange_reach[high] : '0;
      end
    end
  endfunction

  // Keep the larger of positions i and i + 4
  function automatic reach_list_t top_half_reach(reach_list_t reach);
    top_half_reach = '0;
    for (int i = 0; i < 4; i++)
      top_half_reach[i] = reach[i] | reach[i + 4];
  endfunction

  // Keep the larger of a[i] and b[3 - i] of two sorted lists
  function automatic reach_list_t best_reach(reach_list_t a, reach_list_t b);
    best_reach = '0;
    for (int i = 0; i < 4; i++)
      best_reach[i] = a[i] | b[3 - i];
  endfunction

  logic             gated_clk;
  logic [STAGES:1]  valid;
  key_t             keys [8*GROUPS];

  // Gate the network while idle
  pmm_clock_gate gate (
    .clk         (clk),
    .enable      (rst | start | (|valid)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], start};
  end

  assign done = valid[STAGES];

  // Form keys
  always_comb begin
    for (int m = 0; m < 8*GROUPS; m++) begin
      keys[m] = '0;
      if (m < MACROTILES) begin
        keys[m][5:0] = ~6'(m);
        if (eligible[m])
          keys[m][KEY-1:6] = live[m*13 +: 13];
      end
    end
  end

  // Sort groups of eight, keep the top four of each
  key_t group_top [4*GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam reach_list_t REACH1 = exchange_reach(exchange_reach(entry_reach(8*g), 1, 2), 2, 4);
    localparam reach_list_t REACH2 = top_half_reach(exchange_reach(REACH1, 1, 4));
    localparam reach_list_t REACH3 = sorted_reach(8*g, 8);

    key_t s0 [8];
    key_t s1 [8];
    key_t s2 [8];
    key_t r1 [8];
    key_t s3 [8];
    key_t s4 [4];
    key_t r2 [4];
    key_t s5 [4];
    key_t s6 [4];
    key_t r3 [4];

    for (genvar i = 0; i < 8; i++) begin : load
      assign s0[i] = keys[8*g + i];
    end

    // Stage 1, pairs in alternating order
    for (genvar i = 0; i < 8; i += 2) begin : stage1
      if ((i & 2) == 0) begin : down
        pmm_rank_exchange #(.WIDTH(KEY)) exchange (
          .a(s0[i]), .b(s0[i+1]), .high(s1[i]), .low(s1[i+1]));
      end else begin : up
        pmm_rank_exchange #(.WIDTH(KEY)) exchange (
          .a(s0[i]), .b(s0[i+1]), .high(s1[i+1]), .low(s1[i]));
      end
    end

    // Stage 2, distance two within fours
    for (genvar i = 0; i < 8; i++) begin : stage2
      if ((i & 2) == 0) begin : pair
        if ((i & 4) == 0) begin : down
          pmm_rank_exchange #(.WIDTH(KEY)) exchange (
            .a(s1[i]), .b(s1[i+2]), .high(s2[i]), .low(s2[i+2]));
        end else begin : up
          pmm_rank_exchange #(.WIDTH(KEY)) exchange (
            .a(s1[i]), .b(s1[i+2]), .high(s2[i+2]), .low(s2[i]));
        end
      end
    end

    for (genvar i = 0; i < 8; i++) begin : hold1
      pmm_rank_register #(.WIDTH(KEY), .REACH(REACH1[i])) register (
        .clk(gated_clk), .load(start), .d(s2[i]), .q(r1[i]));
    end

    // Stage 3, distance one within fours
    for (genvar i = 0; i < 8; i += 2) begin : stage3
      if ((i & 4) == 0) begin : down
        pmm_rank_exchange #(.WIDTH(KEY)) exchange (
          .a(r1[i]), .b(r1[i+1]), .high(s3[i]), .low(s3[i+1]));
      end else begin : up
        pmm_rank_exchange #(.WIDTH(KEY)) exchange (
          .a(r1[i]), .b(r1[i+1]), .high(s3[i+1]), .low(s3[i]));
      end
    end

    // Stage 4, half cleaner that leaves the top four in the upper half
    for (genvar i = 0; i < 4; i++) begin : stage4
      pmm_rank_maximum #(.WIDTH(KEY)) maximum (
        .a(s3[i]), .b(s3[i+4]), .high(s4[i]));
    end

    for (genvar i = 0; i < 4; i++) begin : hold2
      pmm_rank_register #(.WIDTH(KEY), .REACH(REACH2[i])) register (
        .clk(gated_clk), .load(valid[1]), .d(s4[i]), .q(r2[i]));
    end

    // Stages 5 and 6, sort the top four
    for (genvar i = 0; i < 2; i++) begin : stage5
      pmm_rank_exchange #(.WIDTH(KEY)) exchange (
        .a(r2[i]), .b(r2[i+2]), .high(s5[i]), .low(s5[i+2]));
    end

    for (genvar i = 0; i < 4; i += 2) begin : stage6
      pmm_rank_exchange #(.WIDTH(KEY)) exchange (
        .a(s5[i]), .b(s5[i+1]), .high(s6[i]), .low(s6[i+1]));
    end

    for (genvar i = 0; i < 4; i++) begin : hold3
      pmm_rank_register #(.WIDTH(KEY), .REACH(REACH3[i])) register (
        .clk(gated_clk), .load(valid[2]), .d(s6[i]), .q(r3[i]));
    end

    for (genvar i = 0; i < 4; i++) begin : unload
      assign group_top[4*g + i] = r3[i];
    end
  end

  // A merge node takes the larger of a[i] and b[3 - i] of two sorted lists of
  // four, which leaves their top four as a bitonic sequence, and sorts it in
  // two more stages. A node without a second list passes the first one on in
  // order, through the same registers.

  // Merge level 1, eight lists into four
  key_t level1_top [4*NODES1];

  for (genvar n = 0; n < NODES1; n++) begin : merge1
    localparam bit PAIRED = 2*n + 1 < GROUPS;
    localparam reach_list_t REACH4 =
      exchange_reach(best_reach(sorted_reach(16*n, 8), sorted_reach(16*n + 8, 8)), 2, 8);

    key_t m1 [4];
    key_t r4 [4];
    key_t m2 [4];

    if (PAIRED) begin : paired
      key_t m0 [4];

      for (genvar i = 0; i < 4; i++) begin : best
        pmm_rank_maximum #(.WIDTH(KEY)) maximum (
          .a(group_top[8*n + i]), .b(group_top[8*n + 7 - i]), .high(m0[i]));
      end

      for (genvar i = 0; i < 2; i++) begin : half
        pmm_rank_exchange #(.WIDTH(KEY)) exchange (
          .a(m0[i]), .b(m0[i+2]), .high(m1[i]), .low(m1[i+2]));
      end
    end else begin : single
      for (genvar i = 0; i < 4; i++) begin : pass
        assign m1[i] = group_top[8*n + i];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : hold4
      pmm_rank_register #(.WIDTH(KEY), .REACH(REACH4[i])) register (
        .clk(gated_clk), .load(valid[3]), .d(m1[i]), .q(r4[i]));
    end

    if (PAIRED) begin : sort
      for (genvar i = 0; i < 4; i += 2) begin : pair
        pmm_rank_exchange #(.WIDTH(KEY)) exchange (
          .a(r4[i]), .b(r4[i+1]), .high(m2[i]), .low(m2[i+1]));
      end
    end else begin : keep
      assign m2 = r4;
    end

    for (genvar i = 0; i < 4; i++) begin : unload
      assign level1_top[4*n + i] = m2[i];
    end
  end

  // Merge level 2, four lists into two
  key_t level2_top [4*NODES2];

  for (genvar n = 0; n < NODES2; n++) begin : merge2
    localparam bit PAIRED = 2*n + 1 < NODES1;
    localparam reach_list_t REACH5 = best_reach(sorted_reach(32*n, 16), sorted_reach(32*n + 16, 16));
    localparam reach_list_t REACH6 = sorted_reach(32*n, 32);

    key_t m0 [4];
    key_t r5 [4];
    key_t m2 [4];
    key_t r6 [4];

    if (PAIRED) begin : paired
      for (genvar i = 0; i < 4; i++) begin : best
        pmm_rank_maximum #(.WIDTH(KEY)) maximum (
          .a(level1_top[8*n + i]), .b(level1_top[8*n + 7 - i]), .high(m0[i]));
      end
    end else begin : single
      for (genvar i = 0; i < 4; i++) begin : pass
        assign m0[i] = level1_top[8*n + i];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : hold5
      pmm_rank_register #(.WIDTH(KEY), .REACH(REACH5[i])) register (
        .clk(gated_clk), .load(valid[4]), .d(m0[i]), .q(r5[i]));
    end

    if (PAIRED) begin : sort
      key_t m1 [4];

      for (genvar i = 0; i < 2; i++) begin : half
        pmm_rank_exchange #(.WIDTH(KEY)) exchange (
          .a(r5[i]), .b(r5[i+2]), .high(m1[i]), .low(m1[i+2]));
      end

      for (genvar i = 0; i < 4; i += 2) begin : pair
        pmm_rank_exchange #(.WIDTH(KEY)) exchange (
          .a(m1[i]), .b(m1[i+1]), .high(m2[i]), .low(m2[i+1]));
      end
    end else begin : keep
      assign m2 = r5;
    end

    for (genvar i = 0; i < 4; i++) begin : hold6
      pmm_rank_register #(.WIDTH(KEY), .REACH(REACH6[i])) register (
        .clk(gated_clk), .load(valid[5]), .d(m2[i]), .q(r6[i]));
    end

    for (genvar i = 0; i < 4; i++) begin : unload
      assign level2_top[4*n + i] = r6[i];
    end
  end

  // Merge level 3, two lists into the final four
  localparam bit FINAL_PAIRED = NODES2 > 1;
  localparam reach_list_t REACH7 = exchange_reach(best_reach(sorted_reach(0, 32), sorted_reach(32, 32)), 2, 8);
  localparam reach_list_t REACH8 = sorted_reach(0, 64);

  key_t m1 [4];
  key_t r7 [4];
  key_t m2 [4];
  key_t r8 [4];

  if (FINAL_PAIRED) begin : paired
    key_t m0 [4];

    for (genvar i = 0; i < 4; i++) begin : best
      pmm_rank_maximum #(.WIDTH(KEY)) maximum (
        .a(level2_top[i]), .b(level2_top[7 - i]), .high(m0[i]));
    end

    for (genvar i = 0; i < 2; i++) begin : half
      pmm_rank_exchange #(.WIDTH(KEY)) exchange (
        .a(m0[i]), .b(m0[i+2]), .high(m1[i]), .low(m1[i+2]));
    end
  end else begin : single
    assign m1 = level2_top;
  end

  for (genvar i = 0; i < 4; i++) begin : hold7
    pmm_rank_register #(.WIDTH(KEY), .REACH(REACH7[i])) register (
      .clk(gated_clk), .load(valid[6]), .d(m1[i]), .q(r7[i]));
  end

  if (FINAL_PAIRED) begin : sort
    for (genvar i = 0; i < 4; i += 2) begin : pair
      pmm_rank_exchange #(.WIDTH(KEY)) exchange (
        .a(r7[i]), .b(r7[i+1]), .high(m2[i]), .low(m2[i+1]));
    end
  end else begin : keep
    assign m2 = r7;
  end

  for (genvar i = 0; i < 4; i++) begin : hold8
    pmm_rank_register #(.WIDTH(KEY), .REACH(REACH8[i])) register (
      .clk(gated_clk), .load(valid[7]), .d(m2[i]), .q(r8[i]));
  end

  // Report picks with a nonzero count
  always_comb begin
    count = '0;
    picks = '0;
    for (int i = 0; i < 4; i++) begin
      if (r8[i][KEY-1:6] != '0) begin
        count = 3'(i + 1);
        picks[6*i +: 6] = ~r8[i][5:0];
      end
    end
  end

endmodule
