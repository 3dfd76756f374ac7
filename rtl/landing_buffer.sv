// Landing buffer of one bank's responses, read by each port oldest entry first.
module landing_buffer
  import spm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   rsp_valid,
  input  logic [PORT_W-1:0]      rsp_port,
  input  logic [RSP_DATA_W-1:0]  rsp_data,
  input  logic [TAG_W-1:0]       rsp_tag,
  output logic [$clog2(LAND_DEPTH+1)-1:0] rsp_credit,

  output logic [NUM_PORTS-1:0]                  port_pending,  // an entry waits for the port
  output logic [NUM_PORTS-1:0][LAND_DEPTH-1:0]  entry_first,   // oldest entry of each port
  output logic [LAND_DEPTH-1:0][RSP_DATA_W-1:0] entry_data,
  output logic [LAND_DEPTH-1:0][TAG_W-1:0]      entry_tag,
  input  logic [NUM_PORTS-1:0]                  port_grant
);

  localparam int COUNT_W = $clog2(LAND_DEPTH + 1);

  // ENTRIES
  // The port is kept decoded, so the merge sees its requests after one gate.
  logic [LAND_DEPTH-1:0]  entry_valid;
  logic [NUM_PORTS-1:0]   entry_port [LAND_DEPTH];
  logic [LAND_DEPTH-1:0]  ahead [LAND_DEPTH];  // ahead[i][j]: entry j is older than entry i and for its port
  logic [NUM_PORTS-1:0]   rsp_port_decoded;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_port_decoded[p] = rsp_port == PORT_W'(p);
    end
  end

  // OLDEST ENTRY PER PORT
  logic [LAND_DEPTH-1:0] oldest;

  always_comb begin
    for (int i = 0; i < LAND_DEPTH; i++) begin
      oldest[i] = entry_valid[i] && !(|(entry_valid & ahead[i]));
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_pending[p] = 1'b0;
      for (int i = 0; i < LAND_DEPTH; i++) begin
        entry_first[p][i] = oldest[i] && entry_port[i][p];
        port_pending[p]   = port_pending[p] || (entry_valid[i] && entry_port[i][p]);
      end
    end
  end

  // TAKE
  logic [LAND_DEPTH-1:0] take;

  always_comb begin
    for (int i = 0; i < LAND_DEPTH; i++) begin
      take[i] = oldest[i] && |(entry_port[i] & port_grant);
    end
  end

  // WRITE INTO LOWEST FREE ENTRY
  // The bank sends only on a landing credit, so a free entry always exists.
  logic [LAND_DEPTH-1:0] write_entry;

  always_comb begin
    write_entry = '0;
    for (int i = LAND_DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        write_entry    = '0;
        write_entry[i] = rsp_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~take) | write_entry;
    end
  end

  for (genvar i = 0; i < LAND_DEPTH; i++) begin : gen_entry
    logic                  entry_clock;
    logic [NUM_PORTS-1:0]  port_q;
    logic [RSP_DATA_W-1:0] data_q;
    logic [TAG_W-1:0]      tag_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (test_enable),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      port_q <= rsp_port_decoded;
      data_q <= rsp_data;
      tag_q  <= rsp_tag;
    end

    assign entry_port[i] = port_q;
    assign entry_data[i] = data_q;
    assign entry_tag[i]  = tag_q;
  end

  // AGE ORDER
  // A new entry is younger than every other entry, so its row marks the
  // entries of the same port and its column is cleared. Bits of free entries
  // are masked by their valid bits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LAND_DEPTH; i++) begin
      for (int j = 0; j < LAND_DEPTH; j++) begin
        if (write_entry[i]) begin
          ahead[i][j] <= (j != i) && |(entry_port[j] & rsp_port_decoded);
        end else if (write_entry[j]) begin
          ahead[i][j] <= 1'b0;
        end
      end
    end
  end

  // LANDING CREDIT RETURN
  logic [COUNT_W-1:0] freed;

  always_comb begin
    freed = '0;
    for (int i = 0; i < LAND_DEPTH; i++) begin
      freed = freed + COUNT_W'(take[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= '0;
    end else begin
      rsp_credit <= freed;
    end
  end

endmodule
