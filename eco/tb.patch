--- a/tb/hualien_lex_tb.sv
+++ b/tb/hualien_lex_tb.sv
@@ -2245,6 +2245,362 @@
     wait_drained(20000, "traffic after both resets");
   endtask
 
+  // records typed into the case tables, each a single beat with its expected tape
+  task automatic add_record(input logic [127:0] data, input logic [15:0] keep, input logic [63:0] tape [$], output int rec);
+    rec = rec_total;
+    rec_beat_first[rec] = beat_total;
+    rec_beats[rec] = 1;
+    beat_data[beat_total] = data;
+    beat_keep[beat_total] = keep;
+    beat_last[beat_total] = 1'b1;
+    beat_total++;
+
+    rec_token_first[rec] = token_total;
+    rec_tokens[rec] = tape.size();
+    foreach (tape[i]) begin
+      token_value[token_total] = tape[i];
+      token_total++;
+    end
+    rec_total++;
+  endtask
+
+  // rst_core_n falls now for 8 cycles. DEPTH_LIMIT and then CTRL.APPLY are written while it is low, and the
+  // records are offered from the rise, so the first one is taken in the first cycle that s_axis_tready is high.
+  task automatic apply_in_core_reset(input string what, input logic [31:0] depth, input int rec, input int count);
+    realtime     fall;
+    realtime     rise;
+    realtime     opened;
+    realtime     bound;
+    logic [31:0] unused;
+    bit          depth_error;
+    bit          apply_error;
+
+    fall = $realtime;
+    rise = fall + CORE_RESET_CYCLES * core_period;
+    bound = 12 * fab_period + core_period;
+    rst_core_n = 1'b0;
+    counters_fresh = 1'b1;
+
+    fork
+      begin
+        #(rise - fall);
+        rst_core_n = 1'b1;
+        repeat (count) begin
+          pending.push_back(new_job(rec));
+        end
+        while (!s_axis_tready && $realtime < rise + 4 * bound) begin
+          @(negedge clk_core);
+        end
+        opened = $realtime - core_period / 2.0;
+        if (!s_axis_tready) begin
+          fail($sformatf("reset_apply: %s: west port still closed %0.3f ns after rst_core_n rose", what, $realtime - rise));
+        end else if (opened - rise > bound) begin
+          fail($sformatf("reset_apply: %s: west port opened %0.3f ns after rst_core_n rose, over the bound of %0.3f ns", what,
+                         opened - rise, bound));
+        end else begin
+          $display("reset_apply: %s: west port opened %0.3f ns after rst_core_n rose", what, opened - rise);
+        end
+      end
+
+      // the APPLY takes its address phase at the fourth clk_fab edge after the fall, by which the register file has
+      // seen the reset through its synchronizer, and the DEPTH_LIMIT write is pipelined in front of it
+      begin
+        do begin
+          @(posedge clk_fab);
+        end while ($realtime == fall);
+        @(negedge clk_fab);
+        fork
+          ahb_transfer(1'b1, REG_DEPTH_LIMIT, depth, 3'd2, 1'b1, unused, depth_error);
+          begin
+            repeat (2) @(negedge clk_fab);
+            expect_west_closed = 1'b0;
+            ahb_transfer(1'b1, REG_CTRL, 32'h1, 3'd2, 1'b1, unused, apply_error);
+          end
+        join
+        if (depth_error || apply_error) begin
+          fail($sformatf("reset_apply: %s: write in core reset got ERROR (DEPTH_LIMIT %0d, CTRL %0d)", what, depth_error,
+                         apply_error));
+        end
+      end
+    join
+  endtask
+
+  task automatic test_reset_apply();
+    logic [63:0] tape [$];
+    int          shallow;
+
+    // [[[1]]] under a depth limit of 2
+    tape = '{64'h2000_0000_0000_0001, 64'h2000_0001_0000_0001, 64'hFD00_0002_0000_0000};
+    add_record(128'h5D5D5D_31_5B5B5B, 16'h007F, tape, shallow);
+
+    // both resets as at power-up, then rst_core_n again while the transfer without a valid configuration is on its way
+    for (int delay = 4; delay <= 20; delay++) begin
+      @(negedge clk_core);
+      rst_core_n = 1'b0;
+      rst_fab_n = 1'b0;
+      wait_core(20);
+      rst_core_n = 1'b1;
+      @(negedge clk_fab);
+      rst_fab_n = 1'b1;
+      expect_west_closed = 1'b1;
+      #(delay * core_period);
+      apply_in_core_reset($sformatf("rst_core_n %0d clk_core cycles after power-up", delay), 32'd2, shallow, 24);
+      wait_drained(2000, "records after the first APPLY");
+    end
+
+    // an APPLY of the running configuration still on its way to the core when rst_core_n falls
+    for (int delay = 0; delay <= 6; delay++) begin
+      configure(lane_mask, 256);
+      reg_write(REG_CTRL, 32'h1);
+      @(posedge clk_fab);
+      #(delay * core_period);
+      apply_in_core_reset($sformatf("rst_core_n %0d clk_core cycles after an APPLY", delay), 32'd2, shallow, 24);
+      wait_drained(2000, "records after a core reset behind an APPLY");
+    end
+  endtask
+
+  // STATUS read at every clk_fab edge. With apply set, a CTRL.APPLY write takes the first address phase and the reads
+  // follow it.
+  logic [31:0] status_words [$];
+
+  task automatic status_reads(input bit apply, input bit now, input int count);
+    status_words.delete();
+    if (!now) begin
+      @(negedge clk_fab);
+    end
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hsize = 3'd2;
+    ahb_hwrite = apply;
+    ahb_haddr = apply ? REG_CTRL : REG_STATUS;
+    if (apply) begin
+      @(negedge clk_fab);
+      ahb_hwrite = 1'b0;
+      ahb_haddr = REG_STATUS;
+      ahb_hwdata = 32'h1;
+      #(fab_period / 20.0);
+      if (!ahb_hreadyout || ahb_hresp) begin
+        fail("status_lanes: APPLY with CORE_READY 1 did not complete with OKAY and no wait state");
+      end
+    end
+
+    for (int i = 0; i < count; i++) begin
+      @(negedge clk_fab);
+      ahb_hwdata = 32'd0;
+      if (i == count - 1) begin
+        ahb_hsel = 1'b0;
+        ahb_htrans = 2'b00;
+      end
+      #(fab_period / 20.0);
+      if (!ahb_hreadyout || ahb_hresp) begin
+        fail($sformatf("status_lanes: STATUS read %0d of a back-to-back run got %s", i + 1, ahb_hresp ? "ERROR" : "a wait state"));
+      end
+      status_words.push_back(ahb_hrdata);
+    end
+  endtask
+
+  // ENABLED_LANES reads 0 without CORE_READY, the acknowledged count with CFG_ACK, and otherwise the count before or
+  // after the change under way
+  task automatic lanes_check(input string what, input int index, input logic [31:0] status, input int previous, input int current);
+    int enabled;
+
+    enabled = int'(status[12:8]);
+    if (!status[2]) begin
+      if (enabled != 0) begin
+        fail($sformatf("status_lanes: %s: STATUS %08h at clk_fab edge %0d: ENABLED_LANES %0d while CORE_READY is 0", what,
+                       status, index, enabled));
+      end
+    end else if (status[1]) begin
+      if (enabled != current) begin
+        fail($sformatf("status_lanes: %s: STATUS %08h at clk_fab edge %0d: CFG_ACK 1 with ENABLED_LANES %0d, the acknowledged configuration enables %0d",
+                       what, status, index, enabled, current));
+      end
+    end else if (enabled != previous && enabled != current) begin
+      fail($sformatf("status_lanes: %s: STATUS %08h at clk_fab edge %0d: ENABLED_LANES %0d, neither %0d nor %0d", what, status,
+                     index, enabled, previous, current));
+    end
+  endtask
+
+  task automatic apply_lanes(input string what, input logic [31:0] enables, input int previous);
+    int current;
+    int acked;
+
+    current = $countones(enables & lane_mask);
+    reg_write(REG_LANE_ENABLE, enables);
+    status_reads(1'b1, 1'b0, 24);
+
+    // edge k is the one that takes the address phase of read k
+    if (status_words[0][1:0] != 2'b01) begin
+      fail($sformatf("status_lanes: %s: STATUS %08h right behind the APPLY, CFG_VALID 1 and CFG_ACK 0 expected", what,
+                     status_words[0]));
+    end
+    acked = 0;
+    foreach (status_words[i]) begin
+      if (!status_words[i][2]) begin
+        fail($sformatf("status_lanes: %s: STATUS %08h at clk_fab edge %0d: CORE_READY 0 with no reset", what, status_words[i],
+                       i + 1));
+      end
+      lanes_check(what, i + 1, status_words[i], previous, current);
+      if (acked == 0 && status_words[i][1]) begin
+        acked = i + 1;
+      end
+    end
+    if (acked == 0 || acked > 17) begin
+      fail($sformatf("status_lanes: %s: CFG_ACK read 1 first at clk_fab edge %0d of 24, 16 cycles after the APPLY at most",
+                     what, acked));
+    end
+    $display("status_lanes: %s: CFG_ACK first read at clk_fab edge %0d", what, acked);
+  endtask
+
+  task automatic test_status_lanes();
+    int          all;
+    logic [31:0] status;
+
+    all = $countones(lane_mask);
+
+    // no valid configuration since power-up
+    reg_read(REG_STATUS, status);
+    if (status[12:8] != 5'd0) begin
+      fail($sformatf("status_lanes: STATUS %08h before the first APPLY: ENABLED_LANES %0d while the core holds no valid configuration",
+                     status, status[12:8]));
+    end
+
+    // all lanes to one and back
+    configure(lane_mask, 256);
+    apply_lanes("all lanes to lane 12", 32'h0000_1000, all);
+    apply_lanes("lane 12 to all lanes", lane_mask, 1);
+    apply_lanes("all lanes to lane 0", 32'h0000_0001, all);
+    apply_lanes("lane 0 to all lanes", lane_mask, 1);
+
+    // rst_fab_n alone. The first three reads are ignored and return 0, and 9 cycles after the rise the core holds no
+    // valid configuration.
+    fab_reset(FAB_RESET_CYCLES);
+    status_reads(1'b0, 1'b1, 32);
+    foreach (status_words[i]) begin
+      if (i < 3) begin
+        if (status_words[i] != 32'd0) begin
+          fail($sformatf("status_lanes: STATUS %08h at clk_fab edge %0d after rst_fab_n rose, not the 0 of an ignored read",
+                         status_words[i], i + 1));
+        end
+        continue;
+      end
+      if (status_words[i][0]) begin
+        fail($sformatf("status_lanes: STATUS %08h at clk_fab edge %0d after rst_fab_n rose: CFG_VALID 1", status_words[i], i + 1));
+      end
+      if (i + 1 <= 9) begin
+        lanes_check("after rst_fab_n", i + 1, status_words[i], all, 0);
+      end else if (status_words[i][12:8] != 5'd0) begin
+        fail($sformatf("status_lanes: STATUS %08h at clk_fab edge %0d after rst_fab_n rose: ENABLED_LANES %0d while the core holds no valid configuration",
+                       status_words[i], i + 1, status_words[i][12:8]));
+      end
+    end
+
+    // rst_core_n alone, with the configuration loaded again at its end
+    configure(lane_mask, 256);
+    fork
+      status_reads(1'b0, 1'b0, 48);
+      begin
+        repeat (4) @(negedge clk_fab);
+        core_reset(CORE_RESET_CYCLES);
+      end
+    join
+    foreach (status_words[i]) begin
+      lanes_check("around rst_core_n", i + 1, status_words[i], 0, all);
+    end
+  endtask
+
+  // a refused DEPTH_LIMIT write with rst_fab_n falling in its wait state, just after the address phase or half a cycle
+  // later, followed by one transfer at the given edge after the reset
+  task automatic fab_reset_in_wait(input bit late, input int edge_after);
+    logic [31:0] value;
+    string       what;
+
+    what = late ? "in the middle of" : "at the start of";
+    @(negedge clk_fab);
+    ahb_hsel = 1'b1;
+    ahb_haddr = REG_DEPTH_LIMIT;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1'b1;
+    ahb_hsize = 3'd2;
+    @(posedge clk_fab);
+    #(fab_period / 20.0);
+    if (ahb_hreadyout) begin
+      fail("hready_reset: refused DEPTH_LIMIT write without its wait state");
+    end
+    if (!late) begin
+      rst_fab_n = 1'b0;
+    end
+    @(negedge clk_fab);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+    ahb_hwdata = 32'd0;
+    if (late) begin
+      rst_fab_n = 1'b0;
+    end
+
+    for (int k = 1; k <= FAB_RESET_CYCLES; k++) begin
+      @(posedge clk_fab);
+      #(fab_period / 20.0);
+      if (!ahb_hreadyout || ahb_hresp) begin
+        fail($sformatf("hready_reset: ahb_hreadyout %0d and ahb_hresp %0d at clk_fab edge %0d after rst_fab_n fell %s a wait state",
+                       ahb_hreadyout, ahb_hresp, k, what));
+      end
+    end
+    @(negedge clk_fab);
+    rst_fab_n = 1'b1;
+
+    // one transfer that the register file must ignore: a refused write, a read or a write of a new value
+    repeat (edge_after - 1) @(negedge clk_fab);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hsize = 3'd2;
+    case (edge_after)
+      1: begin
+        ahb_hwrite = 1'b1;
+        ahb_haddr = REG_DEPTH_LIMIT;
+        value = 32'd0;
+      end
+      2: begin
+        ahb_hwrite = 1'b0;
+        ahb_haddr = REG_ID;
+        value = 32'd0;
+      end
+      default: begin
+        ahb_hwrite = 1'b1;
+        ahb_haddr = REG_LANE_ENABLE;
+        value = 32'h0000_00F0;
+      end
+    endcase
+    @(negedge clk_fab);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = ahb_hwrite ? value : 32'd0;
+    ahb_hwrite = 1'b0;
+    #(fab_period / 20.0);
+    if (!ahb_hreadyout || ahb_hresp) begin
+      fail($sformatf("hready_reset: transfer to 0x%03h at clk_fab edge %0d after rst_fab_n rose got %s, not OKAY with no wait state",
+                     ahb_haddr, edge_after, ahb_hresp ? "ERROR" : "a wait state"));
+    end else if (edge_after == 2 && ahb_hrdata != 32'd0) begin
+      fail($sformatf("hready_reset: read of 0x%03h at clk_fab edge %0d after rst_fab_n rose gave %08h, not 0", ahb_haddr,
+                     edge_after, ahb_hrdata));
+    end
+    @(negedge clk_fab);
+    ahb_hwdata = 32'd0;
+
+    repeat (4) @(negedge clk_fab);
+    reg_expect(REG_DEPTH_LIMIT, 32'hFFFF_FFFF, 32'd256, "hready_reset: DEPTH_LIMIT after an ignored transfer");
+    reg_expect(REG_LANE_ENABLE, lane_mask, lane_mask, "hready_reset: LANE_ENABLE after an ignored transfer");
+    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "hready_reset: ID after an ignored transfer");
+  endtask
+
+  task automatic test_hready_reset();
+    for (int edge_after = 1; edge_after <= 3; edge_after++) begin
+      fab_reset_in_wait(1'b0, edge_after);
+      fab_reset_in_wait(1'b1, edge_after);
+    end
+  endtask
+
   initial begin
     int early_first;
     int early_count;
@@ -2282,8 +2638,23 @@
       "lanes": test_lanes();
       "bist": test_bist();
       "bist_busy": test_bist_busy();
-      "resets": test_resets();
+      "resets": begin
+        test_resets();
+        test_reset_apply();
+
+        // both resets again, so that the register file tests start as after power-up
+        @(negedge clk_core);
+        rst_core_n = 1'b0;
+        rst_fab_n = 1'b0;
+        expect_west_closed = 1'b1;
+        start_up();
+        test_status_lanes();
+        test_hready_reset();
+      end
       "bursts": test_bursts();
+      "reset_apply": test_reset_apply();
+      "status_lanes": test_status_lanes();
+      "hready_reset": test_hready_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
