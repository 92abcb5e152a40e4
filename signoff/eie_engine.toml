include = "signoff/engine_common.toml"

[vars]
design = "design.json"
netlist = "build/flow/synth.v"
flow = "build/flow"                # another stage folder with -D flow=...
