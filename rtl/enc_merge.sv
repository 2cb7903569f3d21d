// Lane merge of header, residue and rotated payload
//
// Lanes below the beat's header length take the built header. Of the rest,
// lanes below the rotate amount take the subport's residue, the previous
// popped beat as it was rotated, and the others take the rotated head beat. A
// beat that pops nothing takes every payload lane from the residue. At the
// last beat of a fragment the residue is realigned by whole 8-byte groups to
// the next fragment's rotate amount.
module enc_merge
  import enc_pkg::*;
  import enc_pipe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  lane_issue_t          issue_in,
  input  logic [BEAT_BITS-1:0] header,
  input  logic [BEAT_BITS-1:0] rotated,
  output logic                 merged_valid,
  output logic [1:0]           merged_subport,
  output logic                 merged_sop,
  output logic                 merged_eop,
  output logic                 merged_err,
  output logic                 merged_frag,
  output logic [6:0]           merged_nbytes,
  output logic [BEAT_BITS-1:0] merged_data
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Stage register of the issued beat, cycle 7
  lane_issue_t                     issue;
  logic                            valid_q;
  logic [$bits(lane_issue_t)-2:0]  fields_q;
  logic                            stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= issue_in.valid;
    end
  end

  enc_clock_gate u_stage_gate (
    .clk(clk),
    .enable(issue_in.valid),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    fields_q <= issue_in[$bits(lane_issue_t)-2:0];
  end

  assign issue = {valid_q, fields_q};

  function automatic logic [BEAT_BITS-1:0] rotate_groups(logic [BEAT_BITS-1:0] beat, logic [2:0] groups);
    logic [BEAT_BITS-1:0] by4;
    logic [BEAT_BITS-1:0] by2;
    logic [BEAT_BITS-1:0] by1;

    by4 = groups[2] ? {beat[BEAT_BITS-257:0], beat[BEAT_BITS-1 -: 256]} : beat;
    by2 = groups[1] ? {by4[BEAT_BITS-129:0], by4[BEAT_BITS-1 -: 128]} : by4;
    by1 = groups[0] ? {by2[BEAT_BITS-65:0], by2[BEAT_BITS-1 -: 64]} : by2;
    return by1;
  endfunction

  // Residues
  logic [BEAT_BITS-1:0] residue_q [SUBPORTS];
  logic [BEAT_BITS-1:0] residue;
  logic [BEAT_BITS-1:0] residue_source;
  logic [BEAT_BITS-1:0] residue_next;
  logic [2:0]           realign_groups;

  // A rotation by zero groups passes the residue through, so no bypass mux
  // is needed behind the group shifter
  assign realign_groups = issue.realign ? issue.realign_groups : 3'd0;
  assign residue = residue_q[issue.subport];
  assign residue_source = issue.pop ? rotated : residue;
  assign residue_next = rotate_groups(residue_source, realign_groups);

  for (genvar s = 0; s < SUBPORTS; s++) begin : g_residue
    logic                 load;
    logic                 gclk;
    logic [BEAT_BITS-1:0] kept;

    assign load = issue.valid & (issue.subport == 2'(s)) & (issue.pop | issue.realign);

    enc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_mode(test_mode),
      .rst_n(rst_n_q),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      kept <= residue_next;
    end

    assign residue_q[s] = kept;
  end

  // Lane select
  logic [BEAT_BITS-1:0] lanes;

  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      if (7'(k) < issue.hdr_lanes) begin
        lanes[8*k +: 8] = header[8*k +: 8];
      end else if (!issue.pop || 6'(k) < issue.rotate) begin
        lanes[8*k +: 8] = residue[8*k +: 8];
      end else begin
        lanes[8*k +: 8] = rotated[8*k +: 8];
      end
    end
  end

  // Merge register
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= issue.valid;
    end
  end

  enc_clock_gate u_data_gate (
    .clk(clk),
    .enable(issue.valid),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    merged_subport <= issue.subport;
    merged_sop <= issue.sop;
    merged_eop <= issue.eop;
    merged_err <= issue.err;
    merged_frag <= issue.frag;
    merged_nbytes <= issue.nbytes;
    merged_data <= lanes;
  end

endmodule
