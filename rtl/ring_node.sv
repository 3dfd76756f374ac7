// Control ring node with its CTRL register and status snapshot crossings.
module ring_node
  import spm_pkg::*;
#(
  parameter int NUM_STATUS = 2
) (
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic                        ring_in_taken,
  input  logic [RING_HOP_W-1:0]       ring_in_hop,
  input  logic [RING_ADDR_W-1:0]      ring_in_addr,
  input  logic [RING_DATA_W-1:0]      ring_in_data,

  output logic                        ring_out_valid,
  output logic                        ring_out_write,
  output logic                        ring_out_taken,
  output logic [RING_HOP_W-1:0]       ring_out_hop,
  output logic [RING_ADDR_W-1:0]      ring_out_addr,
  output logic [RING_DATA_W-1:0]      ring_out_data,

  output logic [1:0]                  ctrl,
  input  logic [32*NUM_STATUS-1:0]    status
);

  localparam int SNAP_W = 1 + 32 * NUM_STATUS;

  // RESET VIEWS ACROSS DOMAINS
  logic clk_rst_n_ring;
  logic ring_rst_n_clk;
  logic ring_side_clear;
  logic clk_side_clear;

  sync_2ff u_clk_rst_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (clk_rst_n_ring)
  );

  sync_2ff u_ring_rst_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_clk)
  );

  assign ring_side_clear = !ring_rst_n || !clk_rst_n_ring;
  assign clk_side_clear  = !rst_n || !ring_rst_n_clk;

  // HANDSHAKE SIGNALS
  logic              write_req;
  logic              write_ack;
  logic              write_req_clk;
  logic              write_ack_ring;
  logic [1:0]        write_data;
  logic              status_req;
  logic              status_ack;
  logic              status_req_ring;
  logic              status_ack_clk;
  logic [SNAP_W-1:0] status_hold;

  sync_2ff u_write_req_sync (
    .clk (clk),
    .d   (write_req),
    .q   (write_req_clk)
  );

  sync_2ff u_write_ack_sync (
    .clk (ring_clk),
    .d   (write_ack),
    .q   (write_ack_ring)
  );

  sync_2ff u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_ring)
  );

  sync_2ff u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_clk)
  );

  // RING SIDE FRAME DECODE
  logic                   addressed;
  logic                   write_idle;
  logic                   write_take;
  logic                   read_take;
  logic                   snapshot_valid;
  logic [SNAP_W-1:0]      snapshot;
  logic [RING_DATA_W-1:0] read_word;

  assign addressed  = ring_in_valid && (ring_in_hop == '0);
  assign write_idle = !write_req && !write_ack_ring;
  assign write_take = addressed && ring_in_write && (ring_in_addr == '0) && write_idle && clk_rst_n_ring;
  assign read_take  = addressed && !ring_in_write && snapshot_valid;

  always_comb begin
    read_word = '0;
    if (ring_in_addr == '0) begin
      read_word[0] = snapshot[0];
    end
    for (int i = 0; i < NUM_STATUS; i++) begin
      if (ring_in_addr == RING_ADDR_W'(i + 1)) begin
        read_word = snapshot[1 + 32 * i +: 32];
      end
    end
  end

  // RING SIDE FRAME REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_taken <= 1'b0;
      ring_out_hop   <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_taken <= ring_in_taken || write_take || read_take;
      ring_out_hop   <= ring_in_hop - 1'b1;
      ring_out_addr  <= ring_in_addr;
      ring_out_data  <= read_take ? read_word : ring_in_data;
    end
  end

  // RING SIDE CTRL WRITE REQUEST
  always_ff @(posedge ring_clk) begin
    if (ring_side_clear) begin
      write_req <= 1'b0;
    end else if (write_take) begin
      write_req <= 1'b1;
    end else if (write_ack_ring) begin
      write_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_take) begin
      write_data <= ring_in_data[1:0];
    end
  end

  // RING SIDE STATUS SNAPSHOT
  always_ff @(posedge ring_clk) begin
    if (ring_side_clear) begin
      status_ack     <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      status_ack <= status_req_ring;
      if (status_req_ring && !status_ack) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_req_ring && !status_ack) begin
      snapshot <= status_hold;
    end
  end

  // CLK SIDE CTRL REGISTER
  logic write_apply;
  logic count_enable;
  logic clear_pulse;

  // A write applies at the rising edge of the synchronized request alone, so
  // a write taken just before a ring reset clears the request is still
  // applied. Only rst_n clears the acknowledge, and the ring side takes no
  // write while its view of rst_n is low.
  assign write_apply = write_req_clk && !write_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack <= 1'b0;
    end else begin
      write_ack <= write_req_clk;
    end
  end

  // CTRL keeps its value through a ring reset alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
      clear_pulse  <= 1'b0;
    end else begin
      clear_pulse <= write_apply && write_data[1];
      if (write_apply) begin
        count_enable <= write_data[0];
      end
    end
  end

  assign ctrl = {clear_pulse, count_enable};

  // CLK SIDE STATUS REQUEST
  always_ff @(posedge clk) begin
    if (clk_side_clear) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_clk) begin
      status_req <= 1'b1;
    end else if (status_req && status_ack_clk) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_req && !status_ack_clk) begin
      status_hold <= {status, count_enable};
    end
  end

endmodule
