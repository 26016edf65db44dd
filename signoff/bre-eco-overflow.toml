[files]
synth = "$run/eco/overflow/1_synth.v"    # base RTL with both patches, synthesized with the flow's settings
odb = "$run/eco/final.odb"
gds = "$run/eco/final.gds"

# The new flops and swept cells are those that the stage log prints ("eco: X
# clocked by", "eco: removed") on runs R4 and R5, which agree; a base built
# otherwise may sweep others. scripts/eco_except.py prints the list from a log.
[frozen]
start = "$run/eco/1_rounding.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
    # overflow: new flops (pass flag, burst flag, STATUS.OVERFLOW, record bit 60 of each slot)
    "u_correlator.wrapped$_SDFFE_PP0P_", "u_refine.overflow$_SDFFE_PP0P_",
    "u_regs.overflow$_DFFE_PN0P_", "u_result.slot0[214]$_DFF_P_", "u_result.slot1[214]$_DFF_P_",
    # overflow: the old STATUS read bit and record bit 60 logic, with its placement buffer
    "u_regs._1642_", "u_regs._1643_", "u_regs._1644_", "u_regs._1650_", "u_regs.place11660",
    "u_result._1422_", "u_result._1423_", "u_result._1424_", "u_result._1425_", "u_result._1426_",
    "u_result._1427_", "u_result._1428_", "u_result._1429_", "u_result._1433_",
]
reason = "the ECO revision's functional changes: new flops join existing clock leaves, and logic whose function changed is swept"
