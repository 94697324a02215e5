# TWO-LANE LEVEL wsc_top_l2 (the plan, section Two-lane derivative)
# The same RTL with LANES = 2 under its own top name, at the specification's 155 MHz core clock.
TOP := wsc_top_l2
DESIGN_JSON := designs/wsc_top_l2.json
SDC_FUNC := constraints/wsc_top_l2/func.sdc
SDC_SHIFT := constraints/shift.sdc
LEVEL_OFFSETS := flow/levels/wsc_top_l2_offsets.sdc
TB_BUILD := build/tb_l2
LINE_MUTANT_CASES := tests/cases_l2
CHECK_BUILD := build/checks_l2

# Routed DEF of release 1.8 (run E5, rebuilt by the release run), which main keeps building byte for byte
RELEASED_DEF_SHA256 := 670466313b4a74cf0090e267d483e624271aeb270588caa5ad7430a2ed220338
CI_BENCH_EXTRA := line_mutants sim-extra sim-swap-reset
SIGNOFF_INPUTS := frozen_base
HANDOFF_AGAINST_FROZEN := 1
