# The tail stage loses the top bit of the pole product's carry vector.
s/pole_carry_2 <= pole_product\[52:34\];/pole_carry_2 <= {1'b0, pole_product[51:34]};/
