diff -ruN a/rtl/enc_frame_engine.sv b/rtl/enc_frame_engine.sv
--- a/rtl/enc_frame_engine.sv	2026-12-25 10:45:58.000000000 +0000
+++ b/rtl/enc_frame_engine.sv	2026-12-25 13:02:16.331908087 +0000
@@ -39,6 +39,7 @@
   // frame, the first descriptor and the drop bit are read from the head at
   // the start beat and never from the copy.
   typedef struct packed {
+    logic         df;
     logic         frag;
     logic         ipv6;
     logic [6:0]   ip_offset;
@@ -55,6 +56,7 @@
 
   always_comb begin
     plan_q = '0;
+    plan_q.df = kept_q.df;
     plan_q.frag = kept_q.frag;
     plan_q.ipv6 = kept_q.ipv6;
     plan_q.ip_offset = kept_q.ip_offset;
@@ -143,6 +145,7 @@
 
   always_comb begin
     beat.valid = picked & (start_send | active_q & ~cut);
+    beat.df = plan.df;
     beat.subport = SUBPORT;
     beat.sop = desc.sop;
     beat.eop = desc.eop | error_end;
@@ -245,6 +248,7 @@
 
   always_ff @(posedge clk) begin
     if (picked && (active_q || start_send)) begin
+      kept_q.df <= plan.df;
       kept_q.frag <= plan.frag;
       kept_q.ipv6 <= plan.ipv6;
       kept_q.ip_offset <= plan.ip_offset;
diff -ruN a/rtl/enc_header_build.sv b/rtl/enc_header_build.sv
--- a/rtl/enc_header_build.sv	2026-12-25 10:45:58.000000000 +0000
+++ b/rtl/enc_header_build.sv	2026-12-25 13:02:10.365314110 +0000
@@ -18,6 +18,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  issue_t               issue,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [15:0]          ident_check,
   input  logic [BEAT_BITS-1:0] template_half,
   output logic [BEAT_BITS-1:0] header
 );
@@ -62,45 +63,21 @@
   logic    fields_clk;
   logic    build_q;
 
-  // Ones' complement sums. The adder is written as a Kogge-Stone prefix with
-  // the group generate of all 16 bits as the end-around carry, which is the
-  // carry that a second pass through a plain adder would add. A -0 result
-  // (all ones) stays -0, as with the two-adder form.
+  // Ones' complement sums. DF's share of the checksum is already in the
+  // identification copy from the issue stage, so the sum here leaves bit 14
+  // of the flags word out.
   logic [15:0] flags_offset;
+  logic [15:0] flags_sum;
   logic [15:0] v6_offset;
   logic [15:0] save_sum;
   logic [15:0] save_carry;
   logic [15:0] folded_sum;
 
-  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
-    logic [15:0] generate_bits;
-    logic [15:0] propagate_bits;
-    logic [15:0] group_generate;
-    logic [15:0] group_propagate;
-    logic [15:0] carry;
-
-    generate_bits = a & b;
-    propagate_bits = a ^ b;
-    group_generate = generate_bits;
-    group_propagate = propagate_bits;
-    for (int span = 1; span < 16; span = 2 * span) begin
-      for (int i = 15; i >= span; i--) begin
-        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
-        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
-      end
-    end
-
-    carry[0] = group_generate[15];
-    for (int i = 1; i < 16; i++) begin
-      carry[i] = group_generate[i - 1] | (group_propagate[i - 1] & group_generate[15]);
-    end
-    return propagate_bits ^ carry;
-  endfunction
-
-  assign flags_offset = {2'b00, issue.more_frags, issue.frag_offset};
+  assign flags_offset = {1'b0, issue.df, issue.more_frags, issue.frag_offset};
+  assign flags_sum = {2'b00, issue.more_frags, issue.frag_offset};
   assign v6_offset = {issue.frag_offset, 2'b00, issue.more_frags};
-  assign save_sum = issue.len_field ^ issue.ident[15:0] ^ flags_offset;
-  assign save_carry = (issue.len_field & issue.ident[15:0]) | (issue.len_field & flags_offset) | (issue.ident[15:0] & flags_offset);
+  assign save_sum = issue.len_field ^ ident_check ^ flags_sum;
+  assign save_carry = (issue.len_field & ident_check) | (issue.len_field & flags_sum) | (ident_check & flags_sum);
   assign folded_sum = ones_add(save_sum, {save_carry[14:0], save_carry[15]});
 
   // Positions within the half being read
diff -ruN a/rtl/enc_pipe_pkg.sv b/rtl/enc_pipe_pkg.sv
--- a/rtl/enc_pipe_pkg.sv	2026-12-25 10:45:58.000000000 +0000
+++ b/rtl/enc_pipe_pkg.sv	2026-12-25 13:02:10.365079529 +0000
@@ -46,8 +46,10 @@
     logic [6:0] payload;
   } beat_desc_t;
 
-  // Packet plan, written into the start beat's queue entry
+  // Packet plan, written into the start beat's queue entry. New members go at
+  // the most significant end, so that no existing queue flop is renumbered.
   typedef struct packed {
+    logic         df;
     logic         drop;
     logic         frag;
     logic         ipv6;
@@ -63,9 +65,11 @@
     beat_desc_t   desc;
   } packet_plan_t;
 
-  // Beat issued to the header and payload paths
+  // Beat issued to the header and payload paths. The valid bit stays on top,
+  // and new fields go right below it.
   typedef struct packed {
     logic        valid;
+    logic        df;
     logic [1:0]  subport;
     logic        sop;
     logic        eop;
@@ -135,6 +139,35 @@
     end
     return propagate_bits ^ carry;
   endfunction
+
+  // 16-bit ones' complement sum. The adder is written as a Kogge-Stone prefix
+  // with the group generate of all 16 bits as the end-around carry, which is
+  // the carry that a second pass through a plain adder would add. A -0 result
+  // (all ones) stays -0, as with the two-adder form.
+  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
+    logic [15:0] generate_bits;
+    logic [15:0] propagate_bits;
+    logic [15:0] group_generate;
+    logic [15:0] group_propagate;
+    logic [15:0] carry;
+
+    generate_bits = a & b;
+    propagate_bits = a ^ b;
+    group_generate = generate_bits;
+    group_propagate = propagate_bits;
+    for (int span = 1; span < 16; span = 2 * span) begin
+      for (int i = 15; i >= span; i--) begin
+        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
+        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
+      end
+    end
+
+    carry[0] = group_generate[15];
+    for (int i = 1; i < 16; i++) begin
+      carry[i] = group_generate[i - 1] | (group_propagate[i - 1] & group_generate[15]);
+    end
+    return propagate_bits ^ carry;
+  endfunction
 
   // Frame state at the start of a packet
   function automatic frame_state_t first_frame_state(logic frag, plan_frame_t frame);
diff -ruN a/rtl/enc_pkg.sv b/rtl/enc_pkg.sv
--- a/rtl/enc_pkg.sv	2026-12-25 10:45:58.000000000 +0000
+++ b/rtl/enc_pkg.sv	2026-12-25 13:02:10.363858516 +0000
@@ -11,7 +11,8 @@
 
   // Tunnel entry, one 64-bit word of the tunnel table
   typedef struct packed {
-    logic [3:0]  reserved;
+    logic [2:0]  reserved;
+    logic        set_df;
     logic        frag_enable;
     logic        valid;
     logic [3:0]  profile;
@@ -62,7 +63,7 @@
   localparam logic [15:0] ADDR_TUNNEL = 16'h1000;
   localparam logic [15:0] ADDR_TEMPLATE = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5345_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5345_0002;
 
   // Bounded wait for an AXI table access before the pipeline makes a free slot
   localparam int ACCESS_WAIT_LIMIT = 16;
diff -ruN a/rtl/enc_plan.sv b/rtl/enc_plan.sv
--- a/rtl/enc_plan.sv	2026-12-25 10:45:58.000000000 +0000
+++ b/rtl/enc_plan.sv	2026-12-25 13:02:16.330863499 +0000
@@ -121,6 +121,7 @@
   logic signed [16:0] frag_size_v6;
   logic               usable;
   logic               frag_enable;
+  logic               set_df;
   logic [7:0]         template_ptr;
 
   assign tunnel_config = {config_word, 32'd0};
@@ -159,6 +160,7 @@
       profile <= profile_read;
       usable <= tunnel_config.valid;
       frag_enable <= tunnel_config.frag_enable;
+      set_df <= tunnel_config.set_df;
       template_ptr <= tunnel_config.template_ptr;
       mtu_q <= tunnel_config.mtu;
       frag_size_v4 <= prefix_add(mtu, -17'sd20, 1'b0) & ~17'sd7;
@@ -252,7 +254,9 @@
 
   assign tlen_limit = profile.ip_offset + 7'd40;
 
+  // Fragments and IPv6 headers carry no DF
   always_comb begin
+    next_plan.df = set_df & ~profile.ipv6 & ~frag;
     next_plan.drop = (reason != '0);
     next_plan.frag = frag;
     next_plan.ipv6 = profile.ipv6;
diff -ruN a/rtl/enc_scheduler.sv b/rtl/enc_scheduler.sv
--- a/rtl/enc_scheduler.sv	2026-12-25 10:45:58.000000000 +0000
+++ b/rtl/enc_scheduler.sv	2026-12-25 13:02:16.332319701 +0000
@@ -26,6 +26,7 @@
   output logic [7:0]           rd_template,
   output logic [1:0]           rd_want,
   output issue_t               issue,
+  output logic [15:0]          ident_check,
   output logic [SUBPORTS*DEPTH-1:0] issue_select,
   output logic [SUBPORTS-1:0]  packet_done
 );
@@ -145,4 +146,15 @@
 
   assign issue = {issue_valid_q, issue_fields_q};
 
+  // Identification with DF's share of the IPv4 checksum (0x4000) added. Only
+  // the header builder's checksum sum reads it, which moves the DF term a
+  // cycle ahead of the header-read cycle's sum, where the slack is.
+  logic [15:0] ident_check_q;
+
+  always_ff @(posedge clk) begin
+    ident_check_q <= ones_add(picked_beat.ident[15:0], {1'b0, picked_beat.df, 14'd0});
+  end
+
+  assign ident_check = ident_check_q;
+
 endmodule
diff -ruN a/rtl/sundew_enc.sv b/rtl/sundew_enc.sv
--- a/rtl/sundew_enc.sv	2026-12-25 10:45:58.000000000 +0000
+++ b/rtl/sundew_enc.sv	2026-12-25 13:02:16.332972459 +0000
@@ -242,6 +242,7 @@
   logic [7:0]           rd_template;
   logic [1:0]           rd_want;
   issue_t               issue_at_read;
+  logic [15:0]          ident_check;
   logic [SUBPORTS*SKID_DEPTH-1:0] issue_select;
   logic [SUBPORTS-1:0]  ev_packet_done;
 
@@ -263,6 +264,7 @@
     .rd_template(rd_template),
     .rd_want(rd_want),
     .issue(issue_at_read),
+    .ident_check(ident_check),
     .issue_select(issue_select),
     .packet_done(ev_packet_done)
   );
@@ -330,6 +332,7 @@
     .rst_n(rst_n),
     .test_mode(test_mode),
     .issue(issue_at_read),
+    .ident_check(ident_check),
     .template_half(template_half),
     .header(header)
   );
