--- a/tb/gilmer_fhb_tb.sv
+++ b/tb/gilmer_fhb_tb.sv
@@ -1031,6 +1031,22 @@
       rma_write32(REG_ALARM, ALARMS_ALL);
     endtask
 
+    // one edge at each of the 32 cycles of a basic frame, each realigning BF 0 32 to 63 cycles after the pin
+    task sync_every_phase();
+      longint base;
+      longint delay;
+      base = ((pins.cycle + 64) / BF_CYCLES + 1) * BF_CYCLES;
+      for (int phase = 0; phase < BF_CYCLES; phase++) begin
+        sync_probe(base + phase, delay);
+        base += 10 * BF_CYCLES;
+        if (delay - pin_latency < 32 || delay - pin_latency > 63)
+          fail($sformatf("frame_sync edge at phase %0d: BF 0 reached the pins %0d cycles after the edge, %0d with the pin latency taken off",
+                         phase, delay, delay - pin_latency));
+      end
+      model.timebase.set(realign_time - pin_latency, 0);
+      rma_write32(REG_ALARM, ALARMS_ALL);
+    endtask
+
     // framer memories and control
     function bit [63:0] map_entry(int widths[FLOWS]);
       bit [63:0] entry;
@@ -2059,12 +2075,17 @@
       pins.bist_start = 0;
       wait_status(0, 1, 400000, "memory BIST did not finish");
       bist_cycles = pins.cycle - start;
-      if (pins.status[1]) fail("memory BIST reports a failure");
+      if (pins.status[1]) fail("memory BIST reports a failure on the cycle where status[0] rises");
       note($sformatf("memory BIST done after %0d core cycles", bist_cycles));
-      if (bist_cycles < 5000 || bist_cycles > 5250)
-        fail($sformatf("memory BIST took %0d core cycles, where March C- over 512 addresses takes about 5,100", bist_cycles));
-      wait_cycles(64);
-      if (!pins.status[0] || pins.status[1]) fail("BIST status did not hold");
+      if (bist_cycles != 5129)
+        fail($sformatf("memory BIST took %0d core cycles, where the test manual gives 5,129", bist_cycles));
+      for (int c = 1; c <= 64; c++) begin
+        @(posedge pins.core_clk);
+        if (!pins.status[0] || pins.status[1]) begin
+          fail($sformatf("BIST status is %b %0d cycles after done, expected done without failure", pins.status, c));
+          break;
+        end
+      end
       registers.forget_memories();
       model.forget_memories();
     endtask
@@ -2842,6 +2863,7 @@
       wait_status(1, 0, 64, "status[1] stays set after the alarm was cleared");
 
       sync_sweep();
+      sync_every_phase();
       wait_cycles(2 * HF_CYCLES);
       check_time_register();
 
@@ -3736,7 +3758,6 @@
     task bist_fault_pass(int unit, int address, int bit_index, int kind, int from_read);
       longint start;
       longint done_at;
-      bit fail_at_done;
       string what;
       string change;
       change = "flipped";
@@ -3753,11 +3774,8 @@
       if (pins.status != 2'b00) fail($sformatf("status is %b after a new BIST start", pins.status));
       wait_status(0, 1, 8000, $sformatf("memory BIST did not finish with %s", what));
       done_at = pins.cycle;
-      fail_at_done = pins.status[1];
-      wait_status(1, 1, 16, $sformatf("memory BIST did not report %s", what));
-      if (fail_at_done) note($sformatf("BIST with %s: done after %0d cycles, fail with done", what, done_at - start));
-      else note($sformatf("BIST with %s: done after %0d cycles, fail %0d cycles after done", what, done_at - start,
-                          pins.cycle - done_at));
+      if (!pins.status[1]) fail($sformatf("status[1] is 0 on the cycle where status[0] rises, with %s", what));
+      else note($sformatf("BIST with %s: done after %0d cycles, fail with done", what, done_at - start));
       if (fhb_sram_watch_pkg::fault.reads < from_read)
         fail($sformatf("BIST read the faulty word only %0d times with %s", fhb_sram_watch_pkg::fault.reads, what));
       fhb_sram_watch_pkg::clear_fault();
