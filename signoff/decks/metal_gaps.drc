# Metal gaps at short edges, an own deck that sign-off's drc check runs beside
# the flow's KLayout deck ([decks] own in signoff/omm_eval.toml and
# signoff/omm_slice.toml; items own/metal_gaps/RULE).
#
# The flow's deck keeps an M2 or M3 space marker under 18 nm (M2.S.1, M3.S.1)
# only where no edge of 36 nm or less touches it, and its 25 nm rule (M2.S.2,
# M3.S.2) only where no edge over 36 nm touches it. A gap between a short edge
# (a line end, a via's landing patch, a jog) and a long one therefore counts in
# neither, and a gap that a short edge touches never counts under 18 nm. The
# layers' minimum space is 18 nm whatever the edges' lengths (the technology
# LEF's SPACING 0.018 on M2 and M3, which the router keeps), so these rules
# measure every M2 and M3 gap under 18 nm, between shapes and within one
# (a notch), in any direction, corners included.
#
# M1 is drawn by the kit's cells alone here (the router's lowest layer is M2)
# and is not measured. M4 to M7 are not measured: the flow's deck takes their
# spacing by projection in the preferred direction with no filter on edge length.
#
# Run alone on a layout (the case in tests/cases does so):
#   klayout -b -r signoff/decks/metal_gaps.drc -rd input=GDS -rd top_cell=TOP -rd report=FILE.lyrdb

source($input, $top_cell)
report("metal gaps at short edges", $report)

deep
threads(4)

m2 = input(20, 0)
m3 = input(30, 0)

m2.space(18.nm, euclidian).output("M2.GAP.1", "M2.GAP.1 : two M2 edges closer than 18 nm, short edges included")
m3.space(18.nm, euclidian).output("M3.GAP.1", "M3.GAP.1 : two M3 edges closer than 18 nm, short edges included")
