# Decap cell capacitance from the kit's device models

DECAP_DIR ?= $(BUILD)/decap
# The free core of release 1.2 less its cells (clock targets check, run 041), in um2
DECAP_FREE_AREA ?= 484127

.PHONY: decap-estimate

decap-estimate:
	python3 flow/scripts/decap_estimate.py --work $(DECAP_DIR) --free-area $(DECAP_FREE_AREA)
