# Global placement, scan chains and port buffers

source flow/common.tcl
load_design $::env(STAGE_INPUT)
read_constraints $func_sdc
release_test_controls
set_dont_use $dont_use

# Each cell is placed as if a site wider on either side. Without that room the tree stage's hold buffers and the
# repairs' upsizing were legalized up to 125 um away in the full port corner, across the correlator's carry chain
# (run 17: setup +0.18 ns after the tree's setup repair, -0.98 ns after the hold repair's legalization).
global_placement -density $place_density -timing_driven -pad_left $place_padding -pad_right $place_padding

source flow/stitch.tcl

# Every port that switches gets a buffer of its own. The outputs drive the top's routes, up to 64 fF in run 15, where
# the smallest buffer gave 0.41 ns of slew.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_port_buffer
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage $::env(STAGE_OUTPUT)
