// Macrotile tracker

module pmm_tracker #(
  parameter int MACROTILES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,
  input  logic        init_done,

  input  logic [7:0]  trk_valid,
  input  logic [95:0] trk_data,
  output logic [7:0]  err_tiles,

  input  logic        bin_op_valid,
  input  logic        bin_op_engine,
  input  logic        bin_op_scene,
  input  logic [5:0]  bin_op_macrotile,
  output logic        bin_open,
  output logic        bin_slot,
  output logic        scene_start,

  input  logic [25:0] free_count,
  input  logic [1:0]  bank_busy,
  input  logic [12:0] low_water,

  input  logic [5:0]  mt_index,
  output logic [28:0] mt_data,
  output logic [22:0] status,

  output logic        fe_partial_valid,
  output logic        fe_partial_slot,
  output logic [2:0]  fe_partial_count,
  output logic [23:0] fe_partial_macrotiles,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [5:0]  job_macrotile,
  output logic        job_slot,
  output logic        job_partial,
  output logic [15:0] job_scene,
  input  logic [1:0]  dispatch_busy,
  input  logic [1:0]  partial_busy
);

  localparam int BANKS = 8;
  localparam int M = MACROTILES;

  typedef enum logic [1:0] {
    IDLE,
    BINNING,
    SAVING,
    RENDERING
  } slot_state_t;

  // Scene and slot control
  slot_state_t state [2];
  logic        table_slot;
  logic [15:0] scene [2];
  logic [1:0]  scene_done;
  logic [5:0]  save_index;
  logic        binning;
  logic        saving;
  logic        table_open;
  logic        start_next;
  logic        save_start;
  logic        save_end;
  logic        table_open_next;
  logic        table_slot_next;
  logic [1:0]  finished;

  // Binning-slot counters
  logic [12:0] live [M];
  logic [12:0] pending [M];
  logic [M-1:0] mark [2];
  logic [M-1:0] dispatched [2];
  logic [M-1:0] copied;
  logic [M-1:0] copied_next;

  // Save write stage
  logic        save_write;
  logic        save_write_slot;
  logic [5:0]  save_write_index;

  // Decoded updates
  logic [BANKS-1:0] decode_valid;
  logic [BANKS-1:0] decode_slot;
  logic [BANKS-1:0] decode_table;
  logic [1:0]  decode_sub [BANKS];
  logic [BANKS-1:0] decode_hit [M];
  logic [BANKS-1:0] table_up [M];
  logic [BANKS-1:0] table_down [M];
  logic [BANKS-1:0] table_add [M];
  logic [2*BANKS-1:0] table_sub [M];

  // Update routing
  logic [BANKS-1:0] table_bank;
  logic [M*BANKS-1:0] update_hit;
  logic [31:0] update_sub;
  logic [2*M-1:0] update_open;

  // Table update results
  logic [12:0] live_next [M];
  logic [12:0] pending_next [M];
  logic [BANKS-1:0] table_error;
  logic [7:0]  error_bus;

  // Accumulators and drain
  logic [1:0]  drain_busy;
  logic [1:0]  drain_enable;
  logic [1:0]  cleared;
  logic        error_pending;
  logic        error_take;
  logic [6:0]  pending_macrotiles [2];

  // Ranking and picks
  logic        rank_request;
  logic        rank_start;
  logic        rank_busy;
  logic        rank_slot;
  logic        rank_done;
  logic [2:0]  rank_count;
  logic [23:0] rank_picks;
  logic        rank_accept;
  logic        qualified;
  logic [M*13-1:0] rank_live;
  logic [M-1:0] eligible;
  logic [M-1:0] rank_eligible;
  logic [M-1:0] live_nonzero;
  logic        low;
  logic [1:0]  partial_active;
  logic [2:0]  pick_count;
  logic [1:0]  pick_head;
  logic [5:0]  pick [4];
  logic        pick_slot;
  logic        picks_waiting;

  // Rendering walk
  logic        walk_active;
  logic        walk_slot;
  logic [5:0]  walk_index;
  logic [1:0]  walk_done;
  logic        walk_skip;
  logic        walk_take;
  logic        job_free;
  logic        init_seen;

  // Read port
  logic [5:0]  read_index;
  logic [28:0] table_word [64];
  logic [28:0] read_entry;

  assign table_open = binning | saving;
  assign bin_open = binning & init_done;
  assign bin_slot = table_slot;

  assign save_start = binning && bin_op_valid && bin_op_scene
                      && (scene_done | (2'd1 << bin_op_engine)) == 2'b11;
  assign save_end = saving && save_index == 6'd63;

  // Keep the binning slot's state decoded in flops.
  // These copy state[table_slot] one for one, so the table, read and rank
  // paths start at a flop rather than at the slot multiplexer.
  always_ff @(posedge clk) begin
    if (rst) begin
      binning <= 1'b1;
      saving <= 1'b0;
    end else begin
      if (start_next)
        binning <= 1'b1;
      else if (save_start)
        binning <= 1'b0;

      if (save_start)
        saving <= 1'b1;
      else if (save_end)
        saving <= 1'b0;
    end
  end

  // Mark entries copied up to and including the one being saved
  always_comb begin
    if (save_end)
      copied_next = '0;
    else if (save_start)
      copied_next = M'(1);
    else if (saving)
      copied_next = {copied[M-2:0], 1'b1};
    else
      copied_next = copied;
  end

  always_ff @(posedge clk) begin
    if (rst)
      copied <= '0;
    else
      copied <= copied_next;
  end

  // Pick the table's banks ahead of the decode register.
  // The choice uses the binning slot of the next cycle, so the table sums do
  // not wait for the slot compare.
  assign table_open_next = start_next || binning || (saving && !save_end);
  assign table_slot_next = table_slot ^ start_next;

  // Register and decode the bank updates
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        decode_valid[b] <= 1'b0;
        decode_slot[b] <= 1'b0;
        decode_table[b] <= 1'b0;
        decode_sub[b] <= '0;
      end else begin
        decode_valid[b] <= trk_valid[b] && {1'b0, trk_data[12*b + 1 +: 6]} < 7'(M);
        decode_slot[b] <= trk_data[12*b];
        decode_table[b] <= trk_valid[b] && {1'b0, trk_data[12*b + 1 +: 6]} < 7'(M)
                           && table_open_next && trk_data[12*b] == table_slot_next;
        decode_sub[b] <= trk_data[12*b + 10 +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < M; m++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (rst)
          decode_hit[m][b] <= 1'b0;
        else
          decode_hit[m][b] <= trk_valid[b] && trk_data[12*b + 1 +: 6] == 6'(m);
      end
    end
  end

  // Decode each table entry's own update fields.
  // Every entry gets its own copy of the fields, already gated by the open
  // table and the entry's copied flag of the next cycle, so the table sums
  // start at flops rather than at registers that fan out to every entry.
  always_ff @(posedge clk) begin
    for (int m = 0; m < M; m++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic entry_hit;

        entry_hit = trk_valid[b] && trk_data[12*b + 1 +: 6] == 6'(m)
                    && table_open_next && trk_data[12*b] == table_slot_next && !copied_next[m];
        if (rst) begin
          table_up[m][b] <= 1'b0;
          table_down[m][b] <= 1'b0;
          table_add[m][b] <= 1'b0;
          table_sub[m][2*b +: 2] <= 2'd0;
        end else begin
          table_up[m][b] <= entry_hit && trk_data[12*b + 7 +: 2] == 2'b01;
          table_down[m][b] <= entry_hit && trk_data[12*b + 7 +: 2] == 2'b11;
          table_add[m][b] <= entry_hit && trk_data[12*b + 9];
          table_sub[m][2*b +: 2] <= entry_hit ? trk_data[12*b + 10 +: 2] : 2'd0;
        end
      end
    end
  end

  // Route each bank to the table or to its slot's accumulators
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      table_bank[b] = decode_table[b];
      for (int s = 0; s < 2; s++)
        update_sub[16*s + 2*b +: 2] = (decode_valid[b] && decode_slot[b] == 1'(s)) ? decode_sub[b] : 2'd0;
    end
    for (int m = 0; m < M; m++) begin
      update_hit[BANKS*m +: BANKS] = decode_hit[m];
      for (int s = 0; s < 2; s++)
        update_open[M*s + m] = state[s] == RENDERING || (state[s] == SAVING && copied[m]);
    end
  end

  // Sum each entry's updates
  always_comb begin
    table_error = '0;
    for (int m = 0; m < M; m++) begin
      logic [3:0]  up;
      logic [3:0]  down;
      logic [3:0]  add;
      logic [4:0]  sub;
      logic [13:0] available;
      up = '0;
      down = '0;
      add = '0;
      sub = '0;
      for (int b = 0; b < BANKS; b++) begin
        up = up + 4'(table_up[m][b]);
        down = down + 4'(table_down[m][b]);
        add = add + 4'(table_add[m][b]);
        sub = sub + 5'(table_sub[m][2*b +: 2]);
      end

      live_next[m] = live[m] + 13'(up) - 13'(down);

      // Clamp the pending count at zero and flag the banks that took it below
      available = {1'b0, pending[m]} + 14'(add);
      if (available < 14'(sub)) begin
        pending_next[m] = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (table_sub[m][2*b +: 2] != 2'd0)
            table_error[b] = 1'b1;
        end
      end else if (available - 14'(sub) > 14'h1fff) begin
        pending_next[m] = 13'h1fff;
      end else begin
        pending_next[m] = 13'(available - 14'(sub));
      end
    end
  end

  // Update the table, clearing each entry as it is saved
  always_ff @(posedge clk) begin
    for (int m = 0; m < M; m++) begin
      if (rst || (saving && save_index == 6'(m))) begin
        live[m] <= '0;
        pending[m] <= '0;
        mark[0][m] <= 1'b0;
        mark[1][m] <= 1'b0;
      end else begin
        live[m] <= live_next[m];
        pending[m] <= pending_next[m];
        // Scene fully binned marks every macrotile of its engine
        if (binning && bin_op_valid && (bin_op_scene || bin_op_macrotile == 6'(m)))
          mark[bin_op_engine][m] <= 1'b1;
      end
    end
  end

  // Select one entry for the save or the register read
  assign read_index = saving ? save_index : mt_index;

  // Index a word array so that the read is a balanced multiplexer
  always_comb begin
    for (int m = 0; m < 64; m++) begin
      table_word[m] = '0;
      if (m < M)
        table_word[m] = {dispatched[table_slot][m], mark[1][m], mark[0][m], pending[m], live[m]};
    end
  end

  assign read_entry = table_word[read_index];

  always_ff @(posedge clk) begin
    if (rst)
      mt_data <= '0;
    else
      mt_data <= read_entry;
  end

  // Write each saved word from the read register one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      save_write <= 1'b0;
      save_write_slot <= 1'b0;
      save_write_index <= '0;
    end else begin
      save_write <= saving;
      save_write_slot <= table_slot;
      save_write_index <= save_index;
    end
  end

  // Accumulators, macros and their drain
  always_comb begin
    for (int s = 0; s < 2; s++)
      drain_enable[s] = state[s] == RENDERING;
  end

  pmm_tracker_merge #(.MACROTILES(M)) merge (
    .clk           (clk),
    .rst           (rst),
    .update_hit    (update_hit),
    .update_sub    (update_sub),
    .update_open   (update_open),
    .save_valid    (save_write),
    .save_slot     (save_write_slot),
    .save_index    (save_write_index),
    .save_word     ({mt_data[28], mt_data[27] & mt_data[26], mt_data[25:0]}),
    .drain_enable  (drain_enable),
    .busy          (drain_busy),
    .cleared       (cleared),
    .error_pending (error_pending),
    .error_take    (error_take)
  );

  // Send a drain error on a bank that subtracts nothing from the table. The
  // choice does not wait for the table sums, which keeps it off their path.
  always_comb begin
    error_bus = table_error;
    error_take = 1'b0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (error_pending && !(table_bank[b] && decode_sub[b] != 2'd0)) begin
        error_bus = table_error | (8'd1 << b);
        error_take = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      err_tiles <= '0;
    else
      err_tiles <= error_bus;
  end

  // Count each slot's macrotiles with pending tiles
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst)
        pending_macrotiles[s] <= '0;
      else if (save_start && table_slot == 1'(s))
        pending_macrotiles[s] <= '0;
      else if (save_write && save_write_slot == 1'(s))
        pending_macrotiles[s] <= pending_macrotiles[s] + 7'(mt_data[25:13] != '0);
      else if (cleared[s])
        pending_macrotiles[s] <= pending_macrotiles[s] - 7'd1;
    end
  end

  // Finish a render once every tile, count and page of the slot is back
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      finished[s] = state[s] == RENDERING
                    && walk_done[s]
                    && !(save_write && save_write_slot == 1'(s))
                    && !(walk_active && walk_slot == 1'(s))
                    && !(job_valid && job_slot == 1'(s))
                    && !(picks_waiting && pick_slot == 1'(s))
                    && !dispatch_busy[s]
                    && pending_macrotiles[s] == '0
                    && free_count[13*s +: 13] == 13'd4096
                    && !bank_busy[s]
                    && !drain_busy[s]
                    && (decode_valid & (s == 1 ? decode_slot : ~decode_slot)) == '0;
    end
  end

  // Start the next table from a local copy of init_done, since the free
  // stack's own register sits far from the table that the start fans out to.
  // The copy lags by a cycle, which no start can meet, because tilers get no
  // link before init_done and the first table stays open until a link arrives.
  always_ff @(posedge clk) begin
    if (rst)
      init_seen <= 1'b0;
    else
      init_seen <= init_done;
  end

  assign start_next = init_seen && !table_open && state[!table_slot] == IDLE;

  // Step the slots through binning, saving and rendering
  always_ff @(posedge clk) begin
    if (rst) begin
      state[0] <= BINNING;
      state[1] <= IDLE;
      table_slot <= 1'b0;
      scene[0] <= '0;
      scene[1] <= '0;
      scene_done <= '0;
      save_index <= '0;
      scene_start <= 1'b0;
    end else begin
      scene_start <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (finished[s])
          state[s] <= IDLE;
      end

      if (binning && bin_op_valid && bin_op_scene)
        scene_done[bin_op_engine] <= 1'b1;

      if (save_start) begin
        state[table_slot] <= SAVING;
        save_index <= '0;
      end

      if (saving)
        save_index <= save_index + 6'd1;

      if (save_end)
        state[table_slot] <= RENDERING;

      if (start_next) begin
        table_slot <= !table_slot;
        state[!table_slot] <= BINNING;
        scene[!table_slot] <= scene[table_slot] + 16'd1;
        scene_done <= '0;
        scene_start <= 1'b1;
      end
    end
  end

  // Rank while the binning slot is at or below the low-water mark
  always_comb begin
    for (int s = 0; s < 2; s++)
      partial_active[s] = (picks_waiting && pick_slot == 1'(s))
                          || partial_busy[s]
                          || (job_valid && job_partial && job_slot == 1'(s));
    for (int m = 0; m < M; m++) begin
      rank_live[13*m +: 13] = live[m];
      eligible[m] = binning && mark[0][m] && mark[1][m] && !dispatched[table_slot][m];
      live_nonzero[m] = live[m] != '0;
    end
  end

  // Register eligibility for the ranking keys
  always_ff @(posedge clk) begin
    if (rst)
      rank_eligible <= '0;
    else
      rank_eligible <= eligible;
  end

  // Note whether any macrotile qualifies, so the network stays gated while none does
  always_ff @(posedge clk) begin
    if (rst)
      qualified <= 1'b0;
    else
      qualified <= |(eligible & live_nonzero);
  end

  assign low = free_count[13*table_slot +: 13] <= low_water;
  assign rank_request = bin_open && low && qualified && !rank_busy && !partial_active[table_slot];

  // Start the network one cycle after the request, from a flop, because its
  // start enables every key register of the first stage
  always_ff @(posedge clk) begin
    if (rst)
      rank_start <= 1'b0;
    else
      rank_start <= rank_request;
  end

  pmm_rank #(.MACROTILES(M)) rank (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (rank_start),
    .live     (rank_live),
    .eligible (rank_eligible),
    .done     (rank_done),
    .count    (rank_count),
    .picks    (rank_picks)
  );

  // Drop a result whose slot has stopped binning
  assign rank_accept = rank_done && rank_count != '0 && binning && table_slot == rank_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_busy <= 1'b0;
      rank_slot <= 1'b0;
    end else if (rank_request) begin
      rank_busy <= 1'b1;
      rank_slot <= table_slot;
    end else if (rank_done) begin
      rank_busy <= 1'b0;
    end
  end

  // Send the partial-render event
  always_ff @(posedge clk) begin
    if (port_rst) begin
      fe_partial_valid <= 1'b0;
      fe_partial_slot <= 1'b0;
      fe_partial_count <= '0;
      fe_partial_macrotiles <= '0;
    end else begin
      fe_partial_valid <= rank_accept;
      fe_partial_slot <= rank_accept & rank_slot;
      fe_partial_count <= rank_accept ? rank_count : 3'd0;
      fe_partial_macrotiles <= rank_accept ? rank_picks : 24'd0;
    end
  end

  // Mark picks dispatched and clear a slot's marks as it starts binning
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < M; m++) begin
        if (rst || (start_next && table_slot != 1'(s)))
          dispatched[s][m] <= 1'b0;
        else if (rank_accept && rank_slot == 1'(s)) begin
          for (int i = 0; i < 4; i++) begin
            if (3'(i) < rank_count && rank_picks[6*i +: 6] == 6'(m))
              dispatched[s][m] <= 1'b1;
          end
        end
      end
    end
  end

  // Walk the oldest rendering slot in macrotile order
  assign picks_waiting = pick_count != '0;
  assign job_free = !job_valid || job_ready;

  always_comb begin
    walk_skip = 1'b0;
    for (int m = 0; m < M; m++) begin
      if (walk_active && walk_index == 6'(m) && dispatched[walk_slot][m])
        walk_skip = 1'b1;
    end
  end

  assign walk_take = walk_active && !walk_skip && job_free && !picks_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_slot <= 1'b0;
      walk_index <= '0;
      walk_done <= '0;
    end else begin
      if (save_start)
        walk_done[table_slot] <= 1'b0;

      if (walk_skip || walk_take) begin
        walk_index <= walk_index + 6'd1;
        if (walk_index == 6'(M - 1)) begin
          walk_active <= 1'b0;
          walk_done[walk_slot] <= 1'b1;
        end
      end else if (!walk_active) begin
        for (int s = 1; s >= 0; s--) begin
          if (state[s] == RENDERING && !walk_done[s]) begin
            walk_active <= 1'b1;
            walk_slot <= 1'(s);
            walk_index <= '0;
          end
        end
      end
    end
  end

  // Load picks and accept new ones
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_count <= '0;
      pick_head <= '0;
      pick_slot <= 1'b0;
      for (int i = 0; i < 4; i++)
        pick[i] <= '0;
    end else if (rank_accept) begin
      pick_count <= rank_count;
      pick_head <= '0;
      pick_slot <= rank_slot;
      for (int i = 0; i < 4; i++)
        pick[i] <= rank_picks[6*i +: 6];
    end else if (picks_waiting && job_free) begin
      pick_head <= pick_head + 2'd1;
      if (3'(pick_head) + 3'd1 == pick_count) begin
        pick_count <= '0;
        pick_head <= '0;
      end
    end
  end

  // Hand macrotiles to the dispatcher, picks first
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      job_macrotile <= '0;
      job_slot <= 1'b0;
      job_partial <= 1'b0;
      job_scene <= '0;
    end else if (job_free) begin
      job_valid <= picks_waiting || walk_take;
      if (picks_waiting) begin
        job_macrotile <= pick[pick_head];
        job_slot <= pick_slot;
        job_partial <= 1'b1;
        job_scene <= scene[pick_slot];
      end else if (walk_take) begin
        job_macrotile <= walk_index;
        job_slot <= walk_slot;
        job_partial <= 1'b0;
        job_scene <= scene[walk_slot];
      end
    end
  end

  // Report state to the register block
  always_comb begin
    status[0] = bin_open;
    status[1] = table_slot;
    status[2] = state[0] == RENDERING;
    status[3] = state[1] == RENDERING;
    status[4] = saving;
    status[5] = rank_busy || partial_active != '0;
    status[21:6] = scene[table_slot];
    status[22] = fe_partial_valid;
  end

endmodule
