// Landing buffer of one bank's responses, offering each port its own oldest entry.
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
  output logic [LAND_DEPTH-1:0]  rsp_credit,     // entries freed at the last edge

  output logic [NUM_PORTS-1:0]                  port_pending,  // an entry waits for the port
  output logic [NUM_PORTS-1:0][LAND_DEPTH-1:0]  entry_first,   // oldest entry of each port, one-hot
  output logic [LAND_DEPTH-1:0][RSP_DATA_W-1:0] entry_data,
  output logic [LAND_DEPTH-1:0][TAG_W-1:0]      entry_tag,
  input  logic [NUM_PORTS-1:0]                  port_grant
);

  // ENTRY STATE
  logic [LAND_DEPTH-1:0] entry_valid;
  logic [NUM_PORTS-1:0]  entry_port [LAND_DEPTH];  // decoded port
  logic [LAND_DEPTH-1:0] ahead [LAND_DEPTH];       // ahead[i][j]: entry j is older and for the same port
  logic [NUM_PORTS-1:0]  rsp_port_decoded;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_port_decoded[p] = rsp_port == PORT_W'(p);
    end
  end

  // TAKE
  // A granted port takes the entry that its registered oldest bit points at.
  logic [LAND_DEPTH-1:0] take;
  logic [LAND_DEPTH-1:0] remain;

  always_comb begin
    for (int i = 0; i < LAND_DEPTH; i++) begin
      take[i] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        take[i] = take[i] || (entry_first[p][i] && port_grant[p]);
      end
    end
  end

  assign remain = entry_valid & ~take;

  // WRITE INTO LOWEST FREE ENTRY
  // The bank sends only on a landing credit, and a credit returns only after
  // its entry is cleared, so a free entry always exists.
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
      entry_valid <= remain | write_entry;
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
  // are masked by their valid bits where they are used.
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

  // NEXT OLDEST ENTRY PER PORT
  // The merge sees the pending and oldest bits straight from flops. They are
  // computed here for the next cycle from the entries that remain after this
  // cycle's takes, and a new entry is the oldest of its port only when no
  // entry of that port remains.
  logic [LAND_DEPTH-1:0] remain_oldest;
  logic [NUM_PORTS-1:0]  port_remains;

  always_comb begin
    for (int i = 0; i < LAND_DEPTH; i++) begin
      remain_oldest[i] = remain[i] && !(|(remain & ahead[i]));
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_remains[p] = 1'b0;
      for (int i = 0; i < LAND_DEPTH; i++) begin
        port_remains[p] = port_remains[p] || (remain[i] && entry_port[i][p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pending <= '0;
      entry_first  <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_pending[p] <= port_remains[p] || (rsp_valid && rsp_port_decoded[p]);
        for (int i = 0; i < LAND_DEPTH; i++) begin
          entry_first[p][i] <= (remain_oldest[i] && entry_port[i][p])
                            || (write_entry[i] && rsp_port_decoded[p] && !port_remains[p]);
        end
      end
    end
  end

  // LANDING CREDIT RETURN
  // One bit per entry, so the bank adds them and no count is formed here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= '0;
    end else begin
      rsp_credit <= take;
    end
  end

endmodule
