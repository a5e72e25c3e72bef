diff -ruN a/rtl/dmx_bist.sv b/rtl/dmx_bist.sv
--- a/rtl/dmx_bist.sv
+++ b/rtl/dmx_bist.sv
@@ -72,10 +72,21 @@ module dmx_bist (
     macro_bist_en <= access_open;
   end
 
+  // functional hold
+  // Its copy of the mode sequence has no reset either, so that a core reset cannot release a functional
+  // access, such as a refused COEF write in flight, beside a BIST_EN that is high or has just fallen.
+  logic hold_mode;
+  logic hold_delayed;
+
+  always_ff @(posedge clk) begin
+    hold_mode <= bist_en;
+    hold_delayed <= hold_mode;
+  end
+
   // accesses pass only where BIST_EN will be high at the macro pins with them
   assign access_open = mode & mode_delayed;
   assign bist_mode = mode;
-  assign func_hold = mode | mode_delayed;
+  assign func_hold = hold_mode | hold_delayed;
 
   // access decode
   logic        write;
diff -ruN a/rtl/dmx_capture.sv b/rtl/dmx_capture.sv
--- a/rtl/dmx_capture.sv
+++ b/rtl/dmx_capture.sv
@@ -85,7 +85,8 @@ module dmx_capture (
 
   // alignment
   // Align on ready as it was in the marker's own port cycle, to avoid taking a marker
-  // that reached the port one cycle before the sweep ended.
+  // that reached the port one cycle before the sweep ended. A restart clears it at once,
+  // since ready falls only when its sweep request follows one cycle later.
   logic running_held;
   logic waiting;
   logic port_ready;
@@ -102,7 +103,7 @@ module dmx_capture (
       port_ready <= 1'b0;
       running_held <= 1'b0;
     end else begin
-      port_ready <= ready;
+      port_ready <= ready & ~restart;
       running_held <= running && !bist_mode && !restart;
     end
   end
