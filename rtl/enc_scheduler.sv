// Issue scheduler and subport state
//
// Each cycle one subport is picked round robin among those whose engine can
// go, and its descriptor and packet fields are muxed into the issue register.
// The header-cache read of the picked beat starts in the same cycle. The head
// beat itself is not muxed here: we register a one-hot select of its queue
// entry, and the rotator reads the entry in the next cycle.
module enc_scheduler
  import enc_pkg::*;
  import enc_pipe_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           hdr_block,
  input  logic [SUBPORTS-1:0]  head_present,
  input  logic [DEPTH-1:0]     head_slot [SUBPORTS],
  input  beat_flags_t          head_flags [SUBPORTS],
  input  logic [SUBPORTS-1:0]  head_plan_ready,
  input  logic [SUBPORTS-1:0]  head_drop,
  input  beat_desc_t           head_desc [SUBPORTS],
  input  packet_plan_t         head_plan [SUBPORTS],
  output logic [SUBPORTS-1:0]  pop,
  output logic [1:0]           rd_read,
  output logic [7:0]           rd_template,
  output logic [1:0]           rd_want,
  output issue_t               issue,
  output logic [15:0]          ident_check,
  output logic [SUBPORTS*DEPTH-1:0] issue_select,
  output logic [SUBPORTS-1:0]  packet_done
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  logic [SUBPORTS-1:0] eligible;
  logic [1:0]          read_half [SUBPORTS];
  logic [SUBPORTS-1:0] picked;
  issue_t              beat [SUBPORTS];
  logic [7:0]          template_ptr [SUBPORTS];

  for (genvar s = 0; s < SUBPORTS; s++) begin : g_subport
    enc_frame_engine #(
      .SUBPORT(2'(s))
    ) u_engine (
      .clk(clk),
      .rst_n(rst_n_q),
      .hdr_block(hdr_block),
      .head_present(head_present[s]),
      .head_flags(head_flags[s]),
      .head_plan_ready(head_plan_ready[s]),
      .head_drop(head_drop[s]),
      .head_desc(head_desc[s]),
      .head_plan(head_plan[s]),
      .picked(picked[s]),
      .eligible(eligible[s]),
      .read_half(read_half[s]),
      .pop(pop[s]),
      .beat(beat[s]),
      .template_ptr(template_ptr[s]),
      .packet_done(packet_done[s])
    );
  end

  // Round robin from the subport after the last one picked, one-hot so that
  // the grant needs no index arithmetic
  logic [SUBPORTS-1:0] last_q;

  always_comb begin
    picked = '0;
    for (int l = 0; l < SUBPORTS; l++) begin
      logic [SUBPORTS-1:0] grant;
      logic                taken;

      grant = '0;
      taken = 1'b0;
      for (int step = 1; step <= SUBPORTS; step++) begin
        grant[(l + step) % SUBPORTS] = eligible[(l + step) % SUBPORTS] & ~taken;
        taken = taken | eligible[(l + step) % SUBPORTS];
      end
      picked = picked | (last_q[l] ? grant : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      last_q <= 4'b1000;
    end else if (picked != '0) begin
      last_q <= picked;
    end
  end

  // Header-cache read
  issue_t     picked_beat;
  logic [7:0] picked_template;

  always_comb begin
    picked_beat = '0;
    picked_template = '0;
    for (int s = 0; s < SUBPORTS; s++) begin
      picked_beat = picked_beat | (picked[s] ? beat[s] : '0);
      picked_template = picked_template | (picked[s] ? template_ptr[s] : '0);
    end
  end

  // Bank reads of the pick, and the banks that any engine may read, which
  // an AXI access must leave alone
  always_comb begin
    rd_read = '0;
    rd_want = '0;
    for (int s = 0; s < SUBPORTS; s++) begin
      rd_read = rd_read | (picked[s] ? read_half[s] : 2'b00);
      rd_want = rd_want | read_half[s];
    end
    rd_want = rd_want & ~hdr_block;
  end

  assign rd_template = picked_template;

  // Issue register. It is clocked every cycle because its only enable would be
  // the round-robin pick, which is too deep for a clock-gate enable.
  logic                       issue_valid_q;
  logic [$bits(issue_t)-2:0]  issue_fields_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= picked_beat.valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_fields_q <= picked_beat[$bits(issue_t)-2:0];
    for (int s = 0; s < SUBPORTS; s++) begin
      issue_select[s*DEPTH +: DEPTH] <= picked[s] ? head_slot[s] : '0;
    end
  end

  assign issue = {issue_valid_q, issue_fields_q};

  // Identification with DF's share of the IPv4 checksum (0x4000) added. Only
  // the header builder's checksum sum reads it, which moves the DF term a
  // cycle ahead of the header-read cycle's sum, where the slack is.
  logic [15:0] ident_check_q;

  always_ff @(posedge clk) begin
    ident_check_q <= ones_add(picked_beat.ident[15:0], {1'b0, picked_beat.df, 14'd0});
  end

  assign ident_check = ident_check_q;

endmodule
