# Router invocation

PNR_THREADS ?= 6
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)

# $(call run_router,SCRIPT,LOG)
run_router = $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

# Router's own lines on overflow and the tightest area, for the stage reports
ROUTER_CONGESTION = GRT-9010|GRT-9011

# Router's own commands, sourced by the layout setup
export PNR_HOOKS = tools/pnr_hooks.tcl

# Router's own options for the layout scripts
# The tree builder holds skew to 40 ps and register clock slew to 55 ps at the
# slow corner. Its default rule of double spacing on upper tree levels fits no
# M7 track between two reserved ones, which sent the trunks' vertical runs
# onto M5, so the trees get no rule. Detailed routing stops after an hour, with violations left.
export PNR_CTS_OPTIONS = -max_skew 40 -max_sink_slew 55 -apply_ndr none
export PNR_ROUTE_OPTIONS = -droute_time_limit 3600
