// Issued-beat fields carried to the next pipeline stage
module enc_stage_reg
  import enc_pipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // The header fields end at the header builder
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t      d,
  /* verilator lint_on UNUSEDSIGNAL */
  output lane_issue_t q
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  lane_issue_t                    lanes;
  logic                           valid_q;
  logic [$bits(lane_issue_t)-2:0] fields_q;
  logic                           gclk;

  always_comb begin
    lanes.valid = d.valid;
    lanes.subport = d.subport;
    lanes.sop = d.sop;
    lanes.eop = d.eop;
    lanes.err = d.err;
    lanes.nbytes = d.nbytes;
    lanes.hdr_lanes = d.hdr_lanes;
    lanes.pop = d.pop;
    lanes.rotate = d.rotate;
    lanes.realign = d.realign;
    lanes.realign_groups = d.realign_groups;
    lanes.frag = d.frag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lanes.valid;
    end
  end

  enc_clock_gate u_gate (
    .clk(clk),
    .enable(lanes.valid),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    fields_q <= lanes[$bits(lane_issue_t)-2:0];
  end

  assign q = {valid_q, fields_q};

endmodule
