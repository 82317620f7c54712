// Identification tie pair

(* keep_hierarchy *)
module dm_id_tie (
  output logic high,
  output logic low
);

  assign high = 1'b1;
  assign low  = 1'b0;

endmodule
