# ============================================================================
# hold_correlation.tcl    Hold on the flow's and sign-off's extraction
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/settings/eco.tcl
# A functional ECO repairs hold with a guard of its own
if {[info exists ::env(ECO_DIR)]} {
    source [file join $::env(ECO_DIR) settings.tcl]
}

set ::clock_tree_built 1
read_db [stage_db 6_final]
define_slow_fast_scenes
set block [ord::get_db_block]

proc pin_of {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Data pins of every register, with the hold slack of the worse scene
proc register_holds {} {
    set holds {}
    foreach inst [$::block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]] || [is_unused_spare $inst]} continue
        foreach pin {D SI} {
            set name [$inst getName]/$pin
            dict set holds $name [get_property [pin_of $name] slack_min]
        }
    }
    return $holds
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::extraction_options
read_sdc $::env(FLOW_SDC)
set flow [register_holds]

read_spef -corner ss $::env(SIGNOFF_SPEF_SS)
read_spef -corner ff $::env(SIGNOFF_SPEF_FF)
set signoff [register_holds]

# ----------------------------------------------------------------------------
# Guard
# ----------------------------------------------------------------------------
# The guard must cover the largest amount by which sign-off reads hold
# lower than the flow, at the ends that the closing repair aims at.
set near [expr {$hold_margin + 3.0 * $hold_correlation}]
set worst_gap -1e9
set worst_end ""
set counted 0
dict for {name flow_slack} $flow {
    if {$flow_slack > $near} continue
    incr counted
    set gap [expr {$flow_slack - [dict get $signoff $name]}]
    if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst_end $name
    }
}

set report [open $::env(CORRELATION_REPORT) w]
puts $report "# hold slack (ps) of register data pins, worse scene: the flow's extraction against sign-off's"
puts $report [format "%-28s %d" ends_compared $counted]
puts $report [format "%-28s %.1f" near_ps $near]
puts $report [format "%-28s %.1f" guard_ps $hold_correlation]
puts $report [format "%-28s %.2f" largest_gap_ps $worst_gap]
puts $report [format "%-28s %s" largest_gap_end $worst_end]
if {$worst_end ne ""} {
    puts $report [format "%-28s flow %.1f, sign-off %.1f" largest_gap_slacks_ps \
        [dict get $flow $worst_end] [dict get $signoff $worst_end]]
}
puts $report ""
if {[info exists ::env(ECO_REGISTERS)]} {
    puts $report "# ends of the patched cones"
    set registers {}
    set handle [open $::env(ECO_REGISTERS)]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line ne ""} {
            lappend registers $line
        }
    }
    close $handle
    foreach register $registers {
        foreach pin {D SI} {
            set name [string map {[ \\[ ] \\]} $register]/$pin
            if {![dict exists $flow $name]} {
                error "no hold slack of $name"
            }
            puts $report [format "%-52s flow %7.1f  sign-off %7.1f" $name [dict get $flow $name] [dict get $signoff $name]]
        }
    }
}
close $report

if {$counted == 0} {
    error "no register end lies within $near ps of hold"
}
if {$worst_gap > $hold_correlation} {
    error [format "sign-off reads hold %.2f ps below the flow at %s, past the %.1f ps guard" \
        $worst_gap $worst_end $hold_correlation]
}
