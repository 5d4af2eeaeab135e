s/logic \[7:0\] timeout, missed, missed_next;/logic [7:0] timeout;\n  logic [15:0] missed, missed_next;/
s/8'd0 : (missed == 8'd255 ? 8'd255 : missed + 8'd1)/16'd0 : (missed == 16'hffff ? 16'hffff : missed + 16'd1)/
