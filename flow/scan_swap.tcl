# ============================================================================
# scan_swap.tcl    Plain flops replaced by scan flops
# ============================================================================

source flow/setup.tcl
source flow/settings/scan.tcl

load_stage 2_4_grid

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan flops have the plain flop's pins and SE and SI besides, which odb
# does not take as a master swap. Each flop is rebuilt under its own name
# with the same nets; SE joins the scan enable, and SI waits for stitching.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp $plain_flop_pattern $plain -> size vt]} continue
    set scan_master [$db findMaster [format $scan_flop_format $size $vt]]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $plain"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

global_connect

write_db [stage_db 2_5_scan_swap]
