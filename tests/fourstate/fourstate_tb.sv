// Four-state reset check: no control output of sundew_enc is unknown once reset has acted
`timescale 1ns/1ps

module fourstate_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int RESET_AXI_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int WAIT_LIMIT = 100;

  // Register addresses and test values
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_PROFILE = 16'h0400;
  localparam logic [15:0] ADDR_TUNNEL = 16'h1000;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h5345_0002;

  localparam int TUNNEL = 5;
  localparam int TEMPLATE = 3;
  localparam int HDR_LEN = 34;
  localparam int IP_OFFSET = 14;
  localparam int MTU = 1500;
  localparam int PACKET_BYTES = 100;
  localparam int FRAME_BYTES = HDR_LEN + PACKET_BYTES;

  logic         clk;
  logic         clk_axi;
  logic         rst_n;
  logic         rst_axi_n;

  logic         tm_valid;
  logic [3:0]   tm_ready;
  logic [1:0]   tm_subport;
  logic         tm_sop;
  logic         tm_eop;
  logic [6:0]   tm_nbytes;
  logic [511:0] tm_data;
  logic [8:0]   tm_tunnel;
  logic [13:0]  tm_len;

  logic         mac_valid;
  logic [1:0]   mac_subport;
  logic         mac_sop;
  logic         mac_eop;
  logic [6:0]   mac_nbytes;
  logic [511:0] mac_data;
  logic         mac_err;

  logic [15:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [15:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sundew_enc dut (.*);

  // Clocks: clk_axi rises on every other rising edge of clk
  initial begin
    clk = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #0.5;
      clk = 1'b0;
    end
  end

  // Control outputs under watch
  localparam int WATCHED = 15;

  string watched_name [WATCHED] = '{
    "tm_ready", "mac_valid", "mac_sop", "mac_eop", "mac_err", "mac_subport", "mac_nbytes",
    "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp", "axil_arready", "axil_rvalid",
    "axil_rresp", "scan_out"
  };

  function automatic logic unknown_bits(int index);
    case (index)
      0: return ^tm_ready;
      1: return ^mac_valid;
      2: return ^mac_sop;
      3: return ^mac_eop;
      4: return ^mac_err;
      5: return ^mac_subport;
      6: return ^mac_nbytes;
      7: return ^axil_awready;
      8: return ^axil_wready;
      9: return ^axil_bvalid;
      10: return ^axil_bresp;
      11: return ^axil_arready;
      12: return ^axil_rvalid;
      13: return ^axil_rresp;
      default: return ^scan_out;
    endcase
  endfunction

  // Sampling in the middle of every clk cycle, once both domains have seen a reset edge
  bit  watching;
  bit  in_reset;
  int  cycle;
  int  watched_cycles;
  int  unknown_cycles [WATCHED];
  int  first_unknown [WATCHED];
  bit  first_in_reset [WATCHED];

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      first_unknown[i] = -1;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (watching) begin
      watched_cycles++;
      for (int i = 0; i < WATCHED; i++) begin
        if (unknown_bits(i) === 1'bx) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            first_in_reset[i] = in_reset;
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  // Frames seen at the MAC port
  int mac_beats;
  int mac_frames;
  int mac_bytes;
  int mac_errors;
  int mac_data_unknown;

  always @(negedge clk) begin
    if (watching && mac_valid === 1'b1) begin
      mac_beats++;
      mac_bytes += mac_nbytes;
      if (mac_sop === 1'b1) begin
        mac_frames++;
      end
      if (mac_err === 1'b1) begin
        mac_errors++;
      end
      for (int k = 0; k < 64; k++) begin
        if (k < mac_nbytes && ^mac_data[8*k +: 8] === 1'bx) begin
          mac_data_unknown++;
          break;
        end
      end
    end
  end

  // Results
  int passed;
  int failed;

  function automatic void report(bit ok, string name, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  // AXI4-Lite master; every change is made in the middle of a clk cycle
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit handshake;
    int waited;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'b1111;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      handshake = (axil_awready === 1'b1) && (axil_wready === 1'b1);
      waited++;
    end while (!handshake && waited < WAIT_LIMIT);
    @(negedge clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (axil_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk_axi);
      waited++;
    end
    response = (waited < WAIT_LIMIT) ? axil_bresp : 2'bxx;
    @(negedge clk);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit handshake;
    int waited;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      handshake = (axil_arready === 1'b1);
      waited++;
    end while (!handshake && waited < WAIT_LIMIT);
    @(negedge clk);
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk_axi);
      waited++;
    end
    data = axil_rdata;
    response = (waited < WAIT_LIMIT) ? axil_rresp : 2'bxx;
    @(negedge clk);
  endtask

  // One TM beat, offered until its subport is ready
  int beats_refused;

  task automatic tm_beat(input int subport, input bit sop, input bit eop, input int nbytes, input int first_byte);
    bit taken;
    int waited;
    tm_valid = 1'b1;
    tm_subport = 2'(subport);
    tm_sop = sop;
    tm_eop = eop;
    tm_nbytes = 7'(nbytes);
    tm_tunnel = 9'(TUNNEL);
    tm_len = 14'(PACKET_BYTES);
    for (int k = 0; k < 64; k++) begin
      tm_data[8*k +: 8] = (k < nbytes) ? 8'(first_byte + k) : 8'h00;
    end
    waited = 0;
    do begin
      @(posedge clk);
      taken = (tm_ready[subport] === 1'b1);
      waited++;
    end while (!taken && waited < WAIT_LIMIT);
    beats_refused += !taken;
    @(negedge clk);
    tm_valid = 1'b0;
  endtask

  // Idle levels, driven once the resets end
  task automatic drive_idle();
    tm_valid = 1'b0;
    tm_subport = 2'd0;
    tm_sop = 1'b0;
    tm_eop = 1'b0;
    tm_nbytes = 7'd64;
    tm_data = '0;
    tm_tunnel = '0;
    tm_len = '0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = 4'b0000;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL watchdog no end after %0d cycles", WATCHDOG_CYCLES);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

  logic [1:0]  response;
  logic [31:0] data;
  logic [1:0]  write_response;
  int          write_errors;

  initial begin
    // Every input unknown, resets asserted
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    in_reset = 1'b1;
    {tm_valid, tm_subport, tm_sop, tm_eop, tm_nbytes, tm_data, tm_tunnel, tm_len} = 'x;
    {axil_awaddr, axil_awvalid, axil_wdata, axil_wstrb, axil_wvalid, axil_bready} = 'x;
    {axil_araddr, axil_arvalid, axil_rready} = 'x;
    {scan_en, test_mode, scan_in} = 'x;

    // Watch from the first edge of each clock in reset
    @(posedge clk_axi);
    @(negedge clk);
    watching = 1'b1;
    repeat (RESET_AXI_CYCLES - 1) @(posedge clk_axi);
    @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    in_reset = 1'b0;
    drive_idle();

    repeat (IDLE_CYCLES) @(negedge clk);

    // Profile 0, tunnel 5 on template 3, then ENABLE
    write_errors = 0;
    axi_write(ADDR_PROFILE, 32'(HDR_LEN) | (32'(IP_OFFSET) << 8), write_response);
    write_errors += (write_response != 2'b00);
    axi_write(ADDR_TUNNEL + 16'(8 * TUNNEL), 32'h0000_1234, write_response);
    write_errors += (write_response != 2'b00);
    axi_write(ADDR_TUNNEL + 16'(8 * TUNNEL + 4), 32'(MTU) | (32'(TEMPLATE) << 14) | (32'd1 << 26), write_response);
    write_errors += (write_response != 2'b00);
    for (int word = 0; word < 12; word++) begin
      axi_write(ADDR_TEMPLATE + 16'(128 * TEMPLATE + 4 * word), {8'(4 * word + 3), 8'(4 * word + 2), 8'(4 * word + 1), 8'(4 * word)}, write_response);
      write_errors += (write_response != 2'b00);
    end
    axi_write(ADDR_CTRL, 32'd1, write_response);
    write_errors += (write_response != 2'b00);
    report(write_errors == 0, "axi_writes", $sformatf("%0d of 16 writes answered other than OKAY", write_errors));

    // One AXI read after reset
    axi_read(ADDR_ID, data, response);
    report(data === ID_VALUE && response === 2'b00, "axi_read", $sformatf("ID read 0x%08h response %b", data, response));

    // One packet of two beats on subport 1
    tm_beat(1, 1'b1, 1'b0, 64, 0);
    tm_beat(1, 1'b0, 1'b1, PACKET_BYTES - 64, 64);
    drive_idle();
    repeat (100) @(negedge clk);

    report(beats_refused == 0, "tm_transfer", $sformatf("%0d of 2 beats not taken within %0d cycles", beats_refused, WAIT_LIMIT));
    report(mac_frames == 1 && mac_bytes == FRAME_BYTES && mac_errors == 0, "packet",
           $sformatf("%0d frames, %0d beats, %0d bytes (expected 1 frame of %0d bytes), %0d with mac_err",
                     mac_frames, mac_beats, mac_bytes, FRAME_BYTES, mac_errors));

    // Unknown control outputs
    for (int i = 0; i < WATCHED; i++) begin
      if (first_unknown[i] < 0) begin
        report(1'b1, watched_name[i], $sformatf("known in all %0d cycles watched", watched_cycles));
      end else if (first_in_reset[i]) begin
        report(1'b0, watched_name[i], $sformatf("unknown in %0d cycles, first in cycle %0d (in reset)",
                                                unknown_cycles[i], first_unknown[i]));
      end else begin
        report(1'b0, watched_name[i], $sformatf("unknown in %0d cycles, first in cycle %0d (after reset)",
                                                unknown_cycles[i], first_unknown[i]));
      end
    end
    if (mac_data_unknown != 0) begin
      $display("NOTE mac_data had unknown valid bytes in %0d beats", mac_data_unknown);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
