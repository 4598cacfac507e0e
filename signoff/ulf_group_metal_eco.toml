# Metal-only ECO of the partition, against the final database that it starts from

include = ["signoff/ulf_group.toml"]

[vars]
start = "build/flow/ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.odb"

[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
