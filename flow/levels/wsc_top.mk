# FOUR-LANE LEVEL wsc_top (releases 1.0 to 1.4)
TOP := wsc_top
DESIGN_JSON := design.json
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
LEVEL_OFFSETS := flow/offsets.sdc
TB_BUILD := build/tb
