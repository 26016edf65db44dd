source flow/settings.tcl
if {[info exists scenes]} { set corner_libs [dict filter $corner_libs key {*}$scenes] }

define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
}

# The probe and low-power cells are kept out of repair, as in the platform.
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

proc open_stage {name} {
    global run_dir sdc_files
    read_db $run_dir/$name.odb
    foreach file $sdc_files { read_sdc $file }
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_dont_use [get_lib_cells $::dont_use]
}

proc save_stage {name} {
    global run_dir
    write_db $run_dir/$name.odb
}
