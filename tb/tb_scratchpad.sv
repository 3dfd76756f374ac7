`timescale 1ns/1ps

module tb_scratchpad;

  import spm_pkg::*;
  import spm_ref_model::*;

  class port_request extends request;
    longint      not_before;         // earliest acceptance edge
    logic [63:0] data_seen;
    bit          error_seen;
  endclass

  // Per-port containers are objects: Verilator loses queue updates made
  // through an array element indexed by a variable inside a function.
  class request_list;
    port_request items [$];
    function void push(port_request r);
      items.push_back(r);
    endfunction
    function void clear();
      items.delete();
    endfunction
    function void remove(port_request r);
      foreach (items[i])
        if (items[i] == r) begin
          items.delete(i);
          return;
        end
    endfunction
  endclass

  class request_map;
    port_request by_tag [int];
    function void add(port_request r);
      by_tag[r.tag] = r;
    endfunction
    function port_request take(int tag);
      port_request r = null;
      if (by_tag.exists(tag)) begin
        r = by_tag[tag];
        by_tag.delete(tag);
      end
      return r;
    endfunction
    function void clear();
      by_tag.delete();
    endfunction
  endclass

  class ring_frame;
    bit          write;
    logic [3:0]  hop;
    logic [3:0]  addr;
    logic [31:0] data;
    longint      sent = -1;
    realtime     sent_at;            // time of the edge at which node 0 took it
    longint      returned = -1;
    bit          dropped;
    bit          taken_seen;
    logic [31:0] data_seen;
  endclass

  localparam int ALL_PORTS = (1 << NUM_PORTS) - 1;
  localparam int RING_LATENCY = 8;   // ring_clk edges from ring_in to ring_out
  localparam int HOT_LOAD_BOUND = 10;
  localparam int HELD_LOAD_BOUND = 8;  // 6 cycles and 2 lost to write-back

  // CLOCKS AND RESETS
  real     period_ns = 1.111;
  real     clk_slip_ns;             // added once to a low phase, then cleared
  realtime clk_rise_at;
  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    ring_rst_n = 1'b0;

  // clk moves against ring_clk by only a few ps a ring cycle, so a test that
  // needs a given phase sets clk_slip_ns to lengthen one low phase.
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      if (clk)
        clk_rise_at = $realtime;
      else if (clk_slip_ns > 0.0) begin
        #(clk_slip_ns);
        clk_slip_ns = 0.0;
      end
    end
  end

  // Ring clock edges start at a fractional offset from clk
  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // PORT SIGNALS
  logic [NUM_PORTS-1:0] req_valid;
  logic [NUM_PORTS-1:0] req_ready;
  logic [3:0]           req_op   [NUM_PORTS];
  logic [12:0]          req_addr [NUM_PORTS];
  logic [7:0]           req_be   [NUM_PORTS];
  logic [127:0]         req_data [NUM_PORTS];
  logic [5:0]           req_tag  [NUM_PORTS];
  logic [NUM_PORTS-1:0] rsp_valid;
  logic [NUM_PORTS-1:0] rsp_error;
  logic [63:0]          rsp_data [NUM_PORTS];
  logic [5:0]           rsp_tag  [NUM_PORTS];

  logic [7:0]    core_req_valid;
  logic [7:0]    core_req_ready;
  logic [31:0]   core_req_op;
  logic [103:0]  core_req_addr;
  logic [63:0]   core_req_be;
  logic [1023:0] core_req_data;
  logic [47:0]   core_req_tag;
  logic [7:0]    core_rsp_valid;
  logic [511:0]  core_rsp_data;
  logic [47:0]   core_rsp_tag;
  logic [7:0]    core_rsp_error;
  logic          dma_req_valid;
  logic          dma_req_ready;
  logic [3:0]    dma_req_op;
  logic [12:0]   dma_req_addr;
  logic [7:0]    dma_req_be;
  logic [127:0]  dma_req_data;
  logic [5:0]    dma_req_tag;
  logic          dma_rsp_valid;
  logic [63:0]   dma_rsp_data;
  logic [5:0]    dma_rsp_tag;
  logic          dma_rsp_error;

  logic          sched_alloc_valid;
  logic          sched_alloc_ready;
  logic [5:0]    sched_alloc_slot;
  logic          sched_free_valid;
  logic          sched_free_ready;
  logic [5:0]    sched_free_slot;

  logic          ring_in_valid;
  logic          ring_in_write;
  logic          ring_in_taken;
  logic [3:0]    ring_in_hop;
  logic [3:0]    ring_in_addr;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic          ring_out_write;
  logic          ring_out_taken;
  logic [3:0]    ring_out_hop;
  logic [3:0]    ring_out_addr;
  logic [31:0]   ring_out_data;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic [31:0]   part_scan_in = '0;
  logic [31:0]   part_scan_out;

  for (genvar p = 0; p < NUM_CORES; p++) begin : g_core
    assign core_req_valid[p]          = req_valid[p];
    assign core_req_op[4*p +: 4]      = req_op[p];
    assign core_req_addr[13*p +: 13]  = req_addr[p];
    assign core_req_be[8*p +: 8]      = req_be[p];
    assign core_req_data[128*p +: 128] = req_data[p];
    assign core_req_tag[6*p +: 6]     = req_tag[p];
    assign req_ready[p]               = core_req_ready[p];
    assign rsp_valid[p]               = core_rsp_valid[p];
    assign rsp_error[p]               = core_rsp_error[p];
    assign rsp_data[p]                = core_rsp_data[64*p +: 64];
    assign rsp_tag[p]                 = core_rsp_tag[6*p +: 6];
  end

  assign dma_req_valid = req_valid[8];
  assign dma_req_op    = req_op[8];
  assign dma_req_addr  = req_addr[8];
  assign dma_req_be    = req_be[8];
  assign dma_req_data  = req_data[8];
  assign dma_req_tag   = req_tag[8];
  assign req_ready[8]  = dma_req_ready;
  assign rsp_valid[8]  = dma_rsp_valid;
  assign rsp_error[8]  = dma_rsp_error;
  assign rsp_data[8]   = dma_rsp_data;
  assign rsp_tag[8]    = dma_rsp_tag;

  // DESIGN
  scratchpad dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_req_valid    (core_req_valid),
    .core_req_ready    (core_req_ready),
    .core_req_op       (core_req_op),
    .core_req_addr     (core_req_addr),
    .core_req_be       (core_req_be),
    .core_req_data     (core_req_data),
    .core_req_tag      (core_req_tag),
    .core_rsp_valid    (core_rsp_valid),
    .core_rsp_data     (core_rsp_data),
    .core_rsp_tag      (core_rsp_tag),
    .core_rsp_error    (core_rsp_error),
    .dma_req_valid     (dma_req_valid),
    .dma_req_ready     (dma_req_ready),
    .dma_req_op        (dma_req_op),
    .dma_req_addr      (dma_req_addr),
    .dma_req_be        (dma_req_be),
    .dma_req_data      (dma_req_data),
    .dma_req_tag       (dma_req_tag),
    .dma_rsp_valid     (dma_rsp_valid),
    .dma_rsp_data      (dma_rsp_data),
    .dma_rsp_tag       (dma_rsp_tag),
    .dma_rsp_error     (dma_rsp_error),
    .sched_alloc_valid (sched_alloc_valid),
    .sched_alloc_ready (sched_alloc_ready),
    .sched_alloc_slot  (sched_alloc_slot),
    .sched_free_valid  (sched_free_valid),
    .sched_free_ready  (sched_free_ready),
    .sched_free_slot   (sched_free_slot),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_taken     (ring_in_taken),
    .ring_in_hop       (ring_in_hop),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_taken    (ring_out_taken),
    .ring_out_hop      (ring_out_hop),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .part_scan_in      (part_scan_in),
    .part_scan_out     (part_scan_out)
  );

  // BOOKKEEPING
  scratchpad_model model = new();
  string  test_name = "ops";
  longint cycle;                    // rising clk edges so far
  longint ring_cycle;               // rising ring_clk edges so far
  int     errors;
  bit     trace;                    // +trace prints every transfer
  bit     armed;                    // outputs are judged from the first rst_n release on
  bit     ring_armed;
  event   edge_done;
  event   mid_cycle_done;
  event   ring_mid_done;

  function automatic void fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  // Own generator, so that every simulator draws the same sequence.
  logic [63:0] prng = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random64();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // PORT STATE
  request_list stimulus_queue [NUM_PORTS];
  port_request presented      [NUM_PORTS];
  request_map  in_flight      [NUM_PORTS];
  request_list bank_order     [NUM_PORTS][NUM_BANKS];
  request_list error_order    [NUM_PORTS];
  logic [63:0] tag_busy       [NUM_PORTS];
  logic [NUM_PORTS-1:0] ready_seen;
  longint accepted_total;
  longint responses_total;
  longint error_responses;          // since the last rst_n or clear of the top's counter
  int     load_latency_max;

  // RESET TRACKING
  longint reset_fall_edge = -1;
  longint reset_rise_edge = -1;
  bit     waiting_for_ready;
  int     ready_edges_seen = -1;
  int     first_accesses;
  bit     offer_pending;
  logic [5:0] offer_slot;
  bit     offer_taken;
  bit     offer_started;

  // SCHEDULER STIMULUS
  int     alloc_target;             // allocate while fewer slots are allocated
  bit     alloc_random;
  longint alloc_at = -1;            // one directed handshake edge
  int     free_slots [$];
  longint free_not_before [$];
  bit     free_ready_seen;
  logic   alloc_valid_seen;
  logic [5:0] alloc_slot_seen;

  function automatic int count_ones(logic [63:0] value);
    int total = 0;
    for (int i = 0; i < 64; i++)
      total += value[i];
    return total;
  endfunction

  function automatic int lowest_free(logic [63:0] table_bits);
    for (int i = 0; i < 64; i++)
      if (!table_bits[i])
        return i;
    return -1;
  endfunction

  // ACCEPTANCE AND HANDSHAKES AT THE RISING EDGE
  always @(posedge clk) begin
    logic [63:0] table_before;
    bit alloc_handshake;
    bit free_handshake;
    cycle = cycle + 1;

    // Requests are checked against the table as it stood before this edge
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (presented[p] != null && ready_seen[p] === 1'b1 && rst_n === 1'b1) begin
        automatic port_request r = presented[p];
        r.accepted = cycle;
        model.accept(r);
        count_for_age(r, 1'b0);
        in_flight[p].add(r);
        if (r.error)
          error_order[p].push(r);
        else
          bank_order[p][r.addr[3:0]].push(r);
        presented[p] = null;
        accepted_total++;
        if (trace)
          $display("%0d: port %0d accepts tag %0d %s addr %04h be %02h a %016h b %016h%s", cycle, p,
                   r.tag, op_name(r.op), r.addr, r.be, r.operand_a, r.operand_b, r.error ? " (error)" : "");
      end
    end

    table_before = model.slot_table;
    alloc_handshake = alloc_valid_seen === 1'b1 && sched_alloc_ready === 1'b1 && rst_n === 1'b1;
    free_handshake = sched_free_valid === 1'b1 && free_ready_seen && rst_n === 1'b1;
    if (free_handshake) begin
      model.slot_table[sched_free_slot] = 1'b0;
      void'(free_slots.pop_front());
      void'(free_not_before.pop_front());
    end
    if (alloc_handshake) begin
      if (table_before[alloc_slot_seen])
        fail($sformatf("slot %0d handed out while allocated", alloc_slot_seen));
      model.slot_table[alloc_slot_seen] = 1'b1;
    end
    offer_taken = alloc_handshake;
    -> edge_done;
  end

  // RESPONSES, OUTPUT CHECKS AND DRIVE AT THE FALLING EDGE
  function automatic void check_outputs();
    if ($isunknown(req_ready))
      fail($sformatf("ready unknown: %b", req_ready));
    if ($isunknown(rsp_valid))
      fail($sformatf("rsp_valid unknown: %b", rsp_valid));
    if ($isunknown(sched_alloc_valid) || $isunknown(sched_free_ready))
      fail("scheduler port valid or ready unknown");
    if (rst_n !== 1'b1) begin
      if (req_ready !== '0)
        fail($sformatf("ready %b while rst_n is low", req_ready));
      if (sched_alloc_valid !== 1'b0 || sched_free_ready !== 1'b0)
        fail("scheduler port valid or ready high while rst_n is low");
      if (reset_fall_edge >= 0 && cycle >= reset_fall_edge + 2 && rsp_valid !== '0)
        fail($sformatf("response %b two edges after rst_n fell", rsp_valid));
    end
  endfunction

  function automatic void take_response(int p);
    port_request r;
    string problem;
    int tag;
    int bank;
    if ($isunknown(rsp_tag[p]) || $isunknown(rsp_error[p])) begin
      fail($sformatf("port %0d: response tag or error unknown", p));
      return;
    end
    tag = int'(rsp_tag[p]);
    if (trace)
      $display("%0d: port %0d response tag %0d data %016h error %b", cycle, p, tag, rsp_data[p], rsp_error[p]);
    r = in_flight[p].take(tag);
    if (r == null) begin
      fail($sformatf("port %0d: response with tag %0d, which has no request in flight", p, tag));
      return;
    end
    tag_busy[p][tag] = 1'b0;
    bank = int'(r.addr[3:0]);

    if (r.error) begin
      if (error_order[p].items.size() == 0 || error_order[p].items[0] != r)
        fail($sformatf("port %0d: error response tag %0d out of request order", p, tag));
      error_order[p].remove(r);
    end
    else begin
      if (bank_order[p][bank].items.size() == 0 || bank_order[p][bank].items[0] != r)
        fail($sformatf("port %0d: response tag %0d from bank %0d out of request order", p, tag, bank));
      bank_order[p][bank].remove(r);
    end

    problem = model.check_response(r, rsp_data[p], rsp_error[p], cycle);
    r.data_seen = rsp_data[p];
    r.error_seen = rsp_error[p];
    if (problem != "")
      fail($sformatf("port %0d tag %0d %s addr %04h accepted at %0d: %s",
                     p, tag, op_name(r.op), r.addr, r.accepted, problem));
    if (r.error && cycle < r.accepted + 2)
      fail($sformatf("port %0d: error response %0d edges after acceptance", p, cycle - r.accepted));
    if (rsp_error[p] === 1'b1 && model.top_count_enable)
      error_responses++;
    count_for_age(r, 1'b1);
    responses_total++;
  endfunction

  function automatic int free_tag(int p);
    int start = random_below(64);
    for (int i = 0; i < 64; i++)
      if (!tag_busy[p][(start + i) % 64])
        return (start + i) % 64;
    return -1;
  endfunction

  function automatic void drive_port(int p);
    if (presented[p] == null && stimulus_queue[p].items.size() != 0) begin
      port_request next = stimulus_queue[p].items[0];
      int tag = free_tag(p);
      if (next.not_before <= cycle + 1 && tag >= 0) begin
        stimulus_queue[p].remove(next);
        next.tag = 6'(tag);
        tag_busy[p][tag] = 1'b1;
        presented[p] = next;
      end
    end
    if (presented[p] != null) begin
      req_valid[p] = 1'b1;
      req_op[p]    = presented[p].op;
      req_addr[p]  = presented[p].addr;
      req_be[p]    = presented[p].be;
      req_data[p]  = {presented[p].operand_b, presented[p].operand_a};
      req_tag[p]   = presented[p].tag;
    end
    else begin
      req_valid[p] = 1'b0;
      req_op[p]    = 4'(random64());
      req_addr[p]  = 13'(random64());
      req_be[p]    = 8'(random64());
      req_data[p]  = {random64(), random64()};
      req_tag[p]   = 6'(random64());
    end
  endfunction

  function automatic void check_offer();
    int expected;
    if (rst_n !== 1'b1 || !armed) begin
      offer_pending = 1'b0;
      offer_started = 1'b0;
      return;
    end
    if (offer_pending && !offer_taken) begin
      if (sched_alloc_valid !== 1'b1 || sched_alloc_slot !== offer_slot)
        fail($sformatf("offer of slot %0d changed to valid %b slot %0d before its handshake",
                       offer_slot, sched_alloc_valid, sched_alloc_slot));
    end
    else if (offer_started || sched_alloc_valid === 1'b1) begin
      expected = lowest_free(model.slot_table);
      if (!offer_started && expected != 0)
        fail($sformatf("first offer after reset with slot %0d allocated", expected));
      offer_started = 1'b1;
      if (expected < 0) begin
        if (sched_alloc_valid !== 1'b0)
          fail($sformatf("offer of slot %0d with every slot allocated", sched_alloc_slot));
      end
      else if (sched_alloc_valid !== 1'b1 || sched_alloc_slot !== 6'(expected))
        fail($sformatf("offer valid %b slot %0d, expected slot %0d", sched_alloc_valid,
                       sched_alloc_slot, expected));
    end
    else if (reset_rise_edge >= 0 && cycle > reset_rise_edge + 4)
      fail("no slot offered in the cycle after edge 4 of the release");
    offer_pending = sched_alloc_valid === 1'b1;
    offer_slot = sched_alloc_slot;
    offer_taken = 1'b0;
  endfunction

  function automatic void track_release();
    if (!waiting_for_ready || rst_n !== 1'b1)
      return;
    if (req_ready !== '0 || sched_free_ready === 1'b1) begin
      int edges = int'(cycle - reset_rise_edge);
      waiting_for_ready = 1'b0;
      if (req_ready !== ALL_PORTS[NUM_PORTS-1:0] || sched_free_ready !== 1'b1)
        fail($sformatf("after reset only some ports are ready: %b, free ready %b", req_ready, sched_free_ready));
      if (edges != 3)
        fail($sformatf("ready first high after edge %0d of the release, expected edge 3", edges));
      ready_edges_seen = edges;
      for (int p = 0; p < NUM_PORTS; p++)
        if (presented[p] != null)
          first_accesses++;
    end
    else if (cycle > reset_rise_edge + 3)
      fail($sformatf("ready still low %0d edges after the release", cycle - reset_rise_edge));
  endfunction

  function automatic void drive_scheduler();
    if (alloc_random)
      sched_alloc_ready = random_below(3) == 0;
    else
      sched_alloc_ready = (alloc_at == cycle + 1) || (count_ones(model.slot_table) < alloc_target);
    if (free_slots.size() != 0 && free_not_before[0] <= cycle + 1) begin
      sched_free_valid = 1'b1;
      sched_free_slot = 6'(free_slots[0]);
    end
    else begin
      sched_free_valid = 1'b0;
      sched_free_slot = 6'(random64());
    end
  endfunction

  always @(negedge clk) begin
    ready_seen = req_ready;
    alloc_valid_seen = sched_alloc_valid;
    alloc_slot_seen = sched_alloc_slot;
    free_ready_seen = sched_free_ready === 1'b1;
    if (trace)
      $display("%0d: ready %b offer %b slot %0d alloc_ready %b", cycle, req_ready, sched_alloc_valid,
               sched_alloc_slot, sched_alloc_ready);
    if (armed)
      check_outputs();
    for (int p = 0; p < NUM_PORTS; p++)
      if (armed && rsp_valid[p] === 1'b1)
        take_response(p);
    check_offer();
    track_release();
    for (int p = 0; p < NUM_PORTS; p++)
      drive_port(p);
    drive_scheduler();
    -> mid_cycle_done;
  end

  // Requests that wait far too long are reported once
  always @(posedge clk) begin
    if (cycle % 256 == 0) begin
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (in_flight[p].by_tag[tag]) begin
          port_request r;
          r = in_flight[p].by_tag[tag];
          if (r.accepted + 2000 < cycle && r.responded != -2) begin
            fail($sformatf("port %0d tag %0d %s addr %04h accepted at %0d has no response",
                           p, tag, op_name(r.op), r.addr, r.accepted));
            r.responded = -2;
          end
        end
    end
  end

  // RESETS
  always @(negedge rst_n) begin
    reset_fall_edge = cycle;
    #0.002;
    if (armed && (req_ready !== '0 || sched_alloc_valid !== 1'b0 || sched_free_ready !== 1'b0))
      fail($sformatf("ready %b, offer %b, free ready %b did not fall with rst_n", req_ready,
                     sched_alloc_valid, sched_free_ready));
  end

  always @(posedge rst_n) begin
    // Requests still in flight are dropped by the reset
    for (int p = 0; p < NUM_PORTS; p++) begin
      in_flight[p].clear();
      error_order[p].clear();
      for (int b = 0; b < NUM_BANKS; b++)
        bank_order[p][b].clear();
      tag_busy[p] = '0;
      if (presented[p] != null)
        tag_busy[p][presented[p].tag] = 1'b1;
    end
    model.reset_domain();
    error_responses = 0;
    reset_fall_edge = -1;
    reset_rise_edge = cycle;
    waiting_for_ready = 1'b1;
    armed = 1'b1;
  end

  // RING HOST
  ring_frame ring_send_queue [$];
  ring_frame ring_on_wire;
  ring_frame ring_in_transit [$];
  longint    ring_reset_fall = -1;
  longint    ring_reset_rise = -1;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_on_wire != null) begin
      if (ring_rst_n === 1'b1) begin
        if (trace)
          $display("ring %0d: sent write %b hop %0d addr %0d data %08h", ring_cycle, ring_on_wire.write,
                   ring_on_wire.hop, ring_on_wire.addr, ring_on_wire.data);
        ring_on_wire.sent = ring_cycle;
        ring_on_wire.sent_at = $realtime;
        ring_in_transit.push_back(ring_on_wire);
      end
      else begin
        ring_on_wire.dropped = 1'b1;
        ring_on_wire.returned = ring_cycle;
      end
      ring_on_wire = null;
    end
  end

  function automatic void take_ring_frame();
    ring_frame f;
    if (ring_in_transit.size() == 0) begin
      fail("ring frame returned with none in flight");
      return;
    end
    f = ring_in_transit.pop_front();
    f.returned = ring_cycle;
    f.taken_seen = ring_out_taken === 1'b1;
    f.data_seen = ring_out_data;
    if (ring_cycle - f.sent != RING_LATENCY)
      fail($sformatf("ring frame returned %0d ring edges after it was sent, expected %0d",
                     ring_cycle - f.sent, RING_LATENCY));
    if (ring_out_write !== f.write || ring_out_addr !== f.addr || ring_out_hop !== 4'(f.hop - 9))
      fail($sformatf("ring frame returned as write %b addr %0d hop %0d, sent as write %b addr %0d hop %0d",
                     ring_out_write, ring_out_addr, ring_out_hop, f.write, f.addr, f.hop));
    if ($isunknown(ring_out_taken) || $isunknown(ring_out_data))
      fail("ring frame returned with unknown taken or data");
    if (f.hop > 8 && (ring_out_taken !== 1'b0 || ring_out_data !== f.data))
      fail($sformatf("unaddressed ring frame changed: taken %b data %08h", ring_out_taken, ring_out_data));
    if (f.write && f.addr != 0 && ring_out_taken !== 1'b0)
      fail($sformatf("ring write to read-only address %0d taken", f.addr));
    if ((f.write || ring_out_taken !== 1'b1) && ring_out_data !== f.data)
      fail($sformatf("ring frame data changed to %08h without a read taken", ring_out_data));
  endfunction

  always @(negedge ring_clk) begin
    if (trace && (ring_out_valid === 1'b1 || ring_on_wire != null))
      $display("ring %0d: out valid %b write %b taken %b hop %0d addr %0d data %08h, rst_n %b ring_rst_n %b",
               ring_cycle, ring_out_valid, ring_out_write, ring_out_taken, ring_out_hop, ring_out_addr,
               ring_out_data, rst_n, ring_rst_n);
    if (ring_armed && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (ring_armed && ring_out_valid === 1'b1) begin
      if (ring_rst_n !== 1'b1 && ring_cycle >= ring_reset_fall + 2)
        fail("ring frame returned from the second edge of ring_rst_n on");
      else
        take_ring_frame();
    end
    // The host presents nothing before the fourth ring_clk edge after a release
    if (ring_send_queue.size() != 0 && ring_rst_n === 1'b1 && ring_cycle + 1 >= ring_reset_rise + 4)
      ring_on_wire = ring_send_queue.pop_front();
    if (ring_on_wire != null) begin
      ring_in_valid = 1'b1;
      ring_in_write = ring_on_wire.write;
      ring_in_taken = 1'b0;
      ring_in_hop   = ring_on_wire.hop;
      ring_in_addr  = ring_on_wire.addr;
      ring_in_data  = ring_on_wire.data;
    end
    else begin
      ring_in_valid = 1'b0;
      ring_in_write = 1'(random64());
      ring_in_taken = 1'(random64());
      ring_in_hop   = 4'(random64());
      ring_in_addr  = 4'(random64());
      ring_in_data  = 32'(random64());
    end
    -> ring_mid_done;
  end

  always @(negedge ring_rst_n) begin
    ring_reset_fall = ring_cycle;
  end

  always @(posedge ring_rst_n) begin
    foreach (ring_in_transit[i]) begin
      ring_in_transit[i].dropped = 1'b1;
      ring_in_transit[i].returned = ring_cycle;
    end
    ring_in_transit.delete();
    ring_reset_rise = ring_cycle;
    ring_armed = 1'b1;
  end

  // WAITING
  task automatic step(int count = 1);
    repeat (count) @(mid_cycle_done);
  endtask

  task automatic ring_step(int count = 1);
    repeat (count) @(ring_mid_done);
  endtask

  function automatic bit ports_busy();
    for (int p = 0; p < NUM_PORTS; p++)
      if (stimulus_queue[p].items.size() != 0 || presented[p] != null || in_flight[p].by_tag.size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain(int limit = 4000);
    int waited = 0;
    while (ports_busy()) begin
      step();
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < NUM_PORTS; p++)
          fail($sformatf("drain: port %0d has %0d waiting, %0d presented, %0d in flight", p,
                         stimulus_queue[p].items.size(), presented[p] != null, in_flight[p].by_tag.size()));
        return;
      end
    end
    step(2);
  endtask

  // REQUESTS
  function automatic port_request push(int p, logic [3:0] op, logic [12:0] addr, logic [7:0] be,
                                       logic [63:0] operand_a, logic [63:0] operand_b,
                                       longint not_before = 0);
    port_request r = new();
    r.port = p;
    r.op = op;
    r.addr = addr;
    r.be = be;
    r.operand_a = operand_a;
    r.operand_b = operand_b;
    r.not_before = not_before;
    stimulus_queue[p].push(r);
    return r;
  endfunction

  // A request that must be accepted exactly at edge `at`
  function automatic port_request issue(int p, logic [3:0] op, logic [12:0] addr, logic [63:0] operand_a,
                                        longint at, logic [7:0] be = 8'hFF, logic [63:0] operand_b = '0);
    return push(p, op, addr, be, operand_a, operand_b, at);
  endfunction

  function automatic void expect_accepted_at(port_request r, longint at, string what);
    if (r.accepted != at)
      fail($sformatf("%s: port %0d request accepted at edge %0d, planned for %0d", what, r.port,
                     r.accepted, at));
  endfunction

  // Words are owned by port addr % 9 for writing, so that writers of one word
  // never race in random traffic.
  int next_index [NUM_PORTS][NUM_BANKS];

  function automatic bit word_usable(logic [12:0] addr);
    return !addr[12] || model.slot_table[addr[11:6]];
  endfunction

  function automatic logic [12:0] fresh_word(int p, int bank);
    int base = 0;
    for (int x = 0; x < 144; x++)
      if (x % 9 == p && x % 16 == bank)
        base = x;
    for (int tries = 0; tries < 64; tries++) begin
      int index = next_index[p][bank];
      int addr;
      next_index[p][bank] = (index + 23) % 57;
      addr = base + 144 * index;
      if (addr < 8192 && word_usable(13'(addr)))
        return 13'(addr);
    end
    fail($sformatf("no usable word for port %0d in bank %0d", p, bank));
    return 13'(base);
  endfunction

  function automatic logic [12:0] owned_word(int p);
    int addr;
    do begin
      addr = random_below(8192);
      addr = addr - (addr % 9) + p;
    end while (addr >= 8192 || !word_usable(13'(addr)));
    return 13'(addr);
  endfunction

  function automatic logic [12:0] any_word();
    int addr;
    do
      addr = random_below(8192);
    while (!word_usable(13'(addr)));
    return 13'(addr);
  endfunction

  function automatic logic [12:0] free_slot_word();
    int slot;
    int tries = 0;
    do begin
      slot = random_below(64);
      tries++;
    end while (model.slot_table[slot] && tries < 200);
    return {1'b1, 6'(slot), 6'(random64())};
  endfunction

  function automatic logic [63:0] interesting_value();
    case (random_below(8))
      0: return 64'h0;
      1: return 64'hFFFF_FFFF_FFFF_FFFF;
      2: return 64'h7FFF_FFFF_FFFF_FFFF;
      3: return 64'h8000_0000_0000_0000;
      4: return 64'(random_below(16));
      5: return -64'(random_below(16));
      default: return random64();
    endcase
  endfunction

  // A random request of any kind; writers go only to words the port owns
  function automatic port_request random_request(int p, int error_percent, longint not_before = 0);
    int pick = random_below(100);
    logic [3:0] op;
    logic [12:0] addr;
    logic [7:0] be;
    if (pick < error_percent) begin
      if (random_below(2) == 0)
        return push(p, 4'(12 + random_below(4)), 13'(random64()), 8'(random64()),
                    random64(), random64(), not_before);
      return push(p, 4'(random_below(12)), free_slot_word(), 8'(random64()), random64(),
                  random64(), not_before);
    end
    pick = random_below(100);
    if (pick < 40)
      op = OP_LOAD;
    else if (pick < 70)
      op = OP_STORE;
    else
      op = 4'(OP_ADD + random_below(10));
    addr = (op == OP_LOAD) ? any_word() : owned_word(p);
    be = (random_below(2) == 0) ? 8'hFF : 8'(random64());
    return push(p, op, addr, be, interesting_value(), interesting_value(), not_before);
  endfunction

  // BACKGROUND TRAFFIC
  bit traffic_on;
  int traffic_percent = 30;         // chance per cycle that an idle port gets a request
  int traffic_errors = 3;
  int traffic_mode;                 // 0 mixed, 1 loads and full-word stores

  always @(mid_cycle_done) begin
    if (traffic_on) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (stimulus_queue[p].items.size() < 2 && random_below(100) < traffic_percent) begin
          if (traffic_mode == 1) begin
            if (random_below(2) == 0)
              void'(push(p, OP_LOAD, any_word(), 8'(random64()), random64(), random64()));
            else
              void'(push(p, OP_STORE, owned_word(p), 8'hFF, random64(), random64()));
          end
          else
            void'(random_request(p, traffic_errors));
        end
      end
    end
  end

  // SLOTS
  task automatic allocate_slots(int count);
    int waited = 0;
    alloc_target = count;
    while (count_ones(model.slot_table) < count && waited < 200) begin
      step();
      waited++;
    end
    if (count_ones(model.slot_table) < count)
      fail($sformatf("only %0d slots allocated, wanted %0d", count_ones(model.slot_table), count));
    step();
  endtask

  function automatic void free_slot(int slot, longint at = 0);
    free_slots.push_back(slot);
    free_not_before.push_back(at);
  endfunction

  // RING TRANSFERS
  function automatic ring_frame ring_send(bit write, logic [3:0] hop, logic [3:0] addr, logic [31:0] data);
    ring_frame f = new();
    f.write = write;
    f.hop = hop;
    f.addr = addr;
    f.data = data;
    ring_send_queue.push_back(f);
    return f;
  endfunction

  task automatic ring_wait(ring_frame f);
    int waited = 0;
    while (f.returned < 0 && waited < 40) begin
      ring_step();
      waited++;
    end
    if (f.returned < 0)
      fail($sformatf("ring frame to hop %0d addr %0d did not return", f.hop, f.addr));
  endtask

  task automatic ring_transfer(bit write, logic [3:0] hop, logic [3:0] addr, logic [31:0] data,
                               output bit taken, output logic [31:0] value);
    ring_frame f = ring_send(write, hop, addr, data);
    ring_wait(f);
    taken = f.taken_seen && !f.dropped;
    value = f.data_seen;
  endtask

  // Reads until the node takes the read, as the host does after a reset
  task automatic ring_read(logic [3:0] hop, logic [3:0] addr, output logic [31:0] value, input int tries = 12);
    bit taken = 1'b0;
    for (int i = 0; i < tries && !taken; i++) begin
      ring_transfer(1'b0, hop, addr, 32'hDEAD_0000 | 32'(hop), taken, value);
      if (!taken)
        ring_step(4);
    end
    if (!taken)
      fail($sformatf("ring read of hop %0d addr %0d not taken in %0d tries", hop, addr, tries));
  endtask

  task automatic ring_write(logic [3:0] hop, logic [31:0] data, input int tries = 8);
    bit taken = 1'b0;
    logic [31:0] value;
    for (int i = 0; i < tries && !taken; i++)
      ring_transfer(1'b1, hop, 4'd0, data, taken, value);
    if (!taken)
      fail($sformatf("ring write to hop %0d not taken in %0d tries", hop, tries));
  endtask

  function automatic logic [31:0] expected_register(int hop, int addr);
    if (hop == 0) begin
      case (addr)
        0: return 32'(model.top_count_enable);
        1: return model.slot_table[31:0];
        2: return model.slot_table[63:32];
        3: return 32'(error_responses);
        default: return 32'h0;
      endcase
    end
    case (addr)
      0: return 32'(model.part_count_enable[hop - 1]);
      1: return model.bank_count[2 * (hop - 1)];
      2: return model.bank_count[2 * (hop - 1) + 1];
      default: return 32'h0;
    endcase
  endfunction

  // Reads every register of every node once the snapshots are fresh
  task automatic check_ring_registers(string what);
    ring_frame frames [$];
    ring_step(22);
    for (int addr = 0; addr < 5; addr++) begin
      frames.delete();
      for (int hop = 0; hop < 9; hop++)
        frames.push_back(ring_send(1'b0, 4'(hop), 4'(addr), 32'h5A5A_0000));
      foreach (frames[hop]) begin
        logic [31:0] expected = expected_register(hop, addr);
        ring_wait(frames[hop]);
        if (!frames[hop].taken_seen)
          fail($sformatf("%s: ring read of hop %0d addr %0d not taken", what, hop, addr));
        else if (frames[hop].data_seen !== expected)
          fail($sformatf("%s: ring read of hop %0d addr %0d gave %08h, expected %08h", what, hop,
                         addr, frames[hop].data_seen, expected));
      end
    end
  endtask

  // The first read taken by each node after a reset must already hold the
  // node's registers as they are now. ERROR_COUNT stands in for the top
  // because the scheduler may be moving SLOTS_LO.
  task automatic check_first_reads(string what, int tries = 16);
    ring_frame frames [9];
    bit done [9];
    int left = 9;
    for (int i = 0; i < tries && left > 0; i++) begin
      for (int hop = 0; hop < 9; hop++)
        if (!done[hop])
          frames[hop] = ring_send(1'b0, 4'(hop), (hop == 0) ? 4'd3 : 4'd1, 32'h6B6B_0000);
      for (int hop = 0; hop < 9; hop++) begin
        logic [31:0] expected;
        if (done[hop])
          continue;
        ring_wait(frames[hop]);
        expected = expected_register(hop, (hop == 0) ? 3 : 1);
        if (frames[hop].taken_seen && !frames[hop].dropped) begin
          done[hop] = 1'b1;
          left--;
          if (frames[hop].data_seen !== expected)
            fail($sformatf("%s: first read taken by hop %0d gave %08h, expected %08h", what, hop,
                           frames[hop].data_seen, expected));
        end
      end
      ring_step(2);
    end
    if (left > 0)
      fail($sformatf("%s: %0d nodes took no read in %0d tries", what, left, tries));
  endtask

  // Reads stream into three nodes in turn from 40 ns into a 100 ns rst_n
  // until well after its release. Each node has cleared its snapshot by
  // then, so every read it takes must show its reset counter. A snapshot
  // kept through the reset lasts only a few ring cycles, so each node gets
  // a read every third cycle.
  task automatic reads_across_reset(int first_hop);
    ring_frame frames [$];
    int taken [9];
    traffic_on = 1'b1;
    step(30);
    traffic_on = 1'b0;
    drain();
    fork
      clk_reset(100.0);
    join_none
    #(40.0);
    for (int i = 0; i < 18; i++) begin
      int hop = first_hop + 3 * (i % 3);
      frames.push_back(ring_send(1'b0, 4'(hop), (hop == 0) ? 4'd3 : 4'd1, 32'h7C7C_0000));
    end
    foreach (frames[i]) begin
      int hop = int'(frames[i].hop);
      ring_wait(frames[i]);
      taken[hop] += int'(frames[i].taken_seen);
      if (frames[i].taken_seen && frames[i].data_seen !== 32'd0)
        fail($sformatf("read of hop %0d addr %0d taken across rst_n gave %08h, expected 0", hop,
                       frames[i].addr, frames[i].data_seen));
    end
    for (int hop = first_hop; hop < 9; hop += 3)
      if (taken[hop] == 0)
        fail($sformatf("hop %0d took none of the reads across rst_n", hop));
    wait_out_of_reset();
  endtask

  // RESET PULSES
  // The pin changes at a random point inside a cycle, kept clear of clk edges.
  task automatic clk_reset(real length_ns);
    @(negedge clk);
    #(period_ns * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    @(negedge ring_clk);
    #(0.3 + 4.4 * real'(random_below(1000)) / 1000.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(real length_ns);
    @(negedge clk);
    #(period_ns * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    step();
    while (rst_n !== 1'b1 || waiting_for_ready)
      step();
    while (ring_rst_n !== 1'b1 || ring_cycle < ring_reset_rise + 4)
      ring_step();
    step();
  endtask

  // TESTS

  function automatic logic [63:0] word_after(logic [3:0] op, logic [7:0] be, logic [63:0] old,
                                             logic [63:0] operand_a, logic [63:0] operand_b);
    logic [63:0] merged = old;
    if (op == OP_LOAD)
      return old;
    if (op == OP_STORE) begin
      for (int i = 0; i < 8; i++)
        if (be[i])
          merged[8*i +: 8] = operand_a[8*i +: 8];
      return merged;
    end
    return atomic_result(op, old, operand_a, operand_b);
  endfunction

  // OPERATIONS AND BYTE ENABLES
  task automatic test_ops();
    logic [63:0] case_old [8] = '{64'd5, -64'd5, 64'd3, 64'h7FFF_FFFF_FFFF_FFFF,
                                  64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000,
                                  64'h1234_5678_9ABC_DEF0, 64'h0};
    logic [63:0] case_a   [8] = '{64'd3, 64'd3, -64'd5, 64'd1, 64'd1, 64'h7FFF_FFFF_FFFF_FFFF,
                                  64'h1234_5678_9ABC_DEF0, 64'h0};
    allocate_slots(48);

    // every operation on known words from every port
    for (int p = 0; p < NUM_PORTS; p++)
      for (int c = 0; c < 10; c++)
        for (int op = OP_LOAD; op <= OP_XOR; op++) begin
          logic [12:0] word = fresh_word(p, (c * 7 + op + p) % 16);
          logic [63:0] old = (c < 8) ? case_old[c] : random64();
          logic [63:0] operand = (c < 8) ? case_a[c] : ((c == 8) ? old : random64());
          void'(push(p, OP_STORE, word, 8'hFF, old, random64()));
          void'(push(p, 4'(op), word, (op == OP_STORE) ? 8'hFF : 8'(random64()), operand, random64()));
          void'(push(p, OP_LOAD, word, 8'(random64()), random64(), random64()));
        end
    drain();

    // every byte-enable pattern
    for (int be = 0; be < 256; be++) begin
      int p = be % NUM_PORTS;
      logic [12:0] word = fresh_word(p, (be / NUM_PORTS) % 16);
      void'(push(p, OP_STORE, word, 8'hFF, random64(), random64()));
      void'(push(p, OP_STORE, word, 8'(be), random64(), random64()));
      void'(push(p, OP_LOAD, word, 8'(random64()), random64(), random64()));
      if (be % 3 == 0)
        void'(push(p, OP_ADD, word, 8'(be), 64'd1, 64'd0));
    end
    drain();

    // unused op codes and free slots
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int op = 12; op < 16; op++) begin
        void'(push(p, 4'(op), 13'(random64()), 8'(random64()), random64(), random64()));
        void'(push(p, 4'(op), free_slot_word(), 8'(random64()), random64(), random64()));
      end
      for (int op = OP_LOAD; op <= OP_XOR; op++)
        void'(push(p, 4'(op), free_slot_word(), 8'hFF, random64(), random64()));
      void'(push(p, OP_LOAD, any_word(), 8'h00, 64'd0, 64'd0));
    end
    drain();
    check_ring_registers("after every operation");
  endtask

  // FORWARDING AT DISTANCES 1, 2 AND 3
  task automatic test_forward();
    logic [3:0] first_ops [5] = '{OP_STORE, OP_STORE, OP_ADD, OP_CAS, OP_SWAP};
    logic [7:0] first_bes [5] = '{8'hFF, 8'h3C, 8'hFF, 8'hFF, 8'hFF};
    logic [3:0] second_ops [7] = '{OP_LOAD, OP_ADD, OP_STORE, OP_STORE, OP_XOR, OP_CAS, OP_MAXU};
    logic [7:0] second_bes [7] = '{8'hFF, 8'hFF, 8'hFF, 8'hC3, 8'hFF, 8'hFF, 8'hFF};
    port_request planned [$];
    longint      planned_at [$];
    longint      port_time [NUM_PORTS];
    int          sequence_count = 0;
    allocate_slots(64);
    foreach (port_time[p])
      port_time[p] = cycle + 4;

    // pairs and a closing load, each port in a bank of its own
    for (int d = 1; d <= 3; d++)
      for (int f = 0; f < 5; f++)
        for (int s = 0; s < 7; s++) begin
          int p = sequence_count % NUM_PORTS;
          int e = 1 + (sequence_count / NUM_PORTS) % 3;
          logic [12:0] word = fresh_word(p, p);
          logic [63:0] value = random64();
          logic [63:0] first_a = random64();
          logic [63:0] first_b = random64();
          logic [63:0] second_a = random64();
          longint t = port_time[p];
          if (first_ops[f] == OP_CAS)
            first_a = value;
          planned.push_back(issue(p, OP_STORE, word, value, t));
          planned_at.push_back(t);
          planned.push_back(issue(p, first_ops[f], word, first_a, t + 6, first_bes[f], first_b));
          planned_at.push_back(t + 6);
          if (second_ops[s] == OP_CAS)
            second_a = word_after(first_ops[f], first_bes[f], value, first_a, first_b);
          planned.push_back(issue(p, second_ops[s], word, second_a, t + 6 + d, second_bes[s], random64()));
          planned_at.push_back(t + 6 + d);
          planned.push_back(issue(p, OP_LOAD, word, 64'd0, t + 6 + d + e));
          planned_at.push_back(t + 6 + d + e);
          port_time[p] = t + 6 + d + e + 3;
          sequence_count++;
        end

    // chains at distance 1
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [12:0] word = fresh_word(p, p);
      logic [3:0] chain_ops [8] = '{OP_ADD, OP_XOR, OP_SWAP, OP_CAS, OP_MINU, OP_STORE, OP_ADD, OP_LOAD};
      logic [7:0] chain_bes [8] = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h0F, 8'hFF, 8'hFF};
      logic [63:0] value = random64();
      longint t = port_time[p];
      planned.push_back(issue(p, OP_STORE, word, value, t));
      planned_at.push_back(t);
      for (int i = 0; i < 8; i++) begin
        logic [63:0] operand = random64();
        if (chain_ops[i] == OP_CAS)
          operand = value;
        if (p % 2 == 1 && chain_ops[i] == OP_STORE)
          chain_bes[i] = 8'hFF;
        planned.push_back(issue(p, chain_ops[i], word, operand, t + 6 + i, chain_bes[i], random64()));
        planned_at.push_back(t + 6 + i);
        value = word_after(chain_ops[i], chain_bes[i], value, operand, planned[$].operand_b);
      end
      port_time[p] = t + 20;
    end

    // An atomic and then a full-word store to one word at distances 1 and 2,
    // in every bank and in two rows that differ in every bit. A store that is
    // not deferred behind the atomic is overwritten by its write-back.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [8:0] row = 9'(random64());
      for (int k = 0; k < 4; k++) begin
        int p = bank % NUM_PORTS;
        logic [12:0] word = {(k % 2 == 0) ? row : ~row, 4'(bank)};
        int d = 1 + k / 2;
        longint t = port_time[p];
        planned.push_back(issue(p, OP_STORE, word, random64(), t));
        planned_at.push_back(t);
        planned.push_back(issue(p, (bank % 2 == 0) ? OP_ADD : OP_STORE, word, random64(), t + 6,
                                (bank % 2 == 0) ? 8'hFF : 8'h5A));
        planned_at.push_back(t + 6);
        planned.push_back(issue(p, OP_STORE, word, random64(), t + 6 + d));
        planned_at.push_back(t + 6 + d);
        planned.push_back(issue(p, OP_LOAD, word, 64'd0, t + 9 + d));
        planned_at.push_back(t + 9 + d);
        port_time[p] = t + 14;
      end
    end

    // store on one port, load on the next port, same word
    for (int d = 1; d <= 3; d++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        int q = (p + 1) % NUM_PORTS;
        logic [12:0] word = fresh_word(p, p);
        longint t = (port_time[p] > port_time[q]) ? port_time[p] : port_time[q];
        planned.push_back(issue(p, OP_STORE, word, random64(), t));
        planned_at.push_back(t);
        planned.push_back(issue(q, OP_LOAD, word, 64'd0, t + d));
        planned_at.push_back(t + d);
        port_time[p] = t + 8;
        port_time[q] = t + d + 8;
      end

    drain();
    foreach (planned[i])
      expect_accepted_at(planned[i], planned_at[i], "forwarding sequence");
    $display("forwarding sequences: %0d pairs, %0d chains", sequence_count, NUM_PORTS);
  endtask

  // HOT WORDS
  task automatic check_counter(port_request adds [$], logic [63:0] start, logic [12:0] word, string what);
    logic [63:0] olds [$];
    logic [63:0] last [NUM_PORTS];
    bit          seen [NUM_PORTS];
    port_request final_load;
    foreach (adds[i]) begin
      logic [63:0] offset = adds[i].data_seen - start;
      int p = adds[i].port;
      olds.push_back(adds[i].data_seen);
      if (offset >= 64'(adds.size()) || (seen[p] && offset <= last[p]))
        fail($sformatf("%s: port %0d add returned start + %0d, out of order or range", what, p, offset));
      last[p] = offset;
      seen[p] = 1'b1;
    end
    olds.sort();
    foreach (olds[i])
      if (olds[i] != start + 64'(i)) begin
        fail($sformatf("%s: the adds returned %016h where %016h was due", what, olds[i], start + 64'(i)));
        break;
      end
    final_load = push(3, OP_LOAD, word, 8'hFF, 64'd0, 64'd0);
    drain();
    if (final_load.data_seen !== start + 64'(adds.size()))
      fail($sformatf("%s: counter ends at %016h, expected %016h", what, final_load.data_seen,
                     start + 64'(adds.size())));
  endtask

  task automatic hot_bank(int hot_ports, int hot_bank_index, int load_port, int length, string what);
    port_request adds [$];
    port_request loads [$];
    logic [12:0] word = fresh_word(0, hot_bank_index);
    logic [63:0] start = random64();
    longint t;
    int worst = 0;
    void'(push(0, OP_STORE, word, 8'hFF, start, 64'd0));
    drain();
    t = cycle + 4;
    for (int i = 0; i < length; i++)
      for (int p = 0; p < hot_ports; p++)
        adds.push_back(issue(p, OP_ADD, word, 64'd1, t + i));
    for (int i = 0; i < length; i += 8)
      loads.push_back(issue(load_port, OP_LOAD, fresh_word(load_port, hot_bank_index), 64'd0, t + i + 3));
    drain();
    foreach (loads[i]) begin
      int wait_cycles = int'(loads[i].responded - loads[i].accepted);
      if (wait_cycles > worst)
        worst = wait_cycles;
      if (wait_cycles > HOT_LOAD_BOUND)
        fail($sformatf("%s: load of another row answered after %0d cycles, bound %0d", what,
                       wait_cycles, HOT_LOAD_BOUND));
    end
    $display("%s: %0d adds from %0d ports, worst load to another row %0d cycles", what, adds.size(),
             hot_ports, worst);
    if (hot_ports == 2)
      $display("FIGURE hot_bank_load_cycles %0d", worst);
    check_counter(adds, start, word, what);
  endtask

  int held_load_worst;

  // The adder's first add writes back on the edge at which the loader's row B
  // load would be granted, after the loader's forwarded load of X. The next
  // two adds to X reach their heads one cycle later, with the third port next
  // in round-robin order. The held load must still go first.
  task automatic held_winner(int first_port, int bank);
    int adder = first_port;
    int loader = (first_port + 1) % NUM_PORTS;
    int other = (first_port + 2) % NUM_PORTS;
    logic [12:0] word = fresh_word(adder, bank);
    port_request adds [$];
    port_request row_b_load;
    logic [63:0] start = random64();
    longint t;
    int latency;
    void'(push(adder, OP_STORE, word, 8'hFF, start, 64'd0));
    drain();
    t = cycle + 4;
    adds.push_back(issue(adder, OP_ADD, word, 64'd1, t));
    void'(issue(loader, OP_LOAD, word, 64'd0, t + 1));
    row_b_load = issue(loader, OP_LOAD, fresh_word(loader, bank), 64'd0, t + 2);
    adds.push_back(issue(adder, OP_ADD, word, 64'd1, t + 3));
    adds.push_back(issue(other, OP_ADD, word, 64'd1, t + 3));
    drain();
    foreach (adds[i])
      expect_accepted_at(adds[i], (i == 0) ? t : t + 3, "held winner");
    expect_accepted_at(row_b_load, t + 2, "held winner");
    latency = int'(row_b_load.responded - row_b_load.accepted);
    if (latency > held_load_worst)
      held_load_worst = latency;
    if (latency > HELD_LOAD_BOUND)
      fail($sformatf("held winner: core %0d load of row B in bank %0d answered after %0d cycles, bound %0d",
                     loader, bank, latency, HELD_LOAD_BOUND));
    check_counter(adds, start, word, "held winner");
  endtask

  // Two loads of X reach their heads together with a row B load that the
  // add's write-back holds. They pass it one at a time. Readers just below
  // the adder sit before the round-robin pointer, so the arbiter has to wrap
  // to find them.
  task automatic loads_past_held(int first_port, int bank, bit readers_below);
    int adder = first_port;
    int loader = (first_port + 1) % NUM_PORTS;
    logic [12:0] word = fresh_word(adder, bank);
    port_request readers [$];
    port_request row_b_load;
    longint t;
    int latency;
    void'(push(adder, OP_STORE, word, 8'hFF, random64(), 64'd0));
    drain();
    t = cycle + 4;
    void'(issue(adder, OP_ADD, word, 64'd1, t));
    row_b_load = issue(loader, OP_LOAD, fresh_word(loader, bank), 64'd0, t + 2);
    for (int k = 2; k < 4; k++) begin
      int reader = readers_below ? (first_port + NUM_PORTS + 1 - k) % NUM_PORTS : (first_port + k) % NUM_PORTS;
      readers.push_back(issue(reader, OP_LOAD, word, 64'd0, t + 2));
    end
    drain();
    latency = int'(row_b_load.responded - row_b_load.accepted);
    if (latency > held_load_worst)
      held_load_worst = latency;
    if (latency > HELD_LOAD_BOUND)
      fail($sformatf("loads past a held winner: row B load in bank %0d answered after %0d cycles, bound %0d",
                     bank, latency, HELD_LOAD_BOUND));
    foreach (readers[i])
      if (readers[i].responded - readers[i].accepted > HELD_LOAD_BOUND + 1)
        fail($sformatf("loads past a held winner: port %0d load of X answered after %0d cycles",
                       readers[i].port, readers[i].responded - readers[i].accepted));
  endtask

  task automatic test_hot();
    port_request chain [$];
    port_request adds [$];
    logic [12:0] word;
    logic [63:0] start;
    longint t;
    real rate;
    allocate_slots(64);

    // one port, back-to-back atomics on one word
    word = fresh_word(4, 6);
    start = random64();
    void'(push(4, OP_STORE, word, 8'hFF, start, 64'd0));
    drain();
    t = cycle + 4;
    for (int i = 0; i < 64; i++)
      chain.push_back(issue(4, (i % 3 == 2) ? OP_XOR : OP_ADD, word, 64'(i + 1), t + i));
    drain();
    for (int i = 0; i < 64; i++) begin
      expect_accepted_at(chain[i], t + i, "back-to-back atomics");
      if (i > 0 && chain[i].responded != chain[i - 1].responded + 1)
        fail($sformatf("back-to-back atomics: response %0d at edge %0d, previous at %0d", i,
                       chain[i].responded, chain[i - 1].responded));
    end
    rate = 64.0 / real'(chain[63].responded - chain[0].responded + 1);
    $display("FIGURE same_word_atomics_per_cycle %0.2f", rate);

    // several ports, back-to-back atomics on one word
    word = fresh_word(0, 12);
    start = random64();
    void'(push(0, OP_STORE, word, 8'hFF, start, 64'd0));
    drain();
    t = cycle + 4;
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 4; p++)
        adds.push_back(issue(p, OP_ADD, word, 64'd1, t + i));
    drain();
    begin
      longint first = adds[0].responded;
      longint last = adds[0].responded;
      foreach (adds[i]) begin
        if (adds[i].responded < first)
          first = adds[i].responded;
        if (adds[i].responded > last)
          last = adds[i].responded;
      end
      rate = real'(adds.size()) / real'(last - first + 1);
      $display("FIGURE shared_word_atomics_per_cycle %0.2f", rate);
      if (rate < 0.95)
        fail($sformatf("atomics from four ports on one word ran at %0.2f per cycle", rate));
    end
    check_counter(adds, start, word, "four ports on one word");

    // a hot counter and loads to other rows of its bank
    hot_bank(1, 9, 6, 160, "one hot port");
    hot_bank(2, 3, 2, 240, "two hot ports");

    // a winner held by write-back
    for (int i = 0; i < 9; i++)
      held_winner(i, (i * 5 + 2) % 16);
    for (int b = 0; b < NUM_BANKS; b++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        loads_past_held(p, b, 1'b0);
        loads_past_held(p, b, 1'b1);
      end
    $display("FIGURE held_load_cycles %0d", held_load_worst);
  endtask

  // LATENCY ON IDLE BANKS
  task automatic test_latency();
    port_request loads [$];
    int worst = 0;
    int meetings = 0;
    int stacked = 0;
    longint t;
    allocate_slots(64);

    // lone loads
    t = cycle + 4;
    for (int i = 0; i < 36; i++) begin
      int p = i % NUM_PORTS;
      loads.push_back(issue(p, OP_LOAD, fresh_word(p, (i * 5) % 16), 64'd0, t));
      t += 10;
    end
    drain();

    // Two responses meet at core 1, core 2's load is behind one of them, and
    // core 1's next load lands behind the delayed one. When the merge sends
    // the other response first, two of core 1's entries wait in one landing
    // buffer and the older must leave first.
    for (int i = 0; i < 12; i++) begin
      int x = (i * 7 + 1) % 16;
      int y = (x + 2 + i) % 16;
      port_request delayed;
      port_request other;
      port_request behind;
      port_request next;
      if (i % 2 == 1) begin
        int swap_bank = x;
        x = y;
        y = swap_bank;
      end
      t = cycle + 6;
      void'(issue(0, OP_ADD, fresh_word(0, x), 64'd1, t - 2));
      delayed = issue(1, OP_LOAD, fresh_word(1, x), 64'd0, t);
      other = issue(1, OP_LOAD, fresh_word(1, y), 64'd0, t + 1);
      behind = issue(2, OP_LOAD, fresh_word(2, y), 64'd0, t + 2);
      next = issue(1, OP_LOAD, fresh_word(1, x), 64'd0, t + 2);
      drain();
      if (delayed.responded > other.responded && next.responded > delayed.responded)
        stacked++;
      expect_accepted_at(behind, t + 2, "meeting responses");
      if (behind.responded - behind.accepted != 6)
        fail($sformatf("load behind another port's response answered after %0d cycles",
                       behind.responded - behind.accepted));
      if (behind.responded - behind.accepted > worst)
        worst = int'(behind.responded - behind.accepted);
      if (delayed.responded - other.responded == 1 || other.responded - delayed.responded == 1)
        meetings++;
    end
    $display("responses meeting at one port: %0d of 12 trials, two entries of one port in a buffer: %0d",
             meetings, stacked);
    if (meetings == 0)
      fail("no trial made two responses meet at one port");
    if (stacked == 0)
      fail("no trial left two entries of one port in a landing buffer");

    // The port's last credit for a bank is spent on a request that arrives
    // after a gap, while its three earlier requests wait behind eight other
    // ports. The port stays ready, so the next request is taken at once.
    // Every pair of port and bank has its own counter.
    for (int i = 0; i < NUM_PORTS * NUM_BANKS; i++) begin
      int p = i % NUM_PORTS;
      int bank = i / NUM_PORTS;
      int idle = (bank + 8) % 16;
      port_request last;
      port_request next;
      void'(issue(p, OP_LOAD, fresh_word(p, bank), 64'd0, cycle + 4));
      drain();
      t = cycle + 4;
      for (int q = 0; q < NUM_PORTS; q++)
        if (q != p) begin
          void'(issue(q, OP_LOAD, fresh_word(q, bank), 64'd0, t - 2));
          void'(issue(q, OP_LOAD, fresh_word(q, bank), 64'd0, t - 1));
        end
      for (int k = 0; k < 3; k++)
        void'(issue(p, OP_LOAD, fresh_word(p, bank), 64'd0, t + k));
      last = issue(p, OP_LOAD, fresh_word(p, bank), 64'd0, t + 4);
      next = issue(p, OP_LOAD, fresh_word(p, idle), 64'd0, t + 5);
      drain();
      expect_accepted_at(last, t + 4, "last credit");
      expect_accepted_at(next, t + 5, "request after the last credit");
    end

    // an error request three to five cycles after a load on the same port
    for (int i = 0; i < 9; i++) begin
      int p = i;
      port_request load;
      port_request bad;
      t = cycle + 6;
      load = issue(p, OP_LOAD, fresh_word(p, (i * 3) % 16), 64'd0, t);
      bad = issue(p, 4'(12 + i % 4), 13'(random64()), random64(), t + 3 + i % 3);
      drain();
      loads.push_back(load);
      if (bad.error_seen !== 1'b1)
        fail("error request after a load got no error response");
    end

    foreach (loads[i]) begin
      int latency = int'(loads[i].responded - loads[i].accepted);
      if (latency != 6)
        fail($sformatf("port %0d load of idle bank %0d answered after %0d cycles", loads[i].port,
                       loads[i].addr[3:0], latency));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE load_latency_cycles %0d", worst);
  endtask

  // SUSTAINED LOADS AND FULL-WORD STORES
  task automatic test_workload();
    longint start_count;
    longint start_cycle;
    real rate;
    allocate_slots(64);
    traffic_mode = 1;
    traffic_percent = 100;
    traffic_on = 1'b1;
    step(200);
    start_count = accepted_total;
    start_cycle = cycle;
    step(3000);
    rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    traffic_on = 1'b0;
    drain();
    $display("FIGURE accesses_per_cycle %0.2f", rate);
    if (rate < 6.0)
      fail($sformatf("uniform loads and stores ran at %0.2f accesses per cycle", rate));
  endtask

  // SLOT ALLOCATION
  longint last_free_edge = -1;
  longint last_alloc_edge = -1;

  always @(edge_done) begin
    if (offer_taken)
      last_alloc_edge = cycle;
    if (sched_free_valid === 1'b1 && free_ready_seen && rst_n === 1'b1)
      last_free_edge = cycle;
  end

  function automatic logic [12:0] slot_word(int slot, int bank);
    return {1'b1, 6'(slot), 2'(random64()), 4'(bank)};
  endfunction

  task automatic test_slots();
    longint t;
    longint first_edge;
    int slot;
    port_request early;
    port_request late;
    port_request waiting;
    port_request readback;
    logic [63:0] value;

    // order, one per cycle
    alloc_target = 16;
    while (last_alloc_edge < 0)
      step();
    first_edge = last_alloc_edge;
    while (count_ones(model.slot_table) < 16)
      step();
    if (last_alloc_edge - first_edge != 15)
      fail($sformatf("16 allocations took %0d edges", last_alloc_edge - first_edge + 1));
    step(3);

    // the offer holds while a lower slot is freed
    free_slot(3);
    step(6);
    if (model.slot_table[3])
      fail("slot 3 not freed");
    alloc_target = 16;
    step(4);
    if (!model.slot_table[16] || model.slot_table[3])
      fail("the pending offer of slot 16 was not the one taken");
    alloc_target = 17;
    step(4);
    if (!model.slot_table[3])
      fail("slot 3 was not offered after the pending offer");

    // a free of a free slot does nothing
    free_slot(40);
    step(6);

    // allocation and free of the offered slot at one edge
    slot = lowest_free(model.slot_table);
    t = cycle + 4;
    alloc_at = t;
    free_slot(slot, t);
    step(6);
    if (last_alloc_edge != t || last_free_edge != t)
      fail($sformatf("same-edge allocation and free at %0d and %0d, planned %0d", last_alloc_edge,
                     last_free_edge, t));
    if (!model.slot_table[slot])
      fail("slot freed at its allocation edge ended free");
    alloc_target = count_ones(model.slot_table);

    // visibility of an allocation
    slot = lowest_free(model.slot_table);
    t = cycle + 4;
    alloc_at = t;
    early = issue(0, OP_LOAD, slot_word(slot, 2), 64'd0, t);
    late = issue(1, OP_STORE, slot_word(slot, 3), random64(), t + 1);
    drain();
    alloc_target = count_ones(model.slot_table);
    expect_accepted_at(early, t, "allocation visibility");
    expect_accepted_at(late, t + 1, "allocation visibility");
    if (last_alloc_edge != t)
      fail("allocation not at the planned edge");
    if (early.error_seen !== 1'b1 || late.error_seen !== 1'b0)
      fail($sformatf("access at the allocation edge error %b, one edge later error %b",
                     early.error_seen, late.error_seen));

    // visibility of a free
    t = cycle + 4;
    free_slot(slot, t);
    early = issue(2, OP_ADD, slot_word(slot, 4), 64'd7, t);
    late = issue(3, OP_LOAD, slot_word(slot, 5), 64'd0, t + 1);
    drain();
    expect_accepted_at(early, t, "free visibility");
    expect_accepted_at(late, t + 1, "free visibility");
    if (last_free_edge != t)
      fail("free not at the planned edge");
    if (early.error_seen !== 1'b0 || late.error_seen !== 1'b1)
      fail($sformatf("access at the free edge error %b, one edge later error %b", early.error_seen,
                     late.error_seen));
    alloc_target = 64;
    while (count_ones(model.slot_table) < 64)
      step();
    alloc_target = 64;

    // a free while an accepted access waits for credit
    slot = 63;
    for (int i = 0; i < 120; i++)
      for (int p = 0; p < NUM_PORTS; p++)
        if (p != 3)
          void'(issue(p, OP_LOAD, fresh_word(p, 5), 64'd0, cycle + 4 + i));
    for (int i = 0; i < 8; i++)
      void'(issue(3, OP_LOAD, fresh_word(3, 5), 64'd0, cycle + 4));
    value = random64();
    waiting = issue(3, OP_STORE, {1'b1, 6'(slot), 2'b01, 4'd5}, value, cycle + 4);
    while (waiting.accepted < 0)
      step();
    alloc_target = 0;
    free_slot(slot, waiting.accepted + 1);
    while (last_free_edge < waiting.accepted + 1)
      step();
    if (ready_seen[3] !== 1'b0)
      fail("the slot access had left its port register when its slot was freed");
    step();
    if (ready_seen[3] !== 1'b0)
      fail("the slot access had left its port register before the free was seen");
    drain();
    if (waiting.error_seen !== 1'b0)
      fail("access accepted before its slot was freed answered with an error");
    $display("slot access waited %0d cycles for its response", waiting.responded - waiting.accepted);
    alloc_target = 64;
    while (count_ones(model.slot_table) < 64)
      step();
    readback = push(4, OP_LOAD, {1'b1, 6'(slot), 2'b01, 4'd5}, 8'hFF, 64'd0, 64'd0);
    drain();
    if (readback.data_seen !== value)
      fail("store of the waiting slot access was lost");

    // back-to-back error requests while loads land on the same port
    alloc_target = 48;
    for (int i = 0; i < 48; i++)
      free_slot(63 - i);
    step(60);
    t = cycle + 4;
    for (int i = 0; i < 90; i++) begin
      if (i % 3 == 0)
        void'(issue(5, OP_LOAD, fresh_word(5, i % 16), 64'd0, t + i));
      else if (i % 3 == 1)
        void'(issue(5, 4'(12 + i % 4), 13'(random64()), random64(), t + i));
      else
        void'(issue(5, OP_STORE, free_slot_word(), random64(), t + i));
      void'(issue(6, OP_LOAD, fresh_word(6, i % 16), 64'd0, t + i));
      if (i % 2 == 0)
        void'(issue(7, 4'(14), 13'(random64()), random64(), t + i));
    end
    drain();

    // slot allocated while a failed access waits in the port register
    for (int i = 0; i < 4; i++) begin
      port_request blocker;
      port_request stale;
      port_request fresh;
      int p = 2 * i;
      slot = lowest_free(model.slot_table);
      t = cycle + 4;
      for (int k = 0; k < 8; k++)
        void'(issue(p, OP_LOAD, fresh_word(p, (k + i) % 16), 64'd0, t + k));
      blocker = issue(p, 4'(12 + i), 13'(random64()), random64(), t + 8);
      stale = issue(p, (i % 2 == 0) ? OP_LOAD : OP_STORE, slot_word(slot, i), random64(), t + 9);
      fresh = issue(p + 1, OP_LOAD, slot_word(slot, i + 4), 64'd0, t + 11);
      alloc_at = t + 10;
      drain();
      alloc_target = count_ones(model.slot_table);
      expect_accepted_at(blocker, t + 8, "allocation behind a waiting error");
      expect_accepted_at(stale, t + 9, "allocation behind a waiting error");
      expect_accepted_at(fresh, t + 11, "allocation behind a waiting error");
      if (last_alloc_edge != t + 10)
        fail($sformatf("allocation of slot %0d at edge %0d, planned %0d", slot, last_alloc_edge, t + 10));
      if (stale.error_seen !== 1'b1 || fresh.error_seen !== 1'b0)
        fail($sformatf("slot %0d access before its allocation error %b, after it error %b", slot,
                       stale.error_seen, fresh.error_seen));
      if (stale.responded - stale.accepted < 6)
        fail($sformatf("slot %0d access answered %0d cycles after acceptance, before the port's loads drained",
                       slot, stale.responded - stale.accepted));
    end
    check_ring_registers("after the slot checks");

    // an allocation attempted during reset
    alloc_target = 64;
    free_slot(1);
    for (int p = 0; p < NUM_PORTS; p++)
      void'(push(p, OP_LOAD, 13'(p * 16), 8'hFF, 64'd0, 64'd0));
    clk_reset(60.0);
    wait_out_of_reset();
    while (count_ones(model.slot_table) < 64)
      step();
    if (first_accesses < NUM_PORTS)
      fail($sformatf("only %0d ports had a request in the first cycle after reset", first_accesses));
    drain();
    alloc_target = 20;
    for (int i = 20; i < 64; i++)
      free_slot(i);
    step(60);
    check_ring_registers("after a reset with the scheduler taking offers");
  endtask

  // CLEARS UNDER TRAFFIC
  int unsigned clear_count_base [NUM_BANKS];

  task automatic clear_base(ring_frame frame, int hop);
    while (frame.sent < 0)
      ring_step();
    #(10.0 * real'(hop) + 5.0 * period_ns);
    for (int bank = 0; bank < 2; bank++)
      clear_count_base[2 * (hop - 1) + bank] = model.bank_count[2 * (hop - 1) + bank];
    ring_wait(frame);
    if (!frame.taken_seen)
      fail($sformatf("clear of hop %0d not taken", hop));
  endtask

  function automatic int unsigned counted_since_clear(int bank);
    return model.bank_count[bank] - clear_count_base[bank];
  endfunction

  // SNAPSHOT AGE
  // A read must return a count that its node held between 2 and 20 ring
  // cycles before the read reached it. The lower bound comes from the
  // crossing: the clk side captures the snapshot as it raises its request,
  // and the ring side sees the request only through a two-flop synchronizer.
  // The count held at an instant lies between the number of its requests
  // answered a cycle earlier and the number accepted by then.
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SNAPSHOT_MIN_AGE_NS = 2.0 * RING_PERIOD_NS;
  localparam real SNAPSHOT_MAX_AGE_NS = 20.0 * RING_PERIOD_NS;
  localparam int  AGE_EDGES = 512;  // clk edges traced, well over 20 ring cycles

  bit          age_watch;
  longint      age_first_edge;
  int unsigned age_base [9];
  int unsigned age_accepted [9];    // requests each node counts, since age_first_edge
  int unsigned age_answered [9];
  realtime     age_edge_at [AGE_EDGES];
  int unsigned age_accepted_at [AGE_EDGES][9];
  int unsigned age_answered_at [AGE_EDGES][9];
  realtime     snapshot_least_age_ns;  // least time from the newest counted acceptance to its read
  int          snapshot_reads;

  // ERROR_COUNT counts at hop 0, and BANK0_COUNT of partition k at hop k+1
  function automatic void count_for_age(port_request r, bit answered);
    int node;
    if (!age_watch)
      return;
    if (r.error)
      node = 0;
    else if (!r.addr[12] && !r.addr[0])
      node = int'(r.addr[3:1]) + 1;
    else
      return;
    if (answered)
      age_answered[node]++;
    else
      age_accepted[node]++;
  endfunction

  always @(edge_done) begin
    if (age_watch) begin
      age_edge_at[cycle % AGE_EDGES] = $realtime;
      for (int node = 0; node < 9; node++) begin
        age_accepted_at[cycle % AGE_EDGES][node] = age_accepted[node];
        age_answered_at[cycle % AGE_EDGES][node] = age_answered[node];
      end
    end
  end

  // Count traced at the last edge at or before the time given
  function automatic int traced_count(int node, realtime at, bit answered);
    for (longint k = cycle; k >= age_first_edge && k > cycle - AGE_EDGES; k--)
      if (age_edge_at[k % AGE_EDGES] <= at)
        return int'(answered ? age_answered_at[k % AGE_EDGES][node] : age_accepted_at[k % AGE_EDGES][node]);
    return 0;
  endfunction

  // Edge at which the node's accepted requests first reached the count
  function automatic realtime accepted_when(int node, int count);
    realtime at = $realtime;
    for (longint k = cycle; k >= age_first_edge && k > cycle - AGE_EDGES; k--) begin
      if (int'(age_accepted_at[k % AGE_EDGES][node]) < count)
        break;
      at = age_edge_at[k % AGE_EDGES];
    end
    return at;
  endfunction

  // Core p loads from bank 2p and the DMA port sends unused op codes
  always @(mid_cycle_done) begin
    if (age_watch)
      for (int p = 0; p < NUM_PORTS; p++)
        while (stimulus_queue[p].items.size() < 2) begin
          if (p == NUM_CORES)
            void'(push(p, 4'(12 + random_below(4)), 13'(random64()), 8'hFF, random64(), random64()));
          else
            void'(push(p, OP_LOAD, {1'b0, 8'(random64()), 4'(2 * p)}, 8'hFF, '0, '0));
        end
  end

  function automatic void check_snapshot_age(ring_frame f);
    int hop = int'(f.hop);
    realtime reached = f.sent_at + RING_PERIOD_NS * real'(hop);
    int count = int'(f.data_seen - age_base[hop]);
    int newest = traced_count(hop, reached - SNAPSHOT_MIN_AGE_NS, 1'b0);
    int oldest = traced_count(hop, reached - SNAPSHOT_MAX_AGE_NS - period_ns, 1'b1);
    if (!f.taken_seen) begin
      fail($sformatf("snapshot read of hop %0d not taken", hop));
      return;
    end
    snapshot_reads++;
    if (count > newest)
      fail($sformatf("hop %0d shows %0d new counts at %0.3f ns, only %0d accepted 2 ring cycles before",
                     hop, count, reached, newest));
    if (count < oldest)
      fail($sformatf("hop %0d shows %0d new counts at %0.3f ns, %0d answered 20 ring cycles before",
                     hop, count, reached, oldest));
    if (count > 0 && reached - accepted_when(hop, count) < snapshot_least_age_ns)
      snapshot_least_age_ns = reached - accepted_when(hop, count);
  endfunction

  // Rounds start 19 ring cycles apart, so that over six rounds each node is
  // read in every ring cycle of its six-cycle refresh.
  task automatic snapshot_age(int rounds);
    ring_frame frames [9];
    drain();
    for (int hop = 0; hop < 9; hop++) begin
      age_base[hop] = expected_register(hop, (hop == 0) ? 3 : 1);
      age_accepted[hop] = 0;
      age_answered[hop] = 0;
    end
    snapshot_least_age_ns = 1.0e9;
    age_first_edge = cycle + 1;
    age_watch = 1'b1;
    step(200);
    for (int round = 0; round < rounds; round++) begin
      for (int hop = 0; hop < 9; hop++)
        frames[hop] = ring_send(1'b0, 4'(hop), (hop == 0) ? 4'd3 : 4'd1, 32'h3C3C_0000);
      for (int hop = 0; hop < 9; hop++) begin
        ring_wait(frames[hop]);
        check_snapshot_age(frames[hop]);
      end
      ring_step();
    end
    age_watch = 1'b0;
    drain();
    // Printed without the FIGURE mark, so that sign-off records no new figure
    $display("snapshot reads %0d, least age %0.1f ns", snapshot_reads, snapshot_least_age_ns);
    if (snapshot_reads == 0)
      fail("no snapshot read was checked");
  endtask

  // CONTROL RING
  task automatic test_ring();
    logic [31:0] value;
    bit taken;
    ring_frame first;
    ring_frame second;
    allocate_slots(40);

    // CTRL after reset
    for (int hop = 0; hop < 9; hop++) begin
      ring_read(4'(hop), 4'd0, value);
      if (value !== 32'd1)
        fail($sformatf("CTRL of hop %0d reads %08h after reset", hop, value));
    end

    // A second write follows a taken one at a gap of two to six ring cycles,
    // while the crossing may still be busy. Whichever write the node took
    // last must be in force.
    for (int gap = 2; gap < 7; gap++)
      for (int hop = 0; hop < 9; hop++) begin
        first = ring_send(1'b1, 4'(hop), 4'd0, 32'd0);
        while (first.sent < 0 || ring_cycle < first.sent + gap - 2)
          ring_step();
        second = ring_send(1'b1, 4'(hop), 4'd0, 32'd1);
        ring_wait(first);
        ring_wait(second);
        if (second.sent - first.sent != gap)
          fail($sformatf("second write to hop %0d sent %0d ring cycles after the first, planned %0d", hop,
                         second.sent - first.sent, gap));
        ring_step(22);
        ring_read(4'(hop), 4'd0, value);
        if (first.taken_seen && value !== 32'(second.taken_seen))
          fail($sformatf("CTRL of hop %0d reads %08h after writes of 0 and 1 %0d ring cycles apart, taken %b and %b",
                         hop, value, gap, first.taken_seen, second.taken_seen));
        if (value !== 32'd1)
          ring_write(4'(hop), 32'd1);
      end
    ring_step(22);

    // two writes back to back to one node
    for (int i = 0; i < 2; i++) begin
      int hop = (i == 0) ? 3 : 0;
      first = ring_send(1'b1, 4'(hop), 4'd0, 32'd0);
      second = ring_send(1'b1, 4'(hop), 4'd0, 32'd1);
      ring_wait(first);
      ring_wait(second);
      if (!first.taken_seen)
        fail($sformatf("first of two writes to hop %0d not taken", hop));
      if (second.taken_seen)
        fail($sformatf("second of two back-to-back writes to hop %0d taken while its crossing was busy", hop));
      ring_step(22);
      ring_read(4'(hop), 4'd0, value);
      if (value !== 32'd0)
        fail($sformatf("CTRL of hop %0d reads %08h after the first write of 0", hop, value));
      ring_write(4'(hop), 32'd1);
      ring_step(22);
      ring_read(4'(hop), 4'd0, value);
      if (value !== 32'd1)
        fail($sformatf("CTRL of hop %0d reads %08h after the resent write of 1", hop, value));
    end

    // counters with traffic
    traffic_mode = 0;
    traffic_percent = 40;
    traffic_on = 1'b1;
    step(400);
    traffic_on = 1'b0;
    drain();
    check_ring_registers("after traffic");

    // counting stopped in partition 5 and at the top
    ring_write(4'd6, 32'd0);
    ring_write(4'd0, 32'd0);
    ring_step(22);
    model.part_count_enable[5] = 1'b0;
    model.top_count_enable = 1'b0;
    traffic_on = 1'b1;
    step(300);
    traffic_on = 1'b0;
    drain();
    check_ring_registers("with counting stopped");
    ring_write(4'd6, 32'd1);
    ring_write(4'd0, 32'd1);
    ring_step(22);
    model.part_count_enable[5] = 1'b1;
    model.top_count_enable = 1'b1;

    // clear
    ring_write(4'd2, 32'd3);
    ring_write(4'd0, 32'd3);
    ring_step(22);
    model.bank_count[2] = 0;
    model.bank_count[3] = 0;
    error_responses = 0;
    check_ring_registers("after a clear");

    // A clear under traffic is in force within five clk cycles of the edge
    // at which its node takes it, and every later grant counts.
    traffic_mode = 1;
    traffic_percent = 60;
    traffic_on = 1'b1;
    step(100);
    // Each process gets its own copy of the hop, since the loop variable has
    // moved on by the time a join_none process starts.
    for (int hop = 1; hop < 9; hop++) begin
      ring_frame frame = ring_send(1'b1, 4'(hop), 4'd0, 32'd3);
      int node = hop;
      fork
        clear_base(frame, node);
      join_none
    end
    ring_step(40);
    traffic_on = 1'b0;
    drain();
    ring_step(22);
    for (int hop = 1; hop < 9; hop++)
      for (int bank = 0; bank < 2; bank++) begin
        ring_read(4'(hop), 4'(1 + bank), value);
        if (value < counted_since_clear(2 * (hop - 1) + bank))
          fail($sformatf("bank %0d counted %0d grants after a clear, at least %0d came after it",
                         2 * (hop - 1) + bank, value, counted_since_clear(2 * (hop - 1) + bank)));
        if (value > model.bank_count[2 * (hop - 1) + bank])
          fail($sformatf("bank %0d counted %0d grants after a clear, more than the %0d it had",
                         2 * (hop - 1) + bank, value, model.bank_count[2 * (hop - 1) + bank]));
        model.bank_count[2 * (hop - 1) + bank] = value;
      end
    traffic_mode = 0;
    traffic_percent = 40;

    // writes that are never taken, an unused address, no node addressed
    ring_transfer(1'b1, 4'd2, 4'd1, 32'h55, taken, value);
    ring_transfer(1'b1, 4'd0, 4'd3, 32'h55, taken, value);
    ring_transfer(1'b0, 4'd12, 4'd0, 32'h1234_5678, taken, value);
    ring_transfer(1'b1, 4'd9, 4'd0, 32'h0, taken, value);
    check_ring_registers("after writes to read-only addresses");

    // writes while rst_n alone is low are not taken
    fork
      clk_reset(800.0);
    join_none
    #(60.0);
    for (int write = 1; write >= 0; write--) begin
      ring_frame frames [9];
      string kind = write ? "write" : "read";
      for (int hop = 0; hop < 9; hop++)
        frames[hop] = ring_send(1'(write), 4'(hop), 4'(1 - write), 32'd0);
      foreach (frames[hop]) begin
        ring_wait(frames[hop]);
        if (frames[hop].taken_seen)
          fail($sformatf("%s to hop %0d taken while rst_n was low", kind, hop));
      end
    end
    if (rst_n !== 1'b0)
      fail("ring transfers outlasted the reset");
    wait_out_of_reset();
    check_first_reads("after rst_n alone");
    for (int i = 0; i < 15; i++)
      reads_across_reset(i % 3);
    for (int hop = 0; hop < 9; hop++) begin
      ring_read(4'(hop), 4'd0, value, 20);
      if (value !== 32'd1)
        fail($sformatf("CTRL of hop %0d reads %08h after reset", hop, value));
    end
    allocate_slots(24);
    traffic_on = 1'b1;
    step(200);
    traffic_on = 1'b0;
    drain();
    check_ring_registers("after the reset");

    // snapshot age under counters that move every cycle
    snapshot_age(30);
    check_ring_registers("after the age reads");
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic ring_traffic(int count);
    for (int i = 0; i < count; i++)
      void'(ring_send(1'b0, 4'(i % 9), 4'(1 + i % 2), 32'h0));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    ring_frame first;
    int accesses_before;
    allocate_slots(32);
    traffic_mode = 0;
    traffic_percent = 60;
    traffic_errors = 5;
    traffic_on = 1'b1;

    // rst_n alone
    for (int i = 0; i < 3; i++) begin
      step(150 + random_below(100));
      accesses_before = first_accesses;
      ring_traffic(9);
      clk_reset(40.0 + real'(random_below(40)));
      wait_out_of_reset();
      if (first_accesses == accesses_before)
        fail("no request waited through the reset for the first cycle");
      allocate_slots(32);
    end

    // ring_rst_n alone, with CTRL of partition 6 written first
    traffic_on = 1'b0;
    drain();
    ring_write(4'd7, 32'd0);
    ring_step(22);
    model.part_count_enable[6] = 1'b0;
    traffic_on = 1'b1;
    step(100);
    ring_traffic(18);
    while (ring_send_queue.size() != 0)
      ring_step();
    ring_step(3);
    ring_reset(40.0 + real'(random_below(30)));
    while (ring_rst_n !== 1'b1)
      ring_step();

    // first frame allowed after the release
    first = ring_send(1'b0, 4'd0, 4'd1, 32'h0);
    ring_wait(first);
    if (first.dropped || first.sent != ring_reset_rise + 4)
      fail($sformatf("first frame after ring_rst_n sampled at edge %0d of the release, dropped %b",
                     first.sent - ring_reset_rise, first.dropped));
    step(200);
    traffic_on = 1'b0;
    drain();
    check_ring_registers("after ring_rst_n alone");
    ring_write(4'd7, 32'd1);
    ring_step(22);
    model.part_count_enable[6] = 1'b1;

    // Counters move only early in a long ring_rst_n, more than 20 ring cycles
    // before the first read after it, so a snapshot kept from before the reset
    // shows.
    traffic_on = 1'b0;
    drain();
    fork
      ring_reset(400.0);
    join_none
    ring_step(3);
    traffic_on = 1'b1;
    ring_step(10);
    traffic_on = 1'b0;
    drain();
    while (ring_rst_n !== 1'b1)
      ring_step();
    check_first_reads("after a long ring_rst_n");

    // both together at the minimum length, from traffic
    traffic_on = 1'b1;
    for (int i = 0; i < 3; i++) begin
      step(150 + random_below(100));
      ring_traffic(9);
      both_resets(40.0);
      wait_out_of_reset();
      allocate_slots(32);
    end
    step(200);
    traffic_on = 1'b0;
    drain();
    check_ring_registers("after both resets");
  endtask

  // RESETS IN EACH CYCLE OF A RING CROSSING
  task automatic test_crossing_resets();
    logic [31:0] value;
    int hops [2] = '{0, 4};
    allocate_slots(32);
    traffic_mode = 0;
    traffic_percent = 20;
    traffic_on = 1'b1;
    for (int kind = 0; kind < 3; kind++)
      foreach (hops[n])
        for (int offset = 0; offset < 8; offset++) begin
          int hop = hops[n];
          logic [31:0] value_before;
          logic [31:0] written;
          ring_frame write_frame;
          ring_read(4'(hop), 4'd0, value_before);
          written = value_before ^ 32'd1;
          if (kind != 1)
            written = 32'd0;
          write_frame = ring_send(1'b1, 4'(hop), 4'd0, written);
          while (write_frame.sent < 0 || ring_cycle < write_frame.sent + hop + offset)
            ring_step();
          #(0.5 + 8.5 * real'(random_below(1000)) / 1000.0);
          if (kind == 0)
            clk_reset(40.0);
          else if (kind == 1)
            ring_reset(40.0);
          else
            both_resets(40.0);
          wait_out_of_reset();
          ring_wait(write_frame);
          ring_read(4'(hop), 4'd0, value, 20);
          if (kind != 1 && value !== 32'd1)
            fail($sformatf("reset %0d at offset %0d: CTRL of hop %0d reads %08h, expected 1 after rst_n",
                           kind, offset, hop, value));
          if (kind == 1) begin
            if (write_frame.taken_seen && !write_frame.dropped && value !== written)
              fail($sformatf("ring reset at offset %0d: write returned taken but CTRL of hop %0d reads %08h",
                             offset, hop, value));
            if (value !== value_before && value !== written)
              fail($sformatf("ring reset at offset %0d: CTRL of hop %0d reads %08h, neither %08h nor %08h",
                             offset, hop, value, value_before, written));
          end

          // the crossing works again
          ring_write(4'(hop), value ^ 32'd1, 4);
          ring_step(22);
          begin
            logic [31:0] again;
            ring_read(4'(hop), 4'd0, again);
            if (again !== (value ^ 32'd1))
              fail($sformatf("reset %0d at offset %0d: CTRL of hop %0d reads %08h after a new write of %08h",
                             kind, offset, hop, again, value ^ 32'd1));
            if (hop == 0)
              model.top_count_enable = again[0];
            else
              model.part_count_enable[hop - 1] = again[0];
          end
          if (kind != 1)
            allocate_slots(32);
        end
  endtask

  // CTRL WRITE TAKEN AT A RING RESET
  // The host sends a CTRL write until its frame returns taken, and from then
  // on the write must be in force.
  task automatic settle_ctrl_write(ring_frame frame, int tries = 8);
    int hop = int'(frame.hop);
    ring_wait(frame);
    for (int i = 0; i < tries && (!frame.taken_seen || frame.dropped); i++) begin
      frame = ring_send(1'b1, frame.hop, 4'd0, frame.data);
      ring_wait(frame);
    end
    if (!frame.taken_seen || frame.dropped) begin
      fail($sformatf("CTRL write to hop %0d not taken in %0d tries", hop, tries));
      return;
    end
    step(6);                        // in force within five clk cycles of the take
    model.part_count_enable[hop - 1] = frame.data[0];
    if (frame.data[1]) begin
      model.bank_count[2 * (hop - 1)] = 0;
      model.bank_count[2 * (hop - 1) + 1] = 0;
    end
  endtask

  // Reads CTRL and both counters of u_part_7 once its snapshot is fresh. The
  // model takes on what was read, so that a failure stays in its own case.
  task automatic check_last_node(string what);
    ring_step(22);
    for (int addr = 0; addr < 3; addr++) begin
      logic [31:0] value;
      ring_read(4'd8, 4'(addr), value);
      if (value !== expected_register(8, addr))
        fail($sformatf("%s: hop 8 addr %0d reads %08h, expected %08h", what, addr, value,
                       expected_register(8, addr)));
      if (addr == 0)
        model.part_count_enable[7] = value[0];
      else
        model.bank_count[13 + addr] = value;
    end
  endtask

  // Only the last node can take a write and still return it before the ring
  // copy of ring_rst_n clears the frame, so the test writes hop 8. The pin
  // falls a lead time before the edge at which u_part_7 registers the frame,
  // and clk is slipped just before so that its next rising edge comes a set
  // fraction of its period after that ring edge.
  task automatic test_ring_reset_write();
    real leads [5] = '{2.0, 3.5, 5.0, 6.5, 8.0};
    real phases [4] = '{0.05, 0.35, 0.65, 0.95};
    int returned_taken = 0;
    allocate_slots(32);
    traffic_mode = 0;
    traffic_percent = 40;
    foreach (phases[c])
      foreach (leads[l]) begin
        string what = $sformatf("ring_rst_n %0.1f ns before the take, clk %0.2f period after it",
                                leads[l], phases[c]);
        ring_frame frame;
        realtime take_at;
        real offset;

        // counting on, with counts in both banks of u_part_7
        if (!model.part_count_enable[7])
          settle_ctrl_write(ring_send(1'b1, 4'd8, 4'd0, 32'd1));
        traffic_on = 1'b1;
        while (model.bank_count[14] == 0 || model.bank_count[15] == 0)
          step(20);
        traffic_on = 1'b0;
        drain();
        check_last_node({what, ", before the write"});

        // count_enable 0 and clear, with reads to other nodes behind it
        frame = ring_send(1'b1, 4'd8, 4'd0, 32'h2);
        for (int hop = 1; hop < 8; hop += 2)
          void'(ring_send(1'b0, 4'(hop), 4'd1, 32'h4E4E_0000));
        while (frame.sent < 0)
          ring_step();
        take_at = frame.sent_at + RING_PERIOD_NS * 8.0;
        #(take_at - 10.0 - $realtime);
        offset = take_at + phases[c] * period_ns - clk_rise_at;
        clk_slip_ns = offset - period_ns * $floor(offset / period_ns);
        #(10.0 - leads[l]);
        fork
          begin
            ring_rst_n = 1'b0;
            #(40.0);
            ring_rst_n = 1'b1;
          end
        join_none

        settle_ctrl_write(frame);
        returned_taken += int'(frame.taken_seen && !frame.dropped);
        traffic_on = 1'b1;
        while (ring_rst_n !== 1'b1)
          ring_step();
        step(150);
        traffic_on = 1'b0;
        drain();

        check_last_node(what);
      end
    $display("writes returned taken at the reset %0d of %0d", returned_taken, $size(leads) * $size(phases));
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    allocate_slots(40);
    alloc_random = 1'b1;
    traffic_mode = 0;
    traffic_percent = 50;
    traffic_errors = 5;
    traffic_on = 1'b1;
    for (int i = 0; i < 4000; i++) begin
      step();
      if (random_below(40) == 0) begin
        int slot = random_below(64);
        if (model.slot_table[slot])
          free_slot(slot);
      end

      // every so often all ports meet in one bank
      if (i % 800 == 400) begin
        int bank = random_below(16);
        traffic_on = 1'b0;
        for (int k = 0; k < 30; k++)
          for (int p = 0; p < NUM_PORTS; p++)
            void'(push(p, (random_below(3) == 0) ? OP_ADD : OP_LOAD, fresh_word(p, bank), 8'hFF, 64'd1, 64'd0));
      end
      if (i % 800 == 500)
        traffic_on = 1'b1;
    end
    traffic_on = 1'b0;
    alloc_random = 1'b0;
    alloc_target = 0;
    drain();
    check_ring_registers("after random traffic");
  endtask


  // RUN CONTROL
  initial begin
    automatic longint seed = 1;
    automatic real watchdog_us = 200.0;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    trace = $test$plusargs("trace");
    prng = prng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random64());
    for (int p = 0; p < NUM_PORTS; p++) begin
      stimulus_queue[p] = new();
      in_flight[p] = new();
      error_order[p] = new();
      for (int b = 0; b < NUM_BANKS; b++)
        bank_order[p][b] = new();
      req_valid[p] = 1'b0;
      req_op[p] = '0;
      req_addr[p] = '0;
      req_be[p] = '0;
      req_data[p] = '0;
      req_tag[p] = '0;
      tag_busy[p] = '0;
    end
    sched_alloc_ready = 1'b0;
    sched_free_valid = 1'b0;
    sched_free_slot = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_taken = 1'b0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;

    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #(27.0 + 3.0 * real'(random_below(1000)) / 1000.0);
    ring_rst_n = 1'b1;
    #(23.4);
    rst_n = 1'b1;
    wait_out_of_reset();

    case (test_name)
      "ops":              test_ops();
      "forward":          test_forward();
      "hot":              test_hot();
      "latency":          test_latency();
      "workload":         test_workload();
      "slots":            test_slots();
      "ring":             test_ring();
      "resets":           test_resets();
      "crossing_resets":  test_crossing_resets();
      "ring_reset_write": test_ring_reset_write();
      "random":           test_random();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    traffic_on = 1'b0;
    drain();
    while (ring_send_queue.size() != 0 || ring_on_wire != null || ring_in_transit.size() != 0)
      ring_step();

    $display("accepted %0d, responses %0d, error responses %0d, words written by racing ports %0d",
             accepted_total, responses_total, error_responses, model.contended_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
