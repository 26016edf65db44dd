[files]
synth = "$run/eco/rounding/1_synth.v"    # base RTL with the rounding patch, synthesized with the flow's settings
odb = "$run/eco/1_rounding.odb"
gds = "$run/eco/final.gds"

# The swept cells are those of the base's run R2, as the stage log prints
# them ("eco: removed"); a rebuilt base may sweep others.
[frozen]
start = "$run/final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
    # rounding: new flop k[8] on its split registers' leaf
    "u_delay_split.k[8]$_DFFE_PP_",
    # rounding: the tie and buffer that drove u[8], and the old word offset logic
    "u_delay_split._3_", "u_delay_split._3__*",
    "u_correlator._0562_", "u_correlator._0563_", "u_correlator._0574_", "u_correlator._0584_",
    "u_correlator._0585_", "u_correlator._0587_", "u_correlator._0590_", "u_correlator._0591_",
    "u_correlator._0592_", "u_correlator._0593_", "u_correlator._0595_", "u_correlator._1069_",
]
reason = "the ECO revision's functional changes: new flops join existing clock leaves, and logic whose function changed is swept"
