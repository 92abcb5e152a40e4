# Second pass of the routed repair: it repairs what the extraction of the
# first pass's result reads, in a session of its own (see PASSES in eco.tcl).
set eco_pass 2
source flow/eco.tcl
