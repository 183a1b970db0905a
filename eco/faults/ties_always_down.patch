deliberate test bug: every tie rounds down, whatever the parity of the kept LSB
--- a/build/eco/src/rtl/bhs_fir.sv
+++ b/build/eco/src/rtl/bhs_fir.sv
@@ -89,7 +89,7 @@
                                                  input logic               low_zero);
     logic signed [ACC-11:0] scaled;
     logic                   tie_down;
-    tie_down = low_zero && value[9] && !value[10];
+    tie_down = low_zero && value[9];
     scaled   = (ACC-10)'((value + ACC'(512)) >>> 10) - (ACC-10)'(int'(tie_down));
     if (scaled > 2047) begin
       return 12'h7FF;
Only in b/build/eco/src/rtl: bhs_fir.sv.orig
