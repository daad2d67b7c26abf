--- a/rtl/nand_bus.sv
+++ b/rtl/nand_bus.sv
@@ -6,7 +6,11 @@
     parameter int SELECT_CYCLES  = 2,
     parameter int QUIET_CYCLES   = 3,
     parameter int RELEASE_CYCLES = 2,
-    parameter int POST_CYCLES    = 3
+    parameter int POST_CYCLES    = 3,
+    // Cycles that the engine waits after an SDR data output before it takes the next operation: RE_n's
+    // last rise comes SDR_TURN_CYCLES + 4 cycles before the chip drives DQ and + 7 before WE_n falls,
+    // 220 and 280 ns at 7, against ONFI's tRHZ (at most 200 ns) and tRHW (at least 200 ns)
+    parameter int SDR_TURN_CYCLES = 7
 ) (
     input  logic        clk,
     input  logic        rst_n,
@@ -364,7 +368,9 @@
                             end
                             default: begin
                                 if (count == 10'd0) begin
-                                    state <= E_IDLE;
+                                    // Keep the next operation off the bus until the die has let DQ go
+                                    count <= 10'(SDR_TURN_CYCLES);
+                                    state <= E_WAIT;
                                 end else begin
                                     bus_re_n <= 1'b0;
                                     sub      <= 3'd0;
