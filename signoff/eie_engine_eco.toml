include = "signoff/engine_common.toml"

[vars]
design = "design.json"
netlist = "build/flow/synth.v"
flow = "build/eco"                 # the kit-update ECO's stage folder

# UPDATED KIT
# make kit derives these from the installed platform: banned cells marked
# dont_use, and wire capacitance raised on M1 to M7.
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

[frozen]
# On route-10 (as on route-8) the repair resized _082797_ (AO21), in its second pass, and
# legalization moved it along its row (eco_moved_cells.txt in reports/eco_2). No other cell moved.
# Fill cells, removed before the repair and inserted again after it, match no change.
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "logic", "placement"]
except = ["_082797_"]
reason = "resized by the ECO's repair and moved by legalization within their rows"
