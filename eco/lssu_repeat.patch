--- a/rtl/rx_link.sv
+++ b/rtl/rx_link.sv
@@ -204,6 +204,11 @@
     if (octet_in && mtp2 && length == 9'd1) begin
       header[7:0] = bits.octet;
     end
+    // an LSSU has no BSN processing, so its status octet takes the BSN bits,
+    // where it is kept even when the octet is dropped behind a held word
+    if (octet_in && no_payload && length == 9'd4 && unit_in.header[13:8] != 6'd0) begin
+      header[7:0] = bits.octet;
+    end
     if (octet_in && mtp2 && length == 9'd3) begin
       header[13:8] = bits.octet[5:0];
     end
@@ -251,7 +256,7 @@
     // FISU and LSSU repeats give no status word
     fisu = li == 6'd0;
     lssu = li == 6'd1 || li == 6'd2;
-    repeated_lssu = lssu && unit_in.lssu_seen && unit_in.word[7:0] == unit_in.lssu_status;
+    repeated_lssu = lssu && unit_in.lssu_seen && header[7:0] == unit_in.lssu_status;
     if (flag_close) begin
       base_need = length >= 9'd4 && !(mtp2 && good && (fisu || repeated_lssu));
     end else begin
@@ -325,8 +330,8 @@
     end
 
     if (good && mtp2) begin
-      unit_out.lssu_seen = lssu && !lost;
-      unit_out.lssu_status = unit_in.word[7:0];
+      unit_out.lssu_seen = lssu;
+      unit_out.lssu_status = header[7:0];
     end
     if (close) begin
       unit_out.length = at_limit && !bits.close && !bits.aborted ? SKIP_LENGTH : 9'd0;
