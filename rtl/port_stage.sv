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

  // OP AND SLOT CHECK
  // The check is made in the acceptance cycle against the table register, so
  // a request accepted at an edge sees exactly the handshakes before it. The
  // table bits are settled at the start of the cycle, and only the select by
  // the incoming slot number is on the input path, as two 8:1 levels.
  logic [7:0] slot_group;
  logic       slot_allocated;
  logic       op_unused;
  logic       request_error;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      slot_group[g] = slot_table[g * 8 + int'(req_addr[8:6])];
    end
  end

  assign slot_allocated = slot_group[req_addr[11:9]];
  assign op_unused      = req_op > OP_XOR;
  assign request_error  = op_unused || (req_addr[ADDR_W-1] && !slot_allocated);

  // ISSUE
  logic to_error;
  logic held_leaves;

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

  // CREDIT COUNTERS
  // A counter stays above zero after this edge when it holds two or more or
  // gets a credit back, and at one only if it is not spent.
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

  // NEXT HELD REQUEST
  // Ready, the send bit and the spine valids are all computed for the request
  // that will be held after this edge, so that after the clock each of them is
  // a flop. The incoming address only selects among per-bank credit bits and
  // decodes the partition.
  logic                 same_bank;
  logic                 credit_ok_new;
  logic                 credit_ok_held;
  logic                 next_credit_ok;
  logic                 send_new;
  logic                 send_held;
  logic [NUM_PARTS-1:0] part_new;
  logic [NUM_PARTS-1:0] part_held;

  always_comb begin
    for (int k = 0; k < NUM_PARTS; k++) begin
      part_new[k]  = req_addr[3:1] == 3'(k);
      part_held[k] = held_bank[3:1] == 3'(k);
    end
  end

  assign same_bank      = req_addr[3:0] == held_bank;
  assign credit_ok_new  = credit_safe[req_addr[3:0]] || (credit_single[req_addr[3:0]] && !(send && same_bank));
  assign credit_ok_held = credit_safe[held_bank] || (credit_single[held_bank] && !send);
  assign next_credit_ok = accept ? credit_ok_new : credit_ok_held;

  // A held request that failed its check never sends, so the error register's
  // state need not enter the send terms. A good held request stays exactly
  // when it is not sent in this cycle.
  assign send_new  = accept && !request_error && credit_ok_new;
  assign send_held = !accept && held_valid && !held_error && !send && credit_ok_held;

  // SPINE VALIDS
  // One flop per partition drives its valid pin, and a separate send flop
  // serves the counters and the port register, so the spine nets carry no
  // local load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send        <= 1'b0;
      spine_valid <= '0;
    end else begin
      send <= send_new || send_held;
      for (int k = 0; k < NUM_PARTS; k++) begin
        spine_valid[k] <= (send_new && part_new[k]) || (send_held && part_held[k]);
      end
    end
  end

  // READY
  // While a held request moves to the error register, the error register is
  // full after the edge and ready is low whatever the port register holds. So
  // the held request is counted as staying unless it is sent, which keeps the
  // merge's error grant to one gate before this flop.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !error_next_full && (!(accept || (held_valid && !send)) || next_credit_ok);
    end
  end

endmodule
