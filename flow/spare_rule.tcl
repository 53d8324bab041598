# ============================================================================
# spare_rule.tcl    Unused spare flops, told by their connections
# ============================================================================

# A net is tied when it has no port and every driver on it is a cell without
# signal inputs (a tie cell). A pin on no net counts as tied.
proc is_tied_net {net} {
    if {$net eq "NULL"} {
        return 1
    }
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

# A flop is an unused spare when every input, the clock included, is tied
# and no output has a load. The name does not count: a spare flop that a
# change has connected is a functional flop and belongs on a chain.
proc is_unused_spare {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {![is_tied_net $net]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                return 0
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Unused spare flops of the block, by name without escapes
proc unused_spares {block} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [is_unused_spare $inst]} {
            dict set spares [string map {\\ ""} [$inst getName]] $inst
        }
    }
    return $spares
}
