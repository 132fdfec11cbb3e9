LATE_RELEASE ?= build/late_release
LATE_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LATE_KIT_FILES := $(LATE_KIT)/rcx_patterns.rules $(LATE_KIT)/setRC.tcl $(LATE_KIT)/lib/NLDM/fakeram7_256x256.lib \
  $(wildcard $(LATE_KIT)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*)

.PHONY: late-release

# release
late-release: $(LATE_RELEASE)/banned.txt

$(LATE_RELEASE)/release.hash: eco/late_release.py $(LATE_KIT_FILES) FORCE
	@mkdir -p $(@D)
	$(content_hash)
$(LATE_RELEASE)/banned.txt: $(LATE_RELEASE)/release.hash
	nice -n 10 $(PYTHON) eco/late_release.py --kit $(LATE_KIT) --out $(LATE_RELEASE) > $(LATE_RELEASE)/release.log 2>&1 || \
	  (tail -20 $(LATE_RELEASE)/release.log; exit 1)
	tail -4 $(LATE_RELEASE)/release.log
