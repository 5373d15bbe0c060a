FLAT_DIR := $(abspath build/flat_timing)
FLAT_TILE_RESULTS := $(abspath build/srf_tile)/results/asap7/srf_tile/base
FLAT_SECTION_RESULTS := $(abspath build/srf_section)/results/asap7/srf_section/base
FLAT_TILES := u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7

.PHONY: flat-timing flat-timing-test flat-slacks flat-slack-compare view-report boundary-skew boundary-skew-test

# INPUTS
# The final netlists of both levels. Sign-off's own extraction, one SPEF a corner, is read where a
# level's whole sign-off run has left it, and the flow's single SPEF otherwise.
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TOP_NETLIST ?= $(FLAT_SECTION_RESULTS)/6_final.v
FLAT_TILE_RECORD ?= $(abspath build/signoff/srf_tile)
FLAT_SECTION_RECORD ?= $(abspath build/signoff/srf_section)
FLAT_TILE_SPEF_slow ?= $(firstword $(wildcard $(FLAT_TILE_RECORD)/parasitics/SS.spef) $(FLAT_TILE_RESULTS)/6_final.spef)
FLAT_TILE_SPEF_fast ?= $(firstword $(wildcard $(FLAT_TILE_RECORD)/parasitics/FF.spef) $(FLAT_TILE_RESULTS)/6_final.spef)
FLAT_TOP_SPEF_slow ?= $(firstword $(wildcard $(FLAT_SECTION_RECORD)/parasitics/SS.spef) $(FLAT_SECTION_RESULTS)/6_final.spef)
FLAT_TOP_SPEF_fast ?= $(firstword $(wildcard $(FLAT_SECTION_RECORD)/parasitics/FF.spef) $(FLAT_SECTION_RESULTS)/6_final.spef)

# The platform's own Liberty lists for each corner, as the flow reads them.
FLAT_LIBRARY_LIST_slow = WC_NLDM_LIB_FILES
FLAT_LIBRARY_LIST_fast = BC_NLDM_LIB_FILES
FLAT_LIBRARIES = $(MAKE) --no-print-directory -s -C $(FLAT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/srf_section/config.mk) print-$(FLAT_LIBRARY_LIST_$(1)) | sed 's/^[^:]*: //'

# LIMITS
# Drivers left without parasitics, over both levels. Outputs that drive no net are not counted.
FLAT_UNANNOTATED_LIMIT = 0
# Neighbouring hop registers across a tile boundary must clock within 10 ps of each other.
BOUNDARY_SKEW_LIMIT = 10

# SESSION
# $(1) timing or skew, $(2) mode, $(3) corner, $(4) log, $(5) top netlist, $(6) tiles read with their
# SPEF. One corner is loaded in each session.
define flat_session
	FLAT_CHECK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(abspath sdc/srf_section_$(2).sdc) \
	FLAT_LIBS="$$($(call FLAT_LIBRARIES,$(3)))" \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(5) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) FLAT_TILE_SPEFS="$(foreach tile,$(6),$(tile) $(FLAT_TILE_SPEF_$(3)))" \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_SKEW_LIMIT=$(BOUNDARY_SKEW_LIMIT) \
	sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(4) 2>&1
endef

# $(1) logs. Every session runs, and the verdict needs the closing PASS line of each.
define flat_verdict
	grep -h -E "^(PASS|FAIL|Flat|      boundary|Skew limit)" $(1)
	for log in $(1); do grep -q "^Flat .*: PASS," $$log || exit 1; done
endef

# FLAT TIMING
flat-timing:
	mkdir -p $(FLAT_DIR)
	-$(call flat_session,timing,func,slow,$(FLAT_DIR)/timing_func_slow.log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	-$(call flat_session,timing,func,fast,$(FLAT_DIR)/timing_func_fast.log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	-$(call flat_session,timing,shift,slow,$(FLAT_DIR)/timing_shift_slow.log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	-$(call flat_session,timing,shift,fast,$(FLAT_DIR)/timing_shift_fast.log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	$(call flat_verdict,$(addprefix $(FLAT_DIR)/timing_,func_slow.log func_fast.log shift_slow.log shift_fast.log))

# One session with the worst path to FLAT_REPORT (an endpoint pin) printed in full, for a record.
FLAT_REPORT_CORNER ?= fast

flat-timing-report:
	mkdir -p $(FLAT_DIR)
	-FLAT_REPORT='$(FLAT_REPORT)' $(call flat_session,timing,func,$(FLAT_REPORT_CORNER),$(FLAT_DIR)/report_$(FLAT_REPORT_CORNER).log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	sed -n '/^Startpoint/,/slack/p' $(FLAT_DIR)/report_$(FLAT_REPORT_CORNER).log

# PATH ON THE TILE VIEWS
# The worst path to VIEW_REPORT (endpoint pins) at SS, or at FF for hold, timed as the top's sign-off
# times it: the top's netlist and SPEF with the tile's Liberty view.
VIEW_REPORT_CORNER ?= slow

view-report:
	mkdir -p $(FLAT_DIR)
	VIEW_LIBS="$$($(call FLAT_LIBRARIES,$(VIEW_REPORT_CORNER))) $(abspath build/srf_tile/views)/srf_tile_$(VIEW_REPORT_CORNER).lib" \
	VIEW_TOP_NETLIST=$(FLAT_TOP_NETLIST) VIEW_TOP_SPEF=$(FLAT_TOP_SPEF_$(VIEW_REPORT_CORNER)) \
	VIEW_SDC=$(abspath sdc/srf_section_func.sdc) VIEW_REPORT='$(VIEW_REPORT)' \
	VIEW_PATH_DELAY=$(if $(filter fast,$(VIEW_REPORT_CORNER)),min,max) \
	sta -no_init -no_splash -threads 4 -exit scripts/view_report.tcl > $(FLAT_DIR)/view_report_$(VIEW_REPORT_CORNER).log 2>&1
	sed -n '/^Startpoint/,/slack/p' $(FLAT_DIR)/view_report_$(VIEW_REPORT_CORNER).log
	grep -q "slack" $(FLAT_DIR)/view_report_$(VIEW_REPORT_CORNER).log

# SLACK AGAINST ANOTHER BUILD
# The worst path to every endpoint reached from outside its own tile, setup at SS and hold at FF, and
# the endpoints whose setup slack fell by more than FLAT_SLACK_DROP ps against FLAT_SLACK_BASE, the
# same SS table of another build.
FLAT_SLACK_DROP ?= 20

flat-slacks:
	mkdir -p $(FLAT_DIR)
	-FLAT_SLACKS=$(FLAT_DIR)/slacks_slow.tsv $(call flat_session,timing,func,slow,$(FLAT_DIR)/slacks_slow.log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	-FLAT_SLACKS=$(FLAT_DIR)/slacks_fast.tsv $(call flat_session,timing,func,fast,$(FLAT_DIR)/slacks_fast.log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	for corner in slow fast; do \
		grep -q "^Flat timing, func at $$corner:" $(FLAT_DIR)/slacks_$$corner.log && test -s $(FLAT_DIR)/slacks_$$corner.tsv || exit 1; \
	done

# Endpoints are grouped by the instance or port at each end, with the count that fell, the largest
# fall and the lowest slack left.
flat-slack-compare:
	test -s $(FLAT_SLACK_BASE)
	test -s $(FLAT_DIR)/slacks_slow.tsv
	awk -F'\t' -v drop=$(FLAT_SLACK_DROP) ' \
		function owner(name) { if (name ~ /\//) { sub(/\/.*/, "", name); return name } sub(/\[.*/, "", name); return "port " name } \
		NR == FNR { if (FNR > 1) base[$$1] = $$3; next } \
		FNR == 1 { next } !($$1 in base) { fresh++; next } { matched++ } \
		base[$$1] - $$3 > drop { group = owner($$2) " -> " owner($$1); count[group]++; \
			if (!(group in fall) || base[$$1] - $$3 > fall[group]) fall[group] = base[$$1] - $$3; \
			if (!(group in low) || $$3 < low[group]) { low[group] = $$3; worst[group] = $$1 } } \
		END { for (group in count) printf "%8.1f %5d %8.1f  %-40s %s\n", low[group], count[group], fall[group], group, worst[group]; \
			printf "%d endpoints matched, %d new\n", matched, fresh > "/dev/stderr"; if (matched == 0) exit 1 }' \
		$(FLAT_SLACK_BASE) $(FLAT_DIR)/slacks_slow.tsv > $(FLAT_DIR)/slack_compare.txt
	sort -n $(FLAT_DIR)/slack_compare.txt | sed '1i\  lowest count  largest  group (from -> to)               lowest endpoint'

# The run must refuse a section in which one tile was read without its parasitics.
flat-timing-test:
	mkdir -p $(FLAT_DIR)
	! $(call flat_session,timing,func,slow,$(FLAT_DIR)/missing_spef.log,$(FLAT_TOP_NETLIST),$(filter-out u_tile_5,$(FLAT_TILES)))
	grep -q "^FAIL  parasitics: [0-9]* drivers not or partly annotated (.*u_tile_5 [0-9]*" $(FLAT_DIR)/missing_spef.log
	grep -q "^Flat timing, func at slow: FAIL" $(FLAT_DIR)/missing_spef.log

# SKEW ACROSS TILE BOUNDARIES
boundary-skew:
	mkdir -p $(FLAT_DIR)
	-$(call flat_session,skew,func,slow,$(FLAT_DIR)/skew_slow.log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	-$(call flat_session,skew,func,fast,$(FLAT_DIR)/skew_fast.log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	$(call flat_verdict,$(FLAT_DIR)/skew_slow.log $(FLAT_DIR)/skew_fast.log)

# The check must refuse a section whose tile 4 takes its clock through three delay cells, and show that
# tile at least 100 ps late on both of its boundaries. No SPEF annotates the copy's new nets, so its
# parasitics line fails as well.
FLAT_LATE_NETLIST = $(FLAT_DIR)/late_tile_clock.v

boundary-skew-test:
	mkdir -p $(FLAT_DIR)
	awk '/^ srf_tile u_tile_4 \(/ && match($$0, /\.clk\([^)]*\)/) { \
			net = substr($$0, RSTART + 5, RLENGTH - 6); sub(/\.clk\([^)]*\)/, ".clk(late_clock_3)") } \
		/^endmodule/ && net != "" { \
			print " wire late_clock_1, late_clock_2, late_clock_3;"; \
			print " HB4xp67_ASAP7_75t_R late_clock_delay_1 (.A(" net "), .Y(late_clock_1));"; \
			print " HB4xp67_ASAP7_75t_R late_clock_delay_2 (.A(late_clock_1), .Y(late_clock_2));"; \
			print " HB4xp67_ASAP7_75t_R late_clock_delay_3 (.A(late_clock_2), .Y(late_clock_3));" } \
		{ print }' $(FLAT_TOP_NETLIST) > $(FLAT_LATE_NETLIST)
	grep -c "late_clock_3" $(FLAT_LATE_NETLIST) | grep -qx 3
	! $(call flat_session,skew,func,slow,$(FLAT_DIR)/late_tile_clock.log,$(FLAT_LATE_NETLIST),$(FLAT_TILES))
	grep -qE "^FAIL  u_tile_3 \| u_tile_4 .* -[1-9][0-9]{2}\.[0-9] " $(FLAT_DIR)/late_tile_clock.log
	grep -qE "^FAIL  u_tile_4 \| u_tile_5 .* \+[1-9][0-9]{2}\.[0-9] " $(FLAT_DIR)/late_tile_clock.log

# HOLD BY CLASS OF PATH
# The top's hold at FF endpoint by endpoint in four analyses: the views as sign-off reads them, flat
# timing, and the flow's own after the tree and at global route. Every endpoint is put in one class of
# path, and each class gets its worst view error and landing loss.
HOLD_DIR := $(abspath build/hold_classes)
HOLD_MODE ?= func
HOLD_TOP_DB ?= $(FLAT_SECTION_RESULTS)/6_final.odb
HOLD_TILE_FAST_VIEW ?= $(abspath build/srf_tile/views)/srf_tile_fast.lib
HOLD_FLOW_RESULTS ?= $(FLAT_SECTION_RESULTS)
HOLD_SIGNOFF_REPORT ?= $(FLAT_SECTION_RECORD)/timing/$(HOLD_MODE)/FF/sta.tsv
HOLD_ORFS = $(MAKE) --no-print-directory -j 1 -C $(HOLD_DIR)/orfs -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/srf_section/config.mk) WORK_HOME=$(HOLD_DIR)/orfs NUM_CORES=1 \
	TILE_SLOW_LIB=$(dir $(HOLD_TILE_FAST_VIEW))srf_tile_slow.lib TILE_FAST_LIB=$(HOLD_TILE_FAST_VIEW)

.PHONY: hold-classes hold-classes-test

# $(1) stage database, $(2) parasitics (placement or global_routing), $(3) table
define hold_flow_session
	HOLD_FLOW_DB=$(1) HOLD_FLOW_PARASITICS=$(2) HOLD_TABLE=$(3) HOLD_FLOW_SDC=$(abspath sdc/srf_section_$(HOLD_MODE).sdc) \
	$(HOLD_ORFS) run \
		RUN_SCRIPT=$(abspath scripts/hold_flow.tcl) RUN_LOG_NAME_STEM=hold_$(notdir $(basename $(3))) \
		> $(basename $(3)).log 2>&1
	grep "^Hold in the flow" $(basename $(3)).log
endef

hold-classes:
	mkdir -p $(HOLD_DIR)/orfs $(FLAT_DIR)
	test -s $(HOLD_TILE_FAST_VIEW)
	HOLD_LIBS="$$($(call FLAT_LIBRARIES,fast)) $(HOLD_TILE_FAST_VIEW)" HOLD_TOP_DB=$(HOLD_TOP_DB) \
	HOLD_TOP_SPEF=$(FLAT_TOP_SPEF_fast) HOLD_SDC=$(abspath sdc/srf_section_$(HOLD_MODE).sdc) \
	HOLD_TABLE=$(HOLD_DIR)/views_$(HOLD_MODE).tsv HOLD_BUFFERS=$(HOLD_DIR)/hold_buffers.tsv \
	$(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit scripts/hold_views.tcl > $(HOLD_DIR)/views_$(HOLD_MODE).log 2>&1
	grep "^Hold on the views" $(HOLD_DIR)/views_$(HOLD_MODE).log
	cut -f1 $(HOLD_DIR)/views_$(HOLD_MODE).tsv | tail -n +2 > $(HOLD_DIR)/endpoints_$(HOLD_MODE).txt
	rm -f $(HOLD_DIR)/flat_$(HOLD_MODE).tsv $(HOLD_DIR)/flow_*.tsv
	-FLAT_PINS=$(HOLD_DIR)/endpoints_$(HOLD_MODE).txt FLAT_PIN_SLACKS=$(HOLD_DIR)/flat_$(HOLD_MODE).tsv \
	$(call flat_session,timing,$(HOLD_MODE),fast,$(HOLD_DIR)/flat_$(HOLD_MODE).log,$(FLAT_TOP_NETLIST),$(FLAT_TILES))
	grep "^Slack at [0-9]* listed pins written" $(HOLD_DIR)/flat_$(HOLD_MODE).log
	$(if $(filter func,$(HOLD_MODE)),$(call hold_flow_session,$(HOLD_FLOW_RESULTS)/4_cts.odb,placement,$(HOLD_DIR)/flow_4_cts.tsv))
	$(if $(filter func,$(HOLD_MODE)),$(call hold_flow_session,$(HOLD_FLOW_RESULTS)/5_1_grt.odb,global_routing,$(HOLD_DIR)/flow_5_1_grt.tsv))
	python3 scripts/hold_classes.py --mode $(HOLD_MODE) --signoff $(HOLD_SIGNOFF_REPORT) \
		--views $(HOLD_DIR)/views_$(HOLD_MODE).tsv --flat $(HOLD_DIR)/flat_$(HOLD_MODE).tsv \
		$(if $(filter func,$(HOLD_MODE)),--flow 4_cts=$(HOLD_DIR)/flow_4_cts.tsv --flow 5_1_grt=$(HOLD_DIR)/flow_5_1_grt.tsv) \
		--buffers $(HOLD_DIR)/hold_buffers.tsv --out $(HOLD_DIR)/$(HOLD_MODE)

# A flat table that lacks one endpoint must be refused.
hold-classes-test:
	test -s $(HOLD_DIR)/flat_$(HOLD_MODE).tsv
	head -n -1 $(HOLD_DIR)/flat_$(HOLD_MODE).tsv > $(HOLD_DIR)/flat_short.tsv
	! python3 scripts/hold_classes.py --mode $(HOLD_MODE) --signoff none --views $(HOLD_DIR)/views_$(HOLD_MODE).tsv \
		--flat $(HOLD_DIR)/flat_short.tsv --out $(HOLD_DIR)/short > $(HOLD_DIR)/short.log
	grep -q "^FAIL  flat: 1 endpoints of the views not matched" $(HOLD_DIR)/short.log
	@echo "flat table short of one endpoint: refused as expected"
