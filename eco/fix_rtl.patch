--- a/rtl/kanoite_config.sv
+++ b/rtl/kanoite_config.sv
@@ -142,6 +142,27 @@
 
   assign spine_write = start & spine & write;
 
+  // decode the plane registers
+  // Keep this map equal to the plane's own decode, the link weights included. The
+  // planes answer every local address, so only the spine can tell a spare one.
+  localparam logic [11:0] PLANE_OVERFLOW = 12'h600;
+  localparam logic [11:0] PLANE_WEIGHT_LAST = 12'h604;
+  localparam logic [9:0]  PLANE_CREDIT_GROUP = 10'h184;
+  localparam logic [9:0]  PLANE_CELL_GROUP = 10'h188;
+
+  logic [11:0] plane_address;
+  logic        plane_hit;
+
+  // A plane's response leaves in the access phase, and cfg_addr holds the address
+  // that the planes were sent from the start of the access to its end, so the map
+  // reads the register, a cycle ahead of the response and off its path.
+  assign plane_address = cfg_addr;
+  assign plane_hit = plane_address < 12'(DEST_ENTRIES)
+                   || (plane_address >= PLANE_OVERFLOW && plane_address <= PLANE_WEIGHT_LAST)
+                   || plane_address[11:2] == PLANE_CREDIT_GROUP
+                   || plane_address[11:2] == PLANE_CELL_GROUP
+                   || (plane_address[11] && plane_address[10:2] < 9'(DEST_ENTRIES));
+
   always_ff @(posedge clk) begin
     if (rst_spine) begin
       hold_limit <= 16'(HOLD_LIMIT);
@@ -245,7 +266,7 @@
 
   always_comb begin
     response.write = write;
-    response.error = spine & ~spine_hit;
+    response.error = spine ? ~spine_hit : ~plane_hit;
     response.beat = beat;
     response.address = address;
     response.tag = tag;
