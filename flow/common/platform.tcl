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

# Extract a routed layout into a SPEF and read it at every corner. The
# technology LEF gives the cuts no resistance, so set the platform's via
# figures first (ohms, as its setRC.tcl gives them in kilohms). Extraction in a
# session of several corners annotates none of them, hence the round trip.
proc extract_stage {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
