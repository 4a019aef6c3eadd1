include = "signoff/gather_way.limits.toml"
design = "designs/gather_way.json"
patience = 2

[files]
synth = "build/flow/results/asap7/gather_way/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gather_way/base/6_final.odb"
gds = "build/flow/results/asap7/gather_way/base/6_final.gds"

# POWER
# Activity from the workload's steady traffic only, between the figures that the run prints at
# its start and end, so that start-up and drain do not dilute the current.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gather_way.sdc", "constraints/gather_way_scan.sdc", "constraints/gather_way_func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gather_way_shift.sdc", "constraints/gather_way_scan.sdc"]

# PARTITION PORT BUDGETS
# One set for all four placements, revised once from flat timing (the plan's timing budgets). Each
# entry mirrors the SDC, and the catch-all covers the other spine ports.
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [-0.060, 0.560]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tok_in_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tok_out_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["beat_valid", "beat_source*", "beat_seq*", "beat_last", "beat_error"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [-0.080, 0.670]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["beat_data*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [-0.090, 0.260]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [-0.030, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into eight chains after global placement"

# STRUCTURE
# The interface specification (Memory ports) fixes these AR fields: araddr bits 5:0 zero for 64-byte
# fragments, arlen = 1, arsize = 5 and arburst = INCR. The partition's copy of the fields is tied.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "AR fields that the interface specification fixes for 64-byte fragments of two 32-byte INCR beats"

# rresp bit 0 tells OKAY from EXOKAY and SLVERR from DECERR; only bit 1 (an error) is used. frag_seq
# is always even, so its bit 0 is not registered (the partition's sequence register is 11 bits).
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "frag_seq[0]"]
reason = "rresp marks an error by bit 1 alone, and the first beat's sequence number is always even"

# FAULTS
[[fault]]
name = "rotated_reorder_buffer"
# The build turns the macro in the project copy's placed database, which the command checks; the
# clean run checks the same database untouched.
build = "openroad -python -exit tests/cases/faults/rotate_macro.py build/flow/results/asap7/gather_way/base/3_place.odb build/flow/results/asap7/gather_way/base/3_place.odb"
command = "openroad -python -exit checks/floorplan_check.py --odb build/flow/results/asap7/gather_way/base/3_place.odb --config flow/gather_way/config.mk"
needs = ["build/flow/results/asap7/gather_way/base/3_place.odb"]
says = "FAIL reorder buffer orientation"

[[fault]]
name = "swapped_spine_pins"
build = "openroad -python -exit tests/cases/faults/swap_pins.py build/flow/results/asap7/gather_way/base/3_place.odb build/flow/results/asap7/gather_way/base/3_place.odb"
command = "openroad -python -exit checks/floorplan_check.py --odb build/flow/results/asap7/gather_way/base/3_place.odb --pins build/flow/results/asap7/gather_way/base/gather_way_pins.txt"
needs = ["build/flow/results/asap7/gather_way/base/3_place.odb", "build/flow/results/asap7/gather_way/base/gather_way_pins.txt"]
says = "FAIL pin rank right"
