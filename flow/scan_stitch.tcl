# ============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ============================================================================

source flow/setup.tcl
source flow/settings/scan.tcl

# These chains give placement its scan wires. The clock tree stage orders
# them again along the tree (flow/scan_order.tcl), with the same ends.
load_stage 3_1_spares

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# Walks back from a clock pin through clock gates and buffers to the port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Units in chain order
# ----------------------------------------------------------------------------
# A synchroniser's first stage and its second stage form one unit, so that
# the first stage drives only the second stage, also through SI, and no chain
# ends on it. Unused spare flops stay off the chains.
#
# A spare flop that a change has connected is a functional flop. It loses its
# dont_touch, and its SI leaves the group's protected tie net, so that the
# stitching, the clock tree and repair can work on it.
set scan_insts {}
set spare_flops 0
set released 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "NULL"} continue
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    if {[is_unused_spare $inst]} {
        incr spare_flops
        continue
    }
    set scan_input [$inst findITerm SI]
    set tie_net [$scan_input getNet]
    if {[$inst isDoNotTouch] || ($tie_net ne "NULL" && [$tie_net isDoNotTouch])} {
        $inst setDoNotTouch 0
        if {$tie_net ne "NULL"} {
            set protected [$tie_net isDoNotTouch]
            $tie_net setDoNotTouch 0
            $scan_input disconnect
            $tie_net setDoNotTouch $protected
        }
        puts "[$inst getName]: connected spare flop released for the chains"
        incr released
    }
    lappend scan_insts $inst
}
puts "scan flops: [llength $scan_insts] on chains ($released released), $spare_flops unused spares left off"

set second_stages {}
foreach inst $scan_insts {
    set name [$inst getName]
    if {[string match $sync_first_stage $name]} {
        set second [$block findInst [string map [list $sync_first_word $sync_second_word] $name]]
        if {$second eq "NULL"} {
            error "synchroniser stage $name has no second stage"
        }
        dict set pair $name $second
        lappend second_stages [$second getName]
    }
}

set band [expr {round($scan_band_height * $dbu)}]
set units {}
foreach inst $scan_insts {
    set name [$inst getName]
    if {$name in $second_stages} continue
    set members [list $inst]
    if {[dict exists $pair $name]} {
        lappend members [dict get $pair $name]
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    dict lappend units $clock [list $row $key $members]
}

foreach clock [dict keys $units] {
    if {![dict exists $scan_chains $clock]} {
        error "[llength [dict get $units $clock]] scan flops on clock '$clock', which has no chain"
    }
}

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# The scan outputs stand tied low in the RTL. Their drivers go, with a tie
# cell that is left driving nothing.
proc free_output {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input_net $inputs {
            set loads 0
            foreach other [$input_net getITerms] {
                if {[$other isInputSignal]} { incr loads }
            }
            if {$loads == 0 && [llength [$input_net getBTerms]] == 0} {
                foreach other [$input_net getITerms] {
                    odb::dbInst_destroy [$other getInst]
                }
                odb::dbNet_destroy $input_net
            }
        }
    }
    $bterm disconnect
    odb::dbNet_destroy $net
    return $bterm
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set reports [file join $build_dir reports]
file mkdir $reports
set chain_report [open [file join $reports scan_chains.txt] w]
puts $chain_report "# chain, clock and length, then each flop in shift order from scan_in"

dict for {clock chain_range} $scan_chains {
    lassign $chain_range first_chain chain_count
    if {![dict exists $units $clock]} {
        error "no scan flops on $clock"
    }
    # lsort is stable, so the second sort keeps the order along each band
    set ordered [lsort -integer -index 1 [dict get $units $clock]]
    set ordered [lsort -integer -index 0 $ordered]

    set flops {}
    foreach unit $ordered {
        lappend flops [lindex $unit 2]
    }
    set total 0
    foreach members $flops { incr total [llength $members] }

    set chain $first_chain
    set target [expr {double($total) / $chain_count}]
    set placed 0
    set previous [port_net "$scan_in_port\[$chain\]"]
    set members {}
    set unit_count [llength $flops]
    for {set index 0} {$index < $unit_count} {incr index} {
        foreach inst [lindex $flops $index] {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            incr placed
            lappend members [$inst getName]
        }
        set last_unit [expr {$index == $unit_count - 1}]
        set chain_full [expr {$placed >= round($target * ($chain - $first_chain + 1))}]
        if {$last_unit || ($chain_full && $chain < $first_chain + $chain_count - 1)} {
            [free_output "$scan_out_port\[$chain\]"] connect $previous
            puts [format "chain %2d on %-10s %5d flops" $chain $clock [llength $members]]
            puts $chain_report "chain $chain $clock [llength $members]"
            set position 0
            foreach name $members {
                puts $chain_report "  $position [string map {\\ {}} $name]"
                incr position
            }
            incr chain
            set members {}
            if {!$last_unit} {
                set previous [port_net "$scan_in_port\[$chain\]"]
            }
        }
    }
    if {$chain != $first_chain + $chain_count} {
        error "$clock: [expr {$chain - $first_chain}] chains stitched, $chain_count asked"
    }
}

close $chain_report

check_flow_gates

write_db [stage_db 3_2_scan_stitch]
