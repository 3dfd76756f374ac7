// Request port register with op and slot check, credit counters and error register.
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

  input  logic [NUM_SLOTS-1:0]  slot_table,
  input  logic [NUM_BANKS-1:0]  credit_return,

  output logic [NUM_PARTS-1:0]  spine_valid,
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
  logic [NUM_PARTS-1:0]  held_part;       // decoded partition
  logic [SLOT_W:0]       held_slot;       // slot region bit and slot, for the check
  logic [3:0]            held_bank;       // bank, for the credit counters
  logic                  held_checked;    // check result below is valid
  logic                  held_error_q;
  logic                  held_credit_ok;  // credit of the held request's bank is not zero

  logic                  ready_q;
  logic                  accept;

  assign accept    = req_valid && ready_q;
  assign req_ready = ready_q && rst_sync_n;

  // OP AND SLOT CHECK
  // The check is made against the slot table copy only in the first cycle
  // after acceptance, and its result is kept while the request waits.
  logic op_unused;
  logic slot_free;
  logic held_error;

  assign op_unused  = held_op > OP_XOR;
  assign slot_free  = held_slot[SLOT_W] && !slot_table[held_slot[SLOT_W-1:0]];
  assign held_error = held_checked ? held_error_q : (op_unused || slot_free);

  // ISSUE
  logic send;
  logic to_error;
  logic held_leaves;

  assign send        = held_valid && held_credit_ok && !held_error;
  assign to_error    = held_valid && held_error && (!error_valid || error_taken);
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

  // The partition is decoded and the check and credit fields are copied at
  // capture, so the spine valids do not wait for the spine's own drivers.
  logic                 held_clock;
  logic [NUM_PARTS-1:0] part_decoded;

  always_comb begin
    for (int k = 0; k < NUM_PARTS; k++) begin
      part_decoded[k] = req_addr[3:1] == 3'(k);
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_op   <= req_op;
    held_row  <= req_addr[ADDR_W-1:4];
    held_be   <= req_be;
    held_data <= req_data;
    held_tag  <= req_tag;
    held_part <= part_decoded;
    held_slot <= req_addr[ADDR_W-1 -: SLOT_W+1];
    held_bank <= req_addr[3:0];
  end

  always_ff @(posedge clk) begin
    held_checked <= !accept;
    held_error_q <= held_error;
  end

  // SPINE
  assign spine_valid = held_part & {NUM_PARTS{send}};

  assign spine_op   = held_op;
  assign spine_row  = held_row;
  assign spine_bank = held_bank[0];
  assign spine_be   = held_be;
  assign spine_data = held_data;
  assign spine_tag  = held_tag;

  // CREDIT COUNTERS
  // A counter stays above zero after this edge when it holds two or more or
  // gets a credit back, and at one only if it is not spent. The spend term
  // comes last because it waits for the slot check.
  logic [CREDIT_W-1:0]  credit [NUM_BANKS];
  logic [NUM_BANKS-1:0] spend;
  logic [NUM_BANKS-1:0] credit_safe;
  logic [NUM_BANKS-1:0] credit_single;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      spend[b]         = send && (held_bank == 4'(b));
      credit_safe[b]   = credit_return[b] || (credit[b] > CREDIT_W'(1));
      credit_single[b] = !credit_return[b] && (credit[b] == CREDIT_W'(1));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(REQ_DEPTH);
      end else begin
        credit[b] <= credit[b] + CREDIT_W'(credit_return[b]) - CREDIT_W'(spend[b]);
      end
    end
  end

  // ERROR REGISTER
  logic error_next_full;

  assign error_next_full = to_error || (error_valid && !error_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_next_full;
    end
  end

  always_ff @(posedge clk) begin
    if (to_error) begin
      error_tag <= held_tag;
    end
  end

  // READY
  // Ready is computed for the next cycle from the request that will be held
  // then, so the output needs no credit lookup after the clock edge. The
  // incoming address only drives a select of the per-bank credit bits.
  logic held_stays;
  logic same_bank;
  logic credit_ok_new;
  logic credit_ok_held;
  logic next_valid;
  logic next_credit_ok;

  assign held_stays     = held_valid && !held_leaves;
  assign same_bank      = req_addr[3:0] == held_bank;
  assign credit_ok_new  = credit_safe[req_addr[3:0]] || (credit_single[req_addr[3:0]] && !(send && same_bank));
  assign credit_ok_held = credit_safe[held_bank] || (credit_single[held_bank] && !send);
  assign next_valid     = accept || held_stays;
  assign next_credit_ok = accept ? credit_ok_new : credit_ok_held;

  always_ff @(posedge clk) begin
    held_credit_ok <= next_credit_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !error_next_full && (!next_valid || next_credit_ok);
    end
  end

endmodule
