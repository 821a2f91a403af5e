# Bhola-ACQ earlier releases

RELEASE_BUILD := build/release

# Release 1.0: the layout after the timing ECO
RELEASE_1.0_COMMIT := ee0a87f69e592a53f844142e06b50a1abb12132a
RELEASE_1.0_TARGETS := gds
RELEASE_1.0_DEF := build/flow/bhola_acq/results/eco.def
RELEASE_1.0_SHA256 := 4eb4189645836c72caa074fe1865a44419f7e2de46f2adcc90e41488736d4ed3

# Release 1.1: the over-threshold count as an ECO on the 1.0 layout, with its hand-off views
RELEASE_1.1_COMMIT := b9ab73a5e3a06fe5acc6a86dcf00a49a3bbf4040
RELEASE_1.1_TARGETS := eco-gds eco-handoff
RELEASE_1.1_DEF := build/eco/results/final.def
RELEASE_1.1_SHA256 := 165e9a0edb992a6854f941c0712242ac01b217c832aa58512ced1cafdbef4c7f

# Release 1.2: power recovery on a new layout with the 1.1 abstract, with its hand-off views
RELEASE_1.2_COMMIT := c3ac72e501b87c3d1087b73c14668058173817ea
RELEASE_1.2_TARGETS := gds handoff
RELEASE_1.2_DEF := build/flow/bhola_acq/results/eco.def
RELEASE_1.2_SHA256 := b3e796cb4ad5a20cf3c041cb2a3c91af50735caa4cfcc4278c6b9c2914a7390e

# Release 1.3: the 833 ps speed grade on a new layout with the 1.2 abstract, with its hand-off views
RELEASE_1.3_COMMIT := 8b6ba3858a6b0ebac1b6e7ddc93bb8de196c88ed
RELEASE_1.3_TARGETS := gds handoff
RELEASE_1.3_DEF := build/flow/bhola_acq/results/eco.def
RELEASE_1.3_SHA256 := 089de3d911cee60cfa9f7c82e2370e770b693f8e00b15262253dcd3a31caf0cf

# Release 1.4: area recovery at 833 ps on a new layout with the 1.3 abstract, with its hand-off views
RELEASE_1.4_COMMIT := 746200033de5de979568d41af610622f6987086e
RELEASE_1.4_TARGETS := gds handoff
RELEASE_1.4_DEF := build/flow/bhola_acq/results/eco.def
RELEASE_1.4_SHA256 := b58278744150a08a87783e50609a0a3a5aa63ce986f829ebcaf8c8f6b3ad2098

# Release 1.5: spare cells for metal-only changes on a new layout with the 1.4 abstract, with its hand-off views
RELEASE_1.5_COMMIT := 2af2b7de1fd308567824540477b4b649e5d1c865
RELEASE_1.5_TARGETS := gds handoff
RELEASE_1.5_DEF := build/flow/bhola_acq/results/eco.def
RELEASE_1.5_SHA256 := 321fc87c4d14a34ac4c547ed2a4ef18ed9b75778dfa6a61146e9e7234fe77a79

# Check the commit out anew when the folder holds another, then run its own make with a clean environment, so
# that none of this make's variables reach it, and hold its DEF to the released checksum.
define release_build
.PHONY: release-$(1)
release-$(1):
	@test -n "$(RELEASE_$(1)_COMMIT)" || { echo "release-$(1): no such release"; exit 1; }
	@folder=$(RELEASE_BUILD)/$(1); \
	if [ "$$$$(cat $$$$folder/COMMIT 2>/dev/null)" != "$(RELEASE_$(1)_COMMIT)" ]; then \
	  echo "release-$(1): checking out $(RELEASE_$(1)_COMMIT) into $$$$folder"; \
	  rm -rf $$$$folder && mkdir -p $$$$folder && git archive $(RELEASE_$(1)_COMMIT) | tar -x -C $$$$folder || exit 1; \
	  echo $(RELEASE_$(1)_COMMIT) > $$$$folder/COMMIT; \
	fi
	@echo "release-$(1): make $(RELEASE_$(1)_TARGETS) in $(RELEASE_BUILD)/$(1)"
	@env -i PATH="$$$$PATH" HOME="$$$$HOME" TMPDIR="$$$${TMPDIR:-/tmp}" FLOW_HOME="$(FLOW_HOME)" \
	  make -C $(RELEASE_BUILD)/$(1) $(RELEASE_$(1)_TARGETS) > $(RELEASE_BUILD)/$(1).log 2>&1 \
	  || { tail -n 30 $(RELEASE_BUILD)/$(1).log; echo "release-$(1): the build failed, log in $(RELEASE_BUILD)/$(1).log"; exit 1; }
	@echo "$(RELEASE_$(1)_SHA256)  $(RELEASE_BUILD)/$(1)/$(RELEASE_$(1)_DEF)" | sha256sum --check --quiet \
	  || { echo "release-$(1): $(RELEASE_$(1)_DEF) differs from the released layout"; exit 1; }
	@echo "release-$(1): $(RELEASE_$(1)_DEF) is the released layout, sha256 $(RELEASE_$(1)_SHA256)"
endef

$(foreach release,1.0 1.1 1.2 1.3 1.4 1.5,$(eval $(call release_build,$(release))))
