// Skid queue of one subport
//
// Beats enter in the lookup cycle and leave when the scheduler pops the head.
// An entry counts as used from the cycle its beat is accepted at the port, and
// tm_ready is registered from the count after that cycle's accept and pop. A
// start beat gets its plan two cycles after it is written, and carries a
// plan-ready bit until then. What the scheduler needs to pick a subport (the
// head's flags, plan-ready bit and first-beat descriptor) is kept in head
// registers, so the pick does not start behind the entry mux. The beats leave
// through the entry outputs, and the rotator selects the issued one a cycle
// after the pick.
module enc_skid_queue
  import enc_pkg::*;
  import enc_pipe_pkg::*;
#(
  parameter int DEPTH = 4,
  localparam int SLOT_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 accept,
  input  logic                 hold,
  output logic                 ready,
  input  logic                 write,
  input  logic [BEAT_BITS-1:0] write_data,
  input  beat_flags_t          write_flags,
  output logic [SLOT_BITS-1:0] write_slot,
  input  logic                 plan_write,
  input  logic [SLOT_BITS-1:0] plan_slot,
  input  packet_plan_t         plan,
  input  logic                 pop,
  output logic [DEPTH-1:0][BEAT_BITS-1:0] entry_data,
  output logic [DEPTH-1:0]     head_slot,
  output logic                 head_present,
  output beat_flags_t          head_flags,
  output logic                 head_plan_ready,
  output logic                 head_drop,
  output beat_desc_t           head_desc,
  output packet_plan_t         head_plan
);

  // Registered copy of the core reset. Every register of the unit and the
  // reset term of its clock gates use it, so no gate enable starts at the
  // port and the whole unit leaves reset on the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  beat_flags_t          flags_q [DEPTH];
  packet_plan_t         plan_q [DEPTH];
  logic [DEPTH-1:0]     plan_drop;
  beat_desc_t           plan_desc [DEPTH];
  logic [DEPTH-1:0]     plan_ready_q;
  logic [SLOT_BITS-1:0] write_ptr_q;
  logic [SLOT_BITS-1:0] read_ptr_q;
  logic [SLOT_BITS-1:0] read_ptr_next;
  logic [COUNT_BITS-1:0] stored_next;
  logic [COUNT_BITS-1:0] used_q;
  logic [COUNT_BITS-1:0] stored_q;

  function automatic logic [SLOT_BITS-1:0] next_slot(logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Port-side count and ready. Both outcomes of the port's accept are formed
  // from registered state and the pop, so the TM inputs, which arrive late in
  // the cycle, only pick one of them. The keep attributes stop synthesis from
  // folding the accept back into the count logic.
  (* keep *) logic [COUNT_BITS-1:0] used_accepted;
  (* keep *) logic [COUNT_BITS-1:0] used_idle;
  (* keep *) logic                  ready_accepted;
  (* keep *) logic                  ready_idle;

  assign used_accepted = pop ? used_q : used_q + 1'b1;
  assign used_idle = pop ? used_q - 1'b1 : used_q;
  assign ready_accepted = (used_accepted < COUNT_BITS'(DEPTH)) & ~hold;
  assign ready_idle = (used_idle < COUNT_BITS'(DEPTH)) & ~hold;

  // The count and tm_ready take the port reset, not the registered copy, so
  // tm_ready is low from the first reset cycle. No gate sits behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      ready <= 1'b0;
    end else begin
      used_q <= accept ? used_accepted : used_idle;
      ready <= accept ? ready_accepted : ready_idle;
    end
  end

  // Pointers
  assign read_ptr_next = pop ? next_slot(read_ptr_q) : read_ptr_q;

  always_comb begin
    stored_next = stored_q;
    if (write && !pop) begin
      stored_next = stored_q + 1'b1;
    end else if (!write && pop) begin
      stored_next = stored_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      head_slot <= DEPTH'(1);
      stored_q <= '0;
    end else begin
      if (write) begin
        write_ptr_q <= next_slot(write_ptr_q);
      end
      if (pop) begin
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
      end
      read_ptr_q <= read_ptr_next;
      stored_q <= stored_next;
    end
  end

  assign write_slot = write_ptr_q;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic data_load;
    logic plan_load;
    logic data_clk;
    logic plan_clk;
    logic [BEAT_BITS-1:0] beat;
    beat_flags_t          entry_flags;
    packet_plan_t         entry_plan;

    assign data_load = write & (write_ptr_q == SLOT_BITS'(i));
    assign plan_load = plan_write & (plan_slot == SLOT_BITS'(i));

    enc_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_load),
      .test_mode(test_mode),
      .rst_n(rst_n_q),
      .gclk(data_clk)
    );

    enc_clock_gate u_plan_gate (
      .clk(clk),
      .enable(plan_load),
      .test_mode(test_mode),
      .rst_n(rst_n_q),
      .gclk(plan_clk)
    );

    always_ff @(posedge data_clk) begin
      beat <= write_data;
      entry_flags <= write_flags;
    end

    always_ff @(posedge plan_clk) begin
      entry_plan <= plan;
    end

    assign entry_data[i] = beat;
    assign flags_q[i] = entry_flags;
    assign plan_q[i] = entry_plan;
    assign plan_drop[i] = entry_plan.drop;
    assign plan_desc[i] = entry_plan.desc;

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        plan_ready_q[i] <= 1'b0;
      end else if (data_load) begin
        plan_ready_q[i] <= ~write_flags.start;
      end else if (plan_load) begin
        plan_ready_q[i] <= 1'b1;
      end
    end
  end

  // Head registers, loaded from the entry that will be at the head next
  // cycle, or from the beat or plan being written into it. Both candidates
  // (the head staying or the next entry moving up) are formed ahead of the
  // pop, which comes late from the scheduler and only drives the last mux.
  typedef struct packed {
    logic        present;
    logic        plan_ready;
    beat_flags_t flags;
    logic        drop;
    beat_desc_t  desc;
  } head_t;

  function automatic head_t head_from(logic [SLOT_BITS-1:0] slot, logic [COUNT_BITS-1:0] stored);
    head_t head;
    logic  data_write;
    logic  plan_here;

    data_write = write & (write_ptr_q == slot);
    plan_here = plan_write & (plan_slot == slot);
    head.present = (stored != '0);
    head.flags = data_write ? write_flags : flags_q[slot];
    if (data_write) begin
      head.plan_ready = ~write_flags.start;
    end else if (plan_here) begin
      head.plan_ready = 1'b1;
    end else begin
      head.plan_ready = plan_ready_q[slot];
    end
    head.drop = plan_here ? plan.drop : plan_drop[slot];
    head.desc = plan_here ? plan.desc : plan_desc[slot];
    return head;
  endfunction

  head_t head_stay;
  head_t head_moved;
  head_t head_next;

  assign head_stay = head_from(read_ptr_q, stored_q + COUNT_BITS'(write));
  assign head_moved = head_from(next_slot(read_ptr_q), stored_q + COUNT_BITS'(write) - 1'b1);
  assign head_next = pop ? head_moved : head_stay;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      head_present <= 1'b0;
      head_plan_ready <= 1'b0;
    end else begin
      head_present <= head_next.present;
      head_plan_ready <= head_next.plan_ready;
    end
  end

  always_ff @(posedge clk) begin
    head_flags <= head_next.flags;
    head_drop <= head_next.drop;
    head_desc <= head_next.desc;
  end

  // The head plan goes into the engines' state update, so it is selected by
  // the one-hot head slot rather than decoded from the read pointer
  always_comb begin
    head_plan = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_plan = head_plan | (head_slot[i] ? plan_q[i] : '0);
    end
  end

endmodule
