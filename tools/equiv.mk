# Equivalence of the stitched netlist

# The check runs in the real folder, since the checker refuses paths through a symbolic
# link, with its inputs in the folder below.
CI_EQUIV := $(CI_BUILD)/equiv
CI_EQUIV_LIBS = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh 2>/dev/null)

# Reference from the RTL, without scan_out, which the RTL ties to 0
$(CI_EQUIV)/in/ref.v: $(CI_RTL) design.json flow/settings.tcl
	@mkdir -p $(@D)
	@test -n "$(CI_EQUIV_LIBS)" || { echo "FAIL: no libraries from flow/settings.tcl"; false; }
	@echo "Writing the reference of the RTL"
	@$(SYNTH) ref --top $(CI_TOP) $(addprefix --lib ,$(CI_EQUIV_LIBS)) --remove-port scan_out \
		--findings $(@D)/findings.txt -o $@ $(CI_RTL) > $(CI_EQUIV)/ref.log 2>&1 || (tail -20 $(CI_EQUIV)/ref.log; false)

$(CI_EQUIV)/in/netlist.v: $(CI_NETLIST).no_scan_out.v
	@mkdir -p $(@D)
	cp $< $@

# Job and proof
# The job takes the kit's libraries and the synthesis stages of the flow as hints. Only exit
# status 0 passes. The proof was seen to fail with exit status 1 (NOT-EQUIVALENT, after about
# 7 minutes) on a copy of the netlist with one XOR2x1 cell turned into an XNOR2x1.
$(CI_EQUIV)/equiv.log: $(CI_EQUIV)/in/ref.v $(CI_EQUIV)/in/netlist.v tools/eqcheck_job.yaml $(FLOW_BUILD)/1_synth.v
	@test -d $(FLOW_BUILD)/synth/stages || { echo "FAIL: no synthesis stages in $(FLOW_BUILD)/synth"; false; }
	@cp tools/eqcheck_job.yaml $(CI_EQUIV)/job.yaml
	@echo "liberty_files:" >> $(CI_EQUIV)/job.yaml
	@printf "  - '%s'\n" $(CI_EQUIV_LIBS) >> $(CI_EQUIV)/job.yaml
	@echo "hints: ['$$(readlink -f $(FLOW_BUILD)/synth/stages)']" >> $(CI_EQUIV)/job.yaml
	@echo "Proving $(CI_NETLIST).no_scan_out.v equal to the RTL"
	@cd "$$(readlink -f $(CI_EQUIV))" && { $(EQUIV) --config job.yaml > equiv.log.new 2>&1; status=$$?; \
		tail -n 3 equiv.log.new; test $$status = 0 || { echo "FAIL: the check exited with status $$status"; false; }; }
	@grep -q 'Verdict: EQUIVALENT' $@.new || { echo "FAIL: no EQUIVALENT verdict"; false; }
	@mv $@.new $@
