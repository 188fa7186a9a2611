# Metal-only rehearsal on the seven-candidate product's routed layouts: an edit of each level that
# changes no function, made by both metal-only stages and signed off against them

# Each level's stage takes its own edit, and the top is streamed with the changed partition, so
# that any make call that reads the changed layouts can name both edits and find both stages
# current
REHEARSAL_EDITS := PARTITION_METAL_EDIT=eco/rehearsal/teq_partition.edit TOP_METAL_EDIT=eco/rehearsal/teq_top.edit \
	METAL_PARTITION=$(P)/metal

.PHONY: rehearsal
rehearsal:
	$(MAKE) --no-print-directory metal-partition views-metal-partition $(REHEARSAL_EDITS)
	$(MAKE) --no-print-directory metal-top views-metal $(REHEARSAL_EDITS)

# The partition first, since the top's run reads its verdict. The second run goes on when the
# first fails, so that one call gives both verdicts.
REHEARSAL_SIGNOFF := teq_partition_metal teq_top_metal

.PHONY: signoff-eco
signoff-eco: rehearsal
	@$(no_whole_signoff)
	@mkdir -p $(BUILD)/signoff
	@failed=0; for config in $(REHEARSAL_SIGNOFF); do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(BUILD)/signoff/$$config.log 2>&1 || failed=1; \
		echo "$$config:"; grep -h '^FAIL\|^figures:\|^SIGNOFF' $(BUILD)/signoff/$$config.log; \
	done; test $$failed = 0

# Committed copies of the rehearsal's views, which the rebuilt check of its configurations compares
# with the built ones
REHEARSAL_VIEWS = $(PARTITION_METAL_ABSTRACT) $(METAL_ABSTRACT)

.PHONY: views-rehearsal
views-rehearsal: rehearsal
	mkdir -p views/rehearsal
	cp $(REHEARSAL_VIEWS) views/rehearsal/
