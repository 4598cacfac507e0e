// Metal-programmable ID bit

// The flow synthesizes flow/cesena_ulf/ulf_id_cell.sv in place of this model: a tie-high and tie-low pair of which
// the bit's net joins one, so that a metal change alone can move it to the other
module ulf_id_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
