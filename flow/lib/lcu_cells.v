// Kogge-Stone carry network of library cells for wide adders.
// The cells are instantiated here, so that ABC maps only the propagate, generate and sum
// logic around them and cannot fold the prefix tree back into a carry chain.
(* techmap_celltype = "$lcu" *)
module _70_lcu_cells (P, G, CI, CO);
  parameter WIDTH = 2;

  (* force_downto *)
  input [WIDTH-1:0] P, G;
  input CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  // narrow adders stay with the generic map
  wire _TECHMAP_FAIL_ = WIDTH < 12;

  localparam LEVELS = $clog2(WIDTH);

  (* force_downto *)
  wire [(LEVELS + 1) * WIDTH - 1:0] g;
  (* force_downto *)
  wire [(LEVELS + 1) * WIDTH - 1:0] p;

  assign g[0] = G[0] | (P[0] & CI);
  assign g[WIDTH - 1:1] = G[WIDTH - 1:1];
  assign p[WIDTH - 1:0] = P;

  genvar level, bit;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : stage
      localparam SPAN = 2 ** (level - 1);
      for (bit = 0; bit < WIDTH; bit = bit + 1) begin : column
        if (bit < SPAN) begin : done
          assign g[level * WIDTH + bit] = g[(level - 1) * WIDTH + bit];
        end else begin : merge
          sg13g2_a21o_1 generate_cell (
            .A1(p[(level - 1) * WIDTH + bit]),
            .A2(g[(level - 1) * WIDTH + bit - SPAN]),
            .B1(g[(level - 1) * WIDTH + bit]),
            .X(g[level * WIDTH + bit])
          );
          // a carry below 2 * SPAN is final after this level and needs no propagate
          if (level < LEVELS && bit >= 2 * SPAN) begin : propagate
            sg13g2_and2_1 propagate_cell (
              .A(p[(level - 1) * WIDTH + bit]),
              .B(p[(level - 1) * WIDTH + bit - SPAN]),
              .X(p[level * WIDTH + bit])
            );
          end
        end
      end
    end
  endgenerate

  assign CO = g[LEVELS * WIDTH +: WIDTH];
endmodule
