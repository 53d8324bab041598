# ============================================================================
# synth.tcl    gatesyn script: the slice at the slow corner
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cell libraries come first because the first one sets the time unit (ps);
# the SRAM views are in ns and are read last.
foreach library $::env(SYNTH_CELL_LIBS) {
    read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}
read_lef $::env(SYNTH_LEFS)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The restricted list bars cells in every Vt. Scan flops come in after the
# floorplan by a swap, so synthesis maps to the plain flops that have a scan
# twin, and uses no latch, negative-edge or asynchronous flop.
set barred {}
set list_file [open $::env(SYNTH_DONT_USE_FILE)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend barred $line
}
close $list_file
foreach pattern $::env(SYNTH_DONT_USE_EXTRA) {
    lappend barred $pattern
}
set_dont_use $barred

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources {}
set defines {}
set includes {}
set list_file [open $::env(SYNTH_FILELIST)]
set list_dir [file dirname $::env(SYNTH_FILELIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes [file join $list_dir $folder]
    } elseif {[regexp {^\+define\+(.*)$} $line -> define]} {
        lappend defines $define
    } elseif {[file exists $line]} {
        lappend sources $line
    } else {
        lappend sources [file join $list_dir $line]
    }
}
close $list_file

set rtl_options [list -top $::env(SYNTH_TOP)]
foreach folder $includes { lappend rtl_options -include $folder }
foreach define $defines { lappend rtl_options -define $define }
read_rtl {*}$rtl_options {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# tree's depth cancels at the ports. A zero latency says so here; without it
# every port path would lose the whole estimated tree.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, including those the logic holds open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check of the placed netlist.
set out $::env(SYNTH_OUT_DIR)
synthesize -effort $::env(SYNTH_EFFORT) -stages [file join $out stages]

report_results                > $out/synth_results.txt
report_cell_usage -flat       > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20  > $out/synth_paths.txt
write_netlist -flat $::env(SYNTH_NETLIST)
