include = "signoff/engine_common.toml"

[vars]
design = "build/metal/design.json"   # the patched RTL and bench, made by make metal-eco
netlist = "build/metal/synth.v"      # the patched RTL's synthesis
flow = "build/metal"                 # the metal-only ECO's stage folder

# UPDATED KIT
[[corner]]
name = "SS"
lib = ["build/kit/lib/*_SS_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/*_TT_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/*_FF_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

# The revision byte moves to the other tie of two pairs, and nothing else of
# the base layers may change.
[frozen]
start = "build/eco/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
