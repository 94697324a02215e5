# PLACE AND ROUTE
THREADS ?= 8
PNR ?= laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
