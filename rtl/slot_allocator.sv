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

  output logic [NUM_SLOTS-1:0] slot_table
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
  logic [NUM_SLOTS-1:0] alloc_mask;
  logic [NUM_SLOTS-1:0] free_mask;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      alloc_mask[s] = alloc_done && (offer_slot == SLOT_W'(s));
      free_mask[s]  = free_done && (sched_free_slot == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_table <= '0;
    end else begin
      slot_table <= (slot_table & ~free_mask) | alloc_mask;
    end
  end

  // NEXT OFFER
  // The lowest free slot is searched in registered state only: the table with
  // the offered slot marked taken, used when an offer is accepted or none is
  // pending. Every slot below the search result is taken, so a slot freed on
  // the same edge is lower and allocated exactly when its number is smaller
  // and it is not the offered one. The scheduler's slot number then meets
  // only two comparators on its way to the offer register.
  logic [NUM_SLOTS-1:0] taken_after_offer;
  logic                 search_found;
  logic [SLOT_W-1:0]    search_slot;
  logic                 freed_is_offer;
  logic                 freed_below;
  logic                 freed_is_lower;
  logic                 offer_load;

  assign taken_after_offer = slot_table | (offer_valid ? NUM_SLOTS'(1) << offer_slot : '0);

  always_comb begin
    search_found = 1'b0;
    search_slot  = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (!taken_after_offer[s]) begin
        search_found = 1'b1;
        search_slot  = SLOT_W'(s);
      end
    end
  end

  assign freed_is_offer = offer_valid && (sched_free_slot == offer_slot);
  assign freed_below    = !search_found || (sched_free_slot < search_slot);
  assign freed_is_lower = free_done && freed_below && !freed_is_offer;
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
