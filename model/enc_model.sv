// Reference model of the sundew_enc packet function
package enc_model;

  // Drop reasons, numbered as the block counters
  localparam int SEND = -1;
  localparam int DROP_DISABLED = 0;
  localparam int DROP_INVALID_TUNNEL = 1;
  localparam int DROP_OVER_MTU = 2;
  localparam int DROP_MIN_MTU = 3;

  // IPv4 flags word of a packet sent whole with SET_DF
  localparam int DONT_FRAGMENT = 'h4000;

  // What one packet sees of the tables
  class enc_view;
    bit enable;
    bit valid;
    bit frag_enable;
    bit set_df;
    int mtu;
    int hdr_len;
    int ip_offset;
    bit ipv6;
    int tlen_offset;
    bit tlen_enable;
    bit [31:0] identifier;
    byte unsigned template_bytes[128];

    function enc_view copy();
      enc_view other = new;
      other.enable = enable;
      other.valid = valid;
      other.frag_enable = frag_enable;
      other.set_df = set_df;
      other.mtu = mtu;
      other.hdr_len = hdr_len;
      other.ip_offset = ip_offset;
      other.ipv6 = ipv6;
      other.tlen_offset = tlen_offset;
      other.tlen_enable = tlen_enable;
      other.identifier = identifier;
      other.template_bytes = template_bytes;
      return other;
    endfunction
  endclass

  // One frame at the MAC port
  class enc_frame;
    byte unsigned data[$];
    // packet byte index of each frame byte, -1 for header bytes
    int source[$];
    bit fragment = 1'b0;
    int payload_end = 0;

    function void push(byte unsigned value, int index);
      data.push_back(value);
      source.push_back(index);
    endfunction

    function void put16(int position, int value);
      data[position] = byte'(value >> 8);
      data[position + 1] = byte'(value);
    endfunction

    function int beats();
      return (data.size() + 63) / 64;
    endfunction
  endclass

  class enc_result;
    int drop = SEND;
    enc_frame frames[$];
  endclass

  function automatic int fold16(longint unsigned sum);
    while ((sum >> 16) != 0)
      sum = (sum & 64'hFFFF) + (sum >> 16);
    return int'(sum);
  endfunction

  // IPv4 header checksum after writing three fields that were zero in the template
  function automatic int checksum_update(int template_checksum, int total_length, int identification, int flags_offset);
    longint unsigned sum;
    sum = longint'((~template_checksum) & 16'hFFFF);
    sum += longint'(total_length & 16'hFFFF);
    sum += longint'(identification & 16'hFFFF);
    sum += longint'(flags_offset & 16'hFFFF);
    return (~fold16(sum)) & 16'hFFFF;
  endfunction

  // Plain header checksum over bytes first to first+count-1
  function automatic int header_checksum(byte unsigned bytes[128], int first, int count);
    longint unsigned sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += longint'({bytes[first + i], bytes[first + i + 1]});
    return (~fold16(sum)) & 16'hFFFF;
  endfunction

  // Outer IP header length without the IPv6 fragment header
  function automatic int ip_header_bytes(enc_view view);
    return view.ipv6 ? 40 : 20;
  endfunction

  // Fragment payload F, computed at full signed width
  function automatic int fragment_payload(enc_view view);
    int room;
    room = view.mtu - (view.ipv6 ? 48 : 20);
    return (room >>> 3) * 8;
  endfunction

  function automatic int tunnel_header_bytes(enc_view view);
    return view.hdr_len - view.ip_offset - ip_header_bytes(view);
  endfunction

  function automatic bit needs_fragments(enc_view view, int packet_bytes);
    return view.hdr_len - view.ip_offset + packet_bytes > view.mtu;
  endfunction

  // Template bytes 0 to head_bytes-1, with the IPv6 fragment header space after the IP header
  function automatic enc_frame build_head(enc_view view, int head_bytes, bit insert_fragment_header);
    enc_frame frame = new;
    int fixed_end;
    fixed_end = view.ip_offset + 40;
    for (int i = 0; i < head_bytes; i++) begin
      if (insert_fragment_header && i == fixed_end)
        repeat (8) frame.push(8'h00, -1);
      frame.push(view.template_bytes[i], -1);
    end
    if (insert_fragment_header && head_bytes == fixed_end)
      repeat (8) frame.push(8'h00, -1);
    return frame;
  endfunction

  function automatic void write_ipv4(enc_frame frame, enc_view view, int total_length, int flags_offset);
    int offset;
    int template_checksum;
    int identification;
    offset = view.ip_offset;
    template_checksum = {view.template_bytes[offset + 10], view.template_bytes[offset + 11]};
    identification = int'(view.identifier[15:0]);
    frame.put16(offset + 2, total_length);
    frame.put16(offset + 4, identification);
    frame.put16(offset + 6, flags_offset);
    frame.put16(offset + 10, checksum_update(template_checksum, total_length, identification, flags_offset));
  endfunction

  function automatic void write_fragment_header(enc_frame frame, enc_view view, int unit_offset, bit more);
    int offset;
    int offset_field;
    offset = view.ip_offset;
    offset_field = (unit_offset << 3) | int'(more);
    frame.data[offset + 6] = 8'd44;
    frame.data[offset + 40] = view.template_bytes[offset + 6];
    frame.data[offset + 41] = 8'h00;
    frame.put16(offset + 42, offset_field);
    frame.put16(offset + 44, int'(view.identifier[31:16]));
    frame.put16(offset + 46, int'(view.identifier[15:0]));
  endfunction

  function automatic void write_tunnel_length(enc_frame frame, enc_view view, int packet_bytes, bit fragmented);
    int position;
    if (!view.tlen_enable)
      return;
    position = view.tlen_offset;
    if (fragmented && view.ipv6 && position >= view.ip_offset + 40)
      position += 8;
    frame.put16(position, view.hdr_len - view.tlen_offset + 4 + packet_bytes);
  endfunction

  // Expected frames of one packet
  function automatic enc_result encapsulate(enc_view view, byte unsigned packet[$]);
    enc_result result = new;
    enc_frame frame;
    int packet_bytes;
    int length;
    int offset;
    int header;
    int payload;
    int tunnel;
    int total;
    int first;
    int last;

    packet_bytes = packet.size();
    length = view.hdr_len;
    offset = view.ip_offset;
    header = ip_header_bytes(view);

    if (!view.enable) begin
      result.drop = DROP_DISABLED;
      return result;
    end
    // A header longer than the two header beats is an illegal profile, dropped as an invalid tunnel
    if (!view.valid || length > 128) begin
      result.drop = DROP_INVALID_TUNNEL;
      return result;
    end

    // Whole packet in one frame
    if (!needs_fragments(view, packet_bytes)) begin
      frame = build_head(view, length, 1'b0);
      for (int i = 0; i < packet_bytes; i++)
        frame.push(packet[i], i);
      if (view.ipv6)
        frame.put16(offset + 4, length - offset - 40 + packet_bytes);
      else
        write_ipv4(frame, view, length - offset + packet_bytes, view.set_df ? DONT_FRAGMENT : 0);
      write_tunnel_length(frame, view, packet_bytes, 1'b0);
      frame.fragment = 1'b0;
      frame.payload_end = packet_bytes;
      result.frames.push_back(frame);
      return result;
    end

    if (!view.frag_enable) begin
      result.drop = DROP_OVER_MTU;
      return result;
    end

    if (length + (view.ipv6 ? 8 : 0) > 128 || offset + header + (view.ipv6 ? 8 : 0) > 128) begin
      result.drop = DROP_INVALID_TUNNEL;
      return result;
    end

    // A payload under 8 bytes, possible only with T < 0, would never use up the packet
    payload = fragment_payload(view);
    tunnel = tunnel_header_bytes(view);
    if (payload < tunnel + 8 || payload < 8) begin
      result.drop = DROP_MIN_MTU;
      return result;
    end

    // Fragments over the tunnel header and packet bytes
    total = tunnel + packet_bytes;
    for (first = 0; first < total; first += payload) begin
      bit more;
      last = (first + payload < total) ? first + payload : total;
      more = last < total;

      if (first == 0)
        frame = build_head(view, length, view.ipv6);
      else
        frame = build_head(view, offset + header, view.ipv6);
      for (int i = (first > tunnel ? first : tunnel); i < last; i++)
        frame.push(packet[i - tunnel], i - tunnel);

      if (view.ipv6) begin
        frame.put16(offset + 4, 8 + last - first);
        write_fragment_header(frame, view, first / 8, more);
      end else begin
        write_ipv4(frame, view, 20 + last - first, (int'(more) << 13) | (first / 8));
      end
      if (first == 0)
        write_tunnel_length(frame, view, packet_bytes, 1'b1);

      frame.fragment = 1'b1;
      frame.payload_end = last - tunnel;
      result.frames.push_back(frame);
    end
    return result;
  endfunction

endpackage
