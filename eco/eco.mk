ECO_DIR ?= build/snoop_filter-eco
ECO_START ?= $(BUILD_DIR)/final.odb
ECO_SDC ?= constraints/func.sdc
ECO_TEST_DIR ?= build/eco-test
ECO_TOP ?= snoop_filter
ECO_SCRIPTS = eco/settings.tcl eco/rc.tcl eco/report.tcl flow/changed_nets.tcl flow/vt_swap.tcl flow/route_session.tcl eco/route.tcl $(KIT) $(BACK_END)
ECO_EDIT = eco/edit.tcl eco/parasitics.tcl $(ECO_SDC)
PLATFORM_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
PLATFORM_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: eco eco-build eco-replace eco-before eco-setup eco-hold eco-after eco-final eco-gds eco-checks eco-networks \
  eco-networks-bad-input eco-test

eco: eco-build eco-checks
eco-build: eco-before eco-after eco-gds
eco-replace: $(ECO_DIR)/replaced.odb
eco-before: $(ECO_DIR)/reports/before.done
eco-setup: $(ECO_DIR)/setup.odb
eco-hold: $(ECO_DIR)/repaired.odb
eco-after: $(ECO_DIR)/reports/after.done
eco-final: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

# One session a stage, at six threads. The start database is never a prerequisite, so that make can't
# take the flow's rules to rebuild it, and its content enters the hash instead.
eco_command = mkdir -p $(ECO_DIR)/logs; LATE_RELEASE=$(LATE_RELEASE) ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) \
  ECO_SDC=$(ECO_SDC) $(2) /usr/bin/time -f "$(1): %e s, %M KB peak" -a -o $(ECO_DIR)/logs/runtime.txt \
  nice -n 10 openroad -no_init -exit -threads 6 $(3) > $(ECO_DIR)/logs/$(1).log 2>&1
eco_session = $(call eco_command,$(1),$(2),$(3)) || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }

# A stage whose detailed route stops on a kept pin without access point (DRT-1231) goes on in up to three
# route sessions from the stage's unrouted database, each adding the nets of the pins that stopped the one
# before; $(4) is the database that the stage writes.
eco_routed_session = $(call eco_command,$(1),$(2),$(3)) || { \
	  rm -f $(ECO_DIR)/reports/$(1).access_pins.txt; log=$(ECO_DIR)/logs/$(1).log; routed=0; \
	  for session in 1 2 3; do \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log); \
	    if [ -z "$$pins" ]; then break; fi; \
	    echo "$$pins" >> $(ECO_DIR)/reports/$(1).access_pins.txt; \
	    log=$(ECO_DIR)/logs/$(1)_route_$$session.log; \
	    if $(call eco_command,$(1)_route_$$session,ECO_ROUTE_STAGE=$(1) ECO_ROUTE_SESSION=$$session ECO_ROUTE_OUT=$(4),eco/route.tcl); \
	      then routed=1; break; fi; \
	  done; \
	  if [ $$routed = 0 ]; then tail -20 $$log; exit 1; fi; }

# replacement of banned instances, and routing of the nets whose pins moved
$(ECO_DIR)/replace.hash: private HASH_EXTRA = $(ECO_START) $(shell sha256sum < $(ECO_START) 2>/dev/null)
$(ECO_DIR)/replace.hash: eco/replace.tcl eco/edit.tcl eco/networks.txt $(ECO_SCRIPTS) $(LATE_RELEASE)/banned.txt FORCE
	@test -r $(ECO_START) || (echo "cannot read ECO_START=$(ECO_START)"; exit 1)
	@mkdir -p $(@D)
	$(content_hash)
$(ECO_DIR)/replaced.odb: $(ECO_DIR)/replace.hash
	$(call eco_routed_session,replace,CORNER=SS,eco/replace.tcl,replaced)
	cat $(ECO_DIR)/reports/replace.txt $(ECO_DIR)/reports/replace.route.txt

# the release's rules give both corners the same parasitics, so each checkpoint is extracted once
$(ECO_DIR)/%.spef: $(ECO_DIR)/%.odb eco/extract.tcl eco/settings.tcl
	$(call eco_session,extract_$*,ODB=$< SPEF=$@,eco/extract.tcl)

eco_timing = for corner in SS FF; do \
	  $(call eco_session,timing_$(1)_$$corner,STAGE=$(1) ODB=$(2) SPEF=$(3) CORNER=$$corner,eco/timing.tcl); \
	  cat $(ECO_DIR)/reports/$(1).$$corner.txt | head -8; \
	done

$(ECO_DIR)/reports/before.done: $(ECO_DIR)/replaced.spef eco/timing.tcl $(ECO_SCRIPTS) eco/parasitics.tcl $(ECO_SDC)
	$(call eco_timing,before,$(ECO_DIR)/replaced.odb,$<)
	touch $@

# setup at SS by threshold-voltage swap, then sizing, slew and capacitance; hold at FF
$(ECO_DIR)/setup.odb: $(ECO_DIR)/replaced.spef eco/setup.tcl $(ECO_EDIT) $(ECO_SCRIPTS)
	$(call eco_routed_session,setup,CORNER=SS,eco/setup.tcl,setup)
	grep -v '^swap ' $(ECO_DIR)/reports/setup.txt; cat $(ECO_DIR)/reports/setup.route.txt | head -1

$(ECO_DIR)/repaired.odb: $(ECO_DIR)/setup.spef eco/hold.tcl $(ECO_EDIT) $(ECO_SCRIPTS)
	$(call eco_routed_session,hold,CORNER=FF,eco/hold.tcl,repaired)
	cat $(ECO_DIR)/reports/hold.txt; cat $(ECO_DIR)/reports/hold.route.txt | head -1

$(ECO_DIR)/reports/after.done: $(ECO_DIR)/repaired.spef eco/timing.tcl $(ECO_SCRIPTS) eco/parasitics.tcl $(ECO_SDC)
	$(call eco_timing,after,$(ECO_DIR)/repaired.odb,$<)
	touch $@

# fill, netlist, DEF and GDS, as in the flow
$(ECO_DIR)/final.v $(ECO_DIR)/final.def: $(ECO_DIR)/final.odb ;
$(ECO_DIR)/final.odb: $(ECO_DIR)/repaired.odb eco/final.tcl $(ECO_SCRIPTS)
	$(call eco_session,final,,eco/final.tcl)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	python3 $${FLOW_HOME:-/opt/orfs/flow}/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/klayout.lyt --reference-dir $(ECO_DIR) --lef-files $(PLATFORM_LEF)
	GDS_ALLOW_EMPTY=fakeram7_256x256 /usr/bin/time -f "$@: %e s, %M KB peak" -a -o $(ECO_DIR)/logs/runtime.txt \
	  nice -n 10 klayout -zz -rd design_name=$(ECO_TOP) -rd in_def=$(ECO_DIR)/final.def -rd in_files="$(PLATFORM_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -r $${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py > $(ECO_DIR)/logs/gds.log 2>&1 || (tail -20 $(ECO_DIR)/logs/gds.log; exit 1)

# the project's checks of banned cells and of the slvt share, on the ECO's netlist and DEF
eco-checks: $(ECO_DIR)/final.odb
	$(MAKE) banned-cell-check NETLIST=$(ECO_DIR)/final.v DEF=$(ECO_DIR)/final.def CHECKS_OUT=$(ECO_DIR)/checks
	$(MAKE) slvt-check CHECKS_DEF=$(ECO_DIR)/final.def CHECKS_OUT=$(ECO_DIR)/checks

# replacement networks against the Liberty functions, and once against a network with a wrong gate
eco-networks: $(LATE_RELEASE)/banned.txt
	$(PYTHON) eco/check_networks.py --networks eco/networks.txt --release $(LATE_RELEASE) --kit $(LATE_KIT)

eco-networks-bad-input: $(LATE_RELEASE)/banned.txt
	mkdir -p $(ECO_TEST_DIR)
	sed 's/^OAI311: OR3x1/OAI311: AND3x1/' eco/networks.txt > $(ECO_TEST_DIR)/networks_wrong.txt
	! $(PYTHON) eco/check_networks.py --networks $(ECO_TEST_DIR)/networks_wrong.txt --release $(LATE_RELEASE) \
	  --kit $(LATE_KIT) > $(ECO_TEST_DIR)/networks_wrong.log
	grep -q '^NETWORKS FAIL OAI311 at L: network differs from OAI311xp33_ASAP7_75t_L' $(ECO_TEST_DIR)/networks_wrong.log
	tail -1 $(ECO_TEST_DIR)/networks_wrong.log

# Every stage on a small routed design built from the test netlist of banned cells: the start must fail the
# banned-cell check, and the ECO's result must pass it and link with the release.
eco-test: $(LATE_RELEASE)/banned.txt
	rm -rf $(ECO_TEST_DIR)/start* $(ECO_TEST_DIR)/eco
	mkdir -p $(ECO_TEST_DIR)
	CORNER=SS ECO_TEST_DIR=$(ECO_TEST_DIR) nice -n 10 openroad -no_init -exit -threads 3 eco/test_case.tcl \
	  > $(ECO_TEST_DIR)/start.log 2>&1 || (tail -20 $(ECO_TEST_DIR)/start.log; exit 1)
	! $(PYTHON) scripts/check_banned_cells.py --banned $(LATE_RELEASE)/banned.txt --netlist $(ECO_TEST_DIR)/start.v \
	  --def $(ECO_TEST_DIR)/start.def > $(ECO_TEST_DIR)/start_banned.txt
	LINK_TOP=banned_cells $(MAKE) eco-before eco-after eco-gds eco-checks ECO_START=$(ECO_TEST_DIR)/start.odb ECO_DIR=$(ECO_TEST_DIR)/eco \
	  ECO_SDC=tests/cases/eco_banned_cells.sdc ECO_TOP=banned_cells
	grep -q '^replaced u_mix AOI222xp33_ASAP7_75t_R by AO222x2 + INVx1$$' $(ECO_TEST_DIR)/eco/reports/replace.txt
	grep -q '^replaced u_gate ICGx2_ASAP7_75t_SL by ICGx2_ASAP7_75t_L$$' $(ECO_TEST_DIR)/eco/reports/replace.txt
	grep -q '^replaced clkbuf_root_0 INVxp33_ASAP7_75t_L by INVxp67_ASAP7_75t_L$$' $(ECO_TEST_DIR)/eco/reports/replace.txt
