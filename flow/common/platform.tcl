# OpenROAD session setup
#
# PLATFORM_DIR: ASAP7 platform of ORFS
# FLOW_LEF: technology LEF, then cell LEFs
# LIB_SS, LIB_FF: Liberty of the slow and fast corners
# FLOW_CORNERS: corners to load, "ss ff" unless set
# DONT_USE: cells that repair never picks
# NUM_THREADS: thread count

set_thread_count $::env(NUM_THREADS)

# read corners
suppress_message STA 1212
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

# Load a stage's database with the kit's parasitics and cell limits.
proc read_stage {odb} {
    read_db $odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
}
