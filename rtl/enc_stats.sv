// Statistics counters and the DRAIN snapshot. Events are registered once,
// then each 32-bit counter counts on a clock gated by its own event. For
// DRAIN we keep the number of open packets per subport, copy it on a DRAIN
// write and count the copy down as packets of that subport finish.
module enc_stats
  import enc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  stat_events_t                   events,
  input  logic                           drain_write,
  output logic [SUBPORTS-1:0]            drain_busy,
  output logic [SUBPORTS-1:0][5:0][31:0] subport_counts,
  output logic [6:0][31:0]               block_counts
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // A subport holds at most SKID_DEPTH queued beats and a few pipeline
  // stages of packets, far below the 63 this width allows
  localparam int OPEN_BITS = 6;

  stat_events_t event_reg;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      event_reg <= '0;
    end else begin
      event_reg <= events;
    end
  end

  // Event per counter
  logic [SUBPORTS-1:0][5:0] subport_event;
  logic [6:0]               block_event;

  for (genvar s = 0; s < SUBPORTS; s++) begin : g_subport_event
    assign subport_event[s] = {
      event_reg.discarded_beat[s],
      event_reg.errored[s],
      event_reg.dropped[s],
      event_reg.out_fragment[s],
      event_reg.out_frame[s],
      event_reg.in_packet[s]
    };
  end

  assign block_event = {
    event_reg.err_missing_end,
    event_reg.err_nbytes,
    event_reg.err_length,
    event_reg.drop_reason[DROP_MIN_MTU],
    event_reg.drop_reason[DROP_OVER_MTU],
    event_reg.drop_reason[DROP_INVALID_TUNNEL],
    event_reg.drop_reason[DROP_DISABLED]
  };

  // Counters
  for (genvar s = 0; s < SUBPORTS; s++) begin : g_subport
    for (genvar k = 0; k < 6; k++) begin : g_counter
      logic count_clock;

      enc_clock_gate u_gate (
        .clk(clk),
        .enable(subport_event[s][k]),
        .test_mode(test_mode),
        .rst_n(rst_n_q),
        .gclk(count_clock)
      );

      logic [31:0] count;

      always_ff @(posedge count_clock) begin
        if (!rst_n_q) begin
          count <= '0;
        end else begin
          count <= count + 32'd1;
        end
      end

      assign subport_counts[s][k] = count;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_block
    logic count_clock;

    enc_clock_gate u_gate (
      .clk(clk),
      .enable(block_event[k]),
      .test_mode(test_mode),
      .rst_n(rst_n_q),
      .gclk(count_clock)
    );

    logic [31:0] count;

    always_ff @(posedge count_clock) begin
      if (!rst_n_q) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign block_counts[k] = count;
  end

  // Open packets and DRAIN countdown
  for (genvar s = 0; s < SUBPORTS; s++) begin : g_drain
    logic [OPEN_BITS-1:0] open_count;
    logic [OPEN_BITS-1:0] open_next;
    logic [OPEN_BITS-1:0] drain_count;

    assign open_next = open_count + OPEN_BITS'(event_reg.in_packet[s]) - OPEN_BITS'(event_reg.packet_done[s]);
    assign drain_busy[s] = drain_count != '0;

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        open_count <= '0;
        drain_count <= '0;
      end else begin
        open_count <= open_next;
        if (drain_write) begin
          drain_count <= open_next;
        end else if (event_reg.packet_done[s] && drain_count != '0) begin
          drain_count <= drain_count - 1'b1;
        end
      end
    end
  end

endmodule
