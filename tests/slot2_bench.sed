/^  task automatic run_test(string name);$/i\
`include "slot2_gate_test.svh"\

s/^\( *\)default: *fail(\$sformatf("no test named %s", name));$/\1"slot_gate":     test_slot_gate();\n&/
