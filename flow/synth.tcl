# ============================================================================
# synth.tcl : Yosys synthesis of the whole design for the LFE5U-85F
# ============================================================================

yosys read_slang --top npb_top {*}$::env(SOURCES)
yosys hierarchy -check -top npb_top
yosys synth_ecp5 -nowidelut -top npb_top -json $::env(OUT)/npb_top.json
yosys tee -o $::env(OUT)/stat.txt stat
