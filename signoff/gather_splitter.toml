# The bump sources are written by the top flow at its power grid stage (flow/gather_splitter/bumps.tcl).
include = ["signoff/gather_splitter.limits.toml", "build/flow/bump_sources.toml"]
design = "designs/gather_splitter.json"
patience = 3

[files]
synth = "build/flow/results/asap7/gather_splitter/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gather_splitter/base/6_final.odb"
gds = "build/flow/results/asap7/gather_splitter/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gather_splitter.sdc", "constraints/gather_splitter_scan.sdc", "constraints/gather_splitter_func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gather_splitter_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "gather_way"
lef = "build/flow/results/asap7/gather_way/base/views/gather_way.lef"
gds = "build/flow/results/asap7/gather_way/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/gather_way/base/views/gather_way_slow.lib", typical = "build/flow/results/asap7/gather_way/base/views/gather_way_typ.lib", fast = "build/flow/results/asap7/gather_way/base/views/gather_way_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "spine scan flops are swapped in after floorplan and stitched into eight chains after global placement; the partitions bring their own chains"

# FAULTS
[[fault]]
patch = "tests/faults/delayed_beat.patch"
fails = "bench"
