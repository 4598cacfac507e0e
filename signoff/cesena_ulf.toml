# Top level cesena_ulf

include = "signoff/cesena_ulf.limits.toml"
design = "designs/cesena_ulf.json"
patience = 4

[files]
synth = "build/flow/cesena_ulf/results/ihp-sg13g2/cesena_ulf/base/1_2_yosys.v"
odb = "build/flow/cesena_ulf/results/ihp-sg13g2/cesena_ulf/base/6_final.odb"
gds = "build/flow/cesena_ulf/results/ihp-sg13g2/cesena_ulf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cesena_ulf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cesena_ulf_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cesena_ulf_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/ulf_tb_pkg.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "ulf_group"
lef = "build/flow/ulf_group/views/ulf_group.lef"
gds = "build/flow/ulf_group/results/ihp-sg13g2/ulf_group/base/6_final.gds"
lib = { slow = "build/flow/ulf_group/views/ulf_group_slow.lib", typical = "build/flow/ulf_group/views/ulf_group_typ.lib", fast = "build/flow/ulf_group/views/ulf_group_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_word_n", "rst_sc_n"]
modes = ["func", "mbist"]
reason = "primary resets, asserted asynchronously and released through ulf_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_word_n", "rst_sc_n"]
modes = ["shift"]
reason = "test mode passes each primary reset around its synchronizer so that shifting never resets the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_sc.request", "u_reg_port_word.acknowledge"]
reason = "four-phase request and acknowledge of the register port between clk_sc and clk_word"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_sc.request_write", "u_reg_port_sc.request_address", "u_reg_port_sc.request_data", "u_reg_port_word.acknowledge_data"]
reason = "holding registers, stable from before the request or acknowledge that qualifies them until after it falls"

[power]
workload = "test=workload"
