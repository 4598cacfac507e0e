// ID bit of tie cells

module ulf_id_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Keep both ties, so that a metal or via jumper alone moves the bit to the other one
  (* keep *) sg13g2_tiehi u_high (.L_HI(high));
  (* keep *) sg13g2_tielo u_low (.L_LO(low));
  assign value = VALUE ? high : low;

endmodule
