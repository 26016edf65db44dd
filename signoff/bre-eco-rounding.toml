[files]
synth = "$run/eco/rounding/1_synth.v"    # base RTL with the rounding patch, synthesized with the flow's settings
odb = "$run/eco/1_rounding.odb"
gds = "$run/eco/final.gds"

# The new flops and swept cells are those that the stage log prints ("eco: X
# clocked by", "eco: removed") on runs R4 and R5, which agree; a base built
# otherwise may sweep others. scripts/eco_except.py prints the list from a log.
[frozen]
start = "$run/final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
    # rounding: new flop k[8] on its split registers' leaf
    "u_delay_split.k[8]$_DFFE_PP_",
    # rounding: the old k and word offset logic, the ties that drove u[8], with their buffers
    "u_correlator._0562_", "u_correlator._0563_", "u_correlator._0574_", "u_correlator._0584_", "u_correlator._0585_",
    "u_correlator._0587_", "u_correlator._0590_", "u_correlator._0591_", "u_correlator._0592_", "u_correlator._0593_",
    "u_correlator._0595_", "u_correlator._1069_", "u_solver._09949__19878", "u_solver._11485__19879", "u_solver._11932__19880",
    "u_solver._12061__19881", "u_solver._12065__19882", "u_solver._12067__19883", "u_solver._12068__19884", "u_solver._12069__19885",
    "u_solver._12071__19886", "u_solver._12072__19887", "u_solver._12099__19888", "u_solver._12165__19889",
]
reason = "the ECO revision's functional changes: new flops join existing clock leaves, and logic whose function changed is swept"
