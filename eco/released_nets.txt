# 1.0 nets that the BIST ECO may move while it routes its own nets.
# Read by the held routing session (eco/flow/held_route.tcl), the splice
# (scripts/eco_splice.py) and the wiring check (make eco-wiring). Every
# other 1.0 net whose connections the ECO does not change keeps its 1.0
# wiring exactly. One net a line: name, then the reason after a tab.
#
# The three mask inputs below are tied low in 1.0 and high in the ECO
# (bit masks are all ones in BIST), through the other output of the same
# tie cell. Each 1.0 net named here runs on Metal2 over that output's pin,
# the only pin of the cell that the ECO must reach, and no other Metal2
# track crosses the pin where a via fits.
net33723	Metal2 over L_HI of u_reorder2_lo.u_macro_32843, which now ties u_reorder2_lo.u_macro/A_BIST_BM[25] high
net33889	Metal2 over L_HI of u_reorder0_lo.u_macro_33079, which now ties u_reorder0_lo.u_macro/A_BIST_BM[16] high
_000282_	Metal2 over L_HI of u_reorder0_hi.u_macro_32994, which now ties u_reorder0_hi.u_macro/A_BIST_BM[24] high
