--- a/rtl/top/mcfi_apb_regs.sv
+++ b/rtl/top/mcfi_apb_regs.sv
@@ -83,6 +83,19 @@
   assign pll_busy = pll_pending || pll_start;
   assign config_busy = config_pending || config_start;
 
+  // ADDRESS DECODE
+  logic word_used;
+
+  assign word_used = word == ADDR_ID[11:2]
+                  || word == ADDR_CTRL[11:2]
+                  || word == ADDR_GEOM[11:2]
+                  || word == ADDR_PHASE[11:2]
+                  || word == ADDR_THRESH[11:2]
+                  || word == ADDR_PLL_CTRL[11:2]
+                  || word == ADDR_PLL_STATUS[11:2]
+                  || word == ADDR_STATUS[11:2]
+                  || word == ADDR_ERRORS[11:2];
+
   // SETUP PHASE
   logic write_ctrl;
   logic write_geom;
@@ -111,9 +124,10 @@
       write_pll <= is_write && word == ADDR_PLL_CTRL[11:2]
                 && (!divider_changes || !divider_locked || !new_enable);
       write_pll_divider <= !divider_changes || !divider_locked;
-      apb_pslverr <= is_write && ((word == ADDR_GEOM[11:2] && !geom_legal)
-                               || (word == ADDR_PHASE[11:2] && !phase_legal)
-                               || (word == ADDR_PLL_CTRL[11:2] && divider_changes && divider_locked));
+      apb_pslverr <= (decide && !word_used)
+                  || (is_write && ((word == ADDR_GEOM[11:2] && !geom_legal)
+                                || (word == ADDR_PHASE[11:2] && !phase_legal)
+                                || (word == ADDR_PLL_CTRL[11:2] && divider_changes && divider_locked)));
     end
   end
 
