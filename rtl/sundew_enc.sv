// Sundew-ENC: egress encapsulation and outer fragmentation
module sundew_enc
  import enc_pkg::*;
  import enc_pipe_pkg::*;
#(
  parameter int SKID_DEPTH = 5
) (
  input  logic                 clk,
  input  logic                 clk_axi,
  input  logic                 rst_n,
  input  logic                 rst_axi_n,

  input  logic                 tm_valid,
  output logic [3:0]           tm_ready,
  input  logic [1:0]           tm_subport,
  input  logic                 tm_sop,
  input  logic                 tm_eop,
  input  logic [6:0]           tm_nbytes,
  input  logic [511:0]         tm_data,
  input  logic [8:0]           tm_tunnel,
  input  logic [13:0]          tm_len,

  output logic                 mac_valid,
  output logic [1:0]           mac_subport,
  output logic                 mac_sop,
  output logic                 mac_eop,
  output logic [6:0]           mac_nbytes,
  output logic [511:0]         mac_data,
  output logic                 mac_err,

  input  logic [15:0]          axil_awaddr,
  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  output logic [1:0]           axil_bresp,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  input  logic [15:0]          axil_araddr,
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,

  // Scan enable and chain inputs are wired by the flow at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  localparam int SLOT_BITS = (SKID_DEPTH > 2) ? $clog2(SKID_DEPTH) : 1;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Accept, cycle 0
  logic                 in_valid;
  logic [1:0]           in_subport;
  logic                 in_sop;
  logic                 in_eop;
  logic [6:0]           in_nbytes;
  logic [BEAT_BITS-1:0] in_data;
  logic [8:0]           in_tunnel;
  logic [13:0]          in_len;

  enc_input_reg u_input_reg (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ready(tm_ready),
    .tm_valid(tm_valid),
    .tm_subport(tm_subport),
    .tm_sop(tm_sop),
    .tm_eop(tm_eop),
    .tm_nbytes(tm_nbytes),
    .tm_data(tm_data),
    .tm_tunnel(tm_tunnel),
    .tm_len(tm_len),
    .in_valid(in_valid),
    .in_subport(in_subport),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_nbytes(in_nbytes),
    .in_data(in_data),
    .in_tunnel(in_tunnel),
    .in_len(in_len)
  );

  // Framing check, cycle 1
  beat_flags_t         in_flags;
  logic [SUBPORTS-1:0] ev_in_packet;
  logic [SUBPORTS-1:0] ev_discarded_beat;
  logic                ev_err_length;
  logic                ev_err_nbytes;
  logic                ev_err_missing_end;

  enc_input_check u_input_check (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_subport(in_subport),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_nbytes(in_nbytes),
    .in_len(in_len),
    .flags(in_flags),
    .in_packet(ev_in_packet),
    .discarded_beat(ev_discarded_beat),
    .err_length(ev_err_length),
    .err_nbytes(ev_err_nbytes),
    .err_missing_end(ev_err_missing_end)
  );

  // Tunnel lookup, cycles 1 to 3
  logic          lookup_config_valid;
  logic [31:0]   lookup_config;
  logic          lookup_entry_valid;
  tunnel_entry_t lookup_entry;
  logic          lookup_hold;
  logic          tt_acc_valid;
  logic          tt_acc_write;
  logic [9:0]    tt_acc_word;
  logic [31:0]   tt_acc_wdata;
  logic          tt_acc_done;
  logic [31:0]   tt_acc_rdata;

  enc_tunnel_table u_tunnel_table (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .lookup_valid(in_valid & in_sop),
    .lookup_tunnel(in_tunnel),
    .lookup_config_valid(lookup_config_valid),
    .lookup_config(lookup_config),
    .lookup_entry_valid(lookup_entry_valid),
    .lookup_entry(lookup_entry),
    .lookup_hold(lookup_hold),
    .acc_valid(tt_acc_valid),
    .acc_write(tt_acc_write),
    .acc_word(tt_acc_word),
    .acc_wdata(tt_acc_wdata),
    .acc_done(tt_acc_done),
    .acc_rdata(tt_acc_rdata)
  );

  // Skid queues
  logic [SLOT_BITS-1:0] write_slot [SUBPORTS];
  logic [SUBPORTS-1:0]  plan_write;
  logic [SLOT_BITS-1:0] plan_slot;
  packet_plan_t         plan;
  logic [SUBPORTS-1:0]  pop;
  logic [SUBPORTS-1:0]  head_present;
  logic [SUBPORTS*SKID_DEPTH-1:0][BEAT_BITS-1:0] entry_data;
  logic [SKID_DEPTH-1:0] head_slot [SUBPORTS];
  beat_flags_t          head_flags [SUBPORTS];
  logic [SUBPORTS-1:0]  head_plan_ready;
  logic [SUBPORTS-1:0]  head_drop;
  beat_desc_t           head_desc [SUBPORTS];
  packet_plan_t         head_plan [SUBPORTS];

  for (genvar s = 0; s < SUBPORTS; s++) begin : g_queue
    enc_skid_queue #(
      .DEPTH(SKID_DEPTH)
    ) u_skid_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .accept(tm_valid & tm_ready[s] & (tm_subport == 2'(s))),
      .hold(lookup_hold),
      .ready(tm_ready[s]),
      .write(in_valid & (in_subport == 2'(s))),
      .write_data(in_data),
      .write_flags(in_flags),
      .write_slot(write_slot[s]),
      .plan_write(plan_write[s]),
      .plan_slot(plan_slot),
      .plan(plan),
      .pop(pop[s]),
      .head_present(head_present[s]),
      .entry_data(entry_data[s*SKID_DEPTH +: SKID_DEPTH]),
      .head_slot(head_slot[s]),
      .head_flags(head_flags[s]),
      .head_plan_ready(head_plan_ready[s]),
      .head_drop(head_drop[s]),
      .head_desc(head_desc[s]),
      .head_plan(head_plan[s])
    );
  end

  // Plan, cycle 3
  logic                    ctrl_enable;
  logic                    profile_write;
  logic [3:0]              profile_write_index;
  profile_t                profile_write_data;
  logic [SUBPORTS-1:0]     ev_dropped;
  logic [3:0]              ev_drop_reason;

  enc_plan #(
    .SLOT_BITS(SLOT_BITS)
  ) u_plan (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start_valid(in_valid & in_sop),
    .start_subport(in_subport),
    .start_slot(write_slot[in_subport]),
    .start_len(in_len),
    .config_valid(lookup_config_valid),
    .config_word(lookup_config),
    .entry_valid(lookup_entry_valid),
    .entry(lookup_entry),
    .profile_write(profile_write),
    .profile_write_index(profile_write_index),
    .profile_write_data(profile_write_data),
    .enable(ctrl_enable),
    .plan_write(plan_write),
    .plan_slot(plan_slot),
    .plan(plan),
    .dropped(ev_dropped),
    .drop_reason(ev_drop_reason)
  );

  // Issue, cycle 4
  logic [1:0]           rd_block;
  logic [1:0]           rd_read;
  logic [7:0]           rd_template;
  logic [1:0]           rd_want;
  issue_t               issue_at_read;
  logic [15:0]          ident_check;
  logic [SUBPORTS*SKID_DEPTH-1:0] issue_select;
  logic [SUBPORTS-1:0]  ev_packet_done;

  enc_scheduler #(
    .DEPTH(SKID_DEPTH)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_block(rd_block),
    .head_present(head_present),
    .head_slot(head_slot),
    .head_flags(head_flags),
    .head_plan_ready(head_plan_ready),
    .head_drop(head_drop),
    .head_desc(head_desc),
    .head_plan(head_plan),
    .pop(pop),
    .rd_read(rd_read),
    .rd_template(rd_template),
    .rd_want(rd_want),
    .issue(issue_at_read),
    .ident_check(ident_check),
    .issue_select(issue_select),
    .packet_done(ev_packet_done)
  );

  // Header read, cycles 4 to 6
  logic [BEAT_BITS-1:0] template_half;
  logic                 hc_acc_valid;
  logic                 hc_acc_write;
  logic [12:0]          hc_acc_word;
  logic [31:0]          hc_acc_wdata;
  logic                 hc_acc_done;
  logic [31:0]          hc_acc_rdata;

  enc_header_cache u_header_cache (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_read(rd_read),
    .rd_template(rd_template),
    .rd_want(rd_want),
    .rd_data(template_half),
    .rd_block(rd_block),
    .acc_valid(hc_acc_valid),
    .acc_write(hc_acc_write),
    .acc_word(hc_acc_word),
    .acc_wdata(hc_acc_wdata),
    .acc_done(hc_acc_done),
    .acc_rdata(hc_acc_rdata)
  );

  // Issued beat, cycles 5 and 6
  lane_issue_t issue_at_build;

  enc_stage_reg u_stage_build (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .d(issue_at_read),
    .q(issue_at_build)
  );

  // Payload rotate, cycles 5 and 6
  logic [BEAT_BITS-1:0] rotated;

  enc_rotator #(
    .ENTRIES(SUBPORTS * SKID_DEPTH)
  ) u_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .valid(issue_at_read.valid),
    .select(issue_select),
    .entries(entry_data),
    .coarse_rotate(issue_at_read.rotate[5:3]),
    .coarse_valid(issue_at_build.valid),
    .fine_rotate(issue_at_build.rotate[2:0]),
    .rotated(rotated)
  );

  // Header build, cycles 5 and 6
  logic [BEAT_BITS-1:0] header;

  enc_header_build u_header_build (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .issue(issue_at_read),
    .ident_check(ident_check),
    .template_half(template_half),
    .header(header)
  );

  // Merge, cycle 7
  logic                 merged_valid;
  logic [1:0]           merged_subport;
  logic                 merged_sop;
  logic                 merged_eop;
  logic                 merged_err;
  logic                 merged_frag;
  logic [6:0]           merged_nbytes;
  logic [BEAT_BITS-1:0] merged_data;

  enc_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .issue_in(issue_at_build),
    .header(header),
    .rotated(rotated),
    .merged_valid(merged_valid),
    .merged_subport(merged_subport),
    .merged_sop(merged_sop),
    .merged_eop(merged_eop),
    .merged_err(merged_err),
    .merged_frag(merged_frag),
    .merged_nbytes(merged_nbytes),
    .merged_data(merged_data)
  );

  // Output, cycle 8
  logic [SUBPORTS-1:0] ev_out_frame;
  logic [SUBPORTS-1:0] ev_out_fragment;
  logic [SUBPORTS-1:0] ev_errored;

  enc_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .merged_valid(merged_valid),
    .merged_subport(merged_subport),
    .merged_sop(merged_sop),
    .merged_eop(merged_eop),
    .merged_err(merged_err),
    .merged_frag(merged_frag),
    .merged_nbytes(merged_nbytes),
    .merged_data(merged_data),
    .mac_valid(mac_valid),
    .mac_subport(mac_subport),
    .mac_sop(mac_sop),
    .mac_eop(mac_eop),
    .mac_nbytes(mac_nbytes),
    .mac_data(mac_data),
    .mac_err(mac_err),
    .out_frame(ev_out_frame),
    .out_fragment(ev_out_fragment),
    .errored(ev_errored)
  );

  // Statistics events, registered
  stat_events_t events;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      events <= '0;
    end else begin
      events.in_packet <= ev_in_packet;
      events.out_frame <= ev_out_frame;
      events.out_fragment <= ev_out_fragment;
      events.dropped <= ev_dropped;
      events.errored <= ev_errored;
      events.discarded_beat <= ev_discarded_beat;
      events.packet_done <= ev_packet_done;
      events.drop_reason <= ev_drop_reason;
      events.err_length <= ev_err_length;
      events.err_nbytes <= ev_err_nbytes;
      events.err_missing_end <= ev_err_missing_end;
    end
  end

  // Registers, statistics and table access
  enc_control u_control (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(test_mode),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .ctrl_enable(ctrl_enable),
    .profile_write(profile_write),
    .profile_write_index(profile_write_index),
    .profile_write_data(profile_write_data),
    .events(events),
    .tt_acc_valid(tt_acc_valid),
    .tt_acc_write(tt_acc_write),
    .tt_acc_word(tt_acc_word),
    .tt_acc_wdata(tt_acc_wdata),
    .tt_acc_done(tt_acc_done),
    .tt_acc_rdata(tt_acc_rdata),
    .hc_acc_valid(hc_acc_valid),
    .hc_acc_write(hc_acc_write),
    .hc_acc_word(hc_acc_word),
    .hc_acc_wdata(hc_acc_wdata),
    .hc_acc_done(hc_acc_done),
    .hc_acc_rdata(hc_acc_rdata)
  );

endmodule
