# Estimated parasitics of a placed level, as SPEF for the flat timing check,
# until the level is routed and extracted: CHECK_DB in, CHECK_SPEF out

foreach variable {CHECK_DB CHECK_SPEF LIBS_SS PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "flat_parasitics: $variable is not set"
        exit 1
    }
}
set_thread_count $::env(THREADS)
foreach lib [concat $::env(LIBS_SS) $::env(CHECK_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
