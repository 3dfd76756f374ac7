// One scratchpad bank: request queues, arbiter, read-modify-write pipeline and response queue.
module bank
  import spm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [NUM_PORTS-1:0]            req_push,
  input  logic [NUM_PORTS*OP_W-1:0]       req_op,
  input  logic [NUM_PORTS*ROW_W-1:0]      req_row,
  input  logic [NUM_PORTS*BE_W-1:0]       req_be,
  input  logic [NUM_PORTS*REQ_DATA_W-1:0] req_data,
  input  logic [NUM_PORTS*TAG_W-1:0]      req_tag,
  output logic [NUM_PORTS-1:0]            req_credit,

  output logic                            rsp_valid,
  output logic [PORT_W-1:0]               rsp_port,
  output logic [RSP_DATA_W-1:0]           rsp_data,
  output logic [TAG_W-1:0]                rsp_tag,
  input  logic [LAND_DEPTH-1:0]           rsp_credit
);

  localparam int W = RSP_DATA_W;

  // REQUEST QUEUES
  logic [NUM_PORTS-1:0]  head_valid;
  logic [OP_W-1:0]       head_op   [NUM_PORTS];
  logic [ROW_W-1:0]      head_row  [NUM_PORTS];
  logic [BE_W-1:0]       head_be   [NUM_PORTS];
  logic [REQ_DATA_W-1:0] head_data [NUM_PORTS];
  logic [TAG_W-1:0]      head_tag  [NUM_PORTS];
  logic [NUM_PORTS-1:0]  grant;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    req_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (req_push[p]),
      .push_op    (req_op[p*OP_W +: OP_W]),
      .push_row   (req_row[p*ROW_W +: ROW_W]),
      .push_be    (req_be[p*BE_W +: BE_W]),
      .push_data  (req_data[p*REQ_DATA_W +: REQ_DATA_W]),
      .push_tag   (req_tag[p*TAG_W +: TAG_W]),
      .pop        (grant[p]),
      .head_valid (head_valid[p]),
      .head_op    (head_op[p]),
      .head_row   (head_row[p]),
      .head_be    (head_be[p]),
      .head_data  (head_data[p]),
      .head_tag   (head_tag[p])
    );
  end

  // PIPELINE REGISTERS
  logic                  s1_valid;
  logic                  s1_write;        // writes back in its own S2
  logic                  s1_read;         // SRAM read issued in S0
  logic [ROW_W-1:0]      s1_row;
  logic [OP_W-1:0]       s1_op;
  logic [BE_W-1:0]       s1_be;
  logic [REQ_DATA_W-1:0] s1_data;
  logic [TAG_W-1:0]      s1_tag;
  logic [PORT_W-1:0]     s1_port;

  logic                  s2_valid;
  logic                  s2_write;
  logic                  s2_young;        // old value from the last S2 result
  logic [ROW_W-1:0]      s2_row;
  logic [NUM_OPS-1:0]    s2_op_select;
  logic [BE_W-1:0]       s2_be;
  logic [REQ_DATA_W-1:0] s2_data;
  logic [TAG_W-1:0]      s2_tag;
  logic [PORT_W-1:0]     s2_port;
  logic [W-1:0]          s2_base;         // read data or the older S2 result

  logic                  last_write;      // last S2 cycle wrote back
  logic [ROW_W-1:0]      last_row;
  logic [W-1:0]          last_result;

  // HEAD CLASSES
  // A head is forwarded when an older same-row S2 writer is in S1 or S2. It
  // then skips the SRAM read, and a forwarded full-word store is deferred to
  // its own S2 so that writes to one row land in grant order.
  logic [NUM_PORTS-1:0] head_forward;
  logic [NUM_PORTS-1:0] head_full_store;
  logic [NUM_PORTS-1:0] head_writer;
  logic [NUM_PORTS-1:0] head_read;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_forward[p]    = (s1_write && (s1_row == head_row[p])) || (s2_write && (s2_row == head_row[p]));
      head_full_store[p] = (head_op[p] == OP_STORE) && (head_be[p] == '1);
      head_writer[p]     = (head_op[p] != OP_LOAD) && !(head_full_store[p] && !head_forward[p]);
      head_read[p]       = !head_forward[p] && !head_full_store[p];
    end
  end

  // ARBITER
  logic                           port_busy;
  logic                           room;
  logic [NUM_PORTS-1:0]           winner;
  logic [$clog2(RSP_DEPTH+1)-1:0] rsp_occupancy;
  int                             in_flight;

  assign port_busy = s2_write;
  assign in_flight = int'(rsp_occupancy) + int'(s1_valid) + int'(s2_valid);
  assign room      = in_flight < RSP_DEPTH;

  bank_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (head_valid),
    .needs_port (~head_forward),
    .writer     (head_writer),
    .port_busy  (port_busy),
    .room       (room),
    .winner     (winner),
    .grant      (grant)
  );

  // GRANTED REQUEST
  // Byte enables and operands are taken from the round-robin winner. A grant
  // that is not the winner is a forwarded load, which uses neither, so the
  // wide select stays off the forwarding compares.
  logic [ROW_W-1:0]      winner_row;
  logic [BE_W-1:0]       winner_be;
  logic [REQ_DATA_W-1:0] winner_data;
  logic                  winner_needs_port;
  logic                  winner_full_store;
  logic [ROW_W-1:0]      grant_row;
  logic [OP_W-1:0]       grant_op;
  logic [TAG_W-1:0]      grant_tag;
  logic [PORT_W-1:0]     grant_port;

  always_comb begin
    winner_row  = '0;
    winner_be   = '0;
    winner_data = '0;
    grant_row   = '0;
    grant_op    = '0;
    grant_tag   = '0;
    grant_port  = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      winner_row  = winner_row | ({ROW_W{winner[p]}} & head_row[p]);
      winner_be   = winner_be | ({BE_W{winner[p]}} & head_be[p]);
      winner_data = winner_data | ({REQ_DATA_W{winner[p]}} & head_data[p]);
      grant_row   = grant_row | ({ROW_W{grant[p]}} & head_row[p]);
      grant_op    = grant_op | ({OP_W{grant[p]}} & head_op[p]);
      grant_tag   = grant_tag | ({TAG_W{grant[p]}} & head_tag[p]);
      grant_port  = grant_port | ({PORT_W{grant[p]}} & PORT_W'(p));
    end
  end

  assign winner_needs_port = |(winner & ~head_forward);
  assign winner_full_store = |(winner & head_full_store);

  // SRAM PORT
  // The address comes from the round-robin winner, not the grant, to keep the
  // forwarding compares off the address pins. Any other grant is a forwarded
  // load, which leaves the SRAM disabled.
  logic              s0_access;
  logic [ROW_W-2:0]  sram_addr;
  logic              sram_we;
  logic [W-1:0]      sram_wdata;
  logic [1:0]        sram_ce;
  logic [W-1:0]      sram_rdata [2];
  logic [W-1:0]      s2_result;

  assign s0_access  = room && winner_needs_port && !port_busy;
  assign sram_addr  = port_busy ? s2_row[ROW_W-2:0] : winner_row[ROW_W-2:0];
  assign sram_we    = port_busy || winner_full_store;
  assign sram_wdata = port_busy ? s2_result : winner_data[W-1:0];
  assign sram_ce[0] = port_busy ? !s2_row[ROW_W-1] : (s0_access && !winner_row[ROW_W-1]);
  assign sram_ce[1] = port_busy ? s2_row[ROW_W-1] : (s0_access && winner_row[ROW_W-1]);

  sram_256x64 u_sram_0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata[0])
  );

  sram_256x64 u_sram_1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata[1])
  );

  // S0 TO S1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_write   <= 1'b0;
      req_credit <= '0;
    end else begin
      s1_valid   <= |grant;
      s1_write   <= |(grant & head_writer);
      req_credit <= grant;
    end
  end

  always_ff @(posedge clk) begin
    s1_read <= |(grant & head_read);
    s1_row  <= grant_row;
    s1_op   <= grant_op;
    s1_be   <= winner_be;
    s1_data <= winner_data;
    s1_tag  <= grant_tag;
    s1_port <= grant_port;
  end

  // S1 TO S2
  // The older of the two forwarding results is still in the last-result
  // register during S1, so it is folded into the base register here and S2
  // chooses between two sources only.
  logic               older_hit;
  logic               younger_hit;
  logic [W-1:0]       read_word;
  logic [NUM_OPS-1:0] op_decode;

  assign older_hit   = last_write && (last_row == s1_row);
  assign younger_hit = s2_write && (s2_row == s1_row);
  assign read_word   = s1_row[ROW_W-1] ? sram_rdata[1] : sram_rdata[0];

  always_comb begin
    for (int i = 0; i < NUM_OPS; i++) begin
      op_decode[i] = s1_op == OP_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_write <= s1_write;
    end
  end

  always_ff @(posedge clk) begin
    s2_young     <= younger_hit;
    s2_row       <= s1_row;
    s2_op_select <= op_decode;
    s2_be        <= s1_be;
    s2_data      <= s1_data;
    s2_tag       <= s1_tag;
    s2_port      <= s1_port;
  end

  // Only data of an enabled read is registered, since the macro output is
  // unknown after a cycle without chip enable.
  always_ff @(posedge clk) begin
    if (s1_valid && older_hit) begin
      s2_base <= last_result;
    end else if (s1_valid && s1_read) begin
      s2_base <= read_word;
    end
  end

  // S2
  logic [W-1:0] old_value;

  assign old_value = s2_young ? last_result : s2_base;

  atomic_alu u_alu (
    .old_value   (old_value),
    .operand_a   (s2_data[W-1:0]),
    .operand_b   (s2_data[REQ_DATA_W-1:W]),
    .byte_enable (s2_be),
    .op_select   (s2_op_select),
    .result      (s2_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= s2_write;
    end
  end

  always_ff @(posedge clk) begin
    last_row    <= s2_row;
    last_result <= s2_result;
  end

  // RESPONSE QUEUE
  rsp_queue u_rsp_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (s2_valid),
    .push_port  (s2_port),
    .push_tag   (s2_tag),
    .push_data  (old_value & {W{!s2_op_select[OP_STORE]}}),
    .occupancy  (rsp_occupancy),
    .rsp_valid  (rsp_valid),
    .rsp_port   (rsp_port),
    .rsp_tag    (rsp_tag),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit)
  );

endmodule
