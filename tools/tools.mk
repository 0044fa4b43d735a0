# SYNTHESIS
# gatesyn runs tools/synth.tcl with the output folder, the constraints and the RTL as words.
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# LAYOUT
# laypnr takes OpenROAD scripts; the thread count is pinned so that runs repeat exactly.
LAYOUT_THREADS ?= 8
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# LOG CHECKS
# Messages by which laypnr reports a constraint whose object list matched nothing.
UNMATCHED_CONSTRAINT_CODES = STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0471|STA-3486
define check_constraint_log
	@if grep -E '$(UNMATCHED_CONSTRAINT_CODES)' $(1); then \
	    echo "FAIL: a constraint in $(1) matches nothing"; exit 1; fi
endef
