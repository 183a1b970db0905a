deliberate test bug: the tie flag of the I lane looks at eight of the nine lower sum bits
--- a/build/eco/src/rtl/bhs_fir.sv
+++ b/build/eco/src/rtl/bhs_fir.sv
@@ -282,7 +282,7 @@
     end else begin
       acc_i          <= sum_i;
       acc_q          <= sum_q;
-      acc_low_zero_i <= (sum_i[8:0] == '0);
+      acc_low_zero_i <= (sum_i[7:0] == '0);
       acc_low_zero_q <= (sum_q[8:0] == '0);
       acc_guard      <= mul_guard;
       acc_sb         <= mul_sb;
Only in b/build/eco/src/rtl: bhs_fir.sv.orig
