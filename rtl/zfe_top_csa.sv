// Carry-save reduction of COUNT operands to a sum word and a carry word, modulo 2^WIDTH.
// Each level groups the operands in threes through full adders, so the depth grows with the
// logarithm of COUNT and the only carry chain is the final add that the user writes.
module zfe_top_csa #(
  parameter int COUNT = 3,
  parameter int WIDTH = 32
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  localparam int GROUPS = COUNT / 3;
  localparam int REST   = COUNT % 3;
  localparam int NEXT   = 2 * GROUPS + REST;

  if (COUNT == 1) begin : g_one
    assign sum   = operand[0];
    assign carry = '0;
  end else if (COUNT == 2) begin : g_two
    assign sum   = operand[0];
    assign carry = operand[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      // verilator lint_off UNUSEDSIGNAL
      logic [WIDTH-1:0] majority;
      // verilator lint_on UNUSEDSIGNAL

      assign a              = operand[3*g];
      assign b              = operand[3*g+1];
      assign c              = operand[3*g+2];
      assign majority       = (a & b) | (a & c) | (b & c);
      assign reduced[2*g]   = a ^ b ^ c;
      assign reduced[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : g_rest
      assign reduced[2*GROUPS+r] = operand[3*GROUPS+r];
    end

    zfe_top_csa #(
      .COUNT (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .operand (reduced),
      .sum     (sum),
      .carry   (carry)
    );
  end

endmodule
