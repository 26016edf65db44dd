source flow/open.tcl
# The stage to extract is named by EXTRACT_STAGE (flow/Makefile): the
# detailed route for the ECO stage, the finished database for the second
# repair round, and the second round's database for the sign-off round.
set stage $::env(EXTRACT_STAGE)
open_stage $stage

# EXTRACTION
# The kit's calibre-derived rules, maximum RC for the slow corner and minimum
# for the fast one, as the sign-off command extracts. The technology LEF gives
# the cuts no resistance, so the kit's per-cut figures (ohms) are set here.
# Extraction rewrites the wires, so this session saves no database.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
foreach {scene rule} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rule.calibre
    write_spef $run_dir/${stage}_$scene.spef
}
