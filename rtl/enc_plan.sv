// Packet plan from the tunnel entry and the profile
//
// The start beat's length and queue slot follow the lookup for two cycles. The
// tunnel configuration arrives in the entry cycle, where we read the profile and
// form the sizes that need only the MTU, the length and the profile. In the plan
// cycle we decide between send, fragment and drop, size the first frame and
// describe its first output beat, all of which is written into the start
// beat's queue entry together with the identifier.
module enc_plan
  import enc_pkg::*;
  import enc_pipe_pkg::*;
#(
  parameter int SLOT_BITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    start_valid,
  input  logic [1:0]              start_subport,
  input  logic [SLOT_BITS-1:0]    start_slot,
  input  logic [13:0]             start_len,
  input  logic                    config_valid,
  input  logic [31:0]             config_word,
  input  logic                    entry_valid,
  // Only the identifier of the entry is used in the plan cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  tunnel_entry_t           entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    profile_write,
  input  logic [3:0]              profile_write_index,
  input  profile_t                profile_write_data,
  input  logic                    enable,
  output logic [SUBPORTS-1:0]     plan_write,
  output logic [SLOT_BITS-1:0]    plan_slot,
  output packet_plan_t            plan,
  output logic [SUBPORTS-1:0]     dropped,
  output logic [3:0]              drop_reason
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Follow the lookup to the plan cycle
  logic [1:0]           valid_q;
  logic [1:0]           subport_q [2];
  logic [SLOT_BITS-1:0] slot_q [2];
  logic [13:0]          len_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], start_valid};
    end
  end

  always_ff @(posedge clk) begin
    subport_q[0] <= start_subport;
    slot_q[0] <= start_slot;
    len_q[0] <= start_len;
    subport_q[1] <= subport_q[0];
    slot_q[1] <= slot_q[0];
    len_q[1] <= len_q[0];
  end

  // Profile table, our own copy of the one in the register block. It is
  // written by the same AXI write, and it sits here so that the profile index
  // from the tunnel table does not travel to the register block and back in
  // the entry cycle. Each profile also keeps its L - O, formed from the
  // write data, so the entry cycle reads it instead of subtracting.
  profile_t                 profiles [PROFILES];
  logic signed [8:0]        profile_over_ip [PROFILES];
  logic signed [8:0]        write_over_ip;

  assign write_over_ip = $signed({1'b0, profile_write_data.hdr_len}) - $signed({2'b00, profile_write_data.ip_offset});

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    logic profile_clock;

    enc_clock_gate u_profile_gate (
      .clk(clk),
      .enable(profile_write && profile_write_index == 4'(p)),
      .test_mode(test_mode),
      .rst_n(rst_n_q),
      .gclk(profile_clock)
    );

    profile_t          stored;
    logic signed [8:0] stored_over_ip;

    always_ff @(posedge profile_clock) begin
      if (!rst_n_q) begin
        stored <= '0;
        stored_over_ip <= '0;
      end else begin
        stored <= profile_write_data;
        stored_over_ip <= write_over_ip;
      end
    end

    assign profiles[p] = stored;
    assign profile_over_ip[p] = stored_over_ip;
  end

  // Profile read and MTU sizes, entry cycle. The counter half of the entry
  // and the reserved flag bits have no use here.
  /* verilator lint_off UNUSEDSIGNAL */
  tunnel_entry_t      tunnel_config;
  /* verilator lint_on UNUSEDSIGNAL */
  profile_t           profile;
  logic signed [16:0] mtu;
  logic [13:0]        mtu_q;
  logic signed [16:0] packet_len;
  logic signed [16:0] frag_size_v4;
  logic signed [16:0] frag_size_v6;
  logic               usable;
  logic               frag_enable;
  logic               set_df;
  logic [7:0]         template_ptr;
  logic               plain_hdr_long;
  logic               frag_hdr_long;

  assign tunnel_config = {config_word, 32'd0};
  assign mtu = 17'(tunnel_config.mtu);

  // Header sizes that need only the profile are formed here as well, so the
  // plan cycle starts its sums from registers
  profile_t           profile_read;
  logic signed [16:0] hdr_len;
  logic signed [16:0] hdr_over_ip;
  logic signed [16:0] frag_hdr_len;
  logic signed [16:0] frag_min_len;
  logic signed [16:0] later_hdr_len;
  logic signed [16:0] plain_frame_len;
  logic [16:0]        read_len;
  logic [16:0]        read_offset;
  logic signed [8:0]  read_over_ip;

  assign profile_read = profiles[tunnel_config.profile];
  assign read_over_ip = profile_over_ip[tunnel_config.profile];
  assign read_len = 17'(profile_read.hdr_len);
  assign read_offset = 17'(profile_read.ip_offset);

  // Plain frame length as a carry select on the 8-bit header length, so
  // only eight bits of sum follow the profile read
  logic [8:0] frame_low;
  logic [6:0] len_high;
  logic [6:0] len_high_next;

  assign frame_low = {1'b0, profile_read.hdr_len} + {1'b0, len_q[0][7:0]};
  assign len_high = {1'b0, len_q[0][13:8]};
  assign len_high_next = len_high + 7'd1;

  always_ff @(posedge clk) begin
    if (config_valid) begin
      profile <= profile_read;
      usable <= tunnel_config.valid;
      frag_enable <= tunnel_config.frag_enable;
      set_df <= tunnel_config.set_df;
      template_ptr <= tunnel_config.template_ptr;
      mtu_q <= tunnel_config.mtu;
      frag_size_v4 <= prefix_add(mtu, -17'sd20, 1'b0) & ~17'sd7;
      frag_size_v6 <= prefix_add(mtu, -17'sd48, 1'b0) & ~17'sd7;
      hdr_len <= read_len;
      hdr_over_ip <= {{8{read_over_ip[8]}}, read_over_ip};
      frag_hdr_len <= prefix_add(read_len, profile_read.ipv6 ? 17'd8 : 17'd0, 1'b0);
      frag_min_len <= prefix_add(read_len, profile_read.ipv6 ? 17'd16 : 17'd8, 1'b0);
      later_hdr_len <= prefix_add(read_offset, profile_read.ipv6 ? 17'd48 : 17'd20, 1'b0);
      plain_hdr_long <= (read_len > 17'd128);
      frag_hdr_long <= profile_read.ipv6 ? (read_len > 17'd120 || read_offset > 17'd80) : (read_len > 17'd128 || read_offset > 17'd108);
      plain_frame_len <= 17'({frame_low[8] ? len_high_next : len_high, frame_low[7:0]});
    end
  end

  assign packet_len = 17'(len_q[1]);

  // Sizes that need the profile and the MTU. Each first-frame figure is formed
  // for both outcomes and picked once the MTU test is known, which keeps the
  // MTU compare off the start of the adders.
  logic signed [16:0] frag_size;
  logic signed [16:0] frag_frame_len;
  logic               over_mtu;
  logic               too_small;

  logic signed [16:0] ip_over_mtu;
  // Only the sign of the margin is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] frag_margin;
  /* verilator lint_on UNUSEDSIGNAL */

  // The MTU test is a three-input sum (length, L - O and minus the MTU) in
  // the plan cycle. Taking it out of the entry cycle keeps the tunnel-table
  // read and macro select off a compare.
  logic [16:0] mtu_sum;
  logic [15:0] mtu_carry;
  logic [16:0] not_mtu;

  assign not_mtu = ~17'(mtu_q);
  assign mtu_sum = packet_len ^ hdr_over_ip ^ not_mtu;
  assign mtu_carry = (packet_len[15:0] & hdr_over_ip[15:0]) | (packet_len[15:0] & not_mtu[15:0]) | (hdr_over_ip[15:0] & not_mtu[15:0]);

  assign frag_size = profile.ipv6 ? frag_size_v6 : frag_size_v4;
  assign ip_over_mtu = prefix_add(mtu_sum, {mtu_carry, 1'b0}, 1'b1);
  assign over_mtu = ~ip_over_mtu[16] & (ip_over_mtu != 17'sd0);
  assign frag_frame_len = prefix_add(frag_size, later_hdr_len, 1'b0);
  assign frag_margin = prefix_add(frag_frame_len, ~frag_min_len, 1'b1);
  assign too_small = frag_margin[16] | (frag_size < 17'sd8);

  // Drop decision, first reason only. Two checks matter only on illegal
  // profiles, and both keep the framing: a header longer than the two header
  // beats (128 bytes) is dropped as an invalid tunnel, and a fragment payload
  // under 8 bytes, which would never use up the packet, as DROP_MIN_MTU.
  logic [3:0] reason;
  logic       frag;
  logic       hdr_long;

  assign hdr_long = plain_hdr_long | (over_mtu & frag_enable & frag_hdr_long);

  always_comb begin
    reason = '0;
    if (!enable) begin
      reason[DROP_DISABLED] = 1'b1;
    end else if (!entry_valid || !usable || hdr_long) begin
      reason[DROP_INVALID_TUNNEL] = 1'b1;
    end else if (over_mtu && !frag_enable) begin
      reason[DROP_OVER_MTU] = 1'b1;
    end else if (over_mtu && too_small) begin
      reason[DROP_MIN_MTU] = 1'b1;
    end
  end

  assign frag = over_mtu & frag_enable;

  // First output beat of a frame that starts the packet
  function automatic beat_desc_t first_beat(logic signed [16:0] frame_len, logic signed [16:0] header_len);
    beat_desc_t desc;

    desc.sop = 1'b1;
    desc.pop = 1'b1;
    desc.hdr = 1'b1;
    desc.half = 1'b0;
    desc.eop = (frame_len <= 17'sd64);
    desc.nbytes = desc.eop ? frame_len[6:0] : 7'd64;
    desc.hdr_lanes = (header_len >= 17'sd64) ? 7'd64 : header_len[6:0];
    desc.payload = desc.nbytes - desc.hdr_lanes;
    return desc;
  endfunction

  beat_desc_t plain_desc;
  beat_desc_t frag_desc;

  assign plain_desc = first_beat(plain_frame_len, hdr_len);
  assign frag_desc = first_beat(frag_frame_len, frag_hdr_len);

  // Plan
  packet_plan_t next_plan;
  logic [6:0]   tlen_limit;

  assign tlen_limit = profile.ip_offset + 7'd40;

  // Fragments and IPv6 headers carry no DF
  always_comb begin
    next_plan.df = set_df & ~profile.ipv6 & ~frag;
    next_plan.drop = (reason != '0);
    next_plan.frag = frag;
    next_plan.ipv6 = profile.ipv6;
    next_plan.ip_offset = profile.ip_offset;
    next_plan.later_hdr_len = later_hdr_len[7:0];
    next_plan.frag_size = frag_size[13:0];
    next_plan.template_ptr = template_ptr;
    next_plan.ident = entry.counter;
    next_plan.tlen_enable = profile.tlen_enable;
    if (profile.ipv6 && frag && profile.tlen_offset >= tlen_limit) begin
      next_plan.tlen_pos = {1'b0, profile.tlen_offset} + 8'd8;
    end else begin
      next_plan.tlen_pos = {1'b0, profile.tlen_offset};
    end
    next_plan.tlen_value = 16'(plain_frame_len) - 16'(profile.tlen_offset) + 16'd4;

    if (frag) begin
      next_plan.frame.hdr_len = frag_hdr_len[7:0];
      next_plan.frame.payload_left = 14'(frag_frame_len - frag_hdr_len);
      next_plan.frame.packet_left = 14'(plain_frame_len + frag_hdr_len - hdr_len - frag_frame_len);
      next_plan.frame.len_field = 16'(frag_size) + (profile.ipv6 ? 16'd8 : 16'd20);
      next_plan.desc = frag_desc;
    end else begin
      next_plan.frame.hdr_len = profile.hdr_len;
      next_plan.frame.payload_left = len_q[1];
      next_plan.frame.packet_left = 14'd0;
      next_plan.frame.len_field = 16'(packet_len + hdr_over_ip) - (profile.ipv6 ? 16'd40 : 16'd0);
      next_plan.desc = plain_desc;
    end
  end

  assign plan = next_plan;
  assign plan_slot = slot_q[1];

  always_comb begin
    plan_write = '0;
    dropped = '0;
    plan_write[subport_q[1]] = valid_q[1];
    dropped[subport_q[1]] = valid_q[1] & next_plan.drop;
  end

  assign drop_reason = valid_q[1] ? reason : 4'd0;

endmodule
