// Request port register with op and slot check, credit counters, spine valids and error register.
module port_stage
  import spm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic                  test_enable,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [OP_W-1:0]       req_op,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [BE_W-1:0]       req_be,
  input  logic [REQ_DATA_W-1:0] req_data,
  input  logic [TAG_W-1:0]      req_tag,

  input  logic [NUM_SLOTS-1:0]  slot_table,     // allocation table register
  input  logic                  edge_alloc_valid,   // allocator's handshakes at the coming edge
  input  logic [SLOT_W-1:0]     edge_alloc_slot,
  input  logic                  edge_free_valid,
  input  logic [SLOT_W-1:0]     edge_free_slot,
  input  logic [NUM_BANKS-1:0]  credit_return,

  output logic [NUM_PARTS-1:0]  spine_valid,    // from flops
  output logic [OP_W-1:0]       spine_op,
  output logic [ROW_W-1:0]      spine_row,
  output logic                  spine_bank,
  output logic [BE_W-1:0]       spine_be,
  output logic [REQ_DATA_W-1:0] spine_data,
  output logic [TAG_W-1:0]      spine_tag,

  output logic                  error_valid,
  output logic [TAG_W-1:0]      error_tag,
  input  logic                  error_taken
);

  localparam int CREDIT_W = $clog2(REQ_DEPTH + 1);

  // PORT REGISTER
  logic                  held_valid;
  logic [OP_W-1:0]       held_op;
  logic [ROW_W-1:0]      held_row;
  logic [BE_W-1:0]       held_be;
  logic [REQ_DATA_W-1:0] held_data;
  logic [TAG_W-1:0]      held_tag;
  logic [3:0]            held_bank;
  logic                  held_error;   // op or slot check failed
  logic                  send;         // held request goes on the spine this cycle

  logic                  ready_q;
  logic                  accept;

  assign accept    = req_valid && ready_q;
  assign req_ready = ready_q && rst_sync_n;

  // SLOT TABLE COPY
  // The allocator's table is far away, so the check selects from a local
  // copy registered one cycle later and corrected in every bit with the
  // allocation and the free handshaken at the last edge. That gives exactly
  // the table register, and a free of a slot that is not allocated still
  // changes nothing. The last edge's handshakes are registered here too, from
  // the allocator's handshakes at that edge, so that the check reads only
  // this stage's flops and its own port's address. The copy and these flops
  // have no reset. The copy can hold the old table in the cycle after the
  // first edge of a reset, but ready is low then, and from the second edge on
  // it holds the table in reset; both handshakes are low from the second
  // edge of a reset on, and the check is not read before that.
  logic [NUM_SLOTS-1:0] slot_copy;
  logic                 last_alloc_valid;
  logic [SLOT_W-1:0]    last_alloc_slot;
  logic                 last_free_valid;
  logic [SLOT_W-1:0]    last_free_slot;

  always_ff @(posedge clk) begin
    slot_copy        <= slot_table;
    last_alloc_valid <= edge_alloc_valid;
    last_alloc_slot  <= edge_alloc_slot;
    last_free_valid  <= edge_free_valid;
    last_free_slot   <= edge_free_slot;
  end

  // OP AND SLOT CHECK
  // The check is made in the acceptance cycle, so a request accepted at an
  // edge sees exactly the handshakes before it. The copy is corrected by the
  // last edge's allocation and free from this stage's flops alone, so the
  // corrected bits are settled early in the cycle. Only their select by the
  // incoming slot number is on the input path, decoded first and then two
  // AND-OR levels, on kept nets so that synthesis keeps that order.
  (* keep *) logic [NUM_SLOTS-1:0] copy_corrected;  // the table as it stood after the last edge
  (* keep *) logic [7:0] slot_low;     // one-hot address bits 8:6
  (* keep *) logic [7:0] slot_high;    // one-hot address bits 11:9
  (* keep *) logic [7:0] slot_group;
  logic       slot_allocated;
  logic       op_unused;
  logic       request_error;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      copy_corrected[s] = (slot_copy[s] && !(last_free_valid && (last_free_slot == SLOT_W'(s))))
                       || (last_alloc_valid && (last_alloc_slot == SLOT_W'(s)));
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slot_low[i]  = req_addr[8:6] == 3'(i);
      slot_high[i] = req_addr[11:9] == 3'(i);
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      slot_group[g] = |(copy_corrected[g * 8 +: 8] & slot_low);
    end
  end

  assign slot_allocated      = |(slot_group & slot_high);
  assign op_unused           = req_op > OP_XOR;
  assign request_error       = op_unused || (req_addr[ADDR_W-1] && !slot_allocated);

  // ISSUE
  // The spine valid flops and send_q are set without the check result, which
  // arrives too late for them. A request that fails its check clears
  // new_good_q at its acceptance edge instead, and that flop masks the spine
  // valids and the send bit in the cycle after. It is kept high when good so
  // that each valid pin is one NOR of the two flops' inverted outputs.
  logic                 send_q;
  logic                 new_good_q;    // low after a request that failed its check
  logic [NUM_PARTS-1:0] spine_valid_q;
  logic                 to_error;
  logic                 held_leaves;
  logic                 error_waits;   // a failed request is held

  assign send        = send_q && new_good_q;
  assign spine_valid = spine_valid_q & {NUM_PARTS{new_good_q}};

  assign error_waits = held_valid && held_error;
  assign to_error    = error_waits && (!error_valid || error_taken);
  assign held_leaves = send || to_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (accept) begin
      held_valid <= 1'b1;
    end else if (held_leaves) begin
      held_valid <= 1'b0;
    end
  end

  logic held_clock;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_op    <= req_op;
    held_row   <= req_addr[ADDR_W-1:4];
    held_be    <= req_be;
    held_data  <= req_data;
    held_tag   <= req_tag;
    held_bank  <= req_addr[3:0];
    held_error <= request_error;
  end

  assign spine_op   = held_op;
  assign spine_row  = held_row;
  assign spine_bank = held_bank[0];
  assign spine_be   = held_be;
  assign spine_data = held_data;
  assign spine_tag  = held_tag;

  // CREDIT RETURN REGISTER
  // The partitions' credit pulses cross most of the die, so they end at this
  // flop and reach the counters one cycle later. It has no reset, because a
  // reset gate would sit on the long wire. A pulse it takes at the first edge
  // of a reset is never counted, since the partitions clear their pulses at
  // that edge and the counters stay in reset for at least one edge more.
  logic [NUM_BANKS-1:0] credit_return_q;

  always_ff @(posedge clk) begin
    credit_return_q <= credit_return;
  end

  // CREDIT COUNTERS
  // A counter stays above zero after this edge when it holds two or more or
  // gets a credit back, and at one only if it is not spent.
  logic [CREDIT_W-1:0]  credit [NUM_BANKS];
  logic [NUM_BANKS-1:0] spend;
  logic [NUM_BANKS-1:0] credit_after;   // bank has a credit after this edge
  logic [NUM_BANKS-1:0] credit_kept;    // the same if nothing were spent

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      spend[b]        = send && (held_bank == 4'(b));
      credit_kept[b]  = credit_return_q[b] || (credit[b] != '0);
      credit_after[b] = credit_return_q[b] || (credit[b] > CREDIT_W'(1))
                     || ((credit[b] == CREDIT_W'(1)) && !spend[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(REQ_DEPTH);
      end else begin
        credit[b] <= credit[b] + CREDIT_W'(credit_return_q[b]) - CREDIT_W'(spend[b]);
      end
    end
  end

  // ERROR REGISTER
  // A failed request always moves in when the register is empty or drains,
  // so the register is full after this edge when a failed request is held or
  // the register does not drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_waits || (error_valid && !error_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (to_error) begin
      error_tag <= held_tag;
    end
  end

  // NEXT HELD REQUEST
  // Ready, the send bit and the spine valids are all computed for the request
  // that will be held after this edge. The incoming address selects one
  // per-bank credit bit, and for each spine valid only the two banks of its
  // partition are looked at.
  logic                 credit_new;
  logic                 send_new;
  logic                 send_held;
  logic [NUM_PARTS-1:0] part_new;
  logic [NUM_PARTS-1:0] part_held;
  logic [NUM_PARTS-1:0] spine_new;

  always_comb begin
    for (int k = 0; k < NUM_PARTS; k++) begin
      part_new[k]  = req_addr[3:1] == 3'(k);
      part_held[k] = held_bank[3:1] == 3'(k);
      spine_new[k] = part_new[k] && credit_after[2 * k + int'(req_addr[0])];
    end
  end

  assign credit_new  = credit_after[req_addr[3:0]];

  assign send_new  = accept && credit_new;
  assign send_held = !accept && held_valid && !held_error && !send && credit_kept[held_bank];

  // SPINE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_q        <= 1'b0;
      new_good_q    <= 1'b1;
      spine_valid_q <= '0;
    end else begin
      send_q      <= send_new || send_held;
      new_good_q  <= !(accept && request_error);
      for (int k = 0; k < NUM_PARTS; k++) begin
        spine_valid_q[k] <= (accept && spine_new[k]) || (send_held && part_held[k]);
      end
    end
  end

  // READY
  // The error register counts as full in the cycle it drains. That keeps the
  // merge's drain decision, an OR over all landing buffers, off this flop at
  // the cost of one more cycle of low ready after each error response.
  logic held_stays;

  assign held_stays = accept ? !credit_new : (held_valid && !send && !credit_kept[held_bank]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !error_valid && !error_waits && !held_stays;
    end
  end

`ifdef SPM_ASSERTIONS
  // COPY CHECK
  // Out of reset the corrected copy must equal the allocator's table for
  // every slot, and the check must select the bit of the address applied.
  copy_equals_table: assert property (@(posedge clk) disable iff (!rst_n) copy_corrected == slot_table);
  select_equals_table: assert property (@(posedge clk) disable iff (!rst_n)
    slot_allocated == slot_table[req_addr[11:6]]);

  // CREDIT CHECK
  // A credit is spent only from a counter that holds one, and a return never
  // finds its counter full.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit_check
    spent_from_credit: assert property (@(posedge clk) disable iff (!rst_n)
      spend[b] |-> credit[b] != '0);
    returned_below_depth: assert property (@(posedge clk) disable iff (!rst_n)
      credit_return_q[b] |-> credit[b] < CREDIT_W'(REQ_DEPTH));
  end
`endif

endmodule
