# Top views

set platform_dir $::env(PLATFORM_DIR)
set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}

# Standard cells at every corner of the session
source flow/common/platform.tcl

# The SRAMs have a typical view only, which stands in at every corner
foreach corner $corners {
  foreach sram $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
  }
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
