[tasks]
proof
proof_bad

[options]
mode prove
timeout 300

[engines]
abc pdr

[script]
read -formal pkt_rx_golden.sv pkt_rx_mutant.sv unlimited_miter.sv
prep -top unlimited_miter
async2sync

[files]
pkt_rx_golden.sv
pkt_rx_mutant.sv
unlimited_miter.sv
