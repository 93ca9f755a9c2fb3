--- a/model/nutmeg_fre_model.sv
+++ b/model/nutmeg_fre_model.sv
@@ -37,6 +37,7 @@
   localparam int CONTROL_STOP = 2;
   localparam int CONTROL_FULL_PASS = 4;
   localparam int CONTROL_CLEAR = 8;
+  localparam int CONTROL_LOAD = 16;
 
   localparam int STATE_STOPPED = 0;
   localparam int STATE_RUNNING = 1;
@@ -48,6 +49,9 @@
   localparam int COMMAND_STOP = 2;
   localparam int COMMAND_FULL_PASS = 3;
 
+  // ored into any of the above when the write also loads thresholds
+  localparam int COMMAND_LOAD = 4;
+
   // readable registers
   localparam int READABLE = 24;
 
@@ -181,7 +185,6 @@
     longint last_accepted;
     longint token_slot;
     bit token_live;
-    bit token_fires;
     trigger_t token_trigger;
     longint drain_end;
 
@@ -192,6 +195,7 @@
 
     // outputs
     longint now;
+    trigger_t compares[$];
     trigger_t expected[$];
     trigger_t maybe[$];
     longint trigger_due[$];
@@ -256,13 +260,13 @@
       other.last_accepted = last_accepted;
       other.token_slot = token_slot;
       other.token_live = token_live;
-      other.token_fires = token_fires;
       other.token_trigger = token_trigger;
       other.drain_end = drain_end;
       other.in_reset = in_reset;
       other.ignore_until = ignore_until;
       other.recent_ticks = recent_ticks;
       other.now = now;
+      other.compares = compares;
       other.expected = expected;
       other.maybe = maybe;
       other.trigger_due = trigger_due;
@@ -295,7 +299,6 @@
       last_accepted = NEVER;
       token_slot = NEVER;
       token_live = 0;
-      token_fires = 0;
       drain_end = NEVER;
     endfunction
 
@@ -306,8 +309,12 @@
         foreach (expected[index])
           if (expected[index].cycle <= cycle + 2)
             kept.push_back(expected[index]);
+        foreach (compares[index])
+          if (compares[index].cycle <= cycle + 2 && judged(compares[index]))
+            kept.push_back(compares[index]);
         maybe = kept;
         expected.delete();
+        compares.delete();
         trigger_due.delete();
 
         // a tick whose write-back may not have been made leaves its row unknown
@@ -429,6 +436,22 @@
       trigger_due.push_back(trigger.cycle);
     endfunction
 
+    // the thresholds in force in the cycle before the trigger registers
+    function bit judged(trigger_t trigger);
+      longint z;
+      z = sign_extend(trigger.zscore, 16);
+      return trigger_enable[trigger.symbol] && (z >= upper || z <= lower);
+    endfunction
+
+    function bit triggers_pending();
+      return compares.size() > 0 || expected.size() > 0;
+    endfunction
+
+    function void load_thresholds();
+      upper = int'(sign_extend(stage[0], 16));
+      lower = int'(sign_extend(stage[1], 16));
+    endfunction
+
     function void process_tick(longint slot, int symbol, longint price, longint seq);
       longint price_change;
       longint ret;
@@ -459,14 +482,12 @@
 
       // own slot
       score(symbol, zscore, fires);
-      if (fires) begin
-        trigger.cycle = slot + LATENCY;
-        trigger.symbol = symbol;
-        trigger.zscore = zscore;
-        trigger.seq = seq;
-        trigger.source = 0;
-        send(trigger);
-      end
+      trigger.cycle = slot + LATENCY;
+      trigger.symbol = symbol;
+      trigger.zscore = zscore;
+      trigger.seq = seq;
+      trigger.source = 0;
+      compares.push_back(trigger);
     endfunction
 
     // a token would be issued at slot if no tick were accepted there
@@ -519,8 +540,7 @@
         credit_take = 1;
         member = (member + 1) % SYMBOLS;
         sweep_count = (sweep_count + 1) & 'hFFFF;
-        if (token_fires)
-          send(token_trigger);
+        compares.push_back(token_trigger);
       end
 
       // token issue
@@ -530,7 +550,6 @@
         token_live = 1;
         token_slot = slot;
         score(member, zscore, fires);
-        token_fires = fires;
         token_trigger.cycle = slot + LATENCY;
         token_trigger.symbol = member;
         token_trigger.zscore = zscore;
@@ -551,12 +570,22 @@
         end
       end
 
+      // threshold compare of the scores whose triggers register at the next edge
+      while (compares.size() > 0 && compares[0].cycle <= slot + 1) begin
+        trigger_t trigger;
+        trigger = compares.pop_front();
+        if (judged(trigger))
+          send(trigger);
+      end
+
       note_all(slot);
     endfunction
 
     // commands, applied before the slot is stepped
     function void apply_command(int command, longint slot);
-      case (command)
+      if (command & COMMAND_LOAD)
+        load_thresholds();
+      case (command & ~COMMAND_LOAD)
         COMMAND_START: begin
           state = STATE_RUNNING;
           quiet = 0;
@@ -665,6 +694,12 @@
                   problems.push_back("stop together with full pass is not modelled");
                 command = COMMAND_STOP;
               end
+              if (data[4]) begin
+                if (stopped && command == COMMAND_NONE)
+                  load_thresholds();
+                else
+                  command = command | COMMAND_LOAD;
+              end
             end
           end
           ADDR_SWEEP_CREDIT: begin
