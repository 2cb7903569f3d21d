// Packets, beats and expected frames of the sundew_enc testbench
package enc_tb_pkg;
  import enc_model::*;

  // How a packet is sent, and so what the MAC must see
  localparam int KIND_NORMAL = 0;
  localparam int KIND_ERROR = 1;
  localparam int KIND_LATE = 2;
  localparam int KIND_CUT = 3;
  localparam int KIND_STRAY = 4;

  // Block error counters touched by a packet
  localparam int NO_ERROR = 0;
  localparam int ERR_LENGTH = 4;
  localparam int ERR_NBYTES = 5;

  // How a frame at the MAC port is judged
  localparam int FRAME_WHOLE = 0;
  localparam int FRAME_ERROR = 1;
  localparam int FRAME_OPEN = 2;
  localparam int FRAME_LAZY = 3;
  localparam int FRAME_FREE = 4;

  class tb_packet;
    int serial = 0;
    int subport = 0;
    int tunnel = 0;
    int length = 0;
    int kind = KIND_NORMAL;
    int error_counter = NO_ERROR;
    int bad_beat = -1;
    int delivered = 0;
    bit id_free = 1'b0;
    bit df_free = 1'b0;
    bit check_checksum = 1'b0;
    int expected_checksum = 0;
    int expected_flags = 0;
    byte unsigned bytes[$];
    enc_view view;
    enc_result result;
    longint accept_cycle = -1;
    longint first_out_cycle = -1;
    longint done_cycle = -1;
    bit sent_frames = 1'b0;
    // Packets on an illegal profile, whose frames are not predicted
    bit illegal = 1'b0;
    string shape = "";
    int frame_limit = 0;
    int beat_limit = 0;
    int cycle_limit = 0;
    int out_frames = 0;
    longint out_start = -1;
    bit late = 1'b0;
    string problem = "";
  endclass

  class tm_beat;
    tb_packet packet;
    int index = 0;
    bit idle = 1'b0;
    int subport = 0;
    bit sop = 1'b0;
    bit eop = 1'b0;
    int nbytes = 0;
    bit discard = 1'b0;
    bit error_beat = 1'b0;
    logic [511:0] data = '0;
  endclass

  class exp_frame;
    tb_packet packet;
    int index = 0;
    int mode = FRAME_WHOLE;
    int known_limit = 0;
    bit exact_beats = 1'b0;
    enc_frame frame;
  endclass

  class axi_request;
    logic [15:0] address = '0;
    logic [31:0] data = '0;
    logic [3:0] strobe = 4'hF;
    int response = -1;
  endclass

  // Small xorshift generator, so stimulus does not depend on the simulator's seed
  class tb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h6A09E667;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  typedef tm_beat beat_q_t[$];

  // Profiles used by the runs
  localparam int PROFILE_VXLAN4 = 0;
  localparam int PROFILE_VXLAN6 = 1;
  localparam int PROFILE_GRE4 = 2;
  localparam int PROFILE_BIG4 = 3;
  localparam int PROFILE_LABELS6 = 4;
  localparam int PROFILE_RAW4 = 5;
  localparam int PROFILE_SHORT6 = 6;
  localparam int PROFILE_CROSS4 = 7;
  localparam int PROFILE_BIG6 = 8;
  localparam int PROFILE_ODD4 = 9;
  localparam int PROFILE_VLAN6 = 10;
  localparam int PROFILE_BARE4 = 11;
  localparam int PROFILE_FULL4 = 12;

  // Register windows that the shadow follows
  localparam int REG_CTRL_WORD = 'h0004;
  localparam int REG_PROFILE_BASE = 'h0400;
  localparam int REG_TUNNEL_BASE = 'h1000;
  localparam int REG_TEMPLATE_BASE = 'h8000;

  // Packet and beat factory; class methods keep the bench's generated code small
  class tb_stimulus;
    tb_random rng;
    int serial = 0;
    tb_packet all_packets[$];

    function new(int unsigned seed);
      rng = new(seed);
    endfunction

    function logic [511:0] random_bits();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32 * i +: 32] = rng.next();
      return value;
    endfunction

    function tb_packet new_packet(int subport, int tunnel, int length);
      tb_packet packet = new;
      packet.serial = serial++;
      packet.subport = subport;
      packet.tunnel = tunnel;
      packet.length = length;
      for (int i = 0; i < length; i++)
        packet.bytes.push_back(byte'(rng.next()));
      if (length >= 2) begin
        packet.bytes[0] = byte'(packet.serial >> 8);
        packet.bytes[1] = byte'(packet.serial);
      end
      all_packets.push_back(packet);
      return packet;
    endfunction

    function tm_beat new_beat(tb_packet packet, int index, int nbytes, bit sop, bit eop);
      tm_beat beat = new;
      beat.packet = packet;
      beat.index = index;
      beat.subport = packet.subport;
      beat.sop = sop;
      beat.eop = eop;
      beat.nbytes = nbytes;
      beat.data = random_bits();
      for (int lane = 0; lane < 64; lane++)
        if (64 * index + lane < packet.length && lane < nbytes)
          beat.data[8 * lane +: 8] = packet.bytes[64 * index + lane];
      return beat;
    endfunction

    // Beats of a well-formed packet
    function beat_q_t packet_beats(tb_packet packet);
      beat_q_t beats;
      int count;
      count = (packet.length + 63) / 64;
      for (int i = 0; i < count; i++) begin
        int nbytes;
        nbytes = (i == count - 1) ? packet.length - 64 * i : 64;
        beats.push_back(new_beat(packet, i, nbytes, i == 0, i == count - 1));
      end
      return beats;
    endfunction
  endclass

  // Shadow of the tables, as software has written them
  class tb_tables;
    byte unsigned template_bytes[256][128];
    bit [31:0] counter[512];
    bit [31:0] tunnel_config[512];
    int doubt[512];
    bit [23:0] profile[16];
    bit enable = 1'b0;
    bit [31:0] staging[3];

    function new();
      for (int t = 0; t < 512; t++) begin
        counter[t] = '0;
        tunnel_config[t] = '0;
        doubt[t] = 0;
      end
      for (int n = 0; n < 256; n++)
        for (int i = 0; i < 128; i++)
          template_bytes[n][i] = 8'h00;
      for (int w = 0; w < 3; w++)
        staging[w] = '0;
      core_reset();
    endfunction

    // The core reset returns CTRL and the profiles to 0
    function void core_reset();
      enable = 1'b0;
      for (int p = 0; p < 16; p++)
        profile[p] = '0;
    endfunction

    function void note_write(logic [15:0] address, logic [31:0] data);
      int word;
      word = int'(address[15:2]) * 4;
      if (word == REG_CTRL_WORD) begin
        enable = data[0];
      end else if (word >= REG_PROFILE_BASE && word < REG_PROFILE_BASE + 64) begin
        profile[(word - REG_PROFILE_BASE) / 4] = data[23:0];
      end else if (word >= REG_TUNNEL_BASE && word < REG_TUNNEL_BASE + 4096) begin
        if (word % 8 == 0)
          counter[(word - REG_TUNNEL_BASE) / 8] = data;
        else
          tunnel_config[(word - REG_TUNNEL_BASE) / 8] = data;
      end else if (word >= REG_TEMPLATE_BASE) begin
        int entry;
        int group;
        entry = (word - REG_TEMPLATE_BASE) / 128;
        group = ((word - REG_TEMPLATE_BASE) % 128) / 16;
        if (word % 16 != 12) begin
          staging[(word % 16) / 4] = data;
        end else begin
          for (int w = 0; w < 3; w++)
            for (int b = 0; b < 4; b++)
              template_bytes[entry][16 * group + 4 * w + b] = staging[w][8 * b +: 8];
          for (int b = 0; b < 4; b++)
            template_bytes[entry][16 * group + 12 + b] = data[8 * b +: 8];
        end
      end
    endfunction

    function enc_view view(int tunnel);
      enc_view result = new;
      bit [31:0] entry;
      bit [23:0] shape;
      entry = tunnel_config[tunnel];
      shape = profile[entry[25:22]];
      result.enable = enable;
      result.mtu = int'(entry[13:0]);
      result.valid = entry[26];
      result.frag_enable = entry[27];
      result.set_df = entry[28];
      result.hdr_len = int'(shape[7:0]);
      result.ip_offset = int'(shape[14:8]);
      result.ipv6 = shape[15];
      result.tlen_offset = int'(shape[22:16]);
      result.tlen_enable = shape[23];
      result.identifier = counter[tunnel];
      for (int i = 0; i < 128; i++)
        result.template_bytes[i] = template_bytes[entry[21:14]][i];
      return result;
    endfunction

    // Profile register value: L, O, IPv6, tunnel length offset and enable
    function bit [23:0] profile_word(int shape);
      int length;
      int offset;
      bit ipv6;
      int tlen;
      bit tlen_on;
      case (shape)
        PROFILE_VXLAN4: begin length = 50; offset = 14; ipv6 = 0; tlen = 38; tlen_on = 1; end
        PROFILE_VXLAN6: begin length = 70; offset = 14; ipv6 = 1; tlen = 58; tlen_on = 1; end
        PROFILE_GRE4: begin length = 50; offset = 22; ipv6 = 0; tlen = 0; tlen_on = 0; end
        PROFILE_BIG4: begin length = 128; offset = 18; ipv6 = 0; tlen = 42; tlen_on = 1; end
        PROFILE_LABELS6: begin length = 120; offset = 30; ipv6 = 1; tlen = 74; tlen_on = 1; end
        PROFILE_RAW4: begin length = 20; offset = 0; ipv6 = 0; tlen = 0; tlen_on = 0; end
        PROFILE_SHORT6: begin length = 48; offset = 2; ipv6 = 1; tlen = 46; tlen_on = 1; end
        PROFILE_CROSS4: begin length = 100; offset = 60; ipv6 = 0; tlen = 84; tlen_on = 1; end
        PROFILE_BIG6: begin length = 128; offset = 14; ipv6 = 1; tlen = 58; tlen_on = 1; end
        PROFILE_ODD4: begin length = 37; offset = 14; ipv6 = 0; tlen = 0; tlen_on = 0; end
        PROFILE_VLAN6: begin length = 58; offset = 18; ipv6 = 1; tlen = 0; tlen_on = 0; end
        PROFILE_BARE4: begin length = 34; offset = 14; ipv6 = 0; tlen = 0; tlen_on = 0; end
        default: begin length = 128; offset = 14; ipv6 = 0; tlen = 0; tlen_on = 0; end
      endcase
      return {tlen_on, 7'(tlen), ipv6, 7'(offset), 8'(length)};
    endfunction

    // Template bytes shaped like a real stack: link and labels, outer IP, tunnel header
    function void make_template(int entry, bit [23:0] shape, tb_random rng, output byte unsigned bytes[128]);
      int offset;
      offset = int'(shape[14:8]);
      for (int i = 0; i < 128; i++)
        bytes[i] = byte'(rng.next());
      bytes[0] = byte'(entry);
      if (shape[15]) begin
        bytes[offset] = 8'h60;
        bytes[offset + 4] = 8'h00;
        bytes[offset + 5] = 8'h00;
        bytes[offset + 6] = rng.percent(50) ? 8'd17 : 8'd47;
        bytes[offset + 7] = 8'd64;
      end else begin
        byte unsigned header[128];
        int checksum;
        bytes[offset] = 8'h45;
        bytes[offset + 1] = 8'h00;
        for (int i = 2; i < 8; i++)
          bytes[offset + i] = 8'h00;
        bytes[offset + 8] = 8'd64;
        bytes[offset + 9] = 8'd17;
        bytes[offset + 10] = 8'h00;
        bytes[offset + 11] = 8'h00;
        for (int i = 0; i < 128; i++)
          header[i] = 8'h00;
        for (int i = 0; i < 20; i++)
          header[i] = bytes[offset + i];
        checksum = header_checksum(header, 0, 20);
        bytes[offset + 10] = byte'(checksum >> 8);
        bytes[offset + 11] = byte'(checksum);
      end
      if (shape[23]) begin
        bytes[int'(shape[22:16])] = 8'h00;
        bytes[int'(shape[22:16]) + 1] = 8'h00;
      end
    endfunction
  endclass

endpackage
