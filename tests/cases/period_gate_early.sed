/clk_gate u_period_gate (/,/);/s/(period_last)/(phase == 2'd2)/
