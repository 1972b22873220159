# ==============================================================================
# rtl.patch  Domain check ahead of the rights check
# ==============================================================================

--- a/rtl/mkr_ctx_cache.sv
+++ b/rtl/mkr_ctx_cache.sv
@@ -396,10 +396,10 @@
       check_status = stage3.preset_status;
     end else if (!context_valid) begin
       check_status = ST_KEY_INVALID;
-    end else if ((stage3.rights & ~context_rights) != '0) begin
-      check_status = ST_RIGHTS;
     end else if (stage3.pd != context_pd) begin
       check_status = ST_PD;
+    end else if ((stage3.rights & ~context_rights) != '0) begin
+      check_status = ST_RIGHTS;
     end else if (stage3.length == '0 || below_base || beyond_limit) begin
       check_status = ST_BOUNDS;
     end else if (context_indirect && stage3.level > 3'(MAX_LEVEL)) begin
