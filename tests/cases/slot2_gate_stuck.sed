s/^\( *\.enable *(\)\(!packet_abort && take && !header && pixel_packet && !bad && word_index == 3'(slot)\)),$/\1slot == 2 ? word_index == 3'(slot) : (\2)),/
