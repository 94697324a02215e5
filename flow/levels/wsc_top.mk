# FOUR-LANE LEVEL wsc_top (releases 1.0 to 1.4)
TOP := wsc_top
DESIGN_JSON := design.json
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
LEVEL_OFFSETS := flow/offsets.sdc
TB_BUILD := build/tb

# Routed DEF of release 1.6 (run G4, rebuilt by the release run), which main keeps building byte for byte
RELEASED_DEF_SHA256 := 72aed04395700f3e4b5f135a0368af54e06cefeb004520c5a6f6676883ce7ff2
CHECK_BUILD := build/checks
CI_BENCH_EXTRA := line_mutants sim-extra
SIGNOFF_INPUTS := frozen_base
HANDOFF_AGAINST_FROZEN := 1
