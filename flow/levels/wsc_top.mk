# FOUR-LANE LEVEL wsc_top (releases 1.0 to 1.4)
TOP := wsc_top
DESIGN_JSON := design.json
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
LEVEL_OFFSETS := flow/offsets.sdc
TB_BUILD := build/tb

# Routed DEF of release 1.8 (run E2, rebuilt by the release run), which main keeps building byte for byte
RELEASED_DEF_SHA256 := 62afeac120e60b54b9037c96660ba3282824a69bacfc467f02b680de28dcec48
CHECK_BUILD := build/checks
CI_BENCH_EXTRA := line_mutants sim-extra sim-swap-reset
SIGNOFF_INPUTS := frozen_base
HANDOFF_AGAINST_FROZEN := 1
