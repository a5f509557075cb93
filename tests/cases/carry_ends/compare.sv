// Drives two netlists of adders with the same random inputs and counts differences.
module compare;
  logic [9:0] a, b;
  logic [8:0] c, d;
  logic [15:0] e, f;
  logic [6:0] g;
  logic subtract;
  logic [101:0] reference, rewritten;
  int differences = 0;

  adders_before u_before (.a, .b, .c, .d, .e, .f, .g, .subtract,
    .a_below(reference[0]), .c_not_below(reference[1]), .signed_below(reference[2]), .sum(reference[12:3]),
    .difference(reference[21:13]), .next(reference[37:22]), .previous(reference[44:38]), .wide(reference[61:45]),
    .either(reference[77:62]), .offset_five(reference[78]));
  adders_after u_after (.a, .b, .c, .d, .e, .f, .g, .subtract,
    .a_below(rewritten[0]), .c_not_below(rewritten[1]), .signed_below(rewritten[2]), .sum(rewritten[12:3]),
    .difference(rewritten[21:13]), .next(rewritten[37:22]), .previous(rewritten[44:38]), .wide(rewritten[61:45]),
    .either(rewritten[77:62]), .offset_five(rewritten[78]));

  initial begin
    reference[101:79] = '0;
    rewritten[101:79] = '0;
    for (int i = 0; i < 20000; i++) begin
      {a, b, c, d} = {$urandom, $urandom};
      {e, f, g, subtract} = {$urandom, $urandom};
      #1;
      if (reference !== rewritten) differences++;
    end
    $display("differences %0d", differences);
    $finish;
  end
endmodule
