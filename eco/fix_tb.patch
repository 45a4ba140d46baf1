--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -6,8 +6,10 @@
 BENCH_TB := tb/kanoite_tb.sv
 BENCH_BIN := $(BENCH_DIR)/obj/Vkanoite_tb
 BENCH_PERIOD := 0.889
+BENCH_BUILT_RUNS := test=plane_map
 BENCH_RUNS := test=workload test=rank test=halve test=hold test=drops test=config test=credits \
-              test=reset test=random,seed=1 test=random,seed=2 test=random,seed=3 test=protocol
+              test=reset test=random,seed=1 test=random,seed=2 test=random,seed=3 test=protocol \
+              $(BENCH_BUILT_RUNS)
 BENCH_CASES := $(wildcard tests/cases/*.hex)
 
 .PHONY: bench bench-build bench-selftest cases cases-check four-state random-start protocol-faults \
@@ -41,6 +43,7 @@
 	test $$failed -eq 0
 
 # the bench against the model's own outputs: every case passes, every edit fails
+# The runs that build their own stimulus have no model case to replay, so they are left out.
 BENCH_REPLAY_BIN := $(BENCH_DIR)/replay_obj/Vkanoite_tb
 BENCH_TIMINGS := base fall=1,free_lag=12,credit_lag=3,cfg_plane=8,rsp_lag=2 \
                  skid_rise=1,range_slot=0,free_lag=6,cfg_start=4,cfg_end=3,rise=1,cfg_spine=0,cfg_absent=1
@@ -58,7 +61,7 @@
 	for timing in $(BENCH_TIMINGS); do \
 	  dir=$(BENCH_DIR)/replay/$$timing; \
 	  $(PYTHON) model/gen_cases.py --replay $$dir --timing="$$(echo $$timing | sed 's/^base$$//')"; \
-	  for run in $(BENCH_RUNS); do \
+	  for run in $(filter-out $(BENCH_BUILT_RUNS),$(BENCH_RUNS)); do \
 	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
 	    name=$$(echo $$run | sed 's/test=//; s/,seed=/_/'); \
 	    last=$$($(BENCH_REPLAY_BIN) $$args +trace=$$dir/$${name}_none.hex | grep -v '^- ' | tail -1); \
--- a/tb/kanoite_tb.sv
+++ b/tb/kanoite_tb.sv
@@ -10,6 +10,10 @@
   localparam int MAX_CELLS = 16384;
   localparam int MAX_RSP = 4096;
   localparam int MAX_ERRORS = 20;
+  localparam int MAX_MAP = 8192;
+  localparam int MAP_PHASES = 16;
+  // A plane command takes about 6 cycles. The watchdog allows twice that, as the cases' watchdog does.
+  localparam int MAP_COMMAND_CYCLES = 12;
   localparam logic [27:0] MAGIC = 28'h5350520;
   localparam int SLOT_PHASE = 7;
   localparam int RSP_CLEAR_EDGE = 2;
@@ -140,6 +144,25 @@
   int           share_weight [16];
   int           share_stalls;
 
+  // plane map run: commands in response order and the registers they reach
+  bit           map_run;
+  int           map_first_rsp;
+  int           map_total;
+  int           map_phases;
+  int           map_phase_first [MAP_PHASES];
+  string        map_phase_name [MAP_PHASES];
+  logic [63:0]  map_command [0:MAX_MAP-1];
+  logic [2:0]   map_beat [0:MAX_MAP-1];
+  logic [15:0]  map_tag [0:MAX_MAP-1];
+  logic [3:0]   map_reach [4][0:DEST_ENTRIES-1];
+  logic [15:0]  map_count [4][0:4*DEST_ENTRIES-1];
+  logic [1:0]   map_weight [4][4];
+  logic [15:0]  map_hold;
+  int           map_spares;
+  int           map_registers;
+  int           map_spine;
+  int           map_broadcasts;
+
   // link receivers
   int           rx_buffer [16];
   bit           rx_stopped [16];
@@ -292,6 +315,14 @@
     share_head_link = 0;
     share_head = 0;
     share_stalls = 0;
+    map_run = 1'b0;
+    map_first_rsp = 0;
+    map_total = 0;
+    map_phases = 0;
+    map_spares = 0;
+    map_registers = 0;
+    map_spine = 0;
+    map_broadcasts = 0;
     for (int d = 0; d < 1024; d++) seq_next[d] = 0;
     for (int l = 0; l < 16; l++) begin
       rx_pending[l] = 0;
@@ -343,7 +374,17 @@
         rx_next_at[l][k] = -1;
       end
     end
-    load_case();
+    if (test_name == "plane_map") begin
+      for (int i = 0; i < MAX_OPS; i++) stim[i] = '1;
+      for (int i = 0; i < MAX_CELLS; i++) expect_cell[i] = '0;
+      cell_total = 0;
+      rsp_total = 0;
+      watchdog = 0;
+      build_plane_map(2);
+    end else begin
+      load_case();
+      if ($test$plusargs("plane_map")) build_plane_map(case_end());
+    end
     tick();
     forever begin
       @(negedge clk);
@@ -524,6 +565,8 @@
     if (verbose) $display("response %0d %h", rsp_seen, rsp_data);
     if (rsp_seen >= rsp_total) begin
       fail($sformatf("response %h beyond the %0d expected", rsp_data, rsp_total));
+    end else if (map_run && rsp_seen >= map_first_rsp) begin
+      check_map_response(rsp_seen - map_first_rsp, rsp_data);
     end else begin
       mask = expect_rsp[rsp_seen][127:64];
       value = expect_rsp[rsp_seen][63:0];
@@ -921,6 +964,235 @@
     share_dest = -1;
   endtask
 
+  // plane register map of the link-weight build
+  function automatic bit map_holds(input int offset);
+    return offset < DEST_ENTRIES || (offset >= 'h600 && offset <= 'h604) || (offset >= 'h610 && offset <= 'h613) ||
+           (offset >= 'h620 && offset <= 'h623) || (offset >= 'h800 && offset < 'h800 + 4 * DEST_ENTRIES);
+  endfunction
+
+  // The run sends no data cell, so the credit overflow, the queue fills and the drop counters stay 0.
+  function automatic logic [15:0] map_read(input int plane, input int offset);
+    if (!map_holds(offset)) return '0;
+    if (offset < DEST_ENTRIES) return 16'(map_reach[plane][offset]);
+    if (offset >= 'h601 && offset <= 'h604) return 16'(map_weight[plane][offset - 'h601]);
+    if (offset >= 'h610 && offset <= 'h613) return 16'(rx_credit[4 * plane + offset - 'h610]);
+    if (offset >= 'h800) return map_count[plane][offset - 'h800];
+    return '0;
+  endfunction
+
+  task automatic map_write(input int plane, input int offset, input logic [15:0] data);
+    if (offset < DEST_ENTRIES) map_reach[plane][offset] = data[3:0];
+    else if (offset >= 'h601 && offset <= 'h604) map_weight[plane][offset - 'h601] = data[1:0];
+    else if (offset >= 'h800 && offset < 'h800 + 4 * DEST_ENTRIES) map_count[plane][offset - 'h800] = data;
+  endtask
+
+  function automatic logic [15:0] spine_read(input int offset);
+    case (offset)
+      0: return 16'h4B53;
+      1: return map_hold;
+      5: return 16'(DEST_ENTRIES);
+      default: return '0;
+    endcase
+  endfunction
+
+  // target 0 to 3 is one plane, 4 is every plane
+  function automatic logic [15:0] plane_address(input int target, input int offset);
+    return target == 4 ? 16'h4000 | 16'(offset) : 16'(target << 12 | offset);
+  endfunction
+
+  // Written values keep at least one held bit at 0, so that a spare write of 0xFFFF that lands
+  // on a register shows in its next read.
+  function automatic logic [15:0] map_data(input int k, input int offset);
+    if (offset == 0) return 16'hA5F0 | 16'(k + 1);
+    if (offset < DEST_ENTRIES) return 16'h5A00 | 16'(10 - k);
+    if (offset >= 'h601 && offset <= 'h604) return 16'hFFFC | 16'((k + offset - 'h601) % 3);
+    if (offset == 'h800) return 16'h1111 * 16'(k + 1);
+    if (offset >= 'h800) return 16'hBEE0 + 16'(k);
+    return 16'h0005;
+  endfunction
+
+  task automatic map_add(input bit write, input logic [15:0] address, input logic [15:0] data);
+    if (map_total >= MAX_MAP) begin
+      fail("plane_map: too many commands");
+      finish_run();
+      return;
+    end
+    map_command[map_total] = {1'b1, write, 14'd0, address, 16'd0, write ? data : 16'd0};
+    map_total++;
+  endtask
+
+  task automatic map_phase(input string name);
+    map_phase_first[map_phases] = map_total;
+    map_phase_name[map_phases] = name;
+    map_phases++;
+  endtask
+
+  // word of the case's end operation, where the plane map can follow it
+  function automatic int case_end();
+    int at;
+    at = 2;
+    while (at < MAX_OPS - 1 && stim[at][63:60] != OP_END) at += stim[at][63:60] == OP_CONFIG ? 8 : 1;
+    return at;
+  endfunction
+
+  // configuration cells over both edges of every register and spare range of a plane, from stimulus word at
+  task automatic build_plane_map(input int at);
+    int registers [13];
+    int spares [10];
+    int target;
+    int cells;
+    logic [15:0] tag;
+    map_run = 1'b1;
+    registers = '{0, DEST_ENTRIES - 1, 'h600, 'h601, 'h602, 'h603, 'h604, 'h610, 'h613, 'h620, 'h623, 'h800,
+                  'h800 + 4 * DEST_ENTRIES - 1};
+    spares = '{DEST_ENTRIES, 'h5FF, 'h605, 'h60F, 'h614, 'h61F, 'h624, 'h7FF, 'h800 + 4 * DEST_ENTRIES, 'hFFF};
+    map_hold = 16'(HOLD_LIMIT);
+    for (int p = 0; p < 4; p++) begin
+      for (int d = 0; d < DEST_ENTRIES; d++) map_reach[p][d] = 4'hF;
+      for (int r = 0; r < 4 * DEST_ENTRIES; r++) map_count[p][r] = '0;
+      for (int l = 0; l < 4; l++) map_weight[p][l] = '0;
+    end
+
+    // reset values
+    map_phase("reset values on every plane and by broadcast");
+    for (int t = 0; t < 5; t++) begin
+      foreach (registers[i]) map_add(1'b0, plane_address(t, registers[i]), '0);
+      foreach (spares[i]) map_add(1'b0, plane_address(t, spares[i]), '0);
+    end
+
+    // writes, spare writes and reads back, by broadcast first so that each plane ends with its own values
+    for (int k = 0; k < 5; k++) begin
+      target = k == 0 ? 4 : k - 1;
+      map_phase(target == 4 ? "writes and reads by broadcast" : $sformatf("writes and reads on plane %0d", target));
+      foreach (registers[i]) map_add(1'b1, plane_address(target, registers[i]), map_data(k, registers[i]));
+      foreach (spares[i]) map_add(1'b1, plane_address(target, spares[i]), 16'hFFFF);
+      foreach (spares[i]) map_add(1'b0, plane_address(target, spares[i]), '0);
+      foreach (registers[i]) map_add(1'b0, plane_address(target, registers[i]), '0);
+    end
+
+    // spine registers and spares, bit 14 included
+    map_phase("spine addresses");
+    map_add(1'b0, 16'h8000, '0);
+    map_add(1'b0, 16'h8005, '0);
+    map_add(1'b1, 16'h8001, 16'h0ABC);
+    map_add(1'b1, 16'h8006, 16'hFFFF);
+    map_add(1'b1, 16'hC001, 16'hFFFF);
+    map_add(1'b0, 16'h8006, '0);
+    map_add(1'b0, 16'hC001, '0);
+    map_add(1'b0, 16'hFFFF, '0);
+    map_add(1'b0, 16'h8001, '0);
+    map_add(1'b1, 16'h8001, 16'(HOLD_LIMIT));
+
+    // every local address once, the target turning over the planes and broadcast
+    map_phase("every local address");
+    for (int offset = 0; offset < 4096; offset++) map_add(1'b0, plane_address(offset % 5, offset), '0);
+
+    // nothing written to a spare reached a register
+    map_phase("registers at the end");
+    for (int t = 0; t < 5; t++) foreach (registers[i]) map_add(1'b0, plane_address(t, registers[i]), '0);
+
+    // Seven commands to a cell behind a reset. A case before the map may leave its own register
+    // values and a stopped response sink, so both are reset here.
+    if (at + 8 * map_total / 7 + 16 >= MAX_OPS || cell_total + map_total / 7 + 1 >= MAX_CELLS) begin
+      $display("ERROR: the plane map does not fit behind case %s", case_name);
+      errors++;
+      finish_run();
+    end
+    stim[at++] = {OP_RESET, 60'd9};
+    stim[at++] = {OP_RESPONSE, 60'd1};
+    stim[at++] = {OP_MARK, 60'd1};
+    tag = 16'h0100;
+    cells = 0;
+    for (int i = 0; i < map_total; i += 7) begin
+      tag += 16'h1357;
+      stim[at] = {OP_CONFIG, 12'd0, tag, 32'(mix(64'(i)))};
+      for (int b = 1; b <= 7; b++) begin
+        stim[at + b] = '0;
+        if (i + b - 1 >= map_total) continue;
+        stim[at + b] = map_command[i + b - 1];
+        map_beat[i + b - 1] = 3'(b);
+        map_tag[i + b - 1] = tag;
+      end
+      expect_cell[cell_total + cells][8] = 1'b1;
+      at += 8;
+      cells++;
+    end
+    stim[at++] = {OP_DRAIN, 60'd32};
+    stim[at++] = {OP_END, 60'd0};
+
+    map_first_rsp = rsp_total;
+    cell_total += cells;
+    rsp_total += map_total;
+    watchdog += 4000 + MAP_COMMAND_CYCLES * map_total;
+    $display("[%s] plane map: %0d commands in %0d configuration cells, %0d destinations, watchdog %0d cycles",
+             case_name, map_total, cells, DEST_ENTRIES, watchdog);
+  endtask
+
+  task automatic check_map_response(input int index, input logic [63:0] data);
+    logic [63:0] command;
+    logic [63:0] expected;
+    logic [15:0] address;
+    logic [15:0] value;
+    bit write;
+    bit spare;
+    int offset;
+    string action;
+    string kind;
+    string where;
+    string fields;
+    command = map_command[index];
+    write = command[62];
+    address = command[47:32];
+    offset = int'(address[11:0]);
+    for (int k = 0; k < map_phases; k++)
+      if (map_phase_first[k] == index)
+        $display("[%s] %s: response %0d at cycle %0d, %0d errors so far", case_name, map_phase_name[k],
+                 map_first_rsp + index, cycle, errors);
+
+    // expected answer, and the write applied to the registers
+    value = '0;
+    if (address[15]) begin
+      spare = address[14:0] > 15'd5;
+      where = $sformatf("spine address 0x%04h", address);
+      map_spine++;
+      if (!write && !spare) value = spine_read(int'(address[2:0]));
+      if (write && address[14:0] == 15'd1) map_hold = command[15:0];
+    end else begin
+      spare = !map_holds(offset);
+      where = $sformatf("local address 0x%03h %s", offset,
+                        address[14] ? "by broadcast" : $sformatf("on plane %0d", address[13:12]));
+      if (spare) map_spares++;
+      else map_registers++;
+      if (address[14]) map_broadcasts++;
+      for (int p = 0; p < 4; p++) begin
+        if (!address[14] && p != int'(address[13:12])) continue;
+        if (write) map_write(p, offset, command[15:0]);
+        else value |= map_read(p, offset);
+      end
+    end
+    expected = {1'b1, write, spare, 10'd0, map_beat[index], address, map_tag[index], value};
+
+    // each field that differs
+    fields = "";
+    if (data[61] !== expected[61]) fields = {fields, $sformatf(", error bit %b, expected %b", data[61], expected[61])};
+    if (data[15:0] !== expected[15:0])
+      fields = {fields, $sformatf(", read data 0x%04h, expected 0x%04h", data[15:0], expected[15:0])};
+    if (data[62] !== expected[62]) fields = {fields, $sformatf(", write bit %b, expected %b", data[62], expected[62])};
+    if (data[50:48] !== expected[50:48])
+      fields = {fields, $sformatf(", beat %0d, expected %0d", data[50:48], expected[50:48])};
+    if (data[47:32] !== expected[47:32])
+      fields = {fields, $sformatf(", address 0x%04h, expected 0x%04h", data[47:32], expected[47:32])};
+    if (data[31:16] !== expected[31:16])
+      fields = {fields, $sformatf(", tag 0x%04h, expected 0x%04h", data[31:16], expected[31:16])};
+    if ({data[63], data[60:51]} !== {expected[63], expected[60:51]})
+      fields = {fields, $sformatf(", bits 63 and 60 to 51 are %b", {data[63], data[60:51]})};
+    if (fields == "") return;
+    action = write ? "write" : "read";
+    kind = spare ? "spare" : "register";
+    fail($sformatf("plane_map: response %0d is %h, expected %h (mask %h): %s of %s %s, %s", map_first_rsp + index,
+                   data, expected, {64{1'b1}}, action, kind, where, fields.substr(2, fields.len() - 1)));
+  endtask
+
   // what the case must have shown by its end
   task automatic end_checks();
     logic [63:0] word;
@@ -938,6 +1210,9 @@
     if (missing > 5) fail($sformatf("%0d cells were never delivered", missing));
     if (next_id != cell_total) fail($sformatf("%0d cells accepted, the case has %0d", next_id, cell_total));
     if (rsp_seen != rsp_total) fail($sformatf("%0d responses, the case expects %0d", rsp_seen, rsp_total));
+    if (map_run)
+      $display("[%s] %0d plane commands to registers, %0d to spare addresses, %0d by broadcast, %0d spine commands",
+               case_name, map_registers, map_spares, map_broadcasts, map_spine);
     if (measure_last > measure_first && measure_first >= 0) begin
       figure = (measure_cells * 1000 + (measure_last - measure_first) / 2) / (measure_last - measure_first);
       $display("FIGURE cells_per_kcycle %0d", figure);
