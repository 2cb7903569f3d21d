// Core side of the register interface. It copies each request from the AXI
// slave into its own registers, decodes it, carries out register accesses at
// once and table accesses through the tunnel table or header cache, and holds
// its acknowledge until the slave drops the request. A request copied here is
// finished even if the slave is reset meanwhile.
module enc_csr
  import enc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               request,
  input  logic                               request_write,
  input  logic [13:0]                        request_address,
  input  logic [31:0]                        request_data,
  input  logic                               request_strobe_full,
  output logic                               core_idle,
  output logic                               core_ack,
  output logic [31:0]                        core_data,
  output logic                               core_error,
  output logic                               ctrl_enable,
  output logic                               profile_write,
  output logic [3:0]                         profile_write_index,
  output profile_t                           profile_write_data,
  output logic                               drain_write,
  input  logic [SUBPORTS-1:0]                drain_busy,
  input  logic [SUBPORTS-1:0][5:0][31:0]     subport_counts,
  input  logic [6:0][31:0]                   block_counts,
  output logic                               tt_acc_valid,
  output logic                               tt_acc_write,
  output logic [9:0]                         tt_acc_word,
  output logic [31:0]                        tt_acc_wdata,
  input  logic                               tt_acc_done,
  input  logic [31:0]                        tt_acc_rdata,
  output logic                               hc_acc_valid,
  output logic                               hc_acc_write,
  output logic [12:0]                        hc_acc_word,
  output logic [31:0]                        hc_acc_wdata,
  input  logic                               hc_acc_done,
  input  logic [31:0]                        hc_acc_rdata
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE,
    RESPOND
  } state_t;

  state_t state;
  logic   take;

  assign take = state == IDLE && request;
  assign core_idle = state == IDLE;
  assign core_ack = state == RESPOND;

  // Own copy of the request
  logic        copy_clock;
  logic        copy_write;
  logic [15:0] copy_address;
  logic [31:0] copy_data;
  logic        copy_strobe_full;

  enc_clock_gate u_copy_gate (
    .clk(clk),
    .enable(take),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_write <= request_write;
    copy_address <= {request_address, 2'b00};
    copy_data <= request_data;
    copy_strobe_full <= request_strobe_full;
  end

  // Address decode
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_drain;
  logic       hit_subport;
  logic       hit_block;
  logic       hit_profile;
  logic       hit_tunnel;
  logic       hit_template;
  logic [1:0] counter_subport;
  logic [2:0] counter_index;
  logic [3:0] profile_index;
  logic       read_only;
  logic       access_error;

  assign counter_subport = copy_address[6:5];
  assign counter_index = copy_address[4:2];
  assign profile_index = copy_address[5:2];

  assign hit_id = copy_address == ADDR_ID;
  assign hit_ctrl = copy_address == ADDR_CTRL;
  assign hit_drain = copy_address == ADDR_DRAIN;
  assign hit_subport = copy_address[15:7] == ADDR_SUBPORT_STATS[15:7] && counter_index < 3'd6;
  assign hit_block = copy_address[15:5] == ADDR_GLOBAL_STATS[15:5] && counter_index < 3'd7;
  assign hit_profile = copy_address[15:6] == ADDR_PROFILE[15:6];
  assign hit_tunnel = copy_address[15:12] == ADDR_TUNNEL[15:12];
  assign hit_template = copy_address[15] == ADDR_TEMPLATE[15];

  assign read_only = hit_id | hit_subport | hit_block;
  assign access_error = ~(read_only | hit_ctrl | hit_drain | hit_profile | hit_tunnel | hit_template)
                      | (copy_write & (read_only | ~copy_strobe_full));

  // Register read
  profile_t         profiles [PROFILES];
  logic [31:0]      read_data;
  logic [5:0][31:0] subport_row;

  assign subport_row = subport_counts[counter_subport];

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_data[0] = ctrl_enable;
    end
    if (hit_drain) begin
      read_data[SUBPORTS-1:0] = drain_busy;
    end
    if (hit_subport) begin
      read_data = subport_row[counter_index];
    end
    if (hit_block) begin
      read_data = block_counts[counter_index];
    end
    if (hit_profile) begin
      read_data[PROFILE_BITS-1:0] = profiles[profile_index];
    end
  end

  // Request sequence
  logic execute;
  logic table_done;

  assign execute = state == EXECUTE;
  assign table_done = tt_acc_done | hc_acc_done;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state <= IDLE;
      tt_acc_valid <= 1'b0;
      hc_acc_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!access_error && (hit_tunnel || hit_template)) begin
            state <= TABLE;
            tt_acc_valid <= hit_tunnel;
            hc_acc_valid <= hit_template;
          end else begin
            state <= RESPOND;
          end
        end
        TABLE: begin
          if (table_done) begin
            state <= RESPOND;
            tt_acc_valid <= 1'b0;
            hc_acc_valid <= 1'b0;
          end
        end
        RESPOND: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      core_data <= access_error ? 32'd0 : read_data;
      core_error <= access_error;
    end else if (state == TABLE && table_done) begin
      core_data <= tt_acc_done ? tt_acc_rdata : hc_acc_rdata;
      core_error <= 1'b0;
    end
  end

  // Table access requests
  assign tt_acc_write = copy_write;
  assign tt_acc_word = copy_address[11:2];
  assign tt_acc_wdata = copy_data;
  assign hc_acc_write = copy_write;
  assign hc_acc_word = copy_address[14:2];
  assign hc_acc_wdata = copy_data;

  // Register writes
  logic register_write;

  assign register_write = execute & copy_write & ~access_error;
  assign drain_write = register_write & hit_drain;

  logic ctrl_clock;

  enc_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(register_write & hit_ctrl),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .gclk(ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (!rst_n_q) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= copy_data[0];
    end
  end

  // The plan keeps its own copy of the profiles, written here at the same time
  assign profile_write = register_write & hit_profile;
  assign profile_write_index = profile_index;
  assign profile_write_data = copy_data[PROFILE_BITS-1:0];

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    logic profile_clock;

    enc_clock_gate u_profile_gate (
      .clk(clk),
      .enable(register_write && hit_profile && profile_index == 4'(p)),
      .test_mode(test_mode),
      .rst_n(rst_n_q),
      .gclk(profile_clock)
    );

    profile_t profile;

    always_ff @(posedge profile_clock) begin
      if (!rst_n_q) begin
        profile <= '0;
      end else begin
        profile <= copy_data[PROFILE_BITS-1:0];
      end
    end

    assign profiles[p] = profile;
  end

endmodule
