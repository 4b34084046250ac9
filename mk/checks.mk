# Own checks of the final layouts across both levels: flat timing, clock
# insertion and the targets that signoff does not measure.

CHECKS_OUT := $(BUILD)/checks

FINAL_PORT_ODB ?= $(PORT_RESULTS)/6_final.odb
FINAL_PORT_NETLIST ?= $(PORT_RESULTS)/6_final.v
FINAL_PORT_SPEF ?= $(PORT_RESULTS)/6_final.spef
FINAL_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FINAL_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FINAL_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_SDC ?= scripts/flat_clocks.sdc

# Liberty of one corner, as the flow's lists with ASAP7_USE_VT = LVT SLVT and
# the sequential copies without clock-gate conditions. The SRAMs have a
# typical view only, which serves both corners.
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,LVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(ICG_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(CHECK_LIB_DIR)/fakeram7_256x256.lib $(CHECK_LIB_DIR)/fakeram7_256x32.lib
CHECK_LIBS_slow := $(call check_libs,SS)
CHECK_LIBS_fast := $(call check_libs,FF)
CHECK_PORT_LIB_slow = $(PORT_SLOW_LIB)
CHECK_PORT_LIB_fast = $(PORT_FAST_LIB)

# One OpenSTA session for each view, mode and corner (VIEW_MODE_CORNER). An
# abstract session compares its partition pins with the flat session's.
FLAT_SESSIONS := flat_func_slow flat_func_fast flat_shift_slow flat_shift_fast \
	abstract_func_slow abstract_func_fast
session_word = $(word $(1),$(subst _, ,$(2)))

sta_session = ITM_STA_VIEW=$(call session_word,1,$(1)) ITM_MODE=$(call session_word,2,$(1)) \
	ITM_CORNER=$(call session_word,3,$(1)) ITM_LIBS='$(CHECK_LIBS_$(call session_word,3,$(1)))' \
	ITM_PORT_LIB=$(CHECK_PORT_LIB_$(call session_word,3,$(1))) \
	ITM_TOP_NETLIST=$(FINAL_TOP_NETLIST) ITM_PORT_NETLIST=$(FINAL_PORT_NETLIST) \
	ITM_TOP_SPEF=$(FINAL_TOP_SPEF) ITM_PORT_SPEF=$(FINAL_PORT_SPEF) \
	ITM_SDC=$(abspath flow/sdc/itm_top_$(call session_word,2,$(1)).sdc) \
	ITM_FLAT_SDC=$(abspath $(FLAT_SDC)) ITM_OUT=$(abspath $(CHECKS_OUT)) \
	sta -no_init -exit

# A session's exit status goes to its .rc file, so that every session runs and
# flat-timing judges them together.
$(CHECKS_OUT)/%.rc: FORCE $(ICG_LIBS)
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/summary_$*.txt
	$(call sta_session,$*) scripts/flat_timing.tcl > $(CHECKS_OUT)/$*.log 2>&1; echo $$? > $@

$(CHECKS_OUT)/abstract_func_slow.rc: $(CHECKS_OUT)/flat_func_slow.rc
$(CHECKS_OUT)/abstract_func_fast.rc: $(CHECKS_OUT)/flat_func_fast.rc

flat-timing: $(addprefix $(CHECKS_OUT)/,$(addsuffix .rc,$(FLAT_SESSIONS)))
	@status=0; for session in $(FLAT_SESSIONS); do \
		summary=$(CHECKS_OUT)/summary_$$session.txt; \
		if [ -s $$summary ]; then cat $$summary; else echo "FLAT TIMING FAIL ($$session): no summary, see $(CHECKS_OUT)/$$session.log"; fi; \
		[ "$$(cat $(CHECKS_OUT)/$$session.rc)" = 0 ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; exit $$status

clock-insertion:
	@mkdir -p $(CHECKS_OUT)
	$(call sta_session,flat_func_slow) scripts/clock_insertion.tcl 2>&1 | tee $(CHECKS_OUT)/clock_insertion.log | grep -E '^(PASS|FAIL|  |clock|CLOCK|Error)'; \
		exit $${PIPESTATUS[0]}

# diagnostic: the top's register clock arrivals by unit (scripts/clock_groups.tcl)
clock-groups:
	@mkdir -p $(CHECKS_OUT)
	$(call sta_session,flat_func_slow) scripts/clock_groups.tcl 2>&1 | tee $(CHECKS_OUT)/clock_groups.log | grep -v '^Warning'; \
		exit $${PIPESTATUS[0]}

check-targets:
	openroad -python -exit scripts/check_targets.py --port-odb $(FINAL_PORT_ODB) --top-odb $(FINAL_TOP_ODB) \
		--port-placed $(PORT_PLACED) --top-placed $(TOP_PLACED)

.PHONY: flat-timing clock-insertion check-targets
