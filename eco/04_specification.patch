Specification: static entries never expire after the ECO.

The compare stage, the aging pass and the lookup outcome of an expired key
are described as after the ECO. The frozen behaviour is kept as one sentence.

diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -258,8 +258,8 @@
    * - ``res_expired``
      - out
      - 1
-     - entry valid, no double-bit error and (epoch - stamp) mod 256 above the
-       lease limit, independent of the match
+     - entry valid and dynamic, no double-bit error and (epoch - stamp) mod
+       256 above the lease limit, independent of the match
    * - ``res_static``
      - out
      - 1
@@ -538,8 +538,8 @@
        step on, and MISS once the aging pass or a drain attempt has deleted
        it. Both are free for an expired key. For a descriptor presented within
        16 cycles before or after an epoch step, a key whose expiry changes at
-       that step may give either outcome. In the frozen design this holds for
-       static keys as well. While CTRL.aging_en is clear, an expired entry is
+       that step may give either outcome. A static key never expires and
+       always hits. While CTRL.aging_en is clear, an expired entry is
        deleted only by a drain attempt, a command or an entry write, so it
        gives EXPIRED until then. An aging step under way when the bit is
        cleared ends within 256 cycles of that write's ``apb_ready``, and a
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -330,16 +330,17 @@
 
 * a match (``res_match``), when the entry is valid, its key is equal to the
   search key and it has no double-bit error,
-* an expiry (``res_expired``), when the entry is valid, has no double-bit error
-  and (epoch - stamp) mod 256 exceeds the lease limit, independent of the match,
+* an expiry (``res_expired``), when the entry is valid, dynamic, has no
+  double-bit error and (epoch - stamp) mod 256 exceeds the lease limit,
+  independent of the match,
 * a free slot (``res_free``), when the entry is not valid and has no double-bit
   error.
 
-The frozen design applies the lease rule to static entries too. A later change
-to the compare stage, made as an ECO on the partition's database with outline
-and pins unchanged, makes ``res_expired`` ignore the lease of static entries,
-and nothing outside the partition changes with it. The stash applies the rule
-to dynamic entries only, as the ways will after that change.
+A static entry never expires, in the ways as in the stash, however old its
+stamp. The frozen design applied the lease rule to static entries in the ways
+too. The ECO on the partition's database, with outline and pins unchanged,
+made ``res_expired`` ignore the lease of static entries, and nothing outside
+the partition changed with it.
 
 The merge takes the first hit in the order stash, way 0 to way 3, because a
 key can be present twice while it is moved.
@@ -421,8 +422,7 @@
 valid, dynamic and expired. Rows are taken 0 to 255 within bank 0, then
 bank 1, up to bank ``BANKS_PER_WAY`` - 1, and then the pass wraps. A pass is
 256 x ``BANKS_PER_WAY`` steps, 2,048 at 8 banks. The pass acts on the
-partition's own ``res_expired``, so static entries are deleted in the frozen
-design and kept after the ECO.
+partition's own ``res_expired``, so static entries are kept.
 
 The epoch advances by one every EPOCH_PERIOD cycles. The bound on the epoch
 period P and the lease limit L is derived as follows.
