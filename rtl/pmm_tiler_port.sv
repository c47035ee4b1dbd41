// Tiler port

module pmm_tiler_port #(
  parameter int MACROTILES = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         init_done,

  // North edge
  input  logic [1:0]   tiler_pop_valid,
  output logic [1:0]   tiler_pop_ready,
  output logic [1:0]   tiler_page_valid,
  input  logic [1:0]   tiler_page_ready,
  output logic [25:0]  tiler_page_id,
  input  logic [1:0]   tiler_link_valid,
  output logic [1:0]   tiler_link_ready,
  input  logic [47:0]  tiler_link_data,

  // West edge
  output logic         fe_overflow_valid,
  output logic         fe_overflow_slot,

  // Free stacks, bit 2s+e and field 2s+e for slot s and engine e
  output logic [3:0]   stack_pop,
  input  logic [51:0]  stack_page,
  input  logic [25:0]  free_count,

  // Tracker
  input  logic         bin_open,
  input  logic         bin_slot,
  input  logic         scene_start,
  output logic         bin_op_valid,
  output logic         bin_op_engine,
  output logic         bin_op_scene,
  output logic [5:0]   bin_op_macrotile,

  // Update crossbar
  output logic [1:0]   link_req_valid,
  output logic [45:0]  link_req_data,
  input  logic [1:0]   link_req_ready,
  input  logic [1:0]   links_pending,

  // Register block
  output logic         err_owner,
  output logic         err_empty,
  output logic         overflow_event
);

  localparam int DEPTH = 4;

  logic clear;

  assign clear = port_rst || rst;

  // Accepted transfers at this edge
  logic [1:0] pop_accept;
  logic [1:0] link_accept;
  logic [1:0] scene_done;

  assign pop_accept = tiler_pop_valid & tiler_pop_ready;
  assign link_accept = tiler_link_valid & tiler_link_ready;

  for (genvar e = 0; e < 2; e++) begin : g_op3
    assign scene_done[e] = link_accept[e] && tiler_link_data[24*e +: 2] == 2'd3;
  end

  // Close an engine from its op 3 until the next scene
  logic [1:0] closed;
  logic [1:0] closed_next;

  assign closed_next = (closed | scene_done) & ~{2{scene_start}};

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= '0;
    end else begin
      closed <= closed_next;
    end
  end

  // Register accepted pops by slot
  logic [1:0] take;

  always_ff @(posedge clk) begin
    if (rst) begin
      stack_pop <= '0;
    end else begin
      stack_pop[1:0] <= pop_accept & ~{2{bin_slot}};
      stack_pop[3:2] <= pop_accept & {2{bin_slot}};
    end
  end

  assign take = stack_pop[1:0] | stack_pop[3:2];

  // Response queues, head in entry 0
  logic [12:0]      response [2][DEPTH];
  logic [DEPTH-1:0] response_valid [2];
  logic [DEPTH-1:0] response_carry [2];
  logic [DEPTH-1:0] response_kept [2];
  logic [DEPTH-1:0] response_next [2];
  logic [1:0]       carried_taken;

  for (genvar e = 0; e < 2; e++) begin : g_response
    logic [12:0] arriving;
    logic        taken;

    assign arriving = stack_pop[2+e] ? stack_page[26 + 13*e +: 13] : stack_page[13*e +: 13];
    assign taken = response_valid[e][0] && tiler_page_ready[e];

    always_comb begin
      response_kept[e] = taken ? {1'b0, response_valid[e][DEPTH-1:1]} : response_valid[e];
      response_next[e] = response_kept[e];
      for (int i = 0; i < DEPTH; i++) begin
        if (take[e] && !response_kept[e][i] && (i == 0 || response_kept[e][(i + DEPTH - 1) % DEPTH])) begin
          response_next[e][i] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        response_valid[e] <= '0;
      end else begin
        response_valid[e] <= response_next[e];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (response_next[e][i] && !response_kept[e][i]) begin
          response[e][i] <= arriving;
        end else if (taken && i + 1 < DEPTH) begin
          response[e][i] <= response[e][(i + 1) % DEPTH];
        end
      end
    end

    // Mark pages popped at or before the engine's op 3
    // A pop accepted at the op 3 edge arrives two edges later, and scene_start
    // cannot come that soon, so closed_next still marks it.
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (response_next[e][i] && !response_kept[e][i]) begin
          response_carry[e][i] <= closed_next[e];
        end else if (taken && i + 1 < DEPTH) begin
          response_carry[e][i] <= response_carry[e][(i + 1) % DEPTH] || scene_done[e];
        end else if (scene_done[e]) begin
          response_carry[e][i] <= 1'b1;
        end
      end
    end

    assign carried_taken[e] = taken && (response_carry[e][0] || scene_done[e]);
    assign tiler_page_valid[e] = response_valid[e][0];
    assign tiler_page_id[13*e +: 13] = response[e][0];
  end

  // Room for the response of a pop accepted at the next edge
  logic [1:0] room;

  for (genvar e = 0; e < 2; e++) begin : g_room
    assign room[e] = !response_next[e][DEPTH-1] && !(response_next[e][DEPTH-2] && pop_accept[e]);
  end

  // Pages of the binning slot not yet promised to a pop
  logic [12:0] bin_free;
  logic [2:0]  promised;
  logic [6:1]  free_at_least;
  logic        spare_two;
  logic        spare_one;

  assign bin_free = bin_slot ? free_count[25:13] : free_count[12:0];
  assign promised = {2'b00, take[0]} + {2'b00, take[1]} + {2'b00, pop_accept[0]} + {2'b00, pop_accept[1]};

  for (genvar t = 1; t <= 6; t++) begin : g_free_at_least
    assign free_at_least[t] = bin_free >= 13'(t);
  end

  always_comb begin
    spare_two = 1'b0;
    spare_one = 1'b0;
    for (int s = 0; s <= 4; s++) begin
      if (promised == 3'(s)) begin
        spare_two = free_at_least[s + 2];
        spare_one = free_at_least[s + 1];
      end
    end
  end

  // Grant pop ready, alternating the last page between waiting engines
  logic [1:0] pop_open;
  logic [1:0] pop_want;
  logic [1:0] pop_waiting;
  logic [1:0] pop_ready_next;
  logic       last_page_turn;
  logic       last_page_to_1;

  assign pop_open = {2{init_done && bin_open}} & ~closed_next;
  assign pop_want = pop_open & room;
  assign pop_waiting = tiler_pop_valid & ~tiler_pop_ready;
  assign last_page_to_1 = (pop_waiting[1] && !pop_waiting[0])
                       || (pop_waiting[1] == pop_waiting[0] && last_page_turn);

  always_comb begin
    if (spare_two) begin
      pop_ready_next = pop_want;
    end else if (spare_one && pop_want == 2'b11) begin
      pop_ready_next = last_page_to_1 ? 2'b10 : 2'b01;
    end else if (spare_one) begin
      pop_ready_next = pop_want;
    end else begin
      pop_ready_next = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tiler_pop_ready <= '0;
    end else begin
      tiler_pop_ready <= pop_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_page_turn <= 1'b0;
    end else if (!spare_two && spare_one && pop_want == 2'b11) begin
      last_page_turn <= !last_page_to_1;
    end
  end

  // Send one overflow event per empty episode
  logic overflow_armed;
  logic overflow_now;

  assign overflow_now = overflow_armed && init_done && bin_open && bin_free == '0
                     && (pop_waiting & ~closed) != 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_armed <= 1'b1;
    end else if (pop_accept != 2'b00) begin
      overflow_armed <= 1'b1;
    end else if (overflow_now) begin
      overflow_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fe_overflow_valid <= 1'b0;
      fe_overflow_slot <= 1'b0;
    end else begin
      fe_overflow_valid <= overflow_now;
      fe_overflow_slot <= bin_slot;
    end
  end

  assign overflow_event = fe_overflow_valid;
  assign err_empty = fe_overflow_valid;

  // Pages of a closed slot that each engine may still return
  logic [12:0]      carried [2][DEPTH];
  logic [DEPTH-1:0] carried_valid [2];
  logic [DEPTH-1:0] carried_match [2];
  logic [1:0]       carried_return;

  for (genvar e = 0; e < 2; e++) begin : g_carried
    logic [12:0]      returned;
    logic [DEPTH-1:0] kept;
    logic [DEPTH-1:0] slot_free;
    logic             return_form;
    logic             head_match;

    assign returned = tiler_link_data[24*e + 2 +: 13];
    assign return_form = tiler_link_data[24*e +: 2] == 2'd1 && tiler_link_data[24*e + 22 +: 2] == 2'd0
                      && 7'(tiler_link_data[24*e + 15 +: 6]) < 7'(MACROTILES);

    // Match a return of increment 0 against the pages held, and the one taken now
    for (genvar i = 0; i < DEPTH; i++) begin : g_match
      assign carried_match[e][i] = carried_valid[e][i] && carried[e][i] == returned;
    end

    assign head_match = carried_taken[e] && response[e][0] == returned;
    assign carried_return[e] = return_form && (carried_match[e] != '0 || head_match);

    // Enter a taken page in the lowest free entry, and drop a returned one
    always_comb begin
      kept = carried_valid[e];
      if (link_accept[e] && return_form) begin
        kept = carried_valid[e] & ~carried_match[e];
      end
      slot_free = ~kept & (kept + 1'b1);
      if (link_accept[e] && return_form && head_match) begin
        slot_free = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        carried_valid[e] <= '0;
      end else if (carried_taken[e]) begin
        carried_valid[e] <= kept | slot_free;
      end else begin
        carried_valid[e] <= kept;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (carried_taken[e] && slot_free[i]) begin
          carried[e][i] <= response[e][0];
        end
      end
    end
  end

  // Link queues, head in entry 0
  typedef struct packed {
    logic [1:0]  op;
    logic        bad;
    logic [1:0]  increment;
    logic        first;
    logic [5:0]  macrotile;
    logic [12:0] page;
  } link_entry_t;

  link_entry_t      link_entry [2][DEPTH];
  logic [DEPTH-1:0] link_valid [2];
  logic [1:0]       head_link;
  logic [1:0]       head_drop;
  logic [1:0]       head_op;
  logic [1:0]       drop_grant;
  logic [1:0]       op_grant;
  logic [1:0]       link_dequeue;
  logic             priority_1;

  for (genvar e = 0; e < 2; e++) begin : g_link
    link_entry_t      incoming;
    logic [DEPTH-1:0] kept;
    logic [DEPTH-1:0] next;
    logic             in_range;

    // Check slot and range on entry
    always_comb begin
      incoming.op = tiler_link_data[24*e +: 2];
      incoming.page = tiler_link_data[24*e + 2 +: 13];
      incoming.macrotile = tiler_link_data[24*e + 15 +: 6];
      incoming.first = tiler_link_data[24*e + 21];
      incoming.increment = tiler_link_data[24*e + 22 +: 2];
      in_range = 7'(incoming.macrotile) < 7'(MACROTILES);
      if (carried_return[e]) begin
        incoming.first = 1'b0;
        incoming.bad = 1'b0;
      end else if (!incoming.op[1]) begin
        incoming.bad = incoming.page[12] != bin_slot || !in_range;
      end else begin
        incoming.bad = !incoming.op[0] && !in_range;
      end
    end

    always_comb begin
      kept = link_dequeue[e] ? {1'b0, link_valid[e][DEPTH-1:1]} : link_valid[e];
      next = kept;
      for (int i = 0; i < DEPTH; i++) begin
        if (link_accept[e] && !kept[i] && (i == 0 || kept[(i + DEPTH - 1) % DEPTH])) begin
          next[i] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        link_valid[e] <= '0;
      end else begin
        link_valid[e] <= next;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (next[i] && !kept[i]) begin
          link_entry[e][i] <= incoming;
        end else if (link_dequeue[e] && i + 1 < DEPTH) begin
          link_entry[e][i] <= link_entry[e][(i + 1) % DEPTH];
        end
      end
    end

    // Leave room for a link at the next edge without waiting on this edge's dequeue
    always_ff @(posedge clk) begin
      if (clear) begin
        tiler_link_ready[e] <= 1'b0;
      end else begin
        tiler_link_ready[e] <= init_done && bin_open && !closed_next[e]
                            && !link_valid[e][DEPTH-1]
                            && !(link_valid[e][DEPTH-2] && link_accept[e]);
      end
    end

    assign head_link[e] = link_valid[e][0] && !link_entry[e][0].op[1] && !link_entry[e][0].bad;
    assign head_drop[e] = link_valid[e][0] && link_entry[e][0].bad;
    assign head_op[e] = link_valid[e][0] && link_entry[e][0].op[1] && !link_entry[e][0].bad
                     && !links_pending[e];

    assign link_req_valid[e] = head_link[e];
    assign link_req_data[23*e +: 23] = {link_entry[e][0].op[0], link_entry[e][0].increment,
                                        link_entry[e][0].first, link_entry[e][0].macrotile,
                                        link_entry[e][0].page};
    assign link_dequeue[e] = (head_link[e] && link_req_ready[e]) || drop_grant[e] || op_grant[e];
  end

  // Share the tracker channel and the error pulse between the engines
  assign op_grant[0] = head_op[0] && !(head_op[1] && priority_1);
  assign op_grant[1] = head_op[1] && !(head_op[0] && !priority_1);
  assign drop_grant[0] = head_drop[0] && !(head_drop[1] && priority_1);
  assign drop_grant[1] = head_drop[1] && !(head_drop[0] && !priority_1);

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_1 <= 1'b0;
    end else if (head_op == 2'b11 || head_drop == 2'b11) begin
      priority_1 <= !priority_1;
    end
  end

  // Send ops 2 and 3 to the tracker
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_op_valid <= 1'b0;
      err_owner <= 1'b0;
    end else begin
      bin_op_valid <= op_grant != 2'b00;
      err_owner <= drop_grant != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (op_grant != 2'b00) begin
      bin_op_engine <= op_grant[1];
      bin_op_scene <= op_grant[1] ? link_entry[1][0].op[0] : link_entry[0][0].op[0];
      bin_op_macrotile <= op_grant[1] ? link_entry[1][0].macrotile : link_entry[0][0].macrotile;
    end
  end

endmodule
