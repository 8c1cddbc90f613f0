Compare stage: a static entry never reports lease expiry.

The expiry term of the compare stage is masked by the entry's static flag,
so lookups keep hitting static bindings and the aging pass never deletes
them, whatever their lease age.

--- a/rtl/sbl_way.sv
+++ b/rtl/sbl_way.sv
@@ -404,9 +404,8 @@
   assign lease_age     = epoch_q - entry_stamp;
   assign read_out      = (c6_live & c6_probe) | c6_read;
 
-  // lease expiry
-  // Static entries age out as well in this version of the design.
-  assign lease_expired = (lease_age > lease_limit_q);
+  // lease expiry, dynamic entries only
+  assign lease_expired = (lease_age > lease_limit_q) & ~entry_static;
 
   always_ff @(posedge clk) begin
     if (!rst_q) begin
