# ============================================================================
# model_check.tcl    Port slacks of the routed block or its timing model
# ============================================================================

# One corner and one mode a session. CHECK_VIEW is flat (routed netlist,
# SPEF and the committed constraints), resolved (the same with the hand-off
# SDC) or model (the Liberty model in a wrapper with the port budgets).
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set view   $::env(CHECK_VIEW)
set top    $::env(TOP)

if {$corner eq "ss"} {
    set cell_libraries $::env(FLOW_SLOW_LIBS)
} elseif {$corner eq "ff"} {
    set cell_libraries $::env(FLOW_FAST_LIBS)
} else {
    error "CHECK_CORNER is '$corner'; it must be ss or ff"
}
foreach library $cell_libraries {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
if {$view eq "flat" || $view eq "resolved"} {
    foreach library $::env(FLOW_MACRO_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $top
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    if {$view eq "flat"} {
        set constraints constraints/$mode.sdc
    } else {
        set constraints $::env(CHECK_SDC)
    }

    # The flat block is timed at the model's boundary. The models are written
    # without the clock ports' driving cell, whose derated delay and slow edge
    # would otherwise count in flat timing only, so a copy of the constraints
    # is read without it.
    set copy_dir [file join [file dirname $::env(CHECK_OUT)] sdc_${view}_${mode}_$corner]
    file mkdir $copy_dir
    if {$view eq "flat"} {
        set sources [glob [file join [file dirname $constraints] *.sdc]]
    } else {
        set sources [list $constraints]
    }
    set clock_drives 0
    set port_cases 0
    foreach path $sources {
        set source [open $path]
        set lines [split [read $source] "\n"]
        close $source
        set kept {}
        foreach line $lines {
            if {[regexp {^\s*set_driving_cell\s} $line] && [regexp {clk_core|clk_notice} $line]} {
                incr clock_drives
                continue
            }

            # In shift the timer passes no edge through a clock gate whose
            # test enable is held, and every gated register would lose its
            # clock. The scan enable is therefore held at the scan flops' own
            # enables, in the place of the port, and the gates stay free.
            if {$mode eq "shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$} $line]} {
                lappend kept {set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]}
                incr port_cases
                continue
            }
            lappend kept $line
        }
        set copy [open [file join $copy_dir [file tail $path]] w]
        puts -nonewline $copy [join $kept "\n"]
        close $copy
    }
    if {$clock_drives == 0} {
        error "no driving cell of a clock port found in the constraints of $view $mode"
    }
    if {$mode eq "shift" && $port_cases != 1} {
        error "$port_cases case analyses of the scan_en port found in the constraints of $view shift, 1 expected"
    }
    read_sdc [file join $copy_dir [file tail $constraints]]

    # Once the constraints have asked for a clock arrival, the timer keeps
    # each net's reduced parasitics, and a later set_load does not reach
    # them. The outputs loaded after the first arrival lost their wire
    # capacitance (notice_ready 4.0 of its 4.4 fF), so the parasitics are
    # read again with every load set.
    read_spef $::env(CHECK_SPEF)
} elseif {$view eq "model"} {
    read_liberty $::env(CHECK_MODEL)

    # Wrapper with the block's own ports, each straight to the model's pin
    set netlist [open $::env(CHECK_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|\S+\s+\S+\s*\()} $line] && [llength $names]} {
            break
        }
    }
    close $netlist
    set wrapper_file $::env(CHECK_WRAPPER)
    set wrapper [open $wrapper_file w]
    puts $wrapper "module ${top}_wrapper ([join $names {, }]);"
    puts $wrapper [join $declarations "\n"]
    set connections [lmap name $names {format ".%s(%s)" $name $name}]
    puts $wrapper "  $top u_$top ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $wrapper_file
    link_design ${top}_wrapper

    # The budgets count from the mean clock arrival at the block's registers:
    # the chip's registers at the ports are clocked there, so inputs launch
    # and outputs are captured that much after the edge at the pin. As in the
    # block's constraints, the register nearest the mean gives the early and
    # the late arrival.
    set arrival_file [open $::env(CHECK_LATENCY)]
    while {[gets $arrival_file line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign $line clock mean early late
        set arrival(min,$clock) $early
        set arrival(max,$clock) $late
    }
    close $arrival_file

    if {$mode eq "func"} {
        set period(clk_core) 937.5
        set period(clk_notice) 1000.0
    } else {
        set period(clk_core) 10000.0
        set period(clk_notice) 10000.0
    }
    foreach clock {clk_core clk_notice} {
        create_clock -name $clock -period $period($clock) [get_ports $clock]
    }

    # The clocks are propagated, as at the chip: at an ideal clock the timer
    # takes the model's clock tree delay off the required time.
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 28.0 [get_clocks {clk_core clk_notice}]
    set_clock_uncertainty -hold  8.0  [get_clocks {clk_core clk_notice}]

    # Budgets of the specification; scan as in the block's constraints, with
    # chain 16 on the notice clock
    set scan_core_in  {}
    set scan_core_out {}
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend scan_core_in  [get_ports "scan_in\[$chain\]"]
        lappend scan_core_out [get_ports "scan_out\[$chain\]"]
    }
    set budgets [list \
        [get_ports -filter "direction == input"  xbar_*]   [get_ports -filter "direction == output" xbar_*]   clk_core   330.0 \
        [get_ports -filter "direction == input"  fab_*]    [get_ports -filter "direction == output" fab_*]    clk_core   470.0 \
        [get_ports -filter "direction == input"  notice_*] [get_ports -filter "direction == output" notice_*] clk_notice 450.0 \
        $scan_core_in                                      $scan_core_out                                     clk_core   300.0 \
        [get_ports {scan_in[16]}]                          [get_ports {scan_out[16]}]                         clk_notice 300.0]
    foreach {inputs outputs clock budget} $budgets {
        set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
        set_load 4.0 $outputs
        set_input_delay  -clock $clock -max [expr {$budget + $arrival(max,$clock)}] $inputs
        set_input_delay  -clock $clock -min $arrival(min,$clock) $inputs
        set_output_delay -clock $clock -max [expr {$budget - $arrival(max,$clock)}] $outputs
        set_output_delay -clock $clock -min [expr {-$arrival(min,$clock)}] $outputs
    }

    # The model's delay arcs are written without the block's derates, so the
    # instance takes them as the block's own cells do. Its setup and hold
    # arcs already carry the derates of the paths inside the block and are
    # left as written.
    set_timing_derate -early -cell_delay 0.95 [get_cells u_$top]
    set_timing_derate -late  -cell_delay 1.05 [get_cells u_$top]

    set asynchronous [get_ports {rst_core_n rst_notice_n scan_en}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $asynchronous
    set_input_delay -clock clk_core -max $arrival(max,clk_core) [get_ports {rst_core_n scan_en}]
    set_input_delay -clock clk_core -min $arrival(min,clk_core) [get_ports {rst_core_n scan_en}]
    set_input_delay -clock clk_notice -max $arrival(max,clk_notice) [get_ports rst_notice_n]
    set_input_delay -clock clk_notice -min $arrival(min,clk_notice) [get_ports rst_notice_n]
    set_max_delay 937.5 -ignore_clock_latency -from $asynchronous
    set_false_path -hold -from $asynchronous
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    }
    set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_notice]
    set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_notice] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_notice]
    set_false_path -hold -from [get_clocks clk_notice] -to [get_clocks clk_core]
} else {
    error "CHECK_VIEW is '$view'; it must be flat, resolved or model"
}

# ----------------------------------------------------------------------------
# Worst setup and hold slack at each port
# ----------------------------------------------------------------------------
# A port without a constrained path gets '-', and so do an input that drives
# nothing and the scan enable in shift, which the model holds by case
# analysis and flat timing at the scan flops.
set result [open $::env(CHECK_OUT) w]
puts $result "# $view $mode $corner: port, direction, setup and hold slack (ps)"
foreach object [get_ports *] {
    set port [get_full_name $object]
    set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
    set dangling [expr {[get_property $object direction] eq "input" && ![llength $loads]}]
    if {$mode eq "shift" && $port eq "scan_en"} {
        set dangling 1
    }
    set slacks {}
    foreach side {max min} {
        set value [get_property $object slack_$side]
        if {$dangling || $value eq "" || $value eq "INF" || abs($value) > 1e20} {
            lappend slacks -
        } else {
            lappend slacks [format %.2f $value]
        }
    }
    puts $result "$port [get_property $object direction] [join $slacks { }]"
}
close $result
