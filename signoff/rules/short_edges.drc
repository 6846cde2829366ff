# Spacing at short edges on M1, M2 and M3, run by signoff's drc check as
# one of the design's own decks ([decks] own in signoff/ptw_top.toml and
# signoff/ptw_slice.toml).
#
# The kit's deck writes M1.S.1 to M3.S.1 (18 nm) as space(18 nm) with each
# marker dropped when it touches an edge of 36 nm or shorter, and M1.S.2
# to M3.S.2 (25 nm) with each marker dropped when it touches an edge longer
# than 36 nm. A gap between a short edge (a line end, a jog, a via's
# landing patch) and a long one is therefore judged by neither rule. The
# design rule manual of ASAP7 (metal rules M1 to M3, rules S.1 to S.6)
# asks at least 18 nm between two edges of one metal at any lengths, so
# any gap under 18 nm breaks one of its rules. This deck measures every
# such gap, at any edge lengths, on each layer's drawn and pin shapes,
# over the whole layout (signoff's kit deck reads sampled windows).
#
# Items: own/short_edges/M1.S.min, M2.S.min, M3.S.min.
# tests/cases/short_edges_fault.py is its planted-fault test
# (make short-edges-test).

source($input, $top_cell)
report("Spacing under 18 nm at edges of any length", $report)
deep
threads(4)

m1 = input(19, 0) + input(19, 251)
m2 = input(20, 0) + input(20, 251)
m3 = input(30, 0) + input(30, 251)

m1.space(18.nm, euclidian).output("M1.S.min", "M1.S.min : spacing between two M1 edges of any length under 18 nm (M1.S.1 to M1.S.5)")
m2.space(18.nm, euclidian).output("M2.S.min", "M2.S.min : spacing between two M2 edges of any length under 18 nm (M2.S.1 to M2.S.5)")
m3.space(18.nm, euclidian).output("M3.S.min", "M3.S.min : spacing between two M3 edges of any length under 18 nm (M3.S.1 to M3.S.5)")
