diff --git a/model/budget.py b/model/budget.py
index 3c6fc3b..3e849b0 100755
--- a/model/budget.py
+++ b/model/budget.py
@@ -58,7 +58,8 @@ def workload():
     stripe_columns = 32
     bm_entries = 16
     aq_depth = 32
-    close_to_free = 5
+    # an entry is free for a registration 8 cycles after its close (7 until boundary_merge frees it)
+    close_to_free = 8
 
     # shape: share, pixels, columns spanned
     shapes = {
diff --git a/model/gansu_model.py b/model/gansu_model.py
index ee8e551..637b1e6 100755
--- a/model/gansu_model.py
+++ b/model/gansu_model.py
@@ -23,6 +23,8 @@ MINIMUM_WINDOW = 16
 STREAM_CYCLES = 2 * BEATS
 SWEEP_CYCLES = 4096
 WRITE_LATENCY = 14
+# cycles from an entry's close until boundary_merge has passed its cluster on and a registration can take it
+ENTRY_HOLD = 8
 CLUSTER_ENERGY_BITS = 12
 CLUSTER_SUM_BITS = 16
 
@@ -195,6 +197,7 @@ class Entry:
     row_sum: int = 0
     column_sum: int = 0
     closing: bool = False
+    free_time: int = None
 
     def reference(self):
         return 4 * self.tile_row - 6, 32 * self.edge + 26
@@ -550,9 +553,9 @@ class Model:
                 self.close_record(time, member, early=True, reason="entry", timed=timed)
         if timed:
             self.entry_closes[entry.edge][entry.tile_row] = time
-            self.last_frees[entry.edge] = time
+        entry.free_time = time + ENTRY_HOLD
+        self.last_frees[entry.edge] = entry.free_time
         self.issue(time, merged_cluster(entry), entry.name())
-        self.entries[entry.edge][entry.index] = None
 
     def issue(self, time, cluster, source):
         if not fits(cluster):
@@ -613,11 +616,12 @@ class Model:
     def take_hit(self, time, row, column, time_stamp, energy):
         self.counters["HITS"] += 1
         stripe, tile = locate(row, column)
-        record = self.joinable(time, stripe, tile, row, column)
+        record = self.joinable(time, stripe, tile, row, column, time_stamp)
         if record is None:
             entry = self.direct_entry(row, column, time_stamp)
             if entry is not None:
                 entry.add(row, column, energy)
+                entry.time_stamp = time_stamp
                 self.note(time, "direct", f"{row},{column} into {entry.name()}")
                 return self.decision(time, "direct", entry.name())
             record = self.open_record(time, stripe, tile)
@@ -627,24 +631,43 @@ class Model:
         record.add(row, column, energy)
         self.note(time, action, f"{row},{column} {record.name()}")
         edge_action = None
-        if edge_side(column) is not None and record.entry is None:
+        if record.entry is not None:
+            # only the tile's own column and V reach the edge table; H and D lie in another column
+            if record.tile[1] == tile[1]:
+                record.entry.time_stamp = time_stamp
+        elif edge_side(column) is not None:
             edge_action = self.edge_step(time, record, row, column, time_stamp)
         return self.decision(time, action, record.name(), edge_action)
 
-    def joinable(self, time, stripe, tile, row, column):
+    def joinable(self, time, stripe, tile, row, column, time_stamp):
         builder = self.builders[stripe]
+        at_edge = edge_side(column) is not None
         own = builder.records.get(tile)
         if own is not None and own.frame != self.frame_bit:
             self.close_record(time, own, early=True, reason="frame")
             own = None
+        if own is not None and at_edge and self.past_entry(own, time_stamp):
+            if builder.stale[tile] < LINK_STALE_LIMIT:
+                self.close_record(time, own, early=True, reason="retire")
+                own = None
+            else:
+                self.counters["STALE_FULL"] += 1
+                self.note(time, "stale full", f"{own.name()} kept")
         if own is not None:
             return own
         for neighbour in neighbour_tiles(row, column):
             record = builder.records.get(neighbour)
-            if record is not None and record.frame == self.frame_bit:
-                return record
+            if record is None or record.frame != self.frame_bit:
+                continue
+            if at_edge and self.past_entry(record, time_stamp):
+                continue
+            return record
         return None
 
+    # a member whose entry's time stamp is beyond T_JOIN of an edge hit takes no more edge hits
+    def past_entry(self, record, time_stamp):
+        return record.entry is not None and not within_join(time_stamp, record.entry.time_stamp, self.join_tolerance)
+
     def matches(self, entry, side, row, time_stamp):
         return (entry is not None
                 and not entry.closing
@@ -687,15 +710,15 @@ class Model:
         edge, side = edge_side(column)
         for entry in self.entries[edge]:
             if self.matches(entry, side, row, time_stamp) and entry.linked is None:
-                return self.link(time, entry, record)
+                return self.link(time, entry, record, time_stamp)
         for index, entry in enumerate(self.entries[edge]):
-            if entry is None:
+            if entry is None or self.entry_free(entry, time):
                 return self.register(time, edge, index, side, record, time_stamp)
         self.counters["SPLIT"] += 1
         self.note(time, "split", f"{record.name()} edge {edge}")
         return "split"
 
-    def link(self, time, entry, record):
+    def link(self, time, entry, record, time_stamp):
         record_stale = self.builders[record.stripe].stale[record.tile]
         registering = entry.registering
         registering_stale = self.builders[registering.stripe].stale[registering.tile]
@@ -704,10 +727,15 @@ class Model:
             self.note(time, "stale full", f"{record.name()} to {entry.name()}")
             return "stale full"
         entry.linked = record
+        entry.time_stamp = time_stamp
         record.entry = entry
         self.note(time, "link", f"{record.name()} to {entry.name()}")
         return "link"
 
+    @staticmethod
+    def entry_free(entry, time):
+        return entry.closing and entry.free_time <= time
+
     def register(self, time, edge, index, side, record, time_stamp):
         entry = Entry(edge, index, side, self.frame_bit, record.tile[0], time_stamp, record)
         self.entries[edge][index] = entry
@@ -745,7 +773,7 @@ class Model:
         found = []
         for edge in nearby_edges(column):
             for entry in self.entries[edge]:
-                if entry is not None and abs(4 * entry.tile_row - row) <= 8:
+                if entry is not None and not entry.closing and abs(4 * entry.tile_row - row) <= 8:
                     found.append(Deadline("entry", self.entry_deadline(entry), entry.name(), False))
             for tile_row, closed in self.entry_closes[edge].items():
                 if abs(4 * tile_row - row) <= 8:
@@ -769,10 +797,11 @@ class Model:
         if place is None:
             return []
         edge = place[0]
-        live = [entry for entry in self.entries[edge] if entry is not None]
-        if len(live) < self.entry_count - 1:
+        held = [entry for entry in self.entries[edge] if entry is not None and not self.entry_free(entry, self.cursor)]
+        if len(held) < self.entry_count - 1:
             return []
-        found = [Deadline("entries", self.entry_deadline(entry), entry.name(), False) for entry in live]
+        found = [Deadline("entries", entry.free_time if entry.closing else self.entry_deadline(entry), entry.name(),
+                          False) for entry in held]
         if self.last_frees[edge] is not None:
             found.append(Deadline("entries", self.last_frees[edge], f"edge {edge}", True))
         return found
@@ -1080,6 +1109,34 @@ class SelfTest(unittest.TestCase):
         self.assertEqual(result.counters["STALE_FULL"], 1)
         self.assertEqual(result.counters["SPLIT"], 0)
 
+    def test_retire_keeps_crossing_cluster_whole(self):
+        old = [hit(START, 40, 31, 100, 40), hit(START + 3, 40, 32, 100, 40)]
+        for columns in ((31, 32), (32, 31)):
+            new = [hit(START + 100 + 3 * i, 41, column, 200, 40) for i, column in enumerate(columns)]
+            frame, result = frame_after(old + new, window=300)
+            self.assertEqual(frame.nonzero(), [(40, 32, 1), (41, 32, 1)])
+            self.assertEqual(result.counters["CLUSTERS"], 2)
+
+    def test_member_join_renews_entry(self):
+        events = [hit(START, 40, 31, 100, 32), hit(START + 2, 40, 32, 100, 32),
+                  hit(START + 100, 41, 29, 200, 32), hit(START + 102, 41, 30, 200, 32)]
+        frame, result = frame_after(events, window=300)
+        self.assertEqual(frame.nonzero(), [(41, 31, 2)])
+        self.assertEqual(result.counters["CLUSTERS"], 1)
+
+    def test_pass_over_past_neighbour(self):
+        events = [hit(START, 40, 31, 100, 40), hit(START + 100, 39, 31, 200, 40)]
+        frame, result = frame_after(events, window=300)
+        self.assertEqual(frame.nonzero(), [(39, 31, 1), (40, 31, 1)])
+        self.assertEqual(result.counters["CLUSTERS"], 2)
+
+    def test_retire_refused_at_full_stale_count(self):
+        events = [hit(START, 64, 14, 0, 40)]
+        events += [hit(START + 10 * k, 1, 31, 100 + 200 * (k - 1), 40) for k in range(1, 5)]
+        frame, result = frame_after(events, window=500)
+        self.assertEqual(result.counters["STALE_FULL"], 1)
+        self.assertEqual(result.counters["CLUSTERS"], 4)
+
     def test_core_reset(self):
         model = Model(window=100)
         model.apply(hit(START, 5, 5, 0, 64))
diff --git a/rtl/edge_table.sv b/rtl/edge_table.sv
index 7ce5f41..5cb666f 100644
--- a/rtl/edge_table.sv
+++ b/rtl/edge_table.sv
@@ -20,6 +20,9 @@ module edge_table #(
   input  logic [2:0]                 link_edge,
   input  logic [BM_ENTRIES-1:0]      link_select,
   input  logic [2:0][4:0]            link_row,
+  input  logic                       touch_valid,
+  input  logic [2:0]                 touch_edge,
+  input  logic [BM_ENTRIES-1:0]      touch_select,
   input  logic [3:0]                 close_valid,
   input  logic [3:0][1:0]            close_edge,
   input  logic [3:0][4:0]            close_index,
@@ -47,6 +50,10 @@ module edge_table #(
   output logic                       tile_partner_valid,
   output logic [4:0]                 tile_partner_row,
   output logic                       vertical_member,
+  output logic                       tile_member_past,
+  output logic                       vertical_member_past,
+  output logic [BM_ENTRIES-1:0]      tile_member_hot,
+  output logic [BM_ENTRIES-1:0]      vertical_member_hot,
 
   input  logic [3:0][2:0]            head_column,
   input  logic [3:0][1:0][4:0]       head_edge_row,
@@ -90,6 +97,7 @@ module edge_table #(
       logic link_load;
       logic take_gclk;
       logic link_gclk;
+      logic time_load;
 
       assign take          = register_valid && register_edge[e] && register_select[k];
       assign join_link     = link_valid && link_edge[e] && link_select[k];
@@ -124,6 +132,10 @@ module edge_table #(
         .gclk        (link_gclk)
       );
 
+      // The time stamp follows the latest hit that registers, links, joins a member or adds directly. It runs on
+      // the free-running clock, because the link and direct-add picks come too late in the decision for a gate.
+      assign time_load = take_load || join_link || (touch_valid && touch_edge[e] && touch_select[k]);
+
       logic       valid_q;
       logic       closing_q;
       logic       linked_q;
@@ -162,9 +174,14 @@ module edge_table #(
       end
 
       always_ff @(posedge take_gclk) begin
-        side_q     <= register_side;
-        frame_q    <= frame_bit;
-        low_time_q <= register_low_time;
+        side_q  <= register_side;
+        frame_q <= frame_bit;
+      end
+
+      always_ff @(posedge clk) begin
+        if (time_load) begin
+          low_time_q <= register_low_time;
+        end
       end
 
       // The rows take the reset although valid_q masks them, so that a gate netlist shows no unknown through
@@ -236,15 +253,21 @@ module edge_table #(
     tile_partner_valid = 1'b0;
     tile_partner_row   = 5'd0;
     vertical_member    = 1'b0;
+    tile_member_past     = 1'b0;
+    vertical_member_past = 1'b0;
+    tile_member_hot      = '0;
+    vertical_member_hot  = '0;
     for (int k = 0; k < BM_ENTRIES; k++) begin
       logic near;
       logic [9:0] distance;
       logic own_side;
       logic tile_hit;
+      logic in_span;
       own_side = (query_side[k] == query_side_bit);
       near     = ({1'b0, query_row[k]} == query_band) || ({1'b0, query_row[k]} == query_band_below);
       distance = query_time - query_low_time[k];
-      if (query_live[k] && !own_side && (query_frame[k] == frame_bit) && near && ({1'b0, distance} <= query_span)) begin
+      in_span   = ({1'b0, distance} <= query_span);
+      if (query_live[k] && !own_side && (query_frame[k] == frame_bit) && near && in_span) begin
         match[k] = 1'b1;
       end
       if ({1'b0, query_row[k]} == query_band_below) begin
@@ -254,13 +277,17 @@ module edge_table #(
                                             : (query_linked[k] && (query_partner_row[k] == query_tile_row)));
       if (tile_hit) begin
         tile_member        = 1'b1;
+        tile_member_past   = tile_member_past | !in_span;
+        tile_member_hot[k] = 1'b1;
         tile_member_index  = tile_member_index | 5'(k);
         tile_partner_valid = tile_partner_valid | (own_side ? query_linked[k] : 1'b1);
         tile_partner_row   = tile_partner_row | (own_side ? query_partner_row[k] : query_row[k]);
       end
       if (query_live[k] && (own_side ? (query_row[k] == query_vertical_row)
                                      : (query_linked[k] && (query_partner_row[k] == query_vertical_row)))) begin
-        vertical_member = 1'b1;
+        vertical_member      = 1'b1;
+        vertical_member_past = vertical_member_past | !in_span;
+        vertical_member_hot[k] = 1'b1;
       end
     end
   end
diff --git a/rtl/hit_dispatch.sv b/rtl/hit_dispatch.sv
index edf26c4..c1e844a 100644
--- a/rtl/hit_dispatch.sv
+++ b/rtl/hit_dispatch.sv
@@ -140,6 +140,10 @@ module hit_dispatch #(
   logic                  table_tile_partner_valid;
   logic [4:0]            table_tile_partner_row;
   logic                  table_vertical_member;
+  logic                  table_tile_member_past;
+  logic                  table_vertical_member_past;
+  logic [BM-1:0]         table_tile_member_hot;
+  logic [BM-1:0]         table_vertical_member_hot;
   logic [3:0]            table_head_member;
   logic [3:0][4:0]       table_head_index;
   logic [3:0]            table_head_registering;
@@ -155,6 +159,11 @@ module hit_dispatch #(
   // lookup stage results
   logic                  look_tile_live;
   logic                  look_tile_old;
+  logic                  look_tile_retire;
+  logic                  look_tile_kept;
+  logic                  look_vertical_past;
+  logic [BM-1:0]         look_tile_hot;
+  logic [BM-1:0]         look_vertical_hot;
   logic                  look_side_live;
   logic                  look_vertical_live;
   logic                  look_diagonal_live;
@@ -206,6 +215,8 @@ module hit_dispatch #(
   logic [7:0]  diagonal_addr;
   logic        tile_live;
   logic        tile_old;
+  logic        tile_retire;
+  logic        retire_refused;
   logic        side_live;
   logic        vertical_live;
   logic        diagonal_live;
@@ -244,6 +255,7 @@ module hit_dispatch #(
   logic [4:0]  member_row;
   logic        member_already;
   logic        edge_step;
+  logic [BM-1:0] touch_select;
   logic [BM-1:0] evict_entry_hit;
   logic        load_valid;
   logic [BM-1:0] link_base;
@@ -523,6 +535,9 @@ module hit_dispatch #(
     .link_edge           (cur_edge_hot),
     .link_select         (link_pick),
     .link_row            (edge_member_row),
+    .touch_valid         (run_hit && (member_already || direct)),
+    .touch_edge          (cur_edge_hot),
+    .touch_select        (touch_select),
     .close_valid         (table_close_valid),
     .close_edge          (table_close_edge),
     .close_index         (table_close_index),
@@ -549,6 +564,10 @@ module hit_dispatch #(
     .tile_partner_valid  (table_tile_partner_valid),
     .tile_partner_row    (table_tile_partner_row),
     .vertical_member     (table_vertical_member),
+    .tile_member_past    (table_tile_member_past),
+    .vertical_member_past (table_vertical_member_past),
+    .tile_member_hot     (table_tile_member_hot),
+    .vertical_member_hot (table_vertical_member_hot),
     .head_column         ({queue_head_tile[3][2:0], queue_head_tile[2][2:0], queue_head_tile[1][2:0],
                           queue_head_tile[0][2:0]}),
     .head_edge_row       (queue_head_edge_row),
@@ -629,9 +648,25 @@ module hit_dispatch #(
            (right_valid[cur_stripe] && (addr == {right_row[cur_stripe], 3'd7}));
   endfunction
 
+  // An edge hit retires a member of its own tile whose entry is beyond T_JOIN, unless the tile's stale count is
+  // full, and passes over such a member in V. Only V can be a neighbour of an edge column.
+  logic       tile_live_now;
+  logic [1:0] tile_stale_now;
+  logic       tile_past_now;
+
+  assign tile_live_now  = tile_row_open[cur_tile_column] && (tile_row_frame[cur_tile_column] == frame_q) &&
+                          !closed_now(tile_addr);
+  assign tile_stale_now = edge_column_stale[cur_tile_row] - {1'b0, dropped_now(tile_addr)} +
+                          {1'b0, partner_now(tile_addr)};
+  assign tile_past_now  = cur_edge_hit && table_tile_member && table_tile_member_past;
+
   always_ff @(posedge clk) begin
-    look_tile_live          <= tile_row_open[cur_tile_column] && (tile_row_frame[cur_tile_column] == frame_q) &&
-                               !closed_now(tile_addr);
+    look_tile_live          <= tile_live_now && !(tile_past_now && !tile_stale_now[1]);
+    look_tile_retire        <= tile_live_now && tile_past_now && !tile_stale_now[1];
+    look_tile_kept          <= tile_live_now && tile_past_now && tile_stale_now[1];
+    look_vertical_past      <= cur_edge_hit && table_vertical_member && table_vertical_member_past;
+    look_tile_hot           <= table_tile_member_hot;
+    look_vertical_hot       <= table_vertical_member_hot;
     look_tile_old           <= tile_row_open[cur_tile_column] && (tile_row_frame[cur_tile_column] != frame_q) &&
                                !closed_now(tile_addr);
     look_side_live          <= cur_side_valid && tile_row_open[cur_side_column] &&
@@ -640,8 +675,7 @@ module hit_dispatch #(
                                !closed_now(vertical_addr);
     look_diagonal_live      <= cur_side_valid && vertical_row_open[cur_side_column] &&
                                (vertical_row_frame[cur_side_column] == frame_q) && !closed_now(diagonal_addr);
-    look_tile_stale         <= edge_column_stale[cur_tile_row] - {1'b0, dropped_now(tile_addr)} +
-                               {1'b0, partner_now(tile_addr)};
+    look_tile_stale         <= tile_stale_now;
     look_vertical_stale     <= edge_column_stale[cur_vertical_row] - {1'b0, dropped_now(vertical_addr)};
     look_match              <= table_match;
     look_match_low          <= table_match_low;
@@ -668,14 +702,16 @@ module hit_dispatch #(
 
   assign tile_live      = look_tile_live;
   assign tile_old       = look_tile_old;
+  assign tile_retire    = look_tile_retire;
+  assign retire_refused = look_tile_kept;
   assign side_live      = look_side_live;
-  assign vertical_live  = look_vertical_live;
+  assign vertical_live  = look_vertical_live && !look_vertical_past;
   assign diagonal_live  = look_diagonal_live;
   assign tile_stale     = look_tile_stale;
   assign vertical_stale = look_vertical_stale;
 
   // own tile, then H, V, D
-  assign frame_close   = tile_old;
+  assign frame_close   = tile_old || tile_retire;
   assign join_tile     = tile_live;
   assign join_side     = !tile_live && side_live;
   assign join_vertical = !tile_live && !side_live && vertical_live;
@@ -754,6 +790,8 @@ module hit_dispatch #(
   end
   assign member_already = (join_tile && look_tile_member) || (join_vertical && look_vertical_member);
   assign edge_step      = cur_edge_hit && (open || join_tile || join_vertical) && !member_already;
+  assign touch_select   = ({BM{join_tile}} & look_tile_hot) | ({BM{join_vertical}} & look_vertical_hot) |
+                          ({BM{direct}} & direct_pick);
   assign load_valid     = run_hit && edge_step;
 
   // The evict only takes its own entry out of the link search or lowers its stale count, so the search is
@@ -1001,7 +1039,7 @@ module hit_dispatch #(
       end
     end else begin
       issue_valid[0] = run_hit && frame_close;
-      issue_frame[0] = !frame_q;
+      issue_frame[0] = tile_old ? !frame_q : frame_q;
       issue_valid[1] = run_hit && evict_close;
       issue_frame[1] = evict_frame;
     end
@@ -1100,7 +1138,7 @@ module hit_dispatch #(
       hits_inc       <= run_hit;
       split_inc      <= run_hit && split;
       queue_full_inc <= run_hit && evict_close;
-      stale_full_inc <= run_hit && stale_refused;
+      stale_full_inc <= run_hit && (stale_refused || retire_refused);
     end
   end
 
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index a62ca4d..785f189 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -1,5 +1,5 @@
 module reg_file #(
-  parameter logic [9:0] WINDOW_RESET = 10'd491
+  parameter logic [9:0] WINDOW_RESET = 10'd488
 ) (
   input  logic        clk,
   input  logic        rst_n,
diff --git a/tb/gansu_roc_tb.sv b/tb/gansu_roc_tb.sv
index 7a774b1..52edc95 100644
--- a/tb/gansu_roc_tb.sv
+++ b/tb/gansu_roc_tb.sv
@@ -85,7 +85,7 @@ module gansu_roc_tb;
   localparam logic [6:0] STALE_FULL = 7'h16;
   localparam logic [6:0] MARKER_IGN = 7'h17;
 
-  localparam int W_DESIGN = 491;
+  localparam int W_DESIGN = 488;
   localparam int SWEEP_CYCLES = 4096;
   localparam int FRAME_BEATS = 8192;
 
@@ -176,9 +176,11 @@ module gansu_roc_tb;
 
   // the stated mix at the design window, positions and arrivals random with nothing avoided
   // The summary holds clusters sent, crossing clusters, registering records, SPLIT, crossing clusters left split
-  // for want of an entry and in all (the last four from the model), and the bar in hundredths of a percent.
+  // for want of an entry and in all, the bar in hundredths of a percent, and the clusters of more than one pixel
+  // inside a stripe in all and left split. The split figures come from the model, which the frame check holds
+  // the chip to.
   task automatic run_mix();
-    logic [31:0] summary [0:7];
+    logic [31:0] summary [0:8];
     string summary_file = "tests/cases/mix/summary.hex";
     logic [15:0] hits;
     logic [15:0] split;
@@ -187,10 +189,10 @@ module gansu_roc_tb;
     real bar;
     watchdog_ns = 800.0e3;
     load_run("mix");
-    for (int i = 0; i < 8; i++) summary[i] = 32'hFFFF_FFFF;
+    for (int i = 0; i < 9; i++) summary[i] = 32'hFFFF_FFFF;
     void'($value$plusargs("summary=%s", summary_file));
     $readmemh(summary_file, summary);
-    if (summary[6] == 32'hFFFF_FFFF || summary[0] == 0 || summary[1] == 0 || summary[2] == 0) begin
+    if (summary[8] == 32'hFFFF_FFFF || summary[0] == 0 || summary[1] == 0 || summary[2] == 0 || summary[7] == 0) begin
       fail($sformatf("%s is missing or short", summary_file));
       return;
     end
@@ -210,8 +212,14 @@ module gansu_roc_tb;
              100.0 * real'(summary[3]) / real'(summary[2]), bar);
     $display("crossing clusters left split for want of an entry: %0d of %0d (%0.2f %%, model), bar %0.2f %%",
              summary[4], summary[1], 100.0 * real'(summary[4]) / real'(summary[1]), bar);
-    $display("crossing clusters issued as more than one cluster: %0d of %0d (%0.1f %%, model)", summary[5],
+    $display("crossing clusters issued as more than one cluster: %0d of %0d (%0.2f %%, model)", summary[5],
              summary[1], 100.0 * real'(summary[5]) / real'(summary[1]));
+    $display("clusters inside a stripe issued as more than one cluster: %0d of %0d (%0.2f %%, model)", summary[8],
+             summary[7], 100.0 * real'(summary[8]) / real'(summary[7]));
+    if (real'(summary[5]) * real'(summary[7]) > real'(summary[8]) * real'(summary[1])) begin
+      fail($sformatf("crossing clusters leave split more often (%0d of %0d) than clusters inside a stripe (%0d of %0d)",
+                     summary[5], summary[1], summary[8], summary[7]));
+    end
     if (100.0 * real'(split) > bar * real'(summary[2])) begin
       fail($sformatf("SPLIT %0d is above %0.2f %% of %0d registering records", split, bar, summary[2]));
     end
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 9f3e5cd..0e3e6cf 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -15,7 +15,10 @@ HEADER = "// generated by tests/cases/generate.py"
 CLK_NS = 8.333
 RX_NS = 10.0
 RX_CYCLE = RX_NS / CLK_NS
-W_DESIGN = 491
+W_DESIGN = 488
+
+# merge entries per stripe edge; --entries tries another size without writing files
+ENTRIES = 16
 
 # second beat captured to word dispatched, in core cycles (specification, Latency)
 DISPATCH = 9
@@ -54,7 +57,7 @@ class Run:
     def __init__(self, name, window=W_DESIGN):
         self.name = name
         self.rng = random.Random(name)
-        self.model = gm.Model(window, start=0)
+        self.model = gm.Model(window, entries=ENTRIES, start=0)
         self.now = 0.0
         self.reset_time = 0.0
         self.entries = []
@@ -181,6 +184,11 @@ class Run:
     def group(self, pixels, total):
         self.groups.append((self.last_word_time, pixels, total))
 
+    # what earlier clusters of the current frame left in some pixels, for a group's total
+    def counted(self, pixels):
+        buffer = self.model.buffers[self.model.frame_bit]
+        return sum(buffer[row * gm.SIZE + column] for row, column in pixels)
+
     def link_error(self):
         self.model.apply(gm.LinkError(max(self.last_word_time, 0)))
 
@@ -507,15 +515,20 @@ class StatedMix:
             self.start()
             self.finish_clusters()
 
-    # Crossing clusters whose hits ended in more than one issued cluster, in all and for want of a free entry. A
-    # record that is already a member of an entry takes no link, so a crossing cluster that joins one on either side
-    # is also left in two.
-    def split_crossing(self):
+    # Clusters whose hits ended in more than one issued cluster: crossing clusters in all and for want of a free
+    # entry, and clusters of more than one pixel inside a stripe. Single pixels cannot leave in parts.
+    def split_counts(self):
         def issued(place):
             return place.entry if isinstance(place, gm.Record) and place.entry is not None else place
-        split = [(places, refused) for crossing, _, places, refused in self.clusters
-                 if crossing and len({id(issued(place)) for place in places}) > 1]
-        return len(split), sum(1 for _, refused in split if refused)
+
+        def parts(places):
+            return len({id(issued(place)) for place in places})
+
+        crossing = [(places, refused) for is_crossing, _, places, refused in self.clusters if is_crossing]
+        inside = [places for is_crossing, _, places, _ in self.clusters if not is_crossing and len(places) > 1]
+        split = [refused for places, refused in crossing if parts(places) > 1]
+        inside_split = [places for places in inside if parts(places) > 1]
+        return len(split), sum(split), len(inside), len(inside_split)
 
 
 # Hits whose decision the bench's clock phases can change: a record or entry that the decision reads closes within
@@ -530,6 +543,10 @@ class Doubt:
         self.edge_room = 0
         self.queue_full = 0
         self.longest_queue = 0
+        self.samples = 0
+        self.live_entries = 0
+        self.edges_full = 0
+        self.queued = 0
 
     def near(self, moment, time):
         return moment is not None and abs(moment - time) <= self.guard
@@ -561,17 +578,19 @@ class Doubt:
     def entry_doubt(self, time, row, edge):
         model = self.run.model
         for entry in model.entries[edge]:
-            if entry is not None and entry.adjacent(row) and self.near(model.entry_deadline(entry), time):
+            if (entry is not None and not entry.closing and entry.adjacent(row)
+                    and self.near(model.entry_deadline(entry), time)):
                 return True
         return any(4 * tile_row - 2 <= row <= 4 * tile_row + 5 and self.near(closed, time)
                    for tile_row, closed in model.entry_closes[edge].items())
 
     def room_doubt(self, time, edge):
         model = self.run.model
-        live = [entry for entry in model.entries[edge] if entry is not None]
-        spread = len([entry for entry in live if self.near(model.entry_deadline(entry), time)])
+        held = [entry for entry in model.entries[edge] if entry is not None and not model.entry_free(entry, time)]
+        spread = len([entry for entry in held
+                      if self.near(entry.free_time if entry.closing else model.entry_deadline(entry), time)])
         spread += int(self.near(model.last_frees[edge], time))
-        return len(live) - spread < model.entry_count <= len(live) + spread
+        return len(held) - spread < model.entry_count <= len(held) + spread
 
     def hit(self, row, column, time_stamp, energy):
         run = self.run
@@ -582,6 +601,12 @@ class Doubt:
         doubtful, reached, firm = self.join_doubt(time, stripe, tile, row, column)
         builder = model.builders[stripe]
         self.longest_queue = max(self.longest_queue, len(builder.queue))
+        self.samples += 1
+        for entries in model.entries:
+            live = sum(1 for entry in entries if entry is not None and not model.entry_free(entry, time))
+            self.live_entries += live
+            self.edges_full += live == model.entry_count
+        self.queued += sum(len(other.queue) for other in model.builders)
         if len(builder.queue) >= gm.QUEUE_DEPTH - 1 and firm is None:
             doubtful = True
             self.queue_full += 1
@@ -616,7 +641,7 @@ class Doubt:
 # Returns the frames' counts and the counters.
 def replay(events, seed, jitter):
     rng = random.Random(seed)
-    model = gm.Model(W_DESIGN, start=0)
+    model = gm.Model(W_DESIGN, entries=ENTRIES, start=0)
     last = -1
     for event in events:
         time = max(event.time + rng.randint(-jitter, jitter), last + 1)
@@ -667,7 +692,7 @@ def run_mix():
         escaped += sum(1 for index, frame in enumerate(frames) for pixel in range(gm.PIXELS)
                        if counts[index][pixel] != frame[pixel] and pixel not in masked[index])
         escaped += sum(1 for name, value in counters.items() if not low[name] - 2 <= value <= high[name] + 2)
-    if escaped:
+    if escaped and ENTRIES == 16:
         raise GeneratorError(f"mix: replays moved {escaped} pixels or counters that the checks hold fixed")
 
     ranges = {name: (low[name] - nominal.counters[name] - 2, high[name] - nominal.counters[name] + 2)
@@ -678,19 +703,25 @@ def run_mix():
               for name, (low_step, high_step) in ranges.items()}
     values = run.checkpoint(1, ranges=ranges)
     crossing = sum(1 for item in mix.clusters if item[0])
-    split, refused = mix.split_crossing()
-    summary = [len(mix.clusters), crossing, run.registering, values["SPLIT"], refused, split]
-    run.summaries["summary.hex"] = summary + [MIX_BAR]
-
-    # a bar that the run misses, for the bar check's own test (+summary=tests/cases/mix/bar_missed.hex)
-    if values["SPLIT"]:
-        run.summaries["bar_missed.hex"] = summary + [10000 * values["SPLIT"] // (2 * run.registering)]
+    split, refused, inside, inside_split = mix.split_counts()
+    summary = [len(mix.clusters), crossing, run.registering, values["SPLIT"], refused, split, MIX_BAR, inside,
+               inside_split]
+    run.summaries["summary.hex"] = summary
+
+    # every crossing cluster refused an entry, for the bar check's own test (+summary=tests/cases/mix/bar_missed.hex)
+    run.summaries["bar_missed.hex"] = summary[:4] + [crossing] + summary[5:]
+    # in-stripe clusters that never split, for the share check's own test (+summary=tests/cases/mix/share_missed.hex)
+    if split:
+        run.summaries["share_missed.hex"] = summary[:8] + [0]
     run.notes.append(f"mix: {len(mix.clusters)} clusters, {crossing} crossing, SPLIT {values['SPLIT']} of "
                      f"{run.registering} registering records, {split} crossing clusters left split, {refused} "
-                     f"of them for want of an entry, "
+                     f"of them for want of an entry, {inside_split} of {inside} clusters inside a stripe left split, "
                      f"{doubt.decisions} decisions in doubt ({doubt.edge_room} on edge room), "
                      f"{[len(pixels) for pixels in masked]} pixels masked, ranges {ranges}, "
-                     f"longest age queue {doubt.longest_queue}")
+                     f"longest age queue {doubt.longest_queue}, "
+                     f"live entries per edge {doubt.live_entries / (gm.EDGES * doubt.samples):.2f} on average and all "
+                     f"live at {100 * doubt.edges_full / (gm.EDGES * doubt.samples):.1f} % of hits, "
+                     f"age queue {doubt.queued / (gm.STRIPES * doubt.samples):.2f} on average")
     return run
 
 
@@ -1061,10 +1092,12 @@ def run_edges():
     for v in range(7):
         tile_row = 2 + 4 * v
         before = run.model.counters["CLUSTERS"]
+        pixels = [(4 * tile_row + 2, 10), (4 * tile_row + 3, 10)]
+        earlier = run.counted(pixels)
         case = Case(run, base + 50 * v)
         case.hit(0, 4 * tile_row + 2, 10, 100, 80, guard=None)
         case.hit(13 + v, 4 * tile_row + 3, 10, 101, 50, guard=None)
-        run.group([(4 * tile_row + 2, 10), (4 * tile_row + 3, 10)], 2)
+        run.group(pixels, 2 + earlier)
         run.model.advance(math.ceil(run.slot_time()) + 25)
         picked = run.model.counters["CLUSTERS"] - before
         slack["CLUSTERS"][0] += 1 - picked
@@ -1074,12 +1107,33 @@ def run_edges():
         edge, tile_row = v % 3, 4 + 6 * v
         row, left = 4 * tile_row + 2, 32 * edge + 31
         before = run.model.counters["CLUSTERS"]
+        pixels = [(r, c) for r in (row, row + 1) for c in range(left - 1, left + 6)]
+        earlier = run.counted(pixels)
         case = Case(run, base + 50 * v)
         case.hit(0, row, left, 100, 60, guard=None)
         case.hit(3, row, left + 3, 101, 50, guard=None)
         case.hit(6, row, left + 1, 102, 40, guard=None)
         case.hit(14 + v, row + 1, left + 4, 104, 35, guard=None)
-        run.group([(r, c) for r in (row, row + 1) for c in range(left - 1, left + 6)], 3)
+        run.group(pixels, 3 + earlier)
+        run.model.advance(math.ceil(run.slot_time()) + 25)
+        picked = run.model.counters["CLUSTERS"] - before
+        slack["CLUSTERS"][0] += 1 - picked
+        slack["CLUSTERS"][1] += 2 - picked
+
+    # the same from the right side, so that the member in column 7 is the partner that the deadline closes
+    base = run.slot_time() + 50
+    for v in range(5):
+        edge, tile_row = v % 3, 7 + 6 * v
+        row, right = 4 * tile_row + 2, 32 * edge + 32
+        before = run.model.counters["CLUSTERS"]
+        pixels = [(r, c) for r in (row, row + 1) for c in range(right - 6, right + 2)]
+        earlier = run.counted(pixels)
+        case = Case(run, base + 50 * v)
+        case.hit(0, row, right, 100, 60, guard=None)
+        case.hit(3, row, right - 4, 101, 50, guard=None)
+        case.hit(6, row, right - 2, 102, 40, guard=None)
+        case.hit(14 + v, row + 1, right - 3, 104, 35, guard=None)
+        run.group(pixels, 3 + earlier)
         run.model.advance(math.ceil(run.slot_time()) + 25)
         picked = run.model.counters["CLUSTERS"] - before
         slack["CLUSTERS"][0] += 1 - picked
@@ -1104,11 +1158,19 @@ def run_edges():
         picked = run.model.counters["QUEUE_FULL"] - before
         slack["QUEUE_FULL"][0] -= picked
         slack["QUEUE_FULL"][1] += 1 - picked
+
+    # retires of one tile behind a live queue head, until its stale count of 2 refuses one (STALE_FULL)
+    case = Case(run, base + 330 * 5)
+    case.hit(0, 64, 14, 0, action="open")
+    for k in range(3):
+        case.hit(10 + 10 * k, 1, 31, 100 + 200 * k, action="open", edge="register")
+    case.hit(40, 1, 31, 700, action="join")
     run.end_segment()
     run.wait(400)
     run.drain(100)
     run.write("WINDOW", 100)
 
+
     # M3 with the marker that ends frame 0, then a marker between the members of an entry and hits of the new
     # frame beside an old entry
     base = run.segment()
@@ -1414,12 +1476,19 @@ def run_resets():
 
 
 def main(arguments):
+    global ENTRIES
     parser = argparse.ArgumentParser(description="writes the bench inputs under tests/cases/RUN/")
     parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
+    parser.add_argument("--entries", type=int, default=ENTRIES, help="merge entries per edge; other than 16, "
+                        "the runs' notes are printed and no file is written")
     options = parser.parse_args(arguments)
+    ENTRIES = options.entries
     makers = {name[4:]: maker for name, maker in globals().items() if name.startswith("run_") and callable(maker)}
     for name in options.runs or list(makers):
         run = makers[name]()
+        if ENTRIES != 16:
+            print("\n".join(run.notes))
+            continue
         for line in run.write_files(ROOT / "tests" / "cases" / name):
             print(line)
     return 0
