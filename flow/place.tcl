source flow/settings.tcl
open_stage $build_dir/scan.odb
source flow/row_space.tcl
source flow/revision_ties.tcl
set block [ord::get_db_block]

# LAYOUT REVISION
# The synthesis ties of the revision byte are taken out before the tie
# repair, which would replace them with ties of generated names.
set revision_loads [revision_detach $block]

# GLOBAL PLACEMENT
# Synthesis buffers go first. Its reset tree left the valid and ready port
# gates at the leaves, 50 ps short, and repair rebuilds the trees by timing.
# The scan stage placed once only to order the chains. This pass places
# again with the chains connected and the timer weighting critical nets.
remove_buffers
global_placement -skip_io -timing_driven -density $place_density

# TIE CELLS
# Synthesis left one TIELO for twelve flop inputs in all four lanes, up to
# 174 um apart, and repair leaves constant nets alone. On route-5 that net
# read 0.385 ns of slew against the 0.32 ns limit, so each load gets a tie
# cell of its own beside it.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# REVISION PAIRS AND SPARE POOL
row_space_init $block
revision_attach $block $revision_loads
source flow/spare_pool.tcl

# REPAIR
# On the first placement with the spare pool, the electrical repair took
# BUFx12f and BUFx16f, the kit's largest buffers, for 1,625 of its wire and
# load buffers (446 um2). Barred in this stage, they give way to BUFx6f and
# smaller, 97 um2 less at the same placed slack.
set_dont_use {BUFx12f_* BUFx16f_* BUFx24_*}
# The kit sets no fanout limit, and without one repair_design strings slew
# buffers one after another along scan_en and the resets. The flow's own
# limit makes it build trees instead.
estimate_parasitics -placement
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0 -max_passes 20

# DETAILED PLACEMENT
# The buffers of the clk and rst_n pins sit over the north macro row, and
# the nearest row is 44 um down, beyond the default reach (in um here).
detailed_placement -max_displacement {30 60}

# Timing repair and legalization leave some slews over the limit, so the
# electrical repair runs once more on legal positions.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/place.odb
