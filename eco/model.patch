--- a/model/kpsd_model.sv
+++ b/model/kpsd_model.sv
@@ -418,6 +418,10 @@
   logic [6:0]        line_label [WIDTH];
   logic              west_valid;
   logic [6:0]        west_label;
+  logic              previous_north_valid;
+  logic [6:0]        previous_north_label;
+  logic              connect8;
+  logic              labeler_connect8;
   logic [6:0]        ready_label [2];
   int                ready_count;
   logic              line_end_pending;
@@ -476,6 +480,9 @@
     logic              west_exists;
     logic              north_exists;
     logic [6:0]        north_root;
+    logic              north_west_exists;
+    logic [6:0]        joined_root;
+    logic              background_merge;
     logic              decided_valid;
     logic [6:0]        decided;
     record_t           survivor;
@@ -497,6 +504,9 @@
       slot_waiting[1] = '0;
       west_valid = 1'b0;
       west_label = '0;
+      previous_north_valid = 1'b0;
+      previous_north_label = '0;
+      labeler_connect8 = 1'b0;
       ready_label[0] = '0;
       ready_label[1] = '0;
       ready_count = 0;
@@ -586,15 +596,24 @@
           decided_valid = pixel_mask;
           decided = '0;
 
-          if (!pixel_mask) begin
+          // north-west is the north of the pixel before
+          north_west_exists = labeler_connect8 && row != 0 && column != 0 && previous_north_valid;
+          joined_root = north_exists ? north_root : merge_table[previous_north_label];
+          previous_north_valid = line_label_valid[column];
+          previous_north_label = line_label[column];
+
+          // the north-east test of the pixel before, made on a background pixel too
+          background_merge = labeler_connect8 && !pixel_mask && west_exists && north_exists && north_root != west_label;
+
+          if (!pixel_mask && !background_merge) begin
             decided_valid = 1'b0;
           end else if (west_exists && north_exists && north_root != west_label) begin
-            // merge: north root into west
+            // merge: north root into west, with the pixel unless it is background
             decided = west_label;
             survivor = record_store[label_generation[west_label]][west_label];
             merged = record_store[label_generation[north_root]][north_root];
             merged_height = label_seen[north_root] ? merged.height : height_next(merged.height);
-            survivor.area = area_sum(area_sum(survivor.area, merged.area), 19'd1);
+            survivor.area = area_sum(area_sum(survivor.area, merged.area), 19'(pixel_mask));
             survivor.height = (merged_height > survivor.height) ? merged_height : survivor.height;
             survivor.size_class = class_max(class_max(survivor.size_class, merged.size_class), size);
             record_store[label_generation[west_label]][west_label] = survivor;
@@ -611,17 +630,17 @@
             survivor.area = area_sum(survivor.area, 19'd1);
             survivor.size_class = class_max(survivor.size_class, size);
             record_store[label_generation[west_label]][west_label] = survivor;
-          end else if (north_exists) begin
-            // join
-            decided = north_root;
-            survivor = record_store[label_generation[north_root]][north_root];
+          end else if (north_exists || north_west_exists) begin
+            // join the north root, else the north-west root
+            decided = joined_root;
+            survivor = record_store[label_generation[joined_root]][joined_root];
             survivor.area = area_sum(survivor.area, 19'd1);
-            if (!label_seen[north_root]) begin
+            if (!label_seen[joined_root]) begin
               survivor.height = height_next(survivor.height);
             end
             survivor.size_class = class_max(survivor.size_class, size);
-            record_store[label_generation[north_root]][north_root] = survivor;
-            label_seen[north_root] = 1'b1;
+            record_store[label_generation[joined_root]][joined_root] = survivor;
+            label_seen[joined_root] = 1'b1;
             labeler_read_pending = 1'b1;
           end else if (ready_count != 0) begin
             // new label from the queue head
@@ -645,6 +664,11 @@
           west_valid = decided_valid;
           west_label = decided;
         end
+
+        // the mode of the next row, from CONTROL as it stands before this edge
+        if (column == WIDTH - 1) begin
+          labeler_connect8 = connect8;
+        end
       end
 
       // free label queue refill from the vector as it stood before the edge
@@ -759,6 +783,7 @@
     case (address)
       8'h00: return BLOCK_ID;
       8'h01: return {24'd0, belt_level};
+      8'h02: return {31'd0, connect8};
       8'h03: return {25'd0, status};
       8'h04: return {16'd0, short_lines};
       8'h05: return {16'd0, long_lines};
@@ -777,6 +802,7 @@
       request_sync <= '0;
       core_ack <= 1'b0;
       belt_level <= 8'h40;
+      connect8 <= 1'b0;
       status <= '0;
       short_lines <= '0;
       long_lines <= '0;
@@ -798,6 +824,10 @@
         belt_level <= front_wdata[7:0];
       end
 
+      if (write_access && front_address == 8'h02) begin
+        connect8 <= front_wdata[0];
+      end
+
       // status flags, a set wins over a clear at the same edge
       status_next = status;
       if (write_access && front_address == 8'h03) begin
