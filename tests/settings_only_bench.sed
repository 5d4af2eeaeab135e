/^  task automatic run_test(string name);$/i\
`include "settings_only_test.svh"\

s/^\( *\)default: *fail(\$sformatf("no test named %s", name));$/\1"settings_only": test_settings_only();\n&/
