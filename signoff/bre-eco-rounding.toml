[files]
synth = "$run/eco/rounding/1_synth.v"    # base RTL with the rounding patch, synthesized with the flow's settings
odb = "$run/eco/1_rounding.odb"
gds = "$run/eco/final.gds"

# The new flops and swept cells are those that the stage log prints ("eco: X
# clocked by", "eco: removed"); the list below is scripts/eco_except.py's
# output on run E9's rounding log (the stages on R16). The swept cells follow
# the base database (the synthesis suffixes and placement buffers differ
# between R10 and R14), so a rebuilt base with another flow needs the list
# printed again from its own log.
[frozen]
start = "$run/final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
    # new flops on existing clock leaves
    "u_delay_split.k[8]$_DFFE_PP_",
    # swept logic whose function changed
    "u_solver._09949__20013", "u_solver._11485__20014", "u_solver._11932__20015", "u_solver._12061__20016", "u_solver._12065__20017",
    "u_solver._12067__20018", "u_solver._12068__20019", "u_solver._12069__20020", "u_solver._12071__20021", "u_solver._12072__20022",
    "u_solver._12099__20023", "u_solver._12165__20024", "u_correlator._1069_", "u_correlator._0595_", "u_correlator._0587_",
    "u_correlator._0574_", "u_delay_split.place12346", "u_correlator._0593_", "u_correlator._0585_", "u_correlator._0563_",
    "u_correlator._0592_", "u_correlator._0584_", "u_correlator._0562_", "u_correlator._0590_", "u_correlator._0591_",
]
reason = "the ECO revision's functional changes: new flops join existing clock leaves, and logic whose function changed is swept"
