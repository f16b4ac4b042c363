# Simulation of the ECO's own bench

# Wrap of the refresh alert counter, on the patched register unit
# The bench was seen to fail on a copy of the unit whose counter stops at its top, with
# "REFRESH_ALERTS reads ffffffff, expected 00000000" and "WRAP FAIL: 2 errors".
$(ECO_BUILD)/wrap/wrap.log: $(ECO_SRC)/patched
	@mkdir -p $(@D)
	@echo "Simulating bfd_refresh_wrap_tb"
	@$(SIM) sim --timescale 1ns/1ps --top bfd_refresh_wrap_tb $(ECO_SRC)/rtl/bfd_regs.sv \
		$(ECO_SRC)/tb/bfd_refresh_wrap_tb.sv > $@.new 2>&1 || (tail -20 $@.new; false)
	@grep -q '^WRAP PASS' $@.new || (tail -20 $@.new; false)
	@mv $@.new $@
