# ============================================================================
# synth.tcl : Yosys synthesis of the whole design for the LFE5U-85F
# ============================================================================

# device primitives of the top level, as black boxes
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

yosys read_slang -v $cells --top npb_top {*}$::env(SOURCES)
yosys hierarchy -check -top npb_top
yosys synth_ecp5 -nowidelut -top npb_top -json $::env(OUT)/npb_top.json
yosys tee -o $::env(OUT)/stat.txt stat
