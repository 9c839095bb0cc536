--- a/rtl/hsc.sv
+++ b/rtl/hsc.sv
@@ -148,6 +148,7 @@
     logic [1:0]   inject_value;
     logic         error_clear;
     logic [7:0]   error_count;
+    logic         error_overflow;
     logic [6:0]   header_row;
     logic [15:0]  header;
     logic         response_free_valid;
@@ -370,7 +371,8 @@
         .inject_write     (inject_write),
         .inject_value     (inject_value),
         .error_clear      (error_clear),
-        .error_count      (error_count)
+        .error_count      (error_count),
+        .error_overflow   (error_overflow)
     );
 
     hsc_dispatch u_dispatch (
@@ -396,6 +398,7 @@
         .result_valid        (result_valid),
         .result              (result),
         .error_count         (error_count),
+        .error_overflow      (error_overflow),
         .header_row          (header_row),
         .header              (header),
         .response_free_valid (response_free_valid),
--- a/rtl/hsc_directory.sv
+++ b/rtl/hsc_directory.sv
@@ -27,7 +27,8 @@
     input  logic         inject_write,
     input  logic [1:0]   inject_value,
     input  logic         error_clear,
-    output logic [7:0]   error_count
+    output logic [7:0]   error_count,
+    output logic         error_overflow
 );
 
     // Entry data bits: valid, recent, tag, then the 22-bit directory fields
@@ -489,6 +490,17 @@
         end
     end
 
+    // Flag a double error that the saturated count cannot take
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            error_overflow <= 1'b0;
+        end else if (error_clear) begin
+            error_overflow <= 1'b0;
+        end else if (result_valid && ecc_status_4 == 2'd2 && error_count == 8'd255) begin
+            error_overflow <= 1'b1;
+        end
+    end
+
     // Update register
 
     // Register each update as it arrives from the completion queue, so that the
--- a/rtl/hsc_dispatch.sv
+++ b/rtl/hsc_dispatch.sv
@@ -28,6 +28,7 @@
     input  logic         result_valid,
     input  logic [27:0]  result,
     input  logic [7:0]   error_count,
+    input  logic         error_overflow,
 
     // table
     output logic [6:0]   header_row,
@@ -278,7 +279,8 @@
                        victim ? 64'd0 : payload_low,
                        gather_active_valid,
                        error_count,
-                       27'd0};
+                       error_overflow,
+                       26'd0};
 
     // Hold the output in the skid register while dsp_ready is low
     logic         take;
--- a/tb/hsc_ref.sv
+++ b/tb/hsc_ref.sv
@@ -183,6 +183,7 @@
     int          misses;
     int          ecc_single_seen;
     int          ecc_double_seen;
+    int          overflow_seen;
     int          response_checks;
     int          exact_active_checks;    // responses with one allowed active index
     int          injections;
@@ -747,6 +748,7 @@
       logic [143:0] body = data[179:36];
       bit           active_valid = data[35];
       int           count = int'(data[34:27]);
+      bit           overflow = data[26];
       int           seq;
       message       record;
       line_state    state;
@@ -756,7 +758,8 @@
       last_kind = kind;
       last_latency = -1;
       last_wake_latency = -1;
-      if (data[26:0] != 0) fail($sformatf("dispatch spare bits [26:0] not zero: %h", data[26:0]));
+      if (data[25:0] != 0) fail($sformatf("dispatch spare bits [25:0] not zero: %h", data[25:0]));
+      if (overflow) overflow_seen++;
       if (result[1:0] != 0) fail($sformatf("directory result spare bits not zero: %b", result[1:0]));
 
       if (kind != KIND_RSP && (active_valid || active_index != 0))
@@ -765,7 +768,7 @@
 
       if (kind == KIND_VICTIM) begin
         check_victim(data, first);
-        check_count(count, EARLY, first);
+        check_count(count, overflow, EARLY, first);
         return;
       end
 
@@ -801,7 +804,7 @@
           check_directory(record, result, first);
         end
         update_lookup(record, kind, result, first);
-        check_count(count, record.accepted, first, 1'b1);
+        check_count(count, overflow, record.accepted, first, 1'b1);
         return;
       end
 
@@ -866,7 +869,7 @@
       end
       start_transaction(state, started);
       update_lookup(record, kind, result, first);
-      check_count(count, record.accepted, first);
+      check_count(count, overflow, record.accepted, first);
     endfunction
 
     function void remove_value(ref int values[$], input int value);
@@ -1231,12 +1234,16 @@
       end
     endfunction
 
-    // A request sees every earlier clear, a response only one that had left its queue
-    function void check_count(int count, int accepted, int first, bit response = 1'b0);
+    // A request sees every earlier clear, a response only one that had left its queue. The overflow flag takes the
+    // same window: it is set by the lookup that finds a double error with the count at 255, so it must be set once
+    // more than 255 lookups surely counted and may be set only when more than 255 may have.
+    function void check_count(int count, bit overflow, int accepted, int first, bit response = 1'b0);
       int sure_clear = EARLY;
       int maybe_clear = EARLY;
       int lo = 0;
       int hi = 0;
+      int lo_uncapped;
+      int hi_uncapped;
       foreach (clears[i]) begin
         int effect = clears[i].accepted + 3;
         if (response ? clears[i].left <= accepted : clears[i].accepted < accepted) sure_clear = effect;
@@ -1250,8 +1257,21 @@
         if (e.definite && e.lo > maybe_clear && e.seen <= first - 8) lo++;
         if (e.hi >= sure_clear && e.lo < first) hi += e.weight;
       end
+      lo_uncapped = lo;
+      hi_uncapped = hi;
       if (lo > 255) lo = 255;
       if (hi > 255) hi = 255;
+
+      // Overflow flag against the uncapped counts
+      if (overflow && count != 255)
+        fail($sformatf("error overflow flag set with error count %0d", count));
+      if (overflow && hi_uncapped <= 255)
+        fail($sformatf("error overflow flag set, reference allows at most %0d double errors since the last clear",
+                       hi_uncapped));
+      if (!overflow && lo_uncapped > 255)
+        fail($sformatf("error overflow flag clear after at least %0d double errors since the last clear",
+                       lo_uncapped));
+
       if (count < lo || count > hi) begin
         fail($sformatf("error count %0d in dispatch, reference allows %0d to %0d", count, lo, hi));
         if (verbose)
--- a/tb/hsc_tb.sv
+++ b/tb/hsc_tb.sv
@@ -90,6 +90,7 @@
   int           accepted_at[int];
   int           dispatched_at[int];
   int           count_at[int];
+  bit           overflow_at[int];
   int           ecc_at[int];
   int           completed_at[longint];
   int           kind_at[int];
@@ -99,9 +100,12 @@
   int           way_at[int];
   logic [27:0]  result_at[int];
   logic [27:0]  victim_result[longint];
+  int           victim_count[longint];
+  bit           victim_overflow[longint];
   bit           sampling = 1'b0;
   int           sample_cycle[$];
   int           sample_count[$];
+  bit           sample_overflow[$];
   outgoing      timed[$];
 
   // Run settings
@@ -330,9 +334,10 @@
     if (dsp_valid === 1'b1) begin
       if (dsp_ready) begin
         if (trace)
-          $display("trace %0d dispatch kind %0d index %0d seq %0d line %h result %h active %0d/%0d count %0d first %0d",
+          $display("trace %0d dispatch kind %0d index %0d seq %0d line %h result %h active %0d/%0d count %0d%s %s %0d",
                    cycle, dsp_data[223:222], dsp_data[221:215], dsp_data[123:92], dsp_data[163:124],
-                   dsp_data[214:187], dsp_data[35], dsp_data[186:180], dsp_data[34:27], first);
+                   dsp_data[214:187], dsp_data[35], dsp_data[186:180], dsp_data[34:27],
+                   dsp_data[26] ? " overflow" : "", "first", first);
         model.dispatch(dsp_data, first, cycle);
         after_dispatch(dsp_data, first);
         held = 1'b0;
@@ -456,6 +461,7 @@
     if (kind != KIND_VICTIM) begin
       dispatched_at[int'(data[123:92])] = cycle;
       count_at[int'(data[123:92])] = int'(data[34:27]);
+      overflow_at[int'(data[123:92])] = data[26];
       ecc_at[int'(data[123:92])] = int'(data[190:189]);
       kind_at[int'(data[123:92])] = kind;
       active_at[int'(data[123:92])] = data[35] ? int'(data[186:180]) : -1;
@@ -465,10 +471,13 @@
       result_at[int'(data[123:92])] = data[214:187];
     end else begin
       victim_result[longint'(data[163:124])] = data[214:187];
+      victim_count[longint'(data[163:124])] = int'(data[34:27]);
+      victim_overflow[longint'(data[163:124])] = data[26];
     end
     if (sampling) begin
       sample_cycle.push_back(cycle);
       sample_count.push_back(int'(data[34:27]));
+      sample_overflow.push_back(data[26]);
     end
     if (kind != KIND_RSP) begin
       job handler_job = new;
@@ -3759,6 +3768,7 @@
     send_cfg(1, 0);
     ecc_word_cases();
     clear_beside_count();
+    test_overflow();
 
     // Random traffic with injections
     pool_crowded(3, 2, 3, 20);
@@ -4427,6 +4437,7 @@
       base = cycle + 6;
       sample_cycle.delete();
       sample_count.delete();
+      sample_overflow.delete();
       sampling = 1'b1;
       for (int k = 0; k < 24; k++)
         if (k != 10 && k != 11 && k != 10 + offset)
@@ -4461,6 +4472,284 @@
     send_cfg(1, 0);
   endtask
 
+  // Error overflow flag in dispatch bit 26. Responses look up once each and never park, so they count double
+  // errors exactly.
+  function automatic logic [39:0] clean_line();
+    return fresh_line(6'h23 + 6'(fresh_tag % 7));
+  endfunction
+
+  function automatic void check_sampled(string name, int seq, int count, bit overflow);
+    if (sent_and_waiting(seq))
+      fail($sformatf("%s: message %0d not dispatched", name, seq));
+    else if (count_at[seq] != count || overflow_at[seq] != overflow)
+      fail($sformatf("%s: message %0d has error count %0d and overflow flag %0d, expected %0d and %0d", name, seq,
+                     count_at[seq], overflow_at[seq], count, overflow));
+  endfunction
+
+  task automatic probe_errors(string name, int count, bit overflow);
+    int seq = send_rsp(clean_line());
+    settle();
+    check_sampled(name, seq, count, overflow);
+  endtask
+
+  task automatic corrupt_entry(logic [39:0] line, int value, logic [21:0] entry);
+    hold(line);
+    void'(send_req(line, KIND_NEW));
+    settle();
+    send_cfg(0, value);
+    settle();
+    finish(line, 1'b0, entry);
+    settle();
+    wait_cycles(40);
+  endtask
+
+  task automatic count_errors(logic [39:0] line, int errors, ref int seqs[$]);
+    seqs.delete();
+    for (int i = 0; i < errors; i++) seqs.push_back(send_rsp(line));
+    settle();
+  endtask
+
+  task automatic test_overflow();
+    logic [39:0] corrupt = line_at(7300, 10'h2f5);
+    logic [39:0] single = line_at(7301, 10'h2f6);
+    int          counted[$];
+    int          checks[2];
+    release_percent = 100;
+
+    // One word with a double error, one with a single error
+    corrupt_entry(corrupt, 2, entry_of(2, 16'h2f50, 5));
+    corrupt_entry(single, 1, entry_of(1, 16'h2f60, 6));
+    send_cfg(1, 0);
+    settle();
+    probe_errors("overflow after a clear", 0, 1'b0);
+
+    // Count 255 double errors with the flag clear
+    count_errors(corrupt, 255, counted);
+    foreach (counted[i])
+      if (sent_and_waiting(counted[i]) || ecc_at[counted[i]] != 2 || overflow_at[counted[i]]) begin
+        fail($sformatf("overflow: double error %0d of 255 shows ECC %0d and overflow flag %0d", i + 1,
+                       ecc_at[counted[i]], overflow_at[counted[i]]));
+        break;
+      end
+    probe_errors("overflow after 255 double errors", 255, 1'b0);
+
+    // Clean and single-error lookups at 255
+    checks[0] = send_rsp(single);
+    checks[1] = send_req(clean_line(), KIND_NEW);
+    settle();
+    if (ecc_at[checks[0]] != 1) fail($sformatf("overflow: single-error lookup shows ECC %0d", ecc_at[checks[0]]));
+    probe_errors("overflow after clean and single-error lookups at 255", 255, 1'b0);
+    $display("progress cycle %0d: overflow flag clear through 255 double errors", cycle);
+
+    set_behind_stall(corrupt);
+    probe_errors("overflow after the 256th double error", 255, 1'b1);
+    overflow_kinds();
+    clear_behind_stall();
+    probe_errors("overflow after a clear of the flag", 0, 1'b0);
+    clear_beside_overflow(corrupt);
+    overflow_reset(corrupt);
+    release_percent = 50;
+  endtask
+
+  // The 256th double error sets the flag while two dispatches wait in the output and skid registers, which keep
+  // the clear flag that they sampled
+  task automatic set_behind_stall(logic [39:0] corrupt);
+    int waiting[4];
+    ready_mode = 3;
+    waiting[0] = send_rsp(clean_line());
+    waiting[1] = send_rsp(clean_line());
+    settle();
+    waiting[2] = send_rsp(corrupt);
+    waiting[3] = send_rsp(clean_line());
+    settle();
+    ready_mode = 0;
+    settle();
+    check_sampled("set behind a stall, output register", waiting[0], 255, 1'b0);
+    check_sampled("set behind a stall, skid register", waiting[1], 255, 1'b0);
+    check_sampled("set behind a stall, 256th double error", waiting[2], 255, 1'b1);
+    check_sampled("set behind a stall, after it", waiting[3], 255, 1'b1);
+    $display("progress cycle %0d: overflow flag set by the 256th double error behind a stall", cycle);
+  endtask
+
+  // A clear while three flagged dispatches wait: the output and skid registers keep count 255 and the flag, and
+  // the dispatch still in the gather stage samples the cleared values when it moves on
+  task automatic clear_behind_stall();
+    int waiting[4];
+    ready_mode = 3;
+    for (int i = 0; i < 3; i++) waiting[i] = send_rsp(clean_line());
+    settle();
+    send_cfg(1, 0);
+    settle();
+    waiting[3] = send_rsp(clean_line());
+    settle();
+    ready_mode = 0;
+    settle();
+    check_sampled("clear behind a stall, output register", waiting[0], 255, 1'b1);
+    check_sampled("clear behind a stall, skid register", waiting[1], 255, 1'b1);
+    check_sampled("clear behind a stall, gather stage", waiting[2], 0, 1'b0);
+    check_sampled("clear behind a stall, after the clear", waiting[3], 0, 1'b0);
+    $display("progress cycle %0d: overflow flag kept in the output and skid registers across a clear", cycle);
+  endtask
+
+  // The flag in new, woken, response and victim dispatches
+  task automatic overflow_kinds();
+    logic [39:0] waiter = line_at(7302, 10'h2f7);
+    logic [39:0] pair[3];
+    int          seqs[3];
+    string       kinds[3] = '{"new", "woken", "response"};
+    for (int i = 0; i < 3; i++) pair[i] = line_at(7303 + i, 10'h2fb);
+
+    // New, woken and response
+    hold(waiter);
+    seqs[0] = send_req(waiter, KIND_NEW);
+    settle();
+    seqs[1] = send_req(waiter, KIND_WOKEN);
+    seqs[2] = send_rsp(waiter);
+    settle();
+    finish(waiter, 1'b1, entry_of(0, 0, 0), 0);
+    settle();
+    for (int i = 0; i < 3; i++) check_sampled($sformatf("overflow in a %s dispatch", kinds[i]), seqs[i], 255, 1'b1);
+
+    // Victim of the word's older entry
+    write_entry(pair[0], entry_of(1, 16'h2fb0, 1));
+    write_entry(pair[1], entry_of(2, 16'h2fb1, 2));
+    write_entry(pair[2], entry_of(3, 16'h2fb2, 3));
+    wait_cycles(20);
+    if (!victim_result.exists(longint'(pair[0])))
+      fail($sformatf("overflow in a victim dispatch: line %h not evicted", pair[0]));
+    else if (victim_count[longint'(pair[0])] != 255 || !victim_overflow[longint'(pair[0])])
+      fail($sformatf("overflow in a victim dispatch: error count %0d and overflow flag %0d, expected 255 and 1",
+                     victim_count[longint'(pair[0])], victim_overflow[longint'(pair[0])]));
+    $display("progress cycle %0d: overflow flag in new, woken, response and victim dispatches", cycle);
+    drain();
+  endtask
+
+  // A clear and the 256th double error on one edge leave count and flag zero. The error moves through a stream of
+  // responses that samples both in every cycle, while a clear issues in a gap.
+  task automatic clear_beside_overflow(logic [39:0] corrupt);
+    int coincident = 0;
+    int set_first = 0;
+    int counted[$];
+    for (int offset = -8; offset <= 3; offset++) begin
+      int    base;
+      int    lookup;
+      bit    set = 1'b0;
+      bit    rose = 1'b0;
+      bit    cleared = 1'b0;
+      int    last_count;
+      bit    last_overflow;
+      string change = "neither rose";
+
+      // Raise the count to 255
+      send_cfg(1, 0);
+      settle();
+      count_errors(corrupt, 255, counted);
+      base = cycle + 6;
+      sample_cycle.delete();
+      sample_count.delete();
+      sample_overflow.delete();
+      sampling = 1'b1;
+      for (int k = 0; k < 24; k++)
+        if (k != 10 && k != 11 && k != 10 + offset)
+          void'(send_at(base + k, line_at(8000 + (offset + 8) * 24 + k, 10'h3c0 + 10'(k)), 1'b1));
+      lookup = send_at(base + 10 + offset, corrupt, 1'b1);
+      send_cfg_at(base + 10, 1, 0);
+      settle();
+      sampling = 1'b0;
+
+      // Check the samples: no flag once the count has fallen, and zero or one at the end
+      if (sample_count.size() == 0 || sample_count[0] != 255 || sample_overflow[0])
+        fail($sformatf("clear beside the overflow: count %0d and flag %0d before the clear, expected 255 and 0",
+                       sample_count.size() ? sample_count[0] : -1, sample_count.size() ? sample_overflow[0] : 0));
+      for (int i = 1; i < sample_count.size(); i++) begin
+        if (sample_count[i] < sample_count[i - 1]) cleared = 1'b1;
+        if (sample_overflow[i] && !sample_overflow[i - 1]) set = 1'b1;
+        if (cleared && sample_count[i] > sample_count[i - 1]) rose = 1'b1;
+        if (cleared && sample_overflow[i])
+          fail($sformatf("clear beside the overflow: flag set in cycle %0d after the clear, count %0d",
+                         sample_cycle[i], sample_count[i]));
+      end
+      last_count = sample_count.size() ? sample_count[$] : -1;
+      last_overflow = sample_overflow.size() ? sample_overflow[$] : 1'b1;
+      if (ecc_at[lookup] != 2) fail($sformatf("clear beside the overflow: lookup shows ECC %0d", ecc_at[lookup]));
+      if (last_overflow || last_count != int'(rose))
+        fail($sformatf("clear beside the overflow: count %0d and flag %0d after the clear", last_count,
+                       last_overflow));
+      if (set) begin
+        set_first++;
+        change = "flag rose";
+      end else if (rose) begin
+        change = "count rose";
+      end else if (cleared) begin
+        coincident++;
+      end
+      $display("progress cycle %0d: clear beside the overflow, lookup at offset %0d: count %0d, %s", cycle, offset,
+               last_count, change);
+    end
+    if (coincident == 0) fail("clear beside the overflow: no double error on the edge of the clear");
+    if (set_first == 0) fail("clear beside the overflow: no flag set ahead of the clear");
+    drain();
+  endtask
+
+  // Reset clears the flag when alone and in the middle of traffic, and the first messages after the sweep see it
+  // clear
+  task automatic overflow_reset(logic [39:0] corrupt);
+    int counted[$];
+    int stream[$];
+    int first_seqs[2];
+    int released;
+    int flagged = 0;
+    int after = 0;
+
+    // Reset alone
+    send_cfg(1, 0);
+    settle();
+    count_errors(corrupt, 256, counted);
+    probe_errors("overflow before a reset", 255, 1'b1);
+    drain();
+    apply_reset(5);
+    first_seqs[0] = send_req(clean_line(), KIND_NEW);
+    first_seqs[1] = send_rsp(clean_line());
+    settle();
+    if (first_credit_use != first_credit_cycle + 1)
+      fail($sformatf("bench: first request in cycle %0d, first credit in cycle %0d", first_credit_use,
+                     first_credit_cycle));
+    check_sampled("overflow after a reset, first request", first_seqs[0], 0, 1'b0);
+    check_sampled("overflow after a reset, first response", first_seqs[1], 0, 1'b0);
+    $display("progress cycle %0d: overflow flag cleared by a reset alone", cycle);
+    drain();
+
+    // Reset among double errors at count 255, with messages still queued at the sender
+    corrupt_entry(corrupt, 2, entry_of(2, 16'h2f51, 5));
+    count_errors(corrupt, 256, counted);
+    probe_errors("overflow before a reset in traffic", 255, 1'b1);
+    for (int i = 0; i < 48; i++) begin
+      stream.push_back(send_rsp(corrupt));
+      if (i % 2 == 0) stream.push_back(send_req(clean_line()));
+    end
+    wait_cycles(10);
+    apply_reset(3);
+    released = cycle;
+    settle();
+    if (first_credit_use != first_credit_cycle + 1)
+      fail($sformatf("bench: first request in cycle %0d, first credit in cycle %0d", first_credit_use,
+                     first_credit_cycle));
+    foreach (stream[i]) begin
+      if (!dispatched_at.exists(stream[i])) continue;
+      if (dispatched_at[stream[i]] < released) begin
+        if (overflow_at[stream[i]]) flagged++;
+      end else begin
+        after++;
+        check_sampled("overflow after a reset in traffic", stream[i], 0, 1'b0);
+      end
+    end
+    if (flagged == 0 || after == 0)
+      fail($sformatf("bench: reset in traffic, %0d flagged dispatches before it and %0d after it", flagged, after));
+    $display("progress cycle %0d: overflow flag cleared by a reset in traffic, %0d flagged dispatches before it",
+             cycle, flagged);
+    drain();
+  endtask
+
   // Order of a woken message and a message that wait together behind a held dispatch
   task automatic woken_age_sweep();
     int checked = 0;
@@ -4556,6 +4845,7 @@
              model.misses, model.evictions, model.drops, model.ecc_single_seen, model.ecc_double_seen);
     $display("summary: %0d injections, %0d responses to idle lines checked against the directory", model.injections,
              model.response_checks);
+    $display("summary: error overflow flag set in %0d dispatches", model.overflow_seen);
     if (model.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors, first at %s", model.errors, model.first_error);
     $finish;
