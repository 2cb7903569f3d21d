// Header cache: 256 templates of 128 bytes in eight 256x128 SRAMs, two banks
// of four. The issue stage reads one half of a template, and the bank mux
// output is registered before the header builder uses it. AXI accesses take a
// cycle in which their bank is not read. Template writes collect three words
// in a staging register and write all 16 bytes with the fourth.
module enc_header_cache
  import enc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic [1:0]    rd_read,
  input  logic [7:0]    rd_template,
  input  logic [1:0]    rd_want,
  output logic [511:0]  rd_data,
  output logic [1:0]    rd_block,
  input  logic          acc_valid,
  input  logic          acc_write,
  input  logic [12:0]   acc_word,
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

  localparam int BANKS = 2;
  localparam int COLUMNS = 4;
  localparam int WAIT_BITS = $clog2(ACCESS_WAIT_LIMIT);

  // Access decode
  logic       access_bank;
  logic [1:0] access_column;
  logic [1:0] access_offset;
  logic [7:0] access_row;
  logic       access_commit;
  logic       access_stage;
  logic       access_needs_bank;

  assign access_row = acc_word[12:5];
  assign access_bank = acc_word[4];
  assign access_column = acc_word[3:2];
  assign access_offset = acc_word[1:0];
  assign access_commit = acc_write && access_offset == 2'd3;
  assign access_stage = acc_write && access_offset != 2'd3;
  assign access_needs_bank = ~acc_write | access_commit;

  // Bank arbitration, header reads first
  logic [BANKS-1:0]     bank_read;
  logic                 access_busy;
  logic                 access_go;
  logic                 access_waiting;
  logic                 read_pending;
  logic                 read_select;
  logic [WAIT_BITS-1:0] wait_count;

  assign bank_read = rd_read;
  // The access looks at the halves the engines may read rather than at the
  // pick, so the macro row select does not wait for the round robin
  assign access_go = acc_valid & ~access_busy & (~access_needs_bank | ~rd_want[access_bank]);
  assign access_waiting = acc_valid & ~access_busy & ~access_go;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      access_busy <= 1'b0;
      read_pending <= 1'b0;
      read_select <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      if (access_go) begin
        access_busy <= 1'b1;
      end else if (acc_done) begin
        access_busy <= 1'b0;
      end
      read_pending <= access_go & ~acc_write;
      read_select <= read_pending;
      acc_done <= (access_go & acc_write) | read_select;
    end
  end

  // rd_block is high for one cycle, and the access then finds its bank free
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wait_count <= '0;
      rd_block <= '0;
    end else begin
      rd_block <= '0;
      if (access_waiting && wait_count == WAIT_BITS'(ACCESS_WAIT_LIMIT - 1)) begin
        rd_block[access_bank] <= 1'b1;
      end
      if (!access_waiting || wait_count == WAIT_BITS'(ACCESS_WAIT_LIMIT - 1)) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // Staging register, kept through both resets
  logic        staging_clock;
  logic [95:0] staging;

  // A staging write needs no bank, so its enable leaves out the header read
  logic staging_load;

  assign staging_load = acc_valid & ~access_busy & access_stage;

  enc_clock_gate u_staging_gate (
    .clk(clk),
    .enable(staging_load),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(staging_clock)
  );

  // The gate is open during reset, so the enable is repeated on the data side
  always_ff @(posedge staging_clock) begin
    for (int k = 0; k < 3; k++) begin
      if (staging_load && access_offset == 2'(k)) begin
        staging[32*k +: 32] <= acc_wdata;
      end
    end
  end

  // SRAMs
  logic [BANKS-1:0][COLUMNS-1:0][127:0] macro_data;
  logic [COLUMNS-1:0]                   high_access;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar w = 0; w < COLUMNS; w++) begin : g_column
      logic access_here;

      assign access_here = access_go && access_needs_bank && access_bank == 1'(b) && access_column == 2'(w);
      if (b == 1) begin : g_high
        assign high_access[w] = access_here;
      end

      enc_sram_256x128 u_sram (
        .clk(clk),
        .enable(bank_read[b] | access_here),
        .write(access_here & acc_write),
        .row(access_here ? access_row : rd_template),
        .write_data({acc_wdata, staging}),
        .read_data(macro_data[b][w])
      );
    end
  end

  // Header register behind the bank mux
  logic                 header_valid;
  logic [COLUMNS-1:0]   half_select;
  logic [511:0]         rd_next;
  logic                 header_clock;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= |rd_read;
    end
  end

  // Each column gets its own bank select, placed at its channel mouth, so
  // one flop does not drive 512 mux selects along the whole row. The inputs
  // differ by the column's access enable, which only counts in cycles without
  // a header read, so synthesis keeps the four flops apart.
  for (genvar w = 0; w < COLUMNS; w++) begin : g_half_select
    always_ff @(posedge clk) begin
      half_select[w] <= bank_read[1] | (~bank_read[0] & high_access[w]);
    end

    assign rd_next[128*w +: 128] = half_select[w] ? macro_data[1][w] : macro_data[0][w];
  end

  enc_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_valid),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    rd_data <= rd_next;
  end

  // AXI read data in two steps, so the macro output is not carried across the row in one cycle:
  // first one word per column next to its macros, then the column's word
  logic [COLUMNS-1:0][31:0] column_word;

  // The request address holds still for the whole access, so the word
  // select can be registered in the macro cycle. This keeps the wire from
  // the register block off the path from the macro outputs. Each column has
  // its own select flops, cleared when the access is not to that column,
  // so they stay apart in synthesis and sit next to their column's muxes.
  // Only the addressed column's word is used.
  for (genvar w = 0; w < COLUMNS; w++) begin : g_column_word
    logic [31:0] bank_word [BANKS];
    logic        column_hit;
    logic        read_bank;
    logic [1:0]  read_offset;

    assign column_hit = access_column == 2'(w);

    always_ff @(posedge clk) begin
      read_bank <= access_bank & column_hit;
      read_offset <= access_offset & {2{column_hit}};
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_word
      assign bank_word[b] = macro_data[b][w][32*read_offset +: 32];
    end

    always_ff @(posedge clk) begin
      if (read_pending) begin
        column_word[w] <= read_bank ? bank_word[1] : bank_word[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_select) begin
      acc_rdata <= column_word[access_column];
    end
  end

endmodule
