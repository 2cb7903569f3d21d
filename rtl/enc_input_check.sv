// Per-subport framing check of input beats
//
// Each subport tracks whether a packet is open and how many of its tm_len
// bytes are still due. Every beat is classified in the lookup cycle: a start
// beat, a beat to discard, a bad beat that ends the frame in progress with an
// error, or a late beat whose packet ends with an error at its planned end.
module enc_input_check
  import enc_pkg::*;
  import enc_pipe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [1:0]          in_subport,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic [6:0]          in_nbytes,
  input  logic [13:0]         in_len,
  output beat_flags_t         flags,
  output logic [SUBPORTS-1:0] in_packet,
  output logic [SUBPORTS-1:0] discarded_beat,
  output logic                err_length,
  output logic                err_nbytes,
  output logic                err_missing_end
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  logic [SUBPORTS-1:0] open_q;
  logic [13:0]         due_q [SUBPORTS];

  logic        open_now;
  logic [13:0] due_now;
  logic        member;
  logic        nbytes_bad;
  logic        short_end;
  logic        long_end;
  logic        overrun;
  logic        keep_open;

  // Classify the beat
  assign open_now = open_q[in_subport];
  assign due_now = in_sop ? in_len : due_q[in_subport];
  assign member = in_sop | open_now;

  assign nbytes_bad = (in_nbytes == 7'd0) | (in_nbytes > 7'd64) | (in_nbytes != 7'd64 & ~in_eop);
  assign short_end = in_eop & ({7'd0, in_nbytes} < due_now);
  assign long_end = in_eop & ({7'd0, in_nbytes} > due_now);
  assign overrun = ~in_eop & ({7'd0, in_nbytes} >= due_now);
  assign keep_open = member & ~nbytes_bad & ~in_eop & ~overrun;

  assign flags.start = in_sop;
  assign flags.bad = member & (nbytes_bad | short_end);
  assign flags.late = member & ~nbytes_bad & (long_end | overrun);
  assign flags.packet_last = member & ~keep_open;

  // Framing state
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      open_q <= '0;
    end else if (in_valid) begin
      open_q[in_subport] <= keep_open;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && keep_open) begin
      due_q[in_subport] <= due_now - 14'd64;
    end
  end

  // Statistics events
  always_comb begin
    in_packet = '0;
    discarded_beat = '0;
    if (in_valid) begin
      in_packet[in_subport] = in_sop;
      discarded_beat[in_subport] = ~member;
    end
  end

  assign err_length = in_valid & member & ~nbytes_bad & (short_end | long_end | overrun);
  assign err_nbytes = in_valid & member & nbytes_bad;
  assign err_missing_end = in_valid & in_sop & open_now;

endmodule
