# PLACE AND ROUTE
THREADS ?= 8
PNR ?= laypnr
PNR_RUN = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -no_init -no_splash -exit -threads $(THREADS)
