# ============================================================================
# l2s_eco1.toml : sign-off of the release 1.2 ECO (configuration FILTER_OFF)
# ============================================================================

include = ["signoff/l2s.limits.toml", "signoff/l2s_common.toml"]
design = "eco/eco1/design.json"
patience = 2

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The synthesis netlist is that of the patched RTL; the layout is the ECO on
# the routed release 1.1 database.

[files]
synth = "build/eco1/l2s/1_synth.v"
def   = "build/eco1/l2s/6_final.def"
gds   = "build/eco1/l2s/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/l2s/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "to be filled from the first ECO run"

# ----------------------------------------------------------------------------
# Release 1.2 goals
# ----------------------------------------------------------------------------
# The ECO keeps the closing repair's aims in every mode and corner and the
# release 1.1 power bound, and adds at most 300 cells.

[[goal]]
figure = "power_mw"
max    = 130.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.008

[[goal]]
figure = "cells_added"
max    = 300

# ----------------------------------------------------------------------------
# Hand-off views, committed as generated
# ----------------------------------------------------------------------------
# The abstract must equal release 1.1's; the timing models are the ECO's.

[[rebuilt]]
committed = "views/l2s.lef"
built     = "build/eco1/l2s/views/l2s.lef"

[[rebuilt]]
committed = "views/eco1/l2s_ss.lib"
built     = "build/eco1/l2s/views/l2s_ss.lib"

[[rebuilt]]
committed = "views/eco1/l2s_ff.lib"
built     = "build/eco1/l2s/views/l2s_ff.lib"
