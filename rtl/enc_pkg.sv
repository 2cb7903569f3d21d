// Shared widths, table layouts and register map of sundew_enc
package enc_pkg;

  // Stream geometry
  localparam int BEAT_BYTES = 64;
  localparam int BEAT_BITS = 512;
  localparam int SUBPORTS = 4;

  // Tables
  localparam int PROFILES = 16;

  // Tunnel entry, one 64-bit word of the tunnel table
  typedef struct packed {
    logic [2:0]  reserved;
    logic        set_df;
    logic        frag_enable;
    logic        valid;
    logic [3:0]  profile;
    logic [7:0]  template_ptr;
    logic [13:0] mtu;
    logic [31:0] counter;
  } tunnel_entry_t;

  // Profile entry, shared by the templates of one stack shape
  typedef struct packed {
    logic        tlen_enable;
    logic [6:0]  tlen_offset;
    logic        ipv6;
    logic [6:0]  ip_offset;
    logic [7:0]  hdr_len;
  } profile_t;

  localparam int PROFILE_BITS = $bits(profile_t);

  // Drop reasons, one-hot on the statistics event bundle
  localparam int DROP_DISABLED = 0;
  localparam int DROP_INVALID_TUNNEL = 1;
  localparam int DROP_OVER_MTU = 2;
  localparam int DROP_MIN_MTU = 3;

  // Statistics events, one-cycle pulses in the clk domain
  typedef struct packed {
    logic [3:0] in_packet;
    logic [3:0] out_frame;
    logic [3:0] out_fragment;
    logic [3:0] dropped;
    logic [3:0] errored;
    logic [3:0] discarded_beat;
    logic [3:0] packet_done;
    logic [3:0] drop_reason;
    logic       err_length;
    logic       err_nbytes;
    logic       err_missing_end;
  } stat_events_t;

  // Register map, byte addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_DRAIN = 16'h0008;
  localparam logic [15:0] ADDR_SUBPORT_STATS = 16'h0100;
  localparam logic [15:0] ADDR_GLOBAL_STATS = 16'h0180;
  localparam logic [15:0] ADDR_PROFILE = 16'h0400;
  localparam logic [15:0] ADDR_TUNNEL = 16'h1000;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h5345_0002;

  // Bounded wait for an AXI table access before the pipeline makes a free slot
  localparam int ACCESS_WAIT_LIMIT = 16;

endpackage
