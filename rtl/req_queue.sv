// Request FIFO of one port into one bank, each entry on its own gated clock.
module req_queue
  import spm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [OP_W-1:0]       push_op,
  input  logic [ROW_W-1:0]      push_row,
  input  logic [BE_W-1:0]       push_be,
  input  logic [REQ_DATA_W-1:0] push_data,
  input  logic [TAG_W-1:0]      push_tag,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [OP_W-1:0]       head_op,
  output logic [ROW_W-1:0]      head_row,
  output logic [BE_W-1:0]       head_be,
  output logic [REQ_DATA_W-1:0] head_data,
  output logic [TAG_W-1:0]      head_tag
);

  localparam int ENTRY_W = OP_W + ROW_W + BE_W + REQ_DATA_W + TAG_W;

  // POINTERS AND VALID BITS
  logic [REQ_DEPTH-1:0] write_select;     // one-hot
  logic [REQ_DEPTH-1:0] read_select;      // one-hot
  logic [REQ_DEPTH-1:0] entry_valid;
  logic [REQ_DEPTH-1:0] entry_write;
  logic [REQ_DEPTH-1:0] entry_read;

  assign entry_write = {REQ_DEPTH{push}} & write_select;
  assign entry_read  = {REQ_DEPTH{pop}} & read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= REQ_DEPTH'(1);
      read_select  <= REQ_DEPTH'(1);
      entry_valid  <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[REQ_DEPTH-2:0], write_select[REQ_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[REQ_DEPTH-2:0], read_select[REQ_DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~entry_read) | entry_write;
    end
  end

  // ENTRIES
  // The spine fields go straight to the entry flops, and only the gate enable
  // is decoded, because the spine arrives late in the cycle.
  logic [ENTRY_W-1:0] write_entry;
  logic [ENTRY_W-1:0] entry_data [REQ_DEPTH];

  assign write_entry = {push_op, push_row, push_be, push_data, push_tag};

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_entry;
    end

    assign entry_data[i] = data_q;
  end

  // HEAD SELECT
  logic [ENTRY_W-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      head_entry = head_entry | ({ENTRY_W{read_select[i]}} & entry_data[i]);
    end
  end

  assign head_valid = |(entry_valid & read_select);
  assign {head_op, head_row, head_be, head_data, head_tag} = head_entry;

endmodule
