// Traffic-manager input register
module enc_input_reg
  import enc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [SUBPORTS-1:0]  ready,
  input  logic                 tm_valid,
  input  logic [1:0]           tm_subport,
  input  logic                 tm_sop,
  input  logic                 tm_eop,
  input  logic [6:0]           tm_nbytes,
  input  logic [BEAT_BITS-1:0] tm_data,
  input  logic [8:0]           tm_tunnel,
  input  logic [13:0]          tm_len,
  output logic                 in_valid,
  output logic [1:0]           in_subport,
  output logic                 in_sop,
  output logic                 in_eop,
  output logic [6:0]           in_nbytes,
  output logic [BEAT_BITS-1:0] in_data,
  output logic [8:0]           in_tunnel,
  output logic [13:0]          in_len
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  logic gclk;
  logic accept;
  logic any_ready;

  assign accept = tm_valid & ready[tm_subport];

  // The beat fields load whenever some subport is ready. Gating them by the
  // accept would put the TM ports on a clock-gate enable, whose clock pin is
  // far ahead of the flops after the clock tree.
  assign any_ready = |ready;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  enc_clock_gate u_gate (
    .clk(clk),
    .enable(any_ready),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    in_subport <= tm_subport;
    in_sop <= tm_sop;
    in_eop <= tm_eop;
    in_nbytes <= tm_nbytes;
    in_data <= tm_data;
    in_tunnel <= tm_tunnel;
    in_len <= tm_len;
  end

endmodule
