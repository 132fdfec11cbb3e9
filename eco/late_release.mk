LATE_RELEASE ?= build/late_release
LATE_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LATE_KIT_FILES := $(LATE_KIT)/rcx_patterns.rules $(LATE_KIT)/setRC.tcl $(LATE_KIT)/lib/NLDM/fakeram7_256x256.lib \
  $(wildcard $(LATE_KIT)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*)
NETLIST ?= $(BUILD_DIR)/final.v
DEF ?= $(BUILD_DIR)/final.def
ODB ?= $(BUILD_DIR)/final.odb
LATE_RC_OUT ?= $(BUILD_DIR)/late_rc_timing
LATE_CORNERS = SS FF TT

.PHONY: late-release banned-cell-check banned-cell-check-bad-input late-rc-timing

# release
late-release: $(LATE_RELEASE)/banned.txt

$(LATE_RELEASE)/release.hash: eco/late_release.py $(LATE_KIT_FILES) FORCE
	@mkdir -p $(@D)
	$(content_hash)
$(LATE_RELEASE)/banned.txt: $(LATE_RELEASE)/release.hash
	nice -n 10 $(PYTHON) eco/late_release.py --kit $(LATE_KIT) --out $(LATE_RELEASE) > $(LATE_RELEASE)/release.log 2>&1 || \
	  (tail -20 $(LATE_RELEASE)/release.log; exit 1)
	tail -4 $(LATE_RELEASE)/release.log

# banned cells in a netlist and its layout, then a link of the netlist with the release at every corner
banned-cell-check: $(LATE_RELEASE)/banned.txt
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/check_banned_cells.py --banned $(LATE_RELEASE)/banned.txt --netlist $(NETLIST) --def $(DEF) \
	  > $(CHECKS_OUT)/banned.txt || (cat $(CHECKS_OUT)/banned.txt; exit 1)
	for corner in $(LATE_CORNERS); do \
	  LINK_CORNER=$$corner NETLIST=$(NETLIST) LATE_RELEASE=$(LATE_RELEASE) sta -no_init -exit eco/late_link.tcl \
	    > $(CHECKS_OUT)/banned_link_$$corner.log 2>&1 || { tail -5 $(CHECKS_OUT)/banned_link_$$corner.log; exit 1; }; \
	  tail -1 $(CHECKS_OUT)/banned_link_$$corner.log >> $(CHECKS_OUT)/banned.txt; \
	done
	cat $(CHECKS_OUT)/banned.txt

# The bad input holds a banned clock gate and clock inverter and a banned logic cell. It links with the
# installed kit, so the failed links below come from the ban alone.
banned-cell-check-bad-input: $(LATE_RELEASE)/banned.txt
	mkdir -p $(CHECKS_OUT)/bad
	! $(PYTHON) scripts/check_banned_cells.py --banned $(LATE_RELEASE)/banned.txt --netlist tests/cases/banned_cells.v \
	  --def tests/cases/banned_cells.def > $(CHECKS_OUT)/bad/banned.txt
	grep -q '^BANNED FAIL 6 banned instances' $(CHECKS_OUT)/bad/banned.txt
	grep -q '^  layout ICGx2_ASAP7_75t_SL u_gate$$' $(CHECKS_OUT)/bad/banned.txt
	grep -q '^  netlist INVxp33_ASAP7_75t_L clkbuf_root_0$$' $(CHECKS_OUT)/bad/banned.txt
	LINK_CORNER=SS NETLIST=tests/cases/banned_cells.v LINK_TOP=banned_cells LATE_RELEASE=$(LATE_KIT) \
	  sta -no_init -exit eco/late_link.tcl > $(CHECKS_OUT)/bad/banned_link_kit.log 2>&1 || \
	  (tail -5 $(CHECKS_OUT)/bad/banned_link_kit.log; exit 1)
	for corner in $(LATE_CORNERS); do \
	  ! LINK_CORNER=$$corner NETLIST=tests/cases/banned_cells.v LINK_TOP=banned_cells LATE_RELEASE=$(LATE_RELEASE) \
	    sta -no_init -exit eco/late_link.tcl > $(CHECKS_OUT)/bad/banned_link_$$corner.log 2>&1 || exit 1; \
	  grep -q "^LINK FAIL $$corner: tests/cases/banned_cells.v does not link" $(CHECKS_OUT)/bad/banned_link_$$corner.log || exit 1; \
	  tail -1 $(CHECKS_OUT)/bad/banned_link_$$corner.log >> $(CHECKS_OUT)/bad/banned.txt; \
	done
	tail -n 4 $(CHECKS_OUT)/bad/banned.txt

# Timing of a routed database with the kit's extraction and with the release's. Each extraction and each
# corner runs in a session of its own: with both corners in one session the port budgets took another
# register, and hold at SS read 14.2 ps on the final database of run fifth-pass-repair against sign-off's
# 12.6 ps.
late_rc_session = RC=$(1) ODB=$(ODB) OUT=$(LATE_RC_OUT) LATE_RELEASE=$(LATE_RELEASE) $(2) \
  /usr/bin/time -f "$(1) $(3): %e s, %M KB peak" -a -o $(LATE_RC_OUT)/runtime.txt \
  nice -n 10 openroad -no_init -exit -threads 3 eco/late_rc_timing.tcl > $(LATE_RC_OUT)/$(1).$(3).log 2>&1 || \
  { tail -20 $(LATE_RC_OUT)/$(1).$(3).log; exit 1; }

late-rc-timing: $(LATE_RELEASE)/banned.txt
	test -r $(ODB) || (echo "cannot read ODB=$(ODB)"; exit 1)
	mkdir -p $(LATE_RC_OUT)
	for rc in kit late; do \
	  $(call late_rc_session,$$rc,EXTRACT=1 CORNER=SS,extract); \
	  for corner in SS FF; do \
	    $(call late_rc_session,$$rc,CORNER=$$corner,$$corner); \
	  done; \
	done
	$(PYTHON) eco/late_rc_compare.py $(LATE_RC_OUT) SS FF > $(LATE_RC_OUT)/compare.txt || (cat $(LATE_RC_OUT)/compare.txt; exit 1)
	cat $(LATE_RC_OUT)/compare.txt
