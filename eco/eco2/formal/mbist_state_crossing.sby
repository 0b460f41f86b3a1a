[tasks]
prove
reach_running
reach_finished

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
# read_slang reads the references into the tap but not the gclk attribute,
# so the flops on step are made global clock flops here
read_slang --top mbist_state_crossing sync_2ff.sv tap.sv mbist_state_crossing.sv
formalff -clk2ff w:step %co:+[CLK] t:$dff t:$dffe %u %i
setattr -unset replaced_by_gclk w:step
prove: chformal -remove */c:running_never_captured */c:finished_never_captured
reach_running: chformal -remove */c:never_both */c:recent_state */c:finished_never_captured
reach_finished: chformal -remove */c:never_both */c:recent_state */c:running_never_captured
prep -top mbist_state_crossing

[files]
$MBIST_RTL/sync_2ff.sv
$MBIST_RTL/tap.sv
mbist_state_crossing.sv
