// IPv4 header rewrite of a trimmed cell: DSCP, total length and header checksum. The header
// starts at cell byte 14, so bytes 14 to 25 come in, byte 14 in the low bits. The checksum is
// updated incrementally as in RFC 1624, HC' = ~(~HC + ~m + m') for each changed 16-bit word.
module dbm_bank_rewrite (
  input  logic        rewrite,
  input  logic [5:0]  dscp,
  input  logic [95:0] header_in,
  output logic [95:0] header_out
);

  localparam logic [15:0] TRIM_LENGTH = 16'd50;

  // carry-save step in ones' complement: the carry out of bit 15 wraps round to bit 0
  function automatic logic [31:0] ones_csa(input logic [15:0] a, input logic [15:0] b,
                                           input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], sum};
  endfunction

  // end-around-carry adder, both results formed at once and chosen by the carry out
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain    = {1'b0, a} + {1'b0, b};
    plus_one = a + b + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  // header fields, most significant byte first on the wire
  logic [7:0]  tos;
  logic [15:0] total_length;
  logic [15:0] checksum;

  assign tos          = header_in[15:8];
  assign total_length = {header_in[23:16], header_in[31:24]};
  assign checksum     = {header_in[87:80], header_in[95:88]};

  // new field values
  logic [7:0]  tos_new;
  logic        shorten;
  logic [15:0] length_new;

  assign tos_new    = {dscp, tos[1:0]};
  assign shorten    = total_length > TRIM_LENGTH;
  assign length_new = shorten ? TRIM_LENGTH : total_length;

  // checksum update terms
  // Only the DSCP bits of the first header word change, so its ~m + m' is
  // {8'h00, ~old DSCP, 2'b00} + {8'hFF, new DSCP, 2'b11}. The second term, and its sum with the
  // new length of 50, come from the configuration alone and stay off the data path.
  logic [15:0] old_dscp_term;
  logic [15:0] new_dscp_term;
  logic [15:0] trim_term;

  assign old_dscp_term = {8'h00, ~tos[7:2], 2'b00};
  assign new_dscp_term = {8'hFF, dscp, 2'b11};
  assign trim_term     = ones_add(new_dscp_term, TRIM_LENGTH);

  // checksum sums with and without the length change
  // The length compare runs beside the carry-save steps and picks their result ahead of the
  // one end-around-carry adder, which keeps it off the adder's path.
  logic [31:0] keep_step;
  logic [31:0] length_step;
  logic [31:0] trim_step;
  logic [31:0] final_step;
  logic [15:0] checksum_new;

  assign keep_step    = ones_csa(~checksum, old_dscp_term, new_dscp_term);
  assign length_step  = ones_csa(~checksum, old_dscp_term, ~total_length);
  assign trim_step    = ones_csa(length_step[15:0], length_step[31:16], trim_term);
  assign final_step   = shorten ? trim_step : keep_step;
  assign checksum_new = ~ones_add(final_step[15:0], final_step[31:16]);

  // rewritten header
  logic [95:0] header_new;

  always_comb begin
    header_new        = header_in;
    header_new[15:8]  = tos_new;
    header_new[23:16] = length_new[15:8];
    header_new[31:24] = length_new[7:0];
    header_new[87:80] = checksum_new[15:8];
    header_new[95:88] = checksum_new[7:0];
  end

  assign header_out = rewrite ? header_new : header_in;

endmodule
