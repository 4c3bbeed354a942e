// Order of two residuals of one track: the lower residual wins, ties go to the lower hypothesis.
module residual_compare (
  input  logic        incumbent_valid,
  input  logic [16:0] incumbent_residual,
  input  logic [4:0]  incumbent_hypothesis,
  input  logic        challenger_valid,
  input  logic [16:0] challenger_residual,
  input  logic [4:0]  challenger_hypothesis,
  output logic        challenger_wins
);

  logic less;
  logic equal;
  logic tie_break;

  assign less = challenger_residual < incumbent_residual;
  assign equal = challenger_residual == incumbent_residual;

  // TIE RULE
  assign tie_break = challenger_hypothesis < incumbent_hypothesis;

  assign challenger_wins = challenger_valid & (~incumbent_valid | less | (equal & tie_break));

endmodule
