# Pin order against an earlier release

# Every signal pin must stay on the edge of the outline that it has in the reference and in the
# same order along that edge (west and east by y, north and south by x), even where the outline
# shrinks. Either file can be a LEF abstract or a DEF. A pin that is not read or lies on no edge, or
# on two, stops the check with exit status 2.
PIN_ORDER_REFERENCE ?= views/2.2/$(TOP).lef
PIN_ORDER_LAYOUT ?= views/3.0/$(TOP).lef
PIN_ORDER_SUPPLY := VDD VSS
PIN_ORDER_OUT := build/pin_order
PIN_ORDER = python3 checks/pin_order.py --supply "$(PIN_ORDER_SUPPLY)"

.PHONY: check-pin-order check-pin-order-fault

check-pin-order: checks/pin_order.py
	$(PIN_ORDER) compare $(PIN_ORDER_REFERENCE) $(PIN_ORDER_LAYOUT)

# Swapped neighbours must be found
# The copy exchanges the shapes of the two pins in the middle of the edge with the most pins. On
# the 2.2 abstract and on the final DEF of run 08 these are cw_data[21] and cw_data[3] on the west
# edge ("pin cw_data[21] on west: position 65 of 131 in the reference, 66 of 131 in the layout").
PIN_ORDER_FAULT = $(PIN_ORDER_OUT)/$(notdir $(PIN_ORDER_LAYOUT))

check-pin-order-fault: checks/pin_order.py
	@mkdir -p $(PIN_ORDER_OUT)
	@rm -f $(PIN_ORDER_FAULT) $(PIN_ORDER_OUT)/swapped.txt $(PIN_ORDER_OUT)/fault.log
	@$(PIN_ORDER) swap $(PIN_ORDER_LAYOUT) $(PIN_ORDER_FAULT) --names $(PIN_ORDER_OUT)/swapped.txt
	@status=0; \
	$(PIN_ORDER) compare $(PIN_ORDER_REFERENCE) $(PIN_ORDER_FAULT) > $(PIN_ORDER_OUT)/fault.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|Pin order)' $(PIN_ORDER_OUT)/fault.log; \
	if [ $$status -ne 1 ]; then \
	    echo "FAIL: the check exited with status $$status on the swapped copy, 1 expected"; exit 1; \
	fi; \
	while read -r name; do \
	    grep -qF "FAIL: pin $$name on " $(PIN_ORDER_OUT)/fault.log \
	        || { echo "FAIL: the swapped pin $$name is not named"; exit 1; }; \
	done < $(PIN_ORDER_OUT)/swapped.txt; \
	echo "pass: the swapped pins $$(paste -sd' ' $(PIN_ORDER_OUT)/swapped.txt) were found out of order"
