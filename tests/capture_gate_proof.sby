[tasks]
frame_store_obligation
frame_store_miter
plane_out_obligation
plane_out_miter
pb_clock
plane_out_port_obligation
display_shift
frame_store_early early
frame_store_miter_early early
frame_store_reset_window
frame_store_data_always
plane_out_early early
plane_out_miter_early early
plane_out_reset_window
pb_clock_short early
plane_out_port_early early
plane_out_period_early early
plane_out_miter_port_early early
display_shift_unqualified early

[options]
~early: mode prove
~early: depth 16
early: mode bmc
early: depth 24
multiclock on
timeout 300

[engines]
~early: smtbmc yices
early: smtbmc --keep-going yices

[script]
frame_store_obligation: read_slang --top frame_store_obligation capture_gate_models.sv sram_1024x64.sv frame_store.sv frame_store_ungated.sv capture_gate_frame_store.sv
frame_store_early: read_slang --top frame_store_obligation capture_gate_models.sv sram_1024x64.sv frame_store.sv frame_store_ungated.sv capture_gate_frame_store.sv
frame_store_reset_window: read_slang -D RESET_WINDOW --top frame_store_obligation capture_gate_models.sv sram_1024x64.sv frame_store.sv frame_store_ungated.sv capture_gate_frame_store.sv
frame_store_miter: read_slang --top frame_store_miter capture_gate_models.sv sram_1024x64.sv frame_store.sv frame_store_ungated.sv capture_gate_frame_store.sv
frame_store_miter_early: read_slang --top frame_store_miter capture_gate_models.sv sram_1024x64.sv frame_store.sv frame_store_ungated.sv capture_gate_frame_store.sv
frame_store_data_always: read_slang -D DATA_ALWAYS --top frame_store_miter capture_gate_models.sv sram_1024x64.sv frame_store.sv frame_store_ungated.sv capture_gate_frame_store.sv
plane_out_obligation: read_slang --top plane_out_obligation capture_gate_models.sv sram_1024x64.sv plane_out.sv plane_out_ungated.sv capture_gate_plane_out.sv
plane_out_early: read_slang --top plane_out_obligation capture_gate_models.sv sram_1024x64.sv plane_out.sv plane_out_ungated.sv capture_gate_plane_out.sv
plane_out_reset_window: read_slang -D RESET_WINDOW --top plane_out_obligation capture_gate_models.sv sram_1024x64.sv plane_out.sv plane_out_ungated.sv capture_gate_plane_out.sv
plane_out_miter: read_slang --top plane_out_miter capture_gate_models.sv sram_1024x64.sv plane_out.sv plane_out_ungated.sv capture_gate_plane_out.sv
plane_out_miter_early: read_slang --top plane_out_miter capture_gate_models.sv sram_1024x64.sv plane_out.sv plane_out_ungated.sv capture_gate_plane_out.sv
pb_clock: read_slang --top pb_clock_contract capture_gate_models.sv sram_1024x64.sv plane_out.sv stream_loss.sv scan_seq.sv clock_ctrl.sv capture_gate_pb_clock.sv
pb_clock_short: read_slang -D ANY_START --top pb_clock_contract capture_gate_models.sv sram_1024x64.sv plane_out.sv stream_loss.sv scan_seq.sv clock_ctrl.sv capture_gate_pb_clock.sv
plane_out_port_obligation: read_slang --top plane_out_port_obligation capture_gate_models.sv sram_1024x64.sv plane_out.sv plane_out_ungated.sv capture_gate_plane_out.sv
plane_out_port_early: read_slang --top plane_out_port_obligation capture_gate_models.sv sram_1024x64.sv plane_out.sv plane_out_ungated.sv capture_gate_plane_out.sv
plane_out_period_early: read_slang --top plane_out_port_obligation capture_gate_models.sv sram_1024x64.sv plane_out.sv plane_out_ungated.sv capture_gate_plane_out.sv
plane_out_miter_port_early: read_slang --top plane_out_miter capture_gate_models.sv sram_1024x64.sv plane_out.sv plane_out_ungated.sv capture_gate_plane_out.sv
display_shift: read_slang --top display_shift_fact capture_gate_models.sv stream_loss.sv scan_seq.sv capture_gate_display.sv
display_shift_unqualified: read_slang --top display_shift_fact capture_gate_models.sv stream_loss.sv scan_seq.sv capture_gate_display.sv

frame_store_obligation: read_verilog -formal -D HARNESS=frame_store_obligation capture_gate_clock.v
frame_store_early: read_verilog -formal -D HARNESS=frame_store_obligation capture_gate_clock.v
frame_store_reset_window: read_verilog -formal -D HARNESS=frame_store_obligation capture_gate_clock.v
frame_store_miter: read_verilog -formal -D HARNESS=frame_store_miter capture_gate_clock.v
frame_store_miter_early: read_verilog -formal -D HARNESS=frame_store_miter capture_gate_clock.v
frame_store_data_always: read_verilog -formal -D HARNESS=frame_store_miter capture_gate_clock.v
plane_out_obligation: read_verilog -formal -D HARNESS=plane_out_obligation capture_gate_clock.v
plane_out_early: read_verilog -formal -D HARNESS=plane_out_obligation capture_gate_clock.v
plane_out_reset_window: read_verilog -formal -D HARNESS=plane_out_obligation capture_gate_clock.v
plane_out_miter: read_verilog -formal -D HARNESS=plane_out_miter capture_gate_clock.v
plane_out_miter_early: read_verilog -formal -D HARNESS=plane_out_miter capture_gate_clock.v
pb_clock: read_verilog -formal -D HARNESS=pb_clock_contract capture_gate_clock.v
pb_clock_short: read_verilog -formal -D HARNESS=pb_clock_contract capture_gate_clock.v
plane_out_port_obligation: read_verilog -formal -D HARNESS=plane_out_port_obligation capture_gate_clock.v
plane_out_port_early: read_verilog -formal -D HARNESS=plane_out_port_obligation capture_gate_clock.v
plane_out_period_early: read_verilog -formal -D HARNESS=plane_out_port_obligation capture_gate_clock.v
plane_out_miter_port_early: read_verilog -formal -D HARNESS=plane_out_miter capture_gate_clock.v
display_shift: read_verilog -formal -D HARNESS=display_shift_fact capture_gate_clock.v
display_shift_unqualified: read_verilog -formal -D HARNESS=display_shift_fact capture_gate_clock.v
prep -top capture_gate_clock

[files]
capture_gate_clock.v
capture_gate_models.sv
capture_gate_frame_store.sv
capture_gate_plane_out.sv
capture_gate_pb_clock.sv
capture_gate_display.sv
sram_1024x64.sv
frame_store.sv
frame_store_ungated.sv
plane_out.sv
plane_out_ungated.sv
stream_loss.sv
scan_seq.sv
clock_ctrl.sv
