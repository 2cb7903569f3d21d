// Payload byte rotator, two pipeline stages
//
// A beat rotated by r puts input lane l on output lane (l + r) mod 64. The
// issued beat is read from its queue entry through a one-hot select in the
// header-read cycle and rotated by 32, 16 and 8 bytes there, then by 4, 2
// and 1 bytes in the header-build cycle.
module enc_rotator
  import enc_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 valid,
  input  logic [ENTRIES-1:0]   select,
  input  logic [ENTRIES-1:0][BEAT_BITS-1:0] entries,
  input  logic [2:0]           coarse_rotate,
  input  logic                 coarse_valid,
  input  logic [2:0]           fine_rotate,
  output logic [BEAT_BITS-1:0] rotated
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  function automatic logic [BEAT_BITS-1:0] rotate_lanes(logic [BEAT_BITS-1:0] beat, int lanes);
    return (beat << (8 * lanes)) | (beat >> (BEAT_BITS - 8 * lanes));
  endfunction

  // Entry select
  logic [BEAT_BITS-1:0] data;

  always_comb begin
    data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      data = data | (select[i] ? entries[i] : '0);
    end
  end

  // Coarse stage
  logic [BEAT_BITS-1:0] by32;
  logic [BEAT_BITS-1:0] by16;
  logic [BEAT_BITS-1:0] by8;
  logic [BEAT_BITS-1:0] coarse_q;
  logic                 coarse_clk;

  assign by32 = coarse_rotate[2] ? rotate_lanes(data, 32) : data;
  assign by16 = coarse_rotate[1] ? rotate_lanes(by32, 16) : by32;
  assign by8 = coarse_rotate[0] ? rotate_lanes(by16, 8) : by16;

  enc_clock_gate u_coarse_gate (
    .clk(clk),
    .enable(valid),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_q <= by8;
  end

  // Fine stage
  logic [BEAT_BITS-1:0] by4;
  logic [BEAT_BITS-1:0] by2;
  logic [BEAT_BITS-1:0] by1;
  logic                 fine_clk;

  assign by4 = fine_rotate[2] ? rotate_lanes(coarse_q, 4) : coarse_q;
  assign by2 = fine_rotate[1] ? rotate_lanes(by4, 2) : by4;
  assign by1 = fine_rotate[0] ? rotate_lanes(by2, 1) : by2;

  enc_clock_gate u_fine_gate (
    .clk(clk),
    .enable(coarse_valid),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    rotated <= by1;
  end

endmodule
