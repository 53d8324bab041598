# ============================================================================
# func.sdc    Functional mode, both clocks at speed
# ============================================================================

set core_period   937.5
set notice_period 1000.0

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clocks.sdc]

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
