// Packet pipeline types: plan, frame state, beat descriptor and issued beat
package enc_pipe_pkg;

  import enc_pkg::*;

  // Per-beat flags from the input check
  typedef struct packed {
    logic start;
    logic bad;
    logic late;
    logic packet_last;
  } beat_flags_t;

  // Frame being cut from the packet, one per subport
  typedef struct packed {
    logic        first_frame;
    logic        last_frame;
    logic [1:0]  beat_index;
    logic [7:0]  hdr_len;
    logic [5:0]  rotate;
    logic [13:0] payload_left;
    logic [6:0]  residue_bytes;
    logic [13:0] packet_left;
    logic [13:0] frag_pos;
    logic [15:0] len_field;
  } frame_state_t;

  // First frame of a packet as the plan stores it; the other frame fields
  // start from fixed values or follow from these
  typedef struct packed {
    logic [7:0]  hdr_len;
    logic [13:0] payload_left;
    logic [13:0] packet_left;
    logic [15:0] len_field;
  } plan_frame_t;

  // Next output beat of a subport
  typedef struct packed {
    logic       sop;
    logic       eop;
    logic       pop;
    logic       hdr;
    logic       half;
    logic [6:0] hdr_lanes;
    logic [6:0] nbytes;
    logic [6:0] payload;
  } beat_desc_t;

  // Packet plan, written into the start beat's queue entry. New members go at
  // the most significant end, so that no existing queue flop is renumbered.
  typedef struct packed {
    logic         df;
    logic         drop;
    logic         frag;
    logic         ipv6;
    logic [6:0]   ip_offset;
    logic [7:0]   later_hdr_len;
    logic [13:0]  frag_size;
    logic [7:0]   template_ptr;
    logic [31:0]  ident;
    logic         tlen_enable;
    logic [7:0]   tlen_pos;
    logic [15:0]  tlen_value;
    plan_frame_t  frame;
    beat_desc_t   desc;
  } packet_plan_t;

  // Beat issued to the header and payload paths. The valid bit stays on top,
  // and new fields go right below it.
  typedef struct packed {
    logic        valid;
    logic        df;
    logic [1:0]  subport;
    logic        sop;
    logic        eop;
    logic        err;
    logic [6:0]  nbytes;
    logic        hdr;
    logic        half;
    logic [6:0]  hdr_lanes;
    logic        pop;
    logic [5:0]  rotate;
    logic        realign;
    logic [2:0]  realign_groups;
    logic        frag;
    logic        more_frags;
    logic        ipv6;
    logic        first_frame;
    logic [6:0]  ip_offset;
    logic [15:0] len_field;
    logic [12:0] frag_offset;
    logic [31:0] ident;
    logic        tlen_write;
    logic [7:0]  tlen_pos;
    logic [15:0] tlen_value;
  } issue_t;

  // Issued beat behind the header builder, framing and lane-select fields only
  typedef struct packed {
    logic       valid;
    logic [1:0] subport;
    logic       sop;
    logic       eop;
    logic       err;
    logic [6:0] nbytes;
    logic [6:0] hdr_lanes;
    logic       pop;
    logic [5:0] rotate;
    logic       realign;
    logic [2:0] realign_groups;
    logic       frag;
  } lane_issue_t;

  // 17-bit Kogge-Stone adder for the plan sums. Synthesis maps a plain + to a
  // ripple chain, which is too slow behind a table read, so the carries are
  // written out as a prefix tree of log2(17) levels.
  function automatic logic [16:0] prefix_add(logic [16:0] a, logic [16:0] b, logic carry_in);
    logic [16:0] generate_bits;
    logic [16:0] propagate_bits;
    logic [16:0] group_generate;
    logic [16:0] group_propagate;
    logic [16:0] carry;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 17; span = 2 * span) begin
      for (int i = 16; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end

    carry[0] = carry_in;
    for (int i = 1; i < 17; i++) begin
      carry[i] = group_generate[i - 1];
    end
    return propagate_bits ^ carry;
  endfunction

  // 16-bit ones' complement sum. The adder is written as a Kogge-Stone prefix
  // with the group generate of all 16 bits as the end-around carry, which is
  // the carry that a second pass through a plain adder would add. A -0 result
  // (all ones) stays -0, as with the two-adder form.
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [15:0] carry;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 16; span = 2 * span) begin
      for (int i = 15; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end

    carry[0] = group_generate[15];
    for (int i = 1; i < 16; i++) begin
      carry[i] = group_generate[i - 1] | (group_propagate[i - 1] & group_generate[15]);
    end
    return propagate_bits ^ carry;
  endfunction

  // Frame state at the start of a packet
  function automatic frame_state_t first_frame_state(logic frag, plan_frame_t frame);
    frame_state_t state;

    state.first_frame = 1'b1;
    state.last_frame = ~frag;
    state.beat_index = 2'd0;
    state.hdr_len = frame.hdr_len;
    state.rotate = frame.hdr_len[5:0];
    state.payload_left = frame.payload_left;
    state.residue_bytes = 7'd0;
    state.packet_left = frame.packet_left;
    state.frag_pos = 14'd0;
    state.len_field = frame.len_field;
    return state;
  endfunction

  // Descriptor of the beat after the current one. It gives the
  // same result as describing the state that advance() returns, but every
  // test on the remaining payload is made against the current registers, in
  // parallel with the subtraction, rather than behind it.
  function automatic beat_desc_t next_desc(logic [1:0] beat_index_now, logic [7:0] hdr_len,
                                           logic [13:0] payload_left, logic [6:0] residue_bytes,
                                           logic [13:0] packet_left, logic pop, logic eop, logic [6:0] payload,
                                           logic [7:0] later_hdr_len, logic [13:0] frag_size,
                                           logic after_start);
    beat_desc_t  next;
    logic [1:0]  beat_index;
    logic [6:0]  residue;
    logic [6:0]  room;
    logic [6:0]  left_after;
    logic [6:0]  last_payload;

    residue = residue_bytes + (pop ? 7'd64 : 7'd0) - payload;

    // Same frame, or the first beat of the next fragment
    if (!eop) begin
      beat_index = (beat_index_now == 2'd2) ? 2'd2 : beat_index_now + 2'd1;
      if (beat_index == 2'd1 && hdr_len > 8'd64) begin
        next.hdr_lanes = 7'(hdr_len - 8'd64);
      end else begin
        next.hdr_lanes = 7'd0;
      end
      room = 7'd64 - next.hdr_lanes;
      left_after = payload_left[6:0] - payload;

      // Behind a start beat, beat 1 ends the frame exactly when the frame
      // is at most 128 bytes, a test that needs nothing from beat 0
      if (after_start) begin
        next.eop = (payload_left <= {6'd0, 8'd128 - hdr_len});
      end else begin
        next.eop = (payload_left <= {6'd0, {1'b0, room} + {1'b0, payload}});
      end
      last_payload = left_after;
    end else begin
      beat_index = 2'd0;
      next.hdr_lanes = (later_hdr_len[7] | later_hdr_len[6]) ? 7'd64 : later_hdr_len[6:0];
      room = 7'd64 - next.hdr_lanes;
      next.eop = (packet_left <= {7'd0, room}) || (frag_size <= {7'd0, room});
      last_payload = (packet_left > frag_size) ? frag_size[6:0] : packet_left[6:0];
    end

    next.half = (beat_index == 2'd1);
    next.sop = (beat_index == 2'd0);
    next.hdr = (next.hdr_lanes != 7'd0);
    next.payload = next.eop ? last_payload : room;
    next.nbytes = next.eop ? next.hdr_lanes + last_payload : 7'd64;

    // A header-only beat pops the head early when the residue is empty, so
    // that the start beat leaves the queue one cycle sooner.
    next.pop = (next.payload > residue) || (next.payload == 7'd0 && residue == 7'd0);
    return next;
  endfunction

  // Frame state after one beat has been issued
  function automatic frame_state_t advance(frame_state_t state, logic pop, logic eop, logic [6:0] payload,
                                           logic ipv6, logic [7:0] later_hdr_len, logic [13:0] frag_size);
    frame_state_t next;
    logic [13:0] next_payload;

    next = state;
    next.residue_bytes = state.residue_bytes + (pop ? 7'd64 : 7'd0) - payload;

    if (!eop) begin
      next.beat_index = (state.beat_index == 2'd2) ? 2'd2 : state.beat_index + 2'd1;
      next.payload_left = state.payload_left - {7'd0, payload};
    end else begin
      next_payload = (state.packet_left > frag_size) ? frag_size : state.packet_left;
      next.first_frame = 1'b0;
      next.last_frame = (state.packet_left <= frag_size);
      next.beat_index = 2'd0;
      next.hdr_len = later_hdr_len;
      next.rotate = state.rotate - frag_size[5:0];
      next.payload_left = next_payload;
      next.packet_left = state.packet_left - next_payload;
      next.frag_pos = state.frag_pos + frag_size;
      next.len_field = {2'b00, next_payload} + (ipv6 ? 16'd8 : 16'd20);
    end
    return next;
  endfunction

endpackage
