// Outer header regeneration
//
// In the header-read cycle we decode where the IP header and the tunnel
// length field fall in the half being read into one-hot lane vectors, and
// sum the new IPv4 fields. In the header-build cycle each lane takes the one
// field byte that its vector bit selects, the checksum is finished from the
// template's own, and for IPv6 fragments the fragment header is inserted by
// moving template bytes from O + 40 up by 8. Bytes 56 to 63 of half 0 and the
// template's Next Header are kept per subport for the second header beat.
module enc_header_build
  import enc_pkg::*;
  import enc_pipe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  // Only the header fields of the issued beat are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t               issue,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]          ident_check,
  input  logic [BEAT_BITS-1:0] template_half,
  output logic [BEAT_BITS-1:0] header
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // The IP header offset O is even, so the header start is decoded in lane
  // pairs. Pair p stands for a header start at lane 2 (p - PAIR_LOW), which
  // covers every start whose field bytes can fall into the half.
  localparam int PAIR_LOW = 24;
  localparam int PAIRS = 56;
  localparam int LOW_FIRST = 2;
  localparam int LOW_BYTES = 10;
  localparam int HIGH_FIRST = 40;
  localparam int HIGH_BYTES = 8;

  // Field values and lane vectors, header-read cycle
  typedef struct packed {
    logic [1:0]              subport;
    logic                    half;
    logic [15:0]             field_sum;
    logic [15:0]             tlen_value;
    logic [LOW_BYTES-1:0]    low_enable;
    logic [HIGH_BYTES-1:0]   high_enable;
    logic [5:0][7:0]         low_value;
    logic [6:0][7:0]         high_value;
    logic [PAIRS-1:0]        ip_pair;
    logic [BEAT_BYTES-1:0]   moved;
    logic [BEAT_BYTES:0]     tlen_at;
  } fields_t;

  fields_t fields;
  fields_t fields_q;
  logic    fields_load;
  logic    fields_clk;
  logic    build_q;

  // Ones' complement sums. DF's share of the checksum is already in the
  // identification copy from the issue stage, so the sum here leaves bit 14
  // of the flags word out.
  logic [15:0] flags_offset;
  logic [15:0] flags_sum;
  logic [15:0] v6_offset;
  logic [15:0] save_sum;
  logic [15:0] save_carry;
  logic [15:0] folded_sum;

  assign flags_offset = {1'b0, issue.df, issue.more_frags, issue.frag_offset};
  assign flags_sum = {2'b00, issue.more_frags, issue.frag_offset};
  assign v6_offset = {issue.frag_offset, 2'b00, issue.more_frags};
  assign save_sum = issue.len_field ^ ident_check ^ flags_sum;
  assign save_carry = (issue.len_field & ident_check) | (issue.len_field & flags_sum) | (ident_check & flags_sum);
  assign folded_sum = ones_add(save_sum, {save_carry[14:0], save_carry[15]});

  // Positions within the half being read
  logic signed [8:0] ip_pos;
  logic signed [8:0] tlen_pos;
  logic signed [8:0] moved_from;
  logic              v6_frag;

  assign ip_pos = $signed({2'b00, issue.ip_offset}) - (issue.half ? 9'sd64 : 9'sd0);
  assign tlen_pos = $signed({1'b0, issue.tlen_pos}) - (issue.half ? 9'sd64 : 9'sd0);
  assign moved_from = ip_pos + 9'sd48;
  assign v6_frag = issue.ipv6 & issue.frag;

  // Lane decodes of the field positions
  logic [PAIRS-1:0]      ip_pair_next;
  logic [BEAT_BYTES-1:0] moved_next;
  logic [BEAT_BYTES:0]   tlen_at_next;

  for (genvar p = 0; p < PAIRS; p++) begin : g_ip_pair
    assign ip_pair_next[p] = (ip_pos[8:1] == 8'(p - PAIR_LOW));
  end

  for (genvar k = 0; k < BEAT_BYTES; k++) begin : g_moved
    assign moved_next[k] = v6_frag & ($signed(9'(k)) >= moved_from);
  end

  // Bit j stands for a field starting at lane j - 1, so a field split across the halves is seen
  for (genvar j = 0; j <= BEAT_BYTES; j++) begin : g_tlen_at
    assign tlen_at_next[j] = issue.tlen_write & (tlen_pos == 9'(j - 1));
  end

  always_comb begin
    fields.subport = issue.subport;
    fields.half = issue.half;
    fields.field_sum = folded_sum;
    fields.tlen_value = issue.tlen_value;

    // Relative bytes 2 to 11 and 40 to 47 of the IP header
    fields.low_value = '0;
    fields.high_value = '0;
    if (!issue.ipv6) begin
      fields.low_enable = 10'b11_0011_1111;
      fields.high_enable = 8'b0000_0000;
      fields.low_value[0] = issue.len_field[15:8];
      fields.low_value[1] = issue.len_field[7:0];
      fields.low_value[2] = issue.ident[15:8];
      fields.low_value[3] = issue.ident[7:0];
      fields.low_value[4] = flags_offset[15:8];
      fields.low_value[5] = flags_offset[7:0];
    end else begin
      fields.low_enable = {5'b00000, issue.frag, 4'b1100};
      fields.high_enable = {8{issue.frag}};
      fields.low_value[2] = issue.len_field[15:8];
      fields.low_value[3] = issue.len_field[7:0];
      fields.low_value[4] = 8'd44;
      fields.high_value[1] = v6_offset[15:8];
      fields.high_value[2] = v6_offset[7:0];
      fields.high_value[3] = issue.ident[31:24];
      fields.high_value[4] = issue.ident[23:16];
      fields.high_value[5] = issue.ident[15:8];
      fields.high_value[6] = issue.ident[7:0];
    end

    fields.ip_pair = ip_pair_next;
    fields.moved = moved_next;
    fields.tlen_at = tlen_at_next;
  end

  assign fields_load = issue.valid & issue.hdr;

  enc_clock_gate u_fields_gate (
    .clk(clk),
    .enable(fields_load),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fields_q <= fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      build_q <= 1'b0;
    end else begin
      build_q <= fields_load;
    end
  end

  // Template bytes and the kept bytes of half 0
  logic [7:0] byte_in [BEAT_BYTES];
  logic [7:0] kept_top [SUBPORTS][8];
  logic [7:0] kept_next_header [SUBPORTS];

  for (genvar k = 0; k < BEAT_BYTES; k++) begin : g_byte
    assign byte_in[k] = template_half[8*k +: 8];
  end

  // Template bytes at a fixed offset from the IP header start
  function automatic logic [8:0] ip_byte(logic [BEAT_BITS-1:0] bytes, logic [PAIRS-1:0] pair, int offset);
    logic [8:0] found;

    found = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (2 * (p - PAIR_LOW) + offset >= 0 && 2 * (p - PAIR_LOW) + offset < BEAT_BYTES) begin
        found = found | (pair[p] ? {1'b1, bytes[8 * (2 * (p - PAIR_LOW) + offset) +: 8]} : 9'd0);
      end
    end
    return found;
  endfunction

  // Template checksum bytes, picked behind the header register. Picking them
  // from the bank mux output in the header-read cycle put the macro read, the
  // bank select fanout and a 28-way byte select in one cycle.
  // The found flags of the two checksum bytes are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  checksum_high;
  logic [8:0]  checksum_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] template_checksum;

  assign checksum_high = ip_byte(template_half, fields_q.ip_pair, 10);
  assign checksum_low = ip_byte(template_half, fields_q.ip_pair, 11);
  assign template_checksum = {checksum_high[7:0], checksum_low[7:0]};

  logic [8:0] next_header_found;
  logic [7:0] next_header;

  assign next_header_found = ip_byte(template_half, fields_q.ip_pair, 6);
  assign next_header = next_header_found[8] ? next_header_found[7:0] : kept_next_header[fields_q.subport];

  always_ff @(posedge clk) begin
    if (build_q && !fields_q.half) begin
      kept_next_header[fields_q.subport] <= next_header;
      for (int k = 0; k < 8; k++) begin
        kept_top[fields_q.subport][k] <= byte_in[56 + k];
      end
    end
  end

  // IPv4 checksum from the template's own
  logic [15:0] checksum;

  assign checksum = ~ones_add(~template_checksum, fields_q.field_sum);

  // Field bytes by offset from the IP header start
  logic [7:0] low_byte [LOW_BYTES];
  logic [7:0] high_byte [HIGH_BYTES];

  logic [5:0][7:0] low_value_q;
  logic [6:0][7:0] high_value_q;

  assign low_value_q = fields_q.low_value;
  assign high_value_q = fields_q.high_value;

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      low_byte[r] = low_value_q[r];
    end
    low_byte[6] = 8'd0;
    low_byte[7] = 8'd0;
    low_byte[8] = checksum[15:8];
    low_byte[9] = checksum[7:0];
    high_byte[0] = next_header;
    for (int r = 1; r < HIGH_BYTES; r++) begin
      high_byte[r] = high_value_q[r - 1];
    end
  end

  // Plain copies of the registered lane decodes, indexed per lane below
  logic [PAIRS-1:0]      ip_pair_q;
  logic [BEAT_BYTES-1:0] moved_q;
  logic [BEAT_BYTES:0]   tlen_at_q;
  logic [LOW_BYTES-1:0]  low_enable_q;
  logic [HIGH_BYTES-1:0] high_enable_q;

  assign ip_pair_q = fields_q.ip_pair;
  assign moved_q = fields_q.moved;
  assign tlen_at_q = fields_q.tlen_at;
  assign low_enable_q = fields_q.low_enable;
  assign high_enable_q = fields_q.high_enable;

  // Lane writes. The pair vector is one-hot, so a lane meets at most one field
  // byte, and the multi-byte values are written most significant byte first.
  logic [7:0] byte_out [BEAT_BYTES];

  always_comb begin
    for (int k = 0; k < BEAT_BYTES; k++) begin
      logic [7:0] field_value;
      logic       field_hit;
      logic [7:0] base;

      field_value = '0;
      field_hit = 1'b0;
      for (int r = 0; r < LOW_BYTES; r++) begin
        if ((k - LOW_FIRST - r) % 2 == 0 && (k - LOW_FIRST - r) / 2 + PAIR_LOW >= 0 && (k - LOW_FIRST - r) / 2 + PAIR_LOW < PAIRS) begin
          if (low_enable_q[r] && ip_pair_q[(k - LOW_FIRST - r) / 2 + PAIR_LOW]) begin
            field_value = field_value | low_byte[r];
            field_hit = 1'b1;
          end
        end
      end
      for (int r = 0; r < HIGH_BYTES; r++) begin
        if ((k - HIGH_FIRST - r) % 2 == 0 && (k - HIGH_FIRST - r) / 2 + PAIR_LOW >= 0 && (k - HIGH_FIRST - r) / 2 + PAIR_LOW < PAIRS) begin
          if (high_enable_q[r] && ip_pair_q[(k - HIGH_FIRST - r) / 2 + PAIR_LOW]) begin
            field_value = field_value | high_byte[r];
            field_hit = 1'b1;
          end
        end
      end

      if (!moved_q[k]) begin
        base = byte_in[k];
      end else if (k >= 8) begin
        base = byte_in[k - 8];
      end else begin
        base = kept_top[fields_q.subport][k];
      end

      if (tlen_at_q[k + 1]) begin
        byte_out[k] = fields_q.tlen_value[15:8];
      end else if (tlen_at_q[k]) begin
        byte_out[k] = fields_q.tlen_value[7:0];
      end else if (field_hit) begin
        byte_out[k] = field_value;
      end else begin
        byte_out[k] = base;
      end
    end
  end

  // Header register
  logic header_clk;

  enc_clock_gate u_header_gate (
    .clk(clk),
    .enable(build_q),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(header_clk)
  );

  for (genvar k = 0; k < BEAT_BYTES; k++) begin : g_out
    always_ff @(posedge header_clk) begin
      header[8*k +: 8] <= byte_out[k];
    end
  end

endmodule
