// Backing-PMM top-level testbench
`timescale 1ns/1ps

module pmm_tb;

  localparam int PAGES = 8192;
  localparam int SLOT_PAGES = 4096;
  localparam int CORES = 8;
  localparam int FAR = 32'h3fff_ffff;
  localparam int LINK_WAIT_LIMIT = 256;

  // Error counters in register order
  localparam int E_EMPTY = 0;
  localparam int E_FULL = 1;
  localparam int E_UNDERFLOW = 2;
  localparam int E_OVERFLOW = 3;
  localparam int E_SEALED = 4;
  localparam int E_OWNER = 5;
  localparam int E_FORMAT = 6;
  localparam int E_TILES = 7;

  // Slot states
  localparam int IDLE = 0;
  localparam int BINNING = 1;
  localparam int RENDERING = 2;

  // What an engine does with a popped page
  localparam int KEEP = 0;
  localparam int STREAM = 1;
  localparam int FILLER = 2;

  // Pop request modes
  localparam int POP_OFF = 0;
  localparam int POP_ALWAYS = 1;
  localparam int POP_BUDGET = 2;
  localparam int POP_DEMAND = 3;
  localparam int POP_COUNT = 4;

  // Engine commands
  localparam int CMD_LINKS = 1;
  localparam int CMD_MARK = 2;
  localparam int CMD_SCENE = 3;
  localparam int CMD_WORD = 4;

  // Link metadata
  localparam int META_TILE = 32'h100;
  localparam int META_STREAM = 32'h200;
  localparam int META_FILLER = 32'h400;
  localparam int META_FIRST = 32'h800;

  // Register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_LOW_WATER = 12'h008;
  localparam logic [11:0] A_FREE_COUNT = 12'h00C;
  localparam logic [11:0] A_ERRORS_A = 12'h010;
  localparam logic [11:0] A_ERRORS_B = 12'h014;
  localparam logic [11:0] A_EVENTS = 12'h018;
  localparam logic [11:0] A_MACROTILE = 12'h100;

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [1:0] tiler_pop_valid = '0;
  wire [1:0] tiler_pop_ready;
  wire [1:0] tiler_page_valid;
  logic [1:0] tiler_page_ready = '0;
  wire [25:0] tiler_page_id;
  logic [1:0] tiler_link_valid = '0;
  wire [1:0] tiler_link_ready;
  logic [47:0] tiler_link_data = '0;
  logic [7:0] raster_retire_valid = '0;
  wire [7:0] raster_retire_ready;
  logic [255:0] raster_retire_data = '0;
  wire [7:0] raster_dispatch_valid;
  wire [367:0] raster_dispatch_data;
  logic [7:0] raster_dispatch_credit = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire reg_error;
  wire [31:0] reg_rdata;
  wire fe_partial_valid;
  wire fe_partial_slot;
  wire [2:0] fe_partial_count;
  wire [23:0] fe_partial_macrotiles;
  wire fe_overflow_valid;
  wire fe_overflow_slot;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  pmm dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_rst_n),
    .tiler_pop_valid        (tiler_pop_valid),
    .tiler_pop_ready        (tiler_pop_ready),
    .tiler_page_valid       (tiler_page_valid),
    .tiler_page_ready       (tiler_page_ready),
    .tiler_page_id          (tiler_page_id),
    .tiler_link_valid       (tiler_link_valid),
    .tiler_link_ready       (tiler_link_ready),
    .tiler_link_data        (tiler_link_data),
    .raster_retire_valid    (raster_retire_valid),
    .raster_retire_ready    (raster_retire_ready),
    .raster_retire_data     (raster_retire_data),
    .raster_dispatch_valid  (raster_dispatch_valid),
    .raster_dispatch_data   (raster_dispatch_data),
    .raster_dispatch_credit (raster_dispatch_credit),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_error              (reg_error),
    .reg_rdata              (reg_rdata),
    .fe_partial_valid       (fe_partial_valid),
    .fe_partial_slot        (fe_partial_slot),
    .fe_partial_count       (fe_partial_count),
    .fe_partial_macrotiles  (fe_partial_macrotiles),
    .fe_overflow_valid      (fe_overflow_valid),
    .fe_overflow_slot       (fe_overflow_slot),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // Run options and bookkeeping
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.25;
  int failures = 0;
  logic [31:0] rng_state = 32'h2545_f491;
  int now = 0;
  int macrotiles = 64;
  bit finished = 1'b0;

  // Page records and free-list membership
  int rec_count [PAGES];
  int rec_owner [PAGES];
  bit rec_sealed [PAGES];
  bit page_free [PAGES];
  bit page_sure [PAGES];
  int page_engine [PAGES];
  int page_retired_edge [PAGES];
  bit page_first [PAGES];
  int free_total [2];
  int sure_count [2];
  int due_page [$];
  int due_edge [$];

  // Macrotile counts per slot
  int mt_live [2][64];
  int mt_pending [2][64];
  bit mt_mark [2][64][2];
  int mt_mark_edge [2][64];
  bit mt_picked [2][64];
  int part_next [2][512];
  int full_cursor [2][8];
  int slot_tiles [2];
  int partial_tiles_left [2];
  int last_tile_edge [2];

  // Live-page changes of recent edges, since a pick may miss the last 32 cycles of updates
  int live_log_edge [$];
  int live_log_key [$];
  int live_log_value [$];

  // Tile-done retires that meet on one macrotile
  int done_group_edge [2][64];
  int done_group_size [2][64];
  int done_group_errors [2][64];
  int tiles_spread = 0;

  // Tile lists, as the raster cores retire them
  int tile_refs [2][4096][$];
  bit first_done [2][4096][2];

  // Scenes
  int slot_state [2];
  int slot_scene [2];
  int scene_counter = 0;
  int bin_slot = 0;
  bit bin_open = 1'b0;
  bit closed [2];
  int last_op3_edge = 0;
  bit pop_waited_closed [2];
  int pops_across_switch = 0;
  int scene_start_edge = 0;
  int scenes_started = 0;

  // Errors, events and registers
  int err_count [8];
  int partial_events = 0;
  int overflow_events = 0;
  bit overflow_armed = 1'b1;
  int last_empty_edge = 0;
  int empty_wait = 0;
  int low_water = 512;
  int lw_lo = 512;
  int lw_hi = 512;
  int last_low_edge = -100;
  int partial_wait = 0;
  int event_count_log [$];
  logic [23:0] event_picks_log [$];

  // Reset and fill
  bit core_reset = 1'b1;
  int reset_low_edges = 0;
  int release_edge = 0;
  bit filled = 1'b0;
  int fill_edge = 0;
  int resets_seen = 0;

  // Tiling engines
  int pop_mode [2];
  int resp_mode [2];
  int pop_edges [2][$];
  int pop_slots [2][$];
  int pop_ends [2][$];
  bit head_seen [2];
  bit page_hold_valid [2];
  int page_hold_id [2];
  bit pop_acc_now [2];
  int pop_budget_left = 0;
  int pop_quota [2];
  bit page_stall [2];
  int held [2][$];
  logic [63:0] cmd_q [2][$];
  int gen_page [2];
  int gen_links_on_page [2];
  int gen_left [2];
  int gen_pages_taken [2];
  logic [23:0] link_q [2][$];
  int link_meta_q [2][$];
  bit link_cur_valid [2];
  logic [23:0] link_cur_word [2];
  int link_cur_meta [2];
  bit page_ready_random = 1'b0;
  int link_wait [2];
  int longest_link_wait = 0;
  bit pop_latency_check = 1'b1;
  int pops_total = 0;
  int links_total = 0;

  // Pages that reach an engine after its scene-binned word, and its return of them
  int op3_count [2];
  int op3_edge [2];
  int pop_log [2][$];
  int take_log [2][$];
  int carried [2][$];
  int carried_total [2];
  bit carry_back [2];
  int carry_mt [2];
  int carry_first [2];

  // Raster cores
  logic [31:0] ret_q [8][$];
  int ret_meta_q [8][$];
  bit ret_cur_valid [8];
  logic [31:0] ret_cur_word [8];
  int ret_cur_meta [8];
  bit retire_ready_prev [8];
  int rx_buf [8][$];
  int core_state [8];
  int core_timer [8];
  int core_tile_left [8];
  bit core_hold [8];
  int core_delay [8];
  int core_jitter [8];
  int credit_owed [8];
  int credit_spurious [8];
  int credit_model [8];
  int seq_model [8];
  int tiles_received [8];
  int retires_total = 0;

  // Workload bookkeeping
  bit stream_retire_on = 1'b0;
  int stream_delay = 48;
  int stream_pool [$];
  int stream_pool_edge [$];
  int stream_core_next = 0;
  int filler_a [8][$];
  int filler_b [8][$];
  int filler_count = 0;
  bit window_on = 1'b0;
  int win_pops = 0;
  int win_updates = 0;
  int win_cycles = 0;
  int worst_pop_latency = 0;
  bit push_measure = 1'b0;
  int worst_push_latency = 0;
  int push_samples = 0;
  int probe_page = -1;
  int probe_taken_edge = -1;

  // Register host
  bit host_abort = 1'b0;
  int host_ack_limit = 20;
  bit ack_prev = 1'b0;
  bit req_prev = 1'b0;
  int cfg_low_edges = 0;

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Give cfg_clk a phase that never meets a clk edge
  initial begin : configuration_clock
    #3.37;
    forever begin
      #5.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL [%0t ns, edge %0d, %s] %s", $realtime, now, test_name, message);
  endfunction

  function automatic void phase(string message);
    $display("[tb] %0t ns: phase %s", $realtime, message);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("[tb] longest link wait %0d edges", longest_link_wait);
    if (failures == 0) begin
      $display("[tb] %s finished at %0t ns after %0d edges", test_name, $realtime, now);
      $display("BENCH PASS");
    end else begin
      $display("[tb] %s: %0d failed checks", test_name, failures);
      $display("BENCH FAIL %0d failed checks", failures);
    end
    $finish;
  endtask

  // Draw from a xorshift generator seeded from +seed
  function automatic int unsigned draw();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int below(int n);
    if (n <= 1)
      return 0;
    return int'(draw() % n);
  endfunction

  function automatic int saturate(int value);
    return value > 255 ? 255 : value;
  endfunction

  function automatic int count_bits(int value);
    return (value & 1) + ((value >> 1) & 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Word builders

  function automatic logic [23:0] link_word(int op, int page, int mt, int first, int increment);
    logic [23:0] w;
    w[1:0] = op[1:0];
    w[14:2] = page[12:0];
    w[20:15] = mt[5:0];
    w[21] = first[0];
    w[23:22] = increment[1:0];
    return w;
  endfunction

  function automatic logic [31:0] retire_word(int page, int release_count, int done, int mt, int reserved);
    logic [31:0] w;
    w[12:0] = page[12:0];
    w[21:13] = release_count[8:0];
    w[23:22] = done[1:0];
    w[29:24] = mt[5:0];
    w[31:30] = reserved[1:0];
    return w;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model

  function automatic void clear_slot(int s);
    for (int m = 0; m < 64; m++) begin
      mt_live[s][m] = 0;
      mt_pending[s][m] = 0;
      mt_mark[s][m][0] = 1'b0;
      mt_mark[s][m][1] = 1'b0;
      mt_mark_edge[s][m] = 0;
      mt_picked[s][m] = 1'b0;
      done_group_edge[s][m] = -1000;
      done_group_size[s][m] = 0;
      done_group_errors[s][m] = 0;
    end
    for (int i = live_log_key.size() - 1; i >= 0; i--) begin
      if (live_log_key[i] / 64 == s) begin
        live_log_edge.delete(i);
        live_log_key.delete(i);
        live_log_value.delete(i);
      end
    end
    for (int i = 0; i < 512; i++)
      part_next[s][i] = i % 8;
    for (int c = 0; c < CORES; c++)
      full_cursor[s][c] = c;
    for (int i = 0; i < 4096; i++) begin
      tile_refs[s][i].delete();
      first_done[s][i][0] = 1'b0;
      first_done[s][i][1] = 1'b0;
    end
    slot_tiles[s] = 0;
    partial_tiles_left[s] = 0;
    last_tile_edge[s] = 0;
  endfunction

  function automatic void clear_agents();
    for (int e = 0; e < 2; e++) begin
      pop_edges[e].delete();
      pop_slots[e].delete();
      pop_ends[e].delete();
      pop_quota[e] = 0;
      page_stall[e] = 1'b0;
      op3_count[e] = 0;
      op3_edge[e] = -1;
      pop_log[e].delete();
      take_log[e].delete();
      carried[e].delete();
      carried_total[e] = 0;
      carry_back[e] = 1'b1;
      carry_mt[e] = 0;
      carry_first[e] = 0;
      head_seen[e] = 1'b0;
      page_hold_valid[e] = 1'b0;
      pop_acc_now[e] = 1'b0;
      held[e].delete();
      cmd_q[e].delete();
      gen_page[e] = -1;
      gen_links_on_page[e] = 0;
      gen_left[e] = -1;
      gen_pages_taken[e] = 0;
      link_q[e].delete();
      link_meta_q[e].delete();
      link_cur_valid[e] = 1'b0;
      link_cur_word[e] = '0;
      link_cur_meta[e] = 0;
      pop_mode[e] = POP_OFF;
      resp_mode[e] = KEEP;
      pop_waited_closed[e] = 1'b0;
      link_wait[e] = 0;
    end
    pop_budget_left = 0;
    for (int c = 0; c < CORES; c++) begin
      ret_q[c].delete();
      ret_meta_q[c].delete();
      ret_cur_valid[c] = 1'b0;
      ret_cur_word[c] = '0;
      ret_cur_meta[c] = 0;
      retire_ready_prev[c] = 1'b0;
      rx_buf[c].delete();
      core_state[c] = 0;
      core_timer[c] = 0;
      core_tile_left[c] = 0;
      credit_owed[c] = 0;
      credit_spurious[c] = 0;
      credit_model[c] = 4;
      seq_model[c] = 0;
      filler_a[c].delete();
      filler_b[c].delete();
      tiles_received[c] = 0;
    end
    stream_retire_on = 1'b0;
    stream_pool.delete();
    stream_pool_edge.delete();
    filler_count = 0;
    probe_page = -1;
  endfunction

  function automatic void reset_model();
    for (int p = 0; p < PAGES; p++) begin
      rec_count[p] = 0;
      rec_owner[p] = 0;
      rec_sealed[p] = 1'b0;
      page_free[p] = 1'b1;
      page_sure[p] = 1'b0;
      page_engine[p] = 0;
      page_retired_edge[p] = -1;
      page_first[p] = 1'b0;
    end
    free_total[0] = SLOT_PAGES;
    free_total[1] = SLOT_PAGES;
    sure_count[0] = 0;
    sure_count[1] = 0;
    due_page.delete();
    due_edge.delete();
    clear_slot(0);
    clear_slot(1);
    slot_state[0] = BINNING;
    slot_state[1] = IDLE;
    slot_scene[0] = 0;
    slot_scene[1] = 0;
    scene_counter = 0;
    bin_slot = 0;
    bin_open = 1'b0;
    closed[0] = 1'b0;
    closed[1] = 1'b0;
    for (int i = 0; i < 8; i++)
      err_count[i] = 0;
    tiles_spread = 0;
    partial_events = 0;
    overflow_events = 0;
    overflow_armed = 1'b1;
    empty_wait = 0;
    partial_wait = 0;
    low_water = 512;
    lw_lo = 512;
    lw_hi = 512;
    last_low_edge = -100;
    event_count_log.delete();
    event_picks_log.delete();
    filled = 1'b0;
    scenes_started = 0;
    clear_agents();
  endfunction

  function automatic void count_error(int kind);
    err_count[kind]++;
  endfunction

  // Return a page to its slot's free list; due is the edge by which it is in the list
  function automatic void free_page(int page, int due);
    int s = page >> 12;
    bit duplicate = page_free[page];
    rec_count[page] = 0;
    rec_owner[page] = 0;
    rec_sealed[page] = 1'b0;
    if (duplicate) begin
      if (free_total[s] >= SLOT_PAGES)
        count_error(E_FULL);
      else
        fail($sformatf("stimulus frees page 0x%03x twice while its list is not full", page));
      return;
    end
    page_free[page] = 1'b1;
    page_sure[page] = 1'b0;
    free_total[s]++;
    if (due < FAR) begin
      due_page.push_back(page);
      due_edge.push_back(due);
    end
  endfunction

  function automatic bit owned(int page);
    return rec_count[page] > 0 || rec_sealed[page];
  endfunction

  function automatic void change_live(int s, int mt, int delta);
    live_log_edge.push_back(now);
    live_log_key.push_back(s * 64 + mt);
    live_log_value.push_back(mt_live[s][mt]);
    mt_live[s][mt] += delta;
  endfunction

  // Drop live-page changes that the block must have seen
  function automatic void prune_live_log();
    while (live_log_edge.size() > 0 && now - live_log_edge[0] > 40) begin
      void'(live_log_edge.pop_front());
      void'(live_log_key.pop_front());
      void'(live_log_value.pop_front());
    end
  endfunction

  // Lowest and highest live-page count over the updates of the last 32 cycles
  function automatic int live_low(int s, int mt);
    int value = mt_live[s][mt];
    for (int i = 0; i < live_log_key.size(); i++)
      if (live_log_key[i] == s * 64 + mt && now - live_log_edge[i] <= 32 && live_log_value[i] < value)
        value = live_log_value[i];
    return value;
  endfunction

  function automatic int live_high(int s, int mt);
    int value = mt_live[s][mt];
    for (int i = 0; i < live_log_key.size(); i++)
      if (live_log_key[i] == s * 64 + mt && now - live_log_edge[i] <= 32 && live_log_value[i] > value)
        value = live_log_value[i];
    return value;
  endfunction

  // Drop a page from the engine's list of pages taken after its scene-binned word
  function automatic bit take_carried(int engine, int page);
    foreach (carried[engine][i]) begin
      if (carried[engine][i] == page) begin
        carried[engine].delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void apply_link(int engine, logic [23:0] w, int meta);
    int op = int'(w[1:0]);
    int page = int'(w[14:2]);
    int mt = int'(w[20:15]);
    int first = int'(w[21]);
    int increment = int'(w[23:22]);
    bit was_owned;
    bit returned;
    if (op >= 2)
      return;
    returned = op == 1 && increment == 0 && mt < macrotiles && take_carried(engine, page);
    was_owned = owned(page);
    if ((!returned && (page >> 12) != bin_slot) || mt >= macrotiles) begin
      count_error(E_OWNER);
      return;
    end
    if (rec_sealed[page]) begin
      count_error(E_SEALED);
      return;
    end
    if (was_owned && rec_owner[page] != mt) begin
      count_error(E_OWNER);
      return;
    end
    if (rec_count[page] + increment > 511) begin
      count_error(E_OVERFLOW);
      return;
    end
    rec_count[page] += increment;
    rec_owner[page] = mt;
    if (op == 1)
      rec_sealed[page] = 1'b1;
    if (first != 0 && !returned)
      mt_pending[bin_slot][mt]++;
    page_engine[page] = engine;
    if ((meta & META_TILE) != 0 && increment > 0)
      tile_refs[bin_slot][mt * 64 + (meta & 63)].push_back(page | (increment << 13) | (engine << 22));
    if (rec_sealed[page] && rec_count[page] == 0)
      free_page(page, FAR);
    else if (!was_owned && owned(page))
      change_live(bin_slot, mt, 1);
  endfunction

  // Tile-done retires of one macrotile less than 32 cycles apart form a group. A group that
  // takes the pending count below zero counts between one and its size of tiles errors.
  function automatic void apply_done(int s, int mt, int bits);
    int low_before;
    int high_before;
    int low_after;
    int high_after;
    if (now - done_group_edge[s][mt] > 32) begin
      done_group_size[s][mt] = 0;
      done_group_errors[s][mt] = 0;
    end
    low_before = done_group_errors[s][mt] > 0 ? 1 : 0;
    high_before = done_group_errors[s][mt] > 0 ? done_group_size[s][mt] : 0;
    done_group_size[s][mt]++;
    done_group_edge[s][mt] = now;
    if (mt_pending[s][mt] < bits) begin
      mt_pending[s][mt] = 0;
      done_group_errors[s][mt]++;
    end else begin
      mt_pending[s][mt] -= bits;
    end
    low_after = done_group_errors[s][mt] > 0 ? 1 : 0;
    high_after = done_group_errors[s][mt] > 0 ? done_group_size[s][mt] : 0;
    err_count[E_TILES] += low_after - low_before;
    tiles_spread += (high_after - low_after) - (high_before - low_before);
  endfunction

  function automatic void apply_retire(logic [31:0] w);
    int page = int'(w[12:0]);
    int release_count = int'(w[21:13]);
    int done = int'(w[23:22]);
    int mt = int'(w[29:24]);
    int s = page >> 12;
    int bits;
    if (w[31:30] != 2'b00) begin
      count_error(E_FORMAT);
      return;
    end
    if (!owned(page)) begin
      count_error(E_UNDERFLOW);
      return;
    end
    if (rec_owner[page] != mt) begin
      count_error(E_OWNER);
      return;
    end
    if (release_count > rec_count[page]) begin
      count_error(E_UNDERFLOW);
      return;
    end
    rec_count[page] -= release_count;
    bits = count_bits(done);
    if (bits > 0)
      apply_done(s, mt, bits);
    if (release_count > 0 && rec_count[page] == 0) begin
      change_live(s, mt, -1);
      if (rec_sealed[page]) begin
        page_retired_edge[page] = now;
        free_page(page, now + 7);
      end
    end
  endfunction

  // Pages freed by a retire are surely in the list from their due edge
  function automatic void advance_dues();
    while (due_edge.size() > 0 && due_edge[0] <= now - 2) begin
      int p = due_page.pop_front();
      void'(due_edge.pop_front());
      if (page_free[p] && !page_sure[p]) begin
        page_sure[p] = 1'b1;
        sure_count[p >> 12]++;
      end
    end
  endfunction

  function automatic int pops_in_flight();
    return pop_edges[0].size() + pop_edges[1].size();
  endfunction

  function automatic void take_page(int engine, int page, int accept_edge, int accept_slot);
    if ((page >> 12) != accept_slot)
      fail($sformatf("engine %0d got page 0x%04x from slot %0d while slot %0d was binning", engine, page, page >> 12, accept_slot));
    if (!page_free[page]) begin
      fail($sformatf("engine %0d got page 0x%04x, which is not in the free list (handed out twice or owned)", engine, page));
    end else begin
      page_free[page] = 1'b0;
      free_total[page >> 12]--;
      if (page_sure[page]) begin
        page_sure[page] = 1'b0;
        sure_count[page >> 12]--;
      end
    end
    if (push_measure && page_retired_edge[page] >= 0) begin
      int latency = accept_edge - page_retired_edge[page] - 2;
      push_samples++;
      if (latency > worst_push_latency)
        worst_push_latency = latency;
    end
    page_retired_edge[page] = -1;
    if (page == probe_page)
      probe_taken_edge = now;
  endfunction

  function automatic bit slot_render_done(int s);
    if (slot_state[s] == IDLE)
      return 1'b1;
    if (slot_state[s] != RENDERING)
      return 1'b0;
    if (slot_tiles[s] != macrotiles * 64)
      return 1'b0;
    for (int m = 0; m < 64; m++)
      if (mt_pending[s][m] != 0)
        return 1'b0;
    return free_total[s] == SLOT_PAGES;
  endfunction

  function automatic void start_scene(int s);
    clear_slot(s);
    slot_state[s] = BINNING;
    bin_slot = s;
    bin_open = 1'b1;
    closed[0] = 1'b0;
    closed[1] = 1'b0;
    scene_counter = (scene_counter + 1) % 65536;
    slot_scene[s] = scene_counter;
    scene_start_edge = now;
    scenes_started++;
    $display("[tb] %0t ns: scene %0d starts binning in slot %0d", $realtime, scene_counter, s);
  endfunction

  function automatic void end_binning();
    bin_open = 1'b0;
    last_op3_edge = now;
    slot_state[bin_slot] = RENDERING;
  endfunction

  // Rank order under the counts that the block may have used
  function automatic bit may_rank_above(int s, int a, int b);
    int high_a = live_high(s, a);
    int low_b = live_low(s, b);
    return high_a > low_b || (high_a == low_b && a < b);
  endfunction

  function automatic bit must_rank_above(int s, int a, int b);
    int low_a = live_low(s, a);
    int high_b = live_high(s, b);
    return low_a > high_b || (low_a == high_b && a < b);
  endfunction

  function automatic bit eligible(int s, int m);
    return mt_mark[s][m][0] && mt_mark[s][m][1] && !mt_picked[s][m] && mt_live[s][m] > 0;
  endfunction

  // A candidate whose marks are old enough that the block must have seen them
  function automatic bit settled(int s, int m);
    return eligible(s, m) && now - mt_mark_edge[s][m] >= 64;
  endfunction

  // ---------------------------------------------------------------------------
  // Port monitors

  function automatic void check_quiet_outputs(string when);
    if (tiler_pop_ready != 0 || tiler_page_valid != 0 || tiler_link_ready != 0)
      fail($sformatf("%s: tiler ready or valid high (pop_ready %b page_valid %b link_ready %b)", when,
                     tiler_pop_ready, tiler_page_valid, tiler_link_ready));
    if (raster_retire_ready != 0 || raster_dispatch_valid != 0)
      fail($sformatf("%s: raster ready or valid high (retire_ready %b dispatch_valid %b)", when,
                     raster_retire_ready, raster_dispatch_valid));
    if (fe_partial_valid || fe_overflow_valid)
      fail($sformatf("%s: front-end event high", when));
  endfunction

  function automatic void after_fill();
    filled = 1'b1;
    fill_edge = now;
    bin_open = 1'b1;
    scene_start_edge = now;
    for (int p = 0; p < PAGES; p++)
      page_sure[p] = 1'b1;
    sure_count[0] = SLOT_PAGES;
    sure_count[1] = SLOT_PAGES;
    $display("[tb] %0t ns: initial fill ended %0d edges after reset release", $realtime, now - release_edge);
  endfunction

  function automatic void detect_scene_start();
    if (bin_open || !closed[0] || !closed[1])
      return;
    if (tiler_pop_ready == 0 && tiler_link_ready == 0)
      return;
    if (now - last_op3_edge < 64)
      fail($sformatf("next scene opened %0d edges after the last scene-binned op, before the 64-cycle save", now - last_op3_edge));
    if (!slot_render_done(1 - bin_slot))
      fail($sformatf("slot %0d reused before its render finished (tiles %0d of %0d, free %0d)", 1 - bin_slot,
                     slot_tiles[1 - bin_slot], macrotiles * 64, free_total[1 - bin_slot]));
    if (slot_state[1 - bin_slot] == RENDERING && now <= last_tile_edge[1 - bin_slot])
      fail("slot reused in the cycle of its last tile");
    start_scene(1 - bin_slot);
  endfunction

  // At least one engine that already waited at the last edge, with room, must be ready while pages are surely free
  bit pop_waited [2];

  function automatic void check_pop_liveness();
    int in_flight = pops_in_flight();
    bit want = 1'b0;
    bit got = 1'b0;
    int surely = sure_count[bin_slot] - in_flight;
    int upper = free_total[bin_slot] - in_flight;
    if (!bin_open) begin
      empty_wait = 0;
      return;
    end
    if (surely <= 0)
      last_empty_edge = now;
    if (surely <= lw_hi)
      last_low_edge = now;
    for (int e = 0; e < 2; e++) begin
      if (!closed[e] && tiler_pop_valid[e] && pop_waited[e] && pop_edges[e].size() < 4) begin
        want = 1'b1;
        if (tiler_pop_ready[e])
          got = 1'b1;
      end
    end
    for (int e = 0; e < 2; e++)
      pop_waited[e] = tiler_pop_valid[e] && !tiler_pop_ready[e];
    if (surely > 0 && want && !got && now - scene_start_edge > 2)
      fail($sformatf("no pop ready while %0d pages are surely in the free list of slot %0d", surely, bin_slot));
    if (upper <= 0 && want && overflow_armed)
      empty_wait++;
    else
      empty_wait = 0;
    if (empty_wait == 16)
      fail("a pop request waits on an empty slot and no overflow event was sent");
  endfunction

  function automatic void accept_link(int e, logic [23:0] w, int meta);
    int op = int'(w[1:0]);
    links_total++;
    if (op <= 1) begin
      if (window_on)
        win_updates++;
      apply_link(e, w, meta);
      if ((meta & META_STREAM) != 0 && owned(int'(w[14:2]))) begin
        page_first[int'(w[14:2])] = (meta & META_FIRST) != 0;
        stream_pool.push_back(int'(w[14:2]));
        stream_pool_edge.push_back(now);
      end
      if ((meta & META_FILLER) != 0 && owned(int'(w[14:2]))) begin
        int p = int'(w[14:2]);
        if (filler_count % 2 == 0)
          filler_a[p % 8].push_back(p);
        else
          filler_b[p % 8].push_back(p);
        filler_count++;
      end
    end else if (op == 2) begin
      int mt = int'(w[20:15]);
      if (mt >= macrotiles) begin
        count_error(E_OWNER);
      end else begin
        mt_mark[bin_slot][mt][e] = 1'b1;
        mt_mark_edge[bin_slot][mt] = now;
      end
    end else begin
      op3_count[e]++;
      op3_edge[e] = now;

      // Scene binned marks every macrotile for this engine
      for (int m = 0; m < macrotiles; m++) begin
        if (!mt_mark[bin_slot][m][e]) begin
          mt_mark[bin_slot][m][e] = 1'b1;
          mt_mark_edge[bin_slot][m] = now;
        end
      end
      closed[e] = 1'b1;
      if (closed[0] && closed[1])
        end_binning();
    end
  endfunction

  // A page popped at or before the engine's op 3 and taken at or after it goes back with a link and seal of increment 0
  function automatic void carry_page(int e, int page);
    carried[e].push_back(page);
    carried_total[e]++;
    $display("[tb] %0t ns: engine %0d takes page 0x%04x of slot %0d after its scene-binned word", $realtime, e, page,
             page >> 12);
    if (carry_back[e]) begin
      link_q[e].push_back(link_word(1, page, carry_mt[e], carry_first[e], 0));
      link_meta_q[e].push_back(0);
    end
  endfunction

  function automatic void monitor_engine(int e);
    int outstanding = pop_edges[e].size();
    bit pop_acc = tiler_pop_valid[e] && tiler_pop_ready[e];
    bit take = tiler_page_valid[e] && tiler_page_ready[e];
    int id = int'(tiler_page_id[13 * e +: 13]);
    bit op3_now = tiler_link_valid[e] && tiler_link_ready[e] && tiler_link_data[24 * e +: 2] == 2'd3;
    pop_acc_now[e] = pop_acc;

    // A link waits only behind its own engine's links, so the other engine never starves it
    if (tiler_link_valid[e] && !tiler_link_ready[e] && bin_open && !closed[e]) begin
      link_wait[e]++;
      if (link_wait[e] > longest_link_wait)
        longest_link_wait = link_wait[e];
      if (link_wait[e] == LINK_WAIT_LIMIT)
        fail($sformatf("engine %0d link not accepted for %0d edges while its scene is binning", e, LINK_WAIT_LIMIT));
    end else begin
      link_wait[e] = 0;
    end

    // Closed engines stay closed
    if (closed[e] && (tiler_pop_ready[e] || tiler_link_ready[e]))
      fail($sformatf("engine %0d sees ready after its scene-binned op (pop %b link %b)", e,
                     tiler_pop_ready[e], tiler_link_ready[e]));

    // Response rules
    if (page_hold_valid[e] && (!tiler_page_valid[e] || id != page_hold_id[e]))
      fail($sformatf("engine %0d page response changed before it was taken", e));
    page_hold_valid[e] = tiler_page_valid[e] && !tiler_page_ready[e];
    page_hold_id[e] = id;
    if (tiler_page_valid[e] && outstanding == 0)
      fail($sformatf("engine %0d page response 0x%04x without a pop", e, id));
    if (outstanding > 0 && !head_seen[e]) begin
      int latency = now - pop_edges[e][0];
      if (tiler_page_valid[e]) begin
        head_seen[e] = 1'b1;
        if (latency > worst_pop_latency)
          worst_pop_latency = latency;
        if (pop_latency_check && latency < 2)
          fail($sformatf("engine %0d page response %0d edges after its pop", e, latency));
      end else if (pop_latency_check && latency >= 3) begin
        head_seen[e] = 1'b1;
        if (latency + 1 > worst_pop_latency)
          worst_pop_latency = latency + 1;
        fail($sformatf("engine %0d: no page response 3 edges after its pop", e));
      end
    end
    if (take && outstanding > 0) begin
      int ends_before = pop_ends[e].pop_front();
      take_page(e, id, pop_edges[e].pop_front(), pop_slots[e].pop_front());
      take_log[e].push_back(now);
      head_seen[e] = 1'b0;
      // An op 3 accepted at this edge is applied below, after the take
      if (ends_before < op3_count[e] + (op3_now ? 1 : 0))
        carry_page(e, id);
      else case (resp_mode[e])
        STREAM: begin
          int mt = below(macrotiles);
          int index = mt * 64 + below(64);
          bit first = !first_done[id >> 12][index][e];
          first_done[id >> 12][index][e] = 1'b1;
          link_q[e].push_back(link_word(1, id, mt, first, 1 + below(3)));
          link_meta_q[e].push_back(first ? (META_STREAM | META_FIRST) : META_STREAM);
        end
        FILLER: begin
          link_q[e].push_back(link_word(0, id, 0, 0, 3));
          link_meta_q[e].push_back(META_FILLER);
        end
        default: held[e].push_back(id);
      endcase
    end

    // Pops
    if (closed[e] && tiler_pop_valid[e])
      pop_waited_closed[e] = 1'b1;
    if (pop_acc) begin
      if (!bin_open || closed[e])
        fail($sformatf("engine %0d pop accepted while no slot is binning for it", e));
      if (pop_waited_closed[e]) begin
        pops_across_switch++;
        pop_waited_closed[e] = 1'b0;
        $display("[tb] %0t ns: engine %0d pop requested before scene %0d opened, accepted in slot %0d", $realtime, e,
                 slot_scene[bin_slot], bin_slot);
      end
      if (outstanding >= 4)
        fail($sformatf("engine %0d pop accepted with four responses untaken", e));
      pop_edges[e].push_back(now);
      pop_slots[e].push_back(bin_slot);
      pop_ends[e].push_back(op3_count[e]);
      pop_log[e].push_back(now);
      if (pop_mode[e] == POP_COUNT)
        pop_quota[e]--;
      overflow_armed = 1'b1;
      pops_total++;
      if (window_on)
        win_pops++;
      if (pop_mode[e] == POP_BUDGET)
        pop_budget_left--;
    end

    // Links
    if (tiler_link_valid[e] && tiler_link_ready[e]) begin
      if (!bin_open || closed[e])
        fail($sformatf("engine %0d link accepted while no slot is binning for it", e));
      accept_link(e, tiler_link_data[24 * e +: 24], link_cur_meta[e]);
      link_cur_valid[e] = 1'b0;
    end
  endfunction

  function automatic void receive_tile(int c, logic [45:0] w);
    int tile = int'(w[5:0]);
    int mt = int'(w[11:6]);
    int s = int'(w[12]);
    bit partial = w[13];
    int scene = int'(w[31:16]);
    int sequence_number = int'(w[45:32]);
    string where = $sformatf("core %0d tile %0d of macrotile %0d slot %0d%s", c, tile, mt, s, partial ? " (partial)" : "");
    tiles_received[c]++;
    if (tile % 8 != c)
      fail($sformatf("%s: tile sent to the wrong core", where));
    if (mt >= macrotiles)
      fail($sformatf("%s: macrotile out of range", where));
    if (w[14] != (tile == 0) || w[15] != (tile == 63))
      fail($sformatf("%s: first %b last %b", where, w[14], w[15]));
    if (sequence_number != seq_model[c])
      fail($sformatf("%s: sequence %0d, expected %0d", where, sequence_number, seq_model[c]));
    seq_model[c] = (seq_model[c] + 1) % 16384;
    if (scene != slot_scene[s])
      fail($sformatf("%s: scene %0d, expected %0d", where, scene, slot_scene[s]));
    if (credit_model[c] <= 0)
      fail($sformatf("%s: sent without a credit", where));
    else
      credit_model[c]--;
    if (partial) begin
      if (!mt_picked[s][mt % 64])
        fail($sformatf("%s: macrotile was not picked by a partial render", where));
      else if (part_next[s][(mt % 64) * 8 + c] != tile)
        fail($sformatf("%s: expected tile %0d", where, part_next[s][(mt % 64) * 8 + c]));
      part_next[s][(mt % 64) * 8 + c] = tile + 8;
      partial_tiles_left[s]--;
    end else if (slot_state[s] != RENDERING) begin
      fail($sformatf("%s: full-render tile while the slot is not rendering", where));
    end else begin
      while (full_cursor[s][c] < macrotiles * 64 && mt_picked[s][full_cursor[s][c] / 64])
        full_cursor[s][c] += 64;
      if (mt * 64 + tile != full_cursor[s][c])
        fail($sformatf("%s: expected macrotile %0d tile %0d", where, full_cursor[s][c] / 64, full_cursor[s][c] % 64));
      full_cursor[s][c] = mt * 64 + tile + 8;
    end
    slot_tiles[s]++;
    if (slot_tiles[s] > macrotiles * 64)
      fail($sformatf("%s: more tiles than the slot holds", where));
    last_tile_edge[s] = now;
    rx_buf[c].push_back((s << 12) | ((mt % 64) << 6) | tile);
  endfunction

  function automatic void monitor_core(int c);
    if (raster_retire_ready[c] && retire_ready_prev[c])
      fail($sformatf("core %0d retire ready high in two consecutive cycles", c));
    retire_ready_prev[c] = raster_retire_ready[c];
    if (raster_retire_valid[c] && raster_retire_ready[c]) begin
      apply_retire(raster_retire_data[32 * c +: 32]);
      retires_total++;
      if (window_on)
        win_updates++;
      if ((ret_cur_meta[c] & 1) != 0)
        core_tile_left[c]--;
      ret_cur_valid[c] = 1'b0;
    end
    if (raster_dispatch_valid[c])
      receive_tile(c, raster_dispatch_data[46 * c +: 46]);
    if (raster_dispatch_credit[c] && credit_model[c] < 4)
      credit_model[c]++;
  endfunction

  function automatic void check_partial_event();
    int s = int'(fe_partial_slot);
    int count = int'(fe_partial_count);
    int picks [4];
    bit listed;
    partial_events++;
    for (int i = 0; i < 4; i++)
      picks[i] = int'(fe_partial_macrotiles[6 * i +: 6]);
    $display("[tb] %0t ns: partial render slot %0d count %0d picks %0d %0d %0d %0d", $realtime, s, count,
             picks[0], picks[1], picks[2], picks[3]);
    event_count_log.push_back(count);
    event_picks_log.push_back(fe_partial_macrotiles);
    if (s != bin_slot || !(bin_open || now - last_op3_edge < 64))
      fail($sformatf("partial render of slot %0d while slot %0d is binning", s, bin_slot));
    if (count < 1 || count > 4) begin
      fail($sformatf("partial render count %0d", count));
      return;
    end
    if (now - last_low_edge > 16)
      fail("partial render while the free count is above the low-water mark");
    if (partial_tiles_left[s] != 0)
      fail($sformatf("partial render while %0d tiles of the last one in slot %0d are still to be dispatched", partial_tiles_left[s], s));
    for (int i = 0; i < count; i++) begin
      int m = picks[i];
      if (m >= macrotiles) begin
        fail($sformatf("partial pick %0d out of range", m));
        continue;
      end
      if (!(mt_mark[s][m][0] && mt_mark[s][m][1]))
        fail($sformatf("partial pick %0d is not fully binned (marks %b%b)", m, mt_mark[s][m][1], mt_mark[s][m][0]));
      if (mt_picked[s][m])
        fail($sformatf("partial pick %0d was already dispatched", m));
      if (live_high(s, m) == 0)
        fail($sformatf("partial pick %0d holds no live page", m));
      for (int j = 0; j < i; j++)
        if (picks[j] == m)
          fail($sformatf("partial pick %0d listed twice", m));
      if (i > 0 && !may_rank_above(s, picks[i - 1], m))
        fail($sformatf("partial picks %0d (%0d to %0d pages) and %0d (%0d to %0d pages) out of rank order", picks[i - 1],
                       live_low(s, picks[i - 1]), live_high(s, picks[i - 1]), m, live_low(s, m), live_high(s, m)));
    end
    for (int m = 0; m < macrotiles; m++) begin
      if (!settled(s, m) || live_low(s, m) == 0)
        continue;
      listed = 1'b0;
      for (int i = 0; i < count; i++)
        if (picks[i] == m)
          listed = 1'b1;
      if (listed)
        continue;
      if (count < 4)
        fail($sformatf("partial render left out macrotile %0d (%0d pages)", m, mt_live[s][m]));
      else if (must_rank_above(s, m, picks[count - 1]))
        fail($sformatf("partial render left out macrotile %0d (%0d to %0d pages), which outranks pick %0d", m,
                       live_low(s, m), live_high(s, m), picks[count - 1]));
    end
    for (int i = 0; i < count; i++) begin
      if (picks[i] < 64 && !mt_picked[s][picks[i]]) begin
        mt_picked[s][picks[i]] = 1'b1;
        partial_tiles_left[s] += 64;
      end
    end
  endfunction

  function automatic void watch_partial();
    bit candidate = 1'b0;
    if (!bin_open || free_total[bin_slot] - pops_in_flight() > lw_lo || partial_tiles_left[bin_slot] != 0) begin
      partial_wait = 0;
      return;
    end
    for (int m = 0; m < macrotiles; m++)
      if (settled(bin_slot, m))
        candidate = 1'b1;
    if (!candidate) begin
      partial_wait = 0;
      return;
    end
    partial_wait++;
    if (partial_wait == 200)
      fail("free count at or below the low-water mark with fully binned candidates, and no partial render");
  endfunction

  function automatic void monitor_events();
    if (fe_overflow_valid) begin
      overflow_events++;
      count_error(E_EMPTY);
      if (fe_overflow_slot != bin_slot[0])
        fail($sformatf("overflow event for slot %0d while slot %0d is binning", fe_overflow_slot, bin_slot));
      if (!overflow_armed)
        fail("second overflow event without a page handed out in between");
      if (now - last_empty_edge > 8)
        fail("overflow event while pages were surely in the free list");
      overflow_armed = 1'b0;
      empty_wait = 0;
    end
    if (fe_partial_valid)
      check_partial_event();
  endfunction

  bit trace = 1'b0;
  int trace_from = FAR;

  function automatic void monitor_edge();
    if (trace && (now % 50 == 0 || (now >= trace_from && now < trace_from + 40)))
      $display("[trace] edge %0d pop v%b r%b page v%b id %h link v%b r%b d %h retire v%b r%b disp %b", now, tiler_pop_valid,
               tiler_pop_ready, tiler_page_valid, tiler_page_id, tiler_link_valid, tiler_link_ready, tiler_link_data, raster_retire_valid,
               raster_retire_ready, raster_dispatch_valid);
    advance_dues();
    prune_live_log();
    detect_scene_start();
    check_pop_liveness();
    for (int e = 0; e < 2; e++)
      monitor_engine(e);
    // Take a partial-render event before the tiles that may come with it
    monitor_events();
    for (int c = 0; c < CORES; c++)
      monitor_core(c);
    watch_partial();
    if (window_on)
      win_cycles++;
  endfunction

  // ---------------------------------------------------------------------------
  // Agents

  // Expand one step of an engine's command queue into a link word
  function automatic void run_command(int e);
    logic [63:0] command;
    int kind;
    int mt;
    int per_page;
    int tile;
    int increment;
    int first;
    bit seal;
    if (cmd_q[e].size() == 0 || link_q[e].size() >= 2)
      return;
    command = cmd_q[e][0];
    kind = int'(command[3:0]);
    mt = int'(command[9:4]);
    case (kind)
      CMD_LINKS: begin
        per_page = int'(command[31:26]);
        if (gen_left[e] < 0)
          gen_left[e] = int'(command[25:10]);
        if (gen_page[e] < 0) begin
          if (held[e].size() == 0)
            return;
          gen_page[e] = held[e].pop_front();
          gen_pages_taken[e]++;
          gen_links_on_page[e] = 0;
        end
        tile = below(64);
        first = first_done[bin_slot][mt * 64 + tile][e] ? 0 : 1;
        first_done[bin_slot][mt * 64 + tile][e] = 1'b1;
        increment = 1 + below(3);
        gen_links_on_page[e]++;
        gen_left[e]--;
        seal = gen_links_on_page[e] >= per_page || gen_left[e] == 0;
        link_q[e].push_back(link_word(seal ? 1 : 0, gen_page[e], mt, first, increment));
        link_meta_q[e].push_back(META_TILE | tile);
        if (seal)
          gen_page[e] = -1;
        if (gen_left[e] == 0) begin
          gen_left[e] = -1;
          gen_pages_taken[e] = 0;
          void'(cmd_q[e].pop_front());
        end
      end
      CMD_MARK: begin
        link_q[e].push_back(link_word(2, 0, mt, 0, 0));
        link_meta_q[e].push_back(0);
        void'(cmd_q[e].pop_front());
      end
      CMD_SCENE: begin
        link_q[e].push_back(link_word(3, 0, 0, 0, 0));
        link_meta_q[e].push_back(0);
        void'(cmd_q[e].pop_front());
      end
      default: begin
        link_q[e].push_back(command[55:32]);
        link_meta_q[e].push_back(command[62] ? (META_TILE | int'(command[61:56])) : 0);
        void'(cmd_q[e].pop_front());
      end
    endcase
  endfunction

  function automatic void retire_tile(int c, int key);
    int s = key >> 12;
    int index = key & 4095;
    int mt = index >> 6;
    int done = 0;
    int n = tile_refs[s][index].size();
    for (int i = 0; i < n; i++)
      done |= 1 << ((tile_refs[s][index][i] >> 22) & 1);
    for (int i = 0; i < n; i++) begin
      int entry = tile_refs[s][index][i];
      ret_q[c].push_back(retire_word(entry & 8191, (entry >> 13) & 511, i == n - 1 ? done : 0, mt, 0));
      ret_meta_q[c].push_back(1);
    end
    core_tile_left[c] = n;
  endfunction

  function automatic void feed_stream_retires();
    for (int k = 0; k < CORES; k++) begin
      int c = (stream_core_next + k) % CORES;
      int p;
      int n;
      int done;
      if (stream_pool.size() == 0 || stream_pool_edge[0] + stream_delay > now)
        break;
      if (ret_q[c].size() >= 2)
        continue;
      p = stream_pool.pop_front();
      void'(stream_pool_edge.pop_front());
      n = rec_count[p];
      done = page_first[p] ? 1 << page_engine[p] : 0;
      if (n >= 2 && below(2) == 1) begin
        int part = 1 + below(n - 1);
        ret_q[c].push_back(retire_word(p, part, 0, rec_owner[p], 0));
        ret_meta_q[c].push_back(0);
        ret_q[c].push_back(retire_word(p, n - part, done, rec_owner[p], 0));
        ret_meta_q[c].push_back(0);
      end else begin
        ret_q[c].push_back(retire_word(p, n, done, rec_owner[p], 0));
        ret_meta_q[c].push_back(0);
      end
    end
    stream_core_next = (stream_core_next + 3) % CORES;
  endfunction

  // Pages still needed by the commands ahead of the next scene-binned op
  function automatic int scene_demand(int e);
    int pages = 0;
    for (int i = 0; i < cmd_q[e].size(); i++) begin
      logic [63:0] command = cmd_q[e][i];
      int count = int'(command[25:10]);
      int per_page = int'(command[31:26]);
      if (int'(command[3:0]) == CMD_SCENE)
        break;
      if (int'(command[3:0]) == CMD_LINKS)
        pages += (count + per_page - 1) / per_page;
    end
    return pages - gen_pages_taken[e];
  endfunction

  // Hold a raised request until it is accepted; budgeted requests never exceed the pages left
  function automatic logic [1:0] pop_decision();
    logic [1:0] decision;
    bit keep [2];
    int committed = 0;
    for (int e = 0; e < 2; e++) begin
      keep[e] = tiler_pop_valid[e] && !pop_acc_now[e] && pop_mode[e] != POP_OFF;
      if (keep[e] && pop_mode[e] == POP_BUDGET)
        committed++;
    end
    for (int e = 0; e < 2; e++) begin
      if (keep[e]) begin
        decision[e] = 1'b1;
        continue;
      end
      case (pop_mode[e])
        POP_ALWAYS: decision[e] = 1'b1;
        POP_BUDGET: begin
          decision[e] = pop_budget_left - committed >= 1;
          if (decision[e])
            committed++;
        end
        POP_DEMAND: decision[e] = held[e].size() + pop_edges[e].size() < scene_demand(e);
        POP_COUNT: decision[e] = pop_quota[e] > 0;
        default: decision[e] = 1'b0;
      endcase
    end
    return decision;
  endfunction

  function automatic void drive_agents();
    logic [1:0] pop_valid_next;
    logic [1:0] page_ready_next;
    logic [1:0] link_valid_next;
    logic [47:0] link_data_next;
    logic [7:0] retire_valid_next;
    logic [255:0] retire_data_next;
    logic [7:0] credit_next;

    if (stream_retire_on)
      feed_stream_retires();

    pop_valid_next = pop_decision();
    for (int e = 0; e < 2; e++) begin
      run_command(e);
      if (page_stall[e])
        page_ready_next[e] = 1'b0;
      else
        page_ready_next[e] = page_ready_random ? below(3) != 0 : 1'b1;

      if (!link_cur_valid[e] && link_q[e].size() > 0) begin
        link_cur_word[e] = link_q[e].pop_front();
        link_cur_meta[e] = link_meta_q[e].pop_front();
        link_cur_valid[e] = 1'b1;
      end
      link_valid_next[e] = link_cur_valid[e];
      link_data_next[24 * e +: 24] = link_cur_word[e];
    end

    for (int c = 0; c < CORES; c++) begin
      // Work through the receive buffer
      if (!core_hold[c]) begin
        if (core_state[c] == 0 && rx_buf[c].size() > 0) begin
          core_state[c] = 1;
          core_timer[c] = core_delay[c] + below(core_jitter[c] + 1);
        end
        if (core_state[c] == 1) begin
          if (core_timer[c] > 0) begin
            core_timer[c]--;
          end else begin
            retire_tile(c, rx_buf[c][0]);
            core_state[c] = 2;
          end
        end
        if (core_state[c] == 2 && core_tile_left[c] == 0) begin
          void'(rx_buf[c].pop_front());
          credit_owed[c]++;
          core_state[c] = 0;
        end
      end

      if (!ret_cur_valid[c] && ret_q[c].size() > 0) begin
        ret_cur_word[c] = ret_q[c].pop_front();
        ret_cur_meta[c] = ret_meta_q[c].pop_front();
        ret_cur_valid[c] = 1'b1;
      end
      retire_valid_next[c] = ret_cur_valid[c];
      retire_data_next[32 * c +: 32] = ret_cur_word[c];

      if (credit_owed[c] > 0) begin
        credit_next[c] = 1'b1;
        credit_owed[c]--;
      end else if (credit_spurious[c] > 0) begin
        credit_next[c] = 1'b1;
        credit_spurious[c]--;
      end else begin
        credit_next[c] = 1'b0;
      end
    end

    tiler_pop_valid <= pop_valid_next;
    tiler_page_ready <= page_ready_next;
    tiler_link_valid <= link_valid_next;
    tiler_link_data <= link_data_next;
    raster_retire_valid <= retire_valid_next;
    raster_retire_data <= retire_data_next;
    raster_dispatch_credit <= credit_next;
  endfunction

  // Offer transfers on every port while the core is in reset
  function automatic void drive_reset_noise();
    logic [255:0] retire_noise;
    for (int c = 0; c < CORES; c++)
      retire_noise[32 * c +: 32] = retire_word(below(PAGES), 1, 0, 0, 0);
    tiler_pop_valid <= 2'b11;
    tiler_page_ready <= 2'b11;
    tiler_link_valid <= 2'b11;
    tiler_link_data <= {link_word(2, 0, 1, 0, 0), link_word(2, 0, 1, 0, 0)};
    raster_retire_valid <= 8'hff;
    raster_retire_data <= retire_noise;
    raster_dispatch_credit <= 8'(draw());
  endfunction

  // Drive the agents' requests at once, between clock edges
  function automatic void present_requests();
    logic [47:0] link_data_now;
    logic [255:0] retire_data_now;
    for (int e = 0; e < 2; e++)
      pop_acc_now[e] = 1'b0;
    tiler_pop_valid = 2'b00;
    tiler_pop_valid = pop_decision();
    for (int e = 0; e < 2; e++) begin
      if (!link_cur_valid[e] && link_q[e].size() > 0) begin
        link_cur_word[e] = link_q[e].pop_front();
        link_cur_meta[e] = link_meta_q[e].pop_front();
        link_cur_valid[e] = 1'b1;
      end
      link_data_now[24 * e +: 24] = link_cur_word[e];
      tiler_link_valid[e] = link_cur_valid[e];
    end
    for (int c = 0; c < CORES; c++) begin
      if (!ret_cur_valid[c] && ret_q[c].size() > 0) begin
        ret_cur_word[c] = ret_q[c].pop_front();
        ret_cur_meta[c] = ret_meta_q[c].pop_front();
        ret_cur_valid[c] = 1'b1;
      end
      retire_data_now[32 * c +: 32] = ret_cur_word[c];
      raster_retire_valid[c] = ret_cur_valid[c];
    end
    tiler_link_data = link_data_now;
    raster_retire_data = retire_data_now;
    tiler_page_ready = 2'b11;
    raster_dispatch_credit = '0;
  endfunction

  // Stop the reset noise when rst_n rises
  always @(posedge rst_n)
    present_requests();

  // ---------------------------------------------------------------------------
  // Clock-edge process

  always @(posedge clk) begin
    now = now + 1;
    if (rst_n === 1'b0) begin
      if (!core_reset) begin
        core_reset = 1'b1;
        reset_low_edges = 0;
        resets_seen++;
        reset_model();
      end
      reset_low_edges++;
      if (trace && reset_low_edges <= 5)
        $display("[trace] reset edge %0d pop_ready %b page_valid %b link_ready %b retire_ready %b dispatch %b", reset_low_edges,
                 tiler_pop_ready, tiler_page_valid, tiler_link_ready, raster_retire_ready, raster_dispatch_valid);
      // Outputs change by the third edge after the fall, so they are sampled low from the fourth
      if (reset_low_edges >= 4)
        check_quiet_outputs("core reset");
      drive_reset_noise();
    end else begin
      if (core_reset) begin
        core_reset = 1'b0;
        release_edge = now;
      end
      if (!filled) begin
        if (tiler_pop_ready != 0 || tiler_link_ready != 0 || raster_retire_ready != 0) begin
          if (now - release_edge < 256)
            fail($sformatf("ready %0d edges after reset release, before the 256-cycle fill", now - release_edge));
          after_fill();
        end else begin
          check_quiet_outputs("initial fill");
          if (now - release_edge == 300)
            fail("no ready 300 edges after reset release");
        end
      end
      if (filled)
        monitor_edge();
      drive_agents();
    end
  end

  // ---------------------------------------------------------------------------
  // Register host

  always @(negedge cfg_rst_n) begin
    host_abort = 1'b1;
    reg_req = 1'b0;
    // Leave a write to ERRORS_B on the lines, which a bridge that replays would perform
    reg_write = 1'b1;
    reg_addr = A_ERRORS_B;
    reg_wdata = '0;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      if (cfg_low_edges >= 4 && reg_ack)
        fail("reg_ack high three cfg_clk cycles into the configuration reset");
    end else begin
      if (cfg_low_edges == 0) begin
        if (reg_ack && !ack_prev && !req_prev)
          fail("reg_ack rose without a request");
        if (!reg_ack && ack_prev && req_prev)
          fail("reg_ack fell while the request was still high");
      end
      cfg_low_edges = 0;
    end
    // Judge the response only once the configuration reset has acted, since a
    // netlist may start from any state
    if ((cfg_low_edges == 0 || cfg_low_edges >= 4) && reg_ack && reg_error && reg_rdata != 0)
      fail("reg_rdata not zero with reg_error");
    ack_prev = reg_ack;
    req_prev = reg_req;
  end

  real host_req_time = 0.0;
  real host_ack_time = 0.0;

  // One four-phase access; aborted reports a configuration reset in the middle
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit aborted);
    int count = 0;
    aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(posedge cfg_clk);
    while (!cfg_rst_n || reg_ack)
      @(posedge cfg_clk);
    host_abort = 1'b0;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    host_req_time = $realtime;
    do begin
      @(posedge cfg_clk);
      count++;
      if (host_abort) begin
        aborted = 1'b1;
        return;
      end
      if (count == host_ack_limit) begin
        fail($sformatf("no reg_ack %0d cfg_clk cycles after a request to 0x%03x", count, addr));
        reg_req <= 1'b0;
        return;
      end
    end while (!reg_ack);
    host_ack_time = $realtime;
    if (trace)
      $display("[trace] access 0x%03x %s requested %0.2f acknowledged %0.2f error %b", addr, write ? "write" : "read",
               host_req_time, host_ack_time, reg_error);
    rdata = reg_rdata;
    error = reg_error;
    if ((error || write) && rdata != 0)
      fail($sformatf("reg_rdata 0x%08x returned with an error or a write to 0x%03x", rdata, addr));
    reg_req <= 1'b0;
    count = 0;
    do begin
      @(posedge cfg_clk);
      count++;
      if (host_abort) begin
        aborted = 1'b1;
        return;
      end
      if (count == host_ack_limit) begin
        fail($sformatf("reg_ack still high %0d cfg_clk cycles after the request fell", count));
        return;
      end
    end while (reg_ack);
  endtask

  // Reads and writes that must succeed
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    bit aborted;
    reg_access(1'b0, addr, '0, data, error, aborted);
    if (error)
      fail($sformatf("read of 0x%03x returned reg_error", addr));
  endtask

  task automatic reg_write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    if (addr == A_LOW_WATER) begin
      lw_lo = low_water < int'(data[12:0]) ? low_water : int'(data[12:0]);
      lw_hi = low_water > int'(data[12:0]) ? low_water : int'(data[12:0]);
    end
    reg_access(1'b1, addr, data, rdata, error, aborted);
    if (error)
      fail($sformatf("write of 0x%03x returned reg_error", addr));
    if (addr == A_LOW_WATER) begin
      low_water = int'(data[12:0]);
      lw_lo = low_water;
      lw_hi = low_water;
    end
    if (addr == A_ERRORS_A)
      for (int i = 0; i < 4; i++)
        err_count[i] = 0;
    if (addr == A_ERRORS_B) begin
      for (int i = 4; i < 8; i++)
        err_count[i] = 0;
      tiles_spread = 0;
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, addr, data, expected, mask));
  endtask

  task automatic expect_reg_error(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    logic error;
    bit aborted;
    reg_access(write, addr, wdata, data, error, aborted);
    if (!error)
      fail($sformatf("%s of 0x%03x was not refused", write ? "write" : "read", addr));
  endtask

  function automatic logic [31:0] model_errors_a();
    return {8'(saturate(err_count[E_OVERFLOW])), 8'(saturate(err_count[E_UNDERFLOW])),
            8'(saturate(err_count[E_FULL])), 8'(saturate(err_count[E_EMPTY]))};
  endfunction

  function automatic logic [31:0] model_errors_b();
    return {8'(saturate(err_count[E_TILES])), 8'(saturate(err_count[E_FORMAT])),
            8'(saturate(err_count[E_OWNER])), 8'(saturate(err_count[E_SEALED]))};
  endfunction

  function automatic logic [31:0] model_free_count();
    return {3'b000, 13'(free_total[1]), 3'b000, 13'(free_total[0])};
  endfunction

  function automatic logic [31:0] model_macrotile(int m);
    int s = bin_slot;
    return {3'b000, mt_picked[s][m], mt_mark[s][m][1], mt_mark[s][m][0], 13'(mt_pending[s][m]), 13'(mt_live[s][m])};
  endfunction

  function automatic logic [31:0] model_status();
    logic [31:0] status = '0;
    status[0] = filled;
    status[1] = bin_open;
    status[2] = bin_slot[0];
    status[3] = slot_state[0] == RENDERING && !slot_render_done(0);
    status[4] = slot_state[1] == RENDERING && !slot_render_done(1);
    status[5] = 1'b0;
    status[6] = partial_tiles_left[bin_slot] != 0;
    status[31:16] = 16'(slot_scene[bin_slot]);
    return status;
  endfunction

  // Compare ERRORS_B, with the tiles count anywhere in the range that grouped retires allow
  task automatic check_errors_b(input string what);
    logic [31:0] data;
    logic [31:0] expected = model_errors_b();
    int low = saturate(err_count[E_TILES]);
    int high = saturate(err_count[E_TILES] + tiles_spread);
    reg_read(A_ERRORS_B, data);
    if (data[23:0] != expected[23:0])
      fail($sformatf("%s ERRORS_B: reads 0x%08x, expected 0x%06x in bits 23 to 0", what, data, expected[23:0]));
    if (int'(data[31:24]) < low || int'(data[31:24]) > high) begin
      fail($sformatf("%s ERRORS_B: tiles count %0d, expected %0d to %0d", what, data[31:24], low, high));
    end else if (tiles_spread != 0) begin
      $display("[tb] %0t ns: tiles count %0d within %0d to %0d", $realtime, data[31:24], low, high);
      err_count[E_TILES] = int'(data[31:24]);
      tiles_spread = 0;
      for (int s = 0; s < 2; s++)
        for (int m = 0; m < 64; m++)
          done_group_edge[s][m] = -1000;
    end
  endtask

  // Compare every counter register with the model; the block must be quiet
  task automatic check_counters(input string what);
    expect_reg(A_FREE_COUNT, model_free_count(), 32'hffff_ffff, {what, " FREE_COUNT"});
    expect_reg(A_ERRORS_A, model_errors_a(), 32'hffff_ffff, {what, " ERRORS_A"});
    check_errors_b(what);
    expect_reg(A_EVENTS, {16'(overflow_events), 16'(partial_events)}, 32'hffff_ffff, {what, " EVENTS"});
  endtask

  task automatic check_status(input string what);
    expect_reg(A_STATUS, model_status(), bin_open ? 32'hffff_007f : 32'h0000_007f, {what, " STATUS"});
  endtask

  task automatic check_macrotile(input int m, input string what);
    expect_reg(A_MACROTILE + 12'(4 * m), model_macrotile(m), 32'hffff_ffff, $sformatf("%s MACROTILE[%0d]", what, m));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence steps

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit agents_idle();
    for (int e = 0; e < 2; e++)
      if (link_q[e].size() != 0 || link_cur_valid[e] || cmd_q[e].size() != 0 || pop_edges[e].size() != 0 || gen_page[e] >= 0)
        return 1'b0;
    for (int c = 0; c < CORES; c++)
      if (ret_q[c].size() != 0 || ret_cur_valid[c])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit cores_idle();
    for (int c = 0; c < CORES; c++)
      if (rx_buf[c].size() != 0 || core_state[c] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int extra, input string what);
    int count = 0;
    while (!agents_idle()) begin
      @(negedge clk);
      count++;
      if (count == 40000) begin
        fail($sformatf("%s: traffic did not drain", what));
        break;
      end
    end
    cycles(extra);
  endtask

  task automatic wait_cores(input string what);
    int count = 0;
    while (!cores_idle() || !agents_idle()) begin
      @(negedge clk);
      count++;
      if (count == 60000) begin
        fail($sformatf("%s: raster cores did not drain", what));
        break;
      end
    end
  endtask

  // Wait until scene number target has started binning
  task automatic wait_scene(input int target, input string what);
    int count = 0;
    while (scenes_started < target) begin
      @(negedge clk);
      count++;
      if (count == 60000) begin
        fail($sformatf("%s: next scene never started (bin slot %0d open %b closed %b%b, other slot state %0d tiles %0d free %0d, held %0d %0d)",
                       what, bin_slot, bin_open, closed[1], closed[0], slot_state[1 - bin_slot], slot_tiles[1 - bin_slot],
                       free_total[1 - bin_slot], held[0].size(), held[1].size()));
        break;
      end
    end
  endtask

  task automatic wait_render(input int s, input string what);
    int count = 0;
    while (!slot_render_done(s)) begin
      @(negedge clk);
      count++;
      if (count == 60000) begin
        fail($sformatf("%s: render of slot %0d did not finish (tiles %0d, free %0d)", what, s, slot_tiles[s], free_total[s]));
        break;
      end
    end
  endtask

  task automatic wait_events(input int target, input int limit, input string what);
    int count = 0;
    while (partial_events < target) begin
      @(negedge clk);
      count++;
      if (count == limit) begin
        fail($sformatf("%s: partial render event %0d did not come", what, target));
        break;
      end
    end
  endtask

  task automatic wait_overflow(input int target, input string what);
    int count = 0;
    while (overflow_events < target) begin
      @(negedge clk);
      count++;
      if (count == 20000) begin
        fail($sformatf("%s: overflow event %0d did not come", what, target));
        break;
      end
    end
  endtask

  task automatic wait_held(input int e, input int target, input string what);
    int count = 0;
    while (held[e].size() < target) begin
      @(negedge clk);
      count++;
      if (count == 20000) begin
        fail($sformatf("%s: engine %0d holds %0d pages, expected %0d", what, e, held[e].size(), target));
        break;
      end
    end
  endtask

  function automatic void push_link(int e, int op, int page, int mt, int first, int increment);
    link_q[e].push_back(link_word(op, page, mt, first, increment));
    link_meta_q[e].push_back(0);
  endfunction

  function automatic void push_tile_link(int e, int op, int page, int mt, int tile, int increment);
    int index = mt * 64 + tile;
    int first = first_done[bin_slot][index][e] ? 0 : 1;
    first_done[bin_slot][index][e] = 1'b1;
    link_q[e].push_back(link_word(op, page, mt, first, increment));
    link_meta_q[e].push_back(META_TILE | tile);
  endfunction

  function automatic void push_retire(int c, int page, int release_count, int done, int mt, int reserved);
    ret_q[c].push_back(retire_word(page, release_count, done, mt, reserved));
    ret_meta_q[c].push_back(0);
  endfunction

  function automatic logic [63:0] command(int kind, int mt, int count, int per_page);
    logic [63:0] w = '0;
    w[3:0] = kind[3:0];
    w[9:4] = mt[5:0];
    w[25:10] = count[15:0];
    w[31:26] = per_page[5:0];
    return w;
  endfunction

  // Bin a macrotile with a given number of pages, three links per page
  function automatic void bin_pages(int e, int mt, int pages);
    if (pages <= 0)
      return;
    cmd_q[e].push_back(command(CMD_LINKS, mt, 3 * pages, 3));
  endfunction

  function automatic void mark(int e, int mt);
    cmd_q[e].push_back(command(CMD_MARK, mt, 0, 0));
  endfunction

  function automatic void scene_done(int e);
    cmd_q[e].push_back(command(CMD_SCENE, 0, 0, 0));
  endfunction

  function automatic void set_cores(int delay, int jitter);
    for (int c = 0; c < CORES; c++) begin
      core_delay[c] = delay;
      core_jitter[c] = jitter;
      core_hold[c] = 1'b0;
    end
  endfunction

  task automatic set_low_water(input int value);
    reg_write_ok(A_LOW_WATER, 32'(value));
  endtask

  // Reset both domains and wait for the fill
  task automatic power_up();
    logic [31:0] id;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #47.3;
    cfg_rst_n = 1'b1;
    #13.8;
    rst_n = 1'b1;
    host_ack_limit = 60;
    reg_read(A_ID, id);
    host_ack_limit = 20;
    if (id[31:8] != 24'h504D01)
      fail($sformatf("ID reads 0x%08x", id));
    if (id[7:0] < 32 || id[7:0] > 64) begin
      fail($sformatf("ID gives %0d macrotiles", id[7:0]));
    end else begin
      macrotiles = int'(id[7:0]);
    end
    $display("[tb] MACROTILES %0d", macrotiles);
    while (!filled)
      @(negedge clk);
    check_status("after fill");
    expect_reg(A_LOW_WATER, 32'd512, 32'hffff_ffff, "LOW_WATER after reset");
    check_counters("after fill");
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  // Free one sealed page while the slot is empty and measure when it is handed out
  task automatic probe(input int k, input bit loaded);
    int bank = k % 8;
    int page = -1;
    int t0;
    int count;
    for (int i = 0; i < stream_pool.size(); i++) begin
      if (stream_pool[i] % 8 == bank && owned(stream_pool[i])) begin
        page = stream_pool[i];
        stream_pool.delete(i);
        stream_pool_edge.delete(i);
        break;
      end
    end
    if (page < 0) begin
      fail($sformatf("probe %0d: no sealed page left in bank %0d", k, bank));
      return;
    end
    probe_page = page;
    probe_taken_edge = -1;
    push_retire(k % CORES, page, rec_count[page], page_first[page] ? 1 << page_engine[page] : 0, rec_owner[page], 0);
    if (loaded) begin
      // Each filler page starts at three and takes at most two retires of one
      for (int c = 0; c < CORES; c++) begin
        int p;
        if (c == k % CORES || filler_b[bank].size() == 0)
          continue;
        p = filler_b[bank].pop_front();
        push_retire(c, p, 1, 0, rec_owner[p], 0);
        if (rec_count[p] >= 3)
          filler_b[bank].push_back(p);
      end
      for (int e = 0; e < 2; e++)
        for (int i = 0; i < 4 && i < filler_a[bank].size(); i++)
          push_link(e, 0, filler_a[bank][(i + 4 * e) % filler_a[bank].size()], 0, 0, 1);
    end
    t0 = now;
    count = 0;
    while (probe_taken_edge < 0) begin
      @(negedge clk);
      count++;
      if (count == 60) begin
        fail($sformatf("probe %0d: page 0x%04x not handed out 60 cycles after its retire", k, page));
        break;
      end
    end
    wait_idle(14, "probe");
  endtask

  task automatic test_workload();
    real pops_rate;
    real updates_rate;
    int probes = 24;
    int expected_overflow;
    power_up();

    phase("workload warm-up: two pops, two links and up to four retires per cycle");
    for (int e = 0; e < 2; e++) begin
      resp_mode[e] = STREAM;
      pop_mode[e] = POP_ALWAYS;
    end
    stream_retire_on = 1'b1;
    cycles(400);

    phase("workload measurement window");
    window_on = 1'b1;
    cycles(1500);
    window_on = 1'b0;
    pops_rate = real'(win_pops) / real'(win_cycles);
    updates_rate = real'(win_updates) / real'(win_cycles);
    $display("[tb] window %0d cycles: %0d pops, %0d updates", win_cycles, win_pops, win_updates);

    phase("workload drain of slot 0, engines keep popping");
    stream_retire_on = 1'b0;
    for (int e = 0; e < 2; e++)
      resp_mode[e] = FILLER;
    wait_overflow(1, "drain");
    for (int e = 0; e < 2; e++)
      resp_mode[e] = KEEP;
    wait_idle(40, "drain");
    if (overflow_events != 1)
      fail($sformatf("%0d overflow events while draining, expected one", overflow_events));

    phase("retire-to-push probes on the empty slot");
    push_measure = 1'b1;
    for (int k = 0; k < probes; k++)
      probe(k, k >= 8);
    push_measure = 1'b0;
    expected_overflow = 1 + probes;

    phase("workload final checks");
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_OFF;
    wait_idle(40, "final");
    if (overflow_events != expected_overflow)
      fail($sformatf("%0d overflow events, expected %0d (one per empty episode)", overflow_events, expected_overflow));
    check_counters("workload end");

    $display("FIGURE pops_per_cycle %0.3f", pops_rate);
    $display("FIGURE updates_per_cycle %0.3f", updates_rate);
    $display("FIGURE pop_latency_cycles %0d", worst_pop_latency);
    $display("FIGURE retire_push_latency_cycles %0d", worst_push_latency);
    $display("[tb] %0d push samples", push_samples);
    if (pops_rate < 2.0)
      fail($sformatf("pops per cycle %0.3f below the goal of 2.0", pops_rate));
    if (updates_rate < 3.0)
      fail($sformatf("updates per cycle %0.3f below the goal of 3.0", updates_rate));
    if (worst_pop_latency > 4)
      fail($sformatf("pop latency %0d above the goal of 4", worst_pop_latency));
    if (worst_push_latency > 7 || push_samples < probes)
      fail($sformatf("retire-to-push latency %0d over %0d samples, goal 7", worst_push_latency, push_samples));
  endtask

  // ---------------------------------------------------------------------------
  // Error classes

  task automatic step(input string what);
    wait_idle(24, what);
  endtask

  task automatic expect_errors(input int kind, input int value, input string what);
    if (err_count[kind] != value)
      fail($sformatf("stimulus: %s leaves the model's error counter %0d at %0d, intended %0d", what, kind, err_count[kind], value));
  endtask

  task automatic test_errors();
    int p [24];
    int spare;
    logic [31:0] free_before;
    power_up();

    phase("error full: link and seal of a page that is still in the full list");
    push_link(0, 1, 291, 2, 0, 0);
    step("full");
    expect_errors(E_FULL, 1, "full");
    push_link(1, 1, 4096 + 291, 2, 0, 0);
    step("full other slot");
    expect_errors(E_OWNER, 1, "link to the other slot");
    check_counters("full");

    phase("pop pages for the error cases");
    pop_budget_left = 24;
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_BUDGET;
    while (held[0].size() + held[1].size() < 24)
      @(negedge clk);
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_OFF;
    for (int i = 0; i < 24; i++)
      p[i] = i < held[0].size() ? held[0][i] : held[1][i - held[0].size()];
    spare = -1;
    for (int q = 100; q < 4096; q++)
      if (page_free[q]) begin
        spare = q;
        break;
      end

    phase("link errors: sealed, owner, overflow and their order");
    push_link(0, 0, p[1], 5, 1, 2);
    push_link(0, 1, p[2], 5, 0, 1);
    push_link(0, 1, p[7], 3, 0, 1);
    step("links");
    push_link(0, 0, p[2], 5, 0, 1);
    step("sealed");
    expect_errors(E_SEALED, 1, "sealed");
    push_link(0, 0, p[2], 6, 0, 3);
    step("sealed before owner");
    expect_errors(E_SEALED, 2, "sealed before owner");
    push_link(1, 0, p[1], 6, 0, 1);
    step("owner");
    expect_errors(E_OWNER, 2, "other owner");
    push_link(1, 0, 4096 + 9, 5, 0, 1);
    step("owner slot");
    expect_errors(E_OWNER, 3, "page of the other slot");
    for (int i = 0; i < 170; i++)
      push_link(0, 0, p[3], 7, i == 0 ? 1 : 0, 3);
    step("fill count");
    push_link(0, 0, p[3], 7, 0, 2);
    step("overflow");
    expect_errors(E_OVERFLOW, 1, "overflow");
    push_link(0, 0, p[3], 8, 0, 3);
    step("owner before overflow");
    expect_errors(E_OWNER, 4, "owner before overflow");
    push_link(0, 0, p[3], 7, 0, 1);
    push_link(0, 0, p[3], 7, 0, 1);
    push_link(0, 0, p[3], 7, 0, 0);
    step("overflow at 511");
    expect_errors(E_OVERFLOW, 2, "overflow at 511");
    if (rec_count[p[3]] != 511)
      fail("stimulus: page count did not reach 511");
    if (macrotiles < 64) begin
      push_link(0, 0, p[4], macrotiles, 0, 1);
      push_link(0, 2, 0, macrotiles, 0, 0);
      step("macrotile range");
      expect_errors(E_OWNER, 6, "macrotile out of range");
    end
    check_counters("link errors");
    check_macrotile(5, "link errors");
    check_macrotile(6, "link errors");
    check_macrotile(7, "link errors");

    phase("retire errors: underflow, owner, format and their order");
    push_retire(0, p[4], 1, 0, 0, 0);
    step("underflow not owned");
    push_retire(1, p[4], 0, 0, 0, 0);
    step("underflow release zero");
    push_retire(2, spare, 1, 0, 0, 0);
    step("underflow free page");
    expect_errors(E_UNDERFLOW, 3, "not owned");
    push_retire(3, p[1], 1, 0, 9, 0);
    step("owner");
    push_retire(4, p[1], 3, 0, 9, 0);
    step("owner before release");
    expect_errors(E_OWNER, macrotiles < 64 ? 8 : 6, "retire owner");
    push_retire(5, p[1], 3, 0, 5, 0);
    step("underflow release");
    expect_errors(E_UNDERFLOW, 4, "release above count");
    push_retire(6, p[1], 1, 0, 5, 1);
    step("format");
    push_retire(7, p[4], 1, 0, 0, 2);
    step("format before underflow");
    push_retire(0, p[1], 9, 0, 7, 3);
    step("format first");
    expect_errors(E_FORMAT, 3, "format");

    phase("error tiles: pending count held at zero");
    push_retire(1, p[1], 0, 1, 5, 0);
    step("done");
    // Keep the next retire out of the 32-cycle group of this one
    cycles(16);
    push_retire(2, p[1], 0, 2, 5, 0);
    step("tiles");
    expect_errors(E_TILES, 1, "tiles");
    push_link(1, 0, p[5], 10, 1, 1);
    step("pending");
    push_retire(3, p[5], 0, 3, 10, 0);
    step("tiles two bits");
    expect_errors(E_TILES, 2, "tiles two bits");

    phase("error tiles: four tile-done retires on one macrotile with two pending tiles");
    push_link(1, 0, p[8], 11, 1, 1);
    push_link(1, 1, p[8], 11, 1, 1);
    step("two pending tiles");
    for (int c = 4; c < 8; c++)
      push_retire(c, p[8], 0, 1, 11, 0);
    step("tiles together");
    if (err_count[E_TILES] != 3 || tiles_spread != 3)
      fail($sformatf("stimulus: grouped retires leave the tiles count at %0d to %0d, intended 3 to 6", err_count[E_TILES],
                     err_count[E_TILES] + tiles_spread));
    check_counters("retire errors");
    push_retire(4, p[8], 2, 0, 11, 0);
    step("p8 freed");
    for (int m = 3; m <= 11; m++)
      check_macrotile(m, "retire errors");

    phase("records unchanged: the legal updates still free every page");
    free_before = model_free_count();
    push_retire(4, p[1], 2, 0, 5, 0);
    step("p1 to zero");
    push_link(0, 1, p[1], 9, 0, 1);
    step("p1 relinked");
    push_retire(5, p[1], 1, 0, 9, 0);
    push_retire(6, p[2], 1, 0, 5, 0);
    push_retire(7, p[3], 511, 0, 7, 0);
    push_retire(0, p[5], 1, 0, 10, 0);
    step("frees");
    push_link(1, 1, p[3], 7, 0, 0);
    push_link(1, 1, p[5], 10, 0, 0);
    step("seal at zero");
    if (free_total[0] != int'(free_before[12:0]) + 4)
      fail("stimulus: expected four frees");
    check_counters("records unchanged");
    for (int m = 3; m <= 10; m++)
      check_macrotile(m, "records unchanged");

    phase("error counters saturate at 255 and clear on write");
    for (int i = 0; i < 300; i++)
      push_retire(i % CORES, p[6], 1, 0, 0, 1 + i % 3);
    step("saturate");
    check_counters("saturated");
    reg_write_ok(A_ERRORS_B, 32'h0);
    check_counters("ERRORS_B cleared");
    reg_write_ok(A_ERRORS_A, 32'hffff_ffff);
    check_counters("ERRORS_A cleared");

    phase("register access errors");
    expect_reg_error(1'b0, 12'h01C, '0);
    expect_reg_error(1'b0, 12'h0FC, '0);
    expect_reg_error(1'b0, 12'h001, '0);
    expect_reg_error(1'b0, 12'h00A, '0);
    expect_reg_error(1'b0, 12'h102, '0);
    expect_reg_error(1'b0, 12'h100 + 12'(4 * macrotiles), '0);
    expect_reg_error(1'b0, 12'hFFC, '0);
    expect_reg_error(1'b1, A_ID, 32'h1);
    expect_reg_error(1'b1, A_STATUS, 32'hffff_ffff);
    expect_reg_error(1'b1, A_FREE_COUNT, 32'h0);
    expect_reg_error(1'b1, A_EVENTS, 32'h0);
    expect_reg_error(1'b1, A_MACROTILE + 12'd20, 32'hffff_ffff);
    expect_reg_error(1'b1, 12'h009, 32'h5);
    expect_reg_error(1'b1, 12'h020, 32'h5);
    expect_reg(A_LOW_WATER, 32'd512, 32'hffff_ffff, "LOW_WATER after refused writes");
    check_counters("after refused writes");
    check_macrotile(5, "after refused writes");
    reg_write_ok(A_LOW_WATER, 32'hffff_f123);
    expect_reg(A_LOW_WATER, 32'h0000_1123, 32'hffff_ffff, "LOW_WATER field width");
    set_low_water(512);

    phase("error empty: drain slot 0 with both engines requesting");
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_ALWAYS;
    wait_overflow(1, "empty");
    cycles(300);
    if (overflow_events != 1)
      fail("more than one overflow event while the slot stays empty");
    push_retire(2, p[7], 1, 0, 3, 0);
    wait_overflow(2, "empty after a handout");
    cycles(100);
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_OFF;
    step("empty");
    expect_errors(E_EMPTY, 2, "empty");
    check_counters("empty");
    check_status("errors end");
  endtask

  // ---------------------------------------------------------------------------
  // Low water and partial render

  function automatic void expect_event(int index, int count, int a, int b, int c, int d);
    logic [23:0] picks;
    if (index >= event_count_log.size()) begin
      fail($sformatf("partial render event %0d missing", index));
      return;
    end
    picks = event_picks_log[index];
    if (event_count_log[index] != count || picks[5:0] != a[5:0] || (count > 1 && picks[11:6] != b[5:0]) ||
        (count > 2 && picks[17:12] != c[5:0]) || (count > 3 && picks[23:18] != d[5:0]))
      fail($sformatf("partial render event %0d: count %0d picks %0d %0d %0d %0d, expected %0d: %0d %0d %0d %0d", index,
                     event_count_log[index], picks[5:0], picks[11:6], picks[17:12], picks[23:18], count, a, b, c, d));
  endfunction

  task automatic test_partial();
    int free_now;
    int sealed_pages [$];
    int events_before;
    int held_before;
    power_up();
    set_cores(1, 2);

    phase("bin macrotiles with 5, 7, 7, 2, 1, 0 and 9 pages");
    bin_pages(0, 3, 3);
    bin_pages(1, 3, 2);
    bin_pages(0, 10, 4);
    bin_pages(1, 10, 3);
    bin_pages(0, 20, 7);
    bin_pages(0, 23, 1);
    bin_pages(1, 23, 1);
    bin_pages(1, 26, 1);
    bin_pages(0, 28, 5);
    bin_pages(1, 28, 4);
    bin_pages(0, 29, 2);
    for (int e = 0; e < 2; e++) begin
      pop_mode[e] = POP_DEMAND;
      mark(e, 3);
      mark(e, 10);
      mark(e, 20);
      mark(e, 23);
      mark(e, 26);
      mark(e, 7);
    end
    mark(0, 28);
    wait_idle(100, "binning");
    for (int m = 0; m < 64; m += 1)
      if (m == 3 || m == 7 || m == 10 || m == 20 || m == 23 || m == 28 || m == 26 || m == 29)
        check_macrotile(m, "binned");

    phase("low-water mark one below the free count: no event");
    free_now = free_total[0];
    set_low_water(free_now - 1);
    cycles(300);
    if (partial_events != 0)
      fail("partial render above the low-water mark");

    phase("low-water mark at the free count: picks 10, 20, 3, 23 with the cores stalled");
    for (int c = 0; c < CORES; c++)
      core_hold[c] = 1'b1;
    set_low_water(free_now);
    wait_events(1, 400, "at the mark");
    expect_event(0, 4, 10, 20, 3, 23);
    cycles(200);
    check_status("partial render stalled");
    set_low_water(4095);

    phase("re-rank while still below the mark: only macrotile 26 qualifies");
    for (int c = 0; c < CORES; c++)
      core_hold[c] = 1'b0;
    wait_events(2, 3000, "re-rank");
    expect_event(1, 1, 26, 0, 0, 0);

    phase("binning goes on; macrotile 28 marked by one engine is never picked");
    bin_pages(0, 30, 2);
    bin_pages(1, 31, 3);
    wait_idle(300, "binning on");
    if (partial_events != 2)
      fail("partial render picked a macrotile that one engine has not marked");
    check_macrotile(28, "one mark");
    check_macrotile(30, "binning on");

    phase("second engine marks macrotile 28: it is picked");
    mark(1, 28);
    wait_events(3, 400, "both marks");
    expect_event(2, 1, 28, 0, 0, 0);
    wait_cores("pick 28");

    phase("one candidate first, then two more while binning continues");
    mark(0, 30);
    mark(1, 30);
    wait_events(4, 400, "single candidate");
    expect_event(3, 1, 30, 0, 0, 0);
    for (int e = 0; e < 2; e++) begin
      mark(e, 31);
      mark(e, 29);
    end
    bin_pages(0, 1, 2);
    bin_pages(1, 2, 2);
    wait_events(5, 3000, "after single candidate");
    wait_idle(200, "picks 29 and 31");
    wait_cores("picks 29 and 31");
    check_counters("partial renders");
    for (int m = 0; m < 64; m++)
      if (m <= 3 || m == 29 || m == 30 || m == 31)
        check_macrotile(m, "partial renders");

    phase("scene end: full render of every other macrotile");
    set_low_water(0);
    for (int e = 0; e < 2; e++)
      scene_done(e);
    wait_scene(1, "partial scene end");
    wait_render(0, "partial scene render");
    wait_cores("partial scene render");
    cycles(28);
    check_counters("partial scene end");
    check_status("partial scene end");

    // Engine 0 ends its scene with op 3 alone while engine 1 waits on an empty slot. Only
    // the marks that op 3 gives let macrotile 5 be rendered and its pages reach engine 1.
    phase("engine 0 seals three pages to macrotile 5 and sends no op 2");
    bin_pages(0, 5, 3);
    pop_mode[0] = POP_DEMAND;
    wait_idle(40, "macrotile 5 binning");
    pop_mode[0] = POP_OFF;
    sealed_pages.delete();
    for (int p = 4096; p < PAGES; p++)
      if (owned(p) && rec_owner[p] == 5 && rec_sealed[p])
        sealed_pages.push_back(p);
    if (sealed_pages.size() != 3)
      fail($sformatf("stimulus: %0d sealed pages in macrotile 5, expected 3", sealed_pages.size()));

    phase("engine 1 marks every macrotile, then pops slot 1 empty at low water");
    for (int m = 0; m < macrotiles; m++)
      mark(1, m);
    wait_idle(40, "engine 1 marks");
    check_macrotile(5, "one engine marked");
    set_low_water(64);
    events_before = partial_events;
    resp_mode[1] = KEEP;
    pop_mode[1] = POP_ALWAYS;
    wait_overflow(overflow_events + 1, "slot 1 empty");
    cycles(200);
    if (partial_events != events_before)
      fail("partial render before engine 0 has marked macrotile 5");
    if (!tiler_pop_valid[1] || pop_edges[1].size() != 0)
      fail("stimulus: engine 1 has no pop waiting on the empty slot");
    held_before = held[1].size();
    // Keep the waiting request and ask for no more
    pop_budget_left = 1;
    pop_mode[1] = POP_BUDGET;

    phase("engine 0 sends op 3: macrotile 5 is rendered and the waiting pop completes");
    scene_done(0);
    wait_events(events_before + 1, 600, "op 3 alone");
    expect_event(events_before, 1, 5, 0, 0, 0);
    wait_held(1, held_before + 1, "pop after the partial render");
    if (held[1].size() == held_before + 1) begin
      int page = held[1][held_before];
      bit listed = 1'b0;
      foreach (sealed_pages[i])
        if (sealed_pages[i] == page)
          listed = 1'b1;
      if (!listed)
        fail($sformatf("engine 1 got page 0x%04x, which macrotile 5 did not hold", page));
      $display("[tb] %0t ns: engine 1 got page 0x%04x of macrotile 5", $realtime, page);
    end
    pop_mode[1] = POP_OFF;
    wait_cores("macrotile 5 render");
    cycles(40);
    check_macrotile(5, "op 3 alone");
    check_counters("partial test end");
    check_status("partial test end");
  endtask

  // ---------------------------------------------------------------------------
  // Every macrotile at every pick position in both slots

  // Keep one bank's tracker update output busy in every cycle while the other slot's
  // render ends. held_page is the last page of that render, which no tile references.
  task automatic idle_under_traffic(input int bank, input int held_page, input int held_mt);
    int other = 1 - bin_slot;
    int page = -1;
    int count = 0;
    int links = 500;

    phase($sformatf("slot %0d goes idle while both engines link into bank %0d", other, bank));
    pop_budget_left = 16;
    for (int e = 0; e < 2; e++) begin
      resp_mode[e] = KEEP;
      pop_mode[e] = POP_BUDGET;
    end
    while (page < 0 && count < 400) begin
      @(negedge clk);
      count++;
      for (int e = 0; e < 2; e++) begin
        int index = -1;
        foreach (held[e][i])
          if (index < 0 && held[e][i] % 8 == bank)
            index = i;
        if (page < 0 && index >= 0) begin
          page = held[e][index];
          held[e].delete(index);
        end
      end
    end
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_OFF;
    if (page < 0) begin
      fail($sformatf("stimulus: no page of bank %0d among 16 pops", bank));
      return;
    end

    // Each link adds a pending tile, so the bank sends a tracker update per link
    push_link(0, 0, page, bank, 1, 1);
    for (int i = 0; i < links; i++)
      push_link(i % 2, 0, page, bank, 1, 0);
    cycles(50);
    push_retire(0, held_page, 1, 0, held_mt, 0);
    wait_render(other, "idle under traffic");
    cycles(200);
    check_status($sformatf("slot %0d idle with bank %0d busy", other, bank));
    if (link_q[0].size() == 0 || link_q[1].size() == 0)
      fail("stimulus: the link stream ended before STATUS was read");
    wait_idle(40, "idle under traffic links");

    // Take the pending tiles back and free the page
    for (int i = 0; i < links / 2; i++)
      push_retire(i % CORES, page, 0, 3, bank, 0);
    push_retire(0, page, 0, 1, bank, 0);
    wait_idle(40, "idle under traffic retires");
    push_link(0, 1, page, bank, 0, 0);
    wait_idle(40, "idle under traffic seal");
    push_retire(1, page, 1, 0, bank, 0);
    wait_idle(40, "idle under traffic free");
    check_macrotile(bank, "idle under traffic");
  endtask

  // Pop one page and seal it to a macrotile that is already dispatched, so that no
  // tile references it and it holds the slot's render open until it is retired
  task automatic hold_render(output int page, input int mt);
    int count = 0;
    page = -1;
    pop_budget_left = 1;
    resp_mode[0] = KEEP;
    pop_mode[0] = POP_BUDGET;
    while (held[0].size() == 0 && count < 200) begin
      @(negedge clk);
      count++;
    end
    pop_mode[0] = POP_OFF;
    if (held[0].size() == 0) begin
      fail("stimulus: no page to hold the render open");
      return;
    end
    page = held[0].pop_back();
    push_link(0, 1, page, mt, 0, 1);
    wait_idle(24, "hold render");
  endtask

  // End the render of one slot while the other slot's pending tiles are taken back
  task automatic both_rendering();
    int first_slot = bin_slot;
    int held_page;
    int pages [$];
    int links = 600;
    int count = 0;
    int done_edge;

    phase($sformatf("both slots rendering: scene in slot %0d held open by one page", first_slot));
    set_low_water(0);
    for (int e = 0; e < 2; e++)
      while (held[e].size() > 0)
        push_link(e, 1, held[e].pop_front(), 0, 0, 0);
    wait_idle(24, "both rendering returned pages");
    hold_render(held_page, 31);
    for (int e = 0; e < 2; e++)
      scene_done(e);
    wait_scene(scenes_started + 1, "both rendering second scene");

    phase($sformatf("scene in slot %0d: four pages in four banks with %0d pending tiles each", bin_slot, links + 1));
    pop_budget_left = 32;
    for (int e = 0; e < 2; e++) begin
      resp_mode[e] = KEEP;
      pop_mode[e] = POP_BUDGET;
    end
    while (pages.size() < 4 && count < 400) begin
      @(negedge clk);
      count++;
      for (int e = 0; e < 2; e++) begin
        while (held[e].size() > 0 && pages.size() < 4) begin
          int page = held[e].pop_front();
          bit used = 1'b0;
          foreach (pages[i])
            if (pages[i] % 8 == page % 8)
              used = 1'b1;
          if (used)
            push_link(e, 1, page, 0, 0, 0);
          else
            pages.push_back(page);
        end
      end
    end
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_OFF;
    cycles(8);
    for (int e = 0; e < 2; e++)
      while (held[e].size() > 0)
        push_link(e, 1, held[e].pop_front(), 0, 0, 0);
    if (pages.size() < 4) begin
      fail("stimulus: no four pages in four banks");
      return;
    end
    foreach (pages[i]) begin
      push_link(i % 2, 0, pages[i], 20 + i, 1, 1);
      for (int j = 0; j < links; j++)
        push_link((i + j) % 2, 0, pages[i], 20 + i, 1, 0);
    end
    wait_idle(40, "both rendering links");
    foreach (pages[i])
      push_link(i % 2, 1, pages[i], 20 + i, 0, 0);
    wait_idle(40, "both rendering seals");
    for (int e = 0; e < 2; e++)
      scene_done(e);
    while (slot_state[1 - first_slot] != RENDERING || now - last_op3_edge < 80)
      @(negedge clk);

    // Retires to four banks on seven channels keep the pending-tile drain of that slot
    // busy in every cycle, and the eighth channel frees the page that holds the other
    phase($sformatf("slot %0d goes idle while the pending tiles of slot %0d are taken back", first_slot, 1 - first_slot));
    for (int j = 0; j < links / 2; j++)
      foreach (pages[i])
        push_retire((4 * j + i) % (CORES - 1), pages[i], 0, 3, 20 + i, 0);
    cycles(50);
    push_retire(CORES - 1, held_page, 1, 0, 31, 0);
    wait_render(first_slot, "both rendering first slot");
    done_edge = now;
    cycles(200);
    check_status($sformatf("slot %0d idle while slot %0d drains", first_slot, 1 - first_slot));
    $display("[tb] %0t ns: next scene opened %0d edges after the render of slot %0d finished", $realtime,
             scene_start_edge - done_edge, first_slot);
    if (agents_idle())
      fail("stimulus: the retires ended before STATUS was read");
    wait_idle(40, "both rendering retires");
    foreach (pages[i])
      push_retire(i, pages[i], 0, 1, 20 + i, 0);
    wait_idle(40, "both rendering last done bits");
    foreach (pages[i])
      push_retire(i, pages[i], 1, 0, 20 + i, 0);
    wait_render(1 - first_slot, "both rendering second slot");
  endtask

  task automatic test_picks();
    int events = 0;
    int held_page = -1;
    power_up();
    set_cores(0, 1);
    check_all_macrotiles("after reset");

    // Scene q bins in slot q mod 2 and puts macrotile m at position (m + q / 2) mod 4 of its block
    for (int q = 0; q < 8; q++) begin
      int rotation = q / 2;
      if (q > 0)
        idle_under_traffic(q - 1, held_page, 31);
      phase($sformatf("picks scene %0d in slot %0d, rotation %0d: bin 80 pages over 32 macrotiles", q, bin_slot, rotation));
      wait_render(1 - bin_slot, "picks other slot");
      set_low_water(0);
      for (int m = 0; m < 32; m++)
        bin_pages(m % 2, m, 4 - (m + rotation) % 4);
      for (int e = 0; e < 2; e++)
        pop_mode[e] = POP_DEMAND;
      wait_idle(40, "picks binning");
      for (int e = 0; e < 2; e++)
        for (int i = 0; i < 4; i++)
          mark(e, i);
      wait_idle(10, "first block marks");
      set_low_water(4095);

      for (int j = 0; j < 8; j++) begin
        int order [4];
        for (int p = 0; p < 4; p++)
          order[p] = 4 * j + (p - rotation + 4) % 4;
        wait_events(events + 1, 3000, $sformatf("picks scene %0d block %0d", q, j));
        expect_event(events, 4, order[0], order[1], order[2], order[3]);
        events++;

        // Mark the next block while this partial render is stalled, so it is ranked only afterwards
        for (int c = 0; c < CORES; c++)
          core_hold[c] = 1'b1;
        if (j < 7)
          for (int e = 0; e < 2; e++)
            for (int i = 0; i < 4; i++)
              mark(e, 4 * (j + 1) + i);
        cycles(60);
        if (j == 0 && q < 2)
          check_status("picks stalled");
        for (int c = 0; c < CORES; c++)
          core_hold[c] = 1'b0;
      end
      wait_cores("picks partial renders");
      for (int e = 0; e < 2; e++)
        pop_mode[e] = POP_OFF;
      hold_render(held_page, 31);
      for (int e = 0; e < 2; e++)
        scene_done(e);
      wait_scene(q + 1, "picks next scene");
    end
    idle_under_traffic(7, held_page, 31);
    wait_render(1 - bin_slot, "picks last render");
    both_rendering();

    // Swap the roles of the slots with a scene that links nothing
    phase("scene that links nothing, so that the other slot is held open next");
    for (int e = 0; e < 2; e++)
      scene_done(e);
    wait_scene(scenes_started + 1, "picks swap scene");
    both_rendering();
    wait_cores("picks end");
    cycles(40);
    check_counters("picks end");
    check_status("picks end");
  endtask

  // ---------------------------------------------------------------------------
  // Scene switch

  task automatic test_scenes();
    power_up();
    set_cores(0, 2);

    phase("scene 0: bin macrotiles 0 to 15 with both engines");
    for (int m = 0; m < 16; m++) begin
      bin_pages(0, m, 1 + m % 3);
      bin_pages(1, m, 1 + (m + 1) % 3);
    end
    for (int e = 0; e < 2; e++) begin
      pop_mode[e] = POP_DEMAND;
      for (int m = 0; m < 16; m++)
        mark(e, m);
    end
    wait_idle(80, "scene 0 binning");

    phase("partial render with slow cores, then scene 1 links at once");
    set_cores(30, 10);
    set_low_water(4095);
    wait_events(1, 400, "scene 0 partial");
    set_low_water(0);
    while (slot_tiles[0] == 0)
      @(negedge clk);
    page_ready_random = 1'b1;
    pop_latency_check = 1'b0;
    for (int e = 0; e < 2; e++) begin
      scene_done(e);
      for (int m = 0; m < 12; m++)
        bin_pages(e, m, 1 + (m + e) % 2);
      for (int m = 0; m < 6; m++)
        mark(e, m);
    end
    wait_scene(1, "scene 1 start");
    if (retires_total == 0 || partial_tiles_left[0] == 0)
      $display("[tb] note: partial-render retires had drained before scene 1 started");
    wait_idle(100, "scene 1 binning");
    page_ready_random = 1'b0;
    pop_latency_check = 1'b1;
    phase("scene 1 counts in the binning slot");
    for (int m = 0; m < macrotiles; m++)
      check_macrotile(m, "scene 1");
    set_cores(0, 3);

    phase("scene 1 ends; scene 2 links nothing");
    for (int e = 0; e < 2; e++) begin
      scene_done(e);
      scene_done(e);
    end
    wait_scene(2, "scene 2 start");
    wait_scene(3, "scene 3 start");
    phase("scene 3 bins a little, scene 4 waits for slot 0");
    for (int e = 0; e < 2; e++) begin
      bin_pages(e, 5 + e, 2);
      mark(e, 5);
      mark(e, 6);
      scene_done(e);
    end
    wait_scene(4, "scene 4 start");
    wait_idle(100, "scene 4");
    wait_render(1, "scene 3 render");
    wait_cores("scene 3 render");
    cycles(40);
    check_status("scene 4");
    check_counters("scenes end");
    if (pops_across_switch == 0)
      fail("stimulus: no pop request waited across a scene switch");
    expect_reg(A_STATUS, 32'h0004_0003, 32'hffff_007f, "scene 4 binning in slot 0");
  endtask

  // ---------------------------------------------------------------------------
  // Pops that meet a scene-binned word

  // Bin a few macrotiles with both engines, so that the render has pages to retire
  task automatic bin_a_little(input int base, input string what);
    for (int e = 0; e < 2; e++) begin
      for (int m = base; m < base + 4; m++)
        bin_pages(e, m, 1 + (m + e) % 2);
      pop_mode[e] = POP_DEMAND;
    end
    wait_idle(40, what);
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_OFF;
  endtask

  // Drive a scene end step by step from one falling edge. At step pop_at[e] engine e starts
  // pops[e] pops, at step op3_at[e] it offers op 3 and at step release_at[e] it raises
  // tiler_page_ready. What is set at step k is sampled at edge k + 1.
  task automatic end_scene_steps(input int pops [2], input int pop_at [2], input int op3_at [2],
                                 input int release_at [2], input string what);
    int last = 0;
    int ends [2];
    int count = 0;

    for (int e = 0; e < 2; e++) begin
      ends[e] = op3_count[e];
      pop_log[e].delete();
      take_log[e].delete();
      if (pop_at[e] > last)
        last = pop_at[e];
      if (op3_at[e] > last)
        last = op3_at[e];
      if (release_at[e] > last)
        last = release_at[e];
    end

    @(negedge clk);
    for (int k = 0; k <= last; k++) begin
      for (int e = 0; e < 2; e++) begin
        if (k == pop_at[e] && pops[e] > 0) begin
          pop_quota[e] = pops[e];
          pop_mode[e] = POP_COUNT;
        end
        if (k == op3_at[e])
          push_link(e, 3, 0, 0, 0, 0);
        if (k == release_at[e])
          page_stall[e] = 1'b0;
      end
      if (k < last)
        @(negedge clk);
    end

    // Wait for both op 3s and for the takes of engines that do not stall
    while ((op3_count[0] == ends[0] || op3_count[1] == ends[1]) && count < 400) begin
      @(negedge clk);
      count++;
    end
    cycles(8);
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_OFF;
    if (count == 400) begin
      fail($sformatf("%s: op 3 not accepted (engine 0 %0d, engine 1 %0d)", what, op3_count[0] - ends[0], op3_count[1] - ends[1]));
      return;
    end

    // Confirm that the pops and takes met the op 3 where intended
    for (int e = 0; e < 2; e++) begin
      string offsets = "";
      if (pop_log[e].size() != pops[e])
        fail($sformatf("stimulus: %s: engine %0d made %0d pops, intended %0d", what, e, pop_log[e].size(), pops[e]));
      foreach (pop_log[e][i]) begin
        offsets = {offsets, $sformatf(" %0d", pop_log[e][i] - op3_edge[e])};
        if (pop_log[e][i] - op3_edge[e] != pop_at[e] + i - op3_at[e])
          fail($sformatf("stimulus: %s: engine %0d pop %0d accepted %0d edges from its op 3, intended %0d", what, e, i,
                         pop_log[e][i] - op3_edge[e], pop_at[e] + i - op3_at[e]));
      end
      if (release_at[e] >= 0 && pops[e] > 0) begin
        if (take_log[e].size() == 0)
          fail($sformatf("stimulus: %s: engine %0d took no page", what, e));
        else if (take_log[e][0] - op3_edge[e] != release_at[e] - op3_at[e])
          fail($sformatf("stimulus: %s: engine %0d took its first page %0d edges from its op 3, intended %0d", what, e,
                         take_log[e][0] - op3_edge[e], release_at[e] - op3_at[e]));
      end
      $display("[tb] %0t ns: %s: engine %0d op 3 at edge %0d, pops at%s%s", $realtime, what, e, op3_edge[e],
               pops[e] > 0 ? offsets : " none", pops[e] > 0 ? " edges from it" : "");
    end
  endtask

  // Take each queued page and return it at the same edge, with first set
  task automatic return_at_take(input int e, input int pages, input int mt);
    int returned = 0;
    int count = 0;
    carry_back[e] = 1'b0;
    while (returned < pages && count < 200) begin
      @(negedge clk);
      count++;
      // Both are registered outputs, so their values now are the ones sampled at the next edge
      if (tiler_page_valid[e] && tiler_link_ready[e] && !link_cur_valid[e] && link_q[e].size() == 0) begin
        tiler_page_ready[e] = 1'b1;
        tiler_link_valid[e] = 1'b1;
        tiler_link_data[24 * e +: 24] = link_word(1, int'(tiler_page_id[13 * e +: 13]), mt, 1, 0);
        link_cur_meta[e] = 0;
        returned++;
      end
    end
    @(negedge clk);
    page_stall[e] = 1'b0;
    carry_back[e] = 1'b1;
    if (returned < pages)
      fail($sformatf("engine %0d returned %0d of %0d pages at their take", e, returned, pages));
  endtask

  task automatic expect_carried(input int e, input int earlier, input int pages, input string what);
    if (carried_total[e] - earlier != pages)
      fail($sformatf("stimulus: %s: engine %0d took %0d pages after its op 3, intended %0d", what, e,
                     carried_total[e] - earlier, pages));
  endtask

  // Wait for the render of slot s and read its 4,096 free pages
  task automatic expect_slot_idle(input int s, input string what);
    wait_render(s, what);
    wait_cores(what);
    cycles(40);
    expect_reg(A_FREE_COUNT, 32'(SLOT_PAGES) << (16 * s), 32'h1fff << (16 * s), $sformatf("%s, slot %0d idle,", what, s));
    check_counters(what);
    check_status(what);
  endtask

  task automatic wait_tiles(input int s, input string what);
    int count = 0;
    while (slot_tiles[s] != macrotiles * 64) begin
      @(negedge clk);
      count++;
      if (count == 60000) begin
        fail($sformatf("%s: slot %0d dispatched %0d tiles of %0d", what, s, slot_tiles[s], macrotiles * 64));
        break;
      end
    end
  endtask

  // Read the error counters only, while the other slot's render still moves FREE_COUNT
  task automatic check_errors(input string what);
    expect_reg(A_ERRORS_A, model_errors_a(), 32'hffff_ffff, {what, " ERRORS_A"});
    check_errors_b(what);
  endtask

  task automatic test_end_pops();
    int carried_before [2];
    int pages [$];
    int hold_page;
    int kept_page;
    power_up();
    set_cores(0, 2);

    phase("scene 0: bin macrotiles 0 to 3, engine 0 pops four pages and returns them to macrotile 1");
    bin_a_little(0, "scene 0 binning");
    pop_quota[0] = 4;
    pop_mode[0] = POP_COUNT;
    wait_held(0, 4, "four pops");
    pop_mode[0] = POP_OFF;
    while (held[0].size() > 0)
      push_link(0, 1, held[0].pop_front(), 1, 0, 0);
    wait_idle(24, "four returns");
    check_counters("scene 0 binned");

    // Engine 0 pops with its op 3, engine 1 ends the scene 18 edges later
    phase("scene 0 ends: engine 0 pop accepted at the edge of its op 3");
    carried_before = carried_total;
    carry_mt[0] = 1;
    carry_first[0] = 0;
    end_scene_steps('{1, 0}, '{2, 0}, '{2, 20}, '{-1, -1}, "scene 0 end");
    wait_scene(1, "scene 1 after a pop with op 3");
    expect_carried(0, carried_before[0], 1, "scene 0 end");
    expect_carried(1, carried_before[1], 0, "scene 0 end");
    wait_idle(24, "scene 0 page returned");
    check_errors("scene 0 page returned");
    expect_slot_idle(0, "scene 0 render");

    // Both op 3s at one edge, engine 0 popping one edge before and engine 1 with it
    phase("scene 1 ends: engine 0 pop one edge before its op 3, engine 1 pop with its op 3, first set on the return");
    bin_a_little(8, "scene 1 binning");
    carried_before = carried_total;
    carry_mt[0] = 2;
    carry_first[0] = 0;
    carry_mt[1] = 3;
    carry_first[1] = 1;
    end_scene_steps('{1, 1}, '{2, 3}, '{3, 3}, '{-1, -1}, "scene 1 end");
    wait_scene(2, "scene 2 in slot 0");
    expect_carried(0, carried_before[0], 1, "scene 1 end");
    expect_carried(1, carried_before[1], 1, "scene 1 end");
    wait_idle(24, "scene 1 pages returned");
    check_macrotile(2, "return ignores first");
    check_macrotile(3, "return ignores first");
    check_errors("scene 1 pages returned");
    expect_slot_idle(1, "scene 1 render");

    // A sealed page that no tile references keeps slot 0 rendering until it is retired
    phase("scene 2: engine 1 seals a page to macrotile 5 that keeps slot 0 rendering");
    pop_quota[1] = 1;
    pop_mode[1] = POP_COUNT;
    wait_held(1, 1, "held page");
    pop_mode[1] = POP_OFF;
    hold_page = held[1].pop_front();
    push_link(1, 1, hold_page, 5, 0, 1);
    bin_a_little(16, "scene 2 binning");

    phase("scene 2 ends: engine 0 four pops back to back, two still in flight at its op 3, first page taken at the op 3 edge");
    carried_before = carried_total;
    carry_back[0] = 1'b0;
    page_stall[0] = 1'b1;
    carry_mt[1] = 4;
    carry_first[1] = 0;
    end_scene_steps('{4, 1}, '{1, 9}, '{4, 10}, '{4, -1}, "scene 2 end");
    wait_scene(3, "scene 3 in slot 1");
    expect_carried(0, carried_before[0], 4, "scene 2 end");
    expect_carried(1, carried_before[1], 1, "scene 2 end");
    wait_idle(24, "engine 1 page returned");
    pages = carried[0];
    if (pages.size() != 4) begin
      fail("stimulus: engine 0 does not hold four pages of slot 0");
      return;
    end

    // Links that the rule does not cover
    phase("page of the rendering slot that is still counted: owner error from either engine");
    push_link(1, 1, hold_page, 5, 0, 0);
    push_link(0, 1, hold_page, 5, 0, 0);
    step("counted page");
    expect_errors(E_OWNER, 2, "counted page of the rendering slot");

    phase("engine 0 page as a link, as a seal of increment 1 and from engine 1: owner errors");
    push_link(0, 0, pages[0], 6, 0, 0);
    push_link(0, 1, pages[1], 6, 0, 1);
    step("wrong form");
    push_link(1, 1, pages[2], 6, 0, 0);
    step("wrong engine");
    expect_errors(E_OWNER, 5, "links outside the rule");
    if (macrotiles < 64) begin
      push_link(0, 1, pages[3], macrotiles, 0, 0);
      step("macrotile range");
      expect_errors(E_OWNER, 6, "return to a macrotile out of range");
    end
    check_errors("links outside the rule");

    phase("engine 0 returns its four pages to macrotile 6 with first set, then one of them again");
    foreach (pages[i])
      push_link(0, 1, pages[i], 6, 1, 0);
    step("returns after refused links");
    check_macrotile(6, "return ignores first");
    check_errors("four pages back");
    push_link(0, 1, pages[3], 6, 0, 0);
    step("second return");
    expect_errors(E_OWNER, macrotiles < 64 ? 7 : 6, "page returned twice");
    push_retire(0, hold_page, 1, 0, 5, 0);
    expect_slot_idle(0, "scene 2 render");
    reg_write_ok(A_ERRORS_B, 32'h0);
    check_counters("ERRORS_B cleared");

    // Engine 1 keeps tiler_page_ready low until the next scene has opened
    phase("scene 3 ends: engine 0 pop with its op 3, engine 1 with four pages queued and none taken at its op 3");
    bin_a_little(24, "scene 3 binning");
    carried_before = carried_total;
    carry_back[0] = 1'b1;
    carry_mt[0] = 8;
    carry_first[0] = 1;
    page_stall[1] = 1'b1;
    carry_back[1] = 1'b0;
    end_scene_steps('{1, 4}, '{2, 4}, '{2, 12}, '{-1, -1}, "scene 3 end");
    wait_scene(4, "scene 4 in slot 0");
    expect_carried(0, carried_before[0], 1, "scene 3 end");
    expect_carried(1, carried_before[1], 0, "scene 3 end, before the takes");

    phase("scene 4: engine 1 takes its four pages of slot 1 and returns each at the edge that takes it");
    return_at_take(1, 4, 7);
    expect_carried(1, carried_before[1], 4, "scene 3 end");
    wait_idle(24, "late takes");
    for (int m = 7; m <= 8; m++)
      check_macrotile(m, "return ignores first");
    check_errors("late takes");
    expect_slot_idle(1, "scene 3 render");

    phase("scene 4 ends plainly, scene 5 opens in slot 1");
    bin_a_little(4, "scene 4 binning");
    for (int e = 0; e < 2; e++)
      scene_done(e);
    wait_scene(5, "scene 5 in slot 1");
    expect_slot_idle(0, "scene 4 render");

    // The page is taken one edge before the op 3, so the engine had it in time to link it
    phase("scene 5 ends: engine 0 takes a page one edge before its op 3 and returns it after the switch");
    carried_before = carried_total;
    page_stall[0] = 1'b1;
    end_scene_steps('{1, 0}, '{0, 0}, '{4, 8}, '{3, -1}, "scene 5 end");
    wait_scene(6, "scene 6 in slot 0");
    expect_carried(0, carried_before[0], 0, "scene 5 end");
    if (held[0].size() != 1) begin
      fail("stimulus: engine 0 holds no page taken before its op 3");
      return;
    end
    kept_page = held[0].pop_front();
    push_link(0, 1, kept_page, 1, 0, 0);
    step("page taken before op 3");
    expect_errors(E_OWNER, 1, "page taken before op 3");
    wait_tiles(1, "scene 5 render");
    wait_cores("scene 5 render");
    cycles(200);
    expect_reg(A_FREE_COUNT, 32'(SLOT_PAGES - 1) << 16, 32'h1fff_0000, "slot 1 short of the page taken before op 3, FREE_COUNT");
    check_counters("end_pops end");
    check_status("end_pops end");
    $display("[tb] %0d pages returned after a scene-binned word", carried_total[0] + carried_total[1]);
  endtask

  // ---------------------------------------------------------------------------
  // Credits

  task automatic test_credits();
    power_up();
    set_cores(0, 0);

    phase("credits above four are ignored");
    for (int c = 0; c < CORES; c++) begin
      credit_spurious[c] = 3;
      core_hold[c] = 1'b1;
    end
    cycles(20);

    phase("scene 0 links nothing; cores hold their buffers");
    for (int e = 0; e < 2; e++)
      scene_done(e);
    wait_scene(1, "scene 1 start");
    cycles(400);
    for (int c = 0; c < CORES; c++)
      if (tiles_received[c] != 4)
        fail($sformatf("core %0d received %0d tiles with four credits", c, tiles_received[c]));

    phase("cores starved at different rates; core 5 starved for 2000 cycles");
    for (int c = 0; c < CORES; c++) begin
      core_hold[c] = c == 5;
      core_delay[c] = c;
      core_jitter[c] = 3 * c;
    end
    for (int i = 0; i < 40; i++) begin
      cycles(50);
      for (int c = 0; c < CORES; c++)
        if (c != 5)
          core_hold[c] = below(3) == 0;
    end
    for (int c = 0; c < CORES; c++)
      core_hold[c] = 1'b0;
    wait_render(0, "starved render");

    phase("scene 1 links nothing; scene 2 needs slot 0 idle");
    for (int c = 0; c < CORES; c++) begin
      core_delay[c] = 0;
      core_jitter[c] = 1;
    end
    for (int e = 0; e < 2; e++)
      scene_done(e);
    wait_scene(2, "scene 2 start");
    for (int i = 0; i < 30; i++) begin
      cycles(40);
      for (int c = 0; c < CORES; c++)
        core_hold[c] = below(2) == 0;
    end
    for (int c = 0; c < CORES; c++)
      core_hold[c] = 1'b0;
    wait_render(1, "scene 1 render");
    wait_cores("credits end");
    for (int c = 0; c < CORES; c++)
      if (tiles_received[c] != 2 * 8 * macrotiles)
        fail($sformatf("core %0d received %0d tiles, expected %0d", c, tiles_received[c], 16 * macrotiles));
    cycles(40);
    check_counters("credits end");
  endtask

  // ---------------------------------------------------------------------------
  // Review cases on an empty slot

  // Pop every page of slot 0 and keep them
  task automatic drain_slot();
    for (int e = 0; e < 2; e++) begin
      resp_mode[e] = KEEP;
      pop_mode[e] = POP_ALWAYS;
    end
    wait_overflow(overflow_events + 1, "drain");
    cycles(20);
    if (held[0].size() + held[1].size() != SLOT_PAGES)
      fail($sformatf("slot drained after %0d pops, expected 4096", held[0].size() + held[1].size()));
  endtask

  task automatic wait_free_taken(input int pages [$], input string what);
    int count = 0;
    bit all;
    do begin
      @(negedge clk);
      count++;
      all = 1'b1;
      foreach (pages[i])
        if (owned(pages[i]) || page_free[pages[i]])
          all = 1'b0;
      if (count == 200) begin
        fail($sformatf("%s: freed pages not handed out again within 200 cycles", what));
        break;
      end
    end while (!all);
  endtask

  // Check every macrotile of the binning slot
  task automatic check_all_macrotiles(input string what);
    for (int m = 0; m < macrotiles; m++)
      check_macrotile(m, what);
  endtask

  // Take 128 pages, 16 in each bank over four words, so that each word keeps one
  // write-back buffer entry and every access after its first is forwarded from it
  task automatic record_sweep();
    int pages [8][16];
    int fill [8];
    int popped [$];
    int count = 0;

    phase("record sweep: pop 128 pages, four words in each bank");
    pop_budget_left = 128;
    for (int e = 0; e < 2; e++) begin
      resp_mode[e] = KEEP;
      pop_mode[e] = POP_BUDGET;
    end
    while (held[0].size() + held[1].size() < 128 && count < 2000) begin
      @(negedge clk);
      count++;
    end
    for (int e = 0; e < 2; e++) begin
      pop_mode[e] = POP_OFF;
      foreach (held[e][i])
        popped.push_back(held[e][i]);
      held[e].delete();
    end
    popped.sort();
    for (int b = 0; b < 8; b++)
      fill[b] = 0;
    foreach (popped[i]) begin
      int b = popped[i] % 8;
      if (fill[b] < 16)
        pages[b][fill[b]] = popped[i];
      fill[b]++;
    end
    for (int b = 0; b < 8; b++) begin
      if (fill[b] != 16) begin
        fail($sformatf("stimulus: %0d of the first 128 pages fall in bank %0d, expected 16", fill[b], b));
        return;
      end
    end

    // Both engines link into one bank at a time, so they meet at its crossbar port in every cycle
    phase("record sweep: 86 links of 3 to each page, owner k, three first links each");
    for (int b = 0; b < 8; b++)
      for (int j = 0; j < 86; j++)
        for (int k = 0; k < 16; k++)
          push_link(k % 2, 0, pages[b][k], k, j < 3 ? 1 : 0, 3);
    wait_idle(40, "record sweep links");
    check_all_macrotiles("record sweep counts 258");

    phase("record sweep: retire 100 with one done bit, then 158 with two");
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 16; k++) begin
        push_retire((b + k) % CORES, pages[b][k], 100, 1, k, 0);
        push_retire((b + k) % CORES, pages[b][k], 158, 3, k, 0);
      end
    end
    wait_idle(40, "record sweep retires");
    check_counters("record sweep first pass");

    phase("record sweep: relink each page to owner 31-k, seal at 3, retire 1 and 2");
    for (int b = 0; b < 8; b++)
      for (int j = 0; j < 3; j++)
        for (int k = 0; k < 16; k++)
          push_link(k % 2, j == 2 ? 1 : 0, pages[b][k], 31 - k, 1, 1);
    wait_idle(40, "record sweep relinks");
    check_all_macrotiles("record sweep second owners");
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 16; k++) begin
        push_retire((b + k + 3) % CORES, pages[b][k], 1, 1, 31 - k, 0);
        push_retire((b + k + 3) % CORES, pages[b][k], 2, 3, 31 - k, 0);
      end
    end
    wait_idle(40, "record sweep frees");
    check_all_macrotiles("record sweep end");
    check_counters("record sweep end");
    if (err_count[E_UNDERFLOW] + err_count[E_OWNER] + err_count[E_SEALED] + err_count[E_OVERFLOW] + err_count[E_TILES] != 0)
      fail("stimulus: record sweep caused errors in the model");
  endtask

  task automatic test_banks();
    int burst [$];
    power_up();
    record_sweep();

    phase("drain slot 0 and give pages their roles");
    drain_slot();
    for (int i = 0; i < 8; i++) begin
      push_link(i % 2, 1, 32'h001 + 32 * i, 1, 0, 1);
      push_link(i % 2, 1, 32'h101 + 32 * i, 1, 0, 1);
      push_link(i % 2, 0, 32'h301 + 32 * i, 2, 0, 3);
    end
    for (int i = 0; i < 3; i++)
      push_link(0, 1, 32'h201 + 32 * i, 1, 0, 1);
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        push_link(i % 2, 1, 32'h400 + b + 32 * i, 1, 0, 1);
        push_link(i % 2, 1, 32'h500 + b + 32 * i, 1, 0, 1);
        push_link(i % 2, 0, 32'h600 + b + 32 * i, 2, 0, 3);
      end
    end
    push_link(0, 1, 32'h040, 4, 0, 1);
    push_link(1, 0, 32'h048, 4, 0, 3);
    push_link(1, 1, 32'h048, 4, 0, 0);
    push_link(0, 0, 32'h050, 4, 0, 2);
    push_link(0, 0, 32'h058, 4, 0, 2);
    push_link(0, 1, 32'h000, 5, 0, 1);
    push_link(1, 1, 32'h008, 5, 0, 1);
    push_link(0, 1, 32'h100, 12, 1, 1);
    push_link(1, 1, 32'h108, 12, 1, 1);
    wait_idle(40, "roles");
    check_macrotile(12, "tile linked by both engines");
    push_measure = 1'b1;

    phase("DR-1: three retires to bank 1 in one cycle with links due");
    burst = {32'h201, 32'h221, 32'h241};
    for (int i = 0; i < 3; i++)
      push_retire(i, burst[i], 1, 0, 1, 0);
    for (int i = 0; i < 12; i++)
      push_link(i % 2, 0, 32'h301 + 32 * (i % 8), 2, 0, 1);
    wait_free_taken(burst, "three retires");
    wait_idle(20, "three retires");
    $display("[tb] DR-1 three retires: worst handout %0d cycles after push deadline base", worst_push_latency);

    phase("DR-1: eight retires to bank 1 in one cycle, twice");
    for (int round = 0; round < 2; round++) begin
      burst.delete();
      for (int c = 0; c < CORES; c++) begin
        burst.push_back(32'h001 + 256 * round + 32 * c);
        push_retire(c, burst[c], 1, 0, 1, 0);
      end
      for (int i = 0; i < 16; i++)
        push_link(i % 2, 0, 32'h301 + 32 * (i % 8), 2, 0, 1);
      wait_free_taken(burst, "eight retires");
      wait_idle(20, "eight retires");
    end

    phase("DR-1 in every bank: eight retires to one bank in one cycle with sixteen links due, twice");
    for (int b = 0; b < 8; b++) begin
      for (int round = 0; round < 2; round++) begin
        burst.delete();
        for (int c = 0; c < CORES; c++) begin
          burst.push_back(32'h400 + 256 * round + b + 32 * c);
          push_retire(c, burst[c], 1, 0, 1, 0);
        end
        for (int i = 0; i < 16; i++)
          push_link(i % 2, 0, 32'h600 + b + 32 * (i % 8), 2, 0, 1);
        wait_free_taken(burst, $sformatf("eight retires to bank %0d", b));
        wait_idle(20, "eight retires");
      end
      $display("[tb] bank %0d bursts: worst handout %0d cycles after the push deadline base", b, worst_push_latency);
    end

    phase("DR-2: two updates to one word in one cycle (0x040 freed, 0x048 kept)");
    push_retire(0, 32'h040, 1, 0, 4, 0);
    push_retire(1, 32'h048, 1, 0, 4, 0);
    burst = {32'h040};
    wait_free_taken(burst, "0x040");
    wait_idle(20, "0x040");
    push_link(0, 0, 32'h040, 4, 0, 1);
    wait_idle(20, "0x040 relinked");

    phase("DR-2: four updates to one word in one cycle, links and retires mixed");
    push_link(0, 0, 32'h050, 4, 0, 1);
    push_link(1, 0, 32'h058, 4, 0, 1);
    push_retire(2, 32'h048, 1, 0, 4, 0);
    push_retire(3, 32'h040, 1, 0, 4, 0);
    wait_idle(30, "four updates");

    phase("DR-2: updates to one word in consecutive cycles");
    push_retire(4, 32'h050, 1, 0, 4, 0);
    cycles(1);
    push_link(0, 0, 32'h058, 4, 0, 1);
    cycles(1);
    push_retire(5, 32'h048, 1, 0, 4, 0);
    cycles(1);
    push_link(1, 1, 32'h040, 4, 0, 2);
    cycles(1);
    push_retire(6, 32'h058, 2, 0, 4, 0);
    cycles(1);
    push_retire(7, 32'h050, 1, 0, 4, 0);
    burst = {32'h048};
    wait_free_taken(burst, "0x048");
    wait_idle(30, "consecutive");
    check_macrotile(4, "one word");

    phase("merged free: pages 0 and 8 retired together");
    push_retire(0, 32'h000, 1, 0, 5, 0);
    push_retire(1, 32'h008, 1, 0, 5, 0);
    burst = {32'h000, 32'h008};
    wait_free_taken(burst, "pages 0 and 8");
    wait_idle(20, "merged free");

    phase("tile linked by both engines: done mask with two bits");
    push_retire(3, 32'h100, 1, 0, 12, 0);
    cycles(4);
    push_retire(3, 32'h108, 1, 3, 12, 0);
    burst = {32'h100, 32'h108};
    wait_free_taken(burst, "tile of both engines");
    wait_idle(30, "tile of both engines");
    push_measure = 1'b0;
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_OFF;
    wait_idle(40, "banks end");
    $display("[tb] review cases: worst handout after push %0d cycles over %0d pages", worst_push_latency, push_samples);
    for (int m = 1; m <= 12; m++)
      check_macrotile(m, "banks end");
    if (err_count[E_UNDERFLOW] + err_count[E_OWNER] + err_count[E_SEALED] + err_count[E_TILES] + err_count[E_FULL] != 0)
      fail("stimulus: review cases caused errors in the model");
    check_counters("banks end");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset

  // Bin every page of the binning slot once, then end the scene
  task automatic full_scene(input string what);
    int count = 0;
    pop_budget_left = SLOT_PAGES;
    for (int e = 0; e < 2; e++) begin
      resp_mode[e] = KEEP;
      pop_mode[e] = POP_BUDGET;
    end
    while (pop_budget_left > 0 || held[0].size() + held[1].size() > 0 || pops_in_flight() > 0) begin
      @(negedge clk);
      count++;
      for (int e = 0; e < 2; e++) begin
        while (held[e].size() > 0 && link_q[e].size() < 4) begin
          int page = held[e].pop_front();
          int mt = (page & 4095) % macrotiles;
          push_tile_link(e, 1, page, mt, below(64), 1);
        end
      end
      if (count == 20000) begin
        fail($sformatf("%s: pops did not finish", what));
        break;
      end
    end
    for (int e = 0; e < 2; e++) begin
      pop_mode[e] = POP_OFF;
      for (int m = 0; m < macrotiles; m++)
        mark(e, m);
      scene_done(e);
    end
  endtask

  task automatic reset_core_now(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    int pops_before;
    power_up();
    set_cores(0, 2);

    phase("traffic: scene 0 links nothing, scene 1 streams while the cores hold slot 0 tiles");
    for (int e = 0; e < 2; e++)
      scene_done(e);
    wait_scene(1, "scene 1");
    for (int c = 0; c < CORES; c++)
      core_hold[c] = 1'b1;
    for (int e = 0; e < 2; e++) begin
      resp_mode[e] = STREAM;
      pop_mode[e] = POP_ALWAYS;
    end
    stream_retire_on = 1'b1;
    cycles(300 + below(200));
    for (int c = 0; c < CORES; c++)
      if (credit_model[c] != 0)
        fail($sformatf("core %0d still holds credits before the reset", c));

    phase("rst_n alone in mid-traffic, 40 ns, with credits outstanding on every core");
    #(0.3 + 0.01 * below(80));
    fork
      reset_core_now(40.0);
      begin
        @(posedge rst_n);
        push_link(0, 2, 0, 3, 0, 0);
        push_retire(0, 32'h055, 1, 0, 0, 0);
        pop_budget_left = 2;
        for (int e = 0; e < 2; e++)
          pop_mode[e] = POP_BUDGET;
        for (int c = 0; c < CORES; c++)
          core_hold[c] = 1'b1;
        present_requests();
        if (tiler_pop_valid != 2'b11 || !tiler_link_valid[0] || !raster_retire_valid[0])
          fail("stimulus: first-cycle requests not presented");
      end
    join
    host_ack_limit = 100;
    reg_read(A_ID, data);
    host_ack_limit = 20;
    if (data[31:8] != 24'h504D01)
      fail("ID read in the first cycle after rst_n reads wrong");
    while (!filled)
      @(negedge clk);
    wait_held(0, 1, "first-cycle pops");
    wait_held(1, 1, "first-cycle pops");
    for (int e = 0; e < 2; e++)
      push_link(e, 1, held[e].pop_front(), 0, 0, 0);
    wait_idle(40, "after reset");
    expect_errors(E_UNDERFLOW, 1, "first-cycle retire");
    check_counters("after core reset");
    check_status("after core reset");
    check_macrotile(3, "first-cycle link");

    phase("DR-13: credits restart at four");
    for (int e = 0; e < 2; e++)
      scene_done(e);
    wait_scene(1, "scene 1 after reset");
    cycles(300);
    for (int c = 0; c < CORES; c++)
      if (tiles_received[c] != 4)
        fail($sformatf("core %0d received %0d tiles after the reset, expected 4", c, tiles_received[c]));
    for (int c = 0; c < CORES; c++)
      core_hold[c] = 1'b0;

    phase("DR-3: scene 1 uses every page of slot 1 once");
    full_scene("slot 1 scene");
    wait_scene(2, "scene 2");
    phase("DR-3: scene 2 uses every page of slot 0 once");
    pops_before = pops_total;
    full_scene("slot 0 scene");
    if (pops_total - pops_before != SLOT_PAGES)
      fail("stimulus: full scene did not pop 4096 pages");
    wait_render(1, "slot 1 render");
    wait_scene(3, "scene 3");
    wait_render(0, "slot 0 render");
    wait_cores("full scenes");
    cycles(40);
    check_counters("both slots back to 4096");

    phase("rst_n again from mid-scene, then one more full scene");
    for (int e = 0; e < 2; e++) begin
      resp_mode[e] = STREAM;
      pop_mode[e] = POP_ALWAYS;
    end
    stream_retire_on = 1'b1;
    cycles(200 + below(100));
    #(0.41);
    reset_core_now(40.0);
    while (!filled)
      @(negedge clk);
    check_counters("second reset");
    full_scene("scene after second reset");
    wait_scene(1, "scene 1 after second reset");
    wait_render(0, "render after second reset");
    wait_cores("second reset");
    cycles(40);
    check_counters("second reset end");

    // A full link queue at the reset edge must not survive into the next scene
    phase("rst_n with one bank's link queue full, every bank at two phases");
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 2; k++) begin
        int pages [$];
        int count = 0;
        pop_budget_left = 256;
        for (int e = 0; e < 2; e++) begin
          resp_mode[e] = KEEP;
          pop_mode[e] = POP_BUDGET;
        end
        while (held[0].size() + held[1].size() < 256 && count < 1000) begin
          @(negedge clk);
          count++;
        end
        for (int e = 0; e < 2; e++)
          pop_mode[e] = POP_OFF;

        // Take the bank's pages word by word, so that consecutive links miss the write-back buffer
        for (int r = 0; r < 4; r++)
          for (int w = 0; w < 8; w++)
            for (int e = 0; e < 2; e++)
              foreach (held[e][i])
                if (held[e][i] % 8 == b && (held[e][i] >> 5) % 8 == w && (held[e][i] >> 3) % 4 == r)
                  pages.push_back(held[e][i]);
        if (pages.size() != 32) begin
          fail($sformatf("stimulus: %0d pages of bank %0d among the first 256", pages.size(), b));
          continue;
        end
        for (int i = 0; i < 160; i++)
          push_link(i % 2, 0, pages[i % 32], 1, 0, 1);
        cycles(40 + k);
        #(0.3);
        reset_core_now(40.0);
        while (!filled)
          @(negedge clk);

        // Every bank takes a link after the reset
        pop_budget_left = 16;
        for (int e = 0; e < 2; e++) begin
          resp_mode[e] = KEEP;
          pop_mode[e] = POP_BUDGET;
        end
        count = 0;
        while (held[0].size() + held[1].size() < 16 && count < 200) begin
          @(negedge clk);
          count++;
        end
        for (int e = 0; e < 2; e++) begin
          pop_mode[e] = POP_OFF;
          while (held[e].size() > 0)
            push_link(e, 1, held[e].pop_front(), 0, 0, 0);
        end
        wait_idle(40, "links after the reset");
      end
    end
    check_counters("resets with full link queues");
  endtask

  // ---------------------------------------------------------------------------
  // Reset sweeps across a register access

  task automatic random_traffic(input int length);
    for (int e = 0; e < 2; e++) begin
      resp_mode[e] = STREAM;
      pop_mode[e] = POP_ALWAYS;
    end
    stream_retire_on = 1'b1;
    cycles(length);
  endtask

  task automatic stop_traffic();
    for (int e = 0; e < 2; e++)
      pop_mode[e] = POP_OFF;
    stream_retire_on = 1'b0;
  endtask

  // Write LOW_WATER while rst_n falls at an offset from the request
  task automatic core_reset_during_write(input int k, input real offset, input bit also_cfg, input real cfg_offset,
                                         input bit write);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    logic [31:0] data;
    int value = 100 + k;
    int old_value = low_water;
    real fall_time;
    real cfg_fall_time;
    real request_time;
    real request_at;
    real ack_time;
    random_traffic(40 + below(120));
    host_ack_limit = 200;
    fall_time = 0.0;
    cfg_fall_time = 0.0;
    // Raise the request at a cfg_clk edge 40 ns ahead so that rst_n can fall before it
    request_at = 3.37 + 10.0 * $ceil(($realtime - 3.37) / 10.0) + 40.0;
    request_time = request_at;
    fork
      begin
        #(request_at - $realtime - 1.0);
        reg_access(write, A_LOW_WATER, 32'(value), rdata, error, aborted);
      end
      begin
        fork
          begin
            #(request_at + offset - $realtime);
            fall_time = $realtime;
            reset_core_now(40.0);
          end
          begin
            if (also_cfg) begin
              #(request_at + cfg_offset - $realtime);
              cfg_fall_time = $realtime;
              cfg_rst_n = 1'b0;
              #40.0;
              cfg_rst_n = 1'b1;
            end
          end
        join
      end
    join
    ack_time = host_ack_time;
    request_time = host_req_time;
    host_ack_limit = 100;
    if (!aborted && !also_cfg) begin
      real lead = fall_time - request_time;
      real rise_time = fall_time + 40.0;
      bit taken = lead >= 20.0;
      bit after_fall = request_time > fall_time;
      bit completed_after = ack_time >= rise_time && !error;
      string access = $sformatf("sweep %0d: %s raised %0.2f ns before rst_n fell, acknowledged %0.2f ns after the fall with reg_error %b",
                                k, write ? "write" : "read", lead, ack_time - fall_time, error);
      reg_read(A_LOW_WATER, data);
      $display("[tb] %s, LOW_WATER %0d after the reset", access, data);

      // Acknowledged before the fall: not interrupted
      if (ack_time < fall_time) begin
        if (error)
          fail($sformatf("%s: refused although it ended before the reset", access));
        if (!write && rdata != old_value)
          fail($sformatf("%s: read %0d, expected %0d", access, rdata, old_value));

      // Acknowledged during the reset: only an access that the core had completed before the fall
      end else if (ack_time < rise_time) begin
        if (error)
          fail($sformatf("%s: reg_error before the reset had ended", access));
        else if (after_fall)
          fail($sformatf("%s: completed during the reset, which the core cannot have done", access));
        else if (!write && rdata != old_value)
          fail($sformatf("%s: read %0d, expected %0d", access, rdata, old_value));

      // Interrupted, acknowledged after the reset
      end else begin
        if (taken && !error)
          fail($sformatf("%s: the core had taken it, so reg_error is required", access));
        if (after_fall && error)
          fail($sformatf("%s: raised after the fall, so it must complete normally", access));
        if (!error && !write && rdata != 512)
          fail($sformatf("%s: read %0d, expected the value after the reset, 512", access, rdata));
      end

      // A refused access has no effect, and a completed one is performed once
      if (write && completed_after && data != value)
        fail($sformatf("%s: completed after the reset, but LOW_WATER reads %0d instead of %0d", access, data, value));
      if (!(write && completed_after) && data != 512)
        fail($sformatf("%s: LOW_WATER reads %0d after the reset instead of 512%s", access, data,
                       write && data == value ? " (performed again after the reset)" : ""));
    end else begin
      reg_read(A_LOW_WATER, data);
      if (data != 512 && data != value)
        fail($sformatf("sweep %0d: LOW_WATER reads %0d after both resets", k, data));
    end
    expect_reg(A_ID, {24'h504D01, 8'(macrotiles)}, 32'hffff_ffff, $sformatf("sweep %0d ID", k));
    low_water = int'(data[12:0]);
    lw_lo = low_water;
    lw_hi = low_water;
    host_ack_limit = 20;
    while (!filled)
      @(negedge clk);
  endtask

  // Write LOW_WATER while cfg_rst_n falls at an offset from the request
  task automatic cfg_reset_during_access(input int k, input real offset, input bit write);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    logic [31:0] data;
    int old_value = low_water;
    int value = 1000 + k;
    fork
      reg_access(write, write ? A_LOW_WATER : A_EVENTS, 32'(value), rdata, error, aborted);
      begin
        @(posedge reg_req);
        #(offset);
        cfg_rst_n = 1'b0;
        #40.0;
        cfg_rst_n = 1'b1;
      end
    join
    reg_read(A_LOW_WATER, data);
    if (data != old_value && !(write && data == value))
      fail($sformatf("cfg sweep %0d: LOW_WATER reads %0d, expected %0d%s", k, data, old_value,
                     write ? $sformatf(" or %0d", value) : ""));
    low_water = int'(data[12:0]);
    lw_lo = low_water;
    lw_hi = low_water;
    expect_reg(A_LOW_WATER, 32'(low_water), 32'hffff_ffff, $sformatf("cfg sweep %0d LOW_WATER again", k));
    check_errors_b($sformatf("cfg sweep %0d, kept through cfg_rst_n,", k));
  endtask

  task automatic test_reset_sweep();
    power_up();

    phase("rst_n alone at 40 ns, swept across a register write");
    for (int k = 0; k < 64; k++)
      core_reset_during_write(k, -34.63 + 1.875 * k, 1'b0, 0.0, k % 4 != 3);
    stop_traffic();
    wait_idle(40, "rst_n sweep");
    check_counters("rst_n sweep end");

    phase("cfg_rst_n alone at 40 ns, swept across an access, with traffic running");
    for (int i = 0; i < 5; i++)
      push_retire(i, 100, 1, 0, 0, 1);
    wait_idle(30, "format errors");
    random_traffic(50);
    for (int k = 0; k < 24; k++)
      cfg_reset_during_access(k, 1.13 + 4.0 * k, k % 4 != 3);
    stop_traffic();
    wait_idle(40, "cfg sweep");
    check_counters("cfg_rst_n sweep end");

    phase("both resets at 40 ns, swept across a register write");
    for (int k = 0; k < 16; k++)
      core_reset_during_write(100 + k, -19.48 + 5.0 * k, 1'b1, -19.48 + 5.0 * ((k * 7) % 16), 1'b1);
    stop_traffic();
    wait_idle(40, "both sweep");

    phase("both resets together from a random start");
    random_traffic(200);
    #(0.77);
    fork
      reset_core_now(40.0);
      begin
        cfg_rst_n = 1'b0;
        #40.0;
        cfg_rst_n = 1'b1;
      end
    join
    stop_traffic();
    expect_reg(A_LOW_WATER, 32'd512, 32'hffff_ffff, "LOW_WATER after both resets");
    while (!filled)
      @(negedge clk);
    wait_idle(40, "both together");
    check_counters("after both resets");
    check_status("after both resets");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and watchdog

  initial begin : main
    $timeformat(-9, 2, "", 0);
    reset_model();
    for (int c = 0; c < CORES; c++) begin
      core_hold[c] = 1'b0;
      core_delay[c] = 0;
      core_jitter[c] = 0;
      tiles_received[c] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_from=%d", trace_from));
    rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0)
      rng_state = 32'h1;
    $display("[tb] test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // Run the named tests in turn, each from its own power-up
    for (int i = 0; i < test_name.len(); i++) begin
      string name;
      int stop;
      stop = i;
      while (stop < test_name.len() && test_name[stop] != ",")
        stop++;
      name = test_name.substr(i, stop - 1);
      i = stop;
      case (name)
        "workload": test_workload();
        "errors": test_errors();
        "partial": test_partial();
        "scenes": test_scenes();
        "end_pops": test_end_pops();
        "credits": test_credits();
        "banks": test_banks();
        "picks": test_picks();
        "reset_core": test_reset_core();
        "reset_sweep": test_reset_sweep();
        default: fail($sformatf("unknown test %s", name));
      endcase
    end
    finish_run();
  end

  initial begin : watchdog
    automatic real limit_us = 150.0;
    automatic string name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "credits": limit_us = 60.0;
      "end_pops": limit_us = 100.0;
      "reset_core", "reset_sweep": limit_us = 250.0;
      default: limit_us = 150.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.1f us", limit_us));
    finish_run();
  end

  always @(negedge clk) begin
    if (failures > 200 && !finished)
      finish_run();
  end

endmodule
