# Frame stitcher top level
include = "signoff/cfs_top.limits.toml"
design = "designs/cfs_top.json"
patience = 6

# Build folders, which a trial run can point elsewhere with -D top_build=FOLDER
[vars]
top_build = "build/cfs_top"
slice_build = "build/cfs_slice"

[files]
synth = "$top_build/synth/1_2_yosys.v"
odb = "$top_build/final/6_final.odb"
gds = "$top_build/final/6_final.gds"

# Table macros, and the volume banks inside each slice
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Hardened partition
[[macro]]
name = "cfs_slice"
lef = "$slice_build/views/cfs_slice.lef"
gds = "$slice_build/final/6_final.gds"
lib = { slow = "$slice_build/views/cfs_slice_slow.lib", typical = "$slice_build/views/cfs_slice_typ.lib", fast = "$slice_build/views/cfs_slice_fast.lib" }

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/cfs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfs_top_shift.sdc"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, so the functional mode is compared"

# Clock domain crossings between the register file (clk) and the ring node (ring_clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_reg_file.ack", "u_config.u_ring_node.req"]
reason = "levels of the four-phase req/ack handshake, each taken through a two-stage synchronizer on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ring_node.packet"]
reason = "command, address and write data stay in the packet register while req is high, and the register file captures them only once it sees the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_reg_file.ack_data"]
reason = "read data is held while ack is high, and the ring node loads it into its packet only once it sees the synchronized ack"

# Resets, asserted asynchronously and released through their synchronizers. Test mode bypasses them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset input, released on clk through u_reset.u_core_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset input, released on ring_clk through u_reset.u_ring_sync"
