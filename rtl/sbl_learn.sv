// ============================================================================
// sbl_learn.sv : learning engine, commands, moves, aging and entry access
// ============================================================================
module sbl_learn
  import sbl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            init_done,
  input  logic                            aging_en,
  input  logic [7:0]                      cfg_epoch,
  input  logic [7:0]                      cfg_lease_limit,

  // learn queue
  input  logic                            q_valid,
  input  logic [127:0]                    q_data,
  output logic                            q_pop,

  // probe
  output logic                            prb_req,
  output logic [KEY_BITS-1:0]             prb_key,
  input  logic                            prb_grant,

  // stash lookup
  input  logic                            lk_valid,
  input  logic [KEY_BITS-1:0]             lk_key,
  output logic                            lk_hit,
  output logic                            lk_expired,
  output logic                            lk_static,
  output logic [2:0]                      lk_index,

  // way results
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WAYS-1:0]                 w_res_valid,
  input  logic [WAYS-1:0]                 w_res_probe,
  input  logic [WAYS-1:0]                 w_res_match,
  input  logic [WAYS-1:0]                 w_res_expired,
  input  logic [WAYS-1:0]                 w_res_static,
  input  logic [WAYS-1:0]                 w_res_free,
  input  logic [WAYS-1:0][2:0]            w_res_bank,
  input  logic [WAYS-1:0][7:0]            w_res_row,
  input  logic [WAYS-1:0]                 w_res_ecc_corr,
  input  logic [WAYS-1:0]                 w_res_ecc_fail,
  input  logic [WAYS-1:0]                 w_rd_valid,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] w_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WAYS-1:0]                 w_acc_done,

  // access
  output logic [WAYS-1:0]                 acc_valid,
  output logic                            acc_write,
  output logic [2:0]                      acc_bank,
  output logic [7:0]                      acc_row,
  output logic [ENTRY_BITS-1:0]           acc_wdata,

  // entry operation
  input  logic                            ent_req,
  input  logic [1:0]                      ent_op,
  input  logic                            ent_stash,
  input  logic [1:0]                      ent_way,
  input  logic [2:0]                      ent_bank,
  input  logic [7:0]                      ent_row,
  input  logic [ENTRY_BITS-1:0]           ent_wdata,
  output logic                            ent_ack,
  output logic [ENTRY_BITS-1:0]           ent_rdata,
  output logic                            ent_ecc_corr,
  output logic                            ent_ecc_fail,

  // status
  output logic                            lst_valid,
  output logic [31:0]                     lst_data,
  output logic                            cnt_add,
  output logic                            cnt_delete,
  output logic                            cnt_reject,
  output logic                            cnt_aged,
  output logic                            busy,
  output logic [3:0]                      stash_count
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_SEARCH,
    S_WRITE,
    S_WRITE_WAIT,
    S_REPORT,
    S_AGE_READ,
    S_AGE_WAIT,
    S_AGE_CLEAR,
    S_AGE_CLEAR_WAIT,
    S_ENTRY,
    S_ENTRY_WAIT,
    S_DRAIN
  } state_t;

  typedef enum logic [1:0] {
    K_ADD,
    K_DELETE,
    K_DRAIN
  } kind_t;

  state_t              state;
  kind_t               kind;
  logic [7:0]          cmd_tag;
  logic                cmd_static;
  logic [7:0]          cmd_stamp;
  logic [KEY_BITS-1:0] cmd_key;
  logic [2:0]          drain_index;
  logic [1:0]          step;
  logic [3:0]          result_code;
  logic [13:0]         result_loc;
  logic                busy_q;

  logic [WAYS-1:0]     done_wait;
  logic [WAYS-1:0]     done_wait_next;
  logic [2:0]          age_bank;
  logic [7:0]          age_row;
  logic [WAYS-1:0]     age_mask;
  logic [WAYS-1:0]     age_mask_next;
  logic [3:0]          aged_pending;
  logic [2:0]          drain_count;
  logic                drain_due;
  logic                entry_hold;

  // --------------------------------------------------------------------------
  // Stash
  // --------------------------------------------------------------------------
  logic                     stash_wr_en;
  logic [2:0]               stash_wr_index;
  logic                     stash_wr_valid;
  logic                     stash_wr_static;
  logic [7:0]               stash_wr_stamp;
  logic [KEY_BITS-1:0]      stash_wr_key;
  logic                     stash_rotate;
  logic [2:0]               stash_rd_index;
  logic                     stash_rd_valid;
  logic                     stash_rd_static;
  logic [7:0]               stash_rd_stamp;
  logic [KEY_BITS-1:0]      stash_rd_key;
  logic [STASH_ENTRIES-1:0] stash_expired;
  logic [2:0]               stash_oldest;
  logic [2:0]               stash_free;
  logic                     stash_full;
  logic                     stash_lk_match;

  sbl_stash u_stash (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_epoch       (cfg_epoch),
    .cfg_lease_limit (cfg_lease_limit),
    .lk_valid        (lk_valid),
    .lk_key          (lk_key),
    .lk_hit          (lk_hit),
    .lk_expired      (lk_expired),
    .lk_static       (lk_static),
    .lk_index        (lk_index),
    .lk_match        (stash_lk_match),
    .wr_en           (stash_wr_en),
    .wr_index        (stash_wr_index),
    .wr_valid        (stash_wr_valid),
    .wr_static       (stash_wr_static),
    .wr_stamp        (stash_wr_stamp),
    .wr_key          (stash_wr_key),
    .rotate          (stash_rotate),
    .rd_index        (stash_rd_index),
    .rd_valid        (stash_rd_valid),
    .rd_static       (stash_rd_static),
    .rd_stamp        (stash_rd_stamp),
    .rd_key          (stash_rd_key),
    .expired         (stash_expired),
    .oldest          (stash_oldest),
    .free_index      (stash_free),
    .full            (stash_full),
    .count           (stash_count)
  );

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------
  logic                search_start;
  logic                search_done;
  logic                found_match;
  logic                found_stash;
  logic                found_path;
  logic [1:0]          path_depth;
  logic [2:0]          found_index;
  logic [1:0]          target_way;
  logic [2:0]          target_bank;
  logic [7:0]          target_row;
  logic [1:0]          step_way;
  logic [2:0]          step_bank;
  logic [7:0]          step_row;
  logic [1:0]          load_step;
  logic [KEY_BITS-1:0] load_key;
  logic                load_static;
  logic [7:0]          load_stamp;

  sbl_learn_search u_search (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (search_start),
    .bfs_en            (kind != K_DELETE),
    .use_stash         (kind != K_DRAIN),
    .cmd_key           (cmd_key),
    .cmd_static        (cmd_static),
    .cmd_stamp         (cmd_stamp),
    .done              (search_done),
    .found_match       (found_match),
    .found_stash       (found_stash),
    .found_path        (found_path),
    .path_depth        (path_depth),
    .stash_index       (found_index),
    .target_way        (target_way),
    .target_bank       (target_bank),
    .target_row        (target_row),
    .step              (step),
    .step_way          (step_way),
    .step_bank         (step_bank),
    .step_row          (step_row),
    .load_step         (load_step),
    .load_key          (load_key),
    .load_static       (load_static),
    .load_stamp        (load_stamp),
    .prb_req           (prb_req),
    .prb_key           (prb_key),
    .prb_grant         (prb_grant),
    .stash_match       (stash_lk_match),
    .stash_match_index (lk_index),
    .res_valid         (w_res_valid[0]),
    .res_probe         (w_res_probe[0]),
    .w_res_match       (w_res_match),
    .w_res_expired     (w_res_expired),
    .w_res_free        (w_res_free),
    .w_res_ecc_fail    (w_res_ecc_fail),
    .w_res_bank        (w_res_bank),
    .w_res_row         (w_res_row),
    .w_rd_data         (w_rd_data)
  );

  // --------------------------------------------------------------------------
  // Boundary choice
  // --------------------------------------------------------------------------
  logic entry_take;
  logic drain_take;
  logic drain_skip;
  logic command_take;
  logic age_take;
  logic opcode_valid;

  assign entry_take   = state == S_IDLE && init_done && ent_req && !entry_hold;
  assign drain_take   = state == S_IDLE && init_done && !entry_take && drain_due && stash_count != '0;
  assign drain_skip   = state == S_IDLE && drain_due && stash_count == '0;
  assign command_take = state == S_IDLE && init_done && !entry_take && !drain_due && q_valid;
  assign age_take     = state == S_IDLE && init_done && !entry_take && !drain_due && !q_valid && aging_en;
  assign opcode_valid = q_data[LRN_OP_LSB +: 2] == OP_ADD || q_data[LRN_OP_LSB +: 2] == OP_DELETE;

  assign q_pop = command_take;

  // An entry operation and a drain attempt start one cycle after their
  // choice, which keeps the lease check and the boundary choice apart from
  // the stash order and the encoder. An expired oldest entry is deleted
  // instead of reinserted.
  logic drain_expire;
  logic drain_attempt;

  assign drain_expire  = state == S_DRAIN && stash_expired[stash_oldest];
  assign drain_attempt = state == S_DRAIN && !stash_expired[stash_oldest];
  assign search_start  = drain_attempt | (command_take & opcode_valid);

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------
  logic                  entry_way_write;
  logic                  entry_way_read;
  logic                  entry_stash_read;
  logic                  entry_stash_write;
  logic                  decide;
  logic                  step_load;
  logic                  encode_load;
  logic [DATA_BITS-1:0]  entry_word;
  logic [DATA_BITS-1:0]  step_word;
  logic                  step_write;
  logic [DATA_BITS-1:0]  encode_next;
  logic [DATA_BITS-1:0]  encode_data;
  logic [ENTRY_BITS-1:0] encode_word;

  assign entry_way_read    = state == S_ENTRY && !ent_stash && ent_op == ENT_OP_READ;
  assign entry_way_write   = state == S_ENTRY && !ent_stash && (ent_op == ENT_OP_WRITE || ent_op == ENT_OP_RAW);
  assign entry_stash_read  = state == S_ENTRY && ent_stash && ent_op == ENT_OP_READ;
  assign entry_stash_write = state == S_ENTRY && ent_stash && (ent_op == ENT_OP_WRITE || ent_op == ENT_OP_RAW);

  assign decide = state == S_SEARCH && search_done;

  // The entry of the next write step is loaded in the cycle before its write,
  // at the decision or when the previous write is done.
  assign step_load = decide || (state == S_WRITE_WAIT && done_wait_next == '0 && step != 2'd0);
  assign load_step = (state == S_SEARCH) ? (found_match ? 2'd0 : path_depth) : step - 2'd1;

  // The encoder's input word is registered in the cycle before the write or
  // entry operation, so neither the state decode nor the source select shares
  // a cycle with the encoder. A deletion and an aging clear write zero words.
  assign encode_load = entry_take || step_load || state == S_AGE_READ;

  always_comb begin
    entry_word = ent_wdata[DATA_BITS-1:0];
    if (ent_stash)
      entry_word = {12'd0, stash_rd_stamp, stash_rd_static, stash_rd_valid, stash_rd_key};
  end

  assign step_word  = {12'd0, load_stamp, load_static, 1'b1, load_key};
  assign step_write = state != S_IDLE && state != S_AGE_READ && kind != K_DELETE;

  // The two sources are ORed instead of chained, so that the step entry,
  // which arrives last, passes a single gate before the register.
  assign encode_next = ((state == S_IDLE) ? entry_word : '0) | (step_write ? step_word : '0);

  logic encode_gclk;

  sbl_clock_gate u_encode_gate (
    .clk     (clk),
    .en      (encode_load),
    .test_en (scan_en),
    .gclk    (encode_gclk)
  );

  always_ff @(posedge encode_gclk) begin
    encode_data <= encode_next;
  end

  sbl_ecc_enc u_encode (
    .data     (encode_data),
    .codeword (encode_word)
  );

  // --------------------------------------------------------------------------
  // Stash control
  // --------------------------------------------------------------------------
  always_comb begin
    stash_wr_en     = 1'b0;
    stash_wr_index  = drain_index;
    stash_wr_valid  = 1'b0;
    stash_wr_static = cmd_static;
    stash_wr_stamp  = cmd_stamp;
    stash_wr_key    = cmd_key;
    stash_rotate    = 1'b0;

    if (entry_stash_write) begin
      stash_wr_en     = 1'b1;
      stash_wr_index  = ent_row[2:0];
      stash_wr_valid  = ent_wdata[ENT_VALID];
      stash_wr_static = ent_wdata[ENT_STATIC];
      stash_wr_stamp  = ent_wdata[ENT_STAMP_LSB +: 8];
      stash_wr_key    = ent_wdata[KEY_BITS-1:0];
    end

    if (drain_expire) begin
      stash_wr_en    = 1'b1;
      stash_wr_index = stash_oldest;
    end

    if (decide) begin
      case (kind)
        K_ADD: begin
          if (!found_match && found_stash) begin
            stash_wr_en    = 1'b1;
            stash_wr_index = found_index;
            stash_wr_valid = 1'b1;
          end else if (!found_match && !found_path && !stash_full) begin
            stash_wr_en    = 1'b1;
            stash_wr_index = stash_free;
            stash_wr_valid = 1'b1;
          end
        end
        K_DELETE: begin
          if (!found_match && found_stash) begin
            stash_wr_en    = 1'b1;
            stash_wr_index = found_index;
          end
        end
        default: begin
          stash_rotate = !found_match && !found_path;
        end
      endcase
    end

    // R4: the stash copy goes only after the table write is done
    if (state == S_WRITE_WAIT && done_wait_next == '0 && step == 2'd0 && kind == K_DRAIN)
      stash_wr_en = 1'b1;

    if (state == S_AGE_READ && stash_expired[age_row[2:0]]) begin
      stash_wr_en    = 1'b1;
      stash_wr_index = age_row[2:0];
    end
  end

  assign stash_rd_index = (state == S_DRAIN) ? stash_oldest : ent_row[2:0];

  // --------------------------------------------------------------------------
  // Access completion
  // --------------------------------------------------------------------------
  assign done_wait_next = done_wait & ~w_acc_done;
  assign age_mask_next  = age_mask | (done_wait & w_acc_done & w_res_expired & ~w_res_ecc_fail);

  logic [ENTRY_BITS-1:0] read_word;
  logic                  read_corr;
  logic                  read_fail;

  always_comb begin
    read_word = '0;
    read_corr = 1'b0;
    read_fail = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (done_wait[w] && w_acc_done[w]) begin
        read_word = read_word | w_rd_data[w];
        read_corr = read_corr | w_res_ecc_corr[w];
        read_fail = read_fail | w_res_ecc_fail[w];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command state machine
  // --------------------------------------------------------------------------
  logic [13:0] target_loc;
  logic [2:0]  aged_now;
  logic [4:0]  aged_total;

  assign target_loc = {1'b0, target_way, target_bank, target_row};

  always_comb begin
    aged_now = '0;
    if (stash_wr_en && !stash_wr_valid && (drain_expire || state == S_AGE_READ))
      aged_now = 3'd1;
    if (state == S_AGE_CLEAR_WAIT && done_wait_next == '0)
      for (int w = 0; w < WAYS; w++)
        aged_now = aged_now + 3'(age_mask[w]);
  end

  assign aged_total = 5'(aged_pending) + 5'(aged_now);

  logic                  access_issue;
  logic [WAYS-1:0]       access_ways;
  logic                  access_write;
  logic [2:0]            access_bank;
  logic [7:0]            access_row;
  logic [ENTRY_BITS-1:0] access_data;

  always_comb begin
    access_issue = 1'b0;
    access_ways  = '0;
    access_write = 1'b1;
    access_bank  = step_bank;
    access_row   = step_row;
    access_data  = encode_word;
    case (state)
      S_ENTRY: begin
        if (entry_way_read || entry_way_write) begin
          access_issue = 1'b1;
          access_ways  = 4'b0001 << ent_way;
          access_write = entry_way_write;
          access_bank  = ent_bank;
          access_row   = ent_row;
          if (ent_op == ENT_OP_RAW)
            access_data = ent_wdata;
        end
      end
      S_WRITE: begin
        access_issue = 1'b1;
        access_ways  = 4'b0001 << step_way;
      end
      S_AGE_READ: begin
        access_issue = 1'b1;
        access_ways  = '1;
        access_write = 1'b0;
        access_bank  = age_bank;
        access_row   = age_row;
      end
      S_AGE_CLEAR: begin
        access_issue = 1'b1;
        access_ways  = age_mask;
        access_bank  = age_bank;
        access_row   = age_row;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      kind         <= K_ADD;
      busy_q       <= 1'b0;
      done_wait    <= '0;
      acc_valid    <= '0;
      age_bank     <= '0;
      age_row      <= '0;
      age_mask     <= '0;
      aged_pending <= '0;
      drain_count  <= '0;
      drain_due    <= 1'b0;
      entry_hold   <= 1'b0;
      ent_ack      <= 1'b0;
      lst_valid    <= 1'b0;
      cnt_add      <= 1'b0;
      cnt_delete   <= 1'b0;
      cnt_reject   <= 1'b0;
      cnt_aged     <= 1'b0;
    end else begin
      acc_valid  <= access_issue ? access_ways : '0;
      ent_ack    <= 1'b0;
      lst_valid  <= 1'b0;
      cnt_add    <= 1'b0;
      cnt_delete <= 1'b0;
      cnt_reject <= 1'b0;

      if (access_issue)
        done_wait <= access_ways;
      else
        done_wait <= done_wait_next;

      // aged entries, one counter pulse per cycle
      cnt_aged     <= aged_total != '0;
      aged_pending <= (aged_total != '0) ? 4'(aged_total - 5'd1) : '0;

      if (!ent_req)
        entry_hold <= 1'b0;

      if (drain_skip)
        drain_due <= 1'b0;

      case (state)
        S_IDLE: begin
          if (entry_take) begin
            entry_hold <= 1'b1;
            state      <= S_ENTRY;
          end else if (drain_take) begin
            drain_due <= 1'b0;
            state     <= S_DRAIN;
          end else if (command_take) begin
            busy_q <= 1'b1;
            if (q_data[LRN_OP_LSB +: 2] == OP_ADD) begin
              kind  <= K_ADD;
              state <= S_SEARCH;
            end else if (q_data[LRN_OP_LSB +: 2] == OP_DELETE) begin
              kind  <= K_DELETE;
              state <= S_SEARCH;
            end else begin
              result_code <= LST_INVALID;
              result_loc  <= '0;
              state       <= S_REPORT;
            end
          end else if (age_take) begin
            state <= S_AGE_READ;
          end
        end

        S_SEARCH: begin
          if (search_done) begin
            step       <= '0;
            result_loc <= target_loc;
            state      <= S_REPORT;
            case (kind)
              K_ADD: begin
                if (found_match) begin
                  result_code <= LST_UPDATED;
                  state       <= S_WRITE;
                end else if (found_stash) begin
                  result_code <= LST_UPDATED;
                  result_loc  <= {1'b1, 10'd0, found_index};
                end else if (found_path) begin
                  result_code <= LST_ADDED;
                  step        <= path_depth;
                  state       <= S_WRITE;
                end else if (!stash_full) begin
                  result_code <= LST_STASHED;
                  result_loc  <= {1'b1, 10'd0, stash_free};
                end else begin
                  result_code <= LST_REJECTED;
                  result_loc  <= '0;
                end
              end
              K_DELETE: begin
                if (found_match) begin
                  result_code <= LST_DELETED;
                  state       <= S_WRITE;
                end else if (found_stash) begin
                  result_code <= LST_DELETED;
                  result_loc  <= {1'b1, 10'd0, found_index};
                end else begin
                  result_code <= LST_NOT_FOUND;
                  result_loc  <= '0;
                end
              end
              default: begin
                if (found_match || found_path) begin
                  step  <= found_match ? 2'd0 : path_depth;
                  state <= S_WRITE;
                end else begin
                  busy_q <= 1'b0;
                  state  <= S_IDLE;
                end
              end
            endcase
          end
        end

        S_WRITE: begin
          state <= S_WRITE_WAIT;
        end

        // R2: each write waits for the previous one to reach the table
        S_WRITE_WAIT: begin
          if (done_wait_next == '0) begin
            if (step != 2'd0) begin
              step  <= step - 2'd1;
              state <= S_WRITE;
            end else if (kind == K_DRAIN) begin
              busy_q <= 1'b0;
              state  <= S_IDLE;
            end else begin
              state <= S_REPORT;
            end
          end
        end

        S_REPORT: begin
          lst_valid  <= 1'b1;
          cnt_add    <= result_code == LST_ADDED || result_code == LST_UPDATED ||
                        result_code == LST_STASHED;
          cnt_delete <= result_code == LST_DELETED;
          cnt_reject <= result_code == LST_REJECTED;
          busy_q     <= 1'b0;
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd7)
            drain_due <= 1'b1;
          state <= aging_en ? S_AGE_READ : S_IDLE;
        end

        // aging step
        S_AGE_READ: begin
          age_mask <= '0;
          state    <= S_AGE_WAIT;
        end

        S_AGE_WAIT: begin
          age_mask <= age_mask_next;
          if (done_wait_next == '0)
            state <= (age_mask_next != '0) ? S_AGE_CLEAR : S_IDLE;
        end

        S_AGE_CLEAR: begin
          state <= S_AGE_CLEAR_WAIT;
        end

        S_AGE_CLEAR_WAIT: begin
          if (done_wait_next == '0)
            state <= S_IDLE;
        end

        S_ENTRY: begin
          if (entry_way_read || entry_way_write) begin
            state <= S_ENTRY_WAIT;
          end else begin
            ent_ack <= 1'b1;
            state   <= S_IDLE;
          end
        end

        S_DRAIN: begin
          if (drain_attempt) begin
            kind   <= K_DRAIN;
            busy_q <= 1'b1;
            state  <= S_SEARCH;
          end else begin
            state <= S_IDLE;
          end
        end

        S_ENTRY_WAIT: begin
          if (done_wait_next == '0) begin
            ent_ack <= 1'b1;
            state   <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // next aging position
      if ((state == S_AGE_WAIT && done_wait_next == '0 && age_mask_next == '0) ||
          (state == S_AGE_CLEAR_WAIT && done_wait_next == '0)) begin
        age_row <= age_row + 8'd1;
        if (age_row == 8'(ROWS - 1))
          age_bank <= (age_bank == 3'(BANKS_PER_WAY - 1)) ? 3'd0 : age_bank + 3'd1;
      end
    end
  end

  // command registers
  logic command_load;

  assign command_load = command_take | drain_attempt;

  always_ff @(posedge clk) begin
    if (command_take) begin
      cmd_tag    <= q_data[LRN_TAG_LSB +: 8];
      cmd_static <= q_data[LRN_STATIC];
      cmd_stamp  <= cfg_epoch;
    end else if (drain_attempt) begin
      cmd_static  <= stash_rd_static;
      cmd_stamp   <= stash_rd_stamp;
      drain_index <= stash_oldest;
    end
  end

  logic key_gclk;

  sbl_clock_gate u_key_gate (
    .clk     (clk),
    .en      (command_load),
    .test_en (scan_en),
    .gclk    (key_gclk)
  );

  always_ff @(posedge key_gclk) begin
    cmd_key <= drain_attempt ? stash_rd_key : q_data[KEY_BITS-1:0];
  end

  // access registers
  logic write_gclk;

  sbl_clock_gate u_write_gate (
    .clk     (clk),
    .en      (access_issue && access_write),
    .test_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    acc_wdata <= access_data;
  end

  always_ff @(posedge clk) begin
    if (access_issue) begin
      acc_write <= access_write;
      acc_bank  <= access_bank;
      acc_row   <= access_row;
    end
  end

  // entry read data
  logic read_gclk;
  logic read_load;

  assign read_load = entry_stash_read || (state == S_ENTRY_WAIT && !acc_write && (done_wait & w_acc_done) != '0);

  sbl_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_load),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (entry_stash_read) begin
      ent_rdata    <= encode_word;
      ent_ecc_corr <= 1'b0;
      ent_ecc_fail <= 1'b0;
    end else begin
      ent_rdata    <= read_word;
      ent_ecc_corr <= read_corr;
      ent_ecc_fail <= read_fail;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (state == S_REPORT)
      lst_data <= {cmd_tag, result_code, 6'd0, result_loc};
  end

  assign busy = busy_q;

endmodule
