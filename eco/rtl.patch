diff -ruN a/rtl/kpsd.sv b/rtl/kpsd.sv
--- a/rtl/kpsd.sv
+++ b/rtl/kpsd.sv
@@ -82,6 +82,7 @@
   logic        north_next_valid;
   logic [6:0]  north_next_label;
   logic        update_valid;
+  logic        update_pixel;
   logic        update_running;
   logic        update_read;
   logic        update_grow;
@@ -94,6 +95,7 @@
   logic [7:0]  closed_slot;
   logic [31:0] closed_record;
   logic [2:0]  queue_count;
+  logic        connect8;
 
   logic        unlabelled;
   logic        saturated;
@@ -885,10 +887,12 @@
     .north_next_valid(north_next_valid),
     .north_next_label(north_next_label),
     .queue_count(queue_count),
+    .connect8(connect8),
     .label_valid(label_valid),
     .label(label),
     .unlabelled(unlabelled),
     .update_valid(update_valid),
+    .update_pixel(update_pixel),
     .update_running(update_running),
     .update_read(update_read),
     .update_grow(update_grow),
@@ -904,6 +908,7 @@
     .rst_n(core_rst_n),
     .scan_en(scan_en),
     .update_valid(update_valid),
+    .update_pixel(update_pixel),
     .update_running(update_running),
     .update_read(update_read),
     .update_grow(update_grow),
@@ -960,6 +965,7 @@
     .ack_level(ack_level),
     .rdata(core_rdata),
     .belt_level(belt_level),
+    .connect8(connect8),
     .ev(ev),
     .ev_col(ev_col),
     .short_line(short_line),
diff -ruN a/rtl/kpsd_labeler.sv b/rtl/kpsd_labeler.sv
--- a/rtl/kpsd_labeler.sv
+++ b/rtl/kpsd_labeler.sv
@@ -11,10 +11,12 @@
   input  logic       north_next_valid,
   input  logic [6:0] north_next_label,
   input  logic [2:0] queue_count,
+  input  logic       connect8,
   output logic       label_valid,
   output logic [6:0] label,
   output logic       unlabelled,
   output logic       update_valid,
+  output logic       update_pixel,
   output logic       update_running,
   output logic       update_read,
   output logic       update_grow,
@@ -70,12 +72,18 @@
   logic         line_end;
   logic [1:0]   closure_history;
   logic         decided;
+  logic         decided_pixel;
   logic         decided_running;
   logic         decided_read;
   logic         decided_grow;
   logic [2:0]   decided_class;
   logic [6:0]   decided_source;
 
+  // connectivity mode of the row, and N of the event before, which is NW
+  logic connect_mode;
+  logic north_before_valid;
+  logic north_before_seen;
+
   // position flags of the coming event, set one event ahead to keep ev_col off the loop
   logic pixel_live;
   logic north_live;
@@ -86,8 +94,8 @@
   logic       foreground;
   logic       west_run;
   logic       bypass;
-  logic [6:0] north_resolved;
   logic       same_root;
+  logic       diagonal_join;
   logic       ready;
   logic       merge_case;
   logic       join_case;
@@ -100,25 +108,33 @@
   logic [6:0] next_label;
   logic       next_valid;
   logic       north_seen;
+  logic       resolved_seen;
+  logic       source_seen;
+  logic [6:0] join_root;
   logic       grow;
 
   assign foreground = pixel_mask & pixel_live;
   assign west_run = west_valid & ~first_column;
   assign bypass = merge_last & (north_label == merged_from);
-  assign north_resolved = bypass ? west_label : north_label;
   assign same_root = bypass | (north_label == west_label);
   assign ready = ready_count != 2'd0;
 
-  assign merge_case = foreground & west_run & north_valid & ~same_root;
-  assign join_case = foreground & ~west_run & north_valid;
-  assign new_case = foreground & ~west_run & ~north_valid;
+  // In 8-connected mode a background pixel also merges W and N, which is the NE test of the pixel before,
+  // and a run start with no N joins NW.
+  assign diagonal_join = connect_mode & ~west_run & ~north_valid & north_before_valid & ~first_column;
+
+  assign merge_case = (foreground | connect_mode) & west_run & north_valid & ~same_root;
+  assign join_case = foreground & ~west_run & (north_valid | diagonal_join);
+  assign new_case = foreground & ~west_run & ~north_valid & ~diagonal_join;
   assign take = ev & new_case & ready;
   assign lost = new_case & ~ready;
 
   // the loop: W, N or the ready label, with selects that do not wait on W
-  assign pick_west = west_run | (north_valid & bypass);
+  // W is loaded at background events too, so after a pixel without a label it holds the root of that pixel's
+  // N, which is NW now, together with its generation.
+  assign pick_west = west_run | (north_valid & bypass) | diagonal_join;
   assign pick_north = ~west_run & north_valid & ~bypass;
-  assign pick_ready = ~west_run & ~north_valid;
+  assign pick_ready = ~west_run & ~north_valid & ~diagonal_join;
   assign next_label = ({7{pick_west}} & west_label) | ({7{pick_north}} & north_label) | ({7{pick_ready}} & ready_label[0]);
   assign next_valid = foreground & ~lost;
 
@@ -127,9 +143,16 @@
 
   assign next_generation = (pick_west & west_generation) | (pick_north & generation[north_label]) | (pick_ready & generation[ready_label[0]]);
 
+  // root that a join reads and marks seen
+  assign join_root = (bypass | diagonal_join) ? west_label : north_label;
+
   // a column 0 decision sees the seen vector cleared, also when the line end falls on its own edge
+  // A bypassed N resolves to W, which is always seen. Only 8-connected mode can join a bypassed N outside
+  // column 0, so the term is limited to that mode.
   assign north_seen = seen[north_label] & ~first_column;
-  assign grow = new_case | ((join_case | merge_case) & ~north_seen);
+  assign resolved_seen = north_seen | (connect_mode & bypass & ~first_column);
+  assign source_seen = diagonal_join ? north_before_seen : resolved_seen;
+  assign grow = new_case | ((join_case | merge_case) & ~source_seen);
 
   // clock gates
   logic event_clk;
@@ -147,7 +170,7 @@
 
   kpsd_clock_gate u_table_gate (
     .clk(clk),
-    .en(ev & foreground),
+    .en(ev & (foreground | (connect_mode & west_run & north_valid))),
     .test_en(scan_en),
     .gclk(table_clk)
   );
@@ -170,6 +193,9 @@
   always_ff @(posedge event_clk or negedge rst_n) begin
     if (!rst_n) begin
       event_count <= '0;
+      connect_mode <= 1'b0;
+      north_before_valid <= 1'b0;
+      north_before_seen <= 1'b0;
       pixel_live <= 1'b0;
       north_live <= 1'b0;
       first_column <= 1'b0;
@@ -190,6 +216,11 @@
       if (!north_live) begin
         event_count <= event_count + 13'd1;
       end
+      if (last_column) begin
+        connect_mode <= connect8;
+      end
+      north_before_valid <= north_valid;
+      north_before_seen <= west_run | resolved_seen;
       pixel_live <= event_count >= 13'(DELAY - 1);
       north_live <= event_count >= 13'(FIRST_NORTH - 1);
       first_column <= ev_col == 10'(2 * CLASSES - 1);
@@ -205,7 +236,7 @@
       decided_read <= join_case | merge_case;
       decided_grow <= grow;
       decided_class <= pixel_class;
-      decided_source <= north_resolved;
+      decided_source <= join_root;
     end
   end
 
@@ -213,8 +244,7 @@
   assign label = west_label;
 
   // merge table, flat
-  // The merge target copies W on foreground events only, which is every event that can merge, so W itself
-  // does not carry the 128 table inputs.
+  // The merge target copies W on every event that can merge, so W itself does not carry the 128 table inputs.
   always_ff @(posedge table_clk or negedge rst_n) begin
     if (!rst_n) begin
       merge_target <= '0;
@@ -239,7 +269,7 @@
   logic [127:0] merge_onehot;
 
   assign new_onehot = take ? 128'(1) << ready_label[0] : '0;
-  assign join_onehot = (ev & join_case) ? 128'(1) << north_resolved : '0;
+  assign join_onehot = (ev & join_case) ? 128'(1) << join_root : '0;
   assign merge_onehot = (ev & merge_case) ? 128'(1) << north_label : '0;
 
   // line end
@@ -349,17 +379,20 @@
       line_end <= 1'b0;
       closure_history <= '0;
       decided <= 1'b0;
+      decided_pixel <= 1'b0;
       unlabelled <= 1'b0;
     end else begin
       line_end <= ev & last_column & pixel_live;
       closure_history <= {closure_history[0], closure_issue};
-      decided <= ev & next_valid;
+      decided <= ev & (next_valid | merge_case);
+      decided_pixel <= ev & next_valid;
       unlabelled <= ev & lost;
     end
   end
 
   // record update and M15 read, one cycle after the decision
   assign update_valid = decided;
+  assign update_pixel = decided_pixel;
   assign update_running = decided_running;
   assign update_read = decided_read;
   assign update_grow = decided_grow;
diff -ruN a/rtl/kpsd_record_store.sv b/rtl/kpsd_record_store.sv
--- a/rtl/kpsd_record_store.sv
+++ b/rtl/kpsd_record_store.sv
@@ -3,6 +3,7 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        update_valid,
+  input  logic        update_pixel,
   input  logic        update_running,
   input  logic        update_read,
   input  logic        update_grow,
@@ -157,12 +158,14 @@
   assign saturated = closed_valid & (capture_record[18:0] == AREA_FULL || capture_record[28:19] == HEIGHT_FULL);
 
   // update descriptor, two stages to the combine
+  logic       second_pixel;
   logic       second_running;
   logic       second_read;
   logic       second_grow;
   logic [2:0] second_class;
   logic [7:0] second_slot;
   logic [7:0] second_source;
+  logic       third_pixel;
   logic       third_running;
   logic       third_read;
   logic       third_grow;
@@ -172,6 +175,7 @@
 
   always_ff @(posedge second_clk or negedge rst_n) begin
     if (!rst_n) begin
+      second_pixel <= 1'b0;
       second_running <= 1'b0;
       second_read <= 1'b0;
       second_grow <= 1'b0;
@@ -179,6 +183,7 @@
       second_slot <= '0;
       second_source <= '0;
     end else begin
+      second_pixel <= update_pixel;
       second_running <= update_running;
       second_read <= update_read;
       second_grow <= update_grow;
@@ -190,6 +195,7 @@
 
   always_ff @(posedge third_clk or negedge rst_n) begin
     if (!rst_n) begin
+      third_pixel <= 1'b0;
       third_running <= 1'b0;
       third_read <= 1'b0;
       third_grow <= 1'b0;
@@ -197,6 +203,7 @@
       third_slot <= '0;
       third_source <= '0;
     end else begin
+      third_pixel <= second_pixel;
       third_running <= second_running;
       third_read <= second_read;
       third_grow <= second_grow;
@@ -240,7 +247,7 @@
   assign read_height = (third_grow && read_operand[28:19] != HEIGHT_FULL) ? read_operand[28:19] + 10'd1 : read_operand[28:19];
 
   // the pixel enters as the carry-in, so an update that only gathers a record needs no other change here
-  assign area_sum = {1'b0, running_operand[18:0]} + {1'b0, read_operand[18:0]} + {19'd0, third_valid};
+  assign area_sum = {1'b0, running_operand[18:0]} + {1'b0, read_operand[18:0]} + {19'd0, third_pixel};
 
   assign area = area_sum[19] ? AREA_FULL : area_sum[18:0];
   assign height = (running_operand[28:19] > read_height) ? running_operand[28:19] : read_height;
diff -ruN a/rtl/kpsd_regs.sv b/rtl/kpsd_regs.sv
--- a/rtl/kpsd_regs.sv
+++ b/rtl/kpsd_regs.sv
@@ -8,6 +8,7 @@
   output logic        ack_level,
   output logic [31:0] rdata,
   output logic [7:0]  belt_level,
+  output logic        connect8,
   input  logic        ev,
   input  logic [9:0]  ev_col,
   input  logic        short_line,
@@ -23,6 +24,7 @@
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_BELT_LEVEL = 8'h01;
+  localparam logic [7:0] ADDR_CONTROL = 8'h02;
   localparam logic [7:0] ADDR_STATUS = 8'h03;
   localparam logic [7:0] ADDR_SHORT_LINES = 8'h04;
   localparam logic [7:0] ADDR_RECORDS = 8'h08;
@@ -87,6 +89,9 @@
     if (hold_addr == ADDR_BELT_LEVEL) begin
       read_value = {24'd0, belt_level};
     end
+    if (hold_addr == ADDR_CONTROL) begin
+      read_value = {31'd0, connect8};
+    end
     if (hold_addr == ADDR_STATUS) begin
       read_value = {25'd0, status};
     end
@@ -112,6 +117,15 @@
     end
   end
 
+  // connectivity mode
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      connect8 <= 1'b0;
+    end else if (write_access && hold_addr == ADDR_CONTROL) begin
+      connect8 <= hold_wdata[0];
+    end
+  end
+
   // status flags, a set wins over a clear at the same edge
   assign status_set[0] = bank_update;
   assign status_set[1] = bank_update && status[0];
