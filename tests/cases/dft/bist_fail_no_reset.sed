# The BIST result flag loses its reset.
0,/^      test_bist_fail <= 1'b0;$/{//d}
