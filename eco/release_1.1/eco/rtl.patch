--- a/rtl/mouhoun_sq.sv
+++ b/rtl/mouhoun_sq.sv
@@ -98,6 +98,7 @@
   logic [POINTER_BITS-1:0]             tail;
   logic [POINTER_BITS-1:0]             search_head;
   logic                                forward_disable;
+  logic [LOADS-1:0]                    port_forward_disable;
 
   // Load broadcast and candidates
   logic [LOADS-1:0]                    tile_ld_valid;
@@ -196,6 +197,7 @@
     .ld2_age           (ld2_age),
     .search_head       (search_head),
     .forward_disable   (forward_disable),
+    .port_forward_disable (port_forward_disable),
     .bypass_alloc      (bypass_alloc),
     .bypass_pointer    (bypass_pointer),
     .bypass_addr       (bypass_addr),
@@ -363,6 +365,7 @@
     .s_axi_rdata     (s_axi_rdata),
     .s_axi_rresp     (s_axi_rresp),
     .forward_disable (forward_disable),
+    .port_forward_disable (port_forward_disable),
     .head            (head),
     .commit          (commit),
     .tail            (tail),
--- a/rtl/sq_axi.sv
+++ b/rtl/sq_axi.sv
@@ -28,6 +28,7 @@
 
   // REGISTERS
   output logic                      forward_disable,
+  output logic [LOADS-1:0]          port_forward_disable,
   input  logic [POINTER_BITS-1:0]   head,
   input  logic [POINTER_BITS-1:0]   commit,
   input  logic [POINTER_BITS-1:0]   tail,
@@ -149,10 +150,12 @@
   always_ff @(posedge axi_clk) begin
     if (!s_axi_aresetn) begin
       forward_disable <= 1'b0;
+      port_forward_disable <= '0;
       read_index <= '0;
     end else if (write_now && write_strb[0]) begin
       if (write_word == CONTROL) begin
         forward_disable <= write_data[0];
+        port_forward_disable <= write_data[LOADS:1];
       end
       if (write_word == READ_INDEX) begin
         read_index <= write_data[INDEX_BITS-1:0];
@@ -185,7 +188,7 @@
   always_comb begin
     register_data = '0;
     case (read_word)
-      CONTROL: register_data[0] = forward_disable;
+      CONTROL: register_data[LOADS:0] = {port_forward_disable, forward_disable};
       POINTERS: register_data = {search_head, tail, commit, head};
       ERROR: register_data[0] = error_flag;
       READ_INDEX: register_data[INDEX_BITS-1:0] = read_index;
--- a/rtl/sq_load_path.sv
+++ b/rtl/sq_load_path.sv
@@ -22,6 +22,7 @@
   input  logic [POINTER_BITS-1:0]             ld2_age,
   input  logic [POINTER_BITS-1:0]             search_head,
   input  logic                                forward_disable,
+  input  logic [LOADS-1:0]                    port_forward_disable,
 
   // ALLOCATIONS OF THE LOADS' CYCLE
   input  logic [STORE_PORTS-1:0]              bypass_alloc,
@@ -87,6 +88,7 @@
   logic [POINTER_BITS-1:0] s1_age  [LOADS];
   logic [POINTER_BITS-1:0] s1_search_head;
   logic                    s1_forward_disable;
+  logic [LOADS-1:0]        s1_port_disable;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -99,6 +101,7 @@
   always_ff @(posedge clk) begin
     s1_search_head <= search_head;
     s1_forward_disable <= forward_disable;
+    s1_port_disable <= port_forward_disable;
   end
 
   // The payload loads only with a valid load, so the broadcast to the tiles holds
@@ -140,6 +143,7 @@
   // S2 SAME-CYCLE BYPASS
   logic [LOADS-1:0]              s2_valid;
   logic                          s2_forward_disable;
+  logic [LOADS-1:0]              s2_port_disable;
   logic [LOADS*SEGMENT_BITS-1:0] s2_age_segment;
   logic [LOADS*BYTES-1:0]        s2_bypass_hit;
   logic [LOADS*DATA_BITS-1:0]    s2_bypass_data;
@@ -188,6 +192,7 @@
 
   always_ff @(posedge clk) begin
     s2_forward_disable <= s1_forward_disable;
+    s2_port_disable <= s1_port_disable;
   end
 
   // S3 AND S4 CARRY
@@ -195,6 +200,8 @@
   logic [LOADS-1:0]           s4_valid;
   logic                       s3_forward_disable;
   logic                       s4_forward_disable;
+  logic [LOADS-1:0]           s3_port_disable;
+  logic [LOADS-1:0]           s4_port_disable;
   logic [LOADS*BYTES-1:0]     s3_bypass_hit;
   logic [LOADS*BYTES-1:0]     s4_bypass_hit;
   logic [LOADS*DATA_BITS-1:0] s3_bypass_data;
@@ -223,6 +230,8 @@
   always_ff @(posedge clk) begin
     s3_forward_disable <= s2_forward_disable;
     s4_forward_disable <= s3_forward_disable;
+    s3_port_disable <= s2_port_disable;
+    s4_port_disable <= s3_port_disable;
     s3_bypass_hit <= s2_bypass_hit;
     s4_bypass_hit <= s3_bypass_hit;
     s3_bypass_data <= s2_bypass_data;
@@ -317,7 +326,7 @@
       .GROUPS (GROUPS)
     ) u_merge (
       .valid           (live),
-      .forward_disable (s4_forward_disable),
+      .forward_disable (s4_forward_disable | s4_port_disable[k]),
       .bypass_hit      (s4_bypass_hit[k*BYTES +: BYTES]),
       .bypass_data     (s4_bypass_data[k*DATA_BITS +: DATA_BITS]),
       .bypass_unready  (s4_bypass_unready[k]),
