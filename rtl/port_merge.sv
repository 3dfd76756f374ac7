// Response merge of one port over the landing buffers, with its response register.
module port_merge
  import spm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [NUM_BANKS-1:0]                                 bank_pending,  // from landing buffer flops
  input  logic [NUM_BANKS-1:0][LAND_DEPTH-1:0]                 entry_first,   // own oldest entry, from flops
  input  logic [NUM_BANKS-1:0][LAND_DEPTH-1:0][RSP_DATA_W-1:0] entry_data,
  input  logic [NUM_BANKS-1:0][LAND_DEPTH-1:0][TAG_W-1:0]      entry_tag,
  output logic [NUM_BANKS-1:0]                                 bank_grant,

  input  logic                  error_valid,
  input  logic [TAG_W-1:0]      error_tag,
  output logic                  error_taken,

  output logic                  rsp_valid,
  output logic [RSP_DATA_W-1:0] rsp_data,
  output logic [TAG_W-1:0]      rsp_tag,
  output logic                  rsp_error
);

  localparam int NUM_ENTRIES = NUM_BANKS * LAND_DEPTH;

  // ROUND ROBIN OVER LANDING BUFFERS
  // The buffers after the last grant and all buffers are searched in
  // parallel, and the first search is used when it finds one.
  logic [NUM_BANKS-1:0] priority_mask;  // buffers after the last grant
  logic [NUM_BANKS-1:0] masked;
  logic [NUM_BANKS-1:0] masked_before;  // a masked request below this buffer
  logic [NUM_BANKS-1:0] pending_before;
  logic                 masked_any;
  logic                 land_any;

  assign masked = bank_pending & priority_mask;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      masked_before[b]  = |(masked & ((NUM_BANKS'(1) << b) - NUM_BANKS'(1)));
      pending_before[b] = |(bank_pending & ((NUM_BANKS'(1) << b) - NUM_BANKS'(1)));
    end
  end

  assign masked_any = |masked;
  assign land_any   = |bank_pending;
  assign bank_grant = masked_any ? (masked & ~masked_before) : (bank_pending & ~pending_before);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (land_any) begin
      priority_mask <= masked_any ? masked_before : pending_before;
    end
  end

  // ERROR RESPONSE AT LOWEST PRIORITY
  assign error_taken = error_valid && !land_any;

  // DATA SELECT
  // One AND-OR over all entries. The oldest bits come from flops, so each
  // entry's select is the buffer grant and one AND. Each row of partitions
  // (banks 0 to 7 north, 8 to 15 south) has its own partial OR on kept nets,
  // so that only its 70 bits, not its buffers' 1,680 entry bits, need to
  // cross the west strip's mid-height.
  localparam int HALF_BANKS = NUM_BANKS / 2;

  logic [NUM_ENTRIES-1:0] entry_select;
  (* keep *) logic [1:0][RSP_DATA_W-1:0] half_data;
  (* keep *) logic [1:0][TAG_W-1:0]      half_tag;
  logic [RSP_DATA_W-1:0]  select_data;
  logic [TAG_W-1:0]       select_tag;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < LAND_DEPTH; i++) begin
        entry_select[b * LAND_DEPTH + i] = bank_grant[b] && entry_first[b][i];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_data[h] = '0;
      half_tag[h]  = '0;
      for (int b = h * HALF_BANKS; b < (h + 1) * HALF_BANKS; b++) begin
        for (int i = 0; i < LAND_DEPTH; i++) begin
          half_data[h] = half_data[h] | (entry_data[b][i] & {RSP_DATA_W{entry_select[b * LAND_DEPTH + i]}});
          half_tag[h]  = half_tag[h] | (entry_tag[b][i] & {TAG_W{entry_select[b * LAND_DEPTH + i]}});
        end
      end
    end
  end

  assign select_data = half_data[0] | half_data[1];
  assign select_tag  = half_tag[0] | half_tag[1];

  // RESPONSE REGISTER
  // Data and tag load every cycle and read zero when no response is sent. No
  // entry is selected when the error register sends, so its tag is ORed in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= land_any || error_valid;
      rsp_error <= error_taken;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= select_data;
    rsp_tag  <= select_tag | (error_tag & {TAG_W{error_taken}});
  end

endmodule
