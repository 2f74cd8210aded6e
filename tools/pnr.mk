# Router invocation

PNR_THREADS ?= 6
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)

# $(call run_router,SCRIPT,LOG)
run_router = $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

# Router's own lines on overflow and the tightest area, for the stage reports
ROUTER_CONGESTION = GRT-9010|GRT-9011
