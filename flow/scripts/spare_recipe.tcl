# SPARE CLUSTER RECIPE
# kind  master  count
set spare_recipe {
  flop  sg13g2_sdfrbpq_1  4
  mux   sg13g2_mux2_2     4
  nand  sg13g2_nand2_2    2
  nor   sg13g2_nor2_2     2
  inv   sg13g2_inv_2      2
  and   sg13g2_and2_2     1
  or    sg13g2_or2_2      1
  xor   sg13g2_xor2_1     1
  a21oi sg13g2_a21oi_1    1
  o21ai sg13g2_o21ai_1    1
  a22oi sg13g2_a22oi_1    1
  buf   sg13g2_buf_4      2
  diode sg13g2_antennanp  2
}
