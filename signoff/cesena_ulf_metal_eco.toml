# Metal-only ECO of the top, against the final database that it starts from

include = ["signoff/cesena_ulf.toml"]

[vars]
start = "build/flow/cesena_ulf/results/ihp-sg13g2/cesena_ulf/eco/6_final.odb"

[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
