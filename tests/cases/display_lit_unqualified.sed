s/^\( *assign display_lit = \)shift_on && \((period < .*\);$/\1\2;/
