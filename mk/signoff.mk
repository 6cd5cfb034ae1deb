# ============================================================================
# signoff.mk : every level to GDS, sign-off runs and own checks
# ============================================================================

SIGNOFF_JOBS   ?= 8
SIGNOFF_RECORD ?= --record
SIGNOFF_LOGS   := $(BUILD)/signoff_logs

.PHONY: signoff signoff-tile signoff-top

# Each step runs even when an earlier one failed, so that one miss never
# hides another. The target fails when any step does. The bump feed points
# are written again from the top's grid, and must equal the committed file.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$SECONDS; status=0; \
	for step in tile-build signoff-tile top-build bumps signoff-top checks; do \
	    step_start=$$SECONDS; \
	    case $$step in \
	        tile-build) command="$(MAKE) --no-print-directory tile THREADS=$(THREADS)" ;; \
	        top-build)  command="$(MAKE) --no-print-directory top top-bumps THREADS=$(THREADS)" ;; \
	        bumps)      command="git diff --exit-code -- signoff/srs_top.bumps.toml" ;; \
	        checks)     command="$(MAKE) --no-print-directory -k checks" ;; \
	        *)          command="$(MAKE) --no-print-directory $$step" ;; \
	    esac; \
	    if $$command > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	        printf 'PASS  %-14s %5d s\n' $$step $$((SECONDS - step_start)); \
	    else \
	        status=1; \
	        printf 'FAIL  %-14s %5d s, log in %s\n' $$step $$((SECONDS - step_start)) $(SIGNOFF_LOGS)/$$step.log; \
	    fi; \
	done; \
	echo "signoff: finished in $$((SECONDS - start)) s"; \
	exit $$status

# Only SIGNOFF PASS, as the report states it, passes a step.
signoff-tile:
	$(SIGNOFF) run signoff/srs_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); \
	grep -q '"verdict": "PASS"' $(BUILD)/signoff/srs_tile/report.json

signoff-top:
	$(SIGNOFF) run signoff/srs_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); \
	grep -q '"verdict": "PASS"' $(BUILD)/signoff/srs_top/report.json
