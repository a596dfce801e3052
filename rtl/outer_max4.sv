// Largest of four wrapping state metrics
module outer_max4 (
  input  logic [8:0] value [4],
  output logic [8:0] largest
);

  // The four values always lie within 256 of each other, so the sign of the
  // wrapped difference orders them.
  function automatic logic not_below(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] difference;
    difference = a - b;
    return !difference[8];
  endfunction

  logic ge01;
  logic ge02;
  logic ge03;
  logic ge12;
  logic ge13;
  logic ge23;
  logic [3:0] pick;

  assign ge01 = not_below(value[0], value[1]);
  assign ge02 = not_below(value[0], value[2]);
  assign ge03 = not_below(value[0], value[3]);
  assign ge12 = not_below(value[1], value[2]);
  assign ge13 = not_below(value[1], value[3]);
  assign ge23 = not_below(value[2], value[3]);

  // one-hot, lowest index wins a tie
  assign pick[0] = ge01 && ge02 && ge03;
  assign pick[1] = !ge01 && ge12 && ge13;
  assign pick[2] = !ge02 && !ge12 && ge23;
  assign pick[3] = !(pick[0] || pick[1] || pick[2]);

  assign largest = ({9{pick[0]}} & value[0])
                 | ({9{pick[1]}} & value[1])
                 | ({9{pick[2]}} & value[2])
                 | ({9{pick[3]}} & value[3]);

endmodule
