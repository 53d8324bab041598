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

# The ECO only adds cells, with every start cell locked in place. Excepted:
# the gates of the changed registers' old cones that drive nothing once the
# patched cones are in (entry_class_q bits 2 and 5 of both south entries,
# _087150_ to _087163_; trusted_q of both filters, _060842_ to _060844_,
# _093454_ to _093458_ and rebuffer9803), and the new filter-off register,
# which joins a leaf of the configuration gate's clock tree.
[frozen]
start  = "build/l2s/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_087150_", "_087157_", "_087160_", "_087163_",
          "_060842_", "_060843_", "_060844_", "_093454_", "_093455_", "_093456_", "_093457_", "_093458_",
          "rebuffer9803",
          "u_epoch_ctrl.filter_off_q$_DFFE_PP_"]
reason = "removed: the old cones' gates of the changed registers, which drive nothing after the patch; added to the clock tree: the filter-off register of the patch"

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
