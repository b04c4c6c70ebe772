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
