--- a/rtl/hualien_lex.sv
+++ b/rtl/hualien_lex.sv
@@ -56,6 +56,7 @@
   // resets
   logic core_rst_port_n;
   logic core_rst_n;
+  logic fab_rst_port_n;
   logic fab_rst_n;
 
   lex_reset_sync u_core_reset (
@@ -66,16 +67,13 @@
     .rst_n(core_rst_n)
   );
 
-  // the fabric side has no port handshake flop of its own
-  /* verilator lint_off PINCONNECTEMPTY */
   lex_reset_sync u_fab_reset (
     .clk(clk_fab),
     .rst_in_n(rst_fab_n),
     .scan_mode(scan_mode),
-    .rst_port_n(),
+    .rst_port_n(fab_rst_port_n),
     .rst_n(fab_rst_n)
   );
-  /* verilator lint_on PINCONNECTEMPTY */
 
   // register file and bist control
   logic [N_LANES-1:0]   cfg_lane_enable;
@@ -100,6 +98,7 @@
   ) u_regs (
     .clk_fab(clk_fab),
     .rst_fab_n(fab_rst_n),
+    .rst_fab_port_n(fab_rst_port_n),
     .ahb_hsel(ahb_hsel),
     .ahb_haddr(ahb_haddr),
     .ahb_htrans(ahb_htrans),
--- a/rtl/lex_regs.sv
+++ b/rtl/lex_regs.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                  clk_fab,
   input  logic                  rst_fab_n,
+  input  logic                  rst_fab_port_n,
   input  logic                  ahb_hsel,
   input  logic [11:0]           ahb_haddr,
   input  logic [1:0]            ahb_htrans,
@@ -77,7 +78,8 @@
   logic [31:0]          copy_dropped;
   logic [3:0]           copy_bist_status;
   logic [N_LANES+3:0]   copy_bist_result;
-  logic [COUNT_W-1:0]   copy_enabled;
+  logic [COUNT_W-1:0]   lane_total;
+  logic [COUNT_W-1:0]   held_lanes;
 
   // ahb pipeline
   logic                 take;
@@ -99,6 +101,7 @@
   // core side state
   logic                 cfg_req_sync;
   logic                 cfg_ack;
+  logic                 cfg_armed;
   logic                 snap_req_sync;
   logic                 snap_ack;
   logic                 bist_req_sync;
@@ -112,14 +115,11 @@
   logic [31:0]          err_count [8];
   logic [31:0]          tapes;
   logic [31:0]          dropped;
-  logic [COUNT_W-1:0]   enabled_lanes;
-  logic [COUNT_W-1:0]   lane_total;
   logic [31:0]          snap_err_count [8];
   logic [31:0]          snap_tapes;
   logic [31:0]          snap_dropped;
   logic [3:0]           snap_bist_status;
   logic [N_LANES+3:0]   snap_bist_result;
-  logic [COUNT_W-1:0]   snap_enabled;
 
   // crossings into the fabric domain
   lex_sync u_cfg_ack_sync (
@@ -226,8 +226,9 @@
   assign write_done = data_write || (data_check && !write_bad);
   assign apply_done = write_done && (data_word == WORD_CTRL) && ahb_hwdata[0];
 
+  // the response flops clear from the first edge after the pin falls, so ahb_hreadyout is high through the reset
   always_ff @(posedge clk_fab) begin
-    if (!rst_fab_n) begin
+    if (!rst_fab_n || !rst_fab_port_n) begin
       data_write <= 1'b0;
       data_check <= 1'b0;
       data_word <= '0;
@@ -284,6 +285,8 @@
   end
 
   // configuration transfer to the core
+  // a transfer still in flight when the core is seen in reset is abandoned, and the pending flag starts a new one
+  // with the values of that time once the core is back
   always_ff @(posedge clk_fab) begin
     if (!rst_fab_n) begin
       cfg_state <= C_IDLE;
@@ -302,11 +305,15 @@
           end
         end
         C_LOAD: begin
-          cfg_state <= C_REQ;
-          cfg_req <= 1'b1;
+          if (core_ready_sync) begin
+            cfg_state <= C_REQ;
+            cfg_req <= 1'b1;
+          end else begin
+            cfg_state <= C_IDLE;
+          end
         end
         C_REQ: begin
-          if (cfg_ack_sync) begin
+          if (cfg_ack_sync || !core_ready_sync) begin
             cfg_state <= C_DROP;
             cfg_req <= 1'b0;
           end
@@ -329,6 +336,24 @@
     end
   end
 
+  // lanes of the configuration that the core acknowledged
+  always_comb begin
+    lane_total = '0;
+    for (int i = 0; i < N_LANES; i++) begin
+      lane_total = lane_total + COUNT_W'(hold_lane_enable[i]);
+    end
+  end
+
+  always_ff @(posedge clk_fab) begin
+    if (!rst_fab_n) begin
+      held_lanes <= '0;
+    end else if (!core_ready_sync) begin
+      held_lanes <= '0;
+    end else if ((cfg_state == C_REQ) && cfg_ack_sync) begin
+      held_lanes <= hold_valid ? lane_total : '0;
+    end
+  end
+
   // bist start request
   always_ff @(posedge clk_fab) begin
     if (!rst_fab_n) begin
@@ -361,7 +386,6 @@
       copy_dropped <= '0;
       copy_bist_status <= '0;
       copy_bist_result <= '0;
-      copy_enabled <= '0;
       for (int k = 0; k < 8; k++) begin
         copy_err_count[k] <= '0;
       end
@@ -370,7 +394,6 @@
       copy_dropped <= snap_dropped;
       copy_bist_status <= snap_bist_status;
       copy_bist_result <= snap_bist_result;
-      copy_enabled <= snap_enabled;
       for (int k = 0; k < 8; k++) begin
         copy_err_count[k] <= snap_err_count[k];
       end
@@ -391,7 +414,7 @@
         read_data[0] = valid_flag || apply_done;
         read_data[1] = cfg_acked && !apply_done;
         read_data[2] = core_answering;
-        read_data[8 +: COUNT_W] = core_answering ? copy_enabled : '0;
+        read_data[8 +: COUNT_W] = core_answering ? held_lanes : '0;
       end
       WORD_LANE_ENABLE: begin
         read_data[N_LANES-1:0] = lane_enable;
@@ -420,15 +443,21 @@
   end
 
   // configuration capture, applied whole
+  // a request seen high before the synchronizer has settled low after a core reset was raised before the reset,
+  // so it is acknowledged and not applied
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       cfg_ack <= 1'b0;
+      cfg_armed <= 1'b0;
       cfg_valid <= 1'b0;
       cfg_lane_enable <= '1;
       cfg_depth_limit <= DEPTH_RESET;
     end else begin
       cfg_ack <= cfg_req_sync;
-      if (cfg_req_sync && !cfg_ack) begin
+      if ((bist_settle == 2'd3) && !cfg_req_sync) begin
+        cfg_armed <= 1'b1;
+      end
+      if (cfg_armed && cfg_req_sync && !cfg_ack) begin
         cfg_valid <= hold_valid;
         if (hold_valid) begin
           cfg_lane_enable <= hold_lane_enable;
@@ -462,20 +491,12 @@
   end
 
   // counters
-  always_comb begin
-    lane_total = '0;
-    for (int i = 0; i < N_LANES; i++) begin
-      lane_total = lane_total + COUNT_W'(cfg_lane_enable[i]);
-    end
-  end
-
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       tape_done_q <= 1'b0;
       tape_err_valid_q <= 1'b0;
       tape_err_class_q <= '0;
       rec_dropped_q <= 1'b0;
-      enabled_lanes <= '0;
       tapes <= '0;
       dropped <= '0;
       for (int k = 0; k < 8; k++) begin
@@ -486,7 +507,6 @@
       tape_err_valid_q <= tape_err_valid;
       tape_err_class_q <= tape_err_class;
       rec_dropped_q <= rec_dropped;
-      enabled_lanes <= cfg_valid ? lane_total : '0;
       if (tape_done_q) begin
         tapes <= tapes + 32'd1;
       end
@@ -516,7 +536,6 @@
       snap_dropped <= dropped;
       snap_bist_status <= bist_status;
       snap_bist_result <= bist_result;
-      snap_enabled <= enabled_lanes;
       for (int k = 0; k < 8; k++) begin
         snap_err_count[k] <= err_count[k];
       end
