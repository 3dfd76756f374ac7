// Handler scratchpad top: port stages, request spine, response merge, slot allocator and ring head.
module scratchpad
  import spm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,

  input  logic [NUM_CORES-1:0]            core_req_valid,
  output logic [NUM_CORES-1:0]            core_req_ready,
  input  logic [NUM_CORES*OP_W-1:0]       core_req_op,
  input  logic [NUM_CORES*ADDR_W-1:0]     core_req_addr,
  input  logic [NUM_CORES*BE_W-1:0]       core_req_be,
  input  logic [NUM_CORES*REQ_DATA_W-1:0] core_req_data,
  input  logic [NUM_CORES*TAG_W-1:0]      core_req_tag,
  output logic [NUM_CORES-1:0]            core_rsp_valid,
  output logic [NUM_CORES*RSP_DATA_W-1:0] core_rsp_data,
  output logic [NUM_CORES*TAG_W-1:0]      core_rsp_tag,
  output logic [NUM_CORES-1:0]            core_rsp_error,

  input  logic                            dma_req_valid,
  output logic                            dma_req_ready,
  input  logic [3:0]                      dma_req_op,
  input  logic [12:0]                     dma_req_addr,
  input  logic [7:0]                      dma_req_be,
  input  logic [127:0]                    dma_req_data,
  input  logic [5:0]                      dma_req_tag,
  output logic                            dma_rsp_valid,
  output logic [63:0]                     dma_rsp_data,
  output logic [5:0]                      dma_rsp_tag,
  output logic                            dma_rsp_error,

  output logic                            sched_alloc_valid,
  input  logic                            sched_alloc_ready,
  output logic [5:0]                      sched_alloc_slot,
  input  logic                            sched_free_valid,
  output logic                            sched_free_ready,
  input  logic [5:0]                      sched_free_slot,

  input  logic                            ring_in_valid,
  input  logic                            ring_in_write,
  input  logic                            ring_in_taken,
  input  logic [3:0]                      ring_in_hop,
  input  logic [3:0]                      ring_in_addr,
  input  logic [31:0]                     ring_in_data,
  output logic                            ring_out_valid,
  output logic                            ring_out_write,
  output logic                            ring_out_taken,
  output logic [3:0]                      ring_out_hop,
  output logic [3:0]                      ring_out_addr,
  output logic [31:0]                     ring_out_data,

  input  logic                            scan_en,
  input  logic                            test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                      scan_in,  // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                      scan_out,
  input  logic [31:0]                     part_scan_in,
  output logic [31:0]                     part_scan_out
);

  // RESETS AND RING CLOCK
  // The west ports and the scheduler port have a synchronizer each, placed by
  // their own pins, whose output gates ready or the scheduler handshakes at
  // once. Each side's other registers reset from a registered copy. The west
  // copy also feeds the partitions, so all of them leave reset on one edge.
  logic rst_sync_n;
  logic core_rst_n;
  logic sched_rst_sync_n;
  logic sched_rst_n;
  logic ring_clock;
  logic ring_rst_sync_n;
  logic ring_core_rst_n;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
  end

  reset_sync u_sched_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (sched_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    sched_rst_n <= sched_rst_sync_n;
  end

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (ring_clock)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clock),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

  always_ff @(posedge ring_clock) begin
    ring_core_rst_n <= ring_rst_sync_n;
  end

  assign scan_out = '0;

  // PORT VECTORS
  logic [NUM_PORTS-1:0]                  port_req_valid;
  logic [NUM_PORTS-1:0]                  port_req_ready;
  logic [NUM_PORTS-1:0][OP_W-1:0]        port_req_op;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]      port_req_addr;
  logic [NUM_PORTS-1:0][BE_W-1:0]        port_req_be;
  logic [NUM_PORTS-1:0][REQ_DATA_W-1:0]  port_req_data;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       port_req_tag;
  logic [NUM_PORTS-1:0]                  port_rsp_valid;
  logic [NUM_PORTS-1:0][RSP_DATA_W-1:0]  port_rsp_data;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       port_rsp_tag;
  logic [NUM_PORTS-1:0]                  port_rsp_error;

  assign port_req_valid = {dma_req_valid, core_req_valid};
  assign port_req_op    = {dma_req_op, core_req_op};
  assign port_req_addr  = {dma_req_addr, core_req_addr};
  assign port_req_be    = {dma_req_be, core_req_be};
  assign port_req_data  = {dma_req_data, core_req_data};
  assign port_req_tag   = {dma_req_tag, core_req_tag};

  assign {dma_req_ready, core_req_ready} = port_req_ready;
  assign {dma_rsp_valid, core_rsp_valid} = port_rsp_valid;
  assign {dma_rsp_data, core_rsp_data}   = port_rsp_data;
  assign {dma_rsp_tag, core_rsp_tag}     = port_rsp_tag;
  assign {dma_rsp_error, core_rsp_error} = port_rsp_error;

  // SLOT ALLOCATOR
  logic [NUM_SLOTS-1:0] slot_table;
  logic                 edge_alloc_valid;
  logic [SLOT_W-1:0]    edge_alloc_slot;
  logic                 edge_free_valid;
  logic [SLOT_W-1:0]    edge_free_slot;

  slot_allocator u_slot_allocator (
    .clk               (clk),
    .rst_n             (sched_rst_n),
    .rst_sync_n        (sched_rst_sync_n),
    .sched_alloc_valid (sched_alloc_valid),
    .sched_alloc_ready (sched_alloc_ready),
    .sched_alloc_slot  (sched_alloc_slot),
    .sched_free_valid  (sched_free_valid),
    .sched_free_ready  (sched_free_ready),
    .sched_free_slot   (sched_free_slot),
    .slot_table        (slot_table),
    .edge_alloc_valid  (edge_alloc_valid),
    .edge_alloc_slot   (edge_alloc_slot),
    .edge_free_valid   (edge_free_valid),
    .edge_free_slot    (edge_free_slot)
  );

  // PORT STAGES
  logic [NUM_PORTS-1:0][NUM_PARTS-1:0]   spine_valid;
  logic [NUM_PORTS-1:0][OP_W-1:0]        spine_op;
  logic [NUM_PORTS-1:0][ROW_W-1:0]       spine_row;
  logic [NUM_PORTS-1:0]                  spine_bank;
  logic [NUM_PORTS-1:0][BE_W-1:0]        spine_be;
  logic [NUM_PORTS-1:0][REQ_DATA_W-1:0]  spine_data;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       spine_tag;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   credit_return;
  logic [NUM_PORTS-1:0]                  error_valid;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       error_tag;
  logic [NUM_PORTS-1:0]                  error_taken;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    port_stage u_port_stage (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .rst_sync_n       (rst_sync_n),
      .test_enable      (scan_en),
      .req_valid        (port_req_valid[p]),
      .req_ready        (port_req_ready[p]),
      .req_op           (port_req_op[p]),
      .req_addr         (port_req_addr[p]),
      .req_be           (port_req_be[p]),
      .req_data         (port_req_data[p]),
      .req_tag          (port_req_tag[p]),
      .slot_table       (slot_table),
      .edge_alloc_valid (edge_alloc_valid),
      .edge_alloc_slot  (edge_alloc_slot),
      .edge_free_valid  (edge_free_valid),
      .edge_free_slot   (edge_free_slot),
      .credit_return    (credit_return[p]),
      .spine_valid      (spine_valid[p]),
      .spine_op         (spine_op[p]),
      .spine_row        (spine_row[p]),
      .spine_bank       (spine_bank[p]),
      .spine_be         (spine_be[p]),
      .spine_data       (spine_data[p]),
      .spine_tag        (spine_tag[p]),
      .error_valid      (error_valid[p]),
      .error_tag        (error_tag[p]),
      .error_taken      (error_taken[p])
    );
  end

  // PARTITION SIDE WIRING
  logic [NUM_PARTS-1:0][NUM_PORTS-1:0]                  part_req_valid;
  logic [NUM_PARTS-1:0][BANKS_PER_PART*NUM_PORTS-1:0]   part_req_credit;
  logic [NUM_PARTS-1:0][BANKS_PER_PART-1:0]             part_rsp_valid;
  logic [NUM_PARTS-1:0][BANKS_PER_PART*PORT_W-1:0]      part_rsp_port;
  logic [NUM_PARTS-1:0][BANKS_PER_PART*RSP_DATA_W-1:0]  part_rsp_data;
  logic [NUM_PARTS-1:0][BANKS_PER_PART*TAG_W-1:0]       part_rsp_tag;
  logic [NUM_PARTS-1:0][BANKS_PER_PART*LAND_DEPTH-1:0]  part_rsp_credit;

  logic [NUM_BANKS-1:0]                  land_valid;
  logic [NUM_BANKS-1:0][PORT_W-1:0]      land_port;
  logic [NUM_BANKS-1:0][RSP_DATA_W-1:0]  land_data_in;
  logic [NUM_BANKS-1:0][TAG_W-1:0]       land_tag_in;
  logic [NUM_BANKS-1:0][LAND_DEPTH-1:0]  land_credit;

  always_comb begin
    for (int k = 0; k < NUM_PARTS; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        part_req_valid[k][p] = spine_valid[p][k];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_return[p][b] = part_req_credit[b / BANKS_PER_PART][(b % BANKS_PER_PART) * NUM_PORTS + p];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      land_valid[b]   = part_rsp_valid[b / BANKS_PER_PART][b % BANKS_PER_PART];
      land_port[b]    = part_rsp_port[b / BANKS_PER_PART][(b % BANKS_PER_PART) * PORT_W +: PORT_W];
      land_data_in[b] = part_rsp_data[b / BANKS_PER_PART][(b % BANKS_PER_PART) * RSP_DATA_W +: RSP_DATA_W];
      land_tag_in[b]  = part_rsp_tag[b / BANKS_PER_PART][(b % BANKS_PER_PART) * TAG_W +: TAG_W];
      part_rsp_credit[b / BANKS_PER_PART][(b % BANKS_PER_PART) * LAND_DEPTH +: LAND_DEPTH] = land_credit[b];
    end
  end

  // LANDING BUFFERS
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]                   land_pending;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0][LAND_DEPTH-1:0]   land_first;
  logic [NUM_BANKS-1:0][LAND_DEPTH-1:0][RSP_DATA_W-1:0]  land_data;
  logic [NUM_BANKS-1:0][LAND_DEPTH-1:0][TAG_W-1:0]       land_tag;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]                   land_grant;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    landing_buffer u_landing_buffer (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_enable  (scan_en),
      .rsp_valid    (land_valid[b]),
      .rsp_port     (land_port[b]),
      .rsp_data     (land_data_in[b]),
      .rsp_tag      (land_tag_in[b]),
      .rsp_credit   (land_credit[b]),
      .port_pending (land_pending[b]),
      .entry_first  (land_first[b]),
      .entry_data   (land_data[b]),
      .entry_tag    (land_tag[b]),
      .port_grant   (land_grant[b])
    );
  end

  // RESPONSE MERGE
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                 merge_pending;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][LAND_DEPTH-1:0] merge_first;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                 merge_grant;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        merge_pending[p][b] = land_pending[b][p];
        merge_first[p][b]   = land_first[b][p];
        land_grant[b][p]    = merge_grant[p][b];
      end
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_merge
    port_merge u_port_merge (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .bank_pending (merge_pending[p]),
      .entry_first  (merge_first[p]),
      .entry_data   (land_data),
      .entry_tag    (land_tag),
      .bank_grant   (merge_grant[p]),
      .error_valid  (error_valid[p]),
      .error_tag    (error_tag[p]),
      .error_taken  (error_taken[p]),
      .rsp_valid    (port_rsp_valid[p]),
      .rsp_data     (port_rsp_data[p]),
      .rsp_tag      (port_rsp_tag[p]),
      .rsp_error    (port_rsp_error[p])
    );
  end

  // ERROR COUNTER
  // Errors are counted at the response registers, one cycle after the merge
  // decides, to keep the count off the merge's path.
  localparam int SENT_W = $clog2(NUM_PORTS + 1);

  logic [1:0]             top_ctrl;  // clear pulse, count enable
  logic [RING_DATA_W-1:0] error_count;
  logic [SENT_W-1:0]      errors_sent;

  always_comb begin
    errors_sent = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      errors_sent = errors_sent + SENT_W'(port_rsp_error[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!sched_rst_n || top_ctrl[1]) begin
      error_count <= '0;
    end else if (top_ctrl[0]) begin
      error_count <= error_count + RING_DATA_W'(errors_sent);
    end
  end

  // CONTROL RING
  logic [NUM_PARTS:0]                  ring_valid;
  logic [NUM_PARTS:0]                  ring_write;
  logic [NUM_PARTS:0]                  ring_taken;
  logic [NUM_PARTS:0][RING_HOP_W-1:0]  ring_hop;
  logic [NUM_PARTS:0][RING_ADDR_W-1:0] ring_addr;
  logic [NUM_PARTS:0][RING_DATA_W-1:0] ring_data;

  ring_node #(
    .NUM_STATUS (3)
  ) u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_core_rst_n),
    .clk            (clk),
    .rst_n          (sched_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_taken  (ring_in_taken),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_write (ring_write[0]),
    .ring_out_taken (ring_taken[0]),
    .ring_out_hop   (ring_hop[0]),
    .ring_out_addr  (ring_addr[0]),
    .ring_out_data  (ring_data[0]),
    .ctrl           (top_ctrl),
    .status         ({error_count, slot_table})
  );

  assign ring_out_valid = ring_valid[NUM_PARTS];
  assign ring_out_write = ring_write[NUM_PARTS];
  assign ring_out_taken = ring_taken[NUM_PARTS];
  assign ring_out_hop   = ring_hop[NUM_PARTS];
  assign ring_out_addr  = ring_addr[NUM_PARTS];
  assign ring_out_data  = ring_data[NUM_PARTS];

  // PARTITIONS IN RING ORDER
  bank_pair u_part_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[3:0]),
    .scan_out       (part_scan_out[3:0]),
    .req_valid      (part_req_valid[0]),
    .req_op         (spine_op),
    .req_row        (spine_row),
    .req_bank       (spine_bank),
    .req_be         (spine_be),
    .req_data       (spine_data),
    .req_tag        (spine_tag),
    .req_credit     (part_req_credit[0]),
    .rsp_valid      (part_rsp_valid[0]),
    .rsp_port       (part_rsp_port[0]),
    .rsp_data       (part_rsp_data[0]),
    .rsp_tag        (part_rsp_tag[0]),
    .rsp_credit     (part_rsp_credit[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_write  (ring_write[0]),
    .ring_in_taken  (ring_taken[0]),
    .ring_in_hop    (ring_hop[0]),
    .ring_in_addr   (ring_addr[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_write (ring_write[1]),
    .ring_out_taken (ring_taken[1]),
    .ring_out_hop   (ring_hop[1]),
    .ring_out_addr  (ring_addr[1]),
    .ring_out_data  (ring_data[1])
  );

  bank_pair u_part_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[7:4]),
    .scan_out       (part_scan_out[7:4]),
    .req_valid      (part_req_valid[1]),
    .req_op         (spine_op),
    .req_row        (spine_row),
    .req_bank       (spine_bank),
    .req_be         (spine_be),
    .req_data       (spine_data),
    .req_tag        (spine_tag),
    .req_credit     (part_req_credit[1]),
    .rsp_valid      (part_rsp_valid[1]),
    .rsp_port       (part_rsp_port[1]),
    .rsp_data       (part_rsp_data[1]),
    .rsp_tag        (part_rsp_tag[1]),
    .rsp_credit     (part_rsp_credit[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_write  (ring_write[1]),
    .ring_in_taken  (ring_taken[1]),
    .ring_in_hop    (ring_hop[1]),
    .ring_in_addr   (ring_addr[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_write (ring_write[2]),
    .ring_out_taken (ring_taken[2]),
    .ring_out_hop   (ring_hop[2]),
    .ring_out_addr  (ring_addr[2]),
    .ring_out_data  (ring_data[2])
  );

  bank_pair u_part_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[11:8]),
    .scan_out       (part_scan_out[11:8]),
    .req_valid      (part_req_valid[2]),
    .req_op         (spine_op),
    .req_row        (spine_row),
    .req_bank       (spine_bank),
    .req_be         (spine_be),
    .req_data       (spine_data),
    .req_tag        (spine_tag),
    .req_credit     (part_req_credit[2]),
    .rsp_valid      (part_rsp_valid[2]),
    .rsp_port       (part_rsp_port[2]),
    .rsp_data       (part_rsp_data[2]),
    .rsp_tag        (part_rsp_tag[2]),
    .rsp_credit     (part_rsp_credit[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_write  (ring_write[2]),
    .ring_in_taken  (ring_taken[2]),
    .ring_in_hop    (ring_hop[2]),
    .ring_in_addr   (ring_addr[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_write (ring_write[3]),
    .ring_out_taken (ring_taken[3]),
    .ring_out_hop   (ring_hop[3]),
    .ring_out_addr  (ring_addr[3]),
    .ring_out_data  (ring_data[3])
  );

  bank_pair u_part_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[15:12]),
    .scan_out       (part_scan_out[15:12]),
    .req_valid      (part_req_valid[3]),
    .req_op         (spine_op),
    .req_row        (spine_row),
    .req_bank       (spine_bank),
    .req_be         (spine_be),
    .req_data       (spine_data),
    .req_tag        (spine_tag),
    .req_credit     (part_req_credit[3]),
    .rsp_valid      (part_rsp_valid[3]),
    .rsp_port       (part_rsp_port[3]),
    .rsp_data       (part_rsp_data[3]),
    .rsp_tag        (part_rsp_tag[3]),
    .rsp_credit     (part_rsp_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_write  (ring_write[3]),
    .ring_in_taken  (ring_taken[3]),
    .ring_in_hop    (ring_hop[3]),
    .ring_in_addr   (ring_addr[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_write (ring_write[4]),
    .ring_out_taken (ring_taken[4]),
    .ring_out_hop   (ring_hop[4]),
    .ring_out_addr  (ring_addr[4]),
    .ring_out_data  (ring_data[4])
  );

  bank_pair u_part_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[19:16]),
    .scan_out       (part_scan_out[19:16]),
    .req_valid      (part_req_valid[4]),
    .req_op         (spine_op),
    .req_row        (spine_row),
    .req_bank       (spine_bank),
    .req_be         (spine_be),
    .req_data       (spine_data),
    .req_tag        (spine_tag),
    .req_credit     (part_req_credit[4]),
    .rsp_valid      (part_rsp_valid[4]),
    .rsp_port       (part_rsp_port[4]),
    .rsp_data       (part_rsp_data[4]),
    .rsp_tag        (part_rsp_tag[4]),
    .rsp_credit     (part_rsp_credit[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_write  (ring_write[4]),
    .ring_in_taken  (ring_taken[4]),
    .ring_in_hop    (ring_hop[4]),
    .ring_in_addr   (ring_addr[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_write (ring_write[5]),
    .ring_out_taken (ring_taken[5]),
    .ring_out_hop   (ring_hop[5]),
    .ring_out_addr  (ring_addr[5]),
    .ring_out_data  (ring_data[5])
  );

  bank_pair u_part_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[23:20]),
    .scan_out       (part_scan_out[23:20]),
    .req_valid      (part_req_valid[5]),
    .req_op         (spine_op),
    .req_row        (spine_row),
    .req_bank       (spine_bank),
    .req_be         (spine_be),
    .req_data       (spine_data),
    .req_tag        (spine_tag),
    .req_credit     (part_req_credit[5]),
    .rsp_valid      (part_rsp_valid[5]),
    .rsp_port       (part_rsp_port[5]),
    .rsp_data       (part_rsp_data[5]),
    .rsp_tag        (part_rsp_tag[5]),
    .rsp_credit     (part_rsp_credit[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_write  (ring_write[5]),
    .ring_in_taken  (ring_taken[5]),
    .ring_in_hop    (ring_hop[5]),
    .ring_in_addr   (ring_addr[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_write (ring_write[6]),
    .ring_out_taken (ring_taken[6]),
    .ring_out_hop   (ring_hop[6]),
    .ring_out_addr  (ring_addr[6]),
    .ring_out_data  (ring_data[6])
  );

  bank_pair u_part_6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[27:24]),
    .scan_out       (part_scan_out[27:24]),
    .req_valid      (part_req_valid[6]),
    .req_op         (spine_op),
    .req_row        (spine_row),
    .req_bank       (spine_bank),
    .req_be         (spine_be),
    .req_data       (spine_data),
    .req_tag        (spine_tag),
    .req_credit     (part_req_credit[6]),
    .rsp_valid      (part_rsp_valid[6]),
    .rsp_port       (part_rsp_port[6]),
    .rsp_data       (part_rsp_data[6]),
    .rsp_tag        (part_rsp_tag[6]),
    .rsp_credit     (part_rsp_credit[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_write  (ring_write[6]),
    .ring_in_taken  (ring_taken[6]),
    .ring_in_hop    (ring_hop[6]),
    .ring_in_addr   (ring_addr[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_write (ring_write[7]),
    .ring_out_taken (ring_taken[7]),
    .ring_out_hop   (ring_hop[7]),
    .ring_out_addr  (ring_addr[7]),
    .ring_out_data  (ring_data[7])
  );

  bank_pair u_part_7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (part_scan_in[31:28]),
    .scan_out       (part_scan_out[31:28]),
    .req_valid      (part_req_valid[7]),
    .req_op         (spine_op),
    .req_row        (spine_row),
    .req_bank       (spine_bank),
    .req_be         (spine_be),
    .req_data       (spine_data),
    .req_tag        (spine_tag),
    .req_credit     (part_req_credit[7]),
    .rsp_valid      (part_rsp_valid[7]),
    .rsp_port       (part_rsp_port[7]),
    .rsp_data       (part_rsp_data[7]),
    .rsp_tag        (part_rsp_tag[7]),
    .rsp_credit     (part_rsp_credit[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_write  (ring_write[7]),
    .ring_in_taken  (ring_taken[7]),
    .ring_in_hop    (ring_hop[7]),
    .ring_in_addr   (ring_addr[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_write (ring_write[8]),
    .ring_out_taken (ring_taken[8]),
    .ring_out_hop   (ring_hop[8]),
    .ring_out_addr  (ring_addr[8]),
    .ring_out_data  (ring_data[8])
  );
endmodule
