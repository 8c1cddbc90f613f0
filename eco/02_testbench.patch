Testbenches: the directed test "static" and the compare stage after the ECO.

Both benches now expect static entries in the ways never to expire, as the
stash already did. The top's scoreboard and the partition's model take the
frozen behaviour back with +frozen. The new test (+test=static) runs static
and dynamic entries across the lease limit and past the wrap of the epoch,
in every way and the stash at the top and in every bank of the partition.

diff -ruN a/tb/sbl_tb.sv b/tb/sbl_tb.sv
--- a/tb/sbl_tb.sv
+++ b/tb/sbl_tb.sv
@@ -134,9 +134,9 @@
     stim = new(board, stim_seed);
     board.tracing = $value$plusargs("trace=%h", board.trace_key);
 
-    // After the ECO the ways ignore the lease of static entries, as the stash does.
-    if ($test$plusargs("eco"))
-      board.static_ages = 0;
+    // The frozen compare stage also ages static entries in the ways.
+    if ($test$plusargs("frozen"))
+      board.static_ages = 1;
     cycle = 0;
     armed = 0;
     rst_prev = 0;
diff -ruN a/tb/sbl_tb_board.sv b/tb/sbl_tb_board.sv
--- a/tb/sbl_tb_board.sv
+++ b/tb/sbl_tb_board.sv
@@ -143,7 +143,7 @@
       code = new();
       errors = 0;
       max_errors = 20;
-      static_ages = 1;
+      static_ages = 0;
       core_reset(0);
     endfunction
 
@@ -367,7 +367,7 @@
       else
         can_gone = age_hi > limit_lo;
       if (h.is_static) begin
-        // static entries never age in the stash, and in the ways only before the ECO
+        // static entries never age, except in the ways of the frozen design
         if (!may_way || !static_ages) begin
           can_live = 1;
           can_expired = 0;
diff -ruN a/tb/sbl_tb_tests.svh b/tb/sbl_tb_tests.svh
--- a/tb/sbl_tb_tests.svh
+++ b/tb/sbl_tb_tests.svh
@@ -1089,6 +1089,270 @@
   endtask
 
   // ==========================================================================
+  // Static bindings across the lease limit and the epoch wrap
+  // ==========================================================================
+  // Each static binding in a way has a dynamic one in the next row of its
+  // bank and one at its bank and row in the next way, which the same aging
+  // step reads. The stamps lie just before the epoch counter wraps, and the
+  // dynamic bindings are written again once the static ones' age has wrapped.
+  localparam int STATIC_LIMIT  = 8;
+  localparam int STATIC_PERIOD = 2150;
+
+  typedef struct {
+    bit     is_static;
+    longint stamp;
+  } lease_t;
+
+  lease_t       lease_keys [key_t];
+  logic [117:0] lease_descs [$];
+  longint       lease_times [$];
+  bit           lease_watch = 0;
+  longint       static_hits [4];
+  longint       dynamic_expired = 0;
+  longint       dynamic_missed = 0;
+
+  // Verdicts of the run's keys, beside the scoreboard's own check. Every
+  // VLAN of the run inspects IPv4 and ARP, so those classes carry the reason.
+  function automatic void lease_verdict(logic [117:0] desc, longint t, logic [35:0] v);
+    key_t   k;
+    bit     inspected;
+    longint age_lo;
+    longint age_hi;
+    string  kind;
+    string  text;
+    k = desc[117:20];
+    if (!lease_keys.exists(k))
+      return;
+    inspected = desc[19:16] == CLASS_IPV4 || desc[19:16] == CLASS_ARP;
+    age_lo = board.epoch_lo(t) - lease_keys[k].stamp;
+    age_hi = board.epoch_hi(t) - lease_keys[k].stamp;
+    if (lease_keys[k].is_static)
+      kind = "static";
+    else
+      kind = "dynamic";
+    text = $sformatf("%s key %h presented %0d at age %0d..%0d (limit %0d): %s", kind, k, t, age_lo,
+                     age_hi, STATIC_LIMIT, verdict_text(v));
+    if (lease_keys[k].is_static) begin
+      if (v[17] !== 1'b1 || (inspected && v[2:0] !== RSN_HIT)) begin
+        board.fail(cycle, text);
+        return;
+      end
+      if (age_hi <= STATIC_LIMIT)
+        static_hits[0]++;
+      else if (age_lo > STATIC_LIMIT && age_hi < 256)
+        static_hits[1]++;
+      else if (age_lo >= 256 && age_hi <= 256 + STATIC_LIMIT)
+        static_hits[2]++;
+      else if (age_lo > 256 + STATIC_LIMIT)
+        static_hits[3]++;
+      return;
+    end
+    if (!inspected)
+      return;
+    if (v[2:0] == RSN_EXPIRED)
+      dynamic_expired++;
+    if (v[2:0] == RSN_MISS)
+      dynamic_missed++;
+  endfunction
+
+  always @(posedge clk)
+    if (lease_watch && armed) begin
+      if (rst_n === 1'b1 && desc_valid === 1'b1) begin
+        lease_descs.push_back(desc_data);
+        lease_times.push_back(cycle);
+      end
+      if (vrd_valid === 1'b1 && lease_descs.size() != 0)
+        lease_verdict(lease_descs.pop_front(), lease_times.pop_front(), vrd_data);
+    end
+
+  task automatic lease_place(logic [13:0] location, key_t k, bit is_static, longint stamp);
+    bit err;
+    entry_write(location, entry_data(k, is_static, 8'(stamp)), 0, err);
+    if (err)
+      board.fail(cycle, $sformatf("entry write of %h ended with slverr", location));
+    lease_keys[k] = '{is_static: is_static, stamp: stamp};
+    stim.pool_add(k);
+  endtask
+
+  // Epoch reads keep the bench's step times close while the epoch runs.
+  task automatic epoch_wait(longint target);
+    logic [7:0] e;
+    while (board.epoch_lo(cycle) < target) begin
+      wait_cycles(500);
+      epoch_read(e);
+    end
+  endtask
+
+  task automatic dynamic_wait_gone(longint limit, string what);
+    longint t0;
+    bit left;
+    t0 = cycle;
+    do begin
+      left = 0;
+      foreach (lease_keys[k])
+        if (!lease_keys[k].is_static && board.bindings.exists(k) && board.bindings[k].now.present) begin
+          left = 1;
+          desc_keys.push_back(k);
+        end
+      wait_cycles(600);
+    end while (left && cycle < t0 + limit);
+    if (left)
+      board.fail(cycle, $sformatf("%s: expired dynamic keys still held after %0d cycles", what, cycle - t0));
+  endtask
+
+  task automatic aged_expect(longint count, string what);
+    reg_expect(REG_CNT_AGED, '1, 32'(count), {what, ": CNT_AGED"});
+    if (board.count_aged != count)
+      board.fail(cycle, $sformatf("%s: %0d dynamic keys found gone, expected %0d", what, board.count_aged, count));
+  endtask
+
+  task automatic test_static();
+    logic [7:0]   e;
+    longint       first;
+    longint       wrapped;
+    key_t         learned [$];
+    logic [13:0]  statics [$];
+    logic [13:0]  beside [$];
+    int           bank;
+    int           row;
+    int           dynamics;
+    logic [127:0] word;
+    bit           corr;
+    bit           fail_bit;
+    bit           err;
+    watchdog_cycles = 1200000;
+    lease_watch = 1;
+    foreach (static_hits[i])
+      static_hits[i] = 0;
+    wait_init();
+    status_check("after reset");
+    stim.vlan_set.delete();
+    for (int w = 0; w < 4; w++) begin
+      vlan_write_ok(w, {16{4'b0011}});
+      for (int n = 0; n < 16; n++)
+        stim.vlan_set.push_back(12'(16 * w + n));
+    end
+    counters_clear();
+    lease_limit_set(STATIC_LIMIT);
+    desc_mode = 3;
+    desc_percent = 30;
+
+    phase("epoch to just before its wrap, aging pass off");
+    aging_set(0);
+    epoch_period_set(32);
+    do
+      epoch_read(e);
+    while (e < 8'd246 || e > 8'd248);
+    epoch_period_set(0);
+    epoch_read(e);
+    first = board.epoch_base;
+
+    // Bank 2w+j of way w holds one static binding.
+    phase("static and dynamic bindings in every way, by learn commands and in the stash");
+    for (int w = 0; w < WAYS; w++)
+      for (int j = 0; j < 2; j++) begin
+        bank = 2 * w + j;
+        row = 32 + 8 * w + j;
+        statics.push_back(way_location(w, bank, row));
+        beside.push_back(way_location(w, bank, row + 1));
+        beside.push_back(way_location((w + 1) % WAYS, bank, row));
+      end
+    foreach (statics[i])
+      lease_place(statics[i], stim.key_at(statics[i]), 1, first);
+    foreach (beside[i])
+      lease_place(beside[i], stim.key_at(beside[i]), 0, first);
+    dynamics = beside.size();
+
+    // Exactly eight commands and the stash written after them: the drain due
+    // after the eighth finds the stash empty, and no later command makes
+    // another one due that would move a stash entry into a way. A key may
+    // miss until its add is done, so it is watched only from then on.
+    for (int i = 0; i < 8; i++) begin
+      learned.push_back(stim.random_key());
+      stim.add(learned[i], i % 2 == 0);
+    end
+    wait_learn_idle();
+    wait_cycles(100);
+    foreach (learned[i]) begin
+      lease_keys[learned[i]] = '{is_static: i % 2 == 0, stamp: first};
+      dynamics += i % 2;
+    end
+    for (int i = 0; i < STASH_ENTRIES; i++)
+      lease_place(stash_location(i), stim.random_key(), i % 2 == 0, first);
+    dynamics += STASH_ENTRIES / 2;
+    sweep_pool(3);
+    status_check("bindings placed");
+
+    phase("epoch running past the limit with the aging pass off");
+    epoch_period_set(STATIC_PERIOD);
+    epoch_calibrate();
+    epoch_wait(first + STATIC_LIMIT + 3);
+    wait_cycles(2 * STATIC_PERIOD);
+    sweep_pool(3);
+    aged_expect(0, "aging pass off");
+    if (dynamic_expired == 0)
+      board.fail(cycle, "no dynamic key gave EXPIRED with the aging pass off");
+
+    phase("aging pass on: dynamic bindings deleted, static ones kept");
+    aging_set(1);
+    dynamic_wait_gone(200000, "first dynamic bindings");
+    aged_expect(dynamics, "first dynamic bindings");
+    foreach (lease_keys[x])
+      if (!lease_keys[x].is_static)
+        stim.pool_remove(x);
+
+    phase("epoch running to the wrap of the static bindings' age");
+    epoch_wait(first + 256);
+    epoch_period_set(0);
+    epoch_read(e);
+    wrapped = board.epoch_base;
+    if (wrapped - first - 256 > 2)
+      board.fail(cycle, $sformatf("epoch stopped %0d steps after the wrap", wrapped - first - 256));
+
+    phase("second dynamic bindings beside the static ones, stamped as they are");
+    foreach (beside[i])
+      lease_place(beside[i], stim.key_at(beside[i]), 0, first + 256);
+    for (int i = 1; i < STASH_ENTRIES; i += 2)
+      lease_place(stash_location(i), stim.random_key(), 0, first + 256);
+    epoch_period_set(STATIC_PERIOD);
+    epoch_calibrate();
+    epoch_wait(first + 256 + STATIC_LIMIT + 3);
+    dynamic_wait_gone(200000, "second dynamic bindings");
+    dynamics += beside.size() + STASH_ENTRIES / 2;
+    aged_expect(dynamics, "second dynamic bindings");
+
+    phase("static entries read back");
+    epoch_period_set(0);
+    epoch_read(e);
+    wait_quiet();
+    foreach (lease_keys[x])
+      if (lease_keys[x].is_static) begin
+        if (!board.definitely_live(x, cycle))
+          board.fail(cycle, $sformatf("static key %h no longer held", x));
+        else
+          entry_check(board.bindings[x].now.location);
+      end
+    // The bench keeps a deleted slot's last word, so the zero is checked here.
+    foreach (beside[i]) begin
+      entry_read(beside[i], word, corr, fail_bit, err);
+      if (word !== '0 || corr || fail_bit || err)
+        board.fail(cycle, $sformatf("slot %h of a deleted dynamic binding reads %h corr %0d fail %0d slverr %0d",
+                                    beside[i], word, corr, fail_bit, err));
+    end
+    for (int i = 1; i < STASH_ENTRIES; i += 2)
+      entry_check(stash_location(i));
+    counters_check("static");
+    status_check("static");
+    $display("static hits: %0d live, %0d past the limit, %0d after the wrap, %0d past the limit after the wrap",
+             static_hits[0], static_hits[1], static_hits[2], static_hits[3]);
+    $display("dynamic verdicts: %0d EXPIRED, %0d MISS", dynamic_expired, dynamic_missed);
+    foreach (static_hits[i])
+      if (static_hits[i] == 0)
+        board.fail(cycle, $sformatf("no static hit in age range %0d", i));
+    lease_watch = 0;
+  endtask
+
+  // ==========================================================================
   // Aligned address blocks
   // ==========================================================================
   task automatic test_blocks();
@@ -1476,6 +1740,7 @@
     case (test_name)
       "learn":    test_learn();
       "workload": test_workload();
+      "static":   test_static();
       "resets":   test_resets();
       "apb":      test_apb();
       "ecc":      test_ecc();
diff -ruN a/tb/sbl_way_tb.sv b/tb/sbl_way_tb.sv
--- a/tb/sbl_way_tb.sv
+++ b/tb/sbl_way_tb.sv
@@ -139,10 +139,11 @@
 
   typedef enum int {
     EV_SEARCH, EV_LIVE, EV_PROBE_DATA, EV_MATCH, EV_MISMATCH, EV_EXPIRED, EV_KEPT, EV_STATIC, EV_FREE,
-    EV_CORRECTED, EV_FAILED, EV_FAILED_EMPTY, EV_READ, EV_WRITE, EV_WRITE_WAIT, EV_READ_WAIT,
-    EV_RESET, EV_KILL_BUFFER, EV_KILL_C4, EV_KILL_C5, EV_KILL_C6, EV_SEEDS, EV_COUNT
+    EV_STATIC_AGED, EV_CORRECTED, EV_FAILED, EV_FAILED_EMPTY, EV_READ, EV_WRITE, EV_WRITE_WAIT,
+    EV_READ_WAIT, EV_RESET, EV_KILL_BUFFER, EV_KILL_C4, EV_KILL_C5, EV_KILL_C6, EV_SEEDS, EV_COUNT
   } event_t;
 
+  bit                   static_ages;
   bit                   model_on;
   int                   model_edges;
   logic                 rst_q;
@@ -277,7 +278,7 @@
     entry_valid  = c6.word[ENT_VALID];
     entry_static = c6.word[ENT_STATIC];
     age          = epoch_q - c6.word[ENT_STAMP_LSB +: 8];
-    expired      = age > limit_q;
+    expired      = age > limit_q && (static_ages || !entry_static);
     key_equal    = c6.word[KEY_BITS-1:0] == c6.key;
 
     if (rst_q) begin
@@ -312,6 +313,8 @@
         events[EV_KEPT]++;
       if (expected.res_static)
         events[EV_STATIC]++;
+      if (checked && entry_valid && !c6.double_error && entry_static && age > limit_q)
+        events[EV_STATIC_AGED]++;
       if (expected.res_free)
         events[EV_FREE]++;
       if (expected.res_ecc_corr)
@@ -851,6 +854,216 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Static entries across the lease limit and the epoch wrap
+  // --------------------------------------------------------------------------
+  // Every bank holds a static entry and two dynamic ones with one stamp, and
+  // a static entry half a wrap older. The epoch steps once per round from
+  // the stamp to past the wrap of the age. Each round reads every entry as
+  // the top's aging pass does and searches it. The first dynamic entry of a
+  // bank gets the pass's zero write when it reports expiry, and is written
+  // again once the age has wrapped. The second is never deleted, so its
+  // expiry is seen over the whole window.
+  localparam int STATIC_LIMIT = 8;
+  localparam int STATIC_STAMP = 250;
+  localparam int HELD         = 4 * BANKS_PER_WAY;
+
+  typedef enum int {HELD_STATIC, HELD_OLD_STATIC, HELD_DELETED, HELD_WATCHED} held_t;
+
+  key_t   held_key [HELD];
+  key_t   held_other [HELD];
+  slot_t  held_slot [HELD];
+  held_t  held_kind [HELD];
+  int     held_stamp [HELD];
+  bit     held_present [HELD];
+  int     held_epoch;
+  int     deletions;
+  longint static_reads [2];
+
+  function automatic bit held_static(int index);
+    return held_kind[index] == HELD_STATIC || held_kind[index] == HELD_OLD_STATIC;
+  endfunction
+
+  function automatic word_t held_word(int index);
+    if (!held_present[index])
+      return '0;
+    return make_entry(held_key[index], 1'b1, held_static(index), 8'(held_stamp[index]));
+  endfunction
+
+  function automatic void quiet_inputs();
+    srch_valid = 1'b0;
+    srch_probe = 1'($urandom);
+    srch_key   = random_key();
+    acc_valid  = 1'b0;
+    acc_write  = 1'($urandom);
+    acc_bank   = 3'($urandom);
+    acc_row    = 8'($urandom);
+    acc_wdata  = random_word();
+    scan_en    = 1'b0;
+    scan_in    = 8'($urandom);
+  endfunction
+
+  task automatic held_wait(bit access);
+    int waited;
+    waited = 0;
+    do begin
+      @(negedge clk);
+      quiet_inputs();
+      waited++;
+    end while ((access ? acc_done : res_valid) !== 1'b1 && waited < 20);
+    if (waited >= 20)
+      fault($sformatf("no result for the %0s", access ? "access" : "search"));
+    if (cycle > cycle_limit) begin
+      $display("BENCH FAIL watchdog at cycle %0d", cycle);
+      $finish;
+    end
+  endtask
+
+  task automatic held_access(bit write, int index);
+    quiet_inputs();
+    acc_valid = 1'b1;
+    acc_write = write;
+    acc_bank  = held_slot[index].bank;
+    acc_row   = held_slot[index].row;
+    acc_wdata = held_word(index);
+    held_wait(1'b1);
+  endtask
+
+  task automatic held_search(key_t key, bit probe);
+    quiet_inputs();
+    srch_valid = 1'b1;
+    srch_probe = probe;
+    srch_key   = key;
+    held_wait(1'b0);
+  endtask
+
+  // Result of a read or a search of one held slot, against the rule that
+  // static entries never expire
+  function automatic void held_check(int index, bit search, bit probe, bit own_key);
+    int  age;
+    bit  want_expired;
+    bit  want_static;
+    bit  want_free;
+    bit  want_match;
+    bit  want_rd;
+    string what;
+    age          = (held_epoch - held_stamp[index]) % 256;
+    want_expired = held_present[index] && !held_static(index) && age > STATIC_LIMIT;
+    want_static  = held_present[index] && held_static(index);
+    want_free    = !held_present[index];
+    want_match   = search && own_key && held_present[index];
+    want_rd      = !search || probe;
+    if (!search)
+      what = "read";
+    else if (own_key)
+      what = "search";
+    else
+      what = "search of another key";
+    if (!held_present[index])
+      what = {what, " of the deleted slot of"};
+    if (res_expired !== want_expired || res_static !== want_static || res_free !== want_free ||
+        res_match !== want_match || res_ecc_corr !== 1'b0 || res_ecc_fail !== 1'b0 ||
+        res_valid !== search || res_probe !== (search && probe) || rd_valid !== want_rd ||
+        (want_rd && rd_data !== held_word(index)) || {res_bank, res_row} !== held_slot[index])
+      fault($sformatf("%s %s, bank %0d row %0d stamp %0d, epoch %0d (age %0d, limit %0d): expired %b static %b free %b match %b rd_valid %b, expected %b %b %b %b %b",
+                      what, held_kind[index].name(),
+                      held_slot[index].bank, held_slot[index].row, held_stamp[index] % 256, held_epoch % 256,
+                      age, STATIC_LIMIT, res_expired, res_static, res_free, res_match, rd_valid, want_expired,
+                      want_static, want_free, want_match, want_rd));
+    if (want_static && age > STATIC_LIMIT)
+      static_reads[(held_epoch - held_stamp[index]) / 256]++;
+  endfunction
+
+  task automatic static_entries();
+    key_t  key;
+    slot_t slot;
+    int    count [BANKS_PER_WAY];
+    bit    taken [BANKS_PER_WAY][ROWS];
+    int    index;
+    int    placed;
+    cfg_epoch       = 8'(STATIC_STAMP);
+    cfg_lease_limit = 8'(STATIC_LIMIT);
+    reset_partition();
+    while (init_done !== 1'b1 && cycle < 1000) begin
+      quiet_inputs();
+      @(negedge clk);
+    end
+
+    // four keys with a slot of their own in every bank
+    foreach (count[b])
+      count[b] = 0;
+    foreach (taken[b, r])
+      taken[b][r] = 1'b0;
+    placed = 0;
+    while (placed < HELD) begin
+      key  = random_key();
+      slot = hash_slot(stimulus_matrix, key);
+      if (count[slot.bank] < 4 && !taken[slot.bank][slot.row]) begin
+        index = 4 * slot.bank + count[slot.bank];
+        held_key[index]     = key;
+        held_slot[index]    = slot;
+        held_kind[index]    = held_t'(count[slot.bank]);
+        held_stamp[index]   = held_kind[index] == HELD_OLD_STATIC ? STATIC_STAMP - 128 : STATIC_STAMP;
+        held_present[index] = 1'b1;
+        taken[slot.bank][slot.row] = 1'b1;
+        count[slot.bank]++;
+        placed++;
+      end
+    end
+    for (int i = 0; i < HELD; i++) begin
+      do
+        key = random_key();
+      while (hash_slot(stimulus_matrix, key) != held_slot[i] || key == held_key[i]);
+      held_other[i] = key;
+    end
+
+    held_epoch = STATIC_STAMP;
+    deletions  = 0;
+    foreach (static_reads[i])
+      static_reads[i] = 0;
+    for (int i = 0; i < HELD; i++)
+      held_access(1'b1, i);
+
+    for (; held_epoch <= STATIC_STAMP + 256 + STATIC_LIMIT + 4; held_epoch++) begin
+      cfg_epoch = 8'(held_epoch);
+      if (held_epoch == STATIC_STAMP + 256)
+        for (int i = 0; i < HELD; i++)
+          if (!held_present[i]) begin
+            held_present[i] = 1'b1;
+            held_stamp[i]   = STATIC_STAMP + 256;
+            held_access(1'b1, i);
+          end
+
+      // aging pass
+      for (int i = 0; i < HELD; i++) begin
+        held_access(1'b0, i);
+        held_check(i, 1'b0, 1'b0, 1'b1);
+        if (res_expired === 1'b1 && res_ecc_fail !== 1'b1 && held_kind[i] != HELD_WATCHED) begin
+          held_present[i] = 1'b0;
+          held_access(1'b1, i);
+          deletions++;
+        end
+      end
+
+      // lookups and probes of the held keys, and of other keys at their slots
+      for (int i = 0; i < HELD; i++) begin
+        held_search(held_key[i], 1'((held_epoch + i) % 2));
+        held_check(i, 1'b1, 1'((held_epoch + i) % 2), 1'b1);
+        if (held_static(i)) begin
+          held_search(held_other[i], 1'b0);
+          held_check(i, 1'b1, 1'b0, 1'b0);
+        end
+      end
+    end
+
+    $display("static reads past the limit: %0d before the wrap of the age, %0d after; %0d dynamic entries deleted",
+             static_reads[0], static_reads[1], deletions);
+    if (deletions != 2 * BANKS_PER_WAY)
+      fault($sformatf("%0d dynamic entries deleted, expected %0d", deletions, 2 * BANKS_PER_WAY));
+    if (static_reads[0] == 0 || static_reads[1] == 0)
+      fault("static entries not read past the limit on both sides of the wrap");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Runs
   // --------------------------------------------------------------------------
   function automatic void set_weights(int entry, int place, int one_flip, int two_flips, int noise, int zero,
@@ -935,6 +1148,12 @@
         own_key_rate    = 183;
         write_share     = 240;
       end
+      "static": begin
+        sessions        = 1;
+        session_cycles  = 50000;
+        config_rate     = 0;
+        long_reset_rate = 0;
+      end
       "mixed": begin
         sessions        = 4;
         session_cycles  = 4000;
@@ -987,6 +1206,10 @@
         require(EV_EXPIRED, 100);
         require(EV_KEPT, 100);
       end
+      "static": begin
+        require(EV_EXPIRED, 500);
+        require(EV_STATIC_AGED, 5000);
+      end
       "resets": begin
         require(EV_RESET, 10);
         require(EV_KILL_BUFFER, 1);
@@ -1004,6 +1227,8 @@
     if (!$value$plusargs("seed=%d", run_seed))
       run_seed = 1;
     void'($urandom(run_seed));
+    // The frozen compare stage also ages static entries.
+    static_ages = $test$plusargs("frozen");
     code_init();
     set_knobs();
     model_init();
@@ -1022,6 +1247,8 @@
 
     if (test_name == "workload") begin
       workload(session_cycles);
+    end else if (test_name == "static") begin
+      static_entries();
     end else begin
       for (int s = 0; s < sessions; s++) begin
         reset_partition();
