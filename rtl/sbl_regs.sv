// ============================================================================
// sbl_regs.sv : core registers, counters and epoch timer
// ============================================================================
module sbl_regs
  import sbl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // APB crossing
  input  logic                    req,
  input  logic [9:0]              req_word,
  input  logic                    req_write,
  input  logic [31:0]             req_wdata,
  output logic                    ack,
  output logic                    core_free,
  output logic [31:0]             ack_rdata,

  // status
  input  logic [WAYS-1:0]         way_init_done,
  input  logic                    vlan_clear_done,
  output logic                    init_done,
  input  logic                    busy,
  input  logic [3:0]              stash_count,
  input  logic [7:0]              queue_level,

  // events
  input  logic                    vrd_valid,
  input  logic                    vrd_hit,
  input  logic [1:0]              vrd_action,
  input  logic                    ecc_corr_event,
  input  logic                    ecc_fail_event,
  input  logic                    cnt_add,
  input  logic                    cnt_delete,
  input  logic                    cnt_reject,
  input  logic                    cnt_aged,

  // configuration
  output logic                    aging_en,
  output logic [7:0]              epoch,
  output logic [7:0]              lease_limit,

  // table entry operations
  output logic                    ent_req,
  output logic [1:0]              ent_op,
  output logic                    ent_stash,
  output logic [1:0]              ent_way,
  output logic [2:0]              ent_bank,
  output logic [7:0]              ent_row,
  output logic [ENTRY_BITS-1:0]   ent_wdata,
  input  logic                    ent_ack,
  input  logic [ENTRY_BITS-1:0]   ent_rdata,
  input  logic                    ent_ecc_corr,
  input  logic                    ent_ecc_fail,

  // VLAN table operations
  output logic                    vln_req,
  output logic                    vln_write,
  output logic [7:0]              vln_word,
  output logic [63:0]             vln_wdata,
  input  logic                    vln_ack,
  input  logic [63:0]             vln_rdata
);

  localparam int COUNTERS = 9;

  localparam int CNT_LOOKUP   = 0;
  localparam int CNT_HIT      = 1;
  localparam int CNT_DROP     = 2;
  localparam int CNT_ADD      = 3;
  localparam int CNT_DELETE   = 4;
  localparam int CNT_REJECT   = 5;
  localparam int CNT_AGED     = 6;
  localparam int CNT_ECC_CORR = 7;
  localparam int CNT_ECC_FAIL = 8;

  typedef enum logic [2:0] {
    S_WAIT_LOW,
    S_IDLE,
    S_EXEC,
    S_ENTRY,
    S_VLAN,
    S_ACK
  } state_t;

  function automatic logic word_is(input logic [9:0] word, input logic [11:0] offset);
    return {word, 2'b00} == offset;
  endfunction

  // --------------------------------------------------------------------------
  // Initialization status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= (&way_init_done) & vlan_clear_done;
    end
  end

  // --------------------------------------------------------------------------
  // Request side of the crossing
  // --------------------------------------------------------------------------
  // The synchronizer resets to "request seen", so after a core reset nothing
  // is served until the request has been seen low. A request cut by the reset
  // is then never served late.
  logic        req_seen;
  state_t      state;
  state_t      state_next;
  logic        copy;
  logic [9:0]  cmd_word;
  logic        cmd_write;
  logic [31:0] cmd_wdata;
  logic        cmd_gclk;

  sbl_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign copy = (state == S_IDLE) & req_seen;

  sbl_clock_gate u_gate_cmd (
    .clk     (clk),
    .en      (copy),
    .test_en (scan_en),
    .gclk    (cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    cmd_word  <= req_word;
    cmd_write <= req_write;
    cmd_wdata <= req_wdata;
  end

  // --------------------------------------------------------------------------
  // Access sequencer
  // --------------------------------------------------------------------------
  logic exec;
  logic reg_write;
  logic reg_read;
  logic entry_start;
  logic vlan_start;
  logic entry_done;
  logic vlan_done;

  assign exec        = state == S_EXEC;
  assign reg_write   = exec & cmd_write;
  assign reg_read    = exec & ~cmd_write;
  assign entry_start = reg_write & word_is(cmd_word, REG_ENTRY_CMD) & (cmd_wdata[1:0] != 2'd0);
  assign vlan_start  = reg_write & word_is(cmd_word, REG_VLAN_CMD) & ((cmd_wdata[1:0] == 2'd1) | (cmd_wdata[1:0] == 2'd2));
  assign entry_done  = (state == S_ENTRY) & ent_ack;
  assign vlan_done   = (state == S_VLAN) & vln_ack;

  always_comb begin
    state_next = state;
    case (state)
      S_WAIT_LOW: begin
        if (!req_seen) begin
          state_next = S_IDLE;
        end
      end
      S_IDLE: begin
        if (req_seen) begin
          state_next = S_EXEC;
        end
      end
      S_EXEC: begin
        if (entry_start) begin
          state_next = S_ENTRY;
        end else if (vlan_start) begin
          state_next = S_VLAN;
        end else begin
          state_next = S_ACK;
        end
      end
      S_ENTRY: begin
        if (ent_ack) begin
          state_next = S_ACK;
        end
      end
      S_VLAN: begin
        if (vln_ack) begin
          state_next = S_ACK;
        end
      end
      S_ACK: begin
        if (!req_seen) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_WAIT_LOW;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= S_WAIT_LOW;
      ack       <= 1'b0;
      core_free <= 1'b0;
    end else begin
      state     <= state_next;
      ack       <= state_next == S_ACK;
      core_free <= (state == S_IDLE) & ~req_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  logic [6:0]  lease_limit_q;
  logic [31:0] epoch_period;
  logic        period_write;
  logic        period_gclk;

  assign period_write = reg_write & word_is(cmd_word, REG_EPOCH_PERIOD);
  assign lease_limit  = {1'b0, lease_limit_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_en      <= 1'b1;
      lease_limit_q <= 7'd127;
    end else begin
      if (reg_write & word_is(cmd_word, REG_CTRL)) begin
        aging_en <= cmd_wdata[0];
      end
      if (reg_write & word_is(cmd_word, REG_LEASE_LIMIT)) begin
        lease_limit_q <= cmd_wdata[6:0];
      end
    end
  end

  sbl_clock_gate u_gate_period (
    .clk     (clk),
    .en      (period_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (period_gclk)
  );

  always_ff @(posedge period_gclk) begin
    if (!rst_n) begin
      epoch_period <= '0;
    end else begin
      epoch_period <= cmd_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Epoch timer
  // --------------------------------------------------------------------------
  // The timer loads the period and steps the epoch in the cycle where it
  // reads 1, so a write restarts a full period. The decrement is split into
  // halves with a borrow select, which keeps it well inside the cycle.
  logic        period_on;
  logic        epoch_step;
  logic        timer_end;
  logic [31:0] timer;
  logic [31:0] timer_next;
  logic        timer_gclk;

  assign period_on  = epoch_period != '0;
  assign timer_end  = timer[31:1] == '0;
  assign epoch_step = period_on & timer_end & timer[0] & ~period_write;
  assign timer_next = {(timer[15:0] == 16'd0) ? timer[31:16] - 16'd1 : timer[31:16], timer[15:0] - 16'd1};

  sbl_clock_gate u_gate_timer (
    .clk     (clk),
    .en      (period_on | period_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (timer_gclk)
  );

  always_ff @(posedge timer_gclk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (period_write) begin
      timer <= cmd_wdata;
    end else if (timer_end) begin
      timer <= epoch_period;
    end else begin
      timer <= timer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (epoch_step) begin
      epoch <= epoch + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0] count_step;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_step <= '0;
    end else begin
      count_step[CNT_LOOKUP]   <= vrd_valid;
      count_step[CNT_HIT]      <= vrd_valid & vrd_hit;
      count_step[CNT_DROP]     <= vrd_valid & (vrd_action == ACT_DROP);
      count_step[CNT_ADD]      <= cnt_add;
      count_step[CNT_DELETE]   <= cnt_delete;
      count_step[CNT_REJECT]   <= cnt_reject;
      count_step[CNT_AGED]     <= cnt_aged;
      count_step[CNT_ECC_CORR] <= ecc_corr_event;
      count_step[CNT_ECC_FAIL] <= ecc_fail_event;
    end
  end

  // Each counter adds in two halves with a carry select, like the timer.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic [31:0] value;
    logic [31:0] value_next;
    logic        counter_gclk;

    assign value_next = {(&value[15:0]) ? value[31:16] + 16'd1 : value[31:16], value[15:0] + 16'd1};

    assign clear = reg_write & word_is(cmd_word, REG_CNT_LOOKUP + 12'(4 * k));

    sbl_clock_gate u_gate_counter (
      .clk     (clk),
      .en      (count_step[k] | clear | ~rst_n),
      .test_en (scan_en),
      .gclk    (counter_gclk)
    );

    always_ff @(posedge counter_gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= value_next;
      end
    end

    assign counter[k] = value;
  end

  // --------------------------------------------------------------------------
  // Table entry access
  // --------------------------------------------------------------------------
  logic [13:0] entry_sel;
  logic [1:0]  entry_op;
  logic        entry_corr;
  logic        entry_fail;
  logic [31:0] entry_data [4];
  logic        entry_read_done;

  assign entry_read_done = entry_done & (entry_op == ENT_OP_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_sel  <= '0;
      entry_op   <= '0;
      entry_corr <= 1'b0;
      entry_fail <= 1'b0;
    end else begin
      if (reg_write & word_is(cmd_word, REG_ENTRY_SEL)) begin
        entry_sel <= {cmd_wdata[16], cmd_wdata[12:0]};
      end
      if (reg_write & word_is(cmd_word, REG_ENTRY_CMD)) begin
        entry_op <= cmd_wdata[1:0];
      end
      if (entry_read_done) begin
        entry_corr <= ent_ecc_corr;
        entry_fail <= ent_ecc_fail;
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_entry_data
    logic        data_write;
    logic [31:0] value;
    logic        data_gclk;

    assign data_write = reg_write & word_is(cmd_word, REG_ENTRY_DATA0 + 12'(4 * w));

    sbl_clock_gate u_gate_data (
      .clk     (clk),
      .en      (data_write | entry_read_done | ~rst_n),
      .test_en (scan_en),
      .gclk    (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (data_write) begin
        value <= cmd_wdata;
      end else begin
        value <= ent_rdata[32*w+:32];
      end
    end

    assign entry_data[w] = value;
  end

  // Table operations wait for the clearing pass, which would overwrite them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_req <= 1'b0;
      vln_req <= 1'b0;
    end else begin
      ent_req <= (state_next == S_ENTRY) & init_done;
      vln_req <= (state_next == S_VLAN) & init_done;
    end
  end

  assign ent_op    = entry_op;
  assign ent_stash = entry_sel[13];
  assign ent_way   = entry_sel[12:11];
  assign ent_bank  = entry_sel[10:8];
  assign ent_row   = entry_sel[7:0];
  assign ent_wdata = {entry_data[3], entry_data[2], entry_data[1], entry_data[0]};

  // --------------------------------------------------------------------------
  // VLAN table access
  // --------------------------------------------------------------------------
  logic [7:0]  vlan_word;
  logic [1:0]  vlan_op;
  logic [31:0] vlan_data [2];
  logic        vlan_read_done;

  assign vlan_read_done = vlan_done & (vlan_op == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vlan_word <= '0;
      vlan_op   <= '0;
    end else begin
      if (reg_write & word_is(cmd_word, REG_VLAN_SEL)) begin
        vlan_word <= cmd_wdata[7:0];
      end
      if (reg_write & word_is(cmd_word, REG_VLAN_CMD)) begin
        vlan_op <= cmd_wdata[1:0];
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_vlan_data
    logic        data_write;
    logic [31:0] value;
    logic        data_gclk;

    assign data_write = reg_write & word_is(cmd_word, REG_VLAN_DATA0 + 12'(4 * w));

    sbl_clock_gate u_gate_data (
      .clk     (clk),
      .en      (data_write | vlan_read_done | ~rst_n),
      .test_en (scan_en),
      .gclk    (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (data_write) begin
        value <= cmd_wdata;
      end else begin
        value <= vln_rdata[32*w+:32];
      end
    end

    assign vlan_data[w] = value;
  end

  assign vln_write = vlan_op == 2'd2;
  assign vln_word  = vlan_word;
  assign vln_wdata = {vlan_data[1], vlan_data[0]};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // Held from the access until the request falls.
  logic [31:0] read_value;
  logic        rdata_gclk;

  always_comb begin
    read_value = '0;
    if (word_is(cmd_word, REG_ID)) begin
      read_value = SBL_ID;
    end
    if (word_is(cmd_word, REG_CTRL)) begin
      read_value = {31'd0, aging_en};
    end
    if (word_is(cmd_word, REG_STATUS)) begin
      read_value = {8'd0, queue_level, 4'd0, stash_count, 6'd0, busy, init_done};
    end
    if (word_is(cmd_word, REG_EPOCH_PERIOD)) begin
      read_value = epoch_period;
    end
    if (word_is(cmd_word, REG_LEASE_LIMIT)) begin
      read_value = {24'd0, lease_limit};
    end
    if (word_is(cmd_word, REG_EPOCH)) begin
      read_value = {24'd0, epoch};
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (word_is(cmd_word, REG_CNT_LOOKUP + 12'(4 * k))) begin
        read_value = counter[k];
      end
    end
    if (word_is(cmd_word, REG_ENTRY_SEL)) begin
      read_value = {15'd0, entry_sel[13], 3'd0, entry_sel[12:0]};
    end
    for (int w = 0; w < 4; w++) begin
      if (word_is(cmd_word, REG_ENTRY_DATA0 + 12'(4 * w))) begin
        read_value = entry_data[w];
      end
    end
    if (word_is(cmd_word, REG_ENTRY_CMD)) begin
      read_value = {22'd0, entry_fail, entry_corr, 6'd0, entry_op};
    end
    if (word_is(cmd_word, REG_VLAN_SEL)) begin
      read_value = {24'd0, vlan_word};
    end
    for (int w = 0; w < 2; w++) begin
      if (word_is(cmd_word, REG_VLAN_DATA0 + 12'(4 * w))) begin
        read_value = vlan_data[w];
      end
    end
    if (word_is(cmd_word, REG_VLAN_CMD)) begin
      read_value = {30'd0, vlan_op};
    end
  end

  sbl_clock_gate u_gate_rdata (
    .clk     (clk),
    .en      (reg_read),
    .test_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    ack_rdata <= read_value;
  end

endmodule
