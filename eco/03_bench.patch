diff --git a/design.json b/design.json
index 6d56c5d..dfe9292 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=errors",
       "+test=reset_core",
       "+test=reset_axi",
-      "+test=tables"
+      "+test=tables",
+      "+test=set_df"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/enc_tb_pkg.sv b/tb/enc_tb_pkg.sv
index f50e53b..78bb148 100644
--- a/tb/enc_tb_pkg.sv
+++ b/tb/enc_tb_pkg.sv
@@ -30,8 +30,10 @@ package enc_tb_pkg;
     int bad_beat = -1;
     int delivered = 0;
     bit id_free = 1'b0;
+    bit df_free = 1'b0;
     bit check_checksum = 1'b0;
     int expected_checksum = 0;
+    int expected_flags = 0;
     byte unsigned bytes[$];
     enc_view view;
     enc_result result;
@@ -252,6 +254,7 @@ package enc_tb_pkg;
       result.mtu = int'(entry[13:0]);
       result.valid = entry[26];
       result.frag_enable = entry[27];
+      result.set_df = entry[28];
       result.hdr_len = int'(shape[7:0]);
       result.ip_offset = int'(shape[14:8]);
       result.ipv6 = shape[15];
diff --git a/tb/sundew_enc_tb.sv b/tb/sundew_enc_tb.sv
index 547a4c6..e23b1ed 100644
--- a/tb/sundew_enc_tb.sv
+++ b/tb/sundew_enc_tb.sv
@@ -14,7 +14,7 @@ module sundew_enc_tb;
   localparam logic [15:0] REG_PROFILE = 16'h0400;
   localparam logic [15:0] REG_TUNNEL = 16'h1000;
   localparam logic [15:0] REG_TEMPLATE = 16'h8000;
-  localparam logic [31:0] ID_VALUE = 32'h5345_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5345_0002;
 
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
@@ -310,7 +310,7 @@ module sundew_enc_tb;
     return 1'b1;
   endfunction
 
-  // Packets whose identifier is only known once their first beat is seen
+  // Packets whose identifier or DF is only known once their first beat is seen
   function automatic void expand_lazy(int subport);
     exp_frame item;
     tb_packet packet;
@@ -318,7 +318,13 @@ module sundew_enc_tb;
     item = expect_q[subport].pop_front();
     packet = item.packet;
     offset = packet.view.ip_offset;
-    packet.view.identifier = {16'h0000, mac_byte(offset + 4), mac_byte(offset + 5)};
+    if (packet.id_free)
+      packet.view.identifier = {16'h0000, mac_byte(offset + 4), mac_byte(offset + 5)};
+    if (packet.df_free) begin
+      byte unsigned flags_high;
+      flags_high = mac_byte(offset + 6);
+      packet.view.set_df = flags_high[6];
+    end
     packet.result = encapsulate(packet.view, packet.bytes);
     lazy_packets.push_back(packet);
     for (int k = packet.result.frames.size() - 1; k >= 0; k--) begin
@@ -395,6 +401,8 @@ module sundew_enc_tb;
       item = next_expected(subport);
       if (item == null)
         fail($sformatf("unexpected frame on subport %0d, first bytes %h", subport, mac_data[127:0]));
+      if (item != null && item.packet.check_checksum && item.index == 0)
+        check_example(item);
       current[subport] = item;
       frame_open[subport] = 1'b1;
       frame_failed[subport] = 1'b0;
@@ -431,6 +439,19 @@ module sundew_enc_tb;
     end
   endfunction
 
+  // Flags and checksum of a worked example, read from the port
+  function automatic void check_example(exp_frame item);
+    int offset;
+    int flags;
+    int checksum;
+    offset = item.packet.view.ip_offset;
+    flags = {mac_byte(offset + 6), mac_byte(offset + 7)};
+    checksum = {mac_byte(offset + 10), mac_byte(offset + 11)};
+    if (flags != item.packet.expected_flags || checksum != item.packet.expected_checksum)
+      fail($sformatf("%s: flags and offset %h, checksum %h at the port, worked example gives %h and %h",
+                     frame_name(item), flags, checksum, item.packet.expected_flags, item.packet.expected_checksum));
+  endfunction
+
   function automatic void compare_beat(int subport, exp_frame item, int nbytes);
     if (item.mode == FRAME_ERROR && mac_eop && mac_err)
       return;
@@ -484,12 +505,14 @@ module sundew_enc_tb;
     endcase
     if (item.packet.check_checksum && item.index == 0) begin
       int offset;
+      int flags;
       int seen;
       offset = item.packet.view.ip_offset;
+      flags = {item.frame.data[offset + 6], item.frame.data[offset + 7]};
       seen = {item.frame.data[offset + 10], item.frame.data[offset + 11]};
-      if (seen != item.packet.expected_checksum)
-        fail($sformatf("%s: model checksum %h, worked example gives %h", frame_name(item), seen,
-                       item.packet.expected_checksum));
+      if (flags != item.packet.expected_flags || seen != item.packet.expected_checksum)
+        fail($sformatf("%s: model flags and offset %h, checksum %h, worked example gives %h and %h",
+                       frame_name(item), flags, seen, item.packet.expected_flags, item.packet.expected_checksum));
     end
     item.packet.sent_frames = 1'b1;
     if (item.index == item.packet.result.frames.size() - 1)
@@ -572,7 +595,7 @@ module sundew_enc_tb;
       void'(recent_cycle.pop_front());
     end
 
-    if (packet.id_free) begin
+    if (packet.id_free || packet.df_free) begin
       exp_frame item = new;
       item.packet = packet;
       item.mode = FRAME_LAZY;
@@ -1022,14 +1045,15 @@ module sundew_enc_tb;
     write_ok(REG_PROFILE + 16'(4 * profile), {8'h00, tables.profile_word(profile)});
   endtask
 
-  function automatic bit [31:0] config_word(int mtu, int entry, int profile, bit valid, bit fragment);
-    return {4'h0, fragment, valid, 4'(profile), 8'(entry), 14'(mtu)};
+  function automatic bit [31:0] config_word(int mtu, int entry, int profile, bit valid, bit fragment,
+                                            bit set_df = 1'b0);
+    return {3'h0, set_df, fragment, valid, 4'(profile), 8'(entry), 14'(mtu)};
   endfunction
 
   task automatic load_tunnel(int tunnel, bit [31:0] counter, int mtu, int entry, int profile, bit valid,
-                             bit fragment);
+                             bit fragment, bit set_df = 1'b0);
     write_ok(REG_TUNNEL + 16'(8 * tunnel), counter);
-    write_ok(REG_TUNNEL + 16'(8 * tunnel + 4), config_word(mtu, entry, profile, valid, fragment));
+    write_ok(REG_TUNNEL + 16'(8 * tunnel + 4), config_word(mtu, entry, profile, valid, fragment, set_df));
     tables.doubt[tunnel] = 0;
   endtask
 
@@ -1253,10 +1277,10 @@ module sundew_enc_tb;
     load_stack(PROFILE_BIG4);
     load_stack(PROFILE_LABELS6);
     load_tunnel(5, 32'h0000_0100, 576, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1);
-    load_tunnel(77, 32'h0001_FFF0, 1280, template_of(PROFILE_VXLAN6), PROFILE_VXLAN6, 1, 1);
-    load_tunnel(200, 32'hFFFF_FFF0, 1500, template_of(PROFILE_BIG4), PROFILE_BIG4, 1, 1);
+    load_tunnel(77, 32'h0001_FFF0, 1280, template_of(PROFILE_VXLAN6), PROFILE_VXLAN6, 1, 1, 1);
+    load_tunnel(200, 32'hFFFF_FFF0, 1500, template_of(PROFILE_BIG4), PROFILE_BIG4, 1, 1, 1);
     load_tunnel(300, 32'h1234_5678, 700, template_of(PROFILE_LABELS6), PROFILE_LABELS6, 1, 1);
-    load_tunnel(450, 32'h0000_0000, 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 0);
+    load_tunnel(450, 32'h0000_0000, 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 0, 1);
     set_enable(1'b1);
 
     for (int s = 0; s < 4; s++) begin
@@ -1344,7 +1368,7 @@ module sundew_enc_tb;
     foreach (profiles[i]) begin
       load_stack(profiles[i]);
       load_tunnel(tunnels[i], 32'(i * 1000), mtus[i], template_of(profiles[i]), profiles[i], 1,
-                  profiles[i] != PROFILE_BIG6);
+                  profiles[i] != PROFILE_BIG6, i > 0);
     end
     set_enable(1'b1);
     traffic_on = 1'b1;
@@ -1399,7 +1423,7 @@ module sundew_enc_tb;
       if (i == 0 || profiles[i] != profiles[i - 1])
         load_stack(profiles[i]);
     foreach (mtus[i])
-      load_tunnel(tunnels[i], 32'(stim.rng.next()), mtus[i], template_of(profiles[i]), profiles[i], 1, 1);
+      load_tunnel(tunnels[i], 32'(stim.rng.next()), mtus[i], template_of(profiles[i]), profiles[i], 1, 1, i % 2 == 1);
 
     // Checksum worked example: template checksum 66EB, identifier 1, MTU 1500
     example_entry = 250;
@@ -1407,12 +1431,14 @@ module sundew_enc_tb;
     bytes[24] = 8'h66;
     bytes[25] = 8'hEB;
     write_template(example_entry, bytes, 64);
-    load_tunnel(31, 32'h0000_0001, 1500, example_entry, PROFILE_VXLAN4, 1, 1);
+    load_tunnel(31, 32'h0000_0001, 1500, example_entry, PROFILE_VXLAN4, 1, 1, 1);
     set_enable(1'b1);
 
-    // The worked example first, alone, then the plan review's VXLAN case (tm_len 2000, MTU 1500)
+    // The worked example first, alone, then the plan review's VXLAN case (tm_len 2000, MTU 1500).
+    // SET_DF is on, and a first fragment must still carry MF alone.
     packet = send_packet(0, 31, 2000, 1'b0);
     packet.check_checksum = 1'b1;
+    packet.expected_flags = 16'h2000;
     packet.expected_checksum = 16'h410E;
     void'(send_packet(1, 30, 2000, 1'b0));
     note_lanes(30, 2000, lanes);
@@ -1435,7 +1461,7 @@ module sundew_enc_tb;
         fail($sformatf("IPv%0d fragment starts reached lanes %b only", v ? 6 : 4, lanes[v]));
     check_tunnel_counters(tunnels);
 
-    offset_sweep();
+    offset_sweep(1'b0);
     mtu_edges();
     check_counters();
   endtask
@@ -1444,6 +1470,7 @@ module sundew_enc_tb;
   task automatic run_random();
     int tunnels[$];
     int chosen[$];
+    tb_random df_choice;
     int candidates[$] = '{PROFILE_VXLAN4, PROFILE_VXLAN6, PROFILE_GRE4, PROFILE_BIG4, PROFILE_LABELS6,
                           PROFILE_RAW4, PROFILE_SHORT6, PROFILE_CROSS4, PROFILE_BIG6, PROFILE_ODD4,
                           PROFILE_VLAN6, PROFILE_BARE4, PROFILE_FULL4};
@@ -1463,6 +1490,8 @@ module sundew_enc_tb;
     foreach (chosen[i])
       load_stack(chosen[i]);
 
+    // SET_DF draws come from a generator of their own, so that every other draw stays as it was
+    df_choice = new(seed + 32'h0000_D0F0);
     for (int t = 0; t < 10; t++) begin
       int tunnel;
       int profile;
@@ -1487,7 +1516,8 @@ module sundew_enc_tb;
       fragment = stim.rng.percent(85);
       if (profile == PROFILE_BIG6)
         fragment = 1'b0;
-      load_tunnel(tunnel, stim.rng.next(), mtu, template_of(profile), profile, !stim.rng.percent(8), fragment);
+      load_tunnel(tunnel, stim.rng.next(), mtu, template_of(profile), profile, !stim.rng.percent(8), fragment,
+                  df_choice.percent(50));
       tunnels.push_back(tunnel);
     end
     set_enable(1'b1);
@@ -2388,7 +2418,7 @@ module sundew_enc_tb;
   endtask
 
   // Field bytes at every even lane: IPv4, IPv4 fragments, IPv6 and IPv6 fragments at every IP offset
-  task automatic offset_sweep();
+  task automatic offset_sweep(bit set_df);
     int tunnels[$];
     int slots;
 
@@ -2429,7 +2459,8 @@ module sundew_enc_tb;
           size = mtu - (length - offset) + stim.rng.range(1, 200);
         write_ok(REG_PROFILE + 16'(4 * slots), {8'h00, tlen_on, 7'(tlen), ipv6, 7'(offset), 8'(length)});
         write_ok(REG_TUNNEL + 16'(8 * (300 + slots) + 4),
-                 config_word(mtu, ipv6 ? 20 + 2 * (offset / 34) + (offset / 2) % 2 : 240 + offset / 34, slots, 1, fragment));
+                 config_word(mtu, ipv6 ? 20 + 2 * (offset / 34) + (offset / 2) % 2 : 240 + offset / 34, slots, 1, fragment,
+                             set_df));
         for (int n = 0; n < 3; n++)
           void'(send_packet(slots % 4, 300 + slots, size + 8 * n, 1'b0));
 
@@ -2485,8 +2516,10 @@ module sundew_enc_tb;
         size = mtus[m] - 1 + side - lengths[profile];
         if (size < 1 || size > 16383)
           continue;
+        // SET_DF on half of the MTUs, so that DF meets the fragment decision at its edge
         write_ok(REG_TUNNEL + 16'(8 * (400 + slots) + 4),
-                 config_word(mtus[m], 243 + (profile >= 12), profile, 1, (m + side) % 2 == 1 && lengths[profile] <= 120));
+                 config_word(mtus[m], 243 + (profile >= 12), profile, 1, (m + side) % 2 == 1 && lengths[profile] <= 120,
+                             m % 4 < 2));
         edge_packets.push_back(send_packet(slots % 4, 400 + slots, size, 1'b0));
         edge_sides.push_back(side);
         slots++;
@@ -2566,6 +2599,227 @@ module sundew_enc_tb;
     check_tunnel_counters(tunnels);
   endtask
 
+  function automatic void send_example(int subport, int tunnel, int length, int flags, int checksum);
+    tb_packet packet;
+    packet = send_packet(subport, tunnel, length, 1'b0);
+    packet.check_checksum = 1'b1;
+    packet.expected_flags = flags;
+    packet.expected_checksum = checksum;
+  endfunction
+
+  // Sort by accept cycle, which is the order of the lookups
+  function automatic void sort_by_accept(ref tb_packet packets[$]);
+    for (int i = 1; i < packets.size(); i++) begin
+      tb_packet moving;
+      int k;
+      moving = packets[i];
+      k = i;
+      while (k > 0 && packets[k - 1].accept_cycle > moving.accept_cycle) begin
+        packets[k] = packets[k - 1];
+        k--;
+      end
+      packets[k] = moving;
+    end
+  endfunction
+
+  // SET_DF flipped under full-rate lookups of its tunnel, between two counter writes. The three
+  // writes take lookup slots in the order they are written, so DF must change exactly once, and
+  // between the two packets at which the identifier jumps to a written value.
+  task automatic set_df_race(int tunnel, bit old_value, bit mixed);
+    tb_packet race[$];
+    bit [31:0] jumps[2];
+    int split[2];
+    int segment;
+    int change;
+    int whole;
+    int early;
+    int late;
+    int back;
+    bit [15:0] expected;
+    longint write_cycle;
+    longint write_done;
+
+    load_stack(PROFILE_VXLAN4);
+    load_tunnel(tunnel, 32'h0000_1000, mixed ? 600 : 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1,
+                old_value);
+    set_enable(1'b1);
+    // The identifiers cross 0xC000 and wrap at 0xFFFF, so that identification plus DF's 0x4000 carries out
+    jumps[0] = 32'h0000_BFE0;
+    jumps[1] = 32'h0000_FFF0;
+
+    // One-beat packets, or with mixed set every fifth one long enough to fragment
+    for (int n = 0; n < 300; n++) begin
+      tb_packet packet;
+      int length;
+      length = stim.rng.range(1, 14);
+      if (mixed && n % 5 == 0)
+        length = stim.rng.range(65, 900);
+      packet = send_packet(n % 4, tunnel, length, 1'b0);
+      packet.id_free = 1'b1;
+      packet.df_free = 1'b1;
+      race.push_back(packet);
+    end
+    idle_pct = 0;
+    blocked_pct = 0;
+    traffic_on = 1'b1;
+    wait_cycles(30);
+    write_ok(REG_TUNNEL + 16'(8 * tunnel), jumps[0]);
+    write_ok(REG_TUNNEL + 16'(8 * tunnel + 4), tables.tunnel_config[tunnel] ^ 32'h1000_0000);
+    write_cycle = last_aw_cycle;
+    write_done = last_response_cycle;
+    check_bounded("write of SET_DF");
+    write_ok(REG_TUNNEL + 16'(8 * tunnel), jumps[1]);
+    drain(4000);
+
+    begin
+      tb_packet seen[$];
+      foreach (race[i])
+        if (race[i].result != null)
+          seen.push_back(race[i]);
+      if (seen.size() != race.size())
+        fail($sformatf("%0d packets of the SET_DF race never left the block", race.size() - seen.size()));
+      race = seen;
+    end
+    sort_by_accept(race);
+
+    // Identifier jumps
+    segment = 0;
+    split[0] = -1;
+    split[1] = -1;
+    expected = 16'h1000;
+    foreach (race[i]) begin
+      if (race[i].view.identifier[15:0] != expected && segment < 2 &&
+          race[i].view.identifier[15:0] == jumps[segment][15:0]) begin
+        split[segment] = i;
+        expected = jumps[segment][15:0];
+        segment++;
+      end
+      if (race[i].view.identifier[15:0] != expected) begin
+        fail($sformatf("SET_DF race: packet %0d has identifier %h, expected %h", race[i].serial,
+                       race[i].view.identifier[15:0], expected));
+        return;
+      end
+      expected++;
+    end
+    if (segment < 2 || split[0] == 0) begin
+      fail($sformatf("SET_DF race: counter writes landed at %0d and %0d of %0d lookups", split[0], split[1],
+                     race.size()));
+      return;
+    end
+
+    // DF of the packets sent whole, against the slots and the cycles of the SET_DF write
+    change = -1;
+    whole = 0;
+    early = 0;
+    late = 0;
+    back = 0;
+    foreach (race[i]) begin
+      bit df;
+      if (race[i].result.frames[0].fragment)
+        continue;
+      whole++;
+      df = race[i].view.set_df;
+      if (change < 0 && df != old_value)
+        change = i;
+      if (change >= 0 && df == old_value)
+        back++;
+      if (df != old_value && (i < split[0] || race[i].accept_cycle < write_cycle - 4))
+        early++;
+      if (df == old_value && (i >= split[1] || race[i].accept_cycle > write_done))
+        late++;
+    end
+    $display("set_df: DF %0d to %0d at lookup %0d of %0d (%0d sent whole), between counter writes at %0d and %0d",
+             old_value, !old_value, change, race.size(), whole, split[0], split[1]);
+    if (change < 0)
+      fail($sformatf("SET_DF race: no packet carries DF %0d after the write", !old_value));
+    if (early > 0)
+      fail($sformatf("SET_DF race: %0d packets looked up before the first counter write or taken before the SET_DF write carry the new DF",
+                     early));
+    if (late > 0)
+      fail($sformatf("SET_DF race: %0d packets looked up after the second counter write or taken after the SET_DF response carry the old DF",
+                     late));
+    if (back > 0)
+      fail($sformatf("SET_DF race: %0d packets carry the old DF after one with the new DF", back));
+    tables.counter[tunnel] = jumps[1] + 32'(race.size() - split[1]);
+  endtask
+
+  // Outer DF flag with worked examples, fragments, IPv6, drops, MTU edges and a SET_DF write under traffic
+  task automatic run_set_df();
+    int tunnels[$] = '{32, 33, 34, 130, 131, 132, 133, 134, 135, 136, 137, 138, 139, 140, 141};
+    int profiles[$] = '{PROFILE_GRE4, PROFILE_BIG4, PROFILE_CROSS4, PROFILE_ODD4, PROFILE_RAW4, PROFILE_VXLAN6,
+                        PROFILE_LABELS6, PROFILE_SHORT6, PROFILE_VXLAN4, PROFILE_VXLAN4, PROFILE_VXLAN4,
+                        PROFILE_VXLAN4};
+    int mtus[$] = '{300, 400, 200, 100, 576, 300, 400, 9000, 400, 9000, 43, 300};
+    bit fragments[$] = '{1, 1, 1, 1, 1, 1, 1, 0, 0, 1, 1, 1};
+    bit valids[$] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1};
+    byte unsigned bytes[128];
+    int example_entry;
+
+    read_expect(REG_ID, ID_VALUE, "ID");
+
+    // Worked example of the interface specification, C = 66EB, total length 05DC, identification 0001
+    load_stack(PROFILE_VXLAN4);
+    example_entry = 250;
+    tables.make_template(example_entry, tables.profile_word(PROFILE_VXLAN4), stim.rng, bytes);
+    bytes[24] = 8'h66;
+    bytes[25] = 8'hEB;
+    write_template(example_entry, bytes, 64);
+    load_tunnel(32, 32'h0000_0001, 1500, example_entry, PROFILE_VXLAN4, 1, 1, 1);
+    load_tunnel(33, 32'h0000_0001, 1500, example_entry, PROFILE_VXLAN4, 1, 1, 0);
+    load_tunnel(34, 32'h0000_0001, 1500, example_entry, PROFILE_VXLAN4, 1, 1, 1);
+    read_expect(REG_TUNNEL + 16'(8 * 32 + 4), tables.tunnel_config[32], "TUNNEL[32].CONFIG with SET_DF");
+    set_enable(1'b1);
+    send_example(0, 32, 1464, 16'h4000, 16'h210E);
+    send_example(1, 33, 1464, 16'h0000, 16'h610E);
+    send_example(2, 34, 2000, 16'h2000, 16'h410E);
+    run_until_idle(2000);
+
+    // IPv4 fragments and IPv6 with SET_DF, drops, and one IPv4 tunnel without it
+    foreach (profiles[i])
+      if (profiles[i] != PROFILE_VXLAN4)
+        load_stack(profiles[i]);
+    foreach (mtus[i])
+      load_tunnel(130 + i, stim.rng.next(), mtus[i], template_of(profiles[i]), profiles[i], valids[i], fragments[i],
+                  i < 11);
+    for (int n = 0; n < 120; n++) begin
+      int pick;
+      int length;
+      pick = n % mtus.size();
+      length = stim.rng.percent(30) ? stim.rng.range(1, 64) : stim.rng.range(65, 1200);
+      void'(send_packet(stim.rng.range(0, 3), 130 + pick, length, 1'b0));
+    end
+    idle_pct = 5;
+    blocked_pct = 5;
+    run_until_idle(8000);
+
+    // Outer IP length at the MTU, sent whole with DF, and one byte over it, fragmented without
+    foreach (mtus[i]) begin
+      bit [23:0] word;
+      int size;
+      if (!valids[i] || !fragments[i])
+        continue;
+      word = tables.profile_word(profiles[i]);
+      size = mtus[i] - (int'(word[7:0]) - int'(word[14:8]));
+      for (int side = 0; side < 2; side++)
+        if (size + side >= 1)
+          void'(send_packet((i + side) % 4, 130 + i, size + side, 1'b0));
+    end
+    idle_pct = 0;
+    blocked_pct = 0;
+    run_until_idle(3000);
+    check_tunnel_counters(tunnels);
+
+    // SET_DF set and cleared under traffic
+    set_df_race(142, 1'b0, 1'b0);
+    set_df_race(143, 1'b1, 1'b1);
+    read_expect(REG_TUNNEL + 16'(8 * 143 + 4), tables.tunnel_config[143], "TUNNEL[143].CONFIG after the race");
+    check_tunnel_counters('{142, 143});
+
+    // DF at every IP offset, sent whole and fragmented, IPv4 and IPv6
+    offset_sweep(1'b1);
+    check_counters();
+  endtask
+
   initial begin
     int response;
     axil_awaddr = '0;
@@ -2619,6 +2873,7 @@ module sundew_enc_tb;
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
       "tables": run_tables();
+      "set_df": run_set_df();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
