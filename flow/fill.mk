# fill cells, widest first, read by the flow's fill step and by the ECO stage
# Decap cells are left out, because they break M1.b beside some cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
