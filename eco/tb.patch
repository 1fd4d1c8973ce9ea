--- a/tb/kpsd_tb_pkg.sv
+++ b/tb/kpsd_tb_pkg.sv
@@ -166,7 +166,8 @@
 
   // Independent model of what the specification says leaves the block for an
   // accepted image: grey openings for the spectrum, erosion flags for the
-  // classes and a 4-connected labeling of the mask.
+  // classes and a labeling of the mask, 4-connected or, for the rows that the
+  // bench marks, 8-connected.
   class kpsd_golden;
     bit spectrum;
     int rows;
@@ -190,6 +191,7 @@
     int size_class[$];
     bit open[$];
     int open_list[$];
+    bit row_connect8[int];
     blob_t closed[$];
     longint image_pixels;
 
@@ -346,6 +348,11 @@
       return root;
     endfunction
 
+    // a row joins the row above through its diagonals when it is labelled 8-connected
+    function void set_row_mode(int row, bit connect8);
+      row_connect8[row] = connect8;
+    endfunction
+
     function int unite(int a, int b);
       a = find(a);
       b = find(b);
@@ -370,6 +377,8 @@
       for (int x = 0; x < COLUMNS; x++) begin
         int up;
         int left;
+        int up_left;
+        int up_right;
         int root;
         int depth;
         if (grey[0][slot][x] == 0) begin
@@ -382,13 +391,18 @@
             depth++;
         up = above[x];
         left = (x > 0) ? here[x - 1] : -1;
-        if (left >= 0 && up >= 0)
-          root = unite(left, up);
-        else if (left >= 0)
+        up_left = (row_connect8.exists(r) && row_connect8[r] && x > 0) ? above[x - 1] : -1;
+        up_right = (row_connect8.exists(r) && row_connect8[r] && x < COLUMNS - 1) ? above[x + 1] : -1;
+        root = -1;
+        if (left >= 0)
           root = find(left);
-        else if (up >= 0)
-          root = find(up);
-        else begin
+        if (up >= 0)
+          root = (root >= 0) ? unite(root, up) : find(up);
+        if (up_left >= 0)
+          root = (root >= 0) ? unite(root, up_left) : find(up_left);
+        if (up_right >= 0)
+          root = (root >= 0) ? unite(root, up_right) : find(up_right);
+        if (root < 0) begin
           root = parent.size();
           parent.push_back(root);
           area.push_back(0);
--- a/tb/kpsd_tb.sv
+++ b/tb/kpsd_tb.sv
@@ -111,6 +111,7 @@
   int unsigned seed = 0;
   real clock_period = 8.333;
   real watchdog_ns = 2.0e6;
+  realtime watchdog_start = 0;
   longint checks = 0;
   longint cycle = 0;
   bit compare_on = 1'b0;
@@ -123,6 +124,13 @@
   kpsd_golden golden;
   bit spectrum_checks = 1'b1;
 
+  // connectivity mode: CONTROL bit 0 as the bench last wrote it, and the mode
+  // of the first pass (+connect8)
+  bit connect8_first = 1'b0;
+  bit connect8_written = 1'b0;
+  int toggle_lines = 0;
+  int next_toggle = 0;
+
   function automatic void fail(string text);
     $display("BENCH FAIL at %0.3f ns in test %s: %s", $realtime, test_name, text);
     $error("%s", text);
@@ -190,7 +198,7 @@
   initial begin : watchdog
     forever begin
       #1000.0;
-      if ($realtime > watchdog_ns)
+      if ($realtime - watchdog_start > watchdog_ns)
         fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
     end
   end
@@ -385,8 +393,55 @@
       check(singles == unlabelled, $sformatf("%s: %0d single pixels in the scene for %0d unlabelled", what, singles, unlabelled));
   endfunction
 
+  // Row R is labelled in the mode that CONTROL holds just before the event edge
+  // of event 1024 R + 6155. The bench sees an event's sample two edges before
+  // its event edge. It takes the register's value at that edge from the model,
+  // whose register timing the ports check, and applies the row rule itself.
+  localparam int MODE_EVENT = 6 * (COLUMNS + 2) - 1;
+
+  typedef struct {
+    int row;
+    longint clock_edge;
+  } mode_sample_t;
+
+  longint core_edges = 0;
+  longint events_seen = 0;
+  mode_sample_t mode_samples[$];
+  longint boundary_edge[int];
+  longint write_edges[$];
+  bit connect8_before = 1'b0;
+  int lines_started = 0;
+  realtime line_start_time = 0;
+
+  function automatic void count_event();
+    if (events_seen >= MODE_EVENT && (events_seen - MODE_EVENT) % COLUMNS == 0) begin
+      mode_sample_t sample;
+      sample.row = int'((events_seen - MODE_EVENT) / COLUMNS);
+      sample.clock_edge = core_edges + 2;
+      mode_samples.push_back(sample);
+    end
+    events_seen++;
+  endfunction
+
+  // row modes and CONTROL writes, from the tracker below at every edge
+  function automatic void sample_modes();
+    core_edges++;
+    while (mode_samples.size() > 0 && mode_samples[0].clock_edge == core_edges) begin
+      golden.set_row_mode(mode_samples[0].row, model.connect8);
+      boundary_edge[mode_samples[0].row] = core_edges;
+      void'(mode_samples.pop_front());
+    end
+    if (rst_n === 1'b1 && model.connect8 !== connect8_before)
+      write_edges.push_back(core_edges - 1);
+    connect8_before = model.connect8;
+  endfunction
+
   function automatic void new_context();
     golden = new(spectrum_checks);
+    events_seen = 0;
+    mode_samples.delete();
+    boundary_edge.delete();
+    connect8_written = 1'b0;
     received.delete();
     clear_expectations();
     forget_generations();
@@ -405,6 +460,8 @@
   endfunction
 
   function automatic void complete_row();
+    if (golden.rows >= 6)
+      check(golden.row_connect8.exists(golden.rows - 6), $sformatf("mode of row %0d unknown when it is labelled", golden.rows - 6));
     golden.push_row(row_pixels, belt_level_now, row_marker);
   endfunction
 
@@ -428,9 +485,13 @@
     row_pixels[0] = pix_data;
     next_column = 1;
     line_state = RUN;
+    lines_started++;
+    line_start_time = $realtime;
+    count_event();
   endfunction
 
   function automatic void padding_event();
+    count_event();
     row_pixels[next_column] = 8'd0;
     next_column++;
     if (next_column == COLUMNS) begin
@@ -442,6 +503,7 @@
   endfunction
 
   always @(posedge clk) begin
+    sample_modes();
     if (!rst_n) begin
       if (!core_in_reset)
         core_reset_seen();
@@ -475,6 +537,7 @@
             kept_sos |= sos;
             padding_event();
           end else if (sample) begin
+            count_event();
             row_pixels[next_column] = pix_data;
             next_column++;
             if (next_column == COLUMNS) begin
@@ -739,6 +802,8 @@
     end
     if (write && address == ADDRESS_BELT_LEVEL)
       belt_level_now = data[7:0];
+    if (write && address == ADDRESS_CONTROL)
+      connect8_written = data[0];
   endtask
 
   task automatic reg_read(logic [7:0] address, output logic [31:0] value, input bit immediate = 1'b0);
@@ -756,6 +821,19 @@
     check(value == expected, $sformatf("%s: address %h reads %h, expected %h", what, address, value, expected));
   endtask
 
+  // the host loop flips CONTROL bit 0 every so many lines
+  function automatic void toggle_every(int lines);
+    toggle_lines = lines;
+    next_toggle = lines_sent + lines;
+  endfunction
+
+  // CONTROL bit 0, with the other bits random; a read must return the bit at once
+  task automatic set_mode(bit connect8, bit verify = 1'b1);
+    reg_write_value(ADDRESS_CONTROL, (host_rng.next() & 32'hFFFF_FFFE) | 32'(connect8));
+    if (verify)
+      reg_expect(ADDRESS_CONTROL, 32'(connect8), "CONTROL after a write");
+  endtask
+
   function automatic longint counter_value(logic [7:0] address, longint count);
     if (address == ADDRESS_RECORDS || address == ADDRESS_LINES)
       return count & 64'hFFFF_FFFF;
@@ -895,6 +973,10 @@
     int segment;
     host_busy = 1'b1;
     while (!host_stop) begin
+      if (toggle_lines > 0 && lines_sent >= next_toggle) begin
+        next_toggle = lines_sent + toggle_lines;
+        set_mode(!connect8_written);
+      end
       check_status(status);
       if (status[BANK_READY]) begin
         read_bank(segment);
@@ -922,6 +1004,31 @@
     host_stop = 1'b0;
   endtask
 
+  // A pixel that finds no label is in no record, so with labels exhausted every
+  // image pixel is counted once: in the area of one record or in UNLABELLED.
+  task automatic check_pixel_count(string what, int first_record, longint first_pixels);
+    logic [31:0] unlabelled;
+    longint area_total;
+    area_total = 0;
+    for (int i = first_record; i < received.size(); i++) begin
+      check(received[i].area < AREA_MAX, $sformatf("%s: saturated record in a pixel count", what));
+      area_total += received[i].area;
+    end
+    reg_read(ADDRESS_UNLABELLED, unlabelled);
+    check(area_total + unlabelled == golden.image_pixels - first_pixels,
+          $sformatf("%s: %0d pixels in records and %0d unlabelled, the scene has %0d", what, area_total, unlabelled,
+                    golden.image_pixels - first_pixels));
+  endtask
+
+  function automatic int records_like(int area, int height, int size_class = -1);
+    int count;
+    count = 0;
+    foreach (received[i])
+      if (received[i].area == area && received[i].height == height && (size_class < 0 || received[i].size_class == size_class))
+        count++;
+    return count;
+  endfunction
+
   // closing checks of a scene
   task automatic check_scene_end(string what, int first_row = 0, bit skip_single = 1'b0, int unlabelled = 0);
     logic [31:0] status;
@@ -990,6 +1097,34 @@
     apply_resets(1'b0, 1'b1, 1'b1);
   endtask
 
+  // both resets at their minimum length, and the bench as after power-up, for a
+  // scene's second pass in the other mode
+  task automatic restart();
+    wait_stream();
+    apply_resets(1'b1, 1'b1, 1'b0);
+    #(port_minimum());
+    apply_resets(1'b1, 1'b1, 1'b1);
+    idle_cycles(8);
+    order_check = 1'b0;
+    allow_exhausted = 1'b0;
+    allow_saturated = 1'b0;
+    allow_overrun = 1'b0;
+    unlabelled_known = 1'b1;
+    seen_exhausted = 1'b0;
+    seen_overrun = 1'b0;
+    last_label = -1;
+    last_record_cycle = -1000;
+    banks_checked = 0;
+    last_segment = 0;
+    bank_rereads = 0;
+    marker_rows.delete();
+    ready_mode = READY_HIGH;
+    lines_sent = 0;
+    toggle_lines = 0;
+    watchdog_start = $realtime;
+    reg_expect(ADDRESS_CONTROL, 0, "CONTROL after both resets");
+  endtask
+
   // rst_n is held as long as reg_rst_n, because the register handshake sets its length
   function automatic real core_minimum();
     return 2.0 * REGISTER_PERIOD;
@@ -1023,6 +1158,18 @@
     end
   endfunction
 
+  // One blob b holds columns x and x + 3 of the row before. The row joins b at
+  // x and, three events later, merges b into a new label at x + 3. That merge
+  // reads b's record at the edge that writes the join's update, so it can only
+  // take the update from the write pipeline.
+  function automatic void add_forwarding(kpsd_scene scene, int x, int row);
+    scene.add_rectangle(x, row - 2, 4, 1);
+    scene.add_pixel(x, row - 1);
+    scene.add_pixel(x + 3, row - 1);
+    scene.add_pixel(x, row);
+    scene.add_rectangle(x + 2, row, 2, 1);
+  endfunction
+
   // runs
   task automatic test_workload();
     kpsd_scene scene;
@@ -1049,7 +1196,8 @@
     join
     check(last_segment >= 3, $sformatf("only %0d banks arrived at 1,040-cycle lines", last_segment));
 
-    // 1024-cycle lines, back to back
+    // 1024-cycle lines, back to back, in the other mode
+    set_mode(!connect8_written);
     allow_exhausted = 1'b1;
     allow_overrun = 1'b1;
     seen_exhausted = 1'b0;
@@ -1076,6 +1224,7 @@
     watchdog_ns = 2.0e6;
     scene = new(8'h40, 1'b1, 23);
     order_check = 1'b1;
+    toggle_every(6);
     // the first marker comes 14 lines after reset, and those lines form no segment
     marker_rows[14] = 1'b1;
     marker_rows[28] = 1'b1;
@@ -1129,6 +1278,7 @@
         read_bank(segment);
         check(segment == 1, $sformatf("segments: first bank is segment %0d", segment));
         clear_status(32'h1);
+        set_mode(!connect8_written);
         // bank 2: read, left unacknowledged
         wait (lines_sent >= 43);
         read_bank(segment);
@@ -1144,6 +1294,7 @@
         check(!status[BANK_READY] && !status[BANK_OVERRUN], $sformatf("segments: STATUS %h after clearing both bank flags", status));
         check_counter(ADDRESS_SOS_DROPPED);
         check_counter(ADDRESS_LINES);
+        set_mode(!connect8_written);
         // bank 4 is read while it is replaced, so SEGMENT differs and the read repeats
         wait (lines_sent == 69 && columns_sent >= 900);
         read_bank(segment, 2);
@@ -1168,6 +1319,7 @@
       reg_expect(ADDRESS_VOLUME + 8'(k), 0, "segments: volume or difference after a core reset");
     check_status(status);
     check(status == 0, $sformatf("segments: STATUS %h after a core reset", status));
+    reg_expect(ADDRESS_CONTROL, 0, "segments: CONTROL after a core reset");
     check_counters();
     // 28 lines without a segment, then a marker that is always accepted
     marker_rows.delete();
@@ -1177,6 +1329,7 @@
     marker_rows[154] = 1'b1;
     fork
       begin
+        set_mode(!connect8_first);
         wait (lines_sent >= 76 + 50);
         check_status(status);
         check(!status[BANK_READY], "segments: a bank for the lines before the first marker after reset");
@@ -1203,6 +1356,7 @@
     watchdog_ns = 2.0e6;
     scene = new(8'h40, 1'b1, 41);
     order_check = 1'b1;
+    toggle_every(5);
     marker_rows[0] = 1'b1;
     marker_rows[28] = 1'b1;
     scene.add_rectangle(996, 1, 28, 12);
@@ -1317,6 +1471,11 @@
     scene.add_pixel(600, 36);
     scene.add_pixel(601, 37);
     scene.add_pixel(602, 38);
+    // merge reads served by the write pipeline, at both belt edges and mid-belt
+    add_forwarding(scene, 0, 3);
+    add_forwarding(scene, 503, 3);
+    add_forwarding(scene, 1020, 3);
+    add_forwarding(scene, 3, 59);
     // thin streak
     scene.add_rectangle(700, 2, 1, 49);
     // class depths
@@ -1340,7 +1499,9 @@
     join
     check_scene_end("labeler");
     check(last_segment == 4, $sformatf("labeler: %0d banks checked, expected 4", last_segment));
-    check(received.size() > 90, $sformatf("labeler: only %0d records", received.size()));
+    check(received.size() > (connect8_written ? 80 : 90), $sformatf("labeler: only %0d records", received.size()));
+    check(records_like(9, 3, 0) == 4,
+          $sformatf("labeler: %0d records of the forwarding image, expected 4", records_like(9, 3, 0)));
   endtask
 
   task automatic test_exhaustion();
@@ -1519,10 +1680,13 @@
     check(add_merge_sweep(scene, 530, 124) < 1020, "saturation: the merge sweep outlasts the streak");
     last_row = 1037;
 
-    // with the host ready, the few records of a line end leave within two lines
+    // with the host ready, the few records of a line end leave within two lines;
+    // the mode changes every four lines, so the sweep's three-line steps meet both
     counted = 0;
     closed_blobs = 0;
     for (int row = 0; row <= last_row; row++) begin
+      if (row % 4 == 3)
+        set_mode(!connect8_written, 1'b0);
       send_scene_line(scene, row, COLUMNS, 0);
       while (counted < golden.closed.size()) begin
         if (golden.closed[counted].area > 1)
@@ -1575,7 +1739,8 @@
       if (address != ADDRESS_BELT_LEVEL)
         reg_write_value(8'(address), host_rng.next());
     for (int address = 0; address < 256; address++)
-      reg_expect(8'(address), reset_value(address), "regs: after writes that must change nothing");
+      reg_expect(8'(address), (address == ADDRESS_CONTROL) ? 32'(connect8_written) : reset_value(address),
+                 "regs: after writes that must change nothing but CONTROL bit 0");
 
     // read-write and reserved bits
     marker_rows.delete();
@@ -1587,9 +1752,12 @@
       check(value == {24'd0, level}, $sformatf("regs: BELT_LEVEL reads %h after writing %h", value, level));
     end
     reg_write_value(ADDRESS_CONTROL, 32'h1);
-    reg_expect(ADDRESS_CONTROL, 0, "regs: CONTROL bit 0 is reserved");
+    reg_expect(ADDRESS_CONTROL, 1, "regs: CONTROL bit 0 reads back");
+    reg_write_value(ADDRESS_CONTROL, 32'hFFFF_FFFE);
+    reg_expect(ADDRESS_CONTROL, 0, "regs: CONTROL bits 31:1 read 0");
     reg_write_value(ADDRESS_CONTROL, 32'hFFFF_FFFF);
-    reg_expect(ADDRESS_CONTROL, 0, "regs: CONTROL reads 0");
+    reg_expect(ADDRESS_CONTROL, 1, "regs: CONTROL after writing all ones");
+    reg_expect(ADDRESS_BELT_LEVEL, {24'd0, belt_level_now[7:0]}, "regs: BELT_LEVEL after CONTROL writes");
 
     // back to back with reg_req held high
     for (int i = 0; i < 30; i++) begin
@@ -1600,8 +1768,11 @@
       check(value == level, $sformatf("regs: back-to-back read of BELT_LEVEL %h, wrote %h", value, level));
       reg_access(1'b0, ADDRESS_ID, 0, value, 1'b1);
       check(value == IDENTIFIER, $sformatf("regs: back-to-back read of ID %h", value));
-      reg_access(1'b0, 8'(host_rng.range(8'h2C, 8'hFF)), 0, value, i != 29);
+      reg_access(1'b0, 8'(host_rng.range(8'h2C, 8'hFF)), 0, value, 1'b1);
       check(value == 0, "regs: back-to-back read of an unlisted address");
+      reg_access(1'b1, ADDRESS_CONTROL, host_rng.next(), value, 1'b1);
+      reg_access(1'b0, ADDRESS_CONTROL, 0, value, i != 29);
+      check(value == 32'(connect8_written), $sformatf("regs: back-to-back read of CONTROL %h", value));
     end
 
     // events for every flag and counter, at a threshold of 0x80
@@ -1612,12 +1783,14 @@
     marker_rows[13] = 1'b1;
     marker_rows[26] = 1'b1;
     add_random_blobs(scene, 0, 16, 150, 8);
+    set_mode(1'b1);
     for (int row = 0; row <= 2; row++)
       send_scene_line(scene, row);
     send_scene_line(scene, 3, 900, 0);
     send_junk_line(COLUMNS, 1'b0);
     for (int row = 4; row <= 6; row++)
       send_scene_line(scene, row);
+    set_mode(1'b0);
     send_scene_line(scene, 7, 1030);
     play(scene, 8, 27);
     idle_cycles(40);
@@ -1760,9 +1933,12 @@
     realtime start;
     int step;
     int first_line;
+    int port_row;
     watchdog_ns = 2.5e6;
 
-    // a request raised during a long core reset waits for the release
+    // a request raised during a long core reset waits for the release, and the
+    // reset clears CONTROL while a port reset keeps it
+    set_mode(1'b1);
     start = $realtime;
     fork
       core_reset(1500.0);
@@ -1773,6 +1949,8 @@
       end
     join
     check(acknowledge_time > start + 1500.0, "resets: register access served while the core was in reset");
+    reg_expect(ADDRESS_CONTROL, 0, "resets: CONTROL after a core reset");
+    set_mode(1'b1);
 
     // a request raised during a long port reset is taken after the release
     start = $realtime;
@@ -1785,6 +1963,7 @@
       end
     join
     check(acknowledge_time > start + 800.0, "resets: register access served while the port was in reset");
+    reg_expect(ADDRESS_CONTROL, 1, "resets: CONTROL after a port reset");
 
     // each reset across every cycle of a transfer
     step = 0;
@@ -1800,6 +1979,7 @@
     for (int round = 0; round < 6; round++) begin
       int kind;
       kind = round % 3;
+      set_mode(1'b1);
       fork
         random_traffic(pixel_rng.range(2, 5));
         begin
@@ -1807,12 +1987,20 @@
           apply_resets(kind != PORT, kind != CORE, 1'b0);
           #(kind == CORE ? core_minimum() : port_minimum());
           apply_resets(1'b1, 1'b1, 1'b1);
+
+          // the later rounds read CONTROL in the first access
+          if (round >= 3) begin
+            reg_read(ADDRESS_CONTROL, value, 1'b1);
+            check(value == 32'(kind == PORT),
+                  $sformatf("resets: CONTROL %h in the first access after a reset in traffic, kind %0d", value, kind));
+          end
           reg_read(ADDRESS_BELT_LEVEL, value, 1'b1);
           if (kind != PORT)
             check(value == BELT_LEVEL_RESET, $sformatf("resets: BELT_LEVEL %h after a core reset in traffic", value));
           else
             check(value[7:0] == belt_level_now, $sformatf("resets: BELT_LEVEL %h changed by a port reset", value));
           belt_level_now = value[7:0];
+          reg_expect(ADDRESS_CONTROL, kind == PORT, "resets: CONTROL after a reset in traffic");
         end
       join
       ready_mode = READY_HIGH;
@@ -1863,6 +2051,7 @@
     marker_rows[14] = 1'b1;
     marker_rows[27] = 1'b1;
     add_random_blobs(scene, 0, 16, 150, 7);
+    add_probes(scene, 1, 20);
     ready_mode = READY_HIGH;
     idle_cycles(3);
     apply_resets(1'b1, 1'b1, 1'b0);
@@ -1877,13 +2066,19 @@
     first_line = lines_sent;
     fork
       begin
-        // a port reset in mid-traffic leaves the core running
-        wait (lines_sent >= first_line + 5);
+        // a port reset in mid-traffic leaves the core running, and the rows
+        // on both sides of it 8-connected
+        set_mode(1'b1);
+        wait (lines_sent >= first_line + 9);
         #(2345.6);
+        port_row = int'((events_seen - MODE_EVENT) / COLUMNS);
         port_reset(port_minimum());
-        reg_read(ADDRESS_BELT_LEVEL, value, 1'b1);
+        reg_read(ADDRESS_CONTROL, value, 1'b1);
+        check(value == 1, $sformatf("resets: CONTROL %h in the first access after a port reset in traffic", value));
+        reg_read(ADDRESS_BELT_LEVEL, value);
         check(value == BELT_LEVEL_RESET, "resets: BELT_LEVEL changed by a port reset");
         check_counters();
+        toggle_every(4);
         host_loop(20, 80);
       end
       begin
@@ -1893,14 +2088,394 @@
       end
     join
     check_scene_end("resets, after the last reset");
+    check(golden.row_connect8[port_row - 1] && golden.row_connect8[port_row] && golden.row_connect8[port_row + 1],
+          $sformatf("resets: rows %0d to %0d around the port reset are not 8-connected", port_row - 1, port_row + 1));
     check(last_segment == 2, $sformatf("resets: %0d banks checked after the last reset, expected 2", last_segment));
   endtask
 
+  // 8-connected scenes, checked against the bench's own labelling and, where
+  // labels run out, by counting every image pixel once
+  task automatic test_connect8();
+    kpsd_scene scene;
+    logic [31:0] status;
+    logic [31:0] unlabelled;
+    int first_record;
+    longint first_pixels;
+    watchdog_ns = 2.5e6;
+    scene = new(8'h40, 1'b1, 97);
+    order_check = 1'b1;
+    set_mode(1'b1);
+    for (int row = 1; row <= 85; row += 14)
+      marker_rows[row] = 1'b1;
+
+    // diagonal chains: down to the right through NW, down to the left through
+    // NE, a zigzag, a cross, a V whose arms meet in its last row and a split
+    for (int i = 0; i < 20; i++) begin
+      scene.add_pixel(20 + i, 2 + i);
+      scene.add_pixel(80 - i, 2 + i);
+      scene.add_pixel(120 + i % 2, 2 + i);
+      scene.add_pixel(160 + i, 2 + i);
+      scene.add_pixel(179 - i, 2 + i);
+    end
+    for (int i = 0; i <= 20; i++) begin
+      scene.add_pixel(200 + i, 2 + i);
+      scene.add_pixel(240 - i, 2 + i);
+    end
+    scene.add_pixel(300, 2);
+    for (int i = 1; i <= 10; i++) begin
+      scene.add_pixel(300 - i, 2 + i);
+      scene.add_pixel(300 + i, 2 + i);
+    end
+
+    // checkerboards, one at each belt edge, whose diagonals cross the row end
+    for (int row = 26; row <= 35; row++)
+      for (int x = 0; x < COLUMNS; x++)
+        if ((x + row) % 2 == 0 && ((x >= 400 && x <= 431 && row <= 33) || (x >= 440 && x <= 599 && row <= 29) ||
+                                   ((x <= 9 || x >= 1014) && row <= 31)))
+          scene.add_pixel(x, row);
+
+    // blobs that touch only across the row end stay apart
+    scene.add_pixel(1023, 38);
+    scene.add_pixel(0, 39);
+    scene.add_rectangle(1022, 41, 2, 1);
+    scene.add_rectangle(0, 42, 2, 1);
+    scene.add_pixel(0, 44);
+    scene.add_pixel(1023, 44);
+    scene.add_pixel(1, 45);
+    scene.add_rectangle(1023, 47, 1, 2);
+    scene.add_pixel(0, 48);
+
+    // NW and NE on different roots
+    scene.add_pixel(504, 50);
+    scene.add_pixel(506, 50);
+    scene.add_pixel(505, 51);
+    scene.add_pixel(606, 50);
+    scene.add_pixel(605, 51);
+    scene.add_pixel(700, 50);
+    scene.add_pixel(704, 50);
+    scene.add_rectangle(701, 51, 3, 1);
+    scene.add_rectangle(800, 47, 3, 1);
+    scene.add_rectangle(800, 48, 1, 3);
+    scene.add_rectangle(802, 48, 1, 3);
+    scene.add_pixel(801, 51);
+    scene.add_pixel(1023, 50);
+    scene.add_pixel(1022, 51);
+    for (int x = 900; x <= 940; x += 2)
+      scene.add_pixel(x, 53);
+    for (int x = 901; x <= 939; x += 2)
+      scene.add_pixel(x, 54);
+
+    // a merge followed at the next event by a background pixel over the merged
+    // root, by a join through N and by a join through NW of the merged root
+    scene.add_pixel(300, 58);
+    scene.add_rectangle(302, 58, 2, 1);
+    scene.add_rectangle(301, 59, 2, 1);
+    scene.add_pixel(310, 58);
+    scene.add_rectangle(312, 58, 2, 1);
+    scene.add_pixel(311, 59);
+    scene.add_pixel(313, 59);
+    scene.add_pixel(320, 58);
+    scene.add_pixel(322, 58);
+    scene.add_pixel(321, 59);
+    scene.add_pixel(323, 59);
+
+    // NW whose label was merged away later in its own row
+    scene.add_rectangle(900, 61, 16, 1);
+    scene.add_rectangle(900, 62, 3, 3);
+    scene.add_rectangle(915, 62, 1, 3);
+    scene.add_rectangle(908, 63, 1, 2);
+    scene.add_rectangle(900, 65, 3, 1);
+    scene.add_rectangle(908, 65, 8, 1);
+    scene.add_pixel(903, 66);
+
+    // closures at a line end, then a row of labeler reads at every event
+    for (int i = 0; i < 50; i++)
+      scene.add_rectangle(300 + 10 * i, 70, 3, 1);
+    for (int x = 0; x <= 98; x += 2)
+      scene.add_pixel(x, 71);
+    for (int x = 1; x <= 99; x += 2)
+      scene.add_pixel(x, 72);
+
+    // merge reads served by the write pipeline
+    add_forwarding(scene, 0, 57);
+    add_forwarding(scene, 503, 57);
+    add_forwarding(scene, 1020, 57);
+    add_forwarding(scene, 3, 69);
+
+    // run starts that need the records of both NW and NE
+    for (int x = 0; x < 1000; x += 40) begin
+      scene.add_pixel(x, 74);
+      scene.add_pixel(x + 2, 74);
+      scene.add_pixel(x + 1, 75);
+    end
+    add_random_blobs(scene, 77, 96, 200, 8);
+
+    ready_mode = READY_SHORT_STALLS;
+    fork
+      host_loop(20, 80);
+      begin
+        play(scene, 0, 105);
+        idle_cycles(40);
+        stop_host();
+      end
+    join
+    ready_mode = READY_HIGH;
+    check_scene_end("connect8");
+    check(last_segment == 6, $sformatf("connect8: %0d banks checked, expected 6", last_segment));
+    check(records_like(20, 20, 0) == 3, "connect8: the three diagonal chains are not one blob each");
+    check(records_like(40, 20, 0) == 1 && records_like(41, 21, 0) == 1 && records_like(21, 11, 0) == 1,
+          "connect8: the cross, the V or the split is not one blob");
+    check(records_like(128, 8, 0) == 1 && records_like(320, 4, 0) == 1 && records_like(30, 6, 0) == 2,
+          "connect8: a checkerboard is not one blob, or the edge boards joined across the row end");
+    check(records_like(1, 1, 0) == 4 && records_like(2, 1, 0) == 2 && records_like(2, 2, 0) == 4,
+          "connect8: blobs at the row end joined or split");
+    check(records_like(3, 2, 0) == 1 + 25 && records_like(5, 2, 0) == 3 && records_like(10, 5, 0) == 1 &&
+          records_like(41, 2, 0) == 1 && records_like(4, 2, 0) == 1 && records_like(42, 6, 1) == 1,
+          "connect8: NW and NE joins or merges differ from the scene");
+    check(records_like(3, 1, 0) == 50 && records_like(100, 2, 0) == 1, "connect8: closures under labeler reads");
+    check(records_like(9, 3, 0) == 4, "connect8: the forwarding image is not one blob at each place");
+
+    // labels run out at the 8-connected rate with the host stalled: a run start
+    // that touches NE alone then finds no label, and its NE is not joined
+    allow_exhausted = 1'b1;
+    unlabelled_known = 1'b0;
+    order_check = 1'b0;
+    ready_mode = READY_LOW;
+    first_record = received.size();
+    first_pixels = golden.image_pixels;
+    for (int row = 108; row <= 124; row += 4) begin
+      int step;
+      step = (row % 8 == 4) ? 4 : 2;
+      for (int x = 0; x < COLUMNS; x += step)
+        scene.add_pixel(x, row);
+      for (int x = step - 1; x < COLUMNS; x += step)
+        scene.add_pixel(x, row + 1);
+      if (step == 4)
+        for (int x = 5; x < COLUMNS; x += 4)
+          scene.add_pixel(x, row + 1);
+    end
+    play(scene, 106, 126);
+    check_status(status);
+    check(status[EXHAUSTED], $sformatf("connect8: STATUS %h without EXHAUSTED", status));
+    reg_read(ADDRESS_UNLABELLED, unlabelled);
+    check(unlabelled > 0, "connect8: UNLABELLED is 0 with every label in use");
+    ready_mode = READY_SHORT_STALLS;
+    play(scene, 127, 134);
+    wait_records_idle(2000);
+    ready_mode = READY_HIGH;
+    wait_records_idle();
+    check_pixel_count("connect8, labels exhausted", first_record, first_pixels);
+    check_counter(ADDRESS_RECORDS);
+  endtask
+
+  // A probe for row R joins (x, R - 1) and (x + 1, R), or (x + 1, R - 1) and
+  // (x, R), through a diagonal alone, so row R's mode shows in its records.
+  function automatic void add_probes(kpsd_scene scene, int first, int last, int origin = 40);
+    for (int row = first; row <= last; row++) begin
+      int x;
+      x = origin + 6 * (row % 100);
+      scene.add_pixel(x + row % 2, row - 1);
+      scene.add_pixel(x + 1 - row % 2, row);
+    end
+  endfunction
+
+  // keeps a change of reg_req half a nanosecond from both reg_clk edges
+  task automatic clear_of_register_edges();
+    real phase;
+    phase = $realtime - REGISTER_PHASE - (REGISTER_PERIOD / 2.0) * $floor(($realtime - REGISTER_PHASE) / (REGISTER_PERIOD / 2.0));
+    if (phase < 0.5)
+      #(0.5 - phase);
+    else if (phase > REGISTER_PERIOD / 2.0 - 0.5)
+      #(REGISTER_PERIOD / 2.0 + 0.5 - phase);
+  endtask
+
+  // CONTROL writes at and around the edge where the labeler takes the mode
+  task automatic test_modes();
+    kpsd_scene scene;
+    logic [31:0] value;
+    int first_line;
+    int early;
+    int same;
+    int late;
+    longint sweep_writes[$];
+    longint middle_writes[$];
+    watchdog_ns = 2.0e6;
+    scene = new(8'h40, 1'b1, 107);
+    order_check = 1'b1;
+    marker_rows[8] = 1'b1;
+    marker_rows[22] = 1'b1;
+    marker_rows[36] = 1'b1;
+    marker_rows[50] = 1'b1;
+    add_probes(scene, 1, 52);
+    add_probes(scene, 28, 33, 400);
+
+    // blocks from the first rows after reset, where a stage takes the outside
+    // value for rows it has not written, and a bright block at the left edge
+    // whose third erosion there takes the outside value of the left column
+    for (int k = 0; k < 4; k++)
+      scene.add_rectangle(400 + 30 * k, k, 16, 5);
+    scene.add_rectangle(0, 10, 4, 20, 255);
+    scene.add_rectangle(4, 10, 17, 20, 252);
+    repeat (30) begin
+      int row;
+      row = scene_rng.range(0, 50);
+      scene.add_ellipse(scene_rng.range(700, 1010), row, scene_rng.range(1, 8), scene_rng.range(1, 4));
+    end
+
+    // Row R takes the mode at the event edge of column 11 of input row R + 6,
+    // 13 edges after that line's start is sampled. A write takes about 30 ns
+    // from reg_req to its core edge, so requests spread over 31 ns around that
+    // land before, at and after the edge.
+    first_line = lines_started;
+    write_edges.delete();
+    fork
+      play(scene, 0, 64);
+      begin
+        for (int k = 10; k <= 33; k++) begin
+          realtime target;
+          wait (lines_started > first_line + k);
+          target = line_start_time + 13.0 * clock_period - 30.0 + 1.3 * ((k * 7) % 24) - 15.0;
+          if (target > $realtime)
+            #(target - $realtime);
+          clear_of_register_edges();
+          reg_access(1'b1, ADDRESS_CONTROL, 32'(!connect8_written), value, 1'b0, 400, 1'b1);
+        end
+        sweep_writes = write_edges;
+
+        // writes in mid-row, between the row's two probes
+        for (int k = 35; k <= 37; k += 2) begin
+          realtime target;
+          wait (lines_started > first_line + k);
+          target = line_start_time + 470.0 * clock_period - 30.0;
+          if (target > $realtime)
+            #(target - $realtime);
+          clear_of_register_edges();
+          reg_access(1'b1, ADDRESS_CONTROL, 32'(!connect8_written), value, 1'b0, 400, 1'b1);
+        end
+        middle_writes = write_edges[sweep_writes.size():$];
+        toggle_every(3);
+        host_loop(20, 80);
+      end
+      begin
+        wait (lines_sent >= 65);
+        idle_cycles(40);
+        stop_host();
+      end
+    join
+    check_scene_end("modes");
+    check(last_segment == 3, $sformatf("modes: %0d banks checked, expected 3", last_segment));
+
+    early = 0;
+    same = 0;
+    late = 0;
+    foreach (sweep_writes[i]) begin
+      longint nearest;
+      nearest = 1 << 30;
+      foreach (boundary_edge[row]) begin
+        longint distance;
+        distance = sweep_writes[i] - boundary_edge[row];
+        if ((distance < 0 ? -distance : distance) < (nearest < 0 ? -nearest : nearest))
+          nearest = distance;
+      end
+      early += nearest == -1;
+      same += nearest == 0;
+      late += nearest == 1;
+    end
+    $display("modes: %0d sweep writes, %0d one edge before the mode edge, %0d at it, %0d one edge after", sweep_writes.size(),
+             early, same, late);
+    check(sweep_writes.size() == 24, $sformatf("modes: %0d CONTROL changes in the sweep, expected 24", sweep_writes.size()));
+    check(early > 0 && same > 0 && late > 0, "modes: the sweep missed the edge where the labeler takes the mode");
+    check(middle_writes.size() == 2, $sformatf("modes: %0d CONTROL changes in mid-row, expected 2", middle_writes.size()));
+    foreach (middle_writes[i]) begin
+      int row;
+      row = -1;
+      foreach (boundary_edge[r])
+        if (boundary_edge[r] < middle_writes[i])
+          row = r;
+      check(row >= 0 && boundary_edge.exists(row + 1) && middle_writes[i] - boundary_edge[row] > 300 &&
+            boundary_edge[row + 1] - middle_writes[i] > 300, "modes: a mid-row write landed near a row's mode edge");
+      check(golden.row_connect8[row] != golden.row_connect8[row + 1],
+            $sformatf("modes: row %0d, written in mid-row, did not keep its old mode to its end", row));
+    end
+
+    // a core reset clears CONTROL, and the rows after it are 4-connected
+    set_mode(1'b1);
+    core_reset(core_minimum());
+    idle_cycles(4);
+    reg_expect(ADDRESS_CONTROL, 0, "modes: CONTROL after a core reset");
+    scene = new(8'h40, 1'b1, 109);
+    add_probes(scene, 1, 14);
+    for (int k = 0; k < 4; k++)
+      scene.add_rectangle(700 + 30 * k, k, 16, 5);
+    play(scene, 0, 22);
+    check_scene_end("modes, after a core reset");
+    check(received.size() == 28 + 4 && records_like(1, 1, 0) == 28, "modes: probes joined after a core reset");
+
+    // a port reset keeps CONTROL and the labeler's mode
+    set_mode(1'b1);
+    port_reset(port_minimum());
+    reg_expect(ADDRESS_CONTROL, 1, "modes: CONTROL after a port reset");
+    received.delete();
+    scene = new(8'h40, 1'b1, 113);
+    add_probes(scene, 25, 38);
+    play(scene, 23, 46);
+    check_scene_end("modes, after a port reset", 23);
+    check(received.size() == 14 && records_like(2, 2, 0) == 14, "modes: probes apart after a port reset");
+
+    // A change back to 0 keeps what an 8-connected row joined. Column 3 of row 1
+    // meets column 2 of row 0 through NW, so the column closes with that pixel
+    // as one blob of area 4 and height 4, where the base revision gives two.
+    core_reset(core_minimum());
+    idle_cycles(4);
+    set_mode(1'b1);
+    marker_rows.delete();
+    scene = new(8'h40, 1'b1, 127);
+    scene.add_pixel(2, 0);
+    scene.add_pixel(5, 0);
+    scene.add_rectangle(3, 1, 1, 3);
+    first_line = lines_started;
+    fork
+      play(scene, 0, 11);
+      begin
+        // row 1 is decided while line 7 enters the network
+        wait (lines_started > first_line + 7);
+        #(300.0 * clock_period);
+        set_mode(1'b0);
+      end
+    join
+    check_scene_end("modes, CONNECT8 cleared in row 1");
+    check(golden.row_connect8[0] && golden.row_connect8[1] && !golden.row_connect8[2] && !golden.row_connect8[4],
+          "modes: rows 0 and 1 are not 8-connected, or rows 2 to 4 not 4-connected");
+    check(received.size() == 2 && records_like(4, 4, 0) == 1 && records_like(1, 1, 0) == 1,
+          "modes: the column at 3 did not close with its corner pixel after CONNECT8 was cleared in row 1");
+  endtask
+
+  // a labeler run's scene once in each mode, with both resets between
+  task automatic scene_in_both_modes();
+    for (int pass = 0; pass < 2; pass++) begin
+      bit connect8;
+      connect8 = connect8_first ^ pass[0];
+      if (pass == 1)
+        restart();
+      if (connect8)
+        set_mode(1'b1);
+      case (test_name)
+        "labeler": test_labeler();
+        "exhaustion": test_exhaustion();
+        default: test_backpressure();
+      endcase
+      $display("%s: %0d-connected pass, %0d records, %0d checks", test_name, connect8 ? 8 : 4, received.size(), checks);
+    end
+  endtask
+
   initial begin : main
+    int mode_argument;
     #0.1;
     void'($value$plusargs("test=%s", test_name));
     seed = mix(test_name.len(), test_name.len() > 0 ? test_name[0] * 131 + test_name[test_name.len() - 1] : 0);
     void'($value$plusargs("seed=%d", seed));
+    if ($value$plusargs("connect8=%d", mode_argument))
+      connect8_first = mode_argument != 0;
     pixel_rng = new(seed);
     host_rng = new(seed + 1);
     ready_rng = new(seed + 2);
@@ -1909,18 +2484,25 @@
     new_context();
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period);
     power_up();
+    reg_expect(ADDRESS_CONTROL, 0, "CONTROL after power-up");
     case (test_name)
-      "workload": test_workload();
-      "gaps": test_gaps();
-      "segments": test_segments();
-      "linelen": test_linelen();
-      "labeler": test_labeler();
-      "exhaustion": test_exhaustion();
-      "backpressure": test_backpressure();
-      "saturation": test_saturation();
-      "regs": test_regs();
-      "resets": test_resets();
-      default: fail($sformatf("unknown test %s", test_name));
+      "labeler", "exhaustion", "backpressure": scene_in_both_modes();
+      "connect8": test_connect8();
+      "modes": test_modes();
+      default: begin
+        if (connect8_first)
+          set_mode(1'b1);
+        case (test_name)
+          "workload": test_workload();
+          "gaps": test_gaps();
+          "segments": test_segments();
+          "linelen": test_linelen();
+          "saturation": test_saturation();
+          "regs": test_regs();
+          "resets": test_resets();
+          default: fail($sformatf("unknown test %s", test_name));
+        endcase
+      end
     endcase
     check(checks > 100, "the run asserted almost nothing");
     $display("%s: %0d checks, %0d records, %0d lines, %0d cycles", test_name, checks, received.size(), lines_sent, cycle);
