// Round-robin arbiter over the request queue heads of one bank.
module bank_arbiter
  import spm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NUM_PORTS-1:0] request,
  input  logic [NUM_PORTS-1:0] needs_port,
  input  logic [NUM_PORTS-1:0] writer,
  input  logic                 port_busy,
  input  logic                 room,

  output logic [NUM_PORTS-1:0] winner,
  output logic [NUM_PORTS-1:0] grant
);

  function automatic logic [NUM_PORTS-1:0] lowest_one(input logic [NUM_PORTS-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      lowest_one[i] = vector[i] && !seen;
      seen = seen || vector[i];
    end
  endfunction

  function automatic logic [NUM_PORTS-1:0] first_from(input logic [NUM_PORTS-1:0] vector,
                                                      input logic [NUM_PORTS-1:0] mask);
    logic [NUM_PORTS-1:0] upper;
    upper = vector & mask;
    first_from = (|upper) ? lowest_one(upper) : lowest_one(vector);
  endfunction

  // ROUND-ROBIN ORDER
  logic [NUM_PORTS-1:0] priority_mask;    // ports at or after the pointer
  logic [NUM_PORTS-1:0] mask_after_winner;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      mask_after_winner[i] = seen;
      seen = seen || winner[i];
    end
  end

  // GRANT
  // A winner held only by the S2 write-back blocks every other S2 writer, so
  // that the port is free for it within two cycles. Only forwarded loads may
  // pass it meanwhile.
  logic                 winner_blocked;
  logic [NUM_PORTS-1:0] bypass;

  assign winner         = first_from(request, priority_mask);
  assign winner_blocked = port_busy && |(winner & needs_port);
  assign bypass         = first_from(request & ~needs_port & ~writer, priority_mask);

  always_comb begin
    if (!room) begin
      grant = '0;
    end else if (winner_blocked) begin
      grant = bypass;
    end else begin
      grant = winner;
    end
  end

  // A blocked winner is held by moving the pointer onto it, so a head that
  // arrives ahead of it in round-robin order cannot take its place and add
  // another write-back in front of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (room && winner_blocked) begin
      priority_mask <= mask_after_winner | winner;
    end else if (room && |request) begin
      priority_mask <= mask_after_winner;
    end
  end

endmodule
