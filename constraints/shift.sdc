# ============================================================================
# shift.sdc    Scan shift mode, both clocks at 100 MHz
# ============================================================================

set core_period   10000.0
set notice_period 10000.0

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]

# Shift holds the scan enable high, so only the chains and the clock gates'
# test enables are timed.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
source [file join $constraints_dir south.sdc]
source [file join $constraints_dir north.sdc]
source [file join $constraints_dir west.sdc]
source [file join $constraints_dir east.sdc]

# ----------------------------------------------------------------------------
# Exceptions and derates
# ----------------------------------------------------------------------------
source [file join $constraints_dir crossings.sdc]
source [file join $constraints_dir derates.sdc]
