# ============================================================================
# l2s.toml : sign-off configuration of the slice
# ============================================================================

include = ["signoff/l2s.limits.toml", "signoff/l2s_common.toml"]
design = "design.json"
patience = 2

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/l2s/1_synth.v"
def   = "build/l2s/6_final.def"
gds   = "build/l2s/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.1 goals
# ----------------------------------------------------------------------------
# Power at the workload at most 130 mW, and the closing repair's aims held at
# sign-off in every mode and corner: 15 ps of setup and 8 ps of hold.

[[goal]]
figure = "power_mw"
max    = 130.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.008

# ----------------------------------------------------------------------------
# Hand-off views, committed as generated
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/l2s.lef"
built     = "build/l2s/views/l2s.lef"

[[rebuilt]]
committed = "views/l2s_ss.lib"
built     = "build/l2s/views/l2s_ss.lib"

[[rebuilt]]
committed = "views/l2s_ff.lib"
built     = "build/l2s/views/l2s_ff.lib"
