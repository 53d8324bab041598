# ============================================================================
# spare_trial.tcl    FILTER_OFF on placed spare cells, timed on a scratch copy
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

# The database is a scratch copy, never written back
set trial_db      $::env(TRIAL_DB)
set trial_out     $::env(TRIAL_OUT)
set isolate       [expr {[info exists ::env(TRIAL_ISOLATE)] ? $::env(TRIAL_ISOLATE) : 1}]
file mkdir $trial_out

set ::clock_tree_built 1
read_db $trial_db
define_slow_fast_scenes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $trial_out/extracted.spef
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction of the routed layout, but placement estimates for the nets
# named. A net that gains a load has no route to it, so it is estimated in
# whole: its extracted network would leave the new load unwired.
proc load_parasitics {estimated} {
    set skip {}
    foreach name $estimated {
        dict set skip $name 1
    }
    set source [open $::trial_out/extracted.spef r]
    set target [open $::trial_out/partial.spef w]
    set names {}
    set section {}
    set dropping 0
    set dropped 0
    while {[gets $source line] >= 0} {
        if {$dropping} {
            if {[string match {\*END*} $line]} {
                set dropping 0
            }
            continue
        }
        if {[string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
            set section {}
        }
        if {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name]} {
            dict set names $index [string map {\\ {}} $name]
        }
        if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            if {[dict exists $skip [string map {\\ {}} $name]]} {
                set dropping 1
                incr dropped
                continue
            }
        }
        puts $target $line
    }
    close $source
    close $target
    if {$dropped != [dict size $skip]} {
        error "estimated nets: $dropped of [dict size $skip] found in the extraction"
    }
    estimate_parasitics -placement
    read_spef $::trial_out/partial.spef
}

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------
proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name"
    }
    return $found
}

proc register {name} {
    return [inst "${name}\$_DFFE_PP_"]
}

proc pin_net {instance pin} {
    set net [[$instance findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$instance getName]/$pin is unconnected"
    }
    return $net
}

proc output_net {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$instance getName] drives nothing"
}

proc input_nets {instance} {
    set nets {}
    foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location_of {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc location {iterm} {
    return [location_of [$iterm getInst]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Input buffer of a port, whose output the decode reads
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [output_net [$iterm getInst]]
        }
    }
    error "port $name drives no buffer"
}

# Net that selects between one bit of the two south entries: the cell that
# reads both registers' outputs, directly or through one inverter
proc entry_mux_net {field bit} {
    set reached {}
    foreach entry {0 1} {
        set out [pin_net [register "${field}\[$entry\]\[$bit\]"] QN]
        set nets [list $out]
        foreach iterm [$out getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [string match INV* [[$cell getMaster] getName]]} {
                lappend nets [output_net $cell]
            }
        }
        set readers {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend readers [[$iterm getInst] getName]
                }
            }
        }
        lappend reached $readers
    }
    foreach name [lindex $reached 0] {
        if {$name in [lindex $reached 1]} {
            return [output_net [inst $name]]
        }
    }
    error "no multiplexer of $field bit $bit"
}

# Select of a south entry's capture multiplexer: the input net shared by the
# D drivers of two class bits of that entry, other than their own outputs
proc capture_net {entry} {
    set first  [driver_of [pin_net [register "entry_class_q\[$entry\]\[2\]"] D]]
    set second [driver_of [pin_net [register "entry_class_q\[$entry\]\[5\]"] D]]
    foreach net [input_nets [$first getInst]] {
        if {$net in [input_nets [$second getInst]]} {
            return $net
        }
    }
    error "no capture select for entry $entry"
}

# ----------------------------------------------------------------------------
# One-cycle nets of the tag slot
# ----------------------------------------------------------------------------
# The fan-in of the macro enables, and the registers that start it
set enable_pins [get_pins -hierarchical */ce_in]
set one_cycle_starts {}
foreach pin [get_fanin -to $enable_pins -startpoints_only] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[string match */CLK $name]} {
        lappend one_cycle_starts [file dirname $name]
    }
}

# A net is a one-cycle net when a timed path runs through it into an enable
proc one_cycle_net {net} {
    set paths [find_timing_paths -path_delay max -scenes ss -through [get_nets [$net getName]] \
                   -to $::enable_pins -group_path_count 1]
    return [expr {[llength $paths] > 0}]
}

proc enable_slack {scene side} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -scenes $scene -to $::enable_pins \
                      -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set report [open $trial_out/trial.txt w]
puts $report "# scratch copy of the routed layout: $trial_db"
puts $report "# placed spare groups, isolation [expr {$isolate ? {on} : {off}}]"
puts $report [format "%-34s %8.1f ps" "enable setup SS, before" [enable_slack ss max]]
puts $report [format "%-34s %8.1f ps" "enable hold FF, before" [enable_slack ff min]]

# Worst enable path through each one-cycle net that the mapping reads, and
# through epoch_q[0], which takes a far load below
proc through_slack {net_name scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -through [get_nets $net_name] \
                   -to $::enable_pins -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

set epoch_net [pin_net [register {u_epoch_ctrl.epoch_q[0]}] QN]
set apply_net [pin_net [inst {u_tag_pipe.config_apply_q$_DFF_P_}] QN]
set watched [list [$epoch_net getName] [$apply_net getName]]
foreach name $watched {
    dict set through_routed $name [list [through_slack $name ss max] [through_slack $name ff min]]
}

# The same on the basis of the trial, with the two nets estimated
load_parasitics $watched
foreach name $watched {
    dict set through_before $name [list [through_slack $name ss max] [through_slack $name ff min]]
}

set start_registers {}
foreach name $one_cycle_starts {
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub {\[[0-9]+\]} $name {[*]} name
    dict set start_registers $name 1
}
puts $report "one-cycle start registers: [llength $one_cycle_starts] pins"
foreach name [lsort [dict keys $start_registers]] {
    puts $report "  $name"
}

# ----------------------------------------------------------------------------
# Spare groups of the layout
# ----------------------------------------------------------------------------
# Unused spares by their connections: every input on a tie net and no load.
# The group and kind come from the name.
proc unused_spare {instance} {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                return 0
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set free {}
set group_cells {}
foreach instance [$block getInsts] {
    if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$instance getName] -> group kind index]} continue
    dict lappend group_cells $group [location_of $instance]
    if {[unused_spare $instance]} {
        dict lappend free $group,$kind [list $index $instance]
    }
}
set group_centre {}
dict for {group points} $group_cells {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    dict set group_centre $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                       [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
dict for {key cells} $free {
    dict set free $key [lsort -integer -index 0 $cells]
}
puts $report "spare groups: [dict size $group_centre], unused spare cells: [tcl::mathop::+ 0 {*}[lmap cells [dict values $free] {llength $cells}]]"

# The group with a free cell of KIND that is nearest, along x plus y in sum,
# to the POINTS; its first free cell is taken
proc take_spare {kind points} {
    set best {}
    set nearest 1e9
    dict for {group centre} $::group_centre {
        if {![dict exists $::free $group,$kind] || [llength [dict get $::free $group,$kind]] == 0} continue
        set distance 0.0
        foreach point $points {
            set distance [expr {$distance + abs([lindex $centre 0] - [lindex $point 0]) \
                                              + abs([lindex $centre 1] - [lindex $point 1])}]
        }
        if {$distance < $nearest} {
            set nearest $distance
            set best $group
        }
    }
    if {$best eq {}} {
        error "no free spare $kind"
    }
    set cells [dict get $::free $best,$kind]
    dict set ::free $best,$kind [lrange $cells 1 end]
    return [list $best [lindex $cells 0 1]]
}

# ----------------------------------------------------------------------------
# Spare cells and their nets
# ----------------------------------------------------------------------------
set new_nets {}
set touched_nets {}
set used {}

# Pin moves on a spare: the cell and its tie net are dont_touch, and odb
# refuses both the disconnect and a connect on a dont_touch net
proc move_pin {iterm net {estimate 1}} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    if {$estimate && $net ni $::new_nets && ![string match spare_g*_hi [$net getName]]} {
        dict set ::touched_nets [$net getName] 1
    }
}

# A spare gate of KIND from the group nearest its inputs' drivers and its
# SINKS (points), inputs on NETS in pin order, output on a new net. An input
# left over goes to the group's own high tie, where a NAND2 B already sits.
# A far load is placed by its sink alone (NEAR_INPUTS 0).
proc spare_gate {name kind nets sinks {near_inputs 1}} {
    set points $sinks
    if {$near_inputs} {
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                lappend points [location $driver]
            }
        }
    }
    lassign [take_spare $kind $points] group instance
    $instance setDoNotTouch 0
    set high [$::block findNet spare_${group}_hi]
    set index 0
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal]} {
            set out [odb::dbNet_create $::block spare_trial_${name}_net]
            $iterm connect $out
            lappend ::new_nets $out
        } elseif {[$iterm isInputSignal] && $index < [llength $nets]} {
            move_pin $iterm [lindex $nets $index]
            incr index
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne $high} {
            move_pin $iterm $high
        }
    }
    set farthest 0.0
    foreach point $points {
        set farthest [expr {max($farthest, [distance [location_of $instance] $point])}]
    }
    lappend ::used [list $name $kind [$instance getName] $group $farthest]
    return $out
}

# A one-cycle net is read through a spare buffer beside its driver
set isolated {}
proc read_net {net} {
    if {!$::isolate || ![one_cycle_net $net]} {
        return $net
    }
    if {[dict exists $::isolated [$net getName]]} {
        return [dict get $::isolated [$net getName]]
    }
    set name iso[dict size $::isolated]
    set buffered [spare_gate $name isolation [list $net] {}]
    dict set ::isolated [$net getName] $buffered
    return $buffered
}

proc move_load {instance pin net} {
    set iterm [$instance findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# FILTER_OFF mapping
# ----------------------------------------------------------------------------
# Port decode of kind 5 beside the south entry registers
set k0  [read_net [port_net {xbar_req_wdata[0]}]]
set k1  [read_net [port_net {xbar_req_wdata[1]}]]
set k2  [read_net [port_net {xbar_req_wdata[2]}]]
set k3  [read_net [port_net {xbar_req_wdata[3]}]]
set op0 [read_net [port_net {xbar_req_op[0]}]]
set op1 [read_net [port_net {xbar_req_op[1]}]]
set entry_anchor [location [[register {entry_class_q[0][2]}] findITerm D]]
set entry_sink [list $entry_anchor]

set op1_n   [spare_gate port_op1_n   inv   [list $op1] $entry_sink]
set config  [spare_gate port_config  nor2  [list $op0 $op1_n] $entry_sink]
set low_0   [spare_gate port_low_0   nor2  [list $k3 $k1] $entry_sink]
set high_n  [spare_gate port_high_n  nand2 [list $k2 $k0] $entry_sink]
set kind5_n [spare_gate port_kind5_n nand2 [list $low_0 $config] $entry_sink]
set kind5   [spare_gate port_kind5   nor2  [list $kind5_n $high_n] $entry_sink]

# Each class bit takes kind 5 when its entry captures
foreach entry {0 1} {
    set capture [read_net [capture_net $entry]]
    foreach bit {2 5} {
        set flop [register "entry_class_q\[$entry\]\[$bit\]"]
        set old  [pin_net $flop D]
        set new  [spare_gate class_${entry}_$bit ao22 [list $capture $kind5 $old] \
                      [list [location [$flop findITerm D]]]]
        move_load $flop D $new
    }
}

# Epoch control: decode of FILTER_OFF at the applied packet
set apply_n [read_net [pin_net [inst {u_tag_pipe.config_apply_q$_DFF_P_}] QN]]
set kind_bits {}
foreach bit {0 1 2 3} {
    lappend kind_bits [read_net [entry_mux_net entry_kind_q $bit]]
}
lassign $kind_bits m0 m1 m2 m3
set data8   [read_net [entry_mux_net entry_wdata_q 8]]
set epoch_anchor [location [[register {u_epoch_ctrl.trusted_q[0]}] findITerm D]]
set epoch_sink [list $epoch_anchor]

set apply_low  [spare_gate apply_low  nor2  [list $apply_n $m3] $epoch_sink]
set apply_high [spare_gate apply_high and2  [list $m2 $m0] $epoch_sink]
set apply_fo_n [spare_gate apply_fo_n nand2 [list $apply_low $apply_high] $epoch_sink]
set apply_fo   [spare_gate apply_fo   nor2  [list $apply_fo_n $m1] $epoch_sink]
set keep       [spare_gate apply_keep or2   [list $apply_fo_n $m1] $epoch_sink]

# Filter-off flop on the configuration gate's nearest leaf, held by reset
set reset_n [pin_net [inst {u_core_reset.stage2_q$_DFF_P_}] QN]
lassign [take_spare flop $epoch_sink] flop_group flop
$flop setDoNotTouch 0
lassign [location_of $flop] flop_x flop_y
lappend used [list filter_off flop [$flop getName] $flop_group [distance [list $flop_x $flop_y] $epoch_anchor]]
set flop_q_n [odb::dbNet_create $block spare_trial_filter_off_qn]
lappend new_nets $flop_q_n
[$flop findITerm QN] connect $flop_q_n

set gated_clock [[pin_net [inst {u_epoch_ctrl.u_config_gate.u_icg}] GCLK] getName]
set leaf NULL
set leaf_distance 1e9
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_$gated_clock [$net getName]]} continue
    lassign [location [driver_of $net]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
move_pin [$flop findITerm CLK] $leaf 0
move_pin [$flop findITerm SE] [pin_net [register {u_epoch_ctrl.trusted_q[0]}] SE]
move_pin [$flop findITerm SI] [pin_net [register {u_epoch_ctrl.trusted_q[0]}] SI]

set flop_sink [list [list $flop_x $flop_y]]
set flop_q    [spare_gate filter_off_q inv  [list $flop_q_n] $epoch_sink]
set held      [spare_gate filter_off_d ao22 [list $apply_fo $data8 $keep $flop_q] $flop_sink]
set flop_d    [spare_gate filter_off_r and2 [list $held $reset_n] $flop_sink]
move_pin [$flop findITerm D] $flop_d

# Trusted bits: the closing clear trusts only with the bit at 0, and
# FILTER_OFF distrusts both
set acked_n  [pin_net [register {u_epoch_ctrl.clear_pending_q}] QN]
set select_n [pin_net [register {u_epoch_ctrl.clear_select_q}] QN]
set set_0    [spare_gate trusted_set_0 nor2 [list $acked_n [spare_gate select_1 inv [list $select_n] $epoch_sink]] $epoch_sink]
set set_1    [spare_gate trusted_set_1 nor2 [list $acked_n $select_n] $epoch_sink]
foreach bit {0 1} set_net [list $set_0 $set_1] {
    set trusted [register "u_epoch_ctrl.trusted_q\[$bit\]"]
    set old     [pin_net $trusted D]
    set sink    [list [location [$trusted findITerm D]]]
    set cleared [spare_gate trusted_off_$bit   nand2 [list $set_net $flop_q] $sink]
    set applied [spare_gate trusted_apply_$bit or2   [list $set_net $keep] $sink]
    set both    [spare_gate trusted_both_$bit  and2  [list $cleared $applied] $sink]
    set new     [spare_gate trusted_d_$bit     and2  [list $both $old] $sink]
    move_load $trusted D $new
}

# A far load on epoch_q[0], as the release 1.2 cone had: a spare gate in
# the group nearest a point 40 um east of the driver
lassign [location [driver_of $epoch_net]] epoch_x epoch_y
spare_gate far_epoch nand2 [list [read_net $epoch_net]] [list [list [expr {$epoch_x + 40.0}] $epoch_y]] 0

# ----------------------------------------------------------------------------
# Timing: placement estimates on new nets and on nets that gained a load,
# extraction on the rest
# ----------------------------------------------------------------------------
load_parasitics [lsort -unique [concat $watched [dict keys $touched_nets]]]

proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set new_names {}
foreach net $new_nets {
    dict set new_names [$net getName] [net_length $net]
}

# Worst path into each changed register: stages, new wire, delay, slack
proc path_row {label endpoint scene side} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene \
                          -to [get_pins $endpoint] -group_path_count 1] 0]
    set stages 0
    set wire 0.0
    set start_arrival {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$start_arrival eq {}} {
            set start_arrival [get_property $point arrival]
        }
        if {[get_property $pin direction] eq "output"} {
            incr stages
            set net_name [get_full_name [get_nets -of_objects $pin]]
            if {[dict exists $::new_names $net_name]} {
                set wire [expr {$wire + [dict get $::new_names $net_name]}]
            }
        }
    }
    set delay [expr {[get_property $point arrival] - $start_arrival}]
    return [format "%-26s %-5s %-2s %-44s %6d %8.1f %8.1f %8.1f" $label $side $scene \
                [get_full_name [get_property $path startpoint]] $stages $wire $delay \
                [get_property $path slack]]
}

puts $report ""
puts $report [format "%-26s %-5s %-2s %-44s %6s %8s %8s %8s" path check sc startpoint stages "wire um" "delay ps" "slack ps"]
foreach {label endpoint} [list \
    {entry class 0, bit 2}  {entry_class_q[0][2]$_DFFE_PP_/D} \
    {entry class 0, bit 5}  {entry_class_q[0][5]$_DFFE_PP_/D} \
    {entry class 1, bit 2}  {entry_class_q[1][2]$_DFFE_PP_/D} \
    {entry class 1, bit 5}  {entry_class_q[1][5]$_DFFE_PP_/D} \
    {filter-off flop}       [$flop getName]/D \
    {trusted bit 0}         {u_epoch_ctrl.trusted_q[0]$_DFFE_PP_/D} \
    {trusted bit 1}         {u_epoch_ctrl.trusted_q[1]$_DFFE_PP_/D} \
] {
    puts $report [path_row $label $endpoint ss max]
    puts $report [path_row $label $endpoint ff min]
}

puts $report ""
puts $report [format "%-34s %8.1f ps" "enable setup SS, after" [enable_slack ss max]]
puts $report [format "%-34s %8.1f ps" "enable hold FF, after" [enable_slack ff min]]
foreach name $watched {
    lassign [dict get $through_routed $name] setup_routed hold_routed
    lassign [dict get $through_before $name] setup_before hold_before
    puts $report [format "through %-12s setup SS %7.1f (routed) %7.1f -> %7.1f ps, hold FF %7.1f (routed) %7.1f -> %7.1f ps" \
                      $name $setup_routed $setup_before [through_slack $name ss max] \
                      $hold_routed $hold_before [through_slack $name ff min]]
}
puts $report "isolation buffers: [dict size $isolated] on [join [dict keys $isolated] {, }]"
puts $report [format "spare cells: %d, new wire %.1f um, longest new net %.1f um" \
                  [llength $new_nets] [tcl::mathop::+ 0 {*}[dict values $new_names]] \
                  [tcl::mathfunc::max 0 {*}[dict values $new_names]]]
puts $report [format "filter-off flop on %s, %.1f um from its driver" [$leaf getName] $leaf_distance]
puts $report "nets that gained a load, estimated in whole: [dict size $touched_nets]"

# Spare cells taken: group, and the distance along x plus y from the cell to
# the farthest point it was placed by (input drivers and sink)
puts $report ""
puts $report [format "%-18s %-9s %-24s %-5s %14s %14s" gate kind instance group "centre um" "farthest um"]
set group_use {}
set group_farthest {}
foreach row $used {
    lassign $row name kind instance group farthest
    lassign [dict get $group_centre $group] x y
    puts $report [format "%-18s %-9s %-24s %-5s %6.1f %7.1f %14.1f" $name $kind $instance $group $x $y $farthest]
    dict lappend group_use $group $kind
    if {![dict exists $group_farthest $group] || [dict get $group_farthest $group] < $farthest} {
        dict set group_farthest $group $farthest
    }
}

puts $report ""
puts $report [format "%-5s %14s %5s %14s  %s" group "centre um" cells "farthest um" kinds]
foreach group [lsort [dict keys $group_use]] {
    lassign [dict get $group_centre $group] x y
    set kinds {}
    foreach kind [lsort -unique [dict get $group_use $group]] {
        lappend kinds "$kind x[llength [lsearch -all [dict get $group_use $group] $kind]]"
    }
    puts $report [format "%-5s %6.1f %7.1f %5d %14.1f  %s" $group $x $y [llength [dict get $group_use $group]] \
                      [dict get $group_farthest $group] [join $kinds {, }]]
}

# Leaf nets of the core clock: sinks per leaf
set sinks {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    lappend sinks [expr {[llength [$net getITerms]] - 1}]
}
set sinks [lsort -integer $sinks]
puts $report [format "leaf nets: %d, sinks min %d, median %d, max %d" [llength $sinks] \
                  [lindex $sinks 0] [lindex $sinks [expr {[llength $sinks] / 2}]] [lindex $sinks end]]
close $report
