/^  logic \[47:0\] capture_1;$/a\
  logic [47:0] delayed_0;\
  logic [47:0] delayed_1;
s/^\( *\)capture_\([01]\) <= '0;$/&\n\1delayed_\2 <= '0;/
s/^\( *\)capture_\([01]\) <= rdata_\2;$/\1delayed_\2 <= rdata_\2;\n\1capture_\2 <= delayed_\2;/
