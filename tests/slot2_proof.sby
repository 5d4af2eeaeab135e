[tasks]
proof
proof_bad

[options]
mode prove
depth 12
timeout 300

[engines]
smtbmc yices

[script]
proof_bad: read -define ANY_BAD_WORD
read -formal pix_map_golden.sv pix_map_mutant.sv slot2_miter.sv
prep -top slot2_miter
async2sync

[files]
pix_map_golden.sv
pix_map_mutant.sv
slot2_miter.sv
