// S2 operation unit: atomics and the byte merge of stores on the old word.
module atomic_alu
  import spm_pkg::*;
(
  input  logic [RSP_DATA_W-1:0] old_value,
  input  logic [RSP_DATA_W-1:0] operand_a,
  input  logic [RSP_DATA_W-1:0] operand_b,
  input  logic [BE_W-1:0]       byte_enable,
  input  logic [NUM_OPS-1:0]    op_select,    // one-hot op code
  output logic [RSP_DATA_W-1:0] result
);

  localparam int W = RSP_DATA_W;

  // PARALLEL UNITS
  logic [W-1:0] sum;
  logic [W-1:0] store_mask;
  logic [W-1:0] merged;
  logic         below_unsigned;
  logic         below_signed;
  logic         equal;

  assign sum            = old_value + operand_a;
  assign below_unsigned = old_value < operand_a;
  assign below_signed   = (old_value[W-1] != operand_a[W-1]) ? old_value[W-1] : below_unsigned;
  assign equal          = old_value == operand_a;

  for (genvar i = 0; i < BE_W; i++) begin : g_mask
    assign store_mask[8*i +: 8] = {8{byte_enable[i]}};
  end

  assign merged = (operand_a & store_mask) | (old_value & ~store_mask);

  // LATE SELECT
  // The compare results arrive last, so they only steer which of the ready
  // operands is passed.
  logic keep_old;
  logic take_a;
  logic take_b;

  assign keep_old = (op_select[OP_MIN] && below_signed)
                 || (op_select[OP_MAX] && !below_signed)
                 || (op_select[OP_MINU] && below_unsigned)
                 || (op_select[OP_MAXU] && !below_unsigned)
                 || (op_select[OP_CAS] && !equal);

  assign take_a = (op_select[OP_MIN] && !below_signed)
               || (op_select[OP_MAX] && below_signed)
               || (op_select[OP_MINU] && !below_unsigned)
               || (op_select[OP_MAXU] && below_unsigned)
               || op_select[OP_SWAP];

  assign take_b = op_select[OP_CAS] && equal;

  assign result = ({W{op_select[OP_ADD]}} & sum)
                | ({W{op_select[OP_AND]}} & (old_value & operand_a))
                | ({W{op_select[OP_OR]}} & (old_value | operand_a))
                | ({W{op_select[OP_XOR]}} & (old_value ^ operand_a))
                | ({W{op_select[OP_STORE]}} & merged)
                | ({W{take_a}} & operand_a)
                | ({W{take_b}} & operand_b)
                | ({W{keep_old}} & old_value);

endmodule
