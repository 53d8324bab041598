# ============================================================================
# setup.tcl    Libraries, cell list and wire values for every stage
# ============================================================================

set_thread_count $::env(THREADS)

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)

source flow/spare_rule.tcl

# Options that only the place-and-route tool knows come from its own file,
# which the environment names. Without it the commands run with OpenROAD's.
set hold_repair_options {}
set extraction_options  {}
if {[info exists ::env(PNR_OPTIONS_FILE)]} {
    source $::env(PNR_OPTIONS_FILE)
}

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}

# Cell views first, because the first library sets the units (ps, fF).
foreach library $::env(FLOW_SLOW_LIBS) {
    read_liberty $library
}
foreach library $::env(FLOW_MACRO_LIBS) {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Restricted cell list
# ----------------------------------------------------------------------------
# The same list binds synthesis, placement, the clock tree, hold repair and
# every ECO. Plain flops stay barred too, so repair never brings back a cell
# without a scan twin.
set barred {}
set list_file [open $::env(CELL_DONT_USE)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend barred $line
}
close $list_file
foreach pattern {DFFHQx4* DFFL* DFFASR* DHL* DLL*} {
    lappend barred $pattern
}
set_dont_use $barred

# ----------------------------------------------------------------------------
# Databases and wires
# ----------------------------------------------------------------------------
proc stage_db {name} {
    return [file join $::build_dir $name.odb]
}

# Wire values need a design, so each stage calls this once it is loaded.
# Clock nets are estimated on M5 instead of the platform's mean layer.
proc setup_wires {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    source flow/settings/layers.tcl
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
        -clock $clock_bottom_layer-$signal_top_layer
}

# A constraint that names nothing stops the stage.
proc read_constraints {} {
    with_output_to_variable messages {read_sdc $::env(FLOW_SDC)}
    puts -nonewline $messages
    set unmatched {}
    foreach line [split $messages "\n"] {
        if {[string match "*not found*" $line] || [string match "*does nothing*" $line]} {
            lappend unmatched $line
        }
    }
    if {[llength $unmatched]} {
        error "constraints that match nothing:\n[join $unmatched \n]"
    }
}

proc load_stage {name} {
    read_db [stage_db $name]
    read_constraints
    setup_wires
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# Warnings of check_setup, with the pins of unused spare flops left out,
# because those have no clock by design. Each warning keeps its first pins.
proc setup_warnings {block} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
    set spares [unused_spares $block]

    set warnings {}
    set header ""
    set pins {}
    set dropped 0
    foreach line [concat [split $report "\n"] [list ""]] {
        if {[regexp {^\s+(\S+)/[^/]+$} $line -> inst_name] && $header ne ""} {
            if {[dict exists $spares $inst_name]} {
                incr dropped
            } else {
                lappend pins [string trim $line]
            }
            continue
        }
        if {$header ne "" && !($dropped > 0 && [llength $pins] == 0)} {
            if {$dropped > 0} {
                regsub {\d+} $header [llength $pins] header
            }
            lappend warnings [join [concat [list $header] [lrange $pins 0 4]] "\n  "]
        }
        set header [string trim $line]
        set pins {}
        set dropped 0
    }
    return [join $warnings "\n"]
}

# Every endpoint is constrained, every supply pin is on its net, and every
# macro is fixed inside the core, clear of the others.
proc check_flow_gates {} {
    set problems {}
    set block [ord::get_db_block]

    set report [setup_warnings $block]
    if {$report ne ""} {
        lappend problems $report
    }

    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr loose
            }
        }
    }
    if {$loose} {
        lappend problems "$loose supply pins on no supply net"
    }

    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "macro [$inst getName] lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    if {[llength $problems]} {
        error "flow gates:\n[join $problems \n]"
    }
    puts "flow gates: constrained, supplies connected, [llength $macros] macros legal"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching input drives one buffer and nothing else. Timing repair can
# rebuild logic onto an input's net, so after each repair such loads go back
# behind the port's buffer, and the net is kept from later repair. Returns
# the nets that changed.
proc keep_port_buffers {} {
    set block   [ord::get_db_block]
    set changed {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue

        set buffer NULL
        set others {}
        set loads  {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
            if {$buffer eq "NULL" && $cell ne "" && [get_property $cell is_buffer]} {
                set buffer [$iterm getInst]
            } else {
                lappend others $iterm
            }
        }
        if {[llength $loads] == 1} {
            set cell [lindex [get_lib_cells -quiet */[[[[lindex $loads 0] getInst] getMaster] getName]] 0]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                set others {}
            }
        }
        if {[llength $others] == 0} {
            $net setDoNotTouch 1
            continue
        }
        if {$buffer eq "NULL"} {
            error "input [$bterm getName] drives logic and no buffer"
        }

        set buffered NULL
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffered [$iterm getNet]
            }
        }
        foreach iterm $others {
            puts "[$bterm getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [$buffer getName]"
            $iterm disconnect
            $iterm connect $buffered
        }
        $net setDoNotTouch 1
        lappend changed $net $buffered
    }
    return $changed
}
