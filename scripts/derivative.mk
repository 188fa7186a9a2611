# The ten-candidate derivative beside the seven-candidate product: its pins, its limits against the
# locked ones, and the seven-candidate product's netlists and layouts against release 6.0's build

## Pins

# The derivative's pins, carried over from release 4.0's edge by edge (Specification, section
# Ten-candidate derivative)
.PHONY: pins-c10
pins-c10:
	python3 scripts/move_pins.py flow/teq_partition/pins.tcl flow/teq_partition/pins_c10.tcl 1320 778.68 1500 910.98 0
	python3 scripts/move_pins.py flow/teq_top/pins.tcl flow/teq_top/pins_c10.tcl 2945.76 2100 3305.76 2364.60 180

## Limits

# Each level's limits equal the locked ones but for the plan's cell ceiling, outline and power goal
DERIVATIVE_LIMITS := teq_partition:signoff/teq_partition.limits.toml:signoff/teq_partition_c10.limits.toml:44000:1367000:23.57 \
	teq_top:signoff/teq_top.limits.toml:signoff/teq_top_c10.limits.toml:48000:7817000:112.3

.PHONY: derivative-limits derivative-limits-bad
derivative-limits:
	python3 scripts/derivative_limits.py $(DERIVATIVE_LIMITS)

# The top's limits with the setup uncertainty loosened and the power goal raised
derivative-limits-bad:
	@mkdir -p $(CHECKS)
	sed -f tests/cases/derivative_limits_spoiled.sed signoff/teq_top_c10.limits.toml > $(CHECKS)/teq_top_c10.limits.toml
	$(call expect_failure,python3 scripts/derivative_limits.py \
		teq_top:signoff/teq_top.limits.toml:$(CHECKS)/teq_top_c10.limits.toml:48000:7817000:112.3 > $(CHECKS)/derivative_limits_bad.log)
	@cat $(CHECKS)/derivative_limits_bad.log
	@grep -q 'FAIL teq_top: power_mw is 120.0' $(CHECKS)/derivative_limits_bad.log \
		&& grep -q 'FAIL teq_top: differs beyond .*uncertainty' $(CHECKS)/derivative_limits_bad.log

## The seven-candidate product unchanged

# The seven-candidate product's synthesized netlists, routed layouts and metal-only rehearsal of
# both levels, as this tree builds them, against the sha256 of release 6.0's build: the partition's
# files are release 4.0's, and the top's those of its layout with the mended bridge
RELEASE_HASHES := runs/release-6.0.sha256
RELEASE_FILES := $(foreach level,teq_partition teq_top,$(addprefix $(BUILD)/$(level)/,synth.v final.def final.gds metal/final.def metal/final.gds))

.PHONY: release-6.0-equal release-6.0-equal-bad release-6.0-hashes
release-6.0-equal:
	python3 scripts/equal_files.py $(RELEASE_HASHES) .

# A copy of the built files with one wire of the partition's DEF moved
release-6.0-equal-bad:
	rm -rf $(BUILD)/checks/equal_bad && mkdir -p $(BUILD)/checks/equal_bad
	cp --parents $(RELEASE_FILES) $(BUILD)/checks/equal_bad/
	awk -f tests/cases/def_wire_moved.awk $(BUILD)/teq_partition/final.def > $(BUILD)/checks/equal_bad/$(BUILD)/teq_partition/final.def
	$(call expect_failure,python3 scripts/equal_files.py $(RELEASE_HASHES) $(BUILD)/checks/equal_bad > $(BUILD)/checks/equal_bad.log)
	@grep -h 'FAIL\|files equal' $(BUILD)/checks/equal_bad.log
	@grep -q 'FAIL build/teq_partition/final.def: sha256' $(BUILD)/checks/equal_bad.log

# The list itself, from a build of release 6.0's layouts
release-6.0-hashes:
	@{ echo "# sha256 of the seven-candidate product's synthesized netlists and routed layouts of both levels, and"; \
	  echo "# of its metal-only rehearsal of both, as release 6.0 builds them (the partition's are release 4.0's);"; \
	  echo "# written by make release-6.0-hashes"; \
	  sha256sum $(RELEASE_FILES); } > $(RELEASE_HASHES)
