diff --git a/model/enc_model.sv b/model/enc_model.sv
index 136be42..b0c5649 100644
--- a/model/enc_model.sv
+++ b/model/enc_model.sv
@@ -8,11 +8,15 @@ package enc_model;
   localparam int DROP_OVER_MTU = 2;
   localparam int DROP_MIN_MTU = 3;
 
+  // IPv4 flags word of a packet sent whole with SET_DF
+  localparam int DONT_FRAGMENT = 'h4000;
+
   // What one packet sees of the tables
   class enc_view;
     bit enable;
     bit valid;
     bit frag_enable;
+    bit set_df;
     int mtu;
     int hdr_len;
     int ip_offset;
@@ -27,6 +31,7 @@ package enc_model;
       other.enable = enable;
       other.valid = valid;
       other.frag_enable = frag_enable;
+      other.set_df = set_df;
       other.mtu = mtu;
       other.hdr_len = hdr_len;
       other.ip_offset = ip_offset;
@@ -198,7 +203,7 @@ package enc_model;
       if (view.ipv6)
         frame.put16(offset + 4, length - offset - 40 + packet_bytes);
       else
-        write_ipv4(frame, view, length - offset + packet_bytes, 0);
+        write_ipv4(frame, view, length - offset + packet_bytes, view.set_df ? DONT_FRAGMENT : 0);
       write_tunnel_length(frame, view, packet_bytes, 1'b0);
       frame.fragment = 1'b0;
       frame.payload_end = packet_bytes;
