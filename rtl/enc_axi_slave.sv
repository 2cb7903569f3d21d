// AXI4-Lite slave on clk_axi. It takes one transaction at a time, hands it to
// the core domain as a request held until the core acknowledges it, and turns
// the core's answer into the write or read response. While the core is in
// reset it takes nothing, and a transaction already taken ends with SLVERR.
module enc_axi_slave (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        rst_n,
  input  logic        test_mode,
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  output logic        request_strobe_full,
  input  logic        core_idle,
  input  logic        core_ack,
  input  logic [31:0] core_data,
  input  logic        core_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Core reset status, sampled every clk_axi cycle
  logic core_in_reset;

  always_ff @(posedge clk_axi) begin
    core_in_reset <= ~rst_n;
  end

  // Transaction choice, writes first after reset
  logic last_was_write;
  logic can_take;
  logic take_write;
  logic take_read;
  logic responding;
  logic answer;
  logic answer_error;

  assign responding = axil_bvalid | axil_rvalid;
  assign can_take = ~request & ~responding & ~core_in_reset & core_idle;
  assign take_write = can_take & axil_awvalid & axil_wvalid & ~(axil_arvalid & last_was_write);
  assign take_read = can_take & axil_arvalid & ~take_write;
  assign answer = request & (core_in_reset | core_ack);
  assign answer_error = core_in_reset | core_error;

  // Handshake and response
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
      axil_rvalid <= 1'b0;
      axil_rresp <= RESP_OKAY;
      request <= 1'b0;
      last_was_write <= 1'b0;
    end else begin
      axil_awready <= take_write;
      axil_wready <= take_write;
      axil_arready <= take_read;

      if (take_write | take_read) begin
        request <= 1'b1;
        last_was_write <= take_write;
      end else if (answer) begin
        request <= 1'b0;
      end

      if (answer && request_write) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= answer_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end

      if (answer && !request_write) begin
        axil_rvalid <= 1'b1;
        axil_rresp <= answer_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  // Read data holds from one read response to the next
  always_ff @(posedge clk_axi) begin
    if (answer && !request_write) begin
      axil_rdata <= answer_error ? 32'd0 : core_data;
    end
  end

  // Request registers. They load in every cycle in which a transaction could
  // be taken, so the gate enable comes from flops rather than from the AXI
  // valid inputs. The core reads them only while the request is held, and
  // then nothing can be taken.
  logic request_clock;
  logic rst_axi_n_q;

  always_ff @(posedge clk_axi) begin
    rst_axi_n_q <= rst_axi_n;
  end

  enc_clock_gate u_request_gate (
    .clk(clk_axi),
    .enable(can_take),
    .test_mode(test_mode),
    .rst_n(rst_axi_n_q),
    .gclk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= take_write;
    request_address <= take_write ? axil_awaddr[15:2] : axil_araddr[15:2];
    request_data <= axil_wdata;
    request_strobe_full <= axil_wstrb == 4'b1111;
  end

endmodule
