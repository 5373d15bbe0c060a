STAGE_KEY = $(PYTHON_EXE) $(CURDIR)/scripts/stage_key.py --root $(CURDIR) --flow-home $(FLOW_HOME)

# TOOLS
# ORFS would take OpenROAD and Yosys from its own install folder, while the project's steps run them
# from PATH. Both get the ones on PATH, or those named on the command line, so that the versions in
# the stage keys are those of the tools that run.
export OPENROAD_EXE := $(or $(OPENROAD_EXE),$(shell command -v openroad))
export YOSYS_EXE := $(or $(YOSYS_EXE),$(shell command -v yosys))
export KLAYOUT_CMD := $(or $(KLAYOUT_CMD),$(shell command -v klayout))

# Tools that a stage runs besides OpenROAD
STAGE_TOOLS_synth = yosys
STAGE_TOOLS_final = klayout

.PHONY: stage-inputs stages-test

# STAGE KEYS
# A stage runs when the key of its inputs differs from the record of its last run, whatever the file
# dates. Every key is worked out again on each run. Its rule's lines carry '+', so that make -n works
# the keys out too and lists exactly the stages that would run. Each key holds the thread count, since
# OpenROAD repeats its results exactly only at the same count, and the versions of ORFS and the tools.
stage-inputs:

# $(1) stage folder, $(2) stage, $(3) the stage before it
stage_follows = $(eval $(1)/$(2).key: $(1)/$(3).key)$(eval $(1)/$(2).done: $(1)/$(3).done)

# KEY SCRIPT TEST
# A touched hook must leave the key as it was, an edited one must change it, and taking the edit back
# must make the record current again. Another thread count or another OpenROAD version must change
# the key and be named. A hook that sources a file chosen at run time, a stage without a thread count
# and a tool that cannot run must be refused.
STAGE_TEST = build/stages_test
STAGE_TEST_KEY = $(STAGE_KEY) --config $(TILE_CONFIG) --stage test --key $(STAGE_TEST)/test.key \
	--done $(STAGE_TEST)/test.done --files $(STAGE_TEST)/hook.tcl --tools 'yosys klayout'

stages-test:
	rm -rf $(STAGE_TEST)
	mkdir -p $(STAGE_TEST)/bin
	cp flow/srf_tile/global_route.tcl $(STAGE_TEST)/hook.tcl
	$(STAGE_TEST_KEY) --set NUM_CORES=4 > $(STAGE_TEST)/first.log
	grep -q "^file flow/srf_tile/report.tcl " $(STAGE_TEST)/test.key
	grep -q "^passed NUM_CORES=4$$" $(STAGE_TEST)/test.key
	grep -c "^tool \(orfs\|openroad\|yosys\|klayout\)=." $(STAGE_TEST)/test.key | grep -qx 4
	cp $(STAGE_TEST)/test.key $(STAGE_TEST)/test.done
	touch $(STAGE_TEST)/hook.tcl
	$(STAGE_TEST_KEY) --set NUM_CORES=4 > $(STAGE_TEST)/touched.log
	test ! -s $(STAGE_TEST)/touched.log
	test ! $(STAGE_TEST)/test.key -nt $(STAGE_TEST)/test.done
	echo "# edited" >> $(STAGE_TEST)/hook.tcl
	$(STAGE_TEST_KEY) --set NUM_CORES=4 > $(STAGE_TEST)/edited.log
	grep -q "^test: inputs changed: $(STAGE_TEST)/hook.tcl$$" $(STAGE_TEST)/edited.log
	test $(STAGE_TEST)/test.key -nt $(STAGE_TEST)/test.done
	cp flow/srf_tile/global_route.tcl $(STAGE_TEST)/hook.tcl
	$(STAGE_TEST_KEY) --set NUM_CORES=4 > $(STAGE_TEST)/restored.log
	cmp -s $(STAGE_TEST)/test.key $(STAGE_TEST)/test.done
	test ! $(STAGE_TEST)/test.key -nt $(STAGE_TEST)/test.done

	$(STAGE_TEST_KEY) --set NUM_CORES=8 > $(STAGE_TEST)/cores.log
	grep -q "^test: inputs changed: NUM_CORES$$" $(STAGE_TEST)/cores.log
	test $(STAGE_TEST)/test.key -nt $(STAGE_TEST)/test.done
	$(STAGE_TEST_KEY) --set NUM_CORES=4 > $(STAGE_TEST)/cores_restored.log
	cmp -s $(STAGE_TEST)/test.key $(STAGE_TEST)/test.done

	printf '#!/bin/sh\necho 0.0\n' > $(STAGE_TEST)/bin/openroad
	chmod +x $(STAGE_TEST)/bin/openroad
	OPENROAD_EXE=$(STAGE_TEST)/bin/openroad $(STAGE_TEST_KEY) --set NUM_CORES=4 > $(STAGE_TEST)/tool.log
	grep -q "^test: inputs changed: openroad$$" $(STAGE_TEST)/tool.log
	grep -q "^tool openroad=0.0$$" $(STAGE_TEST)/test.key
	test $(STAGE_TEST)/test.key -nt $(STAGE_TEST)/test.done
	$(STAGE_TEST_KEY) --set NUM_CORES=4 > $(STAGE_TEST)/tool_restored.log
	cmp -s $(STAGE_TEST)/test.key $(STAGE_TEST)/test.done

	! $(STAGE_KEY) --config $(TILE_CONFIG) --stage test --key $(STAGE_TEST)/dynamic.key --set NUM_CORES=4 \
		--files tests/cases/stage_dynamic_source.tcl 2> $(STAGE_TEST)/dynamic.log
	grep "cannot resolve the file read by 'source \$$hook'" $(STAGE_TEST)/dynamic.log
	! $(STAGE_TEST_KEY) 2> $(STAGE_TEST)/no_cores.log
	grep "test: --set gives no NUM_CORES" $(STAGE_TEST)/no_cores.log
	! OPENROAD_EXE=$(STAGE_TEST)/bin/none $(STAGE_TEST_KEY) --set NUM_CORES=4 2> $(STAGE_TEST)/no_tool.log
	grep "cannot run OPENROAD_EXE=$(STAGE_TEST)/bin/none" $(STAGE_TEST)/no_tool.log
	! KLAYOUT_CMD= $(STAGE_TEST_KEY) --set NUM_CORES=4 2> $(STAGE_TEST)/no_klayout.log
	grep "KLAYOUT_CMD is empty" $(STAGE_TEST)/no_klayout.log
