// Logic of ECO 1 (outer DF flag), one module for each kind of edit site. eco/eco1.tcl maps these
// onto kit cells (eco/eco1_map.ys) and places one copy for each site. Register outputs come in
// from the QN pins of the scan flops, so those inputs are active low (_qn).

// Tunnel table: configuration bit 28 as the entry cycle's forward select takes it
module eco1_config_bit (
  input  wire       forward_write_qn,
  input  wire       forward_last_qn,
  input  wire       write_result_qn,
  input  wire       last_result_qn,
  input  wire [3:0] entry_macro_qn,
  input  wire [3:0] macro_bit,
  output wire       config_bit
);
  wire macro_entry = |(~entry_macro_qn & macro_bit);
  assign config_bit = ~forward_write_qn ? ~write_result_qn : ~forward_last_qn ? ~last_result_qn : macro_entry;
endmodule

// Plan: SET_DF from the entry cycle, and DF written for the packet
module eco1_plan (
  input  wire config_valid,
  input  wire config_bit,
  input  wire set_df_qn,
  input  wire ipv6_qn,
  input  wire frag,
  output wire set_df_d,
  output wire df
);
  assign set_df_d = config_valid ? config_bit : ~set_df_qn;
  assign df = ~set_df_qn & ipv6_qn & ~frag;
endmodule

// Skid queue: DF of the head entry, by the one-hot head slot
module eco1_head (
  input  wire [4:0] head_slot_qn,
  input  wire [4:0] entry_df_qn,
  output wire       head_df
);
  assign head_df = |(~head_slot_qn & ~entry_df_qn);
endmodule

// Frame engine: the packet copy of DF and the issued beat's DF
module eco1_engine (
  input  wire picked,
  input  wire active_qn,
  input  wire active_data_qn,
  input  wire dropping_qn,
  input  wire head_present_qn,
  input  wire head_start_qn,
  input  wire head_plan_ready_qn,
  input  wire head_drop_qn,
  input  wire head_df,
  input  wire kept_df_qn,
  output wire kept_df_d,
  output wire beat_df
);
  wire start_send = active_qn & dropping_qn & ~head_present_qn & ~head_start_qn & ~head_plan_ready_qn & head_drop_qn;
  wire load = picked & (~active_qn | start_send);
  assign beat_df = ~active_data_qn ? ~kept_df_qn : head_df;
  assign kept_df_d = load ? beat_df : ~kept_df_qn;
endmodule

// Scheduler: DF of the picked beat, and the identification with DF's checksum share (0x4000)
module eco1_issue (
  input  wire [3:0]  picked,
  input  wire [3:0]  beat_df,
  input  wire [15:0] ident_d,
  output wire        df_d,
  output wire [15:0] check_d
);
  wire [15:0] share = {1'b0, df_d, 14'd0};
  wire [15:0] generate_bits = ident_d & share;
  wire [15:0] propagate_bits = ident_d ^ share;
  reg  [15:0] group_generate;
  reg  [15:0] group_propagate;
  reg  [15:0] carry;
  integer span;
  integer i;

  assign df_d = |(picked & beat_df);

  always @* begin
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (span = 1; span < 16; span = 2 * span) begin
      for (i = 15; i >= span; i = i - 1) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    carry[0] = group_generate[15];
    for (i = 1; i < 16; i = i + 1) begin
      carry[i] = group_generate[i - 1] | (group_propagate[i - 1] & group_generate[15]);
    end
  end

  assign check_d = propagate_bits ^ carry;
endmodule

// Header builder: the flags byte's DF bit in the header-read register
module eco1_flags (
  input  wire ipv6_qn,
  input  wire df_qn,
  output wire d
);
  assign d = ipv6_qn & ~df_qn;
endmodule

// Header builder: DF into bit 6 of a lane that can hold the flags byte. The term comes from
// registers alone and meets the lane's late logic in the last gate.
module eco1_lane (
  input  wire old_d,
  input  wire tlen_high_qn,
  input  wire tlen_low_qn,
  input  wire enable_qn,
  input  wire pair_qn,
  input  wire df_bit_qn,
  output wire d
);
  wire term = tlen_high_qn & tlen_low_qn & ~enable_qn & ~pair_qn & ~df_bit_qn;
  assign d = old_d | term;
endmodule

// Register block: the ID read gives 0x53450002
module eco1_id (
  input  wire        old_d0,
  input  wire        old_d1,
  input  wire        execute_qn,
  input  wire [13:0] address_qn,
  input  wire        write_qn,
  output wire        d0,
  output wire        d1
);
  wire id_read = ~execute_qn & (&address_qn) & write_qn;
  assign d0 = old_d0 & ~id_read;
  assign d1 = old_d1 | id_read;
endmodule
