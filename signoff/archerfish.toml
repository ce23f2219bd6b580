include = "signoff/archerfish.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/archerfish/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/archerfish/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/archerfish/base/6_final.gds"

# the drop limit holds at 1.25 times the MBIST power, and static drop scales with the current
[[goal]]
figure = "ir_drop_125_pct"
value = "ir_drop_pct * 1.25"
max = 2.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[power]
workload = "test=mbist"
mode = "mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
