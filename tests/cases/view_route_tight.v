// ============================================================================
// view_route_tight.v : parent of the tight abstract
// ============================================================================

module view_route_tight (
  input  data_in,
  output data_out
);

  view_case block (
    .data_in  (data_in),
    .data_out (data_out)
  );

endmodule
