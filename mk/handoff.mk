# Hand-off views of the slice from the final databases of both levels, and
# the clock latency at the MAC and scheduler ports

HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
RUN_NAME ?= unknown

FINAL_PORT_GDS ?= $(PORT_RESULTS)/6_final.gds
FINAL_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
FINAL_PORT_SLOW_LIB ?= $(PORT_SLOW_LIB)
FINAL_PORT_FAST_LIB ?= $(PORT_FAST_LIB)
HANDOFF_INPUTS := FINAL_PORT_ODB FINAL_TOP_ODB FINAL_PORT_NETLIST FINAL_TOP_NETLIST FINAL_PORT_SPEF FINAL_TOP_SPEF \
	FINAL_PORT_GDS FINAL_TOP_GDS FINAL_PORT_SLOW_LIB FINAL_PORT_FAST_LIB

HANDOFF_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

handoff_odb_port = $(FINAL_PORT_ODB)
handoff_odb_top = $(FINAL_TOP_ODB)
handoff_libs_port_slow = $(CHECK_LIBS_slow)
handoff_libs_port_fast = $(CHECK_LIBS_fast)
handoff_libs_top_slow = $(CHECK_LIBS_slow) $(FINAL_PORT_SLOW_LIB)
handoff_libs_top_fast = $(CHECK_LIBS_fast) $(FINAL_PORT_FAST_LIB)

HANDOFF_FILES := $(addprefix $(HANDOFF_OUT)/,itm_port.gds itm_top.gds itm_top.lef \
	itm_top_slow.lib itm_top_fast.lib itm_port_slow.lib itm_port_fast.lib itm_port.v itm_top.v \
	itm_port_slow.spef itm_port_fast.spef itm_top_slow.spef itm_top_fast.spef \
	itm_port_func.sdc itm_port_shift.sdc itm_top_func.sdc itm_top_shift.sdc pin_latency.txt)

# One OpenROAD session: log name, command, and the files it must write.
define handoff_session
	rm -f $(3)
	$(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { grep -v STA-1212 $(HANDOFF_WORK)/$(1).log | tail -20; rm -f $(3); exit 1; }
	@for file in $(3); do test -s $$file || { echo "handoff: $$file not written, see $(HANDOFF_WORK)/$(1).log"; exit 1; }; done
endef

.PHONY: handoff handoff-start pin-latency

handoff: $(HANDOFF_OUT)/manifest.txt

# Nothing of an earlier hand-off is kept, and every input must be there
# before anything is written.
handoff-start:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	@$(foreach name,$(HANDOFF_INPUTS),test -s '$($(name))' || { echo "handoff: $(name) is missing or empty: '$($(name))'"; exit 1; };)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)

# layouts, with the partition's layout checked inside the top's
$(HANDOFF_OUT)/itm_port.gds: FORCE | handoff-start
	cp $(FINAL_PORT_GDS) $@

$(HANDOFF_OUT)/itm_top.gds: $(HANDOFF_OUT)/itm_port.gds FORCE | handoff-start
	cp $(FINAL_TOP_GDS) $@
	klayout -b -r scripts/check_gds_merge.py -rd top_gds=$@ -rd port_gds=$< > $(HANDOFF_WORK)/gds_merge.log 2>&1 \
		|| { cat $(HANDOFF_WORK)/gds_merge.log; rm -f $@; exit 1; }

# netlists and the partition's Liberty as the top reads it
$(HANDOFF_OUT)/itm_port.v: FORCE | handoff-start
	cp $(FINAL_PORT_NETLIST) $@

$(HANDOFF_OUT)/itm_top.v: FORCE | handoff-start
	cp $(FINAL_TOP_NETLIST) $@

$(HANDOFF_OUT)/itm_port_slow.lib: FORCE | handoff-start
	cp $(FINAL_PORT_SLOW_LIB) $@

$(HANDOFF_OUT)/itm_port_fast.lib: FORCE | handoff-start
	cp $(FINAL_PORT_FAST_LIB) $@

# parasitics of each level and corner (itm_LEVEL_CORNER.spef)
$(HANDOFF_OUT)/itm_%.spef: FORCE | handoff-start
	$(call handoff_session,extract_$*,ITM_ODB=$(handoff_odb_$(call session_word,1,$*)) \
		ITM_CORNER=$(call session_word,2,$*) ITM_RULES=$(HANDOFF_RULES) ITM_SPEF=$(abspath $@) \
		$(HANDOFF_OPENROAD) scripts/handoff_extract.tcl,$@)

# constraints of each level and mode (itm_LEVEL_MODE.sdc), as the timer holds
# them on the routed netlist, so that they do not source the sign-off SDC procedures
$(HANDOFF_OUT)/itm_port_func.sdc $(HANDOFF_OUT)/itm_port_shift.sdc: $(HANDOFF_OUT)/itm_port_slow.spef
$(HANDOFF_OUT)/itm_top_func.sdc $(HANDOFF_OUT)/itm_top_shift.sdc: $(HANDOFF_OUT)/itm_top_slow.spef

$(HANDOFF_OUT)/itm_%.sdc: FORCE | handoff-start
	$(call handoff_session,sdc_$*,ITM_CORNER=slow ITM_LIBS='$(handoff_libs_$(call session_word,1,$*)_slow)' \
		ITM_ODB=$(handoff_odb_$(call session_word,1,$*)) \
		ITM_SPEF=$(abspath $(HANDOFF_OUT)/itm_$(call session_word,1,$*)_slow.spef) \
		ITM_SDC=$(abspath flow/sdc/itm_$*.sdc) ITM_SDC_OUT=$(abspath $@) \
		$(HANDOFF_OPENROAD) scripts/handoff_timing.tcl,$@)

# The top's timing views are written from its functional constraints without
# set_driving_cell, since write_timing_model counts the clock port's driver
# into every arc.
$(HANDOFF_WORK)/itm_top_func_view.sdc: flow/sdc/itm_top_func.sdc FORCE | handoff-start
	sed '/^set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

top_view = ITM_CORNER=$(1) ITM_LIBS='$(handoff_libs_top_$(1))' ITM_ODB=$(FINAL_TOP_ODB) \
	ITM_SPEF=$(abspath $(HANDOFF_OUT)/itm_top_$(1).spef) ITM_SDC=$(abspath $(HANDOFF_WORK)/itm_top_func_view.sdc) \
	ITM_DESIGN=itm_top ITM_LIB=$(abspath $(HANDOFF_OUT)/itm_top_$(1).lib) $(PORT_VIEW_SLEWS)

# Liberty of the top, one corner a session; the slow session also writes the
# slice LEF, whose pins must stand on the floorplan's edges.
$(HANDOFF_OUT)/itm_top_slow.lib $(HANDOFF_OUT)/itm_top.lef &: $(HANDOFF_OUT)/itm_top_slow.spef \
		$(HANDOFF_WORK)/itm_top_func_view.sdc FORCE | handoff-start
	$(call handoff_session,views_slow,$(call top_view,slow) ITM_LEF=$(abspath $(HANDOFF_OUT)/itm_top.lef) \
		$(HANDOFF_OPENROAD) scripts/handoff_timing.tcl,$(HANDOFF_OUT)/itm_top_slow.lib $(HANDOFF_OUT)/itm_top.lef)
	openroad -python -exit scripts/check_lef_sides.py --lef $(HANDOFF_OUT)/itm_top.lef > $(HANDOFF_WORK)/lef_sides.log 2>&1 \
		|| { cat $(HANDOFF_WORK)/lef_sides.log; rm -f $(HANDOFF_OUT)/itm_top.lef; exit 1; }

$(HANDOFF_OUT)/itm_top_fast.lib: $(HANDOFF_OUT)/itm_top_fast.spef $(HANDOFF_WORK)/itm_top_func_view.sdc FORCE | handoff-start
	$(call handoff_session,views_fast,$(call top_view,fast) $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl,$@)

$(HANDOFF_OUT)/pin_latency.txt: FORCE | handoff-start
	$(MAKE) --no-print-directory pin-latency
	cp $(CHECKS_OUT)/pin_latency.txt $@

$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_FILES)
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain | wc -l) && { \
		echo "Leech-ITM slice hand-off views, run $(RUN_NAME)"; \
		echo "commit $$commit$$([ $$changes = 0 ] || echo ", with $$changes files changed or added")"; \
		echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
		echo; \
		printf '%-20s %11s  %s\n' file bytes sha256; \
		for file in $(notdir $^); do \
			printf '%-20s %11s  %s\n' $$file $$(stat -c %s $(HANDOFF_OUT)/$$file) \
				$$(sha256sum $(HANDOFF_OUT)/$$file | cut -d ' ' -f 1); \
		done; \
		echo; \
		echo "inputs"; \
		$(foreach name,$(HANDOFF_INPUTS),echo "$(name) $(abspath $($(name)))";) \
	} > $@.new
	mv $@.new $@
	cat $@

# Clock latency at the port registers, one corner a session in the flat view
# of both levels, then both corners in one report
PIN_LATENCY_GROUPS := mac0_ mac1_ mac2_ mac3_ egr_ egr_credit div_start_out

$(CHECKS_OUT)/port_budgets.txt: FORCE
	@mkdir -p $(@D)
	python3 scripts/port_budgets.py signoff/itm_top.toml > $@ || { rm -f $@; exit 1; }

$(CHECKS_OUT)/pin_latency_%.txt: $(CHECKS_OUT)/port_budgets.txt FORCE
	rm -f $@
	ITM_BUDGETS=$(abspath $<) $(call sta_session,flat_func_$*) scripts/pin_latency.tcl > $(CHECKS_OUT)/pin_latency_$*.log 2>&1 \
		|| { grep -v "^Warning" $(CHECKS_OUT)/pin_latency_$*.log | tail -5; tail -3 $@; exit 1; }

pin-latency: $(CHECKS_OUT)/pin_latency_slow.txt $(CHECKS_OUT)/pin_latency_fast.txt
	{ cat $(CHECKS_OUT)/pin_latency_slow.txt; echo; cat $(CHECKS_OUT)/pin_latency_fast.txt; } > $(CHECKS_OUT)/pin_latency.txt.new
	@for corner in SS FF; do \
		grep -q "^Pin latency, .* ($$corner), mode func" $(CHECKS_OUT)/pin_latency.txt.new \
			|| { echo "pin-latency: no section for $$corner"; exit 1; }; \
		for group in $(PIN_LATENCY_GROUPS); do \
			awk -v corner=$$corner -v group=$$group '$$1 == corner && $$2 == group && $$7 > 0 { found = 1 } END { exit !found }' \
				$(CHECKS_OUT)/pin_latency.txt.new || { echo "pin-latency: no registers of $$group at $$corner"; exit 1; }; \
		done; \
	done
	mv $(CHECKS_OUT)/pin_latency.txt.new $(CHECKS_OUT)/pin_latency.txt
	cat $(CHECKS_OUT)/pin_latency.txt
