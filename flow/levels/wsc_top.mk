# FOUR-LANE LEVEL wsc_top (releases 1.0 to 1.4)
TOP := wsc_top
DESIGN_JSON := design.json
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
LEVEL_OFFSETS := flow/offsets.sdc
TB_BUILD := build/tb

# Routed DEF of release 1.4 (run S11), which main keeps building byte for byte
RELEASED_DEF_SHA256 := 647d3c9509d5305e854e292f34d2ff37c04dd260237cf6900475a693e7ec4e3d
CHECK_BUILD := build/checks
CI_BENCH_EXTRA := line_mutants sim-extra
SIGNOFF_INPUTS := frozen_base
HANDOFF_AGAINST_FROZEN := 1
