# one fill cell put back into the hand-off netlist, in front of its end
/^endmodule/i\
 sg13g2_fill_8 FILLER_views_bad ();
