// Port register empty while the window holds

module region_unit_port_empty (
  input  logic hold,
  input  logic hit_valid,
  (* keep *) output logic holds
);

  assign holds = ~(hold & hit_valid);

endmodule

bind region_unit region_unit_port_empty u_port_empty (
  .hold(hold),
  .hit_valid(hit_valid),
  .holds()
);
