--- a/tb/hoheria_tcc_tb.sv
+++ b/tb/hoheria_tcc_tb.sv
@@ -49,8 +49,14 @@
   localparam int     CORE_RESET_STAGES = 4;
   localparam int     AXI_RESET_STAGES  = 2;
   localparam int     SWEEP_CYCLES      = 24;
+  localparam int     SEARCH_TRIES      = 1000;
 
-  localparam logic [31:0] INFO_VALUE   = {16'd0, 8'(FRAME_LATENCY), 4'(QUADRANT_COUNT), 4'(LANE_COUNT)};
+  localparam int EMPTY_ZERO     = 0;
+  localparam int EMPTY_WINDOW   = 1;
+  localparam int EMPTY_LEFT_OUT = 2;
+  localparam int EMPTY_KINDS    = 3;
+
+  localparam logic [31:0] INFO_VALUE   = {12'd0, 4'(REVISION), 8'(FRAME_LATENCY), 4'(QUADRANT_COUNT), 4'(LANE_COUNT)};
   localparam logic [11:0] GAIN_RESET   = 12'd1024;
   localparam logic [9:0]  HIGH_RESET   = 10'd1023;
 
@@ -60,6 +66,7 @@
 
   typedef struct packed {
     logic                                                        run;
+    logic                                                        skip;
     logic [9:0]                                                  low;
     logic [9:0]                                                  high;
     logic [QUADRANT_COUNT-1:0][CHANNEL_COUNT-1:0][GAIN_BITS-1:0] gains;
@@ -74,6 +81,7 @@
     logic [31:0] new_image;
     longint      accept_edge;
     longint      done_edge;
+    longint      bvalid_edge;
     bit          void_entry;
   } change_t;
 
@@ -100,6 +108,11 @@
     bit                                         can_skip;
     int                                         candidate_count;
     logic [MAX_CANDIDATES-1:0][FRAME_BITS-1:0]  candidates;
+    bit                                         skip_clear;
+    bit                                         skip_set;
+    bit                                         skip_edge;
+    bit                                         skip_early;
+    bit                                         skip_old;
   } crossing_t;
 
   typedef struct {
@@ -309,6 +322,18 @@
   bit          expect_r;
   bit          random_ready;
 
+  // skipped frames
+  int          empty_share;
+  int          count_slack;
+  int          write_change_id;
+  bit          bvalid_before;
+  int          skipped_frames;
+  int          sent_counts[$];
+  int          skip_edge_frames;
+  int          skip_early_old;
+  int          skip_early_new;
+  int          measured_skipped;
+
   // ==========================================================================
   // Checks, transfers and sequences
   // ==========================================================================
@@ -431,9 +456,14 @@
       return {6'd0, cfg.high, 6'd0, cfg.low};
     endfunction
 
+    static function automatic logic [31:0] ctrl_image(config_t cfg);
+      return {30'd0, cfg.skip, cfg.run};
+    endfunction
+
     static function automatic config_t reset_config();
       config_t cfg;
       cfg.run  = 1'b0;
+      cfg.skip = 1'b0;
       cfg.low  = 10'd0;
       cfg.high = HIGH_RESET;
       for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
@@ -448,7 +478,10 @@
 
     static function automatic config_t with_change(config_t cfg, change_t change);
       case (change.kind)
-        CHANGE_RUN:    cfg.run = change.new_image[0];
+        CHANGE_RUN: begin
+          cfg.run  = change.new_image[0];
+          cfg.skip = change.new_image[1];
+        end
         CHANGE_WINDOW: begin
           cfg.low  = change.new_image[9:0];
           cfg.high = change.new_image[25:16];
@@ -604,6 +637,62 @@
       crossing.evaluated = 1'b1;
     endfunction
 
+    // SKIP_EMPTY as the output register may see it when the crossing's frame
+    // is loaded. A CTRL write is certain from the core edge that raised its
+    // BVALID, and never seen by a frame loaded before it was accepted.
+    static function automatic void judge_skip(inout crossing_t crossing);
+      longint load_edge;
+      logic   value;
+      load_edge            = crossing.start_edge + FRAME_LATENCY;
+      value                = base_config.skip;
+      crossing.skip_clear  = !value;
+      crossing.skip_set    = value;
+      crossing.skip_edge   = 1'b0;
+      crossing.skip_early  = 1'b0;
+      crossing.skip_old    = value;
+      foreach (changes[index]) begin
+        if (changes[index].void_entry || changes[index].kind != CHANGE_RUN) continue;
+        if (changes[index].accept_edge == NEVER || changes[index].accept_edge >= load_edge) continue;
+        if (changes[index].bvalid_edge <= load_edge) begin
+          value               = changes[index].new_image[1];
+          crossing.skip_clear = !value;
+          crossing.skip_set   = value;
+          crossing.skip_early = 1'b0;
+          if (changes[index].bvalid_edge == load_edge && changes[index].old_image[1] != value)
+            crossing.skip_edge = 1'b1;
+        end else begin
+          if (changes[index].new_image[1]) crossing.skip_set = 1'b1;
+          else crossing.skip_clear = 1'b1;
+          if (changes[index].old_image[1] != changes[index].new_image[1]) begin
+            crossing.skip_early = 1'b1;
+            crossing.skip_old   = changes[index].old_image[1];
+          end
+        end
+      end
+    endfunction
+
+    // What the output register may do with the crossing's frame, by the model
+    static function automatic void skip_outcomes(crossing_t crossing, output bit send_empty, output bit send_full,
+                                                 output bit skip);
+      logic [3:0] count;
+      logic       valid;
+      frame_t     sent;
+      send_empty = 1'b0;
+      send_full  = 1'b0;
+      skip       = 1'b0;
+      for (int index = 0; index < crossing.candidate_count; index++) begin
+        for (int value = 0; value < 2; value++) begin
+          if (value == 0 && !crossing.skip_clear) continue;
+          if (value == 1 && !crossing.skip_set) continue;
+          count = 4'(frame_count);
+          output_register(count, crossing.candidates[index], 1'(value), valid, sent);
+          if (!valid) skip = 1'b1;
+          else if (sent[123]) send_full = 1'b1;
+          else send_empty = 1'b1;
+        end
+      end
+    endfunction
+
     // ========================================================================
     // Crossing capture from the driven words
     // ========================================================================
@@ -710,19 +799,43 @@
         if (matched_first && !matched_last) frames_ambiguous_old++;
         if (matched_last && !matched_first) frames_ambiguous_new++;
       end
-      if (got[127:124] != 4'(frame_count)) begin
-        fail($sformatf("frame at edge %0d has COUNT %0d, expected %0d", edge_number, got[127:124], frame_count % 16));
+      // A crossing that may have been skipped or never started leaves COUNT
+      // one step open each.
+      if (int'(4'(got[127:124] - 4'(frame_count))) > count_slack) begin
+        if (count_slack == 0)
+          fail($sformatf("frame at edge %0d has COUNT %0d, expected %0d", edge_number, got[127:124], frame_count % 16));
+        else
+          fail($sformatf("frame at edge %0d has COUNT %0d, expected %0d to %0d", edge_number, got[127:124],
+                         frame_count % 16, (frame_count + count_slack) % 16));
         frame_count = int'(got[127:124]);
+      end else begin
+        frame_count += int'(4'(got[127:124] - 4'(frame_count)));
       end
+      count_slack = 0;
+    endfunction
+
+    static function automatic void bvalid_rose(longint edge_number);
+      int index;
+      index = change_index(write_change_id);
+      if (index >= 0 && changes[index].bvalid_edge == NEVER) changes[index].bvalid_edge = edge_number;
+      write_change_id = -1;
     endfunction
 
     static function automatic void check_outputs(longint edge_number);
       crossing_t crossing;
       bit        due;
       longint    oldest;
+      bit        send_empty;
+      bit        send_full;
+      bit        skip;
 
       if (!judging) return;
-      if (edge_number == count_clear_edge) frame_count = 0;
+      if (edge_number == count_clear_edge) begin
+        frame_count = 0;
+        count_slack = 0;
+      end
+      if (s_axi_bvalid && !bvalid_before) bvalid_rose(edge_number);
+      bvalid_before = s_axi_bvalid;
 
       if (!ser_valid && ser_frame != '0) fail($sformatf("ser_frame is %h while ser_valid is 0", ser_frame));
 
@@ -734,7 +847,20 @@
       due = expected.size() > 0 && expected[0].start_edge + FRAME_LATENCY == edge_number;
       if (due) begin
         crossing = expected.pop_front();
-        if (!crossing.evaluated) evaluate_crossing(crossing);
+        if (!crossing.evaluated) begin
+          evaluate_crossing(crossing);
+          judge_skip(crossing);
+        end
+        skip_outcomes(crossing, send_empty, send_full, skip);
+
+        // empty frames at the edge of a SKIP_EMPTY write
+        if (crossing.can_send && !crossing.can_skip && !send_full) begin
+          if (crossing.skip_edge) skip_edge_frames++;
+          if (crossing.skip_early && crossing.skip_clear && crossing.skip_set) begin
+            if (!ser_valid == crossing.skip_old) skip_early_old++;
+            else skip_early_new++;
+          end
+        end
       end
 
       if (ser_valid) begin
@@ -747,6 +873,10 @@
         if (due && crossing.can_send) begin
           record_latency(FRAME_LATENCY);
           check_frame(edge_number, crossing);
+          if (!ser_frame[123] && !send_empty) fail($sformatf("empty frame at edge %0d sent with SKIP_EMPTY at 1", edge_number));
+          if (measuring && measured_frames > 1)
+            measured_skipped += int'(4'(ser_frame[127:124] - 4'(sent_counts[$]) - 4'd1));
+          sent_counts.push_back(int'(ser_frame[127:124]));
           frame_count++;
           last_framed_start = crossing.start_edge;
           if (verbose) $display("  frame %0d: %s", edge_number, frame_text(ser_frame));
@@ -759,6 +889,14 @@
           if (missed.size() > 0) record_latency(int'(edge_number - missed.pop_front()));
           else if (expected.size() > 0) record_latency(int'(edge_number - expected[0].start_edge));
         end
+      end else if (due && crossing.can_send && skip) begin
+        if (crossing.can_skip) begin
+          count_slack++;
+        end else begin
+          frame_count++;
+          skipped_frames++;
+        end
+        if (verbose) $display("  skipped %0d: crossing at edge %0d", edge_number, crossing.start_edge);
       end else if (due && !crossing.can_skip) begin
         fail($sformatf("no frame at edge %0d for the crossing at edge %0d", edge_number, crossing.start_edge));
         missed.push_back(crossing.start_edge);
@@ -834,7 +972,7 @@
       value = '0;
       care  = '1;
       case (target.kind)
-        REG_CTRL:   value = {31'd0, cur.run};
+        REG_CTRL:   value = ctrl_image(cur);
         REG_STATUS: begin
           busy  = busy_expectation(core_edge);
           value = {24'd0, marker_err, 3'd0, busy == BUSY_ONE};
@@ -874,7 +1012,7 @@
       case (target.kind)
         REG_CTRL: begin
           op.write_rule = EXPECT_OKAY;
-          old_image     = {31'd0, cur.run};
+          old_image     = ctrl_image(cur);
           change.kind   = CHANGE_RUN;
         end
         REG_WINDOW: begin
@@ -911,6 +1049,7 @@
         change.new_image   = merge_bytes(old_image, op.wdata, op.wstrb);
         change.accept_edge = edge_number;
         change.done_edge   = NEVER;
+        change.bvalid_edge = NEVER;
         change.void_entry  = 1'b0;
         changes.push_back(change);
         cur          = with_change(cur, change);
@@ -920,6 +1059,7 @@
           busy_seen_zero   = 1'b0;
         end
       end
+      write_change_id = op.change_id;
     endfunction
 
     // A read taken after the core reset fell is answered, if at all, before
@@ -996,6 +1136,7 @@
         if (index >= 0) begin
           if (okay) begin
             changes[index].done_edge = done_edge(changes[index].kind, op.b_first_edge);
+            if (changes[index].bvalid_edge == NEVER) changes[index].bvalid_edge = op.b_first_edge - 2;
             if (changes[index].kind == CHANGE_RUN) run_settled_edge = op.b_first_edge;
           end else begin
             void_change(op.change_id);
@@ -1040,7 +1181,8 @@
       if (!same) return 1'b0;
 
       if (op.rdata == changes[index].new_image) begin
-        changes[index].done_edge = op.r_edge;
+        changes[index].done_edge   = op.r_edge;
+        changes[index].bvalid_edge = op.r_edge;
         if (changes[index].kind == CHANGE_RUN) run_settled_edge = op.r_edge;
       end else if (op.rdata == changes[index].old_image) begin
         void_change(pending_change_id);
@@ -1305,6 +1447,7 @@
         if (expected[index].start_edge + FRAME_LATENCY <= fall_edge + CORE_RESET_STAGES) begin
           expected[index].may_drop = expected[index].start_edge + FRAME_LATENCY > fall_edge;
           evaluate_crossing(expected[index]);
+          judge_skip(expected[index]);
           kept.push_back(expected[index]);
         end
       end
@@ -2259,6 +2402,381 @@
     endtask
 
     // ========================================================================
+    // Crossings with and without a passing cell
+    // ========================================================================
+
+    static function automatic logic [DATA_BITS-1:0] zero_energy(logic [DATA_BITS-1:0] words);
+      for (int lane = 0; lane < LANE_COUNT; lane++) words[WORD_BITS*lane +: 12] = '0;
+      return words;
+    endfunction
+
+    // The model's judgement under the registers as they stand, so only for
+    // stimulus while no WINDOW or GAIN write is in flight
+    static function automatic logic crossing_passes(crossing_cycles_t cycles);
+      crossing_t crossing;
+      frame_t    frame;
+      crossing.start_edge = core_edge;
+      crossing.left_out   = '0;
+      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
+        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
+          crossing.data[quadrant][slot]  = cycles[slot].data[quadrant];
+          crossing.valid[quadrant][slot] = cycles[slot].valid[quadrant];
+        end
+      end
+      capture_coefs(crossing);
+      frame = crossing_frame(crossing, cur);
+      return frame[123];
+    endfunction
+
+    // Random words in a few cells, of one quadrant or of any, and zero
+    // energy in the rest
+    static function automatic crossing_cycles_t sparse_crossing(int cells, int quadrant = -1);
+      crossing_cycles_t                          cycles;
+      logic [QUADRANT_COUNT-1:0][SLOT_COUNT-1:0] keep;
+      keep = '0;
+      repeat (cells) keep[(quadrant < 0) ? $urandom_range(3, 0) : quadrant][$urandom_range(2, 0)] = 1'b1;
+      cycles = random_crossing();
+      for (int slot = 0; slot < SLOT_COUNT; slot++)
+        for (int other = 0; other < QUADRANT_COUNT; other++)
+          if (!keep[other][slot]) cycles[slot].data[other] = zero_energy(cycles[slot].data[other]);
+      return cycles;
+    endfunction
+
+    static function automatic crossing_cycles_t passing_crossing();
+      crossing_cycles_t cycles;
+      int               tries;
+      tries = 0;
+      do begin
+        cycles = sparse_crossing($urandom_range(12, 1));
+        tries++;
+      end while (!crossing_passes(cycles) && tries < SEARCH_TRIES);
+      return cycles;
+    endfunction
+
+    // Zero energy, every cell outside the window, or the only passing cells
+    // in a quadrant that is left out for its marker. The window and left-out
+    // kinds fall back to zero energy where the window passes every cell.
+    static function automatic crossing_cycles_t empty_crossing(int kind);
+      crossing_cycles_t cycles;
+      int               quadrant;
+      int               tries;
+      tries = 0;
+      case (kind)
+        EMPTY_WINDOW: begin
+          do begin
+            cycles = sparse_crossing($urandom_range(3, 1));
+            tries++;
+          end while (crossing_passes(cycles) && tries < SEARCH_TRIES);
+          if (crossing_passes(cycles)) return empty_crossing(EMPTY_ZERO);
+        end
+        EMPTY_LEFT_OUT: begin
+          quadrant = $urandom_range(3, 1);
+          do begin
+            cycles = sparse_crossing($urandom_range(3, 1), quadrant);
+            tries++;
+          end while (!crossing_passes(cycles) && tries < SEARCH_TRIES);
+          if (!crossing_passes(cycles)) return empty_crossing(EMPTY_ZERO);
+          cycles[0].marker[quadrant] = 1'b0;
+          if ($urandom_range(1, 0)) cycles[1].marker[quadrant] = 1'b1;
+        end
+        default: begin
+          cycles = random_crossing();
+          for (int quadrant_index = 0; quadrant_index < QUADRANT_COUNT; quadrant_index++) begin
+            cycles[0].data[quadrant_index] = zero_energy(cycles[0].data[quadrant_index]);
+            for (int slot = 1; slot < SLOT_COUNT; slot++) begin
+              if ($urandom_range(1, 0)) cycles[slot].valid[quadrant_index] = 1'b0;
+              else cycles[slot].data[quadrant_index] = zero_energy(cycles[slot].data[quadrant_index]);
+            end
+          end
+        end
+      endcase
+      return cycles;
+    endfunction
+
+    static function automatic crossing_cycles_t traffic_crossing();
+      if (empty_share == 0) return random_crossing();
+      if ($urandom_range(99, 0) < empty_share) return empty_crossing($urandom_range(EMPTY_KINDS - 1, 0));
+      return passing_crossing();
+    endfunction
+
+    // A window narrow enough that most cells miss it
+    static function automatic logic [31:0] narrow_window();
+      int low;
+      low = int'($urandom_range(700, 100));
+      return {6'd0, 10'(low + int'($urandom_range(160, 40))), 6'd0, 10'(low)};
+    endfunction
+
+    static task automatic set_ctrl(input bit run, input bit skip);
+      axi_write(ADDR_CTRL, {30'd0, skip, run});
+    endtask
+
+    static task automatic skip_start_state(input int segment_count);
+      start_state(segment_count, 1'b1, 1'b0);
+      axi_write(ADDR_WINDOW, narrow_window());
+      set_ctrl(1'b1, 1'b1);
+      wait_core(8);
+    endtask
+
+    // ========================================================================
+    // Test: CTRL and INFO of the metal-only change
+    // ========================================================================
+
+    static task automatic test_skip_registers();
+      logic [31:0] values[$];
+
+      check_reset_values();
+      values = '{32'h2, 32'h3, 32'h1, 32'h0, 32'hffff_fffe, 32'hffff_ffff, 32'h0000_0002, 32'hffff_fffc};
+      foreach (values[index]) begin
+        axi_write(ADDR_CTRL, values[index]);
+        check_read(ADDR_CTRL | 17'($urandom_range(3, 0)));
+      end
+
+      // every strobe pattern
+      for (int strobes = 0; strobes < 16; strobes++) begin
+        axi_write(ADDR_CTRL, $urandom(), 4'(strobes));
+        check_read(ADDR_CTRL);
+      end
+
+      axi_write(ADDR_INFO, $urandom());
+      check_read(ADDR_INFO | 17'($urandom_range(3, 0)));
+      set_ctrl(1'b0, 1'b0);
+      check_reset_values();
+    endtask
+
+    // ========================================================================
+    // Test: CTRL writes without byte strobe 0
+    // ========================================================================
+
+    static task automatic strobe_round(input bit run, input bit skip);
+      int skipped;
+      set_ctrl(run, skip);
+      skipped = skipped_frames;
+      for (int index = 0; index < 8; index++) begin
+        axi_write(ADDR_CTRL, ($urandom() & ~32'h3) | {30'd0, !skip, !run}, 4'($urandom_range(7, 0) << 1));
+        check_read(ADDR_CTRL);
+        wait_crossings(6);
+      end
+      $display("CTRL strobes without byte 0, RUN %0d SKIP_EMPTY %0d: %0d frames skipped", run, skip,
+               skipped_frames - skipped);
+      if (run && skip && skipped_frames == skipped) fail("no frame skipped with SKIP_EMPTY at 1");
+      if (!skip && skipped_frames != skipped) fail("frames skipped with SKIP_EMPTY at 0");
+    endtask
+
+    static task automatic test_skip_strobe();
+      skip_start_state(2);
+      empty_share  = 50;
+      auto_traffic = 1'b1;
+      wait_crossings(10);
+      strobe_round(1'b1, 1'b1);
+      strobe_round(1'b1, 1'b0);
+      strobe_round(1'b0, 1'b1);
+      stop_traffic();
+      empty_share = 0;
+    endtask
+
+    // ========================================================================
+    // Test: empty frames skipped
+    // ========================================================================
+
+    // Kinds 0 to 2 are empty crossings, 3 has a passing cell, and 4 is cut
+    // short by the next marker.
+    static task automatic send_kind(input int kind, input int gap);
+      crossing_cycles_t crossing;
+      case (kind)
+        3: send(passing_crossing(), gap);
+        4: begin
+          if ($urandom_range(1, 0)) crossing = passing_crossing();
+          else crossing = empty_crossing($urandom_range(EMPTY_KINDS - 1, 0));
+          cycle_queue.push_back(crossing[0]);
+          if ($urandom_range(1, 0)) cycle_queue.push_back(crossing[1]);
+        end
+        default: send(empty_crossing(kind), gap);
+      endcase
+    endtask
+
+    static task automatic skip_round(input bit skip);
+      int kinds[$];
+      int sent;
+      int skipped;
+
+      set_ctrl(1'b1, skip);
+      wait_core(8);
+      sent    = frames_seen;
+      skipped = skipped_frames;
+      for (int repeat_index = 0; repeat_index < 8; repeat_index++)
+        for (int kind = 0; kind < 5; kind++) kinds.push_back(kind);
+      kinds.shuffle();
+      foreach (kinds[index]) send_kind(kinds[index], $urandom_range(3, 0) / 2);
+      send(passing_crossing());
+      wait_drained();
+
+      $display("SKIP_EMPTY %0d: %0d frames sent, %0d skipped", skip, frames_seen - sent, skipped_frames - skipped);
+      if (skip && skipped_frames - skipped != 24) fail("skipped frames differ from the 24 empty crossings sent");
+      if (!skip && skipped_frames != skipped) fail("frames skipped with SKIP_EMPTY at 0");
+    endtask
+
+    static task automatic test_skip_empty();
+      skip_start_state(2);
+      skip_round(1'b1);
+      skip_round(1'b0);
+      skip_round(1'b1);
+      check_read(ADDR_STATUS);
+    endtask
+
+    // ========================================================================
+    // Test: COUNT across runs of skipped crossings
+    // ========================================================================
+
+    // The second pass puts idle cycles between the crossings and one crossing
+    // cut short by a new marker into each gap, and neither steps COUNT.
+    static task automatic test_skip_gaps();
+      int gaps[$];
+      int first;
+      int cut;
+
+      skip_start_state(2);
+      gaps = '{15, 16, 17, 1, 0};
+      for (int spaced = 0; spaced < 2; spaced++) begin
+        foreach (gaps[index]) begin
+          first = sent_counts.size();
+          cut   = spaced ? $urandom_range(gaps[index], 0) : -1;
+          send(passing_crossing(), spaced * $urandom_range(2, 0));
+          for (int empty = 0; empty < gaps[index]; empty++) begin
+            if (empty == cut) send_kind(4, 0);
+            send(empty_crossing($urandom_range(EMPTY_KINDS - 1, 0)), spaced * $urandom_range(2, 0));
+          end
+          send(passing_crossing());
+          wait_drained();
+
+          if (sent_counts.size() != first + 2) begin
+            fail($sformatf("%0d frames around a gap of %0d empty crossings, expected 2", sent_counts.size() - first,
+                           gaps[index]));
+          end else begin
+            $display("gap of %0d skipped crossings: COUNT %0d, then %0d", gaps[index], sent_counts[first],
+                     sent_counts[first + 1]);
+            if (sent_counts[first + 1] != (sent_counts[first] + gaps[index] + 1) % 16)
+              fail($sformatf("COUNT %0d after %0d skipped crossings from COUNT %0d", sent_counts[first + 1],
+                             gaps[index], sent_counts[first]));
+          end
+        end
+      end
+    endtask
+
+    // ========================================================================
+    // Test: SKIP_EMPTY written during traffic
+    // ========================================================================
+
+    // A frame loaded on or after the core edge that raised BVALID of the CTRL
+    // write sees the new value. The writes start at each phase of the frame
+    // cadence, so empty frames fall on both sides of that edge.
+    static task automatic test_skip_write();
+      skip_start_state(2);
+      set_ctrl(1'b1, 1'b0);
+      empty_share  = 85;
+      auto_traffic = 1'b1;
+      wait_crossings(12);
+
+      for (int index = 0; index < 24; index++) begin
+        do wait_core(1); while (core_edge[0] || (core_edge + 1 - last_start_edge) % 3 != index % 3);
+        set_ctrl(1'b1, !cur.skip);
+        wait_core(36 + index % 4);
+      end
+      stop_traffic();
+      empty_share = 0;
+
+      $display("SKIP_EMPTY writes: %0d empty frames loaded on the BVALID edge, %0d earlier with the old value, %0d with the new",
+               skip_edge_frames, skip_early_old, skip_early_new);
+      if (skip_edge_frames == 0) fail("no empty frame was loaded on the edge that raised BVALID of a CTRL write");
+      if (skip_early_old + skip_early_new == 0) fail("no empty frame was loaded between a CTRL write and its BVALID");
+    endtask
+
+    // ========================================================================
+    // Test: resets with SKIP_EMPTY at 1
+    // ========================================================================
+
+    static task automatic test_skip_reset();
+      int first;
+      int skipped;
+
+      check_read(ADDR_CTRL);
+      skip_start_state(2);
+      empty_share  = 50;
+      auto_traffic = 1'b1;
+
+      // core reset alone: SKIP_EMPTY clears, frames are sent again and COUNT restarts
+      for (int round = 0; round < 4; round++) begin
+        axi_write(ADDR_WINDOW, narrow_window());
+        set_ctrl(1'b1, 1'b1);
+        wait_crossings($urandom_range(14, 8));
+        random_phase(3);
+        pulse_reset(1'b1, 1'b0);
+        check_read(ADDR_CTRL);
+        first   = sent_counts.size();
+        skipped = skipped_frames;
+        axi_write(ADDR_WINDOW, narrow_window());
+        set_ctrl(1'b1, 1'b0);
+        wait_crossings(16);
+        if (sent_counts.size() == first) fail("no frame after the core reset");
+        else if (sent_counts[first] != 0) fail($sformatf("first frame after the core reset has COUNT %0d", sent_counts[first]));
+        if (skipped_frames != skipped) fail("frames skipped after the core reset");
+      end
+
+      // AXI reset alone leaves SKIP_EMPTY
+      set_ctrl(1'b1, 1'b1);
+      wait_crossings(6);
+      random_phase(3);
+      pulse_reset(1'b0, 1'b1);
+      check_read(ADDR_CTRL);
+      skipped = skipped_frames;
+      wait_crossings(24);
+      stop_traffic();
+      empty_share = 0;
+      if (skipped_frames == skipped) fail("no frame skipped after the AXI reset");
+    endtask
+
+    // ========================================================================
+    // Test: skipped crossings counted by the receiver
+    // ========================================================================
+
+    // One crossing every three cycles, in runs of up to 12 empty crossings
+    // between crossings with a passing cell. Runs stay under 16, so COUNT
+    // alone gives the receiver every skipped crossing.
+    static task automatic test_skip_count();
+      int empties;
+      int passing;
+      int skipped;
+      int run_length;
+
+      skip_start_state(4);
+      empties  = 0;
+      passing  = 1;
+      skipped  = skipped_frames;
+      measuring        = 1'b1;
+      measured_frames  = 0;
+      measured_skipped = 0;
+      send(passing_crossing());
+      while (empties + passing < workload_crossings) begin
+        run_length = $urandom_range(12, 0);
+        repeat (run_length) send(empty_crossing($urandom_range(EMPTY_KINDS - 1, 0)));
+        send(passing_crossing());
+        empties += run_length;
+        passing++;
+      end
+      wait_drained();
+      measuring = 1'b0;
+
+      $display("FIGURE skipped_crossings %0d", measured_skipped);
+      $display("%0d crossings: %0d frames sent, %0d skipped by the bench's count, %0d by COUNT", empties + passing,
+               measured_frames, skipped_frames - skipped, measured_skipped);
+      if (measured_frames != passing)
+        fail($sformatf("%0d frames sent for %0d crossings with a passing cell", measured_frames, passing));
+      if (skipped_frames - skipped != empties)
+        fail($sformatf("%0d frames skipped for %0d empty crossings", skipped_frames - skipped, empties));
+      if (measured_skipped != empties)
+        fail($sformatf("COUNT gives %0d skipped crossings, expected %0d", measured_skipped, empties));
+    endtask
+
+    // ========================================================================
     // Run control
     // ========================================================================
 
@@ -2318,6 +2836,15 @@
       expect_b             = 1'b0;
       expect_r             = 1'b0;
       random_ready         = 1'b0;
+      empty_share          = 0;
+      count_slack          = 0;
+      write_change_id      = -1;
+      bvalid_before        = 1'b0;
+      skipped_frames       = 0;
+      skip_edge_frames     = 0;
+      skip_early_old       = 0;
+      skip_early_new       = 0;
+      measured_skipped     = 0;
       for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
         differ_edge[quadrant] = -SETTLE_CYCLES;
         for (int lane = 0; lane < LANE_COUNT; lane++)
@@ -2357,7 +2884,7 @@
       @(posedge core_clk);
       bench::observe_cycle(core_edge, driven);
       #(drive_ns);
-      if (cycle_queue.size() == 0 && auto_traffic) bench::push_cycles(bench::random_crossing());
+      if (cycle_queue.size() == 0 && auto_traffic) bench::push_cycles(bench::traffic_crossing());
       // The simulator folds a one-line if and else into a conditional and pops
       // before the size test, which lost the last queued cycle (slot 2).
       if (cycle_queue.size() > 0) begin
@@ -2399,6 +2926,9 @@
   end
 
   initial begin : main
+    string test_list[$];
+    int    name_start;
+
     bench::init_state();
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2429,19 +2959,42 @@
     bench::wait_core(4);
     judging = 1'b1;
 
-    case (test_name)
-      "workload":    bench::test_workload();
-      "axi":         bench::test_axi();
-      "run_stop":    bench::test_run_stop();
-      "reset_core":  bench::test_reset(1'b1, 1'b0);
-      "reset_axi":   bench::test_reset(1'b0, 1'b1);
-      "reset_both":  bench::test_reset(1'b1, 1'b1);
-      "markers":     bench::test_markers();
-      "window":      bench::test_window();
-      "extremes":    bench::test_extremes();
-      "gates_open":  bench::test_gates_open();
-      default:       bench::fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may list several tests, separated by commas. Each test after the
+    // first starts from a reset of both domains.
+    name_start = 0;
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name[index] == ",") begin
+        test_list.push_back(test_name.substr(name_start, index - 1));
+        name_start = index + 1;
+      end
+    end
+
+    foreach (test_list[index]) begin
+      if (index > 0) begin
+        bench::pulse_reset(1'b1, 1'b1);
+        bench::wait_core(4);
+      end
+      case (test_list[index])
+        "workload":       bench::test_workload();
+        "axi":            bench::test_axi();
+        "run_stop":       bench::test_run_stop();
+        "reset_core":     bench::test_reset(1'b1, 1'b0);
+        "reset_axi":      bench::test_reset(1'b0, 1'b1);
+        "reset_both":     bench::test_reset(1'b1, 1'b1);
+        "markers":        bench::test_markers();
+        "window":         bench::test_window();
+        "extremes":       bench::test_extremes();
+        "gates_open":     bench::test_gates_open();
+        "skip_registers": bench::test_skip_registers();
+        "skip_strobe":    bench::test_skip_strobe();
+        "skip_empty":     bench::test_skip_empty();
+        "skip_gaps":      bench::test_skip_gaps();
+        "skip_write":     bench::test_skip_write();
+        "skip_reset":     bench::test_skip_reset();
+        "skip_count":     bench::test_skip_count();
+        default:          bench::fail($sformatf("unknown test %s", test_list[index]));
+      endcase
+    end
     bench::finish_run();
   end
 
