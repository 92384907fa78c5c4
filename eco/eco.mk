# Agent-enable ECO of B0
# The frozen sources stay as they are. The ECO's RTL and bench change is a set of
# patches that is applied to a copy under build/eco/src, which the ECO's synthesis,
# its design description and its sign-off read.
SDIR_ECO := $(SDIR_ROOT)/build/eco
SDIR_ECO_SOURCE := $(SDIR_ECO)/src
SDIR_ECO_PATCHES := $(sort $(wildcard $(SDIR_ROOT)/eco/*.patch))
SDIR_ECO_INPUTS := $(sort $(wildcard $(SDIR_ROOT)/rtl/*.sv $(SDIR_ROOT)/tb/*.sv $(SDIR_ROOT)/tb/models/*.sv))

.PHONY: eco-source
eco-source: $(SDIR_ECO_SOURCE)/patched

$(SDIR_ECO_SOURCE)/patched.hash: sdir-force
	$(call sdir_input_hash,$(SDIR_ECO_INPUTS) $(SDIR_ECO_PATCHES),$(notdir $(SDIR_ECO_INPUTS) $(SDIR_ECO_PATCHES)))

$(SDIR_ECO_SOURCE)/patched: $(SDIR_ECO_SOURCE)/patched.hash
	rm -rf $(SDIR_ECO_SOURCE)/rtl $(SDIR_ECO_SOURCE)/tb
	cp -r $(SDIR_ROOT)/rtl $(SDIR_ROOT)/tb $(SDIR_ECO_SOURCE)/
	for patch in $(SDIR_ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(SDIR_ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@
