// MAC output framing and registers
module enc_output
  import enc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 merged_valid,
  input  logic [1:0]           merged_subport,
  input  logic                 merged_sop,
  input  logic                 merged_eop,
  input  logic                 merged_err,
  input  logic                 merged_frag,
  input  logic [6:0]           merged_nbytes,
  input  logic [BEAT_BITS-1:0] merged_data,
  output logic                 mac_valid,
  output logic [1:0]           mac_subport,
  output logic                 mac_sop,
  output logic                 mac_eop,
  output logic [6:0]           mac_nbytes,
  output logic [BEAT_BITS-1:0] mac_data,
  output logic                 mac_err,
  output logic [SUBPORTS-1:0]  out_frame,
  output logic [SUBPORTS-1:0]  out_fragment,
  output logic [SUBPORTS-1:0]  errored
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Framing bits, low while idle. They take the port reset, so mac_valid is
  // low from the first reset cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_sop <= 1'b0;
      mac_eop <= 1'b0;
      mac_err <= 1'b0;
    end else begin
      mac_valid <= merged_valid;
      mac_sop <= merged_valid & merged_sop;
      mac_eop <= merged_valid & merged_eop;
      mac_err <= merged_valid & merged_eop & merged_err;
    end
  end

  // Beat fields hold their last values while idle. Subport and byte count
  // are known from the first reset cycle, so they are kept off the gate and
  // take the port reset like the framing bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_subport <= 2'd0;
      mac_nbytes <= 7'd0;
    end else if (merged_valid) begin
      mac_subport <= merged_subport;
      mac_nbytes <= merged_nbytes;
    end
  end

  logic gclk;

  enc_clock_gate u_gate (
    .clk(clk),
    .enable(merged_valid),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    mac_data <= merged_data;
  end

  // Statistics events
  always_comb begin
    out_frame = '0;
    out_fragment = '0;
    errored = '0;
    out_frame[merged_subport] = merged_valid & merged_sop;
    out_fragment[merged_subport] = merged_valid & merged_sop & merged_frag;
    errored[merged_subport] = merged_valid & merged_eop & merged_err;
  end

endmodule
