// Bank response queue whose head register drives the partition outputs.
module rsp_queue
  import spm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           push,
  input  logic [PORT_W-1:0]              push_port,
  input  logic [TAG_W-1:0]               push_tag,
  input  logic [RSP_DATA_W-1:0]          push_data,
  output logic [$clog2(RSP_DEPTH+1)-1:0] occupancy,    // head and tail entries

  output logic                           rsp_valid,
  output logic [PORT_W-1:0]              rsp_port,
  output logic [TAG_W-1:0]               rsp_tag,
  output logic [RSP_DATA_W-1:0]          rsp_data,
  input  logic [LAND_DEPTH-1:0]          rsp_credit    // landing entries freed at the top
);

  localparam int ENTRY_W = PORT_W + TAG_W + RSP_DATA_W;
  localparam int TAIL_DEPTH = RSP_DEPTH - 1;

  // TAIL ENTRIES BEHIND THE HEAD
  logic [TAIL_DEPTH-1:0] write_select;    // one-hot
  logic [TAIL_DEPTH-1:0] read_select;     // one-hot
  logic [TAIL_DEPTH-1:0] entry_valid;
  logic [ENTRY_W-1:0]    entry_data [TAIL_DEPTH];
  logic [ENTRY_W-1:0]    push_entry;
  logic [ENTRY_W-1:0]    tail_entry;
  logic                  tail_valid;

  assign push_entry = {push_port, push_tag, push_data};
  assign tail_valid = |(entry_valid & read_select);

  always_comb begin
    tail_entry = '0;
    for (int i = 0; i < TAIL_DEPTH; i++) begin
      tail_entry = tail_entry | ({ENTRY_W{read_select[i]}} & entry_data[i]);
    end
  end

  // HEAD MOVES
  logic head_valid;
  logic head_free;
  logic load_tail;
  logic load_push;
  logic tail_push;
  logic head_valid_next;
  logic send_next;

  assign head_free       = !head_valid || rsp_valid;
  assign load_tail       = head_free && tail_valid;
  assign load_push       = head_free && !tail_valid && push;
  assign tail_push       = push && !load_push;
  assign head_valid_next = !head_free || tail_valid || push;

  // LANDING CREDITS
  // The top returns one registered bit per landing entry freed, and the bits
  // enter the send decision in the cycle they arrive. A response sent at edge
  // t lands at t+1 and is taken by its port at t+2 at the earliest, when the
  // top registers the freed bit. The bit decides a send at t+3, so the loop
  // is three cycles and LAND_DEPTH = 3 keeps one response per cycle going.
  logic [LAND_COUNT_W-1:0] land_credit;
  logic [LAND_COUNT_W-1:0] land_returned;
  logic                    land_available;

  always_comb begin
    land_returned = '0;
    for (int i = 0; i < LAND_DEPTH; i++) begin
      land_returned = land_returned + LAND_COUNT_W'(rsp_credit[i]);
    end
  end

  assign land_available = (land_credit != '0) || (rsp_credit != '0);
  assign send_next      = head_valid_next && land_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_credit <= LAND_COUNT_W'(LAND_DEPTH);
    end else begin
      land_credit <= land_credit + land_returned - LAND_COUNT_W'(send_next);
    end
  end

  // TAIL CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= TAIL_DEPTH'(1);
      read_select  <= TAIL_DEPTH'(1);
      entry_valid  <= '0;
    end else begin
      if (tail_push) begin
        write_select <= {write_select[TAIL_DEPTH-2:0], write_select[TAIL_DEPTH-1]};
      end
      if (load_tail) begin
        read_select <= {read_select[TAIL_DEPTH-2:0], read_select[TAIL_DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~({TAIL_DEPTH{load_tail}} & read_select)) | ({TAIL_DEPTH{tail_push}} & write_select);
    end
  end

  for (genvar i = 0; i < TAIL_DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (tail_push && write_select[i]) begin
        entry_data[i] <= push_entry;
      end
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      rsp_valid  <= 1'b0;
      occupancy  <= '0;
    end else begin
      head_valid <= head_valid_next;
      rsp_valid  <= send_next;
      occupancy  <= occupancy + ($bits(occupancy))'(push) - ($bits(occupancy))'(rsp_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (load_tail) begin
      {rsp_port, rsp_tag, rsp_data} <= tail_entry;
    end else if (load_push) begin
      {rsp_port, rsp_tag, rsp_data} <= push_entry;
    end
  end

endmodule
