--- a/design.json
+++ b/design.json
@@ -56,10 +56,10 @@
       "+test=inval_fill_sweep",
       "+test=snap_core_reset",
       "+test=fill_race,core_reset",
-      "+test=mem_reset,hclk_reset",
-      "+test=regs,test_mode",
-      "+test=hclk_inval",
-      "+test=mem_reset_pairs"
+      "+test=mem_reset,hclk_reset,hclk_inval",
+      "+test=regs,test_mode,last_err",
+      "+test=mem_reset_pairs",
+      "+test=reset_triples"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/adj_ref_model.sv
+++ b/tb/adj_ref_model.sv
@@ -130,6 +130,7 @@
     typedef struct {
       logic [19:0] index;
       realtime returned_at;
+      bit counted;
     } failure_t;
 
     // memory table and the oldest version a new lookup may still see
@@ -160,6 +161,9 @@
     longint uncorrectable;
     longint lookups_done;
 
+    // LAST_ERR as the register file holds it since the last _LO read
+    logic [31:0] last_err_copy;
+
     function new();
       epoch = 0;
       epoch_open = 0;
@@ -169,6 +173,7 @@
       clear_counters();
       clear_cache();
       lookups_done = 0;
+      last_err_copy = '0;
     endfunction
 
     function void clear_counters();
@@ -353,6 +358,7 @@
       if (fault_fails(read.fault)) begin
         failure.index = read.index;
         failure.returned_at = now;
+        failure.counted = count_en;
         failures.push_back(failure);
         if (count_en)
           uncorrectable++;
@@ -368,11 +374,56 @@
       open_reads.delete();
     endfunction
 
+    // LAST_ERR
+
+    function logic [31:0] last_err_word(int position);
+      if (position < 0)
+        return '0;
+      return {1'b1, 11'h000, failures[position].index};
+    endfunction
+
+    // The live value once every failure returned so far has been counted
+    function logic [31:0] last_err_live();
+      return last_err_word(failures.size() - 1);
+    endfunction
+
+    // Check the LAST_ERR of a snapshot against the UNCORR of the same snapshot.
+    // The snapshot lies between the counts of failures uncorr and uncorr + 1
+    // since the core reset, so LAST_ERR is the failure counted last, or one
+    // taken after it with COUNT_EN 0.
+    function string last_err_snapshot(logic [31:0] value, longint uncorr);
+      int counted_at[$];
+      int first;
+      int last;
+      string allowed;
+      foreach (failures[k])
+        if (failures[k].counted)
+          counted_at.push_back(k);
+      if (uncorr > counted_at.size())
+        return $sformatf("UNCORR %0d in the snapshot, but only %0d failures counted", uncorr,
+                         counted_at.size());
+      first = (uncorr == 0) ? -1 : counted_at[uncorr - 1];
+      last = (uncorr < counted_at.size()) ? counted_at[uncorr] - 1 : failures.size() - 1;
+      allowed = "";
+      for (int position = first; position <= last; position++) begin
+        if (value === last_err_word(position))
+          return "";
+        allowed = {allowed, $sformatf(" %h", last_err_word(position))};
+      end
+      return $sformatf("LAST_ERR %h in a snapshot with UNCORR %0d, expected%s", value, uncorr,
+                       allowed);
+    endfunction
+
+    function void hclk_reset();
+      last_err_copy = '0;
+    endfunction
+
     // Core reset: lookups and pending reads are lost, the cache is swept
 
     function void core_reset();
       inflight.delete();
       failures.delete();
+      last_err_copy = '0;
       epoch++;
       epoch_open = 0;
       clear_counters();
--- a/tb/adj_resolver_tb.sv
+++ b/tb/adj_resolver_tb.sv
@@ -43,6 +43,8 @@
   localparam logic [11:0] REG_INVAL = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_HIT_LO = 12'h010;
+  localparam logic [11:0] REG_UNCORR_LO = 12'h030;
+  localparam logic [11:0] REG_LAST_ERR = 12'h038;
 
   // Ports
 
@@ -3977,7 +3979,7 @@
   task automatic test_regs();
     logic [19:0] warm[$];
     logic [31:0] rdata;
-    logic [11:0] unmapped[6] = '{12'h00C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'hFFC};
+    logic [11:0] unmapped[5] = '{12'h00C, 12'h03C, 12'h040, 12'h100, 12'hFFC};
     longint held[5];
     bit error;
     int waits;
@@ -3992,6 +3994,7 @@
         fail($sformatf("%s %0d after reset", counter_name[k], counter_value[k]));
     foreach (unmapped[k])
       reg_expect(unmapped[k], 32'h0);
+    reg_expect(REG_LAST_ERR, model.last_err_copy);
 
     $display("regs: CTRL writes, sizes, selects and address bits");
     reg_write(REG_CTRL, 32'h1);
@@ -4059,6 +4062,410 @@
     check_counters("regs");
   endtask
 
+  // LAST_ERR: a UNCORR_LO read takes the snapshot, whose copy LAST_ERR returns
+
+  task automatic read_last_err(input string where, output logic [31:0] value);
+    int waits;
+    reg_read(REG_LAST_ERR, value, waits);
+    if (waits != 0)
+      fail($sformatf("%s: LAST_ERR read waited %0d cycles", where, waits));
+  endtask
+
+  task automatic expect_last_err_copy(input string where);
+    logic [31:0] value;
+    read_last_err(where, value);
+    if (value !== model.last_err_copy)
+      fail($sformatf("%s: LAST_ERR %h without a snapshot, expected the last copy %h", where, value,
+                     model.last_err_copy));
+  endtask
+
+  // Check the copy against the UNCORR of its snapshot. Settled asks for the
+  // live value and count exactly, once every failure has been counted.
+  task automatic check_last_err_after(input string where, input logic [31:0] low,
+                                      input bit settled, output longint uncorr);
+    logic [31:0] high;
+    logic [31:0] value;
+    string message;
+    int waits;
+    reg_read(REG_UNCORR_LO + 12'h4, high, waits);
+    read_last_err(where, value);
+    uncorr = {16'h0, high[15:0], low};
+    message = model.last_err_snapshot(value, uncorr);
+    if (message != "")
+      fail($sformatf("%s: %s", where, message));
+    if (settled && uncorr != model.uncorrectable)
+      fail($sformatf("%s: UNCORR %0d, expected %0d", where, uncorr, model.uncorrectable));
+    if (settled && value !== model.last_err_live())
+      fail($sformatf("%s: LAST_ERR %h, expected %h", where, value, model.last_err_live()));
+    model.last_err_copy = value;
+  endtask
+
+  task automatic check_last_err(input string where, input bit settled);
+    logic [31:0] low;
+    longint uncorr;
+    int waits;
+    reg_read(REG_UNCORR_LO, low, waits);
+    if (waits > SNAPSHOT_WAIT_LIMIT)
+      fail($sformatf("%s: UNCORR_LO read waited %0d cycles", where, waits));
+    check_last_err_after(where, low, settled, uncorr);
+  endtask
+
+  // Take the snapshot with another _LO register, once every failure has been counted
+  task automatic check_last_err_by(input logic [11:0] address, input string where);
+    logic [31:0] low;
+    logic [31:0] value;
+    int waits;
+    reg_read(address, low, waits);
+    read_last_err(where, value);
+    if (value !== model.last_err_live())
+      fail($sformatf("%s: LAST_ERR %h after a read of %h, expected %h", where, value, address,
+                     model.last_err_live()));
+    model.last_err_copy = value;
+  endtask
+
+  task automatic fail_alone(input logic [19:0] index, input fault_t fault, input string where);
+    fault_plan[int'(index)] = fault;
+    repeat (2) void'(lookup(index));
+    wait_idle(where, 5000);
+  endtask
+
+  // Release held failed reads step ns after an hclk edge, and start a UNCORR_LO
+  // read whose address phase is 16 ns after that edge; returns how many of the
+  // failures its snapshot counted. Half picks an hclk edge in the first or the
+  // second half of a core cycle. Where every hclk edge meets the core clock at
+  // one phase, as when the hclk period is a whole number of core cycles, the
+  // release is delayed by half a core cycle instead.
+  localparam int TRIAL_LEAD_HCLK = 4;
+
+  task automatic last_err_trial(input int step, input int count, input bit half,
+                                input string where, output int held);
+    logic [19:0] indices[$];
+    real shift;
+    int tries;
+    logic [31:0] low;
+    longint uncorr_before;
+    longint uncorr;
+    bit error;
+    int waits;
+
+    for (int k = 0; k < count; k++) begin
+      indices.push_back(fresh_index());
+      fault_plan[int'(indices[k])] = (k % 2 == 0) ? FAULT_DOUBLE : FAULT_SLVERR;
+      hold_index[int'(indices[k])] = 1;
+      void'(lookup(indices[k]));
+    end
+    foreach (indices[k])
+      wait_reads(indices[k], 1, 2000);
+    wait_core_cycles(10);
+    uncorr_before = model.uncorrectable;
+
+    tries = 0;
+    do begin
+      @(posedge hclk);
+      #(0.001);
+      tries++;
+    end while (($realtime - core_edge_at >= core_period / 2) != half && tries < 4);
+    shift = (($realtime - core_edge_at >= core_period / 2) != half) ? core_period / 2 : 0.0;
+    fork
+      begin
+        #(step + 0.3 + shift - 0.001);
+        foreach (indices[k])
+          mem_release(indices[k]);
+      end
+      begin
+        repeat (TRIAL_LEAD_HCLK - 1) @(posedge hclk);
+        #(DRIVE_DELAY);
+        ahb_access(REG_UNCORR_LO, 0, '0, 3'd2, 2'b10, 1, low, error, waits);
+      end
+    join
+    if (error)
+      fail($sformatf("%s: UNCORR_LO read answered ERROR", where));
+    check_last_err_after($sformatf("%s, step %0d, phase %0d", where, step, half), low, 0,
+                         uncorr);
+    held = int'(uncorr - uncorr_before);
+    wait_idle(where, 5000);
+    check_last_err($sformatf("%s, step %0d, phase %0d, next snapshot", where, step, half), 1);
+  endtask
+
+  // Read LAST_ERR in the first cycle after a core reset
+  // The read runs in a process of its own rather than in a fork inside the
+  // long test, which the simulator splits into functions.
+  bit last_err_probe_armed;
+  bit last_err_probe_done;
+  realtime last_err_probe_left;
+  realtime last_err_probe_address;
+  logic [31:0] last_err_probe_value;
+  bit last_err_probe_error;
+  int last_err_probe_waits;
+
+  initial begin
+    forever begin
+      @(posedge core_rst_n);
+      if (last_err_probe_armed) begin
+        repeat (RELEASE_EDGES) @(posedge core_clk);
+        last_err_probe_left = $realtime;
+        #(0.01);
+        ahb_start(REG_LAST_ERR, 0, '0, 3'd2, 2'b10, 1);
+        @(posedge hclk);
+        last_err_probe_address = $realtime;
+        ahb_finish(last_err_probe_value, last_err_probe_error, last_err_probe_waits);
+        last_err_probe_armed = 0;
+        last_err_probe_done = 1;
+      end
+    end
+  end
+
+  task automatic test_last_err();
+    fault_t kinds[7] = '{FAULT_DOUBLE, FAULT_SLVERR, FAULT_DATA_BIT, FAULT_DECERR,
+                         FAULT_TRIPLE_FAR, FAULT_EXOKAY, FAULT_SLVERR_BIT};
+    // Failed reads use these indices, corrected reads take fresh ones
+    logic [19:0] named[7] = '{20'hFFFFF, 20'h5A5A5, 20'h0, 20'h00000, 20'hA5A5A, 20'h0,
+                              20'h0F0F0};
+    logic [19:0] index;
+    logic [19:0] first;
+    logic [19:0] second;
+    logic [19:0] pool[$];
+    logic [19:0] stale[$];
+    logic [19:0] abandoned[$];
+    logic [31:0] value;
+    logic [63:0] first_after;
+    realtime left_at;
+    realtime address_at;
+    longint returns;
+    longint beat_cycle;
+    bit error;
+    int waits;
+    int held;
+    int cycles;
+    int outcomes[3];
+    int boundary;
+
+    set_round_trip(30, 90);
+    $display("last_err: LAST_ERR and 0x3C before any failure");
+    expect_last_err_copy("after reset");
+    reg_expect(12'h03C, 32'h0);
+    check_last_err("snapshot before any failure", 1);
+
+    $display("last_err: one read of each kind, failed or corrected");
+    foreach (kinds[k]) begin
+      index = fault_fails(kinds[k]) ? named[k] : fresh_index();
+      $display("last_err: %s on index %h", kinds[k].name(), index);
+      fail_alone(index, kinds[k], kinds[k].name());
+      expect_last_err_copy({kinds[k].name(), ", before the snapshot"});
+      check_last_err_by(REG_HIT_LO + 12'(8 * (k % 4)), kinds[k].name());
+      check_last_err(kinds[k].name(), 1);
+    end
+
+    $display("last_err: neighbours, aliases and a write");
+    reg_expect(12'h03C, 32'h0);
+    reg_expect(12'h03B, model.last_err_copy);
+    reg_expect(12'h438, 32'h0);
+    reg_expect(12'h838, 32'h0);
+    reg_write(REG_LAST_ERR, 32'h0000_0000);
+    expect_last_err_copy("after a write of 0");
+    reg_write(REG_LAST_ERR, 32'hFFFF_FFFF);
+    expect_last_err_copy("after a write of all ones");
+
+    $display("last_err: two failed reads returned back to back");
+    for (int round = 0; round < 3; round++) begin
+      first = fresh_index();
+      second = fresh_index();
+      fault_plan[int'(first)] = FAULT_DOUBLE;
+      fault_plan[int'(second)] = (round == 1) ? FAULT_DECERR : FAULT_SLVERR;
+      hold_index[int'(first)] = 1;
+      hold_index[int'(second)] = 1;
+      void'(lookup(first));
+      void'(lookup(second));
+      wait_reads(first, 1, 2000);
+      wait_reads(second, 1, 2000);
+      wait_core_cycles(10);
+      returns = r_total;
+      mem_release(first);
+      mem_release(second);
+      while (r_total < returns + 1)
+        @(mem_sample);
+      beat_cycle = mem_cycle;
+      while (r_total < returns + 2)
+        @(mem_sample);
+      $display("last_err: beats %0d memory cycles apart, %h returned last", mem_cycle - beat_cycle,
+               model.failures[$].index);
+      if (mem_cycle - beat_cycle != rready_gap_min + 1)
+        fail($sformatf("two in a row setup: beats %0d memory cycles apart, axi_rready allows %0d",
+                       mem_cycle - beat_cycle, rready_gap_min + 1));
+      wait_idle("two in a row", 5000);
+      check_last_err("two in a row", 1);
+    end
+
+    $display("last_err: failed reads swept across the snapshot of a UNCORR_LO read");
+    outcomes = '{0, 0, 0};
+    boundary = -1;
+    for (int step = 0; step < 28; step++)
+      for (int half = 0; half < 2; half++) begin
+        last_err_trial(step, 1, half, "single failure", held);
+        if (held >= 0 && held <= 1)
+          outcomes[held]++;
+        else
+          fail($sformatf("single failure, step %0d: the snapshot counted %0d failures", step,
+                         held));
+        if (held == 0 && boundary < 0)
+          boundary = step;
+      end
+    $display("last_err: %0d snapshots held the failure, %0d did not, first without it at step %0d",
+             outcomes[1], outcomes[0], boundary);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("the sweep did not cross the snapshot");
+    outcomes = '{0, 0, 0};
+    for (int step = boundary - 6; step < boundary + 4; step++)
+      for (int half = 0; half < 2; half++) begin
+        last_err_trial(step, 2, half, "two failures", held);
+        if (held >= 0 && held <= 2)
+          outcomes[held]++;
+        else
+          fail($sformatf("two failures, step %0d: the snapshot counted %0d failures", step,
+                         held));
+      end
+    $display("last_err: of two failures, snapshots held none %0d, one %0d, both %0d times",
+             outcomes[0], outcomes[1], outcomes[2]);
+
+    $display("last_err: failed reads with COUNT_EN 0");
+    reg_write(REG_CTRL, 32'h1);
+    model.count_en = 0;
+    #(50);
+    fail_alone(fresh_index(), FAULT_DOUBLE, "COUNT_EN 0");
+    check_last_err("COUNT_EN 0", 1);
+    fail_alone(fresh_index(), FAULT_DECERR, "COUNT_EN 0");
+    check_last_err("COUNT_EN 0, second", 1);
+    reg_write(REG_CTRL, 32'h3);
+    model.count_en = 1;
+    #(50);
+    check_last_err("COUNT_EN 1 again", 1);
+
+    $display("last_err: hrst_n alone");
+    fail_alone(fresh_index(), FAULT_SLVERR, "before hrst_n");
+    check_last_err("before hrst_n", 1);
+    hclk_align();
+    hrst_n = 0;
+    model.hclk_reset();
+    repeat (4) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hrst_n = 1;
+    repeat (RELEASE_EDGES) hclk_align();
+    ahb_access(REG_LAST_ERR, 0, '0, 3'd2, 2'b10, 1, value, error, waits);
+    if (error || value !== 32'h0)
+      fail($sformatf("LAST_ERR read in the first cycle after hrst_n: %h, error %b", value, error));
+    check_last_err("first snapshot after hrst_n", 1);
+
+    // The hub abandons the reads with the block, and only the reissue that fails is recorded
+    $display("last_err: memory reset with failed reads outstanding");
+    fail_alone(fresh_index(), FAULT_SLVERR, "before the memory reset");
+    check_last_err("before the memory reset", 1);
+    for (int k = 0; k < 4; k++) begin
+      abandoned.push_back(fresh_index());
+      fault_plan[int'(abandoned[k])] = (k % 2 == 0) ? FAULT_DOUBLE : FAULT_DECERR;
+      round_trip_of[int'(abandoned[k])] = 400.0;
+      void'(lookup(abandoned[k]));
+    end
+    foreach (abandoned[k])
+      wait_reads(abandoned[k], 1, 2000);
+    mem_reset_assert();
+    foreach (abandoned[k])
+      round_trip_of.delete(int'(abandoned[k]));
+    fault_plan[int'(abandoned[1])] = FAULT_DOUBLE;
+    #(40);
+    mem_reset_release();
+    wait_idle("after the memory reset", 20000);
+    foreach (abandoned[k])
+      if (reads_of(abandoned[k]) != 2)
+        fail($sformatf("index %h read %0d times around the memory reset", abandoned[k],
+                       reads_of(abandoned[k])));
+    check_last_err("after the memory reset", 1);
+    if (model.last_err_copy !== {1'b1, 11'h000, abandoned[1]})
+      fail($sformatf("LAST_ERR %h after the memory reset, expected the failed reissue of %h",
+                     model.last_err_copy, abandoned[1]));
+
+    $display("last_err: core reset in traffic, failed reads outstanding");
+    for (int k = 0; k < 16; k++)
+      pool.push_back(fresh_index());
+    warm_up(pool, "pool");
+    fail_alone(fresh_index(), FAULT_DECERR, "before the core reset");
+    check_last_err("before the core reset", 1);
+    for (int k = 0; k < 4; k++) begin
+      stale.push_back(fresh_index());
+      fault_plan[int'(stale[k])] = (k % 2 == 0) ? FAULT_DOUBLE : FAULT_SLVERR;
+      round_trip_of[int'(stale[k])] = 600.0;
+      void'(lookup(stale[k]));
+    end
+    fault_percent = 30;
+    rw_ready_percent = 70;
+    for (int k = 0; k < 300; k++)
+      void'(lookup(chance(60) ? pool[random_below(pool.size())] : fresh_index()));
+    foreach (stale[k])
+      wait_reads(stale[k], 1, 2000);
+    wait_core_cycles(100);
+    core_reset_assert();
+    fault_percent = 0;
+    rw_ready_percent = 100;
+    repeat (4) @(posedge hclk);
+    expect_last_err_copy("in the core reset");
+    #(200);
+
+    // Read LAST_ERR with its address phase at the first hclk edge after the
+    // last release edge of the core domain (RELEASE_EDGES core edges)
+    last_err_probe_done = 0;
+    last_err_probe_armed = 1;
+    core_reset_release(cycles, first_after);
+    wait (last_err_probe_done);
+    left_at = last_err_probe_left;
+    address_at = last_err_probe_address;
+    value = last_err_probe_value;
+    error = last_err_probe_error;
+    $display("last_err: LAST_ERR address phase %0.3f ns after the core domain left reset",
+             address_at - left_at);
+    if (error || value !== 32'h0)
+      fail($sformatf("LAST_ERR read in the first cycle after the core reset: %h, error %b",
+                     value, error));
+    foreach (stale[k])
+      round_trip_of.delete(int'(stale[k]));
+    wait_idle("after the core reset", 20000);
+    check_last_err("after the core reset", 1);
+    fail_alone(fresh_index(), FAULT_DOUBLE, "after the core reset");
+    check_last_err("first failure after the core reset", 1);
+`ifdef RESET_EDGES_1_4
+
+    // The register file sees the core reset through four hclk flops and
+    // clears LAST_ERR at the fourth hclk edge after core_rst_n falls, so a
+    // read with its address phase at edge 1 to 4, which takes the value from
+    // before that edge, may still return the failure from before the reset,
+    // and one from edge 5 on reads 0. The fall comes just after an hclk edge.
+    $display("last_err: LAST_ERR read at each hclk edge after core_rst_n falls");
+    for (int address_edge = 1; address_edge <= 6; address_edge++) begin
+      logic [31:0] earlier;
+      fail_alone(fresh_index(), FAULT_DOUBLE, "before a core reset");
+      check_last_err("before a core reset", 1);
+      earlier = model.last_err_copy;
+      hclk_align();
+      core_rst_n = 0;
+      core_reset_seen = 1;
+      model.core_reset();
+      repeat (address_edge - 1) hclk_align();
+      ahb_access(REG_LAST_ERR, 0, '0, 3'd2, 2'b10, 1, value, error, waits);
+      $display("last_err: address phase at hclk edge %0d after the fall: LAST_ERR %h%s", address_edge,
+               value, error ? ", ERROR" : "");
+      if (error)
+        fail($sformatf("LAST_ERR read at hclk edge %0d after core_rst_n fell answered ERROR",
+                       address_edge));
+      else if (address_edge >= 5 ? value !== 32'h0 : value !== 32'h0 && value !== earlier)
+        fail($sformatf("LAST_ERR read at hclk edge %0d after core_rst_n fell: %h, expected %s",
+                       address_edge, value, address_edge >= 5 ? "0" : $sformatf("%h or 0", earlier)));
+      #(200);
+      void'(lookup(fresh_index()));
+      core_reset_release(cycles, first_after);
+      wait_idle("after a core reset of the LAST_ERR edges", 20000);
+      check_last_err("after a core reset of the LAST_ERR edges", 1);
+    end
+`endif
+  endtask
+
   // Test modes
 
   // Times of the test protocol, in cycles of the slower PLL clock: scan_en low
@@ -4842,6 +5249,12 @@
     test_done = 1;
   end
 
+  initial begin : run_last_err
+    wait (test_number == 17);
+    test_last_err();
+    test_done = 1;
+  end
+
   // Run
 
   // Each test of a run gets its own time limit
@@ -4908,6 +5321,7 @@
         "core_reset": number = 9;
         "mem_reset": number = 10;
         "hclk_reset": number = 11;
+        "last_err": number = 17;
         "regs": number = 12;
         "test_mode": number = 13;
         "rob_full": number = 14;
