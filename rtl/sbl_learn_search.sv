// ============================================================================
// sbl_learn_search.sv : probe issue and breadth-first cuckoo path search
// ============================================================================
module sbl_learn_search
  import sbl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // control
  input  logic                            start,
  input  logic                            bfs_en,
  input  logic                            use_stash,
  input  logic [KEY_BITS-1:0]             cmd_key,
  input  logic                            cmd_static,
  input  logic [7:0]                      cmd_stamp,
  output logic                            done,
  output logic                            found_match,
  output logic                            found_stash,
  output logic                            found_path,
  output logic [1:0]                      path_depth,
  output logic [2:0]                      stash_index,

  // slot of the command key
  output logic [1:0]                      target_way,
  output logic [2:0]                      target_bank,
  output logic [7:0]                      target_row,

  // move step, 0 for the command key, 1 and 2 for the occupants
  input  logic [1:0]                      step,
  output logic [1:0]                      step_way,
  output logic [2:0]                      step_bank,
  output logic [7:0]                      step_row,

  // entry of the step to be written next
  input  logic [1:0]                      load_step,
  output logic [KEY_BITS-1:0]             load_key,
  output logic                            load_static,
  output logic [7:0]                      load_stamp,

  // probe
  output logic                            prb_req,
  output logic [KEY_BITS-1:0]             prb_key,
  input  logic                            prb_grant,

  // stash compare of the key probe
  input  logic                            stash_match,
  input  logic [2:0]                      stash_match_index,

  // way results
  input  logic                            res_valid,
  input  logic                            res_probe,
  input  logic [WAYS-1:0]                 w_res_match,
  input  logic [WAYS-1:0]                 w_res_expired,
  input  logic [WAYS-1:0]                 w_res_free,
  input  logic [WAYS-1:0]                 w_res_ecc_fail,
  input  logic [WAYS-1:0][2:0]            w_res_bank,
  input  logic [WAYS-1:0][7:0]            w_res_row,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] w_rd_data
);

  localparam int PAIRS   = WAYS * (WAYS - 1);
  localparam int SOURCES = 1 + WAYS + PAIRS;

  localparam logic [1:0] LEVEL_KEY    = 2'd0;
  localparam logic [1:0] LEVEL_FIRST  = 2'd1;
  localparam logic [1:0] LEVEL_SECOND = 2'd2;

  // j-th way other than w, in ascending order
  function automatic logic [1:0] other_way(input logic [1:0] w, input int j);
    return (2'(j) < w) ? 2'(j) : 2'(j + 1);
  endfunction

  function automatic logic [1:0] pair_first(input logic [3:0] p);
    return 2'(int'(p) / (WAYS - 1));
  endfunction

  function automatic logic [1:0] pair_second(input logic [3:0] p);
    return other_way(pair_first(p), int'(p) % (WAYS - 1));
  endfunction

  // --------------------------------------------------------------------------
  // Search state
  // --------------------------------------------------------------------------
  logic              searching;
  logic              generation;
  logic              key_pending;
  logic [WAYS-1:0]   first_pending;
  logic [WAYS-1:0]   first_wait;
  logic [PAIRS-1:0]  second_pending;
  logic [PAIRS-1:0]  second_wait;
  logic              stash_hit_q;
  logic [2:0]        stash_index_q;
  logic [1:0]        key_probe_delay;

  logic              done_q;
  logic              found_match_q;
  logic              found_stash_q;
  logic              found_path_q;
  logic [1:0]        depth_q;
  logic [1:0]        path_w1;
  logic [1:0]        path_w2;
  logic [1:0]        path_w3;
  logic [3:0]        path_pair;
  logic [2:0]        dest_bank;
  logic [7:0]        dest_row;

  // stored occupants
  logic [KEY_BITS-1:0] x_key    [WAYS];
  logic                x_static [WAYS];
  logic [7:0]          x_stamp  [WAYS];
  logic [2:0]          x_bank   [WAYS];
  logic [7:0]          x_row    [WAYS];
  logic [KEY_BITS-1:0] y_key    [PAIRS];
  logic                y_static [PAIRS];
  logic [7:0]          y_stamp  [PAIRS];
  logic [2:0]          y_bank   [PAIRS];
  logic [7:0]          y_row    [PAIRS];

  // --------------------------------------------------------------------------
  // Probe tags, one per probe in flight
  // --------------------------------------------------------------------------
  logic       issue_valid;
  logic [1:0] issue_level;
  logic [3:0] issue_index;
  logic       granted;

  logic       tag_generation [8];
  logic [1:0] tag_level      [8];
  logic [3:0] tag_index      [8];
  logic [2:0] push_ptr;
  logic [2:0] pop_ptr;

  logic       result;
  logic       live;
  logic [1:0] result_level;
  logic [3:0] result_index;

  assign granted      = issue_valid & prb_grant;
  assign result       = res_valid & res_probe;
  assign result_level = tag_level[pop_ptr];
  assign result_index = tag_index[pop_ptr];
  assign live         = result & searching & (tag_generation[pop_ptr] == generation);

  always_ff @(posedge clk) begin
    if (granted) begin
      tag_generation[push_ptr] <= generation;
      tag_level[push_ptr]      <= issue_level;
      tag_index[push_ptr]      <= issue_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr <= '0;
      pop_ptr  <= '0;
    end else begin
      if (granted)
        push_ptr <= push_ptr + 1'b1;
      if (result)
        pop_ptr <= pop_ptr + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Result evaluation
  // --------------------------------------------------------------------------
  logic             live_key;
  logic             live_first;
  logic             live_second;
  logic [WAYS-1:0]  dest;
  logic [1:0]       result_w1;
  logic [1:0]       result_w2;

  assign live_key    = live && result_level == LEVEL_KEY;
  assign live_first  = live && result_level == LEVEL_FIRST;
  assign live_second = live && result_level == LEVEL_SECOND;
  assign dest        = w_res_free | w_res_expired;
  assign result_w1   = result_index[1:0];
  assign result_w2   = pair_second(result_index);

  logic             finish;
  logic             set_match;
  logic             set_stash;
  logic             set_path;
  logic [1:0]       set_depth;
  logic [1:0]       set_w1;
  logic [1:0]       set_w2;
  logic [1:0]       set_w3;
  logic [3:0]       set_pair;
  logic [WAYS-1:0]  new_first;
  logic [PAIRS-1:0] new_second;
  logic [WAYS-1:0]  first_wait_next;
  logic [PAIRS-1:0] second_wait_next;
  logic [2:0]       first_dest;
  logic [2:0]       first_movable;
  logic [WAYS-1:0]  second_dest;

  always_comb begin
    finish     = 1'b0;
    set_match  = 1'b0;
    set_stash  = 1'b0;
    set_path   = 1'b0;
    set_depth  = 2'd0;
    set_w1     = '0;
    set_w2     = '0;
    set_w3     = '0;
    set_pair   = '0;
    new_first  = '0;
    new_second = '0;

    for (int j = 0; j < WAYS - 1; j++) begin
      first_dest[j]    = dest[other_way(result_w1, j)];
      first_movable[j] = !dest[other_way(result_w1, j)] && !w_res_ecc_fail[other_way(result_w1, j)];
    end
    for (int w = 0; w < WAYS; w++)
      second_dest[w] = dest[w] && 2'(w) != result_w2;

    first_wait_next  = first_wait;
    second_wait_next = second_wait;

    // key probe: present, in the stash, free slot, or start the search
    if (live_key) begin
      if (|w_res_match) begin
        finish    = 1'b1;
        set_match = 1'b1;
        for (int w = WAYS - 1; w >= 0; w--)
          if (w_res_match[w])
            set_w1 = 2'(w);
      end else if (use_stash && stash_hit_q) begin
        finish    = 1'b1;
        set_stash = 1'b1;
      end else if (|dest) begin
        finish   = 1'b1;
        set_path = 1'b1;
        for (int w = WAYS - 1; w >= 0; w--)
          if (dest[w])
            set_w1 = 2'(w);
      end else if (!bfs_en || &w_res_ecc_fail) begin
        finish = 1'b1;
      end else begin
        new_first       = ~w_res_ecc_fail;
        first_wait_next = ~w_res_ecc_fail;
      end
    end

    // first level: an alternate slot of an occupant is free
    if (live_first) begin
      first_wait_next[result_w1] = 1'b0;
      if (|first_dest) begin
        finish    = 1'b1;
        set_path  = 1'b1;
        set_depth = 2'd1;
        set_w1    = result_w1;
        for (int j = WAYS - 2; j >= 0; j--) begin
          if (first_dest[j]) begin
            set_w2   = other_way(result_w1, j);
            set_pair = 4'(result_w1) * 4'd3 + 4'(j);
          end
        end
      end else begin
        for (int j = 0; j < WAYS - 1; j++)
          new_second[int'(result_w1) * 3 + j] = first_movable[j];
        second_wait_next = second_wait | new_second;
      end
    end

    // second level: an alternate slot of a second occupant is free
    if (live_second) begin
      second_wait_next[result_index] = 1'b0;
      if (|second_dest) begin
        finish    = 1'b1;
        set_path  = 1'b1;
        set_depth = 2'd2;
        set_w1    = pair_first(result_index);
        set_w2    = result_w2;
        set_pair  = result_index;
        for (int w = WAYS - 1; w >= 0; w--)
          if (second_dest[w])
            set_w3 = 2'(w);
      end
    end

    // nothing left in flight
    if ((live_first || live_second) && !finish &&
        first_wait_next == '0 && second_wait_next == '0)
      finish = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Probe issue
  // --------------------------------------------------------------------------
  // The issue register is refilled from the lowest pending probe, first-level
  // probes ahead of second-level ones. Because results come back in issue
  // order, every first-level result is seen before any second-level one, so
  // the first free slot found is the first in breadth-first order.
  logic [SOURCES-1:0] issue_select;
  logic [1:0]         select_level;
  logic [3:0]         select_index;
  logic               issue_load;

  always_comb begin
    issue_select = '0;
    select_level = LEVEL_KEY;
    select_index = '0;
    if (key_pending) begin
      issue_select[0] = 1'b1;
    end else if (|first_pending) begin
      select_level = LEVEL_FIRST;
      for (int w = WAYS - 1; w >= 0; w--)
        if (first_pending[w])
          select_index = 4'(w);
      issue_select[1 + int'(select_index)] = 1'b1;
    end else if (|second_pending) begin
      select_level = LEVEL_SECOND;
      for (int p = PAIRS - 1; p >= 0; p--)
        if (second_pending[p])
          select_index = 4'(p);
      issue_select[1 + WAYS + int'(select_index)] = 1'b1;
    end
  end

  // A load in the cycle that ends the search is harmless, because finish
  // clears issue_valid.
  assign issue_load = searching && (!issue_valid || prb_grant) &&
                      (key_pending || first_pending != '0 || second_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching       <= 1'b0;
      generation      <= 1'b0;
      key_pending     <= 1'b0;
      first_pending   <= '0;
      first_wait      <= '0;
      second_pending  <= '0;
      second_wait     <= '0;
      issue_valid     <= 1'b0;
      key_probe_delay <= '0;
      done_q          <= 1'b0;
    end else begin
      done_q          <= finish;
      key_probe_delay <= {key_probe_delay[0], granted && issue_level == LEVEL_KEY};

      if (start) begin
        searching      <= 1'b1;
        generation     <= !generation;
        key_pending    <= 1'b1;
        first_pending  <= '0;
        first_wait     <= '0;
        second_pending <= '0;
        second_wait    <= '0;
      end else if (finish) begin
        searching      <= 1'b0;
        key_pending    <= 1'b0;
        first_pending  <= '0;
        first_wait     <= '0;
        second_pending <= '0;
        second_wait    <= '0;
      end else begin
        if (issue_load && select_level == LEVEL_KEY)
          key_pending <= 1'b0;
        first_pending  <= (first_pending &
                           ~((issue_load && select_level == LEVEL_FIRST) ? issue_select[WAYS:1] : '0)) |
                          new_first;
        second_pending <= (second_pending &
                           ~((issue_load && select_level == LEVEL_SECOND) ? issue_select[SOURCES-1:WAYS+1] : '0)) |
                          new_second;
        first_wait     <= first_wait_next;
        second_wait    <= second_wait_next;
      end

      if (finish)
        issue_valid <= 1'b0;
      else if (issue_load)
        issue_valid <= 1'b1;
      else if (granted)
        issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_level <= select_level;
      issue_index <= select_index;
    end
  end

  // stash result of the key probe, registered at c2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_hit_q <= 1'b0;
    end else if (start) begin
      stash_hit_q <= 1'b0;
    end else if (key_probe_delay[1]) begin
      stash_hit_q <= stash_match;
    end
  end

  always_ff @(posedge clk) begin
    if (key_probe_delay[1])
      stash_index_q <= stash_match_index;
  end

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_match_q <= 1'b0;
      found_stash_q <= 1'b0;
      found_path_q  <= 1'b0;
      depth_q       <= '0;
    end else if (start) begin
      found_match_q <= 1'b0;
      found_stash_q <= 1'b0;
      found_path_q  <= 1'b0;
      depth_q       <= '0;
    end else if (finish) begin
      found_match_q <= set_match;
      found_stash_q <= set_stash;
      found_path_q  <= set_path;
      depth_q       <= set_depth;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      path_w1   <= set_w1;
      path_w2   <= set_w2;
      path_w3   <= set_w3;
      path_pair <= set_pair;
      dest_bank <= w_res_bank[set_w3];
      dest_row  <= w_res_row[set_w3];
    end
  end

  assign done        = done_q;
  assign found_match = found_match_q;
  assign found_stash = found_stash_q;
  assign found_path  = found_path_q;
  assign path_depth  = depth_q;
  assign stash_index = stash_index_q;

  // --------------------------------------------------------------------------
  // Stored occupants
  // --------------------------------------------------------------------------
  // The key probe stores the four occupants and slots in one gated group, and
  // each first-level result stores the three alternates of its occupant.
  logic key_gclk;

  sbl_clock_gate u_key_gate (
    .clk     (clk),
    .en      (live_key),
    .test_en (scan_en),
    .gclk    (key_gclk)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_occupant
    logic [KEY_BITS-1:0] key_q;
    logic                static_q;
    logic [7:0]          stamp_q;
    logic [2:0]          bank_q;
    logic [7:0]          row_q;

    always_ff @(posedge key_gclk) begin
      key_q    <= w_rd_data[w][KEY_BITS-1:0];
      static_q <= w_rd_data[w][ENT_STATIC];
      stamp_q  <= w_rd_data[w][ENT_STAMP_LSB +: 8];
      bank_q   <= w_res_bank[w];
      row_q    <= w_res_row[w];
    end

    assign x_key[w]    = key_q;
    assign x_static[w] = static_q;
    assign x_stamp[w]  = stamp_q;
    assign x_bank[w]   = bank_q;
    assign x_row[w]    = row_q;
  end

  for (genvar w1 = 0; w1 < WAYS; w1++) begin : g_alternate
    logic gclk;

    sbl_clock_gate u_gate (
      .clk     (clk),
      .en      (live_first && result_w1 == 2'(w1)),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    for (genvar j = 0; j < WAYS - 1; j++) begin : g_slot
      localparam int P  = w1 * (WAYS - 1) + j;
      localparam int W2 = (j < w1) ? j : j + 1;

      logic [KEY_BITS-1:0] key_q;
      logic                static_q;
      logic [7:0]          stamp_q;
      logic [2:0]          bank_q;
      logic [7:0]          row_q;

      always_ff @(posedge gclk) begin
        key_q    <= w_rd_data[W2][KEY_BITS-1:0];
        static_q <= w_rd_data[W2][ENT_STATIC];
        stamp_q  <= w_rd_data[W2][ENT_STAMP_LSB +: 8];
        bank_q   <= w_res_bank[W2];
        row_q    <= w_res_row[W2];
      end

      assign y_key[P]    = key_q;
      assign y_static[P] = static_q;
      assign y_stamp[P]  = stamp_q;
      assign y_bank[P]   = bank_q;
      assign y_row[P]    = row_q;
    end
  end

  // --------------------------------------------------------------------------
  // Entry select
  // --------------------------------------------------------------------------
  // One AND-OR select serves the probe issue while searching and the move
  // steps afterwards.
  logic [SOURCES-1:0]  step_select;
  logic [SOURCES-1:0]  entry_select;
  logic [KEY_BITS-1:0] entry_key;
  logic                entry_static;
  logic [7:0]          entry_stamp;

  always_comb begin
    step_select = '0;
    case (load_step)
      2'd1:    step_select[1 + int'(path_w1)] = 1'b1;
      2'd2:    step_select[1 + WAYS + int'(path_pair)] = 1'b1;
      default: step_select[0] = 1'b1;
    endcase
  end

  assign entry_select = searching ? issue_select : step_select;

  always_comb begin
    entry_key    = '0;
    entry_static = 1'b0;
    entry_stamp  = '0;
    if (entry_select[0]) begin
      entry_key    = cmd_key;
      entry_static = cmd_static;
      entry_stamp  = cmd_stamp;
    end
    for (int w = 0; w < WAYS; w++) begin
      if (entry_select[1 + w]) begin
        entry_key    = entry_key | x_key[w];
        entry_static = entry_static | x_static[w];
        entry_stamp  = entry_stamp | x_stamp[w];
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (entry_select[1 + WAYS + p]) begin
        entry_key    = entry_key | y_key[p];
        entry_static = entry_static | y_static[p];
        entry_stamp  = entry_stamp | y_stamp[p];
      end
    end
  end

  logic probe_gclk;

  sbl_clock_gate u_probe_gate (
    .clk     (clk),
    .en      (issue_load),
    .test_en (scan_en),
    .gclk    (probe_gclk)
  );

  always_ff @(posedge probe_gclk) begin
    prb_key <= entry_key;
  end

  assign prb_req = issue_valid;

  // The engine registers the step entry in its write data register.
  assign load_key    = entry_key;
  assign load_static = entry_static;
  assign load_stamp  = entry_stamp;

  // --------------------------------------------------------------------------
  // Step slots
  // --------------------------------------------------------------------------
  assign target_way  = path_w1;
  assign target_bank = x_bank[path_w1];
  assign target_row  = x_row[path_w1];

  logic [2:0] pair_bank;
  logic [7:0] pair_row;

  always_comb begin
    pair_bank = '0;
    pair_row  = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (path_pair == 4'(p)) begin
        pair_bank = y_bank[p];
        pair_row  = y_row[p];
      end
    end
  end

  always_comb begin
    case (step)
      2'd1: begin
        step_way  = path_w2;
        step_bank = pair_bank;
        step_row  = pair_row;
      end
      2'd2: begin
        step_way  = path_w3;
        step_bank = dest_bank;
        step_row  = dest_row;
      end
      default: begin
        step_way  = target_way;
        step_bank = target_bank;
        step_row  = target_row;
      end
    endcase
  end

endmodule
