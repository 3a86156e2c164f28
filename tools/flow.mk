# the constraints source sign-off's helper, which synthesis reads only from a named folder
export SDC_READ_DIR = /opt/signoff

SYNTHESIZE   = gatesyn tools/synth.tcl
LAYOUT       = laypnr -exit -no_splash -threads $(THREADS)
TOOL_VERSION := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)

# $(call synthesize,log)
synthesize = $(SYNTHESIZE) > $(1) 2>&1

# $(call layout,script,log)
layout = $(LAYOUT) -log $(2) $(1) > /dev/null 2>&1

# Options of the layout tool's own, which the flow's scripts append to the
# tree builder and the detailed router. The tree builder trades skew for
# slack unless -max_skew bounds it.
export CTS_TOOL_ARGS   = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
export ROUTE_TOOL_ARGS = -droute_time_limit $(ROUTE_TIME_LIMIT)
# The detailed router's rule check alone, which routes nothing: the ECO's
# check of the whole spliced layout.
export ROUTE_CHECK_ARGS = -check_only
