include = "signoff/eie_engine.limits.toml"
design = "$design"
patience = 4

[files]
synth = "$netlist"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eie_engine.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/eie_engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite sideband inputs that this slave does not use: bursts are served beat by beat, and SEQ is handled like NONSEQ"

[power]
mode = "func"

# Release 1.1 target: per-macro SRAM clock gating, specification section Power.
[[goal]]
figure = "power_mw"
max = 82

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.capture"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and is registered through two flops by eie_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.capture"]
modes = ["func"]
reason = "hresetn is asynchronous at the pin and is registered through two flops by eie_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stable"]
modes = ["func"]
reason = "the core's registered reset is copied into the hclk domain through eie_sync, and no core unit needs the AHB reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.registers.acknowledge_toggle", "u_ahb.slave.request_toggle"]
reason = "the AHB crossing is a toggle handshake, each toggle through a two-flop eie_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.slave.request_write", "u_ahb.slave.request_wdata", "u_ahb.slave.request_address", "u_ahb.slave.request_tag"]
reason = "the request is held from its toggle until the acknowledge returns, and the core side takes it only once the synchronised request toggle differs"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.registers.response_error", "u_ahb.registers.response_rdata"]
reason = "the response is held from the acknowledge toggle until the next request, and the bus side takes it only once the synchronised acknowledge toggle differs"

# COVERAGE EXCLUSIONS

[[coverage.exclude]]
module = "eie_ahb_registers"
text = ["default: begin"]
reason = "the core side of the crossing is only ever set to IDLE, DECODE or FORWARD, so the fourth code of its two-bit state never occurs"
