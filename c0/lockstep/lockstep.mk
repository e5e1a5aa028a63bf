# Lockstep check of revision C0: B0's RTL, its modules and package renamed with the prefix b0_, runs beside
# C0's under the bench, and every output is compared at each clock edge (c0/lockstep/mmvd_lockstep.sv).
# c0-lockstep runs every run of C0's bench and probe runs so, in the simulator.
LOCKSTEP_DIR := $(C0_DIR)/lockstep
LOCKSTEP_B0 := $(LOCKSTEP_DIR)/b0_rtl.sv
LOCKSTEP_FILES := $(LOCKSTEP_B0) c0/lockstep/mmvd_lockstep.sv

$(LOCKSTEP_B0): $(B0_DIR)/src2/rtl/files.f scripts/lockstep_copy.py
	python3 scripts/lockstep_copy.py --prefix b0_ $(B0_DIR)/src2 $@

c0-lockstep-src: $(C0_SRC)/rtl/files.f $(LOCKSTEP_B0)

# Each run goes whether or not one before it failed
c0-lockstep: c0-lockstep-src $(C0_DIR)/design.json scripts/lockstep_runs.py
	python3 scripts/lockstep_runs.py $(C0_DIR)/design.json signoff/mmvd_c0.toml $(LOCKSTEP_FILES) > $(LOCKSTEP_DIR)/runs.txt
	@failed=""; number=0; \
	while read -r run; do \
	  number=$$((number + 1)); \
	  echo "lockstep run $$number: $${run#* -- }"; \
	  sh tools/lockstep_sim.sh $(LOCKSTEP_DIR)/sim/run$$number.log $(C0_SRC) $$run < /dev/null || failed="$$failed $$number"; \
	done < $(LOCKSTEP_DIR)/runs.txt; \
	if [ -n "$$failed" ]; then echo "c0-lockstep: runs failed:$$failed"; exit 1; fi; \
	echo "c0-lockstep: $$number runs passed"

# The check must fail on a copy of C0's RTL whose input readies fall for a cycle where B0's stay high, on
# a short run that passes on C0 as it is
LOCKSTEP_SELFTEST := $(LOCKSTEP_DIR)/selftest
LOCKSTEP_SELFTEST_RUN := +test=mix +case=short +case_root=$(C0_SRC)/tests/cases +period_ns=0.800
c0-lockstep-selftest: c0-lockstep-src c0/lockstep/selftest.patch
	rm -rf $(LOCKSTEP_SELFTEST) && mkdir -p $(LOCKSTEP_SELFTEST)
	cp -r $(C0_SRC) $(LOCKSTEP_SELFTEST)/src
	cd $(LOCKSTEP_SELFTEST)/src && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/c0/lockstep/selftest.patch
	sh tools/lockstep_sim.sh $(LOCKSTEP_SELFTEST)/unchanged.log $(C0_SRC) $(LOCKSTEP_FILES) -- $(LOCKSTEP_SELFTEST_RUN)
	if sh tools/lockstep_sim.sh $(LOCKSTEP_SELFTEST)/changed.log $(LOCKSTEP_SELFTEST)/src $(LOCKSTEP_FILES) -- \
	    $(LOCKSTEP_SELFTEST_RUN); then \
	  echo "the lockstep check passed a changed copy of C0's RTL"; exit 1; fi
	grep -E '^\[[^]]*\] LOCKSTEP FAIL in clk cycle [0-9]+ ' $(LOCKSTEP_SELFTEST)/changed.log

.PHONY: c0-lockstep-src c0-lockstep c0-lockstep-selftest
