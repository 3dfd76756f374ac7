// Message slot table with the scheduler's allocate and free handshakes.
module slot_allocator
  import spm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_sync_n,

  output logic                 sched_alloc_valid,
  input  logic                 sched_alloc_ready,
  output logic [SLOT_W-1:0]    sched_alloc_slot,
  input  logic                 sched_free_valid,
  output logic                 sched_free_ready,
  input  logic [SLOT_W-1:0]    sched_free_slot,

  output logic [NUM_SLOTS-1:0] slot_table,
  output logic                 edge_alloc_valid,   // handshakes at the coming edge
  output logic [SLOT_W-1:0]    edge_alloc_slot,
  output logic                 edge_free_valid,
  output logic [SLOT_W-1:0]    edge_free_slot
);

  logic                offer_valid;
  logic [SLOT_W-1:0]   offer_slot;
  logic                free_ready_q;
  logic                alloc_done;
  logic                free_done;

  assign sched_alloc_valid = offer_valid && rst_sync_n;
  assign sched_alloc_slot  = offer_slot;
  assign sched_free_ready  = free_ready_q && rst_sync_n;

  assign alloc_done = offer_valid && sched_alloc_ready;
  assign free_done  = sched_free_valid && free_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      free_ready_q <= 1'b0;
    end else begin
      free_ready_q <= 1'b1;
    end
  end

  // TABLE
  // A free of a slot that is not allocated changes nothing, which also covers
  // a free of the offered slot on the edge that allocates it.
  logic [NUM_SLOTS-1:0] offer_mask;   // offered slot, zero while none is pending
  logic [NUM_SLOTS-1:0] free_mask;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      offer_mask[s] = offer_valid && (offer_slot == SLOT_W'(s));
      free_mask[s]  = free_done && (sched_free_slot == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_table <= '0;
    end else begin
      slot_table <= (slot_table & ~free_mask) | (offer_mask & {NUM_SLOTS{sched_alloc_ready}});
    end
  end

  // HANDSHAKES AT THE COMING EDGE
  // The port stages rebuild the table from a copy one cycle old and their
  // own registers of these handshakes, so that each port's check reads flops
  // beside its own pins.
  assign edge_alloc_valid = alloc_done;
  assign edge_alloc_slot  = offer_slot;
  assign edge_free_valid  = free_done;
  assign edge_free_slot   = sched_free_slot;

  // NEXT OFFER
  // The lowest free slot is searched over registered state only, the table
  // with the offered slot marked taken, as one flat find-first. A slot freed
  // at this edge is offered instead when it is allocated and no free slot
  // lies below it. The offered slot is never allocated, so a free of it fails
  // that test. The test is one bit per slot formed from flops, so the
  // scheduler's slot number only selects it.
  logic [NUM_SLOTS-1:0] free_now;        // free after this edge, not counting its free
  logic [NUM_SLOTS-1:0] free_below;      // a slot below this one is free
  logic [NUM_SLOTS-1:0] lower_if_freed;  // allocated, with no free slot below
  logic [NUM_SLOTS-1:0] search_first;
  logic [SLOT_W-1:0]    search_slot;
  logic                 search_found;
  (* keep *) logic [7:0] free_slot_low;   // one-hot slot number, bits 2:0
  (* keep *) logic [7:0] free_slot_high;  // one-hot slot number, bits 5:3
  (* keep *) logic [7:0][3:0] freed_pair;
  (* keep *) logic [7:0] freed_group;
  (* keep *) logic [3:0] group_pair;
  logic                 freed_is_lower;
  logic                 offer_load;

  assign free_now = ~(slot_table | offer_mask);

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      free_below[s] = |(free_now & ((NUM_SLOTS'(1) << s) - NUM_SLOTS'(1)));
    end
  end

  assign lower_if_freed = slot_table & ~free_below;
  assign search_first   = free_now & ~free_below;
  assign search_found   = |free_now;

  always_comb begin
    search_slot = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      search_slot = search_slot | (SLOT_W'(s) & {SLOT_W{search_first[s]}});
    end
  end

  // The scheduler's slot number is decoded first and selects by AND-OR
  // trees of two terms and then four, on kept nets, so that each select is
  // two gates deep where synthesis had built a chain of four.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      free_slot_low[i]  = sched_free_slot[2:0] == 3'(i);
      free_slot_high[i] = sched_free_slot[5:3] == 3'(i);
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int j = 0; j < 4; j++) begin
        freed_pair[g][j] = |(lower_if_freed[g * 8 + 2 * j +: 2] & free_slot_low[2 * j +: 2]);
      end
      freed_group[g] = |freed_pair[g];
    end
    for (int j = 0; j < 4; j++) begin
      group_pair[j] = |(freed_group[2 * j +: 2] & free_slot_high[2 * j +: 2]);
    end
  end

  assign freed_is_lower = free_done && |group_pair;
  assign offer_load     = !offer_valid || alloc_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else if (offer_load) begin
      offer_valid <= search_found || freed_is_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_slot <= freed_is_lower ? sched_free_slot : search_slot;
    end
  end

endmodule
