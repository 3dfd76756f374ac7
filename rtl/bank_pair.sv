// Hardened partition with two scratchpad banks and a control ring node.
module bank_pair
  import spm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,

  input  logic                                  scan_en,
  input  logic [3:0]                            scan_in,
  output logic [3:0]                            scan_out,

  input  logic [NUM_PORTS-1:0]                  req_valid,
  input  logic [NUM_PORTS*OP_W-1:0]             req_op,
  input  logic [NUM_PORTS*ROW_W-1:0]            req_row,
  input  logic [NUM_PORTS-1:0]                  req_bank,
  input  logic [NUM_PORTS*BE_W-1:0]             req_be,
  input  logic [NUM_PORTS*REQ_DATA_W-1:0]       req_data,
  input  logic [NUM_PORTS*TAG_W-1:0]            req_tag,
  output logic [BANKS_PER_PART*NUM_PORTS-1:0]   req_credit,

  output logic [BANKS_PER_PART-1:0]             rsp_valid,
  output logic [BANKS_PER_PART*PORT_W-1:0]      rsp_port,
  output logic [BANKS_PER_PART*RSP_DATA_W-1:0]  rsp_data,
  output logic [BANKS_PER_PART*TAG_W-1:0]       rsp_tag,
  input  logic [BANKS_PER_PART*LAND_DEPTH-1:0]  rsp_credit,    // freed landing entries

  input  logic                                  ring_in_valid,
  input  logic                                  ring_in_write,
  input  logic                                  ring_in_taken,
  input  logic [RING_HOP_W-1:0]                 ring_in_hop,
  input  logic [RING_ADDR_W-1:0]                ring_in_addr,
  input  logic [RING_DATA_W-1:0]                ring_in_data,
  output logic                                  ring_out_valid,
  output logic                                  ring_out_write,
  output logic                                  ring_out_taken,
  output logic [RING_HOP_W-1:0]                 ring_out_hop,
  output logic [RING_ADDR_W-1:0]                ring_out_addr,
  output logic [RING_DATA_W-1:0]                ring_out_data
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // BANKS
  bank u_bank_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_push   (req_valid & ~req_bank),
    .req_op     (req_op),
    .req_row    (req_row),
    .req_be     (req_be),
    .req_data   (req_data),
    .req_tag    (req_tag),
    .req_credit (req_credit[0 +: NUM_PORTS]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_port   (rsp_port[0 +: PORT_W]),
    .rsp_data   (rsp_data[0 +: RSP_DATA_W]),
    .rsp_tag    (rsp_tag[0 +: TAG_W]),
    .rsp_credit (rsp_credit[0 +: LAND_DEPTH])
  );

  bank u_bank_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_push   (req_valid & req_bank),
    .req_op     (req_op),
    .req_row    (req_row),
    .req_be     (req_be),
    .req_data   (req_data),
    .req_tag    (req_tag),
    .req_credit (req_credit[NUM_PORTS +: NUM_PORTS]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_port   (rsp_port[PORT_W +: PORT_W]),
    .rsp_data   (rsp_data[RSP_DATA_W +: RSP_DATA_W]),
    .rsp_tag    (rsp_tag[TAG_W +: TAG_W]),
    .rsp_credit (rsp_credit[LAND_DEPTH +: LAND_DEPTH])
  );

  // GRANT COUNTERS
  // Grants are counted from the registered credit pulses, one cycle after the
  // grant, to keep the counters off the arbiter paths.
  logic [1:0]  ctrl;
  logic [31:0] grant_count [BANKS_PER_PART];

  for (genvar b = 0; b < BANKS_PER_PART; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n || ctrl[1]) begin
        grant_count[b] <= '0;
      end else if (ctrl[0] && |req_credit[b*NUM_PORTS +: NUM_PORTS]) begin
        grant_count[b] <= grant_count[b] + 32'd1;
      end
    end
  end

  // RING NODE
  ring_node #(
    .NUM_STATUS (2)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_taken  (ring_in_taken),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_taken (ring_out_taken),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ctrl           (ctrl),
    .status         ({grant_count[1], grant_count[0]})
  );

endmodule
