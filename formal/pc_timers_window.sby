# Window timers against the spacing timer, on the sequencer with both PCs' timers
# RTL_DIR and PROPERTY_DIR name the source folders (make formal).

[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 24
prove: timeout 120
# A trace from reset needs about 150 steps, since the PREA comes after the reset recovery.
bmc: mode bmc
bmc: depth 150
bmc: timeout 300

[engines]
prove: smtbmc yices
bmc: abc bmc3

[script]
read_slang hbmc_pkg.sv ch_down_timer.sv ch_pc_timers.sv ch_sequencer.sv pc_timers_window.sv --top pc_timers_window
prep -top pc_timers_window

# an assertion for each PC and the two assumptions, none lost or added
chformal -lower
select -assert-count 2 t:$assert
select -assert-count 2 t:$assume

[files]
$RTL_DIR/hbmc_pkg.sv
$RTL_DIR/ch_down_timer.sv
$RTL_DIR/ch_pc_timers.sv
$RTL_DIR/ch_sequencer.sv
$PROPERTY_DIR/pc_timers_window.sv
