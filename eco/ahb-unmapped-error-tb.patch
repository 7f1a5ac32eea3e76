--- a/tb/mlse_top_test_pkg.sv
+++ b/tb/mlse_top_test_pkg.sv
@@ -45,6 +45,7 @@
         "resets":    test_resets();
         "ahb":       test_ahb();
         "framing":   test_framing();
+        "unmapped":  test_unmapped();
         "burst":     test_burst();
         default:     fail($sformatf("unknown test %s", name));
       endcase
@@ -744,12 +745,12 @@
       reg_expect(ADDR_FRAME_ERR, 0, '1, "FRAME_ERR after a write");
       reg_expect(ADDR_STATUS_H, 0, '1, "STATUS_H after a write");
 
-      // Unmapped addresses read zero and ignore writes
+      // Unmapped addresses get ERROR and ignore writes
       unmapped = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h044, 12'h080, 12'h100, 12'h200, 12'h400, 12'h7FC};
       foreach (unmapped[index]) begin
-        reg_expect(unmapped[index], 0, '1, "unmapped");
-        reg_write(unmapped[index], '1);
-        reg_expect(unmapped[index], 0, '1, "unmapped after a write");
+        expect_response(ahb.request(unmapped[index], 0, '0), RESP_ERROR);
+        expect_response(ahb.request(unmapped[index], 1, '1), RESP_ERROR);
+        expect_response(ahb.request(unmapped[index], 0, '0), RESP_ERROR);
       end
       reg_expect(ADDR_CTRL, 1, '1, "CTRL after unmapped writes");
       reg_expect(ADDR_SLOT_EN, 32'h2AA, '1, "SLOT_EN after unmapped writes");
@@ -775,7 +776,7 @@
                 $sformatf("table set %0d entry %0d: %08h response %0d, expected %05h", set, index,
                           ahb.results[index].rdata, ahb.results[index].resp, table_pattern(set, index)));
       end
-      reg_expect(12'h7FC, 0, '1, "unmapped below the table");
+      expect_response(ahb.request(12'h7FC, 0, '0), RESP_ERROR);
 
       // Sizes other than a word and unaligned addresses
       for (int size = 0; size < 8; size++) begin
@@ -819,7 +820,7 @@
       ahb.pending.push_back(ahb.request(table_address(3, 6), 0, '0));
       ahb.pending.push_back(ahb.request(table_address(3, 4), 0, '0));
       ahb.execute();
-      check_results('{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_OKAY,
+      check_results('{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_ERROR,
                       RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY},
                     '{0, 32'h0F0, 0, 0, 32'hABCDE, 0, 1, 0, 0, 0, {12'h0, table_pattern(3, 6)},
                       {12'h0, table_pattern(3, 4)}},
@@ -901,6 +902,183 @@
       end
     endtask
 
+    // UNMAPPED ADDRESSES
+    // Table set 0 holds data set 0 for the stream, the other sets a pattern.
+    // Unmapped addresses are chosen so that a decoder that drops address
+    // bit 10 or 11 would hit CTRL, SLOT_EN or a table entry.
+    function logic [19:0] unmapped_table_entry(int set, int entry);
+      return set == 0 ? parameter_entry(0, entry) : table_pattern(set, entry);
+    endfunction
+
+    task unmapped_table_fill();
+      program_set(0, 0);
+      for (int set = 1; set < 16; set++) begin
+        ahb.pending.delete();
+        for (int entry = 0; entry < ENTRIES; entry++)
+          ahb.pending.push_back(ahb.request(table_address(set, entry), 1, {12'(random_next()), table_pattern(set, entry)}));
+        ahb.execute();
+        foreach (ahb.results[index])
+          check(ahb.results[index].resp == RESP_OKAY, $sformatf("table write set %0d entry %0d: response %0d", set,
+                index, ahb.results[index].resp));
+      end
+    endtask
+
+    task unmapped_table_check(string what);
+      for (int set = 0; set < 16; set++) begin
+        ahb.pending.delete();
+        for (int entry = 0; entry < ENTRIES; entry++)
+          ahb.pending.push_back(ahb.request(table_address(set, entry), 0, '0));
+        ahb.execute();
+        foreach (ahb.results[index])
+          check(ahb.results[index].resp == RESP_OKAY
+                && ahb.results[index].rdata == {12'h0, unmapped_table_entry(set, index)},
+                $sformatf("%s: table set %0d entry %0d reads %08h response %0d, expected %05h", what, set, index,
+                          ahb.results[index].rdata, ahb.results[index].resp, unmapped_table_entry(set, index)));
+      end
+    endtask
+
+    // An access to an unmapped address ends with ERROR after one wait state,
+    // and hrdata keeps the data of the last completed read.
+    task expect_unmapped(logic [11:0] addr, bit write, logic [31:0] wdata, logic [31:0] held, string what);
+      ahb_result_t result;
+      ahb.transfer(ahb.request(addr, write, wdata), result);
+      check(result.resp == RESP_ERROR && result.waits == 1,
+            $sformatf("%s: %s 0x%03h: response %0d after %0d wait states, expected ERROR in two cycles", what,
+                      write ? "write" : "read", addr, result.resp, result.waits));
+      check(result.rdata == held && bus.hrdata == held,
+            $sformatf("%s: hrdata %08h after the %s of 0x%03h, expected %08h from the last read", what,
+                      result.rdata, write ? "write" : "read", addr, held));
+    endtask
+
+    task test_unmapped();
+      logic [11:0] addresses [$];
+      logic [11:0] addr;
+      logic [31:0] held;
+      logic [31:0] data;
+      int resp;
+      int set;
+      int entry;
+      bit flag_seen;
+      bring_up();
+      check_reset_values();
+      unmapped_table_fill();
+      reg_write(ADDR_SLOT_EN, 32'h2AA);
+      reg_write(ADDR_CTRL, 1);
+
+      // Reads and writes with the stream running
+      addresses = '{12'h01C, 12'h020, 12'h024, 12'h03C, 12'h080, 12'h100, 12'h200, 12'h3FC, 12'h400, 12'h404,
+                    12'h418, 12'h41C, 12'h7E0, 12'h7F8, 12'h7FC};
+      repeat (5)
+        addresses.push_back(12'h01C + 12'(4 * random_below(505)));
+      source.gap_between = 100;
+      source.gap_longest = 60;
+      board.ready_percent = 80;
+      send_windows(0, 0, 0, 30);
+      foreach (addresses[index]) begin
+        addr = addresses[index];
+        set = index % 16;
+        entry = (index * 7) % ENTRIES;
+        reg_read(table_address(set, entry), held);
+        check(held == {12'h0, unmapped_table_entry(set, entry)},
+              $sformatf("table set %0d entry %0d reads %08h before the unmapped accesses", set, entry, held));
+        expect_unmapped(addr, 0, '0, held, "read");
+        expect_unmapped(addr, 1, 32'h0, held, "write of zeros");
+        expect_unmapped(addr, 1, 32'hFFFF_FFFF, held, "write of ones");
+        expect_unmapped(addr, 1, ~{12'h0, unmapped_table_entry(set, entry)}, held, "write of a pattern");
+        expect_unmapped(addr, 0, '0, held, "read after the writes");
+      end
+      wait_stream_done();
+      check(board.windows_out == 30 && board.windows_checked == 30,
+            $sformatf("%0d windows out, %0d checked, of 30 sent", board.windows_out, board.windows_checked));
+      check_counters();
+      check_status_at_rest(0);
+      reg_expect(ADDR_CTRL, 1, '1, "CTRL after unmapped accesses");
+      reg_expect(ADDR_SLOT_EN, 32'h2AA, '1, "SLOT_EN after unmapped accesses");
+      unmapped_table_check("after unmapped accesses");
+
+      // Back to back with mapped transfers
+      ahb.pending.delete();
+      ahb.pending.push_back(ahb.request(ADDR_CTRL, 0, '0));
+      ahb.pending.push_back(ahb.request(12'h01C, 0, '0));
+      ahb.pending.push_back(ahb.request(12'h7FC, 1, 32'h0));
+      ahb.pending.push_back(ahb.request(12'h420, 1, 32'h0));
+      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
+      ahb.pending.push_back(ahb.request(12'h3FC, 0, '0));
+      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 1, 32'h155));
+      ahb.pending.push_back(ahb.request(12'h404, 1, 32'h3FF));
+      ahb.pending.push_back(ahb.request(12'h7FC, 0, '0));
+      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
+      ahb.execute();
+      check_results('{RESP_OKAY, RESP_ERROR, RESP_ERROR, RESP_ERROR, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_ERROR,
+                      RESP_ERROR, RESP_OKAY},
+                    '{32'h1, 0, 0, 0, 32'h2AA, 0, 0, 0, 0, 32'h155}, "back-to-back");
+      foreach (ahb.results[index])
+        if (index < ahb.pending.size() && ahb.pending[index].addr inside {[12'h01C : 12'h7FC]})
+          check(ahb.results[index].waits == 1, $sformatf("back-to-back transfer %0d: ERROR after %0d wait states",
+                index, ahb.results[index].waits));
+      if (ahb.results.size() == 10)
+        check(ahb.results[1].rdata == 32'h1 && ahb.results[5].rdata == 32'h2AA && ahb.results[8].rdata == 32'h2AA,
+              $sformatf("back-to-back: hrdata %08h, %08h and %08h after unmapped reads, expected 1, 2aa and 2aa",
+                        ahb.results[1].rdata, ahb.results[5].rdata, ahb.results[8].rdata));
+      reg_expect(ADDR_CTRL, 1, '1, "CTRL after back-to-back unmapped writes");
+
+      // In core reset, as STATUS_H shows it
+      fork
+        core_reset(reset_length * 2);
+        begin
+          flag_seen = 0;
+          for (int poll = 0; poll < 20 && !flag_seen; poll++) begin
+            ahb.read(ADDR_STATUS_H, data, resp);
+            flag_seen = resp == RESP_OKAY && data == 1;
+          end
+          check(flag_seen, "STATUS_H did not show the core reset");
+          expect_unmapped(12'h01C, 0, '0, 32'h1, "in core reset");
+          expect_unmapped(12'h7FC, 1, 32'h0, 32'h1, "in core reset");
+          expect_unmapped(12'h024, 1, 32'h0, 32'h1, "in core reset");
+          expect_unmapped(12'h7FC, 0, '0, 32'h1, "in core reset");
+          ahb.read(ADDR_STATUS_H, data, resp);
+          check(resp == RESP_OKAY && data == 1,
+                $sformatf("STATUS_H %08h response %0d after the accesses, the core reset ended too early", data, resp));
+        end
+      join
+      wait_core_ready();
+      check_reset_values();
+      unmapped_table_check("after unmapped accesses in core reset");
+
+      // First access after an AHB reset, on the third hclk edge after
+      // hresetn rises. hrdata is zero after the reset and must stay so.
+      reg_write(ADDR_CTRL, 1);
+      reg_write(ADDR_SLOT_EN, 32'h1C3);
+      for (int round = 0; round < 4; round++) begin
+        #(random_range(1, 25) * 0.1);
+        ahb_reset(reset_length);
+        ahb_first_cycle();
+        case (round)
+          0: expect_unmapped(12'h01C, 0, '0, 32'h0, "first access after an AHB reset");
+          1: expect_unmapped(12'h7FC, 1, 32'h0, 32'h0, "first access after an AHB reset");
+          2: expect_unmapped(12'h400, 1, 32'h0, 32'h0, "first access after an AHB reset");
+          default: begin
+            ahb.pending.delete();
+            ahb.pending.push_back(ahb.request(12'h024, 1, 32'h0));
+            ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
+            ahb.pending.push_back(ahb.request(12'h7FC, 0, '0));
+            ahb.execute();
+            check_results('{RESP_ERROR, RESP_OKAY, RESP_ERROR}, '{0, 32'h1C3, 0}, "first accesses after an AHB reset");
+            if (ahb.results.size() == 3)
+              check(ahb.results[0].waits == 1 && ahb.results[2].waits == 1 && ahb.results[0].rdata == 0
+                    && ahb.results[2].rdata == 32'h1C3,
+                    $sformatf("first accesses after an AHB reset: %0d and %0d wait states, hrdata %08h and %08h",
+                              ahb.results[0].waits, ahb.results[2].waits, ahb.results[0].rdata,
+                              ahb.results[2].rdata));
+          end
+        endcase
+        reg_expect(ADDR_CTRL, 1, '1, $sformatf("CTRL after AHB reset round %0d", round));
+        reg_expect(ADDR_SLOT_EN, 32'h1C3, '1, $sformatf("SLOT_EN after AHB reset round %0d", round));
+      end
+      unmapped_table_check("at the end");
+      $display("FIGURE cycles %0d", board.cycle - stream_start_cycle);
+    endtask
+
     // RESETS
     logic [19:0] sweep_value [ENTRIES];   // table set 9 as the bench knows it
     bit          sweep_either [ENTRIES];  // entry holds one of two values
