# Scan settings

set scan(chains) 16
set scan(clocks) {clk clk_reg}
set scan(lockup_cell) DLLx1_ASAP7_75t_L
set scan(port_buffer) BUFx2_ASAP7_75t_L
set scan(flop_twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan(sync_first_stage) {*_sync.first_q*}
