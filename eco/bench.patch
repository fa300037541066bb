diff --git a/tb/takahe_lpm_tb.sv b/tb/takahe_lpm_tb.sv
--- a/tb/takahe_lpm_tb.sv
+++ b/tb/takahe_lpm_tb.sv
@@ -530,6 +530,16 @@
   logic [13:0] first_error_pointer;
   int first_error_kind;
 
+  // Errors that the capture may hold
+  // The capture sees the return links, where results of several pipes can
+  // leave in another order than they reach the ports. Once a severe error has
+  // replaced a corrected one, the first severe error after it on any pipe may
+  // be the one held.
+  logic [34:0] capture_choices [$];
+  bit choices_open = 1'b0;
+  logic [15:0] error_tag [PIPES];
+  int error_cycle [PIPES];
+
   // Run figures
   bit measure = 1'b0;
   longint window_offers = 0;
@@ -678,6 +688,34 @@
     end
   endfunction
 
+  // Follow the error that the capture holds
+  // A corrected error gives way to a later root parity, node parity or
+  // uncorrectable error, and every other error stays until the clear.
+  function automatic void note_error(input int pipe, input logic [15:0] tag, input walk_t expected);
+    bit severe;
+    logic [34:0] choice;
+    error_tag[pipe] = tag;
+    error_cycle[pipe] = cycle;
+    severe = expected.error_kind != 3'(ERROR_CORRECTED);
+    choice = {2'(expected.error_kind), 3'(pipe), tag, expected.pointer};
+    if (first_error_pipe < 0 || (first_error_kind == ERROR_CORRECTED && severe)) begin
+      choices_open = first_error_pipe >= 0;
+      capture_choices.delete();
+      capture_choices.push_back(choice);
+      first_error_pipe = pipe;
+      first_error_tag = tag;
+      first_error_kind = int'(expected.error_kind);
+      first_error_pointer = expected.pointer;
+    end else if (choices_open && severe) begin
+      foreach (capture_choices[position]) begin
+        if (capture_choices[position][32:30] == 3'(pipe)) begin
+          return;
+        end
+      end
+      capture_choices.push_back(choice);
+    end
+  endfunction
+
   function automatic void take_result(input int pipe);
     int slot;
     int latency;
@@ -715,12 +753,7 @@
       expected = pending_walk[pipe][slot];
       if (expected.error_kind != 3'(ERROR_NONE)) begin
         error_kind_seen[expected.error_kind]++;
-        if (first_error_pipe < 0) begin
-          first_error_pipe = pipe;
-          first_error_tag = tag;
-          first_error_kind = int'(expected.error_kind);
-          first_error_pointer = expected.pointer;
-        end
+        note_error(pipe, tag, expected);
       end
     end
     judge(pipe, slot, {res_status[pipe], res_data[pipe]});
@@ -1701,7 +1734,6 @@
     int pipe;
     int lead;
     logic [3:0] inject;
-    logic [31:0] capture;
     walk_t outcome;
     load_table(ERRORS_UPDATES);
     first = read_keys(ERRORS_KEYS);
@@ -1756,11 +1788,7 @@
       expect_register(REG_ERR_NODE_PARITY, 32'(error_kind_seen[1]), "ERR_NODE_PARITY");
       expect_register(REG_ERR_ECC_CORRECTED, 32'(error_kind_seen[2]), "ERR_ECC_CORRECTED");
       expect_register(REG_ERR_ECC_UNCORRECTABLE, 32'(error_kind_seen[3]), "ERR_ECC_UNCORRECTABLE");
-      capture = {1'b1, 1'b0, 2'(first_error_kind), 1'b0, 3'(first_error_pipe), 8'b0, first_error_tag};
-      expect_register(REG_ERR_CAPTURE, capture, "ERR_CAPTURE");
-      if (first_error_kind >= ERROR_CORRECTED) begin
-        expect_register(REG_ERR_CAPTURE_PTR, {18'b0, first_error_pointer}, "ERR_CAPTURE_PTR");
-      end
+      check_capture();
       check_pipe_counters();
       $display("bench: core clock %0d: error %0d counted: root %0d node %0d corrected %0d uncorrectable %0d",
                cycle, word, error_kind_seen[0], error_kind_seen[1], error_kind_seen[2], error_kind_seen[3]);
@@ -1775,6 +1803,7 @@
     drain("errors after rewrite");
     check_error_counters_zero();
     run_queued_node_errors(first);
+    run_capture_rules();
   endtask
 
   // Node parity errors that wait for the exit
@@ -1856,6 +1885,472 @@
     end
   endtask
 
+  // Check the capture against the errors counted since the clear
+  task automatic check_capture();
+    logic [31:0] capture;
+    logic [31:0] pointer;
+    int counted;
+    bit found;
+    counted = error_kind_seen[0] + error_kind_seen[1] + error_kind_seen[2] + error_kind_seen[3];
+    axi_read(REG_ERR_CAPTURE, capture, RESP_OKAY);
+    axi_read(REG_ERR_CAPTURE_PTR, pointer, RESP_OKAY);
+    found = counted == 0 && capture == 32'd0;
+    foreach (capture_choices[position]) begin
+      if (counted > 0 && capture == capture_word(capture_choices[position], counted > 1)
+          && (capture_choices[position][34:33] < 2'(ERROR_CORRECTED)
+              || pointer == {18'b0, capture_choices[position][13:0]})) begin
+        found = 1'b1;
+      end
+    end
+    if (!found) begin
+      miss($sformatf("ERR_CAPTURE reads %08h and ERR_CAPTURE_PTR %08h after %0d errors, expected %08h%s",
+                     capture, pointer, counted,
+                     counted == 0 ? 32'd0 : capture_word(capture_choices[0], counted > 1),
+                     capture_choices.size() > 1 ?
+                     $sformatf(" or one of %0d later errors", capture_choices.size() - 1) : ""));
+    end
+  endtask
+
+  function automatic logic [31:0] capture_word(input logic [34:0] choice, input bit dropped);
+    return {1'b1, dropped, choice[34:33], 1'b0, choice[32:30], 8'b0, choice[29:14]};
+  endfunction
+
+  // Capture rules
+
+  // Keys that meet one error each
+  localparam int SOURCE_ROOT = 0;
+  localparam int SOURCE_NODE = 1;
+  localparam int SOURCE_CORRECTED = 2;
+  localparam int SOURCE_UNCORRECTABLE = 3;
+  localparam int SOURCE_UNCORRECTABLE_2 = 4;
+  localparam int SOURCE_CORRECTED_2 = 5;
+  localparam int SOURCE_UNCORRECTABLE_3 = 6;
+  localparam int SOURCE_LONG = 7;
+  localparam int SOURCES = 8;
+
+  int source_key [SOURCES];
+  int source_kind [SOURCES];
+  logic [13:0] source_pointer [SOURCES];
+
+  task automatic run_capture_rules();
+    build_error_sources();
+
+    // One error after another
+    capture_sequence("corrected, uncorrectable, root parity",
+                     '{SOURCE_CORRECTED, SOURCE_UNCORRECTABLE, SOURCE_ROOT}, '{1, 4, 0}, '{0, 1, 1});
+    capture_sequence("corrected, node parity", '{SOURCE_CORRECTED, SOURCE_NODE}, '{6, 2}, '{0, 1});
+    capture_sequence("corrected, root parity, corrected", '{SOURCE_CORRECTED_2, SOURCE_ROOT, SOURCE_CORRECTED},
+                     '{3, 7, 0}, '{0, 1, 1});
+    capture_sequence("root parity, corrected, node parity", '{SOURCE_ROOT, SOURCE_CORRECTED, SOURCE_NODE},
+                     '{2, 0, 1}, '{0, 0, 0});
+    capture_sequence("node parity, corrected, uncorrectable",
+                     '{SOURCE_NODE, SOURCE_CORRECTED_2, SOURCE_UNCORRECTABLE_2}, '{5, 0, 0}, '{0, 0, 0});
+    capture_sequence("uncorrectable, corrected", '{SOURCE_UNCORRECTABLE, SOURCE_CORRECTED}, '{7, 1}, '{0, 0});
+    capture_sequence("corrected, corrected", '{SOURCE_CORRECTED, SOURCE_CORRECTED_2}, '{4, 0}, '{0, 0});
+
+    // Errors on one clock
+    capture_together("corrected and uncorrectable",
+                     '{SOURCE_CORRECTED, SOURCE_UNCORRECTABLE, SOURCE_UNCORRECTABLE_2}, '{0, 3, 6}, 1);
+    capture_together("corrected below uncorrectable",
+                     '{SOURCE_CORRECTED_2, SOURCE_UNCORRECTABLE_2, SOURCE_UNCORRECTABLE}, '{2, 5, 4}, 2);
+    capture_together("corrected and root parity", '{SOURCE_CORRECTED, SOURCE_ROOT, SOURCE_ROOT}, '{1, 6, 2}, 2);
+    capture_together("two corrected", '{SOURCE_CORRECTED, SOURCE_CORRECTED_2}, '{5, 3}, 1);
+
+    // Clears on the clock of an error
+    clear_across_errors("corrected and uncorrectable in one bank", '{SOURCE_CORRECTED, SOURCE_UNCORRECTABLE_3},
+                        '{1, 5}, 6);
+    half_reset_across_error("the long uncorrectable walk", SOURCE_LONG, 2, 6);
+  endtask
+
+  // Write one word under error injection
+  task automatic send_injected(input logic [95:0] word, input logic [3:0] inject);
+    axi_write(REG_CONTROL, 32'(inject), RESP_OKAY);
+    update_queue.push_back(word);
+    apply_word(word, inject);
+    wait_engine_idle();
+  endtask
+
+  function automatic logic [95:0] result_in_bank(input int bank, input logic [31:0] value);
+    for (int index = 2047; index >= 256; index--) begin
+      if (!result_written[bank][index]) begin
+        return {CMD_RESULT_WRITE, 3'(bank), 11'(index), 46'b0, value};
+      end
+    end
+    return '0;
+  endfunction
+
+  function automatic logic [95:0] root_to_result(input int block, input logic [95:0] result);
+    return {CMD_ROOT_WRITE, 8'(block), 53'b0, 1'b0, result[91:78], 1'b1, 8'b0, 2'b0, 3'b0, 2'd1};
+  endfunction
+
+  // Build one block for each error, and make the longest walk of the file uncorrectable
+  // The results of different sources sit in different banks, except the
+  // third uncorrectable one, which shares bank 0 with the first corrected one.
+  task automatic build_error_sources();
+    logic [95:0] results [SOURCES];
+    logic [95:0] node;
+    logic [95:0] long_result;
+    bit block_used [256];
+    int blocks [SOURCES];
+    int found;
+    int longest;
+    int levels;
+    walk_t outcome;
+
+    // Pick free blocks
+    for (int block = 0; block < 256; block++) begin
+      block_used[block] = 1'b0;
+    end
+    for (int index = 0; index < key_count; index++) begin
+      block_used[keys[index][111:104]] = 1'b1;
+    end
+    found = 0;
+    for (int block = 255; block >= 0 && found < SOURCE_LONG; block--) begin
+      if (!block_used[block]) begin
+        blocks[found] = block;
+        found++;
+      end
+    end
+    if (found < SOURCE_LONG) begin
+      miss("no free blocks for the capture rules");
+      return;
+    end
+
+    // Find the longest walk that hits
+    longest = -1;
+    levels = -1;
+    for (int index = 0; index < key_count; index++) begin
+      outcome = walk(keys[index][111:80]);
+      if (outcome.status == STATUS_HIT && outcome.error_kind == 3'(ERROR_NONE) && int'(outcome.levels) > levels) begin
+        longest = index;
+        levels = int'(outcome.levels);
+      end
+    end
+    if (longest < 0) begin
+      miss("no key hits for the long uncorrectable walk");
+      return;
+    end
+
+    // Write the results with their errors
+    for (int source = SOURCE_CORRECTED; source < SOURCE_LONG; source++) begin
+      results[source] = result_in_bank(bank_of_source(source), $urandom);
+      send_injected(results[source], kind_of_source(source) == ERROR_CORRECTED ? 4'b0100 : 4'b1000);
+    end
+    outcome = walk(keys[longest][111:80]);
+    long_result = {CMD_RESULT_WRITE, outcome.pointer, 46'b0,
+                   result_image[outcome.pointer[13:11]][outcome.pointer[10:0]][31:0]};
+    send_injected(long_result, 4'b1000);
+
+    // Write the node and the roots
+    node = {CMD_NODE_WRITE, 3'd3, 2'd1, 8'(free_node_index(3, 1)), 16'b0, 63'd0};
+    send_injected(node, 4'b0010);
+    send_injected({CMD_ROOT_WRITE, 8'(blocks[SOURCE_ROOT]), 84'b0}, 4'b0001);
+    send_injected({CMD_ROOT_WRITE, 8'(blocks[SOURCE_NODE]), 53'b0, 16'b0, node[86:79], 2'd1, 3'd3, 2'd2}, 4'b0000);
+    for (int source = SOURCE_CORRECTED; source < SOURCE_LONG; source++) begin
+      update_queue.push_back(root_to_result(blocks[source], results[source]));
+      apply_word(root_to_result(blocks[source], results[source]), 4'b0);
+    end
+    wait_engine_idle();
+
+    // Add one key for each and check what it meets
+    for (int source = 0; source < SOURCES; source++) begin
+      if (source == SOURCE_LONG) begin
+        source_key[source] = longest;
+      end else begin
+        source_key[source] = key_count;
+        keys[key_count] = {8'(blocks[source]), 24'($urandom), 80'b0};
+        key_count++;
+      end
+      outcome = walk(keys[source_key[source]][111:80]);
+      source_kind[source] = int'(outcome.error_kind);
+      source_pointer[source] = outcome.pointer;
+      if (source_kind[source] != kind_of_source(source)) begin
+        miss($sformatf("key %08h meets error %0d, expected %0d", keys[source_key[source]][111:80],
+                       source_kind[source], kind_of_source(source)));
+      end
+    end
+    $display("bench: core clock %0d: blocks %0d to %0d hold one error each, key %08h meets an uncorrectable result",
+             cycle, blocks[SOURCE_LONG - 1], blocks[0], keys[longest][111:80]);
+    $display("bench: that key reads %0d nodes", levels);
+  endtask
+
+  function automatic int bank_of_source(input int source);
+    case (source)
+      SOURCE_UNCORRECTABLE: return 1;
+      SOURCE_UNCORRECTABLE_2: return 2;
+      SOURCE_CORRECTED_2: return 3;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic int kind_of_source(input int source);
+    case (source)
+      SOURCE_ROOT: return ERROR_ROOT_PARITY;
+      SOURCE_NODE: return ERROR_NODE_PARITY;
+      SOURCE_CORRECTED, SOURCE_CORRECTED_2: return ERROR_CORRECTED;
+      default: return ERROR_UNCORRECTABLE;
+    endcase
+  endfunction
+
+  // Read the capture and its pointer
+  // The pointer is checked for ECC errors alone, because a parity error has
+  // no result pointer.
+  task automatic expect_capture(input string what, input int source, input int pipe, input logic [15:0] tag,
+                                input bit dropped);
+    logic [31:0] expected;
+    expected = {1'b1, dropped, 2'(source_kind[source]), 1'b0, 3'(pipe), 8'b0, tag};
+    expect_register(REG_ERR_CAPTURE, expected, $sformatf("ERR_CAPTURE after %s", what));
+    if (source_kind[source] >= ERROR_CORRECTED) begin
+      expect_register(REG_ERR_CAPTURE_PTR, {18'b0, source_pointer[source]},
+                      $sformatf("ERR_CAPTURE_PTR after %s", what));
+    end
+  endtask
+
+  task automatic check_error_counts();
+    expect_register(REG_ERR_ROOT_PARITY, 32'(error_kind_seen[0]), "ERR_ROOT_PARITY");
+    expect_register(REG_ERR_NODE_PARITY, 32'(error_kind_seen[1]), "ERR_NODE_PARITY");
+    expect_register(REG_ERR_ECC_CORRECTED, 32'(error_kind_seen[2]), "ERR_ECC_CORRECTED");
+    expect_register(REG_ERR_ECC_UNCORRECTABLE, 32'(error_kind_seen[3]), "ERR_ECC_UNCORRECTABLE");
+  endtask
+
+  // Send errors one at a time
+  // After each step the capture must hold the error at position held[step].
+  // Bit 30 is clear after the first error and set after the second.
+  task automatic capture_sequence(input string name, input int sources [$], input int pipes [$], input int held [$]);
+    logic [15:0] tags [$];
+    string what;
+    clear_counters();
+    expect_register(REG_ERR_CAPTURE, 32'd0, "ERR_CAPTURE after the clear");
+    foreach (sources[step]) begin
+      send_single(source_key[sources[step]], pipes[step]);
+      tags.push_back(error_tag[pipes[step]]);
+      what = $sformatf("step %0d of %s", step, name);
+      expect_capture(what, sources[held[step]], pipes[held[step]], tags[held[step]], step > 0);
+      check_error_counts();
+    end
+    $display("bench: core clock %0d: %s checked, the capture must hold error %0d of pipe %0d", cycle, name,
+             source_kind[sources[held[sources.size() - 1]]], pipes[held[sources.size() - 1]]);
+  endtask
+
+  // Send errors on several pipes on one half edge
+  // Lookups of one kind on different pipes and banks leave the result table
+  // on one clock, so a severe error on the lowest of those pipes must be held.
+  // That the results reach their ports on one half edge is checked first.
+  task automatic capture_together(input string name, input int sources [$], input int pipes [$], input int held);
+    bit held_severe;
+    clear_counters();
+    foreach (pipes[position]) begin
+      stream_keys[pipes[position]].delete();
+      stream_keys[pipes[position]].push_back(source_key[sources[position]]);
+      stream_next[pipes[position]] = 0;
+      stream_once[pipes[position]] = 1'b1;
+      offer_percent[pipes[position]] = 100;
+    end
+    wait_drive();
+    wait_drive();
+    while (in_flight_total() > 0) begin
+      @(negedge core_clk);
+    end
+    stop_sources();
+    foreach (pipes[position]) begin
+      stream_once[pipes[position]] = 1'b0;
+    end
+    held_severe = source_kind[sources[held]] != ERROR_CORRECTED;
+    foreach (pipes[position]) begin
+      if ((source_kind[sources[position]] != ERROR_CORRECTED) == held_severe
+          && error_cycle[pipes[position]] != error_cycle[pipes[held]]) begin
+        miss($sformatf("%s: pipe %0d result at core clock %0d, pipe %0d at %0d, so the errors were not on one clock",
+                       name, pipes[position], error_cycle[pipes[position]], pipes[held], error_cycle[pipes[held]]));
+      end
+    end
+    expect_capture(name, sources[held], pipes[held], error_tag[pipes[held]], 1'b1);
+    check_error_counts();
+    $display("bench: core clock %0d: %s on one clock checked, the capture must hold error %0d of pipe %0d", cycle, name,
+             source_kind[sources[held]], pipes[held]);
+  endtask
+
+  // Offer keys together and wait until all are accepted
+  task automatic offer_together(input int sources [$], input int pipes [$], output logic [15:0] tags [$]);
+    int waited;
+    int accepted;
+    foreach (pipes[position]) begin
+      stream_keys[pipes[position]].delete();
+      stream_keys[pipes[position]].push_back(source_key[sources[position]]);
+      stream_next[pipes[position]] = 0;
+      stream_once[pipes[position]] = 1'b1;
+      offer_percent[pipes[position]] = 100;
+    end
+    waited = 0;
+    accepted = 0;
+    while (accepted < pipes.size() && waited < 200) begin
+      @(negedge core_clk);
+      waited++;
+      accepted = 0;
+      foreach (pipes[position]) begin
+        accepted += int'(outstanding[pipes[position]] > 0);
+      end
+    end
+    tags.delete();
+    foreach (pipes[position]) begin
+      offer_percent[pipes[position]] = 0;
+      stream_once[pipes[position]] = 1'b0;
+      tags.push_back(tag_of(pipes[position], tag_count[pipes[position]] - 1));
+    end
+    if (accepted < pipes.size()) begin
+      miss($sformatf("only %0d of %0d pipes accepted their keys", accepted, pipes.size()));
+    end
+  endtask
+
+  // Judge errors against a clear
+  // The result counter of a pipe counts the same return as the error
+  // counters and the capture, on the same clock and under the same clear, so
+  // it tells on which side of the clear each error fell. An error before the
+  // clear or on its clock is neither counted nor held. The errors after it
+  // are counted and held as the rule gives, with bit 30 set only for more
+  // than one. The read just after the clear shows the empty capture, one of
+  // those errors alone, or the final capture.
+  task automatic judge_clear(input string what, input int sources [$], input int pipes [$], input logic [15:0] tags [$],
+                             input logic [31:0] first_read, inout int after);
+    logic [31:0] results [$];
+    logic [31:0] value;
+    logic [31:0] capture;
+    logic [31:0] pointer;
+    logic [31:0] expected;
+    logic [31:0] expected_pointer;
+    int counts [4];
+    int counted;
+    int held;
+    bit first_fits;
+    for (int kind = 0; kind < 4; kind++) begin
+      counts[kind] = 0;
+    end
+    counted = 0;
+    held = -1;
+    foreach (pipes[position]) begin
+      axi_read(REG_RESULTS_PIPE + 16'(4 * pipes[position]), value, RESP_OKAY);
+      results.push_back(value);
+      if (value > 32'd1) begin
+        miss($sformatf("%s: RESULTS_PIPE_%0d reads %0d for one key", what, pipes[position], value));
+      end else if (value == 32'd1) begin
+        counts[source_kind[sources[position]]]++;
+        counted++;
+        if (held < 0 || (source_kind[sources[held]] == ERROR_CORRECTED
+                         && source_kind[sources[position]] != ERROR_CORRECTED)) begin
+          held = position;
+        end
+      end
+    end
+    for (int kind = 0; kind < 4; kind++) begin
+      axi_read(REG_ERR_ROOT_PARITY + 16'(4 * kind), value, RESP_OKAY);
+      if (value != 32'(counts[kind])) begin
+        miss($sformatf("%s: error counter %0d reads %0d, expected %0d from the result counters", what, kind, value,
+                       counts[kind]));
+      end
+    end
+    expected = '0;
+    expected_pointer = '0;
+    if (held >= 0) begin
+      expected = {1'b1, counted > 1, 2'(source_kind[sources[held]]), 1'b0, 3'(pipes[held]), 8'b0, tags[held]};
+      expected_pointer = {18'b0, source_pointer[sources[held]]};
+    end
+    axi_read(REG_ERR_CAPTURE, capture, RESP_OKAY);
+    axi_read(REG_ERR_CAPTURE_PTR, pointer, RESP_OKAY);
+    if (capture != expected) begin
+      miss($sformatf("%s: ERR_CAPTURE reads %08h after %0d errors counted, expected %08h", what, capture, counted,
+                     expected));
+    end
+    if ((held < 0 || source_kind[sources[held]] >= ERROR_CORRECTED) && pointer != expected_pointer) begin
+      miss($sformatf("%s: ERR_CAPTURE_PTR reads %08h, expected %08h", what, pointer, expected_pointer));
+    end
+    first_fits = first_read == 32'd0 || first_read == expected;
+    foreach (pipes[position]) begin
+      if (results[position] == 32'd1
+          && first_read == {1'b1, 1'b0, 2'(source_kind[sources[position]]), 1'b0, 3'(pipes[position]), 8'b0,
+                            tags[position]}) begin
+        first_fits = 1'b1;
+      end
+    end
+    if (!first_fits) begin
+      miss($sformatf("%s: ERR_CAPTURE read %08h just after the clear, expected 0 or what the later errors give", what,
+                     first_read));
+    end
+    after += counted;
+  endtask
+
+  // Sweep a clear by CONTROL[8] across errors
+  // The clear moves by one half clock a step, from before the errors' return
+  // to after them. A clear falls on the clock after a half edge, as does an
+  // error that meets no other lookup, so the two lookups here want the same
+  // result bank and one of them returns a clock late. Which one depends on
+  // the exit priority, which rotates every clock, so the sweep is repeated at
+  // each half edge of eight core clocks. Every step starts from an empty
+  // capture. The read of ERR_CAPTURE is issued with the write, so it is
+  // served next.
+  task automatic clear_across_errors(input string name, input int sources [$], input int pipes [$], input int steps);
+    logic [15:0] tags [$];
+    logic [31:0] first_read;
+    string what;
+    int after;
+    after = 0;
+    for (int step = 0; step < 4 * steps; step++) begin
+      what = $sformatf("clear %0d half clocks after %s, start %0d", step % steps, name, step / steps);
+      clear_counters();
+      do begin
+        wait_drive();
+      end while ((cycle % 8) / 2 != step / steps);
+      offer_together(sources, pipes, tags);
+      repeat (step % steps) begin
+        wait_drive();
+      end
+      fork
+        axi_write(REG_CONTROL, 32'h100, RESP_OKAY);
+        axi_read(REG_ERR_CAPTURE, first_read, RESP_OKAY);
+      join
+      if (axi_read_edge - axi_write_edge > 2) begin
+        miss($sformatf("%s: read on edge %0d, %0d core clocks after the write", what, axi_read_edge,
+                       axi_read_edge - axi_write_edge));
+      end
+      while (in_flight_total() > 0) begin
+        @(negedge core_clk);
+      end
+      judge_clear(what, sources, pipes, tags, first_read, after);
+    end
+    clear_counters();
+    $display("bench: core clock %0d: %0d of %0d errors of %s counted over %0d clears by CONTROL[8]", cycle, after,
+             4 * steps * pipes.size(), name, 4 * steps);
+    if (after == 0 || after == 4 * steps * pipes.size()) begin
+      miss($sformatf("clears by CONTROL[8] never crossed the errors of %s", name));
+    end
+  endtask
+
+  // Sweep a half reset across one error
+  // The half reset starts one core clock later a step, so the end of its
+  // clear moves from before the error's return to after it. The result is
+  // dropped at the pipe port, because the reset discarded its lookup, but
+  // the top still counts it if it returns after the clear.
+  task automatic half_reset_across_error(input string name, input int source, input int pipe, input int steps);
+    logic [15:0] tags [$];
+    logic [31:0] first_read;
+    string what;
+    int after;
+    after = 0;
+    for (int delay = 0; delay < steps; delay++) begin
+      what = $sformatf("half reset %0d core clocks after %s", delay, name);
+      offer_together('{source}, '{pipe}, tags);
+      wait_cycles(delay);
+      assert_resets(1'b0, 1'b1, 1'b0);
+      wait_cycles(RESET_CYCLES);
+      release_resets(1'b0, 1'b1, 1'b0);
+      axi_read(REG_ERR_CAPTURE, first_read, RESP_OKAY);
+      wait_cycles(64);
+      judge_clear(what, '{source}, '{pipe}, tags, first_read, after);
+    end
+    $display("bench: core clock %0d: %0d of %0d half resets ended before the error of %s", cycle, after, steps, name);
+    if (after == 0 || after == steps) begin
+      miss($sformatf("half resets never crossed the error of %s", name));
+    end
+  endtask
+
   function automatic int free_node_index(input int stage, input int bank);
     for (int index = 255; index >= 0; index--) begin
       if (!node_written[stage][bank][index]) begin
