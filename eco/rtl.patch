diff --git a/design.json b/design.json
index 7d42243..1f4c65f 100644
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "archerfish_chip",
   "files": [
     "rtl/af_sync.sv",
+    "rtl/af_sync_link.sv",
     "rtl/af_clk_gate.sv",
     "rtl/af_clk_mux.sv",
     "rtl/af_clk_or.sv",
diff --git a/rtl/af_core.sv b/rtl/af_core.sv
index 9391a34..dd1f1de 100644
--- a/rtl/af_core.sv
+++ b/rtl/af_core.sv
@@ -255,6 +255,7 @@ module af_core #(
   af_ring u_ring (
     .rclk        (rclk),
     .rst_n       (rclk_rst_n),
+    .base_rst_n  (mbist_rst_n),
     .ring_in     (ring_in),
     .ring_ld     (ring_ld),
     .ring_out    (ring_out),
@@ -294,6 +295,7 @@ module af_core #(
   af_ctrl u_ctrl (
     .clk            (clk),
     .rst_n          (clk_rst_n),
+    .base_rst_n     (mbist_rst_n),
     .req_valid      (req_valid),
     .req_pop        (req_pop),
     .req_write      (req_write),
diff --git a/rtl/af_ctrl.sv b/rtl/af_ctrl.sv
index c33e732..4279d14 100644
--- a/rtl/af_ctrl.sv
+++ b/rtl/af_ctrl.sv
@@ -1,6 +1,7 @@
 module af_ctrl (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         base_rst_n,
 
   // request head from the host crossing
   input  logic         req_valid,
@@ -234,6 +235,7 @@ module af_ctrl (
   logic        map_fill;
   logic        map_wb;
   logic        map_ring;
+  logic        map_wb_hold;
   logic        map_accept;
 
   // retired pages
@@ -253,6 +255,8 @@ module af_ctrl (
   logic [11:0] ring_lpn;
   logic [31:0] ring_data;
   logic        map_restored;
+  logic [2:0]  request_settle;
+  logic        request_stale;
   logic        erase_fail;
   logic [47:0] status_word;
 
@@ -615,7 +619,7 @@ module af_ctrl (
           end
         end
         WB_MAP_READ: begin
-          if (map_accept && map_wb) begin
+          if (map_accept && map_wb && !map_fill) begin
             wb_state <= WB_MAP_WAIT;
           end
         end
@@ -734,9 +738,12 @@ module af_ctrl (
   assign cmd_spare = {sequence_number, 4'hA, wb_lpn};
 
   // page map order is fill, write-back, ring
-  assign map_fill = fill_state == FILL_MAP;
+  // Once the write-back's map read is taken, the map is its own until the
+  // write, so that no other operation comes between the two.
+  assign map_wb_hold = (wb_state == WB_MAP_WAIT) | (wb_state == WB_MAP_WRITE);
+  assign map_fill = (fill_state == FILL_MAP) & ~map_wb_hold;
   assign map_wb = (wb_state == WB_MAP_READ) | (wb_state == WB_MAP_WRITE);
-  assign map_ring = ring_state == RING_MAP;
+  assign map_ring = (ring_state == RING_MAP) & ~map_wb_hold;
   assign map_req_valid = map_fill | map_wb | map_ring;
   assign map_accept = map_req_valid & map_req_ready;
 
@@ -815,6 +822,25 @@ module af_ctrl (
     .q     (creq_seen)
   );
 
+  // A request that the ring took before a reset of this domain is still
+  // executed after the sweep, but a map restored among them vouches for a map
+  // that the sweep has cleared, so it leaves the bit at 0. The toggle is read
+  // once its synchronizer has refilled, which is long before the ring can take
+  // a new request.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_settle <= 3'b000;
+      request_stale <= 1'b0;
+    end else begin
+      request_settle <= {request_settle[1:0], 1'b1};
+      if (request_settle == 3'b011) begin
+        request_stale <= creq_seen != cack_toggle;
+      end else if (ring_state == RING_ACK) begin
+        request_stale <= 1'b0;
+      end
+    end
+  end
+
   assign core_ready = map_sweep_done & map_restored;
 
   always_comb begin
@@ -834,8 +860,6 @@ module af_ctrl (
       ring_op <= 3'd0;
       ring_lpn <= 12'd0;
       ring_data <= 32'd0;
-      cack_toggle <= 1'b0;
-      cack_data <= 48'd0;
       map_restored <= 1'b0;
       erase_fail <= 1'b0;
     end else begin
@@ -857,20 +881,10 @@ module af_ctrl (
               ring_state <= RING_NAND;
             end
             3'd5: begin
-              map_restored <= 1'b1;
-              cack_data <= 48'd0;
-              ring_state <= RING_ACK;
-            end
-            3'd6: begin
-              cack_data <= status_word;
-              ring_state <= RING_ACK;
-            end
-            3'd7: begin
-              cack_data <= {31'd0, retired_any, retired_mem[retired_rd]};
+              map_restored <= map_restored | ~request_stale;
               ring_state <= RING_ACK;
             end
             default: begin
-              cack_data <= 48'd0;
               ring_state <= RING_ACK;
             end
           endcase
@@ -878,7 +892,6 @@ module af_ctrl (
         RING_MAP: begin
           if (map_accept && !map_fill && !map_wb) begin
             if (ring_op == 3'd1) begin
-              cack_data <= 48'd0;
               ring_state <= RING_ACK;
             end else begin
               ring_state <= RING_MAP_WAIT;
@@ -887,7 +900,6 @@ module af_ctrl (
         end
         RING_MAP_WAIT: begin
           if (map_rsp_valid && map_owner == OWNER_RING) begin
-            cack_data <= {32'd0, map_rsp_data};
             ring_state <= RING_ACK;
           end
         end
@@ -900,15 +912,11 @@ module af_ctrl (
           if (done_ring) begin
             if (ring_op == 3'd2) begin
               erase_fail <= fail;
-              cack_data <= {47'd0, fail};
-            end else begin
-              cack_data <= spare_data;
             end
             ring_state <= RING_ACK;
           end
         end
         RING_ACK: begin
-          cack_toggle <= ~cack_toggle;
           ring_state <= RING_IDLE;
         end
         default: begin
@@ -918,6 +926,55 @@ module af_ctrl (
     end
   end
 
+  // answer to the ring
+  // The toggle and data cross to rclk, which takes the data some rclk edges
+  // after the toggle has moved, so a reset of the clk domain alone leaves
+  // them as they are and only rst_n clears them.
+  logic        answer_load;
+  logic [47:0] answer_data;
+
+  always_comb begin
+    answer_load = 1'b0;
+    answer_data = 48'd0;
+    case (ring_state)
+      RING_RUN: begin
+        answer_load = ring_op[2];
+        if (ring_op == 3'd6) begin
+          answer_data = status_word;
+        end else if (ring_op == 3'd7) begin
+          answer_data = {31'd0, retired_any, retired_mem[retired_rd]};
+        end
+      end
+      RING_MAP: begin
+        answer_load = map_accept && !map_fill && !map_wb && ring_op == 3'd1;
+      end
+      RING_MAP_WAIT: begin
+        answer_load = map_rsp_valid && map_owner == OWNER_RING;
+        answer_data = {32'd0, map_rsp_data};
+      end
+      RING_NAND_WAIT: begin
+        answer_load = done_ring;
+        answer_data = ring_op == 3'd2 ? {47'd0, fail} : spare_data;
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge base_rst_n) begin
+    if (!base_rst_n) begin
+      cack_toggle <= 1'b0;
+      cack_data <= 48'd0;
+    end else begin
+      if (answer_load) begin
+        cack_data <= answer_data;
+      end
+      if (ring_state == RING_ACK) begin
+        cack_toggle <= ~cack_toggle;
+      end
+    end
+  end
+
   // store port order is host read, line write, write-back read
   always_comb begin
     if (read_go) begin
diff --git a/rtl/af_freelist.sv b/rtl/af_freelist.sv
index 6ff86ad..e1778ed 100644
--- a/rtl/af_freelist.sv
+++ b/rtl/af_freelist.sv
@@ -30,8 +30,9 @@ module af_freelist (
     end
   endfunction
 
-  // the peer's state is synchronized through a chain that either reset clears, so a
-  // reset on one side closes the other side's port at once.
+  // A reset of either side clears the first stage of each live synchronizer,
+  // so the other side closes its port at the next edge of its own clock, and
+  // every register there sees the change at that one edge.
   logic link_rst_n;
 
   assign link_rst_n = rclk_rst_n & clk_rst_n;
@@ -54,14 +55,15 @@ module af_freelist (
 
   assign write_up = write_start[1];
 
-  af_sync #(
+  af_sync_link #(
     .WIDTH       (1),
     .RESET_VALUE (0)
   ) u_read_live_sync (
-    .clk   (rclk),
-    .rst_n (link_rst_n),
-    .d     (read_live_q),
-    .q     (read_live_sync)
+    .clk        (rclk),
+    .link_rst_n (link_rst_n),
+    .rst_n      (rclk_rst_n),
+    .d          (read_live_q),
+    .q          (read_live_sync)
   );
 
   // two more cycles, so that a pointer moved before the flag has settled in its own synchronizer
@@ -79,6 +81,7 @@ module af_freelist (
   logic [1:0] read_start;
   logic       read_up;
   logic       write_up_sync;
+  logic [3:0] write_up_delay;
   logic [1:0] write_up_settle;
   logic       read_live;
 
@@ -92,21 +95,27 @@ module af_freelist (
 
   assign read_up = read_start[1];
 
-  af_sync #(
+  af_sync_link #(
     .WIDTH       (1),
     .RESET_VALUE (0)
   ) u_write_up_sync (
-    .clk   (clk),
-    .rst_n (link_rst_n),
-    .d     (write_up),
-    .q     (write_up_sync)
+    .clk        (clk),
+    .link_rst_n (link_rst_n),
+    .rst_n      (clk_rst_n),
+    .d          (write_up),
+    .q          (write_up_sync)
   );
 
+  // Six cycles in all, so that after a clk reset the read pointer still follows
+  // the write pointer until a push that the rclk side made before it saw the
+  // reset has crossed, and that push is dropped with the rest.
   always_ff @(posedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
+      write_up_delay <= 4'd0;
       write_up_settle <= 2'd0;
     end else begin
-      write_up_settle <= {write_up_settle[0], write_up_sync};
+      write_up_delay <= {write_up_delay[2:0], write_up_sync};
+      write_up_settle <= {write_up_settle[0], write_up_delay[3]};
     end
   end
 
diff --git a/rtl/af_host_cdc.sv b/rtl/af_host_cdc.sv
index f3d03e8..4e1e7f3 100644
--- a/rtl/af_host_cdc.sv
+++ b/rtl/af_host_cdc.sv
@@ -36,8 +36,9 @@ module af_host_cdc (
     from_gray[0] = value[2] ^ value[1] ^ value[0];
   endfunction
 
-  // the peer's state is synchronized through a chain that either reset clears, so a reset
-  // on one side closes the other side's port at once rather than two cycles later.
+  // A reset of either side clears the first stage of each live and ready
+  // synchronizer, so the other side closes its port at the next edge of its
+  // own clock, and every register there sees the change at that one edge.
   logic link_rst_n;
 
   assign link_rst_n = hclk_rst_n & clk_rst_n;
@@ -60,14 +61,15 @@ module af_host_cdc (
 
   assign host_up = host_start[1];
 
-  af_sync #(
+  af_sync_link #(
     .WIDTH       (1),
     .RESET_VALUE (0)
   ) u_core_live_sync (
-    .clk   (hclk),
-    .rst_n (link_rst_n),
-    .d     (core_live_q),
-    .q     (core_live_sync)
+    .clk        (hclk),
+    .link_rst_n (link_rst_n),
+    .rst_n      (hclk_rst_n),
+    .d          (core_live_q),
+    .q          (core_live_sync)
   );
 
   // two more cycles, so that a pointer moved before the flag has settled in its own synchronizer
@@ -85,6 +87,7 @@ module af_host_cdc (
   logic [1:0] core_start;
   logic       core_up;
   logic       host_up_sync;
+  logic [3:0] host_up_delay;
   logic [1:0] host_up_settle;
   logic       core_live;
 
@@ -98,21 +101,27 @@ module af_host_cdc (
 
   assign core_up = core_start[1];
 
-  af_sync #(
+  af_sync_link #(
     .WIDTH       (1),
     .RESET_VALUE (0)
   ) u_host_up_sync (
-    .clk   (clk),
-    .rst_n (link_rst_n),
-    .d     (host_up),
-    .q     (host_up_sync)
+    .clk        (clk),
+    .link_rst_n (link_rst_n),
+    .rst_n      (clk_rst_n),
+    .d          (host_up),
+    .q          (host_up_sync)
   );
 
+  // Six cycles in all, so that after a clk reset the read pointer still follows
+  // the write pointer until a push that the hclk side made before it saw the
+  // reset has crossed, and that push is dropped with the rest.
   always_ff @(posedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
+      host_up_delay <= 4'd0;
       host_up_settle <= 2'd0;
     end else begin
-      host_up_settle <= {host_up_settle[0], host_up_sync};
+      host_up_delay <= {host_up_delay[2:0], host_up_sync};
+      host_up_settle <= {host_up_settle[0], host_up_delay[3]};
     end
   end
 
@@ -355,14 +364,15 @@ module af_host_cdc (
     end
   end
 
-  af_sync #(
+  af_sync_link #(
     .WIDTH       (1),
     .RESET_VALUE (0)
   ) u_ready_sync (
-    .clk   (hclk),
-    .rst_n (link_rst_n),
-    .d     (core_ready_q),
-    .q     (core_ready_sync)
+    .clk        (hclk),
+    .link_rst_n (link_rst_n),
+    .rst_n      (hclk_rst_n),
+    .d          (core_ready_q),
+    .q          (core_ready_sync)
   );
 
   assign core_ready_h = host_live & core_ready_sync;
diff --git a/rtl/af_mbist.sv b/rtl/af_mbist.sv
index 55c9e12..f057e20 100644
--- a/rtl/af_mbist.sv
+++ b/rtl/af_mbist.sv
@@ -24,7 +24,10 @@ module af_mbist (
     DRAIN
   } state_t;
 
-  localparam logic [8:0] DRAIN_LAST = 9'd4;
+  // Done rises five clk periods after the last edge at which a fail flag can
+  // change, so that the flag reaches the TAP's synchronizer first, whatever
+  // the clock latencies of the collar and the engine.
+  localparam logic [8:0] DRAIN_LAST = 9'd8;
 
   state_t     state;
   logic [2:0] element;
diff --git a/rtl/af_nand.sv b/rtl/af_nand.sv
index 4e6433f..bb10278 100644
--- a/rtl/af_nand.sv
+++ b/rtl/af_nand.sv
@@ -224,10 +224,15 @@ module af_nand (
 
   assign issue   = period_start && active && entry.action != FINISH && (guard_ok || !first) && room_ok && quiet_ok;
   assign drained = read_pipe == 2'b00 && fill_count == 3'd0;
-  assign finish  = active && entry.action == FINISH && guard_ok && drained;
+  // a guarded finish is judged at a period start, as an issued step is, so
+  // that ready/busy is read only once the tWB count has passed
+  assign finish  = active && entry.action == FINISH && guard_ok && drained
+                && (period_start || entry.guard == GUARD_NONE);
 
   // command intake
-  assign cmd_ready = !active && init_done;
+  // a command waits until the chip enable of the operation before has risen,
+  // so that its select period has a falling edge
+  assign cmd_ready = !active && init_done && phy_ce_n == 2'b11;
   assign accept    = cmd_valid && cmd_ready;
   assign column    = (cmd_op == JOB_SPARE[1:0]) ? 16'd2050 : 16'd0;
 
diff --git a/rtl/af_ring.sv b/rtl/af_ring.sv
index 893bdb8..a307cab 100644
--- a/rtl/af_ring.sv
+++ b/rtl/af_ring.sv
@@ -1,6 +1,7 @@
 module af_ring (
   input  logic        rclk,
   input  logic        rst_n,
+  input  logic        base_rst_n,
   input  logic        ring_in,
   input  logic        ring_ld,
   output logic        ring_out,
@@ -130,10 +131,13 @@ module af_ring (
   // page 16'hFFFF is the unmapped code, so it never enters the list
   assign push_valid = push_step & (push_page != 16'hFFFF);
 
-  // core request; the fields reset to a status request, so the toggle step that a reset
-  // of this domain alone can make is read by the core as a harmless status request
-  always_ff @(posedge rclk or negedge rst_n) begin
-    if (!rst_n) begin
+  // core request
+  // The toggle and fields cross to clk, which may read them at any edge, so a
+  // reset of this domain alone leaves them as they are and only rst_n clears
+  // them, to a status request. That reset is released at clk, while the rclk
+  // domain is still in reset and these registers take their own values.
+  always_ff @(posedge rclk or negedge base_rst_n) begin
+    if (!base_rst_n) begin
       creq_toggle <= 1'b0;
       creq_op <= OP_STATUS;
       creq_lpn <= 12'd0;
diff --git a/rtl/af_sync_link.sv b/rtl/af_sync_link.sv
new file mode 100644
index 0000000..2c405dc
--- /dev/null
+++ b/rtl/af_sync_link.sv
@@ -0,0 +1,36 @@
+module af_sync_link #(
+  parameter int               WIDTH       = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+) (
+  input  logic             clk,
+  input  logic             link_rst_n,
+  input  logic             rst_n,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] sync_meta;
+  logic [WIDTH-1:0] sync_q;
+
+  // The peer's reset clears the first stage alone. Every register behind q
+  // then sees that reset at one edge of this clock, the edge at which sync_q
+  // takes it, and never while its own inputs are settling.
+  always_ff @(posedge clk or negedge link_rst_n) begin
+    if (!link_rst_n) begin
+      sync_meta <= RESET_VALUE;
+    end else begin
+      sync_meta <= d;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_q <= RESET_VALUE;
+    end else begin
+      sync_q <= sync_meta;
+    end
+  end
+
+  assign q = sync_q;
+
+endmodule
