diff -ruN a/tb/khme_ref_pkg.sv b/tb/khme_ref_pkg.sv
--- a/tb/khme_ref_pkg.sv
+++ b/tb/khme_ref_pkg.sv
@@ -32,6 +32,9 @@
   // an edge no run reaches
   localparam longint NEVER_EDGE = 64'h3FFF_FFFF_FFFF_FFFF;
 
+  // CTRL bits that hold a write, the rest read 0
+  localparam bit [7:0] CTRL_WRITABLE = 8'h0F;
+
   // ==========================================================================
   // Random streams
   // ==========================================================================
@@ -468,6 +471,7 @@
     bit          hot_flagged [bit [39:0]];
     bit          exact_sketch;
     bit          count_enable;
+    bit          store_only;
     int          flash_reads_open [bit [39:0]];
     bit [39:0]   tag_line [32];
     int          tag_busy [32];
@@ -528,6 +532,7 @@
       reset_counts();
       exact_sketch = 0;
       count_enable = 0;
+      store_only = 0;
       core_reset_grace_ns = 10.0;
       keep_count_log = 1;
       program_open = 0;
@@ -659,7 +664,7 @@
       item.number = ctrl_numbers;
       item.earliest = at_cycle;
       item.latest = NEVER_EDGE;
-      item.value = value;
+      item.value = value & CTRL_WRITABLE;
       ctrl_writes.push_back(item);
       return item.number;
     endfunction
@@ -951,8 +956,8 @@
         stale_tier_accesses++;
       end
 
-      // sketch and filter eligibility
-      if (count_enable) begin
+      // sketch and filter eligibility, loads only with CTRL.store_only 0
+      if (count_enable && (store || !store_only)) begin
         if (keep_count_log) begin
           counted_t item;
           item.at_cycle = at_cycle;
@@ -1255,6 +1260,7 @@
       page_sequence_known = 0;
       page_base_pending = 0;
       count_enable = 0;
+      store_only = 0;
       first_grant_edge = -1;
       hot_possible.delete();
       hot_flagged.delete();
diff -ruN a/tb/khme_tb.sv b/tb/khme_tb.sv
--- a/tb/khme_tb.sv
+++ b/tb/khme_tb.sv
@@ -526,11 +526,15 @@
       longint       landing;
       while (register_queue.size() == 0) @(register_posted);
       op = register_queue.pop_front();
-      // Counting is taken as on from the request and as off only from its
-      // acknowledge, so the model's set of counted lines is never too small.
+      // Counting is taken as on, and CTRL.store_only as 0, from the request,
+      // and the other way only from its acknowledge, so the model's set of
+      // counted lines is never too small.
       if (op.write && op.address == REG_CTRL && op.data[1]) begin
         memory.count_enable = 1'b1;
       end
+      if (op.write && op.address == REG_CTRL && !op.data[3]) begin
+        memory.store_only = 1'b0;
+      end
       if (op.write && op.address == REG_CTRL) begin
         number = memory.ctrl_write_posted(core_edge, op.data);
         ctrl_write_number[register_done] = number;
@@ -551,6 +555,7 @@
       end
       if (op.write && op.address == REG_CTRL) begin
         memory.count_enable = op.data[1];
+        memory.store_only = op.data[3];
         if (register_landing.exists(register_done)) begin
           memory.ctrl_write_bounds(number, landing, landing);
         end else begin
@@ -1013,8 +1018,8 @@
     next_page_base += 34'h0_0001_0000;
   endtask
 
-  task automatic set_ctrl(bit migrate, bit count, bit retry_off = 1'b0);
-    reg_write(REG_CTRL, {5'd0, retry_off, count, migrate});
+  task automatic set_ctrl(bit migrate, bit count, bit retry_off = 1'b0, bit store_only = 1'b0);
+    reg_write(REG_CTRL, {4'd0, store_only, retry_off, count, migrate});
   endtask
 
   // seed matrices from a file of 220 hex bytes, hash 0 first
@@ -1333,6 +1338,14 @@
   bit [39:0] resident_lines [$];
   bit [39:0] hot_lines [$];
 
+  // more hot lines for a later part of a run
+  task automatic add_hot_lines(int count);
+    for (int k = 0; k < count; k++) begin
+      hot_lines.push_back({8'h5B, stream.next()});
+    end
+    u_host.hot_lines = hot_lines;
+  endtask
+
   task automatic build_lines(int hot_count, int resident_count, int region_slots);
     resident_lines.delete();
     hot_lines.delete();
@@ -1696,6 +1709,177 @@
   endtask
 
   // ==========================================================================
+  // Run: outbound line reserve at the offer
+  // ==========================================================================
+
+  localparam int RESERVE_LINES = 16;
+  localparam int RESERVE_SPARE = 4;
+
+  // Victim copies whose DRAM reads are held keep some outbound lines taken,
+  // and moves of empty slots stay live behind their held DRAM writes. The
+  // next entries then wait for the directory, each with one line in reserve,
+  // until the reserving entries match the free lines and the rule allows no
+  // further offer. With 14 copies and 4 empty slots, entries 18 and 19 wait
+  // with 2 lines free; with 8 copies, entries 8 to 15 wait with 8 free. The
+  // offer counts add entries in pairs, so each case holds one pair of
+  // reserving entries that a lost carry of its pair sum would miss.
+  task automatic run_offer_reserve(int copies, int empty);
+    int        live;
+    int        waiting;
+    int        offers;
+    bit [23:0] occupied_slots [$];
+    bit [23:0] empty_slots [$];
+    bit [39:0] lines [$];
+    longint    start_edge;
+    longint    requests_before;
+    longint    grants_before;
+    longint    empty_before;
+    bit        reached;
+    int        waited;
+    int        ids;
+    bit [7:0]  occupancy;
+    bit [7:0]  peak;
+
+    live = copies + empty;
+    waiting = RESERVE_LINES - copies;
+    offers = live + waiting;
+    reg_write32(REG_PAGE_TIMER, 32'd0);
+    // a read restarts PEAK_OCC from the idle table
+    reg_read(REG_PEAK_OCC, peak);
+    start_edge = core_edge;
+    requests_before = u_directory.request_count;
+    grants_before = memory.grants;
+    empty_before = memory.empty_grants;
+    reached = 1;
+    core_cycles(1);
+
+    // grants in offer order
+    foreach (u_directory.region[k]) begin
+      bit [23:0] slot;
+      slot = u_directory.region[k];
+      if (memory.held.exists(slot)) begin
+        continue;
+      end
+      if (memory.slot_line.exists(slot) && occupied_slots.size() < copies + waiting + RESERVE_SPARE) begin
+        occupied_slots.push_back(slot);
+      end else if (!memory.slot_line.exists(slot) && empty_slots.size() < empty) begin
+        empty_slots.push_back(slot);
+      end
+    end
+    for (int k = 0; k < copies; k++) begin
+      u_directory.force_grant(occupied_slots[k], 1'b1);
+    end
+    foreach (empty_slots[k]) begin
+      u_directory.force_grant(empty_slots[k], 1'b0);
+    end
+    for (int k = copies; k < occupied_slots.size(); k++) begin
+      u_directory.force_grant(occupied_slots[k], 1'b1);
+    end
+    u_dram.hold_commands = 1;
+
+    // the live entries, each requested before the next line is hot
+    for (int i = 0; i < live && reached; i++) begin
+      lines.push_back(fresh_line());
+      u_host.push(lines[i], 1'b0, 0, directed_ids(1));
+      waited = 0;
+      while (u_directory.request_count < requests_before + i + 1 && waited < 400) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (u_directory.request_count < requests_before + i + 1) begin
+        tb_error($sformatf("hot line %0d (%h) never requested a slot", i, lines[i]));
+        reached = 0;
+      end
+    end
+
+    // The request of the last live entry was taken at the last edge and its
+    // grant is still to come. The port is closed now, before the next
+    // request can be taken.
+    u_directory.request_ready_percent = 0;
+
+    // the first waiting entry at the directory port, the others behind it
+    if (reached) begin
+      lines.push_back(fresh_line());
+      u_host.push(lines[live], 1'b0, 0, directed_ids(1));
+      waited = 0;
+      while (!(dir_req_valid === 1'b1 && !u_directory.grant_pending) && waited < 400) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (dir_req_valid !== 1'b1 || u_directory.grant_pending) begin
+        tb_error($sformatf("entry %0d never presented its directory request", live));
+        reached = 0;
+      end
+    end
+    // the other waiting entries, offered ahead of the spare lines
+    for (int i = 1; i < waiting && reached; i++) begin
+      lines.push_back(fresh_line());
+      u_host.push(lines[live + i], 1'b0, 0, directed_ids(1));
+      core_cycles(60);
+    end
+
+    // spare lines, left in the filter
+    if (reached) begin
+      for (int i = 0; i < RESERVE_SPARE; i++) begin
+        lines.push_back(fresh_line());
+        u_host.push(lines[$], 1'b0, 0, directed_ids(1));
+      end
+      wait_host_idle();
+      core_cycles(100);
+      if (memory.grants - grants_before != live || memory.empty_grants - empty_before != empty ||
+          u_directory.request_count - requests_before != live || dir_req_valid !== 1'b1) begin
+        tb_error($sformatf("reserve set-up: %0d grants (%0d empty) and %0d requests taken, %0d (%0d) and %0d expected",
+                           memory.grants - grants_before, memory.empty_grants - empty_before,
+                           u_directory.request_count - requests_before, live, empty, live));
+        reached = 0;
+      end
+    end
+
+    // one load of each line, a hit only for the 20 allocated entries
+    if (reached) begin
+      ids = directed_ids(lines.size());
+      foreach (lines[k]) begin
+        u_host.push(lines[k], 1'b0, 0, ids + k);
+      end
+      wait_host_idle();
+      foreach (lines[k]) begin
+        bit    found;
+        bit    hit;
+        string outcome;
+        hit = access_hit(lines[k], u_host.accepted_edge[ids + k], found);
+        outcome = hit ? "offered" : "not offered";
+        if (!found) begin
+          tb_error($sformatf("load of hot line %0d (%h) at edge %0d not logged", k, lines[k],
+                             u_host.accepted_edge[ids + k]));
+        end else if (hit != (k < offers)) begin
+          tb_error($sformatf("hot line %0d (%h) %s with %0d outbound lines held by victim copies and entries %0d to %0d waiting for a grant",
+                             k, lines[k], outcome, copies, live, offers - 1));
+        end
+      end
+      reg_read(REG_OCCUPANCY, occupancy);
+      reg_read(REG_PEAK_OCC, peak);
+      if (occupancy != offers || peak != offers) begin
+        tb_error($sformatf("OCCUPANCY reads %0d and PEAK_OCC %0d with %0d outbound lines free for the %0d entries waiting for a grant, %0d expected",
+                           occupancy, peak, waiting, waiting, offers));
+      end
+      tb_note($sformatf("outbound reserve with %0d copies: %0d entries allocated, %0d hot lines left in the filter",
+                        copies, occupancy, lines.size() - occupancy));
+    end
+
+    // release, then every line moved
+    u_dram.hold_commands = 0;
+    u_directory.request_ready_percent = 100;
+    core_cycles(1);
+    reg_write32(REG_PAGE_TIMER, 32'd64);
+    wait_moves_idle(20000);
+    foreach (lines[k]) begin
+      if (!memory.promote_edge.exists(lines[k]) || memory.promote_edge[lines[k]] < start_edge) begin
+        tb_error($sformatf("hot line %0d (%h) not promoted after the release", k, lines[k]));
+      end
+    end
+  endtask
+
+  // ==========================================================================
   // Run: stores around each step of a move
   // ==========================================================================
 
@@ -2833,7 +3017,7 @@
     bit [7:0]  data;
     bit [31:0] value;
     reg_write(REG_CTRL, 8'hFF);
-    expect_register(REG_CTRL, 8'h07, "CTRL with every bit written");
+    expect_register(REG_CTRL, CTRL_WRITABLE, "CTRL with every bit written");
     set_ctrl(1'b1, 1'b1);
     reg_write(REG_THRESHOLD, 8'h00);
     expect_register(REG_THRESHOLD, 8'h00, "THRESHOLD 0");
@@ -3613,6 +3797,442 @@
   endtask
 
   // ==========================================================================
+  // CTRL.store_only at the landing edge
+  // ==========================================================================
+
+  function automatic bit load_counted(bit [7:0] ctrl);
+    return ctrl[1] && !ctrl[3];
+  endfunction
+
+  function automatic string edge_name(longint offset);
+    if (offset == 0) begin
+      return "w";
+    end
+    return $sformatf("w %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // Probes are loaded one a cycle across the landing of a CTRL write, then
+  // once more at THRESHOLD 2 with loads counted. A probe is inserted and
+  // moved only if its first load was counted, so the flash read of each
+  // probe shows the bits that its own acceptance edge saw.
+  task automatic store_only_edge_case(bit [7:0] old_ctrl, bit [7:0] new_ctrl);
+    bit [39:0] probes [$];
+    bit [39:0] avoid [$];
+    longint    probe_edges [$];
+    longint    landing_plan;
+    longint    mark;
+    longint    w;
+    int        request;
+    int        ids;
+    int        counted;
+    int        expected;
+    int        wrong;
+    bit        covered [3];
+    string     name;
+    name = $sformatf("CTRL %h to %h", old_ctrl, new_ctrl);
+    wait_moves_idle(6000);
+    reg_write(REG_CTRL, old_ctrl);
+    pick_probes(16, avoid, probes);
+
+    wait_epoch_room(600);
+    align_to_ring();
+    landing_plan = planned_landing(planned_last_byte());
+    request = register_post(1'b1, REG_CTRL, new_ctrl);
+    ids = directed_ids(probes.size());
+    foreach (probes[k]) begin
+      u_host.push(probes[k], 1'b0, landing_plan - 8 + k, ids + k);
+    end
+    while (register_done <= request) @(register_done);
+    wait_host_idle();
+    foreach (probes[k]) begin
+      probe_edges.push_back(u_host.accepted_edge[ids + k]);
+    end
+
+    // second load of every probe
+    set_ctrl(1'b1, 1'b1);
+    mark = core_edge;
+    count_probes(probes, counted);
+    if (memory.sketch.epoch_of(probe_edges[0]) != memory.sketch.epoch_of(core_edge)) begin
+      tb_error($sformatf("%s: the probe lines crossed an epoch boundary, so their counts are lost", name));
+      return;
+    end
+    wait_moves_idle(6000);
+    reg_write(REG_THRESHOLD, 8'(setting_threshold));
+    if (!register_landing.exists(request)) begin
+      tb_error($sformatf("%s: no landing edge for the CTRL write", name));
+      return;
+    end
+
+    w = register_landing[request];
+    expected = 0;
+    wrong = 0;
+    covered = '{0, 0, 0};
+    foreach (probes[k]) begin
+      longint   offset;
+      bit [7:0] seen_ctrl;
+      bit       moved;
+      string    outcome;
+      offset = probe_edges[k] - w;
+      seen_ctrl = (offset <= 0) ? old_ctrl : new_ctrl;
+      moved = memory.flash_read_since(probes[k], mark);
+      expected += int'(load_counted(seen_ctrl));
+      if (offset >= -1 && offset <= 1) begin
+        covered[offset + 1] = 1;
+      end
+      if (moved != load_counted(seen_ctrl)) begin
+        wrong++;
+        outcome = "not counted";
+        if (moved) begin
+          outcome = "counted";
+        end
+        tb_error($sformatf("%s landing at edge %0d: load accepted at %s (edge %0d) was %s, CTRL %h applies there",
+                           name, w, edge_name(offset), probe_edges[k], outcome, seen_ctrl));
+      end
+    end
+    if (!covered[0] || !covered[1] || !covered[2]) begin
+      tb_error($sformatf("%s: no probe at edge w - 1, w or w + 1 of the write landing at %0d", name, w));
+    end
+    if (counted != expected) begin
+      tb_error($sformatf("%s: EVENT[1] rose by %0d, the write landing at edge %0d gives %0d", name, counted, w,
+                         expected));
+    end
+    tb_note($sformatf("%s: landing planned at %0d and seen at %0d, probes from %s to %s, %0d of %0d counted, %0d wrong",
+                      name, landing_plan, w, edge_name(probe_edges[0] - w), edge_name(probe_edges[$] - w), counted,
+                      probes.size(), wrong));
+  endtask
+
+  // store_only alone, then count and store_only together, each both ways
+  task automatic store_only_edge_cases();
+    bit [7:0] writes [6][2];
+    writes = '{'{8'h03, 8'h0B}, '{8'h0B, 8'h03}, '{8'h01, 8'h0B}, '{8'h0B, 8'h01}, '{8'h03, 8'h09}, '{8'h09, 8'h03}};
+    u_directory.empty_percent = 100;
+    media_pressure(100, 20, 30);
+    for (int trial = 0; trial < 2; trial++) begin
+      ring_wait = trial;
+      foreach (writes[c]) begin
+        store_only_edge_case(writes[c][0], writes[c][1]);
+      end
+    end
+    ring_wait = 0;
+    set_ctrl(1'b1, 1'b1);
+  endtask
+
+  // ==========================================================================
+  // Run: loads left out of the sketch
+  // ==========================================================================
+
+  task automatic store_only_readback();
+    bit [7:0] values [6];
+    values = '{8'h08, 8'h0B, 8'hF8, 8'h0F, 8'h8A, 8'h03};
+    foreach (values[i]) begin
+      reg_write(REG_CTRL, values[i]);
+      expect_register(REG_CTRL, values[i] & CTRL_WRITABLE, $sformatf("CTRL written %h", values[i]));
+    end
+  endtask
+
+  // Accesses of one line, then EVENT[1]: the step must add counted to the
+  // line's count, and insert the line only where that count reaches
+  // THRESHOLD.
+  task automatic count_step(bit [39:0] line, bit store, int accesses, int counted, inout int count,
+                            inout bit [7:0] inserts, inout int total);
+    bit [7:0] inserts_now;
+    int       previous;
+    int       ids;
+    int       model_count;
+    string    kind;
+    string    name;
+    kind = "loads";
+    if (store) begin
+      kind = "stores";
+    end
+    name = $sformatf("%0d %s of %h with CTRL.store_only %0d", accesses, kind, line, memory.store_only);
+    previous = count;
+    count += counted;
+    total += accesses;
+    ids = directed_ids(accesses);
+    for (int i = 0; i < accesses; i++) begin
+      u_host.push(line, store, 0, ids + i);
+    end
+    wait_host_idle();
+    core_cycles(12);
+    read_event_low(EVENT_INSERTS, inserts_now);
+    model_count = memory.sketch.estimate(line, core_edge);
+    if (model_count != count) begin
+      tb_error($sformatf("%s: the model counts the line %0d, %0d expected", name, model_count, count));
+    end
+    if (8'(inserts_now - inserts) != 8'(memory.sketch.is_hot(count) && !memory.sketch.is_hot(previous))) begin
+      tb_error($sformatf("%s: count %0d to %0d at THRESHOLD %0d, EVENT[1] rose by %0d", name, previous, count,
+                         memory.sketch.threshold, 8'(inserts_now - inserts)));
+    end
+    inserts = inserts_now;
+  endtask
+
+  // Five fresh lines, each within one epoch. The last step of each brings
+  // the line to THRESHOLD, so each line is inserted once and moved.
+  task automatic store_only_counts();
+    bit [39:0] lines [5];
+    bit [7:0]  inserts;
+    bit [7:0]  accesses_start;
+    bit [7:0]  accesses_end;
+    longint    mark;
+    int        count;
+    int        total;
+    u_directory.empty_percent = 100;
+    media_pressure(100, 20, 30);
+    wait_moves_idle(6000);
+    reg_write(REG_THRESHOLD, 8'd4);
+    mark = core_edge;
+    total = 0;
+    read_event_low(EVENT_ACCESSES, accesses_start);
+    read_event_low(EVENT_INSERTS, inserts);
+
+    // store_only 1: loads leave the count as it is
+    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
+    lines[0] = fresh_line();
+    wait_epoch_room(700);
+    count = 0;
+    count_step(lines[0], 1'b0, 6, 0, count, inserts, total);
+    count_step(lines[0], 1'b1, 3, 3, count, inserts, total);
+    count_step(lines[0], 1'b0, 2, 0, count, inserts, total);
+    count_step(lines[0], 1'b1, 1, 1, count, inserts, total);
+
+    // store_only 0: loads and stores count
+    set_ctrl(1'b1, 1'b1);
+    lines[1] = fresh_line();
+    wait_epoch_room(500);
+    count = 0;
+    count_step(lines[1], 1'b0, 3, 3, count, inserts, total);
+    count_step(lines[1], 1'b1, 1, 1, count, inserts, total);
+    lines[2] = fresh_line();
+    wait_epoch_room(500);
+    count = 0;
+    count_step(lines[2], 1'b1, 3, 3, count, inserts, total);
+    count_step(lines[2], 1'b0, 1, 1, count, inserts, total);
+
+    // one line under both values
+    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
+    lines[3] = fresh_line();
+    wait_epoch_room(800);
+    count = 0;
+    count_step(lines[3], 1'b0, 4, 0, count, inserts, total);
+    count_step(lines[3], 1'b1, 2, 2, count, inserts, total);
+    set_ctrl(1'b1, 1'b1);
+    count_step(lines[3], 1'b0, 1, 1, count, inserts, total);
+    count_step(lines[3], 1'b0, 1, 1, count, inserts, total);
+    lines[4] = fresh_line();
+    wait_epoch_room(800);
+    count = 0;
+    count_step(lines[4], 1'b0, 2, 2, count, inserts, total);
+    count_step(lines[4], 1'b1, 1, 1, count, inserts, total);
+    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
+    count_step(lines[4], 1'b0, 3, 0, count, inserts, total);
+    count_step(lines[4], 1'b1, 1, 1, count, inserts, total);
+
+    // EVENT[0] takes every load, counted or not
+    read_event_low(EVENT_ACCESSES, accesses_end);
+    if (8'(accesses_end - accesses_start) != 8'(total)) begin
+      tb_error($sformatf("store_only counts: EVENT[0] rose by %0d for %0d accesses", 8'(accesses_end - accesses_start),
+                         total));
+    end
+    wait_moves_idle(6000);
+    foreach (lines[i]) begin
+      if (!was_promoted(lines[i], mark)) begin
+        tb_error($sformatf("store_only counts: line %h inserted at THRESHOLD was never moved", lines[i]));
+      end
+    end
+    set_ctrl(1'b1, 1'b1);
+    reg_write(REG_THRESHOLD, 8'(setting_threshold));
+  endtask
+
+  // H waits at its grant of an occupied slot, whose line is V. Loads of H
+  // must hit under either value of the bit, and with the bit at 0 they count
+  // but must not insert H again. Then H and V are loaded in turn through the
+  // move, where the model checks the hit flags from the grant on.
+  task automatic store_only_moving_line();
+    bit [39:0] hot;
+    bit [39:0] victim;
+    bit [23:0] slot;
+    bit [7:0]  inserts_before;
+    bit [7:0]  inserts_after;
+    longint    mark;
+    longint    grant_edge;
+    int        ids;
+    int        hot_loads;
+    int        victim_loads;
+    u_directory.empty_percent = 100;
+    media_pressure(100, 20, 30);
+    wait_moves_idle(6000);
+    set_ctrl(1'b1, 1'b1);
+    mark = core_edge;
+    hot = fresh_line();
+    held_move(hot, 1'b1, slot);
+    victim = memory.slot_line[slot];
+    read_event_low(EVENT_INSERTS, inserts_before);
+
+    // loads of H waiting for its grant
+    for (int value = 1; value >= 0; value--) begin
+      set_ctrl(1'b1, 1'b1, 1'b0, 1'(value));
+      ids = directed_ids(6);
+      for (int i = 0; i < 6; i++) begin
+        u_host.push(hot, 1'b0, 0, ids + i);
+      end
+      wait_host_idle();
+      for (int i = 0; i < 6; i++) begin
+        bit found;
+        if (!access_hit(hot, u_host.accepted_edge[ids + i], found) || !found) begin
+          tb_error($sformatf("load of H %h waiting for its grant, accepted at edge %0d with CTRL.store_only %0d, reported no hit",
+                             hot, u_host.accepted_edge[ids + i], value));
+        end
+      end
+    end
+    core_cycles(12);
+    read_event_low(EVENT_INSERTS, inserts_after);
+    if (inserts_after != inserts_before) begin
+      tb_error($sformatf("loads of H %h in flight inserted it into the filter: EVENT[1] rose by %0d", hot,
+                         8'(inserts_after - inserts_before)));
+    end
+
+    // H and V in turn through the move
+    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
+    ids = directed_ids(400);
+    for (int i = 0; i < 400; i++) begin
+      u_host.push((i % 2 == 0) ? hot : victim, 1'b0, 0, ids + i);
+    end
+    release_grants(core_edge + 20);
+    grant_edge = -1;
+    while (grant_edge < 0 && !u_host.idle()) begin
+      core_cycles(1);
+      if (u_directory.last_grant_edge > mark) begin
+        grant_edge = u_directory.last_grant_edge;
+      end
+    end
+    wait_host_idle();
+    wait_moves_idle(6000);
+    if (!was_promoted(hot, mark) || !memory.map_change_edge.exists(victim) || grant_edge < 0) begin
+      tb_error($sformatf("H %h of slot %h was not moved while it and V %h were loaded", hot, slot, victim));
+    end else begin
+      hot_loads = 0;
+      victim_loads = 0;
+      for (int i = 0; i < 400; i++) begin
+        longint at;
+        bit     found;
+        bit     hit;
+        at = u_host.accepted_edge[ids + i];
+        hit = access_hit((i % 2 == 0) ? hot : victim, at, found);
+        if (i % 2 == 0 && at < memory.promote_edge[hot]) begin
+          hot_loads++;
+          if (!found || !hit) begin
+            tb_error($sformatf("load of H %h accepted at edge %0d, before its promote at %0d, reported no hit", hot,
+                               at, memory.promote_edge[hot]));
+          end
+        end
+        if (i % 2 == 1 && at >= grant_edge && at < memory.map_change_edge[victim]) begin
+          victim_loads++;
+          if (!found || !hit) begin
+            tb_error($sformatf("load of V %h accepted at edge %0d, between its grant at %0d and demote at %0d, reported no hit",
+                               victim, at, grant_edge, memory.map_change_edge[victim]));
+          end
+        end
+      end
+      tb_note($sformatf("store_only moving line: %0d loads of H before its promote and %0d of V between grant and demote",
+                        hot_loads, victim_loads));
+      if (hot_loads == 0 || victim_loads == 0) begin
+        tb_error("store_only moving line: the loads missed the move");
+      end
+    end
+    read_event_low(EVENT_INSERTS, inserts_after);
+    if (inserts_after != inserts_before) begin
+      tb_error($sformatf("loads of H %h and V %h through the move gave %0d filter inserts", hot, victim,
+                         8'(inserts_after - inserts_before)));
+    end
+    set_ctrl(1'b1, 1'b1);
+  endtask
+
+  // Random loads and stores on the hot lines while CTRL writes toggle the
+  // bit, each read back. The model's counts decide which lines may move.
+  task automatic store_only_toggle();
+    bit        bit_value;
+    bit [7:0]  expected_ctrl;
+    longint    next_toggle;
+    longint    reads_seen;
+    int        pending_read;
+    int        toggles;
+    int        reads_by_value [2];
+    u_directory.empty_percent = 50;
+    media_pressure(90, 20, 40);
+    traffic(60, 20, 20);
+    bit_value = 0;
+    next_toggle = core_edge + 200;
+    reads_seen = u_flash.read_count;
+    reads_by_value = '{0, 0};
+    pending_read = -1;
+    toggles = 0;
+    for (int cycle = 0; cycle < 12000; cycle++) begin
+      core_cycles(1);
+      if (u_flash.read_count != reads_seen) begin
+        reads_by_value[memory.store_only] += int'(u_flash.read_count - reads_seen);
+        reads_seen = u_flash.read_count;
+      end
+      if (core_edge >= next_toggle && register_done == register_posted) begin
+        bit_value = !bit_value;
+        expected_ctrl = {4'd0, bit_value, 3'b011};
+        void'(register_post(1'b1, REG_CTRL, expected_ctrl));
+        pending_read = register_post(1'b0, REG_CTRL, 8'h00);
+        next_toggle = core_edge + 300 + stream.range(600);
+        toggles++;
+      end
+      if (pending_read >= 0 && register_done > pending_read) begin
+        if (register_result[pending_read] !== expected_ctrl) begin
+          tb_error($sformatf("CTRL reads %h in traffic, %h written", register_result[pending_read], expected_ctrl));
+        end
+        pending_read = -1;
+      end
+    end
+    stop_traffic();
+    tb_note($sformatf("store_only toggle: %0d writes, %0d flash reads with the bit at 0 and %0d at 1", toggles,
+                      reads_by_value[0], reads_by_value[1]));
+    if (reads_by_value[0] == 0 || reads_by_value[1] == 0) begin
+      tb_error("store_only toggle: no move under one of the two values");
+    end
+    set_ctrl(1'b1, 1'b1);
+  endtask
+
+  task automatic store_only_reset();
+    bit [39:0] line;
+    bit [31:0] inserts;
+    longint    mark;
+
+    // event counters of the run so far, since the reset clears them
+    check_events();
+    set_ctrl(1'b1, 1'b1, 1'b0, 1'b1);
+    pulse_core_reset(core_reset_min_cycles);
+    wait_dram_side_ready();
+    expect_register(REG_CTRL, 8'h00, "CTRL after a core reset with store_only set");
+    reconfigure();
+    mark = core_edge;
+    line = fresh_line();
+    preload(line, setting_threshold);
+    core_cycles(12);
+    read_event(EVENT_INSERTS, inserts);
+    if (inserts != 32'd1) begin
+      tb_error($sformatf("%0d loads after a core reset gave %0d filter inserts, 1 expected", setting_threshold,
+                         inserts));
+    end
+    wait_moves_idle(6000);
+    if (!was_promoted(line, mark)) begin
+      tb_error($sformatf("line %h loaded to THRESHOLD after a core reset was never moved", line));
+    end
+  endtask
+
+  task automatic run_store_only();
+    store_only_readback();
+    store_only_counts();
+    store_only_moving_line();
+    store_only_toggle();
+    store_only_reset();
+  endtask
+
+  // ==========================================================================
   // Run: CTRL write at the edge of a free
   // ==========================================================================
 
@@ -4146,15 +4766,15 @@
     longint    requests_before;
     longint    mark;
 
-    // bits 7:3 read 0, bits 2:0 as written
+    // bits 7:4 read 0, bits 3:0 as written
     upper = '{8'h00, 8'hF8, 8'hA8, 8'h50};
     for (int low = 0; low < 8; low++) begin
       foreach (upper[u]) begin
         bit [7:0] value;
         value = upper[u] | 8'(low);
         reg_write(REG_CTRL, value);
-        expect_register(REG_CTRL, value & 8'h07, $sformatf("CTRL written %h", value));
-        if ((memory.ctrl_value() & 8'h07) != (value & 8'h07)) begin
+        expect_register(REG_CTRL, value & CTRL_WRITABLE, $sformatf("CTRL written %h", value));
+        if (memory.ctrl_value() != (value & CTRL_WRITABLE)) begin
           tb_error($sformatf("model holds CTRL %h after a write of %h", memory.ctrl_value(), value));
         end
       end
@@ -5223,7 +5843,14 @@
     case (test_name)
       "workload":      run_workload();
       "starve":        run_starve();
-      "migrate":       run_migrate();
+      "migrate": begin
+        reg_write(REG_THRESHOLD, 8'd1);
+        run_offer_reserve(14, 4);
+        run_offer_reserve(8, 0);
+        reg_write(REG_THRESHOLD, 8'(setting_threshold));
+        reg_write32(REG_PAGE_TIMER, 32'(setting_timer));
+        run_migrate();
+      end
       "store_offsets": run_store_offsets();
       "reinsert": begin
         run_reinsert();
@@ -5251,6 +5878,8 @@
         run_retry_burst();
         hold_cases();
         retry_place_cases();
+        add_hot_lines(32);
+        run_store_only();
       end
       "retry_edge": begin
         landing_log = 1;
@@ -5260,6 +5889,7 @@
         count_edge_cases();
         run_retry_queue();
         run_retry_toggle();
+        store_only_edge_cases();
       end
       default: begin
         tb_error($sformatf("unknown test %s", test_name));
