--- a/rtl/kanoite_count.sv
+++ b/rtl/kanoite_count.sv
@@ -11,7 +11,7 @@
   output logic [63:0]          lkp_counts,
   input  logic                 gnt_valid,
   input  logic                 gnt_hit,
-  input  logic [1:0]           gnt_link,
+  input  logic [3:0][3:0]      gnt_step,
   input  logic                 gnt_halve,
   input  logic                 cfg_valid,
   input  logic                 cfg_write,
@@ -24,7 +24,7 @@
 
   localparam int ROW_BITS = 7;
   localparam int MACRO_BITS = COUNT_MACROS > 1 ? $clog2(COUNT_MACROS) : 1;
-  localparam logic [15:0] STEP = 16'(CELL_BYTES);
+  localparam int UNIT_BITS = $clog2(CELL_BYTES);
 
   // A row enters the FIFO at E+4 and leaves with its write-back at E+10, so
   // the FIFO holds the rows pushed up to an edge less those popped. A push is
@@ -61,6 +61,8 @@
   assign walk_done = !walking;
 
   // Form the new row of the registered grant from the FIFO head
+  // The step of each link comes registered, in units of CELL_BYTES (0, 1, 2, 4
+  // or 8).
   logic [DEPTH-1:0][63:0] entry_row;
   dest_t [DEPTH-1:0]      entry_dest;
   logic [FILL_BITS-1:0]   fill;
@@ -74,7 +76,7 @@
       logic [15:0] base;
       logic [16:0] sum;
       base = gnt_halve ? entry_row[0][16*l +: 16] >> 1 : entry_row[0][16*l +: 16];
-      sum = {1'b0, base} + ((gnt_hit && gnt_link == 2'(l)) ? {1'b0, STEP} : 17'd0);
+      sum = {1'b0, base} + (17'(gnt_step[l]) << UNIT_BITS);
       write_data[16*l +: 16] = sum[15:0];
       write_carry[l] = sum[16];
     end
--- a/rtl/kanoite_plane.sv
+++ b/rtl/kanoite_plane.sv
@@ -62,10 +62,15 @@
   end
 
   // Register the grant
-  logic       grant_valid;
-  logic       grant_hit;
-  logic [1:0] grant_link;
-  logic       grant_halve;
+  // The count step of each link (1 << weight on the granted link, else 0) is
+  // registered with the grant, so the count adder takes it straight from a flop
+  // and its forward loop keeps its length.
+  logic                        grant_valid;
+  logic                        grant_hit;
+  logic [1:0]                  grant_link;
+  logic                        grant_halve;
+  logic [PLANE_LINKS-1:0][3:0] grant_step;
+  logic [PLANE_LINKS-1:0][1:0] weights;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -73,11 +78,15 @@
       grant_hit <= 1'b0;
       grant_link <= '0;
       grant_halve <= 1'b0;
+      grant_step <= '0;
     end else begin
       grant_valid <= gnt_valid;
       grant_hit <= gnt_hit;
       grant_link <= gnt_link;
       grant_halve <= gnt_halve;
+      for (int l = 0; l < PLANE_LINKS; l++) begin
+        grant_step[l] <= (gnt_hit && gnt_link == 2'(l)) ? 4'b0001 << weights[l] : 4'b0000;
+      end
     end
   end
 
@@ -131,7 +140,7 @@
     .lkp_counts (lkp_counts),
     .gnt_valid  (grant_valid),
     .gnt_hit    (grant_hit),
-    .gnt_link   (grant_link),
+    .gnt_step   (grant_step),
     .gnt_halve  (grant_halve),
     .cfg_valid  (count_access),
     .cfg_write  (access_write),
@@ -240,6 +249,7 @@
     .access       (access),
     .write        (access_write),
     .address      (access_address),
+    .write_data   (access_data[1:0]),
     .reach_write  (reach_write),
     .reach_data   (reach_data),
     .credits      (credits),
@@ -248,6 +258,7 @@
     .count_access (count_access),
     .count_ack    (count_ack),
     .count_data   (count_data),
+    .weights      (weights),
     .cfg_ack      (cfg_ack),
     .cfg_rdata    (cfg_rdata)
   );
--- a/rtl/kanoite_plane_config.sv
+++ b/rtl/kanoite_plane_config.sv
@@ -11,6 +11,7 @@
   input  logic                                    access,
   input  logic                                    write,
   input  logic [11:0]                             address,
+  input  logic [1:0]                              write_data,
   output logic                                    reach_write,
   input  logic [PLANE_LINKS-1:0]                  reach_data,
   input  logic [PLANE_LINKS-1:0][CREDIT_BITS-1:0] credits,
@@ -19,11 +20,13 @@
   output logic                                    count_access,
   input  logic                                    count_ack,
   input  logic [15:0]                             count_data,
+  output logic [PLANE_LINKS-1:0][1:0]             weights,
   output logic                                    cfg_ack,
   output logic [15:0]                             cfg_rdata
 );
 
   localparam logic [11:0] OVERFLOW_ADDRESS = 12'h600;
+  localparam logic [11:0] WEIGHT_ADDRESS = 12'h601;
   localparam logic [9:0] CREDIT_GROUP = 10'h184;
   localparam logic [9:0] CELL_GROUP = 10'h188;
 
@@ -33,6 +36,7 @@
   logic is_credit;
   logic is_cells;
   logic is_count;
+  logic [PLANE_LINKS-1:0] is_weight;
 
   assign is_reach = address < 12'(DEST_ENTRIES);
   assign is_overflow = address == OVERFLOW_ADDRESS;
@@ -40,6 +44,12 @@
   assign is_cells = address[11:2] == CELL_GROUP;
   assign is_count = address[11] && address[10:2] < 9'(DEST_ENTRIES);
 
+  always_comb begin
+    for (int l = 0; l < PLANE_LINKS; l++) begin
+      is_weight[l] = address == WEIGHT_ADDRESS + 12'(l);
+    end
+  end
+
   assign reach_write = access && write && is_reach;
   assign count_access = access && is_count;
 
@@ -67,6 +77,19 @@
     end
   end
 
+  // Hold the link weights
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      weights <= '0;
+    end else begin
+      for (int l = 0; l < PLANE_LINKS; l++) begin
+        if (access && write && is_weight[l]) begin
+          weights[l] <= write_data;
+        end
+      end
+    end
+  end
+
   // Select the local read data
   logic [15:0] local_data;
 
@@ -84,6 +107,11 @@
     if (is_cells) begin
       local_data[CELL_BITS-1:0] = cells[address[1:0]];
     end
+    for (int l = 0; l < PLANE_LINKS; l++) begin
+      if (is_weight[l]) begin
+        local_data[1:0] = weights[l];
+      end
+    end
   end
 
   // Answer every access once
