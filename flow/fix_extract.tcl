source flow/open.tcl
open_stage 15_finish

# EXTRACTION
# As for the ECO stage, with the kit's calibre-derived rules and cut
# resistances.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
foreach {scene rule} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rule.calibre
    write_spef $run_dir/15_finish_$scene.spef
}
