PYTHON ?= /usr/bin/python3
SPARES_DIR = build/spares
SPARES_SPEC ?= doc/specification.rst

.PHONY: spare-check

# the flow may rewrite its outputs while the check runs, so it reads its own copy
spare-check:
	@test -n "$(ROUTED_DEF)" || { echo "spare-check needs ROUTED_DEF=<routed DEF>"; exit 1; }
	mkdir -p $(SPARES_DIR)
	cp $(ROUTED_DEF) $(SPARES_DIR)/layout.def
	$(PYTHON) scripts/check_spares.py --def $(SPARES_DIR)/layout.def --source $(ROUTED_DEF) \
	  $(addprefix --lef ,$(FLOW_LEFS)) \
	  --config flow/config.mk --spec $(SPARES_SPEC) \
	  --out $(SPARES_DIR)/spare_report.txt --list $(SPARES_DIR)/spare_list.txt
