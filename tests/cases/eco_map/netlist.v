// Test input for eco/map_netlist.py: one instance of each banned cell that synthesis uses
module eco_map_case (a, b, c, d, y0, y1, y2);
  input a, b, c, d;
  output y0, y1, y2;
  sg13g2_a21oi_1 _001_ (
    .A1(a),
    .A2(b),
    .B1(c),
    .Y(y0)
  );
  sg13g2_a22oi_1 _002_ (
    .A1(a),
    .A2(b),
    .B1(c),
    .B2(d),
    .Y(y1)
  );
  sg13g2_o21ai_1 \u_x.g[1] (
    .A1(\a ),
    .A2(b),
    .B1(c),
    .Y(y2)
  );
endmodule
