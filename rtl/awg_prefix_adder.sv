// Kogge-Stone adder, modulo 2^WIDTH, for the phase loop and the other wide sums.
module awg_prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate;
  logic [WIDTH-1:0] carry_propagate;

  // Zeros are shifted in below each span. Once a prefix reaches bit 0 only its generate term is
  // read again, so its propagate term may be wrong.
  always_comb begin
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_propagate = half_sum;
    for (int level = 0; level < LEVELS; level++) begin
      carry_generate = carry_generate | (carry_propagate & (carry_generate << (1 << level)));
      carry_propagate = carry_propagate & (carry_propagate << (1 << level));
    end
    sum = half_sum ^ (carry_generate << 1);
  end

endmodule
