`timescale 1ns/1ps

// Self-checking top-level testbench of sundew_enc
module sundew_enc_tb;
  import enc_model::*;
  import enc_tb_pkg::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_DRAIN = 16'h0008;
  localparam logic [15:0] REG_SUBPORT_COUNTERS = 16'h0100;
  localparam logic [15:0] REG_BLOCK_COUNTERS = 16'h0180;
  localparam logic [15:0] REG_PROFILE = 16'h0400;
  localparam logic [15:0] REG_TUNNEL = 16'h1000;
  localparam logic [15:0] REG_TEMPLATE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h5345_0002;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // Subport counters
  localparam int IN_PACKETS = 0;
  localparam int OUT_FRAMES = 1;
  localparam int OUT_FRAGMENTS = 2;
  localparam int DROPPED = 3;
  localparam int ERRORED = 4;
  localparam int DISCARDED_BEATS = 5;

  // Block counters
  localparam int ERR_MISSING_END = 6;

  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ACCESS_BOUND_CYCLES = 48;
  localparam int LATENCY_LIMIT_CYCLES = 12;
  localparam int THROUGHPUT_GOAL_PERCENT = 100;

  // Ports
  // The clocks start low at their declaration and not in an initial block. An assignment at
  // time 0 is a negedge whenever clk starts at 1 or X, and the driver would then draw one idle
  // beat more from the generator, so the stimulus would follow the simulator's start values.
  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_n;
  logic rst_axi_n;

  logic tm_valid;
  logic [3:0] tm_ready;
  logic [1:0] tm_subport;
  logic tm_sop;
  logic tm_eop;
  logic [6:0] tm_nbytes;
  logic [511:0] tm_data;
  logic [8:0] tm_tunnel;
  logic [13:0] tm_len;

  logic mac_valid;
  logic [1:0] mac_subport;
  logic mac_sop;
  logic mac_eop;
  logic [6:0] mac_nbytes;
  logic [511:0] mac_data;
  logic mac_err;

  logic [15:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [15:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sundew_enc dut (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .tm_valid(tm_valid),
    .tm_ready(tm_ready),
    .tm_subport(tm_subport),
    .tm_sop(tm_sop),
    .tm_eop(tm_eop),
    .tm_nbytes(tm_nbytes),
    .tm_data(tm_data),
    .tm_tunnel(tm_tunnel),
    .tm_len(tm_len),
    .mac_valid(mac_valid),
    .mac_subport(mac_subport),
    .mac_sop(mac_sop),
    .mac_eop(mac_eop),
    .mac_nbytes(mac_nbytes),
    .mac_data(mac_data),
    .mac_err(mac_err),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.0;
  bit clock_on = 1'b0;
  tb_stimulus stim;
  tb_tables tables;
  longint cyc = 0;
  int errors = 0;

  // Expected statistics since the last core reset
  int unsigned sub_count[4][6];
  int unsigned block_count[7];

  // Traffic-manager driver
  tm_beat sub_queue[4][$];
  tm_beat script[$];
  tm_beat offer = null;
  bit offer_from_script = 1'b0;
  bit offer_taken = 1'b0;
  int idle_pct = 0;
  int blocked_pct = 0;
  int round_robin = 0;
  bit traffic_on = 1'b0;
  longint backpressure_cycles[$];

  // Scoreboard
  exp_frame expect_q[4][$];
  exp_frame current[4];
  bit frame_open[4];
  bit frame_failed[4];
  int frame_bytes[4];
  int frame_beats[4];
  bit block_open[4];
  tb_packet lazy_packets[$];

  // Packets on illegal profiles, per subport since the last core reset
  int free_packets[4];
  int free_frames[4];
  longint last_frame_end[4];
  string case_label = "";
  string case_first = "";
  int case_errors = 0;

  // Output history for the hold rules
  bit monitor_on = 1'b0;
  bit reset_low_prev = 1'b1;
  int cycles_since_reset = 0;
  logic [1:0] last_mac_subport;
  logic [6:0] last_mac_nbytes;
  logic [511:0] last_mac_data;

  // Throughput and latency
  longint first_out_cycle = -1;
  longint last_in_cycle = -1;
  longint out_beat_cycles[$];
  int max_latency = -1;
  bit reset_mid_traffic = 1'b0;

  // Start beats of the last few cycles, for counters a reset may cut
  int recent_tunnel[$];
  longint recent_cycle[$];

  // AXI monitor state
  bit axi_monitor_on = 1'b0;
  bit axi_reset_prev = 1'b1;
  bit [2:0] core_reset_history = 3'b111;
  bit read_hold_on = 1'b0;
  bit write_hold_on = 1'b0;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  logic [1:0] last_bresp;
  int write_outstanding = 0;
  int read_outstanding = 0;
  byte unsigned handshake_log[$];
  bit log_handshakes = 1'b0;
  longint last_aw_cycle;
  longint last_ar_cycle;
  longint last_response_cycle;
  longint axi_edge = 0;
  longint axi_release_edge = -1;
  longint axi_first_valid_edge = -1;
  longint axi_first_taken_edge = -1;
  bit ar_taken_flag = 1'b0;
  bit [31:0] counter_read_under_traffic = '0;
  int counter_read_earlier = 0;
  int counter_read_later = 0;
  bit aw_taken_flag = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cyc, message);
  endfunction

  // Clocks

  // Both clocks change in one process, so clk_axi edges coincide with clk edges
  initial begin
    wait (clock_on);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Negedge of clk just before a rising edge of clk_axi
  task automatic axi_slot();
    do
      @(negedge clk);
    while (clk_axi !== 1'b0);
  endtask

  // Output monitor

  always @(posedge clk) begin
    if (monitor_on) begin
      check_outputs();
      check_tm_transfer();
    end

    if (!rst_n) begin
      if (!reset_low_prev)
        core_reset_edge();
      clear_statistics();
      cycles_since_reset = 0;
    end else if (cycles_since_reset < 1000) begin
      cycles_since_reset++;
    end
    reset_low_prev = !rst_n;
    cyc++;
  end

  function automatic void check_outputs();
    if ($isunknown({mac_valid, mac_sop, mac_eop, mac_err, tm_ready}))
      fail("unknown value on a control output");
    // scan_out is tied low in the RTL only; in the netlist each bit is the last flop of its
    // chain, so it is not judged here.

    // reset_low_prev is rst_n as sampled at the edge that started this cycle
    if (reset_low_prev) begin
      if (mac_valid !== 1'b0)
        fail("mac_valid high in a core reset cycle");
      if (tm_ready !== 4'h0)
        fail($sformatf("tm_ready %b in a core reset cycle", tm_ready));
    end else if (cycles_since_reset == 1) begin
      if (tm_ready !== 4'hF)
        fail($sformatf("tm_ready %b, not all high one cycle after the core reset", tm_ready));
    end

    if (mac_valid !== 1'b1) begin
      if (mac_sop || mac_eop || mac_err)
        fail("mac_sop, mac_eop or mac_err high while mac_valid is low");
      if (!reset_low_prev &&
          (mac_subport !== last_mac_subport || mac_nbytes !== last_mac_nbytes || mac_data !== last_mac_data))
        fail("mac_subport, mac_nbytes or mac_data changed while mac_valid is low");
    end else begin
      mac_beat();
    end
    last_mac_subport = mac_subport;
    last_mac_nbytes = mac_nbytes;
    last_mac_data = mac_data;
  endfunction

  function automatic byte unsigned mac_byte(int lane);
    return mac_data[8 * lane +: 8];
  endfunction

  // Compare the first beat of a frame with an expected frame
  function automatic bit beat_matches(exp_frame item);
    for (int lane = 0; lane < 64 && lane < item.frame.data.size(); lane++) begin
      int source;
      source = item.frame.source[lane];
      if (source >= 0 && source >= item.known_limit)
        continue;
      if (mac_byte(lane) != item.frame.data[lane])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Packets whose identifier or DF is only known once their first beat is seen
  function automatic void expand_lazy(int subport);
    exp_frame item;
    tb_packet packet;
    int offset;
    item = expect_q[subport].pop_front();
    packet = item.packet;
    offset = packet.view.ip_offset;
    if (packet.id_free)
      packet.view.identifier = {16'h0000, mac_byte(offset + 4), mac_byte(offset + 5)};
    if (packet.df_free) begin
      byte unsigned flags_high;
      flags_high = mac_byte(offset + 6);
      packet.view.set_df = flags_high[6];
    end
    packet.result = encapsulate(packet.view, packet.bytes);
    lazy_packets.push_back(packet);
    for (int k = packet.result.frames.size() - 1; k >= 0; k--) begin
      exp_frame whole = new;
      whole.packet = packet;
      whole.index = k;
      whole.mode = FRAME_WHOLE;
      whole.known_limit = packet.length;
      whole.frame = packet.result.frames[k];
      expect_q[subport].push_front(whole);
    end
  endfunction

  // A predicted frame that the current first beat could start
  function automatic bit starts_here(exp_frame item);
    if (item == null)
      return 1'b0;
    if (item.mode == FRAME_LAZY || item.mode == FRAME_FREE)
      return 1'b0;
    return beat_matches(item);
  endfunction

  function automatic exp_frame next_expected(int subport);
    while (expect_q[subport].size() > 0) begin
      exp_frame item;
      item = expect_q[subport][0];
      if (item.mode == FRAME_LAZY) begin
        expand_lazy(subport);
        continue;
      end
      // An illegal packet's placeholder stays at the head and takes every frame until one starts
      // like the packet behind it
      if (item.mode == FRAME_FREE) begin
        if (expect_q[subport].size() > 1 && starts_here(expect_q[subport][1])) begin
          void'(expect_q[subport].pop_front());
          continue;
        end
        return item;
      end
      if (item.mode == FRAME_OPEN && expect_q[subport].size() > 1 && !beat_matches(item)) begin
        void'(expect_q[subport].pop_front());
        continue;
      end
      return expect_q[subport].pop_front();
    end
    return null;
  endfunction

  // Null-safe helpers: Verilator does not always short-circuit a handle test
  function automatic bit cut_allowed(exp_frame item);
    if (item == null)
      return 1'b0;
    return item.mode == FRAME_OPEN;
  endfunction

  function automatic string name_of(exp_frame item);
    if (item == null)
      return "unexpected frame";
    return frame_name(item);
  endfunction

  function automatic string frame_name(exp_frame item);
    return $sformatf("packet %0d (subport %0d, tunnel %0d, tm_len %0d) frame %0d",
                     item.packet.serial, item.packet.subport, item.packet.tunnel, item.packet.length, item.index);
  endfunction

  function automatic void mac_beat();
    int subport;
    int nbytes;
    exp_frame item;

    subport = int'(mac_subport);
    nbytes = int'(mac_nbytes);
    out_beat_cycles.push_back(cyc);
    if (first_out_cycle < 0)
      first_out_cycle = cyc;

    if (nbytes < 1 || nbytes > 64)
      fail($sformatf("mac_nbytes %0d on subport %0d", nbytes, subport));
    if (!mac_eop && nbytes != 64)
      fail($sformatf("mac_nbytes %0d on a beat that is not the last, subport %0d", nbytes, subport));
    if (mac_err && !mac_eop)
      fail($sformatf("mac_err on a beat that is not the last, subport %0d", subport));

    // Frame start
    if (mac_sop) begin
      if (frame_open[subport]) begin
        if (!cut_allowed(current[subport]))
          fail($sformatf("mac_sop on subport %0d while its frame is open (%s)", subport, name_of(current[subport])));
        frame_open[subport] = 1'b0;
      end
      item = next_expected(subport);
      if (item == null)
        fail($sformatf("unexpected frame on subport %0d, first bytes %h", subport, mac_data[127:0]));
      if (item != null && item.packet.check_checksum && item.index == 0)
        check_example(item);
      current[subport] = item;
      frame_open[subport] = 1'b1;
      frame_failed[subport] = 1'b0;
      frame_bytes[subport] = 0;
      frame_beats[subport] = 0;
      sub_count[subport][OUT_FRAMES]++;
      if (item != null && item.mode == FRAME_FREE) begin
        free_frame_start(subport, item.packet);
      end else if (item != null) begin
        if (item.frame.fragment)
          sub_count[subport][OUT_FRAGMENTS]++;
        if (item.index == 0 && item.packet.first_out_cycle < 0) begin
          item.packet.first_out_cycle = cyc;
          if (cyc - item.packet.accept_cycle > max_latency)
            max_latency = int'(cyc - item.packet.accept_cycle);
        end
      end
    end else if (!frame_open[subport]) begin
      fail($sformatf("beat on subport %0d without mac_sop and no open frame", subport));
      return;
    end

    item = current[subport];
    if (item != null && !frame_failed[subport])
      compare_beat(subport, item, nbytes);
    frame_bytes[subport] += nbytes;
    frame_beats[subport]++;

    if (mac_eop) begin
      if (mac_err)
        sub_count[subport][ERRORED]++;
      if (item != null)
        finish_frame(subport, item);
      current[subport] = null;
      frame_open[subport] = 1'b0;
      last_frame_end[subport] = cyc;
    end
  endfunction

  // An error of the illegal_profile run that is printed even past the error limit, so that every
  // case of the run shows its own failure
  function automatic void case_fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s: %s", cyc, case_label, message);
  endfunction

  // Frames of an illegal packet: only the framing and the bounds are judged
  function automatic void free_problem(tb_packet packet, string message);
    string text;
    text = $sformatf("packet %0d on an illegal profile (%s, tm_len %0d, subport %0d): %s", packet.serial,
                     packet.shape, packet.length, packet.subport, message);
    if (packet.problem != "") begin
      fail(text);
      return;
    end
    packet.problem = message;
    if (case_first == "")
      case_first = text;
    case_fail(text);
  endfunction

  function automatic void free_frame_start(int subport, tb_packet packet);
    if (packet.out_start < 0)
      packet.out_start = packet.accept_cycle > last_frame_end[subport] ? packet.accept_cycle : last_frame_end[subport];
    packet.out_frames++;
    free_frames[subport]++;
    if (packet.out_frames == packet.frame_limit + 1)
      free_problem(packet, $sformatf("more than %0d frames", packet.frame_limit));
  endfunction

  function automatic void free_beat(int subport, tb_packet packet, int nbytes);
    if (nbytes < 1 || nbytes > 64 || (!mac_eop && nbytes != 64))
      free_problem(packet, $sformatf("mac_nbytes %0d on beat %0d of frame %0d%s", nbytes, frame_beats[subport],
                                     packet.out_frames - 1, mac_eop ? ", the last" : ""));
    if (frame_beats[subport] == packet.beat_limit)
      free_problem(packet, $sformatf("frame %0d runs past %0d beats", packet.out_frames - 1, packet.beat_limit));
    if (!packet.late && cyc - packet.out_start > longint'(packet.cycle_limit)) begin
      packet.late = 1'b1;
      free_problem(packet, $sformatf("output still running %0d cycles after it could start", cyc - packet.out_start));
    end
  endfunction

  // Flags and checksum of a worked example, read from the port
  function automatic void check_example(exp_frame item);
    int offset;
    int flags;
    int checksum;
    offset = item.packet.view.ip_offset;
    flags = {mac_byte(offset + 6), mac_byte(offset + 7)};
    checksum = {mac_byte(offset + 10), mac_byte(offset + 11)};
    if (flags != item.packet.expected_flags || checksum != item.packet.expected_checksum)
      fail($sformatf("%s: flags and offset %h, checksum %h at the port, worked example gives %h and %h",
                     frame_name(item), flags, checksum, item.packet.expected_flags, item.packet.expected_checksum));
  endfunction

  function automatic void compare_beat(int subport, exp_frame item, int nbytes);
    if (item.mode == FRAME_FREE) begin
      free_beat(subport, item.packet, nbytes);
      return;
    end
    if (item.mode == FRAME_ERROR && mac_eop && mac_err)
      return;
    for (int lane = 0; lane < nbytes; lane++) begin
      int position;
      int source;
      position = frame_bytes[subport] + lane;
      if (position >= item.frame.data.size()) begin
        if (item.mode == FRAME_WHOLE) begin
          fail($sformatf("%s: longer than the expected %0d bytes", frame_name(item), item.frame.data.size()));
          frame_failed[subport] = 1'b1;
        end
        return;
      end
      source = item.frame.source[position];
      if (item.mode != FRAME_WHOLE && source >= item.known_limit)
        continue;
      if (mac_byte(lane) != item.frame.data[position]) begin
        fail($sformatf("%s: byte %0d is %h, expected %h (packet byte %0d, beat %0d lane %0d)",
                       frame_name(item), position, mac_byte(lane), item.frame.data[position],
                       source, frame_beats[subport], lane));
        frame_failed[subport] = 1'b1;
        return;
      end
    end
  endfunction

  function automatic void finish_frame(int subport, exp_frame item);
    int length;
    if (item.mode == FRAME_FREE)
      return;
    length = frame_bytes[subport];
    case (item.mode)
      FRAME_WHOLE: begin
        if (mac_err)
          fail($sformatf("%s: ended with mac_err", frame_name(item)));
        if (length != item.frame.data.size())
          fail($sformatf("%s: %0d bytes, expected %0d", frame_name(item), length, item.frame.data.size()));
      end
      FRAME_ERROR: begin
        if (!mac_err)
          fail($sformatf("%s: should end with mac_err", frame_name(item)));
        if (item.exact_beats && frame_beats[subport] != item.frame.beats())
          fail($sformatf("%s: error frame of %0d beats, planned end is %0d", frame_name(item),
                         frame_beats[subport], item.frame.beats()));
        if (frame_beats[subport] > item.frame.beats())
          fail($sformatf("%s: error frame of %0d beats, longer than the planned %0d", frame_name(item),
                         frame_beats[subport], item.frame.beats()));
      end
      default: begin
        fail($sformatf("%s: a cut frame must not end", frame_name(item)));
      end
    endcase
    if (item.packet.check_checksum && item.index == 0) begin
      int offset;
      int flags;
      int seen;
      offset = item.packet.view.ip_offset;
      flags = {item.frame.data[offset + 6], item.frame.data[offset + 7]};
      seen = {item.frame.data[offset + 10], item.frame.data[offset + 11]};
      if (flags != item.packet.expected_flags || seen != item.packet.expected_checksum)
        fail($sformatf("%s: model flags and offset %h, checksum %h, worked example gives %h and %h",
                       frame_name(item), flags, seen, item.packet.expected_flags, item.packet.expected_checksum));
    end
    item.packet.sent_frames = 1'b1;
    if (item.index == item.packet.result.frames.size() - 1)
      item.packet.done_cycle = cyc;
  endfunction

  // Input side

  function automatic void check_tm_transfer();
    tm_beat beat;
    if (!(tm_valid && tm_ready[tm_subport]))
      return;
    beat = offer;
    if (beat == null) begin
      fail("transfer while the driver offered no beat");
      return;
    end
    if (int'(tm_subport) != beat.subport) begin
      fail("transfer of a beat the driver did not offer");
      return;
    end
    offer_taken = 1'b1;
    last_in_cycle = cyc;
    accept_beat(beat);
  endfunction

  // Bench view of the block's per-subport packet state decides discards and counters
  function automatic void accept_beat(tm_beat beat);
    int subport;
    tb_packet packet;
    subport = beat.subport;
    packet = beat.packet;

    if (beat.sop) begin
      sub_count[subport][IN_PACKETS]++;
      if (block_open[subport])
        block_count[ERR_MISSING_END]++;
      block_open[subport] = !beat.eop;
      if (beat.error_beat)
        block_count[packet.error_counter]++;
      start_packet(packet);
      return;
    end

    if (!block_open[subport]) begin
      sub_count[subport][DISCARDED_BEATS]++;
      return;
    end
    if (beat.error_beat)
      block_count[packet.error_counter]++;
    if (beat.discard)
      sub_count[subport][DISCARDED_BEATS]++;
    if (beat.eop)
      block_open[subport] = 1'b0;
  endfunction

  function automatic void push_frame(tb_packet packet, int index, int mode, int known_limit, bit exact);
    exp_frame item = new;
    item.packet = packet;
    item.index = index;
    item.mode = mode;
    item.known_limit = known_limit;
    item.exact_beats = exact;
    item.frame = packet.result.frames[index];
    expect_q[packet.subport].push_back(item);
  endfunction

  function automatic void start_packet(tb_packet packet);
    int frames;
    int limit;
    int index;

    packet.accept_cycle = cyc;
    packet.view = tables.view(packet.tunnel);
    tables.counter[packet.tunnel]++;
    recent_tunnel.push_back(packet.tunnel);
    recent_cycle.push_back(cyc);
    while (recent_cycle.size() > 8) begin
      void'(recent_tunnel.pop_front());
      void'(recent_cycle.pop_front());
    end

    // The frames of a packet on an illegal profile are not specified, so they are not predicted.
    // The model could not be asked anyway, since at F = 0 its fragment loop never ends.
    if (packet.illegal) begin
      exp_frame item = new;
      item.packet = packet;
      item.mode = FRAME_FREE;
      expect_q[packet.subport].push_back(item);
      free_packets[packet.subport]++;
      return;
    end

    if (packet.id_free || packet.df_free) begin
      exp_frame item = new;
      item.packet = packet;
      item.mode = FRAME_LAZY;
      expect_q[packet.subport].push_back(item);
      return;
    end

    packet.result = encapsulate(packet.view, packet.bytes);
    if (packet.result.drop != SEND) begin
      sub_count[packet.subport][DROPPED]++;
      block_count[packet.result.drop]++;
      return;
    end
    frames = packet.result.frames.size();

    case (packet.kind)
      KIND_NORMAL: begin
        for (index = 0; index < frames; index++)
          push_frame(packet, index, FRAME_WHOLE, packet.length, 1'b0);
      end
      KIND_ERROR, KIND_CUT: begin
        limit = (packet.kind == KIND_ERROR) ? 64 * packet.bad_beat : packet.delivered;
        for (index = 0; index < frames && packet.result.frames[index].payload_end <= limit; index++)
          push_frame(packet, index, FRAME_WHOLE, packet.length, 1'b0);
        if (index < frames)
          push_frame(packet, index, packet.kind == KIND_ERROR ? FRAME_ERROR : FRAME_OPEN, limit, 1'b0);
      end
      KIND_LATE: begin
        for (index = 0; index < frames - 1; index++)
          push_frame(packet, index, FRAME_WHOLE, packet.length, 1'b0);
        push_frame(packet, frames - 1, FRAME_ERROR, packet.length, 1'b1);
      end
      default: ;
    endcase
  endfunction

  // The core reset loses everything in flight
  function automatic void core_reset_edge();
    bit traffic_seen;
    traffic_seen = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (frame_open[s])
        traffic_seen = 1'b1;
      expect_q[s].delete();
      current[s] = null;
      frame_open[s] = 1'b0;
      block_open[s] = 1'b0;
    end
    if (traffic_seen && offer != null)
      if (!offer.sop)
        reset_mid_traffic = 1'b1;
    tables.core_reset();
    for (int i = 0; i < recent_cycle.size(); i++)
      if (recent_cycle[i] >= cyc - 5)
        tables.doubt[recent_tunnel[i]]++;
  endfunction

  function automatic void clear_statistics();
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 6; k++)
        sub_count[s][k] = 0;
      free_packets[s] = 0;
      free_frames[s] = 0;
    end
    for (int k = 0; k < 7; k++)
      block_count[k] = 0;
  endfunction

  // Traffic-manager driver

  function automatic void drive_idle();
    tm_valid = 1'b0;
    tm_subport = 2'(stim.rng.next());
    tm_sop = stim.rng.percent(50);
    tm_eop = stim.rng.percent(50);
    tm_nbytes = 7'(stim.rng.next());
    tm_data = stim.random_bits();
    tm_tunnel = 9'(stim.rng.next());
    tm_len = 14'(stim.rng.next());
  endfunction

  function automatic void drive_beat(tm_beat beat);
    tm_valid = 1'b1;
    tm_subport = 2'(beat.subport);
    tm_sop = beat.sop;
    tm_eop = beat.eop;
    tm_nbytes = 7'(beat.nbytes);
    tm_data = beat.data;
    if (beat.sop) begin
      tm_tunnel = 9'(beat.packet.tunnel);
      tm_len = 14'(beat.packet.length);
    end else begin
      tm_tunnel = 9'(stim.rng.next());
      tm_len = 14'(stim.rng.next());
    end
  endfunction

  function automatic int pick_subport(bit want_ready);
    for (int i = 0; i < 4; i++) begin
      int s;
      s = (round_robin + i) % 4;
      if (sub_queue[s].size() > 0 && tm_ready[s] == want_ready)
        return s;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    int s;
    if (offer_taken) begin
      if (offer_from_script)
        void'(script.pop_front());
      else
        void'(sub_queue[offer.subport].pop_front());
      offer_taken = 1'b0;
    end
    offer = null;

    if (traffic_on && script.size() > 0) begin
      if (script[0].idle) begin
        void'(script.pop_front());
      end else begin
        offer = script[0];
        offer_from_script = 1'b1;
      end
    end else if (traffic_on && !stim.rng.percent(idle_pct)) begin
      s = -1;
      if (blocked_pct > 0 && stim.rng.percent(blocked_pct))
        s = pick_subport(1'b0);
      if (s < 0)
        s = pick_subport(1'b1);
      if (s >= 0) begin
        offer = sub_queue[s][0];
        offer_from_script = 1'b0;
        round_robin = (s + 1) % 4;
      end
    end

    if (offer != null) begin
      drive_beat(offer);
    end else begin
      drive_idle();
      if (traffic_on && idle_pct == 0 && script.size() == 0 && pick_subport(1'b0) >= 0)
        backpressure_cycles.push_back(cyc);
    end
  end

  // Packets

  function automatic void queue_beats(ref tm_beat beats[$], input bit scripted);
    foreach (beats[i]) begin
      if (scripted)
        script.push_back(beats[i]);
      else
        sub_queue[beats[i].subport].push_back(beats[i]);
    end
  endfunction

  function automatic tb_packet send_packet(int subport, int tunnel, int length, bit scripted);
    tb_packet packet;
    tm_beat beats[$];
    packet = stim.new_packet(subport, tunnel, length);
    beats = stim.packet_beats(packet);
    queue_beats(beats, scripted);
    return packet;
  endfunction

  function automatic void script_idle(int count);
    repeat (count) begin
      tm_beat beat = new;
      beat.idle = 1'b1;
      script.push_back(beat);
    end
  endfunction

  // AXI master

  // One server process per channel carries out the protocol, so the run code stays small
  axi_request write_requests[$];
  axi_request read_requests[$];
  int writes_issued = 0;
  int writes_done = 0;
  int reads_issued = 0;
  int reads_done = 0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response);
    axi_request request = new;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    write_requests.push_back(request);
    ticket = ++writes_issued;
    wait (writes_done >= ticket);
    response = request.response;
    if (response == OKAY)
      tables.note_write(address, data);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    axi_request request = new;
    int ticket;
    request.address = address;
    read_requests.push_back(request);
    ticket = ++reads_issued;
    wait (reads_done >= ticket);
    response = request.response;
    data = request.data;
  endtask

  initial begin
    axi_request request;
    int waited;
    wait (clock_on);
    forever begin
      axi_slot();
      if (write_requests.size() == 0)
        continue;
      request = write_requests.pop_front();
      request.response = ABORTED;
      if (rst_axi_n) begin
        axil_awaddr = request.address;
        axil_wdata = request.data;
        axil_wstrb = request.strobe;
        axil_awvalid = 1'b1;
        axil_wvalid = 1'b1;
        waited = 0;
        while (!(axil_awready && axil_wready) && rst_axi_n && waited <= 400) begin
          axi_slot();
          waited++;
        end
        if (waited > 400)
          fail($sformatf("AXI write to %h never taken", request.address));
        if (axil_awready && axil_wready && rst_axi_n) begin
          last_aw_cycle = cyc;
          aw_taken_flag = 1'b1;
          axi_slot();
          axil_awvalid = 1'b0;
          axil_wvalid = 1'b0;
          axil_awaddr = 16'(stim.rng.next());
          axil_wdata = stim.rng.next();
          waited = 0;
          while (!axil_bvalid && rst_axi_n && waited <= 400) begin
            axi_slot();
            waited++;
          end
          if (waited > 400)
            fail($sformatf("AXI write to %h has no response", request.address));
          else if (axil_bvalid && rst_axi_n) begin
            last_response_cycle = cyc;
            request.response = int'(axil_bresp);
          end
        end
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end
      writes_done++;
    end
  end

  initial begin
    axi_request request;
    int waited;
    wait (clock_on);
    forever begin
      axi_slot();
      if (read_requests.size() == 0)
        continue;
      request = read_requests.pop_front();
      request.response = ABORTED;
      request.data = 'x;
      if (rst_axi_n) begin
        axil_araddr = request.address;
        axil_arvalid = 1'b1;
        waited = 0;
        while (!axil_arready && rst_axi_n && waited <= 400) begin
          axi_slot();
          waited++;
        end
        if (waited > 400)
          fail($sformatf("AXI read of %h never taken", request.address));
        if (axil_arready && rst_axi_n) begin
          last_ar_cycle = cyc;
          ar_taken_flag = 1'b1;
          axi_slot();
          axil_arvalid = 1'b0;
          axil_araddr = 16'(stim.rng.next());
          waited = 0;
          while (!axil_rvalid && rst_axi_n && waited <= 400) begin
            axi_slot();
            waited++;
          end
          if (waited > 400)
            fail($sformatf("AXI read of %h has no response", request.address));
          else if (axil_rvalid && rst_axi_n) begin
            last_response_cycle = cyc;
            request.response = int'(axil_rresp);
            request.data = axil_rdata;
          end
        end
        axil_arvalid = 1'b0;
      end
      reads_done++;
    end
  end

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    int response;
    axi_write(address, data, 4'hF, response);
    if (response != OKAY)
      fail($sformatf("write of %h to %h gave response %0d", data, address, response));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %s (%h) gave response %0d", what, address, response));
    else if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_slverr_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, string what);
    int response;
    axi_write(address, data, strobe, response);
    if (response != SLVERR)
      fail($sformatf("%s: write to %h gave response %0d, expected SLVERR", what, address, response));
  endtask

  task automatic expect_slverr_read(logic [15:0] address, string what);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != SLVERR)
      fail($sformatf("%s: read of %h gave response %0d, expected SLVERR", what, address, response));
  endtask

  always @(posedge clk_axi) begin
    if (axi_monitor_on)
      check_axi();
    note_first_access();
    axi_reset_prev = !rst_axi_n;
    axi_edge++;
    core_reset_history = {core_reset_history[1:0], !rst_n};
  end

  // First address offered and first one taken after rst_axi_n ends, counted in clk_axi edges
  function automatic void note_first_access();
    if (!rst_axi_n)
      return;
    if (axi_reset_prev) begin
      axi_release_edge = axi_edge;
      axi_first_valid_edge = -1;
      axi_first_taken_edge = -1;
    end
    if (axi_first_valid_edge < 0 && (axil_arvalid || (axil_awvalid && axil_wvalid)))
      axi_first_valid_edge = axi_edge;
    if (axi_first_taken_edge < 0 &&
        ((axil_arvalid && axil_arready) || (axil_awvalid && axil_awready && axil_wvalid && axil_wready)))
      axi_first_taken_edge = axi_edge;
  endfunction

  function automatic void check_axi();
    if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
      fail("unknown value on an AXI control output");

    if (axi_reset_prev) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        fail("AXI ready or valid high in an AXI reset cycle");
      write_outstanding = 0;
      read_outstanding = 0;
      read_hold_on = 1'b0;
      write_hold_on = 1'b0;
      return;
    end

    if (axil_awready !== axil_wready)
      fail("axil_awready and axil_wready differ");
    if (axil_awready && !(axil_awvalid && axil_wvalid))
      fail("axil_awready raised without both axil_awvalid and axil_wvalid");
    if (axil_arready && !axil_arvalid)
      fail("axil_arready raised without axil_arvalid");
    if (core_reset_history == 3'b111 && (axil_awready || axil_arready))
      fail("AXI address taken while the core is in reset");

    // Outstanding transactions, one at a time
    if (axil_awready && axil_awvalid && axil_wvalid) begin
      if (write_outstanding + read_outstanding > 0)
        fail("AXI write taken while another transaction is open");
      write_outstanding++;
      if (log_handshakes)
        handshake_log.push_back("W");
    end
    if (axil_arready && axil_arvalid) begin
      if (write_outstanding + read_outstanding > 0)
        fail("AXI read taken while another transaction is open");
      read_outstanding++;
      if (log_handshakes)
        handshake_log.push_back("R");
    end
    if (axil_bvalid && axil_bready) begin
      if (write_outstanding == 0)
        fail("axil_bvalid with no write open");
      else
        write_outstanding--;
    end
    if (axil_rvalid && axil_rready) begin
      if (read_outstanding == 0)
        fail("axil_rvalid with no read open");
      else
        read_outstanding--;
    end

    // Response fields hold between responses
    if (axil_rvalid) begin
      last_rdata = axil_rdata;
      last_rresp = axil_rresp;
      read_hold_on = 1'b1;
    end else if (!read_hold_on) begin
      last_rdata = axil_rdata;
      last_rresp = axil_rresp;
      read_hold_on = 1'b1;
    end else if (axil_rdata !== last_rdata || axil_rresp !== last_rresp) begin
      fail("axil_rdata or axil_rresp changed between read responses");
      last_rdata = axil_rdata;
      last_rresp = axil_rresp;
    end
    if (axil_bvalid || !write_hold_on) begin
      last_bresp = axil_bresp;
      write_hold_on = 1'b1;
    end else if (axil_bresp !== last_bresp) begin
      fail("axil_bresp changed between write responses");
      last_bresp = axil_bresp;
    end
  endfunction

  // Configuration

  task automatic write_template(int entry, byte unsigned bytes[128], int length);
    for (int group = 0; group < (length + 15) / 16; group++)
      for (int w = 0; w < 4; w++)
        write_ok(REG_TEMPLATE + 16'(128 * entry + 16 * group + 4 * w),
                 {bytes[16 * group + 4 * w + 3], bytes[16 * group + 4 * w + 2],
                  bytes[16 * group + 4 * w + 1], bytes[16 * group + 4 * w]});
  endtask

  task automatic load_profile(int profile);
    write_ok(REG_PROFILE + 16'(4 * profile), {8'h00, tables.profile_word(profile)});
  endtask

  function automatic bit [31:0] config_word(int mtu, int entry, int profile, bit valid, bit fragment,
                                            bit set_df = 1'b0);
    return {3'h0, set_df, fragment, valid, 4'(profile), 8'(entry), 14'(mtu)};
  endfunction

  task automatic load_tunnel(int tunnel, bit [31:0] counter, int mtu, int entry, int profile, bit valid,
                             bit fragment, bit set_df = 1'b0);
    write_ok(REG_TUNNEL + 16'(8 * tunnel), counter);
    write_ok(REG_TUNNEL + 16'(8 * tunnel + 4), config_word(mtu, entry, profile, valid, fragment, set_df));
    tables.doubt[tunnel] = 0;
  endtask

  // One template per profile, at an entry that exercises the upper pointer bits
  function automatic int template_of(int profile);
    return (37 * profile + 11) % 256;
  endfunction

  task automatic load_stack(int profile);
    byte unsigned bytes[128];
    bit [23:0] word;
    word = tables.profile_word(profile);
    load_profile(profile);
    tables.make_template(template_of(profile), word, stim.rng, bytes);
    write_template(template_of(profile), bytes, int'(word[7:0]));
  endtask

  task automatic set_enable(bit value);
    write_ok(REG_CTRL, {31'h0, value});
    wait_cycles(8);
  endtask

  // Completion

  function automatic bit scoreboard_empty();
    if (offer != null || script.size() > 0)
      return 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (sub_queue[s].size() > 0)
        return 1'b0;
      if (frame_open[s] && !cut_allowed(current[s]))
        return 1'b0;
      foreach (expect_q[s][i])
        if (expect_q[s][i].mode != FRAME_OPEN)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!scoreboard_empty() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!scoreboard_empty()) begin
      fail($sformatf("not drained after %0d cycles", limit));
      for (int s = 0; s < 4; s++) begin
        $display("  subport %0d: %0d beats to send, %0d frames expected, frame open %0d", s,
                 sub_queue[s].size(), expect_q[s].size(), frame_open[s]);
        if (expect_q[s].size() > 0)
          $display("    next: %s", frame_name(expect_q[s][0]));
      end
    end
    wait_cycles(24);
  endtask

  task automatic check_counters();
    string names[6] = '{"IN_PACKETS", "OUT_FRAMES", "OUT_FRAGMENTS", "DROPPED", "ERRORED", "DISCARDED_BEATS"};
    string block_names[7] = '{"DROP_DISABLED", "DROP_INVALID_TUNNEL", "DROP_OVER_MTU", "DROP_MIN_MTU",
                              "ERR_LENGTH", "ERR_NBYTES", "ERR_MISSING_END"};
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++)
        read_expect(REG_SUBPORT_COUNTERS + 16'(32 * s + 4 * k), sub_count[s][k],
                    $sformatf("subport %0d %s", s, names[k]));
    for (int k = 0; k < 7; k++)
      read_expect(REG_BLOCK_COUNTERS + 16'(4 * k), block_count[k], block_names[k]);
  endtask

  // Read back the identifier counters of tunnels that carried traffic
  task automatic check_tunnel_counters(int tunnels[$]);
    foreach (tunnels[i]) begin
      logic [31:0] data;
      int response;
      int t;
      t = tunnels[i];
      axi_read(REG_TUNNEL + 16'(8 * t), data, response);
      if (response != OKAY) begin
        fail($sformatf("counter of tunnel %0d: response %0d", t, response));
      end else if (tables.doubt[t] == 0) begin
        if (data != tables.counter[t])
          fail($sformatf("counter of tunnel %0d reads %h, expected %h", t, data, tables.counter[t]));
      end else begin
        // a start beat cut by the core reset may or may not have reached the lookup
        if (data > tables.counter[t] || data + tables.doubt[t] < tables.counter[t])
          fail($sformatf("counter of tunnel %0d reads %h, expected %h less at most %0d", t, data,
                         tables.counter[t], tables.doubt[t]));
        tables.counter[t] = data;
        tables.doubt[t] = 0;
      end
    end
  endtask

  task automatic bench_reset();
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    wait_cycles(12);
    monitor_on = 1'b1;
    axi_monitor_on = 1'b1;
    axi_slot();
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_cycles(4);
  endtask

  // Runs

  // Beat lists for packets that break the stream rules
  function automatic tb_packet error_packet(int subport, int tunnel, int length, int kind, int counter,
                                            int bad_beat);
    tb_packet packet;
    packet = stim.new_packet(subport, tunnel, length);
    packet.kind = kind;
    packet.error_counter = counter;
    packet.bad_beat = bad_beat;
    return packet;
  endfunction

  // End beat early: beat index ends the packet with 64 bytes
  task automatic send_early_end(int subport, int tunnel, int length, int index);
    tb_packet packet;
    tm_beat beats[$];
    packet = error_packet(subport, tunnel, length, KIND_ERROR, ERR_LENGTH, index);
    beats = stim.packet_beats(packet);
    while (beats.size() > index + 1)
      void'(beats.pop_back());
    beats[index].eop = 1'b1;
    beats[index].error_beat = 1'b1;
    queue_beats(beats, 1'b1);
  endtask

  // End beat at its place with fewer (less > 0) or more (less < 0) bytes than tm_len implies
  task automatic send_wrong_end(int subport, int tunnel, int length, int less);
    tb_packet packet;
    tm_beat beats[$];
    int last;
    last = (length + 63) / 64 - 1;
    packet = error_packet(subport, tunnel, length, less > 0 ? KIND_ERROR : KIND_LATE, ERR_LENGTH, last);
    beats = stim.packet_beats(packet);
    beats[last] = stim.new_beat(packet, last, beats[last].nbytes - less, last == 0, 1'b1);
    beats[last].error_beat = 1'b1;
    queue_beats(beats, 1'b1);
  endtask

  // No end beat once tm_len bytes are in, the end comes extra beats later
  task automatic send_late_end(int subport, int tunnel, int length, int extra);
    tb_packet packet;
    tm_beat beats[$];
    int last;
    last = (length + 63) / 64 - 1;
    packet = error_packet(subport, tunnel, length, KIND_LATE, ERR_LENGTH, last);
    beats = stim.packet_beats(packet);
    beats[last].eop = 1'b0;
    beats[last].error_beat = 1'b1;
    for (int i = 1; i <= extra; i++) begin
      tm_beat beat;
      beat = stim.new_beat(packet, last + i, 64, 1'b0, i == extra);
      beat.discard = 1'b1;
      beats.push_back(beat);
    end
    queue_beats(beats, 1'b1);
  endtask

  // A beat of an illegal byte count, at a place that is not the end
  task automatic send_bad_nbytes(int subport, int tunnel, int length, int index, int nbytes);
    tb_packet packet;
    tm_beat beats[$];
    packet = error_packet(subport, tunnel, length, KIND_ERROR, ERR_NBYTES, index);
    beats = stim.packet_beats(packet);
    beats[index] = stim.new_beat(packet, index, nbytes, index == 0, 1'b0);
    beats[index].error_beat = 1'b1;
    for (int i = index + 1; i < beats.size(); i++)
      beats[i].discard = 1'b1;
    queue_beats(beats, 1'b1);
  endtask

  // Packet cut after beat index, with no end beat
  task automatic send_cut(int subport, int tunnel, int length, int index);
    tb_packet packet;
    tm_beat beats[$];
    packet = error_packet(subport, tunnel, length, KIND_CUT, NO_ERROR, -1);
    packet.delivered = 64 * (index + 1);
    beats = stim.packet_beats(packet);
    while (beats.size() > index + 1)
      void'(beats.pop_back());
    queue_beats(beats, 1'b1);
  endtask

  // A body beat while no packet is open on its subport
  task automatic send_stray(int subport, bit eop);
    tb_packet packet;
    tm_beat beats[$];
    packet = stim.new_packet(subport, 0, 64);
    packet.kind = KIND_STRAY;
    beats.push_back(stim.new_beat(packet, 0, 64, 1'b0, eop));
    queue_beats(beats, 1'b1);
  endtask

  task automatic run_until_idle(int limit);
    traffic_on = 1'b1;
    drain(limit);
  endtask

  function automatic int waiting_beats();
    int count;
    count = 0;
    for (int s = 0; s < 4; s++)
      count += sub_queue[s].size();
    return count;
  endfunction

  // Throughput under saturated traffic, four subports then each alone
  task automatic run_workload();
    longint phase_start[4];
    int tunnels[$] = '{5, 77, 200, 300, 450};
    longint window_beats;
    longint window_cycles;
    load_stack(PROFILE_VXLAN4);
    load_stack(PROFILE_VXLAN6);
    load_stack(PROFILE_BIG4);
    load_stack(PROFILE_LABELS6);
    load_tunnel(5, 32'h0000_0100, 576, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1);
    load_tunnel(77, 32'h0001_FFF0, 1280, template_of(PROFILE_VXLAN6), PROFILE_VXLAN6, 1, 1, 1);
    load_tunnel(200, 32'hFFFF_FFF0, 1500, template_of(PROFILE_BIG4), PROFILE_BIG4, 1, 1, 1);
    load_tunnel(300, 32'h1234_5678, 700, template_of(PROFILE_LABELS6), PROFILE_LABELS6, 1, 1);
    load_tunnel(450, 32'h0000_0000, 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 0, 1);
    set_enable(1'b1);

    for (int s = 0; s < 4; s++) begin
      int budget;
      budget = 300;
      while (budget > 0) begin
        int length;
        int tunnel;
        length = stim.rng.range(64, 1800);
        tunnel = tunnels[stim.rng.range(0, 4)];
        void'(send_packet(s, tunnel, length, 1'b0));
        budget -= (length + 63) / 64;
      end
    end
    idle_pct = 0;
    blocked_pct = 0;
    first_out_cycle = -1;
    out_beat_cycles.delete();

    // Each subport alone in turn, so that every queue fills and wraps. A phase is queued when
    // the one before has two beats left, which keeps the input busy across the change.
    fork
      for (int s = 0; s < 4; s++) begin
        while (waiting_beats() > 2)
          @(negedge clk);
        phase_start[s] = cyc;
        for (int i = 0; i < 8; i++)
          void'(send_packet(s, 200, stim.rng.range(1, 300), 1'b0));
        for (int i = 0; i < 36; i++)
          void'(send_packet(s, 450, 200, 1'b0));
      end
    join_none
    run_until_idle(7000);

    window_beats = 0;
    foreach (out_beat_cycles[i])
      if (out_beat_cycles[i] >= first_out_cycle && out_beat_cycles[i] <= last_in_cycle)
        window_beats++;
    window_cycles = last_in_cycle - first_out_cycle + 1;
    if (first_out_cycle < 0 || window_cycles <= 0) begin
      fail("no output during the workload");
    end else begin
      $display("FIGURE throughput_pct %0d", int'(100 * window_beats / window_cycles));
      if (100 * window_beats < THROUGHPUT_GOAL_PERCENT * window_cycles)
        fail($sformatf("%0d output beats in %0d cycles of saturated input, below %0d%%", window_beats,
                       window_cycles, THROUGHPUT_GOAL_PERCENT));
    end
    $display("workload: %0d output beats in %0d cycles of the window", window_beats, window_cycles);

    // Output beats of each phase, for diagnosis only
    for (int phase = 0; phase < 5; phase++) begin
      longint from;
      longint to;
      longint phase_beats;
      from = phase == 0 ? first_out_cycle : phase_start[phase - 1];
      to = phase == 4 ? last_in_cycle : phase_start[phase] - 1;
      phase_beats = 0;
      foreach (out_beat_cycles[i])
        if (out_beat_cycles[i] >= from && out_beat_cycles[i] <= to)
          phase_beats++;
      if (phase == 0)
        $display("workload: four subports, %0d beats in %0d cycles", phase_beats, to - from + 1);
      else
        $display("workload: subport %0d alone, %0d beats in %0d cycles", phase - 1, phase_beats, to - from + 1);
    end
    begin
      int stalled;
      stalled = 0;
      foreach (backpressure_cycles[i])
        if (backpressure_cycles[i] > phase_start[0] && backpressure_cycles[i] <= last_in_cycle)
          stalled++;
      $display("workload: one-subport phases, %0d cycles with beats waiting and no subport ready", stalled);
    end
    check_counters();
    check_tunnel_counters(tunnels);
  endtask

  // Latency of single packets into an idle block
  task automatic run_latency();
    int tunnels[$] = '{10, 11, 12, 13, 14, 15, 16};
    int lengths[$] = '{64, 1, 300, 700, 46, 1000, 129, 500, 2000, 65};
    int profiles[$] = '{PROFILE_VXLAN4, PROFILE_VXLAN6, PROFILE_BIG4, PROFILE_LABELS6, PROFILE_RAW4,
                        PROFILE_CROSS4, PROFILE_BIG6};
    int mtus[$] = '{9000, 9000, 9000, 600, 9000, 300, 9000};
    foreach (profiles[i]) begin
      load_stack(profiles[i]);
      load_tunnel(tunnels[i], 32'(i * 1000), mtus[i], template_of(profiles[i]), profiles[i], 1,
                  profiles[i] != PROFILE_BIG6, i > 0);
    end
    set_enable(1'b1);
    traffic_on = 1'b1;
    max_latency = -1;
    foreach (tunnels[i])
      for (int k = 0; k < 2; k++) begin
        void'(send_packet((i + k) % 4, tunnels[i], lengths[(i + 3 * k) % lengths.size()], 1'b1));
        drain(400);
        wait_cycles(8);
      end
    if (max_latency < 0) begin
      fail("no latency measured");
    end else begin
      $display("FIGURE latency_cycles %0d", max_latency);
      if (max_latency > LATENCY_LIMIT_CYCLES)
        fail($sformatf("latency %0d cycles, over the limit of %0d", max_latency, LATENCY_LIMIT_CYCLES));
    end
    check_counters();
    check_tunnel_counters(tunnels);
  endtask
  // Record which 8-byte lane each later fragment's payload starts at
  function automatic void note_lanes(int tunnel, int length, ref bit [7:0] lanes[2]);
    enc_view view;
    int payload;
    int tunnel_bytes;
    view = tables.view(tunnel);
    if (!needs_fragments(view, length))
      return;
    payload = fragment_payload(view);
    tunnel_bytes = tunnel_header_bytes(view);
    if (tunnel_bytes % 8 != 0)
      return;
    for (int first = payload; first < tunnel_bytes + length; first += payload)
      lanes[view.ipv6][((first - tunnel_bytes) % 64) / 8] = 1'b1;
  endfunction

  // Fragment starts at every lane, headers across the beat boundary, interleaved subports
  task automatic run_frag_lanes();
    int tunnels[$] = '{20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31};
    int profiles[$] = '{PROFILE_VXLAN4, PROFILE_VXLAN4, PROFILE_VXLAN6, PROFILE_VXLAN6, PROFILE_CROSS4,
                        PROFILE_LABELS6, PROFILE_VLAN6, PROFILE_ODD4, PROFILE_SHORT6, PROFILE_BIG4,
                        PROFILE_VXLAN4};
    int mtus[$] = '{92, 108, 152, 168, 124, 152, 120, 60, 136, 220, 1500};
    bit [7:0] lanes[2];
    byte unsigned bytes[128];
    tb_packet packet;
    int example_entry;

    lanes[0] = '0;
    lanes[1] = '0;
    foreach (profiles[i])
      if (i == 0 || profiles[i] != profiles[i - 1])
        load_stack(profiles[i]);
    foreach (mtus[i])
      load_tunnel(tunnels[i], 32'(stim.rng.next()), mtus[i], template_of(profiles[i]), profiles[i], 1, 1, i % 2 == 1);

    // Checksum worked example: template checksum 66EB, identifier 1, MTU 1500
    example_entry = 250;
    tables.make_template(example_entry, tables.profile_word(PROFILE_VXLAN4), stim.rng, bytes);
    bytes[24] = 8'h66;
    bytes[25] = 8'hEB;
    write_template(example_entry, bytes, 64);
    load_tunnel(31, 32'h0000_0001, 1500, example_entry, PROFILE_VXLAN4, 1, 1, 1);
    set_enable(1'b1);

    // The worked example first, alone, then the plan review's VXLAN case (tm_len 2000, MTU 1500).
    // SET_DF is on, and a first fragment must still carry MF alone.
    packet = send_packet(0, 31, 2000, 1'b0);
    packet.check_checksum = 1'b1;
    packet.expected_flags = 16'h2000;
    packet.expected_checksum = 16'h410E;
    void'(send_packet(1, 30, 2000, 1'b0));
    note_lanes(30, 2000, lanes);

    // Interleaved fragmenting traffic on every subport
    for (int n = 0; n < 44; n++) begin
      int tunnel;
      int length;
      tunnel = tunnels[n % 10];
      length = stim.rng.range(300, 900);
      note_lanes(tunnel, length, lanes);
      void'(send_packet(n % 4, tunnel, length, 1'b0));
    end
    idle_pct = 5;
    blocked_pct = 5;
    run_until_idle(8000);

    for (int v = 0; v < 2; v++)
      if (lanes[v] != 8'hFF)
        fail($sformatf("IPv%0d fragment starts reached lanes %b only", v ? 6 : 4, lanes[v]));
    check_tunnel_counters(tunnels);

    offset_sweep(1'b0);
    mtu_edges();
    check_counters();
  endtask

  // Random profiles, tunnels, lengths, subports and idle cycles
  task automatic run_random();
    int tunnels[$];
    int chosen[$];
    tb_random df_choice;
    int candidates[$] = '{PROFILE_VXLAN4, PROFILE_VXLAN6, PROFILE_GRE4, PROFILE_BIG4, PROFILE_LABELS6,
                          PROFILE_RAW4, PROFILE_SHORT6, PROFILE_CROSS4, PROFILE_BIG6, PROFILE_ODD4,
                          PROFILE_VLAN6, PROFILE_BARE4, PROFILE_FULL4};
    for (int i = candidates.size() - 1; i > 0; i--) begin
      int other;
      int swap;
      other = stim.rng.range(0, i);
      swap = candidates[i];
      candidates[i] = candidates[other];
      candidates[other] = swap;
    end
    chosen.push_back(PROFILE_VXLAN4);
    chosen.push_back(PROFILE_VXLAN6);
    foreach (candidates[i])
      if (chosen.size() < 6 && candidates[i] != PROFILE_VXLAN4 && candidates[i] != PROFILE_VXLAN6)
        chosen.push_back(candidates[i]);
    foreach (chosen[i])
      load_stack(chosen[i]);

    // SET_DF draws come from a generator of their own, so that every other draw stays as it was
    df_choice = new(seed + 32'h0000_D0F0);
    for (int t = 0; t < 10; t++) begin
      int tunnel;
      int profile;
      int mtu;
      int tunnel_bytes;
      bit [23:0] word;
      bit fragment;
      tunnel = 100 + 37 * t;
      profile = chosen[t % chosen.size()];
      word = tables.profile_word(profile);
      tunnel_bytes = int'(word[7:0]) - int'(word[14:8]) - (word[15] ? 40 : 20);
      case (stim.rng.range(0, 7))
        0: mtu = 9000;
        1: mtu = 1500;
        2: mtu = 1280;
        3: mtu = 576;
        4: mtu = stim.rng.range(200, 400);
        5: mtu = tunnel_bytes + 8 + (word[15] ? 48 : 20) + stim.rng.range(0, 12);
        6: mtu = tunnel_bytes + (word[15] ? 48 : 20) + stim.rng.range(0, 7);
        default: mtu = stim.rng.range(0, 100);
      endcase
      fragment = stim.rng.percent(85);
      if (profile == PROFILE_BIG6)
        fragment = 1'b0;
      load_tunnel(tunnel, stim.rng.next(), mtu, template_of(profile), profile, !stim.rng.percent(8), fragment,
                  df_choice.percent(50));
      tunnels.push_back(tunnel);
    end
    set_enable(1'b1);

    for (int n = 0; n < 110; n++) begin
      int length;
      case (stim.rng.range(0, 9))
        0, 1, 2: length = stim.rng.range(1, 64);
        3, 4, 5, 6: length = stim.rng.range(65, 700);
        default: length = stim.rng.range(700, 3000);
      endcase
      void'(send_packet(stim.rng.range(0, 3), tunnels[stim.rng.range(0, tunnels.size() - 1)], length, 1'b0));
    end
    idle_pct = stim.rng.range(0, 30);
    blocked_pct = 5;
    run_until_idle(8000);
    check_counters();
    check_tunnel_counters(tunnels);
  endtask

  // Start beats gap cycles apart, each packet's body beats after all the start beats
  function automatic void follow(int subports[$], int tunnel, int lengths[$], int gap, ref tb_packet group[$],
                                 ref int spacing[$]);
    tm_beat bodies[$];
    foreach (subports[i]) begin
      tb_packet packet;
      tm_beat beats[$];
      packet = stim.new_packet(subports[i], tunnel, lengths[i]);
      beats = stim.packet_beats(packet);
      script.push_back(beats.pop_front());
      foreach (beats[k])
        bodies.push_back(beats[k]);
      group.push_back(packet);
      spacing.push_back(i == 0 ? 0 : gap);
      if (i < subports.size() - 1)
        script_idle(gap - 1);
    end
    queue_beats(bodies, 1'b1);
    script_idle(30);
  endfunction

  // Start beats of one tunnel one and two cycles apart
  task automatic run_followers();
    int tunnels[$] = '{40, 41, 42};
    tb_packet group[$];
    int spacing[$];
    load_stack(PROFILE_VXLAN4);
    load_stack(PROFILE_VXLAN6);
    load_tunnel(40, 32'h0000_FFFD, 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1);
    load_tunnel(41, 32'hFFFF_FFFE, 200, template_of(PROFILE_VXLAN6), PROFILE_VXLAN6, 1, 1);
    load_tunnel(42, 32'h0001_FFFF, 200, template_of(PROFILE_VXLAN6), PROFILE_VXLAN6, 1, 1);
    set_enable(1'b1);

    // Same subport, one-beat packets, across the 16-bit wrap of the IPv4 identification
    follow('{0, 0, 0, 0}, 40, '{20, 21, 22, 23}, 1, group, spacing);
    follow('{1, 1, 1}, 40, '{40, 41, 42}, 2, group, spacing);
    // Different subports, fragmented IPv6, across the 32-bit wrap
    follow('{0, 1, 2, 3}, 41, '{300, 260, 64, 400}, 1, group, spacing);
    follow('{3, 2, 1, 0}, 41, '{250, 1, 330, 129}, 2, group, spacing);
    // Across bit 16 of the IPv6 identification, same and different subports
    follow('{2, 2, 3, 0, 0}, 42, '{30, 250, 200, 17, 600}, 1, group, spacing);
    follow('{1, 2, 1}, 42, '{10, 64, 300}, 2, group, spacing);

    run_until_idle(3000);
    for (int i = 1; i < group.size(); i++)
      if (spacing[i] != 0 && group[i].accept_cycle - group[i - 1].accept_cycle != spacing[i])
        fail($sformatf("start beat of packet %0d taken %0d cycles after the previous, intended %0d",
                       group[i].serial, group[i].accept_cycle - group[i - 1].accept_cycle, spacing[i]));
    check_counters();
    check_tunnel_counters(tunnels);
  endtask

  // Every error case of the stream, the drops and the disabled block
  task automatic run_errors();
    int tunnels[$] = '{50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64};
    int vxlan4;
    int vxlan6;
    int bare4;
    int full4;
    load_stack(PROFILE_VXLAN4);
    load_stack(PROFILE_VXLAN6);
    load_stack(PROFILE_BARE4);
    load_stack(PROFILE_FULL4);
    vxlan4 = template_of(PROFILE_VXLAN4);
    vxlan6 = template_of(PROFILE_VXLAN6);
    bare4 = template_of(PROFILE_BARE4);
    full4 = template_of(PROFILE_FULL4);
    load_tunnel(50, 32'h0000_0050, 9000, vxlan4, PROFILE_VXLAN4, 1, 1);
    load_tunnel(51, 32'h0000_0051, 200, vxlan4, PROFILE_VXLAN4, 1, 1);
    load_tunnel(52, 32'h0000_0052, 300, vxlan6, PROFILE_VXLAN6, 1, 1);
    load_tunnel(53, 32'h0000_0053, 9000, vxlan4, PROFILE_VXLAN4, 0, 1);
    load_tunnel(54, 32'h0000_0054, 300, vxlan4, PROFILE_VXLAN4, 1, 0);
    // smallest usable MTU: at, just below and far below
    load_tunnel(55, 32'h0000_0055, 44, vxlan4, PROFILE_VXLAN4, 1, 1);
    load_tunnel(56, 32'h0000_0056, 43, vxlan4, PROFILE_VXLAN4, 1, 1);
    load_tunnel(57, 32'h0000_0057, 27, bare4, PROFILE_BARE4, 1, 1);
    load_tunnel(58, 32'h0000_0058, 124, full4, PROFILE_FULL4, 1, 1);
    load_tunnel(59, 32'h0000_0059, 123, full4, PROFILE_FULL4, 1, 1);
    load_tunnel(60, 32'h0000_0060, 68, full4, PROFILE_FULL4, 1, 1);
    load_tunnel(61, 32'h0000_0061, 72, vxlan6, PROFILE_VXLAN6, 1, 1);
    load_tunnel(62, 32'h0000_0062, 71, vxlan6, PROFILE_VXLAN6, 1, 1);
    load_tunnel(63, 32'h0000_0063, 10, vxlan4, PROFILE_VXLAN4, 1, 1);
    load_tunnel(64, 32'h0000_0064, 0, vxlan4, PROFILE_VXLAN4, 1, 1);
    set_enable(1'b1);

    // Length errors
    send_early_end(0, 50, 300, 2);
    send_early_end(1, 51, 1000, 8);
    send_early_end(2, 50, 200, 0);
    send_wrong_end(3, 50, 150, 12);
    send_wrong_end(0, 52, 700, 30);
    send_late_end(1, 50, 256, 2);
    send_late_end(2, 51, 640, 1);
    send_wrong_end(3, 50, 150, -18);
    void'(send_packet(0, 50, 100, 1'b1));

    // Illegal byte counts
    send_bad_nbytes(1, 50, 400, 2, 30);
    send_bad_nbytes(2, 50, 400, 1, 0);
    send_bad_nbytes(3, 51, 900, 3, 100);
    send_bad_nbytes(0, 52, 800, 5, 0);
    void'(send_packet(1, 50, 64, 1'b1));

    // Missing end: the next start beat on the subport cuts the open packet
    send_cut(2, 50, 500, 2);
    void'(send_packet(2, 50, 130, 1'b1));
    send_cut(3, 51, 1000, 5);
    void'(send_packet(3, 51, 400, 1'b1));
    send_cut(0, 52, 900, 0);
    void'(send_packet(0, 52, 90, 1'b1));

    // Stray body beats
    send_stray(1, 1'b0);
    send_stray(1, 1'b1);
    send_stray(2, 1'b1);

    // Drops: invalid tunnel, over the MTU with fragmenting off, below the smallest usable MTU
    void'(send_packet(0, 53, 100, 1'b1));
    void'(send_packet(1, 54, 264, 1'b1));
    void'(send_packet(2, 54, 265, 1'b1));
    void'(send_packet(3, 55, 100, 1'b1));
    void'(send_packet(0, 55, 8, 1'b1));
    void'(send_packet(1, 56, 100, 1'b1));
    void'(send_packet(2, 57, 100, 1'b1));
    void'(send_packet(3, 58, 200, 1'b1));
    void'(send_packet(0, 59, 200, 1'b1));
    void'(send_packet(1, 60, 200, 1'b1));
    void'(send_packet(2, 61, 60, 1'b1));
    void'(send_packet(3, 62, 60, 1'b1));
    void'(send_packet(0, 63, 100, 1'b1));
    void'(send_packet(1, 64, 100, 1'b1));
    // multi-beat drops on every subport, each followed by a good packet
    for (int s = 0; s < 4; s++) begin
      void'(send_packet(s, s % 2 ? 53 : 54, 300 + 40 * s, 1'b1));
      void'(send_packet(s, 50, 90 + s, 1'b1));
    end
    run_until_idle(4000);

    // Disabled block takes and drops
    set_enable(1'b0);
    for (int s = 0; s < 4; s++)
      void'(send_packet(s, 50, 70 * s + 1, 1'b1));
    run_until_idle(400);
    set_enable(1'b1);
    for (int s = 0; s < 4; s++)
      void'(send_packet(s, 50, 333 - s, 1'b1));
    run_until_idle(400);

    check_counters();
    check_tunnel_counters(tunnels);
  endtask

  // DRAIN must clear within a few reads once nothing is in flight
  task automatic expect_drain_clear(string what);
    logic [31:0] data;
    int response;
    write_ok(REG_DRAIN, 32'h0);
    for (int poll = 0; poll < 8; poll++) begin
      axi_read(REG_DRAIN, data, response);
      if (response != OKAY) begin
        fail($sformatf("DRAIN read gave response %0d", response));
        return;
      end
      if (data == 32'h0)
        return;
    end
    fail($sformatf("DRAIN reads %h %s, with nothing in flight", data, what));
  endtask

  // Packet pairs on one subport at a time: a good, dropped or errored packet, 0 to 4 idle
  // cycles, then a good packet of another tunnel, with the next pair right behind
  task automatic run_pairs();
    int tunnels[$] = '{110, 111, 112, 113, 114, 115};
    logic [31:0] data;
    int response;
    load_stack(PROFILE_RAW4);
    load_stack(PROFILE_BIG4);
    load_stack(PROFILE_VXLAN6);
    load_tunnel(110, 32'h0000_0110, 9000, template_of(PROFILE_RAW4), PROFILE_RAW4, 1, 1);
    load_tunnel(111, 32'h0000_0111, 1500, template_of(PROFILE_BIG4), PROFILE_BIG4, 1, 1);
    load_tunnel(112, 32'h0000_0112, 300, template_of(PROFILE_VXLAN6), PROFILE_VXLAN6, 1, 1);
    load_tunnel(113, 32'h0000_0113, 9000, template_of(PROFILE_RAW4), PROFILE_RAW4, 0, 1);
    load_tunnel(114, 32'h0000_0114, 200, template_of(PROFILE_VXLAN6), PROFILE_VXLAN6, 1, 0);
    // F = 40, so every fragment is one beat and a long packet has dozens. The lengths put 256
    // to 296 or 520 to 1060 bytes behind the first fragment.
    load_tunnel(115, 32'h0000_0115, 60, template_of(PROFILE_RAW4), PROFILE_RAW4, 1, 1);
    set_enable(1'b1);

    for (int s = 0; s < 4; s++) begin
      for (int gap = 0; gap < 5; gap++) begin
        for (int kind = 0; kind < 7; kind++) begin
          case (kind)
            0: void'(send_packet(s, 110, stim.rng.range(1, 64), 1'b1));
            1: void'(send_packet(s, 111, stim.rng.range(129, 250), 1'b1));
            2: void'(send_packet(s, 113, stim.rng.range(129, 300), 1'b1));
            3: void'(send_packet(s, 114, stim.rng.range(200, 400), 1'b1));
            4: send_early_end(s, 111, stim.rng.range(200, 300), 2);
            5: void'(send_packet(s, 115, gap % 2 ? stim.rng.range(296, 336) : stim.rng.range(560, 1100), 1'b1));
            default: send_bad_nbytes(s, 110, stim.rng.range(200, 300), 1, 30);
          endcase
          script_idle(gap);
          void'(send_packet(s, kind % 2 ? 112 : 111, stim.rng.range(1, 200), 1'b1));
        end
        script_idle(12);
      end
    end
    run_until_idle(6000);
    expect_drain_clear("after the packet pairs");

    // A dropped packet whose end beat has not come is unfinished, so DRAIN holds its subport
    for (int s = 0; s < 4; s++) begin
      tb_packet packet;
      tm_beat beats[$];
      packet = stim.new_packet(s, 113, 256);
      beats = stim.packet_beats(packet);
      script.push_back(beats.pop_front());
      script.push_back(beats.pop_front());
      traffic_on = 1'b1;
      while (script.size() > 0 || offer != null)
        @(negedge clk);
      wait_cycles(20);
      write_ok(REG_DRAIN, 32'h0);
      axi_read(REG_DRAIN, data, response);
      if (response != OKAY || data != 32'(1 << s))
        fail($sformatf("DRAIN reads %h (response %0d) with a dropped packet open on subport %0d", data,
                       response, s));
      queue_beats(beats, 1'b1);
      void'(send_packet(s, 110, 64, 1'b1));
      run_until_idle(400);
      expect_drain_clear($sformatf("after the dropped packet on subport %0d ended", s));
    end

    check_counters();
    check_tunnel_counters(tunnels);
  endtask

  task automatic load_reset_set();
    load_stack(PROFILE_VXLAN4);
    load_stack(PROFILE_VXLAN6);
    load_stack(PROFILE_LABELS6);
    load_tunnel(70, 32'h0000_7000, 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1);
    load_tunnel(71, 32'h0071_0000, 600, template_of(PROFILE_VXLAN6), PROFILE_VXLAN6, 1, 1);
    load_tunnel(72, 32'h0000_FF00, 400, template_of(PROFILE_LABELS6), PROFILE_LABELS6, 1, 1);
    load_tunnel(73, 32'h0000_0073, 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1);
    set_enable(1'b1);
  endtask

  task automatic queue_long_traffic(int count);
    int tunnels[$] = '{70, 71, 72};
    for (int n = 0; n < count; n++)
      void'(send_packet(n % 4, tunnels[stim.rng.range(0, 2)], stim.rng.range(400, 1500), 1'b0));
  endtask

  task automatic queue_short_traffic(int count, int tunnel);
    for (int n = 0; n < count; n++)
      void'(send_packet(n % 4, tunnel, stim.rng.range(1, 14), 1'b0));
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic check_core_defaults();
    read_expect(REG_ID, ID_VALUE, "ID");
    read_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
    read_expect(REG_DRAIN, 32'h0, "DRAIN after the core reset");
    for (int p = 0; p < 16; p++)
      read_expect(REG_PROFILE + 16'(4 * p), 32'h0, $sformatf("PROFILE[%0d] after the core reset", p));
  endtask

  // The tables keep their contents through the core reset
  task automatic check_tables_kept(int tunnel);
    int entry;
    bit [31:0] word;
    read_expect(REG_TUNNEL + 16'(8 * tunnel + 4), tables.tunnel_config[tunnel], $sformatf("TUNNEL[%0d].CONFIG", tunnel));
    entry = int'(tables.tunnel_config[tunnel][21:14]);
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 4; b++)
        word[8 * b +: 8] = tables.template_bytes[entry][4 * w + b];
      read_expect(REG_TEMPLATE + 16'(128 * entry + 4 * w), word, $sformatf("TEMPLATE[%0d] word %0d", entry, w));
    end
  endtask

  // rst_n alone in mid-traffic, first cycle after it, and an AXI transaction it cuts
  task automatic run_reset_core();
    int tunnels[$] = '{70, 71, 72, 73};
    tb_packet first;
    int response;
    logic [31:0] data;
    longint release_cycle;

    load_reset_set();
    queue_long_traffic(16);
    idle_pct = 0;
    blocked_pct = 0;
    traffic_on = 1'b1;
    wait_cycles(150);
    core_reset(10);
    traffic_on = 1'b0;
    if (!reset_mid_traffic)
      fail("the core reset did not meet a packet open at both ports");

    // Defaults, and the tables kept
    check_core_defaults();
    check_counters();
    check_tunnel_counters(tunnels);
    check_tables_kept(71);

    // Disabled after the reset: the rest of the cut packets is discarded, new packets dropped
    void'(send_packet(1, 70, 100, 1'b1));
    traffic_on = 1'b1;
    drain(3000);
    check_counters();

    // A beat and an AXI access offered in the first cycle after the reset
    traffic_on = 1'b0;
    first = send_packet(2, 73, 40, 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    traffic_on = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    release_cycle = cyc;
    read_expect(REG_ID, ID_VALUE, "ID read in the first cycle after the core reset");
    drain(200);
    if (first.accept_cycle != release_cycle + 1)
      fail($sformatf("start beat offered from the first cycle after the reset taken %0d cycles later",
                     first.accept_cycle - release_cycle));

    // That beat starts a packet, which the disabled block drops and counts, and its lookup
    // still advances the tunnel's identifier
    check_counters();
    check_tunnel_counters('{73});

    // An AXI read the core reset cuts, under full-rate lookups
    traffic_on = 1'b0;
    load_reset_set();
    queue_short_traffic(200, 73);
    traffic_on = 1'b1;
    wait_cycles(20);
    ar_taken_flag = 1'b0;
    fork
      axi_read(REG_TUNNEL + 16'(8 * 70), data, response);
      begin
        wait (ar_taken_flag);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(10);
        rst_n = 1'b1;
      end
    join
    if (response != SLVERR)
      fail($sformatf("AXI read cut by the core reset gave response %0d, expected SLVERR", response));

    // And a write, of the value already held, so the table is right either way
    traffic_on = 1'b0;
    wait_cycles(4);
    load_reset_set();
    traffic_on = 1'b1;
    wait_cycles(20);
    aw_taken_flag = 1'b0;
    fork
      axi_write(REG_TUNNEL + 16'(8 * 72 + 4), tables.tunnel_config[72], 4'hF, response);
      begin
        wait (aw_taken_flag);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(10);
        rst_n = 1'b1;
      end
    join
    if (response != SLVERR)
      fail($sformatf("AXI write cut by the core reset gave response %0d, expected SLVERR", response));
    traffic_on = 1'b0;
    check_tunnel_counters(tunnels);

    // Back to service
    load_reset_set();
    queue_long_traffic(8);
    run_until_idle(4000);
    check_counters();
    check_tunnel_counters(tunnels);
  endtask

  // Release rst_axi_n away from the servers' slots, the clk negedges just before a clk_axi edge.
  // The caller's next access is then first seen at the edge that ends the reset (delay 0) or at
  // the edge after it (delay 1), whatever order the processes wake in.
  task automatic release_axi_reset(int delay);
    @(negedge clk);
    rst_axi_n = 1'b1;
    if (delay > 0) begin
      axi_slot();
      @(negedge clk);
    end
  endtask

  // First access after the AXI reset
  task automatic check_first_access(int delay, string what);
    if (axi_release_edge < 0 || axi_first_valid_edge - axi_release_edge != delay)
      fail($sformatf("first AXI %s offered %0d clk_axi edges after the AXI reset ended, not %0d", what,
                     axi_first_valid_edge - axi_release_edge, delay));
    if (axi_first_taken_edge < 0)
      fail($sformatf("first AXI %s after the AXI reset never taken", what));
    else if (2 * (axi_first_taken_edge - axi_first_valid_edge) > ACCESS_BOUND_CYCLES)
      fail($sformatf("first AXI %s after the AXI reset taken %0d clk_axi edges after it was offered", what,
                     axi_first_taken_edge - axi_first_valid_edge));
    $display("reset_axi: %s offered %0d clk_axi edges after the reset ended, taken %0d edges later", what,
             axi_first_valid_edge - axi_release_edge, axi_first_taken_edge - axi_first_valid_edge);
  endtask

  // rst_axi_n alone while a header-cache and a tunnel-table write wait for their slot
  task automatic run_reset_axi();
    int tunnels[$] = '{80, 81};
    int response;
    int entry;
    int out_before;
    bit [31:0] group_words[4];
    bit [31:0] new_config;
    bit [31:0] first_counter;

    load_stack(PROFILE_VXLAN4);
    load_tunnel(80, 32'h8000_0000, 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1);
    load_tunnel(81, 32'h0000_0081, 1500, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1);
    set_enable(1'b1);

    // One-beat packets at full rate: a lookup and a bank-0 header read every cycle
    queue_short_traffic(400, 80);
    idle_pct = 0;
    blocked_pct = 0;
    traffic_on = 1'b1;
    wait_cycles(20);

    // Header-cache write: group 1 of an idle template, reset four AXI cycles after the last word is taken
    entry = 201;
    for (int w = 0; w < 4; w++)
      group_words[w] = stim.rng.next();
    for (int w = 0; w < 3; w++)
      write_ok(REG_TEMPLATE + 16'(128 * entry + 16 + 4 * w), group_words[w]);
    aw_taken_flag = 1'b0;
    out_before = out_beat_cycles.size();
    fork
      axi_write(REG_TEMPLATE + 16'(128 * entry + 28), group_words[3], 4'hF, response);
      begin
        wait (aw_taken_flag);
        repeat (4) axi_slot();
        rst_axi_n = 1'b0;
        repeat (5) axi_slot();
        release_axi_reset(0);
        read_expect(REG_ID, ID_VALUE, "ID read in the first cycle after the AXI reset");
      end
    join
    if (response != ABORTED)
      fail($sformatf("write cut by the AXI reset returned response %0d", response));
    for (int w = 0; w < 4; w++)
      for (int b = 0; b < 4; b++)
        tables.template_bytes[entry][16 + 4 * w + b] = group_words[w][8 * b +: 8];
    check_first_access(0, "read");
    if (out_beat_cycles.size() - out_before < 10)
      fail("the core stopped forwarding during the AXI reset");
    for (int w = 0; w < 4; w++)
      read_expect(REG_TEMPLATE + 16'(128 * entry + 16 + 4 * w), group_words[w],
                  $sformatf("TEMPLATE[%0d] word %0d written across the AXI reset", entry, 4 + w));

    // Tunnel-table write across the AXI reset
    new_config = config_word(1234, 77, 9, 1, 0) | 32'hA000_0000;
    first_counter = stim.rng.next();
    aw_taken_flag = 1'b0;
    out_before = out_beat_cycles.size();
    fork
      axi_write(REG_TUNNEL + 16'(8 * 81 + 4), new_config, 4'hF, response);
      begin
        wait (aw_taken_flag);
        repeat (4) axi_slot();
        rst_axi_n = 1'b0;
        repeat (4) axi_slot();
        release_axi_reset(1);
        write_ok(REG_TUNNEL + 16'(8 * 82), first_counter);
      end
    join
    tables.tunnel_config[81] = new_config;
    check_first_access(1, "write");
    if (out_beat_cycles.size() - out_before < 10)
      fail("the core stopped forwarding during the AXI reset");
    read_expect(REG_TUNNEL + 16'(8 * 81 + 4), new_config, "TUNNEL[81].CONFIG written across the AXI reset");
    read_expect(REG_TUNNEL + 16'(8 * 82), first_counter,
                "TUNNEL[82].COUNTER written in the first cycle after the AXI reset");

    drain(3000);
    check_counters();
    check_tunnel_counters(tunnels);
  endtask

  // Time from an access being taken to its response, under traffic
  task automatic check_bounded(string what);
    if (last_response_cycle - (what[0] == "r" ? last_ar_cycle : last_aw_cycle) > ACCESS_BOUND_CYCLES)
      fail($sformatf("%s took %0d cycles under full-rate traffic", what,
                     last_response_cycle - (what[0] == "r" ? last_ar_cycle : last_aw_cycle)));
  endtask

  // DRAIN bit of each subport against the packets the bench knows to be in flight
  task automatic check_drain_read(logic [31:0] value, longint write_cycle, longint write_done,
                                  longint read_cycle, longint read_done);
    for (int s = 0; s < 4; s++) begin
      bit must;
      bit may;
      must = 1'b0;
      may = 1'b0;
      foreach (stim.all_packets[i]) begin
        tb_packet packet;
        packet = stim.all_packets[i];
        if (packet.subport != s || packet.accept_cycle < 0 || packet.kind != KIND_NORMAL)
          continue;
        if (packet.accept_cycle < write_cycle && packet.result != null)
          if (packet.result.drop == SEND && (packet.done_cycle < 0 || packet.done_cycle > read_done))
            must = 1'b1;
        if (packet.accept_cycle <= write_done && (packet.done_cycle < 0 || packet.done_cycle >= read_cycle - 4))
          may = 1'b1;
      end
      if (must && !value[s])
        fail($sformatf("DRAIN bit %0d clear while a packet from before the snapshot is in flight", s));
      if (value[s] && !may)
        fail($sformatf("DRAIN bit %0d set with no packet from before the snapshot in flight", s));
    end
    if (value[31:4] != 0)
      fail($sformatf("DRAIN reads %h, bits 31:4 set", value));
  endtask

  // A header-cache group write against one-beat packets on every subport, one per cycle, with a
  // single idle cycle placed later in each trial. Once the idle cycle has passed, an access has
  // either used it or has waited less than 16 cycles, so no packet taken in the next 12 cycles
  // may be held back by a skipped header read. The sweep must show both outcomes.
  task automatic header_gap_sweep(int tunnel);
    int entry;
    int used_gap;
    int skipped;
    entry = 203;
    used_gap = 0;
    skipped = 0;
    for (int trial = 0; trial < 36; trial++) begin
      tb_packet train[$];
      int gap_index;
      int gap_latency;
      bit step;
      longint gap_cycle;
      gap_index = 4 + trial;
      for (int w = 0; w < 3; w++)
        write_ok(REG_TEMPLATE + 16'(128 * entry + 4 * w), stim.rng.next());
      traffic_on = 1'b0;
      for (int i = 0; i < gap_index + 24; i++) begin
        train.push_back(send_packet(i % 4, tunnel, stim.rng.range(1, 14), 1'b1));
        if (i == gap_index - 1)
          script_idle(1);
      end
      traffic_on = 1'b1;
      fork
        write_ok(REG_TEMPLATE + 16'(128 * entry + 12), stim.rng.next());
        drain(600);
      join

      gap_cycle = train[gap_index - 1].accept_cycle + 1;
      gap_latency = int'(train[gap_index - 1].first_out_cycle - train[gap_index - 1].accept_cycle);
      step = 1'b0;
      for (int i = 1; i < train.size(); i++)
        if (train[i].first_out_cycle - train[i].accept_cycle > train[i - 1].first_out_cycle - train[i - 1].accept_cycle)
          step = 1'b1;
      if (step)
        skipped++;
      else
        used_gap++;
      for (int i = gap_index; i < train.size(); i++)
        if (train[i].accept_cycle > gap_cycle && train[i].accept_cycle <= gap_cycle + 12 &&
            train[i].first_out_cycle - train[i].accept_cycle > gap_latency) begin
          fail($sformatf("packet %0d taken %0d cycles after a free header-read cycle came out %0d cycles late",
                         train[i].serial, train[i].accept_cycle - gap_cycle,
                         train[i].first_out_cycle - train[i].accept_cycle - gap_latency));
          break;
        end
    end
    $display("tables: header-cache write used the idle cycle in %0d trials and a skipped read in %0d",
             used_gap, skipped);
    if (used_gap == 0 || skipped == 0)
      fail("the idle-cycle sweep did not cross from a used idle cycle to a skipped read");
  endtask

  // Profile slots 13 to 15 repeat three shapes that differ from the slots written just before them
  function automatic int shape_of(int slot);
    return slot < 13 ? slot : 4 * (slot - 13) + 1;
  endfunction

  // AXI against lookups and header reads, the register map and its errors
  task automatic run_tables();
    int tunnels[$] = '{90, 91};
    int response;
    logic [31:0] data;
    bit [31:0] group_words[4];
    bit [31:0] old_words[4];
    bit [31:0] words[32];
    tb_packet race[$];
    longint write_cycle;
    longint write_done;
    int entry;
    int split;
    bit [31:0] start_count;
    bit [31:0] written;

    // Read and write waiting together: write first after reset, then alternate
    log_handshakes = 1'b1;
    fork
      for (int i = 0; i < 6; i++)
        write_ok(REG_PROFILE + 16'(4 * 15), 32'h0000_1100 + 32'(i));
      for (int i = 0; i < 6; i++)
        read_expect(REG_ID, ID_VALUE, "ID");
    join
    log_handshakes = 1'b0;
    for (int i = 0; i < 12; i++)
      if (i >= handshake_log.size() || handshake_log[i] != ((i % 2) ? "R" : "W")) begin
        string order;
        order = "";
        foreach (handshake_log[k])
          order = {order, string'(handshake_log[k])};
        fail($sformatf("AXI order %s, expected write and read alternating from a write", order));
        break;
      end
    read_expect(REG_PROFILE + 16'(4 * 15), 32'h0000_1105, "PROFILE[15]");

    // Register map
    read_expect(REG_ID, ID_VALUE, "ID");
    read_expect(REG_ID + 16'h3, ID_VALUE, "ID, address bits 1:0 set");
    write_ok(REG_CTRL, 32'hFFFF_FFFF);
    read_expect(REG_CTRL, 32'h1, "CTRL after writing all ones");
    write_ok(REG_CTRL + 16'h2, 32'h0);
    read_expect(REG_CTRL, 32'h0, "CTRL after a write with address bits 1:0 set");
    write_ok(REG_PROFILE + 16'(4 * 7), 32'hFFFF_FFFF);
    read_expect(REG_PROFILE + 16'(4 * 7), 32'h00FF_FFFF, "PROFILE[7] after writing all ones");
    write_ok(REG_PROFILE + 16'(4 * 7), 32'hA5C3_3C5A);
    read_expect(REG_PROFILE + 16'(4 * 7), 32'h00C3_3C5A, "PROFILE[7]");
    write_ok(REG_TUNNEL + 16'(8 * 511 + 4), 32'hF5A5_5A5A);
    read_expect(REG_TUNNEL + 16'(8 * 511 + 4), 32'hF5A5_5A5A, "TUNNEL[511].CONFIG with reserved bits");
    write_ok(REG_TUNNEL + 16'(8 * 511), 32'hDEAD_BEEF);
    read_expect(REG_TUNNEL + 16'(8 * 511), 32'hDEAD_BEEF, "TUNNEL[511].COUNTER");
    read_expect(REG_DRAIN, 32'h0, "DRAIN while idle");
    write_ok(REG_DRAIN, 32'h1234_5678);
    read_expect(REG_DRAIN, 32'h0, "DRAIN after a snapshot while idle");

    // Responses with SLVERR
    expect_slverr_read(16'h000C, "unmapped");
    expect_slverr_read(16'h00FC, "unmapped");
    expect_slverr_read(16'h0118, "beyond the subport counters");
    expect_slverr_read(16'h019C, "beyond the block counters");
    expect_slverr_read(16'h0440, "beyond the profiles");
    expect_slverr_read(16'h2000, "beyond the tunnel table");
    expect_slverr_read(16'h7FFC, "unmapped");
    expect_slverr_write(16'h0200, 32'h1, 4'hF, "unmapped");
    expect_slverr_write(REG_ID, 32'h1, 4'hF, "read-only ID");
    read_expect(REG_ID, ID_VALUE, "ID after a write");
    expect_slverr_write(REG_SUBPORT_COUNTERS, 32'h55, 4'hF, "read-only counter");
    expect_slverr_write(REG_BLOCK_COUNTERS + 16'h4, 32'h55, 4'hF, "read-only counter");
    expect_slverr_write(REG_CTRL, 32'h1, 4'h7, "partial strobe");
    expect_slverr_write(REG_CTRL, 32'h1, 4'h0, "empty strobe");
    read_expect(REG_CTRL, 32'h0, "CTRL after writes with partial strobes");
    expect_slverr_write(REG_PROFILE + 16'(4 * 7), 32'h0, 4'h8, "partial strobe");
    read_expect(REG_PROFILE + 16'(4 * 7), 32'h00C3_3C5A, "PROFILE[7] after a partial strobe");
    expect_slverr_write(REG_TUNNEL + 16'(8 * 511), 32'h0, 4'hE, "partial strobe");
    read_expect(REG_TUNNEL + 16'(8 * 511), 32'hDEAD_BEEF, "TUNNEL[511].COUNTER after a partial strobe");

    // Header-cache staging: the macro changes only with the last word of a group
    entry = 7;
    for (int w = 0; w < 4; w++) begin
      old_words[w] = stim.rng.next();
      group_words[w] = stim.rng.next();
    end
    for (int w = 0; w < 4; w++)
      write_ok(REG_TEMPLATE + 16'(128 * entry + 96 + 4 * w), old_words[w]);
    for (int w = 0; w < 3; w++)
      write_ok(REG_TEMPLATE + 16'(128 * entry + 96 + 4 * w), group_words[w]);
    for (int w = 0; w < 4; w++)
      read_expect(REG_TEMPLATE + 16'(128 * entry + 96 + 4 * w), old_words[w], "template word before its group is complete");
    expect_slverr_write(REG_TEMPLATE + 16'(128 * entry + 108), 32'h0, 4'h3, "partial strobe");
    write_ok(REG_TEMPLATE + 16'(128 * entry + 108), group_words[3]);
    for (int w = 0; w < 4; w++)
      read_expect(REG_TEMPLATE + 16'(128 * entry + 96 + 4 * w), group_words[w], "template word after its group");

    // Every bit of one whole template written and read back at 0 and at 1
    entry = 204;
    for (int pass = 0; pass < 2; pass++) begin
      for (int w = 0; w < 32; w++) begin
        words[w] = pass == 0 ? stim.rng.next() : ~words[w];
        write_ok(REG_TEMPLATE + 16'(128 * entry + 4 * w), words[w]);
      end
      for (int w = 0; w < 32; w++)
        read_expect(REG_TEMPLATE + 16'(128 * entry + 4 * w), words[w], $sformatf("TEMPLATE[%0d] word %0d", entry, w));
    end

    // Every profile slot written with its own shape, read back, and used by one packet
    for (int p = 0; p < 16; p++)
      write_ok(REG_PROFILE + 16'(4 * p), {8'h00, tables.profile_word(shape_of(p))});
    for (int p = 0; p < 16; p++)
      read_expect(REG_PROFILE + 16'(4 * p), {8'h00, tables.profile_word(shape_of(p))}, $sformatf("PROFILE[%0d]", p));
    for (int p = 0; p < 16; p++) begin
      byte unsigned bytes[128];
      bit [23:0] word;
      word = tables.profile_word(shape_of(p));
      if (p < 13) begin
        tables.make_template(template_of(p), word, stim.rng, bytes);
        write_template(template_of(p), bytes, int'(word[7:0]));
      end
      load_tunnel(120 + p, stim.rng.next(), 9000, template_of(shape_of(p)), p, 1, 0);
    end
    set_enable(1'b1);
    for (int p = 0; p < 16; p++)
      void'(send_packet(p % 4, 120 + p, stim.rng.range(1, 200), 1'b1));
    run_until_idle(1000);
    set_enable(1'b0);

    // Traffic set
    load_stack(PROFILE_VXLAN4);
    load_stack(PROFILE_VXLAN6);
    load_tunnel(90, 32'h0000_1000, 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1);
    load_tunnel(91, 32'h0000_0091, 500, template_of(PROFILE_VXLAN6), PROFILE_VXLAN6, 1, 1);
    set_enable(1'b1);

    // Counter write while lookups of that row are in flight
    start_count = tables.counter[90];
    for (int n = 0; n < 400; n++) begin
      tb_packet packet;
      packet = send_packet(n % 4, 90, stim.rng.range(1, 14), 1'b0);
      packet.id_free = 1'b1;
      race.push_back(packet);
    end
    idle_pct = 0;
    blocked_pct = 0;
    traffic_on = 1'b1;
    wait_cycles(40);
    written = 32'h8000_7000;
    write_ok(REG_TUNNEL + 16'(8 * 90), written);
    check_bounded("write of a counter");

    // Bounded accesses to both tables under full-rate one-beat packets
    entry = 202;
    for (int w = 0; w < 4; w++)
      write_ok(REG_TEMPLATE + 16'(128 * entry + 4 * w), group_words[w]);
    check_bounded("write of a header-cache group");
    for (int w = 0; w < 4; w++)
      for (int b = 0; b < 4; b++)
        tables.template_bytes[entry][4 * w + b] = group_words[w][8 * b +: 8];
    read_expect(REG_TEMPLATE + 16'(128 * entry + 8), group_words[2], "TEMPLATE[202] word 2 under traffic");
    check_bounded("read of the header cache");
    read_expect(REG_TUNNEL + 16'(8 * 91 + 4), tables.tunnel_config[91], "TUNNEL[91].CONFIG under traffic");
    check_bounded("read of the tunnel table");
    begin
      int earlier;
      int by_response;
      earlier = 0;
      by_response = 0;
      axi_read(REG_TUNNEL + 16'(8 * 90), data, response);
      foreach (race[i])
        if (race[i].accept_cycle >= 0 && race[i].accept_cycle < last_ar_cycle)
          earlier++;
      foreach (race[i])
        if (race[i].accept_cycle >= 0 && race[i].accept_cycle <= last_response_cycle)
          by_response++;
      check_bounded("read of a counter");
      if (by_response >= race.size())
        fail("the counter read under traffic came after the stream ended");
      // the written value plus the lookups since, which lie between these two counts
      if (response != OKAY)
        fail($sformatf("counter read under traffic gave response %0d", response));
      else
        counter_read_under_traffic = data;
      counter_read_earlier = earlier;
      counter_read_later = by_response;
    end
    write_ok(REG_TUNNEL + 16'(8 * 91 + 4), tables.tunnel_config[91] | 32'h1000_0000);
    check_bounded("write of the tunnel table");
    read_expect(REG_TUNNEL + 16'(8 * 91 + 4), tables.tunnel_config[91], "TUNNEL[91].CONFIG");
    drain(3000);

    // The identifiers must show one switch from the old count to the written value
    begin
      tb_packet seen[$];
      foreach (race[i])
        if (race[i].result != null)
          seen.push_back(race[i]);
      if (seen.size() != race.size())
        fail($sformatf("%0d packets of the counter race never left the block", race.size() - seen.size()));
      race = seen;
    end
    split = race.size();
    for (int i = 0; i < race.size(); i++)
      if (race[i].view.identifier[15:0] != 16'(start_count + 32'(i))) begin
        split = i;
        break;
      end
    if (split == 0 || split == race.size())
      fail($sformatf("counter write landed outside the stream of lookups (at %0d of %0d)", split, race.size()));
    for (int i = split; i < race.size(); i++)
      if (race[i].view.identifier[15:0] != 16'(written + 32'(i - split))) begin
        fail($sformatf("packet %0d has identifier %h, expected %h after the counter write at %0d",
                       race[i].serial, race[i].view.identifier[15:0], 16'(written + 32'(i - split)), split));
        break;
      end
    tables.counter[90] = written + 32'(race.size() - split);
    $display("tables: counter write took effect after lookup %0d of %0d, counter read after %0d to %0d lookups",
             split, race.size(), counter_read_earlier, counter_read_later);
    if (counter_read_under_traffic - written + 32'(split) < 32'(counter_read_earlier) ||
        counter_read_under_traffic - written + 32'(split) > 32'(counter_read_later))
      fail($sformatf("counter read under traffic gave %h, expected the written %h plus %0d to %0d lookups",
                     counter_read_under_traffic, written, counter_read_earlier - split, counter_read_later - split));

    // A counter written between two lookups of its tunnel, with no traffic in between
    void'(send_packet(2, 90, 33, 1'b1));
    drain(400);
    write_ok(REG_TUNNEL + 16'(8 * 90), 32'h0000_4242);
    wait_cycles(10);
    void'(send_packet(2, 90, 34, 1'b1));
    void'(send_packet(1, 90, 35, 1'b1));
    drain(400);

    // DRAIN against long packets in flight, two subports at a time
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 6; n++)
        void'(send_packet(round + 2 * (n % 2), n < 2 ? 90 : 91, 2500, 1'b0));
      wait_cycles(30);
      write_ok(REG_DRAIN, 32'h0);
      write_cycle = last_aw_cycle;
      write_done = last_response_cycle;
      for (int poll = 0; poll < 120; poll++) begin
        axi_read(REG_DRAIN, data, response);
        if (response != OKAY) begin
          fail($sformatf("DRAIN read gave response %0d", response));
          break;
        end
        check_drain_read(data, write_cycle, write_done, last_ar_cycle, last_response_cycle);
        if (poll == 0 && data[3:0] != (round == 0 ? 4'b0101 : 4'b1010))
          fail($sformatf("DRAIN reads %b just after the snapshot in round %0d", data[3:0], round));
        if (data[3:0] == 0)
          break;
      end
      drain(3000);
    end
    drain(3000);
    read_expect(REG_DRAIN, 32'h0, "DRAIN when idle");

    header_gap_sweep(90);
    check_tunnel_counters(tunnels);

    bank1_under_traffic();
    check_counters();
  endtask

  // Template word as software sees it
  function automatic bit [31:0] template_word(int entry, int address);
    return {tables.template_bytes[entry][address + 3], tables.template_bytes[entry][address + 2],
            tables.template_bytes[entry][address + 1], tables.template_bytes[entry][address]};
  endfunction

  // IP offsets 0 to 86 in three ranges. Offsets of one template lie at most 32 apart, so byte O + 40
  // of one offset never falls in the zeroed fields of another. IPv6 templates take every second
  // offset, so that byte O + 6 (the next header) keeps its random value.
  task automatic write_offset_template(int entry, int range, bit ipv6, int parity);
    byte unsigned bytes[128];
    int last;
    last = range == 2 ? 86 : 34 * range + 32;
    for (int i = 0; i < 128; i++)
      bytes[i] = byte'(stim.rng.next());
    for (int offset = 34 * range; offset <= last; offset += 2)
      if (!ipv6 || (offset / 2) % 2 == parity)
        for (int i = ipv6 ? 4 : 2; i < (ipv6 ? 6 : 8); i++)
          bytes[offset + i] = 8'h00;
    for (int offset = 34 * range; offset <= last; offset += 2)
      while (bytes[offset + 40] == 8'h00 || bytes[offset + 40] == bytes[offset + 6])
        bytes[offset + 40] = 8'(stim.rng.range(1, 255));
    write_template(entry, bytes, 128);
  endtask

  // Field bytes at every even lane: IPv4, IPv4 fragments, IPv6 and IPv6 fragments at every IP offset
  task automatic offset_sweep(bit set_df);
    int tunnels[$];
    int slots;

    for (int range = 0; range < 3; range++) begin
      write_offset_template(240 + range, range, 1'b0, 0);
      for (int parity = 0; parity < 2; parity++)
        write_offset_template(20 + 2 * range + parity, range, 1'b1, parity);
    end
    for (int slot = 0; slot < 16; slot++) begin
      load_tunnel(300 + slot, stim.rng.next(), 9000, 240, slot, 1, 0);
      tunnels.push_back(300 + slot);
    end
    set_enable(1'b1);
    idle_pct = 0;
    blocked_pct = 0;

    slots = 0;
    for (int offset = 0; offset <= 86; offset += 2) begin
      for (int variant = 0; variant < 4; variant++) begin
        bit ipv6;
        bit fragment;
        int length;
        int tlen;
        bit tlen_on;
        int mtu;
        int size;
        ipv6 = variant >= 2;
        fragment = variant % 2 == 1;
        if (ipv6 && fragment && offset > 80)
          continue;
        length = (ipv6 && fragment) ? 120 : 128;
        tlen = offset + (ipv6 ? 44 : 24);
        tlen_on = tlen + 2 <= length;
        mtu = fragment ? 184 : 9000;
        if (!fragment)
          size = stim.rng.range(1, 140);
        else
          size = mtu - (length - offset) + stim.rng.range(1, 200);
        write_ok(REG_PROFILE + 16'(4 * slots), {8'h00, tlen_on, 7'(tlen), ipv6, 7'(offset), 8'(length)});
        write_ok(REG_TUNNEL + 16'(8 * (300 + slots) + 4),
                 config_word(mtu, ipv6 ? 20 + 2 * (offset / 34) + (offset / 2) % 2 : 240 + offset / 34, slots, 1, fragment,
                             set_df));
        for (int n = 0; n < 3; n++)
          void'(send_packet(slots % 4, 300 + slots, size + 8 * n, 1'b0));

        // A packet 4,096 bytes longer sets bit 12 of the outer length, which the short ones never reach
        if (!fragment)
          void'(send_packet(slots % 4, 300 + slots, size + 4096, 1'b0));
        slots++;
        if (slots == 16) begin
          run_until_idle(3000);
          slots = 0;
        end
      end
    end
    run_until_idle(3000);
    check_tunnel_counters(tunnels);
  endtask

  // Outer IP length at MTU - 1, MTU and MTU + 1, dropped or fragmented when over.
  // The IP header starts at byte 0, so L - O takes every value in the list, powers of two included.
  task automatic mtu_edges();
    int tunnels[$];
    int slots;
    int lengths[16] = '{20, 23, 24, 32, 36, 48, 56, 64, 72, 96, 110, 128, 40, 64, 96, 128};
    int mtus[$] = '{255, 256, 511, 512, 1023, 1024, 1279, 1280, 1500, 2047, 2048, 4095, 4096, 8191, 8192, 16383};
    tb_packet edge_packets[$];
    int edge_sides[$];
    int whole[3];
    int total[3];
    byte unsigned bytes[128];

    for (int version = 0; version < 2; version++) begin
      tables.make_template(243 + version, {8'h00, version[0], 7'd0, 8'd128}, stim.rng, bytes);
      write_template(243 + version, bytes, 128);
    end
    for (int slot = 0; slot < 16; slot++)
      write_ok(REG_PROFILE + 16'(4 * slot), {16'h0000, slot >= 12, 7'd0, 8'(lengths[slot])});
    for (int slot = 0; slot < 24; slot++) begin
      load_tunnel(400 + slot, stim.rng.next(), 1500, 243, 0, 1, 0);
      tunnels.push_back(400 + slot);
    end
    set_enable(1'b1);
    idle_pct = 0;
    blocked_pct = 0;
    for (int i = 0; i < 48; i++)
      mtus.push_back(stim.rng.range(60, 1600));

    slots = 0;
    foreach (mtus[m]) begin
      int profile;
      profile = m % 16;
      for (int side = 0; side < 3; side++) begin
        int size;
        size = mtus[m] - 1 + side - lengths[profile];
        if (size < 1 || size > 16383)
          continue;
        // SET_DF on half of the MTUs, so that DF meets the fragment decision at its edge
        write_ok(REG_TUNNEL + 16'(8 * (400 + slots) + 4),
                 config_word(mtus[m], 243 + (profile >= 12), profile, 1, (m + side) % 2 == 1 && lengths[profile] <= 120,
                             m % 4 < 2));
        edge_packets.push_back(send_packet(slots % 4, 400 + slots, size, 1'b0));
        edge_sides.push_back(side);
        slots++;
        if (slots == 24) begin
          run_until_idle(6000);
          slots = 0;
        end
      end
    end
    run_until_idle(6000);

    // The model must put each packet on its own side of the MTU
    for (int side = 0; side < 3; side++) begin
      whole[side] = 0;
      total[side] = 0;
    end
    foreach (edge_packets[i]) begin
      total[edge_sides[i]]++;
      if (edge_packets[i].result != null && edge_packets[i].result.drop == SEND &&
          edge_packets[i].result.frames.size() == 1 && !edge_packets[i].result.frames[0].fragment)
        whole[edge_sides[i]]++;
    end
    $display("MTU edges: %0d of %0d sent whole at MTU - 1, %0d of %0d at MTU, %0d of %0d at MTU + 1",
             whole[0], total[0], whole[1], total[1], whole[2], total[2]);
    if (whole[0] != total[0] || whole[1] != total[1] || whole[2] != 0 || total[2] < 40)
      fail("MTU edge packets not planned on their side of the MTU");
    check_tunnel_counters(tunnels);
  endtask

  // Bank-1 words of the header cache read and written under full-rate traffic with 128-byte templates
  task automatic bank1_under_traffic();
    int tunnels[$] = '{500, 501};
    int entries[2];
    int rounds;
    int spare;

    load_stack(PROFILE_FULL4);
    load_stack(PROFILE_BIG6);
    entries[0] = template_of(PROFILE_FULL4);
    entries[1] = template_of(PROFILE_BIG6);
    load_tunnel(500, stim.rng.next(), 9000, entries[0], PROFILE_FULL4, 1, 1);
    load_tunnel(501, stim.rng.next(), 9000, entries[1], PROFILE_BIG6, 1, 0);
    set_enable(1'b1);
    spare = 230;

    for (int n = 0; n < 700; n++)
      void'(send_packet(n % 4, 500 + (n / 4) % 2, stim.rng.range(1, 64), 1'b0));
    idle_pct = 0;
    blocked_pct = 0;
    traffic_on = 1'b1;
    wait_cycles(30);

    rounds = 0;
    while (rounds < 16 && waiting_beats() > 0) begin
      bit [31:0] group_words[4];
      int entry;
      int word;
      entry = entries[rounds % 2];
      word = stim.rng.range(16, 31);
      read_expect(REG_TEMPLATE + 16'(128 * entry + 4 * word), template_word(entry, 4 * word),
                  $sformatf("TEMPLATE[%0d] word %0d under traffic", entry, word));
      check_bounded("read of a bank-1 word");
      word = stim.rng.range(4, 7);
      for (int w = 0; w < 4; w++) begin
        group_words[w] = stim.rng.next();
        write_ok(REG_TEMPLATE + 16'(128 * spare + 16 * word + 4 * w), group_words[w]);
      end
      check_bounded("write of a bank-1 group");
      for (int w = 0; w < 4; w++)
        read_expect(REG_TEMPLATE + 16'(128 * spare + 16 * word + 4 * w), group_words[w],
                    $sformatf("TEMPLATE[%0d] word %0d after its write under traffic", spare, 4 * word + w));
      rounds++;
    end
    if (rounds < 16)
      fail($sformatf("only %0d bank-1 access rounds ran under traffic", rounds));
    drain(4000);
    check_tunnel_counters(tunnels);
  endtask

  function automatic void send_example(int subport, int tunnel, int length, int flags, int checksum);
    tb_packet packet;
    packet = send_packet(subport, tunnel, length, 1'b0);
    packet.check_checksum = 1'b1;
    packet.expected_flags = flags;
    packet.expected_checksum = checksum;
  endfunction

  // Sort by accept cycle, which is the order of the lookups
  function automatic void sort_by_accept(ref tb_packet packets[$]);
    for (int i = 1; i < packets.size(); i++) begin
      tb_packet moving;
      int k;
      moving = packets[i];
      k = i;
      while (k > 0 && packets[k - 1].accept_cycle > moving.accept_cycle) begin
        packets[k] = packets[k - 1];
        k--;
      end
      packets[k] = moving;
    end
  endfunction

  // SET_DF flipped under full-rate lookups of its tunnel, between two counter writes. The three
  // writes take lookup slots in the order they are written, so DF must change exactly once, and
  // between the two packets at which the identifier jumps to a written value.
  task automatic set_df_race(int tunnel, bit old_value, bit mixed);
    tb_packet race[$];
    bit [31:0] jumps[2];
    int split[2];
    int segment;
    int change;
    int whole;
    int early;
    int late;
    int back;
    bit [15:0] expected;
    longint write_cycle;
    longint write_done;

    load_stack(PROFILE_VXLAN4);
    load_tunnel(tunnel, 32'h0000_1000, mixed ? 600 : 9000, template_of(PROFILE_VXLAN4), PROFILE_VXLAN4, 1, 1,
                old_value);
    set_enable(1'b1);
    // The identifiers cross 0xC000 and wrap at 0xFFFF, so that identification plus DF's 0x4000 carries out
    jumps[0] = 32'h0000_BFE0;
    jumps[1] = 32'h0000_FFF0;

    // One-beat packets, or with mixed set every fifth one long enough to fragment
    for (int n = 0; n < 300; n++) begin
      tb_packet packet;
      int length;
      length = stim.rng.range(1, 14);
      if (mixed && n % 5 == 0)
        length = stim.rng.range(65, 900);
      packet = send_packet(n % 4, tunnel, length, 1'b0);
      packet.id_free = 1'b1;
      packet.df_free = 1'b1;
      race.push_back(packet);
    end
    idle_pct = 0;
    blocked_pct = 0;
    traffic_on = 1'b1;
    wait_cycles(30);
    write_ok(REG_TUNNEL + 16'(8 * tunnel), jumps[0]);
    write_ok(REG_TUNNEL + 16'(8 * tunnel + 4), tables.tunnel_config[tunnel] ^ 32'h1000_0000);
    write_cycle = last_aw_cycle;
    write_done = last_response_cycle;
    check_bounded("write of SET_DF");
    write_ok(REG_TUNNEL + 16'(8 * tunnel), jumps[1]);
    drain(4000);

    begin
      tb_packet seen[$];
      foreach (race[i])
        if (race[i].result != null)
          seen.push_back(race[i]);
      if (seen.size() != race.size())
        fail($sformatf("%0d packets of the SET_DF race never left the block", race.size() - seen.size()));
      race = seen;
    end
    sort_by_accept(race);

    // Identifier jumps
    segment = 0;
    split[0] = -1;
    split[1] = -1;
    expected = 16'h1000;
    foreach (race[i]) begin
      if (race[i].view.identifier[15:0] != expected && segment < 2 &&
          race[i].view.identifier[15:0] == jumps[segment][15:0]) begin
        split[segment] = i;
        expected = jumps[segment][15:0];
        segment++;
      end
      if (race[i].view.identifier[15:0] != expected) begin
        fail($sformatf("SET_DF race: packet %0d has identifier %h, expected %h", race[i].serial,
                       race[i].view.identifier[15:0], expected));
        return;
      end
      expected++;
    end
    if (segment < 2 || split[0] == 0) begin
      fail($sformatf("SET_DF race: counter writes landed at %0d and %0d of %0d lookups", split[0], split[1],
                     race.size()));
      return;
    end

    // DF of the packets sent whole, against the slots and the cycles of the SET_DF write
    change = -1;
    whole = 0;
    early = 0;
    late = 0;
    back = 0;
    foreach (race[i]) begin
      bit df;
      if (race[i].result.frames[0].fragment)
        continue;
      whole++;
      df = race[i].view.set_df;
      if (change < 0 && df != old_value)
        change = i;
      if (change >= 0 && df == old_value)
        back++;
      if (df != old_value && (i < split[0] || race[i].accept_cycle < write_cycle - 4))
        early++;
      if (df == old_value && (i >= split[1] || race[i].accept_cycle > write_done))
        late++;
    end
    $display("set_df: DF %0d to %0d at lookup %0d of %0d (%0d sent whole), between counter writes at %0d and %0d",
             old_value, !old_value, change, race.size(), whole, split[0], split[1]);
    if (change < 0)
      fail($sformatf("SET_DF race: no packet carries DF %0d after the write", !old_value));
    if (early > 0)
      fail($sformatf("SET_DF race: %0d packets looked up before the first counter write or taken before the SET_DF write carry the new DF",
                     early));
    if (late > 0)
      fail($sformatf("SET_DF race: %0d packets looked up after the second counter write or taken after the SET_DF response carry the old DF",
                     late));
    if (back > 0)
      fail($sformatf("SET_DF race: %0d packets carry the old DF after one with the new DF", back));
    tables.counter[tunnel] = jumps[1] + 32'(race.size() - split[1]);
  endtask

  // Outer DF flag with worked examples, fragments, IPv6, drops, MTU edges and a SET_DF write under traffic
  task automatic run_set_df();
    int tunnels[$] = '{32, 33, 34, 130, 131, 132, 133, 134, 135, 136, 137, 138, 139, 140, 141};
    int profiles[$] = '{PROFILE_GRE4, PROFILE_BIG4, PROFILE_CROSS4, PROFILE_ODD4, PROFILE_RAW4, PROFILE_VXLAN6,
                        PROFILE_LABELS6, PROFILE_SHORT6, PROFILE_VXLAN4, PROFILE_VXLAN4, PROFILE_VXLAN4,
                        PROFILE_VXLAN4};
    int mtus[$] = '{300, 400, 200, 100, 576, 300, 400, 9000, 400, 9000, 43, 300};
    bit fragments[$] = '{1, 1, 1, 1, 1, 1, 1, 0, 0, 1, 1, 1};
    bit valids[$] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1};
    byte unsigned bytes[128];
    int example_entry;

    read_expect(REG_ID, ID_VALUE, "ID");

    // Worked example of the interface specification, C = 66EB, total length 05DC, identification 0001
    load_stack(PROFILE_VXLAN4);
    example_entry = 250;
    tables.make_template(example_entry, tables.profile_word(PROFILE_VXLAN4), stim.rng, bytes);
    bytes[24] = 8'h66;
    bytes[25] = 8'hEB;
    write_template(example_entry, bytes, 64);
    load_tunnel(32, 32'h0000_0001, 1500, example_entry, PROFILE_VXLAN4, 1, 1, 1);
    load_tunnel(33, 32'h0000_0001, 1500, example_entry, PROFILE_VXLAN4, 1, 1, 0);
    load_tunnel(34, 32'h0000_0001, 1500, example_entry, PROFILE_VXLAN4, 1, 1, 1);
    read_expect(REG_TUNNEL + 16'(8 * 32 + 4), tables.tunnel_config[32], "TUNNEL[32].CONFIG with SET_DF");
    set_enable(1'b1);
    send_example(0, 32, 1464, 16'h4000, 16'h210E);
    send_example(1, 33, 1464, 16'h0000, 16'h610E);
    send_example(2, 34, 2000, 16'h2000, 16'h410E);
    run_until_idle(2000);

    // IPv4 fragments and IPv6 with SET_DF, drops, and one IPv4 tunnel without it
    foreach (profiles[i])
      if (profiles[i] != PROFILE_VXLAN4)
        load_stack(profiles[i]);
    foreach (mtus[i])
      load_tunnel(130 + i, stim.rng.next(), mtus[i], template_of(profiles[i]), profiles[i], valids[i], fragments[i],
                  i < 11);
    for (int n = 0; n < 120; n++) begin
      int pick;
      int length;
      pick = n % mtus.size();
      length = stim.rng.percent(30) ? stim.rng.range(1, 64) : stim.rng.range(65, 1200);
      void'(send_packet(stim.rng.range(0, 3), 130 + pick, length, 1'b0));
    end
    idle_pct = 5;
    blocked_pct = 5;
    run_until_idle(8000);

    // Outer IP length at the MTU, sent whole with DF, and one byte over it, fragmented without
    foreach (mtus[i]) begin
      bit [23:0] word;
      int size;
      if (!valids[i] || !fragments[i])
        continue;
      word = tables.profile_word(profiles[i]);
      size = mtus[i] - (int'(word[7:0]) - int'(word[14:8]));
      for (int side = 0; side < 2; side++)
        if (size + side >= 1)
          void'(send_packet((i + side) % 4, 130 + i, size + side, 1'b0));
    end
    idle_pct = 0;
    blocked_pct = 0;
    run_until_idle(3000);
    check_tunnel_counters(tunnels);

    // SET_DF set and cleared under traffic
    set_df_race(142, 1'b0, 1'b0);
    set_df_race(143, 1'b1, 1'b1);
    read_expect(REG_TUNNEL + 16'(8 * 143 + 4), tables.tunnel_config[143], "TUNNEL[143].CONFIG after the race");
    check_tunnel_counters('{142, 143});

    // DF at every IP offset, sent whole and fragmented, IPv4 and IPv6
    offset_sweep(1'b1);
    check_counters();
  endtask

  // Illegal profiles

  // The run has a process of its own, and its cases are planned by functions and carried out by one
  // loop. Verilator copies a task's body into every place that calls it, and the C++ compile time of
  // the main initial block grows faster than its size.
  localparam int ILLEGAL_CASES = 8;
  bit illegal_start = 1'b0;
  bit illegal_done = 1'b0;

  tb_packet case_packets[$];
  longint case_start;
  int case_tunnels[$];
  bit counter_written[512];
  logic [15:0] plan_address[$];
  logic [31:0] plan_data[$];
  int probe_subport[$];
  int probe_tunnel[$];
  int probe_length[$];
  int probe_follower[$];
  int probe_follower_length[$];
  bit probe_scripted = 1'b0;

  // Profile use that the interface specification defines, with the packet's length
  function automatic bit legal_use(int tunnel, int length);
    enc_view view;
    view = tables.view(tunnel);
    if (view.hdr_len < 1 || view.hdr_len > 128 || view.ip_offset % 2 != 0)
      return 1'b0;
    if (view.hdr_len < view.ip_offset + ip_header_bytes(view))
      return 1'b0;
    if (view.tlen_enable && (view.tlen_offset + 2 > view.hdr_len ||
                             (view.tlen_offset + 2 > view.ip_offset &&
                              view.tlen_offset < view.ip_offset + ip_header_bytes(view))))
      return 1'b0;
    return !(view.ipv6 && view.frag_enable && needs_fragments(view, length) && view.hdr_len > 120);
  endfunction

  // Bounds on the output of an illegal packet. A frame holds at most a 255-byte template, the 8-byte
  // fragment header and the whole packet. Every frame carries at least max(F, 8) of the at most
  // 255 + tm_len fragmentable bytes, and four subports share the output port.
  function automatic void mark_illegal(tb_packet packet);
    bit [31:0] entry;
    bit [23:0] shape;
    int mtu;
    int payload;
    entry = tables.tunnel_config[packet.tunnel];
    shape = tables.profile[entry[25:22]];
    mtu = int'(entry[13:0]);
    payload = ((mtu - (shape[15] ? 48 : 20)) >>> 3) * 8;
    if (payload < 8)
      payload = 8;
    packet.illegal = 1'b1;
    packet.shape = $sformatf("HDR_LEN %0d, IP_OFFSET %0d, IPV6 %0d, TLEN %0d/%0d, MTU %0d, FRAG_ENABLE %0d",
                             shape[7:0], shape[14:8], shape[15], shape[22:16], shape[23], mtu, entry[27]);
    packet.frame_limit = 1 + (255 + packet.length + payload - 1) / payload;
    packet.beat_limit = (263 + packet.length + 63) / 64;
    packet.cycle_limit = 64 + 4 * (packet.frame_limit * packet.beat_limit + (packet.length + 63) / 64);
  endfunction

  // Planned writes, carried out in order before the case's traffic
  function automatic void plan_write(logic [15:0] address, logic [31:0] data);
    plan_address.push_back(address);
    plan_data.push_back(data);
  endfunction

  function automatic void plan_template(int entry, byte unsigned bytes[128], int length);
    for (int word = 0; word < 4 * ((length + 15) / 16); word++)
      plan_write(REG_TEMPLATE + 16'(128 * entry + 4 * word),
                 {bytes[4 * word + 3], bytes[4 * word + 2], bytes[4 * word + 1], bytes[4 * word]});
  endfunction

  // Random bytes, with byte 0 apart from the legal templates so that frames can be told apart
  function automatic void plan_noise_template(int entry);
    byte unsigned bytes[128];
    for (int i = 0; i < 128; i++)
      bytes[i] = byte'(stim.rng.next());
    bytes[0] = byte'(entry);
    plan_template(entry, bytes, 128);
  endfunction

  function automatic bit [31:0] profile_value(int length, int offset, bit ipv6, int tlen, bit tlen_on);
    return {8'h00, tlen_on, 7'(tlen), ipv6, 7'(offset), 8'(length)};
  endfunction

  // The tunnel table keeps its contents through both resets, so each counter is written once
  function automatic void plan_tunnel(int tunnel, int mtu, int entry, int profile, bit fragment);
    if (!counter_written[tunnel]) begin
      plan_write(REG_TUNNEL + 16'(8 * tunnel), stim.rng.next());
      tables.doubt[tunnel] = 0;
      counter_written[tunnel] = 1'b1;
    end
    plan_write(REG_TUNNEL + 16'(8 * tunnel + 4), config_word(mtu, entry, profile, 1, fragment));
    case_tunnels.push_back(tunnel);
  endfunction

  // PROFILE[0] is the VXLAN over IPv4 stack in TEMPLATE[0], sent whole on tunnel 0 and fragmented on tunnel 2
  function automatic void plan_legal_set();
    plan_write(REG_PROFILE, {8'h00, tables.profile_word(PROFILE_VXLAN4)});
    plan_tunnel(0, 1500, 0, 0, 1'b1);
    plan_tunnel(2, 200, 0, 0, 1'b1);
  endfunction

  // A probe packet and a legal packet behind it on its subport; with no follower, a lone legal packet
  function automatic void plan_probe(int subport, int tunnel, int length, int follower, int follower_length);
    probe_subport.push_back(subport);
    probe_tunnel.push_back(tunnel);
    probe_length.push_back(length);
    probe_follower.push_back(follower);
    probe_follower_length.push_back(follower_length);
  endfunction

  function automatic void plan_random_probe(int subport, int tunnel, int longest);
    plan_probe(subport, tunnel, stim.rng.range(1, longest), stim.rng.percent(50) ? 0 : 2, stim.rng.range(1, 300));
  endfunction

  // Probes are sent once the writes are done, so that the bench's copy of the tables is up to date
  function automatic void send_probes();
    foreach (probe_tunnel[i]) begin
      tb_packet packet;
      packet = send_packet(probe_subport[i], probe_tunnel[i], probe_length[i], probe_scripted);
      if (probe_follower[i] >= 0) begin
        if (!legal_use(probe_tunnel[i], probe_length[i]))
          mark_illegal(packet);
        case_packets.push_back(packet);
        if (!legal_use(probe_follower[i], probe_follower_length[i]))
          fail($sformatf("follower tunnel %0d is not legal", probe_follower[i]));
        void'(send_packet(probe_subport[i], probe_follower[i], probe_follower_length[i], probe_scripted));
      end
    end
    probe_subport.delete();
    probe_tunnel.delete();
    probe_length.delete();
    probe_follower.delete();
    probe_follower_length.delete();
  endfunction

  function automatic string case_name(int which);
    case (which)
      0: return "HDR_LEN 20 IPv4 at MTU 24";
      1: return "HDR_LEN 40 IPv6 at MTU 50";
      2: return "MTU 0 up on profiles with L under O + H";
      3: return "HDR_LEN 132 IPv4, one 15-byte packet";
      4: return "HDR_LEN 129 to 255 at MTU 16383";
      5: return "IPv6 first fragments, L + 8 over 128";
      6: return "later fragments, O + H over 128";
      default: return "odd offsets, misplaced tunnel length fields, HDR_LEN 0 and 1";
    endcase
  endfunction

  // Fifteen profiles a round for HDR_LEN 129 to 255, the last round IPv6
  function automatic int case_rounds(int which);
    return which == 4 ? 10 : 1;
  endfunction

  function automatic int case_limit(int which);
    case (which)
      2: return 8000;
      5, 6, 7: return 5000;
      default: return 2000;
    endcase
  endfunction

  // The reported cases of a fragment payload of 0, set up as reported
  function automatic void plan_zero_payload(bit ipv6);
    byte unsigned bytes[128];
    bit [23:0] word;
    word = tables.profile_word(PROFILE_VXLAN4);
    if (!ipv6) begin
      tables.make_template(0, word, stim.rng, bytes);
      plan_template(0, bytes, 64);
      tables.make_template(16, word, stim.rng, bytes);
      plan_template(16, bytes, 64);
      for (int entry = 1; entry <= 4; entry++)
        plan_noise_template(entry);
    end
    plan_legal_set();
    plan_write(REG_PROFILE + 16'h4, ipv6 ? 32'h0000_8E28 : 32'h0000_0E14);
    plan_write(REG_TUNNEL + 16'h8, 32'h0000_0000);
    plan_write(REG_TUNNEL + 16'hC, ipv6 ? 32'h0C40_4032 : 32'h0C40_4018);
    tables.doubt[1] = 0;
    counter_written[1] = 1'b1;
    case_tunnels.push_back(1);
    probe_scripted = 1'b1;
    plan_probe(0, 1, 200, 0, 100);
    plan_probe(1, 0, 100, -1, 0);
  endfunction

  // Fragment payloads from negative through 0 to two units, on profiles whose L is under O + H
  function automatic void plan_small_mtu();
    int lengths[8] = '{20, 33, 10, 100, 40, 53, 20, 100};
    int offsets[8] = '{14, 14, 0, 126, 14, 14, 0, 80};
    int probes;
    plan_legal_set();
    for (int slot = 1; slot <= 8; slot++)
      plan_write(REG_PROFILE + 16'(4 * slot), profile_value(lengths[slot - 1], offsets[slot - 1], slot >= 5, 0, 1'b0));
    probes = 0;
    for (int slot = 1; slot <= 8; slot++) begin
      int header;
      header = slot >= 5 ? 48 : 20;
      for (int mtu = 0; mtu <= header + 17; mtu += mtu < header - 8 ? 4 : 1) begin
        plan_tunnel(16 + probes, mtu, 1 + slot % 4, slot, 1'b1);
        plan_random_probe(probes % 4, 16 + probes, 300);
        probes++;
      end
    end
  endfunction

  // The reported template over 128 bytes, sent whole, then every HDR_LEN from 129 to 255
  function automatic void plan_long_template(int round);
    if (round < 0) begin
      plan_write(REG_PROFILE, 32'h0000_0E84);
      plan_write(REG_TUNNEL, 32'h0000_0000);
      plan_write(REG_TUNNEL + 16'h4, 32'h0C00_3FFF);
      tables.doubt[0] = 0;
      counter_written[0] = 1'b1;
      case_tunnels.push_back(0);
      plan_write(REG_PROFILE + 16'h4, {8'h00, tables.profile_word(PROFILE_VXLAN4)});
      plan_tunnel(1, 1500, 16, 1, 1'b1);
      probe_scripted = 1'b1;
      plan_probe(0, 0, 15, 1, 100);
      plan_probe(1, 1, 100, -1, 0);
      return;
    end
    if (round == 0) begin
      plan_legal_set();
      for (int slot = 1; slot <= 15; slot++)
        plan_tunnel(16 + slot, 16383, 1 + slot % 4, slot, 1'b1);
    end
    for (int slot = 1; slot <= 15; slot++) begin
      int length;
      length = round < 9 ? 129 + 15 * round + slot - 1 : 129 + 9 * (slot - 1);
      if (length > 255)
        continue;
      plan_write(REG_PROFILE + 16'(4 * slot), profile_value(length, 14, round == 9, 38, 1'b1));
      plan_random_probe(slot % 4, 16 + slot, 200);
    end
  endfunction

  // Fragment headers past the two header beats. A first IPv6 fragment has L + 8 bytes of header,
  // and every later fragment O + 20 (IPv4) or O + 48 (IPv6). The legal profiles among them (IPv6 with
  // L 120, IPv4 with L 128 and O 108) are predicted in full, and so are the packets sent at the MTU.
  function automatic void plan_fragment_header(bit later);
    int lengths[$];
    int offsets[$];
    bit ipv6[$];
    if (!later) begin
      lengths = '{121, 122, 124, 126, 127, 128, 128, 128, 128, 120, 120};
      offsets = '{14, 14, 14, 14, 14, 14, 50, 80, 90, 14, 80};
      ipv6 = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    end else begin
      lengths = '{128, 128, 128, 128, 128, 128, 120, 120, 120, 128};
      offsets = '{110, 112, 116, 120, 126, 108, 82, 90, 100, 100};
      ipv6 = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
    end
    plan_legal_set();
    foreach (lengths[i]) begin
      plan_write(REG_PROFILE + 16'(4 * (i + 1)), profile_value(lengths[i], offsets[i], ipv6[i], 0, 1'b0));
      plan_tunnel(17 + i, 300, 1 + i % 4, i + 1, 1'b1);
      plan_tunnel(33 + i, 300, 1 + i % 4, i + 1, 1'b0);
    end

    // Over the MTU, with a second fragment of a few bytes, at the MTU, and over it with fragmenting off
    foreach (lengths[i]) begin
      int over;
      int short_last;
      over = 300 - (lengths[i] - offsets[i]);
      short_last = (ipv6[i] ? 248 : 280) - (lengths[i] - offsets[i] - (ipv6[i] ? 40 : 20)) + stim.rng.range(1, 40);
      plan_probe(i % 4, 17 + i, 400, 0, stim.rng.range(1, 300));
      plan_probe((i + 1) % 4, 17 + i, over + stim.rng.range(1, 900), 2, stim.rng.range(1, 300));
      plan_probe((i + 2) % 4, 17 + i, short_last, 2, stim.rng.range(1, 300));
      if (over >= 1)
        plan_probe((i + 3) % 4, 17 + i, over, 0, stim.rng.range(1, 300));
      plan_probe(i % 4, 33 + i, over + 100, 2, stim.rng.range(1, 300));
    end
  endfunction

  // Odd IP offsets, tunnel length fields past the template or inside the IP header, and HDR_LEN 0
  // and 1, over a spread of MTUs
  function automatic void plan_other_fields();
    int mtus[9] = '{0, 20, 28, 48, 60, 100, 300, 1500, 16383};
    bit [31:0] shapes[9];
    shapes[0] = profile_value(50, 15, 1'b0, 38, 1'b1);
    shapes[1] = profile_value(70, 13, 1'b1, 58, 1'b1);
    shapes[2] = profile_value(50, 14, 1'b0, 49, 1'b1);
    shapes[3] = profile_value(70, 14, 1'b1, 69, 1'b1);
    shapes[4] = profile_value(128, 14, 1'b0, 127, 1'b1);
    shapes[5] = profile_value(0, 0, 1'b0, 0, 1'b0);
    shapes[6] = profile_value(1, 0, 1'b1, 0, 1'b0);
    shapes[7] = profile_value(50, 14, 1'b0, 20, 1'b1);
    shapes[8] = profile_value(70, 14, 1'b1, 13, 1'b1);
    plan_legal_set();
    for (int slot = 1; slot <= 9; slot++)
      plan_write(REG_PROFILE + 16'(4 * slot), shapes[slot - 1]);
    for (int slot = 1; slot <= 9; slot++)
      foreach (mtus[m]) begin
        int tunnel;
        tunnel = 16 + 9 * (slot - 1) + m;
        plan_tunnel(tunnel, mtus[m], 1 + slot % 4, slot, m % 3 != 2);
        plan_random_probe(tunnel % 4, tunnel, 400);
      end
  endfunction

  function automatic void plan_case(int which, int round);
    probe_scripted = 1'b0;
    case (which)
      0, 1: plan_zero_payload(which == 1);
      2: plan_small_mtu();
      3: plan_long_template(-1);
      4: plan_long_template(round);
      5, 6: plan_fragment_header(which == 6);
      default: plan_other_fields();
    endcase
    if (round == 0)
      plan_write(REG_CTRL, 32'h1);
  endfunction

  task automatic read_within(logic [15:0] address, int low, int high, string what, output int value);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    value = int'(data);
    if (response != OKAY)
      fail($sformatf("read of %s (%h) gave response %0d", what, address, response));
    else if (low == high && value != low)
      fail($sformatf("%s reads %0d, expected %0d", what, value, low));
    else if (value < low || value > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
  endtask

  // Counters: the drop reason and fragment count of an illegal packet are open, every other count is
  // exact. Expected values and bounds are in one table, so that one read serves every counter.
  task automatic check_counters_open();
    string names[6] = '{"IN_PACKETS", "OUT_FRAMES", "OUT_FRAGMENTS", "DROPPED", "ERRORED", "DISCARDED_BEATS"};
    string block_names[7] = '{"DROP_DISABLED", "DROP_INVALID_TUNNEL", "DROP_OVER_MTU", "DROP_MIN_MTU",
                              "ERR_LENGTH", "ERR_NBYTES", "ERR_MISSING_END"};
    int illegal;
    int dropped;
    int reasons;
    illegal = 0;
    dropped = 0;
    reasons = 0;
    for (int s = 0; s < 4; s++)
      illegal += free_packets[s];
    for (int n = 0; n < 31; n++) begin
      logic [15:0] address;
      string what;
      int low;
      int high;
      int value;
      if (n < 24) begin
        int s;
        int k;
        s = n / 6;
        k = n % 6;
        address = REG_SUBPORT_COUNTERS + 16'(32 * s + 4 * k);
        what = $sformatf("subport %0d %s", s, names[k]);
        low = sub_count[s][k];
        high = low + (k == OUT_FRAGMENTS ? free_frames[s] : k == DROPPED ? free_packets[s] : 0);
      end else begin
        address = REG_BLOCK_COUNTERS + 16'(4 * (n - 24));
        what = block_names[n - 24];
        low = block_count[n - 24];
        high = low + (n - 24 <= DROP_MIN_MTU ? illegal : 0);
      end
      read_within(address, low, high, what, value);
      if (n < 24 && n % 6 == DROPPED)
        dropped += value;
      if (n >= 24 && n - 24 <= DROP_MIN_MTU)
        reasons += value;
    end
    if (reasons != dropped)
      fail($sformatf("drop reasons add up to %0d, the subports dropped %0d", reasons, dropped));
  endtask

  task automatic report_case();
    int illegal;
    int with_frames;
    int frames;
    bit shown[string];
    illegal = 0;
    with_frames = 0;
    frames = 0;
    foreach (case_packets[i])
      if (case_packets[i].illegal) begin
        illegal++;
        if (case_packets[i].out_frames > 0)
          with_frames++;
        frames += case_packets[i].out_frames;
      end
    $display("illegal_profile: %s: %0d of %0d probes illegal, %0d of those sent (%0d frames), %0d cycles, %s",
             case_label, illegal, case_packets.size(), with_frames, frames, cyc - case_start,
             errors == case_errors ? "pass" : $sformatf("FAIL with %0d errors", errors - case_errors));
    if (case_first != "")
      $display("illegal_profile: first problem of an illegal packet: %s", case_first);

    // First problem of each profile and MTU that had one
    foreach (case_packets[i])
      if (case_packets[i].problem != "" && !shown.exists(case_packets[i].shape) && shown.num() < 12) begin
        shown[case_packets[i].shape] = 1'b1;
        $display("  packet %0d (%s, tm_len %0d, subport %0d): %s", case_packets[i].serial, case_packets[i].shape,
                 case_packets[i].length, case_packets[i].subport, case_packets[i].problem);
      end
  endtask

  // Packets on illegal profiles, each followed on its subport by a legal packet. Both resets come
  // before each case, so that a case that hangs a subport cannot hide the next one, and a case that
  // has failed stops waiting for its traffic soon after.
  task automatic run_illegal_profile();
    foreach (counter_written[t])
      counter_written[t] = 1'b0;
    for (int which = 0; which < ILLEGAL_CASES; which++) begin
      traffic_on = 1'b0;
      wait_cycles(2);
      script.delete();
      for (int s = 0; s < 4; s++)
        sub_queue[s].delete();
      bench_reset();
      case_label = case_name(which);
      case_first = "";
      case_errors = errors;
      case_packets.delete();
      case_tunnels.delete();
      case_start = cyc;
      idle_pct = 0;
      blocked_pct = 0;

      for (int round = 0; round < case_rounds(which) && errors == case_errors; round++) begin
        int waited;
        int after_error;
        plan_case(which, round);
        foreach (plan_address[i])
          write_ok(plan_address[i], plan_data[i]);
        plan_address.delete();
        plan_data.delete();
        wait_cycles(8);
        send_probes();

        traffic_on = 1'b1;
        waited = 0;
        after_error = 0;
        while (!scoreboard_empty() && waited < case_limit(which) && after_error < 400) begin
          @(negedge clk);
          waited++;
          if (errors > case_errors)
            after_error++;
        end
        if (!scoreboard_empty()) begin
          case_fail($sformatf("traffic not drained after %0d cycles", waited));
          for (int s = 0; s < 4; s++)
            if (expect_q[s].size() > 0)
              $display("  subport %0d: %0d beats to send, next %s", s, sub_queue[s].size(), frame_name(expect_q[s][0]));
        end
        traffic_on = 1'b0;
      end

      wait_cycles(100);
      check_counters_open();
      check_tunnel_counters(case_tunnels);
      report_case();
      case_label = "";
    end
  endtask

  initial begin
    wait (illegal_start);
    run_illegal_profile();
    illegal_done = 1'b1;
  end

  initial begin
    int response;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    for (int s = 0; s < 4; s++) begin
      current[s] = null;
      frame_open[s] = 1'b0;
      frame_failed[s] = 1'b0;
      frame_bytes[s] = 0;
      frame_beats[s] = 0;
      block_open[s] = 1'b0;
      last_frame_end[s] = 0;
    end
    clear_statistics();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    stim = new(seed);
    tables = new();
    drive_idle();
    clock_on = 1'b1;

    // Self-test of the model against the worked example of the interface specification
    if (checksum_update(16'h66EB, 16'h05DC, 16'h0001, 16'h2000) != 16'h410E)
      fail("model checksum does not give the worked example");

    bench_reset();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "frag_lanes": run_frag_lanes();
      "random": run_random();
      "followers": run_followers();
      "errors": begin
        run_errors();
        run_pairs();
      end
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "tables": run_tables();
      "set_df": run_set_df();
      "illegal_profile": begin
        illegal_start = 1'b1;
        wait (illegal_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d packets, %0d cycles, %0d errors", test_name, stim.serial, cyc, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    wait (clock_on);
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
