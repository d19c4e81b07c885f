# the paths of the stall flag by name, at both corners, on the sign-off run's parasitics; the check
# fails if a path is missing or short
STALL_PATHS_DIR := build/paths
STALL_SPEF_DIR ?= build/signoff/$(notdir $(basename $(CONFIG)))/parasitics

.PHONY: stall-paths
stall-paths:
	mkdir -p $(STALL_PATHS_DIR)
	cp $(FINAL_DEF) $(STALL_PATHS_DIR)/layout.def
	@status=0; \
	for run in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${run%%:*}; spef=$(STALL_SPEF_DIR)/$${run#*:}.spef; \
	  test -f $$spef || { echo "stall paths: no parasitics $$spef"; exit 1; }; \
	  PATH_CORNER=$$corner PATH_DEF=$(STALL_PATHS_DIR)/layout.def PATH_SDC=constraints/func.sdc PATH_SPEF=$$spef \
	    QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -no_init -exit scripts/stall_paths.tcl \
	    > $(STALL_PATHS_DIR)/$$corner.log 2>&1 || status=1; \
	  sed -n '/^stall paths/,$$p' $(STALL_PATHS_DIR)/$$corner.log | grep -v 'STA-1010'; \
	  if awk '/^path/ { table = 1; next } table && $$(NF-1) ~ /^-?[0-9.]+$$/ && $$NF ~ /^(-?[0-9.]+|none)$$/ { if ($$(NF-1) + 0 < 0 || ($$NF != "none" && $$NF + 0 < 0)) bad = 1; rows++ } \
	      END { exit !(rows == 8 && !bad) }' $(STALL_PATHS_DIR)/$$corner.log; then \
	    echo "pass  stall paths, $$corner corner"; \
	  else \
	    echo "FAIL  stall paths, $$corner corner (log $(STALL_PATHS_DIR)/$$corner.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
