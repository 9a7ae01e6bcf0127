module leaf(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inv (
    .Y(y),
    .A(a)
  );
endmodule

module small(a, y, scan_out);
  input a;
  output y;
  output scan_out;
  leaf u_leaf (
    .a(a),
    .y(y)
  );
  TIELOx1_ASAP7_75t_R u_tie (
    .L(scan_out)
  );
endmodule
