# Layout revision 0x01 to 0x02: bit 0 moves to its TIELO, bit 1 to its TIEHI.
layout_revision_hi_0 H -
layout_revision_lo_0 L layout_revision_0
layout_revision_lo_1 L -
layout_revision_hi_1 H layout_revision_1
