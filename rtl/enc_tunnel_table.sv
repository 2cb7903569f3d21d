// Tunnel table: 512 entries of 64 bits in four register files, with the
// identifier counter's read-modify-write. A lookup or an AXI access reads its
// row in the lookup stage, takes the entry from the macro or forwards it from
// one of the two operations before it, and writes the result back from a
// register. AXI accesses use free lookup slots and run down the same pipeline,
// so forwarding orders them with lookups and no write is lost to a write-back.
// The configuration half of a looked-up entry also leaves in the entry cycle,
// a cycle before the identifier, so that the plan can start on it early.
module enc_tunnel_table
  import enc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          lookup_valid,
  input  logic [8:0]    lookup_tunnel,
  output logic          lookup_config_valid,
  output logic [31:0]   lookup_config,
  output logic          lookup_entry_valid,
  output tunnel_entry_t lookup_entry,
  output logic          lookup_hold,
  input  logic          acc_valid,
  input  logic          acc_write,
  input  logic [9:0]    acc_word,
  input  logic [31:0]   acc_wdata,
  output logic          acc_done,
  output logic [31:0]   acc_rdata
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  localparam int MACROS = 4;
  localparam int WAIT_BITS = $clog2(ACCESS_WAIT_LIMIT);
  localparam logic [63:0] COUNTER_MASK = 64'h0000_0000_ffff_ffff;

  // Slot arbitration
  logic                 access_busy;
  logic                 access_take;
  logic                 access_waiting;
  logic                 read_valid;
  logic [8:0]           read_tunnel;
  logic [WAIT_BITS-1:0] wait_count;

  assign access_take = acc_valid & ~access_busy & ~lookup_valid;
  assign access_waiting = acc_valid & ~access_busy & lookup_valid;
  assign read_valid = lookup_valid | access_take;
  assign read_tunnel = lookup_valid ? lookup_tunnel : acc_word[9:1];

  // The access request stays up until acc_done, so busy keeps it from being taken twice
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      access_busy <= 1'b0;
    end else if (access_take) begin
      access_busy <= 1'b1;
    end else if (acc_done) begin
      access_busy <= 1'b0;
    end
  end

  // One cycle of hold makes one free slot two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wait_count <= '0;
      lookup_hold <= 1'b0;
    end else begin
      lookup_hold <= access_waiting && (wait_count == WAIT_BITS'(ACCESS_WAIT_LIMIT - 1));
      if (!access_waiting || wait_count == WAIT_BITS'(ACCESS_WAIT_LIMIT - 1)) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // Entry stage registers
  logic       entry_valid;
  logic       entry_lookup;
  logic [8:0] entry_tunnel;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_lookup <= lookup_valid;
    entry_tunnel <= read_tunnel;
  end

  // Register files
  logic [MACROS-1:0]      macro_read;
  logic [MACROS-1:0]      macro_write;
  logic [MACROS-1:0][63:0] macro_data;
  logic                   write_valid;
  logic                   write_update;
  logic [8:0]             write_tunnel;
  tunnel_entry_t          write_result;
  logic [63:0]            write_mask;
  logic                   write_whole;

  assign write_mask = write_whole ? '1 : COUNTER_MASK;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign macro_read[m] = read_valid && read_tunnel[8:7] == 2'(m);
    assign macro_write[m] = write_valid && write_update && write_tunnel[8:7] == 2'(m);

    enc_regfile_128x64 u_regfile (
      .clk(clk),
      .read_enable(macro_read[m]),
      .read_row(read_tunnel[6:0]),
      .read_data(macro_data[m]),
      .write_enable(macro_write[m]),
      .write_row(write_tunnel[6:0]),
      .write_data(write_result),
      .write_mask(write_mask)
    );
  end

  // Entry select and forwarding, newest operation first. The tunnel compares
  // are made in the lookup stage against the operations that will be one and
  // two slots ahead, so the entry stage gets its forward select from flops.
  logic          forward_write;
  logic          forward_last;
  tunnel_entry_t last_result;
  tunnel_entry_t current_entry;
  tunnel_entry_t next_result;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      forward_write <= 1'b0;
      forward_last <= 1'b0;
    end else begin
      forward_write <= entry_valid && entry_tunnel == read_tunnel;
      forward_last <= write_valid && write_tunnel == read_tunnel;
    end
  end

  // The macro select is kept one-hot, one flop beside each macro, so that a
  // single tunnel bit does not steer all 64 bits of the 4:1 select across the
  // macro stack.
  logic [MACROS-1:0] entry_macro;
  tunnel_entry_t     macro_entry;

  always_ff @(posedge clk) begin
    entry_macro <= macro_read;
  end

  always_comb begin
    macro_entry = '0;
    for (int m = 0; m < MACROS; m++) begin
      macro_entry = macro_entry | (entry_macro[m] ? macro_data[m] : 64'd0);
    end
  end

  always_comb begin
    if (forward_write) begin
      current_entry = write_result;
    end else if (forward_last) begin
      current_entry = last_result;
    end else begin
      current_entry = macro_entry;
    end
  end

  assign lookup_config_valid = entry_valid & entry_lookup;
  assign lookup_config = current_entry[63:32];

  // Counter increment or AXI word merge
  always_comb begin
    next_result = current_entry;
    if (entry_lookup) begin
      next_result.counter = current_entry.counter + 32'd1;
    end else if (acc_write && !acc_word[0]) begin
      next_result[31:0] = acc_wdata;
    end else if (acc_write) begin
      next_result[63:32] = acc_wdata;
    end
  end

  // Write-back stage
  logic        write_clock;
  logic [31:0] write_identifier;

  enc_clock_gate u_write_gate (
    .clk(clk),
    .enable(entry_valid),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(write_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lookup_entry_valid <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      lookup_entry_valid <= entry_valid & entry_lookup;
      acc_done <= entry_valid & ~entry_lookup;
    end
  end

  always_ff @(posedge write_clock) begin
    write_update <= entry_lookup | acc_write;
    write_whole <= ~entry_lookup;
    write_tunnel <= entry_tunnel;
    write_result <= next_result;
    write_identifier <= current_entry.counter;
  end

  assign write_valid = lookup_entry_valid | acc_done;
  assign lookup_entry = {write_result[63:32], write_identifier};
  assign acc_rdata = acc_word[0] ? write_result[63:32] : write_result[31:0];

  // Second forwarding source: the row written at the last edge, which a read
  // sampled at that same edge missed
  logic last_clock;

  enc_clock_gate u_last_gate (
    .clk(clk),
    .enable(write_valid),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_result <= write_result;
  end

endmodule
