// ============================================================================
// reset_grade_tb.sv : minimum-length resets at one clock grade
// ============================================================================
module reset_grade_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sbl_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam realtime    PCLK_PERIOD       = 10ns;
  localparam int         FIRST_ACCESS_PCLK = 4;
  localparam int         CUT_END_PCLK      = 5;
  localparam int         INIT_EARLIEST     = 256;
  localparam int         INIT_LATEST       = 264;
  localparam int         VERDICT_LATENCY   = 11;
  localparam int         APB_WAIT_LIMIT    = 200;
  localparam int         ERROR_LIMIT       = 40;
  localparam logic [7:0] VLAN_WORD         = 8'h05;

  string case_name;
  int    period_ps;
  int    reset_cycles;
  int    pclk_periods;
  int    placements;
  int    cycle_limit;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "core";
    if (!$value$plusargs("period_ps=%d", period_ps))
      period_ps = 889;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 45;
    if (!$value$plusargs("pclk_periods=%d", pclk_periods))
      pclk_periods = 4;
    if (!$value$plusargs("placements=%d", placements))
      placements = 6;
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 60000;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #1ps;
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // pclk starts out of phase with clk, so its edges walk across clk
  initial begin
    #3217ps;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                       rst_n;
  logic                       presetn;
  logic                       desc_valid;
  logic [DESC_BITS-1:0]       desc_data;
  logic                       vrd_valid;
  logic [VERDICT_BITS-1:0]    vrd_data;
  logic                       lrn_valid;
  logic [127:0]               lrn_data;
  logic                       lrn_ready;
  logic                       lst_valid;
  logic [31:0]                lst_data;
  logic [11:0]                apb_addr;
  logic                       apb_sel;
  logic                       apb_enable;
  logic                       apb_write;
  logic [31:0]                apb_wdata;
  logic [31:0]                apb_rdata;
  logic                       apb_ready;
  logic                       apb_slverr;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  sbl dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .vrd_valid  (vrd_valid),
    .vrd_data   (vrd_data),
    .lrn_valid  (lrn_valid),
    .lrn_data   (lrn_data),
    .lrn_ready  (lrn_ready),
    .lst_valid  (lst_valid),
    .lst_data   (lst_data),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("FAIL at %0t: %s", $realtime, text);
  endfunction

  task automatic phase(string text);
    $display("PHASE %0t: %s", $realtime, text);
  endtask

  // ==========================================================================
  // Table model
  // ==========================================================================
  // Keys are named by a small number. The model holds what every lookup
  // should find, and unsure marks the windows where either outcome is legal.
  int way_location   [int];
  int stash_location [int];
  bit vlan_guard = 1'b0;
  bit unsure     = 1'b0;

  function automatic logic [KEY_BITS-1:0] make_key(int id);
    logic [47:0] mac;
    logic [31:0] ip;
    logic [11:0] vlan;
    logic [5:0]  port;
    mac  = 48'h0200_5e00_0000 + 48'(id) * 48'h0001_0203_0407;
    ip   = 32'h0a00_0001 + 32'(id) * 32'd7919;
    vlan = {VLAN_WORD, 4'(id)};
    port = 6'(id * 5 + 1);
    return {mac, ip, vlan, port};
  endfunction

  function automatic void model_clear();
    way_location.delete();
    stash_location.delete();
    vlan_guard = 1'b0;
  endfunction

  // Verdict bits [19:0]: action, hit, location, reason
  function automatic logic [19:0] expected_verdict(int id);
    bit hit;
    int location;
    hit = 1'b0;
    location = 0;
    if (stash_location.exists(id)) begin
      hit = 1'b1;
      location = stash_location[id];
    end else if (way_location.exists(id)) begin
      hit = 1'b1;
      location = way_location[id];
    end
    if (!vlan_guard)
      return {ACT_PERMIT, hit, 14'(location), RSN_NONE};
    if (hit)
      return {ACT_PERMIT, 1'b1, 14'(location), RSN_HIT};
    return {ACT_DROP, 1'b0, 14'd0, RSN_MISS};
  endfunction

  // A drain attempt may move a stash entry into a way at any command
  // boundary, so a stash key's location is left free.
  function automatic logic [19:0] verdict_mask(int id);
    if (unsure)
      return 20'h0;
    if (stash_location.exists(id))
      return 20'hfffff & ~(20'h3fff << 3);
    return 20'hfffff;
  endfunction

  // ==========================================================================
  // Descriptor driver
  // ==========================================================================
  int          desc_queue [$];
  int          stream_ids [$];
  bit          stream_on    = 1'b0;
  int          stream_every = 2;
  int          stream_step  = 0;
  logic [15:0] next_tag     = 16'h0;
  logic [19:0] desc_expect;
  logic [19:0] desc_mask;

  always @(negedge clk) begin
    int id;
    id = -1;
    if (desc_queue.size() != 0) begin
      id = desc_queue.pop_front();
    end else if (stream_on && stream_ids.size() != 0) begin
      if (stream_step % stream_every == 0)
        id = stream_ids[(stream_step / stream_every) % stream_ids.size()];
      stream_step++;
    end
    if (id >= 0) begin
      next_tag++;
      desc_valid  = 1'b1;
      desc_data   = {make_key(id), CLASS_IPV4, next_tag};
      desc_expect = expected_verdict(id);
      desc_mask   = verdict_mask(id);
    end else begin
      desc_valid = 1'b0;
      desc_data  = '0;
    end
  end

  // ==========================================================================
  // Learn driver
  // ==========================================================================
  // A command stays presented until it is taken. A core reset withdraws the
  // rest when it ends, which the port allows.
  typedef struct {
    int           id;
    logic [127:0] data;
  } command_t;

  command_t    learn_queue [$];
  bit          learn_taken = 1'b0;
  int          learn_id    = -1;
  logic [7:0]  learn_tag   = 8'h0;
  bit          status_seen [int];
  int          pushed [$];

  always @(negedge clk) begin
    if (learn_taken && learn_queue.size() != 0)
      void'(learn_queue.pop_front());
    learn_taken = 1'b0;
    if (learn_queue.size() != 0) begin
      lrn_valid = 1'b1;
      lrn_data  = learn_queue[0].data;
      learn_id  = learn_queue[0].id;
    end else begin
      lrn_valid = 1'b0;
      lrn_data  = '0;
      learn_id  = -1;
    end
  end

  task automatic learn_push(int id);
    command_t command;
    learn_tag++;
    command.id   = id;
    command.data = {OP_ADD, 1'b0, learn_tag, 19'd0, make_key(id)};
    learn_queue.push_back(command);
    status_seen.delete(id);
    pushed.push_back(id);
  endtask

  // ==========================================================================
  // Core side checks
  // ==========================================================================
  typedef struct {
    longint      cycle;
    logic [15:0] tag;
    logic [19:0] value;
    logic [19:0] mask;
    bit          optional;
  } lookup_t;

  typedef struct {
    logic [7:0] tag;
    int         id;
    bit         update;
    bit         optional;
  } open_command_t;

  lookup_t       lookups [$];
  open_command_t commands [$];
  longint        cycle         = 0;
  bit            clk_armed     = 1'b0;
  bit            reset_prev    = 1'b0;
  longint        reset_first   = 0;
  longint        release_cycle = 0;
  bit            in_init       = 1'b1;
  int            init_rise     = -1;
  longint        verdicts      = 0;
  longint        ready_low_cycles = 0;
  bit            command_at_reset;
  bit            lookup_at_release;
  int            taken_in_apb_reset  = 0;
  int            answers_in_apb_reset = 0;

  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    in_reset = rst_n !== 1'b1;

    // Reset edges
    if (in_reset && !reset_prev) begin
      reset_first = cycle;
      command_at_reset = lrn_valid === 1'b1;
      foreach (lookups[i])
        if (lookups[i].cycle + VERDICT_LATENCY == cycle)
          lookups[i].optional = 1'b1;
      while (lookups.size() != 0 && lookups[lookups.size() - 1].cycle + VERDICT_LATENCY > cycle)
        void'(lookups.pop_back());
      foreach (commands[i])
        commands[i].optional = 1'b1;
    end
    if (in_reset && reset_prev && cycle == reset_first + 1) begin
      while (commands.size() != 0 && commands[0].optional)
        void'(commands.pop_front());
    end
    if (!in_reset && reset_prev) begin
      release_cycle = cycle;
      lookup_at_release = desc_valid === 1'b1;
      in_init = 1'b1;
      init_rise = -1;
    end

    if (clk_armed) begin
      if ($isunknown({vrd_valid, lst_valid, lrn_ready}))
        fail($sformatf("control output unknown in cycle %0d: vrd_valid %b lst_valid %b lrn_ready %b",
                       cycle, vrd_valid, lst_valid, lrn_ready));

      // lrn_ready
      if (in_reset && lrn_ready !== 1'b0)
        fail($sformatf("lrn_ready high in reset cycle %0d (reset began in cycle %0d)",
                       cycle - reset_first + 1, reset_first));
      if (!in_reset && in_init) begin
        if (lrn_ready === 1'b1) begin
          init_rise = int'(cycle - release_cycle);
          in_init = 1'b0;
          if (init_rise < INIT_EARLIEST || init_rise > INIT_LATEST)
            fail($sformatf("lrn_ready rose in cycle t+%0d, expected t+%0d to t+%0d",
                           init_rise, INIT_EARLIEST, INIT_LATEST));
        end else if (cycle - release_cycle > INIT_LATEST) begin
          in_init = 1'b0;
          fail($sformatf("lrn_ready still low in cycle t+%0d after a core reset", cycle - release_cycle));
        end
      end
      if (!in_reset && !in_init && lrn_ready !== 1'b1)
        ready_low_cycles++;

      // Verdicts, exactly VERDICT_LATENCY cycles after their descriptors
      while (lookups.size() != 0 && lookups[0].cycle + VERDICT_LATENCY < cycle) begin
        if (!lookups[0].optional)
          fail($sformatf("no verdict for descriptor %h of cycle %0d", lookups[0].tag, lookups[0].cycle));
        void'(lookups.pop_front());
      end
      if (vrd_valid === 1'b1) begin
        if (lookups.size() != 0 && lookups[0].cycle + VERDICT_LATENCY == cycle) begin
          if (vrd_data[35:20] !== lookups[0].tag)
            fail($sformatf("verdict tag %h in cycle %0d, expected %h", vrd_data[35:20], cycle, lookups[0].tag));
          else if (((vrd_data[19:0] ^ lookups[0].value) & lookups[0].mask) != 0)
            fail($sformatf("verdict %h for descriptor %h, expected %h (action, hit, location, reason)",
                           vrd_data[19:0], lookups[0].tag, lookups[0].value));
          void'(lookups.pop_front());
          verdicts++;
          if (presetn !== 1'b1)
            answers_in_apb_reset++;
        end else begin
          fail($sformatf("verdict %h in cycle %0d with no descriptor due (reset began in cycle %0d)",
                         vrd_data[35:20], cycle, reset_first));
        end
      end else if (lookups.size() != 0 && lookups[0].cycle + VERDICT_LATENCY == cycle) begin
        if (!lookups[0].optional)
          fail($sformatf("verdict missing in cycle %0d for descriptor %h", cycle, lookups[0].tag));
        void'(lookups.pop_front());
      end

      // Statuses, in command order
      if (lst_valid === 1'b1) begin
        while (commands.size() != 0 && commands[0].optional && commands[0].tag !== lst_data[31:24])
          void'(commands.pop_front());
        if (commands.size() == 0) begin
          fail($sformatf("status %h in cycle %0d with no command open", lst_data, cycle));
        end else if (commands[0].tag !== lst_data[31:24]) begin
          fail($sformatf("status %h in cycle %0d, expected tag %h", lst_data, cycle, commands[0].tag));
          void'(commands.pop_front());
        end else begin
          open_command_t command;
          command = commands.pop_front();
          if (!in_reset) begin
            if (lst_data[23:20] !== (command.update ? LST_UPDATED : LST_ADDED))
              fail($sformatf("add of key %0d gave status %h", command.id, lst_data));
            else if (lst_data[13])
              stash_location[command.id] = int'(lst_data[13:0]);
            else
              way_location[command.id] = int'(lst_data[13:0]);
            status_seen[command.id] = 1'b1;
          end
        end
      end
    end

    // Inputs taken in this cycle
    if (!in_reset && desc_valid === 1'b1) begin
      lookup_t lookup;
      lookup.cycle    = cycle;
      lookup.tag      = desc_data[15:0];
      lookup.value    = desc_expect;
      lookup.mask     = desc_mask;
      lookup.optional = 1'b0;
      lookups.push_back(lookup);
    end
    if (lrn_valid === 1'b1 && lrn_ready === 1'b1) begin
      open_command_t command;
      command.tag      = lrn_data[LRN_TAG_LSB+:8];
      command.id       = learn_id;
      command.update   = way_location.exists(learn_id) || stash_location.exists(learn_id);
      command.optional = 1'b0;
      commands.push_back(command);
      learn_taken = 1'b1;
      if (presetn !== 1'b1)
        taken_in_apb_reset++;
    end

    reset_prev = in_reset;
    clk_armed  = 1'b1;
  end

  // ==========================================================================
  // APB side checks
  // ==========================================================================
  longint pcount      = 0;
  bit     pclk_armed  = 1'b0;
  bit     preset_prev = 1'b0;

  // pcount counts the rising edges of pclk before the current time, so a
  // process woken by an edge reads the same value whatever the order.
  always @(posedge pclk) begin
    pcount <= pcount + 1;
    if (presetn !== 1'b1) begin
      if (preset_prev && (apb_ready !== 1'b0 || apb_slverr !== 1'b0))
        fail($sformatf("apb_ready %b apb_slverr %b in the APB reset", apb_ready, apb_slverr));
      preset_prev = 1'b1;
    end else begin
      if (pclk_armed && $isunknown({apb_ready, apb_slverr}))
        fail($sformatf("apb_ready %b apb_slverr %b unknown", apb_ready, apb_slverr));
      if (apb_ready === 1'b1 && !(apb_sel === 1'b1 && apb_enable === 1'b1))
        fail("apb_ready high outside an access phase");
      preset_prev = 1'b0;
      pclk_armed  = 1'b1;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Signals change at the falling edge of pclk. With now set the setup phase
  // starts at once, so the caller can place it in the first cycle after an
  // APB reset. An APB reset resets the master too, which ends the transfer.
  typedef struct {
    logic [31:0] rdata;
    bit          slverr;
    bit          cut;
    int          waits;
    longint      end_pcount;
  } transfer_t;

  bit apb_busy = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input bit now, output transfer_t result);
    result.rdata      = 'x;
    result.slverr     = 1'b0;
    result.cut        = 1'b0;
    result.waits      = 0;
    result.end_pcount = 0;
    if (apb_busy)
      fail($sformatf("two transfers at once on the APB (address %h)", addr));
    apb_busy = 1'b1;
    if (!now)
      @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = write ? wdata : 32'h0;
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      result.cut = 1'b1;
    end else begin
      @(negedge pclk);
      if (presetn === 1'b1)
        apb_enable = 1'b1;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          result.cut = 1'b1;
          break;
        end
        if (apb_ready === 1'b1) begin
          result.rdata  = apb_rdata;
          result.slverr = apb_slverr;
          break;
        end
        result.waits++;
        if (result.waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %h got no apb_ready in %0d wait states", addr, APB_WAIT_LIMIT));
          result.cut = 1'b1;
          break;
        end
      end
    end
    result.end_pcount = pcount + 1;
    if (result.cut) begin
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
    end else begin
      @(negedge pclk);
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
    end
    apb_busy = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    transfer_t result;
    apb_transfer(1'b1, addr, data, 1'b0, result);
    if (result.slverr || result.cut)
      fail($sformatf("write of %h to %h ended with slverr %0d, cut %0d", data, addr, result.slverr, result.cut));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    transfer_t result;
    apb_transfer(1'b0, addr, 32'h0, 1'b0, result);
    data = result.rdata;
    if (result.slverr || result.cut)
      fail($sformatf("read of %h ended with slverr %0d, cut %0d", addr, result.slverr, result.cut));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, want, mask));
  endtask

  // ==========================================================================
  // Table and register steps
  // ==========================================================================
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (in_init && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (in_init)
      fail("lrn_ready did not rise after the clearing pass");
  endtask

  task automatic wait_lookups();
    int waited;
    waited = 0;
    while ((desc_queue.size() != 0 || lookups.size() != 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
  endtask

  // Adds and waits for every status, then for the lookup window to close
  task automatic learn_wait(int ids [$]);
    int waited;
    bit missing;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      missing = 1'b0;
      foreach (ids[i])
        if (!status_seen.exists(ids[i]))
          missing = 1'b1;
    end while (missing && waited < 5000);
    if (missing)
      fail($sformatf("no status for an add after %0d cycles (%0d commands open)", waited, commands.size()));
    wait_cycles(VERDICT_LATENCY + 2);
  endtask

  task automatic lookup_check(int ids [$]);
    foreach (ids[i])
      desc_queue.push_back(ids[i]);
    wait_lookups();
  endtask

  task automatic vlan_write(logic [7:0] word, logic [63:0] data, bit guard);
    unsure = 1'b1;
    reg_write(REG_VLAN_SEL, 32'(word));
    reg_write(REG_VLAN_DATA0, data[31:0]);
    reg_write(REG_VLAN_DATA0 + 12'h4, data[63:32]);
    reg_write(REG_VLAN_CMD, 32'd2);
    vlan_guard = guard;
    wait_cycles(2);
    unsure = 1'b0;
  endtask

  task automatic stash_write(int index, int id);
    logic [127:0] word;
    word = '0;
    word[KEY_BITS-1:0] = make_key(id);
    word[ENT_VALID]    = 1'b1;
    word[ENT_STATIC]   = 1'b1;
    unsure = 1'b1;
    reg_write(REG_ENTRY_SEL, 32'h1_0000 | 32'(index));
    for (int w = 0; w < 4; w++)
      reg_write(REG_ENTRY_DATA0 + 12'(4 * w), word[32 * w +: 32]);
    reg_write(REG_ENTRY_CMD, 32'd2);
    stash_location[id] = 14'h2000 | 14'(index);
    wait_cycles(2);
    unsure = 1'b0;
  endtask

  // Reads a way entry through ENTRY_CMD at a verdict location
  task automatic entry_expect_zero(int location, string what);
    logic [31:0] data;
    reg_write(REG_ENTRY_SEL, {19'd0, 2'(location >> 11), 3'(location >> 8), 8'(location)});
    reg_write(REG_ENTRY_CMD, 32'd1);
    for (int w = 0; w < 4; w++)
      reg_expect(REG_ENTRY_DATA0 + 12'(4 * w), '1, 32'h0, what);
    reg_expect(REG_ENTRY_CMD, 32'h300, 32'h0, {what, ", error flags"});
  endtask

  // ==========================================================================
  // State before a reset
  // ==========================================================================
  // Keys: 1 in the stash, 2 in a way, 3 never added. Registers other than
  // STATUS, EPOCH and the counters are set away from their reset values.
  localparam int STASH_KEY  = 1;
  localparam int WAY_KEY    = 2;
  localparam int ABSENT_KEY = 3;

  logic [31:0] lease_value;
  int          next_key = 100;
  int          prime_location;

  task automatic prime();
    logic [31:0] data;
    int ids [$];
    phase("state away from reset");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_EPOCH_PERIOD, 32'd200);
    reg_write(REG_LEASE_LIMIT, 32'h7e);
    lease_value = 32'h7e;
    vlan_write(VLAN_WORD, {16{4'b0001}}, 1'b1);
    stash_write(0, STASH_KEY);
    learn_push(WAY_KEY);
    ids = '{WAY_KEY};
    learn_wait(ids);
    prime_location = way_location.exists(WAY_KEY) ? way_location[WAY_KEY] : -1;
    reg_write(REG_ENTRY_SEL, 32'h1a55);
    reg_write(REG_ENTRY_DATA0, 32'ha5a5_0001);
    ids = '{WAY_KEY, STASH_KEY, ABSENT_KEY};
    lookup_check(ids);
    reg_expect(REG_STATUS, 32'h00ff_0f01, 32'h0000_0101, "STATUS before the reset");
    reg_expect(REG_CTRL, '1, 32'h0, "CTRL before the reset");
    reg_expect(REG_LEASE_LIMIT, '1, 32'h7e, "LEASE_LIMIT before the reset");
    reg_read(REG_CNT_LOOKUP, data);
    if (data == 0)
      fail("CNT_LOOKUP reads 0 before the reset");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  realtime core_fall_time;
  realtime core_rise_time;
  longint  core_fall_pcount;
  realtime apb_fall_time;
  realtime apb_rise_time;
  int      reset_number = 0;

  // Two adds wait at the learn port, so one is presented in the first cycle
  // of the reset.
  task automatic core_reset_pulse();
    @(negedge clk);
    learn_push(next_key++);
    learn_push(next_key++);
    @(negedge clk);
    rst_n            = 1'b0;
    core_fall_time   = $realtime;
    core_fall_pcount = pcount;
    model_clear();
    stream_every = 1;
    repeat (reset_cycles) @(negedge clk);
    rst_n          = 1'b1;
    core_rise_time = $realtime;
    learn_queue.delete();
  endtask

  // The first transfer starts in the first pclk cycle with presetn high.
  task automatic apb_reset_pulse(input bit learning, output transfer_t first);
    @(negedge pclk);
    presetn       = 1'b0;
    apb_sel       = 1'b0;
    apb_enable    = 1'b0;
    apb_fall_time = $realtime;
    if (learning)
      for (int i = 0; i < 3; i++)
        learn_push(next_key++);
    repeat (pclk_periods) @(negedge pclk);
    presetn       = 1'b1;
    apb_rise_time = $realtime;
    apb_transfer(1'b0, REG_ID, 32'h0, 1'b1, first);
  endtask

  // The setup phase of the first access begins at the first pclk edge that
  // lies FIRST_ACCESS_PCLK periods or more after rst_n rises.
  task automatic wait_first_access();
    while ($realtime < core_rise_time + FIRST_ACCESS_PCLK * PCLK_PERIOD)
      @(posedge pclk);
  endtask

  // ==========================================================================
  // State after a core reset
  // ==========================================================================
  task automatic after_core_reset(string what);
    logic [31:0] data;
    int          ids [$];
    int          added;

    // during the clearing pass
    wait_first_access();
    reg_expect(REG_LEASE_LIMIT, '1, 32'h7f, {what, ": first access, LEASE_LIMIT"});
    reg_expect(REG_STATUS, 32'h1, 32'h0, {what, ": STATUS.init_done during the clearing pass"});
    stream_on = 1'b0;
    wait_init();
    wait_lookups();

    // registers at their reset values
    reg_expect(REG_ID, '1, SBL_ID, {what, ": ID"});
    reg_expect(REG_CTRL, '1, 32'h1, {what, ": CTRL"});
    reg_expect(REG_STATUS, 32'h00ff_0f01, 32'h0000_0001, {what, ": STATUS"});
    reg_expect(REG_EPOCH_PERIOD, '1, 32'h0, {what, ": EPOCH_PERIOD"});
    reg_expect(REG_LEASE_LIMIT, '1, 32'h7f, {what, ": LEASE_LIMIT"});
    reg_expect(REG_EPOCH, '1, 32'h0, {what, ": EPOCH"});
    reg_read(REG_CNT_LOOKUP, data);
    if (data !== 32'(verdicts_since_reset))
      fail($sformatf("%s: CNT_LOOKUP reads %0d, %0d verdicts since the reset", what, data, verdicts_since_reset));
    for (int a = REG_CNT_HIT; a <= REG_CNT_ECC_FAIL; a += 4)
      reg_expect(12'(a), '1, 32'h0, $sformatf("%s: counter %h", what, a));
    reg_expect(REG_ENTRY_SEL, '1, 32'h0, {what, ": ENTRY_SEL"});
    for (int w = 0; w < 4; w++)
      reg_expect(REG_ENTRY_DATA0 + 12'(4 * w), '1, 32'h0, $sformatf("%s: ENTRY_DATA%0d", what, w));
    reg_expect(REG_ENTRY_CMD, '1, 32'h0, {what, ": ENTRY_CMD"});
    reg_expect(REG_VLAN_SEL, '1, 32'h0, {what, ": VLAN_SEL"});
    reg_expect(REG_VLAN_DATA0, '1, 32'h0, {what, ": VLAN_DATA0"});
    reg_expect(REG_VLAN_DATA0 + 12'h4, '1, 32'h0, {what, ": VLAN_DATA1"});
    reg_expect(REG_VLAN_CMD, '1, 32'h0, {what, ": VLAN_CMD"});

    // tables cleared
    ids = '{WAY_KEY, STASH_KEY, ABSENT_KEY};
    lookup_check(ids);
    if (prime_location >= 0)
      entry_expect_zero(prime_location, {what, ": way entry of the key added before the reset"});
    vlan_write(VLAN_WORD, {16{4'b0001}}, 1'b1);
    lookup_check(ids);

    // learning and lookups work again
    added = next_key++;
    learn_push(added);
    ids = '{added};
    learn_wait(ids);
    ids = '{added, WAY_KEY, STASH_KEY};
    lookup_check(ids);
    if (!way_location.exists(added) && !stash_location.exists(added))
      fail($sformatf("%s: key %0d added after the reset is not in the table", what, added));
  endtask

  // The run must have presented what the checks are about.
  task automatic stimulus_expect(string what);
    if (!command_at_reset)
      fail($sformatf("%s: no learn command presented in the first cycle of the reset", what));
    if (!lookup_at_release)
      fail($sformatf("%s: no descriptor presented in the first cycle after the reset", what));
  endtask

  longint verdicts_since_reset = 0;
  longint verdicts_at_reset    = 0;

  always @(posedge clk)
    if (rst_n !== 1'b1)
      verdicts_at_reset = verdicts;

  always @(negedge clk)
    verdicts_since_reset = verdicts - verdicts_at_reset;

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Each reset starts in a later pclk cycle of a register transfer, from its
  // setup phase on, with lookups every cycle and learn commands waiting.
  task automatic traffic_before_reset();
    stream_ids   = '{WAY_KEY, STASH_KEY, ABSENT_KEY};
    stream_every = 2;
    stream_on    = 1'b1;
    wait_cycles(30);
    pushed.delete();
  endtask

  task automatic core_case(int placement);
    transfer_t inflight;
    string     what;
    what = $sformatf("core reset %0d", placement);
    prime();
    phase($sformatf("%s, %0d pclk cycles into a LEASE_LIMIT write", what, placement));
    traffic_before_reset();
    @(negedge pclk);
    fork
      apb_transfer(1'b1, REG_LEASE_LIMIT, 32'h40 + 32'(placement), 1'b1, inflight);
      begin
        repeat (placement) @(posedge pclk);
        core_reset_pulse();
      end
    join
    // The fourth pclk cycle after rst_n falls ends at the fifth rising edge,
    // counting the edge that ends the cycle in which it falls.
    if (inflight.end_pcount > core_fall_pcount + CUT_END_PCLK && !inflight.cut)
      fail($sformatf("%s: the write in flight ended %0d pclk edges after rst_n fell, expected %0d at most",
                     what, inflight.end_pcount - core_fall_pcount, CUT_END_PCLK));
    if (inflight.cut)
      fail($sformatf("%s: the write in flight did not end", what));
    after_core_reset(what);
    stimulus_expect(what);
    $display("reset %0d: %s, rst_n %0d clk (%.3f ns), write in flight %s after %0d wait states at pclk edge %0d of the reset, lrn_ready at t+%0d",
             reset_number++, what, reset_cycles, core_rise_time - core_fall_time,
             inflight.slverr ? "slverr" : "done", inflight.waits, inflight.end_pcount - core_fall_pcount, init_rise);
  endtask

  task automatic apb_case(int placement);
    transfer_t   inflight;
    transfer_t   first;
    logic [31:0] count_before;
    logic [31:0] data;
    logic [31:0] value;
    longint      ready_low_before;
    int          ids [$];
    string       what;
    what = $sformatf("APB reset %0d", placement);
    if (placement == 0)
      prime();
    reg_read(REG_CNT_LOOKUP, count_before);
    value = 32'h40 + 32'(placement);
    phase($sformatf("%s, %0d pclk cycles into a LEASE_LIMIT %s", what, placement,
                    placement % 2 == 0 ? "write" : "read"));
    traffic_before_reset();
    ready_low_before = ready_low_cycles;
    taken_in_apb_reset = 0;
    answers_in_apb_reset = 0;
    @(negedge pclk);
    fork
      apb_transfer(placement % 2 == 0, REG_LEASE_LIMIT, value, 1'b1, inflight);
      begin
        repeat (placement) @(posedge pclk);
        apb_reset_pulse(1'b1, first);
      end
    join

    // first transfer after the APB reset alone
    if (first.cut || first.slverr || first.rdata !== SBL_ID)
      fail($sformatf("%s: first access after presetn read %h, slverr %0d, cut %0d", what, first.rdata,
                     first.slverr, first.cut));
    if (first.waits < 3)
      fail($sformatf("%s: first access after presetn had %0d wait states, expected 3 or more", what, first.waits));
    if (placement % 2 == 1 && !inflight.cut && !inflight.slverr && inflight.rdata !== lease_value)
      fail($sformatf("%s: LEASE_LIMIT read before the reset returned %h", what, inflight.rdata));

    // the core ran on
    reg_read(REG_LEASE_LIMIT, data);
    if (data !== lease_value && !(placement % 2 == 0 && data === value))
      fail($sformatf("%s: LEASE_LIMIT reads %h, expected %h or the write's %h", what, data, lease_value, value));
    lease_value = data;
    stream_on = 1'b0;
    ids = pushed;
    learn_wait(ids);
    if (ready_low_cycles != ready_low_before)
      fail($sformatf("%s: lrn_ready low in %0d cycles with the core out of reset", what,
                     ready_low_cycles - ready_low_before));
    if (answers_in_apb_reset == 0 || taken_in_apb_reset == 0)
      fail($sformatf("%s: %0d verdicts and %0d learn commands while presetn was low, expected some of each",
                     what, answers_in_apb_reset, taken_in_apb_reset));
    reg_expect(REG_STATUS, 32'h00ff_0001, 32'h0000_0001, {what, ": STATUS"});
    reg_expect(REG_CTRL, '1, 32'h0, {what, ": CTRL"});
    reg_expect(REG_EPOCH_PERIOD, '1, 32'd200, {what, ": EPOCH_PERIOD"});
    reg_expect(REG_VLAN_SEL, '1, 32'(VLAN_WORD), {what, ": VLAN_SEL"});
    reg_read(REG_CNT_LOOKUP, data);
    if (data < count_before)
      fail($sformatf("%s: CNT_LOOKUP went from %0d to %0d", what, count_before, data));
    reg_write(REG_LEASE_LIMIT, 32'h7e);
    reg_expect(REG_LEASE_LIMIT, '1, 32'h7e, {what, ": LEASE_LIMIT written after the reset"});
    lease_value = 32'h7e;
    ids.push_back(WAY_KEY);
    ids.push_back(STASH_KEY);
    ids.push_back(ABSENT_KEY);
    lookup_check(ids);
    $display("reset %0d: %s, presetn %0d pclk (%.3f ns), transfer in flight %s, first access after %0d wait states, %0d verdicts and %0d commands taken in reset",
             reset_number++, what, pclk_periods, apb_rise_time - apb_fall_time,
             inflight.cut ? "cut" : (inflight.slverr ? "slverr" : "done"), first.waits, answers_in_apb_reset,
             taken_in_apb_reset);
  endtask

  // Order 0 asserts rst_n first and releases it first, order 1 asserts
  // presetn first and releases it first.
  task automatic both_case(int placement);
    transfer_t inflight;
    transfer_t first;
    int        order;
    string     what;
    order = placement % 2;
    what = $sformatf("both resets %0d, %s first", placement, order == 0 ? "rst_n" : "presetn");
    prime();
    phase($sformatf("%s, %0d pclk cycles into a LEASE_LIMIT write", what, placement));
    traffic_before_reset();
    @(negedge pclk);
    fork
      apb_transfer(1'b1, REG_LEASE_LIMIT, 32'h40 + 32'(placement), 1'b1, inflight);
      begin
        repeat (placement) @(posedge pclk);
        fork
          begin
            if (order == 1)
              @(posedge pclk);
            core_reset_pulse();
          end
          apb_reset_pulse(1'b0, first);
        join
      end
    join

    // With the core still in reset the first access may end with slverr
    if (first.cut)
      fail($sformatf("%s: first access after presetn was cut", what));
    else if (first.slverr && first.waits != 2)
      fail($sformatf("%s: first access after presetn ended with slverr after %0d wait states, expected 2",
                     what, first.waits));
    else if (!first.slverr && (first.rdata !== SBL_ID || first.waits < 3))
      fail($sformatf("%s: first access after presetn read %h after %0d wait states", what, first.rdata,
                     first.waits));
    after_core_reset(what);
    stimulus_expect(what);
    $display("reset %0d: %s, rst_n %0d clk (%.3f ns), presetn %0d pclk (%.3f ns), released %s first, first access %s after %0d wait states, lrn_ready at t+%0d",
             reset_number++, what, reset_cycles, core_rise_time - core_fall_time, pclk_periods,
             apb_rise_time - apb_fall_time, core_rise_time < apb_rise_time ? "rst_n" : "presetn",
             first.slverr ? "slverr" : "served", first.waits, init_rise);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n      = 1'b0;
    presetn    = 1'b0;
    desc_valid = 1'b0;
    desc_data  = '0;
    lrn_valid  = 1'b0;
    lrn_data   = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    #1ps;

    if (case_name != "core" && case_name != "apb" && case_name != "both") begin
      fail($sformatf("unknown case %s", case_name));
      $finish;
    end
    $display("clk %0d ps, pclk %.0f ps, rst_n held %0d clk cycles (%.3f ns), presetn held %0d pclk periods",
             period_ps, PCLK_PERIOD * 1000.0, reset_cycles, reset_cycles * period_ps / 1000.0, pclk_periods);

    // power-up
    fork
      begin
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        core_rise_time = $realtime;
      end
      begin
        repeat (pclk_periods) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_init();

    for (int placement = 0; placement < placements; placement++) begin
      if (case_name == "core")
        core_case(placement);
      else if (case_name == "apb")
        apb_case(placement);
      else
        both_case(placement);
      if (errors > ERROR_LIMIT)
        break;
    end

    $display("%0d resets, %0d verdicts checked, %0d clk cycles", reset_number, verdicts, cycle);
    if (errors == 0 && reset_number == placements)
      $display("RESET GRADE PASS: %s at %0d ps", case_name, period_ps);
    else
      $display("RESET GRADE FAIL: %s at %0d ps, %0d errors, %0d of %0d resets done", case_name, period_ps,
               errors, reset_number, placements);
    $finish;
  end

  // watchdog
  initial begin
    #10ns;
    wait (cycle > cycle_limit);
    fail($sformatf("still running at cycle %0d", cycle));
    $display("RESET GRADE FAIL: %s at %0d ps, watchdog", case_name, period_ps);
    $finish;
  end

endmodule
