# Libraries and settings

set_thread_count $::env(THREADS)

# Read the slow corner
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read a checkpoint with its constraints
proc load_checkpoint {odb} {
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}

# Report progress
proc step {text} {
  puts "\[ogm\] $text"
}
