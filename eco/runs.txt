+test=two_bin
+test=two_bin_workload
+test=two_bin_regs
+test=slopes
+test=segtable
+test=arch
+test=backtoback
+test=gaps
+test=resets
+test=tiles
+test=ends
+test=random
