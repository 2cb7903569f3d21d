// Frame state of one subport
//
// The engine holds the packet being sent and the descriptor of its next output
// beat, so that the scheduler's pick is a mux. While it is idle the next beat is
// described by the plan of the start beat at the queue head. Every pick either
// sends one output beat or pops one beat that gives no output (a dropped or
// discarded beat), or closes a packet cut by a missing end.
module enc_frame_engine
  import enc_pkg::*;
  import enc_pipe_pkg::*;
#(
  parameter logic [1:0] SUBPORT = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   hdr_block,
  input  logic         head_present,
  input  beat_flags_t  head_flags,
  input  logic         head_plan_ready,
  input  logic         head_drop,
  input  beat_desc_t   head_desc,
  input  packet_plan_t head_plan,
  input  logic         picked,
  output logic         eligible,
  output logic [1:0]   read_half,
  output logic         pop,
  output issue_t       beat,
  output logic [7:0]   template_ptr,
  output logic         packet_done
);

  logic         active_q;
  logic         active_data_q;
  logic         dropping_q;
  logic         late_q;
  packet_plan_t plan_q;

  // The packet copy keeps only the fields that go into the issued beats. The
  // frame, the first descriptor and the drop bit are read from the head at
  // the start beat and never from the copy.
  typedef struct packed {
    logic         df;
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
  } kept_plan_t;

  kept_plan_t kept_q;

  always_comb begin
    plan_q = '0;
    plan_q.df = kept_q.df;
    plan_q.frag = kept_q.frag;
    plan_q.ipv6 = kept_q.ipv6;
    plan_q.ip_offset = kept_q.ip_offset;
    plan_q.later_hdr_len = kept_q.later_hdr_len;
    plan_q.frag_size = kept_q.frag_size;
    plan_q.template_ptr = kept_q.template_ptr;
    plan_q.ident = kept_q.ident;
    plan_q.tlen_enable = kept_q.tlen_enable;
    plan_q.tlen_pos = kept_q.tlen_pos;
    plan_q.tlen_value = kept_q.tlen_value;
  end
  frame_state_t frame_q;
  beat_desc_t   desc_q;

  // Current packet, frame and beat. Only the fields that go into the issued
  // beat are read from frame and desc, the rest come from their sources.
  /* verilator lint_off UNUSEDSIGNAL */
  packet_plan_t plan;
  frame_state_t frame;
  beat_desc_t   desc;
  /* verilator lint_on UNUSEDSIGNAL */
  frame_state_t start_frame;
  logic         start_ready;
  logic         start_send;
  logic         start_drop;
  logic         cut;
  logic         error_end;
  logic         late;
  logic         last_beat;

  // The data muxes have their own copy of active_q, so that the flop that
  // starts the pick drives only the control logic. The copy is also high
  // while a dropped packet is popped, when no data of the engine is used.
  assign plan = active_data_q ? plan_q : head_plan;
  assign frame = active_data_q ? frame_q : start_frame;
  assign desc = active_data_q ? desc_q : head_desc;

  assign start_ready = head_present & head_flags.start & head_plan_ready;
  assign start_send = ~active_q & ~dropping_q & start_ready & ~head_drop;
  assign start_drop = ~active_q & ~dropping_q & start_ready & head_drop;

  // A pop that meets a start beat means the open packet had no end
  assign cut = active_q & desc.pop & head_present & head_flags.start;
  assign error_end = (active_q | start_send) & desc.pop & head_flags.bad & ~cut;
  assign late = late_q & active_q | desc.pop & head_flags.late;
  assign last_beat = desc.eop & frame.last_frame;

  // Eligibility is formed separately from the engine's registers and from the
  // head registers, so active_q only drives the last mux of the pick path
  logic active_eligible;
  logic idle_eligible;

  assign active_eligible = (~desc_q.hdr | ~hdr_block[desc_q.half]) & (~desc_q.pop | head_present);

  always_comb begin
    if (dropping_q) begin
      idle_eligible = head_present;
    end else if (head_present && head_flags.start) begin
      idle_eligible = head_plan_ready & (head_drop | ~head_desc.hdr | ~hdr_block[head_desc.half]);
    end else begin
      idle_eligible = head_present;
    end
  end

  assign eligible = active_q ? active_eligible : idle_eligible;

  // Header half that the beat reads if this engine is picked. It comes from
  // registers alone, next to the eligibility, so the header cache sees its
  // bank enables one AND-OR after the pick.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      read_half[h] = (start_send | active_q & ~cut) & desc.hdr & ~error_end & (desc.half == 1'(h));
    end
  end

  // Pop and output beat
  always_comb begin
    if (active_q) begin
      pop = picked & desc.pop & ~cut;
    end else if (dropping_q) begin
      pop = picked & ~head_flags.start;
    end else begin
      pop = picked;
    end
  end

  always_comb begin
    beat.valid = picked & (start_send | active_q & ~cut);
    beat.df = plan.df;
    beat.subport = SUBPORT;
    beat.sop = desc.sop;
    beat.eop = desc.eop | error_end;
    beat.err = error_end | last_beat & late;
    beat.nbytes = desc.nbytes;
    beat.hdr = desc.hdr & ~error_end;
    beat.half = desc.half;
    beat.hdr_lanes = desc.hdr_lanes;
    beat.pop = desc.pop;
    beat.rotate = frame.rotate;
    beat.realign = desc.eop & ~frame.last_frame & ~error_end;
    beat.realign_groups = 3'd0 - plan.frag_size[5:3];
    beat.frag = plan.frag;
    beat.more_frags = plan.frag & ~frame.last_frame;
    beat.ipv6 = plan.ipv6;
    beat.first_frame = frame.first_frame;
    beat.ip_offset = plan.ip_offset;
    beat.len_field = frame.len_field;
    beat.frag_offset = {2'b00, frame.frag_pos[13:3]};
    beat.ident = plan.ident;
    beat.tlen_write = plan.tlen_enable & frame.first_frame;
    beat.tlen_pos = plan.tlen_pos;
    beat.tlen_value = plan.tlen_value;
  end

  assign template_ptr = active_q ? plan_q.template_ptr : head_plan.template_ptr;

  // Packet finished: last beat sent, error, cut, or a dropped packet's last beat
  always_comb begin
    packet_done = 1'b0;
    if (picked) begin
      if (active_q || start_send) begin
        packet_done = cut | error_end | last_beat;
      end else if (dropping_q) begin
        packet_done = head_flags.start | head_flags.packet_last;
      end else if (start_drop) begin
        packet_done = head_flags.packet_last;
      end
    end
  end

  // Next frame state and descriptor. The update is formed twice, from the
  // engine's own registers and from the head's plan, and the mode picks at the
  // end, so that its select does not sit in front of the beat arithmetic.
  frame_state_t frame_next;
  frame_state_t active_next;
  frame_state_t start_next;
  beat_desc_t   active_desc_next;
  beat_desc_t   start_desc_next;

  assign start_frame = first_frame_state(head_plan.frag, head_plan.frame);

  assign active_next = advance(frame_q, desc_q.pop, desc_q.eop, desc_q.payload, plan_q.ipv6, plan_q.later_hdr_len,
                               plan_q.frag_size);
  assign start_next = advance(start_frame, 1'b1, head_desc.eop, head_desc.payload, head_plan.ipv6,
                              head_plan.later_hdr_len, head_plan.frag_size);
  assign active_desc_next = next_desc(frame_q.beat_index, frame_q.hdr_len, frame_q.payload_left,
                                     frame_q.residue_bytes, frame_q.packet_left, desc_q.pop, desc_q.eop,
                                     desc_q.payload, plan_q.later_hdr_len, plan_q.frag_size, 1'b0);

  // A start beat is beat 0 of its frame, finds the residue empty and always pops
  assign start_desc_next = next_desc(2'd0, head_plan.frame.hdr_len, head_plan.frame.payload_left, 7'd0,
                                    head_plan.frame.packet_left, 1'b1, head_desc.eop, head_desc.payload,
                                    head_plan.later_hdr_len, head_plan.frag_size, 1'b1);
  assign frame_next = active_data_q ? active_next : start_next;

  // Engine mode
  logic active_next_mode;
  logic dropping_next_mode;

  always_comb begin
    active_next_mode = active_q;
    dropping_next_mode = dropping_q;
    if (picked) begin
      if (active_q || start_send) begin
        active_next_mode = ~(cut | error_end | last_beat);
      end else if (dropping_q) begin
        dropping_next_mode = ~(head_flags.start | head_flags.packet_last);
      end else if (start_drop) begin
        dropping_next_mode = ~head_flags.packet_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      active_data_q <= 1'b0;
      dropping_q <= 1'b0;
      late_q <= 1'b0;
    end else begin
      active_q <= active_next_mode;
      active_data_q <= active_next_mode | dropping_next_mode;
      dropping_q <= dropping_next_mode;
      if (picked && (active_q || start_send)) begin
        late_q <= late;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (picked && (active_q || start_send)) begin
      kept_q.df <= plan.df;
      kept_q.frag <= plan.frag;
      kept_q.ipv6 <= plan.ipv6;
      kept_q.ip_offset <= plan.ip_offset;
      kept_q.later_hdr_len <= plan.later_hdr_len;
      kept_q.frag_size <= plan.frag_size;
      kept_q.template_ptr <= plan.template_ptr;
      kept_q.ident <= plan.ident;
      kept_q.tlen_enable <= plan.tlen_enable;
      kept_q.tlen_pos <= plan.tlen_pos;
      kept_q.tlen_value <= plan.tlen_value;
      frame_q <= frame_next;
      desc_q <= active_data_q ? active_desc_next : start_desc_next;
    end
  end

endmodule
