# Partition ulf_group

include = "signoff/ulf_group.limits.toml"
design = "designs/ulf_group.json"
patience = 3

# The final database, after the flow's timing ECO; the ECO extracts the routed layout before it with -D variant=base
[vars]
variant = "eco"

[files]
synth = "build/flow/ulf_group/results/ihp-sg13g2/ulf_group/base/1_2_yosys.v"
odb = "build/flow/ulf_group/results/ihp-sg13g2/ulf_group/$variant/6_final.odb"
gds = "build/flow/ulf_group/results/ihp-sg13g2/ulf_group/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulf_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulf_group_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ulf_group_mbist.sdc"]

# Channel inputs keep 3.0 ns at the die pin and 0.5 ns of top wire
[[timing.port]]
name = "ch_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

# Registered ports keep 3.0 ns inside the partition and leave 4.5 ns to the top
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 40 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Partition bench at the partition's own pins, for the readout credit loop. A partition with a fifth credit shows at
# the top's ports, in the loss counts and lane data under overload, but the top's bench has no prediction of them
# to the word; this bench checks the credits themselves
[[extra_bench]]
top = "ulf_group_tb"
files = ["tb/ulf_tb_pkg.sv", "tb/ulf_group_tb.sv"]
plusargs = ["+test=credits_start", "+test=credits_loop", "+test=credits_random"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/ulf_tb_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_word_n"]
modes = ["func", "mbist"]
reason = "primary reset, asserted asynchronously and released through ulf_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_word_n"]
modes = ["shift"]
reason = "test mode passes the primary reset around its synchronizer so that shifting never resets the partition"

[power]
workload = "test=workload"
