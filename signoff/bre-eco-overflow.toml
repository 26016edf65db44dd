[files]
synth = "$run/eco/overflow/1_synth.v"    # base RTL with both patches, synthesized with the flow's settings
odb = "$run/eco/final.odb"
gds = "$run/eco/final.gds"

# The new flops and swept cells are those that the stage log prints ("eco: X
# clocked by", "eco: removed"); the list below is scripts/eco_except.py's
# output on run E9's overflow log (the stages on R16). The swept cells follow
# the base database (R10's stage swept u_regs.place11660, R14's and R16's
# u_regs.place11713 and place12013), so a rebuilt base with another flow
# needs the list printed again from its own log.
[frozen]
start = "$run/eco/1_rounding.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
    # new flops on existing clock leaves
    "u_correlator.wrapped$_SDFFE_PP0P_", "u_refine.overflow$_SDFFE_PP0P_", "u_regs.overflow$_DFFE_PN0P_", "u_result.slot0[214]$_DFF_P_", "u_result.slot1[214]$_DFF_P_",
    # swept logic whose function changed
    "u_result._1433_", "u_regs._1650_", "u_result._1429_", "u_regs._1644_", "u_regs.place12013",
    "u_result._1428_", "u_regs.place11713", "u_result._1422_", "u_result._1423_", "u_result._1427_",
    "u_regs._1643_", "u_result._1426_", "u_regs._1642_", "u_result._1424_", "u_result._1425_",
]
reason = "the ECO revision's functional changes: new flops join existing clock leaves, and logic whose function changed is swept"
