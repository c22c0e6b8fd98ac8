# Sign-off from a clean checkout

SIGNOFF_THREADS := 8
SIGNOFF_LEVELS := lamprey_channel lamprey_ecc

.PHONY: signoff signoff-layouts $(addprefix signoff-,$(SIGNOFF_LEVELS))

# Build both levels to GDS. The top's abstract and views come from the
# routed partition.
signoff-layouts:
	$(MAKE) channel-views
	$(MAKE) top-finish TOP_PARTITION_DB=build/lamprey_channel/final.odb

# Run every check of one level in both modes, and record its figures
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --record

# Run the command on both levels, then the own checks, going on past a
# failure so that every miss is reported
signoff: signoff-layouts
	@failed=""; \
	for target in $(addprefix signoff-,$(SIGNOFF_LEVELS)) own-checks; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED$$failed"; exit 1; fi; \
	echo "signoff: every level signed off or open with its misses listed"
