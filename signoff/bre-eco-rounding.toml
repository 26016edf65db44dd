[files]
synth = "$run/eco/rounding/1_synth.v"    # base RTL with the rounding patch, synthesized with the flow's settings
odb = "$run/eco/1_rounding.odb"
gds = "$run/eco/final.gds"

# The swept cells are those of the base's run R4, as the stage log prints
# them ("eco: removed"); a rebuilt base may sweep others.
[frozen]
start = "$run/final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
    # rounding: new flop k[8] on its split registers' leaf
    "u_delay_split.k[8]$_DFFE_PP_",
    # rounding: the old k, word offset and delay-step logic, with its placement buffers
    "u_correlator._0562_", "u_correlator._0563_", "u_correlator._0574_", "u_correlator._0584_", "u_correlator._0585_",
    "u_correlator._0587_", "u_correlator._0590_", "u_correlator._0591_", "u_correlator._0592_", "u_correlator._0593_",
    "u_correlator._0595_", "u_correlator._1069_", "u_solver._06752_", "u_solver._06877_", "u_solver._06878_",
    "u_solver._06894_", "u_solver._06895_", "u_solver._06896_", "u_solver._06897_", "u_solver._06898_",
    "u_solver._06899_", "u_solver._06900_", "u_solver._06901_", "u_solver._06902_", "u_solver._06903_",
    "u_solver._06904_", "u_solver._06905_", "u_solver._06906_", "u_solver._06907_", "u_solver._06908_",
    "u_solver._06909_", "u_solver._06912_", "u_solver._06913_", "u_solver._06914_", "u_solver._06915_",
    "u_solver._06921_", "u_solver._06922_", "u_solver._06923_", "u_solver._06925_", "u_solver._06930_",
    "u_solver._06931_", "u_solver._06932_", "u_solver._06933_", "u_solver._06934_", "u_solver._06935_",
    "u_solver._06936_", "u_solver._06937_", "u_solver._06938_", "u_solver._06939_", "u_solver._06940_",
    "u_solver._06941_", "u_solver._06942_", "u_solver._06943_", "u_solver._06944_", "u_solver._06945_",
    "u_solver._06946_", "u_solver._06957_", "u_solver._06958_", "u_solver._06959_", "u_solver._06960_",
    "u_solver._06966_", "u_solver._06967_", "u_solver._06971_", "u_solver._06973_", "u_solver._06977_",
    "u_solver._06978_", "u_solver._06981_", "u_solver._06982_", "u_solver._06983_", "u_solver._06984_",
    "u_solver._06987_", "u_solver._06988_", "u_solver._06992_", "u_solver._06993_", "u_solver._06996_",
    "u_solver._09949_", "u_solver._09949__19878", "u_solver._11490_", "u_solver._11491_", "u_solver._11497_",
    "u_solver._11920_", "u_solver._11921_", "u_solver._11922_", "u_solver._11923_", "u_solver._11924_",
    "u_solver._11925_", "u_solver._11926_", "u_solver._11927_", "u_solver._11928_", "u_solver._11929_",
    "u_solver._11930_", "u_solver._11931_", "u_solver._11932_", "u_solver._11932__19880", "u_solver._11933_",
    "u_solver._11934_", "u_solver._11935_", "u_solver._11936_", "u_solver._11937_", "u_solver._11938_",
    "u_solver._12013_", "u_solver._12029_", "u_solver._12075_", "u_solver._12090_", "u_solver._12097_",
    "u_solver._12121_", "u_solver._12131_", "u_solver._12169_", "u_solver._12198_", "u_solver.place10816",
    "u_solver.place10942", "u_solver.place10962", "u_solver.place10963", "u_solver.place10964",
]
reason = "the ECO revision's functional changes: new flops join existing clock leaves, and logic whose function changed is swept"
